Placement on the smaller RTL with a new outline
===============================================

The RTL came down to 76,457 cells and 16,226 flops (12,735 um2 of cells with
scan flops), so the outline worked out at 58% shrank to a die of
271.512 x 217.620 um (core 269.352 x 215.460 um, notch from x 162.702 um and
y 119.340 um, 47,563 um2 of L core). The stream pins then no longer fitted the
share of the west edge that the pin script gave them (PPL-0111, 72 pins for
71 places). The scan and clock regions are now sized from their pin counts,
and the streams take the rest of the gap below the sampler block.

.. code-block:: text

   worst slack max -34.9
   tns max -36.6
   worst slack min 2.9
   g_cluster[0].u_solver_cluster.u_regfile.g_read[6].operand[31]$_DFF_P_/D  777.4  812.2  -34.9 (VIOLATED)

Four endpoints miss. The worst path starts at the sequencer's
``seed_slot_q[0]``, an SDFHx1 that drives nine loads with a 194 ps slew, and
runs through the read select of register-file port 6 into its operand flop.
This is the read-port risk of the architecture: a copy of the select register
for each read port would take it off the path.

==============================  ============  ============  ============
Figure                          place2        place3        place4
==============================  ============  ============  ============
Cells (synthesis)               80,179        80,662        76,457
WNS setup, ps                   -18.8         -28.0         -34.9
TNS setup, ps                   -96.8         -403.9        -36.6
WNS hold (ideal clocks), ps     -1.3          -1.9          +2.9
Design area, um2                29,289        29,387        28,403
Utilization over the L          59.7%         not kept      59.7%
SLVT cells (synthesis)          10.2%         10.1%         12.4%
Congestion, tightest spot       116%          118%          117%
Floorplan check                 0 faults      1 fault       0 faults
==============================  ============  ============  ============

All three meet the placement target of a miss under 5% of the period (42 ps).
Hold is not judged before the clock tree, and the SRAM paths rest on
typical-only views.
