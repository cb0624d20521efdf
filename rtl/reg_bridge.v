module reg_bridge (
  input  wire        clk,
  input  wire        rst,
  input  wire        hold,
  input  wire        cross_req,
  input  wire        cross_we,
  input  wire [11:0] cross_addr,
  input  wire [31:0] cross_wdata,
  output reg         cross_ack,
  output reg  [31:0] cross_rdata,
  output reg         access_write,
  output reg  [11:0] access_addr,
  output reg  [31:0] access_wdata,
  input  wire [31:0] access_rdata,
  output reg         dt_req,
  output wire        dt_we,
  output reg  [9:0]  dt_index,
  output wire [63:0] dt_wdata,
  input  wire        dt_ack,
  input  wire [63:0] dt_rdata,
  output reg         cs_req,
  output wire        cs_we,
  output reg  [10:0] cs_index,
  output wire [63:0] cs_wdata,
  input  wire        cs_ack,
  input  wire [63:0] cs_rdata
);

  localparam [11:0] CS_INDEX_ADDR = 12'h040;
  localparam [11:0] CS_LO_ADDR    = 12'h041;
  localparam [11:0] CS_HI_ADDR    = 12'h042;

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] DECODE   = 3'd1;
  localparam [2:0] REGISTER = 3'd2;
  localparam [2:0] MEMORY   = 3'd3;
  localparam [2:0] ACK      = 3'd4;

  wire request;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request)
  );

  reg [2:0]  state;
  reg        access_we;
  reg        withdrawn;
  reg [1:0]  register_wait;
  reg        high_half;
  reg [31:0] cs_low;
  reg [31:0] dt_low;
  reg        memory_we;
  reg [63:0] memory_wdata;

  // decode of the captured access
  wire is_dot      = access_addr[11];
  wire is_cs_index = access_addr == CS_INDEX_ADDR;
  wire is_cs_lo    = access_addr == CS_LO_ADDR;
  wire is_cs_hi    = access_addr == CS_HI_ADDR;
  wire is_cs_word  = is_cs_lo | is_cs_hi;
  wire is_register = ~is_dot & ~is_cs_index & ~is_cs_word;
  wire upper       = is_dot ? access_addr[0] : is_cs_hi;
  wire hold_low    = access_we & ~upper;
  wire start_dot   = is_dot & ~hold_low;
  wire start_cs    = is_cs_word & ~hold_low;
  wire write_cs    = access_we & is_cs_index;

  wire        memory_done = (dt_req & dt_ack) | (cs_req & cs_ack);
  wire [63:0] memory_word = dt_req ? dt_rdata : cs_rdata;
  wire [31:0] memory_half = high_half ? memory_word[63:32] : memory_word[31:0];

  reg        done;
  reg [31:0] done_data;

  always @(*) begin
    done      = 1'b0;
    done_data = 32'd0;
    case (state)
      DECODE: begin
        done = ~is_register & ~start_dot & ~start_cs;
        if (is_cs_index & ~access_we) begin
          done_data = {21'd0, cs_index};
        end
      end
      REGISTER: begin
        done = register_wait[1];
        if (~access_we) begin
          done_data = access_rdata;
        end
      end
      MEMORY: begin
        done = memory_done;
        if (~access_we) begin
          done_data = memory_half;
        end
      end
      default: begin
        done = 1'b0;
      end
    endcase
  end

  // handshake
  always @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      withdrawn     <= 1'b0;
      cross_ack     <= 1'b0;
      register_wait <= 2'd0;
    end else begin
      register_wait <= {register_wait[0], 1'b0};
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request & ~hold) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (~request) begin
            withdrawn <= 1'b1;
          end
          if (is_register) begin
            state         <= REGISTER;
            register_wait <= 2'b01;
          end else if (start_dot | start_cs) begin
            state <= MEMORY;
          end
        end
        REGISTER, MEMORY: begin
          if (~request) begin
            withdrawn <= 1'b1;
          end
        end
        default: begin
          if (~request) begin
            state     <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
      // a request that a reset of the register port withdrew is finished here but not acknowledged
      if (done) begin
        if (withdrawn | ~request) begin
          state <= IDLE;
        end else begin
          state     <= ACK;
          cross_ack <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (done) begin
      cross_rdata <= done_data;
    end
  end

  // register file write
  always @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
    end else begin
      access_write <= state == DECODE & is_register & access_we;
    end
  end

  // capture of the held request
  always @(posedge clk) begin
    if (state == IDLE & request & ~hold) begin
      access_we    <= cross_we;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // windows
  always @(posedge clk) begin
    if (rst) begin
      dt_req   <= 1'b0;
      cs_req   <= 1'b0;
      cs_index <= 11'd0;
      cs_low   <= 32'd0;
      dt_low   <= 32'd0;
    end else begin
      if (state == DECODE & start_dot) begin
        dt_req <= 1'b1;
      end else if (dt_ack) begin
        dt_req <= 1'b0;
      end
      if (state == DECODE & start_cs) begin
        cs_req <= 1'b1;
      end else if (cs_ack) begin
        cs_req <= 1'b0;
      end
      if (state == DECODE & write_cs) begin
        cs_index <= access_wdata[10:0];
      end
      if (state == DECODE & hold_low & is_cs_word) begin
        cs_low <= access_wdata;
      end
      if (state == DECODE & hold_low & is_dot) begin
        dt_low <= access_wdata;
      end
    end
  end

  // one memory access at a time, so both windows share the write word
  assign dt_we    = memory_we;
  assign dt_wdata = memory_wdata;
  assign cs_we    = memory_we;
  assign cs_wdata = memory_wdata;

  always @(posedge clk) begin
    if (state == DECODE) begin
      high_half    <= upper;
      memory_we    <= access_we;
      memory_wdata <= {access_wdata, is_dot ? dt_low : cs_low};
      dt_index     <= access_addr[10:1];
    end
  end

endmodule
