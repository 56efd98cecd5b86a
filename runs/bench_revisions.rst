Bench revisions for the revised interface
=========================================

The testbench and reference model were written against the first issue of
the interface specification. Its revision fixed the outcomes that the first
issue had left free, and four of the five failing runs (axi_fabric,
core_reset, bist and l2_drop) failed only because the bench still expected
the old outcomes. The bench now expects what the revised text states, and
wherever the revision made a window exact, the check was tightened to that
edge instead of being widened.

The fifth failure, ready_stress, was first read as an RTL fault (requests for
words that the scanner never picked). It was a fault of the reference model,
which credited a request to the wrong one of two queued candidates for the
same line. The model now follows queue order, and its checks are unchanged.

Changed expectations
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 36 22

   * - Run
     - Old expectation
     - New expectation
     - Specification section
   * - axi_fabric, core_reset
     - STATUS reads 0x40 during a core reset.
     - STATUS reads 0x42 (BIST_BUSY and CORE_RESET).
     - Registers, Resets
   * - All runs
     - A counter access within a few edges of either end of a core reset may
       get OKAY or SLVERR. STATUS is not checked near a reset.
     - SLVERR exactly when bvalid or rvalid rises from edge 3 after the fall
       of ``rst_n`` to edge 2 after its rise. A STATUS read in that window
       returns 0x42, except at edge 3, where bits 5:0 are not checked.
       Outside it CORE_RESET reads 0.
     - Resets
   * - All runs
     - bvalid may rise up to three edges late for COMMAND. The rise of
       bvalid and rvalid is not checked.
     - bvalid and rvalid rise at the control edge after the last AW or W
       beat, or after the AR beat, for every register.
     - AXI4-Lite
   * - All runs
     - RUNNING rises 256 to 264 cycles plus TIMEOUT after release edge 2,
       with four cycles of slack on each side.
     - RUNNING rises at release edge ``263 + TIMEOUT``. A STATUS read whose
       AR transfers at edge E shows the state after edge E + 1.
     - Startup and BIST timing
   * - bist
     - No prefetch request is loaded from the B transfer of the BIST_START
       write. A beat waiting at that edge may go out unchecked.
     - One request on each port may be loaded at the start edge ``s`` (the
       B transfer), and it must match a candidate made before the test. The
       TLB beat is taken at ``s + 1``. Any later request fails.
     - Startup and BIST timing, BIST against traffic
   * - bist
     - RUNNING rises between ``s + 2554 + TIMEOUT`` and
       ``s + 2584 + TIMEOUT``.
     - The prefetch beat offered at ``s`` is held until ``s + 2601``, so
       RUNNING rises at ``max(s + 2565, h) + TIMEOUT`` with ``h`` its
       transfer edge.
     - Startup and BIST timing
   * - axi_fabric
     - TIMEOUT is 64 at startup.
     - TIMEOUT is 0, which reads back as 0 and counts as 1, so RUNNING rises
       at release edge 264.
     - Registers, Startup and BIST timing
   * - bist (model)
     - A BIST start drops the outstanding TLB requests and sets the measured
       prefetch latency to 64.
     - Outstanding TLB requests stay outstanding, cancelled, and count toward
       the limit of four until their responses are discarded. The measured
       prefetch latency is kept.
     - TLB requests and responses, Startup and BIST timing
   * - l2_drop
     - A lowered TIMEOUT frees every expired entry at once. Every late fill
       is a demand fill, and EV_TIMEOUT equals the dropped requests plus two.
     - Entries are freed one an edge, the first by the B transfer. Three
       EV_TIMEOUT reads during the backlog must match that rate. A late fill
       for an entry still waiting may complete it, so EV_COMPLETION plus
       EV_TIMEOUT is exact and each lies within the number of late fills.
     - In-flight timeout, Event counters
   * - learning, aligned (model)
     - A demand access finds a completion log from ``f + 4``.
     - It finds the log from ``f + 3``, and at ``f + 2`` or earlier it does
       not.
     - A demand access and the log of its line
   * - All runs
     - ``tlb_resp_ready`` is not checked.
     - While the pipeline runs, ``tlb_resp_ready`` is low in the cycle after
       each response transfer and high in every other cycle.
     - TLB requests and responses
   * - All runs
     - ``scan_out`` is zero in every cycle.
     - Not checked. It is zero in the RTL, but in the netlist each bit shows
       the last flop of its chain, and the same runs drive both.
     - Ports
   * - All runs
     - A CTRL.ENABLE write applies from the edge of its last beat.
     - It applies to fills sampled after the edge at which bvalid rises.
     - Register writes that change the running pipeline
   * - ready_stress (model)
     - A request goes to a queued candidate of its line that the model does
       not expect to be dropped, ahead of older ones. A later request for
       the line looks only at candidates made since the previous request.
     - Candidates leave the queue in order, so a request comes from the
       oldest candidate of its line that was not dropped. The model credits
       the oldest and keeps every later candidate as a possible source of
       this request and the next, for depth and signature.
     - Candidate queue (Memories), Tracker and issue
   * - learning
     - Only signature 42 is checked to stay quiet once stopped, and only
       signature 21 is credited in round one.
     - Signature ff (the last row swept) learns slot 1, with its credits
       interleaved with those of 21. In round two every other signature
       sends a root with pointers in slot 1 and one of slots 4 to 7, and no
       prefetch may leave.
     - Slot filter and learning, Fill scanner
   * - tlb
     - The TLB receiver raises ready at random.
     - In the first section ready rises only after ``tlb_req_valid`` is
       seen, and the request for the missed page must still be offered.
     - Valid/ready channels

