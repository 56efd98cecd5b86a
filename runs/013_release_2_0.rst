Release 2.0
===========

Run 013 rebuilt everything from a clean checkout of commit 9bb8d22 with
``make signoff SIGNOFF_ARGS=--record``: synthesis at 833 ps, the layout to
GDS, the whole sign-off of both grades side by side on that one layout
(``glomma_cdp_1200`` at 833 ps and ``glomma_cdp`` at 943 ps, five jobs
each), and the project's own checks. Both configurations were then judged
with ``signoff run CONFIG --release`` on the same build, and the hand-off
views were written and checked. The routed DEF of the clean build equals the
development build's, byte for byte without its comment line.

Sign-off
--------

::

    SIGNOFF PASS glomma_cdp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS glomma_cdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS glomma_cdp_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS glomma_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first two lines are the recording runs, the last two the release runs
(``--release``), whose record check compared every figure with the rows
just written to ``runs/signoff.csv``.

The planted 1.1 scanner (``tests/faults/stop_removed.patch``) failed the
testbench, as the ``[[fault]]`` of the 1.2 GHz configuration asks. Every run
of the testbench passed on the RTL and on the synthesized and final
netlists from four start states (gatesim 24 of 24). Coverage is 100% of
lines and 99.2% of branches, and 28 of 30 mutants (20 of 20 in control)
were caught; the two survivors are the two that ``make mutant-proofs``
proves to change no output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``glomma_cdp_1200``, 833 ps
     - ``glomma_cdp``, 943 ps
   * - Setup slack, SS
     - +16.3 ps
     - +126.3 ps
   * - Hold slack, FF, func and shift
     - +9.8 ps
     - +9.8 ps
   * - Sign-off power, virus workload, TT
     - 30.03 mW
     - 26.49 mW
   * - Of it the macros' fixed figures and output nets
     - 13.81 mW
     - 12.15 mW
   * - Standard cells
     - 16.21 mW (13.51 pJ a cycle)
     - 14.34 mW (13.52 pJ a cycle)
   * - Leakage, TT
     - 0.134 mW
     - 0.134 mW
   * - Clock power
     - 5.34 mW
     - 4.72 mW
   * - IR drop at the virus power, VDD and VSS
     - 0.59%, 0.78%
     - 0.52%, 0.69%
   * - Skew over registers, SS
     - 31.8 ps
     - 31.8 ps
   * - Mean clock arrival at the registers, SS and FF
     - 230.7 ps, 148.2 ps
     - 230.7 ps, 148.2 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst setup paths at SS all start at ``fill_valid``, which enables the
scanner's first-stage registers (sign-off's slack report):

::

    Startpoint: fill_valid (input port clocked by clk)  Endpoint: u_fill_scan.f1_word_q[1][11]$_DFFE_PP_  0.0163 slack (MET)
    Startpoint: fill_valid (input port clocked by clk)  Endpoint: u_fill_scan.f1_word_q[1][10]$_DFFE_PP_  0.0165 slack (MET)
    Startpoint: fill_valid (input port clocked by clk)  Endpoint: u_fill_scan.f1_word_q[1][16]$_DFFE_PP_  0.0176 slack (MET)
    Startpoint: fill_valid (input port clocked by clk)  Endpoint: u_fill_scan.f1_word_q[0][35]$_DFFE_PP_  0.0192 slack (MET)
    Startpoint: fill_valid (input port clocked by clk)  Endpoint: u_fill_scan.f1_word_q[0][0]$_DFFE_PP_   0.0196 slack (MET)

At FF the worst setup path is ``tlb_req_ready`` to the TLB miss unit's
request register (``u_tlb.u_miss.req_valid_q``), at +150.7 ps, as in 1.1,
where it had +229.9 ps at 943 ps.

