Main layout with the new grid, tree and outline
===============================================

Run 005 rebuilt the main layout from the synthesized netlist with the flow
scripts and settings of run 004 (``make final``), and ran sign-off's slack,
electrical, clocks, power, IR and placement checks on it. The routed DEF is
identical to run 004's, so the power and IR figures of the two runs agree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 005
   * - Setup slack, sign-off, SS
     - +20.1 ps
     - +22.2 ps
   * - Hold slack, sign-off, FF
     - +6.7 ps
     - +7.3 ps
   * - Virus power, sign-off
     - not measured
     - 29.07 mW (12.16 mW of it macros)
   * - IR drop, sign-off, virus case (VDD / VSS)
     - not measured
     - 0.71% / 0.86% (limit 2.4%)
   * - Clock skew, sign-off figure (registers, with derates)
     - 98.7 ps
     - 27.6 ps
   * - Clock pin slew at TT, worst register, sign-off
     - 175.7 ps (56 pins over 60 ps)
     - 25.8 ps
   * - Port register skew, sign-off
     - 45.6 ps
     - 13.6 ps
   * - Clock skew over all sinks with macros, project script, slow / fast
     - 139.7 / 64.9 ps
     - 67.3 / 32.3 ps
   * - Utilization, project script, routed
     - 53.9%
     - 53.0%
   * - Router violations
     - 0
     - 0

Sign-off's lines::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  power        3 of 3 items passed, 746 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  clocks       13 of 13 items passed, 2640 s

What failed or went unchecked
-----------------------------

The project's skew script measures the tree without the SDC's 5% derates,
over every register and macro clock pin, earliest against latest. With the
derates, that spread grows by about 0.05 times the sum of the two latencies,
some 32 ps at the slow corner, which would put it near 99 ps. Sign-off's own
figure (27.6 ps) counts registers only.

Sign-off's drc check was not part of this run. On the same layout (run 004),
its grid and routing checks passed with the dense M8 and M9 mesh, and its drc
check had not finished when this record was written.
