module pixel_front (
  input  wire        clk,
  input  wire        rst,
  input  wire        hold,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [31:0] in_data,
  input  wire        in_user,
  input  wire        in_last,
  input  wire        sample_ready,
  input  wire        apply_ready,
  output reg         pix_valid,
  output reg  [31:0] pix_data,
  output reg  [9:0]  pix_x,
  output reg  [8:0]  pix_y,
  output reg         pix_sof,
  output reg         pix_eol,
  output reg         frame_start,
  output reg         frame_end,
  output reg         pix_abort,
  output reg         flood_frame_active,
  output reg         format_error
);

  localparam [9:0] LAST_X = 10'd639;
  localparam [8:0] LAST_Y = 9'd479;

  reg [9:0] x;
  reg [8:0] y;
  reg       at_origin;
  reg       at_line_end;
  reg       at_last_row;
  reg       aborted;
  reg       abort_pending;

  reg       jump_pause;

  // the apply lane restarts its prefetch at every frame start and lowers its registered ready one cycle late,
  // so no pixel is taken in the cycle after a frame start
  wire take = in_valid & sample_ready & apply_ready & ~hold & ~jump_pause;

  assign in_ready = take;

  // position of the offered pixel
  wire [9:0] pos_x    = in_user ? 10'd0 : x;
  wire [8:0] pos_y    = in_user ? 9'd0 : y;
  wire       line_end = ~in_user & at_line_end;
  wire       last_row = ~in_user & at_last_row;
  wire       start    = in_user | at_origin;
  wire       finish   = line_end & last_row;

  // frame rules
  wire short_frame  = in_user & ~at_origin;
  wire missing_user = ~in_user & at_origin;
  wire bad_last     = in_last ^ line_end;

  // next position
  wire [9:0] next_x = line_end ? 10'd0 : pos_x + 10'd1;
  wire [8:0] next_y = ~line_end ? pos_y : (last_row ? 9'd0 : pos_y + 9'd1);

  always @(posedge clk) begin
    if (rst) begin
      jump_pause <= 1'b0;
    end else begin
      jump_pause <= take & start;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      x           <= 10'd0;
      y           <= 9'd0;
      at_origin   <= 1'b1;
      at_line_end <= 1'b0;
      at_last_row <= 1'b0;
    end else if (take) begin
      x           <= next_x;
      y           <= next_y;
      at_origin   <= finish;
      at_line_end <= ~in_user & (x == LAST_X - 10'd1);
      at_last_row <= line_end ? (y == LAST_Y - 9'd1) : last_row;
    end
  end

  // broadcast
  always @(posedge clk) begin
    if (rst) begin
      pix_valid    <= 1'b0;
      frame_start  <= 1'b0;
      frame_end    <= 1'b0;
      format_error <= 1'b0;
    end else begin
      pix_valid    <= take;
      frame_start  <= take & start;
      frame_end    <= take & finish;
      format_error <= take & (short_frame | missing_user | bad_last);
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pix_data <= in_data;
      pix_x    <= pos_x;
      pix_y    <= pos_y;
      pix_sof  <= in_user;
      pix_eol  <= in_last;
    end
  end

  // a pix_abort that comes with frame_start applies to the frame that ends there, so an error
  // found on the first pixel of a frame is announced one cycle later
  always @(posedge clk) begin
    if (rst) begin
      aborted            <= 1'b0;
      abort_pending      <= 1'b0;
      pix_abort          <= 1'b0;
      flood_frame_active <= 1'b0;
    end else begin
      pix_abort     <= abort_pending | (take & ~aborted & (start ? short_frame : bad_last));
      abort_pending <= take & start & bad_last;
      if (take & start) begin
        aborted <= bad_last;
      end else if (take & bad_last) begin
        aborted <= 1'b1;
      end
      flood_frame_active <= (take & start) | (flood_frame_active & ~frame_end);
    end
  end

endmodule
