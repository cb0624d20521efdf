module sample_window (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        pix_valid,
  input  wire [19:0] upper_even,
  input  wire [19:0] upper_odd,
  input  wire [19:0] pixel,
  output reg  [7:0]  confidence_sum,
  output reg  [23:0] weighted_sum
);

  // column of three pixels
  wire column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  reg [19:0] column_even;
  reg [19:0] column_odd;
  reg [19:0] column_new;

  always @(posedge column_clk) begin
    column_even <= upper_even;
    column_odd <= upper_odd;
    column_new <= pixel;
  end

  // column sums
  wire [3:0]  confidence_even = column_even[19:16];
  wire [3:0]  confidence_odd = column_odd[19:16];
  wire [3:0]  confidence_new = column_new[19:16];
  wire [5:0]  column_confidence = {2'b00, confidence_even} + {2'b00, confidence_odd} + {2'b00, confidence_new};
  wire [21:0] column_product = confidence_even * column_even[15:0] + confidence_odd * column_odd[15:0] + confidence_new * column_new[15:0];

  reg column_valid;

  always @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= pix_valid;
    end
  end

  // last three columns
  wire shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  reg [5:0]  confidence_0;
  reg [5:0]  confidence_1;
  reg [5:0]  confidence_2;
  reg [21:0] product_0;
  reg [21:0] product_1;
  reg [21:0] product_2;

  always @(posedge shift_clk) begin
    confidence_0 <= column_confidence;
    confidence_1 <= confidence_0;
    confidence_2 <= confidence_1;
    product_0 <= column_product;
    product_1 <= product_0;
    product_2 <= product_1;
  end

  // window sums
  always @(posedge clk) begin
    confidence_sum <= {2'b00, confidence_0} + {2'b00, confidence_1} + {2'b00, confidence_2};
    weighted_sum <= {2'b00, product_0} + {2'b00, product_1} + {2'b00, product_2};
  end

endmodule
