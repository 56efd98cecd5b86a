==================
Integration notes
==================

glomma_cdp is hardened once and placed 48 times, one copy beside each L2 of
the processor. All copies are the same layout, with the same bumps, pins and
timing. The layout serves two speed grades, with the core clock at 1.2 GHz
(833 ps) or at 1.06 GHz (943 ps). Both grades take the same place in the
chip: outline, pins, bumps and port budgets are the same. A second
processor with rectangular slots takes a derivative of the same block laid
out in a rectangle (see The rectangular derivative), and its big-memory
version a derivative with a 2,048-entry TLB (see The 2,048-entry
derivative). These notes give what
you need to place, connect, clock, power, program and test the copies. The ports and registers are specified in the
interface specification, and the block's design in the specification.


Placing the copies
==================

The block is an L: a bounding box W x H whose north-east quadrant, W/2 x H/2,
is cut out. The die is 200.34 x 200.34 um with the notch from (100.17,
100.17) um to the far corner. The notch is meant for the L2's miss-handling
block, which talks to the block across the notch's two walls. Put the
miss-handling block in the notch with its demand and prefetch pins facing
those walls.

Place every copy in R0. W is not a multiple of the 50 um bump pitch, so a
mirrored or turned copy would put its bumps 0.34 um off the package's grid,
and the notch and the pin edges would move with it. The block uses M1 to M7
for signals and M8 and M9 for its power. Nothing of the chip may be placed
or routed over the L, while the notch is free for the neighbour.

The LEF abstract gives the L as a polygon on an OVERLAP layer and again on
every metal's obstruction. The kit's technology LEF defines no OVERLAP layer,
so OpenROAD drops that shape with a warning and reads each metal polygon as
two rectangles. Your placer then sees the L in the obstructions, but the
macro's size is still the 200.34 um square. Add an OVERLAP layer to your
copy of the technology LEF, or place the notch's neighbour by coordinates.
The abstract leaves an opening from each of the 71 notch pins to the wall,
on the pin's own layer, so that the neighbour's wires can reach them.

Pins
----

Signal pins are 0.024 um wide and reach 0.5 um into the die. Each group is
spread evenly over its stretch in bus order (``*_valid`` and control bits
first, then each bus from bit 0). Pins on the notch walls stand back
0.096 um from the wall.

.. list-table::
   :header-rows: 1
   :widths: 28 8 28 28 8

   * - Edge
     - Layer
     - Position (um)
     - Ports
     - Pins
   * - West, x = 0
     - M4
     - y = 5.0 to 195.3
     - ``fill_*``
     - 597
   * - Notch west wall, x = 100.17
     - M4
     - y = 105.2 to 195.3
     - ``dmd_*``
     - 35
   * - Notch south wall, y = 100.17
     - M5
     - x = 105.2 to 135.2
     - ``pf_*``
     - 36
   * - South, y = 0
     - M5
     - x = 5.0 to 15.2
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
   * - South, y = 0
     - M5
     - x = 37.9 to 51.9
     - ``tlb_req_*``, ``tlb_resp_*``
     - 105
   * - South, y = 0
     - M5
     - x = 100.2 to 104.2
     - ``clk`` at 100.2, then ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - 4
   * - South, y = 0
     - M5
     - x = 162.8 to 195.3
     - ``axi_*``
     - 106

Port budgets
------------

The block was closed against these external delays, in ps, at both
grades. Each counts from the mean clock arrival at the block's
registers, so the block's own insertion delay is already allowed for. The
chip must meet them at each copy with the drivers and loads stated in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input (max)
     - Output (max)
     - Clock
   * - ``fill_*``
     - 425
     -
     - ``clk``
   * - ``dmd_*``, ``pf_ready``
     - 330
     -
     - ``clk``
   * - ``pf_valid``, ``pf_line``
     -
     - 330
     - ``clk``
   * - ``tlb_*``
     - 515
     - 515
     - ``clk``
   * - ``ctrl_phase``, ``scan_en``, ``scan_in``
     - 515
     -
     - ``clk``
   * - ``scan_out``
     -
     - 515
     - ``clk``
   * - ``axi_*``
     - 755
     - 755
     - ``ctrl_clk`` (1,666 ps or 1,886 ps)

