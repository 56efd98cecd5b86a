Whole sign-off from a clean checkout
====================================

Run 006 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
6f6171d, with an empty build folder and an empty home. It rebuilt the macro
views, synthesis and the layout to GDS, ran the whole sign-off in both modes
and at the three corners, and then the project's own checks. The routed
layout is the same as run 005's, so every layout figure agrees with that run.

Sign-off's verdict was ``SIGNOFF FAIL``, on the mutant bar alone::

    PASS  placement    4 of 4       PASS  bench        15 of 15
    PASS  size         2 of 2       PASS  rtl          6 of 6
    PASS  structure    7 of 7       PASS  power        3 of 3
    PASS  grid         7 of 7       PASS  coverage     3 of 3
    PASS  design       14 of 14     PASS  routing      6 of 6
    PASS  crossings    3 of 3       PASS  ir           2 of 2
    PASS  equiv        6 of 6       PASS  macros       19 of 19
    PASS  lvs          7 of 7       PASS  gatesim      24 of 24
    PASS  electrical   13 of 13     PASS  drc          3 of 3
    PASS  parasitics   3 of 3       FAIL  mutants      1 of 2 items passed
    PASS  slack        36 of 36     PASS  exceptions   3 of 3
    PASS  corners      11 of 11     PASS  constrained  19 of 19
    PASS  clocks       13 of 13     PASS  sdc          20 of 20
    PASS  goals        4 of 4
    SIGNOFF FAIL glomma_cdp (not signed off): 27 passed; failed: mutants

      fail all  70 % (at least 85), 21 of 30 caught
      pass control  80 % (at least 70), 16 of 20 caught

The commit of this run had no pending list yet. Later commits add stronger
tests (24 of 30 in a ``--only mutants`` run of commit 8a403b6) and list the
remaining miss in ``signoff/pending``, which turns the same failure into an
open item. The drc check passed on the denser M8 and M9 mesh of run 004, which
no earlier run had judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
   * - Setup slack, worst mode and corner (func, SS)
     - +22.2 ps
   * - Hold slack, worst (FF)
     - +7.3 ps
   * - Power on the virus workload
     - 29.07 mW, of which 12.16 mW macros
   * - Static IR drop, worst rail
     - 0.86% (6.0 mV)
   * - Clock skew, sign-off (registers) and own check (all sinks, SS / FF)
     - 27.6 ps, 67.3 / 32.3 ps
   * - Clock pin slew, worst
     - 25.8 ps
   * - Die bounding box
     - 40,136.1 um2
   * - Cells: synthesized, placed
     - 50,220, 60,503
   * - Utilization over the L-shaped core (own check)
     - 53.0%
   * - SLVT share (own check)
     - 3.1%
   * - Router and deck violations
     - 0 and 0

The own checks passed: the four-state reset check on the RTL and the
synthesized netlist, the scan shift through all 16 chains (12,793 flops, 799
or 800 a chain), the floorplan check on the routed layout, the SLVT share,
the clock skew and the virus power comparison. The figures were written to
``runs/signoff.csv``.
