`timescale 1ns / 1ps

module vyatka_dfu_tb;

  localparam int FRAME_PIXELS = 307200;
  localparam int FRAME_BUDGET = 307264;
  localparam int LINE_PIXELS = 640;
  localparam int NODE_COLUMNS = 41;
  localparam int NODE_ROWS = 31;
  localparam int CLUSTERS = 2;
  localparam int NODE_INTERVAL = 48;
  // the workload's third frame: its first lines follow the second frame back to back
  localparam int NEXT_LINES = 17;
  localparam int FLOOD_WORDS = 2 * FRAME_PIXELS + 2 + NEXT_LINES * LINE_PIXELS;
  localparam int EXPECT_WORDS = 2 * FRAME_PIXELS + 1;
  localparam int COMMAND_WORDS = 4096;
  localparam int SPOT_WORDS = 1100;
  localparam int COEF_WORDS = 1280;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] DOT_COUNT = 12'h004;
  localparam logic [11:0] LAMBDA = 12'h005;
  localparam logic [11:0] SLOPE_LAMBDA = 12'h007;
  localparam logic [11:0] FRAMES = 12'h010;
  localparam logic [11:0] FORMAT_ERRORS = 12'h011;
  localparam logic [11:0] NODES_STORED = 12'h014;
  localparam logic [11:0] NODES_ABORTED = 12'h018;
  localparam logic [11:0] BURST_BASE = 12'h020;
  localparam logic [11:0] CS_INDEX = 12'h040;
  localparam logic [11:0] CS_LO = 12'h041;
  localparam logic [11:0] CS_HI = 12'h042;
  localparam logic [11:0] DOT_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h56444655;
  localparam logic [31:0] LAMBDA_RESET = 32'h44100000;
  localparam logic [31:0] SLOPE_LAMBDA_RESET = 32'h44800000;

  // minimum reset lengths at the functional clocks
  localparam int CORE_RESET_CYCLES = 2;
  localparam int REG_RESET_CYCLES = 5;

  localparam int REG_TIMEOUT = 4000;
  localparam int POLL_LIMIT = 1000;
  localparam int RMW_LINES = 120;
  localparam int DENSE_FIRST_LINES = 60;
  localparam int NOISE_SCENES = 6;

  // clocks
  real core_period = 0.833;
  real reg_period = 5.0;
  real reg_stretch = 0.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk may have one low phase stretched to move its phase against core_clk
  initial begin
    #1.37;
    forever begin
      #(reg_period / 2.0) reg_clk = 1'b1;
      #(reg_period / 2.0 + reg_stretch) reg_clk = 1'b0;
      reg_stretch = 0.0;
    end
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
  logic        depth_tready = 1'b1;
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

  vyatka_dfu dut (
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
    .depth_tready (depth_tready),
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

  // case data
  logic [33:0] flood_mem [0:FLOOD_WORDS-1];
  logic [33:0] expect_mem [0:EXPECT_WORDS-1];
  logic [33:0] spot_mem [0:SPOT_WORDS-1];
  logic [47:0] command_mem [0:COMMAND_WORDS-1];
  logic [63:0] coef_mem [0:COEF_WORDS-1];
  string cases = "tests/cases";
  string test_name = "";

  // results
  int errors = 0;
  int word_errors = 0;

  // output words are shown up to a limit, so that the register checks after them stay visible
  function automatic void mismatch(string text, bit word = 0);
    errors++;
    word_errors += word;
    if (word ? word_errors <= 10 : errors - word_errors <= 100) begin
      $display("MISMATCH at %0t: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    $display("depth stream: a word held under back-pressure in %0d cycles, %0d of them met by a core reset",
             axis_held_cycles, axis_reset_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, %0d of them output words", errors, word_errors);
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // the first line after the comment holds the number of words
  task automatic load_file(string name, output int count, input string kind, input int base = 0);
    string path = {cases, "/", name};
    count = -1;
    case (kind)
      "flood": begin
        $readmemh(path, flood_mem, base);
        if (!$isunknown(flood_mem[base])) count = int'(flood_mem[base]);
      end
      "expect": begin
        $readmemh(path, expect_mem, base);
        if (!$isunknown(expect_mem[base])) count = int'(expect_mem[base]);
      end
      "spot": begin
        $readmemh(path, spot_mem, base);
        if (!$isunknown(spot_mem[base])) count = int'(spot_mem[base]);
      end
      "command": begin
        for (int i = 0; i < COMMAND_WORDS; i++) command_mem[i] = 'x;
        $readmemh(path, command_mem, base);
        if (!$isunknown(command_mem[base])) count = int'(command_mem[base]);
      end
      default: begin
        $readmemh(path, coef_mem, base);
        if (!$isunknown(coef_mem[base])) count = int'(coef_mem[base]);
      end
    endcase
    if (count < 0) begin
      mismatch($sformatf("cannot read %s", path));
      finish_run();
    end
  endtask

  // flood driver: inputs change at the falling edge, so both ends see stable values at the rising edge
  int flood_index = 0;
  int flood_end = 0;
  int flood_accepted = 0;
  int flood_mark = -1;
  longint flood_mark_cycle = 0;
  int flood_next_first = 0;
  int flood_next_end = 0;
  bit flood_restart = 0;
  bit flood_fire = 0;
  int flood_ready_low = 0;

  task automatic offer_flood(input int first, input int last_plus_one);
    flood_next_first = first;
    flood_next_end = last_plus_one;
    flood_restart = 1;
    wait (!flood_restart);
  endtask

  always @(negedge core_clk) begin
    if (flood_fire) begin
      if (flood_index == flood_mark) begin
        flood_mark_cycle = core_cycle;
      end
      flood_index++;
      flood_accepted++;
    end
    if (flood_restart) begin
      flood_index = flood_next_first;
      flood_end = flood_next_end;
      flood_restart = 0;
    end
    if (flood_index < flood_end) begin
      flood_tvalid = 1'b1;
      {flood_tlast, flood_tuser, flood_tdata} = flood_mem[flood_index];
    end else begin
      flood_tvalid = 1'b0;
    end
    if (flood_tvalid && !flood_tready) begin
      flood_ready_low++;
    end
    flood_fire = flood_tvalid && flood_tready;
  end

  // output monitor; out_mode 0 ignores, 1 compares with expect_mem, 2 with flood_mem (pass-through)
  int out_mode = 0;
  int out_base = 1;
  int out_index = 0;
  int out_end = 0;
  longint out_last_cycle = 0;
  int stall_percent = 0;
  bit stall_after_rise = 0;
  bit stall_next = 0;
  bit flood_ready_before = 0;
  int ready_rises = 0;
  int rise_stalls = 0;
  logic [33:0] out_word;
  logic [33:0] out_expected;
  int out_mark = -1;
  longint out_mark_cycle = 0;
  bit stall_hold = 0;

  // AXI4-Stream rules on the output stream (Vyatka-DFU interface, Streams), in every run: a word offered and not taken
  // stays offered, with tdata, tuser and tlast unchanged, until its handshake. Only a core reset may withdraw
  // it, and the watch rests from the cycle in which core_rst_n is seen low until it has been high for four.
  int axis_quiet = 0;
  bit axis_offered = 0;
  logic [33:0] axis_word;
  int axis_held_cycles = 0;
  int axis_reset_words = 0;

  always @(negedge core_clk) begin
    axis_quiet = core_rst_n ? axis_quiet + (axis_quiet < 4) : 0;
    if (axis_offered) begin
      if (axis_quiet < 4) begin
        axis_reset_words++;
      end else if (depth_tvalid !== 1'b1) begin
        mismatch($sformatf("depth_tvalid fell without a handshake, with word %h offered", axis_word));
      end else if ({depth_tlast, depth_tuser, depth_tdata} !== axis_word) begin
        mismatch($sformatf("depth word changed from %h to %h before its handshake", axis_word,
                           {depth_tlast, depth_tuser, depth_tdata}));
      end
    end

    depth_tready = 1'b1;
    if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      depth_tready = 1'b0;
    end
    if (stall_hold) begin
      depth_tready = 1'b0;
    end
    if (stall_next) begin
      depth_tready = 1'b0;
      rise_stalls++;
    end
    stall_next = 0;
    if (stall_after_rise && flood_tready && !flood_ready_before) begin
      stall_next = 1;
      ready_rises++;
    end
    flood_ready_before = flood_tready;

    axis_offered = axis_quiet == 4 && depth_tvalid === 1'b1 && !depth_tready;
    axis_word = {depth_tlast, depth_tuser, depth_tdata};
    axis_held_cycles += axis_offered;

    if (depth_tvalid && depth_tready) begin
      out_word = {depth_tlast, depth_tuser, depth_tdata};
      if (out_mode != 0) begin
        if (out_index >= out_end) begin
          mismatch($sformatf("extra output word %h after %0d", out_word, out_end), 1);
        end else begin
          out_expected = out_mode == 1 ? expect_mem[out_base + out_index] : flood_mem[out_base + out_index];
          if (out_word !== out_expected) begin
            mismatch($sformatf("output %0d is %h, expected %h", out_index, out_word, out_expected), 1);
          end
        end
      end
      if (out_index == out_mark) begin
        out_mark_cycle = core_cycle + 1;
      end
      out_index++;
      out_last_cycle = core_cycle + 1;
    end
  end

  // any acknowledge while no transfer is open is an error
  bit reg_open = 0;
  bit reg_watch = 0;

  always @(negedge reg_clk) begin
    if (reg_watch && reg_ack && !reg_open) begin
      mismatch("reg_ack without an open transfer");
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_open = 1;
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
    reg_open = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      mismatch($sformatf("%s: register 0x%03h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic reg_poll(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int reads = 0;
    do begin
      reg_read(address, data);
      reads++;
    end while (data !== expected && reads < POLL_LIMIT);
    if (data !== expected) begin
      mismatch($sformatf("%s: register 0x%03h stays at %h, expected %h", what, address, data, expected));
    end
  endtask

  // the latency counts from the acknowledge, since the core made the change before it; the level then holds
  task automatic irq_check(input bit expected, input string what);
    reg_cycles(2);
    core_cycles(2);
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (reg_irq !== expected) begin
        mismatch($sformatf("%s: reg_irq is %b, expected %b", what, reg_irq, expected));
        break;
      end
      reg_cycles(1);
    end
  endtask

  // command files: {op, address, data}, op 0 write, 1 read and compare, 2 read until equal, 3 check reg_irq
  task automatic run_commands(string name);
    int count;
    logic [47:0] command;
    load_file(name, count, "command");
    for (int i = 1; i <= count; i++) begin
      command = command_mem[i];
      case (command[47:44])
        4'd0: reg_write(command[43:32], command[31:0]);
        4'd1: reg_check(command[43:32], command[31:0], $sformatf("%s line %0d", name, i));
        4'd2: reg_poll(command[43:32], command[31:0], $sformatf("%s line %0d", name, i));
        4'd3: irq_check(command[0], $sformatf("%s line %0d", name, i));
        default: mismatch($sformatf("%s line %0d: unknown command %h", name, i, command));
      endcase
    end
  endtask

  // spot stream, in the calling process
  task automatic send_spot(input logic [33:0] word);
    int waited = 0;
    @(negedge core_clk);
    spot_tvalid = 1'b1;
    {spot_tlast, spot_tuser, spot_tdata} = word;
    while (!spot_tready && waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!spot_tready) begin
      mismatch("spot_tready stays low");
      finish_run();
    end
    @(negedge core_clk);
    spot_tvalid = 1'b0;
  endtask

  task automatic send_spot_file(string name);
    int count;
    load_file(name, count, "spot");
    for (int i = 1; i <= count; i++) begin
      send_spot(spot_mem[i]);
    end
  endtask

  // streams words first .. first + count - 1 of flood_mem and waits for their outputs
  task automatic stream(input int first, input int count, input int mode, input int expect_base = 1,
                        input int idle_limit = 50);
    int outputs_before = out_index;
    out_mode = mode;
    out_base = mode == 1 ? expect_base - out_index : first - out_index;
    out_end = out_index + count;
    flood_mark = first;
    offer_flood(first, first + count);
    wait_outputs(outputs_before, idle_limit);
  endtask

  // gives up after idle_limit thousand cycles without an output word
  task automatic wait_outputs(input int outputs_before, input int idle_limit = 50);
    int progress;
    int idle = 0;
    while (out_index < out_end && idle < idle_limit) begin
      progress = out_index;
      core_cycles(1000);
      idle = out_index == progress ? idle + 1 : 0;
    end
    if (out_index < out_end) begin
      mismatch($sformatf("%0d of %0d output words after the stream stopped", out_index - outputs_before,
                         out_end - outputs_before));
    end
  endtask

  function automatic longint frame_cycles();
    return out_last_cycle - flood_mark_cycle + 1;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // both resets, then wait until the ports open
  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(REG_RESET_CYCLES + 1);
    core_cycles(CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_ports_open();
  endtask

  task automatic wait_ports_open();
    int waited = 0;
    while (!(flood_tready && spot_tready) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!flood_tready) begin
      mismatch("flood_tready stays low after reset");
      finish_run();
    end
  endtask

  // ports closed while the core is in reset or its sweep
  bit closed_watch = 0;

  always @(negedge core_clk) begin
    if (closed_watch && (flood_tready || spot_tready || depth_tvalid)) begin
      mismatch($sformatf("port open during core reset: flood_tready %b spot_tready %b depth_tvalid %b",
                         flood_tready, spot_tready, depth_tvalid));
    end
  end

  // every retirement within a burst is one node interval after the one before
  task automatic check_bursts(input int frames);
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] retires;
    longint nodes = 0;
    longint total = 0;
    for (int address = NODES_STORED; address <= NODES_ABORTED; address++) begin
      reg_read(12'(address), value);
      nodes += value;
    end
    for (int k = 0; k < 3; k++) begin
      reg_read(BURST_BASE + 12'(2 * k), cycles);
      reg_read(BURST_BASE + 12'(2 * k + 1), retires);
      total += retires;
      if (k >= CLUSTERS && (cycles != 0 || retires != 0)) begin
        mismatch($sformatf("cluster %0d does not exist but counts %0d burst cycles, %0d retirements", k, cycles,
                           retires));
      end
      if (k < CLUSTERS && (retires == 0 || cycles != NODE_INTERVAL * retires)) begin
        mismatch($sformatf("cluster %0d: %0d burst cycles for %0d retirements", k, cycles, retires));
      end
    end
    // each cluster has at least one burst and no more than one a node row
    if (total > nodes - CLUSTERS || total < nodes - CLUSTERS * NODE_ROWS * frames) begin
      mismatch($sformatf("%0d burst retirements for %0d nodes in %0d frames", total, nodes, frames));
    end
  endtask

  // runs

  task automatic run_workload();
    int count;
    int count2;
    logic [31:0] cycles;
    logic [31:0] retires;
    longint burst_cycles = 0;
    longint burst_retires = 0;
    longint first_frame;
    longint second_frame;

    // the third frame's lines are read first, so that the second frame's last word overwrites their count
    load_file("workload/flood3.hex", count, "flood", 2 * FRAME_PIXELS + 1);
    load_file("workload/flood2.hex", count2, "flood", FRAME_PIXELS + 1);
    load_file("workload/flood1.hex", count, "flood", 0);
    load_file("workload/expect2.hex", count, "expect");
    start_up();
    run_commands("workload/setup.hex");
    send_spot_file("workload/spots.hex");

    stream(1, FRAME_PIXELS, 2);
    first_frame = frame_cycles();
    run_commands("workload/check1.hex");

    // the second frame runs into the first lines of the third, which the store filled by both frames corrects
    out_mark = out_index + FRAME_PIXELS - 1;
    stream(FRAME_PIXELS + 2, FRAME_PIXELS + NEXT_LINES * LINE_PIXELS, 1);
    second_frame = out_mark_cycle - flood_mark_cycle + 1;
    out_mark = -1;
    run_commands("workload/check2.hex");
    check_bursts(2);

    for (int k = 0; k < 3; k++) begin
      reg_read(BURST_BASE + 12'(2 * k), cycles);
      reg_read(BURST_BASE + 12'(2 * k + 1), retires);
      burst_cycles += cycles;
      burst_retires += retires;
    end
    $display("frame cycles %0d and %0d, bursts %0d cycles for %0d retirements", first_frame, second_frame,
             burst_cycles, burst_retires);
    $display("FIGURE frame_cycles %0d", first_frame > second_frame ? first_frame : second_frame);
    if (burst_retires == 0) begin
      mismatch("no burst retirements counted");
    end else begin
      $display("FIGURE node_cycles %0d", (burst_cycles + burst_retires - 1) / burst_retires);
    end
  endtask

  task automatic run_backpressure();
    int count;
    load_file("backpressure/flood.hex", count, "flood");
    load_file("backpressure/expect.hex", count, "expect");
    start_up();
    run_commands("backpressure/setup.hex");
    stall_percent = 35;
    stall_after_rise = 1;
    stream(1, count, 1);
    stall_percent = 0;
    stall_after_rise = 0;
    core_cycles(200);
    if (ready_rises == 0 || rise_stalls == 0) begin
      mismatch("flood_tready never rose again under back-pressure");
    end
    $display("flood_tready rose %0d times, each followed by a depth_tready stall", ready_rises);
  endtask

  task automatic run_dense();
    int count;
    longint cycles;
    int first = DENSE_FIRST_LINES * LINE_PIXELS;
    load_file("dense/flood.hex", count, "flood");
    start_up();
    run_commands("dense/setup.hex");
    send_spot_file("dense/spots.hex");
    stream(1, first, 2);
    cycles = frame_cycles();
    $display("%0d pixels took %0d cycles, flood_tready low in %0d", first, cycles, flood_ready_low);
    if (cycles <= first + 64) begin
      mismatch("the denser layout did not slow the frame");
    end
    run_commands("dense/thresholds.hex");
    stream(1 + first, count - first, 2);
    run_commands("dense/check.hex");
    check_bursts(1);
  endtask

  // partial frames of the noisy scenes, each from a reset, with node rows read back
  task automatic run_noise();
    int count;
    for (int scene = 0; scene < NOISE_SCENES; scene++) begin
      load_file($sformatf("noise/flood%0d.hex", scene), count, "flood");
      start_up();
      run_commands($sformatf("noise/setup%0d.hex", scene));
      send_spot_file($sformatf("noise/spots%0d.hex", scene));
      out_index = 0;
      stream(1, count, 2);
      run_commands($sformatf("noise/check%0d.hex", scene));
      $display("noise scene %0d: %0d pixels, %0d mismatches so far", scene, count, errors);
    end
  endtask

  task automatic run_model_case(string name);
    int count;
    load_file({name, "/flood.hex"}, count, "flood");
    load_file({name, "/expect.hex"}, count, "expect");
    start_up();
    run_commands({name, "/setup.hex"});
    send_spot_file({name, "/spots.hex"});
    stream(1, count, 1);
    run_commands({name, "/check.hex"});
  endtask

  // a core reset in the middle of a frame, with register accesses around it
  task automatic run_reset_core();
    int count;
    load_file("reset/flood.hex", count, "flood");
    start_up();
    reg_write(DOT_COUNT, 0);
    reg_write(LAMBDA, 32'h44800000);
    reg_write(SLOPE_LAMBDA, 32'h3F800000);

    out_mode = 0;
    offer_flood(1, count + 1);
    wait (flood_accepted >= 10 * LINE_PIXELS);

    // the reset meets a word held under back-pressure, which it may withdraw
    stall_hold = 1;
    core_cycles(4);
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    stall_hold = 0;

    // offer a new frame and a register access in the first cycle after the reset
    fork
      begin
        core_cycles(2);
        closed_watch = 1;
        core_cycles(200);
        closed_watch = 0;
      end
      begin
        while (flood_tready) @(negedge core_clk);
        out_mode = 2;
        out_base = 1;
        out_index = 0;
        out_end = count;
        flood_mark = 1;
        offer_flood(1, count + 1);
      end
      reg_check(LAMBDA, LAMBDA_RESET, "first access after the core reset");
    join
    reg_check(ID, ID_VALUE, "ID after the core reset");
    wait_outputs(0);
    reg_check(FRAMES, 1, "frames after the core reset");
    reg_check(FORMAT_ERRORS, 0, "format errors after the core reset");
    reg_check(DOT_COUNT, 0, "DOT_COUNT after the core reset");
    reg_check(CONTROL, 1, "CONTROL after the core reset");
    reg_check(SLOPE_LAMBDA, SLOPE_LAMBDA_RESET, "SLOPE_LAMBDA after the core reset");
  endtask

  // a register reset while a transfer crosses to the core and pixels flow
  task automatic run_reset_reg();
    int count;
    load_file("reset/flood.hex", count, "flood");
    start_up();
    reg_write(DOT_COUNT, 0);
    reg_write(LAMBDA, 32'h44800000);
    reg_watch = 1;

    out_mode = 2;
    out_base = 1;
    out_index = 0;
    out_end = count;
    flood_mark = 1;
    offer_flood(1, count + 1);
    wait (flood_accepted >= 8 * LINE_PIXELS);

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = FRAMES;
    reg_open = 1;
    reg_cycles(2);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_cycles(3);
    reg_open = 0;
    reg_cycles(REG_RESET_CYCLES - 3);
    reg_rst_n = 1'b1;

    reg_check(ID, ID_VALUE, "first access after the register reset");
    reg_check(LAMBDA, 32'h44800000, "core register across the register reset");
    wait_outputs(0);
    reg_check(FRAMES, 1, "frames across the register reset");
    reg_check(FORMAT_ERRORS, 0, "format errors across the register reset");
  endtask

  // both resets at the minimum length, at every core cycle of a register transfer
  task automatic run_reset_both();
    int count;
    longint start;
    longint length;
    load_file("reset/flood.hex", count, "flood");
    start_up();
    reg_check(ID, ID_VALUE, "ID from the start state");
    reg_check(FRAMES, 0, "FRAMES from the start state");
    reg_check(LAMBDA, LAMBDA_RESET, "LAMBDA from the start state");
    reg_check(SLOPE_LAMBDA, SLOPE_LAMBDA_RESET, "SLOPE_LAMBDA from the start state");
    stream(1, 4 * LINE_PIXELS, 2);

    @(negedge reg_clk);
    start = core_cycle;
    reg_write(LAMBDA, 32'h3F800000);
    length = core_cycle - start;
    reg_watch = 1;

    for (int offset = 0; offset <= length + 6; offset++) begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = LAMBDA;
      reg_wdata = 32'h3F800000 + offset;
      reg_open = 1;
      core_cycles(offset);
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      fork
        begin
          core_cycles(CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
        begin
          @(negedge reg_clk);
          reg_req = 1'b0;
          reg_cycles(3);
          reg_open = 0;
          reg_cycles(REG_RESET_CYCLES - 4);
          reg_rst_n = 1'b1;
        end
      join
      reg_check(LAMBDA, LAMBDA_RESET, $sformatf("LAMBDA after both resets at offset %0d", offset));
      reg_check(SLOPE_LAMBDA, SLOPE_LAMBDA_RESET, $sformatf("SLOPE_LAMBDA after both resets at offset %0d", offset));
      reg_check(FRAMES, 0, $sformatf("FRAMES after both resets at offset %0d", offset));
    end

    wait_ports_open();
    out_index = 0;
    stream(1, count, 2);
    reg_check(FRAMES, 1, "frames after both resets");
  endtask

  // a spot-depth write meeting a DOT_HI write, and solver writes meeting CS_HI writes
  task automatic run_rmw();
    int count;
    longint start;
    longint latency;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] spot_high;
    logic [31:0] calibration_high;
    int spot_wins = 0;
    int register_wins = 0;
    bit switched = 0;

    start_up();

    // spot stream against calibration, one core cycle apart
    @(negedge reg_clk);
    start = core_cycle;
    reg_write(DOT_BASE + 12'd1, 0);
    latency = core_cycle - start;
    for (int offset = 0; offset <= latency + 12; offset++) begin
      reg_write(DOT_BASE, 32'h0010_0000 | offset);
      calibration_high = 32'h0003_3000 + offset;
      spot_high = 32'h0005_1000 + offset;
      fork
        reg_write(DOT_BASE + 12'd1, calibration_high);
        begin
          core_cycles(offset);
          send_spot({2'b11, spot_high});
        end
      join
      reg_read(DOT_BASE, low);
      reg_read(DOT_BASE + 12'd1, high);
      if (low !== (32'h0010_0000 | offset)) begin
        mismatch($sformatf("dot entry 0 low half %h at offset %0d", low, offset));
      end
      if (high === calibration_high) begin
        register_wins++;
        if (switched) mismatch($sformatf("calibration word won again at offset %0d", offset));
      end else if (high === spot_high) begin
        spot_wins++;
        switched = 1;
      end else begin
        mismatch($sformatf("dot entry 0 high half %h at offset %0d is neither write", high, offset));
      end
    end
    $display("spot against calibration: %0d offsets, calibration last in %0d, spot last in %0d",
             latency + 13, register_wins, spot_wins);
    if (register_wins == 0 || spot_wins == 0) begin
      mismatch("the sweep did not reach both orders of the spot and calibration writes");
    end

    // solver against the register port on node rows 0 to 5
    load_file("workload/flood1.hex", count, "flood", 0);
    load_file("rmw/coefs.hex", count, "coef");
    run_commands("workload/setup.hex");
    send_spot_file("workload/spots.hex");
    reg_write(CS_LO, 32'h5A5A_0000);
    out_mode = 2;
    out_base = 1;
    out_index = 0;
    out_end = RMW_LINES * LINE_PIXELS;
    offer_flood(1, RMW_LINES * LINE_PIXELS + 1);
    for (int row = 0; 16 * row + 33 <= RMW_LINES; row++) begin
      wait (flood_accepted >= (16 * row + 33) * LINE_PIXELS);
      reg_stretch = 0.1 * row;
      core_cycles(37 * row);
      for (int column = 0; column < NODE_COLUMNS; column++) begin
        reg_write(CS_INDEX, row * NODE_COLUMNS + column);
        reg_write(CS_HI, 32'hC0DE_0000 | (row * NODE_COLUMNS + column));
      end
    end
    wait_outputs(0);
    run_commands("rmw/check.hex");

    spot_wins = 0;
    register_wins = 0;
    for (int node = 0; node < count; node++) begin
      reg_write(CS_INDEX, node);
      reg_read(CS_LO, low);
      reg_read(CS_HI, high);
      if ({high, low} === {32'hC0DE_0000 | node, 32'h5A5A_0000}) begin
        register_wins++;
      end else if ({high, low} === coef_mem[node + 1]) begin
        spot_wins++;
      end else begin
        mismatch($sformatf("node %0d holds %h%h, neither the register word nor the solver word %h",
                           node, high, low, coef_mem[node + 1]));
      end
    end
    $display("solver against register port: %0d nodes, register word last in %0d, solver word last in %0d",
             count, register_wins, spot_wins);
  endtask

  task automatic run_malformed();
    run_model_case("malformed");
  endtask

  // two frames back to back with dots on pixel rows 478 and 2, so that the second frame's first
  // spots meet the loads of the first frame's last rows; node rows 0 and 30 are preloaded, so that both
  // frames' first and last lines are corrected, and every output word is compared with the model's
  task automatic run_wrap();
    int count;
    longint cycles;
    // the second frame is read first, so that the first frame's last word overwrites its count
    load_file("workload/flood2.hex", count, "flood", FRAME_PIXELS);
    load_file("workload/flood1.hex", count, "flood", 0);
    load_file("wrap/expect.hex", count, "expect");
    start_up();
    run_commands("wrap/setup.hex");
    send_spot_file("wrap/spots.hex");

    out_mode = 1;
    out_base = 1;
    out_index = 0;
    out_end = 2 * FRAME_PIXELS;
    flood_mark = FRAME_PIXELS + 1;
    offer_flood(1, 2 * FRAME_PIXELS + 1);
    wait_outputs(0);
    cycles = frame_cycles();
    run_commands("wrap/check.hex");

    $display("second frame %0d cycles, flood_tready low in %0d", cycles, flood_ready_low);
    $display("FIGURE frame_cycles %0d", cycles);
    if (cycles > FRAME_BUDGET) begin
      mismatch($sformatf("second frame took %0d cycles, more than %0d", cycles, FRAME_BUDGET));
    end
  endtask

  // From a reset, one line of a frame and then 40 lines of the next, with dots on pixel rows 2 to 29. The
  // clusters take the cut frame's nodes first, so the first spot of row 2 waits for the loads of row 30.
  task automatic run_wrap_held();
    int count;
    load_file("wrap/flood_held.hex", count, "flood");
    start_up();
    run_commands("wrap/setup_held.hex");
    send_spot_file("wrap/spots_held.hex");
    out_index = 0;
    flood_ready_low = 0;

    // the flood stops for about 25,000 cycles at two clusters and 51,000 at one
    stream(1, count, 2, 1, 100);
    run_commands("wrap/check_held.hex");
    $display("wrap held: %0d pixels, flood_tready low in %0d", count, flood_ready_low);
  endtask

  // watchdog
  initial begin
    #20ms;
    mismatch("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("cases=%s", cases));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, core_clk %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "backpressure": run_backpressure();
      "dense": run_dense();
      "sparse": run_model_case("sparse");
      "floor": begin
        run_model_case("floor");
        run_model_case("saturate");
      end
      "rmw": run_rmw();
      "malformed": run_malformed();
      "noise": run_noise();
      "wrap": begin
        run_wrap();
        run_wrap_held();
      end
      default: mismatch($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
