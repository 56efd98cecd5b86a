Power grid, clock tree and outline
==================================

Run 003 reworked the top of the power grid, the bump sources and the clock
tree of run 002, and tried an outline of 201.96 x 201.96 um.

Causes
------

Sign-off counts M8 and M9 at M7's sheet resistance (0.4 ohm a square), so
one pair of 1.6 um straps every 50 um is a weak mesh, and a single source
point a bump feeds each bump's current through one via stack. With the bumps
as the only sources, run 002's grid dropped 7.2% (VDD) and 7.8% (VSS) at a
uniform input activity of 0.3 (63 mW of cells, macros not counted).

The clock skew came from two post-tree steps. The SRAM clock pins had been
hung on the nearest register leaf, which slowed that leaf's registers to
415 ps and the macros to 434 ps against a median of 340 ps (slow corner).
The clock buffers that were then moved 12 um out of the inner corner left
their gated registers at 360 to 378 ps.

Fixes
-----

- M8 and M9 straps in VSS and VDD pairs every 10 um, so that every bump pad
  lies over two straps of its own net in each direction. The bump map feeds
  each bump at the four crossings under its pad. The extra M8 straps below
  the notch were dropped, since the mesh now covers them.
- Each SRAM clock pin gets its own buffer, a twin of the nearest ungated
  leaf buffer, fed from the same net.
- A placement blockage 12 um around the inner corner stands while the tree is
  built, so the tree builder places and balances its buffers outside it. The
  post-tree move was removed.
- The tree's skew bound went from 60 to 40 ps, because the 5% derates alone
  spread a 340 ps tree by about 34 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - IR drop at activity 0.3, bumps only (VDD / VSS)
     - 7.23% / 7.81%
     - 2.55% / 2.39%
   * - Clock skew over all sinks, slow corner, no derates
     - 139.7 ps
     - 72.9 ps
   * - Clock skew over all sinks, fast corner, no derates
     - 64.9 ps
     - 35.5 ps
   * - Hold buffers added after the tree
     - 4,564
     - 2,670
   * - Setup / hold slack, flow, after routing
     - +15.3 / +5.9 ps
     - +9.1 / +3.3 ps
   * - Utilization, routed
     - 53.9%
     - 52.1%

What failed or went unchecked
-----------------------------

The outline was sized for run 002's cell area, but the new tree needed 1,900
fewer hold buffers, so the layout came out at 52.1%. Run 004 sizes the
outline from this run's cell area.

The blockage pushed the corner's cells up to 21 um during the tree step's
legalization. Repair closed the timing after it.

The project's skew script reported 201 ps (slow) and 246 ps (fast) on this
layout. It added the divider gate's own latency, about 190 ps, to ctrl_clk's
network latency, which already counts from the clk port, and it timed both
corners in one session, so the fast ctrl_clk took the slow latency up to the
divider. The script now reads each sink's arrival, one corner a session.
The figures above are per sink and per corner.

The IR figures here are an estimate with uniform activity. Sign-off's power
and IR checks were not run on this layout.
