Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A test named here that has not landed, or that fails, says so in the last column. Rows P1 to P4 were found when the plan's power ECO on release 1.0 was reviewed against that release's reports, rows S1 to S6 when the plan for spare cells (release 1.2) and the programmable spot minimum (release 1.3) was reviewed and its change was first synthesized, and rows G1 to G5 when the plan of the 1.3 GHz speed grade (release 2.0) was reviewed against release 1.0 to 1.3's flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Moments of [1, u, v, z] with raw 16-bit depth overflow at ordinary range. At a 2 m wall (z near 8,000) sum W z^2 of about 14 spots is near 10^10, and below saturation the depth pivot is the difference of two numbers near 2e9 whose FP32 spacing is 128.
     - high
     - z is taken from the node's reference depth, each product has its own shift, and every field is bounded to 31 bits under the supported dot layout since C4 (specification, Spot accumulator). A node with a saturated moment keeps its coefficients and is counted.
     - Model test of the FP32 solve against a double-precision solve for walls at 0.3, 2 and 4 m and a tilted plane. The bench's floor run, extended with C4, saturates a moment with a denser layout than supported. The model test passes (worst node 0.003 units rms against a bound of 0.5 with the noise and regularization of C3, 0.14 before them), and the accumulator's unit bench shows 1,024 full-weight spots unsaturated and 1,201 saturated.
   * - R2
     - The south arm was overloaded: two cluster fences, the banks, the correction store, the apply lane and the register port needed about 121% of its area, while the west arm had room to spare.
     - high
     - One cluster sits in the west arm beside the sampler block, the banks sit between the clusters, and each arm has an area budget from the first synthesis (specification, Floorplan).
     - Per-arm budget from the first placement (west arm 62.8%, south arm 57.6%) and the project's floorplan check: bounding boxes 7,482 and 7,486 um2 against about 9,900 in run place4.
   * - R3
     - With the stall path combinational, ``depth_tready`` (415 ps input, south edge) to ``flood_tready`` (415 ps output, west edge) leaves -22 ps before any wire.
     - medium
     - Every stream port is registered: skid buffers with a registered ``tready`` on the inputs and a register slice on the output. Back-pressure reaches ``flood_tready`` one cycle later.
     - The bench's back-pressure run passes, and its stream monitor holds the output word under every stall. The stream ports meet their budgets at SS and FF in the sign-off run of the released layout, where the worst output path has 111.2 ps of setup slack at SS (run signoff3).
   * - R4
     - A legal dot layout overruns the accumulator: a 640-cycle line absorbs about 20 spots at 32 bank cycles each, while a 32 x 32 dot grid puts 32 spots on one line.
     - medium
     - The specification states the supported dot layout and sizes the spot FIFO from it. A denser layout back-pressures through ``flood_tready`` and loses no spot.
     - Bench workload: 307,230 cycles for a frame. The dense run passes, with the frame slowed and every spot accumulated.
   * - R5
     - node_cycles first counted each burst's pipeline fill, so the mean rounds to 49 or more. The schedule could also slip when a load or a coefficient write waits for a memory.
     - medium
     - Each cluster counts, per burst, the cycles from its first to its last retirement and the retirements less one. Loads are prefetched with priority on the banks and coefficients leave through a one-entry buffer.
     - Bench workload: node_cycles 48.
   * - R6
     - A 32-bit write into a 64-bit SRAM word done as read-modify-write can be overtaken by another writer between its read and write and restore stale data.
     - medium
     - The register port writes whole words (the high half commits the word held with the low half), and the spot stream's partial write holds its macro from read to write.
     - The bench's rmw run passes: the spot-against-calibration sweep covers every core cycle offset. The register-against-solver half is a sweep, because the core-side moment of a register write cannot be set from the ports, and in it every node ended with the register's word.
   * - C1
     - An undetected dot still arrives with confidence 0. It counts towards the six spots, so a node with five good dots is solved, and if it comes first it sets the node's reference to a meaningless mean. A dot exactly two pitches from a node, with spline weight 0, counts the same way.
     - high
     - The sampler drops a dot with zero spot or flood confidence or zero weight, and a node updates its count and reference only when the combined weight is not zero.
     - Model tests of a node with five good dots and one undetected dot, of a dead dot first and of a dot two pitches away pass, and so does the bench's sparse run.
   * - C2
     - Scaling z itself to fit the worst-case sum in 31 bits makes one step of z about 64 mm, so a node whose spots lie within 30 mm has every z moment zero and the depth term is never fitted.
     - medium
     - z stays at full resolution, and each product is scaled with its own shift before accumulation.
     - Model test of the quantized fit against an unquantized weighted least-squares fit on a surface with 30 mm of relief: e within 2^-7 in at least 90% of the nodes. It failed with the first shift of 11 (median error 0.028), which is why z and r were narrowed to 1,023 with a shift of 7.
   * - C3
     - Flood noise enters z (flood mean less the node's reference) and r (spot less flood mean) with opposite signs, so the gain term fits it: e tends to -Z/(Z + LAMBDA), Z the node's weighted residual z energy, which grows with the node's weight while LAMBDA did not. At node (10, 10) of a flat wall at 4 m, with dots every 20 px, w = 14 and flood-mean deviations of +2.5, -1.0 and +1.25 mm, Z = 1,380, e = -0.57, a' = a - e ref saturates at 8,191.75 and the node's correction is -1,187 units instead of -340 (about 210 mm wrong). The node is stored and nothing is counted. The model's scenes had 1.5 units of flood noise at every range, so every test passed.
     - high
     - The gain term is regularized by LAMBDA x A00, with LAMBDA a variance in units^2 per unit weight whose reset value of 576.0 follows from the stated flood noise at 4 m, and the slopes by the new register SLOPE_LAMBDA (1024.0). A node whose a', b, c or e saturates keeps its coefficients and is counted in NODES_SATURATED (specification, Regularization and Coefficients).
     - Model test test_noisy_scene_accuracy on walls at 0.3, 1, 2 and 4 m and the tilted plane with range-dependent noise. With LAMBDA 1024 on every diagonal it failed at 4 m (1,793 units rms, 7,843 at most, nothing counted), at 2 m (10 units at most against 8) and at 1 m (e = -0.23 at node (10, 10)). It now passes, 4.77 units rms and 18 at most at 4 m. The bench's noise run reads node rows of the same scenes back, node (10, 10) at 4 m among them, and a 4 m wall with LAMBDA at 0 whose saturated nodes must be kept and counted. It gave 834 mismatches on the RTL before the fix and 132 with the regularization alone, and passes now. The cluster's unit bench covers nodes whose a' saturates.
   * - C4
     - A node's reference is its first spot, which can lie 28 rows above the node, so z spreads one way. On a floor whose depth changes by g units a row, a spot 30 rows lower has z = -30 g, so for g above 34 units (8.5 mm) a row it is skipped for abs(z) > 1023, and the node falls below six spots and keeps stale coefficients. For a camera 1.2 m above the floor with a 70 degree field (f near 457 pixels), dZ/dv = Z^2 / (h f) passes 8.5 mm a row at about 2.2 m. On such a floor, falling by 130 to 30 units a row, 209 nodes in node rows 1 to 7 fell below six spots in the model with the densest supported layout (test_floor_keeps_every_node before the fix).
     - high
     - z is 14 bits and a node takes spots with abs(z) <= 8191, with the shifts of 2 and 7 kept. The 31-bit bound for 1,024 full-weight spots is replaced by the bound of each field under the supported dot layout, at most 1,429,908,500 for sum W z z. A denser layout can saturate a field, and the node then keeps its coefficients and is counted in ``NODES_SATURATED`` (specification, Spot accumulator).
     - Model tests test_floor_keeps_every_node and test_floor_fit_against_unquantized, on the floor with the densest layout and with dotted rows 3 apart: every node with six spots is stored, and the fit is within 0.066 units rms of the unquantized fit against a bound of 0.25. The small-relief test still passes, and test_supported_layout_never_saturates checks the bounds. The accumulator's unit cases edges and saturate take spots at abs(z) of 8,191 and 8,192 and saturate sum W z z with 19 full-weight spots, the flag set and the node handed on. The bench's floor run (the floor, then the saturating layout from a reset) passes, and both parts fail on the RTL before the fix.
   * - C5
     - With ``CLUSTERS`` = 1 and frames back to back, 32 dots on pixel row 478 and 32 on pixel row 2, a layout that the rules allow. Node row 0 reuses the slot of the previous frame's row 30 and opened only after all 41 nodes of row 30 had been loaded, 2,435 cycles into the frame, and rows 1 to 5 open after it. The FIFO reached 22 entries and the sampler held ``flood_tready`` low, so the frame took 307,541 cycles against the limit of 307,264. With two clusters row 0 opened at cycle 1,475, not under 900 as the specification stated, but before the first spot, and the frame took 307,230 cycles.
     - medium
     - Row 0 opens when the loads of row 30 begin, and a node of row 0 takes spots once the node of row 30 in its column has been loaded. The band manager counts the loaded nodes, and the accumulator compares the count with the node's column. The exclusion of pixel row 1 for one cluster is dropped (specification, Supported dot layout and Band manager).
     - Bench wrap run, ``make bench-wrap`` and ``make bench-wrap-one-cluster``: 307,230 cycles for the second frame and at most 17 FIFO entries at two clusters and at one. The one-cluster run failed before the fix. The wrap run's second part, a frame cut after one line and then 40 lines of the next, holds the first spot of pixel row 2 at the column compare for 54 cycles at two clusters (460 at one), and it fails on 2 of the 41 coefficient words of node row 0 when the band manager updates its count of loaded nodes of row 30 in the cycles without a load, a change that the first part alone passed. The accumulator's ``unit-accum-wrap`` checks every node word across frames with dots on pixel row 478 and then on row 2 or row 1, at one and two clusters, and each frame runs at one pixel a cycle. With one cluster slower than the spots it checks the gate by column, and it failed with the gate forced open. The wrap run is among the runs that the sign-off command runs.
   * - C6
     - The IR feed points were not the specification's bump map: the script and the sign-off configuration put the VSS bumps 12.5 um from VDD's, while the specification puts them 25 um away in both directions, which moves the southwest corner's nearest VSS bump from 32 um to 49 um away.
     - medium
     - The feed points follow the stated map, the generated table carries its generator's name, and ``make check-power-sources`` holds the configuration to the map. The specification takes the 3% of the 0.7 V supply at the typical corner. On the stated map the layout of the first freeze drops 3.78% on VSS, so the macro grid's M5 straps over the SRAMs, which carried about a third of that drop, are three times as dense. With them the layout of the second freeze still dropped 3.33%, about 17 mV of it in the M8/M9 mesh, so the mesh now gives VSS two of every three straps.
     - Sign-off drop check on the stated map: 3.78% on run final6 (run bumps1), 3.33% on run final7, and 2.76% on VSS and 2.36% on VDD on run final9, which passes (runs grid7 and signoff2). The released layout drops the same (run signoff3).
   * - L1
     - Reads past the end of small arrays gave x in the RTL, which the RTL equivalence check took as don't-care, so it proved less. The register block indexed its ten event counters with a 4-bit address nibble (10 to 15 past the end), the accumulator read its six band slots with the 3-bit walk slot (codes 6 and 7), and the band manager read its slot table at the open and final pointers and its round robin's eligibility vector past their ends.
     - low
     - None of these reads can be reached: the group decode selects the counters only for indices 0 to 9, the walk's slot table gives only 0 to 5, both slot pointers wrap from 5 to 0, and the round robin's turn stays below CLUSTERS. Each index now stays in range (a loop over the ten counters that reads 0 otherwise, a case that maps codes 6 and 7 to slot 5, an eight-entry view of the slot table, and a round robin over the clusters alone), so no defined behaviour changed.
     - The RTL equivalence check now takes an x of the RTL as a free value: the synthesized netlist was proved equal in 44 s, while on the RTL before these changes the same job found no proof (exit 2 after 513 s). The register, accumulator and band unit benches pass, and the band manager's new round robin gave the same pick as the old one in every reachable case for one to three clusters.
   * - P1
     - An ``ICGx1`` cannot drive an SRAM's 25 fF clock pin: at SS its transition would reach about 329 ps, past the view's and the library's limits, and at FF it would add about 70 ps to the macro clock, while 1,196 of the 1,446 macro input pins of release 1.0 had less than 70 ps of hold.
     - high
     - Each gate stands ahead of its macro's clock buffer, which keeps driving the pin (architecture, section "After release 1.0: power recovery by ECO"). The macro clock arrives 18 to 30 ps later at SS and 8 to 12 ps later at FF.
     - Run eco1: sign-off's electrical check passes (13 of 13, slew and capacitance on every gated clock net), and hold at FF in both modes passes at every macro input (worst 2.9 ps at a macro input, 2.1 ps over the block). One hold buffer was added.
   * - P2
     - A rebalanced macro clock moves each gate's enable check earlier, and the gate's setup (55 to 85 ps at SS) exceeds the macro's 50 ps. The spot table's chip enable had 76 ps to the macro at SS in release 1.0, so a gate at the pin would fail by about 110 ps.
     - high
     - The macro clock is not rebalanced. The spot table's four gates are SLVT, and the paths to their enables were repaired with 30 ps of margin (7 cells resized, none moved), so no gate needed a registered superset of accesses.
     - Run eco1: the enable setup of each of the 15 gates at SS, at least 34.7 ps (spot table bank 0) against the 25 ps asked, and every read path at least 336 ps of setup at SS (``make eco-report``, table in ``runs/eco1.rst``).
   * - P3
     - Equivalence cannot show unchanged behaviour at the ports, since the macros are black boxes, and a gated macro holds its last word where the bench's SRAM model drove X, so a late capture of read data would no longer show in the locked benches.
     - high
     - The two RTLs are compared with only the 15 macro clock pins unmatched, each gate is held to its macro's chip enable, and a new bench checks every capture of read data.
     - ``make equiv-eco-rtl``: the patched RTL equals its netlist, and release 1.0's RTL differs from it at exactly the 15 ``clk`` pins and equals it everywhere else (87 outputs, 1,494 SRAM pins). ``make check-eco-gates`` on the synthesized and the ECO's netlist. ``make check-capture`` passes on both RTLs at 17 capture points and fails on a copy whose correction store captures a cycle late. That copy, and four other late copies that were tried, also failed the locked top-level testbench, so the escape that the finding describes was not shown on any case tried.
   * - P4
     - Gating a flop group by ECO moves its clock 23 to 38 ps later at FF, and shift hold, which the flow's shift scenes do not time through the gates, had less than 20 ps at 2,045 of 16,491 scan inputs.
     - medium
     - No flop group joins the ECO. The groups that the workload clocks without a change of value are reported by unit in the specification's Power section for the next RTL freeze, and the chains are unchanged.
     - Run eco1: sign-off hold in shift at FF passes (+2.1 ps), the project's scan shift through every chain of the ECO's netlist passes, and the floorplan check finds the 16 chains unchanged.
   * - S1
     - Address 0x008 is tested as unmapped: the locked register-port unit bench reads 0 there after reset and after writing all ones, so ``MIN_SPOTS`` at 0x008 with reset 6 would fail it.
     - high
     - ``MIN_SPOTS`` stands at 0x009, decoded on all 12 address bits, which no release 1.0 bench, case or model entry uses.
     - Closed in release 1.3. ``make bench-1.3`` runs the locked register-port unit bench and the top-level bench's twelve runs on the patched RTL, and ``make bench-reg-min-spots`` checks reset, read-back and a write at each of the twelve addresses one bit away from 0x009 (72 writes); it fails on release 1.1's RTL and on a decode of 11 bits (``make bench-reg-min-spots-bad``). Sign-off of release 1.3 runs the top-level bench on the patched RTL and the register bench as an extra bench (run minspots2).
   * - S2
     - The minimum is applied when the loader prefetches a node, and the prefetch buffer keeps no count, so after a mid-frame write the node waiting in each cluster uses the old value and the clusters switch at different nodes.
     - medium
     - The interface states that a write takes effect from the first node each cluster prefetches after it, and the model treats the waiting node as ambiguous. At 0 a node with no spots fails its first pivot and counts in ``NODES_PIVOT``.
     - Closed in release 1.3. ``make bench-min-spots`` writes ``MIN_SPOTS`` from 6 to 4 in node row 15 and bounds the window by the retired-node counts read before and after the write (637 and 647). Nodes 637 to 654 may take either value, and every node word and counter fits one switch point (node 651); the bench fails on a loader that keeps the constant 6 (``make bench-min-spots-bad``).
   * - S3
     - A metal-only stage cannot repair as release 1.1's stage did (fillers out and back, slew, setup and hold repair, cells named by synthesis), and hold is its likely need, while the spare mix had no hold cell.
     - medium
     - Each spare group holds two ``BUFx2``, the flow's hold-repair buffer, and the groups at the core register block and the loaders hold twice release 1.3's synthesized needs (specification, section Spare cells). The release 1.3 stage repairs only with spares and wire, refills nothing, keeps spare names with a recorded mapping, and links each new flop between flops on its clock's leaf net.
     - Closed. The spare mix by run spares1, the rest by release 1.3's stage (run minspots1): no path needed a hold repair (least hold at FF on a new path 21.4 ps in shift, at a chain link, and 49.1 ps on a ``MIN_SPOTS`` input), the four flops joined chains 0 to 4 between flops of their leaf net, so 15 chains hold 1,031 flops and one 1,030, ``[frozen]`` kept ``base_layers`` with no cell added, removed, resized or moved, and the scan shift passes through every chain of the ECO netlist (``make minspots-check-scan``). Sign-off hold in shift at FF passes (run minspots2).
   * - S4
     - Correcting the port-budget reference would change constraints that releases 1.0 and 1.1 read, yet release 1.1's output slacks at SS fell by up to 22 ps.
     - medium
     - The cause is traced and recorded, the budgets keep their definition, and no constraint of releases 1.0 or 1.1 changes. The reference register is picked before the parasitics are read, and release 1.1's clock gates raised the mean arrival by 0.49 ps, which moved the pick to a register clocked 4.9 ps earlier after extraction and sharing less of the tree with the output launches (integration document, section Release 1.2).
     - Closed: ``make port-reference`` prints each release's reference register, and the fall of each output group equals the reference's change plus the change of common-path credit. Release 1.2 keeps release 1.1's reference. Release 1.3 was signed off from a clean checkout of its code (run signoff6, with its release run release4). The sign-off of releases 1.0 to 1.2 again, which shows releases 1.0 and 1.1's recorded figures, runs from one clean checkout with release 2.0's and is still to run (README, head).
   * - S5
     - The plan counted 80 sparse edge nodes on the workload by support alone; the expected counters give ``NODES_SPARSE`` = 135 of 1,271, and the 512-dot figure was a count by support too.
     - medium
     - The plan quotes the workload's 135, and the 512-dot figure is to come from the model on a real scene.
     - Closed in release 1.3. The case generator takes ``MIN_SPOTS``, and the model gives 135 of 1,271 nodes kept on the workload at 6, and for the 512-dot layout 1,103 at 6 and 378 at the recommended 4 (``model/test_min_spots.py``). ``make bench-min-spots`` checks counters, node words and output pixels at 0, 2, 6 and 15.
   * - S6
     - The locked cluster unit bench instantiates ``solver_cluster`` by named ports and has no ``min_spots``. On release 1.3's patched RTL the new input is left open, reads 0, and every node goes to the solver, so that bench fails (``node N: event 0, expected 2``), against the plan's claim that every locked bench passes unchanged.
     - medium
     - The cluster keeps the port, since the loader that compares is inside it. The locked bench runs unedited on release 1.3's RTL with the input held at 6 by a module bound into ``solver_cluster`` (``tests/release13/min_spots_after_reset.sv``).
     - Closed in release 1.3: ``make bench-1.3-cluster`` passes in Verilator and in the simulator, and without the bound module the bench fails as found (``make bench-1.3-cluster-bad``).
   * - G1
     - A layout made anew from synthesis would take its spare groups during placement, with two ``SDFHx1`` a group whose clocks are tied. Both scan stitches take every scan flop: the first stops on a flop without a clock, and the leaf-net restitch puts the spare flops into the chains, which the scan check fails. The spare planner also takes only filler space, and there are no fillers before routing.
     - high
     - Release 2.0 plans its spares on the free sites of the rows after the clock tree and its restitch, and places them before routing (``flow/grade_spares.tcl``, ``scripts/spare_plan.py --space sites``), so no stitch sees them; the planner's filler mode is unchanged for release 1.2.
     - Closed by release 2.0's layout (runs grade1 and grade2): 16 chains of 1,030 to 1,031 flops with no spare in a chain (``make g13-check-floorplan``), 2,096 spare cells in 109 groups with no cell beyond 15 um and the mix at each place (``make g13-check-spares``), no cell moved in legalization. The scan shift passes through every chain of release 2.0's netlist (``make g13-check-scan``, on the working build and in CI, run ci9).
   * - G2
     - Release 1.0's clock step takes every SRAM clock pin off the tree and feeds it from a new buffer on an ungated leaf. On the patched RTL the 15 SRAM gates would then drive nothing: power back near release 1.0's ungated 108.99 mW, more at 1.3 GHz (run eco1), an equivalence failure at the macro clocks, and the spot table's gate enables short at 769 ps with clock gates barred from repair.
     - high
     - Release 2.0's clock step (``flow/grade_cts.tcl``) keeps each gate: the macro's clock buffer is fed from its gate, and the gate from the nearest ungated leaf, moved up the tree until the macro pin is no later than the flops' mean. The spot table's four gates are SLVT. Release 1.0's clock step is unchanged. The gate enables are a class of the timing study.
     - Closed by runs study1 and grade2: no gate enable within 25 ps after the tree, every gate wired to its macro in the synthesized and the final netlist (``make g13-check-gates``), each gate's enable setup at SS listed (``make g13-macro-report``, worst +41.5 ps at the spot table's bank 0), sign-off ``equiv`` with 1,509 of 1,509 macro inputs proved, and 64.32 mW at 1.3 GHz against the goal of 75.
   * - G3
     - Sign-off runs every bench at the design description's first clock period and takes power from the workload run, so with ``core_clk`` at 0.833 ns no bench would run at the grade's clock and power would be taken at 1.2 GHz's rate, below the grade's.
     - medium
     - Release 2.0's design description (``make g13-design``) gives ``core_clk`` a period and target of 0.769 ns.
     - Closed by run grade2: the benches ran at 0.769 ns, ``period_ns`` 0.769 meets its goal of at most 0.769, and ``power_mw`` 64.317 its goal of at most 75.
   * - G4
     - A floorplan redone from synthesis places the pins again: the pin windows follow the macro positions and the pins' order within them follows the netlist, and the LEF abstract's supply pins are the M9 straps, so a moved macro, pin or strap breaks ``[frozen]`` and the drop-in.
     - medium
     - Release 2.0 runs release 1.0's floorplan stage and then places every signal pin as release 1.3's final DEF has it (``flow/grade_floorplan.tcl``); the macro columns and the M8/M9 mesh come out as release 1.3's. Fences, placement, the M5 to M7 straps, the tree and repair are the flow's.
     - Closed by runs study1 and grade2: ``make g13-floorplan-check`` (die area, 225 pins in order, 15 macros and 4,393 M8/M9 wires equal release 1.3's; it fails on a copy with one pin moved, ``make g13-floorplan-check-bad``), ``make g13-lef-pins`` (227 pins equal release 1.3's abstract), and sign-off ``[frozen]`` against release 1.3's DEF with no change to ports, pins, pin order or outline.
   * - G5
     - Copies of the register-file read multiplexer, each for one unit's operand flops, would be folded back into one by synthesis where they share entries and select flops.
     - medium
     - Copies are made only where the timing study calls for them, each with its own select flops, and the netlist is checked for them before placement.
     - Closed without copies: the study found the register-file read class at one endpoint within 38 ps at placement (+35.9 ps) and none within 25 ps after the tree (run study1), so release 2.0 takes no speed patch and no copy was made or counted.
