`timescale 1ps/1ps

module top_smoke_tb;

  parameter int CLUSTERS        = 2;
  localparam int WIDTH          = 640;
  localparam int HEIGHT         = 480;
  localparam int NODES          = 1271;
  localparam int CORE_HALF      = 416;
  localparam int REG_HALF       = 2500;
  localparam int CORE_RESET_MIN = 2;
  localparam int REG_RESET_MIN  = 5;
  localparam int DOT_PITCH      = 20;
  localparam int SPOT_OFFSET    = 40;

  localparam logic [11:0] ID_ADDR            = 12'h000;
  localparam logic [11:0] STATUS_ADDR        = 12'h002;
  localparam logic [11:0] DOT_COUNT_ADDR     = 12'h004;
  localparam logic [11:0] LAMBDA_ADDR        = 12'h005;
  localparam logic [11:0] FRAMES_ADDR        = 12'h010;
  localparam logic [11:0] FORMAT_ERRORS_ADDR = 12'h011;
  localparam logic [11:0] SPOTS_ACCEPTED_ADDR = 12'h012;
  localparam logic [11:0] NODES_STORED_ADDR  = 12'h014;
  localparam logic [11:0] NODES_ABORTED_ADDR = 12'h018;
  localparam logic [11:0] BURST_ADDR         = 12'h020;
  localparam logic [11:0] CS_INDEX_ADDR      = 12'h040;
  localparam logic [11:0] CS_LO_ADDR         = 12'h041;
  localparam logic [11:0] CS_HI_ADDR         = 12'h042;
  localparam logic [11:0] DOT_ADDR           = 12'h800;
  localparam logic [31:0] ID_VALUE           = 32'h56444655;
  localparam logic [31:0] LAMBDA_RESET       = 32'h44800000;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  int   seed;
  int   stall_percent;
  int   gap_percent;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    void'($urandom(seed));
    #($urandom_range(0, 2 * CORE_HALF));
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
      #(CORE_HALF + 1) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(REG_HALF) reg_clk = ~reg_clk;
    end
  end

  // device under test
  logic        core_rst_n   = 1'b0;
  logic        reg_rst_n    = 1'b0;
  logic        flood_tvalid = 1'b0;
  logic        flood_tready;
  logic [31:0] flood_tdata  = 32'd0;
  logic        flood_tuser  = 1'b0;
  logic        flood_tlast  = 1'b0;
  logic        spot_tvalid  = 1'b0;
  logic        spot_tready;
  logic [31:0] spot_tdata   = 32'd0;
  logic        spot_tuser   = 1'b0;
  logic        spot_tlast   = 1'b0;
  logic        depth_tvalid;
  logic        depth_tready = 1'b0;
  logic [31:0] depth_tdata;
  logic        depth_tuser;
  logic        depth_tlast;
  logic        reg_req      = 1'b0;
  logic        reg_we       = 1'b0;
  logic [11:0] reg_addr     = 12'd0;
  logic [31:0] reg_wdata    = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = 16'd0;
  logic [15:0] scan_out;

  vyatka_dfu #(
    .CLUSTERS (CLUSTERS)
  ) dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    $error("%s at %0t", what, $time);
    errors++;
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, seen, expected));
    end
  endtask

  // no port takes a transfer while the logic behind it is in reset or sweeping
  wire core_closed = dut.core_rst | dut.store_sweep_busy | dut.bank_sweep_busy;
  logic powered = 1'b0;

  always @(posedge core_clk) begin
    if (powered) begin
      if (core_closed & (flood_tready | spot_tready | depth_tvalid)) begin
        fail($sformatf("a stream port is open during a core reset or sweep (ready %b %b, valid %b)",
                       flood_tready, spot_tready, depth_tvalid));
      end
      if (!core_closed && $isunknown({flood_tready, spot_tready, depth_tvalid})) begin
        fail("unknown stream control output");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (powered && !dut.reg_rst && $isunknown({reg_ack, reg_irq})) begin
      fail("unknown register port control output");
    end
  end

  // register master
  logic master_abort = 1'b0;

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic acked);
    int waited;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    acked     = 1'b0;
    rdata     = 32'hX;
    waited    = 0;
    while (!acked && !master_abort) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
      waited++;
      if (waited > 200000) begin
        fail($sformatf("no acknowledge for %h", addr));
        master_abort = 1'b1;
      end
    end
    #1;
    reg_req = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        acked;
    access(1'b1, addr, wdata, unused, acked);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic acked;
    access(1'b0, addr, 32'd0, rdata, acked);
  endtask

  task automatic expect_read(input string what, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read(addr, value);
    check(what, value, expected);
  endtask

  // resets at their minimum length
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    master_abort = 1'b1;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    master_abort = 1'b0;
  endtask

  task automatic wait_core_open();
    @(posedge core_clk);
    while (core_closed | ~flood_tready) begin
      @(posedge core_clk);
    end
  endtask

  // scene: a tilted plane, and spots that read it 40 units (10 mm) deeper
  function automatic logic [15:0] scene_depth(input int x, input int y);
    return 16'(4000 + x + 2 * y);
  endfunction

  function automatic logic [31:0] flood_pixel(input int x, input int y);
    return {4'd15, 12'(x ^ y), scene_depth(x, y)};
  endfunction

  int dot_x [$];
  int dot_y [$];

  task automatic load_dot_table();
    dot_x.delete();
    dot_y.delete();
    for (int y = DOT_PITCH; y < HEIGHT - 1; y += DOT_PITCH) begin
      for (int x = DOT_PITCH; x < WIDTH - 1; x += DOT_PITCH) begin
        dot_x.push_back(x);
        dot_y.push_back(y);
      end
    end
    for (int i = 0; i < dot_x.size(); i++) begin
      write(DOT_ADDR + 12'(2 * i), {7'd0, 9'(dot_y[i]), 6'd0, 10'(dot_x[i])});
      write(DOT_ADDR + 12'(2 * i + 1), 32'd0);
    end
    write(DOT_COUNT_ADDR, dot_x.size());
  endtask

  task automatic send_spots();
    for (int i = 0; i < dot_x.size(); i++) begin
      spot_tvalid = 1'b1;
      spot_tuser  = i == 0;
      spot_tlast  = i == dot_x.size() - 1;
      spot_tdata  = {12'd0, 4'd15, scene_depth(dot_x[i], dot_y[i]) + 16'(SPOT_OFFSET)};
      @(posedge core_clk);
      while (!spot_tready) begin
        @(posedge core_clk);
      end
      #1;
    end
    spot_tvalid = 1'b0;
  endtask

  // flood source and depth sink with a scoreboard
  logic [33:0] sent [$];
  int          received;
  int          compared;
  int          corrected_sum;
  int          corrected_count;
  logic        exact     = 1'b1;
  logic        source_stop = 1'b0;

  always @(posedge core_clk) begin
    if (flood_tvalid & flood_tready) begin
      sent.push_back({flood_tlast, flood_tuser, flood_tdata});
    end
  end

  logic sink_broken = 1'b0;

  // outputs are judged only once the first reset has acted, since flops start at random
  logic core_started = 1'b0;

  always @(posedge core_rst_n) begin
    core_started = 1'b1;
  end

  // after the first wrong pixel of a section the rest of it is not reported
  always @(posedge core_clk) begin
    if (core_started & depth_tvalid & depth_tready) begin
      logic [33:0] expected;
      if (sent.size() == 0) begin
        fail("corrected pixel without an input pixel");
      end else begin
        expected = sent.pop_front();
        received++;
        if (!sink_broken && ({depth_tlast, depth_tuser} !== expected[33:32] ||
                             depth_tdata[31:16] !== expected[31:16] ||
                             (exact && depth_tdata[15:0] !== expected[15:0]))) begin
          fail($sformatf("pixel %0d: %h, expected %h%s", received, {depth_tlast, depth_tuser, depth_tdata},
                         expected, exact ? " unchanged" : ""));
          sink_broken = 1'b1;
        end
        if (!exact) begin
          corrected_sum += int'(depth_tdata[15:0]) - int'(expected[15:0]);
          corrected_count++;
        end
      end
      compared++;
    end
    #1;
    depth_tready <= $urandom_range(0, 99) >= stall_percent;
  end

  task automatic start_section(input logic unchanged);
    exact       = unchanged;
    received    = 0;
    sink_broken = 1'b0;
  endtask

  // one frame, optionally with a line whose tlast is missing or a frame cut short
  task automatic send_frame(input int rows, input int bad_row);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        if (source_stop) begin
          flood_tvalid = 1'b0;
          return;
        end
        flood_tvalid = 1'b1;
        flood_tuser  = x == 0 && y == 0;
        flood_tlast  = x == WIDTH - 1 && y != bad_row;
        flood_tdata  = flood_pixel(x, y);
        @(posedge core_clk);
        while (!flood_tready && !source_stop) begin
          @(posedge core_clk);
        end
        #1;
        if ($urandom_range(0, 99) < gap_percent) begin
          flood_tvalid = 1'b0;
          @(posedge core_clk);
          #1;
        end
      end
    end
    flood_tvalid = 1'b0;
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 5000 && !(sent.size() == 0 && idle > 200)) begin
      @(posedge core_clk);
      idle = (depth_tvalid & depth_tready) ? 0 : idle + 1;
    end
    if (sent.size() != 0) begin
      fail($sformatf("%0d accepted pixels never left", sent.size()));
      sent.delete();
    end
  endtask

  task automatic wait_solve_done();
    logic [31:0] status;
    status = 32'd0;
    while (!status[1]) begin
      read(STATUS_ADDR, status);
    end
    write(STATUS_ADDR, 32'd2);
  endtask

  task automatic read_nodes(output int total, output int aborted, output int stored);
    logic [31:0] value;
    string       line;
    total = 0;
    line  = "top_smoke_tb: nodes stored, sparse, saturated, pivot, aborted:";
    for (int k = 0; k < 5; k++) begin
      read(NODES_STORED_ADDR + 12'(k), value);
      line = {line, $sformatf(" %0d", value)};
      total += int'(value);
      if (k == 0) begin
        stored = int'(value);
      end
      if (k == 4) begin
        aborted = int'(value);
      end
    end
    $display("%s", line);
  endtask

  initial begin
    logic [31:0] value;
    logic        acked;
    int          nodes;
    int          nodes_before;
    int          aborted;
    int          aborted_before;
    int          stored;
    int          errors_before;

    // both resets together from a random start state
    fork
      core_reset();
      reg_reset();
    join
    powered = 1'b1;
    expect_read("ID", ID_ADDR, ID_VALUE);
    wait_core_open();
    expect_read("LAMBDA", LAMBDA_ADDR, LAMBDA_RESET);

    // correction store window, then clear the word again
    write(CS_INDEX_ADDR, 32'd600);
    write(CS_LO_ADDR, 32'h1111_2222);
    write(CS_HI_ADDR, 32'h3333_4444);
    expect_read("CS_LO", CS_LO_ADDR, 32'h1111_2222);
    expect_read("CS_HI", CS_HI_ADDR, 32'h3333_4444);
    write(CS_LO_ADDR, 32'd0);
    write(CS_HI_ADDR, 32'd0);
    expect_read("CS_HI cleared", CS_HI_ADDR, 32'd0);
    write(CS_INDEX_ADDR, 32'd1500);
    write(CS_HI_ADDR, 32'h5555_5555);
    expect_read("CS beyond the last node", CS_HI_ADDR, 32'd0);

    // calibration and one dot frame
    load_dot_table();
    expect_read("DOT_LO 5", DOT_ADDR + 12'd10, {7'd0, 9'(dot_y[5]), 6'd0, 10'(dot_x[5])});
    send_spots();
    repeat (20) @(posedge core_clk);
    read(DOT_ADDR + 12'd11, value);
    check("DOT_HI 5 from the spot stream", value & 32'h000F_FFFF,
          {12'd0, 4'd15, scene_depth(dot_x[5], dot_y[5]) + 16'(SPOT_OFFSET)});

    // frame 1 leaves uncorrected, while a register reset meets an access
    fork
      send_frame(HEIGHT, -1);
      begin
        repeat (50000) @(posedge core_clk);
        fork
          access(1'b1, LAMBDA_ADDR, LAMBDA_RESET, value, acked);
          begin
            repeat ($urandom_range(0, 40)) @(posedge core_clk);
            #1;
            reg_reset();
          end
        join
        expect_read("ID after a register reset", ID_ADDR, ID_VALUE);
        expect_read("LAMBDA after a register reset", LAMBDA_ADDR, LAMBDA_RESET);
      end
    join
    drain();
    check("pixels of frame 1", received, WIDTH * HEIGHT);
    expect_read("FRAMES", FRAMES_ADDR, 32'd1);
    expect_read("FORMAT_ERRORS", FORMAT_ERRORS_ADDR, 32'd0);
    read(SPOTS_ACCEPTED_ADDR, value);
    check("every dot accepted", value, dot_x.size());
    wait_solve_done();
    read_nodes(nodes, aborted, stored);
    check("nodes retired in frame 1", nodes, NODES);
    if (stored == 0) begin
      fail("no node stored in frame 1");
    end
    read(BURST_ADDR + 12'd1, value);
    if (value == 0) begin
      fail("cluster 0 counted no burst");
    end
    $display("top_smoke_tb: frame 1: %0d nodes stored of %0d", stored, nodes);

    // frame 2 is corrected with frame 1's coefficients
    start_section(1'b0);
    send_frame(HEIGHT, -1);
    drain();
    check("pixels of frame 2", received, WIDTH * HEIGHT);
    $display("top_smoke_tb: frame 2: mean correction %0d / %0d", corrected_sum, corrected_count);
    if (corrected_sum / corrected_count < SPOT_OFFSET / 4 || corrected_sum / corrected_count > 2 * SPOT_OFFSET) begin
      fail($sformatf("mean correction %0d, expected near %0d", corrected_sum / corrected_count, SPOT_OFFSET));
    end
    wait_solve_done();

    // frame 3 misses one tlast, so its fit is aborted from row 200
    start_section(1'b0);
    read_nodes(nodes_before, aborted_before, stored);
    send_frame(HEIGHT, 200);
    drain();
    check("pixels of frame 3", received, WIDTH * HEIGHT);
    expect_read("FORMAT_ERRORS after a missing tlast", FORMAT_ERRORS_ADDR, 32'd1);
    wait_solve_done();
    read_nodes(nodes, aborted, stored);
    check("nodes retired in frame 3", nodes - nodes_before, NODES);
    if (aborted - aborted_before < 31 * 41 - 41 * 16) begin
      fail($sformatf("only %0d nodes aborted in frame 3", aborted - aborted_before));
    end

    // a short frame, then a full one
    start_section(1'b0);
    send_frame(7, -1);
    send_frame(HEIGHT, -1);
    drain();
    check("pixels of the short and full frame", received, WIDTH * (HEIGHT + 7));
    expect_read("FORMAT_ERRORS after a short frame", FORMAT_ERRORS_ADDR, 32'd2);
    expect_read("FRAMES", FRAMES_ADDR, 32'd5);

    // a core reset in mid-frame, with a core access issued during the reset and held over it
    fork
      begin
        send_frame(HEIGHT, -1);
      end
      begin
        repeat ($urandom_range(20000, 60000)) @(posedge core_clk);
        #1;
        source_stop = 1'b1;
        fork
          core_reset();
          begin
            repeat (CORE_RESET_MIN + 3) @(posedge core_clk);
            #1;
            sent.delete();
            expect_read("ID during a core reset", ID_ADDR, ID_VALUE);
            if (!core_closed) begin
              fail("ID read outlasted the sweep");
            end
            access(1'b1, LAMBDA_ADDR, 32'h4100_0000, value, acked);
            if (core_closed) begin
              fail("core access acknowledged during the sweep");
            end
          end
        join
      end
    join
    source_stop = 1'b0;
    wait_core_open();
    expect_read("LAMBDA written after the core reset", LAMBDA_ADDR, 32'h4100_0000);
    expect_read("FRAMES after a core reset", FRAMES_ADDR, 32'd0);
    start_section(1'b1);
    send_frame(HEIGHT, -1);
    drain();
    check("pixels after a core reset", received, WIDTH * HEIGHT);

    $display("top_smoke_tb: %0d checks, %0d pixels compared, %0d errors", checks, compared, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "top_smoke_tb failed");
    end
    $finish;
  end

endmodule
