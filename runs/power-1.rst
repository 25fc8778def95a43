====================================================
power-1: where the standard cells' power goes
====================================================

Release 1.0 (commit f6243b2) gave 57.0 mW on the workload at TT for A0 and 58.3 mW for B0, and the
sign-off's power report lists every instance. This record splits those figures by group with
``scripts/power_groups`` and measures, for every register group that shares a load enable, its
width and how often it loads, so that the clock gating of release 1.1 follows from the numbers.
The power folders, registers and DEFs are those of the release-1.0 run (clean clone of f6243b2).

.. code-block:: text

   power_groups: power_mw 56.981 mW less macro_power_mw 43.859 mW (Liberty 24.359, stated 19.500)
   power_groups: standard-cell power 13.122 mW (sum of its groups 13.122 mW)
   power_groups: FAIL, standard-cell power 13.122 mW is over 10.5 mW

Power by group
==============

All figures are mW on the workload at TT, the sign-off's own activity. The SRAMs' share is
``macro_power_mw``: the Liberty part of the eleven macros plus the figures that the limits state
for them (9 x 1.5 + 2 x 3.0 mW). Standard-cell power is ``power_mw`` less that share, and its
groups add up to it exactly. B0 is 1.037 times A0 throughout, the ratio of the two clocks.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - A0
     - B0
   * - SRAMs (Liberty 24.36 / 25.22, stated 19.50)
     - 11
     - 43.86
     - 44.72
   * - registers behind a unit gate, with a load enable
     - 7,322
     - 3.22
     - 3.34
   * - registers behind a unit gate, without a load enable
     - 2,395
     - 2.03
     - 2.11
   * - registers on the free clock (queues, counters, top)
     - 1,811
     - 1.80
     - 1.87
   * - clock tree buffers (11 of them the SRAM clock buffers, 0.15 mW)
     - 435
     - 3.22
     - 3.34
   * - clock gates and lockup latches
     - 22
     - 0.02
     - 0.02
   * - repair and port buffers
     - 2,905
     - 0.47
     - 0.48
   * - hold buffers
     - 2,163
     - 0.11
     - 0.12
   * - other logic, remapped logic and scan hop buffers
     - 50,327
     - 2.26
     - 2.34
   * - standard-cell power
     -
     - 13.12
     - 13.61

Registers and the tree that feeds them take 10.27 mW of the 13.12, nearly all of it internal power
of the clock pins and of the leaf buffers. Standard-cell leakage is 0.05 mW, so threshold voltage
is no lever here. By unit the registers split as the bounds unit 2.14 mW (3,563 flops), the cost
loop band 1.53 mW (finalize, enumerator and min tree, 1,403 flops), the four lane tiles 0.29 mW
each, the queues 1.50 mW, the counters 0.24 mW, the split store 0.28 mW and the emitter 0.16 mW.
The unit gates open in 54% of the cycles for the bounds unit, 98% for the loop band, 90 to 94% for
the lanes, 14% for each split bank and 9% for the emitter, so behind them most flops are still
clocked in cycles in which they do not load. A flop with a load enable is built as a multiplexer
that feeds its own output back, and is clocked every cycle its unit is.

Hold buffers
============

``scripts/hold_buffers`` classifies every hold buffer by the pins it serves, as the hold study
did; run on that study's database it gives its figures exactly (1,479 / 66 / 519 / 0 of 2,064).

.. list-table::
   :header-rows: 1

   * - class
     - buffers, release 1.0
     - endpoints
   * - SRAM inputs
     - 1,372
     - 715
   * - scan inputs (SI)
     - 59
     - 54
   * - functional D pins
     - 728
     - 907
   * - scan enable, clock-gate enables, ports
     - 4
     - 9,900 (three buffers on the scan-enable tree)
   * - all
     - 2,163
     -

A0 and B0 have the same buffers. The SRAM class fell from 1,479 in the hold study to 1,372 with the
later shift-mode repairs, and the D class rose by 209.

Load enables on the workload
============================

The register groups were found from the RTL (flattened, each register bit grouped by the clock
and the enable net that loads it) and each enable was counted on the testbench's workload run,
20,731 cycles, by a monitor beside the unchanged testbench. The idle figure is bits clocked in a
cycle without loading, width times the gate's duty less the enable's. The full table of 440 groups
is ``build/power-1/survey.tsv``.

.. list-table::
   :header-rows: 1

   * - unit and group
     - bits
     - loads in % of cycles
     - idle bits a cycle
   * - bounds pipeline (tree, bound, extent, FP stages), no enable, valid 29.4%
     - 1,570
     - --
     - 845
   * - bounds leaf keys (7 x 192)
     - 1,344
     - 0.23
     - 720
   * - finalize shadow scales
     - 448
     - 0.23
     - 436
   * - enumerator and finalize pipeline, no enable
     - 436
     - --
     - 426
   * - leaf-queue skid entries
     - 384
     - 0.81
     - 381
   * - split store entries (240 x 8)
     - 1,920
     - 0.12 each
     - 268
   * - bounds area FIFO (16 x 32)
     - 512
     - 1.84
     - 266
   * - node-queue write data and read-ahead beats
     - 682
     - 0 to 1.39
     - 676
   * - leaf-queue write data and input register
     - 389
     - 1.62
     - 383
   * - emitter node boxes
     - 1,152
     - 0.43
     - 101
   * - lane adder stages, no enable (each lane)
     - 80
     - --
     - 72 to 75
   * - counters (five of six)
     - 32 each
     - 0 to 1.4
     - about 32 each
   * - lane read registers (each lane)
     - 66
     - 53 to 60
     - 23 to 24
   * - lane write data (each lane)
     - 32
     - 29.4
     - 19 to 21
   * - min-tree running minimum
     - 39
     - 49.8
     - 19
   * - busy-cycle counter
     - 32
     - 98
     - 1

What follows
============

A flop clock pin costs about 0.85 fJ a cycle at TT and a gate about 1.5 to 2 fJ, so a gate pays
where its width times its idle share is well above two. The groups above, largest first, are gated
in release 1.1 (see the specification, *Scan and clock gating*). Left alone: the busy-cycle
counter, which counts in 98% of the cycles; the register block, whose gate is already closed
outside AXI transfers; the enumerator's write schedule, which shifts every cycle while a treelet is
in the loop, so that a gate for each entry would need a slot decode whose branches the bench never
reaches for slots 0 to 8; and groups too narrow or too busy to pay, the lane tags and addresses
(9 to 16 bits), the enumerator's decision and walk registers and finalize's split holds (7 bits).
The hold buffers on SRAM inputs are the largest hold class, and are taken up by the SRAM clock plan
of release 1.1 (see run clock-1).
