# Vyatka-DFU

Vyatka-DFU is the flood-and-spot depth fusion unit of a time-of-flight camera path. During each flood frame it samples the flood depth around up to 1,024 calibrated dot positions, accumulates the residuals against the dots' spot depths into the normal equations of a 41 x 31 grid of nodes, solves each node's regularized 4 x 4 system in FP32 by LDL^T on two solver clusters, and corrects the next flood frame pixel by pixel. It is one flat ASAP7 block, `vyatka_dfu`, closed at 1.2 GHz in an L-shaped outline, with 15 SRAM macros and about 76,200 cells after synthesis.

![Routed layout](runs/final.png)

**Sign-off:** `make signoff` from a clean checkout of commit 7849351 (run signoff1) gave SIGNOFF PASS, and every check of the project's own passed. RTL is frozen at commit cf83e69 and the outline at 270.864 x 217.080 um. The verdict rests on typical-only SRAM views, which make the SRAM paths, power and IR drop estimates, on SRAMs that are black boxes with their LEF pins in the GDS, DRC and LVS, and on a DRC deck run over a draw of 124 of the die's 616 windows (see `runs/signoff1.rst`). `make views` writes the hand-off views beside the GDS, netlist and SPEF of the final stage: a LEF abstract, Liberty models at SS and FF, each from a session of its own corner, and the SDC. The sign-off run does not judge these views, and no top has read them yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +10.9 ps (sign-off timing, extracted); +148.6 ps at TT, +204.7 ps at FF | signoff1 |
| Register-port clock | 5 ns | met in the same run | signoff1 |
| Setup uncertainty | 25 ps core, 150 ps register port | in the constraints of both modes | signoff1 |
| Hold at SS and FF, 10 ps uncertainty | met | +20.4 ps at SS, +15.0 ps at TT, +8.4 ps at FF, in both func and shift | signoff1 |
| Port budgets | 330 ps in, 415 ps out, 2.25 ns register port | from the mean clock arrival, timed in the same run | signoff1 |
| SLVT share | at most 35% of cells | 9.8% of 92,000 placed cells (`check-targets`) | final6 |
| Static IR drop | at most 3% per rail | 2.23% on VDD, 2.49% on VSS, with 3 mW for each SRAM | signoff1 |
| Cluster bounding box | within 1.5 x cell area / 58%, no overlap | 7,473 and 7,480 um2 against 9,395 and 9,410, no overlap (`check-targets`, placed layout) | final6 |
| Utilization over the L | at most 72% after routing | 61.0% (`check-targets`) | final6 |
| Routing | M1 to M7 for signal, M8 and M9 for power | no overflow, no router violation, signal wires up to M7 (`check-targets`); sign-off routing check passes | signoff1 |
| DRC | no class of error beyond a stock block's | 0 violations in 124 of 616 windows; no wire of the database missing from the GDS | signoff1 |
| Clock trees | flops within 60 ps, insertion at most 450 ps at SS | core_clk 43.3 ps and 350.0 ps, reg_clk 2.1 ps and 326.4 ps at SS; 23.1 and 2.8 ps at FF | final6 |
| Scan | 16 chains, equal within one flop | 1,014 and 1,015 flops, all 16 shift through (`check-scan`) | final6 |
| Frame throughput | at most 307,264 cycles a frame | 307,230 | bench workload |
| Node interval | at most 48 cycles | 48 | bench workload |
| Coverage | 90% of lines and branches | 97.7% of lines, 95.8% of branches | signoff1 |
| Planned size | about 88,000 placed cells | 76,212 cells after synthesis, 92,000 placed without fillers and taps | final6 |

Every run is in `runs/runs.csv`, with a short record of each run that decided something in `runs/`. Runs final6 and grid6 were made from the files committed as 7849351, and run signoff1 from a clean checkout of that commit; the flow is deterministic at its fixed thread count, and the clean rebuild of `make signoff` reproduced final6's figures exactly.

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
| `runs/` | run table, run records and the layout picture |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for which tool runs each step), OpenROAD, Verilator, KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest, and the sign-off command `signoff`, which judges what the project builds. Only its verdict SIGNOFF PASS signs the block off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs two lanes side by side. One runs the model's tests, the generator checks, the unit testbenches and `signoff run --only lock,design,bench,mutants,coverage`. The other takes the layout at full size through detailed routing to GDS and runs `signoff run --early` on the placed DEF, the flow check (untimed endpoints, supplies, unrouted nets, router violations and negative slack that `signoff/pending` does not list), the floorplan, target, scan-shift and four-state reset checks, the equivalence check of the routed netlist, and each check's bad input. Each layout stage saves its database under `build/` and reruns only when the content of its inputs changes. From a clean clone of commit 26ac62b with an empty HOME, `.ci/run` passed every step in 22 minutes on this machine.

    make signoff

rebuilds every stage, runs the whole sign-off command with `--record` and then the project's own checks. The project's checks are listed in the specification's Verification section.
