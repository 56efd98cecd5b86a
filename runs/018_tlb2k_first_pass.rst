2,048-entry TLB derivative: trial and first full pass
=====================================================

This run takes the derivative ``glomma_cdp_tlb2k`` from its first synthesis
to a whole sign-off run, twice. Pass A laid out the RTL with the copied set
state, found two power faults of the 256-set TLB, and was signed off with
only its record check failing. Pass B, on the mended RTL of commit 3cc1fd0,
is the first full pass on which the RTL is frozen.

Trial netlist and placement
---------------------------

The first synthesis at 256 sets, with the set state read straight from the
flops, gave 62,967 cells (15,678 registers) against 48,986 at 64 sets. The
plan's 57,000 counted about 8,500 cells for the TLB's added state and its
selects. The netlist had 14,000 more, because the kit's flop has only an
inverted output (an inverter a flop) and every one of the 2,048 valid
flops loaded an OR of its own value with the new way's bit. Registering the
set state (the lookup copy in T1, the refill copy in the response cycle)
left the count near 62,900. Pass B's RTL loads the valid bits from the
refill copy, which removed those OR gates: 57,906 cells and 15,708
registers, 1.6% over the plan.

The outline came from a trial placement in a 240.03 x 160.11 um rectangle,
which held 11,187.4 um2 of cells and taps beside 8,111.8 um2 of macros. On
release 2.2's rectangle the cells and taps grew by a factor of 1.0397 from
placement to routing, so the core was sized at (11,187.4 x 1.0397 +
8,111.8) / 0.53 = 37,251 um2: 239.22 x 159.30 um, 886 and 590 rows of
0.27 um. Pass A's routed layout filled it to 53.0%.

