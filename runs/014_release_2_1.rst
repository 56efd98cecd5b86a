Release 2.1
===========

Run 014 laid release 2.0's netlist out a second time, in the rectangle of
the derivative (layout ``rect``, level ``glomma_cdp_rect``), and then
rebuilt everything from a clean checkout of commit 181cd5c with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS_RECT=5``: one synthesis at
833 ps, both layouts to GDS side by side, the whole sign-off of the L at
both grades side by side, then the rectangle's, and the project's own
checks on both layouts (10,429 s). Each configuration was then to be
judged with ``signoff run CONFIG --release`` on the same build, two
sign-offs at a time at most: the 1.2 GHz release run beside the
rectangle's recording run, then the 1.06 GHz one beside the rectangle's,
at seven jobs each. The first passed; the machine was shut down during
the other two (see Sign-off).

Paths at placement
------------------

The rectangle was placed at 833 ps from the plan's first floorplan, with
the scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty in, and
its paths read with ``make path-classes LEVEL=glomma_cdp_rect`` beside the
L's on the same netlist (``make path-classes``). No endpoint failed in
either, so neither has a failing class. Run 012's L, on the folded 1.2 RTL
before its fixes, had 80 failing endpoints at this stage, all in the TLB's
refill (-20.8 ps); that class passes on both 2.0 layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After placement, ideal clocks
     - L (2.0 netlist)
     - Rectangle
   * - Worst setup endpoint at SS
     - +18.5 ps, score table ``best_scores_q`` to ``keep_floor_q``
     - +34.6 ps, eval delay ``head_q`` to ``count_q``
   * - Endpoints below +60 ps
     - 680
     - 77
   * - ``fill_valid`` to the scanner's first stage, setup at SS
     - +59.4 ps
     - +81.9 ps
   * - ``tlb_req_ready``, setup at SS and hold at FF
     - +84.7 ps, +35.8 ps
     - +90.1 ps, +34.3 ps
   * - ``pf_ready``, setup at SS and hold at FF
     - +54.1 ps, +45.8 ps
     - +95.6 ps, +63.2 ps
   * - CTRL.ENABLE to the scanner, setup at SS and hold at FF
     - +172.9 ps, +214.0 ps
     - +234.5 ps, +182.4 ps

The tables are ``014_l_place_ports.csv``, ``014_rect_place_ports.csv`` and
the two ``014_*_place_histogram.csv`` files, written by
``scripts/path_classes.tcl``. The rectangle is shorter from north to south
(139 um against 200), so the tracker loop, the tables and the TLB sit closer
together, and ``pf_ready``, on the north edge next to the request queue,
gained most. ``fill_valid``'s 597-pin edge is 139 um long in place of 200,
and its enable reaches the first stage over a shorter band. The first
region read, words 0 and 1 of the first stage beside the candidate queue,
held the worst ``fill_valid`` endpoints again, at +81.9 ps.

The whole layout
----------------

The same floorplan went on to GDS. The flow's own timing of the routed
layout (``CLASS_STAGE=6_final``) ended at +11.6 ps setup and +3.8 ps hold,
and sign-off's slack check of that first layout gave:

::

    setup/func/SS 0.015064 ns, fill_valid to u_fill_scan.f1_word_q[0][50]$_DFFE_PP_/D
    hold/func/FF 0.004256 ns, scan_in[6] to u_tlb.way_valid_q[9][3]$_SDFFE_PP0P_/SI

Setup met the +10 ps target and hold missed the +5 ps one by 0.7 ps, on one
path alone (every other hold path had +7.1 ps or more). After global
routing the flow's repair had taken that path to +11 ps, and the routed
wires of the scan input lost 7 ps. The spare step, which had stopped the
first placement with 16 clusters on the L's 40 um grid from (10, 10), had
placed 18 on the rectangle's own grid (35 um from (12, 12), chosen after
its macros), one of them in the gap between the candidate queue and the
TLB, where the TLB's port wires run north. Both changes below went into
the next whole layout, judged with sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Change
     - Result
   * - Hold after routing
     - ``flow/route_hold.tcl`` after the router: extract the routed wires as
       sign-off does, repair hold to 9 ps, place the new cells with every
       other cell locked, and route them (325 buffers, 135 cells resized,
       891 nets routed again, 0 violations)
     - +13.2 ps at FF in both modes
   * - Spares
     - A keep-out in the gap between the queue and the TLB, as in the L
     - 17 clusters on the 35 um grid from (12, 12)