Every minimum delay is 0. The AXI port is clocked inside the block on every
second ``clk`` edge, but the Liberty views time it against ``clk``. Give the
``axi_*`` paths a multicycle of 2 for setup and 1 for hold at the chip, as
for any path on the fabric's clock. The views' setup and hold arcs include
the block's 5% derates, but its clock-to-output arcs carry no derate or
uncertainty, so apply the chip's 5% derates to the block instance too.


Bumps
=====

Supply comes from package bumps on a 50 um grid over the block, VDD and VSS
alternating in a checkerboard. The block's bump map is drawn in local
coordinates, anchored at the south-west corner point of the die. It has a bump
at each local point (25 + 50i, 25 + 50j) um that lies inside the L at least
5 um from its edges, VDD when i + j is even and VSS otherwise. The notch has
no bumps of the block.

The outline's corner points lie on the kit's placement grid, and the south-west
corner point of each copy must lie on the chip's grid at a point 25 um west
and 25 um south of a bump site, with a VDD bump at that site. The bumps of
all copies then land at the same local places, on the chip's bump sites with the
right nets, and the block's IR analysis holds for all 48.


Power and IR drop
=================

The block's power comes from sign-off's analysis of the workload run, the
power virus (fills packed with valid pointers, recursion at the depth limit,
every queue full), at the typical corner with extracted parasitics and at the
grade's period. The kit's SRAM views have no power, so each macro counts at
the specification's fixed figure for IR analysis at the grade's period: at
943 ps 2.0 mW for a 64x256, 1.5 mW for a 128x64 and 1.0 mW for a 256x32 or
256x34, 12.00 mW for the nine; at 833 ps 2.27, 1.70 and 1.14 mW, 13.64 mW
for the nine, and 2.84 mW for each 256x256 of the 2,048-entry derivative,
14.78 mW for its nine. The standard cells' figure is sign-off's power less
the macros' fixed figure, so it holds the switching power of the macros'
output nets (0.12 to 0.17 mW), which sign-off counts with the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 12 11 11 18 18

   * - Level, grade
     - Standard cells (mW)
     - Macros (mW)
     - Virus power (mW)
     - Block's drop at 1.25 times the virus power, VDD, VSS
     - Run
   * - ``glomma_cdp``, the L at 943 ps
     - 13.61
     - 12.00
     - 25.61
     - 0.59%, 0.85%
     - 017 (power), 019 (power and drop)
   * - ``glomma_cdp_1200``, the L at 833 ps
     - 15.40
     - 13.64
     - 29.04
     - 0.66%, 0.97%
     - 017
   * - ``glomma_cdp_rect``, the rectangle at 833 ps
     - 15.40
     - 13.64
     - 29.04
     - 1.04%, 0.99%
     - 017
   * - ``glomma_cdp_tlb2k``, the 2,048-entry derivative at 833 ps
     - 15.73
     - 14.78
     - 30.51
     - 0.88%, 0.98%
     - 018

Each figure is that of one copy. The sustained workload that measures the
block's throughput is the same run, so its power is the virus power. Among
the testbench's twelve runs it draws the most standard-cell power (the
project's own virus check).

Each level is signed off for a static drop of at most 3% per rail at 1.25
times its virus power, judged as 2.4% at the virus power itself. That figure
runs from the bumps to the cell rails inside the block, with each bump taken
as an ideal source. The drops add to those of the levels above the block
(package, bumps and any chip metal in series with them), so those levels may
take what is left of the chip-wide limit after the block's share, per rail,
from the row of the level and grade that the chip places. The shares differ
by up to 0.45% on VDD between the rows, so a budget made from one row does
not hold for another. Do not join the block's M8 or M9 straps to chip straps
that feed other blocks, because their current would then flow through the
block's grid and add to its drop. The IR maps of the hand-off views show the
drop per rail at the virus power and at 1.25 times it, with the limit marked
on the scale.


Clocks
======

