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

The picture is the routed layout of run 010 without the supply mesh. The IR
maps of the virus case are [doc/ir_vdd.png](doc/ir_vdd.png) and
[doc/ir_vss.png](doc/ir_vss.png) at the virus power, and
[doc/ir_vdd_125.png](doc/ir_vdd_125.png) and
[doc/ir_vss_125.png](doc/ir_vss_125.png) at 1.25 times it, each with its limit
as a black line on the scale.

## Release 1.1

Release 1.1 has the function, the RTL (frozen at commit 295c089), the
testbench and the outline of 1.0, with a reworked clock tree, merged clock
gates, a spare-cell set and standalone hand-off constraints. Run 010 is a
whole `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
73d040c, which rebuilt everything to GDS: sign-off gave SIGNOFF PASS (28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge), and every own check passed. The release run
(`signoff run signoff/glomma_cdp.toml --release`) on the same build gave
SIGNOFF PASS with nothing open (29 passed, the record check included), and
`make views` and `make view-check` passed on it. Later commits
change only the documents, the run records, the pictures, runs/signoff.csv,
a comment in the flow settings and the floorplan check's chain tracing (see
[Run 010](runs/010_release_1_1.rst)).
The causes and the attempts are in [Run 009](runs/009_clock_rework.rst).

Release 1.0 is commit fb13afb, and its layout and figures come from commit
5da3a8c (run 008). `git checkout 5da3a8c && make signoff` rebuilds it.

| Figure | 1.0 (run 008, commit 5da3a8c) | 1.1 (run 010, commit 73d040c) |
|---|---|---|
| Clock network: tree buffers, gates, their wires | 6.78 mW | 3.52 mW |
| Register clock pins | 5.29 mW | 5.29 mW |
| Registers' data side | 1.42 mW | 1.43 mW |
| Combinational logic | 2.11 mW | 2.12 mW |
| Hold buffers | 0.41 mW | 0.28 mW |
| Other repair buffers | 1.05 mW | 1.11 mW |
| Spare cells (leakage) | none | 0.15 uW |
| Sign-off clock power (clock network and register pins' wire share) | 7.69 mW | 4.43 mW (-42%) |
| Standard-cell power (sign-off power less macros) | 17.06 mW | 13.76 mW (-19%) |
| Mean insertion delay at the registers, SS | 381.7 ps | 225.6 ps |
| Skew over all sinks with macros, SS (own check) | 76.6 ps | 47.7 ps |
| Skew over registers (sign-off) | 49.0 ps | 30.3 ps |
| Clock gates | 2,209 | 624 |
| Tree buffers | 2,008 | 775 |
| Hold buffers | 3,272 | 1,915 |
| Spare cells | none | 170 in 17 clusters |
| Placed cells | 59,711 | 55,648 |
| Setup slack, SS | +23.7 ps | +26.0 ps |
| Hold slack, FF | +6.5 ps (shift), +6.8 ps (func) | +3.4 ps (shift and func) |
| IR drop at the virus power, VDD and VSS | 0.56%, 0.71% | 0.54%, 0.69% |

The power groups come from `make power-groups` on each run's sign-off
folder, at TT with the virus workload's activity. The gates, tree buffers and
insertion delays come from `make clock-report` on the routed layout. The 1.1
targets against 1.0 were all met: clock power at most 6.15 mW, standard-cell
power at most 15.35 mW, a mean insertion delay of at most 250 ps and a skew
over all sinks of at most 60 ps at SS, setup at SS at least +20 ps, hold met
at FF in both modes, no IR spot of the 1.0 tables above its 1.0 value,
overflow 0, and the outline, the pin places and the utilization band of 1.0.

## Targets and results

All figures are from run 010 unless the table says otherwise.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | setup slack +26.0 ps (func, SS) |
| Hold at FF, 8 ps uncertainty | no violation | hold slack +3.4 ps (func and shift) |
| Control clock, divided and synchronous | 1,886 ps | timed with the core clock, included above |
| Scan shift clock | 100 MHz | setup slack +7.51 ns (shift, SS) |
| Throughput, sustained workload | 1,000 fills and 1,000 prefetches per 1,000 cycles | 1,000 and 1,000 (workload run) |
| Fill-to-request latency without contention | at most 11 cycles | 9 cycles (latency run) |
| Cells | about 50,000, at most 100,000 | 49,203 synthesized, 55,648 placed with scan, tree, repair and spares |
| Macros | nine, 5,637.9 um2 | nine, 5,638.0 um2 |
| Outline | 200.34 um L, at most 40,136.2 um2 | 40,136.1 um2 |
| Utilization over the L-shaped core, routed | 53%, band 48 to 58% | 51.1% (own check) |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire above M7 |
| SLVT share | at most 32% of cells | 4.8% (own check) |
| Clock skew over all sinks with macros | at most 80 ps | 47.7 ps at SS, own check over all sinks without derates; 30.3 ps over registers (sign-off) |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 0.54% VDD, 0.69% VSS (0.67% and 0.86% at 1.25 times) |
| Power at the virus workload | | 25.91 mW, of which 12.15 mW the macros' fixed figures for IR and their output nets |
| Virus power at least every other run | workload highest | 13.67 mW, the highest of the 12 runs, standard cells (own check) |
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
sample of the die's windows. CI runs the function checks, the flow through
placement, the equivalence proof of the placed netlist, sign-off's early check
and the floorplan check on every landing.

Generated files are committed with their generators: `doc/layout.png` by
`flow/layout_picture.tcl` (`RESOLUTION=0.5 NO_SUPPLY=1`), the IR maps by
`make ir-maps` from sign-off's drop analysis, and `runs/signoff.csv` by
`make signoff SIGNOFF_ARGS=--record`.

## Known limits

Each weakness known at release 1.1 is listed with its effect and what would
close it. None of them is a sign-off failure.

| Weakness | Effect | What would close it |
|---|---|---|
| The in-flight uniqueness assertion (`rtl/cdp_inflight.sv`, the check that no two valid entries hold one line) is gated only by `rst_n`, so it fires at time 0 in Verilator for random seeds other than 1 and 5, while the registers are still unknown. | The testbench runs seed 1 only. A run with another seed stops at time 0, before any test. The netlist is not affected, because synthesis drops assertions. | Gate the assertion with a reset-done flag. That is an RTL change to a frozen file, so it needs an equivalence run that shows the netlist unchanged and bench runs on several seeds. |
| `next_test` in the testbench does not reset the page table, the memory contents or the TLB's response settings between the two tests of a chained run. | A second test could start from state that the first test left. The chains were ordered so that each second test starts clean, and all twelve runs pass. | A reset of the bench's models in `next_test`. The bench is locked for this release. |
| The interface leaves open whether a recent-table log takes its bank in its 8th or its 9th buffered cycle (a filter insert takes its bank in the 9th). | The mutant that changes the recent table's age at position 7 cannot be caught until the interface pins that edge down. | A statement of the edge in the interface and a directed case that checks it. |
| A stronger write-buffer case, with eight logs in flight, was written after the 1.0 sign-off run and left out. | The write buffers' ages are checked by the shorter case only. | Add the case once the bench is open again. |
| After a failed BIST the pipeline keeps using the failing macros. BIST_RESULT names them and software must clear CTRL.ENABLE. | A block with a failed macro prefetches from bad data until software reacts. | A hardware stop on BIST failure, which is an RTL change. |
| The kit's technology LEF has no OVERLAP layer. | OpenROAD drops the L-shaped OVERLAP polygon of the abstract, and a placer sees the whole 200.34 um square as the block. Place the copies with the L's outline from the integration notes. | An OVERLAP layer in the chip's technology LEF. |
| The platform has one RC model, so one SPEF serves every corner. | Wire delays at SS and FF are those of the typical model. | Corner RC rules for the kit. |
| The SRAM macros have typical-only timing views and no power. | Every path, drop and power figure that touches a macro is an estimate (10% derate on macro cells, a fixed 12.0 mW of macro power for IR). | Characterized macro views at SS and FF with power. |
| The hand-off constraints give each port budget against a named register's clock pin (`-reference_pin`), not as a plain number, because the mean insertion delay differs by corner (226 ps at SS, 142 ps at FF). | A timer that ignores `-reference_pin` misplaces every port window by the mean insertion delay. At FF the written files differ from sign-off by up to 1.9 ps on a port (run 010), because sign-off picks the register nearest the FF mean (see the integration notes). | One SDC per corner with plain numbers, if the chip's flow needs them. |
| Hold repair now aims 6 ps past the 8 ps hold uncertainty instead of 10 ps, and hold at FF is met by +3.4 ps (1.0: +6.5 ps). | Flat timing of a chip with the block's netlist and SPEF can read hold a few ps worse than the block alone (different drivers at the ports, the chip's own parasitics at the pins), which could turn the narrowest port paths into small misses. | A flat hold check at the chip on the final netlists, and hold buffers at the chip side of the failing ports if it shows misses. |
| In the shift mode, OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so the project's own SDC comparison times only the 1,461 ungated registers' paths there. | `make sdc-check` compares the shift mode's port paths on those registers only. Sign-off times the gated registers in the shift mode itself. | A comparison in a timer that passes the gate's edge. |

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
| `make clock-report` | The clock tree by level: cells, wire, gate fan-out and insertion delay of a routed layout |
| `make power-groups` | The virus power of a sign-off run split into clock network, register clock pins, data side, logic and repair buffers |
| `make sdc-check` | The hand-off constraints timed against the project's own at SS and FF, and once with a widened budget that must fail |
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
| SDC by mode, standalone (written by `scripts/standalone_sdc.tcl`) | `glomma_cdp_func.sdc`, `glomma_cdp_shift.sdc` |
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
