=============================================
release-5.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 374ab45, with an empty build
folder and the locked limits beside the checkout, 05:20 UTC on. The run rebuilt A0 from synthesis
to GDS, B0 by its ECO on A0, C0 by its ECO on B0 and ``javari_trb5`` from synthesis to GDS (11
minutes for the four), ran the four sign-off configurations at most two at a time (A0 and then the
derivative in one lane, B0 and then C0 in the other), every own script on each block and the
hand-off views of all four. It took 133 minutes 9 seconds and
ended ``signoff: every step passed but those listed in signoff/pending``, exit 0: the one open step
is the droop estimate of A0, B0 and C0, whose two tiles ``signoff/pending`` lists; the derivative's
estimate passes.

Once C0's sign-off run had ended (07:09), ``make drill`` ran in the same checkout: the drill's RTL
synthesized, its difference from A0's routed netlist derived and four bad inputs refused, the fix
mapped onto spares and routed (5 spares, 8 nets, 13.5 s), its own checks, the proof against the
changed RTL (29 s), the directed simulation and the sign-off command in ``build/signoff-drill``. It
took 40 minutes 28 seconds and exited 0 (``drill: every step passed``).

The rebuilt final DEFs of A0, B0 and C0 are byte for byte those of signoff-7 and release 4.0, and
the derivative's is byte for byte that of trb5-signoff-1. The drill's DEF is byte for byte drill-2's.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL javari_trb_drill (not signed off): 24 passed; not applicable: antenna; not run: bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The four product runs are runs with ``--release``. The lock check passed on each, with the limits
of both blocks present, the four-lane testbench equal to its locked copy and each configuration
including its own locked limits. The goals passed (die area, the period goals of B0 and C0, and the
derivative's 435 cycles a treelet), and the record check held every main figure within 2% of
``runs/signoff.csv``: signoff-7's rows for the four-lane revisions and trb5-signoff-1's for the
derivative.

Memory
======

The machine's used memory, sampled every 5 s, peaked at 26.5 GB 33 minutes in, with A0's and B0's
sign-off runs side by side; the largest process, python3, reached 8.6 GB. The derivative's run and
C0's ran side by side later without passing that peak, and the drill's sign-off run started once
C0's had ended, so no more than two sign-off runs went at once.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
     - C0
     - ``javari_trb5``
   * - ``check-floorplan``
     - pass, 52.28% planned
     - pass
     - pass
     - pass, 52.09% planned, 54.22% placed
   * - ``b0-check``, ``c0-check`` (cells touched since A0, limit 5%)
     - --
     - pass, 16 of 54,078, 1 round
     - pass, 422 (0.78%), 3 rounds
     - -- (no ECO)
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 333.5 ps, skew 64.3 ps
     - pass, the same
     - pass, the same
     - pass: ``clk`` 342.7 ps, skew 64.0 ps; ``axil_clk`` 321.6 ps, skew 8.1 ps
   * - ``check-slvt``
     - pass, 4.26%
     - pass, 4.28%
     - pass, 4.62%
     - pass, 0.79%
   * - ``scan-sim``, ``reset-x``, ``reset-x-netlist``
     - pass (8 of 8 chains; 17 of 17 outputs known)
     - pass
     - pass
     - pass (8 of 8 chains; 17 of 17 outputs known)
   * - ``equivalence-routed``
     - EQUIVALENT, 30 s
     - EQUIVALENT, 28 s
     - EQUIVALENT, 29 s
     - EQUIVALENT, 30 s (the placed netlist 29 s)
   * - ``power-groups`` (standard-cell power at TT)
     - pass, 7.262 mW (limit 7.62)
     - pass, 7.531 mW (limit 7.90)
     - pass, 7.967 mW (limit 8.30)
     - pass, 8.448 mW (limit 8.4548 at 375 cycles)
   * - ``hold-buffers``
     - pass, 2,149 (651 on SRAM inputs)
     - pass, the same
     - pass, the same
     - pass, 2,057 (668), limits 2,279 and 871
   * - ``check-spares``
     - pass
     - pass
     - pass
     - pass
   * - ``loop-probe``
     - --
     - --
     - --
     - pass, 12 tests, and 4 broken ones fail
   * - ``decap-estimate``
     - open: 84.61 and 77.45 mV against 67.31 mV, listed
     - open: 84.66 and 77.49 mV, listed
     - open: 84.52 and 77.36 mV, listed
     - pass, worst tile 27.56 mV against 154.38 mV
   * - hand-off views, read back
     - pass
     - pass
     - pass
     - pass

The hand-off read-back printed 288 passing check lines and no failure over the four blocks.

Against release 4.0
===================

A0, B0 and C0 are release 4.0's databases, rebuilt byte for byte, and their figures are signoff-7's
(the README's table). The derivative against B0 at the same frequency:

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (release 4.0)
     - ``javari_trb5`` (release 5.0)
   * - cost lanes, macros, die
     - 4, 11, 29,450.8 um2
     - 5, 13, 31,650.7 um2
   * - cycles a treelet (workload)
     - 421
     - 375
   * - setup at SS, hold at FF (ps)
     - +19.3, +10.1
     - +38.2, +10.4
   * - standard-cell power, TT (mW), energy a treelet
     - 7.531, 3.730 nJ
     - 8.448, 3.727 nJ
   * - power on the workload, TT (mW, estimate)
     - 52.2
     - 60.4
   * - hold buffers, all / SRAM inputs
     - 2,149 / 651
     - 2,057 / 668
   * - ``clk`` insertion / skew (ps)
     - 333.5 / 64.3
     - 342.7 / 64.0
   * - static drop VDD / VSS (estimate)
     - 2.47% / 1.45%
     - 1.27% / 0.67%
   * - droop estimate, worst tile against target (mV)
     - 84.7 against 67.3 (open)
     - 27.6 against 154.4

Every figure of the README's table was compared with this run's reports and own scripts. The four-lane figures equal signoff-7's, the bench's
simulation time aside, and the derivative's equal trb5-signoff-1's but the mutant score, which is
93.3% with the bench's ``fifo5`` case (90.0% before it) and the simulation time. The README gives
the derivative's column from trb5-signoff-1 with this run's mutant score.

The drill's run checks the groups lock, design, logic, timing, layout and decks, ``frozen`` with
``base_layers`` among them, and so ends ``SIGNOFF PARTIAL``, as in release 4.0.
