module fp_fma (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [31:0] c,
  input  wire        negate,
  output reg  [31:0] result
);

  // operand classes
  wire [7:0] exponent_a = a[30:23];
  wire [7:0] exponent_b = b[30:23];
  wire [7:0] exponent_c = c[30:23];
  wire       zero_a = exponent_a == 8'd0;
  wire       zero_b = exponent_b == 8'd0;
  wire       zero_c = exponent_c == 8'd0;
  wire       inf_a = exponent_a == 8'hFF && a[22:0] == 23'd0;
  wire       inf_b = exponent_b == 8'hFF && b[22:0] == 23'd0;
  wire       inf_c = exponent_c == 8'hFF && c[22:0] == 23'd0;
  wire       nan_a = exponent_a == 8'hFF && a[22:0] != 23'd0;
  wire       nan_b = exponent_b == 8'hFF && b[22:0] != 23'd0;
  wire       nan_c = exponent_c == 8'hFF && c[22:0] != 23'd0;
  wire [23:0] mantissa_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  wire product_sign = a[31] ^ b[31] ^ negate;
  wire product_zero = zero_a | zero_b;
  wire product_inf = inf_a | inf_b;
  wire subtract = product_sign ^ c[31];

  // special results
  wire invalid = nan_a | nan_b | nan_c | (inf_a & zero_b) | (inf_b & zero_a) | (product_inf & inf_c & subtract);
  wire infinite = product_inf | inf_c;
  wire infinite_sign = product_inf ? product_sign : c[31];
  wire zero_negative = product_zero & zero_c & product_sign & c[31];

  // product in carry-save form
  // a zero or subnormal operand clears the product at the register, to keep
  // the exponent test out of the multiplier path
  wire [47:0] product_sum;
  wire [47:0] product_carry;

  fp_multiplier u_multiplier (
    .multiplicand ({1'b1, a[22:0]}),
    .multiplier   ({1'b1, b[22:0]}),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // addend alignment
  // the addend enters the 74-bit window at bits 73:50 and moves right by
  // ea + eb - ec - 100. a larger addend stays at the top, because the product
  // below it can then only borrow or set the sticky bit
  wire [9:0] shift_raw = {2'b00, exponent_a} + {2'b00, exponent_b} - {2'b00, exponent_c} - 10'd100;
  wire       addend_dominates = ~zero_c & (product_zero | shift_raw[9]);
  wire       addend_gone = ~shift_raw[9] & (shift_raw[8:0] > 9'd73);
  wire [6:0] shift = addend_dominates ? 7'd0 : addend_gone ? 7'd74 : shift_raw[6:0];
  wire [97:0] addend_wide = {mantissa_c, 74'd0} >> shift;
  wire [9:0] exponent_base = addend_dominates ? {2'b00, exponent_c} + 10'd1 : {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd99;

  reg [47:0] product_sum_1;
  reg [47:0] product_carry_1;
  reg [73:0] addend_1;
  reg        sticky_1;
  reg [9:0]  exponent_1;
  reg        subtract_1;
  reg        product_sign_1;
  reg        addend_sign_1;
  reg        invalid_1;
  reg        infinite_1;
  reg        infinite_sign_1;
  reg        zero_negative_1;

  always @(posedge clk) begin
    product_sum_1 <= product_zero ? 48'd0 : product_sum;
    product_carry_1 <= product_zero ? 48'd0 : product_carry;
    addend_1 <= addend_wide[97:24];
    sticky_1 <= |addend_wide[23:0];
    exponent_1 <= exponent_base;
    subtract_1 <= subtract;
    product_sign_1 <= product_sign;
    addend_sign_1 <= c[31];
    invalid_1 <= invalid;
    infinite_1 <= infinite;
    infinite_sign_1 <= infinite_sign;
    zero_negative_1 <= zero_negative;
  end

  // wide add
  // addend bits below the window only occur with a larger product, so the
  // sticky bit borrows one and the difference stays positive
  wire [75:0] product = {28'd0, product_sum_1 + product_carry_1};
  wire [75:0] forward = subtract_1 ? product - {2'b00, addend_1} - {75'd0, sticky_1} : product + {2'b00, addend_1};
  wire [74:0] backward = {1'b0, addend_1} - product[74:0];
  wire        negative = subtract_1 & forward[75];

  reg [74:0] magnitude_2;
  reg        sticky_2;
  reg        sign_2;
  reg [9:0]  exponent_2;
  reg        invalid_2;
  reg        infinite_2;
  reg        infinite_sign_2;
  reg        zero_negative_2;

  always @(posedge clk) begin
    magnitude_2 <= negative ? backward : forward[74:0];
    sticky_2 <= sticky_1;
    sign_2 <= negative ? addend_sign_1 : product_sign_1;
    exponent_2 <= exponent_1;
    invalid_2 <= invalid_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
    zero_negative_2 <= zero_negative_1;
  end

  // normalize
  wire [6:0]  zeros;
  wire [74:0] normalized = magnitude_2 << zeros;

  leading_zeros #(
    .WIDTH       (75),
    .COUNT_WIDTH (7)
  ) u_leading_zeros (
    .value (magnitude_2),
    .count (zeros)
  );

  reg [23:0] mantissa_3;
  reg        round_3;
  reg        sticky_3;
  reg        sign_3;
  reg [9:0]  exponent_3;
  reg        exact_zero_3;
  reg        invalid_3;
  reg        infinite_3;
  reg        infinite_sign_3;
  reg        zero_negative_3;

  always @(posedge clk) begin
    mantissa_3 <= normalized[74:51];
    round_3 <= normalized[50];
    sticky_3 <= sticky_2 | (|normalized[49:0]);
    sign_3 <= sign_2;
    exponent_3 <= exponent_2 - {3'd0, zeros};
    exact_zero_3 <= magnitude_2 == 75'd0;
    invalid_3 <= invalid_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
    zero_negative_3 <= zero_negative_2;
  end

  // round to nearest even
  wire        round_up = round_3 & (sticky_3 | mantissa_3[0]);
  wire [24:0] rounded = {1'b0, mantissa_3} + {24'd0, round_up};
  wire [9:0]  exponent_4 = exponent_3 + {9'd0, rounded[24]};
  wire        underflow = exponent_4[9] | (exponent_4 == 10'd0);
  wire        overflow = ~exponent_4[9] & (exponent_4[8:0] > 9'd254);

  always @(posedge clk) begin
    if (invalid_3) begin
      result <= 32'h7FC00000;
    end else if (infinite_3) begin
      result <= {infinite_sign_3, 31'h7F800000};
    end else if (exact_zero_3) begin
      result <= {zero_negative_3, 31'd0};
    end else if (underflow) begin
      result <= {sign_3, 31'd0};
    end else if (overflow) begin
      result <= {sign_3, 31'h7F800000};
    end else begin
      result <= {sign_3, exponent_4[7:0], rounded[22:0]};
    end
  end

endmodule
