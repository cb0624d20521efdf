module line_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        pix_valid,
  input  wire [9:0]  pix_x,
  input  wire        row_odd,
  input  wire [19:0] pixel,
  output wire [19:0] upper_even,
  output wire [19:0] upper_odd
);

  // position in the line, six pixels a word
  reg [2:0] lane_count;
  reg [6:0] word_count;

  wire       row_start = (pix_x == 10'd0);
  wire       row_end = (pix_x == 10'd639);
  wire [2:0] lane = row_start ? 3'd0 : lane_count;
  wire [6:0] word = row_start ? 7'd0 : word_count;
  wire       word_end = (lane == 3'd5) | row_end;
  wire       fetch = pix_valid & word_end;
  wire [6:0] fetch_word = row_end ? 7'd0 : word + 7'd1;

  always @(posedge clk) begin
    if (pix_valid) begin
      lane_count <= word_end ? 3'd0 : lane + 3'd1;
      word_count <= row_end ? 7'd0 : (word_end ? word + 7'd1 : word);
    end
  end

  // the last pixel of a word fetches the next word of both lines, and the
  // collected word is stored in the following cycle
  reg       word_done;
  reg [6:0] store_word;
  reg       store_odd;

  always @(posedge clk) begin
    if (rst) begin
      word_done <= 1'b0;
    end else begin
      word_done <= fetch;
    end
  end

  always @(posedge clk) begin
    store_word <= word;
    store_odd <= row_odd;
  end

  // incoming pixels, one gated register a lane
  wire [119:0] collected;

  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_lane
      wire       lane_clk;
      reg [19:0] lane_pixel;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (pix_valid & (lane == index)),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        lane_pixel <= pixel;
      end

      assign collected[20*index +: 20] = lane_pixel;
    end
  endgenerate

  // line memories, even rows in one macro and odd rows in the other
  wire         store_even_row = word_done & ~store_odd;
  wire         store_odd_row = word_done & store_odd;
  wire [127:0] read_even;
  wire [127:0] read_odd;

  sram_256x128 u_even_rows (
    .clk   (clk),
    .ce    (fetch | store_even_row),
    .we    (store_even_row),
    .addr  ({1'b0, store_even_row ? store_word : fetch_word}),
    .wdata ({8'd0, collected}),
    .rdata (read_even)
  );

  sram_256x128 u_odd_rows (
    .clk   (clk),
    .ce    (fetch | store_odd_row),
    .we    (store_odd_row),
    .addr  ({1'b0, store_odd_row ? store_word : fetch_word}),
    .wdata ({8'd0, collected}),
    .rdata (read_odd)
  );

  // fetched words, held until the next fetch
  wire fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  reg [119:0] held_even;
  reg [119:0] held_odd;

  always @(posedge fetch_clk) begin
    held_even <= read_even[119:0];
    held_odd <= read_odd[119:0];
  end

  // a pixel right after a fetch is lane 0 and takes the macro output directly
  wire [159:0] held_even_lanes = {40'd0, held_even};
  wire [159:0] held_odd_lanes = {40'd0, held_odd};
  wire [19:0]  held_even_lane = held_even_lanes[20*lane +: 20];
  wire [19:0]  held_odd_lane = held_odd_lanes[20*lane +: 20];

  assign upper_even = word_done ? read_even[19:0] : held_even_lane;
  assign upper_odd = word_done ? read_odd[19:0] : held_odd_lane;

endmodule
