# Vyatka-DFU

Vyatka-DFU is the flood-and-spot depth fusion unit of a time-of-flight camera path. During each flood frame it samples the flood depth around up to 1,024 calibrated dot positions, accumulates the residuals against the dots' spot depths into the normal equations of a 41 x 31 grid of nodes, solves each node's regularized 4 x 4 system in FP32 by LDL^T on two solver clusters, and corrects the next flood frame pixel by pixel. It is one flat ASAP7 block, `vyatka_dfu`, closed at 1.2 GHz in an L-shaped outline, with 15 SRAM macros and about 76,900 cells after synthesis.

![Routed layout](runs/final.png)

The routed layout of run final10 (release 1.0), drawn by `make picture`: cluster 0 dark blue, cluster 1 light blue, accumulator and band manager orange, sampler green, stream front yellow, apply lane and correction store purple, register port red, repair and clock buffers grey, SRAM macros dark grey, pins as marks on the edges in the colour of their unit, and the notch dark.

**Latest release: 2.1** (code at commit 600d360), the 1.3 GHz speed grade of release 1.3's function with two faults of the RTL mended: a frame cut short while an earlier cut frame's nodes are handed out no longer corrupts the next frame's fit, and every spot word taken up to a frame's first pixel is in that frame's dot table. It is a new layout at 769 ps in release 1.3's outline, pins and macros. Release 2.1 is signed off: `make signoff-2.1` from a clean clone of commit ec50129 (the commits after 600d360 change only documents and records) gave SIGNOFF PASS with every own check and bench passing and every figure equal to run grade3's (run signoff7); and the release run (`--release`) on the working build gave SIGNOFF PASS with no release bar failed (run release6); see Release 2.1 below. At 1.2 GHz the latest release is 1.3 (code at commit c925a89, the register `MIN_SPOTS` made in metal on release 1.2's spare cells), signed off by `make signoff-1.3` from a clean clone of commit 7a7c9f4 (run signoff6) with its release run release4.

**Closed and open.** Releases 1.0 to 1.3 are signed off: 1.0 by a clean `make signoff` of commit 8315218 (run signoff3), 1.1 of commit 9be1b4d (run signoff4), 1.2 of commit 6ad2865 (run signoff5) and 1.3 of commit 7a7c9f4 (run signoff6, with its release run release4). Releases 1.0 to 1.2 have not been signed off again since release 1.2's commit: their final DEFs were rebuilt byte for byte in runs signoff6, grade3, ci10 and signoff7, but their sign-off figures were not produced again. Releases 1.0 to 1.3 and release 2.0 (commit b8f0a0e, the 1.3 GHz speed grade without the frame fixes, never released) carry two faults of the RTL: a second frame cut short while an earlier cut frame's nodes are handed out corrupts the next frame's fit, and a spot word taken in the edges just before a frame's first pixel can miss that frame's table, while the spot port still takes words after that pixel (run frames1). Release 2.1 mends both on the speed grade (runs frames1, grade3 and signoff7). The mend was not carried into a layout at 1.2 GHz, and release 2.1 is signed off at 769 ps alone; no sign-off of its layout at 833 ps has been run. Releases 1.0 to 1.3 keep their stages in the build and in CI, because release 1.3's final DEF is release 2.1's drop-in reference for its pins and its `[frozen]` start.

**Sign-off basis.** The RTL is frozen at commit d74d8b6, after the fixes of the second design review, and the outline at 270.864 x 217.080 um. Releases 1.1 to 1.3 are changes of release 1.0's layout, each an ECO stage with its own sign-off configuration over the same locked limits. Every verdict rests on typical-only SRAM views, on SRAMs that are black boxes with their LEF pins in the GDS, DRC and LVS, and on DRC draws of windows of the die (the sign-off draw of 124 of 616 windows, and four more on release 1.0's layout before its last change, run drcdraws2), not on a check of every window.

## Targets

