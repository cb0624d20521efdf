module fp_recip_seed (
  input  wire        clk,
  input  wire [31:0] d,
  output reg  [31:0] y0
);

  // reciprocal of the middle of each of the 256 mantissa intervals
  function [7:0] table_entry;
    input integer index;
    integer entry;
    begin
      entry = (512 * (511 - 2 * index) + 513 + 2 * index) / (1026 + 4 * index);
      table_entry = (entry > 255) ? 8'd255 : entry[7:0];
    end
  endfunction

  wire [2047:0] table_bits;

  genvar index;
  generate
    for (index = 0; index < 256; index = index + 1) begin : g_table
      assign table_bits[8 * index +: 8] = table_entry(index);
    end
  endgenerate

  // operand classes
  wire [7:0] exponent = d[30:23];
  wire       zero = exponent == 8'd0;
  wire       top = exponent == 8'hFF;
  wire       nan = top & (d[22:0] != 23'd0);
  wire [8:0] reciprocal_exponent = 9'd253 - {1'b0, exponent};
  wire       vanishes = top | reciprocal_exponent[8] | (reciprocal_exponent == 9'd0);
  wire [7:0] estimate = table_bits[8 * d[22:15] +: 8];

  always @(posedge clk) begin
    if (nan) begin
      y0 <= 32'h7FC00000;
    end else if (zero) begin
      y0 <= {d[31], 31'h7F800000};
    end else if (vanishes) begin
      y0 <= {d[31], 31'd0};
    end else begin
      y0 <= {d[31], reciprocal_exponent[7:0], estimate, 15'd0};
    end
  end

endmodule
