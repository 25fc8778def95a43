=============================================
release-1.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit f6243b2, with an empty build
folder. That commit is the netlist freeze 347c7bc with its records, the fixes of the make recipe
in 6f6382e, the AXI checks of the bench (axil-mc-1) and the routed-netlist proofs against the RTL.
The run rebuilt A0 from synthesis to GDS and B0 by its ECO, ran both sign-off configurations side
by side on 4 jobs each, then every own script on each revision and the hand-off views. It took
62 minutes 46 seconds (10:02 to 11:05 UTC) and ended ``signoff: every step passed``, exit 0. The rebuilt
final DEFs of A0 and B0 are byte for byte those of signoff-3 and b0-1, and the ECO again took one
round and touched 53 cells.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both are runs with ``--release``, so their ``record`` check held every main figure within 2% of
the committed rows of signoff-3 and b0-1, and it passed. The lock check is not applicable in a
clone that has no copy of the locked limits beside it; it passed in signoff-3 and b0-1 and runs in
CI.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
   * - ``check-floorplan`` (outline, utilization, pins, macros, chains, layers)
     - pass
     - pass
   * - ``b0-check`` (cells touched, SLVT share)
     - --
     - pass: 0 added, 8 resized, 45 Vt-swapped, 0 moved; 53 of 67,388 (0.08%), SLVT 0.99%, 1 round
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 313.9 ps, skew 37.0 ps; ``axil_clk`` 312.1 ps, skew 20.3 ps
     - pass, the same figures
   * - ``check-slvt``
     - pass, 639 cells, 0.95%
     - pass, 666 cells, 0.99%
   * - ``scan-sim`` (final netlist, final chain order)
     - pass, 8 of 8 chains, 11,524 flops
     - pass, 8 of 8 chains
   * - ``reset-x`` (RTL) and ``reset-x-netlist`` (routed netlist)
     - pass, pass: 17 of 17 control outputs known
     - netlist pass: 17 of 17 known
   * - ``equivalence-routed`` (routed netlist against the RTL)
     - pass, equivalent in 23 s
     - pass, equivalent in 25 s
   * - ``handoff`` (views of both revisions, read back)
     - pass, 142 read-back checks over both
     - pass

Earlier attempts
================

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - result
   * - b260405
     - 70 min 28 s
     - both ``SIGNOFF PASS`` with ``--release``; two B0 own steps failed on faults of the make
       recipe (``check_floorplan`` counted the filler cells of the routed DEF as utilization,
       92.67%, and ``b0-check`` was given ``RUN=b0`` and looked for its A0 start in ``build/b0``),
       fixed in 6f6382e
   * - 0f5307e
     - 69 min 43 s
     - both ``SIGNOFF PASS`` with ``--release``, every own step passed (``signoff: every step
       passed``), the same databases and figures as this run

The run of 0f5307e closed the gap that the first left. The bench and the make recipe changed
after it, so the release is the run of f6243b2 above.

Mutant survivors
================

The mutant draw is that of signoff-3, and the same five mutants survive. The sign-off command
tried to prove each equivalent and did not finish within its time limit, so the reasons below are
reasoning, not proofs.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no bench run can catch it
   * - bit 3 of an exponent difference inverted in ``a_exp_diff > 31`` (``trb_fp32_add``)
     - 31 is ``0001_1111``, so the comparison depends only on bits 7 to 5; no value crosses 31 when
       bit 3 is inverted
   * - bit 4 of the first operand of ``open_split | lane_split[e]`` stuck at 0 (``trb_min_tree``)
     - the OR's result is taken only when lane ``e`` wins the open subset, and its first operand
       then holds the running minimum's split and those of the lanes before ``e`` in that subset,
       each only if it also won. Lane ``e`` winning needs its sum strictly below the running
       minimum and below each earlier lane of its subset, while each of those needs the opposite
       comparison, so at most one of them wins and the operand is zero whenever it is used. Before
       this analysis the survivor was listed as unexplained
   * - reset value of the enumerator's start strobe (``trb_partition_enum``)
     - its only effect is one extra sample into a shadow scale set that nothing reads before it is
       sampled again
   * - bit 6 of the split entry of subset {0, 6} stuck at 0 (``trb_split_store``)
     - the lower part of a split holds the lowest leaf, so the only split of {0, 6} is {0} and bit
       6 is always 0
   * - control draw: a lane's ``stage_valid[1]`` stuck at 1 as a register enable (``trb_cost_lane``)
     - the adder takes its operands unconditionally on the next edge, so a load in a slot whose
       valid bit is clear changes only a sum that travels with a clear valid bit and is never used

Against the README
==================

Every figure in the README's table was compared with this run's reports. The sign-off slacks,
drop, utilization, DRC, coverage and mutant figures of both revisions equal those of signoff-3 and
b0-1, since the databases are identical, and the own scripts' figures above equal the README's.
Power differs: 57.0 mW for A0 and 58.3 mW for B0, against 56.8 and 58.2 mW, because the bench's
input overlay now toggles the AXI inputs in the workload run that gives the activity. The README
gives both.
