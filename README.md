# glomma-cdp

glomma-cdp is a content-directed pointer prefetcher. One copy sits beside each
L2 cache of a 48-core server processor. It scans every 64-byte L2 fill for
words that look like virtual addresses near the line's own address, learns
which word slots of which load signatures lead to timely prefetches,
translates the chosen pointers through its own TLB and sends prefetch
requests for their lines back to the L2, down to a recursion depth of four.
The block is hardened once in ASAP7 as the flat partition `glomma_cdp` and
placed 48 times. The L-shaped layout serves two speed grades: it is hardened
at the 1.2 GHz grade's core clock (833 ps) and signed off at 833 ps and at
the 1.06 GHz grade's 943 ps. A derivative lays the same netlist out in a
rectangle for a second processor, at 833 ps. A third derivative,
`glomma_cdp_tlb2k`, gives the block a 2,048-entry TLB for a big-memory
version of the second processor; it has passed its trial and first full
pass and is not yet released.

| L-shaped layout (2.2) | Rectangle (2.2) |
|---|---|
| ![Routed glomma_cdp 2.2 by unit: the L outline, the nine SRAM macros and the cells coloured by unit](doc/layout.png) | ![Routed glomma_cdp_rect 2.2 by unit: the rectangular outline, the nine SRAM macros and the cells coloured by unit](doc/layout_rect.png) |

The pictures are the routed layouts of release 2.2 (run 017), drawn by
`make pictures` with each cell coloured by the unit it serves. The IR maps
of the virus case at 833 ps are [doc/ir_vdd.png](doc/ir_vdd.png) and
[doc/ir_vss.png](doc/ir_vss.png) for the L and
[doc/ir_rect_vdd.png](doc/ir_rect_vdd.png) and
[doc/ir_rect_vss.png](doc/ir_rect_vss.png) for the rectangle at the virus
power, and the same names ending in `_125` at 1.25 times it, each with its
limit as a black line on the scale.

Release 2.2 lowers the standard-cell power at the virus workload to
15.23 mW on both layouts at 833 ps (2.1: 16.21 mW on the L and 16.08 mW on
the rectangle), below 1.2's energy of 15.57 mW, with the block unchanged to
its users. Every target of the release is met except the L's insertion delay, and
all three levels are signed off with the release bars (run 017, commit
46ada77). The L's mean insertion delay moved by 10.0 ps at SS
and 6.9 ps at FF, so the L is not a drop-in replacement for its 2.1 twin
and the chip's tree must be balanced again to it. The rectangle replaces
its twin as is.

## Release 3.0, first part: the 2,048-entry TLB derivative

![Routed glomma_cdp_tlb2k, first full pass, by unit: the 239.22 x 159.30 um rectangle, the two 256x256 TLB macros on the south edge and the cells coloured by unit](doc/layout_tlb2k.png)

`glomma_cdp_tlb2k` is the block with a prefetch TLB of 2,048 entries (256
sets of 8 ways in two fakeram7_256x256) in place of 512, for a big-memory
version of the second processor. Everything else is the rectangle's: units,
ports, port budgets, clocks, modes and pin edges, at 833 ps only. One RTL
serves both sizes: the define `CDP_TLB_SETS_256` in `design_tlb2k.json`
selects 256 sets and names the top, and every structural change sits in a
256-set generate branch of the TLB, so the 64-set netlist is byte for byte
release 2.2's and both 2.2 layouts rebuild byte for byte. At 256 sets the
lookup's and the refill's set state are copied beside the macro reads (in T1
and in the response cycle), with the flush clear and the pseudo-LRU
forwarding that the review asked for (specification, 2,048-entry TLB
derivative). The testbench and model take the set count from the same
define and add the larger TLB's cases; the TLB also runs in lockstep with
the flop-reading TLB on random traffic (`make tlb-lockstep`).

The picture is the routed layout of pass B of [run 018](runs/018_tlb2k_first_pass.rst),
drawn by `make pictures LEVEL=glomma_cdp_tlb2k`. Run 018 made two full
passes. Pass A (commit 517cd66) showed the TLB's 2,048 valid flops on the
ungated clock and the memory test clearing all 3,840 state flops in every
cycle of its held flush, so `test=bist` drew more than the virus run. Both
were mended in the 256-set branch (commit 3cc1fd0): each set's valid bits
now load under their own enable, which synthesis gates, and a held flush
clears the set state once. That also took the netlist from 62,928 to 57,906
cells (plan: about 57,000).

**RTL freeze.** The derivative's RTL is frozen at commit 3cc1fd0, the RTL of
pass B. A later RTL change needs a reason from a report, a review or a
failing test.

The derivative's figures against its targets, from run 018 (pass A on
commit 517cd66, pass B on commit 3cc1fd0; the own checks name the files
they read in the run record). The release bars and the outline's area
goal in the limits come with the derivative's closure.

| Target | Specification | Pass A | Pass B |
|---|---|---|---|
| Macros | nine, 8,111.7 um2 | nine, 8,111.8 um2 | nine, 8,111.8 um2 |
| Throughput, latency | 1,000 fills and 1,000 prefetches per kcycle; at most 11 cycles | 1,000, 1,000; 9 cycles | 1,000, 1,000; 9 cycles |
| Cells at synthesis | about 57,000, at most 114,000 | 62,928 | 57,906 |
| Setup at SS, 833 ps | at least +10 ps | +6.7 ps (missed) | +17.8 ps (`tlb_resp_vpage[34]` to its port register) |
| Hold at FF, func and shift | at least +5 ps | +12.1 ps | +12.9 ps |
| Standard-cell power at the virus run (sign-off power less 14.78 mW) | at most 16.6 mW | 19.16 mW (missed) | 15.73 mW (sign-off power 30.51 mW) |
| Virus run the highest of the 12 (own check), lead over `test=bist` | yes | no: 18.89 mW against 19.19 mW | yes: 15.39 mW, 4.61 mW over `test=bist`, 4.18 mW over the next run |
| Skew over all sinks at SS (own check) | at most 80 ps | 57.7 ps | 75.3 ps |
| SLVT share (own check) | at most 32% | 5.5% | 9.1% |
| Static IR drop per rail at the virus power | at most 2.4% | 0.87% | 0.70% VDD, 0.79% VSS (0.88% and 0.98% at 1.25 times) |
| Signal layers | M1 to M7 | no wire above M7 | no wire above M7 |
| Scan | 16 chains balanced to one flop | 16 chains of 981 and 982 | 16 chains of 981 and 982, all shifted (own check) |
| Spare clusters | 17 or more | 21 | 21 |
| Utilization of the core, routed | 48 to 58%, 53% aimed at | 53.0% | 52.2% |
| Global-route overflow, router violations | none | 3 tracks on 3 edges, 0 | 11 tracks on 11 edges, 0 |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | FAIL: record only (no row), 28 passed | **SIGNOFF PASS**, 28 passed (run with `--record`, not `--release`) |

