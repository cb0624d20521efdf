module fp_to_fixed (
  input  wire        clk,
  input  wire [31:0] x,
  input  wire [3:0]  frac,
  output reg  [15:0] result,
  output reg         saturated
);

  // operand classes
  wire [7:0]  exponent = x[30:23];
  wire        nan = exponent == 8'hFF && x[22:0] != 23'd0;
  wire [23:0] mantissa = {1'b1, x[22:0]};

  // position of the binary point, as x * 2**frac < 2**position
  wire [8:0]  position = {1'b0, exponent} + {5'd0, frac} - 9'd126;
  wire        vanishes = nan | (exponent == 8'd0) | position[8];
  wire        saturates = ~position[8] & (position[7:0] > 8'd15);
  wire [38:0] shifted = {15'd0, mantissa} << position[3:0];

  reg [14:0] whole_1;
  reg        round_1;
  reg        sticky_1;
  reg        sign_1;
  reg        vanishes_1;
  reg        saturates_1;

  always @(posedge clk) begin
    whole_1 <= shifted[38:24];
    round_1 <= shifted[23];
    sticky_1 <= |shifted[22:0];
    sign_1 <= x[31];
    vanishes_1 <= vanishes;
    saturates_1 <= saturates;
  end

  // round to nearest even, then sign and limit
  wire        round_up = round_1 & (sticky_1 | whole_1[0]);
  wire [15:0] rounded = {1'b0, whole_1} + {15'd0, round_up};
  wire        limit = saturates_1 | (~sign_1 & rounded[15]);

  // a magnitude that rounds to 2**15 counts as saturated for either sign
  always @(posedge clk) begin
    saturated <= ~vanishes_1 & (saturates_1 | rounded[15]);
  end

  always @(posedge clk) begin
    if (vanishes_1) begin
      result <= 16'd0;
    end else if (limit) begin
      result <= sign_1 ? 16'h8000 : 16'h7FFF;
    end else begin
      result <= sign_1 ? 16'd0 - rounded : rounded;
    end
  end

endmodule
