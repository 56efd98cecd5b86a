=========================
glomma_cdp specification
=========================

glomma_cdp is a content-directed pointer prefetcher. One copy sits beside each
L2 cache of the 48-core server processor. It watches the fills of its L2, finds
the words of the line that look like virtual addresses close to the line's own
address, learns which word slots of which load signatures lead to timely
prefetches, translates the chosen pointers through a small TLB and sends
prefetch requests for their lines back to the L2. The fills of prefetched lines
are scanned in turn, down to a recursion depth of four.

The block is hardened once in ASAP7 as one flat partition, ``glomma_cdp``, and
the same layout is placed 48 times. It comes in two speed grades with one
layout: the core clock runs at 1.2 GHz (833 ps) or at 1.06 GHz (943 ps). The
layout is hardened at 833 ps and signed off at both periods.
Timing figures in this document are at the slow corner (SS, 0.63 V, 100 C)
unless they say otherwise. The ports, the registers and the outcome of each
race that can be seen from the ports are specified in the interface
specification. What follows describes how the block is built.

The learning method is the offset-evaluation method of the Best-Offset
Prefetcher slides (BOP: yet another data prefetcher), sections "New method for
evaluating offsets", "Turn prefetch off if best offset score is too low" and
"Offset evaluation continues while prefetch is off". Here the offsets are the
eight word slots of a line, scored separately for each of 256 load signatures.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 50 18 16

   * - Unit (instance)
     - Function
     - Macros
     - Placed
   * - Fill scanner (``u_fill_scan``)
     - Registers each fill, checks the eight words and picks up to two
       candidates a fill.
     - none
     - West band
   * - Slot filter (``u_slot_filter``)
     - Recent-prefetch table, credit queue, score table, learning rounds,
       chase mask (256 rows of 8 bits in flops), delay queue for
       evaluate-only lines.
     - 3 x fakeram7_256x32
     - North edge of the west half
   * - Candidate queue (``u_cand_queue``)
     - 256-entry ring of candidates with a four-entry staging buffer.
     - 2 x fakeram7_128x64
     - South edge, west of the TLB
   * - Prefetch TLB (``u_tlb``)
     - 512 entries, 8-way, 64 sets, tree pseudo-LRU in flops, four-entry miss
       queue to the core's second-level TLB. The derivative
       ``glomma_cdp_tlb2k`` has 2,048 entries in 256 sets.
     - 2 x fakeram7_64x256 (2 x fakeram7_256x256)
     - South edge, either side of the line under the notch's inner corner
   * - Tracker (``u_tracker``)
     - In-flight table (``INFLIGHT_ENTRIES`` entries in flops), issued-line
       filter, depth limit, eight-entry request queue and the prefetch port.
     - 2 x fakeram7_256x34
     - Around the notch's inner corner
   * - Control (``u_ctrl``, ``u_counters``, ``u_clock_div``)
     - AXI4-Lite registers, 27 event counters, control clock gate, reset
       synchronizers, command pulses.
     - none
     - South edge, east part
   * - BIST (``u_bist``)
     - Startup sequencer, table initialization and March C- on all nine
       macros. The BIST muxes sit in each macro wrapper.
     - none
     - Beside Control

All nine macros are reached through one wrapper, ``cdp_sram``, whose macro
instance is ``u_macro``. Clock gates and reset synchronizers also sit behind
wrappers (``cdp_clock_gate`` and ``cdp_reset_sync``).


Candidates
==========

A fill carries 512 bits, read as eight 64-bit words. Word ``w`` is
``fill_data[64w+63:64w]`` and its slot is ``w``. A word is eligible when all
three of these hold:

- bits 63:48 are zero (a user-space address),
- bits 47:36 equal bits 47:36 of the line's virtual address (``vhi``),
- bits 47:20 are not all zero, which drops zero and small integers.

The candidate's virtual line is bits 47:6 of the word.

For a demand fill, ``vhi`` is ``fill_vpage[35:24]``, the signature is
``fill_sig`` and the candidates have depth 1. A fill that completes an
in-flight entry is a prefetch fill. The L2 cannot know the virtual page of a
line that was requested by physical address, so ``vhi``, the signature and the
depth come from the entry, and the candidates have the entry's depth plus one.
An entry at depth 4 gives no candidates, and such a fill counts once in
EV_DEPTH_DROP when it had an eligible word.

The pick takes the first two eligible words at slots ``start``,
``start + 1`` and onwards (modulo 8), where ``start`` is a 3-bit counter that
advances by one on every fill taken and restarts at 0 after a reset or a BIST
run. The pick ignores the chase mask, so all
slots are scored at the same rate. A picked candidate whose slot bit in the
signature's chase-mask row is 0 is marked evaluate-only. A stopped signature
has an all-zero row, so all its candidates are evaluate-only and it sends no
request.


Pipeline
========

One fill is scanned and one prefetch is issued per cycle. Cycle 1 ends at the
clock edge that samples ``fill_valid``, and each stage registers its result at
the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 68

   * - Cycle
     - Stage
     - Unit
     - Work
   * - 1
     - F1
     - Fill scanner
     - Fill port registers at the west edge.
   * - 2
     - F2
     - Fill scanner, tracker
     - Upper-bits-zero and not-small checks of the eight words. The fill's
       physical line goes to the tracker for the completion match.
   * - 3
     - F3
     - Fill scanner, slot filter
     - Compare of bits 47:36 with ``vhi`` (from the fill or from the matched
       entry), chase-mask read by signature, pick of two, depth.
   * - 4
     - Q1
     - Candidate queue
     - Enqueue, with a bypass to the dequeue when the queue is empty.
   * - 5
     - T1
     - TLB
     - Set read from both TLB macros. At 256 sets the set's valid bits and
       pseudo-LRU are copied beside the read.
   * - 6
     - T2
     - TLB
     - Way compare and physical line. A miss drops the candidate and queues a
       TLB request.
   * - 7
     - I1
     - Tracker
     - Issued-line filter read.
   * - 8
     - I2
     - Tracker
     - Filter compare, in-flight match and allocation in one cycle, request
       written into the request queue, filter insert queued. An
       evaluate-only candidate goes to the slot filter.
   * - 9
     - I3
     - Tracker
     - Prefetch port register, loaded from the request queue's head.
       ``pf_valid`` is high from the end of this cycle.

The fill-to-request latency without contention is 9 cycles against a bound of
11. The two spare cycles are kept for repeater stages on the path from the
west band to the centre, in case placement needs them.

The fill side never stalls. When ``pf_ready`` stays low the request queue
fills, the tracker stops allocating, and the stall reaches back through I2, the
TLB stages and the head of the candidate queue. The candidate queue then grows
until it drops candidates.

The in-flight match and allocation must finish in one cycle, so that two
candidates for one line in consecutive cycles never both allocate. The free
entry is chosen from the registered valid vector, and the new entry is written
at the end of I2, where the next candidate's match sees it. The sizing
parameter ``INFLIGHT_ENTRIES`` sets the width of this compare, and I2 must
close at 833 ps at the chosen size.

One prefetch a cycle is sustained while each entry's round trip, from
allocation to the completing fill, is at most ``INFLIGHT_ENTRIES`` cycles and
the L2 drops none. Each prefetch fill also takes a cycle of the fill port, and
a chain ends at depth four, so a closed loop of fills runs slightly under one
prefetch a cycle once the queued candidates are used up (at most 30 prefetches
for 31 fills). The rate is therefore measured over a window in which the
candidate queue holds work throughout.


