======================
glomma_cdp interface
======================

glomma_cdp watches the fills and the demand accesses of its L2, sends prefetch
requests back to the L2, asks the core's second-level TLB for translations and
is programmed through an AXI4-Lite port. This document gives what can be seen
at those ports, to the cycle where a testbench needs it. How the block is built
is in the specification.

Physical addresses are 40 bits and lines 64 bytes, so a physical line address
(``pline``) is 34 bits, physical address bits 39:6. Virtual addresses are 48
bits and pages 4 KB, so a virtual page is 36 bits, virtual address bits 47:12,
and a physical page is 28 bits, physical address bits 39:12.

The derivative ``glomma_cdp_tlb2k`` has exactly these ports, channels,
registers, counters and cycle timing. Its prefetch TLB holds 2,048
translations (256 sets of 8 ways) in place of 512 (64 sets), so a page
stays translated longer and fewer candidates miss and ask the TLB port.
The ``ID``
register reads the same in both, so software that must know the TLB size
takes it from the chip's own description.


Ports
=====

Each input is driven by BUFx2_ASAP7_75t_R and each output is loaded with
5 fF. Budgets are external delays in the functional mode. In the shift mode
each input and output has 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 17 46

   * - Port
     - Dir.
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 833 ps in the 1.2 GHz grade and 943 ps in the 1.06 GHz
       grade. Carries the tester's 100 MHz clock in the shift mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - asynchronous
     - Core reset, active low.
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - asynchronous
     - Control reset, active low.
   * - ``ctrl_phase``
     - in
     - 1
     - clk
     - in 515 ps
     - High in every core cycle that ends on a rising edge of the fabric's
       clock, at half the core rate.
   * - ``fill_valid``
     - in
     - 1
     - clk
     - in 425 ps
     - One beat for each fill of the L2, demand or prefetch.
   * - ``fill_data``
     - in
     - 512
     - clk
     - in 425 ps
     - The line. Word ``w`` is ``fill_data[64w+63:64w]`` and its slot is
       ``w``.
   * - ``fill_paddr``
     - in
     - 40
     - clk
     - in 425 ps
     - Physical address of the line. Bits 5:0 are zero and unread.
   * - ``fill_vpage``
     - in
     - 36
     - clk
     - in 425 ps
     - Virtual page of the line, for a demand fill. Unread for a fill that
       completes an in-flight entry.
   * - ``fill_sig``
     - in
     - 8
     - clk
     - in 425 ps
     - Load signature of the demand access that caused the fill. Unread for a
       fill that completes an in-flight entry.
   * - ``dmd_valid``
     - in
     - 1
     - clk
     - in 330 ps
     - One beat for each demand access of the L2, hit or miss.
   * - ``dmd_line``
     - in
     - 34
     - clk
     - in 330 ps
     - Physical line of the access.
   * - ``pf_valid``
     - out
     - 1
     - clk
     - out 330 ps
     - A prefetch request is offered.
   * - ``pf_line``
     - out
     - 34
     - clk
     - out 330 ps
     - Physical line to prefetch.
   * - ``pf_ready``
     - in
     - 1
     - clk
     - in 330 ps, 583 ps inside
     - The L2 takes the request.
   * - ``tlb_req_valid``
     - out
     - 1
     - clk
     - out 515 ps
     - A translation request is offered.
   * - ``tlb_req_vpage``
     - out
     - 36
     - clk
     - out 515 ps
     - Virtual page to translate.
   * - ``tlb_req_ready``
     - in
     - 1
     - clk
     - in 515 ps, 398 ps inside
     - The core's TLB takes the request.
   * - ``tlb_resp_valid``
     - in
     - 1
     - clk
     - in 515 ps
     - A translation response is offered.
   * - ``tlb_resp_vpage``
     - in
     - 36
     - clk
     - in 515 ps
     - The page that was asked for.
   * - ``tlb_resp_ppage``
     - in
     - 28
     - clk
     - in 515 ps
     - Its physical page. Unread when ``tlb_resp_fault`` is high.
   * - ``tlb_resp_fault``
     - in
     - 1
     - clk
     - in 515 ps
     - The page has no usable translation.
   * - ``tlb_resp_ready``
     - out
     - 1
     - clk
     - out 515 ps
     - The block takes the response.
   * - ``axi_awvalid``
     - in
     - 1
     - ctrl_clk
     - in 755 ps
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - ctrl_clk
     - out 755 ps
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 12
     - ctrl_clk
     - in 755 ps
     - Write byte address. Bits 1:0 are ignored.
   * - ``axi_wvalid``
     - in
     - 1
     - ctrl_clk
     - in 755 ps
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - ctrl_clk
     - out 755 ps
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - ctrl_clk
     - in 755 ps
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - ctrl_clk
     - in 755 ps
     - Byte enables of the write data.
   * - ``axi_bvalid``
     - out
     - 1
     - ctrl_clk
     - out 755 ps
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - ctrl_clk
     - in 755 ps, 1,101 ps inside
     - Write response ready.
   * - ``axi_bresp``
     - out
     - 2
     - ctrl_clk
     - out 755 ps
     - OKAY (0) or SLVERR (2).
   * - ``axi_arvalid``
     - in
     - 1
     - ctrl_clk
     - in 755 ps
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - ctrl_clk
     - out 755 ps
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 12
     - ctrl_clk
     - in 755 ps
     - Read byte address. Bits 1:0 are ignored.
   * - ``axi_rvalid``
     - out
     - 1
     - ctrl_clk
     - out 755 ps
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - ctrl_clk
     - in 755 ps, 1,101 ps inside
     - Read data ready.
   * - ``axi_rdata``
     - out
     - 32
     - ctrl_clk
     - out 755 ps
     - Read data. It has no reset and is unknown until the first read.
   * - ``axi_rresp``
     - out
     - 2
     - ctrl_clk
     - out 755 ps
     - OKAY (0) or SLVERR (2).
   * - ``scan_en``
     - in
     - 1
     - clk
     - in 515 ps
     - High during scan shift, low in functional operation. Forces the
       clock gates open.
   * - ``scan_in``
     - in
     - 16
     - clk
     - in 515 ps
     - Scan chain inputs. Unread in the RTL, where the chains do not exist
       yet.
   * - ``scan_out``
     - out
     - 16
     - clk
     - out 515 ps
     - Scan chain outputs. Zero in the RTL. In the netlist each shows the
       last flop of its chain, which has no meaning in functional operation.