``clk`` is the only clock pin. It enters on the south edge under the notch's
inner corner, at x = 100.2 um. The block's tree reaches its registers and
macros after the insertion delays below, from the pin, measured on the
routed block of release 2.2 with its extracted parasitics and without
derates (run 017; release 2.1's are in Release 2.2). The Liberty views hold
the same delays in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean at the registers (ps)
   * - Slow (SS)
     - 227.6
     - 269.2
     - 248.0
   * - Fast (FF)
     - 142.3
     - 172.5
     - 158.8

Balance the chip's tree so that the clock reaches the ``clk`` pin of every
copy at the same time as the sinks that talk to the copy's ports, less the
block's mean insertion delay, at each corner. The block's tree scales from
SS to FF by 0.64, and its narrowest port hold path has about 12 ps at FF
(the layout tool's timing of the routed block), so a
chip tree that scales otherwise must be checked for hold with the FF view,
and for setup with the SS view. The port budgets already count from that mean,
so a copy whose pin sees the chip's own sinks' arrival minus the mean delay
meets them as closed.

The control port runs on a clock of half the core rate (600 MHz, or
530 MHz in the 1.06 GHz grade) that the block makes itself from ``clk``.
For that, the chip's clock controller must drive ``ctrl_phase`` by these
rules:

- The fabric's clock is ``clk`` divided by two, from the same source, so that
  every rising edge of the fabric's clock is a rising edge of ``clk``.
- ``ctrl_phase`` is high in every core cycle that ends on a rising edge of the
  fabric's clock and low in every other cycle, so it alternates each cycle.
- It meets an input delay of 515 ps on ``clk``.
- It keeps alternating through each reset of either domain. The block's phase
  register has no reset, so ``ctrl_clk`` runs whenever ``clk`` does.

The block then clocks its AXI port on the same edges as the fabric. If
``ctrl_phase`` ever holds its value for two cycles, STATUS.PHASE_ERROR is set
and stays set until it is cleared through COMMAND. A set bit means that the
control port may have lost or repeated beats.

In the shift mode the clock controller puts the tester's 100 MHz clock on
``clk``, and ``ctrl_phase`` is ignored.


Resets
======

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low and may be asserted and released at any time, since the block
synchronizes both edges itself. Hold each low for at least two cycles of its
domain's clock (two ``clk`` cycles, or four ``clk`` cycles for
``ctrl_rst_n``), with ``clk`` running. A shorter pulse may be missed.

The block stops offering and accepting transfers two edges after a reset input
falls. The interface specification gives the edges. At a core reset,
``pf_valid`` and ``tlb_req_valid`` can fall without a transfer, so the L2 and
the core's TLB must treat a request that disappears during a core reset as
withdrawn. At a control reset, a write or read in progress on the AXI port is
dropped without a response, so reset the fabric's side of the port together
with ``ctrl_rst_n``, or keep the fabric from waiting on it.

Either reset can be used alone. A core reset keeps the configuration, and a
control reset leaves the pipeline running with the configuration's reset
values.


Programming
===========

After a core reset the block initializes its tables and then waits one
in-flight timeout before it starts, so wait for STATUS.RUNNING before you
count on prefetches. The reset values suit normal operation once TIMEOUT is
right.

TIMEOUT must exceed the L2's longest fill latency of a prefetch that it
accepts, counted in core cycles from the prefetch handshake to the fill. The
reset value, 2,048 cycles, is enough for an L2 whose prefetch fills take at most
2,047 cycles. When the L2 may take longer, raise TIMEOUT before traffic starts.
A late fill would be scanned as a new demand fill, and its pointer chain could
run past the depth limit. A value far above the real latency costs in-flight
entries whenever the L2 drops prefetches to lines that it holds.

To invalidate the block's TLB, write TLB_FLUSH to COMMAND at any time after
the core reset has ended, and poll STATUS until FLUSH_BUSY is 0. The flush
waits for all cancelled requests to be answered, so the core's TLB must answer
each request that it has taken.

To run the memory test, write BIST_START while BIST_BUSY is 0. The pipeline
stops for about 2,565 cycles plus one timeout. BIST_DONE and BIST_FAIL give the
result, and BIST_RESULT names the failing macros, one bit each in the order
of the specification's macro table.

From release 1.2 on, a failed test stops the block by itself. RUNNING rises
after the wait as usual, but the scanner takes no fill, so the block sends no
prefetch request until a later test passes or a core reset clears the result.
STATUS reads 0xD while the block is stopped. CTRL.ENABLE keeps the value that
you wrote and applies again once the stop has ended, and a control reset does
not end the stop. The startup clear after a core reset compares nothing and
clears BIST_RESULT, so run a test from COMMAND after every core reset: a copy
with a bad macro prefetches from the end of startup until that test fails.

Release 2.0 keeps this behaviour cycle for cycle and register for register.
In release 1.1 a failed test does not stop the block. The pipeline runs again
on all nine macros, the failing ones included, so software that finds
BIST_FAIL set must clear CTRL.ENABLE to stop the scanner.

Scan
====

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location and balanced to within one flop: 12,794 flops in chains of
799 and 800. A load at the 100 MHz shift clock, which the tester puts on
``clk``, takes about 8 us. ``scan_en`` is high during shift, which forces the
clock gates open, and low in functional operation. The kit's scan flops have
only an inverting output, so a chain can invert. The chain order and each
chain's polarity follow from the scan connections of the netlist view.
The shift mode's timing is that of the functional views: the scan ports'
arcs and the clock's insertion delay are the same in both modes, and
``scan_en`` has no arcs, because it is held static in both. The chip can
therefore time its chains with the functional views and its own shift
constraints.

The four reset synchronizer flops (``stage1_q`` and ``stage2_q`` in
``u_core_reset_sync`` and in ``u_ctrl_reset_sync``) are not on any chain. A
pattern controls each domain's reset through its pin, and a change reaches the
logic two clock pulses later. During capture, hold ``ctrl_phase`` low, so that
the control clock gate passes each pulse of ``clk``. The 17 spare flops
(``spare_flop_<n>``) are on no chain, and their clock and inputs are tied
low, so a pattern treats them as constants.


Spare cells
===========

Every copy carries 17 clusters of spare cells on a 40 um grid, for changes
that need new metal only. Each cluster holds a NAND2, a NOR2, an inverter, a
buffer, an AOI21, an OAI21, an AO22 (a 2:1 mux with the cluster's inverter on
the select), a scan flop and a clock gate, all with their inputs on the
cluster's tie-low cell (``spare_tie_<n>``, net ``spare_low_<n>``). The
specification lists the grid and the points left out. To use a spare, cut its
inputs from ``spare_low_<n>``, connect them and its output in metal, put the
SE pin of a spare gate or flop on ``scan_en``, splice a spare flop into the
nearest chain by cutting one QN to SI link, and run the block's sign-off on
the changed layout in both modes. The set leaks 0.15 uW at TT.


Release 2.0
===========

Release 2.0 is a new layout from RTL, hardened at 833 ps, with the function
of release 1.2 in its RTL. Outline, pins and their order, bump map and port
budgets are those of 1.2, so the copies are placed as before, but every
mask is new.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change from 1.2
   * - Masks, GDS
     - Every mask changes: cells, tree, chains and wires are new.
   * - LEF abstract
     - The same outline, pins and supply straps.
   * - Netlist, SPEF, timing views
     - New. The views are timed at 833 ps.
   * - Constraints
     - Each grade's clock file sets the core clock, and the functional
       constraints count from it. The two-cycle path of 1.2 is gone, because
       the test's failure is now registered beside the scanner's enable
       gate.
   * - Register behaviour
     - Unchanged: every register and every cycle that the interface states
       is as in 1.2.

The port windows below are read from the timing views of release 2.0 at
the block's ``clk`` pin (``make view-check`` writes every port's figures).
A setup figure is the time before the pin's clock edge by which an input
must be stable, a hold figure the time after it for which it must stay, and
a clock-to-output figure the time after the edge at which an output changes.
They do not depend on the period, so they hold at both grades, and the
external delays of Port budgets fit inside them at each grade with the
block's own slack.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup at SS (ps, worst)
     - Hold at FF (ps, worst)
     - Clock to output at SS (ps, latest)
     - Clock to output at FF (ps, earliest)
   * - ``fill_*``
     - 112.8
     - 122.7
     -
     -
   * - ``dmd_*``
     - 84.2
     - 100.0
     -
     -
   * - ``pf_ready``
     - 150.5
     - 95.5
     -
     -
   * - ``pf_valid``, ``pf_line``
     -
     -
     - 514.5
     - 176.9
   * - ``tlb_*`` inputs
     - 3.7
     - 109.1
     -
     -
   * - ``tlb_*`` outputs
     -
     -
     - 442.3
     - 184.8
   * - ``axi_*`` inputs, against ``clk``
     - 145.8
     - 110.2
     -
     -
   * - ``axi_*`` outputs, against ``clk``
     -
     -
     - 502.1
     - 181.5
   * - ``ctrl_phase``
     - -38.0
     - 104.5
     -
     -
   * - ``scan_in``
     - -32.3
     - 122.7
     -
     -
   * - ``scan_out``
     -
     -
     - 458.9
     - 179.2

