module stream_slice #(
  parameter WIDTH = 34
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg [WIDTH-1:0] spare_data;
  reg             spare_valid;

  wire push       = in_valid & in_ready;
  wire main_free  = ~out_valid | out_ready;
  wire to_main    = push & main_free;
  wire to_spare   = push & ~main_free;
  wire from_spare = spare_valid & out_ready;

  // control
  always @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (from_spare | to_main) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (to_spare) begin
        spare_valid <= 1'b1;
      end else if (from_spare) begin
        spare_valid <= 1'b0;
      end
      in_ready <= ~(to_spare | (spare_valid & ~out_ready));
    end
  end

  // data
  always @(posedge clk) begin
    if (from_spare) begin
      out_data <= spare_data;
    end else if (to_main) begin
      out_data <= in_data;
    end
    if (to_spare) begin
      spare_data <= in_data;
    end
  end

endmodule
