Release 1.1
===========

Run 010 rebuilt everything from a clean checkout of commit 73d040c with
``make signoff SIGNOFF_ARGS=--record``: synthesis with the merged clock
gates, the layout to GDS with the reworked tree and the spare cells, the
whole sign-off in both modes at every corner, and the project's own checks.
The same build was then judged with ``signoff run signoff/glomma_cdp.toml
--release``. The routed DEF is identical to that of layout variant r5 of
run 009 (same checksum), since the flow repeats exactly at its pinned six
threads.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS glomma_cdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build, which also compared the main figures
with the newly recorded ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS glomma_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

::

    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: 12793 scan flops and 17 spare flops in build/checks/scan_shift/placed.v
    scan_shift: PASS 12793 flops in 16 chains of 799 to 800
    check_floorplan: utilization 51.1% (cells and taps 9294.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    slvt_share: PASS 4.8% of 55648 cells are SLVT (at most 32%)
    clock_skew: slow skew over all sinks of clk 47.7 ps
    clock_skew: PASS skew 47.7 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 13.670 mW, the highest of 12 runs

The clock report (``make clock-report`` on this build's routed DEF and SPEF,
no derates)::

    clock_tree: 1408 tree cells over 8 levels, 29146.5 um of clock wire
    clock_tree: 989 leaf nets, sinks per leaf net min 1.0 mean 12.9 max 40.0
    clock_tree: slow insertion delay at 12797 register clock pins (ps) min 210.4 mean 225.6 max 244.0
    clock_tree: slow insertion delay at 9 macro clock pins (ps) min 216.0 mean 224.5 max 240.5
    clock_tree: fast insertion delay at 12797 register clock pins (ps) min 127.8 mean 142.4 max 158.8

The drop at the 1.0 hot spots (``scripts/ir_spots.py --against
runs/007_worst_spots.csv`` on this build's drop analysis)::

    ir_spots: VDD at (6.4, 79.7) 3.15 mV (clkbuf_leaf_1__014058_), within the earlier 3.95 mV
    ir_spots: VDD at (37.7, 41.3) 2.71 mV (clkbuf_0__013985_), within the earlier 3.83 mV
    ir_spots: VDD at (149.1, 44.6) 2.38 mV (_070789_), within the earlier 3.74 mV
    ir_spots: VDD at (6.8, 69.4) 3.07 mV (clkbuf_leaf_1__014065_), within the earlier 3.56 mV
    ir_spots: VDD at (11.2, 86.1) 2.97 mV (clkbuf_leaf_0__013983_), within the earlier 3.28 mV
    ir_spots: VSS at (26.6, 11.5) 4.84 mV (u_cand_queue.u_bank0.g_macro.u_macro), within the earlier 4.97 mV
    ir_spots: VSS at (37.7, 41.6) 3.39 mV (clkbuf_0__013985_), within the earlier 4.49 mV
    ir_spots: VSS at (26.6, 39.1) 4.25 mV (u_cand_queue.u_bank1.g_macro.u_macro), within the earlier 4.34 mV
    ir_spots: VSS at (15.8, 22.7) 3.21 mV (PHY_EDGE_ROW_74_1_Right_1622), within the earlier 4.17 mV
    ir_spots: VSS at (67.1, 198.7) 3.82 mV (clkbuf_macro_3), within the earlier 3.99 mV

The worst five spots of this build are 3.76 mV on VDD (a leaf buffer at
(37.3, 49.4) um, beside the candidate queue) and 4.84 mV on VSS (the
queue's own supply pin). The same script fails when it is given limits of
half the 1.0 values.

The global router's final report has no overflow on any layer, and its
tightest area, at (91.2, 17.1) um in the channel between the TLB ways, is at
99% of what detailed routing can fill (1.0: 105 to 108%).

Views
-----

``make views`` and ``make view-check`` ran on the same clean build and
passed::

    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: PASS 84 figures within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: func  slow 915 ports, largest difference 0.000 ps
    sdc_compare: shift slow 915 ports, largest difference 0.000 ps
    sdc_compare: func  fast 915 ports, largest difference 1.911 ps
    sdc_compare: shift fast 915 ports, largest difference 0.198 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_compare: FAIL 35 of 1852 figures differ
    sdc_selftest: PASS the widened budget fails the comparison

The largest difference between a timing view and the flat block was 0.5 ps.
The standalone constraints time the block exactly as the project's own at
SS. At FF, sign-off counts the budgets from the register nearest the FF
mean, which is another register, so the port figures differ by up to 1.9 ps
there. The FAIL line is the self-test's, on a copy with the ``dmd_*`` budget
widened by 50 ps.

The layout picture of this build is ``doc/layout.png``, and its IR maps are
``doc/ir_vdd.png``, ``doc/ir_vss.png`` and their ``_125`` variants.

Worst paths
-----------

Setup at SS, functional mode (the two reset inputs' bounded wires, at
+797 and +825 ps, are left out):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - u_counters.increment_q[4]
     - u_counters.count_q[95]
     - +26.0
   * - u_slot_filter.dmd_line_q[6]
     - u_slot_filter.u_recent_table.buffer_q[2][36]
     - +30.9
   * - u_slot_filter.u_recent_table.buffer_valid_q[1]
     - u_slot_filter.u_recent_table.buffer_q[1][9]
     - +36.3

The first is an event counter's carry chain, as in 1.0, and the other two
end in the recent table's write buffer. Hold at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ps)
   * - func, shift
     - scan_in[3]
     - u_tlb.way_valid_q[20][3]
     - +3.4
   * - shift
     - rst_n
     - u_core_reset_sync.stage1_q
     - +6.9
   * - func, shift
     - scan_in[0]
     - u_tlb.u_miss.resp_ppage_q[3]
     - +7.2, +7.1
   * - func
     - fill_data[32]
     - u_fill_scan.f1_word_q[0][26]
     - +8.3

The narrowest hold paths now run from the scan inputs, through each chain's
own input buffer, to the chain's first flop. The other corners have more
room: setup at FF +229.9 ps (the TLB's ready input) and hold at SS
+22.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (1.0)
     - Run 010 (1.1)
   * - Setup slack, SS
     - +23.7 ps
     - +26.0 ps
   * - Hold slack, FF
     - +6.5 ps
     - +3.4 ps
   * - Sign-off clock power
     - 7.69 mW
     - 4.43 mW
   * - Standard-cell power
     - 17.06 mW
     - 13.76 mW
   * - Mean insertion delay at the registers, SS
     - 381.7 ps
     - 225.6 ps
   * - Clock skew over all sinks, SS (own check)
     - 76.6 ps
     - 47.7 ps
   * - Clock skew over registers (sign-off)
     - 49.0 ps
     - 30.3 ps
   * - Clock slew
     - 30.3 ps
     - 28.6 ps
   * - IR drop, VDD and VSS
     - 0.56%, 0.71%
     - 0.54%, 0.69%
   * - Placed cells
     - 59,711
     - 55,648
   * - Cell area (sign-off)
     - 9,662.5 um2
     - 9,141.5 um2
   * - Utilization (own check)
     - 52.8%
     - 51.1%
   * - SLVT share
     - 3.6%
     - 4.8%

Not run for this release: the mutant proofs (``make mutant-proofs``), which
depend on the RTL and the bench alone, both unchanged since run 008.
