Release 2.2: power recovery at the 1,200 MHz grade
===================================================

Release 2.2 recovers the energy that the 1,200 MHz grade had cost, on both
layouts, with the block unchanged to its users. Run 016 measured where
release 2.1's power goes. This run records the ideas that followed, each
judged on routed layouts, and the release build of commit 46ada77.

Causes and fixes
----------------

Run 016 found 768 flops that were clocked in every cycle and changed in no
cycle of the virus run: the TLB's valid bits (64 sets of 8 ways) and the
score table's stale flags (256 rows). Each bit loaded under an enable of its
own, so synthesis found no three bits that share an enable and gave them no
gate. Together they drew 0.99 mW of clock-pin power at 833 ps, more than
the 0.64 mW by which 2.1 exceeded 1.2's energy. The RTL now loads eight
sets of valid bits, or 32 stale rows, under one enable, and the bits of a
group that the cycle does not change load their own value. Synthesis puts
17 more gates in (630 in all), and the flops behind no gate fall from 1,894
to 1,120. ``make rtl-proofs`` proves both units equal to 2.1's in next state
and outputs, and fails on three planted faults, one of them sign-off's
mutant 6 of this release, which the testbench does not catch.

The L now repairs hold on its routed wires as the rectangle does. Without
that step, the gated L read +1.9 ps of hold at FF on ``fill_data[63]``.

On the new netlist the L's tree came out 16 ps later than 2.1's at SS
(253.9 ps against 238.0 ps at the registers). The trunk listing of the clock
report showed why: the tree builder had put a single-load buffer between
the root net and almost every trunk driver (``clkbuf_2_0_0_clk``, 0.5 um of
wire to its one load, 20 ps), including the branch to the latest registers,
the TLB's ``plru_q``. The step after the tree now bypasses such buffers
within three cells of the port and 10 um of their load. It took three out on
the L and none on the rectangle, whose tree has none.

Ideas
-----

