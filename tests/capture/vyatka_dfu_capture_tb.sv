`timescale 1ns / 1ps

// A macro behind its clock gate sees no edge without chip enable and holds its
// output, so the SRAM model's X no longer shows a read that is captured a cycle late.
module vyatka_dfu_capture_tb;

  localparam int POINTS = 17;
  localparam int SHOWN = 10;

  vyatka_dfu_tb bench ();

  // judged only while the core is out of a reset that has acted, since the run starts from unknown state
  bit seen_reset = 0;
  bit armed = 0;

  always @(posedge bench.core_clk) begin
    if (bench.dut.core_rst === 1'b1) seen_reset <= 1;
    armed <= seen_reset && bench.dut.core_rst === 1'b0;
  end

  int checked [string];
  int failed [string];

  function automatic void fail(string point, string text);
    failed[point]++;
    if (failed[point] <= SHOWN) begin
      $display("CAPTURE FAIL %s in cycle %0d: %s", point, bench.core_cycle, text);
    end
  endfunction

  // line buffer
  capture_check #(.POINT("line buffer even rows"), .WIDTH(120)) u_held_even (
    .clk       (bench.core_clk),
    .load_clk  (bench.dut.u_spot_sampler.u_line_buffer.fetch_clk),
    .take      (1'b1),
    .used      (1'b1),
    .ce        (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.ce),
    .we        (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.we),
    .read_data (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.rdata[119:0]),
    .value     (bench.dut.u_spot_sampler.u_line_buffer.held_even)
  );

  capture_check #(.POINT("line buffer odd rows"), .WIDTH(120)) u_held_odd (
    .clk       (bench.core_clk),
    .load_clk  (bench.dut.u_spot_sampler.u_line_buffer.fetch_clk),
    .take      (1'b1),
    .used      (1'b1),
    .ce        (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.ce),
    .we        (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.we),
    .read_data (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.rdata[119:0]),
    .value     (bench.dut.u_spot_sampler.u_line_buffer.held_odd)
  );

  // lane 0 of a fetched word bypasses the held word into the sample window
  capture_check #(.POINT("sample window even column"), .WIDTH(20)) u_column_even (
    .clk       (bench.core_clk),
    .load_clk  (bench.dut.u_spot_sampler.u_window.column_clk),
    .take      (bench.dut.u_spot_sampler.u_line_buffer.word_done),
    .used      (1'b1),
    .ce        (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.ce),
    .we        (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.we),
    .read_data (bench.dut.u_spot_sampler.u_line_buffer.u_even_rows.rdata[19:0]),
    .value     (bench.dut.u_spot_sampler.u_window.column_even)
  );

  capture_check #(.POINT("sample window odd column"), .WIDTH(20)) u_column_odd (
    .clk       (bench.core_clk),
    .load_clk  (bench.dut.u_spot_sampler.u_window.column_clk),
    .take      (bench.dut.u_spot_sampler.u_line_buffer.word_done),
    .used      (1'b1),
    .ce        (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.ce),
    .we        (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.we),
    .read_data (bench.dut.u_spot_sampler.u_line_buffer.u_odd_rows.rdata[19:0]),
    .value     (bench.dut.u_spot_sampler.u_window.column_odd)
  );

  // spot table
  // The table's capture register loads every bank on every clock, so a load is judged where its value is used:
  // a dot entry taken by the sampler's queue, a register-port read, or the low half of a merge write-back.
  wire [1:0] table_read_bank = bench.dut.u_spot_sampler.u_table.read_bank_2;
  wire [1:0] table_reg_bank = bench.dut.u_spot_sampler.u_table.reg_bank_2;
  wire [1:0] table_merge_bank = bench.dut.u_spot_sampler.u_table.merge_write_bank;
  wire       table_entry = bench.dut.u_spot_sampler.u_queue.entry_valid === 1'b1;
  wire       table_reg_read = bench.dut.u_spot_sampler.u_table.dt_ack === 1'b1 &&
                              bench.dut.u_spot_sampler.u_table.dt_we === 1'b0;
  wire       table_merge = bench.dut.u_spot_sampler.u_table.merge_write === 1'b1;

  int table_uses [string];

  always @(negedge bench.core_clk) begin
    if (armed) begin
      table_uses["sampler entries"] += table_entry;
      table_uses["register reads"] += table_reg_read;
      table_uses["merge write-backs"] += table_merge;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_table
    capture_check #(.POINT("spot table bank"), .BANK(bank), .WIDTH(64)) u_check (
      .clk       (bench.core_clk),
      .load_clk  (bench.dut.u_spot_sampler.u_table.clk),
      .take      (1'b1),
      .used      ((table_entry && table_read_bank == bank) || (table_reg_read && table_reg_bank == bank) ||
                  (table_merge && table_merge_bank == bank)),
      .ce        (bench.dut.u_spot_sampler.u_table.g_bank[bank].u_sram.ce),
      .we        (bench.dut.u_spot_sampler.u_table.g_bank[bank].u_sram.we),
      .read_data (bench.dut.u_spot_sampler.u_table.g_bank[bank].u_sram.rdata),
      .value     (bench.dut.u_spot_sampler.u_table.captured[64*bank +: 64])
    );
  end

  // correction store
  for (genvar bank = 0; bank < 5; bank++) begin : g_store
    capture_check #(.POINT("correction store bank"), .BANK(bank), .WIDTH(64)) u_check (
      .clk       (bench.core_clk),
      .load_clk  (bench.dut.u_correction_store.gen_bank[bank].capture_clk),
      .take      (1'b1),
      .used      (1'b1),
      .ce        (bench.dut.u_correction_store.gen_bank[bank].u_sram.ce),
      .we        (bench.dut.u_correction_store.gen_bank[bank].u_sram.we),
      .read_data (bench.dut.u_correction_store.gen_bank[bank].u_sram.rdata),
      .value     (bench.dut.u_correction_store.gen_bank[bank].captured)
    );
  end

  // spot accumulator, bank 3 into stage 2 and banks 0 to 2 into stage 3
  capture_check #(.POINT("moment bank"), .BANK(3), .WIDTH(128)) u_moment_bank3 (
    .clk       (bench.core_clk),
    .load_clk  (bench.dut.u_spot_accumulator.u_update.stage_clk[1]),
    .take      (1'b1),
    .used      (1'b1),
    .ce        (bench.dut.u_spot_accumulator.u_banks.g_bank[3].u_bank.ce),
    .we        (bench.dut.u_spot_accumulator.u_banks.g_bank[3].u_bank.we),
    .read_data (bench.dut.u_spot_accumulator.u_banks.g_bank[3].u_bank.rdata),
    .value     (bench.dut.u_spot_accumulator.u_update.s2_bank3)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_moment
    capture_check #(.POINT("moment bank"), .BANK(bank), .WIDTH(128)) u_check (
      .clk       (bench.core_clk),
      .load_clk  (bench.dut.u_spot_accumulator.u_update.stage_clk[2]),
      .take      (1'b1),
      .used      (1'b1),
      .ce        (bench.dut.u_spot_accumulator.u_banks.g_bank[bank].u_bank.ce),
      .we        (bench.dut.u_spot_accumulator.u_banks.g_bank[bank].u_bank.we),
      .read_data (bench.dut.u_spot_accumulator.u_banks.g_bank[bank].u_bank.rdata),
      .value     (bench.dut.u_spot_accumulator.u_update.s3_bank012[128*bank +: 128])
    );
  end

  // verdict, after the bench's own
  final begin
    automatic int total_failed = 0;
    automatic int unseen = 0;

    foreach (table_uses[kind]) begin
      $display("CAPTURE spot table loads used by %s: %0d", kind, table_uses[kind]);
    end
    foreach (checked[point]) begin
      $display("CAPTURE %s: %0d captures checked, %0d failed", point, checked[point], failed[point]);
      total_failed += failed[point];
      if (checked[point] == 0) begin
        $display("CAPTURE FAIL %s: no capture checked", point);
        unseen++;
      end
    end

    if (checked.num() != POINTS) begin
      $display("CAPTURE CHECK FAIL: %0d capture points registered, not %0d", checked.num(), POINTS);
      $error("capture points missing");
    end else if (bench.errors != 0 || total_failed != 0 || unseen != 0) begin
      $display("CAPTURE CHECK FAIL: %0d late or wrong captures, %0d points unchecked, %0d bench mismatches",
               total_failed, unseen, bench.errors);
      $error("capture check failed");
    end else begin
      $display("CAPTURE CHECK PASS: %0d points", POINTS);
    end
  end

endmodule

// One register that takes a macro's read data. take is the register's input select at the load, and used says
// whether the load counts, in the cycle after it. The read edge and the register's clock edge fall in one time
// step, so the edge history is written with nonblocking assignments and read at the register's edge before they
// land.
module capture_check #(
  parameter string POINT = "",
  parameter int    BANK = -1,
  parameter int    WIDTH = 64
) (
  input wire             clk,
  input wire             load_clk,
  input wire             take,
  input wire             used,
  input wire             ce,
  input wire             we,
  input wire [WIDTH-1:0] read_data,
  input wire [WIDTH-1:0] value
);

  string            name;
  bit               enabled_edge = 0;
  bit               read_edge = 0;
  logic [WIDTH-1:0] read_output;
  bit               loaded = 0;
  bit               load_after_enable;
  bit               load_after_read;
  bit               load_taken;

  initial begin
    name = BANK < 0 ? POINT : $sformatf("%s %0d", POINT, BANK);
    vyatka_dfu_capture_tb.checked[name] = 0;
    vyatka_dfu_capture_tb.failed[name] = 0;
  end

  always @(posedge clk) begin
    enabled_edge <= ce === 1'b1;
    read_edge <= ce === 1'b1 && we === 1'b0;
  end

  always @(posedge load_clk) begin
    if (load_clk === 1'b1) begin
      loaded = 1;
      load_after_enable = enabled_edge;
      load_after_read = read_edge;
      load_taken = take === 1'b1;
    end else if (vyatka_dfu_capture_tb.armed) begin
      vyatka_dfu_capture_tb.fail(name, "its clock went unknown");
    end
  end

  // judge the load of this cycle, then keep what the read at its edge gave
  always @(negedge clk) begin
    if (loaded && load_taken && used === 1'b1 && vyatka_dfu_capture_tb.armed) begin
      vyatka_dfu_capture_tb.checked[name]++;
      if (!load_after_enable) begin
        vyatka_dfu_capture_tb.fail(name, "loaded with its macro not enabled at the edge before");
      end else if (!load_after_read) begin
        vyatka_dfu_capture_tb.fail(name, "loaded after a write of its macro, not a read");
      end else if (value !== read_output) begin
        vyatka_dfu_capture_tb.fail(name, $sformatf("loaded %h, the read before gave %h", value, read_output));
      end
    end
    loaded = 0;
    if (read_edge) read_output = read_data;
  end

endmodule
