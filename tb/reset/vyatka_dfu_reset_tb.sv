`timescale 1ns / 1ps

module vyatka_dfu_reset_tb;

  // core_clk is 833 ps, split 417 high and 416 low
  localparam realtime CORE_HIGH = 0.417;
  localparam realtime CORE_LOW = 0.416;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime CORE_FIRST_RISE = 0.290;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_FIRST_RISE = 1.730;

  // Rising edges from a reset input's release to the end of its domain's reset. The core path is
  // the two flops of reset_sync plus the core_rst register in vyatka_dfu, the register path is
  // reset_sync alone.
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int REG_RELEASE_EDGES = 2;

  localparam int CORE_OUTPUTS = 5;
  localparam int REG_OUTPUTS = 2;
  localparam int REG_ACK_LIMIT = 100;
  localparam int STREAM_LIMIT = 200;
  localparam int PIXELS = 8;
  localparam int SPOTS = 4;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h003;
  localparam logic [31:0] ID_VALUE = 32'h56444655;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #(CORE_FIRST_RISE);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #(REG_FIRST_RISE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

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

  // resets, asserted from time 0 for the minimum lengths; a length of 0 leaves the input high
  int core_reset_cycles = 2;
  int reg_reset_cycles = 5;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    #(core_reset_cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    #(reg_reset_cycles * REG_PERIOD);
    reg_rst_n = 1'b1;
  end

  // check windows
  int errors = 0;
  bit core_checked = 0;
  bit reg_checked = 0;
  realtime core_window_start;
  realtime reg_window_start;

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (CORE_RELEASE_EDGES) @(posedge core_clk);
    core_window_start = $realtime;
    core_checked = 1;
  end

  initial begin
    wait (reg_rst_n === 1'b1);
    repeat (REG_RELEASE_EDGES) @(posedge reg_clk);
    reg_window_start = $realtime;
    reg_checked = 1;
  end

`ifdef RESET_TB_RTL
  // the edge counts must match the design: its reset registers fall on the last edge counted
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (CORE_RELEASE_EDGES - 1) @(posedge core_clk);
    #0.001;
    if (dut.core_rst !== 1'b1) begin
      $display("CHECK core_rst is %b one core_clk edge before the check starts", dut.core_rst);
      errors++;
    end
    @(posedge core_clk);
    #0.001;
    if (dut.core_rst !== 1'b0) begin
      $display("CHECK core_rst is %b when the check starts", dut.core_rst);
      errors++;
    end
  end

  initial begin
    wait (reg_rst_n === 1'b1);
    repeat (REG_RELEASE_EDGES - 1) @(posedge reg_clk);
    #0.001;
    if (dut.reg_rst !== 1'b1) begin
      $display("CHECK reg_rst is %b one reg_clk edge before the check starts", dut.reg_rst);
      errors++;
    end
    @(posedge reg_clk);
    #0.001;
    if (dut.reg_rst !== 1'b0) begin
      $display("CHECK reg_rst is %b when the check starts", dut.reg_rst);
      errors++;
    end
  end
`endif

  // sampling at the falling edge of each output's clock
  string core_names [CORE_OUTPUTS] = '{"flood_tready", "spot_tready", "depth_tvalid", "depth_tuser", "depth_tlast"};
  string reg_names [REG_OUTPUTS] = '{"reg_ack", "reg_irq"};
  logic core_values [CORE_OUTPUTS];
  logic reg_values [REG_OUTPUTS];
  realtime core_first_unknown [CORE_OUTPUTS];
  realtime reg_first_unknown [REG_OUTPUTS];
  int core_unknown_samples [CORE_OUTPUTS];
  int reg_unknown_samples [REG_OUTPUTS];
  int core_samples = 0;
  int reg_samples = 0;

  int depth_beats = 0;
  int depth_data_unknown = 0;
  realtime depth_data_first_unknown;
  int ack_beats = 0;
  int ack_data_unknown = 0;
  realtime ack_data_first_unknown;

  // data outputs, for information
  int depth_tdata_unknown = 0;
  int reg_rdata_unknown = 0;
  int scan_out_unknown = 0;
  realtime depth_tdata_known_from = -1;
  realtime reg_rdata_known_from = -1;
  realtime scan_out_known_from = -1;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_values = '{flood_tready, spot_tready, depth_tvalid, depth_tuser, depth_tlast};
      core_samples++;
      foreach (core_values[i]) begin
        if ($isunknown(core_values[i])) begin
          if (core_unknown_samples[i] == 0) core_first_unknown[i] = $realtime;
          core_unknown_samples[i]++;
        end
      end

      if (depth_tvalid === 1'b1) begin
        depth_beats++;
        if ($isunknown(depth_tdata)) begin
          if (depth_data_unknown == 0) depth_data_first_unknown = $realtime;
          depth_data_unknown++;
        end
      end

      if ($isunknown(depth_tdata)) begin
        depth_tdata_unknown++;
        depth_tdata_known_from = -1;
      end else if (depth_tdata_known_from < 0) begin
        depth_tdata_known_from = $realtime;
      end
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
        scan_out_known_from = -1;
      end else if (scan_out_known_from < 0) begin
        scan_out_known_from = $realtime;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      reg_values = '{reg_ack, reg_irq};
      reg_samples++;
      foreach (reg_values[i]) begin
        if ($isunknown(reg_values[i])) begin
          if (reg_unknown_samples[i] == 0) reg_first_unknown[i] = $realtime;
          reg_unknown_samples[i]++;
        end
      end

      if (reg_ack === 1'b1) begin
        ack_beats++;
        if ($isunknown(reg_rdata)) begin
          if (ack_data_unknown == 0) ack_data_first_unknown = $realtime;
          ack_data_unknown++;
        end
      end

      if ($isunknown(reg_rdata)) begin
        reg_rdata_unknown++;
        reg_rdata_known_from = -1;
      end else if (reg_rdata_known_from < 0) begin
        reg_rdata_known_from = $realtime;
      end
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
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_ACK_LIMIT);
    result = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("STIMULUS no reg_ack for the %s of 0x%03h within %0d reg_clk cycles", write ? "write" : "read",
               address, REG_ACK_LIMIT);
      errors++;
      finish_run();
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    $display("INFO read 0x%03h gives %h at %.3f ns", address, data, $realtime);
    if (data !== expected) begin
      $display("STIMULUS read 0x%03h gives %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  // streams, driven at the falling edge
  task automatic send_spot(input int entry, input logic [31:0] word);
    int waited = 0;
    @(negedge core_clk);
    spot_tvalid = 1'b1;
    spot_tuser = entry == 0;
    spot_tlast = entry == SPOTS - 1;
    spot_tdata = word;
    while (spot_tready !== 1'b1 && waited < STREAM_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (spot_tready !== 1'b1) begin
      $display("STIMULUS spot_tready stays low for spot %0d", entry);
      errors++;
      finish_run();
    end
    @(negedge core_clk);
    spot_tvalid = 1'b0;
  endtask

  task automatic send_pixel(input int column, input logic [31:0] word);
    int waited = 0;
    @(negedge core_clk);
    flood_tvalid = 1'b1;
    flood_tuser = column == 0;
    flood_tlast = 1'b0;
    flood_tdata = word;
    while (flood_tready !== 1'b1 && waited < STREAM_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (flood_tready !== 1'b1) begin
      $display("STIMULUS flood_tready stays low for pixel %0d", column);
      errors++;
      finish_run();
    end
    @(negedge core_clk);
    flood_tvalid = 1'b0;
  endtask

  // stimulus
  logic [31:0] ignored;

  initial begin
    wait (core_checked && reg_checked);
    repeat (8) @(negedge reg_clk);

    reg_read_expect(ID, ID_VALUE);
    reg_access(1'b1, IRQ_ENABLE, 32'h7, ignored);
    reg_read_expect(IRQ_ENABLE, 32'h7);

    for (int entry = 0; entry < SPOTS; entry++) begin
      send_spot(entry, 32'h0008_0400 + entry);
    end
    for (int column = 0; column < PIXELS; column++) begin
      send_pixel(column, {4'h8, 12'h100, 16'h0400 + 16'(column)});
    end

    for (int waited = 0; waited < STREAM_LIMIT && depth_beats < PIXELS; waited++) begin
      @(negedge core_clk);
    end
    if (depth_beats < PIXELS) begin
      $display("STIMULUS %0d of %0d pixels came out of the depth port", depth_beats, PIXELS);
      errors++;
    end
    repeat (40) @(negedge core_clk);
    finish_run();
  end

  // results
  function automatic string known_from(realtime start);
    return start < 0 ? "still unknown at the end" : $sformatf("known from %.3f ns on", start);
  endfunction

  task automatic finish_run();
    int unknown = 0;
    $display("INFO core outputs sampled %0d times from %.3f ns, register outputs %0d times from %.3f ns",
             core_samples, core_window_start, reg_samples, reg_window_start);

    foreach (core_names[i]) begin
      if (core_unknown_samples[i] > 0) begin
        $display("UNKNOWN %s first at %.3f ns, in %0d of %0d samples", core_names[i], core_first_unknown[i],
                 core_unknown_samples[i], core_samples);
        unknown++;
      end
    end
    foreach (reg_names[i]) begin
      if (reg_unknown_samples[i] > 0) begin
        $display("UNKNOWN %s first at %.3f ns, in %0d of %0d samples", reg_names[i], reg_first_unknown[i],
                 reg_unknown_samples[i], reg_samples);
        unknown++;
      end
    end
    if (depth_data_unknown > 0) begin
      $display("UNKNOWN depth_tdata with depth_tvalid high first at %.3f ns, in %0d of %0d beats",
               depth_data_first_unknown, depth_data_unknown, depth_beats);
      unknown++;
    end
    if (ack_data_unknown > 0) begin
      $display("UNKNOWN reg_rdata with reg_ack high first at %.3f ns, in %0d of %0d beats",
               ack_data_first_unknown, ack_data_unknown, ack_beats);
      unknown++;
    end

    $display("INFO depth_tdata unknown in %0d of %0d samples, %s, last %h", depth_tdata_unknown,
             core_samples, known_from(depth_tdata_known_from), depth_tdata);
    $display("INFO reg_rdata unknown in %0d of %0d samples, %s, last %h", reg_rdata_unknown, reg_samples,
             known_from(reg_rdata_known_from), reg_rdata);
    $display("INFO scan_out unknown in %0d of %0d samples, %s, last %b", scan_out_unknown, core_samples,
             known_from(scan_out_known_from), scan_out);
    $display("INFO %0d depth beats, %0d register acknowledges", depth_beats, ack_beats);

    if (unknown == 0 && errors == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d outputs unknown after reset, %0d other errors", unknown, errors);
      $error("reset check failed");
    end
    $finish;
  endtask

endmodule