Valid and data inputs are registered at the port. The valid and ready
outputs come from flops, each ANDed with its domain's synchronized reset, so
none depends on an input in the same cycle. The ready inputs of the sending
channels (``pf_ready``, ``tlb_req_ready``, ``axi_bready``, ``axi_rready``) are
not registered. Each feeds its output register's load enable, which is where
the inside budgets above come from.


Channels
========

Valid-only channels
-------------------

The fill and demand channels have no ready. A beat is taken at each rising
edge of ``clk`` at which its valid is high, the core domain is out of reset and
``STATUS.RUNNING`` is 1. A fill also needs ``CTRL.ENABLE`` to be 1 and, from
release 1.2 on, ``BIST_RESULT`` to be zero. Any other beat is ignored and
counted nowhere. The L2 can send a fill and a demand access
in each cycle.

Valid/ready channels
--------------------

These rules hold on the prefetch, TLB request, TLB response and AXI channels.

- A beat transfers at a rising edge of the channel's clock at which valid and
  ready are both high.
- A sender holds valid and its payload from the edge at which valid rises
  until the transfer. The one exception is a reset of the block's domain,
  which lowers the block's valid outputs without a transfer (see Resets).
- The block offers its next beat at the edge of a transfer, so a receiver that
  keeps ready high takes a beat every cycle.
- A receiver may raise or lower ready at any time, whether valid is high or
  not. The block does so too, within the rules below.

Prefetch requests
-----------------

Each beat on ``pf_line`` is one prefetch request and holds one in-flight entry.
Requests leave in the order in which their candidates allocated entries. The
L2 may drop a request without notice, which it does for a line that it already
holds. For each request that it takes and does not drop, it must deliver the
line on the fill port within the fill latency given under In-flight timeout.

TLB requests and responses
--------------------------

The block sends one request for each page that it misses on, never two at
once for one page, and has at most four requests outstanding. Both limits count
every request sent since the last core reset, including those cancelled by a
TLB flush or a BIST start, which stay outstanding until they are answered.
Requests from before a core reset are no longer tracked, and their responses
are discarded. The core's TLB
must answer each request once, in any order, with ``tlb_resp_vpage``
equal to the page that was asked for. Until it has answered, the request is
outstanding.

``tlb_resp_ready`` is low while ``STATUS.RUNNING`` is 0 and rises one cycle
after RUNNING does. While RUNNING is 1, ``tlb_resp_ready`` is low in the cycle
after each transfer and high otherwise, so the block takes at most one response
every other cycle. A response offered while ready is low waits for it.

AXI4-Lite
---------

The control port is an AXI4-Lite slave on ``ctrl_clk`` without the protection
and cache signals.

- ``axi_awready`` is high while no write address is held, and ``axi_wready``
  while no write data is held. AW and W may come in either order or together.
  A held beat stays until the write's B beat transfers, so one write is in
  progress at a time.
- A write takes effect at the first edge after the later of its AW and W
  transfers, and ``axi_bvalid`` rises at that edge. This holds for COMMAND
  as well. The core domain acts on a command two core cycles later (see
  Registers).
- ``axi_arready`` is high while no read is in progress. ``axi_rvalid`` rises
  at the first edge after the AR transfer, with the data that the register
  holds just before that edge.
- Once a B or R beat has transferred, the next AW, W or AR can transfer at the
  following edge.

Read and write responses are independent, and a read can be in progress while
a write is. ``axi_bresp`` and ``axi_rresp`` reset to OKAY.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Fills taken
     - One a cycle, without pause.
   * - Demand accesses taken
     - One a cycle, without pause.
   * - Prefetch requests issued
     - One a cycle, sustained, under the conditions below.
   * - Fill-to-request latency without contention
     - 9 cycles, at most 11.
   * - TLB responses taken
     - One every other cycle at most.
   * - AXI
     - One write and one read in progress at a time.

