module weighted_mean #(
  parameter FLAG_WIDTH = 1,
  parameter TAG_WIDTH  = 1
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire [23:0]           numerator,
  input  wire [7:0]            denominator,
  input  wire [FLAG_WIDTH-1:0] flags_in,
  input  wire [TAG_WIDTH-1:0]  tag_in,
  output reg  [15:0]           mean,
  output reg  [FLAG_WIDTH-1:0] flags_out,
  output reg  [TAG_WIDTH-1:0]  tag_out
);

  localparam STAGES = 8;

  // one radix-4 digit compares the partial remainder with 1, 2 and 3 times
  // the divisor at once, which halves the depth of two radix-2 steps
  function [9:0] divide_digit;
    input [9:0] partial;
    input [7:0] divisor;
    reg   [10:0] less_one;
    reg   [10:0] less_two;
    reg   [10:0] less_three;
    begin
      less_one = {1'b0, partial} - {3'b000, divisor};
      less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
      less_three = {1'b0, partial} - {2'b00, divisor, 1'b0} - {3'b000, divisor};
      if (!less_three[10]) begin
        divide_digit = {2'd3, less_three[7:0]};
      end else if (!less_two[10]) begin
        divide_digit = {2'd2, less_two[7:0]};
      end else if (!less_one[10]) begin
        divide_digit = {2'd1, less_one[7:0]};
      end else begin
        divide_digit = {2'd0, partial[7:0]};
      end
    end
  endfunction

  // stage chain, index 0 is the module input
  wire [8*(STAGES+1)-1:0]          remainder_chain;
  wire [16*(STAGES+1)-1:0]         bits_chain;
  wire [8*(STAGES+1)-1:0]          divisor_chain;
  wire [FLAG_WIDTH*(STAGES+1)-1:0] flags_chain;
  wire [TAG_WIDTH*(STAGES+1)-1:0]  tag_chain;

  // the quotient is below 2^16 whenever numerator <= 65535 * denominator,
  // so the top byte alone is already smaller than the divisor
  assign remainder_chain[7:0] = numerator[23:16];
  assign bits_chain[15:0] = numerator[15:0];
  assign divisor_chain[7:0] = denominator;
  assign flags_chain[FLAG_WIDTH-1:0] = flags_in;
  assign tag_chain[TAG_WIDTH-1:0] = tag_in;

  // two quotient bits a stage
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      wire [7:0]            remainder_in = remainder_chain[8*stage +: 8];
      wire [15:0]           bits_in = bits_chain[16*stage +: 16];
      wire [7:0]            divisor_in = divisor_chain[8*stage +: 8];
      wire [9:0]            digit = divide_digit({remainder_in, bits_in[15:14]}, divisor_in);
      reg  [7:0]            remainder_q;
      reg  [15:0]           bits_q;
      reg  [7:0]            divisor_q;
      reg  [FLAG_WIDTH-1:0] flags_q;
      reg  [TAG_WIDTH-1:0]  tag_q;

      always @(posedge clk) begin
        remainder_q <= digit[7:0];
        bits_q <= {bits_in[13:0], digit[9:8]};
        divisor_q <= divisor_in;
        tag_q <= tag_chain[TAG_WIDTH*stage +: TAG_WIDTH];
      end

      always @(posedge clk) begin
        if (rst) begin
          flags_q <= {FLAG_WIDTH{1'b0}};
        end else begin
          flags_q <= flags_chain[FLAG_WIDTH*stage +: FLAG_WIDTH];
        end
      end

      assign remainder_chain[8*(stage+1) +: 8] = remainder_q;
      assign bits_chain[16*(stage+1) +: 16] = bits_q;
      assign divisor_chain[8*(stage+1) +: 8] = divisor_q;
      assign flags_chain[FLAG_WIDTH*(stage+1) +: FLAG_WIDTH] = flags_q;
      assign tag_chain[TAG_WIDTH*(stage+1) +: TAG_WIDTH] = tag_q;
    end
  endgenerate

  // round half to even
  wire [15:0] quotient = bits_chain[16*STAGES +: 16];
  wire [8:0]  twice_remainder = {remainder_chain[8*STAGES +: 8], 1'b0};
  wire [8:0]  divisor_last = {1'b0, divisor_chain[8*STAGES +: 8]};
  wire        round_up = (twice_remainder > divisor_last) | ((twice_remainder == divisor_last) & quotient[0]);

  always @(posedge clk) begin
    mean <= quotient + {15'd0, round_up};
    tag_out <= tag_chain[TAG_WIDTH*STAGES +: TAG_WIDTH];
  end

  always @(posedge clk) begin
    if (rst) begin
      flags_out <= {FLAG_WIDTH{1'b0}};
    end else begin
      flags_out <= flags_chain[FLAG_WIDTH*STAGES +: FLAG_WIDTH];
    end
  end

endmodule
