Vyatka-DFU specification
========================

Vyatka-DFU is the flood-and-spot depth fusion unit of a time-of-flight camera path. The sensor alternates dot and flood illumination. During each flood frame the block samples the flood depth around up to 1,024 calibrated dot positions, compares each sample with the spot depth that the preceding dot frame measured there, and accumulates the weighted residuals into the normal equations of a 41 x 31 grid of nodes at a 16-pixel pitch. Each node's regularized 4 x 4 system is solved in FP32 by LDL^T, and the four coefficients of every node correct the next flood frame pixel by pixel.

The block is one flat ASAP7 level, ``vyatka_dfu``, closed at 1.2 GHz in an L-shaped outline. The top parameter ``CLUSTERS`` (default 2, range 1 to 3) sets the number of solver clusters. The frame is fixed at 640 x 480 pixels, which the node grid covers exactly (node columns at x = 0, 16, ..., 640 and rows at y = 0, 16, ..., 480).

Ports, registers and the register-port protocol are specified in the interface document (doc/interface.rst is its source). This document gives the function, the arithmetic, the timing plan and the physical plan.

Data flow
---------

.. code-block:: text

   flood_* --> skid --> pixel front --+--> apply lane --> FIFO --> slice --> depth_*
                                       |        ^
                                       |        | coefficients
                                       v        |
   spot_* --> skid --> dot table --> spot sampler --> spot FIFO --> accumulator
                                                                     |  moment banks
                                                                     v
                                  correction store <-- solver clusters <-- band manager

A flood pixel is taken from the input skid buffer only when the apply lane and the spot sampler can both accept it, and it is given to both in the same cycle. The apply lane corrects the pixel with the coefficients left by the previous flood frame, while the sampler, accumulator and solvers build the coefficients for the next one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - every unit but the register port's own side
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - register port, asynchronous to ``core_clk``

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz from the tester, in phase. Timing is closed at SS (0.63 V, 100 C) and FF with 5% OCV on cells and nets and 10% on the SRAM instances, whose views are typical only.

Each domain has its own active-low reset input, ``core_rst_n`` and ``reg_rst_n``. Each is synchronized in its own domain by a two-flop synchronizer and used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Reset behaviour, the minimum length of each reset and what an access meets during a reset are given in the interface document.

Frame rules
-----------

The block counts pixel positions itself. The column x runs from 0 to 639 and the row y from 0 to 479, and the pixel after (639, 479) is at (0, 0). ``flood_tuser`` marks the start of a frame and ``flood_tlast`` the end of a line.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``tuser`` on a pixel while the counter is not at (0, 0)
     - the pixel is taken as (0, 0) of a new frame. The previous frame was short: a format error is counted and that frame's fit is aborted
   * - pixel at (0, 0) without ``tuser``
     - the pixel still starts a frame, and a format error is counted
   * - ``tlast`` at x other than 639, or no ``tlast`` at x = 639
     - a format error is counted, the fit of the current frame is aborted, and positions keep following the counter

An aborted fit stores no further node of that frame, so every node not yet solved keeps its previous coefficients. The sampler and the accumulator still take the frame's dots, and ``SPOTS_ACCEPTED``, ``SPOTS_DROPPED`` and ``SPOTS_OUT_OF_RANGE`` still count them. Pixels are still corrected and passed on, with ``tuser`` and ``tlast`` copied from the input.

Spot sampler
------------

The dot table holds 1,024 entries of 64 bits. The low half holds the calibrated position (x in bits 9:0, y in bits 24:16), written through the register port. The high half holds the spot depth (bits 47:32) and the spot confidence (bits 51:48), written from the spot stream in table order. ``DOT_COUNT`` entries are active, and they must be in raster order.

For each active dot the sampler forms the confidence-weighted mean of the 3 x 3 flood pixels around the dot when the window is complete, at pixel (x + 1, y + 1):

.. math::

   m = \mathrm{RNE}\left(\frac{\sum c_i d_i}{\sum c_i}\right)

where c is the 4-bit pixel confidence, d the pixel depth, and RNE rounds to the nearest integer with ties to even. The residual is r = s - m, with s the spot depth, and the spot weight is w = (k * sum(c_i) + 8) >> 4, with k the spot confidence, so w lies in 0 to 127.

A dot is dropped, counted in ``SPOTS_DROPPED`` and never reaches the accumulator when any of these holds: sum(c_i) = 0, k = 0, w = 0, abs(r) > 1023 (about 256 mm, an outlier rather than a multipath error), the position is outside x 1 to 638 and y 1 to 478, the entry is not after, in raster order, the last earlier entry that lay inside those bounds and was itself in order (even if that entry was then dropped for its confidence, weight or residual), or the frame is cut short before the dot's window completes, which is counted after the next frame starts.

Spot accumulator
----------------

Each accepted spot updates its support nodes, the up to 16 nodes with nx = floor(x/16) - 1 to floor(x/16) + 2 and ny alike, that lie on the grid. The node offsets U = x - 16 nx and V = y - 16 ny lie in -32 to 31 pixels. The cubic B-spline weight is tabulated as B8(t) = round(256 B(abs(t)/16)), with B(s) = (4 - 6 s^2 + 3 s^3)/6 for s < 1 and (2 - s)^3/6 for 1 <= s < 2, so B8(0) = 171 and B8(32) = 0. The combined weight of a spot at a node is

.. math::

   W = (w \cdot B8(U) \cdot B8(V) + 8192) \gg 14

which lies in 0 to 227. With z = m - ref, where ref is the node's reference depth, a node is updated only when W is not zero and abs(z) <= 8191, so a spot more than about 2 m from the node's reference (across a depth edge) does not join that node's fit. A node's reference is the flood mean of the first spot that updates it, so that spot has z = 0. Zero-weight dots therefore never count towards the spot minimum and never set a reference, and a dot exactly two pitches from a node leaves that node untouched. A node with W not zero that is skipped for abs(z) > 8191 is counted in ``SPOTS_OUT_OF_RANGE``.

The range is set by a floor seen from a camera 1.2 m above it with a 70 degree field (f near 457 pixels). Its depth changes by Z^2 / (h f) per pixel row, which is 130 units (32.5 mm) at 4.2 m. B8 is zero for abs(t) >= 29, so the weighted spots of one node span 57 rows, and because the first spot in raster order sets the reference, z runs one way from it, up to 56 x 130 = 7,280 units. A reference nearer the node's centre would halve that spread, but it is not known when the node's first spot arrives.

The node word is 512 bits across the four moment banks, sixteen 32-bit fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
     - Shift s
     - Per-spot bound after shift
     - Bound for one node, supported layout
   * - 0
     - sum W
     - 0
     - 227
     - 2,728
   * - 1, 2
     - sum W U, sum W V
     - 0
     - 7,264
     - 23,642 and 20,487
   * - 3
     - sum W z
     - 0
     - 1,859,357
     - 22,345,048
   * - 4, 5, 7
     - sum W U U, sum W U V, sum W V V
     - 0
     - 232,448
     - 264,382, 178,362 and 235,039
   * - 6, 8
     - sum W U z, sum W V z
     - 2
     - 14,874,856
     - 48,412,914 and 41,952,265
   * - 9
     - sum W z z
     - 7
     - 118,984,322
     - 1,429,908,500
   * - 10
     - sum W r
     - 0
     - 232,221
     - 2,790,744
   * - 11, 12
     - sum W U r, sum W V r
     - 2
     - 1,857,768
     - 6,046,450 and 5,239,561
   * - 13
     - sum W z r
     - 7
     - 14,860,330
     - 178,585,812
   * - 14
     - spot count in bits 15:0 (saturating), saturated flag in bit 31
     -
     -
     -
   * - 15
     - reference depth in bits 15:0, valid in bit 16
     -
     -
     -