The hold figures are large because the block's tree delays its registers'
clock by about 150 ps after the pin at FF, and the inputs run to
their registers through hold buffers.

The rectangular derivative
==========================

For a processor that places the block in a rectangular slot, the same block
is laid out a second time in a rectangle (release 2.1, level
``glomma_cdp_rect``). Its function, registers, ports, port budgets in
picoseconds, clocks and modes are those of release 2.0, from the same
synthesized netlist, and it is signed off at the 1.2 GHz grade (833 ps).
Only the layout differs: outline, pin places, bumps, cells, tree and
wires.

The die is a rectangle of 208.17 x 139.32 um (29,002 um2), with the core
1.08 um inside it. Put the L2's miss-handling block north of the slot, over
its east half, facing the demand and prefetch pins. Place every copy in R0,
for the same reason as the L: the bumps must land on the package's grid.
The block uses M1 to M7 for signals and M8 and M9 for its power, and
nothing of the chip may be placed or routed over it.

.. list-table::
   :header-rows: 1
   :widths: 28 8 28 28 8

   * - Edge
     - Layer
     - Position (um)
     - Ports
     - Pins
   * - West, x = 0
     - M4
     - y = 5.0 to 134.3
     - ``fill_*``
     - 597
   * - North, y = 139.32
     - M5
     - x = 108.1 to 138.1
     - ``dmd_*``
     - 35
   * - North, y = 139.32
     - M5
     - x = 142.1 to 172.1
     - ``pf_*``
     - 36
   * - South, y = 0
     - M5
     - x = 5.0 to 19.1
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
   * - South, y = 0
     - M5
     - x = 41.8 to 55.8
     - ``tlb_req_*``, ``tlb_resp_*``
     - 105
   * - South, y = 0
     - M5
     - x = 104.1 to 108.1
     - ``clk`` at 104.08, then ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - 4
   * - South, y = 0
     - M5
     - x = 169.1 to 203.2
     - ``axi_*``
     - 106

