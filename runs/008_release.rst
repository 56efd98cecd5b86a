Release 1.0
===========

Run 008 rebuilt everything from a clean checkout of commit 5da3a8c with
``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS, the
whole sign-off in both modes at every corner, and the project's own checks.
The layout carries the hot-spot and overflow work of run 007. The same build
was then judged with ``signoff run signoff/glomma_cdp.toml --release``.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS glomma_cdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build, which also compared the main figures
with the newly recorded ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS glomma_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

::

    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: PASS 12793 flops in 16 chains of 799 to 800
    check_floorplan: utilization 52.8% (cells and taps 9815.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    slvt_share: PASS 3.6% of 59711 cells are SLVT (at most 32%)
    clock_skew: PASS skew 76.6 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 17.170 mW, the highest of 12 runs

Views
-----

``make views`` and ``make view-check`` ran on the same clean build and
passed::

    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: PASS 84 figures within 5.0 ps or 3.0%
    view_selftest: PASS

The largest difference between a timing view and the flat block was 2.3 ps
(``pf_ready`` setup at FF). The abstract check notes that the kit's
technology has no OVERLAP layer, so it takes the outline from the
obstructions.

Worst paths
-----------

Setup at SS, functional mode (the two reset inputs' bounded wires, at
+777 and +809 ps, are left out):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - u_counters.count_q[320]
     - u_counters.count_q[351]
     - +23.7
   * - u_counters.count_q[416]
     - u_counters.count_q[447]
     - +24.1
   * - u_counters.count_q[576]
     - u_counters.count_q[607]
     - +25.0

These are the carry chains of three 32-bit event counters. Hold at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ps)
   * - shift
     - axi_araddr[6]
     - u_ctrl.araddr_q[6]
     - +6.5
   * - shift
     - axi_araddr[5]
     - u_ctrl.araddr_q[5]
     - +6.8
   * - func
     - fill_data[353]
     - u_fill_scan.f1_word_q[5][27]
     - +6.8
   * - func
     - fill_data[355]
     - u_fill_scan.f1_word_q[5][29]
     - +7.2
   * - func
     - fill_data[489]
     - u_fill_scan.f1_word_q[7][35]
     - +7.3

The other corners have more room: setup at FF +241.0 ps (the TLB response
input) and hold at SS +15.4 ps (a scan input into the recent table's write
buffer).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - Setup slack, SS
     - +22.2 ps
     - +23.7 ps
   * - Hold slack, FF
     - +7.3 ps
     - +6.5 ps
   * - Clock skew over registers (sign-off)
     - 27.6 ps
     - 49.0 ps
   * - Clock skew over all sinks, SS (own check)
     - 67.3 ps
     - 76.6 ps
   * - Clock slew
     - 25.8 ps
     - 30.3 ps
   * - IR drop, worst rail
     - 0.86%
     - 0.71%
   * - Power at the virus workload
     - 29.07 mW
     - 29.22 mW
   * - Global-route overflow
     - 4
     - 0
   * - Placed cells
     - 60,503
     - 59,711
   * - Utilization, routed
     - 53.0%
     - 52.8%
   * - Mutants, all modules and control
     - 24 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - Verdict
     - SIGNOFF FAIL (mutants)
     - SIGNOFF PASS

The tree now leaves its upper levels where the tree builder put them and
moves its leaves onto the power straps, which costs skew: sign-off's skew
over registers rose from 27.6 to 49.0 ps, and the own check over all sinks
keeps 3.4 ps to its 80 ps target. The SRAM views are typical only and the
macros' power is the fixed figure for IR analysis, so macro paths and the
drop figures are estimates. ``runs/signoff.csv`` holds the recorded figures.
The layout picture in doc/ was drawn from this run's DEF.