Placed timing at SS, 833 ps, with scan flops, clock gates, OCV and
uncertainty in (``make path-classes``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Class
     - Pass A (ps)
     - Pass B (ps)
     - Worst path, pass B
   * - All endpoints, worst
     - +14.8
     - +1.1
     - ``u_tracker.u_inflight.limit_q[1]`` to ``valid_q[23]``, the
       in-flight table as in 2.2
   * - TLB refill write (4,610 endpoints)
     - +43.5
     - +46.3
     - ``u_ways_high`` read data to ``u_ways_low`` write data, 16 cells
   * - TLB T2 compare (73 endpoints)
     - +50.5
     - +36.5
     - ``u_ways_low`` read data to ``lookup_plru_q[5]``, 15 cells
   * - Failing endpoints
     - 0
     - 0
     -

No endpoint failed after placement, so no path was moved across the T1 or
response-cycle registers. Before placement's repair the worst TLB path read
-76.8 ps (to ``plru_q[117][5]``), which the repair closed.

Pass A
------

Pass A (commit 517cd66) went through scan, the clock tree with its hold
repair, routing on M1 to M7 with the routed hold repair, and GDS in about
six minutes. The global router ended with 3 tracks of overflow on 3 gcell
edges and the router with no violation. The whole ``signoff run`` on
``glomma_cdp_tlb2k`` gave SIGNOFF FAIL with 28 checks passed and one failed:
``record``, because ``runs/signoff.csv`` has no row for the level yet.
Setup at SS read +6.7 ps, below the target of +10 ps, hold at FF +12.1 ps,
static IR 0.87% and sign-off power 33.94 mW.

The own checks found the power faults. The virus run drew 18.89 mW of
standard-cell power and ``+test=bist`` 19.19 mW, so the virus run was not
the highest of the 12 (``make own-checks``, the virus power check, failed).
``make power-groups`` on pass A's sign-off folder put the register clock
pins at 8.54 mW against the rectangle's 5.59 mW in 2.2:

.. code-block:: text

   power_groups: group                    cells   internal  switching    leakage      total
   power_groups: clock network             1458     2.3639     2.4955     0.0240     4.8835
   power_groups: register clock pins      15707     7.1200     1.4215     0.0000     8.5415
   power_groups: register data side       15707     1.1002     0.3756     0.0438     1.5196
   power_groups: combinational logic      45755     1.0123     1.1816     0.0403     2.2343
   power_groups: total 33.9390 mW, signed off 33.9390 mW (0.00%)

The netlist showed why. All 2,048 valid flops were on the ungated clock.
At 64 sets the RTL loads eight sets under one enable and lets the bits that
a refill does not set load their own value. That enable is redundant in
logic (each bit's next value is its own value or-ed with the new way's
bit), so synthesis removed it and left nothing to gate on. Release 2.2's
netlist has the same: its 512 valid flops are on ``clk``, while the score
table's stale flags got their eight gates. Second, the memory test holds
the pipeline flush for its whole run, and the flush cleared the valid bits
and the pseudo-LRU in each of its cycles, so all 3,840 state flops were
clocked throughout ``+test=bist``.

Both were mended in the 256-set branch (commit 3cc1fd0). A refill loads its
set's valid bits from the refill copy with the new way's bit added, so each
set has an enable of its own and synthesis gates its eight flops (1,080
gates in all, against 815). The set state is cleared in the first cycle of
a held flush only, since no hit or refill can change it while the flush
holds. The 64-set netlist stayed byte for byte 2.2's, and the TLB lockstep
simulation and the bench passed at both sizes.

Pass B
------

Pass B (commit 3cc1fd0) was laid out in the same outline. The flow's own
figures after routing were +15.6 ps of setup and +4.9 ps of hold, 11 tracks
of global-route overflow on 11 gcell edges and no router violation.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Pass A
     - Pass B
     - Target
   * - Synthesized cells, registers
     - 62,928, 15,707
     - 57,906, 15,708
     - about 57,000
   * - Standard-cell power at the virus run (sign-off power less 14.78 mW)
     - 19.16 mW
     - 15.73 mW
     - at most 16.6 mW
   * - Sign-off power at the virus run
     - 33.94 mW
     - 30.51 mW
     -
   * - Virus run, standard cells (own check), and its lead over ``+test=bist``
     - 18.89 mW, -0.30 mW
     - 15.39 mW, +4.61 mW
     - highest of 12
   * - Setup at SS, 833 ps
     - +6.7 ps
     - +17.8 ps
     - at least +10 ps
   * - Hold at FF, func and shift
     - +12.1 ps
     - +12.9 ps
     - at least +5 ps
   * - Skew over all sinks at SS (own check)
     - 57.7 ps
     - 75.3 ps
     - at most 80 ps
   * - SLVT share (own check)
     - 5.5%
     - 9.1%
     - at most 32%
   * - Static IR drop at the virus power
     - 0.87%
     - 0.70% VDD, 0.79% VSS
     - at most 2.4%
   * - Utilization of the core, routed
     - 53.0%
     - 52.2%
     - 48 to 58%, 53% aimed at
   * - Routed cells and taps, macros
     - 11,633.2 um2, 8,111.8 um2
     - 11,332.7 um2, 8,111.8 um2
     -
   * - Scan
     - 16 chains of 981 and 982
     - 16 chains of 981 and 982
     - 16 chains
   * - Spare clusters
     - 21
     - 21
     - 17 or more
   * - Sign-off verdict
     - FAIL: record
     - PASS, 28 passed
     -

The whole ``signoff run --record`` on ``glomma_cdp_tlb2k`` gave SIGNOFF
PASS, 28 checks passed and frozen, antenna, rebuilt, levels, faults and
record not applicable, and wrote the level's first rows into
``runs/signoff.csv``. This is not a release run: the release bars and the
outline goal follow in the closure. Setup at SS runs from the TLB
response port (``tlb_resp_vpage[34]``) to its register in the miss queue
(+17.8 ps), and hold at FF from ``u_tracker.u_inflight.vhi_q[17][7]`` to
``sig_q[17][4]`` (+12.9 ps). The worst drops are 0.70% on VDD at a macro clock
buffer (64.2, 157.95) um and 0.79% on VSS at (27.16, 42.66) um in the
candidate queue's corner (0.88% and 0.98% at 1.25 times the power). The
placer put the TLB's state flops east of ``u_ways_high``, in the south-east
that the plan gave to control, BIST and counters, which moved north under
the tracker.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 490 s
   PASS  power        3 of 3 items passed, 2419 s
   PASS  mutants      2 of 2 items passed, 3202 s
   SIGNOFF PASS glomma_cdp_tlb2k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The standard-cell power of every bench run on pass B's final netlist at TT
(own check, ``make own-checks``, from 6_final.v, 6_final.odb and
6_final.spef):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Pass A (mW)
     - Pass B (mW)
     - Rectangle 2.2 (mW)
   * - ``test=workload`` (virus)
     - 18.890
     - 15.390
     - 15.070
   * - ``test=bist``
     - 19.190
     - 10.785
     - 11.534
   * - ``test=l2_drop``
     - 14.970
     - 11.210
     - 10.740
   * - ``test=core_reset``
     - 15.830
     - 11.190
     - 10.750
   * - ``test=ctrl_reset``
     - 15.140
     - 10.700
     - 10.310
   * - ``test=aligned``
     - 14.530
     - 10.550
     - 10.120
   * - ``test=ready_stress``
     - 14.440
     - 10.450
     - 9.920
   * - ``test=axi_fabric``
     - 13.360
     - 8.950
     - 8.080
   * - ``test=tlb``
     - 12.610
     - 8.270
     - 8.000
   * - ``test=latency``
     - 13.210
     - 8.190
     - 7.810
   * - ``test=learning``
     - 12.290
     - 8.120
     - 7.560
   * - ``test=pf_stall``
     - 11.950
     - 7.650
     - 7.120

The power groups at the virus run, 833 ps (``make power-groups`` on each
pass's sign-off folder, with the level's limits; the rectangle's from run
017):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW)
     - Pass A
     - Pass B
     - Rectangle 2.2
   * - Clock network: tree buffers, gates and their wires
     - 4.88
     - 5.06
     - 4.05
   * - Register clock pins
     - 8.54
     - 4.80
     - 5.59
   * - Registers' data side
     - 1.52
     - 1.52
     - 1.53
   * - Combinational logic
     - 2.23
     - 2.33
     - 2.50
   * - Hold buffers
     - 0.45
     - 0.45
     - 0.31
   * - Other repair buffers
     - 1.39
     - 1.44
     - 1.25
   * - Macros' output nets
     - 0.13
     - 0.12
     - 0.17
   * - Standard cells (sign-off power less 14.78 mW, or 13.64 mW for the
       rectangle)
     - 19.16
     - 15.73
     - 15.40