Results
-------

With the revised bench, eleven runs passed in Verilator and in the simulator
named in ``tools/``, and ready_stress failed:

.. code-block:: text

   [6461] ready_stress: MISMATCH request 029f259c2 (virtual line 06941000302) found no candidate
   [8402] ready_stress: MISMATCH counter completion is 2605, expected 2597

Two lines each had two candidates waiting in the nearly full ring
(029f2590e from fills 4414 and 4779, 029f25b7e from fills 4872 and 5285).
The RTL sent the older one first. The model had guessed at creation that the
older one would meet its filter entry and be dropped, so it credited the
newer one. After about 490 cycles in the ring the filter entry had aged, and
the older candidate allocated. The true source of the next request was then
missing from the model's sources, its depth was off, and eight requests had
no candidate. With the model fixed, all twelve runs pass in both simulators:

.. code-block:: text

   [8402] ready_stress: counters: fill=2781 completion=2605 ... prefetch=2605
   [8402] ready_stress: fills 2781, prefetches 2605, TLB requests 32, mismatches 0

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ready_stress, Verilator and simulator
     - 8 requests with no candidate, EV_COMPLETION 2605 against 2597
     - Pass, EV_COMPLETION 2605 predicted
   * - Other eleven runs
     - Pass
     - Pass

In bist the beat offered at the start edge (029f25830 at 1112) was held
through the test and transferred at 3713, and RUNNING rose 64 edges later. In
l2_drop the new reads show the backlog leaving at one entry an edge
(2, 8 and 14 entries freed at the reads of edges 10120, 10126 and 10132),
and 9 of the 24 late fills completed a waiting entry.

Not checked
-----------

- The model places an evaluate-only line in the recent-prefetch table at a
  fixed offset from its fill, using ``pf_latency`` at entry. The revised
  rule uses the current value and the edge that ends I2, which the ports do
  not show, so evaluate-only credits are only checked away from that edge.
- Raising TIMEOUT over entries close to their timeout is not modelled. No
  run does this.
- BIST_START during the wait before RUNNING, BIST_START and TLB_FLUSH in one
  write, and TLB responses taken in the two edges before a flush are not
  driven by any run.

Checks added after the mutant results
-------------------------------------

Two checks were added to l2_drop, so the bench still has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Check
     - Specification section
   * - l2_drop
     - After every entry of the capacity burst has timed out, a second burst
       must send exactly as many requests before the first timeout as the
       first burst did.
     - In-flight table and timeout
   * - l2_drop
     - One prefetch completes while 160 back-to-back demand accesses miss on
       its recent-table bank. Its log waits eight cycles and then takes the
       bank, so EV_RPT_LOST_LOOKUP must rise by exactly one and
       EV_RPT_LOST_LOG must not change.
     - Memories (recent-prefetch table conflict rule)
