module solver_store (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [31:0] operand,
  input  wire        issue,
  input  wire [1:0]  issue_piece,
  input  wire        pipe_enable,
  input  wire        write,
  input  wire [1:0]  write_piece,
  input  wire        retire_candidate,
  input  wire [10:0] retire_index,
  input  wire        retire_abort,
  input  wire        retire_sparse,
  input  wire        retire_saturated,
  input  wire        retire_pivot,
  input  wire        update_enable,
  output wire        hold,
  output reg         coef_valid,
  input  wire        coef_ready,
  output reg  [10:0] coef_index,
  output reg  [63:0] coef_data,
  output reg         retire,
  output reg         ev_stored,
  output reg         ev_sparse,
  output reg         ev_saturated,
  output reg         ev_pivot,
  output reg         ev_aborted
);

  // fraction bits of a, b, c and e
  reg [1:0] piece;

  always @(posedge clk) begin
    if (issue) begin
      piece <= issue_piece;
    end
  end

  wire [3:0] frac = (piece == 2'd0) ? 4'd2 : (piece == 2'd3) ? 4'd15 : 4'd10;

  wire        convert_clk;
  wire [15:0] fixed;
  wire        fixed_saturated;

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  fp_to_fixed u_convert (
    .clk       (convert_clk),
    .x         (operand),
    .frac      (frac),
    .result    (fixed),
    .saturated (fixed_saturated)
  );

  // store word {e, c, b, a}
  wire [63:0] word;
  wire [3:0]  piece_saturated;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_piece
      wire       piece_clk;
      reg [15:0] value;
      reg        clipped;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (write_piece == index)),
        .test_enable (scan_en),
        .gated_clk   (piece_clk)
      );

      always @(posedge piece_clk) begin
        value <= fixed;
        clipped <= fixed_saturated;
      end

      assign word[16*index +: 16] = value;
      assign piece_saturated[index] = clipped;
    end
  endgenerate

  // keep rule and retirement
  wire coef_saturated = |piece_saturated;
  wire keep = ~retire_abort & ~retire_sparse & ~retire_saturated & ~retire_pivot & ~coef_saturated & update_enable;
  wire room = ~coef_valid | coef_ready;
  wire fire = retire_candidate & ~hold;
  wire load = fire & keep;

  // the whole cluster waits while a kept node finds the coefficient buffer full
  assign hold = retire_candidate & keep & ~room;

  always @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else if (load) begin
      coef_valid <= 1'b1;
    end else if (coef_ready) begin
      coef_valid <= 1'b0;
    end
  end

  wire coef_clk;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always @(posedge coef_clk) begin
    coef_index <= retire_index;
    coef_data <= word;
  end

  always @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
      ev_stored <= 1'b0;
      ev_aborted <= 1'b0;
      ev_sparse <= 1'b0;
      ev_saturated <= 1'b0;
      ev_pivot <= 1'b0;
    end else begin
      retire <= fire;
      ev_stored <= load;
      ev_aborted <= fire & retire_abort;
      ev_sparse <= fire & ~retire_abort & retire_sparse;
      ev_saturated <= fire & ~retire_abort & ~retire_sparse & (retire_saturated | ~retire_pivot & coef_saturated);
      ev_pivot <= fire & ~retire_abort & ~retire_sparse & ~retire_saturated & retire_pivot;
    end
  end

endmodule
