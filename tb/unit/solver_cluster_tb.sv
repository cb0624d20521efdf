module tb;

  localparam int CAPACITY = 4096;
  localparam int INTERVAL = 48;
  localparam int EVENT_STORED = 0;
  localparam int EVENT_ABORTED = 1;
  localparam int EVENT_SPARSE = 2;
  localparam int EVENT_SATURATED = 3;
  localparam int EVENT_PIVOT = 4;
  localparam int EVENT_NONE = 5;

  // phases: back to back, sparse, long coefficient stalls
  localparam int PHASE_DENSE = 0;
  localparam int PHASE_SPARSE = 1;
  localparam int PHASE_STALL = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         node_req;
  logic         node_valid = 1'b0;
  logic [511:0] node_word = '0;
  logic [10:0]  node_index = '0;
  logic         node_abort = 1'b0;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [10:0]  coef_index;
  logic [63:0]  coef_data;
  logic [31:0]  lambda = 32'h42800000;
  logic [31:0]  pivot_min = 32'h3F800000;
  logic [31:0]  slope_lambda = 32'h44800000;
  logic         update_enable = 1'b1;
  logic         ev_stored;
  logic         ev_sparse;
  logic         ev_saturated;
  logic         ev_pivot;
  logic         ev_aborted;
  logic         retire;
  logic [31:0]  burst_cycles;
  logic [31:0]  burst_retires;
  logic         busy;

  always #5 clk = ~clk;

  solver_cluster dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .node_req      (node_req),
    .node_valid    (node_valid),
    .node_word     (node_word),
    .node_index    (node_index),
    .node_abort    (node_abort),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .lambda        (lambda),
    .pivot_min     (pivot_min),
    .slope_lambda  (slope_lambda),
    .update_enable (update_enable),
    .ev_stored     (ev_stored),
    .ev_sparse     (ev_sparse),
    .ev_saturated  (ev_saturated),
    .ev_pivot      (ev_pivot),
    .ev_aborted    (ev_aborted),
    .retire        (retire),
    .burst_cycles  (burst_cycles),
    .burst_retires (burst_retires),
    .busy          (busy)
  );

  // vectors
  logic [703:0] records [CAPACITY];
  int           nodes;

  function automatic logic [511:0] word_of(int n);
    return records[n][703:192];
  endfunction

  function automatic logic [31:0] lambda_of(int n);
    return records[n][191:160];
  endfunction

  function automatic logic [31:0] slope_lambda_of(int n);
    return records[n][159:128];
  endfunction

  function automatic logic [31:0] pivot_min_of(int n);
    return records[n][127:96];
  endfunction

  function automatic logic [10:0] index_of(int n);
    return records[n][90:80];
  endfunction

  function automatic logic abort_of(int n);
    return records[n][73];
  endfunction

  function automatic logic update_of(int n);
    return records[n][72];
  endfunction

  function automatic int event_of(int n);
    return int'(records[n][71:64]);
  endfunction

  function automatic logic [63:0] coefficients_of(int n);
    return records[n][63:0];
  endfunction

  // checks
  int  errors = 0;
  int  cycle = 0;
  int  phase = PHASE_DENSE;
  int  handed = 0;
  int  retired = 0;
  int  accepted = 0;
  int  stored_queue [$];
  int  handed_phase [CAPACITY];
  int  handed_cycle [CAPACITY];
  int  phase_end [2];

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // band manager: one node per request after a random latency
  int wait_cycles = 0;
  int gap_cycles = 0;
  logic settle = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    node_valid <= 1'b0;
    settle <= 1'b0;
    if (!rst && handed < nodes && !node_valid && !settle) begin
      if (gap_cycles > 0) begin
        gap_cycles <= gap_cycles - 1;
      end else if (node_req) begin
        if (wait_cycles > 0) begin
          wait_cycles <= wait_cycles - 1;
        end else begin
          node_valid <= 1'b1;
          node_word <= word_of(handed);
          node_index <= index_of(handed);
          node_abort <= abort_of(handed);
          lambda <= lambda_of(handed);
          slope_lambda <= slope_lambda_of(handed);
          pivot_min <= pivot_min_of(handed);
          handed_phase[handed] <= phase;
          handed_cycle[handed] <= cycle;
          handed <= handed + 1;
          settle <= 1'b1;
          wait_cycles <= (phase == PHASE_SPARSE) ? $urandom_range(0, 40) : $urandom_range(0, 8);
          gap_cycles <= (phase == PHASE_SPARSE && $urandom_range(0, 3) == 0) ? $urandom_range(40, 300) : 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && node_valid && node_req !== 1'b1) begin
      fail("node_valid while node_req is low");
    end
  end

  // an idle cluster leaves every pipeline and register clock off
  int idle_cycles = 0;
  int gated_idle_cycles = 0;

  always @(posedge clk) begin
    idle_cycles <= (busy === 1'b0) ? idle_cycles + 1 : 0;
    if (!rst && idle_cycles > 8) begin
      gated_idle_cycles <= gated_idle_cycles + 1;
      if (dut.u_sequencer.fma_pipe_enable !== 1'b0 || dut.u_sequencer.addcmp_pipe_enable !== 1'b0 ||
          dut.u_sequencer.seed_pipe_enable !== 1'b0 || dut.u_sequencer.load_pipe_enable !== 1'b0 ||
          dut.u_sequencer.store_pipe_enable !== 1'b0 || dut.write_enable !== 4'd0 || dut.read_enable !== 5'd0) begin
        fail("a clock runs while the cluster is idle");
      end
    end
  end

  // phase follows the node count
  always @(posedge clk) begin
    if (handed >= phase_end[0] && phase == PHASE_DENSE) begin
      phase <= PHASE_SPARSE;
    end
    if (handed >= phase_end[1] && phase == PHASE_SPARSE) begin
      phase <= PHASE_STALL;
    end
  end

  // correction store: short stalls, and long ones in the last phase
  int stall = 0;
  int grace = 0;
  logic        held_valid = 1'b0;
  logic [74:0] held_word;

  always @(posedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
      coef_ready <= 1'b0;
      if (stall == 1) begin
        grace <= 10;
      end
    end else if (grace > 0) begin
      grace <= grace - 1;
      coef_ready <= 1'b1;
    end else if (phase == PHASE_STALL && $urandom_range(0, 99) == 0) begin
      stall <= $urandom_range(50, 400);
      coef_ready <= 1'b0;
    end else if ($urandom_range(0, 19) == 0) begin
      stall <= $urandom_range(1, 30);
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // a word waiting for coef_ready stays as it is
  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (coef_valid !== 1'b1 || {coef_index, coef_data} !== held_word)) begin
        fail("coefficient word changed while waiting");
      end
      held_valid <= coef_valid && !coef_ready;
      held_word <= {coef_index, coef_data};
    end
  end

  // retirement, events and coefficient words
  int last_retire = -1;
  int last_node = -1;
  int intervals_checked = 0;
  int holds = 0;
  int hold_cycles = 0;
  int longest = 0;
  int expected_cycles = 0;
  int expected_retires = 0;
  int outstanding_handed = 0;
  int outstanding_retired = 0;
  bit in_burst = 0;
  int latency_first = -1;

  always @(posedge clk) begin
    update_enable <= (retired + retire < nodes) ? update_of(retired + retire) : 1'b1;
    hold_cycles <= hold_cycles + (dut.hold === 1'b1);
    if (!rst) begin
      automatic int fired = ev_stored + ev_sparse + ev_saturated + ev_pivot + ev_aborted;
      automatic int present;
      if (!retire && fired != 0) begin
        fail("event pulse without retirement");
      end
      if (retire) begin
        automatic int n = retired;
        automatic int expected = event_of(n);
        automatic int seen = ev_stored ? EVENT_STORED : ev_aborted ? EVENT_ABORTED : ev_sparse ? EVENT_SPARSE :
                             ev_saturated ? EVENT_SATURATED : ev_pivot ? EVENT_PIVOT : EVENT_NONE;
        if (n >= handed) begin
          fail("retirement of a node that was never handed out");
        end else begin
          if (fired > 1 || seen != expected) begin
            fail($sformatf("node %0d: event %0d, expected %0d", n, seen, expected));
          end
          if (expected == EVENT_STORED) begin
            stored_queue.push_back(n);
          end
          if (latency_first < 0) begin
            latency_first = cycle - handed_cycle[n];
          end
          // nodes handed out in time in the dense phase retire exactly one interval apart
          if (last_node >= 0 && handed_phase[n] == PHASE_DENSE && handed_phase[last_node] == PHASE_DENSE && in_burst) begin
            intervals_checked++;
            if (cycle - last_retire != INTERVAL) begin
              fail($sformatf("node %0d retired %0d cycles after the previous one", n, cycle - last_retire));
            end
          end
          if (last_node >= 0 && in_burst) begin
            if (cycle - last_retire < INTERVAL) begin
              fail($sformatf("node %0d retired only %0d cycles after the previous one", n, cycle - last_retire));
            end
            if (cycle - last_retire > INTERVAL) begin
              holds++;
            end
            if (cycle - last_retire > longest) begin
              longest = cycle - last_retire;
            end
            expected_cycles += cycle - last_retire;
            expected_retires++;
          end
          in_burst = 1;
          last_retire = cycle;
          last_node = n;
        end
        retired <= retired + 1;
      end
      outstanding_retired += retire;
      present = outstanding_handed - outstanding_retired;
      if (present == 0) begin
        in_burst = 0;
      end
      outstanding_handed += node_valid;

      if (coef_valid && coef_ready) begin
        if (stored_queue.size() == 0) begin
          fail("coefficient word without a stored node");
        end else begin
          automatic int n = stored_queue.pop_front();
          if (coef_index !== index_of(n) || coef_data !== coefficients_of(n)) begin
            fail($sformatf("node %0d: word %0d %016h, expected %0d %016h", n, coef_index, coef_data,
                           index_of(n), coefficients_of(n)));
          end
          accepted <= accepted + 1;
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/cluster/nodes.hex";
    end
    for (int n = 0; n < CAPACITY; n++) begin
      records[n] = '0;
    end
    $readmemh(path, records);
    nodes = 0;
    while (nodes < CAPACITY && records[nodes][79] === 1'b1) begin
      nodes++;
    end
    if (nodes == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    phase_end[0] = nodes / 2;
    phase_end[1] = nodes * 3 / 4;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // end of test
  initial begin
    int stored_expected;
    wait (!rst);
    fork
      begin
        wait (retired == nodes);
        repeat (600) @(posedge clk);
      end
      begin
        repeat (nodes * 600 + 20000) @(posedge clk);
        fail("timeout");
      end
    join_any
    stored_expected = 0;
    for (int n = 0; n < nodes; n++) begin
      stored_expected += (event_of(n) == EVENT_STORED);
    end
    if (retired != nodes) begin
      fail($sformatf("%0d of %0d nodes retired", retired, nodes));
    end
    if (accepted != stored_expected) begin
      fail($sformatf("%0d of %0d coefficient words accepted", accepted, stored_expected));
    end
    if (busy !== 1'b0) begin
      fail("cluster still busy at the end");
    end
    if (burst_cycles !== expected_cycles || burst_retires !== expected_retires) begin
      fail($sformatf("burst counters %0d / %0d, expected %0d / %0d", burst_cycles, burst_retires,
                     expected_cycles, expected_retires));
    end
    if (intervals_checked < nodes / 4) begin
      fail($sformatf("only %0d back-to-back intervals checked", intervals_checked));
    end
    $display("nodes %0d, stored %0d, back-to-back intervals %0d, longer gaps in a burst %0d, longest %0d",
             nodes, accepted, intervals_checked, holds, longest);
    $display("cycles held on a full coefficient buffer: %0d", hold_cycles);
    if (gated_idle_cycles == 0) begin
      fail("the cluster was never idle");
    end
    if (hold_cycles == 0) begin
      fail("the coefficient buffer never held the cluster");
    end
    $display("first node: %0d cycles from node_valid to retire; burst cycles %0d, burst retires %0d",
             latency_first, burst_cycles, burst_retires);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
