module spot_sampler (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        pix_valid,
  input  wire [31:0] pix_data,
  input  wire [9:0]  pix_x,
  input  wire [8:0]  pix_y,
  input  wire        frame_start,
  input  wire        frame_end,
  input  wire        flood_frame_active,
  output reg         sample_ready,

  input  wire [10:0] dot_count,

  output reg         spot_valid,
  input  wire        spot_ready,
  output reg  [54:0] spot_data,
  input  wire [4:0]  spot_free,
  output reg  [9:0]  dots_done_row,
  output wire        spot_accepted,
  output reg         spot_dropped,

  input  wire        spot_in_valid,
  output wire        spot_in_ready,
  input  wire [31:0] spot_in_data,
  input  wire        spot_in_user,
  input  wire        spot_in_last,
  output wire        spot_format_error,

  input  wire        dt_req,
  input  wire        dt_we,
  input  wire [9:0]  dt_index,
  input  wire [63:0] dt_wdata,
  output wire        dt_ack,
  output wire [63:0] dt_rdata
);

  localparam MARK_NONE        = 2'd0;
  localparam MARK_ROW_END     = 2'd1;
  localparam MARK_FRAME_START = 2'd2;
  localparam MARK_FRAME_END   = 2'd3;

  wire [19:0] pixel = {pix_data[31:28], pix_data[15:0]};
  wire        walk_start = pix_valid & frame_start;

  // dot table and walk
  wire        read_valid;
  wire [9:0]  read_index;
  wire        read_grant;
  wire [63:0] read_data;
  wire        walk_busy;
  wire        queue_ready;
  wire        entry_dropped;
  wire [10:0] entries_abandoned;
  wire        head_valid;
  wire [9:0]  head_column;
  wire [8:0]  head_row;
  wire [15:0] head_depth;
  wire [3:0]  head_confidence;
  wire        hit;

  spot_table u_table (
    .clk                (clk),
    .rst                (rst),
    .flood_frame_active (flood_frame_active),
    .walk_busy          (walk_busy),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .spot_in_valid      (spot_in_valid),
    .spot_in_ready      (spot_in_ready),
    .spot_in_data       (spot_in_data),
    .spot_in_user       (spot_in_user),
    .spot_in_last       (spot_in_last),
    .spot_format_error  (spot_format_error),
    .dt_req             (dt_req),
    .dt_we              (dt_we),
    .dt_index           (dt_index),
    .dt_wdata           (dt_wdata),
    .dt_ack             (dt_ack),
    .dt_rdata           (dt_rdata)
  );

  sampler_dot_queue u_queue (
    .clk               (clk),
    .rst               (rst),
    .walk_start        (walk_start),
    .dot_count         (dot_count),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .pop               (hit),
    .head_valid        (head_valid),
    .head_column       (head_column),
    .head_row          (head_row),
    .head_depth        (head_depth),
    .head_confidence   (head_confidence),
    .walk_busy         (walk_busy),
    .queue_ready       (queue_ready),
    .entry_dropped     (entry_dropped),
    .entries_abandoned (entries_abandoned)
  );

  // window around the pixel before the incoming one, a row up
  wire [19:0] upper_even;
  wire [19:0] upper_odd;
  wire [7:0]  confidence_sum;
  wire [23:0] weighted_sum;

  line_buffer u_line_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pix_valid  (pix_valid),
    .pix_x      (pix_x),
    .row_odd    (pix_y[0]),
    .pixel      (pixel),
    .upper_even (upper_even),
    .upper_odd  (upper_odd)
  );

  sample_window u_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .upper_even     (upper_even),
    .upper_odd      (upper_odd),
    .pixel          (pixel),
    .confidence_sum (confidence_sum),
    .weighted_sum   (weighted_sum)
  );

  // completed window of the head dot
  assign hit = pix_valid & head_valid & (pix_x == head_column) & (pix_y == head_row);

  wire [1:0]  mark = ~pix_valid ? MARK_NONE : (frame_start ? MARK_FRAME_START : (frame_end ? MARK_FRAME_END : ((pix_x == 10'd639) ? MARK_ROW_END : MARK_NONE)));
  wire [38:0] head = {head_confidence, head_depth, head_row, head_column};

  // dot follows the window sums
  reg        hit_b;
  reg        hit_c;
  reg        hit_d;
  reg [1:0]  mark_b;
  reg [1:0]  mark_c;
  reg [1:0]  mark_d;
  reg [38:0] dot_b;
  reg [38:0] dot_c;
  reg [38:0] dot_d;

  always @(posedge clk) begin
    if (rst) begin
      hit_b <= 1'b0;
      hit_c <= 1'b0;
      hit_d <= 1'b0;
      mark_b <= MARK_NONE;
      mark_c <= MARK_NONE;
      mark_d <= MARK_NONE;
    end else begin
      hit_b <= hit;
      hit_c <= hit_b;
      hit_d <= hit_c;
      mark_b <= mark;
      mark_c <= mark_b;
      mark_d <= mark_c;
    end
  end

  always @(posedge clk) begin
    dot_b <= head;
    dot_c <= dot_b;
    dot_d <= dot_c;
  end

  // weight and position of the record
  wire [9:0]  dot_column = dot_d[9:0];
  wire [8:0]  dot_row = dot_d[18:10];
  wire [15:0] dot_depth = dot_d[34:19];
  wire [3:0]  dot_confidence = dot_d[38:35];
  wire [11:0] weight_product = dot_confidence * confidence_sum + 12'd8;
  wire [6:0]  weight = weight_product[10:4];
  wire [9:0]  record_x = dot_column - 10'd1;
  wire [8:0]  record_y = dot_row - 9'd1;

  wire [15:0] mean;
  wire [2:0]  mean_flags;
  wire [41:0] mean_tag;

  weighted_mean #(
    .FLAG_WIDTH (3),
    .TAG_WIDTH  (42)
  ) u_mean (
    .clk         (clk),
    .rst         (rst),
    .numerator   (weighted_sum),
    .denominator (confidence_sum),
    .flags_in    ({mark_d, hit_d}),
    .tag_in      ({record_x, record_y, dot_depth, weight}),
    .mean        (mean),
    .flags_out   (mean_flags),
    .tag_out     (mean_tag)
  );

  // residual and drop rules
  wire        mean_hit = mean_flags[0];
  wire [1:0]  mean_mark = mean_flags[2:1];
  wire [9:0]  mean_x = mean_tag[41:32];
  wire [8:0]  mean_y = mean_tag[31:23];
  wire [15:0] mean_depth = mean_tag[22:7];
  wire [6:0]  mean_weight = mean_tag[6:0];
  wire [16:0] residual = {1'b0, mean_depth} - {1'b0, mean};
  wire        residual_small = (residual[16:10] == 7'b0000000) | ((residual[16:10] == 7'b1111111) & (residual[9:0] != 10'd0));
  wire        keep = residual_small & (mean_weight != 7'd0);

  reg       record_out;
  reg       record_dropped;
  reg [1:0] mark_out;

  always @(posedge clk) begin
    if (rst) begin
      spot_valid <= 1'b0;
      record_out <= 1'b0;
      record_dropped <= 1'b0;
      mark_out <= MARK_NONE;
    end else begin
      spot_valid <= mean_hit & keep;
      record_out <= mean_hit;
      record_dropped <= mean_hit & ~keep;
      mark_out <= mean_mark;
    end
  end

  always @(posedge clk) begin
    spot_data <= {mean_x, mean_y, mean, residual[12:0], mean_weight};
  end

  assign spot_accepted = spot_valid;

  // rows finished, one cycle behind the records they cover
  reg [8:0] exit_row;
  reg       frame_open;
  reg       restart_pending;

  // a frame cut short by the next frame start still shows 480 for one cycle,
  // so every frame closes the same way
  always @(posedge clk) begin
    if (rst) begin
      exit_row <= 9'd0;
      frame_open <= 1'b0;
      restart_pending <= 1'b0;
      dots_done_row <= 10'd0;
    end else begin
      if (mark_out == MARK_FRAME_START) begin
        exit_row <= 9'd0;
        frame_open <= 1'b1;
        restart_pending <= frame_open;
        dots_done_row <= frame_open ? 10'd480 : 10'd0;
      end else if (mark_out == MARK_ROW_END) begin
        exit_row <= exit_row + 9'd1;
        dots_done_row <= {1'b0, exit_row};
      end else if (mark_out == MARK_FRAME_END) begin
        frame_open <= 1'b0;
        dots_done_row <= 10'd480;
      end else if (restart_pending) begin
        restart_pending <= 1'b0;
        dots_done_row <= 10'd0;
      end
    end
  end

  // a frame start can drop a whole walk at once, so drops wait in a count
  // and leave one a cycle
  reg  [11:0] drops_pending;
  wire [12:0] drops_total = {1'b0, drops_pending} + {2'd0, entries_abandoned} + {12'd0, entry_dropped} + {12'd0, record_dropped};
  wire        drop_now = (drops_total != 13'd0);
  wire [12:0] drops_left = drops_total - {12'd0, drop_now};

  always @(posedge clk) begin
    if (rst) begin
      drops_pending <= 12'd0;
      spot_dropped <= 1'b0;
    end else begin
      drops_pending <= drops_left[12] ? 12'hfff : drops_left[11:0];
      spot_dropped <= drop_now;
    end
  end

  // a pixel is admitted while every record that can still arrive has room in
  // the spot FIFO and the head dot is known for any pixel that can complete a
  // window, with one cycle allowed from sample_ready to pix_valid
  reg [3:0] outstanding;
  reg       next_rows_idle;

  wire [4:0] free_needed = {1'b0, outstanding} + 5'd3;
  wire       space_ok = (spot_free >= free_needed);
  wire       rows_idle_now = (pix_y == 9'd0) | ((pix_y == 9'd1) & (pix_x < 10'd638)) | (pix_x == 10'd639);
  wire       rows_idle = pix_valid ? rows_idle_now : next_rows_idle;

  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 4'd0;
      next_rows_idle <= 1'b1;
      sample_ready <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, hit} - {3'd0, record_out};
      next_rows_idle <= rows_idle;
      sample_ready <= space_ok & (queue_ready | rows_idle);
    end
  end

endmodule
