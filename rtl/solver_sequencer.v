module solver_sequencer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         hold,
  input  wire         node_waiting,
  input  wire [10:0]  waiting_index,
  input  wire         waiting_abort,
  input  wire         waiting_sparse,
  input  wire         waiting_saturated,
  input  wire [31:0]  lambda,
  input  wire [31:0]  pivot_min,
  input  wire [31:0]  slope_lambda,
  input  wire         cmp_less,
  output wire         node_start,
  output wire         nodes_active,
  output wire [4:0]   read_enable,
  output wire [47:0]  read_address,
  output wire [7:0]   read_force,
  output wire [255:0] read_constant,
  output wire [3:0]   write_enable,
  output wire [23:0]  write_address,
  output wire         fma_negate,
  output wire [31:0]  cmp_threshold,
  output wire         fma_pipe_enable,
  output wire         addcmp_pipe_enable,
  output wire         seed_pipe_enable,
  output wire         load_pipe_enable,
  output wire         store_pipe_enable,
  output wire         load_valid,
  output wire [3:0]   load_field,
  output wire [3:0]   load_shift,
  output wire [1:0]   store_piece,
  output wire         store_write,
  output wire [1:0]   store_write_piece,
  output wire         retire_candidate,
  output wire [10:0]  retire_index,
  output wire         retire_abort,
  output wire         retire_sparse,
  output wire         retire_saturated,
  output wire         retire_pivot
);

  localparam LAST_CYCLE = 6'd47;
  localparam ONE = 32'h3F800000;

  // interval counter
  // the lookup takes the following cycle from a register of its own, so it does not start behind an incrementer
  reg  [5:0] cycle;
  reg  [5:0] next_cycle;
  reg  [1:0] slot;
  reg  [2:0] active;
  wire       advance = ~hold;
  wire       boundary = cycle == LAST_CYCLE;
  wire       wrap = boundary & ((|active) | node_waiting);
  wire       step = advance & (~boundary | wrap);
  wire [1:0] next_slot = ~wrap ? slot : (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  // slots of the nodes one and two intervals older, chosen by each field's stage
  wire [1:0] slot_back_1 = (next_slot == 2'd0) ? 2'd2 : next_slot - 2'd1;
  wire [1:0] slot_back_2 = (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;

  function [1:0] slot_of;
    input [1:0] stage;
    input [1:0] current;
    input [1:0] back_1;
    input [1:0] back_2;
    begin
      case (stage)
        2'd0: slot_of = current;
        2'd1: slot_of = back_1;
        default: slot_of = back_2;
      endcase
    end
  endfunction

  assign node_start = advance & wrap & node_waiting;
  assign nodes_active = |active;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= LAST_CYCLE;
      next_cycle <= 6'd0;
      slot <= 2'd0;
    end else if (step) begin
      cycle <= next_cycle;
      next_cycle <= (next_cycle == LAST_CYCLE) ? 6'd0 : next_cycle + 6'd1;
      slot <= next_slot;
    end
  end

  // schedule lookup, one cycle ahead
  wire       rom_fma_valid;
  wire [1:0] rom_fma_stage;
  wire       rom_fma_negate;
  wire [3:0] rom_fma_a;
  wire       rom_fma_a_const;
  wire [1:0] rom_fma_a_value;
  wire [3:0] rom_fma_b;
  wire       rom_fma_b_const;
  wire [1:0] rom_fma_b_value;
  wire [3:0] rom_fma_c;
  wire       rom_fma_c_const;
  wire [1:0] rom_fma_c_value;
  wire       rom_fma_write_valid;
  wire [1:0] rom_fma_write_stage;
  wire [3:0] rom_fma_write_target;
  wire       rom_add_valid;
  wire [1:0] rom_add_stage;
  wire [3:0] rom_add_a;
  wire       rom_add_a_const;
  wire [1:0] rom_add_a_value;
  wire [3:0] rom_add_b;
  wire       rom_add_b_const;
  wire [1:0] rom_add_b_value;
  wire       rom_add_write_valid;
  wire [1:0] rom_add_write_stage;
  wire [3:0] rom_add_write_target;
  wire       rom_cmp_valid;
  wire [1:0] rom_cmp_stage;
  wire [3:0] rom_cmp_a;
  wire       rom_cmp_write_valid;
  wire [1:0] rom_cmp_write_stage;
  wire       rom_seed_valid;
  wire [1:0] rom_seed_stage;
  wire [3:0] rom_seed_a;
  wire       rom_seed_write_valid;
  wire [1:0] rom_seed_write_stage;
  wire [3:0] rom_seed_write_target;
  wire       rom_load_valid;
  wire [3:0] rom_load_field;
  wire [3:0] rom_load_shift;
  wire       rom_load_write_valid;
  wire [1:0] rom_load_write_stage;
  wire [3:0] rom_load_write_target;
  wire       rom_store_valid;
  wire [1:0] rom_store_stage;
  wire [3:0] rom_store_a;
  wire [1:0] rom_store_piece;
  wire       rom_store_write_valid;
  wire [1:0] rom_store_write_stage;
  wire [1:0] rom_store_write_piece;
  wire       rom_retire_valid;
  wire [1:0] rom_retire_stage;

  solver_schedule u_schedule (
    .cycle              (next_cycle),
    .fma_valid          (rom_fma_valid),
    .fma_stage          (rom_fma_stage),
    .fma_negate         (rom_fma_negate),
    .fma_a              (rom_fma_a),
    .fma_a_const        (rom_fma_a_const),
    .fma_a_value        (rom_fma_a_value),
    .fma_b              (rom_fma_b),
    .fma_b_const        (rom_fma_b_const),
    .fma_b_value        (rom_fma_b_value),
    .fma_c              (rom_fma_c),
    .fma_c_const        (rom_fma_c_const),
    .fma_c_value        (rom_fma_c_value),
    .fma_write_valid    (rom_fma_write_valid),
    .fma_write_stage    (rom_fma_write_stage),
    .fma_write_target   (rom_fma_write_target),
    .add_valid          (rom_add_valid),
    .add_stage          (rom_add_stage),
    .add_a              (rom_add_a),
    .add_a_const        (rom_add_a_const),
    .add_a_value        (rom_add_a_value),
    .add_b              (rom_add_b),
    .add_b_const        (rom_add_b_const),
    .add_b_value        (rom_add_b_value),
    .add_write_valid    (rom_add_write_valid),
    .add_write_stage    (rom_add_write_stage),
    .add_write_target   (rom_add_write_target),
    .cmp_valid          (rom_cmp_valid),
    .cmp_stage          (rom_cmp_stage),
    .cmp_a              (rom_cmp_a),
    .cmp_write_valid    (rom_cmp_write_valid),
    .cmp_write_stage    (rom_cmp_write_stage),
    .seed_valid         (rom_seed_valid),
    .seed_stage         (rom_seed_stage),
    .seed_a             (rom_seed_a),
    .seed_write_valid   (rom_seed_write_valid),
    .seed_write_stage   (rom_seed_write_stage),
    .seed_write_target  (rom_seed_write_target),
    .load_valid         (rom_load_valid),
    .load_field         (rom_load_field),
    .load_shift         (rom_load_shift),
    .load_write_valid   (rom_load_write_valid),
    .load_write_stage   (rom_load_write_stage),
    .load_write_target  (rom_load_write_target),
    .store_valid        (rom_store_valid),
    .store_stage        (rom_store_stage),
    .store_a            (rom_store_a),
    .store_piece        (rom_store_piece),
    .store_write_valid  (rom_store_write_valid),
    .store_write_stage  (rom_store_write_stage),
    .store_write_piece  (rom_store_write_piece),
    .retire_valid       (rom_retire_valid),
    .retire_stage       (rom_retire_stage)
  );

  // registered schedule word, stages turned into node slots
  wire schedule_clk;

  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  reg       fma_valid_q;
  reg [1:0] fma_slot_q;
  reg       fma_negate_q;
  reg [3:0] fma_a_q;
  reg       fma_a_const_q;
  reg [1:0] fma_a_value_q;
  reg [3:0] fma_b_q;
  reg       fma_b_const_q;
  reg [1:0] fma_b_value_q;
  reg [3:0] fma_c_q;
  reg       fma_c_const_q;
  reg [1:0] fma_c_value_q;
  reg [1:0] fma_stage_q;
  reg       fma_write_valid_q;
  reg [1:0] fma_write_slot_q;
  reg [3:0] fma_write_target_q;
  reg       add_valid_q;
  reg [1:0] add_slot_q;
  reg [1:0] add_stage_q;
  reg [3:0] add_a_q;
  reg       add_a_const_q;
  reg [1:0] add_a_value_q;
  reg [3:0] add_b_q;
  reg       add_b_const_q;
  reg [1:0] add_b_value_q;
  reg       add_write_valid_q;
  reg [1:0] add_write_slot_q;
  reg [3:0] add_write_target_q;
  reg       cmp_valid_q;
  reg [1:0] cmp_slot_q;
  reg [1:0] cmp_stage_q;
  reg [3:0] cmp_a_q;
  reg       cmp_write_valid_q;
  reg [1:0] cmp_write_slot_q;
  reg       seed_valid_q;
  reg [1:0] seed_slot_q;
  reg [3:0] seed_a_q;
  reg       seed_write_valid_q;
  reg [1:0] seed_write_slot_q;
  reg [3:0] seed_write_target_q;
  reg       load_valid_q;
  reg [1:0] load_slot_q;
  reg [3:0] load_field_q;
  reg [3:0] load_shift_q;
  reg       load_write_valid_q;
  reg [1:0] load_write_slot_q;
  reg [3:0] load_write_target_q;
  reg       store_valid_q;
  reg [1:0] store_slot_q;
  reg [3:0] store_a_q;
  reg [1:0] store_piece_q;
  reg       store_write_valid_q;
  reg [1:0] store_write_slot_q;
  reg [1:0] store_write_piece_q;
  reg       retire_valid_q;
  reg [1:0] retire_slot_q;

  always @(posedge schedule_clk) begin
    if (rst) begin
      fma_valid_q <= 1'b0;
      fma_write_valid_q <= 1'b0;
      add_valid_q <= 1'b0;
      add_write_valid_q <= 1'b0;
      cmp_valid_q <= 1'b0;
      cmp_write_valid_q <= 1'b0;
      seed_valid_q <= 1'b0;
      seed_write_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      load_write_valid_q <= 1'b0;
      store_valid_q <= 1'b0;
      store_write_valid_q <= 1'b0;
      retire_valid_q <= 1'b0;
    end else begin
      fma_valid_q <= rom_fma_valid;
      fma_write_valid_q <= rom_fma_write_valid;
      add_valid_q <= rom_add_valid;
      add_write_valid_q <= rom_add_write_valid;
      cmp_valid_q <= rom_cmp_valid;
      cmp_write_valid_q <= rom_cmp_write_valid;
      seed_valid_q <= rom_seed_valid;
      seed_write_valid_q <= rom_seed_write_valid;
      load_valid_q <= rom_load_valid;
      load_write_valid_q <= rom_load_write_valid;
      store_valid_q <= rom_store_valid;
      store_write_valid_q <= rom_store_write_valid;
      retire_valid_q <= rom_retire_valid;
    end
  end

  always @(posedge schedule_clk) begin
    fma_slot_q <= slot_of(rom_fma_stage, next_slot, slot_back_1, slot_back_2);
    fma_stage_q <= rom_fma_stage;
    fma_negate_q <= rom_fma_negate;
    fma_a_q <= rom_fma_a;
    fma_a_const_q <= rom_fma_a_const;
    fma_a_value_q <= rom_fma_a_value;
    fma_b_q <= rom_fma_b;
    fma_b_const_q <= rom_fma_b_const;
    fma_b_value_q <= rom_fma_b_value;
    fma_c_q <= rom_fma_c;
    fma_c_const_q <= rom_fma_c_const;
    fma_c_value_q <= rom_fma_c_value;
    fma_write_slot_q <= slot_of(rom_fma_write_stage, next_slot, slot_back_1, slot_back_2);
    fma_write_target_q <= rom_fma_write_target;
    add_slot_q <= slot_of(rom_add_stage, next_slot, slot_back_1, slot_back_2);
    add_stage_q <= rom_add_stage;
    add_a_q <= rom_add_a;
    add_a_const_q <= rom_add_a_const;
    add_a_value_q <= rom_add_a_value;
    add_b_q <= rom_add_b;
    add_b_const_q <= rom_add_b_const;
    add_b_value_q <= rom_add_b_value;
    add_write_slot_q <= slot_of(rom_add_write_stage, next_slot, slot_back_1, slot_back_2);
    add_write_target_q <= rom_add_write_target;
    cmp_slot_q <= slot_of(rom_cmp_stage, next_slot, slot_back_1, slot_back_2);
    cmp_stage_q <= rom_cmp_stage;
    cmp_a_q <= rom_cmp_a;
    cmp_write_slot_q <= slot_of(rom_cmp_write_stage, next_slot, slot_back_1, slot_back_2);
    seed_slot_q <= slot_of(rom_seed_stage, next_slot, slot_back_1, slot_back_2);
    seed_a_q <= rom_seed_a;
    seed_write_slot_q <= slot_of(rom_seed_write_stage, next_slot, slot_back_1, slot_back_2);
    seed_write_target_q <= rom_seed_write_target;
    load_slot_q <= next_slot;
    load_field_q <= rom_load_field;
    load_shift_q <= rom_load_shift;
    load_write_slot_q <= slot_of(rom_load_write_stage, next_slot, slot_back_1, slot_back_2);
    load_write_target_q <= rom_load_write_target;
    store_slot_q <= slot_of(rom_store_stage, next_slot, slot_back_1, slot_back_2);
    store_a_q <= rom_store_a;
    store_piece_q <= rom_store_piece;
    store_write_slot_q <= slot_of(rom_store_write_stage, next_slot, slot_back_1, slot_back_2);
    store_write_piece_q <= rom_store_write_piece;
    retire_slot_q <= slot_of(rom_retire_stage, next_slot, slot_back_1, slot_back_2);
  end

  // an operation counts only while its node holds the slot
  function occupied;
    input [2:0] flags;
    input [1:0] index;
    begin
      case (index)
        2'd0: occupied = flags[0];
        2'd1: occupied = flags[1];
        default: occupied = flags[2];
      endcase
    end
  endfunction

  wire fma_issue = fma_valid_q & occupied(active, fma_slot_q) & advance;
  wire add_issue = add_valid_q & occupied(active, add_slot_q) & advance;
  wire cmp_issue = cmp_valid_q & occupied(active, cmp_slot_q) & advance;
  wire seed_issue = seed_valid_q & occupied(active, seed_slot_q) & advance;
  wire store_issue = store_valid_q & occupied(active, store_slot_q) & advance;
  wire cmp_write = cmp_write_valid_q & occupied(active, cmp_write_slot_q) & advance;

  assign load_valid = load_valid_q & occupied(active, load_slot_q) & advance;
  assign load_field = load_field_q;
  assign load_shift = load_shift_q;
  assign store_piece = store_piece_q;
  assign store_write = store_write_valid_q & occupied(active, store_write_slot_q) & advance;
  assign store_write_piece = store_write_piece_q;
  assign retire_candidate = retire_valid_q & occupied(active, retire_slot_q);
  assign fma_negate = fma_negate_q;

  // register file ports
  assign read_enable = {store_issue, seed_issue, cmp_issue, add_issue, fma_issue};

  assign read_address = {
    store_slot_q, store_a_q,
    seed_slot_q, seed_a_q,
    cmp_slot_q, cmp_a_q,
    add_slot_q, add_b_q,
    add_slot_q, add_a_q,
    fma_slot_q, fma_c_q,
    fma_slot_q, fma_b_q,
    fma_slot_q, fma_a_q
  };

  assign read_force = {3'b000, add_b_const_q, add_a_const_q, fma_c_const_q, fma_b_const_q, fma_a_const_q};

  assign write_enable = {
    load_write_valid_q & occupied(active, load_write_slot_q) & advance,
    seed_write_valid_q & occupied(active, seed_write_slot_q) & advance,
    add_write_valid_q & occupied(active, add_write_slot_q) & advance,
    fma_write_valid_q & occupied(active, fma_write_slot_q) & advance
  };

  assign write_address = {
    load_write_slot_q, load_write_target_q,
    seed_write_slot_q, seed_write_target_q,
    add_write_slot_q, add_write_target_q,
    fma_write_slot_q, fma_write_target_q
  };

  // LAMBDA, SLOPE_LAMBDA and PIVOT_MIN as each node in flight saw them at its start
  wire constant_clk;

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (advance & wrap),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  reg [31:0] lambda_0;
  reg [31:0] lambda_1;
  reg [31:0] lambda_2;
  reg [31:0] threshold_0;
  reg [31:0] threshold_1;
  reg [31:0] threshold_2;
  reg [31:0] slope_lambda_0;
  reg [31:0] slope_lambda_1;
  reg [31:0] slope_lambda_2;

  always @(posedge constant_clk) begin
    lambda_0 <= lambda;
    lambda_1 <= lambda_0;
    lambda_2 <= lambda_1;
    threshold_0 <= pivot_min;
    threshold_1 <= threshold_0;
    threshold_2 <= threshold_1;
    slope_lambda_0 <= slope_lambda;
    slope_lambda_1 <= slope_lambda_0;
    slope_lambda_2 <= slope_lambda_1;
  end

  function [31:0] staged;
    input [1:0]  stage;
    input [95:0] values;
    begin
      staged = (stage == 2'd0) ? values[31:0] : (stage == 2'd1) ? values[63:32] : values[95:64];
    end
  endfunction

  // operand code 3 is SLOPE_LAMBDA, because PIVOT_MIN goes only to the compare threshold and the select must stay 4:1
  function [31:0] constant_of;
    input [1:0]  value;
    input [1:0]  stage;
    input [95:0] lambdas;
    input [95:0] slope_lambdas;
    begin
      case (value)
        2'd0: constant_of = 32'd0;
        2'd1: constant_of = ONE;
        2'd2: constant_of = staged(stage, lambdas);
        default: constant_of = staged(stage, slope_lambdas);
      endcase
    end
  endfunction

  wire [95:0] lambdas = {lambda_2, lambda_1, lambda_0};
  wire [95:0] slope_lambdas = {slope_lambda_2, slope_lambda_1, slope_lambda_0};
  wire [95:0] thresholds = {threshold_2, threshold_1, threshold_0};

  assign read_constant = {
    96'd0,
    constant_of(add_b_value_q, add_stage_q, lambdas, slope_lambdas),
    constant_of(add_a_value_q, add_stage_q, lambdas, slope_lambdas),
    constant_of(fma_c_value_q, fma_stage_q, lambdas, slope_lambdas),
    constant_of(fma_b_value_q, fma_stage_q, lambdas, slope_lambdas),
    constant_of(fma_a_value_q, fma_stage_q, lambdas, slope_lambdas)
  };

  assign cmp_threshold = staged(cmp_stage_q, thresholds);

  // slot table
  reg [10:0] slot_index [0:2];
  reg [2:0]  slot_abort;
  reg [2:0]  slot_sparse;
  reg [2:0]  slot_saturated;
  reg [2:0]  slot_pivot;

  always @(posedge clk) begin
    if (rst) begin
      active <= 3'b000;
    end else if (advance) begin
      if (retire_candidate) begin
        active[retire_slot_q] <= 1'b0;
      end
      if (wrap) begin
        active[next_slot] <= node_waiting;
      end
    end
  end

  always @(posedge clk) begin
    if (node_start) begin
      slot_index[next_slot] <= waiting_index;
      slot_abort[next_slot] <= waiting_abort;
      slot_sparse[next_slot] <= waiting_sparse;
      slot_saturated[next_slot] <= waiting_saturated;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_pivot <= 3'b000;
    end else begin
      if (cmp_write & cmp_less) begin
        slot_pivot[cmp_write_slot_q] <= 1'b1;
      end
      if (node_start) begin
        slot_pivot[next_slot] <= 1'b0;
      end
    end
  end

  assign retire_index = (retire_slot_q == 2'd0) ? slot_index[0] : (retire_slot_q == 2'd1) ? slot_index[1] : slot_index[2];
  assign retire_abort = occupied(slot_abort, retire_slot_q);
  assign retire_sparse = occupied(slot_sparse, retire_slot_q);
  assign retire_saturated = occupied(slot_saturated, retire_slot_q);
  assign retire_pivot = occupied(slot_pivot, retire_slot_q);

  // operations inside each unit, for its clock gate
  reg [3:0] fma_flight;
  reg [1:0] addcmp_flight;
  reg       seed_flight;
  reg [1:0] load_flight;
  reg [1:0] store_flight;

  always @(posedge clk) begin
    if (rst) begin
      fma_flight <= 4'd0;
      addcmp_flight <= 2'd0;
      seed_flight <= 1'b0;
      load_flight <= 2'd0;
      store_flight <= 2'd0;
    end else if (advance) begin
      fma_flight <= {fma_flight[2:0], fma_issue};
      addcmp_flight <= {addcmp_flight[0], add_issue | cmp_issue};
      seed_flight <= seed_issue;
      load_flight <= {load_flight[0], load_valid};
      store_flight <= {store_flight[0], store_issue};
    end
  end

  assign fma_pipe_enable = (|fma_flight) & advance;
  assign addcmp_pipe_enable = (|addcmp_flight) & advance;
  assign seed_pipe_enable = seed_flight & advance;
  assign load_pipe_enable = (|load_flight) & advance;
  assign store_pipe_enable = (|store_flight) & advance;

endmodule
