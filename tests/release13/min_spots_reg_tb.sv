`timescale 1ns / 1ps

// The bench drives and reads the block's ports alone, so that it also runs on mutated copies of the RTL, where
// no path into the design exists.
module min_spots_reg_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] IRQ_ENABLE = 12'h003;
  localparam logic [11:0] DOT_COUNT = 12'h004;
  localparam logic [11:0] LAMBDA = 12'h005;
  localparam logic [11:0] PIVOT_MIN = 12'h006;
  localparam logic [11:0] SLOPE_LAMBDA = 12'h007;
  localparam logic [11:0] MIN_SPOTS = 12'h009;
  localparam logic [11:0] CS_INDEX = 12'h040;
  localparam logic [11:0] CS_LO = 12'h041;
  localparam logic [11:0] CS_HI = 12'h042;
  localparam logic [11:0] DOT_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h56444655;
  localparam logic [3:0] MIN_SPOTS_RESET = 4'd6;

  localparam int CORE_RESET_CYCLES = 2;
  localparam int REG_RESET_CYCLES = 5;
  localparam int REG_TIMEOUT = 4000;

  // clocks
  real core_period = 0.833;
  real reg_period = 5.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // design under test
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        flood_tready;
  logic        spot_tready;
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

  vyatka_dfu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .flood_tvalid (1'b0),
    .flood_tready (flood_tready),
    .flood_tdata  (32'd0),
    .flood_tuser  (1'b0),
    .flood_tlast  (1'b0),
    .spot_tvalid  (1'b0),
    .spot_tready  (spot_tready),
    .spot_tdata   (32'd0),
    .spot_tuser   (1'b0),
    .spot_tlast   (1'b0),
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
  string test_name = "min_spots";
  int errors = 0;
  int reads = 0;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 100) $display("MISMATCH at %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("%0d register reads compared, %0d mismatches", reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #1ms;
    mismatch("watchdog: run did not finish");
    finish_run();
  end

  // register map as the interface defines it, updated by every write of the bench
  logic        control = 1'b1;
  logic [2:0]  irq_enable = 3'd0;
  logic [10:0] dot_count = 11'd0;
  logic [31:0] lambda = 32'h44100000;
  logic [31:0] pivot_min = 32'h3F800000;
  logic [31:0] slope_lambda = 32'h44800000;
  logic [3:0]  min_spots = MIN_SPOTS_RESET;
  logic [10:0] cs_index = 11'd0;
  logic [31:0] cs_low_held;
  logic [31:0] dot_low_held;
  logic [63:0] store_words [int];
  logic [63:0] dot_words [int];

  function automatic void map_write(logic [11:0] address, logic [31:0] data);
    if (address[11]) begin
      if (address[0]) dot_words[address[10:1]] = {data, dot_low_held};
      else dot_low_held = data;
      return;
    end
    case (address)
      CONTROL: control = data[0];
      IRQ_ENABLE: irq_enable = data[2:0];
      DOT_COUNT: dot_count = data[10:0];
      LAMBDA: lambda = data;
      PIVOT_MIN: pivot_min = data;
      SLOPE_LAMBDA: slope_lambda = data;
      MIN_SPOTS: min_spots = data[3:0];
      CS_INDEX: cs_index = data[10:0];
      CS_LO: cs_low_held = data;
      CS_HI: store_words[cs_index] = {data, cs_low_held};
      default: ;
    endcase
  endfunction

  // Counters, STATUS and the burst registers stay 0, because no stream word enters the block.
  function automatic logic [31:0] map_read(logic [11:0] address);
    if (address[11]) begin
      return address[0] ? dot_words[address[10:1]][63:32] : dot_words[address[10:1]][31:0];
    end
    case (address)
      ID: return ID_VALUE;
      CONTROL: return {31'd0, control};
      IRQ_ENABLE: return {29'd0, irq_enable};
      DOT_COUNT: return {21'd0, dot_count};
      LAMBDA: return lambda;
      PIVOT_MIN: return pivot_min;
      SLOPE_LAMBDA: return slope_lambda;
      MIN_SPOTS: return {28'd0, min_spots};
      CS_INDEX: return {21'd0, cs_index};
      CS_LO: return store_words[cs_index][31:0];
      CS_HI: return store_words[cs_index][63:32];
      default: return 32'd0;
    endcase
  endfunction

  // a memory word is read only once the bench has written it
  function automatic bit readable(logic [11:0] address);
    if (address[11]) return dot_words.exists(address[10:1]);
    if (address == CS_LO || address == CS_HI) return store_words.exists(cs_index);
    return 1;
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

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    map_write(address, data);
  endtask

  task automatic check(input logic [11:0] address, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    reads++;
    if (data !== map_read(address)) begin
      mismatch($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, map_read(address)));
    end
  endtask

  // every mapped address and the unmapped ones near MIN_SPOTS and its neighbours
  logic [11:0] survey [$];

  task automatic check_survey(input string what);
    foreach (survey[k]) begin
      if (readable(survey[k])) check(survey[k], what);
    end
    if (reg_irq !== 1'b0) mismatch($sformatf("%s: reg_irq is %b", what, reg_irq));
  endtask

  function automatic logic [11:0] neighbour(int bit_index);
    return MIN_SPOTS ^ (12'd1 << bit_index);
  endfunction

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

  task automatic run_min_spots();
    logic [3:0] value;

    for (int address = 12'h000; address <= 12'h02F; address++) survey.push_back(12'(address));
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (neighbour(bit_index) > 12'h02F) survey.push_back(neighbour(bit_index));
    end
    survey.push_back(CS_INDEX);
    survey.push_back(CS_LO);
    survey.push_back(CS_HI);
    survey.push_back(DOT_BASE + 12'd8);

    // reset values
    check(MIN_SPOTS, "reset value");
    check_survey("after reset");

    // bits 3:0 stick, the rest read 0
    for (int pass = 0; pass < 2; pass++) begin
      for (int data = 0; data < 16; data++) begin
        write(MIN_SPOTS, (pass == 0 ? 32'hFFFF_FFF0 : 32'h5A5A_5A50) | 32'(data));
        check(MIN_SPOTS, "read back");
      end
    end

    // A write one address bit away from MIN_SPOTS leaves it as it is. The data's low bits are the complement
    // of MIN_SPOTS, so that a write that reached it would change every bit.
    write(DOT_BASE + 12'd8, 32'h0123_4567);
    for (int pass = 0; pass < 2; pass++) begin
      value = pass == 0 ? 4'h5 : 4'hA;
      write(MIN_SPOTS, {28'd0, value});
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        write(neighbour(bit_index), {28'hFFFF_FFF ^ 28'(bit_index << 4), ~value});
        check(MIN_SPOTS, $sformatf("MIN_SPOTS after a write at 0x%03h", neighbour(bit_index)));
        check(neighbour(bit_index), $sformatf("0x%03h after its own write", neighbour(bit_index)));
      end
    end

    // 0x008 and 0x00A to 0x00F stay unmapped
    foreach (survey[k]) begin
      if (survey[k] >= 12'h008 && survey[k] <= 12'h00F && survey[k] != MIN_SPOTS) begin
        write(survey[k], 32'hFFFF_FFFF);
        check(MIN_SPOTS, $sformatf("MIN_SPOTS after a write at 0x%03h", survey[k]));
        check(survey[k], "unmapped after a write");
      end
    end

    // a write of MIN_SPOTS changes no other register
    write(CONTROL, 32'd0);
    write(IRQ_ENABLE, 32'd7);
    write(DOT_COUNT, 32'd677);
    write(LAMBDA, 32'h4120_0000);
    write(PIVOT_MIN, 32'h3A83_126F);
    write(SLOPE_LAMBDA, 32'h4380_0000);
    write(CS_INDEX, 32'd341);
    write(CS_LO, 32'h89AB_CDEF);
    write(CS_HI, 32'h7654_3210);
    write(DOT_BASE + 12'd8, 32'h0001_02A9);
    write(DOT_BASE + 12'd9, 32'h0009_0C33);
    check_survey("before writes of MIN_SPOTS");
    write(MIN_SPOTS, 32'hFFFF_FFFF);
    check_survey("after MIN_SPOTS = 15");
    write(MIN_SPOTS, 32'h0000_0000);
    check_survey("after MIN_SPOTS = 0");
    write(MIN_SPOTS, {28'd0, MIN_SPOTS_RESET});
    check_survey("after MIN_SPOTS = 6");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, core_clk %0.3f ns", test_name, core_period);
    start_up();
    if (test_name == "min_spots") run_min_spots();
    else mismatch($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
