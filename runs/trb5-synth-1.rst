===============================================
trb5-synth-1: first synthesis of the derivative
===============================================

The first synthesis of ``javari_trb5`` (``make DESIGN=javari_trb5 synth``, commit f6ad003, at SS
with the LVT and RVT libraries and ``clk`` at 1,176.5 ps). It gave 50,795 cells, 11,789 of them
registers, and 14,432.9 um2 with the thirteen macros (6,974.5 um2 of them), 7,458 um2 of standard
cells at their plain size. The synthesis estimate met 1,176.5 ps with 23 ps to spare. The
four-lane netlist, synthesized from the same commit, is byte for byte the one of the RTL freeze
(the synthesis script only gained the top module as an argument).

The estimate was formed from the four-lane netlist of the same RTL: a fifth lane as large as the
mean of the four (1,359 cells), a min-cost tree that grows with its compares (ten pairs and five
compares with the running minimum against six and four, so 1.5 times 1,718 cells), an enumerator
that grows with its lane windows (1.25 times 2,279), and every other unit as at four lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - four lanes (cells)
     - five lanes, estimate
     - five lanes, synthesized
     - area at five lanes (um2, with macros)
   * - subset bounds
     - 18,176
     - 18,176
     - 18,500
     - 2,640.7
   * - cost lanes
     - 5,435 (4)
     - 6,794 (5)
     - 6,959 (5, 1,375 to 1,408 each)
     - 4,339.8 (10 replicas)
   * - min-cost tree
     - 1,718
     - 2,577
     - 2,125
     - 270.1
   * - enumerator
     - 2,279
     - 2,849
     - 2,655
     - 338.7
   * - finalize
     - 3,790
     - 3,790
     - 3,899
     - 597.2
   * - split store
     - 2,472
     - 2,472
     - 2,472
     - 650.2
   * - cost loop's own control
     - 182
     - 182
     - 209
     - 10.6
   * - topology emitter
     - 6,255
     - 6,255
     - 6,444
     - 1,083.2
   * - leaf queue, node queue
     - 4,264
     - 4,264
     - 4,261
     - 3,752.0
   * - register block, counters, clocking, top, area table
     - 3,293
     - 3,293
     - 3,271
     - 750.4
   * - total
     - 47,864
     - 50,652
     - 50,795
     - 14,432.9

The derivative is 2,931 cells (6.1%) larger than the four-lane block and 0.3% over the estimate.
The min-cost tree came out smaller than its estimate because synthesis shares the compares of a
lane against its neighbours; the bounds unit and the emitter moved by about 2% with the tighter
period. Nothing was cut or padded. The locked cell ceiling is 104,000.

The outline follows from this netlist as the four-lane one did from its freeze: 8,473.4 um2 of
standard cells at scan size, about 145 um2 of taps, 86.8 um2 of spares and 6,974.5 um2 of macros at
52% ask for 30,152 um2 of core, and 522 rows of 3,955 sites give a 3:2 die of 217.890 x 145.260 um
(specification, The five-lane derivative).
