Release 1.2
===========

Run 011 rebuilt everything from a clean checkout of commit efb5cfe with
``make signoff SIGNOFF_ARGS=--record``: synthesis and the 1.1 layout to GDS,
the check of that layout against its recorded checksum, the 1.2 change in
metal on it, the synthesis of the patched RTL, the whole sign-off of both
configurations in both modes at every corner, and the project's own checks on
both layouts. The change's configuration was then judged with ``signoff run
signoff/glomma_cdp_eco.toml --release`` on the same build.

The rebuilt 1.1 layout is the recorded one: its routed DEF and a DEF written
from its database both match the checksum in ``eco/base.sha256`` (the DEF
without its comment line), and its sign-off wrote ``runs/signoff.csv`` rows
equal to those of run 010, byte for byte. Run 010 recorded no checksum of its
own DEF, so the checksum was taken from this machine's first rebuild of the
unchanged 1.1 sources, and the figures are what ties it to run 010. The 1.2
DEF of this run equals the one of the development build.

The change
----------

A failed memory test now stops the scanner (specification, BIST and startup,
and Release 1.2 change). The enable register has only an inverted output,
whose inverter drives one net that splits to the CTRL read-back and, 44 um to
the west, to the NAND2 at the root of the scanner's load-enable tree. The
nine result registers already meet in an AND gate of their inverted outputs.
The script in ``eco/stop_eco.tcl`` finds these by query, takes the spare
cluster nearest the enable register (cluster 5), and makes:

::

    stop_eco: scanner branch remap6744/A (NAND2x1_ASAP7_75t_R) on net _031584_
    stop_eco: no-failure net _031675_
    stop_eco: cluster 5 at 131.2 50.1 um, 8.7 um from the enable register
    stop_eco: wire of _031584_: 3 paths kept, 32 moved to eco_scan_enable, 1 removed
    stop_eco: wire of spare_low_5: 61 paths kept, 8 removed

``spare_nand2_5`` inverts the no-failure net, ``spare_nor2_5`` gates the
enable with it, and the scanner's NAND2 takes the gated enable. The old enable
wire to the scanner, on M3 to M5, is cut at its east end on M2 and carries the
gated enable, and the tie's stubs to the freed pins are removed. The router
then adds the new connections on M2 and M3 alone.

Attempts
--------

The first attempt was judged by comparing the wires of the two DEF files,
the second and third by sign-off's frozen, equiv and slack checks on the
changed layout (``--only``), before the whole run.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Attempt
     - Result
     - Decision
   * - 1. The changed nets routed again from scratch on any layer
     - New wire on M1 to M6 (six signal masks, and their vias, changed).
     - Keep the change's routing on M2 and M3 (per-net layers).
   * - 2. The changed nets routed again from scratch on M2 and M3
     - Frozen failed on M4, V4 and M5, where the enable's old wire and a tie
       stub were removed, and one net that the change does not touch
       (``_002835_``) moved. Setup +26.0 ps, hold +3.4 ps, equiv passed.
     - Keep the old wires and cut them where pins left them.
   * - 3. Old wires cut and reused, new connections on M2 and M3
     - Frozen passed with V3 and every layer above unchanged, six nets
       rerouted, all the change's own. M1 changes only by the landing pads
       of the new V1 vias inside cell pins, which the frozen check counts
       on M1.
     - Released.

Without the two-cycle path, the gate misses setup: a slack run of the third
layout with the functional constraints alone gave

::

    FAIL  slack        35 of 36 items passed, 671 s
            fail setup/func/SS: -0.036282 ns (at least 0), u_bist.result_q[2]$_SDFF_PP0_/QN to u_fill_scan.f1_word_q[6][54]$_DFFE_PP_/D; 56 of 27078 endpoints miss, by 1.151 ns in all

The result's AND gate follows the result registers, whose clock arrives late,
and the scanner's load-enable tree takes about 530 ps of the period, so no
placement of the two spares recovers 56 ps. The 1.1 slack from the enable
register was +167 ps. The result changes only while RUNNING is low, so the
path gets two cycles (``constraints/func_eco.sdc``), with the assertion in
the patched top that checks that condition at every edge.
Testbench and model
-------------------

