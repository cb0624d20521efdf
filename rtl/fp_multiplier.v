module fp_multiplier (
  input  wire [23:0] multiplicand,
  input  wire [23:0] multiplier,
  output wire [47:0] sum,
  output wire [47:0] carry
);

  // 3:2 compression of three rows, the carry already moved up one place
  function [95:0] compress;
    input [47:0] x;
    input [47:0] y;
    input [47:0] z;
    reg   [47:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      compress = {x ^ y ^ z, majority[46:0], 1'b0};
    end
  endfunction

  // radix-4 booth rows
  // sign extension is folded into the constant bits {~s, s, s} on row 0 and
  // {1, ~s} on the others, and the +1 of a negative row sits in the free low
  // bits of the next row, so every sum is taken modulo 2**48
  wire [26:0]  digits = {2'b00, multiplier, 1'b0};
  wire [12:0]  negative;
  wire [623:0] rows;

  genvar row;
  generate
    for (row = 0; row < 13; row = row + 1) begin : g_row
      wire [2:0]  triplet = digits[2 * row +: 3];
      wire        one = triplet[1] ^ triplet[0];
      wire        two = (triplet == 3'b100) | (triplet == 3'b011);
      wire [24:0] magnitude = one ? {1'b0, multiplicand} : two ? {multiplicand, 1'b0} : 25'd0;
      wire [24:0] term = magnitude ^ {25{triplet[2]}};
      wire [75:0] placed;

      assign negative[row] = triplet[2];

      if (row == 0) begin : g_first
        assign placed = {48'd0, ~triplet[2], triplet[2], triplet[2], term};
      end else begin : g_other
        assign placed = ({48'd0, 2'b01, ~triplet[2], term} << (2 * row)) | ({75'd0, negative[row - 1]} << (2 * row - 2));
      end

      assign rows[48 * row +: 48] = placed[47:0];
    end
  endgenerate

  // carry-save tree, 13 rows to 2 in five levels
  wire [95:0] level1_a = compress(rows[0 +: 48], rows[48 +: 48], rows[96 +: 48]);
  wire [95:0] level1_b = compress(rows[144 +: 48], rows[192 +: 48], rows[240 +: 48]);
  wire [95:0] level1_c = compress(rows[288 +: 48], rows[336 +: 48], rows[384 +: 48]);
  wire [95:0] level1_d = compress(rows[432 +: 48], rows[480 +: 48], rows[528 +: 48]);

  wire [95:0] level2_a = compress(level1_a[95:48], level1_a[47:0], level1_b[95:48]);
  wire [95:0] level2_b = compress(level1_b[47:0], level1_c[95:48], level1_c[47:0]);
  wire [95:0] level2_c = compress(level1_d[95:48], level1_d[47:0], rows[576 +: 48]);

  wire [95:0] level3_a = compress(level2_a[95:48], level2_a[47:0], level2_b[95:48]);
  wire [95:0] level3_b = compress(level2_b[47:0], level2_c[95:48], level2_c[47:0]);

  wire [95:0] level4 = compress(level3_a[95:48], level3_a[47:0], level3_b[95:48]);

  wire [95:0] level5 = compress(level4[95:48], level4[47:0], level3_b[47:0]);

  assign sum = level5[95:48];
  assign carry = level5[47:0];

endmodule
