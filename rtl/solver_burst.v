module solver_burst (
  input  wire        clk,
  input  wire        rst,
  input  wire        retire,
  input  wire        nodes_present,
  output reg  [31:0] burst_cycles,
  output reg  [31:0] burst_retires
);

  // retire is a registered pulse, so presence is delayed to match it
  reg present;
  reg in_burst;

  always @(posedge clk) begin
    if (rst) begin
      present <= 1'b0;
      in_burst <= 1'b0;
      burst_cycles <= 32'd0;
      burst_retires <= 32'd0;
    end else begin
      present <= nodes_present;
      if (retire) begin
        in_burst <= 1'b1;
      end else if (~present) begin
        in_burst <= 1'b0;
      end
      if (retire & in_burst) begin
        burst_retires <= burst_retires + 32'd1;
      end
      if (in_burst & present) begin
        burst_cycles <= burst_cycles + 32'd1;
      end
    end
  end

endmodule
