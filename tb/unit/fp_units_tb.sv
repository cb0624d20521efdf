module fp_units_tb;

  localparam int DEPTH = 1 << 18;
  localparam int FMA_LATENCY = 4;
  localparam int ADD_LATENCY = 2;
  localparam int SEED_LATENCY = 1;
  localparam int CONVERT_LATENCY = 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // units under test
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic        fma_negate;
  logic [31:0] fma_result;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic [31:0] cmp_x;
  logic [31:0] cmp_y;
  logic        cmp_less;
  logic [31:0] seed_d;
  logic [31:0] seed_y0;
  logic [31:0] convert_value;
  logic [3:0]  convert_shift;
  logic [31:0] convert_result;
  logic [31:0] fixed_x;
  logic [3:0]  fixed_frac;
  logic [15:0] fixed_result;
  logic        fixed_saturated;

  fp_fma u_fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .negate (fma_negate),
    .result (fma_result)
  );

  fp_addcmp u_addcmp (
    .clk        (clk),
    .add_a      (add_a),
    .add_b      (add_b),
    .add_result (add_result),
    .cmp_x      (cmp_x),
    .cmp_y      (cmp_y),
    .cmp_less   (cmp_less)
  );

  fp_recip_seed u_recip_seed (
    .clk (clk),
    .d   (seed_d),
    .y0  (seed_y0)
  );

  int_to_fp u_int_to_fp (
    .clk    (clk),
    .value  (convert_value),
    .shift  (convert_shift),
    .result (convert_result)
  );

  fp_to_fixed u_fp_to_fixed (
    .clk       (clk),
    .x         (fixed_x),
    .frac      (fixed_frac),
    .result    (fixed_result),
    .saturated (fixed_saturated)
  );

  // vectors, each led by a nibble that is 1 where the file has a line
  logic [135:0] fma_cases [DEPTH];
  logic [99:0]  add_cases [DEPTH];
  logic [71:0]  cmp_cases [DEPTH];
  logic [67:0]  seed_cases [DEPTH];
  logic [71:0]  int_to_fp_cases [DEPTH];
  logic [59:0]  to_fixed_cases [DEPTH];

  int fma_count;
  int add_count;
  int cmp_count;
  int seed_count;
  int int_to_fp_count;
  int to_fixed_count;
  int passed;
  int failed;

  function automatic int present(input logic [3:0] lead);
    return (lead === 4'h1) ? 1 : 0;
  endfunction

  task automatic report(input string unit, input int index, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("mismatch %s vector %0d: got %h, expected %h", unit, index, got, expected);
      end
    end
  endtask

  task automatic check(input int cycle);
    int index;
    logic [135:0] fma_case;
    logic [99:0]  add_case;
    logic [71:0]  cmp_case;
    logic [67:0]  seed_case;
    logic [71:0]  int_to_fp_case;
    logic [59:0]  to_fixed_case;

    index = cycle - FMA_LATENCY;
    if (index >= 0 && index < fma_count) begin
      fma_case = fma_cases[index];
      report("fma", index, fma_result, fma_case[31:0]);
    end

    index = cycle - ADD_LATENCY;
    if (index >= 0 && index < add_count) begin
      add_case = add_cases[index];
      report("add", index, add_result, add_case[31:0]);
    end
    if (index >= 0 && index < cmp_count) begin
      cmp_case = cmp_cases[index];
      report("cmplt", index, {31'd0, cmp_less}, {28'd0, cmp_case[3:0]});
    end

    index = cycle - SEED_LATENCY;
    if (index >= 0 && index < seed_count) begin
      seed_case = seed_cases[index];
      report("seed", index, seed_y0, seed_case[31:0]);
    end

    index = cycle - CONVERT_LATENCY;
    if (index >= 0 && index < int_to_fp_count) begin
      int_to_fp_case = int_to_fp_cases[index];
      report("int_to_fp", index, convert_result, int_to_fp_case[31:0]);
    end
    if (index >= 0 && index < to_fixed_count) begin
      to_fixed_case = to_fixed_cases[index];
      report("to_fixed", index, {16'd0, fixed_result}, {16'd0, to_fixed_case[15:0]});
      report("to_fixed saturated", index, {31'd0, fixed_saturated}, {28'd0, to_fixed_case[55:52]});
    end
  endtask

  task automatic drive(input int index);
    logic [135:0] fma_case;
    logic [99:0]  add_case;
    logic [71:0]  cmp_case;
    logic [67:0]  seed_case;
    logic [71:0]  int_to_fp_case;
    logic [59:0]  to_fixed_case;

    fma_case = (index < fma_count) ? fma_cases[index] : '0;
    add_case = (index < add_count) ? add_cases[index] : '0;
    cmp_case = (index < cmp_count) ? cmp_cases[index] : '0;
    seed_case = (index < seed_count) ? seed_cases[index] : '0;
    int_to_fp_case = (index < int_to_fp_count) ? int_to_fp_cases[index] : '0;
    to_fixed_case = (index < to_fixed_count) ? to_fixed_cases[index] : '0;

    fma_negate = fma_case[128];
    fma_a = fma_case[127:96];
    fma_b = fma_case[95:64];
    fma_c = fma_case[63:32];
    add_a = add_case[95:64];
    add_b = add_case[63:32];
    cmp_x = cmp_case[67:36];
    cmp_y = cmp_case[35:4];
    seed_d = seed_case[63:32];
    convert_shift = int_to_fp_case[67:64];
    convert_value = int_to_fp_case[63:32];
    fixed_frac = to_fixed_case[51:48];
    fixed_x = to_fixed_case[47:16];
  endtask

  // empty slots stay zero, so the lead nibble counts the lines in every simulator
  task automatic load(input string directory);
    for (int index = 0; index < DEPTH; index++) begin
      fma_cases[index] = '0;
      add_cases[index] = '0;
      cmp_cases[index] = '0;
      seed_cases[index] = '0;
      int_to_fp_cases[index] = '0;
      to_fixed_cases[index] = '0;
    end

    $readmemh({directory, "/fma.hex"}, fma_cases);
    $readmemh({directory, "/add.hex"}, add_cases);
    $readmemh({directory, "/cmp.hex"}, cmp_cases);
    $readmemh({directory, "/seed.hex"}, seed_cases);
    $readmemh({directory, "/int_to_fp.hex"}, int_to_fp_cases);
    $readmemh({directory, "/to_fixed.hex"}, to_fixed_cases);

    fma_count = 0;
    add_count = 0;
    cmp_count = 0;
    seed_count = 0;
    int_to_fp_count = 0;
    to_fixed_count = 0;
    for (int index = 0; index < DEPTH; index++) begin
      fma_count += present(fma_cases[index][135:132]);
      add_count += present(add_cases[index][99:96]);
      cmp_count += present(cmp_cases[index][71:68]);
      seed_count += present(seed_cases[index][67:64]);
      int_to_fp_count += present(int_to_fp_cases[index][71:68]);
      to_fixed_count += present(to_fixed_cases[index][59:56]);
    end
  endtask

  initial begin
    string directory;
    int last;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/fp";
    end
    load(directory);
    $display("vectors from %s: fma %0d, add %0d, cmplt %0d, seed %0d, int_to_fp %0d, to_fixed %0d",
             directory, fma_count, add_count, cmp_count, seed_count, int_to_fp_count, to_fixed_count);

    passed = 0;
    failed = 0;
    if (fma_count == 0 || add_count == 0 || cmp_count == 0 || seed_count == 0 ||
        int_to_fp_count == 0 || to_fixed_count == 0) begin
      $display("a vector file is missing or empty");
      failed++;
    end

    last = fma_count;
    last = (add_count > last) ? add_count : last;
    last = (cmp_count > last) ? cmp_count : last;
    last = (seed_count > last) ? seed_count : last;
    last = (int_to_fp_count > last) ? int_to_fp_count : last;
    last = (to_fixed_count > last) ? to_fixed_count : last;

    drive(DEPTH);
    for (int cycle = 0; cycle < last + FMA_LATENCY; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fp units: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
