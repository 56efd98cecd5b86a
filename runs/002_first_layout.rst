First layout
============

The first full pass took the 44-entry netlist of run 001 through the layout
flow to GDS on the 200 x 200 um outline that the floorplan script sized on
the 50 um bump grid. It met timing at both corners and routed clean, and it
set the baseline for the power grid, the clock tree and the outline.

Placement
---------

Before repair, the deepest logic of the placed netlist ran from the tracker's
``i2_line_q`` through the in-flight match to ``u_request_queue.count_q``, at
-85 ps. It is logic-bound, not wire-bound, and repair after the tree closed
it::

    0 |  -85.454 |  -4935.4 | 191 | clockgate$_2053/ENA
    final | 21.218 |    0.0 |   0 | u_tracker.u_request_queue.count_q\[3\]$_SDFF_PP0_/D

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
   * - Setup slack, sign-off, SS
     - +20 ps
   * - Hold slack, sign-off, FF
     - +7 ps
   * - Router violations
     - 0
   * - Utilization of the L-shaped core, routed
     - 53.9%
   * - Clock skew, sign-off figure (registers, with derates)
     - 98.7 ps
   * - Clock pin slew at TT, worst register
     - 175.7 ps (56 pins over 60 ps)
   * - Static IR drop, flow estimate (every M9 strap fed)
     - VDD 2.72%, VSS 3.12%

What failed or went unchecked
-----------------------------

The sign-off clocks check failed on clock pin slew. The registers over the
limit sit on the leaf nets that the nine SRAM clock pins were hung on, so the
macro's pin and wire load those leaves (run 003).

Sign-off could not measure power or IR drop on this layout, because the
workload failed on the final netlist (``scan_out not zero``, a check that
holds on the RTL only). The flow's own drop estimate feeds every M9 strap
and is optimistic. With the bumps as the only sources and a uniform input
activity of 0.3, the same grid dropped 7.2% (VDD) and 7.8% (VSS).

The project's skew script read 256 ps (slow) and 320 ps (fast), but it
double-counted the divider's latency and mixed the corners (run 003).
Measured per sink and per corner, the skew was 139.7 ps at the slow corner
and 64.9 ps at the fast one.
