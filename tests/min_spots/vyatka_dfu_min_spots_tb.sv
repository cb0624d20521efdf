`timescale 1ns / 1ps

// The locked top-level testbench runs the model case that +cases names. With +min_spots_write this module writes
// MIN_SPOTS in mid-frame through the bench's register tasks while the bench streams, and judges the nodes around
// the write. Both see the block at its ports alone.
module vyatka_dfu_min_spots_tb;

  localparam int NODE_COUNT = 1271;
  localparam int NODE_COLUMNS = 41;
  localparam int CLUSTERS = 2;
  // a cluster holds the node waiting in its prefetch buffer and three in flight
  localparam int HELD = 4 * CLUSTERS;
  localparam int POLL_LIMIT = 10000;

  localparam logic [11:0] MIN_SPOTS = 12'h009;
  localparam logic [11:0] NODES_STORED = 12'h014;
  localparam logic [11:0] CS_INDEX = 12'h040;
  localparam logic [11:0] CS_LO = 12'h041;
  localparam logic [11:0] CS_HI = 12'h042;

  vyatka_dfu_tb bench ();

  // {end, first, write after, value}, then by node {new outcome, old outcome, new word, old word}
  logic [135:0] window_mem [0:NODE_COUNT + 1];
  int counts [5];
  int total;
  bit started = 0;
  bit done = 0;

  // node counters NODES_STORED to NODES_ABORTED, each read once, so a total read before an event is no larger
  // than the count at the event, and one read after it no smaller
  task automatic read_nodes();
    logic [31:0] value;
    total = 0;
    for (int k = 0; k < 5; k++) begin
      bench.reg_read(NODES_STORED + 12'(k), value);
      counts[k] = int'(value);
      total += counts[k];
    end
  endtask

  task automatic wait_nodes(input int target, input string what);
    int polls = 0;
    do begin
      read_nodes();
      polls++;
    end while (total < target && polls < POLL_LIMIT);
    if (total < target) begin
      bench.mismatch($sformatf("%s: %0d nodes retired, expected %0d", what, total, target));
    end
  endtask

  task automatic run_write();
    string cases = "tests/cases";
    string path;
    logic [135:0] control;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int value;
    int write_after;
    int first;
    int last;
    int low;
    int high;
    int last_old = -1;
    int first_new = NODE_COUNT;
    int switch_low;
    int switch_high;
    int matched_low = -1;
    int matched_high = -1;
    int expected [5];
    bit fits;

    void'($value$plusargs("cases=%s", cases));
    path = {cases, "/sparse/window.hex"};
    for (int i = 0; i <= NODE_COUNT + 1; i++) window_mem[i] = 'x;
    $readmemh(path, window_mem);
    if ($isunknown(window_mem[0]) || window_mem[0] != 136'(NODE_COUNT + 1)) begin
      bench.mismatch($sformatf("cannot read %s", path));
      return;
    end
    control = window_mem[1];
    value = int'(control[31:0]);
    write_after = int'(control[63:32]);
    first = int'(control[95:64]);
    last = int'(control[127:96]);

    // the bench streams the flood from here to its end, and leaves the register port alone meanwhile
    wait (bench.flood_accepted > 0);
    started = 1;
    wait_nodes(write_after, "before the write");
    bench.reg_write(MIN_SPOTS, 32'(value));
    low = total;
    read_nodes();
    high = total + HELD;
    bench.reg_check(MIN_SPOTS, 32'(value), "MIN_SPOTS after the write in mid-frame");
    $display("WRITE MIN_SPOTS %0d: %0d nodes retired before the write, %0d after it, either value for %0d to %0d",
             value, low, total, low, high - 1);
    if (low < first || high > last) begin
      bench.mismatch($sformatf("either value for nodes %0d to %0d, beyond nodes %0d to %0d", low, high - 1, first,
                               last - 1));
    end

    // nodes are handed out in index order from the reset, so every node before the switch uses the old value
    wait_nodes(last + NODE_COLUMNS, "after the write");
    for (int node = first; node < last; node++) begin
      bench.reg_write(CS_INDEX, 32'(node));
      bench.reg_read(CS_LO, low_word);
      bench.reg_read(CS_HI, high_word);
      word = {high_word, low_word};
      old_word = window_mem[node + 2][63:0];
      new_word = window_mem[node + 2][127:64];
      if (old_word == new_word) begin
        if (word !== old_word) begin
          bench.mismatch($sformatf("node %0d holds %h, expected %h under either value", node, word, old_word));
        end
      end else if (word === old_word) begin
        last_old = node;
        if (node >= high) begin
          bench.mismatch($sformatf("node %0d holds %h, the word of the old value after the write", node, word));
        end
      end else if (word === new_word) begin
        if (first_new == NODE_COUNT) first_new = node;
        if (node < low) begin
          bench.mismatch($sformatf("node %0d holds %h, the word of the new value before the write", node, word));
        end
      end else begin
        bench.mismatch($sformatf("node %0d holds %h, neither %h of the old value nor %h of the new", node, word,
                                 old_word, new_word));
      end
    end
    if (last_old > first_new) begin
      bench.mismatch($sformatf("node %0d uses the old value after node %0d used the new one", last_old, first_new));
    end
    switch_low = last_old + 1 > low ? last_old + 1 : low;
    switch_high = first_new < high ? first_new : high;

    // the frame's counters, for the first node s that uses the new value
    wait_nodes(NODE_COUNT, "at the end of the frame");
    if (total != NODE_COUNT) begin
      bench.mismatch($sformatf("%0d nodes retired in the frame, expected %0d", total, NODE_COUNT));
    end
    for (int s = switch_low; s <= switch_high; s++) begin
      for (int k = 0; k < 5; k++) expected[k] = 0;
      for (int node = 0; node < NODE_COUNT; node++) begin
        if (node < s) begin
          expected[window_mem[node + 2][131:128]]++;
        end else begin
          expected[window_mem[node + 2][135:132]]++;
        end
      end
      fits = 1;
      for (int k = 0; k < 5; k++) fits &= expected[k] == counts[k];
      if (fits) begin
        if (matched_low < 0) matched_low = s;
        matched_high = s;
      end
    end
    if (matched_low < 0) begin
      bench.mismatch($sformatf("node counters %0d %0d %0d %0d %0d fit no switch from node %0d to %0d", counts[0],
                               counts[1], counts[2], counts[3], counts[4], switch_low, switch_high));
    end else begin
      $display("WRITE the first node of the new value is between %0d and %0d, counters %0d %0d %0d %0d %0d",
               matched_low, matched_high, counts[0], counts[1], counts[2], counts[3], counts[4]);
    end

    if (bench.flood_index >= bench.flood_end) begin
      bench.mismatch("the checks around the write ran past the end of the flood stream");
    end
    done = 1;
  endtask

  initial begin
    if ($test$plusargs("min_spots_write")) begin
      run_write();
    end
  end

  final begin
    if (started && !done) begin
      $error("WRITE: the checks around the mid-frame write did not finish");
    end
  end

endmodule
