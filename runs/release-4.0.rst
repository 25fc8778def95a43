=============================================
release-4.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit a5f7241, with an empty build
folder and the locked limits beside the checkout. The run rebuilt A0 from synthesis to GDS with the
spares and decaps, B0 by its ECO on A0 and C0 by its ECO on B0, ran the three sign-off configurations
at most two at a time (A0 in one lane, B0 and then C0 in the other), every own script on each
revision and the hand-off views of all three. It took 127 minutes 22 seconds (22:04 UTC on) and
ended ``signoff: every step passed but those listed in signoff/pending``, exit 0: the one open step
on each revision is the droop estimate, whose two tiles ``signoff/pending`` lists.

Once A0's sign-off run had ended (23:10), ``make drill`` ran in the same checkout beside C0's run:
the drill's RTL synthesized, its difference from A0's routed netlist derived (``scripts/eco_diff``)
and four bad inputs refused, the fix synthesized onto the spare masters, the metal-only ECO on A0's
final database (35 s with its GDS), its own checks, the directed simulation and the sign-off command
in ``build/signoff-drill``. ``make drill`` took 42 minutes 36 seconds and exited 0 (``drill: every
step passed``).

The rebuilt final DEFs of A0, B0 and C0 are byte for byte those of signoff-7, and the drill's DEF
is byte for byte drill-2's. The B0 ECO again took one round (16 cells), and the C0 ECO three rounds
of Vt swaps (405, 1 and 2 cells). The derived fix is the one of drill-2: one changed point and one
new register, rewired on two nets within 1 um of the counter's clock gate, 5 spares of cluster 40,
8 nets rerouted in 17.1 s, 104 um of wire before and 122 um after, proved equal to the changed RTL
in 33 s.

Commit a5f7241 differs from b059694 in the drill's stage (``scripts/eco_diff`` and
``flow/drill.mk``, with the hand-written fix module and connection table gone from
``tests/cases/drill``), and in documents and records; none of them is an input of a layout stage
of A0, B0 or C0.

Two earlier runs of the same kind stand as history. The run of b059694 (115 minutes 55 seconds,
17:43 UTC on) gave the same verdicts, figures and DEFs and ended the same way, exit 0; its drill took
the fix written by hand (drill-1's DEF) and took 47 minutes. The run of 69bfebe (130 minutes 27
seconds, 15:12 UTC on) gave the same verdicts and figures but ended ``signoff: FAIL``, exit 2: the
decap-estimate step read make's exit code, which is 2 for any failed recipe, instead of the
estimate's own 1, so it took the listed tiles for an estimate that could not run. Commit 094f750
makes the step read the estimate's own status.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL javari_trb_drill (not signed off): 24 passed; not applicable: antenna; not run: bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The three product runs are runs with ``--release``. The lock check passed on each, with the limits
holding the die to the fixed outline and the testbench equal to its locked copy. The goals passed
(die area, and the period goals of 1.1765 ns for B0 and 1.1111 ns for C0), and the record check held
every main figure within 2% of ``runs/signoff.csv`` (signoff-7). Every figure of the three reports equals signoff-7's, the bench's simulation time aside.

The drill's run checks the groups lock, design, logic, timing, layout and decks and so ends
``SIGNOFF PARTIAL``: the function group (bench, coverage, mutants, netlist simulations), the goals
and the record are left out, because the locked bench checks the product's counters, which the
drill changes on purpose.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 189 s
   PASS  placement    4 of 4 items passed, 245 s
   PASS  frozen       5 of 5 items passed, 294 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 667 s
   PASS  routing      5 of 5 items passed, 807 s
   PASS  parasitics   3 of 3 items passed, 874 s
   PASS  electrical   13 of 13 items passed, 875 s
   PASS  slack        36 of 36 items passed, 878 s
   PASS  corners      11 of 11 items passed, 878 s
   PASS  crossings    6 of 6 items passed, 906 s
   PASS  macros       11 of 11 items passed, 962 s
   PASS  power        3 of 3 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1855 s
   PASS  exceptions   3 of 3 items passed, 2056 s
   PASS  constrained  19 of 19 items passed, 2057 s
   PASS  clocks       13 of 13 items passed, 2057 s
   PASS  sdc          20 of 20 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2265 s

Memory
======

