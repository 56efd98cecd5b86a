Release 2.1: the release bars on a clean rebuild
=================================================

Run 014's release runs of ``glomma_cdp`` and ``glomma_cdp_rect`` had not
ended when the machine that ran them was shut down, which ended them and
removed their build. Run 015 rebuilt everything on a new machine from a
clean checkout of commit 1763571, which differs from run 014's commit
181cd5c only in documents, run records, the pictures and the make file's
picture step, and judged all three configurations with the release bars:

::

    make signoff SIGNOFF_ARGS=--release

That is one synthesis at 833 ps, both layouts to GDS side by side, the L's
two sign-offs side by side at five jobs each, then the rectangle's at ten
jobs beside the L's own checks, then the rectangle's own checks. It ran from
12:31 to 15:11 (9,624 s) and ended with exit status 0. The whole flow of
both layouts took seven minutes of that, and the sign-offs the rest.

Sign-off
--------

::

    SIGNOFF PASS glomma_cdp_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS glomma_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS glomma_cdp_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each is a ``--release`` run with nothing open. In each, the record check
compared the figures of the clean build with run 014's rows in
``runs/signoff.csv``:

::

    PASS  record       18 of 18 items passed, 0 s

So the rebuilt layouts' sign-off figures equal run 014's, and the L's equal
run 013's: setup +16.3 ps at SS and hold +9.8 ps at FF on the L at 833 ps,
+126.3 ps setup at 943 ps, setup +15.3 ps and hold +13.2 ps on the
rectangle, 30.03 mW and 29.89 mW of sign-off power at the virus workload.
The rectangle's bench passed 15 of 15 items and gatesim 24 of 24 on its
final netlist.

The pictures that ``make pictures`` and ``make views`` drew from this
build, the routed layouts and the IR maps of both layouts, equal the
committed ``doc/layout.png``, ``doc/layout_rect.png`` and ``doc/ir_*.png``
byte for byte. ``doc/layout.png`` was drawn from run 013's DEF, so the L
placed and routed here is release 2.0's.

Own checks
----------

Every own check passed on both layouts, each naming the file that it read,
with the figures of run 014:

::

    L (LEVEL=glomma_cdp_1200):
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: utilization 51.2% (cells and taps 9343.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: PASS 10.0% of 55990 cells are SLVT (at most 32%)
    clock_skew: PASS skew 49.2 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 16.070 mW, the highest of 12 runs
    virus_power: PASS the virus run test=workload draws 14.200 mW, the highest of 12 runs
    equivalence: PASS, the netlist of /work/rel21b/build/flow/results/asap7/glomma_cdp/main/6_final.odb equal to the RTL
    rectangle (LEVEL=glomma_cdp_rect):
    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: read /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.odb, writing its netlist to /work/rel21b/build/checks/rect/scan_shift/placed.v
    scan_shift: PASS 12794 flops in 16 chains of 799 to 800
    check_floorplan: read DEF /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.def
    check_floorplan: utilization 53.0% (cells and taps 9345.1 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: read /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.def
    slvt_share: PASS 5.9% of 56087 cells are SLVT (at most 32%)
    clock_skew: read /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.def
    clock_skew: PASS skew 63.2 ps (at most 80 ps)
    virus_power: read /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.v, /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.odb and /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.spef
    virus_power: PASS the virus run test=workload draws 15.960 mW, the highest of 12 runs
    equivalence: PASS, the netlist of /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.odb equal to the RTL

Views
-----

``make views``, ``make view-check`` and ``make sdc-check`` ran for both
layouts on this build (``LEVEL=glomma_cdp_rect`` for the rectangle), each
corner's Liberty view written in a session of its own from constraints
without input drivers. The IR maps came from each level's sign-off folder
of this run.

::

    L (LEVEL=glomma_cdp_1200):
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: slow 57 figures ask more than flat beyond the tolerance, most 18.7 ps (hold at fill_paddr[13])
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison
    rectangle (LEVEL=glomma_cdp_rect):
    view_abstract_check: read /work/rel21b/build/flow/results/asap7/glomma_cdp/rect/6_final.odb and /work/rel21b/build/views_rect/glomma_cdp_rect.lef
    view_abstract_check: obstructions on 9 layers cover the outline of 4 corners and nothing beyond it, 0 openings beside pins
    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (319 on M5, 597 on M4, 65 on M9), and the 0 that stand back from the outline can be reached
    view_timing_check: views glomma_cdp_rect_*.lib from /work/rel21b/build/views_rect, parasitics /work/rel21b/build/views_rect/glomma_cdp_rect.spef
    view_timing_check: slow 71 figures ask more than flat beyond the tolerance, most 22.2 ps (hold at fill_paddr[7])
    view_timing_check: PASS 4842 figures ask no less than flat timing, within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: func  slow worst setup slack own    15.253 ps  view    15.253 ps
    sdc_compare: func  fast worst hold  slack own    13.158 ps  view    13.158 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_selftest: PASS the widened budget fails the comparison

These equal the development build's checks quoted in run 014.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of commit
1763571 with an empty HOME and a bare environment in 1,538 s, beside the
rectangle's view checks and the bad-input checks::

    ci: 1 passed, 0 failed

Bad inputs
----------

``scripts/selftest.sh`` ran on this build in 318 s and caught every bad
input (exit 0):

::

    selftest: check_floorplan fails as expected: check_floorplan: FAIL cell u_in_notch lies in the notch
    selftest: check_floorplan_rect fails as expected: check_floorplan: FAIL outline is not a rectangle: ( 0 0 ) ( 0 200000 ) ( 100000 200000 ) ( 100000 100000 ) ( 200000 100000 ) ( 200000 0 )
    selftest: bumps fails as expected: Error: pdn.tcl, 9 pdn: 4 VDD and 4 VSS bumps fit the 208.17 x 99.9 um outline, the layout's settings ask for 12, half of each net
    selftest: PASS

Not run
-------

The path tables at placement were not made again; they are run 014's.
