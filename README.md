# Vyatka-DFU

Vyatka-DFU is the flood-and-spot depth fusion unit of a time-of-flight camera path. During each flood frame it samples the flood depth around up to 1,024 calibrated dot positions, accumulates the residuals against the dots' spot depths into the normal equations of a 41 x 31 grid of nodes, solves each node's regularized 4 x 4 system in FP32 by LDL^T on two solver clusters, and corrects the next flood frame pixel by pixel. It is one flat ASAP7 block, `vyatka_dfu`, closed at 1.2 GHz in an L-shaped outline, with 15 SRAM macros and about 76,200 cells after synthesis.

![Routed layout](runs/final.png)

The routed layout of run final6 (first RTL freeze), drawn by `make picture`: cluster 0 dark blue, cluster 1 light blue, accumulator and band manager orange, sampler green, stream front yellow, apply lane and correction store purple, register port red, repair and clock buffers grey, SRAM macros dark grey, pins as marks on the edges in the colour of their unit, and the notch dark.

**Sign-off:** the RTL is frozen at commit d74d8b6, after the fixes of the second design review (gain-term regularization, a z range of 8,191, the frame wrap, and array indices that stay in range), and the outline at 270.864 x 217.080 um. The front sign-off of that RTL passes (`signoff run --only lock,design,bench,mutants,coverage`, run front3), and so do the early sign-off of its synthesized netlist and the equivalence of that netlist with the RTL. Its layout has not been signed off. The layout tool is missing from this machine since 2026-12-23, OpenROAD stands in for it (see `tools/README.rst`), and the stand-in flow reached a legal placement (-54.3 ps of setup slack before the clock tree) and then stopped at the clock tree stage (run place9). The last SIGNOFF PASS is `make signoff` from a clean checkout of commit 7849351 (run signoff1), on the layout of the first RTL freeze (commit cf83e69); its layout figures below are for that RTL. That verdict rests on typical-only SRAM views, on SRAMs that are black boxes with their LEF pins in the GDS, DRC and LVS, and on DRC draws of 124 of the die's 616 windows, four more of which found nothing (run drcdraws1). On the specification's bump map that layout drops 3.78% on VSS (run bumps1), above the 3% limit, so the macro grid over the SRAMs was made denser for the next layout.

## Targets

Timing, layout, drop and DRC figures are those of the first RTL freeze's layout (runs final6 and signoff1); the bench, coverage and size figures are those of the second freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +10.9 ps (sign-off timing, extracted); +148.6 ps at TT, +204.7 ps at FF | signoff1 |
| Register-port clock | 5 ns | met in the same run | signoff1 |
| Setup uncertainty | 25 ps core, 150 ps register port | in the constraints of both modes | signoff1 |
| Hold at SS and FF, 10 ps uncertainty | met | +20.4 ps at SS, +15.0 ps at TT, +8.4 ps at FF, in both func and shift | signoff1 |
| Port budgets | 330 ps in, 415 ps out, 2.25 ns register port | from the mean clock arrival, timed in the same run | signoff1 |
| SLVT share | at most 35% of cells | 9.8% of 92,000 placed cells (`check-targets`) | final6 |
| Static IR drop | at most 3% per rail, of the 0.7 V supply | 2.23% on VDD, 2.49% on VSS with the VSS feed points 12.5 um off the bump map; 3.78% on VSS on the specification's bump map (fails) | signoff1, bumps1 |
| Cluster bounding box | within 1.5 x cell area / 58%, no overlap | 7,473 and 7,480 um2 against 9,395 and 9,410, no overlap (`check-targets`, placed layout) | final6 |
| Utilization over the L | at most 72% after routing | 61.0% (`check-targets`) | final6 |
| Routing | M1 to M7 for signal, M8 and M9 for power | no overflow, no router violation, signal wires up to M7 (`check-targets`); sign-off routing check passes | signoff1 |
| DRC | no class of error beyond a stock block's | 0 violations in 124 of 616 windows in each of five draws; no wire of the database missing from the GDS | signoff1, drcdraws1 |
| Clock trees | flops within 60 ps, insertion at most 450 ps at SS | core_clk 43.3 ps and 350.0 ps, reg_clk 2.1 ps and 326.4 ps at SS; 23.1 and 2.8 ps at FF | final6 |
| Scan | 16 chains, equal within one flop | 1,014 and 1,015 flops, all 16 shift through (`check-scan`) | final6 |
| Frame throughput | at most 307,264 cycles a frame | 307,230 (workload and the frame wrap of the wrap run) | front3 |
| Node interval | at most 48 cycles | 48 | front3 |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.6% of branches; mutants 30 of 30 and 18 of 20 control | front3 |
| Planned size | about 88,000 placed cells | 76,934 cells after synthesis at d74d8b6; 92,000 placed without fillers and taps at the first freeze | synthesis, final6 |

Every run is in `runs/runs.csv`, with a short record of each run that decided something in `runs/`. Runs final6 and grid6 were made from the files committed as 7849351, and run signoff1 from a clean checkout of that commit; the flow was deterministic at its fixed thread count with the layout tool, and the clean rebuild of `make signoff` reproduced final6's figures exactly. Whether the stand-in repeats exactly has not been checked.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and its accuracy tests |
| `tb/`, `tests/` | top-level testbench, unit testbenches, cases and their generators |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts: floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `views/` | the committed hand-off views (LEF abstract, Liberty at SS and FF, pin table), which sign-off holds to the rebuilt ones |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for which tool runs each step), OpenROAD, Verilator, KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest (installed by `.ci/run` as Debian packages), and the sign-off command `signoff`, which judges what the project builds. Only its verdict SIGNOFF PASS signs the block off. Where the machine lacks the layout tool, OpenROAD runs the same layout scripts; `tools/README.rst` says what that changes.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs two lanes side by side. One runs the model's tests, the generator checks, the unit testbenches and `signoff run --only lock,design,bench,mutants,coverage`. With the layout tool, the other takes the layout at full size to GDS and runs `signoff run --early` on the placed DEF, the flow check, the floorplan, feed-point, hold-buffer, target, scan-shift and four-state reset checks, the equivalence check of the routed netlist, and each check's bad input; from a clean clone of commit 26ac62b with an empty HOME, `.ci/run` passed every step in 22 minutes. With OpenROAD standing in, whose placement stage alone took 37 minutes, the layout lane stops at the floorplan: it runs the feed-point check, the equivalence of the synthesized netlist with the RTL, `signoff run --early` on the synthesized netlist and the bad inputs that need no layout, and the first line of the CI log says which lane ran. Each layout stage saves its database under `build/` and reruns only when the content of its inputs changes.

    make signoff

rebuilds every stage, writes the hand-off views, runs the whole sign-off command with `--record` and then the project's own checks, the top check among them. The project's checks are listed in the specification's Verification section.

    make views

writes the hand-off views from the final database: GDS, netlist and SPEF, a LEF abstract of the L with the notch left free, Liberty models at SS and FF (each from a session of its own corner), the SDC of both modes, a pin table and a manifest. The abstract, models and pin table are also committed in `views/`, and sign-off compares them with the rebuilt ones (`make update-views` refreshes them). `make check-top` reads the views into a small top and times every port group at SS and FF. The subsystem's reference is `doc/integration.rst`.