Past the fill port, the next classes in the layout tool's timing of the same
layout (``make path-classes CLASS_STAGE=6_final``) are the in-flight timer
compare (+16.3 ps from ``limit_q``), the counters' carry (+19 ps), the score
table's read-modify-write (+21 ps) and the recent table's write buffer
(+25 ps). The worst hold paths at FF are register to scan input paths inside
units (+9.8 ps at sign-off, ``u_tracker.u_inflight.timer_q[29][0]`` to
``timer_q[12][8]/SI``).

Own checks
----------

Every own check passed on the clean build (``make own-checks``, run by
``make signoff``):

::

    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: utilization 51.2% (cells and taps 9343.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    slvt_share: PASS 10.0% of 55990 cells are SLVT (at most 32%)
    clock_skew: PASS skew 49.2 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 16.070 mW, the highest of 12 runs
    virus_power: PASS the virus run test=workload draws 14.200 mW, the highest of 12 runs

The first power run is at 833 ps (``design.json``), the second at 943 ps
(``design_1060.json``). ``make clock-report`` on the build gave the
insertion delay at the registers without derates:

::

    clock_tree: slow insertion delay at 12798 register clock pins (ps) min 221.5 mean 238.0 max 255.7
    clock_tree: fast insertion delay at 12798 register clock pins (ps) min 137.6 mean 151.9 max 167.0

``make mutant-proofs`` proved the two surviving mutants equal to the RTL
again, and ``make rtl-proofs`` proved the compacted write buffer equal to
1.2's and saw its planted bug fail (both on the development checkout, whose
RTL is that of commit 9bb8d22).

Views
-----

``make views`` and ``make view-check``, with the SDC comparison of
``make sdc-check``, ran on the development build, whose routed DEF equals
the clean build's, with the IR maps drawn from run 013's drop analysis at
833 ps. Every timing view was written in a session of its own.

::

    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: slow 679 inputs and 129 outputs compared, largest shortfall 0.5 ps (output_late at scan_out[7]), 0 misses
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: view_timing_check fails as expected: view_timing_check: slow fill_valid setup flat 112.5 ps view 92.8 ps asks 19.7 ps less, 5.0 allowed MISS
    sdc_compare: func  fast 915 ports, largest difference 1.634 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift

The view check now compares every port at every corner (setup and hold at
inputs, the latest and earliest clock to output at outputs), where it
compared a dozen ports before. On the 1.2 views it found no port at which
the 1.2 model asks less than flat timing: the 1.2 model equals flat timing
of the 519 connected fill inputs within 0.05 ps, and it was the 1.1 model
that asked up to 10.9 ps more on 61 of them. Swapping constraints and
layouts showed that the difference follows the layout (the 1.2 change
rewired the scanner's enable, which reaches every first-stage mux select),
not the constraints, the derates, the exception or the DEF round trip; the
mechanism inside the model writer was not found. On the 2.0 views, 57 to
61 figures per corner ask more than flat timing beyond the tolerance, up to
18.7 ps of hold at ``fill_paddr[13]`` at SS, nearly all at the fill inputs.
The writer adds delay where two inputs of one cell switch together (an AO32
with two inputs on one net showed 12 ps of it), which OpenSTA does not, so
those views err on the safe side.

The worst IR spots at the virus power (``scripts/ir_spots.py``):

::

    ir_spots: VDD, 141610 pins, worst 5 spots at least 10 um apart
       1    12.80    80.73     4.10    0.59     0.73  clkbuf_leaf_2_clk
    ir_spots: VSS, 141610 pins, worst 5 spots at least 10 um apart
       1    26.56    11.52     5.48    0.78     0.98  u_cand_queue.u_bank0.g_macro.u_macro
       2    26.56    39.12     4.81    0.69     0.86  u_cand_queue.u_bank1.g_macro.u_macro

Not run
-------

The 1.06 GHz grade has no ``[[fault]]`` of its own, since the planted fault
is a function check and the 1.2 GHz configuration runs it on the same RTL.
Sign-off's drc check runs the deck on a sample of the die's windows, and its
lvs check traces the GDS's metal and vias to the cells' pins without
extracting devices, as in every release.
