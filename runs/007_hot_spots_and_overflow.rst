Hot spots and overflow
======================

Run 007 cleared the IR hot spots of the virus case, took the global-route
overflow from 4 to 0 and kept the layout scripts to OpenROAD's commands. The
layout of run 006 was rebuilt first from its own scripts on this machine and
gave the same power (29.067 mW), overflow and slack, so it is the "before"
column throughout. Every drop below is sign-off's (``signoff run --only
power,ir``) at the virus workload. The requirement's 3% holds at 1.25 times
that power, and static drop scales with the current, so the 1.25 column is the
drop times 1.25. The spots come from ``scripts/ir_spots.py`` (worst cell or
macro pin of each rail, spots at least 10 um apart).

Overflow
--------

The four overflowing gcell edges of runs 003 to 006 lay in two places.

- Two at x = 87.2 um along the south edge, in the row between the TLB's west
  way and the die edge. Half of the TLB's ports sat under that macro, and
  their wires ran sideways in that row to reach the channel. The TLB and scan
  ports now go on the stretches of the south edge that no macro covers, 3 um
  clear of them, and the TLB's ports stay west of the ways, out of the way
  compare's channel (``flow/pins_south.tcl``, after macro placement).
- Two at (103.5, 83.5) um, south of the notch's inner corner. The tree step
  kept its buffers out of the corner with a placement blockage, and the
  legalizer after the tree then evicted the tracker loop's own logic from
  that 24 x 12 um region as well: the 10 um square at the corner went from 60%
  to 1% cell density, and its neighbours rose to 78 to 84%. The blockage is
  gone, and ``flow/cts_post.tcl`` now moves only the tree buffers out of the
  corner after the tree is built.

The TLB channel, where the way compare takes both ways' 256-bit rows, stays
the router's tightest area (103 to 108% of its tracks in every run) and
overflowed by one track in some runs. It now gets a 55% density cap for
global placement alone (``flow/macros.tcl``, lifted in
``flow/place_repair.tcl``).

Hot spots
---------

The worst drops were all at cells that switch every cycle, mostly tree
buffers, and at the macros' own supply pins. A cell draws its current along
the M1 and M2 rails, 0.018 um wide, to the nearest M5 strap, and with the
5.4 um strap pitch that can be 2.7 um away. Two measures address that, by
query in the scripts:

- ``flow/pdn.tcl`` adds M5 straps at the half pitch in every channel under
  20 um along the north and south edges, between two macros or between a
  macro and the outline: the three channels between the slot filter's
  macros and the notch wall, the channel between the candidate queue and the
  TLB, and the one west of the queue, whose full-height straps also serve the
  fill bus along the west edge. That is 13 strap pairs.
- ``flow/cts_post.tcl`` puts every leaf buffer of the tree, and each macro's
  clock buffer, over an M5 strap pair of the regular pitch before the tree
  is legalized, so the buffer's current reaches the strap within half a
  cell.

Worst five spots, before (the run 006 layout):

.. list-table::
   :header-rows: 1

   * - Rail
     - Place (um)
     - Cell
     - Drop (mV)
     - Drop
     - At 1.25 times
   * - VDD
     - 5.4, 78.0
     - clkbuf_leaf_64_clk
     - 4.94
     - 0.71%
     - 0.88%
   * - VDD
     - 51.7, 8.4
     - filler
     - 4.79
     - 0.68%
     - 0.86%
   * - VDD
     - 67.1, 199.0
     - clkbuf_macro_3
     - 4.51
     - 0.64%
     - 0.80%
   * - VDD
     - 15.0, 48.9
     - clkbuf_4_4__f_clk
     - 4.46
     - 0.64%
     - 0.80%
   * - VDD
     - 8.6, 58.6
     - filler
     - 4.23
     - 0.60%
     - 0.75%
   * - VSS
     - 67.1, 198.7
     - clkbuf_macro_3
     - 6.02
     - 0.86%
     - 1.07%
   * - VSS
     - 51.6, 8.6
     - clkbuf_leaf_87_clk
     - 5.64
     - 0.81%
     - 1.01%
   * - VSS
     - 15.7, 28.6
     - logic cell
     - 5.62
     - 0.80%
     - 1.00%
   * - VSS
     - 89.4, 198.7
     - clkbuf_macro_2
     - 5.47
     - 0.78%
     - 0.98%
   * - VSS
     - 26.6, 11.5
     - u_cand_queue.u_bank0 macro pin
     - 5.11
     - 0.73%
     - 0.91%

Worst five spots, after (the layout of run 008):

