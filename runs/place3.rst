Macro overlap after a move of the outline
=========================================

This placement ran in the first full CI run, on RTL with 80,662 cells and
18,247 flops. The floorplan check failed on one item:

.. code-block:: text

   FAIL macros: u_spot_accumulator.u_banks.g_bank[1].u_bank.u_macro overlaps u_spot_accumulator.u_banks.g_bank[2].u_bank.u_macro

The two middle moment banks stand back to back. Fence 1 had moved by 0.16 um,
so the bank block's start moved too, and ``place_macro`` shifted the mirrored
bank westward onto a track, into its neighbour. The macro script now places
each column from the east edge of the one before as actually placed, and steps
a macro east by one M5 pitch until it stands at or beyond its wanted edge.

Timing had moved with the RTL: 23 endpoints missed, 14 of them in cluster 1's
sequencer (``slot_index``) and 6 in the accumulator's moment update.

.. code-block:: text

   worst slack max -28.0
   tns max -403.9
   u_spot_accumulator.u_update.s4_wur_high[18]$_DFF_P_/D                 768.0  796.0  -28.0 (VIOLATED)
   g_cluster[1].u_solver_cluster.u_sequencer.slot_index[1][0]$_DFFE_PP_/D  763.4  790.9  -27.6 (VIOLATED)

The early sign-off run of the same CI run passed its constraint checks on this
placement (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) and the tap
rule, now with the project's own design file. The same CI run failed its
testbench step: the flow's Makefile exported ``LIBS``, which the simulator's
generated makefile took as link libraries. The Makefile now passes the layout
settings to each layout command alone.