Memories
========

The kit's macros have one read-write port each, so no macro can be read and
written in the same cycle. The conflict rules below decide these cases, and
each lookup, log or insert that is lost is counted.

.. list-table::
   :header-rows: 1
   :widths: 17 30 17 36

   * - Table
     - Organization
     - Per cycle
     - Conflict rule
   * - Recent-prefetch table (``u_rpt0``, ``u_rpt1``)
     - 512 direct-mapped entries in two banks. Entry: valid, tag
       ``pline[28:9]`` (20 bits), slot (3), signature (8).
     - One demand lookup, one log
     - The lookup takes the bank. A log waits in an eight-entry write buffer
       that lookups also search. A log that has waited seven cycles takes its
       bank ahead of the lookup, which then counts as a lost lookup and a
       miss. A log that finds the buffer full is dropped.
   * - Score table (``u_score``)
     - One row a signature, eight 4-bit saturating scores, slot ``s`` at bits
       ``4s+3:4s``. A stale flag a row in flops.
     - One credit into the credit queue. A two-cycle read-modify-write.
     - The eight-entry credit queue merges credits for a signature that it
       already holds, so one write adds several increments. A full queue
       drops the credit. A credit write has first call on the macro. During
       a learning sweep, sweep reads and credit reads take turns.
   * - Candidate queue (``u_bank0``, ``u_bank1``)
     - 256-entry ring, even entries in one bank and odd in the other, and a
       four-entry staging buffer.
     - One enqueue and one dequeue sustained, a second enqueue while there is
       room
     - The dequeue takes the bank. Enqueues pass the staging buffer, which
       also serves the dequeue when the banks hold nothing older. Order is
       kept. A candidate that finds the staging buffer full is dropped.
       A cycle that reads the ring moves at most one candidate from staging
       into the ring, so while the dequeue reads the ring in every cycle a
       second enqueue a cycle fills staging and is then dropped.
       With the dequeue stopped, 262 candidates are held (256 in the ring,
       four in staging, two in the output buffer).
   * - Prefetch TLB (``u_ways_low``, ``u_ways_high``)
     - 64 sets (256 in the derivative ``glomma_cdp_tlb2k``), ways 0 to 3 in
       one macro and 4 to 7 in the other. Each way is 64 bits: valid
       (bit 63), tag ``vpage[35:6]`` (62:33), physical page (32:5), five
       spare bits.
     - One lookup in both macros
     - A refill is a read-modify-write of one row and stalls lookups for two
       cycles. Any other response stalls them for one. The valid bits are
       also held in flops (64 x 8), which the way compare uses and a TLB
       flush clears in one cycle.
   * - Issued-line filter (``u_bank0``, ``u_bank1`` in ``u_issue_filter``)
     - 512 direct-mapped entries in two banks. Entry: valid, tag
       ``pline[33:9]`` (25 bits), epoch (8).
     - One lookup, one insert
     - As the recent-prefetch table. A lost lookup lets the candidate on to
       the in-flight check.

Both hashed tables use row ``pline[8:1]`` and choose the bank by
``pline[0] ^ pline[6] ^ pline[12] ^ pline[18]``. Bit 0 alone would put all
accesses in one bank when the nodes are aligned to 128 bytes or more, and the
write buffers would then lose nearly everything. At one prefetch a cycle both
banks of the filter are busy every cycle, so some inserts are lost. The
sustained workload reports that rate.

The candidate queue's 1R1W behaviour is built in its wrapper from the two
single-port banks. A dequeue and an enqueue that fall in the same bank realign
the banks through the staging buffer. A drop counts as a ring drop when the
ring held 256 entries at the start of the cycle and as a staging drop
otherwise.


Slot filter and learning
========================

The recent-prefetch table records lines whose prefetch has completed. The
tracker sends a log (line, slot, signature) for each fill that completes an
in-flight entry. A demand access whose line is found in the table, or in its
write buffer, was served by a timely prefetch, so it credits the entry's slot
and signature. The entry stays after a hit. A demand access that comes before
the prefetch's fill finds nothing, because the L2 merges it with the prefetch
and the prefetch was late.

Credits pass the eight-entry credit queue into the score table. Each entry
holds a signature and a saturating increment for each slot. A credit for a
signature that has an entry is merged into it. The entry at the head leaves
the queue when its read-modify-write starts, so a credit that arrives in that
cycle goes into a new entry. When a row's stale flag is set, the write
starts from zero instead of the stored scores and clears the flag.

A learning round ends after ``ROUND`` demand accesses (never fewer than 1,024).
The score table is then swept row by row, reading only. For each row:

- a stale row counts as all zeros,
- ``best`` is the highest score of the row,
- a slot is kept when its score is at least ``best - MARGIN`` (saturating at
  zero) and at least ``THRESHOLD``,
- the chase-mask row becomes the set of kept slots, which is empty when
  ``best`` is under ``THRESHOLD`` (the signature stops),
- the stale flag is set, so that the next round starts from zero.

A credit write has first call on the score macro. Otherwise sweep reads and
credit reads take turns while credits are queued, so the sweep takes 256
cycles when no credits arrive and up to about 768 when they keep arriving. A
credit written to a row before the sweep reads it belongs to the ending round,
and one written after belongs to the next round, because the row is then
stale. The chase-mask row is written three cycles after the sweep reads it.
Demand accesses during the sweep count toward the next round. After a reset
and after a BIST run, the chase mask is all ones and the stale flags are
clear.

Evaluate-only candidates keep a slot scored while its bit is masked, as
the reference method keeps evaluating offsets while prefetching is off. Such a
candidate is translated (a TLB miss sends a request like any other) and looked
up in the issued-line filter, but not inserted there. At I2, unless the
filter holds its line, the physical line goes to the slot filter with its slot
and signature. It gets no in-flight entry and no request.

A real prefetch is logged only when its fill arrives, so an evaluate-only line
is held back for as long as a prefetch would have taken. It waits in a
16-entry delay queue for ``pf_latency`` cycles, the time from handshake to
completion of the last completed prefetch (64 after a core reset, kept through
a BIST run), and is then logged like a completion. The head leaves once the
cycles since it entered reach the current ``pf_latency``, and entries leave in
order, one a cycle. A completion log goes to the recent-prefetch table ahead of
the delay queue, whose head waits in any cycle in which a completion log is
sent. A full delay queue drops the new line and counts it.


Prefetch TLB
============

A candidate's virtual page is ``vline[41:6]`` (virtual address bits 47:12).
The set is ``vpage[5:0]`` and the tag ``vpage[35:6]`` (``vpage[7:0]`` and
``vpage[35:8]`` in the 2,048-entry derivative, described in its own section
below). T1 reads the set from
both macros, and T2 compares the eight ways. On a hit the physical line is
``{ppage, vline[5:0]}`` and the tree pseudo-LRU of the set is updated.

On a miss the candidate is dropped. Its page is queued in the four-entry miss
queue unless the page is already there, waiting or outstanding, or the queue is
full. Queued pages are sent in order on the TLB request port. The core's TLB
answers each request once, in any order, with the page that was asked for. A
response that matches an outstanding page either installs the translation, or,
when it carries a fault, is counted and installs nothing. The refill writes the
way that already holds the page, or else the lowest-numbered invalid way of the
set, or else the way named by the pseudo-LRU. A page stays outstanding until
its refill has been written, so a candidate that missed just before the refill
does not send a second request. A response that matches no outstanding page is
accepted and discarded.

