`timescale 1ns / 1ps

// the top-level testbench with a watch on the band and the spot FIFO, for the wrap run's figures
module vyatka_dfu_wrap_probe;

  localparam int FIFO_DEPTH = 24;

  vyatka_dfu_tb bench ();

  wire       core_clk = bench.core_clk;
  wire       frame_start = bench.dut.u_spot_accumulator.frame_start;
  wire [4:0] fifo_free = bench.dut.u_spot_accumulator.u_fifo.free;
  wire       row_issue = bench.dut.u_spot_accumulator.take_node & bench.dut.u_spot_accumulator.walk_active &
                         (bench.dut.u_spot_accumulator.walk_row == 5'd0);
  wire       row_wrap = bench.dut.u_spot_accumulator.u_band.slot_state[0] == 2'd3;
  wire       row_open = (bench.dut.u_spot_accumulator.u_band.slot_state[0] == 2'd1) &
                        (bench.dut.u_spot_accumulator.u_band.slot_row_number[0] == 5'd0);

  // a walk of node row 0 held by the column compare while row 30 loads
  wire       gate_hold = bench.dut.u_spot_accumulator.walk_valid & bench.dut.u_spot_accumulator.walk_active &
                         (bench.dut.u_spot_accumulator.walk_row == 5'd0) &
                         (bench.dut.u_spot_accumulator.walk_parity == bench.dut.u_spot_accumulator.wrap_parity) &
                         row_wrap &
                         (bench.dut.u_spot_accumulator.walk_address[5:0] >= bench.dut.u_spot_accumulator.wrap_columns);

  int     frame = 0;
  longint start = 0;
  longint now = 0;
  int     peak = 0;
  longint peak_cycle = 0;
  longint first_issue = -1;
  longint whole_open = -1;
  longint early_open = -1;
  longint first_stall = -1;
  int     stalls = 0;
  longint first_hold = -1;
  int     holds = 0;

  // the bench stops on a failed run before any final block, so the last frame is reported at its last output word
  bit reported = 0;

  task automatic report();
    if (frame > 0 && !reported) begin
      reported = 1;
      $display("WRAP frame %0d: row 0 open behind the loads at %0d, whole at %0d, first row 0 update at %0d, FIFO peak %0d at %0d, %0d stall cycles from %0d, row 0 held by the column compare in %0d cycles from %0d",
               frame, early_open, whole_open, first_issue, peak, peak_cycle, stalls, first_stall, holds, first_hold);
    end
  endtask

  always @(posedge core_clk) begin
    now = now + 1;
    if (frame_start) begin
      report();
      frame = frame + 1;
      start = now;
      reported = 0;
      peak = 0;
      first_issue = -1;
      whole_open = -1;
      early_open = -1;
      first_stall = -1;
      stalls = 0;
      first_hold = -1;
      holds = 0;
    end
    if (frame > 0) begin
      if (FIFO_DEPTH - int'(fifo_free) > peak) begin
        peak = FIFO_DEPTH - int'(fifo_free);
        peak_cycle = now - start;
      end
      if (row_issue && first_issue < 0) begin
        first_issue = now - start;
      end
      if (row_wrap && early_open < 0) begin
        early_open = now - start;
      end
      if (row_open && whole_open < 0) begin
        whole_open = now - start;
      end
      if (gate_hold) begin
        holds = holds + 1;
        if (first_hold < 0) begin
          first_hold = now - start;
        end
      end
      if (bench.flood_tvalid && !bench.flood_tready) begin
        stalls = stalls + 1;
        if (first_stall < 0) begin
          first_stall = now - start;
        end
      end
      if (bench.out_end > 0 && bench.out_index == bench.out_end) begin
        report();
      end
    end
  end

endmodule