The outline is 239.22 x 159.30 um (die 38,107.7 um2, core 37,251.6 um2),
sized from the trial for 53%. Pass B's routed cells and taps (11,332.7 um2)
and macros (8,111.8 um2) fill 53% of a core of 36,688 um2: the outline that
gives it on the row and site grid is 236.79 x 158.49 um (877 and 587 rows,
width over height 1.494, die area 37,528.9 um2), with 15 bumps, 8 VDD and 7
VSS.

On the released levels, the 64-set netlist is byte for byte release 2.2's,
and both 2.2 routed DEFs were rebuilt from commit 3cc1fd0 byte for byte
(`make release-2-2-layouts`). Sign-off's lock, design, bench, coverage and
mutants checks passed on `glomma_cdp_1200`, `glomma_cdp` and
`glomma_cdp_rect` with the new bench and RTL (coverage 100% lines and 99.2%
branches, mutants 27 of 30 and 20 of 20 on each, the survivors 0, 6 and 25 of
2.2), and on `glomma_cdp_tlb2k` (100% and 99.3%, 28 of 30 and 20 of 20). `make
rtl-proofs`, `make tlb-lockstep` and `make bench-equal` pass. CI (`make ci`)
passed on a clean clone of commit f60503d with an empty HOME in 2,426 s,
beside other runs on the machine; later commits change only documents, run
records, the picture, the 64-set bench record, `runs/signoff.csv` and the
name of one equivalence folder in `make ci` (the renamed step passed on pass
B's placed netlist).

Closed for the derivative at pass B: every target in the table above, and a
whole sign-off that passes. Open: the outline, which stays at 239.22 x
159.30 um (52.2% utilization) until the limits take the outline for 53%;
the derivative's views, integration figures (insertion delays, port
windows) and a `--release` run, which come with its closure; skew over all
sinks at 75.3 ps, close to its 80 ps limit. The power groups, the per-run
power and the paths are in [run 018](runs/018_tlb2k_first_pass.rst).

## Release 2.2

Release 2.2 recovers the energy that the 1,200 MHz grade had cost, on both
layouts, with the block unchanged to its users: the same function, interface
cycles, ports, port budgets, clocks, modes, outlines, pin places and bump
maps as 2.1, and the locked testbench, model and limits. Run 016 measured
release 2.1 first. 768 flops, the TLB's valid bits and the score table's
stale flags, were clocked in every cycle and changed in none of the virus
run's, because each bit loaded under its own enable and synthesis gates
only enables shared by three bits or more. They drew 0.99 mW, more than the
0.64 mW by which 2.1 exceeded 1.2's energy. The RTL now loads them in groups
under one enable each, which gives them 17 clock gates, and `make
rtl-proofs` proves both units equal to 2.1's. The L also repairs hold on its
routed wires as the rectangle does, and the step after its clock tree
bypasses three single-load buffers that the tree builder had put ahead of
almost every branch. The ideas tried, each judged on routed layouts by the
power of all 12 bench runs, slack and insertion delay, are in
[Run 017](runs/017_release_2_2.rst), the measurement in
[Run 016](runs/016_power_at_1200.rst).

Run 017 built a clean checkout of commit 46ada77: one synthesis at 833 ps,
both layouts to GDS, the own checks of both layouts (each naming the file it
read) and `signoff run --release` on all three levels, which gave SIGNOFF
PASS with nothing open on `glomma_cdp_1200` (30 checks passed),
`glomma_cdp` (29) and `glomma_cdp_rect` (29), each record check comparing
its 18 figures with the new rows of `runs/signoff.csv`. Sign-off refuses
`--record` in a release run, so those rows were written just before by
`signoff run --record --only` with the checks that carry recorded figures,
on the same build; no whole `make signoff SIGNOFF_ARGS=--record` run was made
(Known limits). `make views`, `make view-check` and `make sdc-check` passed
on both layouts, and CI (`make ci`) passed with an empty HOME on a clean
clone of commit 46ada77 in 1,366 s. The figures below are run 017's, and
later commits change only the documents, the run records, the pictures and
`runs/signoff.csv`.

