First synthesis and the in-flight size
======================================

The first synthesis of the full RTL ran at the real clock (943 ps, SS
libraries of all three Vt flavours, the functional constraints) with the
in-flight table at its planned 32 entries. The table was then synthesized at
40, 44 and 48 entries to find the size that comes nearest the planned 50,000
cells.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated miss (ps)
   * - 32
     - 45,500
     - 11,840
     - 12,699.3
     - 43
   * - 40
     - 48,497
     - 12,481
     - 13,156.5
     - 46
   * - 44
     - 50,229
     - 12,797
     - 13,402.8
     - 52
   * - 48
     - 51,458
     - 13,113
     - 13,591.8
     - 47

An entry costs about 370 cells, so 44 entries is the nearest size and the RTL
default was set to 44. The design needs no correction of its planned size.

Synthesis inferred 2,208 clock gates (ICGx1) for 11,285 of the register bits.
The estimated miss is synthesis's own estimate of the layout, before any
repair. Its latest path in every run ran from the core reset synchronizer's
second stage to ``tlb_resp_ready``, through the reset's fanout and the gate
that holds the handshake output low during reset. The first placement (run 002)
showed that repair closes it, so the RTL was not changed for it.

The runs at 40, 44 and 48 entries used a copy of the synthesis script with the
parameter set on the command line and four threads. The counts are the ones
that synthesis printed. Nothing else was checked on those netlists.