The fill-to-request latency is the number of ``clk`` cycles from the edge at
which ``fill_valid`` is sampled to the first edge at which ``pf_valid`` is high
with a request for a candidate of that fill. Without contention means that the
pipeline runs, the queues are empty, the candidate's page hits in the TLB,
neither the TLB nor the filter is busy with a refill, flush or aged write, the
issued-line filter misses, an in-flight entry is free, and ``pf_ready`` is
high. The fill's second candidate, if it has one, follows one cycle later. The
latency run reports this figure as ``fill_to_request_cycles``.

One prefetch is issued for every cycle in which the candidate queue holds a
candidate, while their pages hit in the TLB, no TLB response is taken, their
lines miss in the filter, ``pf_ready`` is high and an in-flight entry is free.
Prefetch fills share the fill port with demand fills, and a chain ends at
depth four, so a closed loop of fills cannot keep this up once the candidate
queue runs dry. The sustained workload lets the L2 drop a share of the
requests, so that demand fills keep the queue supplied, with TIMEOUT short
enough that EV_INFLIGHT_FULL does not count in the window. It measures over a
window of at least 2,000 cycles in which the candidate queue holds work
throughout, and reports ``fills_per_kcycle`` and ``prefetches_per_kcycle``.
Both must be at least 1,000.

When the L2 drops a share ``p`` of the requests, each dropped request holds its
entry until its timeout. With ``N = INFLIGHT_ENTRIES``, ``L`` the mean cycles
from allocation to the completing fill and ``A`` the mean cycles from
allocation to the handshake, the sustained rate is at most

.. code-block:: text

   r = min(1, N / ((1 - p) * L + p * (A + TIMEOUT)))

requests a cycle. While the in-flight table is full in most cycles of the
window (``EV_INFLIGHT_FULL`` counts them), the measured rate lies within 5% of
``r``.


Registers
=========

The byte address is 12 bits wide, bits 11:2 select the register and bits 1:0
are ignored. Writes honour ``axi_wstrb`` for each byte. Bits that a register
does not define read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 11 13 9 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43445001
     - Block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - Bit 0 ENABLE: the scanner takes fills. With ENABLE at 0 fills are
       ignored and in-flight entries expire by timeout. Demand accesses and
       the rest of the pipeline go on. From release 1.2 on, the scanner also
       takes no fill while BIST_RESULT is not zero, and ENABLE still reads
       back what was written.
   * - 0x008
     - STATUS
     - RO
     - 0x42 in core reset
     - Bit 0 RUNNING, bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3 BIST_FAIL (any
       bit of BIST_RESULT), bit 4 PHASE_ERROR (sticky), bit 5 FLUSH_BUSY,
       bit 6 CORE_RESET (the core domain is in reset). From release 1.2 on,
       RUNNING and BIST_FAIL both at 1 (0xD with BIST_DONE) mean that the
       block is stopped after a failed test.
   * - 0x00C
     - COMMAND
     - WO
     -
     - Bit 0 BIST_START, bit 1 TLB_FLUSH, bit 2 CLEAR_PHASE_ERROR. Writing 1
       to a bit issues its command once. Reads return 0.
   * - 0x010
     - TIMEOUT
     - RW
     - 0x0800
     - Bits 15:0, the in-flight timeout in core cycles. A value of 0 acts as
       1 and reads back as 0.
   * - 0x014
     - ROUND
     - RW
     - 0x0400
     - Bits 15:0, demand accesses per learning round. The strobed bytes are
       merged into the stored value, and a result below 0x0400 is stored as
       0x0400 and reads back so.
   * - 0x018
     - LEARN
     - RW
     - 0x32
     - Bits 3:0 THRESHOLD (2), bits 7:4 MARGIN (3).
   * - 0x01C
     - FILTER_AGE
     - RW
     - 0x10
     - Bits 7:0, the age in epochs (1,024 cycles each) after which an
       issued-line filter entry no longer matches.
   * - 0x020
     - BIST_RESULT
     - RO
     - 0x0
     - Bits 8:0, one fail bit a macro: 0 RPT0, 1 RPT1, 2 SCORE, 3 QUEUE0,
       4 QUEUE1, 5 TLB0, 6 TLB1, 7 FILTER0, 8 FILTER1. Cleared by a BIST
       start and by a core reset. From release 1.2 on, any bit set stops the
       scanner.
   * - 0x100 + 4i
     - COUNTER[i]
     - RO
     - 0x0
     - Event counter ``i`` (0 to 26), 32 bits, wrapping. SLVERR while the
       core domain is in reset.

Access rules:

- A read or write of an address that is not in the table gets SLVERR. A read
  then returns 0 and a write changes nothing.
- A write to a read-only register is ignored and answered OKAY. This includes
  the counters while the core domain is out of reset.
- A read or write of a counter while the core domain is in reset gets SLVERR,
  and a read returns 0.