A TLB flush command clears all valid bits in one cycle and keeps the
pseudo-LRU state. Outstanding requests are marked cancelled, and waiting pages
that were not yet offered are removed. A cancelled page gets no new request
until its response has arrived and been discarded. A refill not yet written is
abandoned. The tracker drops the translated candidates that have not reached
the request queue, and removes the queued requests one a cycle, freeing their
in-flight entries. The issued-line filter keeps their lines until the entries
age. ``FLUSH_BUSY`` stays high while any cancelled request is outstanding.


Tracker and issue
=================

An in-flight entry holds valid, sent and complete flags, the physical line,
``vhi`` (12 bits), signature, depth, slot and a 16-bit timer. At I2 a
candidate is handled in this order:

1. A match in the issued-line filter that is not older than ``FILTER_AGE``
   epochs drops the candidate.
2. An evaluate-only candidate goes to the slot filter and stops here.
3. A match with any valid in-flight entry drops the candidate.
4. Otherwise the candidate allocates a free entry, its line is queued for
   insertion into the filter, and its request enters the request queue.

A prefetch candidate waits at I2 while the in-flight table or the request
queue is full, even when the filter or an in-flight entry would drop it. An
evaluate-only candidate never waits.

The filter's epoch counter advances every 1,024 cycles and wraps at 256. It is
cleared by a core reset and by a BIST start. The epoch and its cycle count
stay 0 while BIST_BUSY is 1, and the epoch advances at every 1,024th edge
after BIST_BUSY falls. An insert stores the current epoch, and a stored match
counts only while ``(epoch_now - epoch_stored) mod 256`` is at most
``FILTER_AGE``. An evicted line can therefore be prefetched
again once its filter entry has aged.

The fill's physical line is compared at F2 with the valid entries that are not
complete. A match is a completion. The tracker returns ``vhi``, signature and
depth to the scanner for F3, sends the completion log to the slot filter and
then either frees the entry (when its request was sent) or marks it complete
(when the request is still queued). A complete entry is freed at the handshake
of its request, so an entry is never reused while its old request is still in
the request queue. When a fill completes a sent entry, the time from the
handshake to that completion becomes ``pf_latency``. An entry completed before
its handshake leaves ``pf_latency`` as it was. A core reset sets it to 64, and
a BIST run keeps it.

An entry's timer starts at the handshake on the prefetch port, not at
allocation, so a long ``pf_ready`` stall expires nothing. A sent entry that no
fill completes within ``TIMEOUT`` cycles is freed and counted. This covers the
prefetches that the L2 drops because it already holds the line, which no port
reports. At most one entry is freed by timeout a cycle, the lowest-numbered
first, and the others wait for the following cycles. The L2 must fill each
prefetch that it accepts within ``TIMEOUT`` cycles. The interface
specification gives the exact rule.

The request queue holds eight entries. The prefetch port register loads from
its head whenever the port is empty or ``pf_ready`` is high at the same edge,
and the pipeline is running.


Control
=======

Control holds the AXI4-Lite slave, the configuration registers, the command
register and the read mux for the event counters, all on ``ctrl_clk``. The
configuration values go to the core domain as ordinary timed paths, since the
two clocks come from one root. Commands are held as levels in the control
domain and turned into one-cycle pulses in the core domain by ``u_bist_pulse``,
``u_flush_pulse`` and ``u_clear_pulse``. The 27 event counters are 32 bits,
wrap, and live in the core domain. A core reset clears them and a BIST run does
not.

``u_clock_div`` makes ``ctrl_clk`` from ``clk`` through one clock gate. Its
phase register has no reset, so ``ctrl_clk`` keeps running through a core
reset. A sticky error bit is set when ``ctrl_phase`` holds the same value in
two consecutive core cycles.


BIST and startup
================

After the core reset ends, the BIST engine writes zeros into all rows of the
nine macros (256 cycles) while the pipeline is held in flush, followed by five
drain cycles. It then waits ``TIMEOUT`` cycles, so that no fill of a prefetch
issued before the reset is taken for a demand fill at depth zero, and then the
pipeline runs. ``STATUS.RUNNING`` shows this. While the pipeline is not
running, fills and demand accesses are ignored, ``tlb_resp_ready`` is low, and
no new beat is loaded into the prefetch or TLB request port. A beat already
offered stays until its handshake.

A BIST run is started from the COMMAND register. At once the pipeline stops and
is flushed: the queues, the in-flight table, the TLB valids and pseudo-LRU, the
credit queue, the write buffers, the delay queue, the stale flags, the filter's
epoch counter and the pick start slot are cleared, the chase mask is set to all
ones, and the unsent requests are discarded one a cycle. Counters,
configuration and ``pf_latency`` are kept. Cancelled TLB requests stay
outstanding until their responses have been taken after the test. March C- then
runs on all nine macros in parallel over 256 addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12

   * - Element
     - Operations at each address
     - Order
   * - 1
     - write 0
     - up
   * - 2
     - read 0, write 1
     - up
   * - 3
     - read 1, write 0
     - up
   * - 4
     - read 0, write 1
     - down
   * - 5
     - read 1, write 0
     - down
   * - 6
     - read 0
     - up

That is 2,560 cycles, one operation a cycle, followed by five drain cycles in
which the last compare results arrive. Each wrapper ignores addresses at or
above its depth and compares read data in the next cycle. A mismatch sets the
macro's bit in ``BIST_RESULT``. The test leaves all rows zero, which is also
the initialized state. The engine then waits ``TIMEOUT`` cycles from the later
of the end of the test and the moment the prefetch port holds no beat, and the
pipeline runs again.

A BIST start is ignored while the engine is busy, during the startup clear and
during a test with their drain cycles. A start during the ``TIMEOUT`` wait is
taken, and the wait is then run again after the new test.

A failed test stops the block from release 1.2 on. From the edge at which a
test ends with any bit of ``BIST_RESULT`` set until the next BIST start or
core reset, the scanner takes no fill, so no new candidate, translation or
request arises. The engine still waits ``TIMEOUT`` cycles and sets
``STATUS.RUNNING``, and the rest of the block runs as after a passed test:
in-flight entries expire by timeout, demand accesses train the slot filter,
the counters count, and the responses to the TLB requests that the test
cancelled are taken and discarded. A beat that the prefetch port already
offered when the test started stays until its handshake, so that one request
can still transfer after the test (a valid/ready port cannot withdraw a
beat). ``BIST_RESULT`` keeps its bits, and ``STATUS.BIST_FAIL`` (any bit of
``BIST_RESULT``) and ``STATUS.BIST_DONE`` stay set, until the next BIST start
clears them. A later test that passes, or a core reset, restores operation.
The startup clear compares nothing, so after a core reset ``BIST_RESULT``
stays zero and the block prefetches until a test started from the COMMAND
register fails.

The stop gates the scanner's enable, after its branch to the CTRL read-back:
a fill is taken when ``fill_valid``, ``STATUS.RUNNING`` and ``CTRL.ENABLE``
are 1 and ``BIST_RESULT`` is zero. ``CTRL.ENABLE`` itself reads back what was
written, and a control reset, which returns it to 1, leaves the stop in
place.

