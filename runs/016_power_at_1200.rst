Release 2.1: where the power goes at the 1,200 MHz grade
=========================================================

Release 2.1 draws 16.21 mW of standard-cell power at the virus workload on
the L at 833 ps (13.51 pJ a cycle) and 16.08 mW on the rectangle, against
15.57 mW for 1.2's 12.98 pJ a cycle. This run measured where that power goes
before anything was changed. It read run 015's build, the clean rebuild of
commit 1763571, whose layouts and sign-off figures equal release 2.1's
(run 014). Nothing was laid out or signed off again.

The figures come from three tools of the project on run 015's sign-off
folders (TT, virus workload activity):

::

    make power-groups LEVEL=glomma_cdp_1200    # the L at 833 ps
    make power-groups LEVEL=glomma_cdp         # the L at 943 ps
    make power-groups LEVEL=glomma_cdp_rect    # the rectangle at 833 ps

``make power-groups`` now takes the macros' own power from the level's
limits file, so the 833 ps levels use the 833 ps macro figures (13.64 mW in
place of 12.0 mW). With the 943 ps figures, an 833 ps breakdown fails the
script's 1% comparison with sign-off's power. Each of the three runs passed
that comparison (total and clock power within 1% of sign-off's). The script
also splits the power by unit, lists each clock gate with its fan-out and the
share of the virus run's cycles in which it is open, lists each register
bank with the share of cycles in which it is clocked and in which its bits
change, and counts the hold buffers on each ``fill_data`` bit
(``scripts/power_detail.tcl``). The per-run power is run 015's own virus
check on the final netlists.

Power by group
--------------

Register clock pins are their internal power with the data side at rest
and their share of the clock nets' switching power. The clock network is the
tree buffers, the gates and their wires without that share. The 1.1 column
is run 010's breakdown at 943 ps (1.2 is 1.1 with a metal change and has the
same power). Scaled by 943/833 it gives 1.2's energy at 833 ps, 15.57 mW.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.1 at 943 ps
     - 1.1 scaled to 833 ps
     - L at 833 ps
     - L, change
     - L at 943 ps
     - Rectangle at 833 ps
   * - Clock network
     - 3.52
     - 3.98
     - 4.31
     - +0.32
     - 3.81
     - 4.38
   * - Register clock pins
     - 5.29
     - 5.99
     - 6.05
     - +0.06
     - 5.34
     - 6.05
   * - Registers' data side
     - 1.43
     - 1.62
     - 1.57
     - -0.05
     - 1.39
     - 1.54
   * - Combinational logic
     - 2.12
     - 2.40
     - 2.55
     - +0.15
     - 2.26
     - 2.43
   * - Hold buffers
     - 0.28
     - 0.32
     - 0.42
     - +0.11
     - 0.37
     - 0.41
   * - Other repair buffers
     - 1.11
     - 1.26
     - 1.32
     - +0.06
     - 1.16
     - 1.28
   * - Spare cells
     - 0.0002
     - 0.0002
     - 0.0001
     - 0
     - 0.0001
     - 0.0001
   * - Standard cells
     - 13.76
     - 15.57
     - 16.21
     - +0.64
     - 14.34
     - 16.08

Leakage is 0.134 mW on the L (0.111 mW on the rectangle) and is left
unscaled in the 943 ps column. The 0.64 mW above 1.2's energy at 833 ps is
half clock network (+0.32 mW: release 2.0's tree of SLVT buffers and its
wires), then logic (+0.15 mW) and hold buffers (+0.11 mW), which the 833 ps
closure added. The register clock pins, the largest group, did not grow with
2.0, but they hold a loss that 1.1 already had, shown below.

By unit, on the L at 833 ps (a cell without a unit in its name, such as a
repair or hold buffer, counts to the unit of the first named cell that it
drives, at most eight cells on):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Power (mW)
     - Of it, register clock pins' internal (mW)
   * - Clock tree buffers
     - 698
     - 0
     - 4.78
     -
   * - ``u_tracker``
     - 18,267
     - 4,483
     - 3.14
     - 0.99
   * - ``u_fill_scan``
     - 6,492
     - 1,005
     - 2.58
     - 1.36
   * - ``u_tlb``
     - 9,171
     - 1,532
     - 2.26
     - 1.03
   * - ``u_slot_filter``
     - 12,915
     - 4,241
     - 2.14
     - 0.93
   * - ``u_cand_queue``
     - 2,030
     - 414
     - 0.65
     - 0.24
   * - ``u_counters``
     - 3,971
     - 918
     - 0.48
     - 0.36
   * - Others (control, BIST, clock divider, resets, top level, spares)
     - 2,446
     - 205
     - 0.19
     - 0.10

Clock gates and register banks
------------------------------

The netlist has 613 inferred gates and the divider's gate. 10,904 of the
12,798 registers sit behind a gate, and 1,894 are clocked in every cycle.
Weighted by registers, the clock reaches a register in 27.8% of the virus
run's cycles.

.. list-table::
   :header-rows: 1

   * - Gate open in
     - Gates
     - Registers behind them
   * - 0 to 10% of cycles
     - 473
     - 8,153
   * - 10 to 20%
     - 67
     - 627
   * - 20 to 50%
     - 22
     - 472
   * - 50 to 90%
     - 44
     - 1,053
   * - 90 to 100%
     - 8
     - 399
   * - No gate (every cycle)
     - 
     - 1,894

