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
gating and spare cells, found the faults in rows C1 to C7.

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

