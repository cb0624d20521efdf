module fp_addcmp (
  input  wire        clk,
  input  wire [31:0] add_a,
  input  wire [31:0] add_b,
  output reg  [31:0] add_result,
  input  wire [31:0] cmp_x,
  input  wire [31:0] cmp_y,
  output reg         cmp_less
);

  // add operand classes
  wire        zero_a = add_a[30:23] == 8'd0;
  wire        zero_b = add_b[30:23] == 8'd0;
  wire        top_a = add_a[30:23] == 8'hFF;
  wire        top_b = add_b[30:23] == 8'hFF;
  wire        nan_a = top_a & (add_a[22:0] != 23'd0);
  wire        nan_b = top_b & (add_b[22:0] != 23'd0);
  wire        inf_a = top_a & (add_a[22:0] == 23'd0);
  wire        inf_b = top_b & (add_b[22:0] == 23'd0);
  wire [30:0] magnitude_a = zero_a ? 31'd0 : add_a[30:0];
  wire [30:0] magnitude_b = zero_b ? 31'd0 : add_b[30:0];
  wire        subtract = add_a[31] ^ add_b[31];

  // special results
  wire invalid = nan_a | nan_b | (inf_a & inf_b & subtract);
  wire infinite = inf_a | inf_b;
  wire infinite_sign = inf_a ? add_a[31] : add_b[31];
  wire zero_negative = zero_a & zero_b & add_a[31] & add_b[31];

  // order by magnitude, so the difference is never negative
  wire        swap = magnitude_b > magnitude_a;
  wire [30:0] bigger = swap ? magnitude_b : magnitude_a;
  wire [30:0] smaller = swap ? magnitude_a : magnitude_b;
  wire        bigger_sign = swap ? add_b[31] : add_a[31];
  wire [7:0]  distance = bigger[30:23] - smaller[30:23];
  wire [23:0] mantissa_bigger = {bigger[30:23] != 8'd0, bigger[22:0]};
  wire [23:0] mantissa_smaller = {smaller[30:23] != 8'd0, smaller[22:0]};

  // align with guard, round and sticky bits
  wire [4:0]  shift = (distance > 8'd26) ? 5'd27 : distance[4:0];
  wire [50:0] smaller_wide = {mantissa_smaller, 27'd0} >> shift;
  wire        smaller_sticky = |smaller_wide[23:0];

  reg [26:0] bigger_1;
  reg [26:0] smaller_1;
  reg        subtract_1;
  reg        sign_1;
  reg [7:0]  exponent_1;
  reg        invalid_1;
  reg        infinite_1;
  reg        infinite_sign_1;
  reg        zero_negative_1;

  always @(posedge clk) begin
    bigger_1 <= {mantissa_bigger, 3'd0};
    smaller_1 <= {smaller_wide[50:25], smaller_wide[24] | smaller_sticky};
    subtract_1 <= subtract;
    sign_1 <= bigger_sign;
    exponent_1 <= bigger[30:23];
    invalid_1 <= invalid;
    infinite_1 <= infinite;
    infinite_sign_1 <= infinite_sign;
    zero_negative_1 <= zero_negative;
  end

  // add and normalize
  wire [27:0] sum = subtract_1 ? {1'b0, bigger_1} - {1'b0, smaller_1} : {1'b0, bigger_1} + {1'b0, smaller_1};
  wire [4:0]  zeros;
  wire [27:0] normalized = sum << zeros;

  leading_zeros #(
    .WIDTH       (28),
    .COUNT_WIDTH (5)
  ) u_leading_zeros (
    .value (sum),
    .count (zeros)
  );

  // round to nearest even
  wire       round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  wire [24:0] rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};
  wire [9:0] exponent = {2'b00, exponent_1} + 10'd1 - {5'd0, zeros} + {9'd0, rounded[24]};
  wire       underflow = exponent[9] | (exponent == 10'd0);
  wire       overflow = ~exponent[9] & (exponent[8:0] > 9'd254);

  always @(posedge clk) begin
    if (invalid_1) begin
      add_result <= 32'h7FC00000;
    end else if (infinite_1) begin
      add_result <= {infinite_sign_1, 31'h7F800000};
    end else if (sum == 28'd0) begin
      add_result <= {zero_negative_1, 31'd0};
    end else if (underflow) begin
      add_result <= {sign_1, 31'd0};
    end else if (overflow) begin
      add_result <= {sign_1, 31'h7F800000};
    end else begin
      add_result <= {sign_1, exponent[7:0], rounded[22:0]};
    end
  end

  // compare, with subnormals read as zero and +0 equal to -0
  wire        zero_x = cmp_x[30:23] == 8'd0;
  wire        zero_y = cmp_y[30:23] == 8'd0;
  wire        nan_x = (cmp_x[30:23] == 8'hFF) & (cmp_x[22:0] != 23'd0);
  wire        nan_y = (cmp_y[30:23] == 8'hFF) & (cmp_y[22:0] != 23'd0);
  wire [30:0] magnitude_x = zero_x ? 31'd0 : cmp_x[30:0];
  wire [30:0] magnitude_y = zero_y ? 31'd0 : cmp_y[30:0];
  wire        x_above = magnitude_x > magnitude_y;
  wire        x_below = magnitude_x < magnitude_y;
  wire        opposite = cmp_x[31] ^ cmp_y[31];
  wire        both_zero = zero_x & zero_y;
  wire        ordered_less = opposite ? cmp_x[31] : (cmp_x[31] ? x_above : x_below);
  wire        less = nan_x | nan_y | (~both_zero & ordered_less);

  reg less_1;

  always @(posedge clk) begin
    less_1 <= less;
    cmp_less <= less_1;
  end

endmodule