- A configuration write takes effect at the edge at which ``axi_bvalid``
  rises, so a fill sampled after that edge sees the new value.
- A command acts in the core domain at the second core edge after
  ``axi_bvalid`` rises, which is the first edge at which the B beat can
  transfer. A STATUS read whose AR transfers at or after the B transfer shows
  the command's effect (RUNNING at 0 and BIST_BUSY at 1 after BIST_START).
- BIST_START is ignored while BIST_BUSY is 1, that is during startup and
  during a test. It acts at any other time out of core reset, including the
  wait before RUNNING rises. TLB_FLUSH acts whenever the core domain is out of
  reset. When both are written together, both act, and the BIST run clears
  the TLB in any case.
- CLEAR_PHASE_ERROR clears PHASE_ERROR. The bit sets again at once if
  ``ctrl_phase`` is still wrong.

BIST_BUSY is high during the startup clear and from the start of a test to
its end, each time including five drain cycles. BIST_DONE is set when a test
ends and stays set until the next BIST start or core reset. RUNNING is 0 while
BIST_BUSY is 1 and during the wait that follows.


Event counters
==============

Counters are cleared by a core reset and kept through a BIST run and a control
reset. Each event is registered in its unit and again at the counters, so a
counter includes an event from the second core edge after the edge that ends
the event's cycle (for a transfer, the edge of the transfer). Fills and
candidates count at the end of their F3 cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 26 57 10

   * - Index
     - Name
     - Counts
     - Per cycle
   * - 0
     - EV_FILL
     - Fills taken.
     - 0 to 1
   * - 1
     - EV_COMPLETION
     - Fills that complete an in-flight entry, sent or still queued.
     - 0 to 1
   * - 2
     - EV_CANDIDATE
     - Candidates picked, prefetch and evaluate-only.
     - 0 to 2
   * - 3
     - EV_DEPTH_DROP
     - Fills of a depth-4 entry that had an eligible word.
     - 0 to 1
   * - 4
     - EV_STAGING_DROP
     - Candidates dropped at a full staging buffer while the ring had room.
       The specification's Memories section gives when this happens.
     - 0 to 2
   * - 5
     - EV_RING_DROP
     - Candidates dropped while the ring held 256 entries.
     - 0 to 2
   * - 6
     - EV_TLB_HIT
     - TLB lookups that hit.
     - 0 to 1
   * - 7
     - EV_TLB_MISS
     - TLB lookups that missed. The candidate is dropped.
     - 0 to 1
   * - 8
     - EV_TLB_REQUEST
     - Transfers on the TLB request port.
     - 0 to 1
   * - 9
     - EV_TLB_FAULT
     - Fault responses for an outstanding page that was not cancelled.
     - 0 to 1
   * - 10
     - EV_FILTER_HIT
     - Candidates dropped by the issued-line filter.
     - 0 to 1
   * - 11
     - EV_FILTER_LOST_LOOKUP
     - Filter lookups lost to an insert that had waited eight cycles.
     - 0 to 1
   * - 12
     - EV_FILTER_LOST_INSERT
     - Filter inserts dropped at a full write buffer.
     - 0 to 1
   * - 13
     - EV_INFLIGHT_HIT
     - Prefetch candidates dropped because a valid in-flight entry holds
       their line.
     - 0 to 1
   * - 14
     - EV_INFLIGHT_FULL
     - Cycles in which a prefetch candidate waits at I2 for a free entry.
     - 0 to 1
   * - 15
     - EV_PREFETCH
     - Transfers on the prefetch port.
     - 0 to 1
   * - 16
     - EV_TIMEOUT
     - In-flight entries freed by timeout.
     - 0 to 1
   * - 17
     - EV_EVAL_ONLY
     - Evaluate-only candidates passed to the slot filter.
     - 0 to 1
   * - 18
     - EV_EVAL_DELAY_DROP
     - Evaluate-only lines dropped at a full delay queue.
     - 0 to 1
   * - 19
     - EV_DEMAND
     - Demand accesses taken.
     - 0 to 1
   * - 20
     - EV_RPT_HIT
     - Demand lookups that hit in the recent-prefetch table, each a credit.
     - 0 to 1
   * - 21
     - EV_RPT_LOST_LOOKUP
     - Demand lookups lost to a log that had waited seven cycles.
     - 0 to 1
   * - 22
     - EV_RPT_LOST_LOG
     - Logs dropped at a full write buffer.
     - 0 to 1
   * - 23
     - EV_CREDIT_DROP
     - Credits dropped at a full credit queue.
     - 0 to 1
   * - 24
     - EV_ROUND
     - Learning rounds ended.
     - 0 to 1
   * - 25
     - EV_REQUEST_DISCARD
     - Requests removed from the request queue by a TLB flush or a BIST
       start.
     - 0 to 1
   * - 26
     - EV_TLB_RESP_DISCARD
     - TLB responses taken and discarded, for a cancelled page, for no
       outstanding page, or read in the cycle in which a TLB flush acts.
     - 0 to 1

At most one entry is freed by timeout in a cycle, and the request queue
discards one request a cycle. A candidate that waits in a stage is counted
once, when its stage completes, except that EV_INFLIGHT_FULL counts each
cycle of the wait.