Each idea was judged on a routed layout with the clock-tree step's hold
repair and, from idea 2 on, the routed hold repair. Power is the
standard-cell power of the 12 bench runs on the final netlist at TT (the own
virus check), slack is sign-off's (``--only slack``) unless marked as the
flow's, and the insertion delay is the mean at the registers at SS from
``make clock-report``, with sign-off's parasitics unless marked as the
flow's (which read within 0.3 ps of sign-off's on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 8 14 12 10 10 8

   * - #
     - Idea and reason
     - Layout
     - Virus (mW)
     - Other 11 runs (mW)
     - Setup SS / hold FF (ps)
     - Insertion SS (ps)
     - Stage
     - Kept
   * - 0
     - Release 2.1 (run 015)
     - L
     - 16.07
     - 8.62 to 13.10
     - +16.3 / +9.8
     - 238.0
     - release
     -
   * - 0
     - Release 2.1 (run 015)
     - Rect.
     - 15.96
     - 8.28 to 12.80
     - +15.3 / +13.2
     - 233.1
     - release
     -
   * - 1
     - Valid bits and stale flags loaded in groups (run 016: 0.99 mW
       clocked and never changed)
     - L
     - 15.18
     - 7.37 to 11.63, each 1.07 to 1.47 lower
     - +16.4 / +1.9
     - 253.9
     - routed
     - yes
   * - 1
     - The same
     - Rect.
     - 15.07
     - 7.12 to 11.53, each 1.05 to 1.26 lower
     - +25.8 / +13.3
     - 234.6
     - routed
     - yes
   * - 2
     - The L's hold repair on routed wires (one flow for both layouts;
       hold at FF +1.9 ps after idea 1)
     - L
     - 15.13
     - 7.24 to 11.61, each lower than idea 1
     - +17.4 / +7.3
     - 253.6 (flow's)
     - routed
     - yes
   * - 3
     - No BUFx24 among the tree's buffers, so that no trunk driver needs a
       pre-driver (P1, first attempt)
     - L
     - 14.92
     - 7.13 to 11.33
     - +14.7 / +12.2 (flow's)
     - 250.2 (flow's)
     - routed
     - no: 12.2 ps over 2.1
   * - 4
     - Skew bound 50 ps in place of 40, where the tree builder reports that
       50 ps leaves room (P1, second attempt)
     - L
     - 15.11
     - 7.24 to 11.62
     - +14.4 / +12.6 (flow's)
     - 265.8 (flow's)
     - routed
     - no: 27.8 ps over 2.1
   * - 5
     - Bypass of the trunk's single-load pre-drivers (P1, third attempt)
     - L
     - 15.08
     - 7.19 to 11.56, each lower than idea 2
     - +13.7 / +12.9
     - 248.0
     - routed
     - yes

The flow's hold figure of ideas 3 and 4 is that of the routed hold repair's
last step. Idea 3 drew 0.16 mW less than idea 5 in the virus run and less
in every other run, but left the L's mean insertion delay 2.2 ps later, and
both meet the power target, so the insertion delay decided. No idea raised
any run's power, and the virus run stayed the highest of the 12 on both
layouts throughout.

Ideas not tried
---------------

- Moving the hold buffers of ``fill_data`` ahead of the scanner's AO32 mux.
  The virus run fills in every cycle, so it cannot gain, and the other runs
  would lose in every idle fill cycle (run 016). With ideas 1 and 5 the
  worst setup path no longer starts at ``fill_valid``.
- Gating ``u_fill_scan.f1_word_q`` (464 flops, clocked in every cycle). Its
  enable is ``fill_valid`` from the port, too late for a gate, and it loads
  in 91% of the virus run's cycles.
- Splitting the gates of the counters and timers by their high bits: the
  17 to 44 extra gates would cost about what their registers save.
- Grouping the in-flight flags (0.19 mW): their enables come from the
  completion compare, a deep path into a gate's enable, and ideas 1 and 2
  already met the target.
- Power recovery by sizing: the target was met with margin, and downsizing
  eats the setup margin of the paths at risk.

The release build
-----------------

A clean checkout of commit 46ada77 was built in its own folder. One
synthesis at 833 ps fed both layouts, and both were laid out to GDS side by
side in five minutes. Their routed DEFs equal, byte for byte, those of the
ideas kept (idea 5 for the L, idea 1 for the rectangle), whose figures
above therefore stand for the release layouts.

Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
``make signoff SIGNOFF_ARGS="--record --release"`` that started the build
ended after the flow and the L's own checks. The record was then written by
``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
for each level, the checks that carry the recorded figures, each in a clone
of the same commit on the same build, and ``runs/signoff.csv`` joins their
rows. Then ``signoff run --release`` judged each level on the same build:
the L's two levels side by side at five jobs each, and the rectangle at
seven once the 943 ps run had ended. A first release run of the rectangle,
started beside the L's two, was killed by the kernel for want of memory
(each whole sign-off held some 14.5 GB), so no more than two whole
sign-offs ran at once. The rectangle's own checks ran on their own
(``make own-checks LEVEL=glomma_cdp_rect``), since the make target that
would have run them had stopped.

The release runs' verdicts:

::

    SIGNOFF PASS glomma_cdp_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS glomma_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS glomma_cdp_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ran with the release bars and nothing open, and each record check
found its 18 figures within 2% of the rows written above. In the 1.2 GHz
configuration the faults check applied the stop-removed patch to the
scanner, which 2.2 does not change, and the testbench caught it:

::

    PASS  faults       1 of 1 items passed, 440 s
    PASS  record       18 of 18 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4671 s

The static drop at the virus power on the L:

::

    drop/VDD 0.53014 % (at most 2.4), 3.71 mV at clkbuf_leaf_1__014069_ (5.67, 75.87)
    drop/VSS 0.77429 % (at most 2.4), 5.42 mV at u_cand_queue.u_bank0.g_macro.u_macro (26.56, 11.52)

and on the rectangle:

::

    drop/VDD 0.83343 % (at most 2.4), 5.83 mV at clkbuf_leaf_1_clk (4.86, 58.59)
    drop/VSS 0.79386 % (at most 2.4), 5.56 mV at u_cand_queue.u_bank0.g_macro.u_macro (30.475, 11.52)

The rectangle's worst VDD drop rose from 0.70% to 0.83% although its power
fell, because it now lies at a leaf clock buffer in the west fill band, not
at the TLB channel. At 1.25 times the virus power the drops are 0.66% and
0.97% on the L and 1.04% and 0.99% on the rectangle (``make ir-maps``).

The mutant draw is 2.1's but for one mutant, which moved from the TLB's
invalid-way pick (caught in 2.1) to the new group load of its valid bits,
mutant 6, and survives (27 of 30 caught, the bar 26; 20 of 20 in control).
``make rtl-proofs`` fails on that change (case ``tlb_way7``). Survivors 0 and 25 are those of 2.1, and ``make mutant-proofs``
proves them equivalent again. Coverage is 100% of lines and 99.2% of
branches.


Per-run power
~~~~~~~~~~~~~

The own virus check on the release build's final netlists, against run
015's on 2.1's (standard cells at TT, mW, the macros' output nets left out):

.. list-table::
   :header-rows: 1

   * - Run
     - L 2.1
     - L 2.2
     - L 2.1, 943 ps
     - L 2.2, 943 ps
     - Rectangle 2.1
     - Rectangle 2.2
   * - ``test=workload`` (virus)
     - 16.070
     - 15.080
     - 14.200
     - 13.340
     - 15.960
     - 15.070
   * - ``test=bist``
     - 13.100
     - 11.561
     - 11.590
     - 10.228
     - 12.798
     - 11.534
   * - ``test=core_reset``
     - 12.050
     - 10.790
     - 10.670
     - 9.540
     - 11.870
     - 10.750
   * - ``test=l2_drop``
     - 12.010
     - 10.810
     - 10.620
     - 9.570
     - 11.850
     - 10.740
   * - ``test=ctrl_reset``
     - 11.590
     - 10.350
     - 10.250
     - 9.160
     - 11.390
     - 10.310
   * - ``test=aligned``
     - 11.430
     - 10.170
     - 10.110
     - 9.000
     - 11.200
     - 10.120
   * - ``test=ready_stress``
     - 11.310
     - 9.960
     - 10.010
     - 8.810
     - 11.110
     - 9.920
   * - ``test=tlb``
     - 9.530
     - 8.070
     - 8.430
     - 7.150
     - 9.236
     - 8.000
   * - ``test=axi_fabric``
     - 9.440
     - 8.130
     - 8.354
     - 7.194
     - 9.127
     - 8.080
   * - ``test=latency``
     - 9.380
     - 7.870
     - 8.306
     - 6.975
     - 9.057
     - 7.810
   * - ``test=learning``
     - 9.030
     - 7.630
     - 8.000
     - 6.750
     - 8.720
     - 7.560
   * - ``test=pf_stall``
     - 8.615
     - 7.190
     - 7.627
     - 6.370
     - 8.282
     - 7.120

Every run draws 0.86 to 1.54 mW less than in 2.1. The virus run leads the
next (``test=bist``) by 3.52 mW on the L at 833 ps, 3.11 mW at 943 ps and
3.54 mW on the rectangle, against 2.97, 2.61 and 3.16 mW in 2.1.

Own checks
~~~~~~~~~~

Every own check passed on both layouts, each naming the file that it read:

::

    L (LEVEL=glomma_cdp_1200):
    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: utilization 51.2% (cells and taps 9347.3 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: PASS 5.3% of 55937 cells are SLVT (at most 32%)
    clock_skew: PASS skew 53.3 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 15.080 mW, the highest of 12 runs
    virus_power: PASS the virus run test=workload draws 13.340 mW, the highest of 12 runs
    equivalence: PASS, the netlist of .../main/6_final.odb equal to the RTL
    rectangle (LEVEL=glomma_cdp_rect):
    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: utilization 52.8% (cells and taps 9279.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: PASS 8.7% of 56034 cells are SLVT (at most 32%)
    clock_skew: PASS skew 64.9 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 15.070 mW, the highest of 12 runs
    equivalence: PASS, the netlist of .../rect/6_final.odb equal to the RTL

The clock report on each routed layout, with the record runs' parasitics:

::

    L:
    clock_tree: slow insertion delay at 12798 register clock pins (ps) min 227.6 mean 248.0 max 269.2
    clock_tree: slow insertion delay at 9 macro clock pins (ps) min 229.1 mean 242.1 max 255.4
    clock_tree: fast insertion delay at 12798 register clock pins (ps) min 142.3 mean 158.8 max 172.5
    clock_tree: fast insertion delay at 9 macro clock pins (ps) min 147.6 mean 156.5 max 162.7
    rectangle:
    clock_tree: slow insertion delay at 12798 register clock pins (ps) min 220.2 mean 234.6 max 251.4
    clock_tree: slow insertion delay at 9 macro clock pins (ps) min 200.0 mean 225.5 max 238.7
    clock_tree: fast insertion delay at 12798 register clock pins (ps) min 136.1 mean 150.3 max 164.7
    clock_tree: fast insertion delay at 9 macro clock pins (ps) min 137.4 mean 146.4 max 154.1

``make power-groups`` on the record runs' folders passed its 1% check on
all three levels (29.0356, 25.6118 and 29.0369 mW, equal to sign-off's).
The groups are in the README's Release 2.2 section.

Views
~~~~~

``make view-check`` (which builds the views and runs ``make sdc-check``)
passed on both layouts, each in its own folder and under its own rules:

::

    L (build/views):
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison
    rectangle (build/views_rect):
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (319 on M5, 597 on M4, 65 on M9), and the 0 that stand back from the outline can be reached
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison

The views ask up to 22.6 ps (L) and 16.5 ps (rectangle) more hold than flat
timing at SS on some fill inputs, the known safe-side difference of the
model writer. The port windows read from the views are in the integration
notes.


Not checked
-----------

- No whole ``make signoff SIGNOFF_ARGS=--record`` run was made of 2.2: the
  record rows come from the ``--record --only`` runs named above, and the
  release runs compared every recorded figure with them.
- Ideas 3 and 4 were not timed by sign-off; their slacks are the flow's.
  The insertion delays of ideas 2 to 4 were measured with the flow's
  extracted parasitics.
- The per-run power of each idea is the own check's, which leaves out the
  macros' output nets, not sign-off's power, which only the release runs
  measured (virus workload).
- The testbench is locked, so sign-off's surviving mutant 6 has no
  testbench case; the RTL proof stands in for it.
- ``make seeds`` was not run on this build. CI ran it (48 of 48) on a clean
  clone of commit 46ada77, with the rest of ``make ci``, which passed with
  an empty HOME in 1,366 s.
