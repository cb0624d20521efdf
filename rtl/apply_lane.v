module apply_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        sweep_busy,

  input  wire        pix_valid,
  input  wire [31:0] pix_data,
  input  wire [9:0]  pix_x,
  input  wire [8:0]  pix_y,
  input  wire        pix_sof,
  input  wire        pix_eol,
  output reg         apply_ready,

  output wire        apply_req,
  output wire [10:0] apply_index,
  output wire [2:0]  apply_tag,
  input  wire        apply_rvalid,
  input  wire [2:0]  apply_rtag,
  input  wire [63:0] apply_rdata,

  output wire        out_valid,
  input  wire        out_ready,
  output wire [31:0] out_data,
  output wire        out_user,
  output wire        out_last
);

  localparam LAST_X = 639;
  localparam LAST_Y = 479;

  // input register
  wire        input_clk;
  reg         held_valid;
  reg  [31:0] held_data;
  reg  [9:0]  held_x;
  reg  [8:0]  held_y;
  reg         held_sof;
  reg         held_eol;
  reg         held_jump;

  // expected position, from the last pixel taken
  reg        origin;
  reg  [9:0] expected_x;
  reg  [8:0] expected_y;
  wire       jump;

  always @* begin
    if (origin | (held_x == LAST_X)) begin
      expected_x = 10'd0;
    end else begin
      expected_x = held_x + 10'd1;
    end
    if (origin | ((held_x == LAST_X) & (held_y == LAST_Y))) begin
      expected_y = 9'd0;
    end else if (held_x == LAST_X) begin
      expected_y = held_y + 9'd1;
    end else begin
      expected_y = held_y;
    end
  end

  // every frame start refetches its first nodes as well, so coefficients written between frames are used
  assign jump = pix_valid & ((pix_x != expected_x) | (pix_y != expected_y) | ((pix_x == 10'd0) & (pix_y == 9'd0)));

  always @(posedge clk) begin
    if (rst) begin
      origin <= 1'b1;
    end else if (pix_valid) begin
      origin <= 1'b0;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    held_data <= pix_data;
    held_x <= pix_x;
    held_y <= pix_y;
    held_sof <= pix_sof;
    held_eol <= pix_eol;
    held_jump <= jump;
  end

  // a pixel off the expected position or at a frame start refetches its nodes, held here meanwhile
  reg  restart;
  reg  priming;
  wire head_ready;
  wire pair_ready;
  wire load_both;
  wire shift;
  wire advance;

  assign load_both = held_jump | (held_x == 10'd0);
  assign shift = (held_x[3:0] == 4'd0) & ~load_both;
  assign advance = held_valid & ~restart & (load_both ? pair_ready : (~shift | head_ready));

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      restart <= 1'b0;
      priming <= 1'b1;
    end else begin
      held_valid <= pix_valid | (held_valid & ~advance);
      restart <= jump;
      if (jump) begin
        priming <= 1'b1;
      end else if (pair_ready & ~held_valid & ~restart) begin
        priming <= 1'b0;
      end
    end
  end

  // coefficient cache
  wire [15:0] a_base;
  wire [16:0] a_x;
  wire [16:0] a_y;
  wire [17:0] a_xy;
  wire [15:0] e_base;
  wire [16:0] e_x;
  wire [16:0] e_y;
  wire [17:0] e_xy;
  wire [16:0] b_base;
  wire [17:0] b_y;
  wire [16:0] c_base;
  wire [17:0] c_x;

  apply_coefficients u_coefficients (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_busy   (sweep_busy),
    .restart      (restart),
    .restart_x    (held_x),
    .restart_y    (held_y),
    .advance      (advance),
    .load_both    (load_both),
    .shift        (shift),
    .head_ready   (head_ready),
    .pair_ready   (pair_ready),
    .a_base       (a_base),
    .a_x          (a_x),
    .a_y          (a_y),
    .a_xy         (a_xy),
    .e_base       (e_base),
    .e_x          (e_x),
    .e_y          (e_y),
    .e_xy         (e_xy),
    .b_base       (b_base),
    .b_y          (b_y),
    .c_base       (c_base),
    .c_x          (c_x),
    .apply_req    (apply_req),
    .apply_index  (apply_index),
    .apply_tag    (apply_tag),
    .apply_rvalid (apply_rvalid),
    .apply_rtag   (apply_rtag),
    .apply_rdata  (apply_rdata)
  );

  // arithmetic
  wire        result_valid;
  wire [33:0] result;

  apply_datapath u_datapath (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (advance),
    .in_data      (held_data),
    .in_fx        (held_x[3:0]),
    .in_fy        (held_y[3:0]),
    .in_user      (held_sof),
    .in_last      (held_eol),
    .a_base       (a_base),
    .a_x          (a_x),
    .a_y          (a_y),
    .a_xy         (a_xy),
    .e_base       (e_base),
    .e_x          (e_x),
    .e_y          (e_y),
    .e_xy         (e_xy),
    .b_base       (b_base),
    .b_y          (b_y),
    .c_base       (c_base),
    .c_x          (c_x),
    .result_valid (result_valid),
    .result       (result)
  );

  // output and credits
  wire credit_next;

  apply_output_fifo u_output_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .accept      (pix_valid),
    .credit_next (credit_next),
    .write_valid (result_valid),
    .write_data  (result),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_user    (out_user),
    .out_last    (out_last)
  );

  always @(posedge clk) begin
    if (rst) begin
      apply_ready <= 1'b0;
    end else begin
      apply_ready <= credit_next & ~jump & ~(priming & ~(pair_ready & ~held_valid & ~restart));
    end
  end

endmodule