The banks that draw the most clock-pin power in cycles in which none of
their bits changes (an upper bound on the cycles in which they are clocked
without loading, since a bit that loads its own value does not change):

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Clocked
     - Changed
     - Clock-pin power (mW)
     - Of it, in unchanged cycles (mW)
   * - ``u_tlb.way_valid_q``
     - 512
     - 100%
     - 0.0%
     - 0.66
     - 0.66
   * - ``u_fill_scan.f1_word_q``
     - 464
     - 100%
     - 11.8%
     - 0.67
     - 0.59
   * - ``u_fill_scan.f3_vline_q``
     - 336
     - 91.1%
     - 16.3%
     - 0.44
     - 0.36
   * - ``u_slot_filter.u_score_table.stale_q``
     - 256
     - 100%
     - 0.0%
     - 0.33
     - 0.33
   * - ``u_counters.count_q``
     - 864
     - 22.3%
     - 1.4%
     - 0.28
     - 0.26
   * - ``u_tracker.u_inflight.timer_q``
     - 704
     - 25.8%
     - 3.1%
     - 0.27
     - 0.24
   * - ``u_slot_filter.u_recent_table.buffer_q``
     - 344
     - 27.1%
     - 4.4%
     - 0.13
     - 0.11
   * - ``u_tracker.u_inflight`` ``valid_q``, ``sent_q``, ``complete_q``
     - 132
     - 100%
     - 0 to 3.3%
     - 0.19
     - 0.18

Two of them are clocked in every cycle and never change in the virus run.
``way_valid_q`` (64 sets of 8 ways) and ``stale_q`` (256 rows) load one bit
at a time, each bit under its own enable, so synthesis found no set of three
bits or more that shares an enable and left all 768 ungated with a hold
multiplexer each. Together they draw 0.99 mW of clock-pin power and change
in no cycle. ``f1_word_q`` loads on ``fill_valid`` and is open in 91% of the
virus run's cycles. Its enable comes from a port and is too late for a
clock gate, so synthesis kept its multiplexer. ``f3_vline_q`` follows it.
The counters, timers and the recent table's buffer are gated already, and
split gates would cost about as much clock power as they save. The in-flight
entries' three flags carry their own enables too, but with 0.19 mW they come
after the two large banks.

Runs
----

The standard-cell power of the 12 bench runs on each final netlist, at TT
(run 015's own virus check, which leaves out the macros' output nets):

.. list-table::
   :header-rows: 1

   * - Run
     - L, 833 ps (mW)
     - L, 943 ps (mW)
     - Rectangle, 833 ps (mW)
   * - ``test=workload`` (virus)
     - 16.070
     - 14.200
     - 15.960
   * - ``test=bist``
     - 13.100
     - 11.590
     - 12.798
   * - ``test=core_reset``
     - 12.050
     - 10.670
     - 11.870
   * - ``test=l2_drop``
     - 12.010
     - 10.620
     - 11.850
   * - ``test=ctrl_reset``
     - 11.590
     - 10.250
     - 11.390
   * - ``test=aligned``
     - 11.430
     - 10.110
     - 11.200
   * - ``test=ready_stress``
     - 11.310
     - 10.010
     - 11.110
   * - ``test=tlb``
     - 9.530
     - 8.430
     - 9.236
   * - ``test=axi_fabric``
     - 9.440
     - 8.354
     - 9.127
   * - ``test=latency``
     - 9.380
     - 8.306
     - 9.057
   * - ``test=learning``
     - 9.030
     - 8.000
     - 8.720
   * - ``test=pf_stall``
     - 8.615
     - 7.627
     - 8.282

The virus run leads the next-highest run (``test=bist``) by 2.97 mW on the L
at 833 ps, 2.61 mW at 943 ps and 3.16 mW on the rectangle. The quietest run
still draws 8.3 to 8.6 mW at 833 ps, most of it the clock.

Hold buffers
------------

The L has 2,843 hold buffers drawing 0.42 mW at 833 ps, the rectangle 2,985
drawing 0.41 mW. Every used ``fill_data`` bit meets the scanner's first-stage
mux (an AO32 cell) first. On the L, 483 hold buffers sit between the ports
and those muxes and 1,070 after them, on 460 bits. On the rectangle the
split is 131 and 1,414. The buffers after the mux also delay
``fill_valid``'s enable, which is the first setup path at risk. Moving them
ahead of the mux would not lower the virus power, which fills in every
cycle, and would add switching in every idle fill cycle of the other runs,
in which the testbench drives random fill data.

Files
-----

``runs/016_l_clock_gates.tsv`` and ``runs/016_l_register_banks.tsv`` hold the
L's gate and bank tables at 833 ps, and ``runs/016_rect_register_banks.tsv``
the rectangle's banks, as ``make power-groups`` wrote them.

Not checked
-----------

The changed-share is taken from the output's toggles and is a lower bound
on the loads. The 1.1 breakdown is run 010's and was not remade, and run
011 (1.2) has no breakdown of its own. Scaling 1.1 by the clock ratio also
scales its leakage, which overstates 1.2's energy at 833 ps by under
0.01 mW.
