Clock tree rework and power recovery
====================================

Release 1.0 signed off with the clock network as the largest single cost of
the standard cells, an insertion delay of 350 to 402 ps at SS and 3.4 ps left
to the 80 ps skew target. This run takes the tree apart on the layout of run
008, finds what sets its power and delay, and rebuilds it with the function,
the RTL and the outline unchanged. The layout variants below were judged at
the tree step and after routing, each with the flow's own numbers and with
``signoff run --only`` where the table says so.

Before
------

Power at the virus workload by group, from ``make power-groups`` on the
sign-off run of run 008 (TT, sign-off's own inputs and activity). The
script reproduces sign-off's total (29.218 mW) and its clock figure
(7.687 mW) to 0.00%.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Clock network: tree buffers, gates and their wires
     - 4,226
     - 2.93
     - 3.85
     - 6.78
   * - Register clock pins
     - 12,797
     - 4.38
     - 0.90
     - 5.29
   * - Registers' data side
     - 12,797
     - 1.01
     - 0.37
     - 1.42
   * - Combinational logic
     - 35,080
     - 0.94
     - 1.15
     - 2.11
   * - Hold buffers
     - 3,272
     - 0.33
     - 0.08
     - 0.41
   * - Other repair buffers
     - 4,336
     - 0.21
     - 0.83
     - 1.05
   * - Macros (output nets; their own 12.0 mW is fixed)
     - 9
     - 0
     - 0.16
     - 0.16

The clock network's cells are those with a clock on an output, which is
also sign-off's clock group. The register clock pins' share of a clock net's
switching power is the net's switching power times the registers' clock pin
capacitance over the net's total, and their internal power is that of a
second evaluation with every register's D, SI and SE at rest. Leakage is
0.07 mW in all. Sign-off's ``clock_power_mw`` is the clock network plus the
register pins' wire share.

The tree, from ``make clock-report`` on the same layout at SS without
derates:

- 10 levels from the port, 2,008 tree buffers of every threshold voltage
  (most of them RVT and LVT), 2,208 clock gates and the divider's gate,
  23,150 um of clock wire, 2,324 leaf nets with 5.5 sinks on average.
- Every gate was an ICGx1 with 3 to 6 registers behind it (1,078 gates with
  6). In the synthesized netlist 610 enables drove 2,208 gates, 526 of them
  two or more and one of them 87. Synthesis split each enable into sets that
  an ICGx1 can drive, and the tree builder then put a BUFx2 behind 1,504 of
  the gates all the same.
- 1,461 registers are ungated.
- Insertion delay at the registers 350.1 to 402.0 ps, mean 381.7 ps. The
  gates sat at levels 6 to 9, most of them at 7 and 8, which the clock
  reached 327 to 342 ps after the port. The steps between
  the levels were 61, 76, 58, 45, 43 and 41 ps at the top, because the
  mixed-Vt buffers are slow at SS and drive long trunks.

The cost was the gates: each ICGx1 has a 2.2 fF clock pin, four times a
register's 0.49 fF, on the free-running tree, and draws 0.54 uW itself, so
2,208 gates cost about 3.7 mW, while their 11,285 registers would have cost
some 15 mW ungated. An ungated register draws 1.32 uW, a gated one 0.31 uW on
average, so a gate pays from two registers on, and the cure is fewer gates,
not fewer gated registers.

Attempts
--------

Every layout variant carries all the changes of the ones above it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Tree buffers
     - Insertion at SS (ps), mean
     - Own skew at SS (ps)
     - Clock power (mW)
     - Standard cells (mW)
     - Setup at SS (ps)
   * - r1a
     - One gate to each enable of 3 to 64 bits (624 gates), hold aim 6 ps,
       leaf buffers left where the tree builder puts them
     - 1,342
     - 387 to 422 (tree step)
     -
     - 4.23
     - 13.78
     -
   * - r1b
     - Tree of SLVT buffers BUFx4 to BUFx16f, gates sized to ICGx4
     - 873
     - 269.2
     - 46.7
     - 4.56
     - 13.96
     - +29.8
   * - r1c
     - Leaves of 32 sinks
     - 715
     - 265.8
     - 48.3
     - 4.32
     - 13.74
     - +23.9
   * - r3
     - Spare cells, BUFx24 in the tree's list
     - 710
     - 258.7
     - 50.9
     - 4.37
     - 13.70
     -
   * - r3w
     - Leaves of 40 sinks
     - 743
     - 250.6
     - 75 (macros early)
     -
     -
     -
   * - r4
     - BUFx24 at the root, leaves of 32
     -
     - 247.3
     - 62.8
     -
     -
     -
   * - r4w
     - BUFx24 at the root, leaves of 40
     -
     - 227.8
     - 46.9
     - 4.44
     - 13.75
     - +25.4
   * - r5
     - Each chain's first flop behind a buffer of its own
     - 784
     - 225.6
     - 47.7
     -
     -
     -

Insertion and own skew come from ``make clock-report`` and
``scripts/clock_skew.tcl`` on the flow's routed SPEF, power and setup from
``signoff run --only power,slack`` on each variant (power at TT, the virus
workload). Tree buffers are the tree step's count, and r5's is the routed
count of ``make clock-report`` without gates.

- Merging the gates (r1a) did most of the power: sign-off's clock figure
  fell from 7.69 to 4.23 mW, and the standard cells from 17.06 to 13.78 mW.
  The tree grew deeper, though, and the insertion delay rose to 420 ps.
- The delay was the buffers' threshold voltage. A tree of SLVT buffers
  (r1b) reached 269 ps with the same structure. ICGx4 gates, with the same
  2.2 fF clock pin, took the tree step's buffers from 1,243 to 873.
- Letting gates of up to 16 registers drive them without a tree, by building
  trees only on the root and the larger gates' nets (``-clk_nets``), was
  judged at the tree step and dropped: the tree builder did not balance the
  gated branches against the root tree, and the registers lay 181 ps apart.
- Leaves of 40 sinks and a BUFx24 at the root took the first trunk step from
  43 to 31 ps and the mean to 228 ps (r4w). With leaves of 40 but the
  tree builder's own root (r3w), the macros' twin buffers came up to 33 ps ahead
  of the registers. With the BUFx24 root they fall within the registers'
  spread.
- Moving the leaf buffers onto the M5 straps, which 1.0 did for the IR hot
  spots, was left out from r1a on. The drop analysis of r3 and r4w found no
  spot of the 1.0 tables above its 1.0 value (``ir_spots.py --against
  runs/007_worst_spots.csv``), since the leaf buffers now draw less.
- Hold repair aims 6 ps past the 8 ps uncertainty instead of 10. Hold
  buffers fell from 3,272 to 2,228 (r1b), and sign-off's hold stayed met at
  +3.8 ps (r4w).
- Power recovery by downsizing after global routing was not tried: the
  standard cells were already 19% below 1.0, and setup at SS keeps only 5 ps
  over its +20 ps floor.

The electrical check of r4w failed on ``scan_in[6]``: the chain restitch
after the tree put the chain's first flop on the port's net, past the port
buffer that placement had added, and hold repair happened to add no buffer
there. Each chain's input now goes through a buffer of its own that the
restitch keeps (r5), and the restitch removes the 122 buffers and
inverters that it leaves without a load.

After
-----

The layout of r5 is the one that the flow now builds, and run 010 rebuilt
it from a clean checkout for sign-off. Its figures are in the run record of
run 010 and in the README.
