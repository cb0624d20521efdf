module spot_fifo #(
  parameter WIDTH = 54
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             push_valid,
  output wire             push_ready,
  input  wire [WIDTH-1:0] push_data,
  output wire             pop_valid,
  input  wire             pop,
  output reg  [WIDTH-1:0] pop_data,
  output reg  [4:0]       free
);

  localparam DEPTH = 24;

  integer e;
  genvar  g;

  wire [WIDTH*DEPTH-1:0] entries;
  reg  [4:0]             write_pointer;
  reg  [4:0]             read_pointer;

  wire push_fire = push_valid & push_ready;
  wire pop_fire  = pop & pop_valid;

  assign push_ready = free != 5'd0;
  assign pop_valid  = free != DEPTH;

  // storage, one clock gate per entry
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push_fire & (write_pointer == g)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[WIDTH*g +: WIDTH] = entry;
    end
  endgenerate

  // head of the queue
  always @(*) begin
    pop_data = {WIDTH{1'b0}};
    for (e = 0; e < DEPTH; e = e + 1) begin
      pop_data = pop_data | (entries[WIDTH*e +: WIDTH] & {WIDTH{read_pointer == e}});
    end
  end

  // pointers and free count
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      free          <= DEPTH;
    end else begin
      if (push_fire) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop_fire) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      end
      free <= free - {4'd0, push_fire} + {4'd0, pop_fire};
    end
  end

endmodule
