module int_to_fp (
  input  wire        clk,
  input  wire [31:0] value,
  input  wire [3:0]  shift,
  output reg  [31:0] result
);

  // magnitude and normalize
  wire        sign = value[31];
  wire [31:0] absolute = sign ? 32'd0 - value : value;
  wire [5:0]  zeros;
  wire [31:0] normalized = absolute << zeros;

  leading_zeros #(
    .WIDTH       (32),
    .COUNT_WIDTH (6)
  ) u_leading_zeros (
    .value (absolute),
    .count (zeros)
  );

  reg [23:0] mantissa_1;
  reg        round_1;
  reg        sticky_1;
  reg        sign_1;
  reg        zero_1;
  reg [7:0]  exponent_1;

  always @(posedge clk) begin
    mantissa_1 <= normalized[31:8];
    round_1 <= normalized[7];
    sticky_1 <= |normalized[6:0];
    sign_1 <= sign;
    zero_1 <= value == 32'd0;
    exponent_1 <= 8'd158 - {2'b00, zeros} + {4'd0, shift};
  end

  // round to nearest even
  wire        round_up = round_1 & (sticky_1 | mantissa_1[0]);
  wire [24:0] rounded = {1'b0, mantissa_1} + {24'd0, round_up};
  wire [7:0]  exponent = exponent_1 + {7'd0, rounded[24]};

  always @(posedge clk) begin
    if (zero_1) begin
      result <= 32'd0;
    end else begin
      result <= {sign_1, exponent, rounded[22:0]};
    end
  end

endmodule