Setup stayed at +15.3 ps. The five worst setup paths all start at
``fill_valid`` (sign-off's slack report):

::

    0.0153 fill_valid to u_fill_scan.f1_word_q[0][49]$_DFFE_PP_
    0.0160 fill_valid to u_fill_scan.f1_word_q[2][7]$_DFFE_PP_
    0.0162 fill_valid to u_fill_scan.f1_word_q[1][27]$_DFFE_PP_
    0.0163 fill_valid to u_fill_scan.f1_word_q[1][54]$_DFFE_PP_
    0.0164 fill_valid to u_fill_scan.f1_word_q[0][18]$_DFFE_PP_

The path runs from the port buffer through the enable's fan-out tree
(45 loads on the last buffer) to the first stage's data mux, and then
through four hold buffers (141 ps at SS) that the ``fill_data`` bit needs
at FF. They sit after the mux, so they delay the enable too, and the
capturing register's clock comes 24 ps before the input budget's reference
register's. No further fix was
needed at the +10 ps target, so none was made. The worst hold paths at FF
are register to scan input paths in the score table and the control
domain's reset synchronizer (+13.2 ps and +13.3 ps).

Sign-off
--------

::

    SIGNOFF PASS glomma_cdp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS glomma_cdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS glomma_cdp_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS glomma_cdp_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first three lines are the recording runs of ``make signoff``, the last
the release run of the 1.2 GHz configuration (``--release``), whose record
check compared every figure with the rows just written to
``runs/signoff.csv``. The release runs of ``glomma_cdp`` and
``glomma_cdp_rect`` had not ended when the machine that ran them was shut
down, which ended them and removed the build; they left no verdict, and
run 015 repeats them on a clean rebuild. The L's routed
DEF of the clean build equals run 013's byte for byte, and its sign-off
figures equal run 013's (the simulation's own run time aside), so the L's
figures stand as released. The rectangle's routed DEF equals that of the
development build on which the paths above were read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L, ``glomma_cdp_1200``
     - Rectangle, ``glomma_cdp_rect``
   * - Setup slack, SS
     - +16.3 ps
     - +15.3 ps
   * - Hold slack, FF, func and shift
     - +9.8 ps
     - +13.2 ps
   * - Sign-off power, virus workload, TT
     - 30.03 mW
     - 29.89 mW
   * - Of it the macros
     - 13.81 mW
     - 13.81 mW
   * - Standard cells
     - 16.21 mW (13.51 pJ a cycle)
     - 16.08 mW (13.40 pJ a cycle)
   * - Leakage, TT
     - 0.134 mW
     - 0.111 mW
   * - Clock power
     - 5.34 mW
     - 5.41 mW
   * - IR drop at the virus power, VDD and VSS
     - 0.59%, 0.78%
     - 0.70%, 0.92%
   * - Skew over registers, SS
     - 31.8 ps
     - 31.7 ps
   * - Mean clock arrival at the registers, SS and FF
     - 230.7 ps, 148.2 ps
     - 225.6 ps, 144.5 ps
   * - Wire length, vias
     - 434,351 um, 637,064
     - 414,718 um, 626,260
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks
----------

Every own check passed on both layouts of the clean build (``make
own-checks``, run by ``make signoff`` once for each layout). Each names the
file that it read:

