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

The picture is the routed layout of run 008 without the supply mesh. The IR
maps of the virus case are [doc/ir_vdd.png](doc/ir_vdd.png) and
[doc/ir_vss.png](doc/ir_vss.png) at the virus power, and
[doc/ir_vdd_125.png](doc/ir_vdd_125.png) and
[doc/ir_vss_125.png](doc/ir_vss_125.png) at 1.25 times it, each with its limit
as a black line on the scale.

## Release 1.0

glomma_cdp is signed off. Run 008 is a whole `make signoff` from a clean
checkout of commit 5da3a8c, which rebuilt everything to GDS: sign-off gave
SIGNOFF PASS (28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge), and every own check passed. The release
run (`signoff run signoff/glomma_cdp.toml --release`) on the same build gave
SIGNOFF PASS with nothing open (29 passed, the record check included), and
`make views` and `make view-check` passed on it. Both are recorded in
[Run 008](runs/008_release.rst). Later commits change only the
documents, the run records, the pictures and runs/signoff.csv. The RTL is
frozen at commit 295c089, and the outline (200.34 x 200.34 um, a bounding box
of 40,136.1 um2) is fixed with it (see the specification, section Sizes and
margins). The run table and records are in [runs/](runs/runs.rst).

## Targets and results

All figures are from run 008 unless the table says otherwise.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | setup slack +23.7 ps (func, SS) |
| Hold at FF, 8 ps uncertainty | no violation | hold slack +6.8 ps (func), +6.5 ps (shift) |
| Control clock, divided and synchronous | 1,886 ps | timed with the core clock, included above |
| Scan shift clock | 100 MHz | setup slack +7.46 ns (shift, SS) |
| Throughput, sustained workload | 1,000 fills and 1,000 prefetches per 1,000 cycles | 1,000 and 1,000 (workload run) |
| Fill-to-request latency without contention | at most 11 cycles | 9 cycles (latency run) |
| Cells | about 50,000, at most 100,000 | 50,220 synthesized, 59,711 placed with scan, tree and repair |
| Macros | nine, 5,637.9 um2 | nine, 5,638.0 um2 |
| Outline | 200.34 um L, at most 40,136.2 um2 | 40,136.1 um2 |
| Utilization over the L-shaped core, routed | 53% | 52.8% (own check) |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire above M7 |
| SLVT share | at most 32% of cells | 3.6% (own check) |
| Clock skew over all sinks with macros | at most 80 ps | 76.6 ps at SS, own check over all 12,815 sinks without derates; 49.0 ps over registers (sign-off) |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 0.56% VDD, 0.71% VSS (0.70% and 0.89% at 1.25 times) |
| Power at the virus workload | | 29.22 mW, of which 12.16 mW the macros' fixed figures for IR |
| Virus power at least every other run | workload highest | 17.17 mW against 13.77 mW (bist), standard cells (own check) |
| Scan | full scan, 16 chains | 12,793 flops on 16 chains of 799 and 800, all shifted (own check) |
| Global-route overflow | none | 0 |
| DRC, LVS | no error beyond a stock block's | sign-off drc and lvs pass, router 0 violations |
| Testbench | all runs pass, also on the synthesized and final netlists | 12 of 12, gatesim 24 of 24 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20; the two survivors are proved to change no output (`make mutant-proofs`) |

The SRAM views are typical only, and the kit's SRAMs have no power, so every
figure on a path or a drop that touches a macro is an estimate. The kit has no
LVS deck, so sign-off's lvs check traced the GDS's metal and vias to the
cells' pins without extracting devices, and its drc check ran the deck on a
sample of the die's windows. The own clock skew check passes with 3.4 ps to
spare: the tree's arrivals spread 74 to 77 ps over all sinks at SS, and
moving its upper levels onto the power straps would break the target (run
007). CI runs the function checks, the flow through placement, the
equivalence proof of the placed netlist, sign-off's early check and the
floorplan check on every landing.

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
| `make signoff` | Rebuilds everything to GDS and runs the whole sign-off and the project's own checks |
| `make views` | The hand-off views from the routed layout, in `build/views/` (see below) |
| `make view-check` | The abstract read back against the layout, and each corner's timing view against the flat block |
| `make ir-maps` | The IR maps and worst spots from a sign-off run's drop analysis |
| `make mutant-proofs` | The proofs that the two surviving mutants change no output |

## Hand-off views

`make views` builds every view from the routed layout of `make final`; none
is committed. The [Integration notes](doc/integration.rst) say how to place,
clock, power and test the copies.

| View | File in `build/views/` |
|---|---|
| GDS, merged with the kit's cells and macros | `glomma_cdp.gds` |
| Routed netlist, without and with physical cells | `glomma_cdp.v`, `glomma_cdp_physical.v` |
| LEF abstract with the L-shaped outline | `glomma_cdp.lef` |
| Liberty at SS, TT and FF, functional mode | `glomma_cdp_slow.lib`, `glomma_cdp_typical.lib`, `glomma_cdp_fast.lib` |
| SPEF | `glomma_cdp.spef` |
| SDC by mode | `glomma_cdp_func.sdc`, `glomma_cdp_shift.sdc` |
| Bump map | `glomma_cdp_bumps.toml` |
| IR maps of the virus case | `glomma_cdp_ir_VDD.png`, `_VSS.png`, `_VDD_125.png`, `_VSS_125.png` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/`, `model/` | The self-checking testbench, the macro models and the reference model |
| `doc/` | Specification, interface, design review and integration notes |
| `constraints/` | Constraints for the functional and the scan shift mode |
| `flow/` | Layout settings and hooks: floorplan, macros, pins, grid, scan, clock tree, repair |
| `tools/` | Everything that names a particular tool, with their versions |
| `scripts/`, `tests/` | The project's own checks, their bad inputs and the mutant proofs |
| `signoff/` | Sign-off configuration, the locked limits and the bump map |
| `runs/` | The run table and a record of each run that decided something |