| Figure | L 2.1 | L 2.2 | Rectangle 2.1 | Rectangle 2.2 |
|---|---|---|---|---|
| Standard-cell power at the virus workload, 833 ps, TT (sign-off power less the macros' figure; target at most 15.57 mW) | 16.21 mW | **15.23 mW** | 16.08 mW | **15.23 mW** |
| Energy per cycle, standard cells, 833 ps | 13.51 pJ | 12.68 pJ | 13.40 pJ | 12.68 pJ |
| The same at 943 ps (1.2: 13.76 mW) | 14.34 mW | 13.46 mW | | |
| Sign-off power at the virus workload | 30.03 mW | 29.04 mW | 29.89 mW | 29.04 mW |
| Leakage at TT | 0.134 mW | 0.103 mW | 0.111 mW | 0.126 mW |
| Clock power (sign-off: clock network and the register pins' wire share) | 5.34 mW | 5.05 mW | 5.41 mW | 5.00 mW |
| Virus run, standard cells (own check), and its lead over the next run | 16.07 mW, 2.97 mW | 15.08 mW, 3.52 mW | 15.96 mW, 3.16 mW | 15.07 mW, 3.54 mW |
| Mean insertion delay at the registers, SS and FF (2.1 within 5 ps) | 238.0, 151.9 ps | **248.0, 158.8 ps** | 233.1, 148.2 ps | 234.6, 150.3 ps |
| Setup at SS, 833 ps (at least +10 ps) | +16.3 ps | +13.7 ps | +15.3 ps | +25.8 ps |
| Hold at FF, func and shift (at least +5 ps) | +9.8 ps | +12.9 ps | +13.2 ps | +13.3 ps |
| Setup at SS, 943 ps | +126.3 ps | +123.7 ps | | |
| Skew over all sinks at SS (own check, at most 80 ps) | 49.2 ps | 53.3 ps | 63.2 ps | 64.9 ps |
| SLVT share (own check, at most 32%) | 10.0% | 5.3% | 5.9% | 8.7% |
| Static IR drop at the virus power, VDD and VSS (at most 2.4%) | 0.59%, 0.78% | 0.53%, 0.77% | 0.70%, 0.92% | 0.83%, 0.79% |
| The same at 1.25 times the virus power (at most 3%) | 0.73%, 0.98% | 0.66%, 0.97% | 0.88%, 1.15% | 1.04%, 0.99% |
| Utilization of the core, routed (48 to 58%) | 51.2% | 51.2% | 53.0% | 52.8% |
| Clock gates, tree buffers, flops behind no gate | 613, 698, 1,894 | 630, 680, 1,120 | 613, 693, 1,894 | 630, 595, 1,120 |
| Hold buffers | 2,843 | 2,525 | 2,985 | 2,543 |
| Placed cells | 55,990 | 55,937 | 56,087 | 56,034 |
| Wire length, clock wire | 434,351 um, 30,649 um | 430,665 um, 32,561 um | 414,718 um | 421,690 um, 27,230 um |
| Global-route overflow, router violations | 1 track (M5), 0 | 1 track (M4), 0 | none, 0 | none, 0 |
| Signal layers, spares, scan | M1 to M7, 17 clusters, 16 chains of 799 and 800 | the same | the same | the same |

The power groups at the virus workload, 833 ps, from `make power-groups`
(run 016 for 2.1, run 017 for 2.2):

| Group (mW) | L 2.1 | L 2.2 | Rectangle 2.1 | Rectangle 2.2 |
|---|---|---|---|---|
| Clock network: tree buffers, gates and their wires | 4.31 | 4.10 | 4.38 | 4.05 |
| Register clock pins | 6.05 | 5.59 | 6.05 | 5.59 |
| Registers' data side | 1.57 | 1.55 | 1.54 | 1.53 |
| Combinational logic | 2.55 | 2.44 | 2.43 | 2.50 |
| Hold buffers | 0.42 | 0.32 | 0.41 | 0.31 |
| Other repair buffers | 1.32 | 1.23 | 1.28 | 1.25 |
| Standard cells, the macros' output nets left out | 16.21 | 15.23 | 16.08 | 15.23 |

The register clock pins and the clock network, which the new gates relieve,
give 0.67 mW of the L's 0.98 mW and 0.79 mW of the rectangle's 0.85 mW.
The rest comes from fewer hold and repair buffers and, on the L, from
smaller logic cells (5.3% SLVT against 10.0%).

The standard-cell power of every bench run on the final netlist, at TT
(own check; it leaves out the macros' output nets):

| Run | L 2.1 | L 2.2 | L 2.1, 943 ps | L 2.2, 943 ps | Rectangle 2.1 | Rectangle 2.2 |
|---|---|---|---|---|---|---|
| `test=workload` (virus) | 16.070 | 15.080 | 14.200 | 13.340 | 15.960 | 15.070 |
| `test=bist` | 13.100 | 11.561 | 11.590 | 10.228 | 12.798 | 11.534 |
| `test=core_reset` | 12.050 | 10.790 | 10.670 | 9.540 | 11.870 | 10.750 |
| `test=l2_drop` | 12.010 | 10.810 | 10.620 | 9.570 | 11.850 | 10.740 |
| `test=ctrl_reset` | 11.590 | 10.350 | 10.250 | 9.160 | 11.390 | 10.310 |
| `test=aligned` | 11.430 | 10.170 | 10.110 | 9.000 | 11.200 | 10.120 |
| `test=ready_stress` | 11.310 | 9.960 | 10.010 | 8.810 | 11.110 | 9.920 |
| `test=tlb` | 9.530 | 8.070 | 8.430 | 7.150 | 9.236 | 8.000 |
| `test=axi_fabric` | 9.440 | 8.130 | 8.354 | 7.194 | 9.127 | 8.080 |
| `test=latency` | 9.380 | 7.870 | 8.306 | 6.975 | 9.057 | 7.810 |
| `test=learning` | 9.030 | 7.630 | 8.000 | 6.750 | 8.720 | 7.560 |
| `test=pf_stall` | 8.615 | 7.190 | 7.627 | 6.370 | 8.282 | 7.120 |

Every run draws less than in 2.1, by 0.86 to 1.54 mW, and the virus run
stays the highest of the 12 on both layouts, with a larger lead.

The L is not a drop-in replacement for its 2.1 twin. Its mean insertion
delay at the registers moved from 238.0 to 248.0 ps at SS and from 151.9 to
158.8 ps at FF, beyond the 5 ps that the chip's hold margin allows, so the
chip's tree must be balanced again to the L's new delays (integration notes,
Release 2.2). Three attempts on the tree, each after finding a cause in its
trunk, did not bring it within 5 ps: without BUFx24 trunk drivers it read
250.2 ps, with a skew bound of 50 ps 265.8 ps, and with the bypass of the
trunk's pre-drivers 248.0 ps, which is kept. The rectangle stays within
2.1 ps of 2.1 at both corners and replaces its twin as is.

Worst paths: on the L, setup at SS runs from the in-flight table's timeout
limit (`u_tracker.u_inflight.limit_q[1]`) to an entry's sent flag
(`sent_q[24]`), +13.7 ps, and hold at FF is a scan shift path in the score
table's credit queue (`queue_count_q[0][5]` to `queue_count_q[1][18]/SI`),
+12.9 ps. With the recovery, `fill_valid` is no longer the worst setup path
on either layout. On the rectangle, setup at SS runs from the score table's
`rmw_sig_q[3]` to the score macro's write data (+25.8 ps, an estimate, since
the macro's views are typical only), and hold at FF is a scan shift path in
the chase-mask bank (`mask_q[22][5]` to `mask_q[26][3]/SI`), +13.3 ps.

Ideas dropped: moving the `fill_data` hold buffers ahead of the scanner's
mux (the virus run fills in every cycle and cannot gain, and every other run
would switch them in idle fill cycles), gating `u_fill_scan.f1_word_q` (its
enable comes from the `fill_valid` port, too late for a gate), split gates
for counters and timers (their extra gates cost about what they save), the
in-flight flags (a deep enable path, and the target was met), sizing for
power (the target was met without it), and the two tree attempts above.

### Older releases

Release 2.1's layouts and figures come from commit 181cd5c (run 014) and
its records from commit 8b17818 (run 015, a clean rebuild of 1763571).
Release 2.0's layout and figures come from commit 9bb8d22 (run 013), and its
records from commit 4190a04; the L of release 2.1 rebuilds it byte for byte.
Release 1.2's layout and figures come from commit efb5cfe (run 011), and its
records from commit 5eed4d1, release 1.1's from commit 73d040c (run 010,
records at 09870be) and release 1.0's from commit 5da3a8c (run 008, records
at fb13afb). `git checkout 181cd5c && make signoff` rebuilds 2.1 (both
layouts), `git checkout 9bb8d22 && make signoff` rebuilds 2.0,
`git checkout 5eed4d1 && make signoff` rebuilds 1.2 (the 1.1 layout and
its metal-only change), and the same at 73d040c or 5da3a8c rebuilds 1.1 or
1.0. At an older commit every layout and check rebuilds as recorded except
sign-off's lock check, which compares the project with the bench, model and
limits locked for the current release, where they are unchanged since 1.2,
and the record check, which compares with the current `runs/signoff.csv`.
The release's own run record stands.

## Release 2.1

Release 2.1 is the derivative for a processor that places the block beside
each L2 in a rectangular slot, with its L2 miss-handling block north of the
slot over the slot's east half. It is the same block: the RTL, testbench,
model, constraints and synthesized netlist of release 2.0, one synthesis at
833 ps feeding both layouts. Only the layout is new: a rectangle of
208.17 x 139.32 um, level `glomma_cdp_rect`, signed off at the 1.2 GHz
grade with `signoff/glomma_cdp_rect.toml` (its locked limits, its own bump
map and the common file, `design.json`, layout variant `rect`). The L stays
as released: its routed DEF rebuilds byte for byte equal to run 013's, and
it is signed off again at both grades in the same run.

Run 014 is that clean `make signoff SIGNOFF_ARGS=--record` of commit
181cd5c: one synthesis at 833 ps, both layouts to GDS side by side, the L's
two sign-offs side by side, then the rectangle's, and the own checks of
both layouts, each naming the file it read (10,429 s). `glomma_cdp_1200`
gave SIGNOFF PASS with 29 checks passed, `glomma_cdp` and `glomma_cdp_rect`
with 28 each (frozen, antenna, rebuilt, levels and record had nothing to
judge, and faults is judged once, in the 1.2 GHz configuration of the L).
`signoff run --release` on the same build gave SIGNOFF PASS on
`glomma_cdp_1200` with nothing open (30 checks passed, the record check
included); the release runs of the other two were stopped unfinished when
the machine was shut down with the build. Run 015 rebuilt everything from a
clean checkout of commit 1763571 (the same design; only documents, records,
pictures and the picture step differ) with `make signoff
SIGNOFF_ARGS=--release` in 9,624 s: SIGNOFF PASS on all three with nothing
open (30, 29 and 29 checks passed), each record check finding every figure
equal to run 014's rows, and every own check passed on both layouts. The
layout pictures and IR maps drawn from that build equal the committed ones
byte for byte. The hand-off views of both layouts were written from that
build and passed `make view-check` and `make sdc-check`, and CI (`make ci`)
passed with an empty HOME on a clean clone of commit 1763571 in 1,538 s.
The records are [Run 014](runs/014_release_2_1.rst) and
[Run 015](runs/015_release_2_1_bars.rst).

| Figure | L, `glomma_cdp_1200` (run 013) | Rectangle, `glomma_cdp_rect` (run 014) |
|---|---|---|
| Outline | 200.34 x 200.34 um box, north-east quarter cut out | 208.17 x 139.32 um, width 1.494 times height |
| Die area and core area | 30,102.1 um2 (box 40,136.1 um2), core 29,241.3 um2 | 29,002.2 um2, core 28,256.3 um2 |
| Utilization of the core, routed (own check) | 51.2% | 53.0% |
| Wire length, vias | 434,351 um, 637,064 | 414,718 um, 626,260 |
| Setup slack at SS, worst path | +16.3 ps, `fill_valid` to `u_fill_scan.f1_word_q[1][11]` | +15.3 ps, `fill_valid` to `u_fill_scan.f1_word_q[0][49]` |
| Hold slack at FF, func and shift, worst path | +9.8 ps, `u_tracker.u_inflight.timer_q[29][0]` to `timer_q[12][8]/SI` | +13.2 ps, `u_slot_filter.u_score_table.mask_q[19][7]` to `mask_q[243][1]/SI` |
| Sign-off power at the virus workload, TT | 30.03 mW | 29.89 mW |
| Standard-cell power (less the macros' 13.81 mW) | 16.21 mW (at most 17.13 mW) | 16.08 mW |
| Energy per cycle, standard cells | 13.51 pJ | 13.40 pJ |
| Leakage at TT | 0.134 mW | 0.111 mW |
| Clock power | 5.34 mW | 5.41 mW |
| SLVT share of the cells (own check) | 10.0% | 5.9% |
| Skew over registers (sign-off) and over all sinks (own check), SS | 31.8 ps, 49.2 ps | 31.7 ps, 63.2 ps |
| Insertion delay at the registers, SS, min, mean and max | 221.5, 238.0, 255.7 ps | 216.3, 233.1, 249.4 ps |
| IR drop at the virus power, VDD and VSS (limit 2.4%) | 0.59%, 0.78% | 0.70%, 0.92% |
| IR drop at 1.25 times the virus power (limit 3%) | 0.73%, 0.98% | 0.88%, 1.15% |
| Virus run, standard cells at TT (own check) | 16.07 mW, highest of 12 runs | 15.96 mW, highest of 12 runs |
| Placed cells | 55,990 | 56,087 |
| Spare cells | 170 in 17 clusters | 170 in 17 clusters |
| Global-route overflow | 1 track on one M5 edge over its adjusted capacity | none |
| Router violations, DRC | 0, 0 | 0, 0 |

The rectangle against its targets (the specification's limits for
`glomma_cdp_rect`, the same as the 1.2 GHz grade's but for the outline):

| Target | Specification | Rectangle (run 014) |
|---|---|---|
| Setup at SS, 833 ps, 5% OCV, 30 ps uncertainty | at least +10 ps | +15.3 ps |
| Hold at FF, 8 ps uncertainty, func and shift | at least +5 ps | +13.2 ps |
| Standard-cell power at the virus workload | at most 17.13 mW | 16.08 mW, leakage 0.111 mW with 5.9% SLVT |
| Skew over all sinks at SS (own check) | at most 80 ps | 63.2 ps, insertion 216.3 to 249.4 ps at the registers |
| SLVT share (own check) | at most 32% | 5.9% |
| Static IR drop at the virus power | at most 2.4% per rail | 0.70% VDD, 0.92% VSS (0.88% and 1.15% at 1.25 times) |
| Signal layers | M1 to M7 | no signal wire above M7 (floorplan check) |
| Die area | at most 29,150 um2 | 29,002.2 um2 |
| Utilization of the core, routed | 48 to 58% | 53.0% |
| Spare cells | 17 clusters | 170 cells in 17 clusters |
| Scan | 16 chains balanced to one flop | 12,794 flops in 16 chains of 799 and 800, all shifted (own check) |
| Equivalence | the final netlist equal to the RTL | sign-off's equiv and rtl checks, and the routed netlist proved by the equivalence checker (`make final-equivalence`) |
| Testbench on the final netlist | every run passes | gatesim 24 of 24 |

### Floorplan

The plan's first floorplan closed, and each macro's place rests on the
paths at placement and the congestion map. The scanner's first stage fills
a band along the west edge, where the 597 fill pins stand 0.217 um apart.
The candidate queue's two macros sit south-west between that band and the
TLB, pins west toward it. The TLB's two ways stand on the south edge either
side of the middle, pin edges facing a 24 um channel for the way compare,
with the TLB's pins just west of them. That channel, capped at 55% cell
density as in the L, is the global router's tightest area at 99% of its
tracks. The recent-prefetch and score tables stand along the north edge
west of the demand pins, pins east toward the slot filter's logic, and the
issue filter's two macros under the north edge's east end, pins west toward
the tracker, which placement gathers under the request and demand pins.
Control, BIST and the counters take the south-east, in front of the AXI pins.
`scripts/check_floorplan.tcl` checks the outline, the pin edges and every
pin edge's 10 um of free core against the layout's own settings.

After placement, with ideal clocks, no endpoint failed in either layout,
and the rectangle's paths are the shorter: its worst endpoint had +34.6 ps
against the L's +18.5 ps, 77 endpoints lay below +60 ps against 680, and the
named paths all gained (`make path-classes`).

| Path, setup at SS after placement | L | Rectangle |
|---|---|---|
| `fill_valid` to the scanner's first stage | +59.4 ps | +81.9 ps |
| `tlb_req_ready` | +84.7 ps | +90.1 ps |
| `pf_ready`, now on the north edge | +54.1 ps | +95.6 ps |
| CTRL.ENABLE to the scanner | +172.9 ps | +234.5 ps |

On the routed rectangle the worst setup paths are again `fill_valid` to
words 0 to 2 of the scanner's first stage, beside the candidate queue
(+15.3 ps at sign-off, +16.3 ps on the L), because the enable reaches some
600 registers along the west band and shares each register's input with the
hold buffers of its `fill_data` bit. One change was needed for hold. The
first routed rectangle read +4.3 ps at FF on `scan_in[6]` to the TLB's
first chain register, 7 ps below the figure that the repair after global
routing had aimed at, so the rectangle's flow now extracts its routed wires
as sign-off does and repairs hold once more on them to 9 ps
(`flow/route_hold.tcl`, 325 buffers, rerouted clean). Hold then read
+13.2 ps. The record is [Run 014](runs/014_release_2_1.rst).

## Release 2.0

Release 2.0 adds the 1.2 GHz speed grade: core clock 833 ps at SS (0.63 V,
100 C) with 5% OCV, hold at FF, control clock 1,666 ps divided from it, scan
shift at 100 MHz. Uncertainties, port budgets in picoseconds, outline, pin
places and order and bump map are those of the 1.06 GHz grade, so either
grade takes the same place in the chip. The block is a new layout from RTL,
hardened at 833 ps, with the function of release 1.2 folded into its RTL,
testbench and model. Every cycle that the interface states is unchanged.

Each grade has its own sign-off configuration and limits:
`signoff/glomma_cdp_1200.toml` (design file `design.json`, 0.833 ns) and
`signoff/glomma_cdp.toml` (`design_1060.json`, 0.943 ns). Each grade's
core clock period stands once, in `constraints/clock_1200.sdc` or
`constraints/clock_1060.sdc`, and the functional constraints, the synthesis
and the flow count from it.

Run 013 is a whole `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 9bb8d22: synthesis at 833 ps, the layout to GDS, the whole
sign-off of both grades side by side on that layout and the project's own
checks. `glomma_cdp_1200` gave SIGNOFF PASS with 29 checks passed (frozen,
antenna, rebuilt, levels and record had nothing to judge), and `glomma_cdp`
SIGNOFF PASS with 28 (faults also had nothing to judge, since the planted
1.1 scanner is judged once, in the 1.2 GHz configuration). `signoff run
--release` on the same build gave SIGNOFF PASS on both with nothing open (30
and 29 checks passed, the record check included). `make views` and
`make view-check`, with `make sdc-check`, passed on the same layout. CI
(`make ci`) passed with an empty HOME on a clean clone of commit 0c6045f in
1,274 s, run beside the release checks, and on commit 32f0152, the records
commit, in 981 s. The record is [Run 013](runs/013_release_2_0.rst).

| Figure | 1.2 at 943 ps (run 011) | 2.0 at 833 ps (run 013) | 2.0 at 943 ps (run 013) |
|---|---|---|---|
| Core clock period | 943 ps | 833 ps | 943 ps |
| Setup slack, SS | +26.0 ps | +16.3 ps | +126.3 ps |
| Hold slack, FF, func and shift | +3.4 ps | +9.8 ps | +9.8 ps |
| Sign-off power at the virus workload, TT | 25.91 mW | 30.03 mW | 26.49 mW |
| Standard-cell power (sign-off power less macros) | 13.76 mW | 16.21 mW (at most 17.13 mW) | 14.34 mW |
| Energy per cycle, standard cells | 12.98 pJ | 13.51 pJ (+4.1%) | 13.52 pJ |
| Leakage at TT (sign-off) | 0.089 mW | 0.134 mW | 0.134 mW |
| Virus run, standard cells at TT (own check) | 13.67 mW, highest of 12 runs | 16.07 mW, highest of 12 runs | 14.20 mW, highest of 12 runs |
| Cells, synthesized and placed | 49,376 and 55,648 | 48,557 and 55,990 | same layout |
| SLVT share of the cells (own check) | 4.8% | 10.0% | same layout |
| Skew over registers (sign-off) and over all sinks (own check), SS | 30.3 ps, 47.7 ps | 31.8 ps, 49.2 ps | same layout |
| Insertion delay at the registers, SS, min, mean and max | 210.4, 225.6, 244.0 ps | 221.5, 238.0, 255.7 ps | same layout |
| IR drop at the virus power, VDD and VSS (limit 2.4%) | 0.54%, 0.69% | 0.59%, 0.78% | 0.52%, 0.69% |
| Utilization over the L-shaped core (own check) | 51.1% | 51.2% | same layout |
| Spare cells | 168 (cluster 5 used two for 1.2) | 170 in 17 clusters | same layout |
| Fill-to-request latency without contention | 9 cycles, 8.49 ns | 9 cycles, 7.50 ns | 9 cycles, 8.49 ns |
| Global-route overflow, router violations | 0, 0 | 1 track on one M5 edge over its adjusted capacity, 0 | same layout |

### Paths and fixes

Run 012 synthesized and placed the folded 1.2 RTL at 833 ps on the 1.1
floorplan with scan, clock gates, OCV and uncertainty in, and read the paths
by class (`make path-classes`) before fixing any. With ideal clocks after
placement only one class failed: the TLB's refill, which reads both ways,
compares the tags and writes the set back in one cycle (80 endpoints, worst
-20.8 ps, TNS -432 ps). The flow's repair after the tree closed it by sizing.
On the whole layout the worst classes were those of 943 ps, and hold missed
the target at the input ports.

| Class | Slack before | Fix | Slack after |
|---|---|---|---|
| Recent table write buffer, `dmd_line_q` and `buffer_valid_q` to `buffer_q` | +12.8 ps (flow) | The line's bank registered beside it in the slot filter, the buffer's moves worked out from the buffer alone for each choice of bank writes, so the lookup picks one at the end. The next state is proved equal to 1.2's (`make rtl-proofs`). 1,408 fewer synthesized cells. | +25.1 ps (flow) |
| Test failure to the scanner's enable, a two-cycle path in 1.2 | missed by 36 ps at 943 ps in one cycle | The OR of the result registered beside the gate, CTRL.ENABLE kept direct, no exception. 4 more cells. | +224.3 ps from CTRL.ENABLE and +210.5 ps from the failure register to the scanner at SS (final layout, layout tool's timing) |
| Input ports' hold at FF (`scan_in`, `fill_data`) | +0.7 ps (sign-off) | Hold repair aimed at 11 ps in place of 6 | +9.8 ps (sign-off) |
| `fill_valid`, whose port buffer the placer had folded away | electrical check failed | A hook after global placement keeps every input's buffer | passes, and `fill_valid` to the scanner's first stage is the worst path |
| Event counters' carry, in-flight timer compare, score table read-modify-write | +16 to +24 ps (flow) | None, since each meets the +10 ps target | unchanged |
| `tlb_req_ready`, `pf_ready` (ready inputs that enable the request registers) | +56.2 and +64.2 ps (placement) | None needed: the cut to one select level was not used | +38.4 and +72.7 ps at SS, +20.7 and +29.2 ps of hold at FF (final layout, layout tool's timing) |

Synthesis gives 48,557 cells against 1.2's 49,376. The 833 ps target alone
added 585 (49,961 for the folded 1.2 RTL), the registered failure 4, and the
write buffer's rework took 1,408 away. The placed layout has 55,990 cells
against 55,648, after scan, tree, repair and the 170 spares. The record of
the attempts is [Run 012](runs/012_speed_grade_paths.rst).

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

In a 1.2 checkout, `make final` rebuilds the 1.1 layout as the change's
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

All figures are from run 017 on the L-shaped layout of release 2.2, at the
1.2 GHz grade unless the row names the 1.06 GHz grade or another run. The rectangle's
figures against its targets are in Release 2.2 and Release 2.1.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 833 ps, and 943 ps for the 1.06 GHz grade | setup slack +13.7 ps at 833 ps (at least +10 ps), +123.7 ps at 943 ps |
| Hold at FF, 8 ps uncertainty | at least +5 ps in both modes | +12.9 ps (func and shift) |
| Control clock, divided and synchronous | 1,666 ps (1,886 ps) | timed with the core clock, included above |
| Scan shift clock | 100 MHz | setup slack +7.55 ns (shift, SS) |
| Throughput, sustained workload | 1,000 fills and 1,000 prefetches per 1,000 cycles | 1,000 and 1,000 at both grades (workload run) |
| Fill-to-request latency without contention | at most 11 cycles | 9 cycles (latency run) |
| Cells | about 50,000, at most 100,000 | 48,977 synthesized, 55,937 placed with scan, tree, repair and spares |
| Macros | nine, 5,637.9 um2 | nine, 5,638.0 um2 |
| Outline | 200.34 um L, at most 40,136.2 um2 | 40,136.1 um2, pins and bumps of 1.2 |
| Utilization over the L-shaped core, routed | 53%, band 48 to 58% | 51.2% (own check) |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire above M7 |
| SLVT share | at most 32% of cells | 5.3% (own check) |
| Clock skew over all sinks with macros | at most 80 ps | 53.3 ps at SS, own check over all sinks without derates; 41.8 ps over registers (sign-off) |
| Static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 0.53% VDD, 0.77% VSS at 833 ps (0.66% and 0.97% at 1.25 times); 0.47% and 0.68% at 943 ps (0.59% and 0.85% at 1.25 times, run 019 on the layout rebuilt byte for byte) |
| Standard-cell power at the virus workload | at most 15.57 mW at 833 ps from release 2.2 (17.13 mW before), 13.76 mW at 943 ps reported | 15.23 mW (sign-off power 29.04 mW less the macros' 13.81 mW), 13.46 mW at 943 ps, leakage 0.103 mW with 5.3% SLVT |
| Virus power at least every other run | workload highest | 15.08 mW at 833 ps and 13.34 mW at 943 ps, each the highest of the 12 runs, standard cells (own check) |
| Every other run's standard-cell power (own check) | no higher than 2.1's | each 1.05 to 1.54 mW lower at both grades |
| Mean insertion delay at the registers, SS and FF (clock report) | within 5 ps of 2.1's 238.0 and 151.9 ps, from release 2.2 | 248.0 and 158.8 ps, missed after three attempts: the chip's tree must be balanced again (Known limits) |
| Scan | full scan, 16 chains | 12,794 flops on 16 chains of 799 and 800, all shifted (own check) |
| Spare cells | 17 clusters, as in 1.1 | 170 cells in 17 clusters |
| Global-route overflow | none | one M4 edge one track over its adjusted capacity, with free tracks |
| DRC, LVS | no error beyond a stock block's | sign-off drc and lvs pass, router 0 violations |
| Testbench | all runs pass, also on the synthesized and final netlists | 12 of 12 at each grade, gatesim 24 of 24 (run 017); 48 of 48 on seeds 2 to 5 from a random start (`make seeds`, in CI on commit 46ada77) |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 20 of 20; survivors 0 and 25, as in 2.1, are proved to change no output (`make mutant-proofs`), and survivor 6 is caught by the TLB's RTL proof (Known limits) |

The SRAM views are typical only, and the kit's SRAMs have no power, so every
figure on a path or a drop that touches a macro is an estimate. The kit has no
LVS deck, so sign-off's lvs check traced the GDS's metal and vias to the
cells' pins without extracting devices, and its drc check ran the deck on a
sample of the die's windows. CI runs the function checks of both grades, the
flow through placement, the equivalence proof of the placed netlist,
sign-off's early check, the floorplan check and the testbench on four more
seeds on every landing, and from release 3.0 the derivative's function
checks and placement, the TLB lockstep and the 64-set netlist against 2.2's.

Generated files are committed with their generators: `doc/layout.png` and
`doc/layout_rect.png` by `flow/layout_overview.py` (`make pictures`) from
run 017's DEFs, the IR maps by `make ir-maps` from run 017's drop analysis
at 833 ps, `runs/signoff.csv` by `signoff run --record` (run 017, see
Known limits), the run 016 tables by `make power-groups`
(`scripts/power_detail.tcl`), the run 012 and run 014 tables by
`scripts/path_classes.tcl` (`make path-classes`), and
`signoff/glomma_cdp.bumps.toml` and `signoff/glomma_cdp_rect.bumps.toml` by
the flow's bump step (`flow/bumps.tcl`), copied from each layout's results,
and `signoff/glomma_cdp_tlb2k.bumps.toml` by `make bump-map
LEVEL=glomma_cdp_tlb2k`. `doc/layout_tlb2k.png` was drawn by `make pictures
LEVEL=glomma_cdp_tlb2k` from run 018's pass B, `tests/bench_equal/record.json`
by `tests/bench_equal/bench_equal.py record`, and
`tests/release_2_2/sums.txt` by `sha256sum` from run 017's build. The 1.2 close-up
`doc/eco_change.png` was drawn at commit 5eed4d1 by that commit's
`flow/eco_picture.py`.

## Known limits

Release 2.0 closed two weaknesses of 1.2: the stop after a failed test needs
no timing exception, and hold at FF has +9.8 ps in place of +3.4 ps.
Release 2.1 added the rectangle. Release 2.2 closed two of its rows (the
rectangle's `fill_valid` paths through hold buffers are no longer its worst,
and both layouts repair hold on their routed wires) and adds the first five
rows below. The weaknesses that remain, none of them a sign-off failure, are
these.

| Weakness | Effect | What would close it |
|---|---|---|
| Release 2.2's TLB valid bits (512 flops) are on the ungated clock in its netlist: the RTL loads eight sets under one enable but lets the other bits load their own value, so the enable is redundant and synthesis removes it. Run 017's record and the Release 2.2 section say that the grouped loads gave the valid bits gates; only the score table's stale flags got theirs (8 gates). Found in run 018. | 2.2's power figures stand as measured and its targets are met. The 64-set RTL keeps 2.2's logic so that both layouts rebuild byte for byte, and the text of 2.2 overstates what its grouping did. | The derivative's per-set load at 64 sets, in a release that may change the 512-entry netlist. |
| The testbench prints no count of its checks, so the 64-set record of `make bench-equal` compares each run's closing line (fills, prefetches, TLB requests, mismatches), its last cycle, counters and FIGURE lines at 46ada77 and now, not a check count. | Equal runs are shown by their outcome and counters, not by the number of checks made. | A check count in the bench's closing line, at the next release that may change the 64-set bench output. |
| A refill to the way that already holds its page cannot occur: the miss queue never holds a page twice, and a flushed page's stale rows are invalid in the flops. | That branch of the victim choice is never exercised (lockstep simulation and bench); it is 2.2's logic. | None needed. |
| The L's mean insertion delay at the registers is 248.0 ps at SS and 158.8 ps at FF, 10.0 ps and 6.9 ps later than 2.1's, after three attempts on its tree (run 017). The specification asks for 2.1's within 5 ps. | The L is not a drop-in replacement for its 2.1 twin: the chip's tree must be balanced again to the new delays (integration notes, Release 2.2). The rectangle is within 2.1 ps. | A tree whose trunk follows 2.1's, or a chip tree balanced to 2.2. |
| Sign-off's mutant 6 of this release (way 7 set valid in every set of a refilled group) survives the locked testbench. | The testbench does not check the valid bits of sets that no refill touched. The unit's RTL proof against 2.1 fails on that change (`make rtl-proofs`, case `tlb_way7`), and the mutant bars are met (27 of 30, 20 of 20). | A testbench case that reads every way after a refill, when the testbench is opened again. |
| The planted fault of the recent table's RTL proof (an entry that ages by two) ends the proof with an error of the equivalence tool (no model for the black-boxed macro), not with its unproven-signal verdict. | That case shows the proof stops on the fault, not that it names the changed signal. The new proofs of the TLB and score table cut the macros out and fail on their planted faults with the changed signals named. | The same cut of the macros in the recent table's proof. |
| The record rows of release 2.2 were written by `signoff run --record --only` with the checks that carry recorded figures, on the release build, because sign-off refuses `--record` together with `--release` and there was no time for a second whole run. | The release runs on the same build compared their figures with those rows. No whole `--record` run was made of 2.2. | `make signoff SIGNOFF_ARGS=--record` on the next clean build. |
| The rectangle's SLVT share rose from 5.9% to 8.7% and its leakage from 0.111 to 0.126 mW on the new netlist, where the L's fell from 10.0% to 5.3% and 0.134 to 0.103 mW. | Within the 32% limit; the rectangle's standard-cell power still fell by 0.85 mW. | Power recovery by sizing on the rectangle, if its leakage matters. |
| Both layouts carry the module and cell name `glomma_cdp`. | A chip's libraries can hold only one of them under that name; the views tell them apart by file name, Liberty library name (`glomma_cdp_rect_slow`) and LEF size. | Rename one layout in the chip's copies, if a chip ever needs both. |
| The rectangle's hot spot measures (extra M7 straps, tree buffers kept clear) follow the plan's loop under the north edge's east half, but the measured worst drops lie elsewhere: in 2.2 at a leaf clock buffer in the west fill band (0.83% on VDD, at (4.86, 58.59) um, up from 2.1's 0.70% at the TLB channel though the power fell) and at the candidate queue's macro (0.79% on VSS). | None against the 2.4% limit (1.04% at 1.25 times), and the L's worst VSS spot lies at the same queue. | Straps along the west band and beside the candidate queue, if a later change raises the drop there. |
| The rectangle's skew over all sinks is 64.9 ps at SS (the L's 53.3 ps), because the earliest macro clock pin is reached some 20 ps before the earliest register (200.0 ps against 220.2 ps at SS in the clock report of run 017), where the L's macros come no earlier than its registers. | Within the 80 ps limit. | A twin buffer one level lower for that macro, whose clock the tree step feeds from above the nearest leaf. |
| The registered test failure equals the OR of the result in every cycle in which the scanner can take a fill, because the result never changes while RUNNING is 1. Two assertions beside the gate check both facts in every testbench run; neither is a formal proof. | A future RTL change that lets the result change while RUNNING is high would take or drop one fill, and only a run that reaches that case would show it. | A property proof of the two assertions. |
| The layout tool's model writer adds delay where two inputs of one cell switch together (an AO32 with two inputs on one net, for one), which OpenSTA does not, so the 2.2 views ask up to 22.6 ps more hold (at SS) than flat timing on the L and up to 16.5 ps on the rectangle, on 57 to 77 figures per corner, nearly all of the `fill_*` inputs (2.0: up to 18.7 ps). The 1.1 model asked up to 10.9 ps more than flat timing on 61 fill inputs, where the 1.2 model equals flat timing; that difference follows the layout, and its mechanism in the writer was not found. | The views are pessimistic there, in the safe direction: a chip that times the fill port on the views alone sees a few ps less margin than it has. The view check (every port, every corner) passes. | Flat timing of the fill port at the chip. |
| The seed runs (`make seeds`) start each memory row of the simulator at its own value, so they never showed the 1.1 assertion's failure at time 0. That failure and its cure were shown in Verilator's random start by hand (run 011). | The seed runs show that the block and testbench pass from random starts, not that the reset-done flag is needed. | A seed run in the sign-off simulator's own random start. |
| Of the write-buffer cases, only the directed case of the recent-table log's cycle catches an ageing limit of 6 in place of 7; the four-log and eight-log cases pass with it. | The cycle is checked by one case. The compacted write buffer of 2.0 is also proved equal to 1.2's (`make rtl-proofs`). | None needed while that case stays. |
| The 1.06 GHz grade is signed off on the layout hardened at 833 ps, so it carries the faster grade's cells and power. | At 943 ps the block has +126.3 ps of setup slack and draws the 2.0 layout's leakage. | A layout of its own, if the slower grade's power matters. |
| The kit's technology LEF has no OVERLAP layer. | OpenROAD drops the L-shaped OVERLAP polygon of the abstract, and a placer sees the whole 200.34 um square as the block. Place the copies with the L's outline from the integration notes. | An OVERLAP layer in the chip's technology LEF. |
| The platform has one RC model, so one SPEF serves every corner. | Wire delays at SS and FF are those of the typical model. | Corner RC rules for the kit. |
| The SRAM macros have typical-only timing views and no power. | Every path, drop and power figure that touches a macro is an estimate (10% derate on macro cells, a fixed 13.64 mW of macro power for IR at 833 ps and 12.0 mW at 943 ps). | Characterized macro views at SS and FF with power. |
| The hand-off constraints give each port budget against a named register's clock pin (`-reference_pin`), not as a plain number, because the mean insertion delay differs by corner (248 ps at SS, 159 ps at FF on the L). | A timer that ignores `-reference_pin` misplaces every port window by the mean insertion delay. At FF the written files differ from sign-off by up to 2.3 ps on a port, because sign-off picks the register nearest the FF mean (see the integration notes). | One SDC per corner with plain numbers, if the chip's flow needs them. |
| In the shift mode, OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so the project's own SDC comparison times only the ungated registers' paths there. | `make sdc-check` compares the shift mode's port paths on those registers only. Sign-off times the gated registers in the shift mode itself. | A comparison in a timer that passes the gate's edge. |
| The global router ends with one gcell edge on M5 one track over its adjusted capacity, with free tracks left. | None seen: the detailed router ends with no violation and sign-off's routing and drc checks pass. | A lower adjustment on M5. |

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with
its ASAP7 platform in `$FLOW_HOME`, Verilator, and the `signoff` command,
which is the project's sign-off. Make `build/` a link to a scratch folder if
you want the results outside the checkout.

The make variable `LEVEL` selects what a target works on:
`glomma_cdp_1200` (the default) and `glomma_cdp` are the L at 833 ps and
943 ps, `glomma_cdp_rect` is the rectangle, and `glomma_cdp_tlb2k` is the
2,048-entry TLB derivative, with its own netlist in `build/synth_tlb2k/`. It
sets the netlist, the layout and its results, the sign-off configuration and
folder, the own checks' inputs and the views' folder and names, so `make
synth final own-checks LEVEL=glomma_cdp_tlb2k` builds and checks the
derivative.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, coverage and mutant checks at the 1,200 MHz grade and on the derivative side by side with the lock, design and bench checks at the 1,060 MHz grade, the 64-set netlist against release 2.2's, the TLB lockstep simulation, all three layouts through placement, their placement checks, equivalence of the L's and the derivative's placed netlists with the RTL, sign-off's early check and the floorplan check on the three placed layouts, and the testbench on four more seeds |
| `make constraints` | Each grade's functional constraints, its clock file (`constraints/clock_1200.sdc`, `constraints/clock_1060.sdc`) joined with `constraints/func.sdc`, in `build/constraints/GRADE/` |
| `make synth` | Synthesis of the RTL at the layout's grade (`GRADE=1200`, 833 ps) |
| `make place`, `make cts`, `make route`, `make final` | The layout flow of the level's layout up to each stage; each stage saves its database |
| `make signoff` | One synthesis, both layouts to GDS side by side, the whole sign-off of the L at both grades side by side (`signoff/glomma_cdp_1200.toml`, `signoff/glomma_cdp.toml`), then the rectangle's (`signoff/glomma_cdp_rect.toml`) while the L's own checks run, then the rectangle's own checks |
| `make own-checks` | The project's own checks of the level's routed layout: four-state reset, scan shift, floorplan and utilization, SLVT share, skew over all sinks and the virus power at each grade the layout serves, each naming the file it read |
| `make seeds` | The testbench on seeds 2 to 5 from a random start |
| `make pictures` | The level's layout drawn by unit |
| `make views` | The hand-off views of the level's routed layout, in `build/views/` for the L and `build/views_rect/` for the rectangle (see below) |
| `make view-check` | The abstract read back against the layout, every port of each corner's timing view against the flat block, and the self-test that plants a lowered requirement |
| `make ir-maps` | The IR maps and worst spots from a sign-off run's drop analysis |
| `make clock-report` | The clock tree by level: cells, wire, gate fan-out and insertion delay of a routed layout, split by gated and ungated registers, with the latest registers and, with `TRUNK_LEVELS=N`, the trunk's cells |
| `make power-groups` | The virus power of a sign-off run split into clock network, register clock pins, data side, logic, hold and repair buffers and spares, with the level's macro power; tables by unit, clock gate (fan-out, open share), register bank (clocked and changed cycles) and `fill_data` bit in `build/power_detail/LEVEL` |
| `make sdc-check` | The hand-off constraints timed against the project's own at SS and FF, and once with a widened budget that must fail |
| `make mutant-proofs` | The proofs that the two surviving mutants change no output |
| `make rtl-proofs` | The proofs that the recent table's compacted write buffer keeps the next state of 1.2, that the TLB's and score table's grouped loads keep 2.1's and that the 64-set TLB keeps 2.2's, each with planted bugs that must fail |
| `make tlb-lockstep` | The 256-set TLB in lockstep with the flop-reading TLB on random traffic, three seeds, with three planted faults that must fail |
| `make release-2-2-netlist`, `make release-2-2-layouts` | The 64-set netlist, and after `make final` of both layouts their routed DEFs, against release 2.2's SHA-256 (`tests/release_2_2/sums.txt`) |
| `make bench-equal` | The 12 testbench runs at 64 sets at release 2.2 and now, run by run, from the committed record (`BENCH_EQUAL=record` writes it anew) |
| `make bump-map` | The level's bump map for sign-off, from the flow's results |
| `make path-classes` | Failing endpoints by class, the slack histogram, every port's slack at SS and FF and the plan's named paths, of the placed layout or the routed one (`CLASS_STAGE=6_final`) |

## Hand-off views

`make views` builds every view of the layout from `make final`; none is
committed. `make views LEVEL=glomma_cdp_rect` writes the rectangle's views to
`build/views_rect/`, each named `glomma_cdp_rect` where the L's file below is
named `glomma_cdp`, with Liberty libraries named `glomma_cdp_rect_slow` and so
on. Both hold the cell `glomma_cdp`. The [Integration notes](doc/integration.rst) say how to place,
clock, power and test the copies.

| View | File in `build/views/` |
|---|---|
| GDS, merged with the kit's cells and macros | `glomma_cdp.gds` |
| Routed netlist, without and with physical cells | `glomma_cdp.v`, `glomma_cdp_physical.v` |
| LEF abstract with the layout's outline | `glomma_cdp.lef` |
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
| `flow/` | Layout settings and hooks: each layout's own settings (`layout_main.mk`, `layout_rect.mk`, `layout_tlb2k.mk`), floorplan, macros, pins, grid, scan, clock tree, repair |
| `tools/` | Everything that names a particular tool, with their versions |
| `scripts/`, `tests/` | The project's own checks, their bad inputs, the planted fault, the mutant proofs, the RTL proofs, the TLB lockstep simulation, the 64-set bench record and release 2.2's sums |
| `signoff/` | Sign-off configuration of each level, the locked limits of each level and each layout's bump map |
| `design.json`, `design_1060.json`, `design_tlb2k.json` | The design files of the 1.2 GHz and the 1.06 GHz grade, and of the 2,048-entry derivative |
| `runs/` | The run table and a record of each run that decided something |
