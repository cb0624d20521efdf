VSS drop on the stated bump map: run grid7
==========================================

With the macro grid's M5 straps three times as dense over the SRAMs, the
first layout of the second freeze still dropped 23.3 mV (3.33%) on VSS at the
southwest SRAM of the correction store (run final7, ``--only ir``). VDD
dropped 10.4 mV (1.48%). The VSS bumps stand at (50 + 50 i, 50 + 50 j) um, so
the nearest lies 49 um from that SRAM, while a VDD bump stands 20 um from it.

The drop at the worst point was split into its parts by solving the same
grid again with the resistance of one group of layers set near zero, in
scratch copies of the sign-off command's own drop script on its exported
database of run final7. The parts overlap, because the mesh and the M6/M7
straps carry the current sideways in parallel.

=====================================================  ===============  ==========
Layers taken near zero                                 Drop at the SRAM  Share
=====================================================  ===============  ==========
none                                                   23.3 mV
M8/M9 mesh and its vias (bump to mesh and across it)   6.7 mV           16.7 mV
M5 to M7 straps and their vias                         7.1 mV           16.2 mV
M6 and M7 straps and their vias                        7.5 mV           15.8 mV
M5 straps alone                                        17.8 mV          5.5 mV
vias from M5 to M9 (the stacks)                        19.2 mV          4.1 mV
M4 pins and V4 (straps to the macro's pins)            20.3 mV          3.0 mV
=====================================================  ===============  ==========

So the drop lies mostly in the lateral path from the far VSS bumps, not at
the macro. The mesh gave both rails the same share of M8 and M9, although
VSS carries the corner's current more than twice as far. Three grids were
tried.

==========================================================  ==============  ==============
Grid                                                        VSS             VDD
==========================================================  ==============  ==============
1.5 um straps alternating every 2.5 um (run final7)         3.33%           1.48%
VSS straps 2.0 um, VDD 1.0 um, same pitch (scratch estimate) 2.77%          1.70%
same with VSS 2.2 um, VDD 0.8 um (scratch estimate)         2.61%           1.87%
1.5 um straps in sets VSS, VDD, VSS every 7.5 um            2.76%           2.37%
==========================================================  ==============  ==============

The scratch estimates widened and narrowed the mesh's straps in the database
without rebuilding their vias. Straps over 2.0 um are refused by the
technology LEF (PDN-0107), and the grid tool keeps one strap definition a
layer, so the asymmetric widths could not be built. The last grid gives VSS
the same two thirds of the mesh through two straps of each set, and it is
the one in the layout: the sign-off drop check passed on it (whole sign-off
run on the layout of the next commit, 19.3 mV on VSS and 16.6 mV on VDD,
feed points 74 on VSS and 36 on VDD under the stated bump pads).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2283 s
         note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 74 points of power.sources

A wider M5 over the SRAMs alone was also tried in a scratch copy, but the
widened straps met their neighbours of the other rail, so that figure is not
used. The bump map, the 3% of 0.7 V and the 3 mW per SRAM are as the
specification states them, and M8 and M9 still carry power alone.