.. list-table::
   :header-rows: 1

   * - Rail
     - Place (um)
     - Cell
     - Drop (mV)
     - Drop
     - At 1.25 times
   * - VDD
     - 6.4, 79.7
     - clkbuf_leaf_102_clk
     - 3.95
     - 0.56%
     - 0.70%
   * - VDD
     - 37.7, 41.3
     - clkbuf_4_8__f_clk
     - 3.83
     - 0.55%
     - 0.68%
   * - VDD
     - 149.1, 44.6
     - register
     - 3.74
     - 0.53%
     - 0.67%
   * - VDD
     - 6.8, 69.4
     - clkbuf_leaf_101_clk
     - 3.56
     - 0.51%
     - 0.64%
   * - VDD
     - 11.2, 86.1
     - clock gate's buffer
     - 3.28
     - 0.47%
     - 0.59%
   * - VSS
     - 26.6, 11.5
     - u_cand_queue.u_bank0 macro pin
     - 4.97
     - 0.71%
     - 0.89%
   * - VSS
     - 37.7, 41.6
     - clkbuf_4_8__f_clk
     - 4.49
     - 0.64%
     - 0.80%
   * - VSS
     - 26.6, 39.1
     - u_cand_queue.u_bank1 macro pin
     - 4.34
     - 0.62%
     - 0.78%
   * - VSS
     - 15.8, 22.7
     - clkbuf_macro_0
     - 4.17
     - 0.60%
     - 0.75%
   * - VSS
     - 67.1, 198.7
     - clkbuf_macro_3
     - 3.99
     - 0.57%
     - 0.71%

The north channel's clock buffer fell from 6.02 to 3.99 mV and the west
edge from 4.94 to 3.95 mV. The worst VSS point is now the candidate queue's
own supply pin, where the macro's fixed 1.5 mW for IR analysis enters the
grid over the M5 straps that cross it. The worst cell on VSS is an upper
level's tree buffer (clkbuf_4_8__f_clk), which stays where the tree builder
put it (see the attempts below). The maps at 1.25 times the virus
power, coloured to red at 1.2% so that the spots show (the limit is 3%):

- before: ``007_before_ir_vdd_125.png``, ``007_before_ir_vss_125.png``
- after: ``007_after_ir_vdd_125.png``, ``007_after_ir_vss_125.png``

Inner corner
------------

The specification's known risk is the virus current at the notch's inner
corner. The corner's measures (the extra M7 straps and the tree buffers
moved out) were compared with a layout from the same scripts without them
(``INNER_CORNER_MEASURES=0``). Worst drop within 20 um of the corner
(x and y from 79 to 119 um):

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD (mV)
     - VSS (mV)
   * - Run 006 layout, with the measures
     - 3.09
     - 3.07
   * - After, with the measures
     - 2.43
     - 2.23
   * - After, without the measures
     - 2.76
     - 2.49

The corner lies 35 um from three bumps (VDD at (75, 75), VSS at (125, 75)
and (75, 125)), so it is no hot spot with or without its measures, and they
lower its drop by a few tenths of a millivolt.

Attempts that were not kept
---------------------------

- M5 straps in the TLB's 24 um channel as well: the worst VDD drop beside it
  fell from 4.50 to 4.13 mV, but the channel overflowed the global router by
  one track. The channel keeps the regular pitch.
- A TLB channel widened from 24 to 28 um: the channel fell to 102% of its
  tracks, but the overflow moved to 17 gcell edges over the issued-line
  filter's west macro, where the filter's two banks talk across it on M6.
- The channel straps without the tree buffers over the straps: a tree buffer
  at (149.2, 49.7) um, halfway between two straps beside a macro corner, gave
  6.65 mV on VSS.
- Every tree buffer over the straps, the upper levels too: the worst cell
  drop fell to 4.32 mV on VSS, but the skew over all sinks rose to 93 ps at
  SS against the 80 ps target. Part of that was the macros' clock buffers,
  which arrived up to 24 ps after the latest register and now hang one tree
  level higher. The upper levels' moves spread the tree by another 11 ps, so
  only the leaf buffers move. The skew over all sinks is 73.6 ps at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 006 layout)
     - After
   * - Global-route overflow
     - 4
     - 0
   * - Worst drop, VDD (at 1.25 times)
     - 4.94 mV, 0.71% (0.88%)
     - 3.95 mV, 0.56% (0.70%)
   * - Worst drop, VSS (at 1.25 times)
     - 6.02 mV, 0.86% (1.07%)
     - 4.97 mV, 0.71% (0.89%)
   * - Power at the virus workload
     - 29.07 mW
     - 29.22 mW
   * - Setup slack, flow, after routing
     - +13.1 ps
     - +18.1 ps
   * - Clock skew over all sinks, SS, no derates
     - 67.3 ps
     - 73.6 ps
   * - Router violations
     - 0
     - 0

Sign-off's slack and hold on the final layout are in run 008, which signed
off the same scripts from a clean checkout. The drops come from fixed macro
power figures and typical-only macro views, so they are estimates. Each
added strap pair takes about seven M5 tracks (0.312 um of metal at a
0.048 um pitch) along its whole column.