When traffic has stopped and all in-flight entries are free, in a run without
TLB flush or BIST, these sums hold:

- ``EV_CANDIDATE = EV_STAGING_DROP + EV_RING_DROP + EV_TLB_HIT + EV_TLB_MISS``
- ``EV_TLB_HIT = EV_FILTER_HIT + EV_EVAL_ONLY + EV_INFLIGHT_HIT + EV_PREFETCH``
- ``EV_PREFETCH = EV_COMPLETION + EV_TIMEOUT``


Resets
======

Each reset input passes two synchronizer flops in its domain, clocked by
``clk`` for ``rst_n`` and by ``ctrl_clk`` for ``ctrl_rst_n``. Count the rising
edges of that clock from the change of the reset input, edge 1 being the first
edge after it.

Assertion. The synchronized reset is asserted from edge 2. The handshake
outputs fall just after edge 2, are low at edge 3 and at each later edge until
release, so no transfer takes place from edge 3 on. The domain's flops take
their reset values at edge 3. A transfer at edge 2 or earlier completes at the
port, and what it carried may be lost to the reset. This is also the one case
in which ``pf_valid``, ``tlb_req_valid``, ``axi_bvalid`` or ``axi_rvalid``
falls without a transfer.

Release. The synchronized reset is released from edge 2, and edge 3 is the
first edge at which the domain works. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are high at edge 3, so the first AXI beat can transfer there.

A reset input that changes within the setup window of edge 1 may be taken one
edge later. A reset pulse must include at least one rising edge of its domain's
clock, and ``clk`` must run, with ``ctrl_phase`` alternating, during each
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset alone (``rst_n``)
     - Control reset alone (``ctrl_rst_n``)
   * - Cleared
     - The pipeline, all tables, the in-flight table, counters,
       BIST_RESULT, BIST_DONE, PHASE_ERROR, FLUSH_BUSY, the filter's epoch
       counter.
     - CTRL, TIMEOUT, ROUND, LEARN and FILTER_AGE return to their reset
       values. A write or read in progress is dropped without a response.
   * - Kept
     - CTRL, TIMEOUT, ROUND, LEARN, FILTER_AGE. ``ctrl_clk`` keeps running.
     - The pipeline, tables and counters. A BIST run or TLB flush under way
       goes on.
   * - Ports during the reset
     - ``pf_valid``, ``tlb_req_valid`` and ``tlb_resp_ready`` are low. Fills
       and demand accesses are ignored. The AXI port answers, with SLVERR for
       counters. STATUS reads 0x42.
     - No AXI transfer. The core ports work as before, with the reset values
       of the configuration.
   * - After release
     - Startup (below). Until RUNNING is 1 the core ports stay as during the
       reset.
     - The AXI port takes the first beat at edge 3.

A request that the L2 took before a core reset may still be filled after it.
Fills are ignored until RUNNING is 1, which comes ``263 + TIMEOUT`` cycles
after the reset is released, so with ``TIMEOUT`` set by the rule below no such
fill is taken for a demand fill. TLB responses held back during the reset are
taken once RUNNING is 1 and discarded, because the block no longer tracks their
requests.

A counter access gets SLVERR when its ``axi_bvalid`` or ``axi_rvalid`` rises
at a core edge from edge 3 after ``rst_n`` falls to edge 2 after ``rst_n``
rises, both included, and OKAY at any other edge. A STATUS read whose
``axi_rvalid`` rises at one of those edges returns 0x42, except at edge 3
after ``rst_n`` falls, where bits 5:0 still show their values from before the
reset.


Startup and BIST timing
=======================

After a core reset, the block writes zeros through all macro rows (256
cycles), lets the writes drain (5 cycles), waits ``TIMEOUT`` cycles and then
sets RUNNING. Count the core edges from the rise of ``rst_n`` as under Resets.
BIST_BUSY falls at edge 263, and RUNNING rises at edge ``263 + TIMEOUT``, where
a TIMEOUT of 0 counts as 1. The first fill and demand access can be taken at
edge ``264 + TIMEOUT`` and the first TLB response at edge ``265 + TIMEOUT``.
While RUNNING is 0, fills and demand accesses are ignored, ``tlb_resp_ready``
is low and no new beat is loaded into the prefetch or TLB request port. A beat
already offered stays until it transfers.

A BIST start acts at core edge ``s``, the second core edge after the
``axi_bvalid`` of its COMMAND write rises, which is the first edge at which the
B beat can transfer. It has these effects:

- RUNNING falls and BIST_BUSY rises at edge ``s``, and BIST_RESULT and
  BIST_DONE are cleared.
- From edge ``s + 1`` the queues, the in-flight table, the TLB valid bits and
  pseudo-LRU, the write buffers, the credit and delay queues, the stale flags,
  the filter's epoch counter and the pick start slot are cleared, and the
  chase mask is all ones. Fills sampled at edges ``s - 1`` and ``s`` are
  cleared with the pipeline and counted in neither EV_FILL, EV_CANDIDATE nor
  EV_DEPTH_DROP, although a completion by the fill sampled at ``s - 1``
  counts in EV_COMPLETION. A fill sampled at ``s - 2`` counts, and its
  candidates are then cleared. Unsent requests are removed from the request
  queue, one a cycle, and counted in EV_REQUEST_DISCARD. Counters,
  configuration and the measured prefetch latency are kept.
