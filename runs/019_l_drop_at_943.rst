Release 2.2's L at 943 ps: power and static drop
================================================

The integration notes give each level's share of the chip-wide IR limit.
Run 017 recorded the L's drop at 833 ps and the rectangle's, but the L's at
the 1.06 GHz grade (level ``glomma_cdp``, 943 ps) only as sign-off's power,
so this run measured it. Nothing was changed, laid out anew or timed.

Build
-----

On a new machine, in an empty build folder, from the RTL, constraints, flow
and sign-off files of commit 549589f:

::

    make final LEVEL=glomma_cdp      # synthesis and the L to GDS, 98 s
    scripts/release_2_2_check.sh main build/flow/results/asap7/glomma_cdp/main/6_final.def
    scripts/release_2_2_check.sh netlist build/synth/glomma_cdp.v
    make ir-maps LEVEL=glomma_cdp    # signoff run signoff/glomma_cdp.toml --only power,ir

Both checks printed ``PASS``: the netlist and the routed DEF equal release
2.2's byte for byte, so the figures below are those of the released L.

Result
------

``signoff run signoff/glomma_cdp.toml --only power,ir -j 8``:

::

    PASS  power        3 of 3 items passed, 260 s
    PASS  ir           2 of 2 items passed, 370 s
    figures: power_mw=25.612
    SIGNOFF PARTIAL glomma_cdp (not signed off): 2 passed; not run: lock, design, ...

    total     25.61 mW on the run test=workload, mode func, corner TT
    drop/VDD  0.46843 % (at most 2.4), 3.28 mV at clkbuf_leaf_1__014069_ (5.67, 75.87)
    drop/VSS  0.68343 % (at most 2.4), 4.78 mV at u_cand_queue.u_bank0.g_macro.u_macro (26.56, 11.52)

The power equals run 017's recorded 25.6118 mW. Sign-off's macro power is
12.149 mW: the fixed 12.00 mW and 0.149 mW on the macros' output nets.
``make ir-maps`` scales the drop with the current:

::

    ir_map: worst drop 3.28 mV, 0.47% of 0.700 V, at 1.00 times the analysed power
    ir_map: worst drop 4.10 mV, 0.59% of 0.700 V, at 1.25 times the analysed power
    ir_map: worst drop 4.78 mV, 0.68% of 0.700 V, at 1.00 times the analysed power
    ir_map: worst drop 5.98 mV, 0.85% of 0.700 V, at 1.25 times the analysed power

The worst spots are where run 017 found them at 833 ps (a leaf clock buffer
in the west fill band on VDD, the candidate queue's macro on VSS), at 0.47%
and 0.68% against 0.53% and 0.77%. The block's share at 1.25 times the virus
power is therefore 0.59% on VDD and 0.85% on VSS at 943 ps.

Not run
-------

Only the power and drop checks ran. Timing, the function checks and the
rest of sign-off were not run again; the level's verdict is run 017's
release run.
