module apply_datapath (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [31:0] in_data,
  input  wire [3:0]  in_fx,
  input  wire [3:0]  in_fy,
  input  wire        in_user,
  input  wire        in_last,

  input  wire [15:0] a_base,
  input  wire [16:0] a_x,
  input  wire [16:0] a_y,
  input  wire [17:0] a_xy,
  input  wire [15:0] e_base,
  input  wire [16:0] e_x,
  input  wire [16:0] e_y,
  input  wire [17:0] e_xy,
  input  wire [16:0] b_base,
  input  wire [17:0] b_y,
  input  wire [16:0] c_base,
  input  wire [17:0] c_x,

  output reg         result_valid,
  output wire [33:0] result
);

  reg valid1;
  reg valid2;
  reg valid3;
  reg valid4;

  always @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      result_valid <= valid4;
    end
  end

  wire clk1;
  wire clk2;
  wire clk3;
  wire clk4;
  wire clk5;

  clock_gate u_gate1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clk1));
  clock_gate u_gate2 (.clk(clk), .enable(valid1), .test_enable(scan_en), .gated_clk(clk2));
  clock_gate u_gate3 (.clk(clk), .enable(valid2), .test_enable(scan_en), .gated_clk(clk3));
  clock_gate u_gate4 (.clk(clk), .enable(valid3), .test_enable(scan_en), .gated_clk(clk4));
  clock_gate u_gate5 (.clk(clk), .enable(valid4), .test_enable(scan_en), .gated_clk(clk5));

  // pixel in, beside the cell terms
  reg [15:0] depth1;
  reg [15:0] upper1;
  reg        user1;
  reg        last1;
  reg [3:0]  fx1;
  reg [3:0]  fy1;

  always @(posedge clk1) begin
    depth1 <= in_data[15:0];
    upper1 <= in_data[31:16];
    user1 <= in_user;
    last1 <= in_last;
    fx1 <= in_fx;
    fy1 <= in_fy;
  end

  // blend along x, slopes along the other axis
  wire signed [4:0]  fx1_signed;
  wire signed [4:0]  fy1_signed;
  wire signed [15:0] a_base_signed;
  wire signed [16:0] a_x_signed;
  wire signed [16:0] a_y_signed;
  wire signed [17:0] a_xy_signed;
  wire signed [15:0] e_base_signed;
  wire signed [16:0] e_x_signed;
  wire signed [16:0] e_y_signed;
  wire signed [17:0] e_xy_signed;
  wire signed [16:0] b_base_signed;
  wire signed [17:0] b_y_signed;
  wire signed [16:0] c_base_signed;
  wire signed [17:0] c_x_signed;

  assign fx1_signed = {1'b0, fx1};
  assign fy1_signed = {1'b0, fy1};
  assign a_base_signed = a_base;
  assign a_x_signed = a_x;
  assign a_y_signed = a_y;
  assign a_xy_signed = a_xy;
  assign e_base_signed = e_base;
  assign e_x_signed = e_x;
  assign e_y_signed = e_y;
  assign e_xy_signed = e_xy;
  assign b_base_signed = b_base;
  assign b_y_signed = b_y;
  assign c_base_signed = c_base;
  assign c_x_signed = c_x;

  reg signed [19:0] a_row2;
  reg signed [20:0] a_step2;
  reg signed [19:0] e_row2;
  reg signed [20:0] e_step2;
  reg signed [20:0] b_slope2;
  reg signed [20:0] c_slope2;
  reg [6:0]         kx2;
  reg [6:0]         ky2;
  reg [3:0]         fy2;
  reg [15:0]        depth2;
  reg [15:0]        upper2;
  reg               user2;
  reg               last2;

  always @(posedge clk2) begin
    a_row2 <= (a_base_signed <<< 4) + fx1_signed * a_x_signed;
    a_step2 <= (a_y_signed <<< 4) + fx1_signed * a_xy_signed;
    e_row2 <= (e_base_signed <<< 4) + fx1_signed * e_x_signed;
    e_step2 <= (e_y_signed <<< 4) + fx1_signed * e_xy_signed;
    b_slope2 <= (b_base_signed <<< 4) + fy1_signed * b_y_signed;
    c_slope2 <= (c_base_signed <<< 4) + fx1_signed * c_x_signed;
    kx2 <= {3'd0, fx1} * (7'd16 - {3'd0, fx1});
    ky2 <= {3'd0, fy1} * (7'd16 - {3'd0, fy1});
    fy2 <= fy1;
    depth2 <= depth1;
    upper2 <= upper1;
    user2 <= user1;
    last2 <= last1;
  end

  // blend along y, weighted slopes
  wire signed [4:0] fy2_signed;
  wire signed [7:0] kx2_signed;
  wire signed [7:0] ky2_signed;

  assign fy2_signed = {1'b0, fy2};
  assign kx2_signed = {1'b0, kx2};
  assign ky2_signed = {1'b0, ky2};

  reg signed [23:0] a_sum3;
  reg signed [23:0] e_sum3;
  reg signed [26:0] b_term3;
  reg signed [26:0] c_term3;
  reg [15:0]        depth3;
  reg [15:0]        upper3;
  reg               user3;
  reg               last3;

  always @(posedge clk3) begin
    a_sum3 <= (a_row2 <<< 4) + fy2_signed * a_step2;
    e_sum3 <= (e_row2 <<< 4) + fy2_signed * e_step2;
    b_term3 <= kx2_signed * b_slope2;
    c_term3 <= ky2_signed * c_slope2;
    depth3 <= depth2;
    upper3 <= upper2;
    user3 <= user2;
    last3 <= last2;
  end

  // depth times e in two byte products, the other terms summed beside them
  wire signed [8:0]  depth_low;
  wire signed [8:0]  depth_high;
  wire signed [32:0] depth_shifted;

  assign depth_low = {1'b0, depth3[7:0]};
  assign depth_high = {1'b0, depth3[15:8]};
  assign depth_shifted = {2'd0, depth3, 15'd0};

  reg signed [31:0] low4;
  reg signed [32:0] high4;
  reg signed [32:0] terms4;
  reg               parity4;
  reg [15:0]        upper4;
  reg               user4;
  reg               last4;

  always @(posedge clk4) begin
    low4 <= depth_low * e_sum3;
    high4 <= depth_high * e_sum3 + depth_shifted;
    terms4 <= {a_sum3[23], a_sum3, 8'd0} + {{6{b_term3[26]}}, b_term3} + {{6{c_term3[26]}}, c_term3};
    parity4 <= depth3[0];
    upper4 <= upper3;
    user4 <= user3;
    last4 <= last3;
  end

  // final sum, which already holds the input depth at 2^23
  reg signed [41:0] total5;
  reg               parity5;
  reg [15:0]        upper5;
  reg               user5;
  reg               last5;

  always @(posedge clk5) begin
    total5 <= {{10{low4[31]}}, low4} + {high4[32], high4, 8'd0} + {{4{terms4[32]}}, terms4, 5'd0};
    parity5 <= parity4;
    upper5 <= upper4;
    user5 <= user4;
    last5 <= last4;
  end

  // round half to even, clamp
  // a tie rounds to the even quotient of the correction alone, and the depth added at 2^23 flips that parity
  wire signed [18:0] quotient;
  wire               round_up;
  wire signed [18:0] rounded;
  reg  [15:0]        depth_out;

  assign quotient = total5[41:23];
  assign round_up = total5[22] & ((|total5[21:0]) | (total5[23] ^ parity5));
  assign rounded = quotient + {18'd0, round_up};

  always @* begin
    if (rounded[18]) begin
      depth_out = 16'd0;
    end else if (|rounded[17:16]) begin
      depth_out = 16'hffff;
    end else begin
      depth_out = rounded[15:0];
    end
  end

  assign result = {last5, user5, upper5, depth_out};

endmodule