- A prefetch or TLB request can still be loaded into its port register at
  edge ``s``. A beat offered on either port stays until it transfers. Its
  in-flight entry is gone, so a fill for it later matches nothing, and a TLB
  request is cancelled, so its response is discarded.

The March C- test takes 2,560 cycles and its drain 5 more. BIST_BUSY falls,
BIST_DONE rises and BIST_FAIL shows the result at edge ``s + 2,565``. The block
then waits ``TIMEOUT`` cycles from the later of that edge and the edge ``h`` at
which a beat still offered on the prefetch port transfers. RUNNING rises at
edge ``max(s + 2,565, h) + TIMEOUT``. All macro rows are zero afterwards, as
after startup.


Stop after a failed test
------------------------

This behaviour is that of release 1.2. In release 1.1 the block runs on after
a failed test as after a passed one.

A test that finds a fault ends at edge ``s + 2,565`` with BIST_FAIL at 1, and
RUNNING rises ``TIMEOUT`` cycles later as above. From then on the block is
stopped: no fill is taken, so no candidate, TLB request or prefetch request
arises from one. The stop lasts until the next BIST start or core reset.
STATUS reads 0xD while the block is stopped (0x2D while cancelled TLB requests
are still outstanding). These cases follow:

- The first fill offered at the edge after RUNNING rises, and every later
  one, is ignored and counted nowhere. EV_FILL does not count.
- Demand accesses are taken from RUNNING's rise and counted, the learning
  rounds go on, and the counters keep counting.
- The responses to the TLB requests that the test cancelled are taken from
  RUNNING's rise, discarded and counted in EV_TLB_RESP_DISCARD, and
  FLUSH_BUSY falls once they are in.
- A beat that the prefetch port offered with ``pf_ready`` low when the test
  started stays until it transfers, which may be during the test or after
  it. No other prefetch request transfers after the test.
- A BIST start during the ``TIMEOUT`` wait after a failed test is taken. At
  its edge ``s`` BIST_RESULT is cleared and the new test runs. If it passes,
  fills are taken again from the edge after RUNNING rises.
- A fill sampled at the edge ``s`` of a BIST start during a stop is ignored.
- A BIST start during a stop is taken as at any other time. A passing test
  ends the stop, and a failing one keeps the block stopped with the new
  BIST_RESULT.
- A core reset during a test ends the test, and one during a stop ends the
  stop. Either clears BIST_RESULT, and after startup the block takes fills
  again, because the startup clear compares nothing.
- A control reset alone during a stop returns CTRL.ENABLE to 1 and leaves
  the stop in place, because BIST_RESULT is in the core domain.
- A write to CTRL.ENABLE during a stop is stored and reads back as written.
  The value applies to fills once a passing test or a core reset has ended
  the stop.

In-flight timeout
=================

The fill latency of a prefetch request is the number of ``clk`` cycles from
the edge at which it transfers on the prefetch port to the edge at which
``fill_valid`` is sampled high with its line. An in-flight entry whose request
transferred at edge ``h`` is freed by timeout at edge ``h + TIMEOUT``, unless a
fill has completed it by then.

- A fill with latency up to ``TIMEOUT - 2`` completes the entry.
- A fill with latency ``TIMEOUT - 1`` meets the timeout in the same cycle. The
  fill wins: the entry completes, and no timeout is counted.
- A fill with latency ``TIMEOUT`` or more matches nothing, is scanned as a
  demand fill at depth 0, and its chain can pass depth four. The one
  exception is an entry still waiting to be freed, as given below.

You must therefore program ``TIMEOUT`` above the L2's longest fill latency of a
prefetch that it accepts. The reset value, 2,048 cycles, covers an L2 whose
prefetch fills take at most 2,047 cycles. A larger value costs in-flight
entries when the L2 drops requests (see Latency and throughput) and lengthens
the startup wait. After a core reset, fills are ignored until one timeout has
passed, as given under Startup.

The timer starts at the transfer, not at allocation, so a request held back by
a low ``pf_ready`` never expires before it is sent. Each entry compares its
timer with TIMEOUT, so a new value applies to all entries by the edge at which
the write's B beat transfers.

At most one entry is freed by timeout at each edge, the lowest-numbered first.
Other entries that have reached TIMEOUT are freed at the following edges, one
an edge, and a fill that arrives for such an entry while it waits completes it
and counts in EV_COMPLETION instead of EV_TIMEOUT.


Where requests meet
===================

This section gives the outcome wherever two requests can meet on one line,
page, row or register. Stage names are those of the specification's pipeline.

Two candidates for one line
---------------------------