::

    L (LEVEL=glomma_cdp_1200):
    four_state: PASS no unknown control output in 3007 cycles
    four_state: read build/synth/glomma_cdp.v
    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: read build/flow/results/asap7/glomma_cdp/main/6_final.odb, writing its netlist to build/checks/main/scan_shift/placed.v
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: read DEF build/flow/results/asap7/glomma_cdp/main/6_final.def
    check_floorplan: utilization 51.2% (cells and taps 9343.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: read build/flow/results/asap7/glomma_cdp/main/6_final.def
    slvt_share: PASS 10.0% of 55990 cells are SLVT (at most 32%)
    clock_skew: read build/flow/results/asap7/glomma_cdp/main/6_final.def
    clock_skew: PASS skew 49.2 ps (at most 80 ps)
    virus_power: read build/flow/results/asap7/glomma_cdp/main/6_final.v, build/flow/results/asap7/glomma_cdp/main/6_final.odb and build/flow/results/asap7/glomma_cdp/main/6_final.spef
    virus_power: PASS the virus run test=workload draws 16.070 mW, the highest of 12 runs
    virus_power: read build/flow/results/asap7/glomma_cdp/main/6_final.v, build/flow/results/asap7/glomma_cdp/main/6_final.odb and build/flow/results/asap7/glomma_cdp/main/6_final.spef
    virus_power: PASS the virus run test=workload draws 14.200 mW, the highest of 12 runs
    equivalence: PASS, the netlist of build/flow/results/asap7/glomma_cdp/main/6_final.odb equal to the RTL
    rectangle (LEVEL=glomma_cdp_rect):
    four_state: PASS no unknown control output in 3007 cycles
    four_state: read build/synth/glomma_cdp.v
    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: read build/flow/results/asap7/glomma_cdp/rect/6_final.odb, writing its netlist to build/checks/rect/scan_shift/placed.v
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: read DEF build/flow/results/asap7/glomma_cdp/rect/6_final.def
    check_floorplan: utilization 53.0% (cells and taps 9345.1 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: read build/flow/results/asap7/glomma_cdp/rect/6_final.def
    slvt_share: PASS 5.9% of 56087 cells are SLVT (at most 32%)
    clock_skew: read build/flow/results/asap7/glomma_cdp/rect/6_final.def
    clock_skew: PASS skew 63.2 ps (at most 80 ps)
    virus_power: read build/flow/results/asap7/glomma_cdp/rect/6_final.v, build/flow/results/asap7/glomma_cdp/rect/6_final.odb and build/flow/results/asap7/glomma_cdp/rect/6_final.spef
    virus_power: PASS the virus run test=workload draws 15.960 mW, the highest of 12 runs
    equivalence: PASS, the netlist of build/flow/results/asap7/glomma_cdp/rect/6_final.odb equal to the RTL

The L's virus power runs at 833 ps and at 943 ps, the rectangle's at 833 ps
alone. ``make clock-report`` with each level's own sign-off parasitics gave
the insertion delay at the registers without derates:

::

    L:
    clock_tree: read /work/rel21/build/flow/results/asap7/glomma_cdp/main/6_final.def
    clock_tree: parasitics from /work/rel21/build/signoff/glomma_cdp_1200/parasitics/SS.spef, slow corner, no derates
    clock_tree: slow insertion delay at 12798 register clock pins (ps) min 221.5 mean 238.0 max 255.7
    clock_tree: slow insertion delay at 9 macro clock pins (ps) min 222.9 mean 233.4 max 248.3
    clock_tree: parasitics from /work/rel21/build/signoff/glomma_cdp_1200/parasitics/FF.spef, fast corner, no derates
    clock_tree: fast insertion delay at 12798 register clock pins (ps) min 137.6 mean 151.9 max 167.0
    clock_tree: fast insertion delay at 9 macro clock pins (ps) min 142.1 mean 149.7 max 158.6
    rectangle:
    clock_tree: read /work/rel21/build/flow/results/asap7/glomma_cdp/rect/6_final.def
    clock_tree: parasitics from /work/rel21/build/signoff/glomma_cdp_rect/parasitics/SS.spef, slow corner, no derates
    clock_tree: slow insertion delay at 12798 register clock pins (ps) min 216.3 mean 233.1 max 249.4
    clock_tree: slow insertion delay at 9 macro clock pins (ps) min 195.4 mean 228.5 max 245.2
    clock_tree: parasitics from /work/rel21/build/signoff/glomma_cdp_rect/parasitics/FF.spef, fast corner, no derates
    clock_tree: fast insertion delay at 12798 register clock pins (ps) min 134.4 mean 148.2 max 163.3
    clock_tree: fast insertion delay at 9 macro clock pins (ps) min 125.6 mean 146.5 max 159.2

The worst IR spots of the rectangle at the virus power
(``scripts/ir_spots.py``), with the L's worst spots for comparison in run
013:

::

    ir_spots: VDD, 137026 pins, worst 5 spots at least 10 um apart
    rank     x um     y um  drop mV  drop %  x1.25 %  instance
       1    94.50    47.79     4.91    0.70     0.88  FILLER_172_1725
       2   172.91   137.97     4.84    0.69     0.86  FILLER_507_3179
       3     4.91    53.73     4.79    0.68     0.86  clkbuf_6_0__f_clk
    ir_spots: VSS, 137026 pins, worst 5 spots at least 10 um apart
    rank     x um     y um  drop mV  drop %  x1.25 %  instance
       1    18.85    42.66     6.42    0.92     1.15  clkbuf_leaf_6_clk
       2    30.48    11.52     5.68    0.81     1.01  u_cand_queue.u_bank0.g_macro.u_macro
       3     3.54    28.08     5.54    0.79     0.99  u_fill_scan.f1_sig_q\[4\]$_DFFE_PP_

The planned hot spot, the tracker loop under the north edge's east half,
holds the second VDD spot (0.69%, beside the issue filter's first bank);
the worst lie at the top of the TLB channel (VDD) and in the south-west at
a leaf buffer of the tree beside the candidate queue (VSS), where the L's
worst VSS spot also lies (the queue's own supply pin).

Views
-----

``make views``, ``make view-check`` and ``make sdc-check`` ran for both
layouts on the development build, whose routed DEFs equal the clean build's
byte for byte. The L's IR maps came from run 013's drop analysis and the
rectangle's from its development sign-off, whose DEF equals run 014's.
Run 015 wrote and checked the views of both layouts again on its clean
build, with the same results.

::

    L (LEVEL=glomma_cdp_1200):
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: slow 57 figures ask more than flat beyond the tolerance, most 18.7 ps (hold at fill_paddr[13])
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: func  fast worst setup slack own   150.734 ps  view   149.101 ps
    sdc_compare: func  fast worst hold  slack own     9.844 ps  view     9.844 ps
    sdc_compare: func  fast 915 ports, largest difference 1.634 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison
    rectangle (LEVEL=glomma_cdp_rect):
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (319 on M5, 597 on M4, 65 on M9), and the 0 that stand back from the outline can be reached
    view_timing_check: slow 71 figures ask more than flat beyond the tolerance, most 22.2 ps (hold at fill_paddr[7])
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: func  fast worst setup slack own   153.831 ps  view   152.352 ps
    sdc_compare: func  fast worst hold  slack own    13.158 ps  view    13.158 ps
    sdc_compare: func  fast 915 ports, largest difference 2.388 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison

The rectangle's views ask up to 22.2 ps more hold than flat timing at the
fill inputs (the L's 18.7 ps), the same safe-side difference of the model
writer that the L's views show.

``scripts/selftest.sh`` ran on the development build and caught every bad
input, the two new ones among them:

::

    selftest: check_floorplan_rect fails as expected: check_floorplan: FAIL outline is not a rectangle: ( 0 0 ) ( 0 200000 ) ( 100000 200000 ) ( 100000 100000 ) ( 200000 100000 ) ( 200000 0 )
    selftest: bumps fails as expected: Error: pdn.tcl, 9 pdn: 4 VDD and 4 VSS bumps fit the 208.17 x 99.9 um outline, the layout's settings ask for 12, half of each net
    selftest: PASS

CI (``make ci``, empty HOME, clean clone) passed on commit 6f0fffa in
1,673 s, run beside the development sign-off and the clean build's flows.

Not run
-------

The rectangle is signed off at the 1.2 GHz grade alone, as planned, and has
no ``[[fault]]`` of its own, since the planted fault is a function check on
the same RTL, judged in the 1.2 GHz configuration of the L. Sign-off's drc
check runs the deck on a sample of the die's windows, and its lvs check
traces the GDS's metal and vias to the cells' pins without extracting
devices, as in every release.