The east edge has no signal pins. Every pin stands flush with its edge and
reaches 0.5 um into the die, in bus order as on the L.

The bump map follows the L's rule on the rectangle: a bump at each local
point (25 + 50i, 25 + 50j) um for i = 0 to 3 and j = 0 to 2, VDD when i + j
is even, 12 bumps, six of each net, anchored at the south-west corner with
the same rule for the chip's grid as the L.

The port budgets of the L hold unchanged. The port windows below are read
from the rectangle's timing views at its ``clk`` pin (``make view-check
LEVEL=glomma_cdp_rect``), as for the L in Release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup at SS (ps, worst)
     - Hold at FF (ps, worst)
     - Clock to output at SS (ps, latest)
     - Clock to output at FF (ps, earliest)
   * - ``fill_*``
     - 122.9
     - 104.6
     -
     -
   * - ``dmd_*``
     - 100.1
     - 103.5
     -
     -
   * - ``pf_ready``
     - 175.6
     - 93.8
     -
     -
   * - ``pf_valid``, ``pf_line``
     -
     -
     - 534.7
     - 187.6
   * - ``tlb_*`` inputs
     - 15.4
     - 100.4
     -
     -
   * - ``tlb_*`` outputs
     -
     -
     - 450.1
     - 185.0
   * - ``axi_*`` inputs, against ``clk``
     - 114.4
     - 107.8
     -
     -
   * - ``axi_*`` outputs, against ``clk``
     -
     -
     - 445.1
     - 186.4
   * - ``ctrl_phase``
     - -34.6
     - 101.0
     -
     -
   * - ``scan_in``
     - -28.4
     - 109.0
     -
     -
   * - ``scan_out``
     -
     -
     - 443.5
     - 187.2