Each product keeps z and r at full resolution and is scaled before accumulation by its own shift, rounding to nearest with ties towards plus infinity ((p + 2^(s-1)) >> s, arithmetic). The per-spot bounds take W = 227, abs(U) and abs(V) = 32, abs(z) = 8191 and abs(r) = 1023. The bound for one node is the largest value that a field reaches in one frame under the supported dot layout (below) with w = 127 and the largest abs(z) and abs(r) at every spot. A node's weighted spots lie in the 57 rows and 57 columns around it (U and V from -28 to 28), so they come from at most 19 dotted rows with at most 4 dots each, and because B8 sums to about 256 along a row of dots 16 pixels apart, sum W stays at or below 2,728. The script model/moment_bounds.py finds each bound by maximizing over every placement of dotted rows and dots relative to the node. For sum W z z it places 61 spots on the rows V = -28, -25, ..., 26. The largest bound, 1,429,908,500 for sum W z z, is below 2^31 = 2,147,483,648, so no field saturates under the supported layout. A denser layout can saturate a field. The add then holds the field at its limit and sets the saturated flag, which stays set for the rest of the frame, and the node keeps its previous coefficients and is counted in ``NODES_SATURATED``. The shift of 7 on the z z and z r terms is the least that keeps the bound. A coarser one (11, for abs(z) up to 4095) rounds the z z term of a spot 30 units from its reference with weight 30 to 13, an error of several percent, and the reference model showed the gain term then drifting by a median of 0.028 on a surface with 30 mm of relief. With the shift kept at 7, doubling the z range would take sum W z z past 2^31.

The fields are in these units: U and V in pixels, z and r in 0.25 mm. The solver undoes the shifts exactly when it converts a field to FP32.

Supported dot layout
~~~~~~~~~~~~~~~~~~~~

Each spot costs the banks 32 cycles, a read and a write of the 512-bit node word for each of its 16 support nodes, and a node load costs 2. The frame runs at one pixel a cycle when the dots obey these rules:

- at most 32 dots on one pixel row, at least 16 pixels apart,
- pixel rows that hold dots at least 3 rows apart.

The 32 dots of one row arrive over 31 x 16 = 496 cycles. Meanwhile the accumulator takes one spot at once and one more every 32 cycles, less the 82 cycles of one node row's loads, 1 + (496 - 82) / 32 = 13 spots, so the FIFO holds at most 19. The sampler admits a pixel only while the FIFO has at least as many free entries as windows in its 13-cycle pipeline plus 3, which with dots 16 pixels apart asks for 4. The FIFO therefore has 24 entries. One dotted row keeps the accumulator busy for 32 x 32 + 82 = 1,106 cycles, and the next dotted row's first dot comes at least 3 x 640 - 636 = 1,284 cycles after the last dot of the row before, so the FIFO is empty again before it. At a frame's start, node row 0 reuses the slot of the previous frame's row 30, which is loaded first, once the previous frame's last spots have been written. Row 0 opens as these loads begin, and each of its nodes takes spots as soon as the node of row 30 in its column has been loaded. A spot therefore waits only for the columns that it reaches. The earliest spot of a frame, from a dot on pixel row 1, completes its window at pixel (2, 2), 1,282 cycles into the frame.

The wrap run of the testbench has frames back to back with 32 dots on pixel row 478 (x = 142 to 638) and 32 on pixel row 2 (x = 1 to 497), so the previous frame's last spots are written as late as the rules allow. Its figures for the second frame, from ``make bench-wrap`` and ``make bench-wrap-one-cluster``, are these.

.. list-table::
   :header-rows: 1

   * - Figure, cycles into the frame
     - ``CLUSTERS`` = 2
     - ``CLUSTERS`` = 1
   * - Row 0 opens, loads of row 30 begin
     - 553
     - 553
   * - Last load of row 30
     - 1,474
     - 2,434
   * - First update of a node of row 0
     - 1,971
     - 1,971
   * - FIFO peak, entries
     - 17
     - 17
   * - Frame cycles (limit 307,264)
     - 307,230
     - 307,230

One cluster loads a node of row 30 about every 46 cycles, ahead of the columns that the spots of pixel row 1 or 2 reach, so one cluster needs no rule of its own. The accumulator's unit test ``unit-accum-wrap`` runs frames back to back with dots on pixel row 478 and then on row 2 or row 1, with one or two clusters that each take a node every 48 cycles, and every frame runs at one pixel a cycle. It runs the same frames with one cluster that takes a node every 160 cycles, so that the spots of row 0 wait for the loads of row 30 column by column, and every node word matches the model. Three clusters were not run.

A denser layout fills the FIFO, and the sampler then holds ``flood_tready`` low, so the frame slows and no spot is lost. A layout of 32 adjacent dots on three consecutive rows took 309,082 to 309,150 cycles for a frame.

Band manager
------------

The moment banks hold a rolling band of six node rows, node (r, c) at address (r mod 6) x 41 + c, 246 of the 256 words. A spot at row y reaches node rows up to floor(y/16) + 2, so node row r is complete once every dot with y <= 16 r + 31 has been accumulated. The sampler reports the rows whose dots it has finished, and the band manager then waits for its FIFO and pipeline to hold no older spot. At the end of a frame every remaining row is complete. Complete nodes are handed to the clusters in row-major order. Each load reads the node's word and then writes zero to it, so the slot is clear for reuse, and loads take priority over the accumulator. Rows open in order as their slots free, except row 0, which shares its slot with the previous frame's row 30. Row 0 opens when the loads of that row begin, and until the last of them a node of row 0 takes spots only if the node of row 30 in its column has already been loaded. The band manager counts these loads, and the accumulator compares the count with the column of each node of row 0 that a spot reaches. A spot that meets a load of the same word still in the pipeline waits until its zero has been written. After a core reset a start-up sweep clears all 256 words of every bank.

Spots and slots carry their frame's parity, so at most two frames may be in the band: the frame being accumulated and the one before it, whose rows may still be loading. The band manager counts the frames started and not yet loaded, and while there are two the pixel front holds the next frame's first pixel. A frame cut short still has all of its rows handed out, its unsolved nodes as aborted nodes, and its close follows the close of the frame before it.

Solver cluster
--------------

Each cluster holds a 48-entry, 32-bit register file with eight read and four write ports, an FP32 fused multiply-add, an add-compare unit, a reciprocal seed unit, the moment loader, the coefficient store and a sequencer that runs one fixed schedule. A cluster retires a node every 48 cycles.

Schedule
~~~~~~~~

An operation reads its operands in cycle t into operand flops at the end of t, the unit takes them in t + 1, and its result is written into the register file at the end of t + L - 1, where L is 6 for the multiply-add, 4 for the addition and comparison and 3 for the seed. A dependent operation reads in t + L at the earliest, so a dependent multiply-add issues six cycles after its producer's operand read. The write lands in the entry one cycle before that read, so no forwarding is needed, and the read path is the 48:1 multiplexer and a select that can force a constant (0, 1, LAMBDA or SLOPE_LAMBDA) into the operand flop. This select is the only logic between the register file and the operand flops of the multiply-add, the add-compare unit and the seed unit. PIVOT_MIN reaches only the compare unit's threshold flop, so the constant select stays 4:1.

The solve of one node is longer than 48 cycles, so the schedule keeps up to three nodes in flight and gives each its own 16 registers, register = 16 x slot + local index, with the slot rotating from node to node. The schedule is a modulo schedule at an interval of 48, generated from the operation list by scripts/solver_schedule.py into a ROM indexed by the cycle within the interval. The multiply-add issues in 45 of the 48 cycles. Per interval the other units issue 2 additions, 4 comparisons, 4 seeds, 15 loader writes and 4 store reads. A node retires in its cycle 119, all 16 of its registers are live at its busiest cycle, and its coefficient word is in the output buffer 120 cycles after its start.

A node starts only at an interval boundary. If the prefetch buffer is empty there, that slot runs empty, so the sequencer never waits on a memory within a burst. A kept node whose coefficient word finds the one-entry buffer still full freezes the whole cluster until the word is taken, which loses nothing and never happens while the correction store answers within 47 cycles (its bound is CLUSTERS + 4). LAMBDA, SLOPE_LAMBDA and PIVOT_MIN are captured at each node's start.

