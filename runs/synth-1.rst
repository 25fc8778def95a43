=================================
synth-1: first synthesis by unit
=================================

The first synthesis of the whole RTL at ``LANES`` = 4, at SS with the LVT and RVT libraries
(``make synth``, commit b47501b; the netlist is the same byte for byte as the one the first
placement used). It gave 62,160 cells, 11,567 of them registers, and 8,390 um2 of standard cells
beside 6,272 um2 of macros. The synthesis estimate met 1,219.5 ps with 14 ps to spare.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - estimate (cells)
   * - subset bounds
     - 21,800
     - 2,915
     - 16,000
   * - cost loop (enumerator 2,661, four lanes 1,445 to 1,485 each, min tree 2,100, finalize 4,870, split store 6,279)
     - 21,960
     - 5,692 (with 8 macros)
     - 15,000 without the split store
   * - topology emitter
     - 9,026
     - 1,251
     - 13,000 with the split store and queues
   * - leaf queue
     - 2,948
     - 1,933 (with its macro)
     -
   * - node queue
     - 2,882
     - 1,957 (with its macro)
     -
   * - register block, counters, clocking, top
     - 3,535
     - 729 (with the area table)
     - 4,000
   * - total
     - 62,160
     - 14,521
     - 48,000

Choice of ``LANES``
===================

Four lanes give 62,160 cells. A fifth lane adds one lane tile (about 1,500 cells) and widens the min
tree and the enumerator; a synthesis of the loop group alone grew from 22,600 to 24,300 cells, so
five lanes would come to about 64,000. Four is the nearer to the 50,000 estimate, and it meets the
throughput (421 cycles a treelet against 480), so ``LANES`` stays 4.

The count is 24% over the estimate. The excess lies in three places: the bounds unit (36 total-order
comparators, six FP32 units and a 16-entry area FIFO, about 5,800 over its estimate), the split
store (1,920 flops and their read multiplexer, which the estimate had folded into the queues) and
the emitter, whose six node boxes each need six comparators. Nothing was added to reach a size and
no function was cut; the figure stands as the first synthesis gives it, and the placed area, not the
count, sizes the outline.
