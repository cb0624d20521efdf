`timescale 1ns / 1ps

module frame_cuts_tb #(
  parameter int CLUSTERS = 2
);

  localparam int LINE_PIXELS = 640;
  localparam int FRAME_PIXELS = 307200;
  localparam int FRAME_BUDGET = 307264;
  localparam int NODES = 1271;
  localparam int NODE_COLUMNS = 41;
  localparam int DOTS = 1024;
  localparam int DOT_COLUMNS = 32;
  localparam int CUT_PIXELS = 10;
  localparam int FLOOD_OFFSET = 40;
  localparam int MIN_SPOTS = 6;
  localparam logic [3:0] CONFIDENCE = 4'd12;
  localparam logic [11:0] AMPLITUDE = 12'd400;

  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] DOT_COUNT = 12'h004;
  localparam logic [11:0] COUNTER_BASE = 12'h010;
  localparam logic [11:0] CS_INDEX = 12'h040;
  localparam logic [11:0] CS_LO = 12'h041;
  localparam logic [11:0] CS_HI = 12'h042;
  localparam logic [11:0] DOT_BASE = 12'h800;
  localparam logic [31:0] SOLVE_DONE = 32'h2;

  // counters from 0x010, in address order
  localparam int COUNTERS = 10;
  localparam int SPOTS_ACCEPTED = 2;
  localparam int SPOTS_DROPPED = 3;
  localparam int NODES_STORED = 4;
  localparam int NODES_SPARSE = 5;
  localparam int NODES_SATURATED = 6;
  localparam int NODES_PIVOT = 7;
  localparam int NODES_ABORTED = 8;

  localparam int CORE_RESET_CYCLES = 2;
  localparam int REG_RESET_CYCLES = 5;
  localparam int REG_TIMEOUT = 4000;
  localparam int SOLVE_LIMIT = 400000;
  localparam int SETTLE_LIMIT = 50000;
  localparam int IDLE_LIMIT = 200000;

  // clocks
  real core_period = 0.833;
  real reg_period = 5.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // design under test
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        flood_tvalid = 1'b0;
  logic        flood_tready;
  logic [31:0] flood_tdata = '0;
  logic        flood_tuser = 1'b0;
  logic        flood_tlast = 1'b0;
  logic        spot_tvalid = 1'b0;
  logic        spot_tready;
  logic [31:0] spot_tdata = '0;
  logic        spot_tuser = 1'b0;
  logic        spot_tlast = 1'b0;
  logic        depth_tvalid;
  logic [31:0] depth_tdata;
  logic        depth_tuser;
  logic        depth_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [15:0] scan_out;

  vyatka_dfu #(.CLUSTERS(CLUSTERS)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .flood_tvalid (flood_tvalid),
    .flood_tready (flood_tready),
    .flood_tdata  (flood_tdata),
    .flood_tuser  (flood_tuser),
    .flood_tlast  (flood_tlast),
    .spot_tvalid  (spot_tvalid),
    .spot_tready  (spot_tready),
    .spot_tdata   (spot_tdata),
    .spot_tuser   (spot_tuser),
    .spot_tlast   (spot_tlast),
    .depth_tvalid (depth_tvalid),
    .depth_tready (1'b1),
    .depth_tdata  (depth_tdata),
    .depth_tuser  (depth_tuser),
    .depth_tlast  (depth_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // results
  string test_name = "cut2";
  int errors = 0;
  int frame_bound = FRAME_BUDGET;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 100) $display("MISMATCH at %0t: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string text);
    if (ok) $display("ok: %s", text);
    else mismatch(text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #20ms;
    mismatch("watchdog: run did not finish");
    finish_run();
  end

  // scene, one tilted plane for the spot depths and the flood
  function automatic int plane(int x, int y);
    return 8000 + x / 8 + 2 * y / 3;
  endfunction

  function automatic int dot_x(int entry);
    return 72 + 16 * (entry % DOT_COLUMNS);
  endfunction

  function automatic int dot_y(int entry);
    return 7 + 15 * (entry / DOT_COLUMNS);
  endfunction

  function automatic logic [31:0] spot_word(int entry);
    return {12'd0, CONFIDENCE, 16'(plane(dot_x(entry), dot_y(entry)))};
  endfunction

  function automatic logic [31:0] pixel_word(int pixel);
    return {CONFIDENCE, AMPLITUDE, 16'(plane(pixel % LINE_PIXELS, pixel / LINE_PIXELS) + FLOOD_OFFSET)};
  endfunction

  // nodes that the spot minimum keeps, counting a spot at a node when its combined weight W is not zero
  function automatic int b8(int t);
    real s = (t < 0 ? -t : t) / 16.0;
    real b = 0.0;
    if (s < 1.0) b = (4.0 - 6.0 * s * s + 3.0 * s * s * s) / 6.0;
    else if (s < 2.0) b = (2.0 - s) * (2.0 - s) * (2.0 - s) / 6.0;
    return int'($floor(256.0 * b + 0.5));
  endfunction

  function automatic int sparse_nodes();
    int spots [NODES];
    int window = 9 * int'(CONFIDENCE);
    int weight = (int'(CONFIDENCE) * window + 8) >> 4;
    int sparse = 0;
    foreach (spots[node]) spots[node] = 0;
    for (int entry = 0; entry < DOTS; entry++) begin
      for (int row = dot_y(entry) / 16 - 1; row <= dot_y(entry) / 16 + 2; row++) begin
        for (int column = dot_x(entry) / 16 - 1; column <= dot_x(entry) / 16 + 2; column++) begin
          if (row >= 0 && row < NODES / NODE_COLUMNS && column >= 0 && column < NODE_COLUMNS &&
              (weight * b8(dot_x(entry) - 16 * column) * b8(dot_y(entry) - 16 * row) + 8192) >> 14 != 0) begin
            spots[row * NODE_COLUMNS + column]++;
          end
        end
      end
    end
    foreach (spots[node]) sparse += spots[node] < MIN_SPOTS;
    return sparse;
  endfunction

  // Queued frames follow each other with no gap. Edges are numbered by core_cycle, and each handshake is
  // seen at the falling edge after it.
  int frame_pixels [int];
  bit frame_lines [int];
  longint frame_out_end [int];
  longint frame_first_edge [int];
  longint frame_last_edge [int];
  int frames_queued = 0;
  int frame_driven = 0;
  int frames_out = 0;
  int pixel = 0;
  longint pixels_queued = 0;
  longint outputs = 0;
  bit flood_fire = 0;
  bit depth_fire = 0;

  always @(negedge core_clk) begin
    if (flood_fire) begin
      if (pixel == 0) frame_first_edge[frame_driven] = core_cycle;
      pixel++;
      if (pixel == frame_pixels[frame_driven]) begin
        frame_driven++;
        pixel = 0;
      end
    end
    if (frame_driven < frames_queued) begin
      flood_tvalid = 1'b1;
      flood_tuser = pixel == 0;
      flood_tlast = frame_lines[frame_driven] && pixel % LINE_PIXELS == LINE_PIXELS - 1;
      flood_tdata = pixel_word(pixel);
    end else begin
      flood_tvalid = 1'b0;
      flood_tuser = 1'b0;
      flood_tlast = 1'b0;
    end
    flood_fire = flood_tvalid && flood_tready;
  end

  always @(negedge core_clk) begin
    if (depth_fire) begin
      outputs++;
      if (frames_out < frames_queued && outputs == frame_out_end[frames_out]) begin
        frame_last_edge[frames_out] = core_cycle;
        frames_out++;
      end
    end
    depth_fire = depth_tvalid === 1'b1;
  end

  function automatic int queue_frame(int pixels, bit lines);
    int frame = frames_queued;
    frame_pixels[frame] = pixels;
    frame_lines[frame] = lines;
    pixels_queued += pixels;
    frame_out_end[frame] = pixels_queued;
    frames_queued++;
    return frame;
  endfunction

  task automatic wait_frame(input int frame, input string name);
    longint progress;
    int idle = 0;
    while (frames_out <= frame && idle < IDLE_LIMIT) begin
      progress = outputs;
      @(negedge core_clk);
      idle = outputs == progress ? idle + 1 : 0;
    end
    if (frames_out <= frame) begin
      mismatch($sformatf("frame %s: output stopped after %0d corrected pixels", name, outputs));
      finish_run();
    end
  endtask

  function automatic longint frame_cycles(int frame);
    return frame_last_edge[frame] - frame_first_edge[frame] + 1;
  endfunction

  // register port
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    result = reg_rdata;
    if (!reg_ack) begin
      mismatch($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
      finish_run();
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  typedef logic [31:0] counters_t [COUNTERS];

  task automatic read_counters(output counters_t values);
    for (int k = 0; k < COUNTERS; k++) reg_read(COUNTER_BASE + 12'(k), values[k]);
  endtask

  function automatic longint node_total(counters_t values);
    longint total = 0;
    for (int k = NODES_STORED; k <= NODES_ABORTED; k++) total += values[k];
    return total;
  endfunction

  // Clear solve_done once the frame's last pixel is out, then poll it. An earlier frame's nodes may still be
  // handed out then, so the node counters are read until every expected node is counted.
  task automatic wait_solve(input string name, input longint nodes_expected);
    logic [31:0] status;
    counters_t values;
    longint start;
    start = core_cycle;
    reg_write(STATUS, SOLVE_DONE);
    do begin
      reg_read(STATUS, status);
    end while (!status[1] && core_cycle - start < SOLVE_LIMIT);
    if (status[1]) begin
      $display("solve_done of frame %s seen %0d cycles after its last corrected pixel", name, core_cycle - start);
    end else begin
      mismatch($sformatf("no solve_done of frame %s within %0d cycles", name, SOLVE_LIMIT));
    end
    start = core_cycle;
    do begin
      read_counters(values);
    end while (node_total(values) < nodes_expected && core_cycle - start < SETTLE_LIMIT);
    if (node_total(values) < nodes_expected) begin
      $display("%0d nodes of the frames up to %s are not counted %0d cycles after solve_done",
               nodes_expected - node_total(values), name, SETTLE_LIMIT);
    end
  endtask

  task automatic read_store(output logic [63:0] words [NODES]);
    logic [31:0] low;
    logic [31:0] high;
    for (int node = 0; node < NODES; node++) begin
      reg_write(CS_INDEX, node);
      reg_read(CS_LO, low);
      reg_read(CS_HI, high);
      words[node] = {high, low};
    end
  endtask

  // start-up, dots and spots
  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES + 1) @(negedge reg_clk);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_ports_open();
  endtask

  task automatic wait_ports_open();
    for (int waited = 0; waited < 2000 && !(flood_tready && spot_tready); waited++) begin
      @(negedge core_clk);
    end
    if (!flood_tready || !spot_tready) begin
      mismatch("flood_tready or spot_tready stays low after reset");
      finish_run();
    end
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    wait_ports_open();
  endtask

  task automatic write_dots();
    for (int entry = 0; entry < DOTS; entry++) begin
      reg_write(DOT_BASE + 12'(2 * entry), {7'd0, 9'(dot_y(entry)), 6'd0, 10'(dot_x(entry))});
      reg_write(DOT_BASE + 12'(2 * entry + 1), spot_word(entry));
    end
  endtask

  task automatic send_spots();
    int waited = 0;
    for (int entry = 0; entry < DOTS; entry++) begin
      @(negedge core_clk);
      spot_tvalid = 1'b1;
      spot_tuser = entry == 0;
      spot_tlast = entry == DOTS - 1;
      spot_tdata = spot_word(entry);
      while (!spot_tready && waited < 100000) begin
        @(negedge core_clk);
        waited++;
      end
      if (!spot_tready) begin
        mismatch("spot_tready stays low");
        finish_run();
      end
    end
    @(negedge core_clk);
    spot_tvalid = 1'b0;
    spot_tuser = 1'b0;
    spot_tlast = 1'b0;
  endtask

  // one complete frame, then its solve
  task automatic complete_frame(input string name, output int frame, input longint nodes_expected);
    frame = queue_frame(FRAME_PIXELS, 1'b1);
    wait_frame(frame, name);
    wait_solve(name, nodes_expected);
  endtask

  // runs
  logic [63:0] cut_words [NODES];
  logic [63:0] reference_words [NODES];

  task automatic run_cuts(input int cuts);
    counters_t start;
    counters_t after_a;
    counters_t after_d;
    longint stored;
    longint sparse;
    longint saturated;
    longint pivot;
    longint d_cycles;
    longint a_cycles;
    int frame_a;
    int frame_d;
    int sparse_expected = sparse_nodes();
    int differ = 0;
    int first_row = -1;
    int last_row = -1;

    start_up();
    reg_write(DOT_COUNT, DOTS);
    write_dots();
    send_spots();
    read_counters(start);

    // frame A
    complete_frame("A", frame_a, node_total(start) + NODES);
    read_counters(after_a);
    stored = after_a[NODES_STORED] - start[NODES_STORED];
    sparse = after_a[NODES_SPARSE] - start[NODES_SPARSE];
    saturated = after_a[NODES_SATURATED] - start[NODES_SATURATED];
    pivot = after_a[NODES_PIVOT] - start[NODES_PIVOT];
    a_cycles = frame_cycles(frame_a);
    $display("frame A: %0d cycles", a_cycles);
    $display("frame A: %0d nodes stored, %0d sparse, %0d saturated, %0d pivot, %0d aborted", stored, sparse,
             saturated, pivot, after_a[NODES_ABORTED] - start[NODES_ABORTED]);
    $display("frame A: %0d spots accepted, %0d dropped", after_a[SPOTS_ACCEPTED] - start[SPOTS_ACCEPTED],
             after_a[SPOTS_DROPPED] - start[SPOTS_DROPPED]);
    check(stored == NODES - sparse_expected && sparse == sparse_expected,
          $sformatf("frame A stores %0d nodes and keeps %0d as sparse, expected %0d and %0d", stored, sparse,
                    NODES - sparse_expected, sparse_expected));

    // cut frames of CUT_PIXELS pixels, then frame D, back to back
    for (int cut = 0; cut < cuts; cut++) void'(queue_frame(CUT_PIXELS, 1'b0));
    frame_d = queue_frame(FRAME_PIXELS, 1'b1);
    wait_frame(frame_d, "D");
    wait_solve("D", node_total(after_a) + (cuts + 1) * NODES);
    read_counters(after_d);
    d_cycles = frame_cycles(frame_d);
    $display("frame D: %0d cycles", d_cycles);
    $display("cut frames and D: %0d nodes stored, %0d sparse, %0d saturated, %0d pivot, %0d aborted",
             after_d[NODES_STORED] - after_a[NODES_STORED], after_d[NODES_SPARSE] - after_a[NODES_SPARSE],
             after_d[NODES_SATURATED] - after_a[NODES_SATURATED], after_d[NODES_PIVOT] - after_a[NODES_PIVOT],
             after_d[NODES_ABORTED] - after_a[NODES_ABORTED]);
    check(after_d[NODES_ABORTED] - after_a[NODES_ABORTED] == cuts * NODES,
          $sformatf("NODES_ABORTED rises by %0d over %0d cut frames and D, expected %0d",
                    after_d[NODES_ABORTED] - after_a[NODES_ABORTED], cuts, cuts * NODES));
    check(after_d[NODES_STORED] - after_a[NODES_STORED] == stored,
          $sformatf("NODES_STORED rises by %0d over the cut frames and D, expected %0d as for A",
                    after_d[NODES_STORED] - after_a[NODES_STORED], stored));
    check(after_d[NODES_SPARSE] - after_a[NODES_SPARSE] == sparse,
          $sformatf("NODES_SPARSE rises by %0d over the cut frames and D, expected %0d as for A",
                    after_d[NODES_SPARSE] - after_a[NODES_SPARSE], sparse));
    check(after_d[NODES_SATURATED] - after_a[NODES_SATURATED] == saturated &&
          after_d[NODES_PIVOT] - after_a[NODES_PIVOT] == pivot,
          $sformatf("NODES_SATURATED and NODES_PIVOT rise by %0d and %0d, expected %0d and %0d as for A",
                    after_d[NODES_SATURATED] - after_a[NODES_SATURATED],
                    after_d[NODES_PIVOT] - after_a[NODES_PIVOT], saturated, pivot));
    check(d_cycles <= frame_bound, $sformatf("frame D takes %0d cycles, bound %0d", d_cycles, frame_bound));
    read_store(cut_words);

    // A and D again from a core reset, with no cut frame between, give the reference words. The sweep clears
    // the store and the banks and DOT_COUNT returns to 0, while the dot table keeps its entries.
    core_reset();
    reg_write(DOT_COUNT, DOTS);
    send_spots();
    read_counters(start);
    complete_frame("reference A", frame_a, node_total(start) + NODES);
    read_counters(after_a);
    $display("reference A: %0d cycles", frame_cycles(frame_a));
    frame_d = queue_frame(FRAME_PIXELS, 1'b1);
    wait_frame(frame_d, "reference D");
    wait_solve("reference D", node_total(after_a) + NODES);
    read_counters(after_d);
    $display("reference D: %0d cycles", frame_cycles(frame_d));
    check(after_a[NODES_STORED] - start[NODES_STORED] == stored &&
          after_a[NODES_SPARSE] - start[NODES_SPARSE] == sparse &&
          after_d[NODES_STORED] - after_a[NODES_STORED] == stored &&
          after_d[NODES_SPARSE] - after_a[NODES_SPARSE] == sparse,
          $sformatf("reference A and D store %0d and %0d nodes and keep %0d and %0d, expected %0d and %0d",
                    after_a[NODES_STORED] - start[NODES_STORED], after_d[NODES_STORED] - after_a[NODES_STORED],
                    after_a[NODES_SPARSE] - start[NODES_SPARSE], after_d[NODES_SPARSE] - after_a[NODES_SPARSE],
                    stored, sparse));
    read_store(reference_words);

    for (int node = 0; node < NODES; node++) begin
      if (cut_words[node] !== reference_words[node]) begin
        differ++;
        if (first_row < 0) first_row = node / NODE_COLUMNS;
        last_row = node / NODE_COLUMNS;
        if (differ <= 10) begin
          $display("node %0d (row %0d, column %0d): %h after the cut frames, %h in the reference", node,
                   node / NODE_COLUMNS, node % NODE_COLUMNS, cut_words[node], reference_words[node]);
        end
      end
    end
    check(differ == 0, differ == 0 ? $sformatf("all %0d node words of D match the reference", NODES) :
          $sformatf("%0d node words of D differ from the reference, node rows %0d to %0d", differ, first_row,
                    last_row));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("frame_bound=%d", frame_bound));
    $display("run %s, core_clk %0.3f ns, CLUSTERS %0d", test_name, core_period, CLUSTERS);
    case (test_name)
      "cut2": run_cuts(2);
      "cut3": run_cuts(3);
      default: mismatch($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
