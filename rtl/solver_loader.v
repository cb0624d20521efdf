module solver_loader (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  output wire         node_req,
  input  wire         node_valid,
  input  wire [511:0] node_word,
  input  wire [10:0]  node_index,
  input  wire         node_abort,
  output reg          waiting,
  output reg  [10:0]  waiting_index,
  output reg          waiting_abort,
  output reg          waiting_sparse,
  output reg          waiting_saturated,
  input  wire         node_start,
  input  wire         select_valid,
  input  wire [3:0]   select_field,
  input  wire [3:0]   select_shift,
  input  wire         pipe_enable,
  output wire [31:0]  load_data
);

  localparam MINIMUM_SPOTS = 16'd6;

  // prefetch buffer
  wire       take = node_valid & ~waiting;
  wire       prefetch_clk;
  reg [447:0] waiting_moments;
  reg [15:0]  waiting_reference;

  assign node_req = ~waiting;

  always @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (take) begin
      waiting <= 1'b1;
    end else if (node_start) begin
      waiting <= 1'b0;
    end
  end

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always @(posedge prefetch_clk) begin
    waiting_moments <= node_word[447:0];
    waiting_reference <= node_word[495:480];
    waiting_index <= node_index;
    waiting_abort <= node_abort;
    waiting_sparse <= node_word[463:448] < MINIMUM_SPOTS;
    waiting_saturated <= node_word[479];
  end

  // moments of the node in its first interval
  wire        current_clk;
  reg [447:0] moments;
  reg [15:0]  reference;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (node_start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always @(posedge current_clk) begin
    moments <= waiting_moments;
    reference <= waiting_reference;
  end

  // field select into the converter
  wire [511:0] fields = {32'd0, 16'd0, reference, moments};
  wire [31:0]  selected = fields[32*select_field +: 32];
  wire        select_clk;
  reg  [31:0] value;
  reg  [3:0]  shift;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk) begin
    value <= selected;
    shift <= select_shift;
  end

  wire convert_clk;

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  int_to_fp u_convert (
    .clk    (convert_clk),
    .value  (value),
    .shift  (shift),
    .result (load_data)
  );

endmodule
