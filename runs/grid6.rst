Power grid: M6 and M7 straps and a denser top mesh
===================================================

Run full1 found the first grid breaking the deck and the drop limit (see
runs/full1.rst). Run final6 was built with the new grid from the frozen
outline, and the sign-off command judged its grid, DRC, power and IR drop
alone (``--only drc,power,ir,grid``, 37 minutes).

.. code-block:: text

   PASS  grid   7 of 7 items passed
   drc    gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc    deck: ran 258 rules; 0 violations (124 of the die's 616 windows)
   ir     drop/VDD: 2.2276 % (at most 3), 15.6 mV at u_spot_sampler.u_table.g_bank[0].u_sram.u_macro (56.88, 194.928)
   ir     drop/VSS: 2.4866 % (at most 3), 17.4 mV at u_correction_store.gen_bank[0].u_sram.u_macro (9.44, 21.888)
   power  total: 108.6 mW on the run test=workload, mode func, corner TT

The checks failed only on their rows in signoff/pending, which were then
removed. The deck ran on a draw of 124 windows, not on the whole die, and the
SRAMs are black boxes with their LEF pins alone; the 124,310 markers of the 14
rules that stock blocks also break are not judged.

=========================  ====================  ====================
Figure                     full1 (first grid)    final6 and grid6
=========================  ====================  ====================
M8/M9 straps               1.6 um, 10 um pitch   1.5 um, 5 um pitch
M6, M7 straps              none                  0.288 um, 0.544 um
Deck violations            30,052 (two rules)    0
IR drop VDD                2.6%                  2.23%
IR drop VSS                5.48%                 2.49%
Setup slack at SS, flow    +18.5 ps (final3)     +6.4 ps
Router violations          0                     0
=========================  ====================  ====================

The straps on M6 and M7 take tracks from the signal routing. Global routing
still found no overflow, the router finished without violation, and setup at
SS in the flow's extraction came out 12 ps lower than on the first grid, which
the next whole sign-off run measures.
