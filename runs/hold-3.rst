=====================================================
hold-3: hold buffers and clock after the counter fix
=====================================================

The counter fix (commit 71b9050) changes a few registers of the leaf queue, but synthesis drew the
whole netlist anew: 47,633 cells against 47,864, with other cells in every unit, the FP32 adders
included. The flow of d4a3ce2 on that netlist (``make final``, ``make DESIGN=javari_trb5 final``)
met timing in the router's sessions, but its hold buffers went far over their limits:

::

  hold_buffers: 3160 hold buffers in build/place/13_final.odb
  hold_buffers: FAIL, 1136 buffers on SRAM inputs, more than 740
  hold_buffers: 2811 hold buffers in build/trb5/place/13_final.odb
  hold_buffers: FAIL, 2811 hold buffers in all, more than 2309

The same flow on the old netlist, built again here from a clean clone of d4a3ce2, gives release
5.0's 2,149 and 2,057 to the buffer, so the machine is not the cause. ``make hold-branches`` by
class, four-lane block:

.. list-table::
   :header-rows: 1

   * - class (endpoint, launch -> capture)
     - old netlist
     - new netlist, flow of d4a3ce2
     - new netlist, flow of 9c81f29
   * - D, register block -> finalize shadow registers
     - 137
     - 759
     - 564
   * - D, treelet ports -> gated registers
     - 586
     - 730
     - 579
   * - D, gated group -> gated group
     - 379
     - 185
     - 186
   * - SRAM inputs from gated groups
     - 421
     - 853
     - 373
   * - SRAM inputs from registers two gates deep
     - 139
     - 184
     - 183
   * - all
     - 2,149
     - 3,160
     - 2,287

Two causes showed in the clock-tree stage's log. The leaf queue's macro could not climb from its
leaf (one level up loaded that net by 11 ps, a delay buffer gave worse hold) and stayed at -28.5 ps
of hold at FF, which is the derivative's case of trb5-route-1. And the taps of the finalize shadow
gates were refused, since the gate's wire loaded the cost loop gate's net by 34 ps; the stage then
gave up instead of trying a delay buffer.

Fixes, each run from synthesis to the final database in a folder of its own:

* x1: a gate tap refused for load goes through one delay buffer beside the tapped net's driver, as
  the macro plan already did, and the four-lane block takes the derivative's ``macro_feed_gates``
  and 20 ps ``gate_tap_margin``. Both shadow gates then move up and have no D pin under 15 ps on the
  tree's estimates; the leaf queue lands at +6.0 ps at FF. Kept (commit 9c81f29).
* x2: x1 with the taps' hold target at 25 ps. The shadow registers launch into the finalize logic as
  well, whose ends then count as short, so the taps stop early, and the ports' class grows.
* x3: x1 with the tree builder's skew bound at 20 ps instead of 30.
* x4: x1, and a gate whose registers launch into more short ends than they take in is delayed
  through buffers instead. Every such delay was refused by its own rule on the tree's estimates, so
  the database equals x1's, and the code was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - four-lane hold buffers (limit 2,163)
     - on SRAM inputs (limit 740)
     - derivative hold buffers (limit 4.0% of its cells)
     - on SRAM inputs (limit 871)
   * - flow of d4a3ce2
     - 3,160
     - 1,136
     - 2,811 (2,309)
     - 776
   * - x1
     - 2,287
     - 646
     - 2,759 (2,307)
     - 794
   * - x2
     - 2,500
     - 767
     - 2,389
     - 1,002
   * - x3
     - 2,823
     - 764
     - 2,974
     - 863
   * - x4
     - 2,287 (as x1)
     - 646
     - 2,759 (as x1)
     - 794

The shadow class stays near 560 in every run on the new netlist. On the tree's estimates x1 leaves
every shadow D pin at 15.1 ps or more, and the repair before routing adds none, but at global route
the pins read under the 10 ps that the repair there keeps, and it pads 448 of them (927 buffers in
that step alone). Routed and extracted, the worst of them has +18 ps. The old netlist's tree
clocked the register block 4.6 ps before the shadow registers at FF, x1's 12.6 ps, from a tree
built on a different placement, and the count follows that difference.

To see how far the count moves with the placement alone, x8 took the old netlist of d4a3ce2 with
eight buffers added in the leaf queue (on the D inputs of the two counter event registers, so the
function is the same) through the flow of d4a3ce2: 2,278 hold buffers, 650 on SRAM inputs, against
2,149 and 651 without them. Release 5.0's count was at the low edge of what this flow gives; the
four-lane target of 2,163 stays open in ``signoff/pending``.

Derivative
==========

The derivative has the same shadow and port classes, and two more targets moved with its tree.
On the flow of 9c81f29 (x1t) its ``clk`` reached its latest register at 351.7 ps, over the 350 ps
limit: the tree builder stood its root 54 um from the pin (9.7 um on the old netlist), and its own
report put every sink 20 ps later (335.0 to 360.1 ps against 312.5 to 342.0 ps). Its standard-cell
power rose from 8.448 to 8.837 mW against the 8.455 mW limit: the clock tree (2.13 against
1.91 mW), repair buffers (0.42 against 0.30 mW) and hold buffers (0.15 against 0.11 mW).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` insertion / skew (ps)
     - hold buffers (limit 2,305 to 2,325)
     - on SRAM inputs (limit 871)
     - standard-cell power (limit 8.455 mW)
   * - old netlist
     - flow of d4a3ce2
     - 342.7 / 64.0
     - 2,057
     - 668
     - 8.448
   * - x1t
     - flow of 9c81f29
     - 351.7 / 67.7
     - 2,759
     - 794
     - 8.837
   * - x2t
     - taps' hold target 25 ps
     - 350.3 / 60.3
     - 2,389
     - 1,002
     - --
   * - x3t
     - skew bound 20 ps
     - 367.0 / 65.0
     - 2,974
     - 863
     - --
   * - x5t, x9t
     - skew bound 40 ps, 35 ps (the same tree)
     - 342.9 / 76.7
     - 2,710
     - 979
     - 8.675
   * - x6t
     - clock gates ``ICGx4`` ahead of the tree
     - 362.8 / 71.9
     - 3,290
     - 744
     - --
   * - x7t
     - gates of registers later than 360 ps on the estimates climb their branch
     - 363.3 / 94.1
     - --
     - --
     - --
   * - x10t
     - sink clusters of at most 32
     - 375 (tree builder's own report)
     - --
     - --
     - --

Under a bound of 35 ps or more the builder stands its root at the pin and the whole tree comes
about 20 ps earlier, so the insertion limit is met with 7.1 ps to spare; the price is a register
spread of 75.5 ps on the tree's estimates, over the 70 ps budget of the SRAM taps, which then
cannot climb, so the SRAM inputs take 979 buffers. x7t moved the cost loop's unit gate up a level
and with it every gate behind it, which spread the tree to 94 ps; x10t gave more leaf buffers, not
fewer. Neither was kept. The derivative takes the 35 ps bound (``flow/javari_trb5.tcl``), which
meets the specification's insertion and skew limits, and its hold-buffer and power targets stay
open in ``signoff/pending`` with x9t's figures.