At I2 a candidate is checked against the issued-line filter first. The filter
lookup searches the macro row read at I1 and the write buffer as it stands at
I2, and an insert made at I2 is in the write buffer one cycle later. A
prefetch candidate that passes the filter is then checked against the valid
in-flight entries, and an entry allocated at I2 is visible to the next cycle's
match.

- Two prefetch candidates for one line, from one fill or from different
  fills: the first allocates and sends one request. The later one is dropped
  and counted in EV_FILTER_HIT, or in EV_INFLIGHT_HIT when the first one's
  insert or the later one's lookup was lost, or the filter entry has aged.
  The in-flight table never holds two entries for one line.
- An evaluate-only candidate and a prefetch candidate for one line: the
  evaluate-only one is not inserted and does not allocate, so the prefetch
  candidate is sent whatever the order. The evaluate-only one is logged too,
  unless it comes after the prefetch candidate's insert and is dropped by the
  filter.
- Two evaluate-only candidates for one line: both are logged, and the later
  log replaces the earlier one in the recent-prefetch table.

A fill and a candidate for one line in the same cycle
-----------------------------------------------------

The completion match at F2 and the in-flight match at I2 both see the table as
it stood at the start of the cycle.

- A fill completes an entry in the cycle in which a candidate for the same
  line is at I2: the candidate is dropped (EV_INFLIGHT_HIT, or EV_FILTER_HIT
  if the filter holds the line), and the entry completes. No second request
  is sent.
- A candidate allocates in the cycle in which a fill of its line, with no
  entry, is at F2: the fill is a demand fill, and the candidate allocates and
  sends its request. The L2 will most likely drop it, and the entry then
  expires.
- An entry is freed in a cycle, by a fill or a timeout: a candidate for its
  line at I2 in that cycle is dropped. The entry can be allocated again from
  the next cycle.

A timeout racing a fill
-----------------------

When the fill's F2 cycle is the cycle in which the entry's timer reaches
TIMEOUT, the fill wins, as given under In-flight timeout. The entry completes,
EV_COMPLETION counts and EV_TIMEOUT does not.

A fill for an entry whose request is still queued
-------------------------------------------------

The fill completes the entry like any other: EV_COMPLETION counts, the
completion is logged for learning, and the fill gives candidates at the entry's
depth plus one. The entry is marked complete and stays allocated. Its request
is still sent, it counts in EV_PREFETCH, and the entry is freed at that
transfer without starting a timer. The measured prefetch latency is not
updated. When the fill's F2 cycle ends at the edge of the request's transfer,
the entry is freed at that edge. While the entry is complete, later candidates
for its line are dropped and fills of its line match nothing. If the L2 fetches
the line again for this request, that fill is a demand fill.

Two fills of one line
---------------------

A fill completes an entry and frees it (or marks it complete) at the end of
its F2 cycle. A second fill of the same line one cycle later or after matches
nothing and is a demand fill.

A demand access and the log of its line
---------------------------------------

A demand access credits a completed prefetch only if it finds the line's log.
With ``f`` the edge at which the completing fill is sampled and ``d`` the edge
at which the demand access is sampled:

- ``d >= f + 3``: the lookup finds the log, unless the lookup or the log was
  lost (EV_RPT_LOST_LOOKUP, EV_RPT_LOST_LOG) or a later log has replaced it.
- ``d <= f + 2``: no credit. For ``d <= f`` the prefetch was late, and for
  the two edges after ``f`` the log is still on its way to the table.

An evaluate-only line waits in the delay queue until ``pf_latency`` cycles have
passed since it entered, where ``pf_latency`` is the fill latency of the last
completed prefetch plus one (64 after a core reset, kept through a BIST run).
The current value is used, not the one at entry. With ``i`` the edge that ends
the line's I2 cycle and ``P`` that value, a demand access sampled at edge
``i + P + 2`` or later finds the line under the same exceptions, and one
sampled earlier does not. Lines leave the delay queue in order, one a cycle,
and the head waits one cycle for each completion log sent in the cycle in which
it could leave, which moves these edges later.

A lookup that hits a pending write
----------------------------------

Lookups search the write buffer as well as the macro row. A demand lookup
whose line waits in the recent-prefetch table's write buffer hits and gives a
credit. A filter lookup whose line waits in the filter's write buffer hits,
subject to the same age rule as a stored entry, and the candidate is dropped.
A lookup hits when its line is in the macro row or in any entry of the write
buffer.

A waiting write takes its bank ahead of a lookup of the same bank once it
has waited long enough: a recent-table log in its eighth cycle in the write
buffer, and a filter insert in its ninth. The first of these cycles follows
the edge that writes the entry into the buffer. A completion log enters the
buffer at edge ``f + 3``, where ``f`` is the edge at which its fill is
sampled, so with a lookup of its bank at every edge, the demand lookups
sampled at edges ``f + 3`` to ``f + 9`` are done and the one sampled at edge
``f + 10`` loses the bank to the log. A lookup that loses its bank is not
done. A demand lookup
counts in EV_RPT_LOST_LOOKUP and gives no credit, and a filter lookup counts in
EV_FILTER_LOST_LOOKUP and lets the candidate on to the in-flight check.

A credit for a row being swept
------------------------------

