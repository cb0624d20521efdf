`timescale 1ns / 1ps

module spot_edge_tb #(
  parameter int CLUSTERS = 2
);

  localparam int LINE_PIXELS = 640;
  localparam int FRAME_PIXELS = 307200;
  localparam int DOTS = 14;
  localparam int DOT_ROW = 100;
  localparam int EARLY_SPOTS = 6;
  localparam int LAST_SPOT = 9;
  localparam int FRESH_SPOTS = 6;
  localparam int DEPTH = 5000;
  localparam logic [3:0] CONFIDENCE = 4'd9;
  localparam logic [11:0] AMPLITUDE = 12'd9;

  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] DOT_COUNT = 12'h004;
  localparam logic [11:0] SPOTS_ACCEPTED = 12'h012;
  localparam logic [11:0] SPOTS_DROPPED = 12'h013;
  localparam logic [11:0] DOT_BASE = 12'h800;
  localparam logic [31:0] SOLVE_DONE = 32'h2;

  localparam int CORE_RESET_CYCLES = 2;
  localparam int REG_RESET_CYCLES = 5;
  localparam int REG_TIMEOUT = 4000;
  localparam int SOLVE_LIMIT = 400000;
  localparam int IDLE_LIMIT = 200000;
  localparam int LEAD_CYCLES = 20;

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
  string test_name = "spot_edge";
  int errors = 0;
  int violations = 0;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 100) $display("MISMATCH at %0t: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string text);
    if (ok) $display("ok: %s", text);
    else mismatch(text);
  endfunction

  task automatic finish_run();
    $display("%0d spot words taken between a frame's first and last pixel", violations);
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

  // Spot words wait in a queue and are offered from edge spot_start on, one a cycle while spot_tready is high.
  // Edges are numbered by core_cycle, and each handshake is seen at the falling edge after it.
  typedef struct packed {
    logic        last;
    logic        first;
    logic [31:0] data;
    logic [1:0]  group;
    logic [7:0]  entry;
  } spot_t;

  localparam logic [1:0] EARLY = 2'd0;
  localparam logic [1:0] LATE = 2'd1;
  localparam logic [1:0] FRESH = 2'd2;

  spot_t spot_queue [$];
  spot_t spot_taken [$];
  longint spot_edges [$];
  longint spot_start = 0;
  bit spot_fire = 0;

  always @(negedge core_clk) begin
    if (spot_fire) begin
      spot_taken.push_back(spot_queue.pop_front());
      spot_edges.push_back(core_cycle);
    end
    if (spot_queue.size() > 0 && core_cycle + 1 >= spot_start) begin
      spot_tvalid = 1'b1;
      spot_tlast = spot_queue[0].last;
      spot_tuser = spot_queue[0].first;
      spot_tdata = spot_queue[0].data;
    end else begin
      spot_tvalid = 1'b0;
      spot_tlast = 1'b0;
      spot_tuser = 1'b0;
    end
    spot_fire = spot_tvalid && spot_tready;
  end

  function automatic void queue_spot(int entry, logic [1:0] group, bit first, bit last, int depth);
    spot_t word;
    word.last = last;
    word.first = first;
    word.data = {12'd0, CONFIDENCE, 16'(depth)};
    word.group = group;
    word.entry = 8'(entry);
    spot_queue.push_back(word);
  endfunction

  // flat flood frame from edge flood_start on, with the edges of its first and last pixel
  int flood_index = FRAME_PIXELS;
  longint flood_start = 0;
  longint first_edge = 0;
  longint last_edge = 0;
  bit flood_fire = 0;
  longint outputs = 0;
  bit depth_fire = 0;

  always @(negedge core_clk) begin
    if (flood_fire) begin
      if (flood_index == 0) first_edge = core_cycle;
      if (flood_index == FRAME_PIXELS - 1) last_edge = core_cycle;
      flood_index++;
    end
    if (flood_index < FRAME_PIXELS && core_cycle + 1 >= flood_start) begin
      flood_tvalid = 1'b1;
      flood_tuser = flood_index == 0;
      flood_tlast = flood_index % LINE_PIXELS == LINE_PIXELS - 1;
      flood_tdata = {CONFIDENCE, AMPLITUDE, 16'(DEPTH)};
    end else begin
      flood_tvalid = 1'b0;
      flood_tuser = 1'b0;
      flood_tlast = 1'b0;
    end
    flood_fire = flood_tvalid && flood_tready;
  end

  always @(negedge core_clk) begin
    if (depth_fire) outputs++;
    depth_fire = depth_tvalid === 1'b1;
  end

  function automatic string group_name(logic [1:0] group);
    if (group == FRESH) return "fresh stream";
    if (group == LATE) return "entries 6 to 9";
    return "entries 0 to 5";
  endfunction

  function automatic string relative(longint edge_number);
    if (edge_number == first_edge) return "F";
    if (edge_number < first_edge) return $sformatf("F-%0d", first_edge - edge_number);
    return $sformatf("F+%0d", edge_number - first_edge);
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

  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES + 1) @(negedge reg_clk);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    for (int waited = 0; waited < 2000 && !(flood_tready && spot_tready); waited++) begin
      @(negedge core_clk);
    end
    if (!flood_tready || !spot_tready) begin
      mismatch("flood_tready or spot_tready stays low after reset");
      finish_run();
    end
  endtask

  task automatic wait_spots(input string what);
    for (int waited = 0; waited < IDLE_LIMIT && spot_queue.size() > 0; waited++) @(negedge core_clk);
    if (spot_queue.size() > 0) begin
      mismatch($sformatf("%s: %0d spot words not taken", what, spot_queue.size()));
      finish_run();
    end
    repeat (2) @(negedge core_clk);
  endtask

  // The calibration words are written as DOT_LO and DOT_HI pairs, because a DOT_HI write stores the held low
  // half with it.
  task automatic write_dots();
    reg_write(DOT_COUNT, DOTS);
    for (int entry = 0; entry < DOTS; entry++) begin
      reg_write(DOT_BASE + 12'(2 * entry), {7'd0, 9'(DOT_ROW), 6'd0, 10'(20 + 40 * entry)});
      reg_write(DOT_BASE + 12'(2 * entry + 1), {12'd0, CONFIDENCE, 16'd0});
    end
  endtask

  // entry 9 is taken offset edges before the frame's first pixel
  task automatic run_offset(input int offset);
    string name = $sformatf("offset %0d", offset);
    logic [31:0] accepted_before;
    logic [31:0] dropped_before;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] status;
    longint start;
    longint progress;
    longint expected;
    string edges = "";
    string fresh = "";
    int late = 0;
    int in_frame = 0;
    int fresh_depths;
    bit held = 0;

    spot_taken.delete();
    spot_edges.delete();
    write_dots();
    for (int entry = 0; entry < EARLY_SPOTS; entry++) begin
      queue_spot(entry, EARLY, entry == 0, 1'b0, DEPTH + entry);
    end
    wait_spots(name);
    reg_read(SPOTS_ACCEPTED, accepted_before);
    reg_read(SPOTS_DROPPED, dropped_before);
    reg_write(STATUS, SOLVE_DONE);

    // Entries 6 to 9 come one a cycle, then a fresh stream from entry 0 with the depths already in the table,
    // which keeps a word offered through the frame's first edges.
    @(negedge core_clk);
    start = core_cycle + LEAD_CYCLES;
    for (int entry = EARLY_SPOTS; entry <= LAST_SPOT; entry++) begin
      queue_spot(entry, LATE, 1'b0, entry == LAST_SPOT, DEPTH + entry);
    end
    for (int entry = 0; entry < FRESH_SPOTS; entry++) begin
      queue_spot(entry, FRESH, entry == 0, 1'b0, DEPTH + entry);
    end
    spot_start = start;
    flood_start = start + LAST_SPOT - EARLY_SPOTS + offset;
    flood_index = 0;

    while (flood_index < FRAME_PIXELS || outputs % FRAME_PIXELS != 0) begin
      progress = outputs;
      for (int waited = 0; waited < IDLE_LIMIT && outputs == progress; waited++) @(negedge core_clk);
      if (outputs == progress) begin
        mismatch($sformatf("%s: output stopped after %0d corrected pixels", name, outputs));
        finish_run();
      end
    end
    wait_spots(name);

    reg_write(STATUS, SOLVE_DONE);
    start = core_cycle;
    do begin
      reg_read(STATUS, status);
    end while (!status[1] && core_cycle - start < SOLVE_LIMIT);
    if (!status[1]) mismatch($sformatf("%s: no solve_done within %0d cycles", name, SOLVE_LIMIT));
    reg_read(SPOTS_ACCEPTED, accepted);
    reg_read(SPOTS_DROPPED, dropped);

    // handshakes against the frame's first (F) and last pixel edges
    if (first_edge != flood_start) begin
      $display("%s: the frame's first pixel was offered at edge %0d and taken at edge %0d", name, flood_start,
               first_edge);
    end
    foreach (spot_taken[k]) begin
      if (spot_taken[k].group == LATE) begin
        late++;
        expected = first_edge - offset - (LAST_SPOT - spot_taken[k].entry);
        edges = {edges, $sformatf(" %0d:%s", spot_taken[k].entry, relative(spot_edges[k]))};
        if (spot_taken[k].entry == LAST_SPOT && offset == 0 && spot_edges[k] > last_edge) begin
          held = 1;
          $display("%s: entry 9 was held off to edge %s, after the frame's last pixel at %s", name,
                   relative(spot_edges[k]), relative(last_edge));
        end else if (spot_edges[k] != expected) begin
          mismatch($sformatf("%s: entry %0d taken at edge %s, expected %s", name, spot_taken[k].entry,
                             relative(spot_edges[k]), relative(expected)));
        end
      end
      if (spot_taken[k].group == FRESH) begin
        fresh = {fresh, $sformatf(" %0d:%s", spot_taken[k].entry, relative(spot_edges[k]))};
      end
      if (spot_edges[k] > first_edge && spot_edges[k] <= last_edge) begin
        in_frame++;
        violations++;
        mismatch($sformatf("%s: spot word of entry %0d (%s) taken at edge %s, after the frame's first pixel",
                           name, spot_taken[k].entry, group_name(spot_taken[k].group), relative(spot_edges[k])));
      end
    end
    $display("%s: entries 6 to 9 taken at edges%s, the fresh stream at%s, last pixel at %s", name, edges, fresh,
             relative(last_edge));
    check(late == LAST_SPOT - EARLY_SPOTS + 1,
          $sformatf("%s: %0d of the words of entries 6 to 9 taken", name, late));
    check(in_frame == 0, $sformatf("%s: %0d spot words taken after the edge of the frame's first pixel", name,
                                 in_frame));
    // entries 0 to 9 hold their new depths, and the rest keep depth 0 and are dropped for their residual
    fresh_depths = held ? LAST_SPOT : LAST_SPOT + 1;
    check(accepted - accepted_before == fresh_depths && dropped - dropped_before == DOTS - fresh_depths,
          $sformatf("%s: SPOTS_ACCEPTED rises by %0d and SPOTS_DROPPED by %0d, expected %0d and %0d", name,
                    accepted - accepted_before, dropped - dropped_before, fresh_depths, DOTS - fresh_depths));
  endtask

  initial begin
    int offset = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("offset=%d", offset));
    $display("run %s, core_clk %0.3f ns, CLUSTERS %0d", test_name, core_period, CLUSTERS);
    start_up();
    if (offset >= 0) begin
      run_offset(offset);
    end else begin
      for (offset = 2; offset >= 0; offset--) run_offset(offset);
    end
    finish_run();
  end

endmodule
