Clock buffers outside the cluster fences
========================================

The first route ran on cts2. Global routing on M2-M7 passed without overflow, but
timing fell far behind the tree's estimate, and repair at global route left both
setup and hold failing:

.. code-block:: text

   before repair   worst slack max -192.5   tns max -6764.9   worst slack min -53.9
   after repair    worst slack max  -11.2   tns max   -22.5   worst slack min -30.9
   g_cluster[0].u_solver_cluster.u_regfile.g_entry[8].value[21]$_DFF_P_/D  -30.9 (VIOLATED)

The worst hold path in cluster 0's register file had a capture clock of 434 ps at
FF, against 278 ps at the launching flop, and 116.5 ps of slew at the flop. Its leaf
buffer stood at (163.6, 112.9), 60 um from the flop at (156.1, 171.2). The tree
builder keeps its buffers out of the clusters' exclusive fences, and 1,888 clock
buffers driving fenced flops stood outside them. Turning the fences to inclusive
(cts3) changed nothing about that: the buffers stayed outside, and the tree came
out worse (skew 181 ps, 2,143 clock pins over 60 ps of slew at SS).

The fences are now removed at the start of the clock tree stage, once placement
has used them. Legalizing moves cells little after that, and the cluster bounding
boxes are those of placement. The tree (cts4) then took half the buffers and
under two fifths of the wire, and hold repair half the buffers.

==============================  ============  ============  ============
Figure                          cts2          cts3          cts4
==============================  ============  ============  ============
Fences during the tree          exclusive     inclusive     removed
Clock buffers, core_clk         3,102         1,657         1,496
Tree levels                     12            8             8
Latency at SS, ps               401 - 464     310 - 491     304 - 338
Largest clock slew at SS, ps    69.9          153.9         47.5
Clock wire, um                  152,995       92,756        58,186
Hold buffers                    7,376         8,593         3,667
WNS setup, ps                   +14.0         +0.7          +10.9
WNS hold, ps                    +7.0          +4.3          +9.4
Design area, um2                29,559        29,426        28,904
==============================  ============  ============  ============

Global route of cts4 (route2) met timing after repair, with 98 gcell edges over
the 0.2 capacity adjustment and free tracks on all of them:

==============================  ============  ============
Global route                    route1        route2
==============================  ============  ============
WNS setup before repair, ps     -192.5        -6.1
WNS setup after repair, ps      -11.2         +9.5
TNS setup after repair, ps      -22.5         0.0
WNS hold after repair, ps       -30.9         +10.0
Edges over adjusted capacity    907           98
Detailed route, s               204           53
Wire length, um                 1,111,305     922,360
Design area, um2                30,129        29,138
==============================  ============  ============

Both detailed routes ended with the same four M4 spacing markers, each where the
lowest pin of an upper SRAM in a stack meets the obstruction of the SRAM below:

.. code-block:: text

   WARNING DRT-9934 4 pins can be entered only through a routing blockage or too near one
   violation type: Metal Spacing
       srcs: net:u_correction_store._0233_ inst:u_correction_store.gen_bank\[0\].u_sram.u_macro
       bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The fakeram LEF puts ``rd_out[0]`` 48 nm above the macro's edge and covers the
whole macro with an M4 obstruction, so abutted SRAMs leave no legal way into that
pin. ``runs/route3.rst`` has the floorplan's answer. Route1 also stopped at the
fill, as filler cells of one threshold voltage do not fit the others' rows
(DPL-0050); the fill now takes the fillers of all three.

The final stage of route2 (final1) gave WNS +12.4 ps, TNS 0 and hold +6.4 ps
after extraction, with 29,138 um2 of design area. Its sign-off run was stopped
once the routing markers were mended.