Figures are those of the released layout (runs final10 and signoff3) and of its front sign-off (run front4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +18.5 ps (sign-off timing, extracted); +157.2 ps at TT, +207.4 ps at FF | signoff3 |
| Register-port clock | 5 ns | met in the same run | signoff3 |
| Setup uncertainty | 25 ps core, 150 ps register port | in the constraints of both modes | signoff3 |
| Hold at SS and FF, 10 ps uncertainty | met | +18.3 ps at SS, +10.7 ps at TT, +5.0 ps at FF, in both func and shift | signoff3 |
| Port budgets | 330 ps in, 415 ps out, 2.25 ns register port | from the mean clock arrival, timed in the same run; port-register skew 13.1 ps at SS | signoff3 |
| SLVT share | at most 35% of cells | 11.1% of 88,990 placed cells (`check-targets`) | final10 |
| Static IR drop | at most 3% per rail, of the 0.7 V supply | 2.36% (16.5 mV) on VDD, 2.76% (19.3 mV) on VSS on the specification's bump map | signoff3 |
| Cluster bounding box | within 1.5 x cell area / 58%, no overlap | 7,543 and 7,563 um2 against 9,472 and 9,462, no overlap (`check-targets`, placed layout) | final10 |
| Utilization over the L | at most 72% after routing | 60.6% (`check-targets`) | final10 |
| Routing | M1 to M7 for signal, M8 and M9 for power | no overflow, no router violation, signal wires up to M7 (`check-targets`); sign-off routing check passes | signoff3 |
| DRC | no class of error beyond a stock block's | no judged marker in the sign-off draw, nor in four more draws on the layout of run final9; no wire of the database missing from the GDS | signoff3, drcdraws2 |
| Clock trees | flops within 60 ps, insertion at most 450 ps at SS | core_clk 33.1 ps and 339.0 ps, reg_clk 2.5 ps and 331.6 ps at SS; 19.4 and 2.3 ps at FF | final10 |
| Scan | 16 chains, equal within one flop | 1,030 and 1,031 flops, all 16 shift through (`check-scan`) | signoff3 |
| Frame throughput | at most 307,264 cycles a frame | 307,230 (workload and the frame wrap of the wrap run) | front4 |
| Node interval | at most 48 cycles | 48 | front4 |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.6% of branches; mutants 30 of 30 and 20 of 20 control with the state bench, 18 of 20 by the main testbench alone | signoff3 |
| Planned size | about 88,000 placed cells | 76,934 cells after synthesis at d74d8b6; 88,990 placed without fillers and taps | synthesis, final10 |

Every run is in `runs/runs.csv`, with a short record of each run that decided something in `runs/`. The flow is deterministic at its fixed thread count: the clean checkout of run signoff3 rebuilt run final10's final DEF byte for byte.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and its accuracy tests |
| `tb/`, `tests/` | the locked top-level and unit testbenches in `tb/`; the project's own benches, checks, cases and their generators in `tests/` |
| `constraints/` | SDC for the `func` and `shift` modes, release 1.3's multicycle paths into `MIN_SPOTS`, and the speed grade's constraints at 769 ps in `constraints/1g3` |
| `flow/` | layout scripts: floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final views, the ECO stages of releases 1.1 to 1.3, and the speed grade's own floorplan, clock and spare steps (`grade_*.tcl`) and study report |
| `eco/` | the RTL patches of releases 1.1, 1.3 and 2.1, and the make includes of each ECO release's stage, views and checks, with the committed spare needs and spare roles |
| `grade/` | the make includes of the 1.3 GHz speed grade (release 2.1): its RTL, stages in `build/1g3`, views, checks, sign-off target and timing study |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.3 and 2.1 (`vyatka_dfu-1g3.toml`), the specification's limits and the open items |
| `views/` | the committed hand-off views (LEF abstract, Liberty models, pin table) of release 1.0, and of releases 1.1 to 1.3 and 2.1 in `views/power`, `views/spares`, `views/minspots` and `views/1g3`, which sign-off holds to the rebuilt ones |
| `runs/` | run table, run records, the sign-off figures and the layout pictures |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for which tool runs each step), OpenROAD, Verilator, KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest (installed by `.ci/run` as Debian packages), and the sign-off command `signoff`, which judges what the project builds. Only its verdict SIGNOFF PASS signs the block off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs three lanes. The front lane runs the model's tests, the generator checks, the unit testbenches, `signoff run --only lock,design,bench,mutants,coverage`, the capture bench on both RTLs, the equivalence of release 1.0's and the patched RTL, the count of release 1.3's spare needs against its committed copy, release 1.3's benches on its patched RTL (every locked bench, the cluster bench with its bound holder, the register-port and write-hold benches and the `MIN_SPOTS` benches against the model), and release 2.1's benches (`make bench-2.1`: release 1.3's benches again on release 2.1's RTL, and the frame benches of the specification's Verification section on one and on two clusters), each with its bad input. Beside it the layout lane takes the layout at full size to GDS, then the ECO stage of release 1.1, release 1.2's spare stage and release 1.3's metal change; it then runs `signoff run --early` on the placed DEF, the flow check, the floorplan, feed-point, hold-buffer, target, scan-shift and four-state reset checks, the equivalence check of the routed netlist, the same checks on each later layout, and each check's bad input, the stop on a missing layout tool among them. Once releases 1.0 to 1.3 are built, the grade lane lays release 2.1 out anew to GDS and runs its views and own checks (drop-in floorplan and LEF pins, flow, targets, chains, hold buffers, top checks in every model, scan shift, reset, SRAM gates, spares, shift macros) with their bad inputs, beside the layout lane's checks. From a clean clone of commit ec50129 with an empty HOME, `.ci/run` passed every step in 50 minutes (run ci10 in `runs/runs.csv`): the layout lane had releases 1.0 to 1.3 built after 19 minutes, the grade lane then took 14 minutes with release 2.1's final DEF byte for byte that of the working build, and the front lane, which now also runs `bench-2.1` (11 minutes) and `bench-frames-bad`, ended last. Its last 11 minutes shared the machine with a clean build of release 2.1 for sign-off; the run before the frame benches, ci9 from commit 2315ad0, took 31 minutes. Each layout stage saves its database under `build/` and reruns only when the content of its inputs changes. A step whose tool is missing from the machine stops and names the tool, and no other tool runs it.

    make signoff

