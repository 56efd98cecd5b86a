# glomma-cdp

glomma-cdp is a content-directed pointer prefetcher. One copy sits beside each
L2 cache of a 48-core server processor. It scans every 64-byte L2 fill for
words that look like virtual addresses near the line's own address, learns
which word slots of which load signatures lead to timely prefetches,
translates the chosen pointers through its own TLB and sends prefetch
requests for their lines back to the L2, down to a recursion depth of four.
The block is hardened once in ASAP7 as the flat partition `glomma_cdp` at a
1.06 GHz core clock (943 ps) and placed 48 times.

![Routed glomma_cdp, 200.34 um square with the north-east quarter cut out](doc/layout.png)

The picture is the routed layout of runs 005 and 006 without the supply mesh. The IR
maps of the virus case are [doc/ir_vdd.png](doc/ir_vdd.png) and
[doc/ir_vss.png](doc/ir_vss.png).

The block is not signed off. The layout figures below come from run 006, a
whole `make signoff` from a clean checkout of commit 6f6171d, which rebuilt
everything to GDS: 27 of sign-off's checks passed in both modes and at every
corner, and every own check passed. The one miss is the mutant bar over all
modules, listed in [signoff/pending](signoff/pending) with its figure.
Later commits change only the testbench, the documents, the picture
script, CI and the open-item list, so the RTL, constraints and layout
scripts are those of run 006. The RTL is frozen
at commit 295c089, and the outline (200.34 x 200.34 um, a bounding box of
40,136.1 um2) is fixed with it (see the specification, section Sizes and
margins). The run table and records are in [runs/](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | setup slack +22.2 ps (func, SS) | 006 |
| Hold at FF, 8 ps uncertainty | no violation | hold slack +7.3 ps (func and shift, FF) | 006 |
| Control clock, divided and synchronous | 1,886 ps | timed with the core clock, included above | 006 |
| Scan shift clock | 100 MHz | setup slack +7.45 ns (shift, SS) | 006 |
| Throughput, sustained workload | 1,000 fills and 1,000 prefetches per 1,000 cycles | 1,000 and 1,000 | 006 (workload run) |
| Fill-to-request latency without contention | at most 11 cycles | 9 cycles | 006 (latency run) |
| Cells | about 50,000, at most 100,000 | 50,220 synthesized, 60,503 placed with scan, tree and repair | 006 |
| Macros | nine, 5,637.9 um2 | nine, 5,638.0 um2 | 006 |
| Utilization over the L-shaped core, routed | 53% | 53.0% | 006 (own check) |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire above M7 | 006 |
| SLVT share | at most 32% of cells | 3.1% | 006 (own check) |
| Clock skew over all sinks with macros | at most 80 ps | 67.3 ps at SS, 32.3 ps at FF (own check); 27.6 ps over registers (sign-off) | 006 |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 0.71% VDD, 0.86% VSS | 005, 006 |
| Macro power for IR | 2.0, 1.5 and 1.0 mW | 12.16 mW in all, of which 12.0 the fixed figures and 0.16 the switching of the macros' output wires | 006 |
| Virus power at least every other run | workload highest | 17.03 mW against 14.24 mW (l2_drop), standard cells | 006 (own check) |
| Scan | full scan, 16 chains | 12,793 flops on 16 chains of 799 and 800, all shifted | 006 (own check) |
| DRC, LVS | no error beyond a stock block's | sign-off drc and lvs pass | 006 |
| Testbench | all runs pass, also on the synthesized and final netlists | 12 of 12, gatesim 24 of 24 | 006 |
| Coverage | 90% lines and branches | passes (100% lines, 99.2% branches in a coverage run of the same bench) | 006 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 24 of 30, 18 of 20 (mutant run of the final testbench); 21 of 30 in run 006 | open |

The SRAM views are typical only, so every figure on a path or a drop that
touches a macro is an estimate. The kit has no LVS deck, so sign-off's lvs
check traced the GDS's metal and vias to the cells' pins without extracting
devices, and its drc check ran the deck on 80 of the die's 400 windows. The
flow's own check of the floorplan and scan targets, the equivalence proof of
the placed netlist and sign-off's early check run in CI on every landing.

Generated files are committed with their generators: `doc/layout.png` by
`flow/layout_picture.tcl` (`RESOLUTION=0.5 NO_SUPPLY=1`), the IR maps by
`make ir-maps` from sign-off's drop analysis, and `runs/signoff.csv` by
`make signoff SIGNOFF_ARGS=--record`.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with
its ASAP7 platform in `$FLOW_HOME`, Verilator, and the `signoff` command,
which is the project's sign-off. Make `build/` a link to a scratch folder if
you want the results outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's lock, design, bench and mutant checks, the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout and the floorplan check |
| `make synth` | Synthesis of the RTL at 943 ps |
| `make place`, `make cts`, `make route`, `make final` | The layout flow up to each stage; each stage saves its database |
| `make views` | Hand-off views: GDS, netlist, SPEF, SDC, LEF and Liberty for each corner |
| `make signoff` | Rebuilds everything to GDS and runs the whole sign-off and the project's own checks |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/`, `model/` | The self-checking testbench, the macro models and the reference model |
| `doc/` | Specification, interface, design review and integration notes |
| `constraints/` | Constraints for the functional and the scan shift mode |
| `flow/` | Layout settings and hooks: floorplan, macros, pins, grid, scan, clock tree, repair |
| `tools/` | Everything that names a particular tool, with their versions |
| `scripts/`, `tests/` | The project's own checks and their bad inputs |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The run table and a record of each run that decided something |