From release 2.0 the OR of ``BIST_RESULT`` is registered beside the gate
(``bist_failed_q``), and ``CTRL.ENABLE`` goes straight from its register
into it, so a configuration write still takes effect at the edge at which
``axi_bvalid`` rises. The result changes only while ``STATUS.RUNNING`` is 0
(at a test's start, during the test and at a core reset), so the registered
failure equals the OR of the result in every cycle in which a fill can be
taken, and the register loses no cycle. Two assertions beside the gate check
both facts in every testbench run. Release 1.2 gated the enable with the
result directly, which needed a two-cycle path.

In release 1.1 a failed test does not stop the block. The pipeline runs again
on all nine macros, the failing ones included, and only software that clears
``CTRL.ENABLE`` stops the scanner.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - Clock
     - Source
     - Period
     - Domain
   * - clk
     - Port ``clk``
     - 833 ps (1.2 GHz grade), 943 ps (1.06 GHz grade)
     - All units but the control registers
   * - ctrl_clk
     - ``clk`` through the clock gate in ``u_clock_div``
     - 1,666 ps, 1,886 ps
     - AXI4-Lite port, configuration registers, counter read mux
   * - scan_clk
     - Port ``clk`` in the shift mode
     - 10 ns
     - All scan flops

The chip's clock controller divides the core clock by two for the control
fabric and gives the block that clock's phase on ``ctrl_phase``, high in every
core cycle that ends on a rising edge of the divided clock. The kit's ICG
latches its enable while the clock is low and passes the next rising edge, so
the enable must be high in the core cycle before each fabric edge. The enable
is therefore the inverse of ``ctrl_phase`` registered on ``clk``, and
``ctrl_clk`` rises on the same core edges as the fabric's clock. The SDC
defines ``ctrl_clk`` as a generated clock on the gate's output with
``-edges {1 2 5}``. It is synchronous to ``clk``, and paths between the two
are timed like any other.

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low. Each passes a synchronizer of two plain flops in its
domain (``stage1_q``, ``stage2_q``), with the raw reset on the first stage's D
input and no asynchronous clear. Both edges of the reset are therefore
synchronized, and the design has no asynchronous reset anywhere. All flops
take their domain's synchronized reset as a synchronous, active-low reset.

The handshake outputs (``pf_valid``, ``tlb_req_valid``, ``tlb_resp_ready``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid``) leave a flop and are then ANDed with their domain's
synchronized reset. They fall at the second edge after the reset input falls,
one edge before the domain's flops take their reset values, so no port accepts
or offers a transfer while the logic behind it is in reset.

A core reset alone clears the pipeline, all tables (which are initialized
again) and the counters, and keeps the configuration. ``ctrl_clk`` keeps
running, and the AXI port answers as usual, except that counter accesses get
SLVERR while the core is in reset. A control reset alone returns the
configuration to its reset values while the pipeline goes on with them, and
the AXI port accepts nothing until the reset ends. The interface specification
gives the edges.


Modes and scan
==============

The block is signed off in two modes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Description
   * - func
     - Functional operation with BIST. ``clk`` at 833 ps or 943 ps by speed
       grade, ``ctrl_clk`` generated from it, ``scan_en`` low.
   * - shift
     - Scan shift at 100 MHz. The chip's clock controller puts the tester's
       clock on ``clk``, ``scan_en`` is high and forces the clock gates open
       through their SE pins, and ``scan_clk`` is the only clock.

The block has one clock root in each mode. Full scan uses the kit's SDFH flops,
which have only an inverting output, so a chain can invert. The layout flow
swaps them in and stitches 16 chains by location after global placement,
balanced to within one flop, from ``scan_in[i]`` to ``scan_out[i]``. The four
reset synchronizer flops stay off the chains, so that a test controls each
domain's reset from its pin and not from shifted data. The 17 spare flops
(see Spare cells) stay off the chains too.


Floorplan
=========

The outline is an L: a bounding box W x H whose north-east quadrant, W/2 x H/2,
is cut out for the L2's miss-handling block. The die is a polygon of this
shape, not a rectangle with blockages, and the core is the same polygon inset
1.08 um (four rows) on each side, for the pins and the ends of the rails.

The data flows from the west edge to the notch, and the units are placed in
that order. The fill registers and the scanner's compare and pick fill a band
along the west edge, and only two candidates and the fill's physical line
(about 150 bits) cross to the centre. The recent-prefetch and score tables
stand along the north edge of the west half, near the demand pins on the
notch's west wall. The candidate queue sits on the south edge west of the
TLB. The TLB macros stand on the south edge either side of the line under the
notch's inner corner, with the way compare in the channel between them. The
tracker, the filter logic and the request queue sit around the inner corner,
near both walls of the notch. Control and BIST take the south-east corner.

.. code-block:: text

     y = H   +------+-------------------------+
             |      | score  rpt1  rpt0       |
             |      |    slot filter logic    |  dmd_* on this wall
             | fill |                         |
             | band |         tracker         |  (notch: L2 miss handling)
     y = H/2 |      |           inner corner  +-----------------------------+
             |      |  tracker, request queue    pf_* on the wall above     |
   fill_* on |      |                       filter0  filter1                |
   this edge |      | queue | TLB low | TLB high |        control, BIST     |
     y = 0   +------+-------+---------+----------+--------------------------+
            x = 0                    W/2                                    W
                    south edge: tlb_*, axi_*, clk, ctrl_phase, resets, scan_*

The kit's fakeram macros have all their signal pins on one side edge, on M4,
which is the west edge in R0. Macros are placed only in R0 or MY, turned so
that the pin edge faces the logic that uses it. No macro stands at the inner
corner, where the loop's logic and its extra power straps need the room.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 10 18

   * - Instance
     - Size (um)
     - Place
     - Orient.
     - Pin edge faces
   * - u_slot_filter/u_rpt0
     - 8.36 x 42
     - North edge, 12 um west of the notch's west wall
     - MY
     - East, slot filter logic
   * - u_slot_filter/u_rpt1
     - 8.36 x 42
     - 14 um west of u_rpt0
     - MY
     - East, slot filter logic
   * - u_slot_filter/u_score
     - 8.36 x 42
     - 14 um west of u_rpt1
     - MY
     - East, credit and sweep logic
   * - u_cand_queue/u_bank0, u_bank1
     - 16.72 x 21.6
     - South edge, stacked 6 um apart, 20 um west of the TLB
     - R0
     - West, toward the scanner
   * - u_tlb/u_ways_low
     - 33.25 x 46.8
     - South edge, west of x = W/2
     - MY
     - East, way compare
   * - u_tlb/u_ways_high
     - 33.25 x 46.8
     - South edge, east of x = W/2
     - R0
     - West, way compare
   * - u_tracker/u_issue_filter/u_bank0
     - 8.93 x 42
     - Under the notch's south wall, 50 um east of the inner corner
     - R0
     - West, filter logic
   * - u_tracker/u_issue_filter/u_bank1
     - 8.93 x 42
     - 14 um east of u_bank0
     - R0
     - West, filter logic

Each macro has a 2 um halo on all sides, which keeps the pin edge clear for
pin access and leaves the hold buffers just outside it. The channel between
the TLB ways, where the way compare takes both ways' 256-bit rows, is the
global router's tightest area, so global placement fills it to 55% at most. Facing pin edges are at
least 10 um apart. The floorplan script finds the macros and the pins by query
and places them by these rules, so the same script serves the frozen outline.

The pins go on M4 along vertical edges and on M5 along horizontal edges, each
group spread evenly over its stretch in bus order. Along the south edge they
keep 3 um clear of the macros that stand on that edge, so that no port wire
has to run sideways under a macro, and the TLB's ports stay out of the
channel between the TLB ways, which holds the way compare.

.. list-table::
   :header-rows: 1
   :widths: 26 34 26 14

   * - Edge
     - Ports
     - Stretch (um)
     - Pins
   * - West
     - ``fill_*``
     - y = 5.0 to 195.3
     - 597
   * - Notch west wall (x = W/2, north half)
     - ``dmd_*``
     - y = 105.2 to 195.3
     - 35
   * - Notch south wall (y = H/2, east half)
     - ``pf_*``
     - x = 105.2 to 135.2
     - 36
   * - South, west of the candidate queue
     - ``scan_*``
     - x = 5.0 to 15.2
     - 33
   * - South, between the candidate queue and the TLB
     - ``tlb_*``
     - x = 37.9 to 51.9
     - 105
   * - South, under the inner corner
     - ``clk``, ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - x = 100.2 to 104.2
     - 4
   * - South, east part
     - ``axi_*``
     - x = 162.8 to 195.3
     - 106


Power grid and bumps
====================

Supply comes from package bumps on a 50 um grid over the block, VDD and VSS
alternating in a checkerboard. The bump map is anchored at the south-west
corner of the die. Bumps stand at local (25 + 50i, 25 + 50j) um wherever
that point lies inside the L at least 5 um from its edges, and a bump is VDD
when i + j is even. The notch belongs to the L2's miss-handling block and has
no bumps of this block. The outline gives 12 bumps, six of each net, with one
at (75, 75) um close to the inner corner. Each bump is given to sign-off as
power sources at the nine crossings of its own M8 and M9 straps under its
16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - Use
   * - M1, M2
     - Rails along the rows. They stop at the macro halos.
   * - M5, M6, M7
     - Straps over the whole L. The M5 straps also pick up the macros' M4
       supply pins. The inner corner gets extra M7 straps from the first
       grid. Every channel under 20 um along the north and south edges,
       between two macros or between a macro and the outline, gets M5
       straps at the half pitch (13 pairs in all). The TLB's 24 um channel
       keeps the regular pitch, because the way compare there is the
       router's tightest area.
   * - M8, M9
     - Power only. 1.6 um straps in VSS and VDD pairs every 6.25 um, eight
       pairs to a bump pitch, so that three straps of a bump's own net run
       under its pad in each direction. Sign-off counts M8 and M9 at M7's
       sheet resistance, so the mesh is dense rather than wide.

Signals route on M1 to M7. Via cut pitches follow the kit's rules.

The drop at a cell is set mostly by how far its current runs along the
0.018 um M1 and M2 rails to an M5 via stack, up to 2.7 um at the regular
5.4 um pitch. The worst cells are those that switch every cycle, the tree
buffers above all. That is why the narrow edge channels, where clock
buffers sit far from their rail's bumps, get the extra M5 straps. Release
1.0 also placed every leaf buffer over an M5 strap pair. The 1.1 tree draws
less (its clock network group takes 3.52 mW against 6.78 mW, and
sign-off's clock power, which adds the register pins' wire share, 4.43 mW
against 7.69 mW), and without that move
no spot of the 1.0 worst-five tables is above its 1.0 value. Sign-off's
drop at the virus power is at most 0.54% on VDD and 0.69% on VSS (0.67% and
0.86% at 1.25 times the power), against 0.56% and 0.71% in 1.0 (run 010).
The worst VSS point is the candidate queue's own supply pin, and the worst
VDD point a leaf buffer of the tree beside the queue.

The virus current was expected to gather at the inner corner, where the
loop's logic and clock buffers crowd beside the notch, so the corner has
extra M7 straps and the tree buffers are kept 12 um clear of it. Measured,
the corner is no hot spot: it lies 35 um from a VDD and two VSS bumps, and its
worst drop is 2.43 mV on VDD and 2.23 mV on VSS with these measures, against
2.76 and 2.49 mV without them (run 007).


Clock tree
==========

The tree has one root at ``clk``, which enters on the south edge in the channel
between the TLB macros, under the inner corner. It is built of SLVT buffers,
BUFx4 to BUFx24, with a BUFx24 at the root, on M5 to M7, and the trunk nets
(those from the port or a tree buffer that drive only tree buffers) get a
non-default rule of double width and spacing. At SS the SLVT buffers set the
insertion delay: the same tree in the libraries' mixed threshold voltages came
to 390 ps. The trunks carry the long wires from the port across the L, where
M5's 19 ohm/um makes the wire's own delay count. The double width halves
their resistance and the double spacing holds their coupling down, and they
are only 5% of the clock wire (1,490 of 29,150 um), so the rule costs little
power.

Synthesis gives every clock enable of 3 to 64 register bits one clock gate
(630 gates for 11,627 bits in release 2.2, and the divider's gate). Before the tree is
built, the gates are sized up from ICGx1 to ICGx4, which has the same 2.2 fF
clock pin, so that a gate drives its registers with few buffers behind it. A
gate costs about 1.7 uW at the virus workload, its 2.2 fF clock pin on the
free-running tree and its own latch, while each register that it holds
still saves most of its clock-edge power (1.32 uW clocked against 0.31 uW
gated, on average), so a gate pays from two registers on. Leaves drive up to 40 sinks, and the skew bound given to the tree
builder is 40 ps, because the 5% derates alone spread a 230 ps tree by about
23 ps.

A bank whose bits each load under an enable of their own gets no gate from
synthesis, because no three bits share an enable. From release 2.2 the
TLB's valid bits load in groups of eight sets and the score table's stale
flags in groups of 32 rows, each group under one enable, and the bits of a
group that the cycle does not change load their own value. That puts 768
flops behind 17 gates (630 gates in all), which were clocked in every
cycle and changed in no cycle of the virus run. ``make rtl-proofs`` proves
both units equal to release 2.1's.

The tree builder may put a single-load buffer between the root net and a
large trunk driver to keep the root net's load low. On the L's 2.2 netlist
such buffers stood ahead of almost every branch and added 20 to 35 ps at SS
to each. The step after the tree therefore bypasses a buffer within three
cells of the ``clk`` port that drives one tree buffer within 10 um of it
(``TRUNK_BYPASS_LEVELS`` and ``TRUNK_BYPASS_REACH`` in the L's settings).
The rectangle's tree has no such buffer.

The macros' clock pins hang on the register tree, not on a separate tree:
each gets a buffer of its own, a twin of the nearest ungated leaf buffer,
fed one level above that leaf to make up for the macro's pin and wire.
The ``ctrl_clk`` gate (``u_clock_div/u_gate/u_cell``) sits beside Control and
is a node of the ``clk`` tree. The tree is balanced through it, because the
paths between the two domains are timed as synchronous and need the same
skew bound. Once the tree is built, its buffers are moved 12 um clear of the
inner corner, and the tree is evened out by skew again before timing repair.
A placement blockage during the tree step would also evict the loop's own
logic when the tree is legalized. The leaf buffers are not moved onto the
M5 straps: with the smaller tree, no drop near the 1.0 hot spots exceeds its
earlier value without that move.


Spare cells
===========

The block is placed 48 times, so later changes should need new metal only.
A spare cluster is placed on a 40 um grid from (10, 10) um over the L,
17 clusters in all. A grid point gets no cluster where it falls in the
notch, in a macro's 2 um halo, within 15 um of the inner corner, in the
channel between the TLB ways or in the gap between the candidate queue and
the TLB, which are the router's tightest areas and the IR hot spots of the
1.0 layout. Two points shift to the nearest free row: (166.2, 89.9) um, off
the issue filter's east bank, and (49.4, 170.1) um, off the second
recent-table macro.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Count
   * - Tie-low (drives the cluster's inputs)
     - TIELOx1_ASAP7_75t_L
     - 17
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 17 each
   * - Inverter, buffer
     - INVx1_ASAP7_75t_L, BUFx2_ASAP7_75t_L
     - 17 each
   * - AOI21, OAI21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 17 each
   * - 2:1 mux (AO22 with the cluster's inverter on the select)
     - AO22x1_ASAP7_75t_L
     - 17
   * - Scan flop
     - SDFHx1_ASAP7_75t_L
     - 17
   * - Clock gate
     - ICGx1_ASAP7_75t_R
     - 17

The kit has no 2:1 mux cell, so an AO22 with the cluster's inverter stands
in for one. Every input of a cluster, the flop's clock and the gate's clock
included, is tied to the cluster's tie-low cell, and the outputs are open.
The spares are created after timing repair and before legalization and are
named ``spare_<kind>_<n>``. All but the flops are kept from every later
optimization step by dont_touch. The flops carry none, because the tree step
stops on a dont_touch flop, and all 17 reach the routed layout. The spare
flops stay off the scan chains and out of the clock tree, because a spare
flop on a chain or a clock would be a register that the RTL does not have.
The set leaks about 0.15 uW at TT.

A change that puts a spare gate or flop into use must connect its SE pin to
``scan_en``, and splice a spare flop into the nearest chain by cutting one
QN to SI link, so that the shift mode still opens the gate and scans the
flop. The changed layout is then signed off in both modes.

The keep-out between the candidate queue and the TLB covers the gap's
southern 30 um, where the 1.0 hot spots lay, so the cluster for (50, 50) um
stands in the gap's northern end, and the clusters for (10, 10) and
(10, 50) um stand about 1 um from the queue's halo. None of them raises a
drop above its 1.0 value (run 010).


Speed grades
============

One layout serves both grades. It is hardened at the 1.2 GHz grade's
833 ps and signed off at 833 ps and at the 1.06 GHz grade's 943 ps, each
with its own limits and design file. Both grades keep the uncertainties
(30 ps setup, 8 ps hold), the port budgets in picoseconds, the outline, the
pins and the bump map, so either grade takes the same place in the chip.
Every cycle that the interface states is the same in both.

Four changes made the 833 ps layout from the 1.2 design (run 012):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Test failure registered beside the scanner's enable gate
     - Release 1.2 gated the enable with the result registers directly,
       on a two-cycle path. The register needs no exception (see BIST and
       startup).
   * - Recent-table bank registered beside the line, write-buffer moves
       worked out for each choice of bank writes
     - The write buffer's compaction was the worst class at both periods.
       The next state is the same as 1.2's, which ``make rtl-proofs``
       proves.
   * - Hold repair aimed at 11 ps
     - Sign-off reads the input ports' hold paths up to 4 ps below the
       flow's figures.
   * - Every input port keeps its buffer
     - Timing-driven placement folded a port buffer into the gate behind it.

Release 1.2 made the stop in metal on the 1.1 spare cells, and commit
5eed4d1 rebuilds that layout. From release 2.0 the stop is in the RTL, and
all 17 spare clusters hold their nine kinds again (see Spare cells).

Rectangular outline
===================

A second processor places the block beside each of its L2s in a
rectangular slot, with its L2 miss-handling block north of the slot over
the slot's east half. For it the same netlist, synthesized at 833 ps, is
laid out a second time in a rectangle (layout ``rect``, level
``glomma_cdp_rect``), at the 1.2 GHz grade only. Function, registers,
ports, port budgets in picoseconds, clocks, modes and targets are those of
the L. Each layout's settings (``flow/layout_main.mk`` and
``flow/layout_rect.mk``) give its outline, pins, macros, bump count, hot
spot and spare grid, and every step that both layouts use reads them, so
the L rebuilds as released.

The data flows from the west edge to the north edge's east half and down to
the south, which gives this floorplan:

.. code-block:: text

                                              dmd_*  pf_*  on this edge
     y = H   +------+--------------------------+-------------------------+
             |      | score  rpt1  rpt0  slot  | tracker loop    filters |
             | fill |    filter logic          | request queue           |
             | band |      score table         |    tracker              |
   fill_* on |      |                          |          counters       |
   this edge |      | queue |  TLB low  |   |  TLB high |  BIST, control  |
     y = 0   +------+-------+-----------+---+-----------+-----------------+
            x = 0                         W/2                             W
                    south edge: scan_*, tlb_*, clk, ctrl_phase, resets, axi_*

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 24

   * - Instance
     - Place (lower left, um)
     - Orient.
     - Pin edge faces
   * - u_slot_filter/u_rpt0, u_rpt1, u_score
     - North edge at x = 82.64, 60.28 and 37.92, 14 um apart
     - MY
     - East, slot filter logic
   * - u_cand_queue/u_bank0, u_bank1
     - (22.11, 1.10) and (22.11, 28.70), 20 um west of the TLB
     - R0
     - West, the scanner's band
   * - u_tlb/u_ways_low, u_ways_high
     - (58.84, 1.10) and (116.08, 1.10), a 24 um channel at x = W/2
     - MY, R0
     - The way compare in the channel
   * - u_tracker/u_issue_filter/u_bank0, u_bank1
     - North edge at x = 175.23 and 198.16
     - R0
     - West, the tracker

After placement at 833 ps with scan, clock gates, OCV and uncertainty in, no
endpoint failed and the worst had +34.6 ps (the L: +18.5 ps on the same
netlist). ``fill_valid`` had +81.9 ps at SS against the L's +59.4 ps,
``pf_ready`` +95.6 ps against +54.1 ps and ``tlb_req_ready`` +90.1 ps against
+84.7 ps, so the plan's floorplan stood. The TLB channel, capped at 55%
as in the L, stays the global router's tightest area (99% of its tracks).

The outline is 208.17 x 139.32 um (771 and 516 rows of 0.27 um, both
multiples of the 0.054 um site), width over height 1.494. It is sized so
that the L's 14,981.8 um2 of routed cells, taps and macros fill 53% of the
core inside the 1.08 um margin: the core is 206.01 x 137.16 um, 28,256 um2,
and the die 29,002 um2 against the ceiling of 29,150 um2.

Pins stand on M4 along the west edge and on M5 along the north and south
edges, each group in bus order, and no signal pin is on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 34 26 14

   * - Edge
     - Ports
     - Stretch (um)
     - Pins
   * - West
     - ``fill_*``
     - y = 5.0 to 134.3
     - 597
   * - North, east half
     - ``dmd_*``
     - x = 108.1 to 138.1
     - 35
   * - North, east half
     - ``pf_*``
     - x = 142.1 to 172.1
     - 36
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x = 5.0 to 19.1
     - 33
   * - South
     - ``tlb_req_*``, ``tlb_resp_*``
     - x = 41.8 to 55.8
     - 105
   * - South
     - ``clk`` at 104.08, then ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - x = 104.1 to 108.1
     - 4
   * - South
     - ``axi_*``
     - x = 169.1 to 203.2
     - 106

The bumps follow the L's rule on the rectangle: 4 columns and 3 rows of the
50 um grid fit, 12 bumps, six of each net. The hot spot is the tracker loop
under the north edge's east half, at (140, 139.32) um between the demand and
the request pins, so the extra M7 straps stand 30 um either side of
x = 140 um and the tree's buffers are kept 12 um clear of it. The spare
grid is 35 um from (12, 12) um, with the hot spot, the TLB channel and the
gap between the candidate queue and the TLB kept free as in the L, which
gives 17 clusters.

Sign-off's slack check read the scan inputs' hold paths of the routed
rectangle 7 ps below the figure that the repair after global routing aimed
at. The flow therefore extracts the routed wires as sign-off does and
repairs hold once more on them, to 9 ps, before the router wires the new
buffers. From release 2.2 the L's flow takes the same step.


2,048-entry TLB derivative
==========================

A big-memory version of the second processor runs pointer-linked heaps that
span far more pages than 512 entries cover, so its block translates through
a TLB of 2,048 entries: 256 sets of 8 ways in two fakeram7_256x256. Every
other unit, its size (``INFLIGHT_ENTRIES`` = 44), the ports, port budgets in
picoseconds, clocks, modes and pin edges are the rectangle's, at the
1.2 GHz grade only (``clk`` 0.833 ns, ``ctrl_clk`` 1.666 ns, ``scan_clk``
10 ns). Its function differs from the 512-entry block's, so its top, netlist,
views and cell are named ``glomma_cdp_tlb2k``, and a chip cannot take one
for the other.

One RTL serves both sizes. The define ``CDP_TLB_SETS_256``, given in the
level's design file ``design_tlb2k.json`` for the RTL and the testbench,
sets ``TLB_SETS`` to 256 and names the top ``glomma_cdp_tlb2k``. Without it
the TLB has 64 sets and the RTL synthesizes to release 2.2's netlist, so
that the L and the rectangle rebuild byte for byte. Every structural change
of the derivative sits in a 256-set generate branch of the TLB.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - 512-entry block
     - 2,048-entry derivative
   * - Levels
     - ``glomma_cdp_1200``, ``glomma_cdp``, ``glomma_cdp_rect``
     - ``glomma_cdp_tlb2k`` (layout ``tlb2k``)
   * - Sets, set index, tag
     - 64, ``vpage[5:0]``, ``vpage[35:6]`` (30 bits)
     - 256, ``vpage[7:0]``, ``vpage[35:8]`` (28 bits)
   * - TLB macros
     - 2 x fakeram7_64x256 (33.25 x 46.8 um)
     - 2 x fakeram7_256x256 (33.25 x 84.0 um, the same timing views)
   * - Valid bits and pseudo-LRU in flops
     - 64 x 8 and 64 x 7 (960)
     - 256 x 8 and 256 x 7 (3,840), and 30 flops of copied set state
   * - Macro area, nine macros
     - 5,637.9 um2
     - 8,111.7 um2
   * - Macro power for IR at 833 ps
     - 2.27 mW a 64x256, 13.64 mW for the nine
     - 2.84 mW a 256x256, 14.78 mW for the nine

Organization
------------

A way keeps the layout of the table in the memories section. The 28-bit tag
stands in bits 60:33 of the 30-bit tag field, and bits 62:61 are written as
zero and compared as zero. The valid bits and the pseudo-LRU of each set load
under an enable of their own, so synthesis gates the clock of each set's 8
and 7 flops (512 gates). A refill loads its set's valid bits from the refill
copy below with the new way's bit added. A flush command still clears every
valid bit in one cycle.

The memory test and the start-up clear hold the flush for many cycles, in
which no hit or refill can change the set state. At 256 sets the valid bits
and pseudo-LRU are therefore cleared in the first cycle of a held flush only,
and their clocks stay gated for the rest of it. In 2.2's netlist, which the
64-set RTL keeps, the valid bits load their own value when not refilled, so
synthesis finds no enable to gate them on and clocks all 512 in every
cycle.

Replacement (the way that holds the page, else the lowest invalid way, else
the pseudo-LRU), the two-cycle refill, the miss queue of four, the order of
requests, the one-cycle flush and the latency are those of the 512-entry
block.

Copied set state
----------------

At 256 sets the valid bits and pseudo-LRU of a set are behind 256-to-1
selects, eight levels of muxing on an index that fans out to 3,840 flops.
Two registers take these selects off the macro read paths. Both are loaded
in the cycle in which the macros read the same set:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Copy
     - Loaded
     - Read by
   * - Lookup copy (8 valid, 7 pseudo-LRU)
     - In T1, when the lookup reads the macros
     - The T2 way compare, and the pseudo-LRU touch of a hit
   * - Refill copy (8 valid, 7 pseudo-LRU)
     - In the response cycle, when the macros read the response's set
     - The refill's write cycle: the compare for the page, the choice of
       the invalid or pseudo-LRU way, the new valid bits and the touch

A copy must not outlive the state that it copies. A flush command, a flush
or a reset clears the lookup copy's valid bits in the same cycle as the
flops, so a lookup that reads the macros in the flush command's cycle misses
in T2 as in 2.2. The refill copy needs no clear, because a flush or flush
command in the response cycle cancels the refill in the miss queue, one in
the write cycle abandons it, and a reset empties the write cycle. A hit whose pseudo-LRU touch lands at the edge where a copy of the
same set is taken is forwarded into that copy, so two lookups that hit one
set back to back, or a hit followed by a response for its set, see the
first touch. A refill never writes at a copy's edge, because the macros are
busy for a lookup in the refill's write cycle and responses are taken at
most every other cycle, so no refill is forwarded. No path of the TLB has a
multicycle exception.

Floorplan
---------

The derivative follows the rectangle's data flow in its own outline (layout
``tlb2k``, settings ``flow/layout_tlb2k.mk``): the scanner's band along the
west edge, the candidate queue south-west, the TLB's two 256x256 on the
south edge with their pin edges facing a 40 um channel for the way compare
and the set selects, the recent-prefetch and score tables along the north
edge west of the demand pins, the tracker and its filter banks under the
north edge's east half, and control, BIST and counters in the south-east.
The TLB macros are 84 um tall, more than half the block's height, so the
routes between the candidate queue and the tracker run either side of
them. The pins stand on the rectangle's edges, nothing on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Instance
     - Place (lower left, um)
     - Orient.
     - Pin edge faces
   * - u_slot_filter/u_score, u_rpt1, u_rpt0
     - North edge at x = 53.45, 75.81 and 98.17
     - MY
     - East, slot filter logic
   * - u_cand_queue/u_bank0, u_bank1
     - (29.64, 1.10) and (29.64, 28.70), 20 um west of the TLB
     - R0
     - West, the scanner's band
   * - u_tlb/u_ways_low, u_ways_high
     - (66.36, 1.10) and (139.61, 1.10), a 40 um channel at x = W/2
     - MY, R0
     - The way compare in the channel
   * - u_tracker/u_issue_filter/u_bank0, u_bank1
     - North edge at x = 206.28 and 229.21
     - R0
     - West, the tracker

The TLB channel's cell density is capped at 55% as in the rectangle. The
bump map is the checkerboard of the 50 um grid over the outline, five
columns and three rows, 8 VDD and 7 VSS bumps, and the flow stops unless the
map holds those counts. The hot spot is the tracker loop under the north
edge at x = 155.6 um, with the extra M7 straps 30 um either side of it and
the tree's buffers kept 12 um clear. The spare grid is 35 um from (12, 12) um
with the hot spot, the TLB channel and the gap between the candidate queue
and the TLB kept free, which gives 21 clusters.

Targets
-------

The derivative is judged at the virus workload at 833 ps and TT where power
is meant.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Figure
   * - Macros
     - nine, 8,111.7 um2
   * - Throughput, latency
     - one fill and one prefetch a cycle, at most 11 cycles
   * - Setup at SS, 833 ps; hold at FF in both modes
     - at least +10 ps; at least +5 ps
   * - Standard-cell power: sign-off power less the nine macros' 14.78 mW
     - at most 16.6 mW (the rectangle's 15.40 mW in 2.2 plus 8%)
   * - Virus run the highest of the 12 at 256 sets
     - yes, with its lead over every run
   * - Skew over all sinks; SLVT share; static IR per rail at the virus power
     - at most 80 ps; at most 32%; at most 2.4%
   * - Layers, scan, spares, utilization
     - M1 to M7; 16 chains balanced to one flop; 17 clusters or more; 48 to
       58%, 53% aimed at

Each power group is compared with the rectangle's. A flush held by the
memory test or the start-up clear would load every valid bit and pseudo-LRU
in each of its cycles, four times as many flops as in 2.2, so the virus
run's lead over ``+test=bist`` is watched at every step.


Sizes and margins
=================

The plan sized the block before any synthesis, and the figures below replace
that plan with measured ones. Each names the run that gave it (see the run
records).

Outline
-------

The first synthesis with 44 in-flight entries gave 50,229 cells and 12,797
registers (run 001). The routed layout of run 003 held 9,847.5 um2 of
standard cells and taps, about 40% more than the synthesized cells, because
of the scan swap, 5,700 hold buffers in the first pass, the clock tree and
repair.

The nine macros take 5,637.9 um2 by the kit's LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_256x32
     - 3
     - 8.36 x 42
     - 1,053.4
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - 722.3
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 3,112.2
   * - fakeram7_256x34
     - 2
     - 8.93 x 42
     - 750.1
   * - Total
     - 9
     -
     - 5,637.9

Utilization is the area of standard cells (without fill and decap), taps and
macros over the area of the L-shaped core, measured on the routed layout.
Sign-off's utilization figure divides by the bounding box, so the project's
script measures this one. At the 53% target, 9,847.5 um2 of cells and taps
and 5,638.0 um2 of macros need an L-shaped core of 29,218 um2.

The outline is 200.34 x 200.34 um with the north-east 100.17 x 100.17 um cut
out, so the bounding box is 40,136.1 um2 and the L-shaped die 30,102.1 um2.
Its half, 100.17 um, is a multiple of the 0.27 um row and the 0.054 um site,
so the notch lies on the placement grid. The routed layout lands at 53.0% of
the L-shaped core (run 004). The bumps keep their local places in every copy
(see the integration notes).

RTL freeze
----------

The RTL is frozen at commit 295c089, after the first full pass, and the
outline above is fixed with it. A later RTL change needs a reason from a
report, a review or a failing test, and the outline is derived again only if
such a change moves the routed area.

In-flight size
--------------

``INFLIGHT_ENTRIES`` may be set from 24 to 48, and is set to the value whose
synthesized netlist comes nearest 50,000 cells. The first synthesis at 943 ps
gave these counts, before the scan swap, the clock tree and repair:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Entries
     - Cells
     - Registers
     - Area (um2, with macros)
   * - 32
     - 45,500
     - 11,840
     - 12,699
   * - 40
     - 48,497
     - 12,481
     - 13,157
   * - 44
     - 50,229
     - 12,797
     - 13,403
   * - 48
     - 51,458
     - 13,113
     - 13,592

Each entry costs about 370 cells, so 44 entries (50,229 cells) is the nearest
size, and the design is built with ``INFLIGHT_ENTRIES`` = 44. I2 must close
at that size.

Port budgets
------------

Every input is driven by BUFx2_ASAP7_75t_R and every output is loaded with
5 fF. The external delays are the specification's (west 425 ps, because the
fill bus crosses the L2's data array, notch 330 ps, TLB 515 ps, because the
core is far, AXI 755 ps on ``ctrl_clk``). Valid and data inputs are
registered at the port, so inside the block it needs only a short wire and a
flop setup.

The ready inputs of the channels on which the block sends are not registered.
Each drives its output register's load enable, because a sender must choose
its next beat from ready at the same edge or a beat is lost or sent twice.
With 30 ps of setup uncertainty the time left inside is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ready input
     - External delay
     - Left inside at 833 ps
     - Left inside at 943 ps
     - Clock
   * - ``pf_ready``
     - 330 ps
     - 473 ps
     - 583 ps
     - ``clk``
   * - ``tlb_req_ready``
     - 515 ps
     - 288 ps
     - 398 ps
     - ``clk``
   * - ``axi_bready``, ``axi_rready``
     - 755 ps
     - 881 ps
     - 1,101 ps
     - ``ctrl_clk``

The external delays are wire delays outside the block, so they stay the same
in picoseconds in both grades, and the 1.2 GHz grade leaves 110 ps less
inside (220 ps on the control clock).

``tlb_req_ready`` has the least room, so the TLB request register stands at
the south edge next to its pins. The minimum input delay is zero while the port
flops sit at the end of the tree's insertion delay, so the input paths need
hold buffers near its port register. The 10% allowance includes them.

IR drop
-------

Static IR drop must stay within 3% per rail at 1.25 times the power-virus
power. Static drop scales with current, so the limit at the virus power itself,
which sign-off judges, is 3 / 1.25 = 2.4%. This is the block's share, from
the bumps to the cell rails.

For IR analysis each macro counts at a fixed power: 2.0 mW for each 64x256,
1.5 mW for each 128x64 and 1.0 mW for each 256x32 or 256x34, 12.0 mW for the
nine, at 943 ps. At 833 ps the figures scale with the clock and are rounded
up: 2.27, 1.70 and 1.14 mW, 13.64 mW for the nine. Sign-off adds these figures to the macro's Liberty power, and the kit's
fakeram Liberty charges about 3 mW a macro at each clock edge, which would
count 38.8 mW. The flow and sign-off therefore read a run-time copy of each
fakeram Liberty, made by a script from the kit's file, with its power groups
removed and its timing kept. Macro power is then exactly the figure above.

Threshold voltage
-----------------

At most 32% of the standard-cell instances of the routed netlist may be SLVT,
counted without fill and tap cells. Repair may swap in SLVT cells, and the
project's script counts them on each routed run.

Estimates
---------

The kit's fakeram models are typical only. Macro timing at the slow corner is
taken from them with a 10% derate, so the macro path figures (the T1 read into
the T2 compare, the filter and score reads) are estimates, and so is the
timing of the macro clock pins. The cell area and the outline above are also
estimates until the first full pass.
