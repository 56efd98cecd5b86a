=====================
Design review result
=====================

The plan was reviewed against the requirements before any design work. The
reviewers had no part in the plan, worked concrete cases through it (area and
pins against the floorplan, budgets across boundaries and corners, the clock
and power plans, the design's hazards) and reported only faults that they
could show. Rows S1 to S8 and M1 to M6 are their findings, and the plan was
changed as each row says. A second review of the settled design found the
faults in rows R1 to R6. A third review, of release 1.1's clock tree, clock
gating and spare cells, found the faults in rows C1 to C7. The plan of
release 1.2, a stop after a failed memory test made in metal on the spare
cells, was reviewed before it was written (rows E1 to E5 serious, e1 to e6
minor), and the designed change and its layout script were reviewed again
by a reviewer who had no part in them (rows F1 to F8). The plan of release
2.0, the 1.2 GHz grade as a new layout from RTL with the 1.2 function folded
into it, was reviewed once by a reviewer who had no part in it (rows G1 to
G3 serious, g1 and g2 minor). The plan of release 2.1, the same netlist
laid out in a rectangle beside the released L, was reviewed once by a
reviewer who had no part in it, with two layouts in one build and the
rebuild of the L in mind (rows H1 to H4 serious, h1 to h3 minor). The plan
of release 2.2, power recovery at the 1,200 MHz grade on both layouts with
the block unchanged to its users, was reviewed once by a reviewer who had
no part in it (rows P1 to P3 serious, p1 to p3 minor). The plan of release
3.0, the derivative ``glomma_cdp_tlb2k`` with a 2,048-entry TLB in two
256x256 macros from one RTL that still rebuilds 2.2's layouts byte for
byte, was reviewed once by a reviewer who had no part in it (rows T1 to T5
serious, t1 to t3 minor). Rows E1 to F8 name
the make targets of commit 5eed4d1, which rebuilds release 1.2.

Tests are named by their testbench run (``+test=NAME``). The four-state reset
check and the utilization script are the project's scripts, and the other
checks are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With every input registered, ``pf_valid`` offers request A just as
       ``pf_ready`` falls, while the registered copy of ready still reads 1.
       A is dropped, or sent twice if the block waits for the registered
       ready. The same fault loses TLB requests (four losses stop every
       refill) and repeats AXI B and R beats.
     - Serious
     - The ready inputs of the sending channels (``pf_ready``,
       ``tlb_req_ready``, ``axi_bready``, ``axi_rready``) drive the output
       register's load enable directly. Their budgets leave 583, 398 and
       1,101 ps inside the block.
     - ``+test=ready_stress``: random ready patterns on each valid/ready
       channel, no beat lost or repeated, payload held while ready is low.
   * - S2
     - ``ctrl_phase`` high before edge e2 is registered at e2 and opens the
       clock gate, which passes e3, so ``ctrl_clk`` runs in anti-phase with
       the fabric. An AW beat offered at e2 meets a low ready at e3 and the
       fabric counts it taken at e4, so the write is lost. The 755 ps budgets
       are timed against 1,886 ps where the silicon leaves 158 ps.
     - Serious
     - The gate enable is the inverse of the registered ``ctrl_phase``, so
       ``ctrl_clk`` rises on the fabric's edges and ``-edges {1 2 5}`` is
       true. PHASE_ERROR sticks when ``ctrl_phase`` fails to alternate.
     - ``+test=axi_fabric``, and the fabric model with its own divided clock
       drives the AXI port in every run. A check that ``ctrl_clk`` rises on
       the core edge that ends each ``ctrl_phase``-high cycle.
   * - S3
     - A core reset alone holds the phase register at its reset value, so
       ``ctrl_clk`` stops or runs at full rate. The AXI read that should get
       SLVERR gets no response, and the control reset synchronizer freezes.
     - Serious
     - The phase register has no reset, and ``ctrl_clk`` runs through a core
       reset.
     - ``+test=core_reset``: counter reads answered SLVERR during the reset,
       configuration kept.
   * - S4
     - A depth-4 prefetch waits behind a low ``pf_ready`` past a timeout
       counted from allocation. The entry expires, the request goes out
       later, and its fill is scanned as a demand fill at depth 0, so the
       chain runs to depth 8. Also, each prefetch that the L2 drops holds an
       entry for 1,024 cycles, so 32 entries cannot sustain one issue a cycle
       above about 3% drops.
     - Serious
     - The timer starts at the port handshake. TIMEOUT must exceed the L2's
       longest prefetch fill latency, as the interface states. After a core
       reset, fills are ignored until one timeout has passed. The throughput
       condition is stated, and the rate is measured in a window in which the
       candidate queue holds work.
     - ``+test=pf_stall`` (no expiry before the handshake, depth never above
       four), ``+test=l2_drop`` (timeouts counted, rate as predicted),
       ``+test=core_reset`` (no late fill scanned).
   * - S5
     - A signature's useful pointer is in slot 5, with pointer-like words in
       slots 0 and 1. The pick of the two lowest enabled slots never chases
       slot 5, every score stays 0 and the signature stops. Its sampled fills
       pick slots 0 and 1 again, so it never restarts, and the sampling also
       breaks the stop.
     - Serious
     - The pick starts at a rotating slot. Candidates from masked slots and
       stopped signatures are evaluate-only: translated, filtered and logged
       with no request, and credited like prefetches. A stopped signature
       sends no request. The sampling was removed by R3.
     - ``+test=learning``: decoys in low slots, the useful slot is learned, a
       stopped signature sends nothing and restarts when its slot becomes
       useful.
   * - S6
     - Nodes aligned to 128 bytes make every line even. With the bank chosen
       by bit 0, every filter lookup and insert falls in one bank, lookups win
       every cycle and the filter keeps only its last four lines. The
       recent-prefetch table then logs nothing at high demand rates, and every
       signature stops.
     - Serious
     - The bank is ``pline[0] ^ pline[6] ^ pline[12] ^ pline[18]``. Write
       buffers hold eight entries, and a write that has waited eight cycles
       takes its bank ahead of the lookup, which counts as lost. All losses
       are counted.
     - ``+test=aligned`` (losses at the stated rate, credits still arrive),
       ``+test=workload`` (filter insert loss reported).
   * - S7
     - Sign-off adds the stated macro power to the macro's Liberty power, and
       the fakeram Liberty charges 2.69 pJ on every clock edge, about 3 mW a
       macro. The nine macros count 38.8 mW instead of 12 mW, so IR is
       judged on 3.2 times the stated macro power.
     - Serious
     - The flow and sign-off read a run-time copy of each fakeram Liberty,
       with its power groups removed and its timing kept.
     - Sign-off's power check: ``macro_power_mw`` equals 12.0 on the virus
       workload.
   * - S8
     - The port flops reset only after the synchronizer, so ``pf_valid``,
       ``tlb_resp_ready`` and the AXI readys keep their values for one to four
       edges after a reset falls, and a transfer offered then is taken and
       lost. At power-up they are unknown.
     - Serious
     - Each handshake output is ANDed with its domain's synchronized reset
       after its port flop, so it falls at the second edge, one edge before
       the flops reset. The synchronizer itself was settled by R1.
     - ``+test=core_reset``, ``+test=ctrl_reset`` (no handshake output high
       from the third edge until release, no transfer taken), the four-state
       reset check.
   * - M1
     - With two candidates a fill and a dequeue every cycle, the dequeue holds
       one bank, one write a cycle reaches the ring, and the four-entry
       staging buffer overflows with the ring nearly empty.
     - Minor
     - One enqueue and one dequeue are sustained, and a second enqueue only
       while there is room. Staging-full and ring-full drops are counted
       apart.
     - ``+test=workload`` reports both counts, ``+test=pf_stall`` fills the
       ring.
   * - M2
     - A two-cycle read-modify-write takes half a credit a cycle, and a
       clearing sweep of 512 cycles loses nearly every credit made during it.
     - Minor
     - Credits for one signature merge in the queue. A stale flag for each row
       lets the sweep only read, and credit writes take turns with its reads,
       so it lasts 256 to about 768 cycles and credits keep being written
       during it. A round is at least 1,024 demand accesses.
     - ``+test=learning`` counts dropped credits and checks scores against
       the reference model.
   * - M3
     - A BIST run started during traffic: TLB reads of all ones hit, a
       prefetch to line 0x3_FFFF_FFFF reaches the L2, and the queue pointers
       move over entries that the test has overwritten.
     - Minor
     - A BIST start stops taking fills, discards the unsent requests, holds
       the ports, and the tables start from the initialized state after the
       test.
     - ``+test=bist``: started in mid-traffic, no request that the reference
       model does not predict, pass on all nine macros.
   * - M4
     - Sizing the outline from the synthesized area at 53% leaves the placed
       design near 57% after the scan swap, hold buffers and the tree.
     - Minor
     - Utilization is measured on the routed layout over the L-shaped core.
       The first trial sizes from the scan-flop netlist plus about 10%, and
       the outline is fixed at RTL freeze from the first full pass.
     - The utilization script on each placed and routed run.
   * - M5
     - By the estimate, 48 in-flight entries reach at most about 48,500
       cells, so the rule "nearest 50,000" picks the slowest CAM size.
     - Minor
     - No change, because the sizing rule is a requirement. The first
       synthesis gave 45,500 cells at 32 entries and 51,458 at 48, so 44
       entries (50,229 cells) was chosen, and I2 closes at that size.
     - The first synthesis record in runs/.
   * - M6
     - A closed loop of fills cannot sustain exactly one prefetch a cycle,
       because a depth-limited chain's fills use the same port (at most 30
       prefetches for 31 fills).
     - Minor
     - No change to the design. The rate is measured over a window in which
       the candidate queue holds work.
     - ``+test=workload`` prints the figures for that window.
   * - R1
     - The synchronizers were cleared asynchronously, so a reset assertion
       reached the running logic as an untimed data signal on thousands of
       synchronous reset inputs, which could take it in different cycles.
     - Serious
     - Both edges of each reset are synchronized by two plain flops with no
       asynchronous clear. The handshake outputs fall at the second edge.
     - ``+test=core_reset``, ``+test=ctrl_reset``, sign-off's crossings
       check.
   * - R2
     - The issued-line filter never forgets, so a line that the L2 has
       evicted is never prefetched again.
     - Serious
     - Each filter entry stores an 8-bit epoch (1,024 cycles each). A match
       older than FILTER_AGE epochs is a miss.
     - ``+test=learning``: a list walked twice with a low FILTER_AGE is
       prefetched on both walks.
   * - R3
     - Masked slots were scored only through one fill in sixteen, at one
       sixteenth of the rate of enabled slots, so a masked slot could hardly
       win its place back.
     - Serious
     - The pick rotates over every eligible word whatever the mask. Masked
       picks are evaluate-only, so all slots are scored alike.
     - ``+test=learning``.
   * - R4
     - Evaluate-only lines were logged at I2, long before a real prefetch
       would have filled, so they earned credit for prefetches that would have
       been late.
     - Minor
     - A 16-entry delay queue holds each evaluate-only line for the last
       measured prefetch fill latency before it is logged. A full queue drops
       the line and counts it.
     - ``+test=learning``: after a slow prefetch sets a long delay, demand
       accesses to evaluate-only lines earn no credit before it and do
       after it. No run checks the delay queue's drop count.
   * - R5
     - A fill that completed an entry whose request was still queued freed
       the entry, which could then be allocated again while the old request
       was still in the request queue.
     - Serious
     - Such a fill marks the entry complete, and the entry is freed at the
       handshake of its request.
     - ``+test=pf_stall``: fills for lines whose requests wait behind a low
       ``pf_ready``.
   * - R6
     - A TLB response that arrives after a TLB flush reinstalls the
       translation from before the flush.
     - Serious
     - The flush cancels the outstanding requests, their responses are
       discarded, and those pages get no new request until then. Translated
       prefetches not yet offered are discarded. FLUSH_BUSY stays high until
       every cancelled request has been answered.
     - ``+test=tlb``.
   * - C1
     - A later change uses a spare clock gate for eight chained flops and
       leaves its SE pin on the tie-low net. In the shift mode its enable
       comes from logic that the shifting flops drive, so the gate closes in
       some cycles and every chain through those flops loses pulses. A spare
       flop put into use stays off every chain.
     - Moderate
     - The specification and the integration notes say that a spare gate or
       flop put into use gets its SE pin on ``scan_en``, and a spare flop is
       spliced into the nearest chain by cutting one QN to SI link, before
       the changed layout is signed off in both modes.
     - A metal change's own sign-off and scan shift check. No change uses a
       spare yet.
   * - C2
     - The chip's tree scales from SS to FF by 0.60 and the block's by 0.63
       (225.6 and 142.4 ps). Balanced at SS only, the block's registers clock
       7 ps late at FF against the chip's, and the narrowest port hold path
       (+3.4 ps) fails.
     - Moderate
     - The integration notes ask for the balance at each corner, setup with
       the SS view and hold with the FF view, and list the thinner hold
       margin among the known limits.
     - The chip's flat hold check with the FF views. Not run by the block.
   * - C3
     - The keep-out for the gap between the candidate queue and the TLB
       covers only y below 30 um, so the cluster for grid point (50, 50) sits
       between the queue and the TLB's low way, and the clusters for (10, 10)
       and (10, 50) end about 1 um from the queue's halo, beside the 1.1
       worst VSS point.
     - Minor
     - None in this release. The clusters add 0.15 uW, no drop near them is
       above its 1.0 value, and the gap's router load stays below 100%. The
       specification states the keep-out as built.
     - ``scripts/ir_spots.py --against`` and the global router's report in
       run 010.
   * - C4
     - The specification said that every spare is kept from later
       optimization, but the spare flops carry no dont_touch, because the
       tree step stops on a dont_touch flop.
     - Minor
     - The specification says so. All 17 spare flops reach the routed layout
       in run 010.
     - The scan-shift check, which counts the spare flops of the routed
       netlist.
   * - C5
     - The integration notes gave the macros 12.15 mW "at 2.0, 1.5 and
       1.0 mW each", which add up to 12.0 mW.
     - Minor
     - The notes say that the other 0.15 mW is the switching power of the
       macros' output nets, which sign-off counts with the macros.
     - The power check of run 010.
   * - C6
     - By the ratio of clock pin loads alone (2.2 against 0.49 fF), a gate of
       3 or 4 flops adds as much load to the free-running tree as it removes.
     - Minor
     - None. A gated flop also saves its own clock-edge power while closed
       (1.32 against 0.31 uW on average at the virus workload), so a gate's
       1.7 uW pays from two flops. The specification now gives these
       figures.
     - The instance power of run 008's sign-off, split by gated and ungated
       flops in run 009.
   * - C7
     - The documents gave the clock power as 4.43 and 3.5 mW without saying
       which figure the target applies to, and a flow comment gave 250 ps
       for the tree.
     - Minor
     - 4.43 mW is sign-off's clock power (the target's figure), 3.52 mW the
       clock network group without the register pins' wire share. The
       comment gives 230 ps.
     - Documents only.
   * - E1
     - The 1.1 BIST fault run sends traffic after a failed test and fails
       unless two prefetches appear, then expects STATUS running, done and
       failed. Under 1.2 that check fails on correct RTL, so a rule of
       addition and strengthening only cannot be kept.
     - Serious
     - The one reversed check is named: after a failed test no fill is
       taken and no request appears, then a passing test runs, then the two
       prefetches follow. The run record lists it with the specification's
       reason.
     - ``+test=bist`` of the patched testbench (run 011).
   * - E2
     - A BIST start while a beat is held on the prefetch port with
       ``pf_ready`` low: the test fails, and the held beat transfers after
       the test ends. A check of no request from the test's end fails on
       correct RTL.
     - Serious
     - The stop covers fills. A beat held at the start still transfers, and
       the interface says so. The check of no request counts from that
       beat's handshake.
     - Case 9 of ``+test=bist`` (held beat and held TLB response across a
       failing test).
   * - E3
     - The change's netlist exists only after the 1.1 route and the change's
       script, and no netlist or database may be committed, so CI cannot
       prove it.
     - Serious
     - CI proves the synthesis of the patched RTL equal to that RTL and runs
       the testbench, coverage, mutants and seeds on the patched copy. The
       changed netlist's proofs are sign-off's equiv and rtl in
       ``make signoff``.
     - CI (``make eco-equivalence``, the patched function checks) and the
       equiv and rtl checks of run 011.
   * - E4
     - The testbench already has the twelve runs that sign-off allows, and
       all runs must stay under 40 s together, so more seeds as runs, or a
       run a macro kind, break the design check or the time.
     - Serious
     - The seeds run in a script of the project's own (``make eco-seeds``)
       that CI calls. The new checks sit in the existing runs, the bursts
       in the BIST fault loop, whose nine failing cases cover all nine
       macros.
     - Sign-off's design and bench checks (12 runs in 4.8 s), and
       ``make eco-seeds`` (48 runs on seeds 2 to 5).
   * - E5
     - A new case that fails on the 1.1 RTL had no path to a release: a
       listed miss keeps the change's sign-off open, and a fix with a
       register changes the clock tree that the frozen table keeps.
     - Serious
     - A failing case must be fixed in metal, with a spare flop named in
       the frozen table's exceptions, or in the patched RTL by a new
       layout. No new case failed on the 1.1 RTL for another reason than
       the stop, so none was needed.
     - The patched testbench with the stop's checks made notes, run on the
       1.1 RTL: 11 runs pass, and the BIST run's misses are all fills taken
       during a stop.
   * - e1
     - Gating after ``fill_valid`` eats the 425 ps input budget, and gating
       only the first valid register leaves the scanner's data registers
       loading, so equivalence with a fresh synthesis fails.
     - Minor
     - The gate sits on the enable's branch to the scanner after its split
       to the CTRL read-back. The 1.1 slack from the enable register was
       +167 ps, and from the result registers the path missed by 36 ps,
       which led to the two-cycle path (specification, Release 1.2
       change).
     - Equiv of run 011, and the slack run without the exception in
       run 011.
   * - e2
     - A fill offered in the cycle in which the result is set tests
       nothing, since the result is set during the test while RUNNING is 0.
     - Minor
     - The edges are the first fill at RUNNING's rise after a failed test
       and a fill at the edge of a BIST start during a stop.
     - Cases 0 and 1 to 11 of ``+test=bist``.
   * - e3
     - A control reset alone during a stop returns ENABLE to its reset
       value, and the stop must hold.
     - Minor
     - Added as an edge in the interface and as a check.
     - Case 3 of ``+test=bist``.
   * - e4
     - The startup clear compares nothing, so a core reset clears the stop
       without a test.
     - Minor
     - The integration notes tell software to run a test after every core
       reset.
     - Documents; the core reset cases of ``+test=bist``.
   * - e5
     - No margin given away against run 010 conflicted with a setup floor of
       +20 ps, and the change can add no hold buffer while the router can
       move hold on nets that it reroutes.
     - Minor
     - Setup at SS at least +20 ps, hold met at FF in both modes, and every
       rerouted net that is not the change's own is listed.
     - Run 011: setup +26.0 ps, hold +3.4 ps, six nets rerouted, all the
       change's own.
   * - e6
     - A reset-done flag for the in-flight assertion is an RTL register that
       nothing reads in the netlist.
     - Minor
     - The synthesis with and without the flag is the same file, sign-off's
       rtl check passes, and the mutant draw is the same.
     - Run 011.
   * - F1
     - The first layout script destroyed the wires of the nets whose pins
       left them and routed them again on M2 and M3, which removed the
       enable's old wire on M4 and M5 and a tie stub on M4, so the masks of
       M4, V4 and M5 changed.
     - Serious
     - The script now cuts the old wires where pins left them: the enable's
       wire to the scanner stays on M3 to M5 and carries the gated enable,
       and only the tie's stubs to the freed pins go.
     - Sign-off's frozen check (layers V3 and up unchanged) in run 011.
   * - F2
     - The two-cycle path from the test result rested on an assertion that
       the patch did not yet hold, and a check written as "no change after
       RUNNING" would fire at every test start during a stop.
     - Serious
     - The patched top checks at every edge that the result never changes
       in a cycle in which RUNNING is 1, sampling both at the same edge.
       The tightest case, a failure on the last read with a TIMEOUT of 0 or
       1, still leaves the first stage two cycles.
     - The assertion in every run of the patched testbench on the RTL, and
       on seeds 2 to 5 (``make eco-seeds``).
   * - F3
     - The interface did not yet describe the stop, the STATUS value of a
       stopped block, the resets during a stop, the rule to test after each
       core reset, or CTRL's read-back while stopped.
     - Serious
     - The interface has a section on the stop after a failed test, and the
       register table and integration notes say what 1.2 does.
     - Documents, against the cases of ``+test=bist``.
   * - F4
     - The testbench and model patches were not yet in the patch list, so
       the planted fault of the 1.1 top failed the old testbench for a
       meaningless reason.
     - Minor
     - The patches are in the list, and the fault is judged on the patched
       testbench.
     - Sign-off's faults check in run 011.
   * - F5
     - The first layout script moved a neighbour's M2 stub (net
       ``_002835_``, on a path with a hold buffer), a net that the change
       did not touch.
     - Minor
     - With the old wires cut instead of rerouted, no other net moves.
     - The frozen check's nets_rerouted (6, all the change's own) in
       run 011.
   * - F6
     - The checksum covered the rebuilt 1.1 DEF, but the script reads the
       database, which no check covered.
     - Minor
     - make writes a DEF from the database and checks it against the same
       checksum before the script runs.
     - ``make eco-layout`` in run 011.
   * - F7
     - The flow's final report of the changed layout would read 1.1's
       constraints, without the two-cycle path, and disagree with
       sign-off.
     - Minor
     - The changed layout's constraints are the 1.1 file with the
       exception added.
     - The flow's report in run 011.
   * - F8
     - The first script used the cluster's inverter, which the
       specification pairs with the AO22 as the cluster's mux.
     - Minor
     - A spare NAND2 with both inputs tied serves as the inverter, so
       cluster 5 keeps its mux.
     - The specification's spare table; equiv of run 011.
   * - G1
     - Once the bench, model and limits locked for 2.0 differ from those of
       an older commit, ``make signoff`` at 1.0's, 1.1's or 1.2's commit
       fails sign-off's lock check, while the README says each can be
       rebuilt.
     - Serious
     - The README says that an older commit rebuilds its layout and that
       only the lock check fails there, because it compares the project
       with the current release's locked files, and that the release's own
       run record stands.
     - README, Release 2.0.
   * - G2
     - With the port budgets kept in picoseconds, a TLB-edge input has
       288 ps inside the block at 833 ps. ``tlb_req_ready`` enables the
       request register and was the worst setup path at FF in 1.1
       (+229.9 ps at 943 ps); scaled to SS it could land between +22 and
       -31 ps, short of the +10 ps target.
     - Serious
     - Every port's setup slack at SS and hold slack at FF is reported
       before any fix, the ready inputs by name (``make path-classes``).
       A ready that enables a wide register would be cut to one select
       level before registers beside the pins, and a port that still
       missed would be listed with the budget it needs.
     - Run 012's port tables. With ideal clocks after placement
       ``tlb_req_ready`` had +56.2 ps at SS and ``pf_ready`` +64.2 ps, and
       on the final layout +38.4 and +72.7 ps at SS and +20.7 and +29.2 ps
       of hold at FF, so neither needed the cut. Sign-off's slack in run 013
       (+16.3 ps worst setup, +9.8 ps worst hold).
   * - G3
     - A register on the gated scanner enable (``ctrl_enable &
       ~|bist_result``) takes one more fill under the old CTRL.ENABLE after
       a write, against the interface's rule that a configuration write
       takes effect at the edge at which ``axi_bvalid`` rises. The
       CTRL.ENABLE to scanner path was not among the paths to report.
     - Serious
     - Only the failure, the OR of the result bits, is registered beside
       the gate, and CTRL.ENABLE stays direct. The enable-to-scanner path
       is reported with the ready inputs.
     - The locked testbench's control and BIST runs (``+test=axi_fabric``,
       ``+test=ctrl_reset``, ``+test=bist``) on the RTL and both netlists,
       the two assertions beside the gate, and the faults check (run 013);
       the enable-to-scanner path in run 012 (+245.3 ps after placement,
       +224.3 ps at SS on the final layout).
   * - g1
     - The lock's tb/ and model/ already hold the 1.2 patch, so on a commit
       with only the lock copied, ``make eco-sources`` applies the patch
       twice and CI fails.
     - Minor
     - The lock copy, the fold of the patches and the removal of the
       metal-only flow landed in one commit.
     - CI on that commit.
   * - g2
     - With one place for the period, design.json says 0.833 ns, so a
       943 ps power run would simulate at 833 ps, and a ``--record`` of
       only slack and power would mix 2.0 and 1.2 figures under one name.
     - Minor
     - The 1.06 GHz grade has its own design file at 0.943 ns
       (design_1060.json) and is signed off whole on the same layout, and
       each grade is recorded under its own configuration's name.
     - Runs/signoff.csv rows ``glomma_cdp_1200`` and ``glomma_cdp`` of run
       013.
   * - H1
     - The bump step counts rows as int(139 / 50) = 2 on a 208 x 139 um
       rectangle, so the row at y = 125 is never tried, and the L's notch
       test drops two more: the map has 6 bumps and no error. The planned
       hot spot under the north edge's east half would lie 92 to 98 um from
       the nearest bump. The L's corner straps and clock-buffer spreading
       follow its inner corner, which the rectangle does not have.
     - Serious
     - Rows and columns are taken while a bump's pad fits inside the
       outline, the notch test applies to the L alone, and the bump step
       stops unless the map holds the layout's BUMP_COUNT (12, six of each
       net). The hot spot (HOT_SPOT) for extra straps and buffer spreading
       comes from the layout's settings. The L's map and grid stay as
       released.
     - The rectangle's bump map (12 bumps, 4 columns and 3 rows) and IR maps
       (run 014); the rectangle floorplanned 99.9 um high, which holds 8
       bumps, stops the bump step (``scripts/selftest.sh``, case
       ``bumps``); the L's routed DEF equal to run 013's.
   * - H2
     - ``make own-checks``, ``make clock-report``, the IR maps, the views and
       the early check default to the L: the rectangle's checks would read
       the L's results, its clock report would take the L's parasitics, and
       both layouts would write the same picture names.
     - Serious
     - One variable, LEVEL, sets the layout, results, sign-off configuration
       and folder, the grades of the power check and the views' folder and
       name for every target. Each check prints the database or report that
       it read.
     - The release's own checks on both layouts, each naming its input,
       quoted in runs 014 and 015.
   * - H3
     - The floorplan check stops on any outline but the L's twelve
       coordinates and puts ``dmd_*`` and ``pf_*`` on the notch walls, so
       CI fails on the first landing that places the rectangle.
     - Serious
     - The outline shape and size, the core and the pin sides come from the
       layout's settings (``north_east`` for ``dmd_*`` and ``pf_*``, no
       east pins for the rectangle).
     - The floorplan check on both layouts in CI; the L's DEF checked as the
       rectangle fails (``scripts/selftest.sh``, case
       ``check_floorplan_rect``).
   * - H4
     - The spare step's 40 um grid from (10, 10) with the L's keep-outs
       leaves 16 cluster points in the rectangle, above the minimum of 12,
       so the flow would pass with clusters missing.
     - Serious
     - Each layout's grid origin and pitch and its keep-outs are in its
       settings, and the step stops below SPARE_COUNT, 17 for both. The
       rectangle's grid (35 um from (12, 12), with a keep-out between the
       candidate queue and the TLB as in the L) was chosen after its macros
       were placed.
     - The spare report of each layout (17 clusters, run 014); the first
       trial of the rectangle stopped with 16; the L's DEF unchanged.
   * - h1
     - The worst ``fill_valid`` endpoints of run 013 are words 0 and 1,
       beside the candidate queue, and the rectangle's west edge holds
       4.6 fill pins to the um in place of 3.1.
     - Minor
     - That region is reported first in the rectangle's placement.
     - Run 014: ``fill_valid`` had +81.9 ps at SS after placement (L
       +59.4 ps), and words 0 to 2 beside the candidate queue are the worst
       endpoints of the routed rectangle (+15.3 ps at sign-off).
   * - h2
     - A third whole sign-off at five jobs puts 15 jobs on the machine's
       15 cores, and a time-out fails a check.
     - Minor
     - ``make signoff`` runs the rectangle's sign-off after the L's two.
     - The ``make signoff`` of runs 014 and 015.
   * - h3
     - Views named ``glomma_cdp_rect_*`` in ``build/views`` match the rules
       for ``glomma_cdp_%.lib`` and ``glomma_cdp_%.sdc``, which would read
       them as a corner ``rect_slow`` and a mode ``rect_func``.
     - Minor
     - The rectangle's views go to ``build/views_rect``, under rules of
       their own.
     - ``make views``, ``make view-check`` and ``make sdc-check`` with
       ``LEVEL=glomma_cdp_rect`` (runs 014 and 015).
   * - P1
     - A layout laid out again moves its mean insertion delay (225.6 ps in
       1.1, 238.0 ps in 2.0, 233.1 ps on the rectangle at SS). The chip
       balances its tree to that delay and the narrowest port hold path has
       about 12 ps at FF, so a 2.2 layout that replaces its 2.1 twin as is
       can break hold at the chip, and no check compares the delay with
       2.1's.
     - Serious
     - Each layout's mean insertion delay at the registers at SS and FF is
       measured by the clock report at every idea and held within 5 ps of
       2.1's. A layout outside that is no drop-in: its integration notes
       give the new delays and the release says that the chip's tree must
       be balanced again.
     - The clock report of both routed layouts in run 017 against 2.1's, in
       the README's Release 2.2 table. The rectangle stays within 5 ps. The
       L did not after three attempts (run 017's table of ideas), so its
       integration notes give the new delays and the README asks for the
       chip's tree to be balanced again.
   * - P2
     - When no fill is sent, the testbench drives random ``fill_data``,
       ``fill_paddr``, ``fill_vpage`` and ``fill_sig`` in every cycle. Hold
       buffers moved ahead of the scanner's AO32 mux would switch then, and
       the virus run, which fills in every cycle, would not show it.
     - Serious
     - Every idea is judged by the standard-cell power of all 12 runs, and
       the hold-buffer move only if no run rises.
     - The per-run power of both layouts, 2.1 against 2.2, in runs 016 and
       017. The hold-buffer move was not made, because the virus run fills
       in every cycle and cannot gain from it (run 016).
   * - P3
     - The placed database has no clock tree and no hold buffers, so
       gating, tree and hold ideas cannot be judged there, and
       ``fill_valid`` reads +59.4 ps placed against +16.3 ps routed on the
       L.
     - Serious
     - Gating, tree and hold ideas are judged no earlier than after the
       clock-tree step with its hold repair, and each kept idea is
       confirmed on the routed layout with its routed hold repair by
       sign-off's power and slack before the next.
     - Run 017's table of ideas, each with its stage, the power of all 12
       runs, sign-off's slack and the insertion delay.
   * - p1
     - ``make power-groups`` passes no limits file, so an 833 ps breakdown
       takes the 943 ps macro figures and fails its own 1% check.
     - Minor
     - The target passes the level's limits file.
     - Run 016: the three levels' breakdowns each within 1% of sign-off's
       power.
   * - p2
     - 15.57 mW at 833 ps and 13.76 mW at 943 ps differ by about 0.01 mW
       in energy, because leakage does not scale with the clock.
     - Minor
     - The 833 ps row governs, and the 943 ps figure is reported against
       1.2's.
     - The README's Release 2.2 table.
   * - p3
     - A change to the scanner can stop sign-off's planted fault (the
       stop-removed patch of the 1.2 GHz configuration) from applying, and
       a faults check that cannot run fails.
     - Minor
     - The patch must still apply after any scanner change.
     - The scanner was not changed in 2.2, and sign-off's faults check on
       ``glomma_cdp_1200`` in run 017.
   * - T1
     - A flush command is a one-cycle pulse, and a lookup may read the
       macros in that cycle. A copy of the set's valid bits taken at that
       edge would survive the flush, so T2 would hit on a just-flushed
       translation and send a prefetch, where 2.2's compare reads the
       cleared flops and misses. The same copy would lose a pseudo-LRU
       touch when two lookups hit one set back to back.
     - Serious
     - A flush command clears the copied valid bits in the same cycle as
       the flops, and a hit's pseudo-LRU touch is forwarded into a copy of
       its set taken at the same edge.
     - The 256-set cases of ``+test=tlb`` (a lookup read in the flush
       command's cycle, back-to-back hits to one set) against the model,
       and the TLB lockstep simulation against the flop-reading TLB with
       its planted faults (run 018).
   * - T2
     - The refill's write cycle was 2.2's worst path after placement (run
       012). At 256 sets it would also select 23 bits of set state 256 to
       1, and a third refill cycle would collide with the next response.
     - Serious
     - The refill set's state is copied in the response cycle, in which the
       macros already read that set, and paths may be moved across that
       register as across T1.
     - Placed and routed timing of the derivative at SS, 833 ps, with the
       refill path named among the path classes (run 018).
   * - T3
     - Changes shared by both sizes would change 2.2's netlist, its 16
       chains and both routed layouts, so that run 017's sign-off would no
       longer describe the released blocks. The plan also took the
       pseudo-LRU for ungated, while run 016 shows it gated per set.
     - Serious
     - Every structural change sits in a 256-set generate branch, the
       pseudo-LRU is regrouped only if the 256-set clock power shows a
       gain, and the 64-set netlist is compared with 2.2's at every
       landing.
     - The 64-set netlist byte for byte 2.2's and both 2.2 routed DEFs
       rebuilt byte for byte (run 018), and ``make rtl-proofs`` case
       ``tlb_2_2``.
   * - T4
     - The lock held the bench and model, and the locked macro models have
       no 256x256, so the memory test's planted faults in the 256x256
       macros would reach only the kit's model, which ignores them.
     - Serious
     - The bench and model are taken out of the lock for this release, and
       the bench gets its own 256x256 model as a new file, which the
       configuration names with the powerless Liberty view.
     - ``signoff lock`` and sign-off's lock, design and bench checks on all
       four levels (run 018), and ``+test=bist`` at 256 sets.
   * - T5
     - The bump script stops unless the VDD and VSS counts are equal, and
       the derivative's outline gives five columns and three rows, 8 VDD
       and 7 VSS.
     - Serious
     - The derivative's bump map is its own checkerboard over the grid,
       and the flow stops unless the map holds the level's own VDD and VSS
       counts. The L's and rectangle's settings stay.
     - The derivative's grid step and sign-off's IR check (run 018), and
       both 2.2 DEFs unchanged.
   * - t1
     - 2.2's power row was called sign-off power less the macros' figure,
       but its 15.23 mW is the power-groups total without the macros'
       output nets. Sign-off power less 13.64 mW is 15.40 mW on the
       rectangle.
     - Minor
     - The derivative's target is sign-off power less the nine macros'
       14.78 mW, at most 16.6 mW (15.40 mW plus 8%).
     - The README's derivative table (run 018).
   * - t2
     - A flush held by the memory test or the start-up clear clocks all
       3,840 TLB state flops at 256 sets, against 960 in 2.2, which
       narrows the virus run's lead over ``+test=bist``.
     - Minor
     - The virus run's lead over ``+test=bist`` is watched at every step at
       256 sets.
     - The per-run power of the derivative (run 018).
   * - t3
     - The released levels' mutant draw follows the text of the TLB file,
       and 2.2 caught 27 of 30 against a bar of 26.
     - Minor
     - The released levels' mutants and coverage are run at the first
       landing.
     - Sign-off's coverage and mutants checks on ``glomma_cdp_1200``,
       ``glomma_cdp`` and ``glomma_cdp_rect`` (run 018).