The patches in ``eco/`` change the 1.1 testbench and model by addition and
strengthening, apart from one check that the specification reverses. The
1.1 BIST fault run sent traffic after a failed test and expected two
prefetches and STATUS running, done and failed. In 1.2 the scanner takes no
fill from the end of a failed test until the next test start or core reset
(specification, BIST and startup), so the patched run expects no TLB request
and no prefetch after the failed test, then runs a passing test and expects
the two prefetches. Its checks of BIST_RESULT, of STATUS 0xD and of the
missing requests stay.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Change
   * - all
     - The model gets the stop: a failed result stops its scanner, a test
       start or core reset clears it, a fill during the stop is ignored, and
       a prefetch or TLB request during it is an error, except the beat held
       over the test's start.
   * - ``bist``
     - After each failed test, a burst of four fills whose every word is a
       valid pointer and four demand accesses: no fill counts, no request
       appears, and EV_DEMAND counts four. The failing cases 0 to 8 fault
       each of the nine macros once.
   * - ``bist``
     - Case 0: fills at the edges from one before to two after RUNNING's
       rise, none taken (the 1.1 RTL takes two of them).
   * - ``bist``
     - Case 2: CTRL.ENABLE written 0 and 1 during the stop, each read back,
       and a burst takes nothing.
   * - ``bist``
     - Case 3: a control reset alone during the stop. CTRL reads 1,
       BIST_RESULT and STATUS hold, and a burst takes nothing.
   * - ``bist``
     - Cases 5 and 6: TIMEOUT at 300, case 5's result and STATUS 0xC checked
       in its wait, and case 6's test started inside that wait, which clears
       the result.
   * - ``bist``
     - Every test started during a stop: twelve pointer fills around the
       COMMAND write, one of them at the start edge, and EV_FILL unchanged.
   * - ``bist``
     - Case 8: the passing test is followed by two prefetches.
   * - ``bist``
     - Case 9: a prefetch beat held with ``pf_ready`` low and a TLB response
       held with its request outstanding, across a failing test. The beat
       transfers after the test, the cancelled response is taken during the
       stop and counted in EV_TLB_RESP_DISCARD, and no further request
       appears from the beat's handshake on.
   * - ``bist``
     - The counters are compared exactly (EXACT_BASE) at the end of the
       fault sequence.
   * - ``bist``
     - Core resets: a failing test with a burst, then the 1.1 core reset with
       a fault during the startup clear, now followed by two prefetches,
       then a core reset in the middle of a failing test, also followed by
       two prefetches. The run's watchdog rises from 45,000 to 60,000
       cycles for the longer sequence.
   * - ``aligned``
     - Eight recent-table logs arrive in one bank at consecutive edges while
       a lookup wants that bank at every edge: eight lost lookups, no lost
       log, and all eight lines credited afterwards.
   * - ``aligned``
     - The recent-table log's cycle: lookups at edges ``f + 3`` to
       ``f + 9`` lose nothing, and lookups at ``f + 3`` to ``f + 10`` lose
       exactly one (interface, A lookup that hits a pending write).
   * - ``learning``, ``aligned``, ``bist``, ``tlb``
     - ``next_test`` also resets the TLB response settings, the page table
       and the memory contents, so that a chained test starts clean.
   * - all
     - The in-flight uniqueness assertion (patched ``cdp_inflight.sv``)
       waits for a reset, through a flag that starts at 0 and that only the
       assertion reads.

The reversed check and every new case were also run on the 1.1 RTL with the
stop's expectations turned into notes: eleven runs passed, and every miss of
the BIST run was a fill that 1.1 takes during a stop, so no new case found a
fault of 1.1 for another reason. The planted fault (``[[fault]]``
``stop_removed``, the 1.1 top in the patched copy) fails the BIST run with
"TLB request for page 1a5040000 while a failed memory test stops the
scanner". The twelve runs take 4.8 s together. ``make eco-seeds`` passed all
48 runs of seeds 2 to 5, each with its own traffic and a random start of the
block's registers and memories. In Verilator's random start
(``+verilator+rand+reset+2 +verilator+seed+N``) all twelve runs passed on
seeds 2 to 6 with the reset-done flag, and without it seeds 2, 3, 4 and 6
stopped at time 0 on the in-flight assertion; those runs were made by hand.
The synthesis of the patched RTL with and without the flag is the same file
(``make eco-synth`` with and without ``eco/reset_done.patch``, checksum
c758a506), the synthesis report lists the flag as removed and unused,
sign-off's rtl check passes on the change's layout, and the 50 mutants drawn
with and without the flag are the same, with the same verdicts.

Sign-off
--------

The 1.1 layout::

    SIGNOFF PASS glomma_cdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.2 layout::

    PASS  frozen       19 of 19 items passed, 327 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  bench        15 of 15 items passed, 1093 s
    PASS  coverage     3 of 3 items passed, 1289 s
    PASS  rtl          6 of 6 items passed, 1314 s
    PASS  routing      6 of 6 items passed, 1748 s
    PASS  gatesim      24 of 24 items passed, 1931 s
    PASS  power        3 of 3 items passed, 1985 s
    PASS  ir           2 of 2 items passed, 2306 s
    PASS  drc          3 of 3 items passed, 2364 s
    PASS  mutants      2 of 2 items passed, 2493 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 191 s
    SIGNOFF PASS glomma_cdp-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's figures were cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 6. A comparison of the two
DEF files names the six nets, all the change's own: ``eco_bist_failure`` and
``eco_scan_enable`` (new), ``_031675_`` and ``_010803_`` (a load each),
``_031584_`` (its wire to the scanner moved to ``eco_scan_enable``) and
``spare_low_5`` (three stubs removed). No other net's wire moved.

