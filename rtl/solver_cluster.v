module solver_cluster (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  output wire         node_req,
  input  wire         node_valid,
  input  wire [511:0] node_word,
  input  wire [10:0]  node_index,
  input  wire         node_abort,
  output wire         coef_valid,
  input  wire         coef_ready,
  output wire [10:0]  coef_index,
  output wire [63:0]  coef_data,
  input  wire [31:0]  lambda,
  input  wire [31:0]  pivot_min,
  input  wire [31:0]  slope_lambda,
  input  wire         update_enable,
  output wire         ev_stored,
  output wire         ev_sparse,
  output wire         ev_saturated,
  output wire         ev_pivot,
  output wire         ev_aborted,
  output wire         retire,
  output wire [31:0]  burst_cycles,
  output wire [31:0]  burst_retires,
  output wire         busy
);

  wire         hold;
  wire         node_waiting;
  wire [10:0]  waiting_index;
  wire         waiting_abort;
  wire         waiting_sparse;
  wire         waiting_saturated;
  wire         node_start;
  wire         nodes_active;
  wire         cmp_less;
  wire [4:0]   read_enable;
  wire [47:0]  read_address;
  wire [7:0]   read_force;
  wire [255:0] read_constant;
  wire [255:0] read_data;
  wire [3:0]   write_enable;
  wire [23:0]  write_address;
  wire         fma_negate;
  wire [31:0]  cmp_threshold;
  wire         fma_pipe_enable;
  wire         addcmp_pipe_enable;
  wire         seed_pipe_enable;
  wire         load_pipe_enable;
  wire         store_pipe_enable;
  wire         load_valid;
  wire [3:0]   load_field;
  wire [3:0]   load_shift;
  wire [1:0]   store_piece;
  wire         store_write;
  wire [1:0]   store_write_piece;
  wire         retire_candidate;
  wire [10:0]  retire_index;
  wire         retire_abort;
  wire         retire_sparse;
  wire         retire_saturated;
  wire         retire_pivot;
  wire [31:0]  fma_result;
  wire [31:0]  add_result;
  wire [31:0]  seed_result;
  wire [31:0]  load_result;

  assign busy = nodes_active | node_waiting | coef_valid;

  solver_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hold               (hold),
    .node_waiting       (node_waiting),
    .waiting_index      (waiting_index),
    .waiting_abort      (waiting_abort),
    .waiting_sparse     (waiting_sparse),
    .waiting_saturated  (waiting_saturated),
    .lambda             (lambda),
    .pivot_min          (pivot_min),
    .slope_lambda       (slope_lambda),
    .cmp_less           (cmp_less),
    .node_start         (node_start),
    .nodes_active       (nodes_active),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_force         (read_force),
    .read_constant      (read_constant),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .fma_negate         (fma_negate),
    .cmp_threshold      (cmp_threshold),
    .fma_pipe_enable    (fma_pipe_enable),
    .addcmp_pipe_enable (addcmp_pipe_enable),
    .seed_pipe_enable   (seed_pipe_enable),
    .load_pipe_enable   (load_pipe_enable),
    .store_pipe_enable  (store_pipe_enable),
    .load_valid         (load_valid),
    .load_field         (load_field),
    .load_shift         (load_shift),
    .store_piece        (store_piece),
    .store_write        (store_write),
    .store_write_piece  (store_write_piece),
    .retire_candidate   (retire_candidate),
    .retire_index       (retire_index),
    .retire_abort       (retire_abort),
    .retire_sparse      (retire_sparse),
    .retire_saturated   (retire_saturated),
    .retire_pivot       (retire_pivot)
  );

  solver_regfile u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({load_result, seed_result, add_result, fma_result}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_force    (read_force),
    .read_constant (read_constant),
    .read_data     (read_data)
  );

  solver_loader u_loader (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .node_req          (node_req),
    .node_valid        (node_valid),
    .node_word         (node_word),
    .node_index        (node_index),
    .node_abort        (node_abort),
    .waiting           (node_waiting),
    .waiting_index     (waiting_index),
    .waiting_abort     (waiting_abort),
    .waiting_sparse    (waiting_sparse),
    .waiting_saturated (waiting_saturated),
    .node_start        (node_start),
    .select_valid      (load_valid),
    .select_field      (load_field),
    .select_shift      (load_shift),
    .pipe_enable       (load_pipe_enable),
    .load_data         (load_result)
  );

  // operand attributes beside the register file's operand flops
  reg        negate;
  reg [31:0] threshold;

  always @(posedge clk) begin
    if (read_enable[0]) begin
      negate <= fma_negate;
    end
  end

  wire threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (read_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    threshold <= cmp_threshold;
  end

  // execution pipelines
  wire fma_clk;
  wire addcmp_clk;
  wire seed_clk;

  clock_gate u_fma_gate (
    .clk         (clk),
    .enable      (fma_pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (fma_clk)
  );

  clock_gate u_addcmp_gate (
    .clk         (clk),
    .enable      (addcmp_pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (addcmp_clk)
  );

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  fp_fma u_fma (
    .clk    (fma_clk),
    .a      (read_data[31:0]),
    .b      (read_data[63:32]),
    .c      (read_data[95:64]),
    .negate (negate),
    .result (fma_result)
  );

  fp_addcmp u_addcmp (
    .clk        (addcmp_clk),
    .add_a      (read_data[127:96]),
    .add_b      (read_data[159:128]),
    .add_result (add_result),
    .cmp_x      (read_data[191:160]),
    .cmp_y      (threshold),
    .cmp_less   (cmp_less)
  );

  fp_recip_seed u_seed (
    .clk (seed_clk),
    .d   (read_data[223:192]),
    .y0  (seed_result)
  );

  solver_store u_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .operand          (read_data[255:224]),
    .issue            (read_enable[4]),
    .issue_piece      (store_piece),
    .pipe_enable      (store_pipe_enable),
    .write            (store_write),
    .write_piece      (store_write_piece),
    .retire_candidate (retire_candidate),
    .retire_index     (retire_index),
    .retire_abort     (retire_abort),
    .retire_sparse    (retire_sparse),
    .retire_saturated (retire_saturated),
    .retire_pivot     (retire_pivot),
    .update_enable    (update_enable),
    .hold             (hold),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .retire           (retire),
    .ev_stored        (ev_stored),
    .ev_sparse        (ev_sparse),
    .ev_saturated     (ev_saturated),
    .ev_pivot         (ev_pivot),
    .ev_aborted       (ev_aborted)
  );

  solver_burst u_burst (
    .clk           (clk),
    .rst           (rst),
    .retire        (retire),
    .nodes_present (nodes_active | node_waiting),
    .burst_cycles  (burst_cycles),
    .burst_retires (burst_retires)
  );

endmodule