Arithmetic
~~~~~~~~~~

FP32 operations round to nearest even. Subnormal inputs read as zero of the same sign, and a result whose magnitude after rounding is below 2^-126 becomes zero with the sign of the exact result. Overflow gives infinity, every NaN result is 0x7FC00000, and an exact zero sum is +0 unless both addends are -0. The fused multiply-add rounds once. The reciprocal of d takes an 8-bit seed from the top eight fraction bits i of d,

.. math::

   T[i] = \min\left(255, \left\lfloor \frac{256 (511 - 2i)}{513 + 2i} + \frac{1}{2} \right\rfloor\right)

as y0 = 2^(-1 - e) (1 + T[i]/256) with the sign of d, for unbiased exponent e, and then one Newton step on the multiply-add, e0 = 1 - d y0 and y1 = y0 + y0 e0. Outside the table's range the seed is infinity for a zero or subnormal d and zero for an infinite d or abs(d) of 2^126 or more, each with the sign of d, and 0x7FC00000 for a NaN. The seed's relative error is at most 2^-8.4 and, after the step, 2^-16.8, from an evaluation of every table entry at the ends and middle of its interval.

Solve
~~~~~

The loader converts field k of the node word to FP32 (round to nearest even) and multiplies it by 2^s exactly. With the basis [1, U, V, z], the system is A x = b, A the symmetric matrix of fields 0 to 9 and b the vector of fields 10 to 13. The register SLOPE_LAMBDA (default 1024.0) is added to the diagonal entries of U and V, and LAMBDA times A00 (LAMBDA's default is 576.0) to the diagonal entry of z, as derived under Regularization. The offset's entry is left alone, because a shrunken offset would be taken up by the gain term through the mean of z. The factorization takes the pivots in order 0 to 3. Each pivot is compared with PIVOT_MIN (default 1.0), and its reciprocal comes from the seed and the Newton step. Forward substitution, the diagonal scaling and back substitution follow, and the reference depth is folded into the constant term, a' = a - e ref, so the apply lane works on plain depth. The exact operation list, 45 multiply-adds, 2 additions, 4 comparisons and 4 seeds, is kept in the model folder as the single source for the reference model and the schedule generator.

Regularization
~~~~~~~~~~~~~~

Flood noise enters z (flood mean less the node's reference) and r (spot depth less flood mean) with opposite signs. On a surface that the offset and the slopes describe, a flat wall or a plane, z is left with only the noise of the flood mean, and the gain term fits that noise as

.. math::

   e \approx -\frac{\sigma_m^2}{\sigma_m^2 + \mathrm{LAMBDA}}

where sigma_m is the rms noise of the flood mean. The gain term's pivot grows with the node's weight, so a fixed regularization loses its hold as spots are added, and a fixed LAMBDA of 1024 let e tend to -Z/(Z + 1024) with Z the node's weighted residual z energy. LAMBDA is therefore a variance in units^2 per unit weight, and LAMBDA x A00 is added to the z diagonal by one multiply-add. The slopes keep a fixed term, SLOPE_LAMBDA, because their diagonals hold only about 87 px^2 per unit weight (the median of A11 / A00 on the 2 m wall), and a weight-scaled term of 576 would shrink the slopes to about an eighth.

Time-of-flight depth noise is inversely proportional to the returned amplitude, which falls with the square of range. The block is specified for a flood pixel noise of 1.125 units rms at 1 m, growing with the square of range, and a spot noise of a third of that, because the dot concentrates the illumination. The 3 x 3 flood mean has a third of the pixel noise.

.. list-table::
   :header-rows: 1

   * - Range
     - Flood pixel, units rms
     - Flood mean, units rms
     - Spot, units rms
     - Expected e on a wall, LAMBDA = 576
   * - 0.3 m
     - 0.10
     - 0.03
     - 0.03
     - 0.000
   * - 1 m
     - 1.1
     - 0.38
     - 0.38
     - -0.000
   * - 2 m
     - 4.5
     - 1.5
     - 1.5
     - -0.004
   * - 4 m
     - 18 (4.5 mm)
     - 6 (1.5 mm)
     - 6 (1.5 mm)
     - -0.059

At 4 m the flood means of a wall have 5.97 units rms, and 42% of them deviate by 1 to 2.5 mm (model test test_noise_levels_at_4m). LAMBDA's reset value is sixteen times the flood mean's variance at 4 m, 16 x 6^2 = 576 units^2, which holds the gain of a wall at 4 m to about -1/17. Then a' = a - e ref moves by about 960 units, far inside its limit of 8,191.75, and the gain adds about 1 unit rms to the correction through the pixel's own noise of 18 units. A gain that the surface makes observable, through curvature within a node's support, is shrunk only by LAMBDA against the z variance per unit weight that the curvature leaves after the slopes.

The reference model fits one frame of each scene below with the densest dot layout and corrects a second frame. Over the pixels whose four nodes were stored, the correction's error (corrected depth less flood depth, plus the flood's depth error) must stay within the bounds of the table (model test test_noisy_scene_accuracy). The scenes carry the phase offset, range gain and multipath bump of the model's flood error and the noise above. The earlier figures are from the same test with LAMBDA 1024 added to every diagonal (commit 2d846b9), where no node was kept for a saturated coefficient.

.. list-table::
   :header-rows: 1

   * - Scene
     - Bound, units rms and largest
     - LAMBDA 1024 on every diagonal
     - LAMBDA x A00 and SLOPE_LAMBDA
   * - Wall at 0.3 m
     - 2, 8
     - 0.29, 1
     - 0.30, 1
   * - Wall at 1 m
     - 2, 8
     - 0.48, 2
     - 0.47, 2
   * - Wall at 2 m
     - 2, 8
     - 1.51, 10
     - 1.30, 5
   * - Wall at 4 m
     - 6, 24
     - 1,793, 7,843
     - 4.77, 18
   * - Tilted plane, 1.1 to 2.9 m
     - 2, 8
     - 1.43, 7
     - 1.42, 7

The test also requires the gain of node (10, 10) to stay within 0.125 in every scene. It was -0.23 at 1 m and -0.44 at 4 m before, and is at most 0.024 now.

Coefficients
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Meaning
     - Format
   * - a'
     - offset in 0.25 mm
     - signed 16-bit, 2 fraction bits
   * - b, c
     - slope in 0.25 mm per pixel
     - signed 16-bit, 10 fraction bits
   * - e
     - depth gain
     - signed 16-bit, 15 fraction bits

Each is converted by rounding to nearest even and saturating. A coefficient saturates when its magnitude rounds to 2^15 or more in its format (8,192 units for a'), so -2^15 itself counts, while a NaN converts to 0 and does not. The correction word of a node is {e, c, b, a'} with a' in bits 15:0.

A node keeps its previous coefficients, and the matching counter moves, when its fit was aborted (``NODES_ABORTED``), it has fewer spots than the minimum (``NODES_SPARSE``, section Spot minimum), any of its moments saturated (``NODES_SATURATED``), a pivot was below PIVOT_MIN or not a number (``NODES_PIVOT``), or any of a', b, c and e saturated (``NODES_SATURATED``), in that order of priority. It also keeps them when CONTROL.update_enable is 0. ``NODES_STORED`` then does not move and a node that would have been stored counts in no counter, while the other counters move for their reasons as before.

Spot minimum
~~~~~~~~~~~~

Releases 1.0 to 1.2 keep a node that has fewer than six spots, a constant of the solver loader. Release 1.3 takes the minimum from the register ``MIN_SPOTS`` (reset 6), so that at its reset value the block behaves as release 1.1. The loader keeps a node when bits 15:4 of its spot count are 0 and bits 3:0 are below ``MIN_SPOTS``. A kept node still runs through the schedule, and only its retirement differs. At 0 no node is kept for its count, so a node with no spots is solved from a zero word and counted in ``NODES_PIVOT``, because its first pivot (A00) is 0 and the others are not a number.

Each loader compares when it takes a node into its prefetch buffer, and the buffer holds the node's keep flag, not its count. A write therefore takes effect from the first node that each cluster prefetches after it. The node already waiting in each cluster was judged with the old value, and the ports do not show which node that is, so after a write in mid-frame one node of each cluster may have used either value and the two clusters switch at different nodes (interface document, section Where requests meet).

A lower minimum stores more nodes, each fitted from fewer spots. The figures below are from the reference model on the workload's scene, a plane tilted from 1.1 to 2.9 m with a small relief. One frame is fitted and the next corrected, and the correction's error is taken over the pixels whose four nodes were stored, as under Regularization (model tests test_figures and test_recommended_value_is_the_least_within_the_bound). The 512-dot layout has the workload's 32 dot columns on every other of its dot rows, 16 rows 30 pixels apart.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``MIN_SPOTS``
     - Nodes kept
     - Pixels of four stored nodes
     - Correction error, units rms and largest
   * - workload, 1,024 dots
     - 6
     - 135
     - 88.8%
     - 1.42, 7.4
   * - workload, 1,024 dots
     - 4
     - 32
     - 97.0%
     - 1.42, 7.4
   * - workload, 1,024 dots
     - 3
     - 4
     - 99.7%
     - 1.48, 10.5
   * - 512 dots
     - 6
     - 1,103
     - 0.1%
     - 0.67, 1.4
   * - 512 dots
     - 4
     - 378
     - 49.5%
     - 1.57, 7.3
   * - 512 dots
     - 3
     - 173
     - 72.4%
     - 1.70, 9.4

A node's solve does not depend on ``MIN_SPOTS``, so a lower value only adds pixels, each with its own error, and the largest error found at 3 remains at every value below it. With both layouts the largest error passes the tilted plane's bound of 8 units at 3 and both bounds hold at 4, so the recommended value is 4. With 512 dots it keeps 378 of the 1,271 nodes instead of 1,103. The workload keeps no node at 0 or 2 and all 1,271 at 15, because none of its nodes has more than 11 spots.

Correction store and apply lane
-------------------------------

The correction store holds the word of node n = 41 r + c in five 256 x 64 macros. It serves the apply lane first, then the clusters' coefficient writes, then the register port. After a core reset a start-up sweep writes zero to every word, so coefficients start at zero and depth passes through unchanged.

For pixel (x, y) with depth d, the lane evaluates the fits of the four surrounding nodes (nx0 + i, ny0 + j), with nx0 = x >> 4, ny0 = y >> 4 and i, j in {0, 1}, at U = x - 16 (nx0 + i) and V = y - 16 (ny0 + j):

.. math::

   f_k = 2^{13} a'_k + 2^5 b_k U + 2^5 c_k V + e_k d

in units of 2^-15 x 0.25 mm. With fx = x & 15 and fy = y & 15 the bilinear weights are (16 - fx)(16 - fy), fx (16 - fy), (16 - fx) fy and fx fy, and F is the weighted sum. The corrected depth is d + RNE(F / 2^23), clamped to 0 to 65535. Amplitude and confidence pass through unchanged.

Frame order
-----------

A dot frame's spot depths arrive on the spot stream and are written into the dot table. ``spot_tready`` is low from a flood frame's first pixel to its last, so the table is stable while a frame samples it. The spot port closes on the edge on which the flood port takes the first pixel, and the pixel front takes that pixel only once every spot word taken up to that edge has left the spot skid for the table. The following flood frame streams through the apply lane and the sampler in lockstep. Node row r is rewritten by the solvers only after the pixel stream has passed row 16 r + 32, and the apply lane last reads row r at pixel row 16 r + 15, so a frame is always corrected with the coefficients of the previous one.

Test and clock gating
---------------------

Full scan uses 16 chains of equal length (within one flop), stitched by placement after global placement and again by leaf clock net once the clock tree stands, so that a chain passes from one leaf net to the next only about 1,100 times and carries the tree's skew into a shift hold check only there (run final8). The scan flop is ``SDFHx*``, whose inverted output the chains allow for. ``reg_clk`` flops sit at the end of their chains behind a lockup latch, and no chain ends on a synchronizer's first stage. Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``. They gate the register-file entries, the execution pipelines, the accumulator pipeline and the sampler window. In release 1.1 every SRAM wrapper also holds one, whose enable is the macro's chip enable (section Power). SRAMs, clock gates and synchronizers are instantiated only through wrappers.

Size
----

The first synthesis of the whole RTL at ``CLUSTERS`` = 2 gave 81,273 cells. After the accumulator's datapath was narrowed to 11-bit z and r, the count is 76,457 cells with 16,226 flops, of which 12.4% are SLVT (run place4 and the synthesis that followed it). One more cluster would add about 22,300 cells, and the placed design grows by repair buffers, so ``CLUSTERS`` = 2 stays nearest the planned 88,000 placed cells. The planned size in the specification's limits is a ceiling of twice that figure, so no limit needs correcting. At the first RTL freeze (commit cf83e69) synthesis gave 76,212 cells, and the routed layout held about 92,000 cells without fillers and taps (run final6), 9.8% of them SLVT. The fixes of the second design review (C3 to C5 and L1) changed the RTL after that freeze, and the RTL is frozen again at commit d74d8b6, where synthesis gives 76,934 cells with 16,491 registers. Its routed layout holds 88,990 cells without fillers and taps, 11.1% of them SLVT (run final9). A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area, um2
   * - Solver cluster, each
     - 22,288
     - 3,995
     - 3,337
   * - Spot accumulator and band manager (4 macros)
     - 11,520
     - 2,938
     - 7,429
   * - Apply lane
     - 7,707
     - 1,808
     - 1,188
   * - Spot sampler and dot table (6 macros)
     - 6,391
     - 2,047
     - 6,628
   * - Correction store (5 macros)
     - 670
     - 374
     - 3,649
   * - Register port, bridge and registers
     - 2,980
     - 788
     - 454
   * - Skid buffers, slice, pixel front and top
     - 2,658
     - 277
     - 278

A cluster is smaller in area than the plan's 3,600 um2 because its register file of 1,536 flops and eight 48:1 read multiplexers dominate its count, not its area.

Floorplan
---------

The outline is a 1.25:1 rectangle without its northeast 40% of width by 45% of height, so it holds 0.82 of the rectangle. Its size follows from 58% starting utilization on the scan netlist: the cell area with each flop counted as its scan twin (12,707 um2) plus the 15 macros (14,747 um2), over 0.58, gives 47,335 um2 of L core. With the core height rounded to an even number of 0.54 um rows and a 1.08 um margin, the outline below is fixed in the flow's settings since RTL freeze.

.. list-table::
   :header-rows: 1

   * - Outline, frozen at RTL freeze (commit cf83e69)
     - Coordinates, um
   * - Die (bounding rectangle)
     - (0, 0) to (270.864, 217.080)
   * - Core
     - (1.080, 1.080) to (269.784, 216.000), 268.704 x 214.920
   * - Notch, northeast corner of the core
     - x from 162.324, y from 119.340, to the core's corner
   * - L core area
     - 47,363 um2 (58.0% at the start)

The notch carries no row, cell, pin, wire or supply strap. Rows are cut at its west edge, a placement blockage covers it, and routing obstructions on every layer start 0.1 um above its floor.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Sampler
     - two line buffers and four dot-table macros as four macro columns along the north edge of the west arm, x 1 to 96 um; sampler logic in their channels and below them by the west pins
   * - Cluster 0
     - fence in the west arm between the sampler block and the notch's west edge, reaching below the junction of the arms
   * - Correction store and apply lane
     - five macros in the southwest corner on the south edge, the apply lane above them by the west pins, ``depth_`` pins on the south edge beside them
   * - Moment banks, accumulator and band manager
     - four macros in the middle of the south arm on the south edge, the logic in their channels and above them, between the clusters
   * - Cluster 1
     - fence at the east end of the south arm under the notch
   * - Register port
     - 20 um strip on the east edge below the notch, with the ``reg_`` pins

Each cluster's fence is 1.2 times the cluster's cell area with scan flops over 0.58, about 7,500 um2, against the limit of 1.5 times that area over 0.58 for the placed bounding box. Macros stand upright, R0 with pins west or MY with pins east. In each block the outer columns face inward and the middle pair stands back to back, so every pin edge faces a shared channel of 14 um and the outer edges are flush with the core, which leaves no short row without taps.

Macros stacked in one column stand 1.08 um apart, because the router found no legal way into the lowest pin of an SRAM that abuts another.

Pins are placed by query on the west edge (``flood_`` and ``spot_`` in the upper part of the 46 um gap between the correction store and the sampler block, then ``core_clk`` and ``core_rst_n``, then ``scan_``), on the south edge (``depth_``, a 20 um span east of the correction store) and on the east edge below the notch (``reg_``). No pin stands on the north edge or on the notch's edges.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has followpin rails on M1 and M2, straps of 0.12 um on M5 at a 5.4 um pitch and, over every SRAM, at a 1.8 um pitch to reach its M4 supply pins, straps of 0.288 um on M6 every 10.8 um and of 0.544 um on M7 every 10 um, and a mesh of 1.5 um straps on M8 and M9 in sets of VSS, VDD and VSS every 7.5 um, so that VSS has two straps for each of VDD's. Each layer meets the next through via arrays. The M6 and M7 straps keep every landing pad within the deck's 0.64 um width on those layers, the via arrays from M6 up use a cut pitch of 0.08 um (0.114 um between M8 and M9) to keep the cuts' spacing, and the M8/M9 straps stay under the deck's 2 um width at the 1 um spacing that long wires need. The first grid, with 1.6 um straps at a 10 um pitch per net and M5 joined straight to M8, dropped 5.5% on VSS in the southwest corner and broke both rules (run full1). The subsystem feeds the block from bumps on M9, one of each rail every 50 um, VDD at (25 + 50 i, 25 + 50 j) um and VSS offset by 25 um in both directions, at (50 + 50 i, 50 + 50 j) um. Sign-off's feed points are the M9 straps under each 16 um bump pad that lies wholly over the L, 48 points on VDD and 64 on VSS, written into the sign-off configuration by scripts/power_sources.py from the floorplan and checked against it by ``make check-power-sources``. Static drop must stay within 3% of the nominal 0.7 V supply on each rail (21 mV), at the typical corner at which sign-off takes the workload's power, with 3 mW for each SRAM macro. The slow corner's 0.63 V supply is not the basis; 21 mV is 3.3% of it.

Until the second design review the feed points stood 12.5 um from VDD's (design review, second round, C6), and the drop on VSS read 2.49%. On the stated map the same layout drops 26.5 mV (3.78%) at the southwest SRAM of the correction store (sign-off drop check on the layout of run final6), which lies 49 um from the nearest VSS bump. Standard cells 10 um from that SRAM drop 18.6 mV, so about a third of the drop lies in the SRAM's own M5 straps, which is why the macro grid's M5 straps stand three times as dense as the core's. With those straps the VSS drop there fell to 23.3 mV (3.33%, run final7). Of that, the M8/M9 mesh carried about 17 mV, because the VSS bumps lie 49 um from the corner and the VDD bumps only 20 um, while both rails had the same share of the mesh. The mesh now gives VSS two thirds of its straps (run grid7).

Clock trees
-----------

``core_clk`` enters on the west edge and ``reg_clk`` in the register-port strip on the east edge. Both trees use LVT buffers of strength 4 to 12 with a BUFx16f root, wires estimated on M5 (19 ohm/um, against the platform's default of 51), a skew bound of 60 ps and a sink slew bound of 60 ps. The cluster fences are lifted before the tree is built, because the tree builder's buffers join no fence and were left up to 60 um from their flops. The SRAM clock pins are taken off the tree while it is built, and each SRAM then gets its own buffer on the register tree, moved up the branch until the SRAM is clocked no later than the mean flop arrival at SS. A lead for the SRAMs was tried and cost their write setup 50 ps, so they get none. Eight buffers ahead of the ``reg_clk`` tree bring its mean arrival to that of ``core_clk`` (350.5 ps against 353.1 ps at SS), which the shift mode needs because both clocks are in phase there. After the tree the constraints are read again, so the port delays follow the mean arrival, and setup and hold are repaired at SS and FF in both modes: the stages after placement read the shift constraints into a mode of their own, with a slow and a fast scene, so that hold repair also sees the paths between the two clocks that run in phase in shift. ``scan_en`` has its own buffer tree, repaired with its case analysis lifted. Hold repair keeps 3 ps beyond the 10 ps uncertainty, because the flow's own hold figures read within 0.9 ps of sign-off's extracted ones (run final7).

The flops of each tree must see their clock within 60 ps of each other at SS and at FF, and no later than 450 ps after the clock port at SS. Clock gates are left out of that spread, because they are clocked ahead of the flops they gate. The SRAM clock pins are reported beside it.

Constraints
-----------

The constraints have one file per mode, arranged by clock and interface. Times are in ps because the kit's Liberty is.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - ``core_clk``
     - 833 ps
     - 10 ns
   * - ``reg_clk``
     - 5 ns, asynchronous
     - 10 ns, in phase with ``core_clk``
   * - Setup uncertainty
     - 25 ps core, 150 ps register port
     - same
   * - Hold uncertainty
     - 10 ps
     - 10 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAMs
     - same
   * - ``scan_en``
     - held at 0
     - held at 1
   * - Stream inputs
     - 330 ps
     - 4 ns
   * - ``core_clk`` outputs and ``depth_tready``
     - 415 ps
     - 4 ns
   * - Register port
     - 2.25 ns each way
     - 4 ns
   * - Drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on every input, 10 fF on every output
     - same

Port delays count from the mean clock arrival at the registers. Every path between the two clocks and from the two reset inputs is bounded by ``set_max_delay -ignore_clock_latency`` of 833 ps with its hold check cut, because each crossing passes a two-flop synchronizer or a word held stable under a synchronized handshake, and each reset input enters only its reset synchronizer. ``scan_out[15]`` is timed on ``reg_clk``, because chain 15 ends on the ``reg_clk`` flops.

The block is one flat level, so there is no timing across a hierarchy to run.

Speed grade at 1.3 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a speed grade of release 1.3's function, a drop-in for the same subsystem. Its constraints (``constraints/1g3``) are those above with these changes alone:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``core_clk`` in ``func``
     - 833 ps (1.2 GHz)
     - 769 ps (1.3 GHz)
   * - Bound on the crossings and the reset inputs, both modes
     - 833 ps
     - 769 ps
   * - Multicycle paths
     - the writes into ``MIN_SPOTS``, two cycles
     - none

``reg_clk``, the shift clocks, the uncertainties, derates, port budgets, drivers and loads are unchanged, and timing is closed at SS and FF in both modes as above. The locked limits bound ``core_clk`` at 833 ps, so the grade's 769 ps is carried by its constraints, by its design description (``core_clk`` period and target 0.769 ns, so that every bench and the power figure run at 1.3 GHz) and by a goal of its sign-off configuration (``period_ns`` at most 0.769). Power is held to at most 75 mW at TT on the workload at 1.3 GHz. The function is release 1.3's, cycle for cycle: the multiply-add keeps a latency of 6, the add-compare 4 and the seed 3, and a node retires every 48 cycles.

Power
-----

Sign-off takes the block's power at TT from the gate-level activity of the workload run on the final netlist, with 3 mW added for each SRAM macro as this specification states. Release 1.0 (commit 8315218) draws 109.0 mW there (run signoff3). Every figure in this section is split from the run's power per instance, its activity and the final netlist by scripts/power_split.py.

.. list-table::
   :header-rows: 1

   * - Part, release 1.0 at TT on the workload (run signoff3)
     - mW
   * - SRAM macros, 3 mW each as stated
     - 45.00
   * - SRAM views, clock energy
     - 48.38
   * - SRAM views, other pins
     - 0.08
   * - SRAM views, leakage
     - 1.93
   * - Flops and the lockup latch
     - 7.15
   * - Clock tree (buffers, inverters and the 210 clock gates)
     - 4.16
   * - Other logic
     - 2.14
   * - Standard-cell leakage
     - 0.16
   * - Block
     - 108.99

The standard-cell rows leave out leakage, which has a row of its own. Sign-off's own groups (sequential 7.19 mW, clock 4.16 mW and combinational 2.25 mW) each hold their leakage, so they add up to the same 13.60 mW with no separate leakage term. Most of a flop's power is drawn by its clock pin. On the ungated clocks a flop whose output never changes draws 1.46 uW, against 1.45 uW for the average flop there.

Each SRAM view has one internal-power group on its clock pin, with no condition and no related pin, which charges 1.345 pJ on every rising and every falling edge. The timer therefore charges each macro 3.23 mW of clock energy on the workload whether or not it is enabled, and the 15 macros 48.4 mW.

Release 1.1 gates each macro's clock with the macro's chip enable (architecture, section "After release 1.0: power recovery by ECO (release 1.1)"), so that a macro sees clock edges only in the cycles in which it is enabled. On the workload the chip enable of every macro is logic of ``core_clk`` flops alone and changes only at rising edges, so the fraction of time that it is high equals the fraction of cycles in which the macro is enabled. The table gives that duty from the activity of each macro's ``ce_in`` pin, the mean length of an enabled burst, and the clock energy that the views charge once the clock is gated.

.. list-table::
   :header-rows: 1

   * - Macros (run signoff3)
     - Size
     - Enable duty
     - Mean burst, cycles
     - Gated clock power, mW each
   * - Correction store, banks 0 to 3
     - 256x64
     - 2.39%
     - 1.8 to 1.9
     - 0.077
   * - Correction store, bank 4
     - 256x64
     - 2.12%
     - 1.9
     - 0.068
   * - Moment banks 0 to 2
     - 256x128
     - 6.47%
     - 2.6
     - 0.209
   * - Moment bank 3
     - 256x128
     - 6.47%
     - 2.2
     - 0.209
   * - Line buffer, even rows
     - 256x128
     - 21.80%
     - 1.5
     - 0.703
   * - Line buffer, odd rows
     - 256x128
     - 21.79%
     - 1.5
     - 0.703
   * - Dot table, banks 0 to 3
     - 256x64
     - 0.18%
     - 1.0
     - 0.006

Gated, the 15 macros draw 2.64 mW of clock energy instead of 48.38 mW. Each gate is an ``ICGx1`` cell, whose own power from the kit's TT Liberty at the clock rate and the macro's duty is 0.4 to 1.3 uW. The same evaluation gives 102.7 uW for the 210 clock gates already in the block, where sign-off gives 101.4 uW.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload (from run signoff3)
     - mW
   * - Release 1.0
     - 108.99
   * - SRAM clock energy saved by gating
     - -45.74
   * - 15 ``ICGx1`` clock gates
     - +0.01
   * - Predicted with gated SRAM clocks
     - 63.26

The prediction leaves out the macros' own clock buffers (15 cells, 0.26 mW with their output nets), which also switch only in enabled cycles when the gate stands ahead of them. The saving rests on SRAM views that charge clock energy on every edge. A compiled macro whose view conditions its clock energy on the chip enable would show a smaller saving, because its disabled cycles would already cost little.

Release 1.1 must draw at most 75 mW at TT on the workload. scripts/power_split.py reads its sign-off run in the same way, where each gated macro's clock energy is held against the gated figure above.

Release 1.1 draws 62.97 mW at TT on the workload, 2.64 mW of it SRAM clock energy, as the duties predict (run eco1). Each gate stands ahead of its macro's clock buffer, which keeps driving the 25 fF pin, so the macro clock arrives 18 to 30 ps later at SS and 8 to 12 ps later at FF than in release 1.0 and is not rebalanced. A gate's enable must keep at least 25 ps of setup at SS, the gate's own setup counted. The spot table's chip enables arrive late, so its four gates are SLVT cells and the paths to their enables are sized for 30 ps of margin. The other eleven gates are RVT.

No flop group joins release 1.1. A group moved behind a new gate is clocked 23 to 38 ps later at FF, which breaks hold in shift on its chain links, and the flow's shift scenes do not time through the gates. The groups of the table below are for the next RTL freeze.

A flop is clocked without a change of value when its output changes at fewer than 1% of the rising edges that reach its clock pin on the workload. In release 1.0 that holds for 5,181 of the 16,491 flops, which draw 4.35 mW of the flops' 7.19 mW (each flop's own power with its leakage, without the clock tree that drives it), and 2,524 of them never change. The 2,775 on a free clock draw 3.84 mW. The 2,406 behind an existing clock gate draw 0.51 mW, because their gates are mostly closed.

.. list-table::
   :header-rows: 1

   * - Unit (run signoff3)
     - Clock
     - Flops
     - Never change
     - mW
     - Q fed back
     - Enable flop
   * - ``u_spot_sampler``
     - ``core_clk``, free
     - 1,226
     - 176
     - 1.716
     - 285
     - 256
   * - ``u_reg_core_registers``
     - ``core_clk``, free
     - 496
     - 414
     - 0.721
     - 434
     - 112
   * - ``u_reg_bridge``
     - ``core_clk``, free
     - 240
     - 18
     - 0.345
     - 234
     - 235
   * - ``u_spot_accumulator``
     - ``core_clk``, free
     - 228
     - 10
     - 0.328
     - 188
     - 179
   * - ``u_spot_accumulator``
     - ``core_clk``, gated
     - 502
     - 276
     - 0.241
     -
     -
   * - ``u_apply_lane``
     - ``core_clk``, gated
     - 202
     - 79
     - 0.184
     -
     -
   * - ``g_cluster[0].u_solver_cluster``
     - ``core_clk``, free
     - 126
     - 49
     - 0.178
     - 119
     - 119
   * - ``g_cluster[1].u_solver_cluster``
     - ``core_clk``, free
     - 126
     - 49
     - 0.176
     - 119
     - 119
   * - ``u_apply_lane``
     - ``core_clk``, free
     - 55
     - 4
     - 0.075
     - 44
     - 34
   * - ``u_spot_skid``
     - ``core_clk``, free
     - 49
     - 11
     - 0.070
     - 47
     - 46
   * - ``u_depth_slice``
     - ``core_clk``, free
     - 48
     - 37
     - 0.069
     - 47
     - 47
   * - ``u_pixel_front``
     - ``core_clk``, free
     - 47
     - 6
     - 0.065
     - 40
     - 39
   * - ``u_spot_sampler``
     - ``core_clk``, gated
     - 63
     - 51
     - 0.044
     -
     -
   * - ``u_flood_skid``
     - ``core_clk``, free
     - 29
     - 6
     - 0.040
     - 28
     - 26
   * - ``u_correction_store``
     - ``core_clk``, free
     - 22
     - 1
     - 0.034
     - 11
     - 12
   * - ``u_reg_port``
     - ``reg_clk``, free
     - 78
     - 0
     - 0.019
     - 75
     - 75
   * - ``g_cluster[0].u_solver_cluster``
     - ``core_clk``, gated
     - 819
     - 670
     - 0.019
     -
     -
   * - ``g_cluster[1].u_solver_cluster``
     - ``core_clk``, gated
     - 820
     - 667
     - 0.018
     -
     -
   * - Reset synchronizers and the top's reset flop
     - both, free
     - 5
     - 0
     - 0.006
     - 0
     - 0
   * - All
     -
     - 5,181
     - 2,524
     - 4.348
     - 1,671
     - 1,299

A flop is gated when its clock net comes from a clock gate through buffers, and free when it comes from the clock port through buffers alone. For the free flops, Q fed back counts those whose own output reaches their D through at most three cells, buffers aside, which is how an existing load enable shows in the netlist (a hold multiplexer, with an inverter from QN and a reset gate ahead of it). It also counts other feedback, such as a counter's. Enable flop counts those that synthesis mapped from a flop with an enable. Most of the sampler's free flops in this table have neither within that depth, so they load at every edge a value that equals the old one, and gating them needs a new enable. Its largest groups are the weighted mean (424 flops, 0.58 mW), the dot table (341 flops, 0.50 mW) and the dot queue (253 flops, 0.35 mW).

Spare cells
-----------

Release 1.2 places spare cells so that a later change of function can be made in metal alone. They are added to release 1.1's final layout by an ECO stage (``make spares``) that holds every start cell, puts each spare where fillers stood and routes only the spares' tie nets. A spare is RVT and named ``spare_<group>_<role>`` (``spare_017_nand2_0``), so that a metal-only change can be compared with the layout cell for cell. Every input of a spare, the flops' clock, scan enable, scan input and data included, is tied to its group's own tie-high or tie-low cell, and every output is left open. No spare is in a scan chain or on a clock.

.. list-table::
   :header-rows: 1

   * - Cell
     - Grid group
     - Group at a place
     - Use
   * - ``SDFHx1``
     - 2
     - 2
     - a register, of the chains' own type, with its reset by logic
   * - ``NAND2x1``
     - 2
     - 8
     - control logic, decodes
   * - ``NOR2x1``
     - 2
     - 6
     - control logic, zero tests
   * - ``INVx1``
     - 2
     - 6
     - polarity
   * - ``AOI22x1``
     - 1
     - 4
     - read and hold multiplexers
   * - ``OAI22x1``
     - 1
     - 6
     - read and hold multiplexers
   * - ``XNOR2x1``
     - 1
     - 1
     - compares
   * - ``BUFx4``
     - 1
     - 1
     - 100 um of wire
   * - ``BUFx2``
     - 2
     - 2
     - hold repair, the flow's own hold buffer
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     - the group's ties

Groups stand on a triangular grid with 23 um between points over the standard-cell area of the L, so that every placed cell lies within 15 um of a group's centre. A grid point with no cell within 8 um is left out, and a group is added where a cell is still out of reach. The mix of a grid group serves the small fixes of control logic that metal-only changes usually make. The two hold buffers are there because a metal-only change has no other way to repair hold.

The groups at a place size the spares for release 1.3, the programmable spot minimum. That change, ``eco/min_spots.patch``, adds the register ``MIN_SPOTS`` to the core register block and a compare to each solver loader. Its synthesis, in the spare types alone, gives the cells that it adds and changes at each place (``make spare-needs``). The count follows synthesis's own restructuring of the read multiplexer, so it is an upper bound for a change made by hand. Each place needs twice its count, with a ``BUFx4`` per bit for each 100 um that the 4-bit field travels, and the groups at a place hold mostly the NAND2, NOR2 and OAI22 that the count asks for. A place's point is the centre of its module's placed cells in release 1.1.

.. list-table::
   :header-rows: 1

   * - Place
     - Changed cells
     - Needed within 15 um
     - Groups added
   * - core register block (231.5, 106.1 um)
     - 131: 4 SDFHx1, 40 NAND2, 26 NOR2, 22 INV, 15 AOI22, 24 OAI22
     - twice that, and 8 BUFx4
     - 10
   * - solver loader 0 (132.0, 106.9 um)
     - 25: 6 NAND2, 10 NOR2, 6 INV, 2 AOI22, 1 OAI22
     - twice that, and 4 BUFx4
     - 3
   * - solver loader 1 (192.5, 81.4 um)
     - 25, as loader 0
     - twice that
     - 3

The layout holds 108 groups (90 on the grid, 2 for reach, 16 at the places) and 2,080 cells, 2.3% of the standard cells. ``make check-spares`` measures the reach on the final layout, counts the spares of each type within 15 um of each place against its needs, and checks the names, masters, ties and open outputs. Run spares1 gives the figures.

Verification
------------

The reference model in the model folder is bit-exact with the RTL and generates the testbench's cases. The top-level testbench has twelve runs, all checked against the model's outputs or counters. In every run a port monitor holds the output stream to the AXI4-Stream rules of the interface document: a word offered with ``depth_tvalid`` and not taken stays offered, with ``depth_tdata``, ``depth_tuser`` and ``depth_tlast`` unchanged, until its handshake, and only a core reset may withdraw it. The monitor judges where ``depth_tready`` falls, in the backpressure run and at the core reset of reset_core.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - two full frames with the densest supported dot layout and the first 17 lines of a third, ``flood_tvalid`` and ``depth_tready`` held high. The second frame runs into the third back to back, with the correction store filled by the solves of both frames (1,136 nodes stored by the first). Every output word of the second frame and of the third frame's lines, the counters, the interrupt for each STATUS bit and the burst counters are checked, and frame_cycles (of the second frame) and node_cycles are printed
   * - reset_core, reset_reg
     - each reset alone in mid-traffic at its minimum length, with an access in the first cycle after it ends. The core reset meets an output word held under back-pressure
   * - reset_both
     - both resets together from a random start state and at every cycle offset of a register transfer
   * - backpressure
     - random ``depth_tready`` stalls, including one in the cycle after every rise of ``flood_tready``
   * - dense
     - a denser dot layout than supported: every spot accumulated, the frame slowed, and negative pivots against a negative PIVOT_MIN
   * - sparse
     - an undetected dot, a dark window, a dead dot first, a dot two pitches from a node, and a control node
   * - rmw
     - spot-depth writes against DOT_HI writes at every core-cycle offset, and correction-store writes meeting solver writes
   * - floor
     - 160 lines of a floor whose depth falls by 130 units a pixel row at the top and by 26 at the last line, under dotted rows 3 apart. The counters, ``SPOTS_OUT_OF_RANGE`` among them, and the coefficients of node rows 0 to 7 are checked. Then, from a reset, rows of 32 adjacent dots 2 rows apart around one node of that floor saturate sum W z z in three nodes, each of which keeps its preloaded coefficients, and ``NODES_SATURATED`` is checked
   * - malformed
     - a frame start without ``tuser``, a short line, two early frame starts, spot words beyond entry 1,023, and preloaded coefficients read back
   * - noise
     - partial frames of the noisy walls at 0.3, 1, 2 and 4 m (to node row 10, which holds node (10, 10)) and of the tilted plane with SLOPE_LAMBDA at 256.0, each from a reset, then a 4 m wall with LAMBDA at 0, whose saturated nodes are kept and counted. Node rows are read back and compared with the model
   * - wrap
     - two frames back to back with 32 dots on pixel row 478 and 32 on pixel row 2, so that row 0 of the second frame opens behind the loads of row 30. Node rows 0 and 30 are preloaded, so that the first and last 16 lines of both frames are corrected across the frames' meeting. Every output word is checked against the model, the counters are checked, and the run fails if the second frame takes more than 307,264 cycles. A second part starts from a reset with a frame cut after one line, whose 1,271 aborted nodes keep both clusters busy until the loads of row 30 begin at cycle 25,520 of the next frame, so the first spot of pixel row 2 waits 54 cycles at the column compare (``make bench-wrap``), and 40 lines of that frame, the counters and the coefficients of node row 0 are checked against the model

A mutant study found three gaps in the bench, closed since by checks of the main bench. The output stream was judged only at its handshakes (now the port monitor). The wrap run's first part carried no correction and was compared with its input (now its preloaded rows and the comparison with the model). No case ended a frame into the next frame's start with a filled correction store (now the workload's third frame). Each check fails on a broken copy of the RTL that its run passed before. A slice that withdraws a stalled word for one cycle fails the monitor in backpressure and reset_core. A lane that interpolates the last 16 pixel rows with fy = 0 fails wrap. A lane with mutant 97 that skips the restart when a frame's first pixel follows the last pixel of the frame before without a pause fails the workload in the third frame's first line and wrap at the second frame's first pixel, where every run of the bench before passed it.

Unit testbenches cover the FP units, the solver cluster, the sampler, the accumulator, the apply lane and the register port on their own cases. The mutant check of the sign-off command passes its bars. Of its draw, 30 of 30 mutants and 18 of 20 in control logic are caught by the top-level testbench, and the state bench catches the other two. Neither of these two shows at the ports in any legal input sequence that is known. Mutant 97 holds the apply lane's last-line compare for the next row base at 0, so the prefetch that follows pixel row 479 reads nodes 1,230 and 1,271 instead of nodes 0 and 41. The pixel after (639, 479) is always at (0, 0), and that pixel restarts the lane, which drops the prefetch under a new tag before any pixel uses it. Mutant 106 issues the add-compare unit in every cycle in which the cluster advances. Its register-file write and the compare flag are qualified separately, and both stages are clocked in the two cycles after every real issue in either design, so every value that is used stays the same. Neither mutant is proved equal to the design at the top. Each was compared with the design on the units around it with every input of those units left free. The macros and the arithmetic that the difference passes through were replaced by models that give both copies the same result for the same operands, and the property search was stopped before it finished.

The state bench is the top-level testbench with two checks bound to the kit's SRAM and clock-gate cells, whose instances and pins keep their names both in the RTL and in the flattened netlist that the mutant check simulates. It runs the workload, and the sign-off configuration lists it as an extra bench, which is not run on netlists and does not count at a release. The last bank of the correction store holds nodes 1,024 to 1,270, so no read of that bank may address past 246 (mutant 97 reads node 1,271 after pixel row 479). A node issues 2 additions and 4 comparisons on the add-compare unit, each of which opens its clock gate for two cycles, and a cluster takes a node at most every 48 cycles, so each cluster's gate may be open for at most 12 cycles of any 48 (mutant 106 opens it in every cycle). The bench also fails when it has not found the one bank and the two gates or has seen no traffic at them, so a changed instance path cannot make it pass unjudged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Units compared
     - Outputs proved equal
     - Left open
     - Caught by
   * - 97
     - pixel front, apply lane, correction store, register bridge
     - 2 of 65 in 30 minutes
     - the others, among them the corrected pixel terms and the register read data
     - the state bench's read check, workload run: a read of node 1,271 in the last bank, 324.7 us into the run
   * - 106
     - sequencer, register file, add-compare unit
     - 25 of 27 in 40 minutes
     - ``retire_pivot`` and the multiply-add operands
     - the state bench's gate check, workload run: cluster 0's gate open 13 cycles of 48, 48 ns into the run

The sign-off command measures line and branch coverage of the twelve runs against a bar of 90%, and also judges the netlists, crossings, timing, power, IR drop and the layout. The project's own checks cover what it does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Content
   * - Scan shift
     - ``check-scan``
     - a random sequence shifted through all 16 chains of the final netlist with zero-delay cell models, each ``scan_out`` held to its chain's length and inversion, no unknown value after the flush
   * - Reset, four-state
     - ``check-reset-rtl``, ``check-reset-gates``
     - the RTL and the final netlist start from unknown state, each reset is held for its minimum length, and no control output (``flood_tready``, ``spot_tready``, ``depth_tvalid``, ``depth_tuser``, ``depth_tlast``, ``reg_ack``, ``reg_irq``) is unknown from the end of the synchronizers' latency on
   * - Flow
     - ``check-flow``
     - on the routed layout, no untimed endpoint beyond the twelve unread ``spot_tdata`` bits and the reset synchronizers' first stages, no cell without supply, no signal net without wires, no router violation, and no negative slack in any scene that the open items do not list
   * - Targets
     - ``check-targets``
     - utilization over the L, SLVT share, the clusters' bounding boxes on the placed layout, pin sides, macro orientation, routing layers and the clock trees' spread and insertion delay
   * - Floorplan and scan
     - ``check-floorplan``
     - the placed layout against the outline, notch, pins, macros and fences, and the scan chains on both the placed and the final layout
   * - Equivalence
     - ``equiv-synth``, ``equiv-final``
     - the synthesized netlist against the RTL, with an x of the RTL taken as a free value, and the final netlist against the synthesized one, with ``scan_en`` held at 0
   * - Feed points
     - ``check-power-sources``
     - sign-off's supply feed points against the bump map over the floorplan's M9 straps
   * - Hold buffers
     - ``hold-classes``
     - the hold buffers of the final netlist counted by endpoint class (SRAM inputs, scan inputs, crossings, other) and stage; fails on a chain that reaches no endpoint
   * - Top
     - ``check-top``
     - a small top reads the LEF abstract and each Liberty model, times every port group at SS and FF on the port budgets, and fails on an overlap with the notch's stand-in or an arc that differs from the block's own timing by more than 5 ps
   * - Capture of SRAM read data
     - ``check-capture``
     - the top-level testbench's workload run on release 1.0's and on the patched RTL, with every register that takes a macro's read data (17 capture points) held to load in the cycle after a read of that macro, with that read's data. Fails if a point judges nothing
   * - RTL equivalence of the ECO
     - ``equiv-eco-rtl``
     - the patched RTL equals its synthesized netlist, and release 1.0's RTL differs from that netlist at exactly the 15 SRAM ``clk`` pins and equals it at every other point
   * - SRAM clock gates
     - ``check-eco-gates``
     - in a netlist, each of the 15 gates takes its enable from the source of its macro's ``ce_in`` and its test enable from ``scan_en``, and its gated clock reaches that macro's ``clk`` alone, through buffers
   * - Spot minimum (release 1.3)
     - ``bench-min-spots``, ``min-spots-cases-check``
     - the top-level testbench's model-case run on release 1.3's RTL, under tests/min_spots/vyatka_dfu_min_spots_tb.sv, which sees the block at its ports alone. The 512-dot layout on the workload's scene, with a dark patch that leaves 42 nodes without spots, runs from a reset with ``MIN_SPOTS`` written to 0, 2 and 15 and left at 6, and the node counters, every node's correction word and the corrected first 17 lines of the next frame are held to the model. A fifth case writes 4 in node row 15 of a frame on the plain scene. The bench reads the node counters before and after the write, takes either value for the nodes from the count before the write to eight nodes past the count after it (the waiting node and three in flight in each cluster) and the old or the new value exactly elsewhere, and the words and counters must fit one switch point (node 651 on the RTL). The cases are regenerated and compared with the committed ones
   * - Frame fixes (release 2.1)
     - ``bench-frames``
     - two benches on release 2.1's RTL that see the block at its ports alone, on two clusters and on one. tests/frames/frame_cuts_tb.sv runs a complete frame of 1,024 dots on a tilted plane, two or three frames of 10 pixels cut short back to back, and a complete frame D, and requires 1,271 aborted nodes for each cut frame, D's stored, sparse, saturated and pivot counts equal to the first frame's, every node word after D equal to that of a run from a core reset with no cut frame, and D within the interface's bound. tests/frames/spot_edge_tb.sv offers the last of four spot words two edges before, one edge before and on the edge of a frame's first pixel, and requires that the frame sample all of them (``SPOTS_ACCEPTED`` +10, ``SPOTS_DROPPED`` +4 on 14 dots) and that no spot word be taken from that edge to the frame's last pixel. Its bad input, ``bench-frames-bad``, is the RTL of releases 1.3 and 2.0, on which every run must fail
   * - The ECO's layout
     - ``eco-checks``
     - the flow, target, floorplan, hold-buffer, top, scan-shift, four-state reset and gate checks above, on release 1.1's layout, netlist and views, and the macros' timing before and after the ECO (``eco-report``)

Each check fails on a bad input that its ``-bad`` target builds or keeps under tests/cases.
