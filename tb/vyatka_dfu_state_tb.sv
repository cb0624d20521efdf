`timescale 1ns / 1ps

// The top-level testbench with checks on state that the ports do not show (specification, section Verification,
// mutants 97 and 106). The checks are bound to the kit's SRAM and clock-gate cells, whose instances and pins keep
// their names in the RTL and in the flattened netlist that the mutant check simulates, and pick their instance by
// its path. The bench is an extra bench of the sign-off configuration, so no gate-level run builds it.
module vyatka_dfu_state_tb;

  vyatka_dfu_tb bench ();

  // nothing is judged before the core reset has acted, since a run may start from random state
  bit armed = 0;

  always @(posedge bench.core_clk) begin
    if (!bench.core_rst_n) armed <= 1;
  end

  // A check whose instance path is not found would pass without judging anything, so the bench fails unless it
  // found the one bank and the two gates and each saw traffic.
  int banks_seen = 0;
  int gates_seen = 0;

  final begin
    if (banks_seen != 1 || gates_seen != 2) begin
      $error("STATE: %0d correction store banks and %0d add-compare gates judged, not 1 and 2", banks_seen, gates_seen);
    end
  end

endmodule

function automatic bit path_has(string path, string part);
  for (int index = 0; index + part.len() <= path.len(); index++) begin
    if (path.substr(index, index + part.len() - 1) == part) return 1;
  end
  return 0;
endfunction

// Mutant 97. The last bank of the correction store holds nodes 1,024 to 1,270 at addresses 0 to 246, and the
// prefetch that follows pixel row 479 reads node row 0, so no read of that bank goes past address 246.
module correction_read_check (
  input wire       clk,
  input wire       enable,
  input wire       write,
  input wire [7:0] address
);

  bit watched;
  int reads = 0;

  initial watched = path_has($sformatf("%m"), "u_correction_store.gen_bank[4].");

  always @(posedge clk) begin
    if (watched && vyatka_dfu_state_tb.armed && enable === 1'b1 && write === 1'b0) begin
      if (reads == 0) vyatka_dfu_state_tb.banks_seen++;
      reads++;
      if (address > 8'd246) begin
        $error("STATE at %0t: correction store read of node %0d, outside the grid", $realtime, 1024 + int'(address));
      end
    end
  end

endmodule

// Mutant 106. A node issues 2 additions and 4 comparisons on the add-compare unit (solver schedule), each of
// which opens the unit's clock gate for two cycles, and a cluster takes a node at most every 48 cycles, so the
// gate is open for at most 12 cycles of any 48.
module addcmp_gate_check (
  input wire clk,
  input wire enable
);

  localparam int WINDOW = 48;
  localparam int OPEN_LIMIT = 12;

  bit          watched;
  bit [WINDOW-1:0] history = '0;
  int          peak = 0;

  initial watched = path_has($sformatf("%m"), "u_addcmp_gate.");

  always @(posedge clk) begin
    if (watched) begin
      if (!vyatka_dfu_state_tb.armed || !vyatka_dfu_state_tb.bench.core_rst_n) begin
        history <= '0;
      end else begin
        history <= {history[WINDOW-2:0], enable === 1'b1};
        if (enable === 1'b1 && peak == 0) begin
          vyatka_dfu_state_tb.gates_seen++;
          peak = 1;
        end
        if ($countones(history) > peak) peak = $countones(history);
        if ($countones(history) > OPEN_LIMIT) begin
          $error("STATE at %0t: add-compare gate open %0d cycles of the last %0d", $realtime, $countones(history),
                 WINDOW);
        end
      end
    end
  end

endmodule

bind fakeram_256x64 correction_read_check read_check (
  .clk(clk),
  .enable(ce_in),
  .write(we_in),
  .address(addr_in)
);

bind ICGx1_ASAP7_75t_R addcmp_gate_check gate_check (
  .clk(CLK),
  .enable(ENA)
);
