Runs
====

Each run that decided something has a record of its own in this folder.
Setup and hold slacks are sign-off's where sign-off timed the layout (SS for
setup, FF for hold), and the flow's own after routing otherwise. Overflow is
the global router's after its repairs. DRC is the router's violation count.
Area is standard cells, taps and macros. Utilization is over the core of the
routed layout: the L-shaped core, or the rectangle's core from run 014 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - 001
     - first-synthesis
     - synthesis
     - -52 (estimate)
     -
     -
     -
     -
     - 13,402.8
     -
   * - 002
     - first-layout
     - GDS, sign-off
     - +20
     - 0
     - +7
     - 1
     - 0
     - 15,705.8
     - 53.9%
   * - 003
     - grid-and-tree
     - GDS
     - +9.1 (flow)
     - 0
     - +3.3 (flow)
     - 4
     - 0
     - 15,485.5
     - 52.1%
   * - 004
     - dense-grid-outline
     - GDS, sign-off power and IR
     - +13.1 (flow)
     - 0
     - +8.2 (flow)
     - 4
     - 0
     - 15,500.0
     - 53.0%
   * - 005
     - main-check
     - GDS, sign-off slack, electrical, clocks, power, IR, placement
     - +22.2
     - 0
     - +7.3
     - 4
     - 0
     - 15,500.0
     - 53.0%
   * - 006
     - clean-signoff
     - GDS, whole sign-off and own checks
     - +22.2
     - 0
     - +7.3
     - 4
     - 0
     - 15,500.0
     - 53.0%
   * - 007
     - hot-spots-and-overflow
     - GDS, sign-off power and IR, slack and electrical on variants
     - +18.1 (flow)
     - 0
     -
     - 0
     - 0
     - 15,453.8
     - 52.8%
   * - 008
     - release
     - GDS, whole sign-off, own checks and the release bars
     - +23.7
     - 0
     - +6.5
     - 0
     - 0
     - 15,453.8
     - 52.8%
   * - 009
     - clock-rework
     - GDS on variants, sign-off slack, electrical, power and IR on variants
     - +26.0
     - 0
     - +3.4
     - 0
     - 0
     - 14,932.8
     - 51.1%
   * - 010
     - release-1.1
     - GDS, whole sign-off, own checks and the release bars
     - +26.0
     - 0
     - +3.4
     - 0
     - 0
     - 14,932.8
     - 51.1%
   * - 011
     - release-1.2
     - The 1.1 layout and the 1.2 change in metal to GDS, whole sign-off of
       both, own checks on both, the release bars on the change
     - +26.0
     - 0
     - +3.4
     - 0
     - 0
     - 14,932.8
     - 51.1%
   * - 012
     - speed-grade-paths
     - Synthesis and placement at 833 ps, four layouts to GDS, sign-off
       slack and electrical on three of them
     - +16.3
     - 0
     - +9.8
     - 1
     - 0
     - 14,981.8
     - 51.2%
   * - 013
     - release-2.0
     - GDS, whole sign-off at both grades, own checks and the release bars
     - +16.3
     - 0
     - +9.8
     - 1
     - 0
     - 14,981.8
     - 51.2%
   * - 014
     - release-2.1
     - the rectangle to GDS, whole sign-off of three levels, own checks on both layouts, the release bars of the 1.2 GHz grade
     - +15.3 (rectangle), +16.3 (L)
     - 0
     - +13.2 (rectangle), +9.8 (L)
     - 0 (rectangle), 1 (L)
     - 0
     - 14,983.1 (rectangle)
     - 53.0% (rectangle)
   * - 015
     - release-2.1
     - clean rebuild of both layouts, the release bars on all three levels, own checks and views on both layouts
     - +15.3 (rectangle), +16.3 (L)
     - 0
     - +13.2 (rectangle), +9.8 (L)
     - 0 (rectangle), 1 (L)
     - 0
     - 14,983.1 (rectangle)
     - 53.0% (rectangle)
   * - 016
     - power-at-1200
     - measurement of run 015's build: power by group, unit, clock gate and register bank, per-run power, hold buffers
     - +15.3 (rectangle), +16.3 (L)
     - 0
     - +13.2 (rectangle), +9.8 (L)
     - 0 (rectangle), 1 (L)
     - 0
     - 14,983.1 (rectangle)
     - 53.0% (rectangle)
   * - 017
     - release-2.2
     - grouped valid and stale loads, hold repair on routed wires and trunk bypass on the L; both layouts to GDS, the release bars on all three levels, own checks and views on both layouts
     - +13.7 (L), +25.8 (rectangle)
     - 0
     - +12.9 (L), +13.3 (rectangle)
     - 1 (L), 0 (rectangle)
     - 0
     - 14,985.3 (L), 14,917.8 (rectangle)
     - 51.2% (L), 52.8% (rectangle)
   * - 018
     - tlb2k-first-pass
     - the 2,048-entry derivative ``glomma_cdp_tlb2k``: trial placement, pass A to GDS and a whole sign-off (record only failed), the 256-set TLB's valid bits gated and its held-flush clear mended, pass B to GDS and a whole sign-off with ``--record`` (SIGNOFF PASS)
     - +6.7 (pass A), +17.8 (pass B)
     - 0
     - +12.1 (pass A), +12.9 (pass B)
     - 3 (pass A), 11 (pass B)
     - 0
     - 19,745.0 (pass A), 19,444.5 (pass B)
     - 53.0% (pass A), 52.2% (pass B)
   * - 019
     - l-drop-at-943
     - measurement of release 2.2's L, rebuilt byte for byte: sign-off power and static drop at 943 ps
     - +13.7 (L, run 017)
     - 0
     - +12.9 (L, run 017)
     - 1 (L)
     - 0
     - 14,985.3 (L)
     - 51.2% (L)