Pass B's register clock pins draw less than the rectangle's, because the
derivative's valid bits are gated and the rectangle's 512 are not. Its
clock network draws 1.01 mW more: 1,080 gates against 630 and a tree for
15,708 registers. The 256 pseudo-LRU gates draw 0.115 mW and their flops
0.018 mW, so regrouping the pseudo-LRU could gain about 0.1 mW at most, and
it was not regrouped.

Outline for 53%
---------------

Pass B's routed cells and taps (11,332.7 um2) and macros (8,111.8 um2) fill
52.2% of the present core. To fill 53% they need a core of 36,688 um2,
which with the 1.08 um margin, width 1.5 times height and the row and site
grid is 236.79 x 158.49 um (877 and 587 rows of 0.27 um, both multiples of
the 0.054 um site): width over height 1.494, die area 37,528.9 um2, core
36,680.2 um2 (53.0%), and five columns and three rows of the 50 um grid,
15 bumps, 8 VDD and 7 VSS. The layout stays at 239.22 x 159.30 um until
the outline is locked with the limits.

Other checks
------------

- The 64-set netlist equals release 2.2's byte for byte
  (``make release-2-2-netlist``), and both 2.2 routed DEFs were rebuilt
  from the landing commit byte for byte (``make release-2-2-layouts``,
  from commit 3cc1fd0).
- ``make bench-equal``: the 12 runs at 64 sets give the same closing line,
  counters and FIGURE lines at 46ada77 and now. The bench prints no count
  of its checks, so the closing line (fills, prefetches, TLB requests,
  mismatches) and the last cycle stand in for it.
- Sign-off's lock, design, bench, coverage and mutants checks passed on
  ``glomma_cdp_1200``, ``glomma_cdp`` and ``glomma_cdp_rect`` with the new
  bench and RTL (at commit 3cc1fd0: coverage 100% of lines and 99.2% of branches, mutants 27 of 30 and 20 of 20 on each, the survivors 0, 6 and 25 of 2.2).
- ``make tlb-lockstep``: 3 seeds of 400,000 cycles, no mismatch, and each
  of its three planted faults fails. ``make rtl-proofs`` proves the 64-set
  TLB equal to release 2.2's (case ``tlb_2_2``, with its planted fault).
- The floorplan check passes on both passes' final DEFs and fails on
  ``tests/cases/floorplan_bad_tlb2k.def`` (TLB channel 24 um against 40 um).

Not run or open
---------------

- The outline stays at 239.22 x 159.30 um, where pass B fills 52.2% of
  the core; the outline for 53% above is for the limits.
- No views of the derivative were written, and no ``--release`` run was
  made.
- The own skew over all sinks rose from 57.7 ps to 75.3 ps at SS (limit
  80 ps), as the TLB's flops moved to the south-east.
- A refill to the way that already holds its page is unreachable: the miss
  queue never holds a page twice, and a flushed page's stale rows are
  invalid in the flops. The lockstep simulation never saw one.
- CI ran for 2,426 s, over the aim of 30 minutes, while a whole sign-off
  and the released levels' function checks shared the machine.
