# glomma-cdp

glomma-cdp is a content-directed pointer prefetcher. One copy sits beside each
L2 cache of a 48-core server processor. It scans every 64-byte L2 fill for
words that look like virtual addresses near the line's own address, learns
which word slots of which load signatures lead to timely prefetches,
translates the chosen pointers through its own TLB and sends prefetch
requests for their lines back to the L2, down to a recursion depth of four.
The block is hardened once in ASAP7 as the flat partition `glomma_cdp` at a
1.06 GHz core clock (943 ps) and placed 48 times.

![Routed glomma_cdp 1.2 by unit: the L outline, the nine SRAM macros and the cells coloured by unit](doc/layout.png)

The picture is the routed layout of release 1.2 (run 011), drawn by
`make pictures` with each cell coloured by the unit it serves. The close-up
of the 1.2 change is [doc/eco_change.png](doc/eco_change.png). The IR
maps of the virus case are [doc/ir_vdd.png](doc/ir_vdd.png) and
[doc/ir_vss.png](doc/ir_vss.png) at the virus power, and
[doc/ir_vdd_125.png](doc/ir_vdd_125.png) and
[doc/ir_vss_125.png](doc/ir_vss_125.png) at 1.25 times it, each with its limit
as a black line on the scale.

## Release 1.2

Release 1.2 stops the block after a failed memory test. From the edge at
which a test ends with any bit of BIST_RESULT set until the next test start or
core reset, the scanner takes no fill, so the block sends no prefetch from
tables that may hold bad data (see the [specification](doc/spec.rst), BIST
and startup, and the [interface](doc/interface.rst), Stop after a failed
test). In 1.1 only software could stop it, by clearing CTRL.ENABLE.

The make targets, files and configuration named in this section are those
of commit 5eed4d1, which rebuilds release 1.2. Main has since folded the
1.2 change into its RTL, testbench and model and has no metal-only flow.

The change is made in metal only, on the spare cells that 1.1 placed for
it. The 1.1 RTL, testbench, model and flow stay as they are, so that
`make final` rebuilds the 1.1 layout, and `make eco-layout` checks that
layout against its recorded checksum and runs the change's script on it.
The script connects a spare NAND2 (as an inverter) and a spare NOR2 of
cluster 5, 9 um from the enable register, between the enable and the
scanner's load-enable tree, reuses the old enable wire on M3 to M5 for the
gated enable, and routes the new connections on M2 and M3. The RTL, testbench
and model changes are patches in `eco/` that make applies to a copy, and the
change has its own sign-off configuration, `signoff/glomma_cdp_eco.toml`,
with the same limits, a frozen table that holds the 1.1 layout, and goals of
no cell added, removed, resized or moved. The path from the test's result to
the scanner is timed over two cycles, because the result changes only while
the pipeline is stopped, which an assertion checks in every testbench run
(see the specification, Release 1.2 change).