The machine's used memory, sampled every 5 s, peaked at 39.4 GB 10 minutes in, with three sign-off
runs at once: this run's A0 and B0 runs and the sign-off run of drill-2, which was ending its last
40 minutes in the working tree. The largest process, python3, reached 9.6 GB then. Once drill-2 had
ended, the peak was 29.4 GB (C0's run and the drill's beside it) and the largest process 7.9 GB. The
run of b059694 peaked at 29.8 GB, that of 69bfebe at 28.4 GB, each with its drill beside C0's run.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
     - C0
   * - ``check-floorplan`` (planned utilization 51.5% to 52.4%, with the spares)
     - pass, 52.28%
     - pass, 52.28%
     - pass, 52.28%
   * - ``b0-check``, ``c0-check`` (cells touched since A0, limit 5%; spares and decaps kept)
     - --
     - pass, 16 of 54,078 (0.03%), 1 round; 720 spares and 5,461 decaps kept
     - pass, 422 (0.78%) through B0's DEF, 3 rounds; 720 spares and 5,461 decaps kept
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 333.5 ps, skew 64.3 ps; ``axil_clk`` 330.1 ps, skew 26.1 ps
     - pass, the same figures
     - pass, the same figures
   * - ``check-slvt``
     - pass, 4.26%
     - pass, 4.28%
     - pass, 4.62%
   * - ``scan-sim``, ``reset-x``, ``reset-x-netlist``
     - pass (8 of 8 chains; 17 of 17 outputs known on the RTL and the netlist)
     - pass
     - pass
   * - ``equivalence-routed``
     - EQUIVALENT, 34 s
     - EQUIVALENT, 31 s
     - EQUIVALENT, 30 s
   * - ``power-groups`` (standard-cell power at TT)
     - pass, 7.262 mW (limit 7.62)
     - pass, 7.531 mW (limit 7.90)
     - pass, 7.967 mW (limit 8.30)
   * - ``hold-buffers``
     - pass, 2,149 (651 on SRAM inputs)
     - pass, the same
     - pass, the same
   * - ``check-spares``
     - pass, 720 spares tied, open and in place
     - pass
     - pass
   * - ``decap-estimate`` (own target 67.3 mV)
     - open: 2 tiles over (84.6, 77.5 mV), listed in ``signoff/pending``
     - open: the same tiles (84.7, 77.5 mV)
     - open: the same tiles (84.5, 77.4 mV)
   * - hand-off views with the spare map, read back
     - pass
     - pass
     - pass

The three ``decap-estimate`` steps ran the estimate, found the two tiles over the 67.3 mV target
(A0 84.61 and 77.45 mV, B0 84.66 and 77.49, C0 84.52 and 77.36) and, since ``signoff/pending`` lists
them, reported ``signoff: OPEN`` for each, as the step should. The routed netlists were proved
equal to the RTL in 34, 31 and 30 s, and all three hand-offs passed their read-back checks.

Against release 3.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (A0 / B0 / C0)
     - release 4.0 (A0 / B0 / C0)
   * - setup at SS (ps)
     - +49.9 / +19.4 / +19.0
     - +56.9 / +19.3 / +16.6
   * - hold at FF (ps)
     - +10.3
     - +10.1
   * - standard-cell power, TT (mW)
     - 7.194 / 7.461 / 7.895
     - 7.262 / 7.531 / 7.967, with 0.050 / 0.052 / 0.055 of spares; decaps 0.000065 mW more
   * - power on the workload, TT (mW, estimate)
     - 51.0 / 52.2 / 54.0
     - 51.1 / 52.2 / 54.0
   * - static drop VDD (estimate)
     - 2.42% / 2.47% / 2.56%
     - 2.42% / 2.47% / 2.56%
   * - hold buffers, all / SRAM inputs
     - 2,139 / 647
     - 2,149 / 651
   * - ``clk`` insertion / skew (ps)
     - 333.4 / 64.7
     - 333.5 / 64.3
   * - SLVT
     - 4.31% / 4.34% / 4.74%
     - 4.26% / 4.28% / 4.62%
   * - cells touched by B0 and C0 (of A0's standard cells)
     - 49 / 573 of 53,828
     - 16 / 422 of 54,078 (spares, decaps, fill and taps left out)
   * - spares, decaps
     - none
     - 48 clusters of 15 cells (86.8 um2), 5,461 decaps (20.3 pF), all kept by both ECOs
   * - planned utilization
     - 51.97%
     - 52.28% with the spares

Every figure of the README's table was compared with this run's reports and own scripts: they agree, and the README gives them with signoff-7, whose
databases and reports this run reproduced.
