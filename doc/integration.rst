==================
Integration notes
==================

glomma_cdp is hardened once and placed 48 times, one copy beside each L2 of
the processor. All copies are the same layout, with the same bumps, pins and
timing. These notes give what you need to place, connect, clock, power,
program and test the copies. The ports and registers are specified in the
interface specification, and the block's design in the specification.


Placing the copies
==================

The block is an L: a bounding box W x H whose north-east quadrant, W/2 x H/2,
is cut out. The die is 200.34 x 200.34 um, and the LEF view gives the
polygon. The notch is meant for the
L2's miss-handling block, which talks to the block across the notch's two
walls. Put the miss-handling block in the notch with its demand and prefetch
pins facing those walls.

Place every copy in R0. A mirrored copy would move the notch, and unless W
were a multiple of 50 um, its bumps would also leave the chip's bump grid.

The block uses M1 to M7 for signals and M8 and M9 for its power. Nothing
of the chip may be placed or routed over it.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``fill_*``
     - The L2's data array. The 512-bit fill bus crosses it, which is why the
       input delay is 425 ps.
   * - Notch west wall (x = W/2, north half)
     - ``dmd_*``
     - The L2's miss-handling block, in the notch.
   * - Notch south wall (y = H/2, east half)
     - ``pf_*``
     - The L2's miss-handling block, in the notch.
   * - South
     - ``tlb_*``, ``axi_*``, ``clk``, ``ctrl_phase``, ``rst_n``,
       ``ctrl_rst_n``, ``scan_*``
     - The core's second-level TLB, the control fabric, the clock and reset
       controller and the test controller.

The external delays that the block was closed against are given in the
interface specification. The chip must meet them at each copy, with the
driver and load stated there.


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


IR drop
=======

The block is signed off for a static drop of at most 3% per rail at 1.25
times the power-virus power, 2.4% at the virus power itself. That figure runs
from the bumps to the cell rails inside the block. The drops of the levels
above it (package, bumps and any chip metal in series with them) add to it,
so the chip's IR budget must be what is left of the chip-wide limit after
this share. Do not join the block's M8 or M9 straps to chip straps that feed
other blocks, because their current would then flow through the block's grid
and add to its drop.


Clocks
======

``clk`` is the only clock pin. It enters on the south edge under the notch's
inner corner, and the block's tree is balanced to within 80 ps across its
sinks. Balance the chip's tree to the block's insertion delay as given in the
Liberty view.

The control port runs on a 530 MHz clock that the block makes itself from
``clk``. For that, the chip's clock controller must drive ``ctrl_phase`` by
these rules:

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
result, and BIST_RESULT names the failing macros.


Scan
====

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location and balanced to within one flop. With about 12,800 flops that is
about 800 flops a chain, so a load at the 100 MHz shift clock takes about
8 us. ``scan_en`` is high during shift, which forces the clock gates open,
and low in functional operation. The kit's scan flops have only an inverting
output, so a chain can invert. The chain order and each chain's polarity come
with the netlist.

The four reset synchronizer flops (``stage1_q`` and ``stage2_q`` in
``u_core_reset_sync`` and in ``u_ctrl_reset_sync``) are not on any chain. A
pattern controls each domain's reset through its pin, and a change reaches the
logic two clock pulses later. During capture, hold ``ctrl_phase`` low, so that
the control clock gate passes each pulse of ``clk``.


Hand-off views
==============

``make views`` builds the hand-off views from the routed database into
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The layout, merged with the kit's cell and macro layouts.
   * - LEF
     - The abstract: the L-shaped outline, pins, blockages on M1 to M9 and
       the bump points.
   * - Liberty
     - A timing model of the block at the slow and fast corners, with the
       clock insertion delay.
   * - Netlist
     - The final Verilog netlist with the scan chains, and the chain order and
       polarity.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - The block's constraints for the func and shift modes.

Figures in these views that involve the macros rest on the kit's typical-only
fakeram models and are estimates. Until the block has passed sign-off, the
views come from the best routed database, and the README says which targets
are still open.