The score macro does one thing a cycle. A credit's write has first call on it.
Otherwise, while a sweep runs and the credit queue holds work, sweep reads and
credit reads take turns, so a sweep lasts 256 cycles without credits and up to
about 768 cycles when credits keep arriving. A credit whose write reaches a row
before the sweep reads that row counts toward the ending round. A credit whose
write comes after counts toward the next round, because the sweep marks the
row stale. The chase-mask row is written three cycles after the sweep reads
the row, and EV_ROUND counts when row 255 is written.

A credit merges into the queue entry of its signature unless that entry is
being read for its write in the same cycle, and then it takes a new entry. A
credit that would need a ninth entry after the cycle's read is dropped and
counted. A fill reads its chase-mask row as it stood at the start of its F3
cycle, so a row rewritten by the sweep applies from the next fill.

Register writes that change the running pipeline
------------------------------------------------

- ROUND: the round ends at the first demand access that brings the round's
  count to the current ROUND value or above.
- TIMEOUT: applies to all entries, as given under In-flight timeout.
- FILTER_AGE: applies at once to all lookups.
- LEARN: applies from the next row swept.
- CTRL.ENABLE: applies to fills sampled after the edge at which
  ``axi_bvalid`` rises.

A TLB response for a page being looked up
-----------------------------------------

A refill reads the set in the cycle after the response transfers and writes it
in the next, and lookups wait during those two cycles. A response that is
discarded or carries a fault holds lookups for the first of these cycles only.
A candidate whose T1 read came before the write misses and is dropped. Its page
is still outstanding, so no second request is sent. A candidate whose T1 read
comes after the write hits, so the page is not requested again.

A second miss to an outstanding page
------------------------------------

A miss to a page that is waiting or outstanding drops the candidate
(EV_TLB_MISS) and sends no request. This holds for two candidates of one page
in consecutive cycles as well. A miss that finds the miss queue full also drops
the candidate and sends no request. A page whose response carried a fault is no
longer outstanding, so a later miss sends a new request.

A TLB response after a flush
----------------------------

A TLB flush acts at one core edge, the first at which the B beat of its write
can transfer. At that edge all valid bits are cleared, the outstanding
requests are cancelled and the waiting pages that were not yet offered are
removed. The pseudo-LRU state is kept. A request already offered on the port
stays until it transfers and is cancelled too.

- A response for a cancelled page is taken, discarded and counted in
  EV_TLB_RESP_DISCARD. It installs nothing, whether it carries a fault or not.
- A miss to a cancelled page sends no request until that page's response has
  arrived. The next miss after that sends a new request.
- A response for a page with no outstanding request, cancelled or not, is
  discarded in the same way.
- A response for an outstanding page taken at either of the two edges before
  the flush installs nothing. Taken at the edge just before, it counts in
  EV_TLB_RESP_DISCARD. Taken two edges before, it counts in EV_TLB_FAULT if
  it carries a fault and nowhere otherwise.
- Candidates whose way compare (T2) came before the flush edge and that have
  not entered the request queue are discarded without being counted. A
  candidate compared after it misses like any other.
- Requests in the request queue at the flush are removed one a cycle, and each
  frees its entry and counts in EV_REQUEST_DISCARD. No request is loaded into
  the prefetch port at the flush edge or while they are removed. A request
  already offered on the prefetch port stays and is sent.
- The issued-line filter keeps the lines of the removed requests, so those
  lines are not requested again until their filter entries have aged.
- FLUSH_BUSY is 1 while any cancelled request is outstanding. With no request
  outstanding at the flush it does not rise.

No request loaded into the prefetch port at or after the flush edge uses a
translation from before the flush.

An AXI write and read to one register
-------------------------------------

When the AR beat of a read transfers at the same edge as the later of the AW
and W beats of a write to the same register, the read returns the old value.
A read whose AR transfers at least one edge after the write's last beat returns
the new value. Writes to COMMAND and to read-only registers change no value
that a read returns, apart from the status that a command sets.

BIST against traffic
--------------------

A BIST start in mid-traffic stops the pipeline as given under Startup and BIST
timing. No prefetch request is loaded into the port after the edge at which the
test starts until RUNNING is 1 again, and none afterwards comes from a
candidate made before the test. Fills, demand accesses and TLB responses
offered during the test are ignored or wait, and the responses are discarded
when RUNNING returns. The start cancels the outstanding TLB requests, so
FLUSH_BUSY can stay 1 through the test until their responses have been taken
after RUNNING returns.

Commands during a reset
-----------------------

- During a core reset, COMMAND writes are answered OKAY. BIST_START and
  TLB_FLUSH are ignored, because the reset holds the core domain's command
  pulses low, and CLEAR_PHASE_ERROR has no effect, because the reset holds
  PHASE_ERROR clear.
- During a control reset, no AXI transfer takes place, so no command can be
  written. A command whose B beat transferred before the reset is carried out,
  and the reset does not stop a BIST run or TLB flush under way.
- A core reset during a BIST run or TLB flush ends it. BIST_RESULT and
  BIST_DONE are cleared and startup runs.