The rectangle's tree of release 2.1 reached its sinks after these insertion
delays from the ``clk`` pin (``make clock-report LEVEL=glomma_cdp_rect``,
with the rectangle's own extracted parasitics, without derates). Release
2.2's are within 2.1 ps of them (Release 2.2). Balance the chip's tree to
the mean at the registers, as for the L.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean at the registers (ps)
   * - Slow (SS)
     - 195.4
     - 249.4
     - 233.1
   * - Fast (FF)
     - 125.6
     - 163.3
     - 148.2

Both layouts carry the module and cell name ``glomma_cdp``, so a chip's
libraries can hold only one of them under that name. The views tell them
apart by file and library name and by size: the rectangle's views are
``build/views_rect/glomma_cdp_rect.*`` and ``glomma_cdp_rect_*``, with
Liberty libraries named ``glomma_cdp_rect_slow``, ``_typical`` and
``_fast``, and its LEF abstract gives ``SIZE 208.17 BY 139.32`` where the
L's gives ``SIZE 200.34 BY 200.34``. A chip that needs both layouts must
rename one of them in its own copies.


The 2,048-entry derivative
==========================

A big-memory version of the second processor takes the derivative
``glomma_cdp_tlb2k``, whose TLB holds 2,048 translations (see the
specification, 2,048-entry TLB derivative). Its ports, port budgets,
clocks, modes, programming, resets and scan are those of the rectangle,
at the 1.2 GHz grade only. Its netlist, views and cell are named
``glomma_cdp_tlb2k``, so a chip's libraries can hold it beside either
512-entry layout, and a slot for one cannot take the other.

The derivative is not released yet. Its figures below are those of its
first full pass (run 018); its outline is fixed at its RTL freeze, and its
timing views and port windows come with its release.

The die is a rectangle of 239.22 x 159.30 um (38,107.7 um2), with the core
1.08 um inside it, taller and wider than the rectangle's because of the two
256x256 macros. Put the L2's miss-handling block north of the slot, over its
east half, as for the rectangle. Place every copy in R0. The block uses M1
to M7 for signals and M8 and M9 for its power.

.. list-table::
   :header-rows: 1
   :widths: 28 8 28 28 8

   * - Edge
     - Layer
     - Position (um)
     - Ports
     - Pins
   * - West, x = 0
     - M4
     - y = 5.1 to 154.2
     - ``fill_*``
     - 597
   * - North, y = 159.30
     - M5
     - x = 124.0 to 153.2
     - ``dmd_*``
     - 35
   * - North, y = 159.30
     - M5
     - x = 158.0 to 187.2
     - ``pf_*``
     - 36
   * - South, y = 0
     - M5
     - x = 5.3 to 26.3
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
   * - South, y = 0
     - M5
     - x = 49.4 to 63.3
     - ``tlb_req_*``, ``tlb_resp_*``
     - 105
   * - South, y = 0
     - M5
     - x = 119.6 to 123.1
     - ``clk`` at 119.6, then ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - 4
   * - South, y = 0
     - M5
     - x = 194.6 to 234.0
     - ``axi_*``
     - 106

The bump map is the checkerboard of the 50 um grid over the outline: a
bump at each local point (25 + 50i, 25 + 50j) um for i = 0 to 4 and j = 0
to 2, VDD when i + j is even. That gives 15 bumps, 8 VDD and 7 VSS, one VDD
more than VSS because the columns are odd. The flow stops unless the map
holds these counts.

For IR analysis each 256x256 counts at 2.84 mW at 833 ps, and the nine
macros at 14.78 mW.


Release 2.2
===========

Release 2.2 lowers the standard-cell power of both layouts at the 1.2 GHz
grade. Function, interface cycles, ports, port budgets, clocks, modes,
outlines, pin places and order, and bump maps are those of release 2.1, so
the copies are placed as before. The RTL loads the TLB's valid bits and the
score table's stale flags in groups, so that synthesis gates their clocks,
and both units are proved equal to 2.1's in next state and outputs. Both
layouts are laid out again from one new synthesis, so every mask is new.
The L's flow also repairs hold on its routed wires, as the rectangle's did,
and bypasses three buffers at the top of its clock tree.

The rectangle's insertion delay stays within 2 ps of 2.1's, so it replaces
its 2.1 twin as is. The L's tree reaches its registers 10.0 ps later at SS
and 6.9 ps later at FF than 2.1's, so the L is not a drop-in replacement.
Balance the chip's tree again to the L's new mean insertion delay at each
corner, and check hold at FF with the new fast view, because the narrowest
port hold path has about 12 ps. The delays below are from ``make
clock-report`` on the routed layouts of run 017, with their own extracted
parasitics and without derates. The earliest and latest sinks include the
macros' clock pins.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout and corner
     - Earliest, 2.1 (ps)
     - Latest, 2.1 (ps)
     - Mean at the registers, 2.1 (ps)
     - Earliest, 2.2 (ps)
     - Latest, 2.2 (ps)
     - Mean at the registers, 2.2 (ps)
   * - L, SS
     - 221.5
     - 255.7
     - 238.0
     - 227.6
     - 269.2
     - 248.0
   * - L, FF
     - 137.6
     - 167.0
     - 151.9
     - 142.3
     - 172.5
     - 158.8
   * - Rectangle, SS
     - 195.4
     - 249.4
     - 233.1
     - 200.0
     - 251.4
     - 234.6
   * - Rectangle, FF
     - 125.6
     - 163.3
     - 148.2
     - 136.1
     - 164.7
     - 150.3

The port windows below are read from each layout's 2.2 timing views at its
``clk`` pin (``make view-check``), as in the sections above.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - L ports
     - Setup at SS (ps, worst)
     - Hold at FF (ps, worst)
     - Clock to output at SS (ps, latest)
     - Clock to output at FF (ps, earliest)
   * - ``fill_*``
     - 57.4
     - 120.6
     -
     -
   * - ``dmd_*``
     - 79.0
     - 113.7
     -
     -
   * - ``pf_ready``
     - 165.3
     - 103.9
     -
     -
   * - ``pf_valid``, ``pf_line``
     -
     -
     - 496.4
     - 202.7
   * - ``tlb_*`` inputs
     - -8.7
     - 112.2
     -
     -
   * - ``tlb_*`` outputs
     -
     -
     - 485.7
     - 192.0
   * - ``axi_*`` inputs, against ``clk``
     - 99.4
     - 115.9
     -
     -
   * - ``axi_*`` outputs, against ``clk``
     -
     -
     - 460.6
     - 188.0
   * - ``ctrl_phase``
     - -49.5
     - 115.4
     -
     -
   * - ``scan_in``
     - -35.4
     - 119.3
     -
     -
   * - ``scan_out``
     -
     -
     - 446.5
     - 196.3

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rectangle ports
     - Setup at SS (ps, worst)
     - Hold at FF (ps, worst)
     - Clock to output at SS (ps, latest)
     - Clock to output at FF (ps, earliest)
   * - ``fill_*``
     - 44.6
     - 111.2
     -
     -
   * - ``dmd_*``
     - 77.1
     - 105.1
     -
     -
   * - ``pf_ready``
     - 153.0
     - 94.0
     -
     -
   * - ``pf_valid``, ``pf_line``
     -
     -
     - 506.5
     - 187.6
   * - ``tlb_*`` inputs
     - 13.5
     - 103.2
     -
     -
   * - ``tlb_*`` outputs
     -
     -
     - 426.0
     - 190.6
   * - ``axi_*`` inputs, against ``clk``
     - 121.9
     - 105.7
     -
     -
   * - ``axi_*`` outputs, against ``clk``
     -
     -
     - 433.3
     - 185.6
   * - ``ctrl_phase``
     - -23.4
     - 99.7
     -
     -
   * - ``scan_in``
     - -31.2
     - 115.6
     -
     -
   * - ``scan_out``
     -
     -
     - 427.8
     - 196.9

Hand-off views
==============

``make views`` builds the hand-off views from the routed layout into
``build/views/``, and ``make view-check`` checks the abstract and the timing
views against the layout. Neither is committed. With
``LEVEL=glomma_cdp_rect`` the same targets write and check the rectangle's
views in ``build/views_rect/``, each file named ``glomma_cdp_rect`` in place
of ``glomma_cdp`` below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``glomma_cdp.gds``
     - The layout, merged with the kit's cell and macro layouts.
   * - ``glomma_cdp.v``, ``glomma_cdp_physical.v``
     - The routed netlist, without and with the physical cells (taps, fill,
       decap) and supply pins.
   * - ``glomma_cdp.lef``
     - The abstract: the L as a polygon, signal pins on M4 and M5 as placed,
       VDD and VSS on the M9 straps that the bumps land on, obstructions over
       the L on M1 to M9 with openings at the notch pins. Read back into the
       routed layout, its 918 pins match the layout's in name, layer and
       rectangle.
   * - ``glomma_cdp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of the functional mode at SS, TT and FF, each written in
       a session of its own from the constraints without input drivers, with
       the propagated clock, at the 1.2 GHz grade's 833 ps. Compared with
       the flat routed block at every port (setup and hold at inputs, the
       latest and earliest clock to output at outputs), no figure asks less
       than flat timing by more than 5 ps or 3%.
   * - ``glomma_cdp.spef``
     - Parasitics extracted from the routed layout by OpenROAD with the
       platform's rules, as sign-off extracts them. The rules hold one model,
       so this file serves every corner.
   * - ``glomma_cdp_func.sdc``, ``glomma_cdp_shift.sdc``
     - The block's constraints by mode, in plain SDC that needs no other
       file. Every port budget counts from the clock pin of a named register
       (``-reference_pin``), as described below.
   * - ``glomma_cdp_bumps.toml``
     - The bump map as power sources: the nine strap crossings under each
       bump's pad, in block coordinates.
   * - ``glomma_cdp_ir_VDD.png``, ``_VSS.png``, ``_VDD_125.png``, ``_VSS_125.png``
     - IR drop maps of the virus case per rail, at the virus power against
       the 2.4% limit and at 1.25 times it against 3%, with the limit as a
       black line on the scale.

The constraints in ``build/views/`` are written from ``constraints/`` by
``scripts/standalone_sdc.tcl``. For each clock, the register whose clock
arrival lies nearest the mean over all of the clock's registers is found on
the routed block at SS, and each budget is given against the clock with that
register's clock pin as its reference pin. Your timer then adds the pin's own
arrival at every corner, so the budgets follow the block's tree as in
sign-off. Read these files with the routed netlist, because the reference
pins lie inside the block. A timer that ignores ``-reference_pin`` counts the
budgets from the block's clock pin instead, and so misplaces every port's
window by the mean insertion delay (some 240 ps at SS).

At SS the written files time the block exactly as the block's own sign-off.
At FF, sign-off counts from the register nearest the FF mean, which is
another register, so budgets on ``ctrl_clk`` can differ by a few ps there.
``make sdc-check`` times the routed block at SS and FF with both sets of
constraints and fails unless the worst slacks and the ten worst paths agree
within 0.5 ps and every port agrees within 0.5 ps plus that difference.

Figures in these views that involve the macros rest on the kit's
typical-only fakeram views and on the fixed macro power for IR analysis, so
they are estimates: macro timing, the clock-to-output of paths from a macro,
and the power and drop figures.
