Paths of the 1.2 GHz grade
==========================

Run 012 took the 1.2 RTL, folded into the sources at commit 53f227f, to the
new grade's 833 ps on the 1.1 floorplan, with the scan flops, clock gates,
5% OCV derates and 30 ps of setup uncertainty in, and read the paths before
any fix. Each fix that followed was judged on a whole layout (layout variants
``p833``, ``main`` and ``rt1``, four minutes each at six threads) with
``make path-classes`` and sign-off's slack and electrical checks.

Synthesis and placement
-----------------------

Synthesis at 833 ps gave 49,970 cells and 12,797 registers, and its own
timing, with ideal clocks and wires by fan-out, missed by 201 ps with 159 ns
of total negative slack (the tools' log excerpts, run 012).

After placement and the flow's repair (``make path-classes``, clocks still
ideal, parasitics estimated from the placement) 80 of 27,199 endpoints
failed, all in one class:

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Kind
     - Start and end
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - macro
     - ``u_tlb.u_ways_high`` read data to ``u_tlb.u_ways_low`` write data
     - 65
     - -20.8
     - -349.8
   * - macro
     - ``u_tlb.u_ways_high`` read data to its own write data
     - 15
     - -6.4
     - -82.3

That path reads a TLB set, compares both ways' tags and writes the refilled
set back in one cycle, through 20 cells after the macro's 240 ps
clock-to-output (the typical view with its 10% derate). The endpoint slack
histogram is in ``012_place_histogram.csv``: 80 endpoints below zero, 224
between 0 and 10 ps, 431 between 10 and 20 ps. No port failed with ideal
clocks. The paths that the plan names:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``tlb_req_ready`` to ``u_tlb.u_miss.requested_q``
     - +56.2
     - +28.1
   * - ``pf_ready``
     - +64.2
     - +34.6
   * - CTRL.ENABLE (``u_ctrl.enable_q``) to the scanner
     - +245.3
     - +178.8

The whole layout
----------------

The same netlist went on to GDS (variant ``p833``). The flow's repair after
the tree closed the TLB class by sizing alone (+63.3 ps, with the launching
macro's clock 7 ps later than the capturing one's), and the flow ended at
+15.7 ps. Sign-off's slack check gave:

::

    setup/func/SS 0.021788 ns, u_slot_filter.u_recent_table.buffer_valid_q[1]$_SDFF_PP0_/QN to u_slot_filter.u_recent_table.buffer_q[0][18]$_DFF_P_/D
    hold/func/FF 0.000679 ns, scan_in[7] to u_tracker.u_inflight.valid_q[13]$_SDFFE_PP0P_/SI

The worst setup classes were those of 943 ps: the recent table's write buffer
(``dmd_line_q`` and ``buffer_valid_q`` to ``buffer_q``, +15.7 ps in the
flow), an event counter's carry chain (``increment_q`` to ``count_q``), the
evaluation delay's count and the score table's read-modify-write. Hold at FF
missed the +5 ps target only on input ports (``scan_in``, ``fill_data``, 0.7
to 5.3 ps), which sign-off read up to 4 ps below the flow's figures.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cause
     - Fix
     - Effect
   * - The stop after a failed test needed a two-cycle path in 1.2.
     - The OR of the result is registered beside the scanner's enable gate
       (commit 47717d2). CTRL.ENABLE stays direct.
     - No exception. 4 more synthesized cells. CTRL.ENABLE to the scanner
       +186.9 ps at SS on the first layout with it.
   * - Input ports' hold at sign-off below the flow's figure.
     - Hold repair aimed at 11 ps in place of 6 (commit d9b9f85).
     - Sign-off hold +5.8 ps, then +9.8 ps with the next fixes.
   * - The write buffer's compaction ran the lookup's bank choice through a
       chain of eight variable-index writes, after a four-bit XOR of the
       line.
     - The bank is registered beside the line in the slot filter, and the
       moves for each of the four choices of bank writes are worked out from
       the buffer alone (commit eaecdd3). ``make rtl-proofs`` proves the
       next state equal to the 1.2 table.
     - The class went from +12.8 to +25.1 ps in the flow, and synthesis gave
       1,408 fewer cells (48,566).
   * - Timing-driven placement folded ``fill_valid``'s port buffer into an
       AND gate, and sign-off's electrical check failed (``port_buffers``).
     - A hook after global placement puts each input's buffer back and keeps
       the port nets (commit d9b9f85).
     - Electrical passes. ``fill_valid`` to the scanner's first stage, which
       it enables, is now the worst path (+16.2 ps in the flow).

The counters (+19 to +24 ps in the flow), the in-flight timer compare
(``limit_q`` to ``sent_q``, +16.3 ps) and the score table (+21 ps) kept
their RTL, because each met the +10 ps target with margin.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Cells
     - SLVT
     - Electrical
   * - ``p833``, 1.2 RTL, hold aim 6 ps
     - +15.7
     - +21.8
     - +0.7
     - 57,290
     - 10.4%
     - pass
   * - ``main``, failure registered, hold aim 11 ps
     - +12.8
     - +17.9
     - +5.8
     - 57,157
     - 5.5%
     - fail (``fill_valid``)
   * - ``rt1``, compacted write buffer
     - +16.3
     -
     -
     - 56,169
     - 5.9%
     -
   * - ``main``, port buffers kept
     - +16.2
     - +16.3
     - +9.8
     - 55,990
     - 10.0%
     - pass

On the last layout, at SS and FF (``make path-classes``): ``tlb_req_ready``
+38.4 and +20.7 ps, ``pf_ready`` +72.7 and +29.2 ps, CTRL.ENABLE to the
scanner +224.3 and +150.7 ps. The slack histogram is in
``012_final_histogram.csv``. The virus run of ``rt1`` drew 15.60 mW of
standard-cell power at TT (``scripts/virus_power.sh``), the highest of the
twelve runs.

The tables come from ``scripts/path_classes.tcl``. Sign-off's power, IR, DRC
and LVS were not run on these layouts; run 013 runs them on the release.