Run 011 is a whole `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit efb5cfe. It rebuilt the 1.1 layout, found it equal to its recorded
checksum, made the change on it and gave SIGNOFF PASS on both configurations:
`glomma_cdp` (the 1.1 layout, 28 passed, with figures equal to run 010's) and
`glomma_cdp-eco` (the 1.2 layout, 30 passed, the frozen table and the planted
fault included). Every own check passed on both layouts. The release run
(`signoff run signoff/glomma_cdp_eco.toml --release`) on the same build gave
SIGNOFF PASS with nothing open (31 passed, the record check included), and
`make eco-views` and `make eco-view-check`, with the SDC comparison of
`make eco-sdc-check`, passed on it. Later commits change only the documents,
the run records, the pictures, runs/signoff.csv and the tools' log excerpts.
CI (`make ci`) passed on a clean clone of commit 553ca26 with an empty HOME in
1,049 s.
The frozen check found no cell added, removed, resized or moved, no change to
the placement, the clock tree, the pins or the outline, and no change on V3
or any layer above. Six nets were rerouted, all the change's own: the two new
nets `eco_bist_failure` and `eco_scan_enable`, the no-failure net `_031675_`
and the enable register's output `_010803_`, which gained a load each, the
enable net `_031584_`, whose wire to the scanner moved to the gated enable,
and the cluster's tie net `spare_low_5`, which lost three stubs. The masks
that change are M1 (new via landings inside cell pins only), V1, M2, V2 and M3.
The record is [Run 011](runs/011_release_1_2.rst).

| Figure | 1.1 (run 010, commit 73d040c) | 1.2 (run 011, commit efb5cfe) |
|---|---|---|
| Setup slack, SS | +26.0 ps | +26.0 ps |
| Hold slack, FF | +3.4 ps (func and shift) | +3.4 ps (func and shift) |
| Setup slack through the change, SS (layout tool's timing) | | +78.7 ps from the enable register, +875.6 ps over two cycles from the test result |
| Sign-off power at the virus workload | 25.91 mW | 25.91 mW |
| Sign-off clock power | 4.43 mW | 4.43 mW |
| Virus run, standard cells (own check) | 13.67 mW, highest of 12 runs | 13.67 mW, highest of 12 runs |
| IR drop at the virus power, VDD and VSS | 0.54%, 0.69% | 0.54%, 0.69%, each of the ten worst spots equal to its 1.1 value |
| Placed cells | 55,648 | 55,648 (none added, removed, resized or moved) |
| Skew over registers (sign-off) and over all sinks (own check), SS | 30.3 ps, 47.7 ps | 30.3 ps, 47.7 ps |
| Global-route overflow, router violations | 0, 0 | 0, 0 |
| Masks changed from 1.1 | | M1, V1, M2, V2, M3 |
| Spare cells left | 170 in 17 clusters | 168: cluster 5 has used its NAND2 and NOR2 |

Release 1.1's records are commit 09870be, and its layout and figures come
from commit 73d040c (run 010). Release 1.0 is commit fb13afb, and its layout
and figures come from commit 5da3a8c (run 008). `git checkout 73d040c && make
signoff` rebuilds 1.1 and `git checkout 5da3a8c && make signoff` rebuilds
1.0. In a 1.2 checkout, `make final` rebuilds the 1.1 layout as the change's
start.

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

All figures are from run 011, on the 1.2 layout and the patched sources,
unless the table says otherwise. Every layout figure equals run 010's on the
1.1 layout.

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
| Testbench | all runs pass, also on the synthesized and final netlists | 12 of 12 in 4.8 s, gatesim 24 of 24; 48 of 48 on seeds 2 to 5 from a random start (`make eco-seeds`) |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches (1.1 sources: 99.2%) |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20; the two survivors are proved to change no output (`make mutant-proofs`) |

The SRAM views are typical only, and the kit's SRAMs have no power, so every
figure on a path or a drop that touches a macro is an estimate. The kit has no
LVS deck, so sign-off's lvs check traced the GDS's metal and vias to the
cells' pins without extracting devices, and its drc check ran the deck on a
sample of the die's windows. CI runs the function checks of the 1.1 sources and of
the 1.2 patched copy, the flow through placement, the equivalence proof of the
placed netlist, sign-off's early check, the floorplan check, the patched
testbench on four more seeds and the proof of the patched RTL's synthesis on
every landing.

Generated files are committed with their generators: `doc/layout.png` by
`flow/layout_overview.py` (`make pictures`) and `doc/eco_change.png` by
`flow/eco_picture.py` (`make eco-picture`), both from run 011's 1.2 DEF, the
IR maps by `make eco-views` (its `ir-maps` step) from run 011's drop analysis
of the 1.2 layout, `runs/signoff.csv` by `make signoff SIGNOFF_ARGS=--record`,
and `runs/011_base_worst_spots.csv` from `scripts/ir_spots.py` on run 011's
drop analysis of the 1.1 layout.

## Known limits

Release 1.2 closed five weaknesses of 1.1: the block now stops itself after a
failed memory test, the in-flight uniqueness assertion waits for a reset (so
the testbench runs on other seeds, `make eco-seeds` in CI), `next_test` resets
the page table, the memory contents and the TLB's response settings, the
interface states the cycle in which a recent-table log takes its bank (the
eighth in the write buffer) with a directed case, and the write-buffer case
with eight logs in flight is in the `aligned` run. The weaknesses that remain,
none of them a sign-off failure, are these.

| Weakness | Effect | What would close it |
|---|---|---|
| The two-cycle path from the memory test's result to the scanner rests on an assertion in the patched RTL, checked in every testbench run, not on a formal proof. | A future RTL change that lets the result change while RUNNING is high would be caught only by a run that reaches that case. | A property proof of the condition on the patched RTL. |
| The timing model that the layout tool writes from the 1.2 layout gives 61 `fill_*` inputs setup and hold constraints up to 12.5 and 16.1 ps lower at SS than the model of the 1.1 layout, although the flat timing of those ports is the same in both layouts and the view check passes. The cause in the model writer was not found. | A chip that times the fill ports on the views alone sees up to 16 ps less hold requirement than flat timing would give in the worst case. | Flat timing of the fill ports at the chip, or a model writer that agrees with the 1.1 model. |
| The seed runs (`make eco-seeds`) start each memory row of the simulator at its own value, so they never showed the 1.1 assertion's failure at time 0. That failure and its cure were shown in Verilator's random start by hand (run 011). | The seed runs show that the block and testbench pass from random starts, not that the reset-done flag is needed. | A seed run in the sign-off simulator's own random start. |
| Of the write-buffer cases, only the directed case of the recent-table log's cycle catches an ageing limit of 6 in place of 7; the four-log and eight-log cases pass with it. | The cycle is checked by one case. | None needed while that case stays. |
| The 1.1 layout's checksum in `eco/base.sha256` was taken from this project's first rebuild of the unchanged 1.1 sources, because run 010 recorded none. | The checksum ties the change's start to the 1.1 layout through the figures: run 011's sign-off of the rebuilt layout wrote runs/signoff.csv rows equal to run 010's. | None; later releases start from this checksum. |
| The kit's technology LEF has no OVERLAP layer. | OpenROAD drops the L-shaped OVERLAP polygon of the abstract, and a placer sees the whole 200.34 um square as the block. Place the copies with the L's outline from the integration notes. | An OVERLAP layer in the chip's technology LEF. |
| The platform has one RC model, so one SPEF serves every corner. | Wire delays at SS and FF are those of the typical model. | Corner RC rules for the kit. |
| The SRAM macros have typical-only timing views and no power. | Every path, drop and power figure that touches a macro is an estimate (10% derate on macro cells, a fixed 12.0 mW of macro power for IR). | Characterized macro views at SS and FF with power. |
| The hand-off constraints give each port budget against a named register's clock pin (`-reference_pin`), not as a plain number, because the mean insertion delay differs by corner (226 ps at SS, 142 ps at FF). | A timer that ignores `-reference_pin` misplaces every port window by the mean insertion delay. At FF the written files differ from sign-off by up to 1.9 ps on a port, because sign-off picks the register nearest the FF mean (see the integration notes). | One SDC per corner with plain numbers, if the chip's flow needs them. |
| Hold repair aims 6 ps past the 8 ps hold uncertainty, and hold at FF is met by +3.4 ps (1.0: +6.5 ps). The 1.2 change could add no hold buffer. | Flat timing of a chip with the block's netlist and SPEF can read hold a few ps worse than the block alone, which could turn the narrowest port paths into small misses. | A flat hold check at the chip on the final netlists, and hold buffers at the chip side of the failing ports if it shows misses. |
| In the shift mode, OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so the project's own SDC comparison times only the 1,461 ungated registers' paths there. | `make sdc-check` compares the shift mode's port paths on those registers only. Sign-off times the gated registers in the shift mode itself. | A comparison in a timer that passes the gate's edge. |

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with
its ASAP7 platform in `$FLOW_HOME`, Verilator, and the `signoff` command,
which is the project's sign-off. Make `build/` a link to a scratch folder if
you want the results outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, coverage and mutant checks at the 1,200 MHz grade side by side with the lock, design and bench checks at the 1,060 MHz grade, the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the floorplan check and the testbench on four more seeds |
| `make constraints` | Each grade's functional constraints, its clock file (`constraints/clock_1200.sdc`, `constraints/clock_1060.sdc`) joined with `constraints/func.sdc`, in `build/constraints/GRADE/` |
| `make synth` | Synthesis of the RTL at the layout's grade (`GRADE=1200`, 833 ps) |
| `make place`, `make cts`, `make route`, `make final` | The layout flow up to each stage; each stage saves its database |
| `make signoff` | Builds the layout to GDS and runs the whole sign-off at both grades side by side (`signoff/glomma_cdp_1200.toml`, `signoff/glomma_cdp.toml`), then the project's own checks |
| `make seeds` | The testbench on seeds 2 to 5 from a random start |
| `make pictures` | The layout drawn by unit |
| `make views` | The hand-off views from the routed layout, in `build/views/` (see below) |
| `make view-check` | The abstract read back against the layout, and each corner's timing view against the flat block |
| `make ir-maps` | The IR maps and worst spots from a sign-off run's drop analysis |
| `make clock-report` | The clock tree by level: cells, wire, gate fan-out and insertion delay of a routed layout |
| `make power-groups` | The virus power of a sign-off run split into clock network, register clock pins, data side, logic and repair buffers |
| `make sdc-check` | The hand-off constraints timed against the project's own at SS and FF, and once with a widened budget that must fail |
| `make mutant-proofs` | The proofs that the two surviving mutants change no output |

## Hand-off views

`make views` builds every view of the layout from `make final`; none is
committed. The [Integration notes](doc/integration.rst) say how to place,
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
| `constraints/` | Constraints for the functional and the scan shift mode, and each speed grade's clock file |
| `flow/` | Layout settings and hooks: floorplan, macros, pins, grid, scan, clock tree, repair |
| `tools/` | Everything that names a particular tool, with their versions |
| `scripts/`, `tests/` | The project's own checks, their bad inputs, the planted fault and the mutant proofs |
| `signoff/` | Sign-off configuration, the locked limits and the bump map |
| `runs/` | The run table and a record of each run that decided something |