rebuilds every stage, writes the hand-off views, runs the whole sign-off command with `--record` and then the project's own checks, the top check among them, for release 1.0, then for release 1.1's ECO (`signoff/vyatka_dfu-power.toml`), release 1.2's spares (`signoff/vyatka_dfu-spares.toml`) and release 1.3's metal change (`signoff/vyatka_dfu-minspots.toml`). Each sign-off run takes 40 to 55 minutes and up to 38 GB, so the four run one after another, and the whole takes about 4 hours. `make signoff-2.1` builds release 1.3 for its drop-in start, lays release 2.1 out anew, and runs its views, its sign-off (`signoff/vyatka_dfu-1g3.toml`), its own checks and its benches. `make signoff-1.0` to `make signoff-1.3` sign off one release each, still rebuilding its stages from release 1.0: about 65 minutes for release 1.2 from a clean checkout (run signoff5), and about as long for each of the others, estimated from run signoff4. The project's checks are listed in the specification's Verification section.

    make views

writes the hand-off views from the final database: GDS, netlist and SPEF, a LEF abstract of the L with the notch left free, Liberty models at SS and FF (each from a session of its own corner), the SDC of both modes, a pin table and a manifest. The abstract, models and pin table are also committed in `views/`, and sign-off compares them with the rebuilt ones (`make update-views` refreshes them). `make check-top` reads the views into a small top and times every port group at SS and FF. The subsystem's reference is `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 8315218. The repository carries no tag, so each release is named by its commit. `make signoff` from a clean checkout of that commit gave SIGNOFF PASS with `--record`, and every one of the project's own checks passed (run signoff3). The sign-off command's release run, `signoff run signoff/vyatka_dfu.toml --release`, on the same build gave SIGNOFF PASS with no release bar failed (run release1). At a release the mutant check counts the main testbench alone, which catches 18 of 20 control mutants against a bar of 14.

The hand-off set is what `make views` writes into `build/views`, with `manifest.txt` giving each file's size and SHA-256 and the commit it was built from. The manifest of the release is in `runs/release1.rst`.

| File | Content |
|---|---|
| `vyatka_dfu.gds` | the final GDS, SRAMs as black boxes with their LEF pins |
| `vyatka_dfu.lef` | LEF abstract of the L, with the notch left free (also in `views/`) |
| `vyatka_dfu.v` | final netlist, without fillers and taps |
| `vyatka_dfu_ss.lib`, `vyatka_dfu_ff.lib` | timing models at SS and FF, functional mode (also in `views/`) |
| `vyatka_dfu.spef` | extraction of the final layout, for both corners |
| `vyatka_dfu_func.sdc`, `vyatka_dfu_shift.sdc` | constraints of both modes as the layout resolves them |
| `vyatka_dfu_pins.rst` | pin table (also in `views/`, not in the manifest) |
| `manifest.txt` | sizes and SHA-256 of the files above but the pin table |

