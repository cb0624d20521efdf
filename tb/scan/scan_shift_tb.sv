`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  // cycles shifted beyond the longest chain, and the least window that a found length must match over
  localparam int MARGIN = 128;
  localparam int WINDOW = 64;

  // tester clock, both domains in phase
  logic clock = 1'b0;
  always #(PERIOD / 2.0) clock = ~clock;

  // design under test
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         flood_tready, spot_tready, depth_tvalid, depth_tuser, depth_tlast;
  wire  [31:0] depth_tdata, reg_rdata;
  wire         reg_ack, reg_irq;

  vyatka_dfu dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .reg_clk(clock),
    .reg_rst_n(1'b1),
    .flood_tvalid(1'b0),
    .flood_tready(flood_tready),
    .flood_tdata(32'd0),
    .flood_tuser(1'b0),
    .flood_tlast(1'b0),
    .spot_tvalid(1'b0),
    .spot_tready(spot_tready),
    .spot_tdata(32'd0),
    .spot_tuser(1'b0),
    .spot_tlast(1'b0),
    .depth_tvalid(depth_tvalid),
    .depth_tready(1'b1),
    .depth_tdata(depth_tdata),
    .depth_tuser(depth_tuser),
    .depth_tlast(depth_tlast),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected chains
  int stages[CHAINS];
  int inversions[CHAINS];
  int latches[CHAINS];

  task automatic read_expectations(string path);
    int file, index, count, fields;
    string line;
    bit listed[CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      int stage_count, inversion, latch;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %d %d %d", index, stage_count, inversion, latch);
      if (fields != 4 || index < 0 || index >= CHAINS || listed[index] || stage_count < 1)
        $fatal(1, "scan shift: %s: unreadable line: %s", path, line);
      listed[index] = 1'b1;
      stages[index] = stage_count;
      inversions[index] = inversion & 1;
      latches[index] = latch;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "scan shift: %s lists %0d chains, not %0d", path, count, CHAINS);
  endtask

  // shift
  logic [CHAINS-1:0] stimulus[$];
  logic [CHAINS-1:0] response[$];

  // Every response bit is taken at the falling edge, before the next word is
  // driven, so the word driven at fall n appears at scan_out at fall n + stages.
  task automatic shift(int cycles);
    logic [CHAINS-1:0] word;
    repeat (cycles) begin
      @(negedge clock);
      response.push_back(scan_out);
      word = CHAINS'($urandom());
      stimulus.push_back(word);
      scan_in = word;
    end
  endtask

  // compare
  function automatic int mismatches(int chain, int delay, int inversion, int limit);
    int count = 0;
    for (int n = delay; n < response.size(); n++) begin
      logic bit_out = response[n][chain];
      if ($isunknown(bit_out) || bit_out !== (stimulus[n - delay][chain] ^ inversion[0])) begin
        count++;
        if (count >= limit) break;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain, int from);
    int count = 0;
    for (int n = from; n < response.size(); n++)
      if ($isunknown(response[n][chain])) count++;
    return count;
  endfunction

  // first delay and polarity over which the output follows the input
  function automatic int found_delay(int chain, output int inversion);
    for (int delay = 0; delay <= response.size() - WINDOW; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (mismatches(chain, delay, polarity, 1) == 0) begin
          inversion = polarity;
          return delay;
        end
    inversion = 0;
    return -1;
  endfunction

  initial begin
    string path;
    int longest, cycles, failed, seed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    read_expectations(path);
    foreach (stages[chain]) if (stages[chain] > longest) longest = stages[chain];
    cycles = longest + MARGIN;
    $display("scan shift: %0d chains, longest %0d stages, %0d cycles of %.1f ns, seed %0d", CHAINS, longest, cycles,
             PERIOD, seed);

    shift(cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors, unknown, found, found_inversion;
      string verdict, length_text;
      errors = mismatches(chain, stages[chain], inversions[chain], cycles);
      unknown = unknowns(chain, stages[chain]);
      found = found_delay(chain, found_inversion);
      if (found < 0) length_text = "none";
      else length_text = $sformatf("%0d%s", found, found_inversion ? " inverted" : "");
      if (errors == 0 && unknown == 0 && found == stages[chain] && found_inversion == inversions[chain])
        verdict = "pass";
      else begin
        verdict = $sformatf("FAIL (%0d mismatches, %0d unknown)", errors, unknown);
        failed++;
      end
      $display("chain %2d: expected %0d%s%s, found %s: %s", chain, stages[chain],
               inversions[chain] ? " inverted" : "", latches[chain] ? " with lockup latch" : "",
               length_text, verdict);
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
