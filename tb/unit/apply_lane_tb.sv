module apply_lane_tb;

  parameter int CLUSTERS = 3;
  parameter int NODES = 1271;
  parameter int MAX_PIXELS = 16384;
  parameter int STORE_BURST = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // unit under test
  logic                   sweep_busy;
  logic                   pix_valid = 1'b0;
  logic [31:0]            pix_data = '0;
  logic [9:0]             pix_x = '0;
  logic [8:0]             pix_y = '0;
  logic                   pix_sof = 1'b0;
  logic                   pix_eol = 1'b0;
  logic                   apply_ready;
  logic                   apply_req;
  logic [10:0]            apply_index;
  logic [2:0]             apply_tag;
  logic                   apply_rvalid;
  logic [2:0]             apply_rtag;
  logic [63:0]            apply_rdata;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [31:0]            out_data;
  logic                   out_user;
  logic                   out_last;
  logic [CLUSTERS-1:0]    coef_valid = '0;
  logic [CLUSTERS-1:0]    coef_ready;
  logic [CLUSTERS*11-1:0] coef_index = '0;
  logic [CLUSTERS*64-1:0] coef_data = '0;
  logic                   cs_req = 1'b0;
  logic                   cs_we = 1'b0;
  logic [10:0]            cs_index = '0;
  logic [63:0]            cs_wdata = '0;
  logic                   cs_ack;
  logic [63:0]            cs_rdata;

  correction_store #(.CLUSTERS(CLUSTERS)) u_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sweep_busy   (sweep_busy),
    .apply_req    (apply_req),
    .apply_index  (apply_index),
    .apply_tag    (apply_tag),
    .apply_rvalid (apply_rvalid),
    .apply_rtag   (apply_rtag),
    .apply_rdata  (apply_rdata),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .cs_req       (cs_req),
    .cs_we        (cs_we),
    .cs_index     (cs_index),
    .cs_wdata     (cs_wdata),
    .cs_ack       (cs_ack),
    .cs_rdata     (cs_rdata)
  );

  apply_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sweep_busy   (sweep_busy),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_x        (pix_x),
    .pix_y        (pix_y),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .apply_ready  (apply_ready),
    .apply_req    (apply_req),
    .apply_index  (apply_index),
    .apply_tag    (apply_tag),
    .apply_rvalid (apply_rvalid),
    .apply_rtag   (apply_rtag),
    .apply_rdata  (apply_rdata),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_user     (out_user),
    .out_last     (out_last)
  );

  // vectors
  logic [63:0] coefficients [0:NODES-1];
  logic [63:0] pixels [0:MAX_PIXELS-1];
  logic [35:0] expected [0:MAX_PIXELS-1];
  int          pixel_count;
  string       cases;

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // traffic settings
  int  gap_percent = 0;
  int  stall_percent = 0;
  bit  zero_expected = 1'b0;
  bit  background = 1'b0;
  bit  strict_ready = 1'b0;

  // output checker
  logic [33:0] pending [$];
  int          accepted_time [$];
  int          cycle = 0;
  int          latency_min = 0;
  int          latency_max = 0;
  int          stall_left = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      out_ready = 1'b0;
      if ($urandom_range(99) < 5) stall_left = $urandom_range(40, 10);
    end else begin
      out_ready = 1'b1;
    end

    if (!rst && out_valid && out_ready) begin
      if (pending.size() == 0) begin
        fail($sformatf("output %h with no pixel outstanding", out_data));
      end else begin
        logic [33:0] want;
        int latency;
        want = pending.pop_front();
        latency = cycle - accepted_time.pop_front();
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min || latency_min == 0) latency_min = latency;
        checks++;
        if ({out_last, out_user, out_data} !== want) begin
          fail($sformatf("output %0d: got last %b user %b data %h, expected last %b user %b data %h",
                         checks, out_last, out_user, out_data, want[33], want[32], want[31:0]));
        end
      end
    end
  end

  // store traffic limits
  int apply_run = 0;
  int apply_run_max = 0;

  always @(posedge clk) begin
    if (apply_req) begin
      apply_run <= apply_run + 1;
      if (apply_run + 1 > apply_run_max) apply_run_max <= apply_run + 1;
    end else begin
      apply_run <= 0;
    end
  end

  // pixel driver, acting as the pixel front end on apply_ready
  logic [9:0] next_x = '0;
  logic [8:0] next_y = '0;
  int         restart_cycles_max = 0;

  task automatic run_pixels(int first, int last);
    int index;
    int waiting;
    bit after_jump;
    index = first;
    waiting = 0;
    after_jump = 1'b1;
    while (index <= last) begin
      @(negedge clk);
      pix_valid = 1'b0;
      if (!apply_ready) begin
        waiting++;
        if (strict_ready && !after_jump) fail($sformatf("apply_ready low in a steady run at pixel %0d", index));
        continue;
      end
      if (waiting > restart_cycles_max && after_jump) restart_cycles_max = waiting;
      waiting = 0;
      after_jump = 1'b0;
      if ($urandom_range(99) < gap_percent) continue;
      pix_valid = 1'b1;
      pix_data = pixels[index][31:0];
      pix_x = pixels[index][41:32];
      pix_y = pixels[index][50:42];
      pix_sof = pixels[index][51];
      pix_eol = pixels[index][52];
      if (pix_x != next_x || pix_y != next_y || (pix_x == 10'd0 && pix_y == 9'd0)) after_jump = 1'b1;
      next_x = (pix_x == 10'd639) ? 10'd0 : pix_x + 10'd1;
      next_y = (pix_x != 10'd639) ? pix_y : ((pix_y == 9'd479) ? 9'd0 : pix_y + 9'd1);
      if (zero_expected) begin
        pending.push_back({pix_eol, pix_sof, pix_data});
      end else begin
        pending.push_back(expected[index][33:0]);
      end
      accepted_time.push_back(cycle);
      index++;
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((pending.size() != 0 || out_valid) && timeout < 10000) begin
      @(negedge clk);
      timeout++;
    end
    if (pending.size() != 0) fail($sformatf("%0d pixels never came out", pending.size()));
  endtask

  // register port, which may hold cs_req for one cycle past cs_ack
  bit register_open = 1'b0;

  always @(negedge clk) begin
    if (!rst && cs_ack && !register_open) fail("cs_ack with no register access open");
  end

  task automatic register_access(input bit write, input int index, input logic [63:0] data,
                                 output logic [63:0] read_data);
    @(negedge clk);
    cs_req = 1'b1;
    cs_we = write;
    cs_index = index[10:0];
    cs_wdata = data;
    register_open = 1'b1;
    @(negedge clk);
    while (!cs_ack) @(negedge clk);
    read_data = cs_rdata;
    @(negedge clk);
    register_open = 1'b0;
    if ($urandom_range(1) != 0) @(negedge clk);
    cs_req = 1'b0;
    cs_we = 1'b0;
  endtask

  task automatic register_check(int index, logic [63:0] want);
    logic [63:0] value;
    register_access(1'b0, index, '0, value);
    checks++;
    if (value !== want) fail($sformatf("register read of node %0d: got %h, expected %h", index, value, want));
  endtask

  // cluster write ports
  int cluster_wait_max = 0;

  // a write that follows another one of the same cluster is presented in the cycle after its transfer
  task automatic cluster_write(int cluster, int index, logic [63:0] data);
    int waited;
    if (!coef_valid[cluster]) @(negedge clk);
    coef_valid[cluster] = 1'b1;
    coef_index[cluster*11 +: 11] = index[10:0];
    coef_data[cluster*64 +: 64] = data;
    waited = 0;
    while (!coef_ready[cluster]) begin
      @(negedge clk);
      waited++;
    end
    if (waited > cluster_wait_max) cluster_wait_max = waited;
    @(negedge clk);
  endtask

  task automatic cluster_idle(int cluster);
    coef_valid[cluster] = 1'b0;
    coef_index[cluster*11 +: 11] = 'x;
    coef_data[cluster*64 +: 64] = 'x;
  endtask

  task automatic cluster_stream(int cluster, int spacing);
    int gap;
    for (int node = 0; node < NODES; node++) begin
      if (node % 5 != 0 && (node / 5) % CLUSTERS == cluster) begin
        cluster_write(cluster, node, coefficients[node]);
        gap = $urandom_range(spacing);
        if (gap != 0) begin
          cluster_idle(cluster);
          repeat (gap) @(negedge clk);
        end
      end
    end
    cluster_idle(cluster);
  endtask

  task automatic register_stream();
    logic [63:0] unused;
    for (int node = 0; node < NODES; node += 5) begin
      register_access(1'b1, node, coefficients[node], unused);
    end
  endtask

  // traffic beside the pixels: rewrite words with their own values and read back
  task automatic background_traffic();
    fork
      begin
        while (background) begin
          int node;
          node = $urandom_range(NODES - 1);
          cluster_write(node % CLUSTERS, node, coefficients[node]);
          cluster_idle(node % CLUSTERS);
          repeat ($urandom_range(48)) @(negedge clk);
        end
      end
      begin
        while (background) begin
          int node;
          node = $urandom_range(NODES - 1);
          register_check(node, coefficients[node]);
          repeat ($urandom_range(8)) @(negedge clk);
        end
      end
    join
  endtask

  initial begin
    logic [63:0] unused;
    int seed;

    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/apply";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({cases, "/coefficients.hex"}, coefficients);
    $readmemh({cases, "/pixels.hex"}, pixels);
    $readmemh({cases, "/expected.hex"}, expected);
    pixel_count = 0;
    while (pixel_count < MAX_PIXELS && !pixels[pixel_count][63]) pixel_count++;
    if (pixel_count == 0 || pixel_count == MAX_PIXELS) $fatal(1, "no pixel vectors under %s", cases);

    // reset and sweep
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!sweep_busy) fail("sweep_busy low after reset");
    if ($isunknown({sweep_busy, apply_ready, apply_req, out_valid, coef_ready, cs_ack}))
      fail("control output unknown after reset");
    while (sweep_busy) @(negedge clk);
    repeat (20) @(negedge clk);
    if (!apply_ready) fail("apply_ready low after the sweep");

    // every word zero, indices past the grid read zero
    for (int node = 0; node < NODES; node++) register_check(node, 64'd0);
    register_check(1279, 64'd0);
    register_check(2047, 64'd0);
    $display("sweep: %0d words read back as zero", NODES);

    // zero coefficients pass depth through
    zero_expected = 1'b1;
    strict_ready = 1'b1;
    run_pixels(0, 1279);
    drain();
    zero_expected = 1'b0;
    $display("pass-through: 1280 pixels, restart wait %0d cycles", restart_cycles_max);

    // load through the clusters and the register port together
    fork
      register_stream();
      if (CLUSTERS > 0) cluster_stream(0, 0);
      if (CLUSTERS > 1) cluster_stream(1, 0);
      if (CLUSTERS > 2) cluster_stream(2, 2);
    join
    register_access(1'b1, 2000, 64'h0123456789abcdef, unused);
    register_access(1'b1, 1300, 64'h0123456789abcdef, unused);
    register_access(1'b1, 1275, 64'h0123456789abcdef, unused);
    for (int node = 0; node < NODES; node++) register_check(node, coefficients[node]);
    register_check(2000, 64'd0);
    register_check(1300, 64'd0);
    register_check(1275, 64'd0);
    $display("load: %0d words written and read back, longest cluster wait %0d cycles", NODES, cluster_wait_max);

    // a cluster write and a register write to one node, at each offset
    for (int offset = -3; offset <= 3; offset++) begin
      logic [63:0] cluster_word;
      logic [63:0] register_word;
      cluster_word = {32'hc1c1c1c1, offset};
      register_word = {32'h5e5e5e5e, offset};
      fork
        begin
          if (offset > 0) repeat (offset) @(negedge clk);
          cluster_write(0, 700, cluster_word);
          cluster_idle(0);
        end
        begin
          if (offset < 0) repeat (-offset) @(negedge clk);
          register_access(1'b1, 700, register_word, unused);
        end
      join
      register_check(700, (offset <= 0) ? register_word : cluster_word);
    end
    register_access(1'b1, 700, coefficients[700], unused);
    register_check(700, coefficients[700]);

    // full rate, no stall
    latency_min = 0;
    latency_max = 0;
    run_pixels(0, pixel_count - 1);
    drain();
    strict_ready = 1'b0;
    $display("steady run: %0d pixels, latency %0d cycles (%0d after a restart), restart wait %0d cycles",
             pixel_count, latency_min, latency_max, restart_cycles_max);

    // gaps, output stalls and store traffic
    gap_percent = 30;
    stall_percent = 25;
    background = 1'b1;
    fork
      background_traffic();
      begin
        run_pixels(0, pixel_count - 1);
        drain();
        background = 1'b0;
      end
    join
    gap_percent = 0;
    stall_percent = 0;
    $display("stalled run: %0d pixels, longest cluster wait %0d cycles, longest apply burst %0d",
             pixel_count, cluster_wait_max, apply_run_max);

    if (apply_run_max > STORE_BURST) fail($sformatf("apply lane held the store %0d cycles in a row", apply_run_max));
    if (cluster_wait_max > CLUSTERS + STORE_BURST)
      fail($sformatf("cluster waited %0d cycles for coef_ready", cluster_wait_max));

    if (errors == 0) begin
      $display("apply_lane_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("apply_lane_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