To rebuild the set, check out commit 8315218 on a machine with the tools named under Building and testing, and run `make views` (about 10 minutes) or `make signoff` (about 55 minutes and up to 36 GB, with the sign-off run and the project's checks). The flow is deterministic at its default of 6 threads, so the rebuilt files equal the manifest's. `doc/integration.rst` describes how a top uses them.

Known limits of the release:

- The SRAM views are typical only. Paths through the SRAMs carry 10% derates and are estimates, as are the SRAMs' power and IR drop (3 mW a macro).
- The SRAMs are black boxes with their LEF pins in the GDS, DRC and LVS.
- DRC ran on windows of the die: 124 of 616 in the sign-off run, and four more draws of 124 on the layout of run final9 (run drcdraws2), none with a judged marker.
- The models cover the functional mode at SS and FF. There is no model of the shift mode and none at TT.
- The rtl check proves 15,922 of the 16,491 registers' next states and rests the other 569 compare points on 20,000 random cycles in 64 runs.
- Mutants 97 and 106 are caught only by the state bench, which the mutant check counts but a release does not. By the main testbench alone the control mutants stand at 18 of 20, above the bar of 14.
- The top check tests the abstract's shapes for overlap only. No router has connected a top to the block, and no DRC has been run on a top with it.
- `signoff/pending` is empty: no item of the specification is open.

## Release 1.1

Release 1.1 gates the clock of each SRAM macro with the macro's chip enable, as an ECO on release 1.0's routed database, and brings the block's power at TT on the workload from 108.99 mW to 62.97 mW against a goal of at most 75 mW. In release 1.0, 48.4 mW went into the SRAM views' clock energy, which the views charge on every clock edge whether or not the macro is enabled, while the macros are enabled in 0.2% to 22% of the cycles (specification, section Power). The saving rests on those views: a compiled macro whose view conditions its clock energy on the chip enable would show a smaller one.

- RTL: `eco/clock_gates.patch` gives each SRAM wrapper a `clock_gate` on its chip enable, with `scan_en` as test enable. Make applies it to a copy of `rtl/` in `build/eco/rtl` (`make eco-rtl`) and synthesizes the copy. `rtl/` and release 1.0's scripts are unchanged, so make still rebuilds release 1.0's database.
- Layout: `flow/eco.tcl` (`make eco`) puts the 15 gates ahead of the macros' clock buffers in release 1.0's final database, with every start cell held, repairs the spot table's gate enables and one slew and one hold miss, and routes the 51 changed nets again: 18 cells added, 7 resized, none moved (run eco1).
- Sign-off: `signoff/vyatka_dfu-power.toml` is a variant of `vyatka_dfu` over the same locked limits, with release 1.0's final layout as its `[frozen]` start and `power_mw` at most 75 as its goal. Its views are committed in `views/power`.

| Figure | Release 1.0 (signoff3) | Release 1.1 (eco1) |
|---|---|---|
| Power at TT on the workload | 108.99 mW | 62.97 mW |
| SRAM views, clock energy | 48.38 mW | 2.64 mW |
| Setup, worst, SS | +18.5 ps | +18.0 ps |
| Hold, worst, FF | +5.0 ps | +2.1 ps |
| Gate enable setup at SS, worst | | +34.7 ps (at least 25 asked) |
| IR drop, VDD / VSS | 2.36% / 2.76% | 1.48% / 1.44% |
| SLVT share | 11.1% | 11.1% |

Release 1.1 is commit 9be1b4d, named by its commit as release 1.0 is. `make signoff` from a clean checkout of that commit gave SIGNOFF PASS for both configurations, with the ECO's goal met, and every one of the project's own checks passed on both layouts (run signoff4). The release run on the ECO's configuration, `signoff run signoff/vyatka_dfu-power.toml --release`, on the same build gave SIGNOFF PASS with no release bar failed (run release2). The commits after it change only documents and run records.

To rebuild release 1.0, check out commit 8315218 and run `make views` or `make signoff` as above. To rebuild release 1.1, check out commit 9be1b4d and run `make eco-views` (release 1.0's flow, then the ECO and its views, about 15 minutes), which writes release 1.1's hand-off set into `build/eco/views`, or `make signoff` (about 2 hours), which signs off both. The flow is deterministic at its default of 6 threads: the clean checkout of run signoff4 rebuilt both final DEFs byte for byte. The manifest of release 1.1's set is in `runs/signoff4.rst`, and `doc/integration.rst` gives what changed for a top.

Known limits of release 1.1, beyond those of release 1.0 above:

- The saving rests on SRAM views that charge clock energy on every edge. A compiled macro whose view conditions its clock energy on the chip enable would show a smaller saving.
- The worst hold at FF fell from +5.0 to +2.1 ps, at a moment bank's data input behind the later macro clock.
- This line said at first that the flow's shift scenes do not time the SRAM macros, because a clock gate with `scan_en` at 1 passes no edge. That was wrong: the gate is open, and the flow's timer did time the macros in shift (worst shift hold at FF 2.9 ps, at a moment bank's input). OpenSTA alone drops the gate's rising arc there (`doc/integration.rst`, section Release 1.2), and `make shift-macros` now reports every macro input in shift. The comment in `flow/eco.tcl` repeats the wrong statement and stays, since release 1.1's scripts are not edited.
- The RTL equivalence rests on two one-way proofs through the patched netlist, since the checker takes only a netlist as its second design. 14 of the 15 differing `clk` pins are named by its diagnosis, not refuted with a trace.
- The capture bench runs on the RTL only, in the project's simulator. A late capture was caught by the locked top-level testbench too in every copy tried, so no escape that only the capture bench catches has been shown.
- No flop group is gated. The groups that the workload clocks without a change of value draw 4.3 mW and are listed for the next RTL freeze (specification, section Power).
- DRC ran on windows of the die. Fifteen draws besides sign-off's on release 1.1's layout judged 368 of the 616 windows with no judged marker (run drcdraws3). 248 were never judged: 98 empty notch windows, 128 mostly under SRAMs, 12 rows of fillers and taps, 7 strips along the notch's floor, and 3 windows with logic (1,10, 3,11 and 3,12). The draw favours windows with many wires, so more seeds would not cover the die.

## Release 1.2

Release 1.2 adds spare cells to release 1.1's layout, so that a later change of function can be made in metal alone, and completes the hand-off models. Release 1.3, a programmable spot minimum as a metal-only change, comes next, and its needs size the spares.

- Spares: `flow/spares.tcl` (`make spares`) puts 108 groups, 2,080 RVT cells named `spare_*`, into release 1.1's filler space as `scripts/spare_plan.py` plans them, holds every start cell and routes only the 216 tie nets. 90 groups stand on a 23 um triangular grid, 2 more close the reach, and 16 richer groups stand beside the core register block and the two solver loaders, where they hold twice what release 1.3's change needs. Every placed cell lies within 14.4 um of a group (run spares1, specification, section Spare cells).
- Release 1.3's change: `eco/min_spots.patch` adds `MIN_SPOTS` on top of the clock-gate patch. No release applies it. `make spare-needs` synthesizes it and counts its cells by type at each place, and `eco/spare_needs.tsv` is the committed copy that the spare stage reads.
- Models: Liberty for scan shift at SS and FF and for the functional mode at TT, each written in a session of its own corner and mode, beside the functional SS and FF models. `make check-top-shift` times the scan ports on the shift models against their 4 ns budgets. `doc/integration.rst` says which model serves which use.
- Sign-off: `signoff/vyatka_dfu-spares.toml` reads release 1.1's patched RTL and netlist, over the same locked limits, with release 1.1's final DEF as its `[frozen]` start and `power_mw` at most 75 as its goal. Its views are committed in `views/spares`.
- Findings of the last review (rows S1 to S6 in `doc/design_review.rst`): the spare mix of S3 and the port-budget trace of S4 close here. The 22 ps fall of release 1.1's output slacks comes from the register that the budgets take as the mean arrival, which release 1.1's gates moved (`make port-reference`). S1, S2, S5, the rest of S3 and S6, a locked cluster bench that fails on release 1.3's RTL, stay open for release 1.3.

| Figure | Release 1.1 (signoff4) | Release 1.2 (spares1) |
|---|---|---|
| Standard cells | 89,008 | 91,088 (2,080 spares) |
| Reach to a spare group, worst | | 14.40 um |
| Setup, worst, SS, func / shift | +18.0 / +767.8 ps | +18.0 / +767.8 ps |
| Hold, worst, FF, func / shift | +2.1 / +2.1 ps | +2.1 / +2.1 ps |
| Power at TT on the workload | 62.97 mW | 62.97 mW |
| Leakage at TT | 2.0892 mW | 2.0894 mW |
| IR drop, VDD / VSS | 1.48% / 1.44% | 1.48% / 1.44% |
| SLVT share | 11.1% | 10.9% |

Release 1.2 is commit 6ad2865; the commits after it change only documents and run records. Its last two code commits add make prerequisites that a clean `make signoff-1.2` found missing (the patched RTL's synthesis and design description, which the configuration and the spare count read); the layout and the configuration are those of the release run. The release run on its configuration, `signoff run signoff/vyatka_dfu-spares.toml --release`, gave SIGNOFF PASS with no release bar failed (run release3). To rebuild release 1.2, check out that commit and run `make spares-views` (release 1.0's flow, release 1.1's ECO, the spare stage and the views), which writes release 1.2's hand-off set into `build/spares/views`, or `make signoff-1.2`.

`make signoff-1.2` from a clean checkout of commit 6ad2865 gave SIGNOFF PASS for release 1.2's configuration, and every one of the project's own checks passed on its layout (run signoff5). It rebuilt the final DEFs of releases 1.0 and 1.1 byte for byte as run signoff4 signed them off, but `make signoff` of all three releases, which would sign off releases 1.0 and 1.1 again on this commit, has not run: the session's time did not allow its three hours.

Known limits of release 1.2, beyond those of release 1.1 above:

- The spares at the three places are sized by synthesis's count of release 1.3's change, which rebuilds the read multiplexer of bits 3:0 and so gives an upper bound: 131 cells at the core register block and 25 at each loader, where the plan had about 4 flops and 50 gates in all. The layout therefore holds 2,080 spare cells, against the plan's 1,300 to 1,600.
- The capture bench is not an extra bench of the configuration: the mutant check builds the benches on its own copies of the RTL, where the bench's hierarchical paths into the SRAM wrappers do not exist, so the bench did not build there (run spares1). It stays an own check on both RTLs.
- Three of the project's checks read release 1.2's layout with the spares set aside, since the spare flops carry no clock and stand in no chain: the flow check's constraint report, the final chain trace and the scan shift's netlist. Each stops when anything but a spare would be set aside.
- The router laid 358 existing nets again beside the tie nets, so `[frozen]` counts 574 nets rerouted.
- No own equivalence run compares release 1.2's netlist with release 1.1's; sign-off's `equiv` and `rtl` checks passed.

## Release 1.3

Release 1.3 makes the spot minimum programmable. A node is kept with its previous coefficients when it has fewer spots than the minimum, and with the constant 6 of releases 1.0 to 1.2 the block keeps 135 of the 1,271 nodes in every frame of the workload, all on the grid's edge, and 1,103 of them with 512 dots. The register `MIN_SPOTS` at 0x009 (bits 3:0, read-write, reset 6, decoded on all 12 address bits) replaces the constant, and the specification recommends 4 for sparse layouts (section Spot minimum). A write takes effect from the first node that each cluster prefetches after it, and the node then waiting in each cluster may use either value (interface document, sections Register map and Where requests meet). At the reset value the block behaves as release 1.2, and every locked bench passes on the patched RTL.

- RTL: `eco/min_spots.patch`, on top of the clock-gate patch, as it landed in release 1.2. `make bench-1.3` runs every locked bench on the patched RTL, the locked cluster bench unedited with `min_spots` held at 6 by a bound module; `make bench-reg-min-spots` checks 0x009 and its twelve one-bit neighbours; `make bench-min-spots` checks counters, node words and pixels against the model at 0, 2, 6 and 15 and across a write in mid-frame.
- Layout: `make min-spots-eco` maps the change onto release 1.2's spares (`scripts/min_spots_eco.py`) and makes the connections on release 1.2's final database, routing only the nets that they touch (`flow/min_spots.tcl`). The four register flops are spares beside the chains of 1,030 flops, clocked from the leaf net of the link that they join, so 15 chains now hold 1,031 flops and one 1,030. `eco/min_spots_roles.tsv` names the role of each of the 139 spares taken. The old constant compare stays in place and drives nothing (run minspots1).
- Timing: the write from the bridge into the four flops, 90 um away in the west arm, has two core cycles, since the bridge holds its address and word for the cycle before every write. `constraints/min_spots.sdc` states it, and `make bench-1.3-write-hold` checks the hold in 134 writes. No path needed a hold repair.
- Masks: the change touches M1 to M7 and V1 to V6 (`make min-spots-masks`), so a respin needs 13 masks.
- Sign-off: `signoff/vyatka_dfu-minspots.toml` reads the patched RTL and its resynthesized netlist, over the same locked limits, with release 1.2's final DEF as its `[frozen]` start (ports, pins, pin order, outline and base layers) and `power_mw` at most 75 as its goal. Its views are committed in `views/minspots`.

| Figure | Release 1.2 (spares1) | Release 1.3 (minspots2) |
|---|---|---|
| Spares used / left | 0 / 1,864 gates and flops | 139 / 1,725: 27 NAND2, 26 NOR2, 23 INV, 6 AOI22, 14 OAI22, 34 BUFx4, 5 BUFx2, 4 SDFHx1 used |
| Reach to a spare left, worst / 99% | 14.40 / 13.01 um | 14.40 / 13.00 um |
| Setup, worst, SS, func / shift | +18.0 / +767.8 ps | +18.0 / +767.8 ps |
| Hold, worst, FF, func / shift | +2.1 / +2.1 ps | +1.6 / +1.6 ps |
| New paths, setup at SS | | MIN_SPOTS to the loaders +119.0 ps, to the read word +288.1 ps |
| core_clk spread / latest arrival, SS | 34.0 / 339.8 ps | 34.1 / 340.2 ps |
| core_clk spread / latest arrival, FF | 20.5 / 174.4 ps | 20.5 / 174.5 ps |
| Power at TT on the workload | 62.97 mW | 62.98 mW |
| Leakage at TT | 2.0894 mW | 2.0894 mW |
| IR drop, VDD / VSS | 1.48% / 1.44% | 1.48% / 1.44% |
| SLVT share | 10.9% | 10.9% |
| Cluster boxes | | unchanged, no cell moved |
| Chains | 16 of 1,030 and 1,031 | 15 of 1,031, 1 of 1,030 |
| `[frozen]` | against release 1.1 | 5 of 5 kept; 0 added, removed, resized or moved; 398 nets rerouted |

Release 1.3's code is commit c925a89; the commits after it change only documents and run records. `signoff run signoff/vyatka_dfu-minspots.toml --record` on the working build of that code gave SIGNOFF PASS with 30 checks passed in 51 minutes (run minspots2), and `make minspots-checks` passed every own check on the same layout. The `rtl` check proved all but 581 of 51,080 compare points and ran those over 20,000 random cycles, as for the earlier releases. The worst hold at FF fell from +2.1 to +1.6 ps, at the moment banks' `wd_in[57]`, where the router relaid a neighbour of the new nets. From a clean clone of commit 7a7c9f4, whose code is c925a89's, `make signoff-1.3` rebuilt every stage from the RTL with the four final DEFs byte for byte those of the working build, and gave SIGNOFF PASS with every own check and bench passing in 81 minutes, with the figures of run minspots2 (run signoff6, `runs/signoff6.rst`). The release run on the same build, `signoff run signoff/vyatka_dfu-minspots.toml --release`, gave SIGNOFF PASS in 52 minutes with no release bar failed: mutants 30 of 30 and 18 of 20 control (survivors 97 and 106, as in releases 1.1 and 1.2), coverage 97.9% of lines and 96.4% of branches (run release4). Release 1.3's hand-off set was written again from that build, and its manifest is in the run record. A CI run from a clean clone of release 1.3's code passed every step (run ci7, commit a6c7339). Not run on release 1.3's code: `make signoff-1.0` to `make signoff-1.2`, which run again with release 2.0.

Known limits of release 1.3, beyond those of release 1.2 above:

- The flops of `MIN_SPOTS` stand in the west arm, because only the chains of 1,030 flops could take them, all of which run there. Their write paths rest on the two-cycle relation above, which a bench checks and no proof shows.
- Synthesis had merged the two loaders' constant compares into one gate tree beside the count register. The count now reaches each loader's compare as four bits and a zero flag of bits 15:4, built beside the count register, on routes buffered with spare `BUFx4`.
- The spares at the core register block's place (release 1.2) were not used: that place was the centre of the module's cells, 60 um east of the bridge and select flops where the change lands. The loaders' places fell short of their counted needs in NOR2 and `BUFx4` and took spares from neighbouring groups.
- The mapping script places by distance alone, without timing, and its first mappings missed setup by up to 482 ps (run minspots1).

## Release 2.1

Release 2.1 is a 1.3 GHz speed grade of release 1.3's function with two faults of the RTL mended, as a drop-in for the same subsystem: `core_clk` at 769 ps at SS with release 1.3's uncertainty, derates and port budgets, crossings and reset inputs bounded by 769 ps and no multicycle path (`constraints/1g3`), in the same outline, pins, pin order and macro set. It is laid out anew from synthesis in `build/1g3` (`grade/1g3.mk`), and its configuration is `signoff/vyatka_dfu-1g3.toml`, over the same locked limits, with goals `period_ns` at most 0.769 and `power_mw` at most 75, and release 1.3's final DEF as its `[frozen]` start (ports, pins, pin order, outline). Its design description, `build/1g3/design.json` (`make g13-design`), gives `core_clk` a period and target of 0.769 ns, so sign-off runs every bench and takes power at 1.3 GHz.

- RTL: release 1.3's patched RTL with `eco/frame_fixes.patch` on top (`make g13-rtl`, in `build/1g3/rtl`). The band manager counts the frames in flight and the pixel front holds a frame's first pixel while the frame before the current one still has rows to load, so that a frame cut short while an earlier cut frame's nodes are handed out keeps its own close and the next frame its own spots. The spot port closes on the edge that takes a frame's first pixel at the flood port, and the first pixel waits until the spot words taken before it are in the dot table. `make bench-2.1` runs release 1.3's benches and the frame benches (`make bench-frames`, run frames1) on this RTL; the frame benches fail on release 2.0's RTL (`make bench-frames-bad`).
- Floorplan: release 1.0's stage, then every signal pin from release 1.3's final DEF (`flow/grade_floorplan.tcl`). `make g13-floorplan-check` holds die area, pins in order, macros and the M8/M9 mesh to release 1.3's DEF, and `make g13-lef-pins` the LEF abstract's pins to release 1.3's.
- Clock step: release 1.0's, except that each SRAM's clock buffer is fed from its own gate and the gate from the nearest ungated leaf, and the spot table's four gates are SLVT (`flow/grade_cts.tcl`).
- Spares: release 1.2's mix and reach, planned on free sites after the clock tree and its restitch (`flow/grade_spares.tcl`, `scripts/spare_plan.py --space sites`); no stitch sees them.
- Routing and final stage: release 1.0's. No ECO stage was needed.

Sign-off (run grade3, `runs/grade3.rst`): `signoff run signoff/vyatka_dfu-1g3.toml --record` on the working build gave SIGNOFF PASS with 30 checks in 63 minutes: setup +17.1 ps at SS and hold +5.1 ps at FF in both modes, 64.39 mW at TT on the workload at 1.3 GHz, IR drop 1.78% on VDD and 1.44% on VSS, mutants 30 of 30 and 20 of 20 control, coverage 98.3% of lines and 96.9% of branches, and `[frozen]` against release 1.3's DEF with no change. Every own check of the grade (`make g13-checks`) and `make bench-2.1` passed on the same build. Its views are committed in `views/1g3`, where the LEF abstract and pin table are byte for byte release 2.0's, and the picture is `runs/1g3.png`. `make signoff-2.1` runs the views, this sign-off, the own checks and the benches; from a clean clone of commit ec50129 it passed every step, rebuilt every final DEF byte for byte and gave figures equal to these (run signoff7). The release run on the working build gave SIGNOFF PASS with no release bar failed: mutants 30 of 30 and 18 of 20 control (survivors 97 and 107, the mutations of releases 1.1 to 2.0), coverage 97.9% of lines and 96.4% of branches (run release6). The hand-off set's manifest is in `runs/grade3.rst`.

| Figure | Release 1.3 (minspots2) | Release 2.0 (grade2) | Release 2.1 (grade3) |
|---|---|---|---|
| core_clk | 833 ps | 769 ps | 769 ps |
| Setup, SS, func / shift | +18.0 / +767.8 ps | +16.3 / +705.1 ps | +17.1 / +706.4 ps |
| Hold, FF, func / shift | +1.6 / +1.6 ps | +5.9 / +5.9 ps | +5.1 / +5.1 ps |
| Power at TT on the workload | 62.98 mW at 1.2 GHz | 64.32 mW at 1.3 GHz | 64.39 mW at 1.3 GHz |
| IR drop, VDD / VSS | 1.48% / 1.44% | 1.42% / 1.43% | 1.78% / 1.44% |
| SLVT share | 10.9% | 15.6% | 15.9% |
| Placed cells | 91,088 | 92,850 | 92,416 |
| core_clk spread / latest arrival, SS | 34.1 / 340.2 ps | 42.5 / 354.8 ps | 46.4 / 366.8 ps |
| SRAM gate enable setup, SS, worst | +34.4 ps | +41.5 ps | +47.7 ps |

Release 2.0 was the same grade without the frame fixes, at commit b8f0a0e, where `make signoff-2.0` builds it (runs grade2 and release5, `runs/grade2.rst`); it was not released. Releases 1.0 to 1.3 and 2.0 carry both faults.

Known limits of release 2.1:

- After a frame cut short, the next frame can take up to 307,264 + 3 x 1,271 x 48 / CLUSTERS cycles (398,776 on two clusters; 359,835 measured after two cut frames of ten pixels, run frames1) instead of 307,264, because each cut frame's nodes are handed to the clusters as aborted nodes, at most two frames are in the band, and a frame's first pixel can be accepted while a one-pixel cut frame's pixel still waits ahead of it in the flood input. The interface states this bound. The frame bench cuts frames of ten pixels only; no bench runs one-pixel cut frames, the case that needs the third hand-out.
- A write to `DOT_COUNT` in mid-frame acts from the next frame, since the sampler reads it at a frame's first pixel (interface, section Where requests meet).
- Its setup margin at SS is +17.1 ps against release 1.3's +18.0 ps.
- The spot table's four SRAM gates are SLVT by a fixed choice of the clock step; the other eleven are RVT with at least 104 ps of enable setup.
- The `rtl` check leaves 574 of 51,086 compare points to random cycles (584 in release 2.0).
- The spare groups carry no change yet.
