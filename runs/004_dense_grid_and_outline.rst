Dense top grid and final outline
================================

Run 004 kept the clock tree of run 003, made the M8 and M9 mesh denser,
evened out the tree by skew after the macros' buffers were added, and sized
the outline from run 003's routed cell area.

Changes
-------

- M8 and M9 straps in VSS and VDD pairs every 6.25 um (eight to a bump
  pitch), 1.6 um wide with 1.525 um spacing. Three straps of a bump's own net
  run under its 16 um pad in each direction, so the bump map gives nine
  source points a bump, 54 a net. The width stays at the 1.6 um that the
  kit's deck is known to pass, and the pitch carries the extra metal.
- The layout tool's tree balancing by skew alone after the macros' buffers,
  before timing repair. Its estimate went from 66.6 to 62.9 ps over two
  rounds (derates included). The log lines stand with the tools' own log
  excerpts in the tools folder.

- Outline 200.34 x 200.34 um. Run 003 routed 9,847.5 um2 of cells and taps
  and 5,638.0 um2 of macros, which needs an L-shaped core of 29,218 um2 at
  53%. The nearest outline whose half is a multiple of 0.27 um gives a core of
  29,241.3 um2.

Sign-off's power and IR checks ran on this layout with the virus workload
(``signoff run --only power,ir``)::

    PASS  power        3 of 3 items passed, 556 s
    PASS  ir           2 of 2 items passed, 807 s
    figures: power_mw=29.067 ... ir_drop_pct=0.86 ir_drop_mv=6.018

The worst VSS drop, 6.0 mV, is at the clock buffer of the recent-prefetch
table at the north edge, in the short rows between two macros. The worst VDD
drop, 4.9 mV, is at the west edge near (5, 78) um. The notch's inner corner
is not a hot spot. The maps are ``build/pictures/glomma_cdp_ir_VDD.png`` and
``glomma_cdp_ir_VSS.png`` (``make ir-maps``), coloured from blue to red at the
2.4% limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - IR drop at activity 0.3, bumps only (VDD / VSS)
     - 2.55% / 2.39%
     - 2.32% / 2.20%
   * - IR drop, sign-off, virus workload (VDD / VSS)
     - not run
     - 0.71% / 0.86%
   * - Clock skew over all sinks, slow / fast, no derates
     - 72.9 / 35.5 ps
     - 67.3 / 32.3 ps
   * - Worst register or macro clock pin slew at TT (flow parasitics)
     - not measured
     - 42 ps
   * - Setup / hold slack, flow, after routing
     - +9.1 / +3.3 ps
     - +13.1 / +8.2 ps
   * - Router violations
     - 0
     - 0
   * - Utilization, routed
     - 52.1%
     - 53.0%

What failed or went unchecked
-----------------------------

The macros' power in the IR analysis is the specification's fixed figure
(12.16 mW in all), since the fakeram views carry no power of their own, so
the drop is an estimate there. Sign-off's grid and routing checks passed on
this layout (``--only drc,routing,grid``), so the dense mesh is connected
and its fixed wires give the router's checker no marker. The pitch and width
are within the technology LEF's spacing table, but the drc check had not
finished when this record was written.