The release run on the same build compared the main figures with the newly
recorded ``runs/signoff.csv`` and had nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       19 of 19 items passed, 337 s
    PASS  faults       1 of 1 items passed, 416 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS glomma_cdp-eco: 31 passed; not applicable: antenna, rebuilt, levels

Own checks
----------

Both layouts passed every own check. The 1.2 layout's::

    four_state: PASS no unknown control output in 3007 cycles
    scan_shift: PASS 12793 flops in 16 chains of 799 to 800
    check_floorplan: utilization 51.1% (cells and taps 9294.8 um2, macros 5638.0 um2; target 53% when routed, band 48 to 58% for this routed layout)
    check_floorplan: PASS
    slvt_share: PASS 4.8% of 55648 cells are SLVT (at most 32%)
    clock_skew: PASS skew 47.7 ps (at most 80 ps)
    virus_power: PASS the virus run test=workload draws 13.670 mW, the highest of 12 runs

The patched BIST and aligned runs draw 10.31 and 9.44 mW (1.1 testbench:
10.50 and 9.57 mW), so the virus run still draws the most.

The drop at the 1.1 layout's ten worst spots (``scripts/ir_spots.py
--against runs/011_base_worst_spots.csv``, which holds the worst five spots
of each rail of this run's 1.1 layout) is the same at every spot, from
2.98 to 3.76 mV on VDD and 3.80 to 4.84 mV on VSS.

The change's own paths (``make eco-timing``, the layout tool's timing with the
flow's parasitics) have +78.7 ps of setup at SS from the enable register,
and +875.6 ps over the two cycles from the test result. The worst setup and
hold paths of the block are those of 1.1: +26.0 ps at SS from
``u_counters.increment_q[4]`` to ``u_counters.count_q[95]``, and +3.4 ps at
FF from ``scan_in[3]`` to ``u_tlb.way_valid_q[20][3]``, in both modes.

Views
-----

``make eco-views`` and ``make eco-view-check`` (which runs the SDC
comparison of ``make eco-sdc-check``) ran on the same build and passed::

    view_abstract_check: PASS 918 pins match the layout in name, direction, layer and rectangle (284 on M5, 632 on M4, 63 on M9), and the 71 that stand back from the outline can be reached
    view_timing_check: PASS 84 figures within 5.0 ps or 3.0%
    view_selftest: PASS
    sdc_compare: func  slow 915 ports, largest difference 0.000 ps
    sdc_compare: shift slow 915 ports, largest difference 0.000 ps
    sdc_compare: func  fast 915 ports, largest difference 1.911 ps
    sdc_compare: shift fast 915 ports, largest difference 0.198 ps
    sdc_compare: PASS 7408 figures agree within 0.5 ps and the reference registers' drift
    sdc_compare: FAIL 35 of 1852 figures differ
    sdc_selftest: PASS the widened budget fails the comparison

The FAIL line is the self-test's, on a copy with the ``dmd_*`` budget widened
by 50 ps. The views' functional constraints are the 1.1 file with the
change's exception. The LEF abstract written from the 1.2 layout equals the
one written from the 1.1 layout, and the netlists differ only in the change.
The timing models differ from models written from the 1.1 layout on 122 arcs
of 61 ``fill_*`` inputs, whose setup and hold constraints are up to 12.5 and
16.1 ps lower at SS (8.8 and 11.6 at TT, 7.4 and 9.0 at FF), although flat
timing from those ports is the same in both layouts: the worst paths from
``fill_paddr[15]`` and ``fill_vpage[30]`` have the same arrival and slack.
The views' parasitics differ only on the change's nets and on two
neighbours, by at most 0.2 fF. The cause in the model writer was not found,
and the README lists it.

The pictures of this build are ``doc/layout.png`` (``make pictures`` on the
1.2 DEF) and ``doc/eco_change.png`` (``make eco-picture``). The IR maps of the
1.2 layout, ``doc/ir_vdd.png`` and the others, are the same files as those of
run 010.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (1.1)
     - Run 011 (1.2)
   * - Setup slack, SS
     - +26.0 ps
     - +26.0 ps
   * - Hold slack, FF, func and shift
     - +3.4 ps
     - +3.4 ps
   * - Sign-off power, virus workload
     - 25.91 mW
     - 25.91 mW
   * - Sign-off clock power
     - 4.43 mW
     - 4.43 mW
   * - IR drop, VDD and VSS
     - 0.54%, 0.69%
     - 0.54%, 0.69%
   * - Placed cells
     - 55,648
     - 55,648
   * - Spare cells
     - 170
     - 168 left
   * - Masks changed
     -
     - M1, V1, M2, V2, M3

Not checked
-----------

The 1.1 views were not rebuilt in this run, so the comparison of the timing
models with those of 1.1 used views written on this machine from the 1.1
layout of this build with the same scripts. Sign-off's drc ran the deck on
89 of the die's 441 windows, and this run did not show whether the change's
windows were among them. Sign-off's routing check, which holds every wire to
the technology LEF's rules, and the router's own check (0 violations) cover
the whole die. The ten worst IR spots were compared, not the drop under the
two spares.
