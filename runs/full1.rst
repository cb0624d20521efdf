Sign-off run full1: the first whole run on a routed layout
============================================================

The whole sign-off command ran on the layout of run final3 (RTL of 20:44, no
frozen outline) with ``-j 8``. It took 65 minutes, longer than the 20 that a
run of this size needs alone, because the flow, the simulator and the
equivalence checker ran beside it. While it ran, run final4 rewrote the final
DEF, netlist and GDS, so checks that read those files late may have seen
final4's layout, whose grid and cells are those of final3 apart from hold
buffers. The run serves to find faults, not as a sign-off figure.

Checks that passed, or failed only because an open item was listed for them:
lock, size, placement, grid, macros, electrical, exceptions, constrained, sdc,
mutants, bench, design, coverage, equivalence, gate-level simulation, LVS
(metal traced to the cells' pins, the SRAMs as black boxes), parasitics,
corners, power, clocks and antenna (the kit has no antenna rules). The check
against the RTL passed with a note that 542 of 50,261 compare points rest on
20,000 random cycles rather than a proof.

Faults that followed:

.. code-block:: text

   OPEN  slack   hold/shift/FF: -0.007171 ns, u_reg_core_registers.irq$_DFF_P_/QN to u_reg_port.u_irq_sync.stage1$_DFF_P_/D
   OPEN  ir      drop/VSS: 5.4796 % (at most 3), 38.4 mV at u_correction_store.gen_bank[0].u_sram.u_macro (9.44, 21.888)
   OPEN  drc     rule/M6.W.2: 467 of 'Max. vertical width of M6 : 640nm'
   OPEN  drc     rule/V6.S.1-2-3: 29585 of 'Min. spacing between V6 : 45nm'
   OPEN  structure  unread_input: 12 unread inputs (spot_tdata[20] to [31])
   OPEN  crossings  other/core_rst_n: matches no crossing

The shift hold miss was already known. The flow now times scan shift in a mode
of its own in every repair after placement (run final4: +6.0 ps at FF).

The VSS drop lies in the southwest corner of the west arm, 0 to 50 um by 0 to
75 um, where the five correction-store SRAMs and the apply lane stand. VDD's
worst was 18.2 mV (2.6%) under a dot-table SRAM. The VDD bumps stand 10 um
from that corner, the VSS bumps 25 um further in, so the corner's ground current
crosses about 35 um of the M8/M9 mesh, whose 1.6 um straps at a 10 um pitch per
rail read 0.4 ohm a square. Over the east arm both rails dropped under 1%.

The DRC faults come from the grid alone. Each M5 strap met the 1.6 um M8
straps through a via stack that left a 1.6 um pad on M6 (the deck allows
0.64 um) and via arrays whose V6 cuts stand closer than 45 nm.

The grid was rebuilt for both: M6 straps of 0.288 um every 10.8 um and M7
straps of 0.544 um every 10 um between M5 and M8, via arrays on M6 to M8 at a
cut pitch of 0.08 um, and M8/M9 straps of 1.5 um alternating every 2.5 um (60%
of each layer, up from 32%), within the deck's 2 um width limit and at the 1 um
spacing that long wires need. The SRAMs' M5 straps now meet the core grid's M6.
The twelve unread spot_tdata bits are listed as allowed, since the interface
ignores them, and the shift-mode crossing entry that matched nothing was
removed.
