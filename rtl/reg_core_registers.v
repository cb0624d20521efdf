module reg_core_registers #(
  parameter CLUSTERS = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  access_write,
  input  wire [11:0]           access_addr,
  input  wire [31:0]           access_wdata,
  output reg  [31:0]           access_rdata,
  input  wire                  frame_start,
  input  wire                  frame_end,
  input  wire                  frame_nodes_done,
  input  wire [CLUSTERS-1:0]   cluster_busy,
  input  wire                  pixel_format_error,
  input  wire                  spot_format_error,
  input  wire                  spot_accepted,
  input  wire                  spot_dropped,
  input  wire                  spot_out_of_range,
  input  wire [CLUSTERS-1:0]   ev_stored,
  input  wire [CLUSTERS-1:0]   ev_sparse,
  input  wire [CLUSTERS-1:0]   ev_saturated,
  input  wire [CLUSTERS-1:0]   ev_pivot,
  input  wire [CLUSTERS-1:0]   ev_aborted,
  input  wire [32*CLUSTERS-1:0] burst_cycles,
  input  wire [32*CLUSTERS-1:0] burst_retires,
  output reg                   update_enable,
  output reg  [10:0]           dot_count,
  output reg  [31:0]           lambda,
  output reg  [31:0]           pivot_min,
  output reg  [31:0]           slope_lambda,
  output reg                   irq
);

  localparam       COUNTERS      = 10;
  localparam [3:0] COUNTER_LIMIT = COUNTERS;

  localparam [11:0] CONTROL_ADDR    = 12'h001;
  localparam [11:0] STATUS_ADDR     = 12'h002;
  localparam [11:0] IRQ_ENABLE_ADDR = 12'h003;
  localparam [11:0] DOT_COUNT_ADDR  = 12'h004;
  localparam [11:0] LAMBDA_ADDR     = 12'h005;
  localparam [11:0] PIVOT_MIN_ADDR  = 12'h006;
  localparam [11:0] SLOPE_LAMBDA_ADDR = 12'h007;

  reg [2:0]  status;
  reg [2:0]  irq_enable;
  reg        nodes_done_seen;

  // status bits, set wins over a clear in the same cycle
  wire       cluster_idle = ~|cluster_busy;
  wire       solve_done   = nodes_done_seen & cluster_idle;
  wire [2:0] status_set   = {pixel_format_error | spot_format_error, solve_done, frame_end};
  wire       status_write = access_write & access_addr == STATUS_ADDR;
  wire [2:0] status_clear = status_write ? access_wdata[2:0] : 3'd0;

  // frame_nodes_done comes a cycle after the last node is handed out, when its cluster is already busy
  always @(posedge clk) begin
    if (rst) begin
      status          <= 3'd0;
      nodes_done_seen <= 1'b0;
      irq             <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (frame_nodes_done) begin
        nodes_done_seen <= 1'b1;
      end else if (solve_done) begin
        nodes_done_seen <= 1'b0;
      end
      irq <= |(status & irq_enable);
    end
  end

  // control registers
  always @(posedge clk) begin
    if (rst) begin
      update_enable <= 1'b1;
      irq_enable    <= 3'd0;
      dot_count     <= 11'd0;
      lambda        <= 32'h44100000;
      pivot_min     <= 32'h3F800000;
      slope_lambda  <= 32'h44800000;
    end else if (access_write) begin
      case (access_addr)
        CONTROL_ADDR: begin
          update_enable <= access_wdata[0];
        end
        IRQ_ENABLE_ADDR: begin
          irq_enable <= access_wdata[2:0];
        end
        DOT_COUNT_ADDR: begin
          dot_count <= access_wdata[10:0];
        end
        LAMBDA_ADDR: begin
          lambda <= access_wdata;
        end
        PIVOT_MIN_ADDR: begin
          pivot_min <= access_wdata;
        end
        SLOPE_LAMBDA_ADDR: begin
          slope_lambda <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // event counts, registered before the add
  reg  [2*COUNTERS-1:0]  increment;
  reg  [32*COUNTERS-1:0] counter;
  reg  [1:0]             stored_count;
  reg  [1:0]             sparse_count;
  reg  [1:0]             saturated_count;
  reg  [1:0]             pivot_count;
  reg  [1:0]             aborted_count;
  integer                cluster;

  always @(*) begin
    stored_count    = 2'd0;
    sparse_count    = 2'd0;
    saturated_count = 2'd0;
    pivot_count     = 2'd0;
    aborted_count   = 2'd0;
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
      stored_count    = stored_count + ev_stored[cluster];
      sparse_count    = sparse_count + ev_sparse[cluster];
      saturated_count = saturated_count + ev_saturated[cluster];
      pivot_count     = pivot_count + ev_pivot[cluster];
      aborted_count   = aborted_count + ev_aborted[cluster];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      increment <= {2*COUNTERS{1'b0}};
    end else begin
      increment <= {
        1'b0, spot_out_of_range,
        aborted_count,
        pivot_count,
        saturated_count,
        sparse_count,
        stored_count,
        1'b0, spot_dropped,
        1'b0, spot_accepted,
        {1'b0, pixel_format_error} + {1'b0, spot_format_error},
        1'b0, frame_start
      };
    end
  end

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      always @(posedge clk) begin
        if (rst) begin
          counter[32*index+31:32*index] <= 32'd0;
        end else begin
          counter[32*index+31:32*index] <= counter[32*index+31:32*index] + {30'd0, increment[2*index+1:2*index]};
        end
      end
    end
  endgenerate

  // read, select registered then multiplexed
  reg [3:0]  select_group;
  reg [3:0]  select_index;
  reg [31:0] counter_word;
  reg [31:0] burst_word;
  integer    item;
  integer    slot;

  localparam [3:0] GROUP_NONE    = 4'd0;
  localparam [3:0] GROUP_CONTROL = 4'd1;
  localparam [3:0] GROUP_COUNTER = 4'd2;
  localparam [3:0] GROUP_BURST   = 4'd3;

  always @(posedge clk) begin
    select_index <= access_addr[3:0];
    if (access_addr[11:3] == 9'd0 & access_addr[2:0] != 3'd0) begin
      select_group <= GROUP_CONTROL;
    end else if (access_addr[11:4] == 8'h01 & access_addr[3:0] < COUNTER_LIMIT) begin
      select_group <= GROUP_COUNTER;
    end else if (access_addr[11:4] == 8'h02 & {29'd0, access_addr[3:1]} < CLUSTERS) begin
      select_group <= GROUP_BURST;
    end else begin
      select_group <= GROUP_NONE;
    end
  end

  // every index stays inside its array, so indices 10 to 15 read 0 rather than x beyond the counters
  always @(*) begin
    counter_word = 32'd0;
    for (item = 0; item < COUNTERS; item = item + 1) begin
      if (select_index == item[3:0]) begin
        counter_word = counter[32*item+:32];
      end
    end
  end

  always @(*) begin
    burst_word = 32'd0;
    for (slot = 0; slot < CLUSTERS; slot = slot + 1) begin
      if (select_index[3:1] == slot[2:0]) begin
        burst_word = select_index[0] ? burst_retires[32*slot+:32] : burst_cycles[32*slot+:32];
      end
    end
  end

  always @(posedge clk) begin
    case (select_group)
      GROUP_CONTROL: begin
        case (select_index[2:0])
          3'd1:    access_rdata <= {31'd0, update_enable};
          3'd2:    access_rdata <= {29'd0, status};
          3'd3:    access_rdata <= {29'd0, irq_enable};
          3'd4:    access_rdata <= {21'd0, dot_count};
          3'd5:    access_rdata <= lambda;
          3'd6:    access_rdata <= pivot_min;
          default: access_rdata <= slope_lambda;
        endcase
      end
      GROUP_COUNTER: begin
        access_rdata <= counter_word;
      end
      GROUP_BURST: begin
        access_rdata <= burst_word;
      end
      default: begin
        access_rdata <= 32'd0;
      end
    endcase
  end

endmodule
