=============================================
release-3.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7fa19f3, with an empty build
folder and the locked limits beside the checkout. The run rebuilt A0 from synthesis to GDS, B0 by
its ECO on A0 and C0 by its ECO on B0, ran the three sign-off configurations at most two at a time
(A0 in one lane, B0 and then C0 in the other), every own script on each revision and the hand-off
views of all three. It took 114 minutes 15 seconds (05:34 to 07:28 UTC) and ended
``signoff: every step passed``, exit 0.

The rebuilt final DEFs are byte for byte those of release 2.0 for A0 (``13_final.def``) and B0
(``14_eco.def``), and that of signoff-6 for C0. The B0 ECO again took one round and touched 49
cells, and the C0 ECO two rounds of Vt swaps (522 and 7 cells), with a third round that found no
edit and was neither routed nor counted.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three are runs with ``--release``. The lock check passed on each, with the limits holding the
die to the fixed outline and the testbench equal to its locked copy. The goals passed (die area,
and the period goals of 1.1765 ns for B0 and 1.1111 ns for C0), and the record check held every main
figure within 2% of ``runs/signoff.csv`` (signoff-5 for A0 and B0, signoff-6 for C0). Every figure of
the three reports equals signoff-6's, the bench's simulation time aside.

Memory
======

The machine's used memory, sampled every 5 s, peaked at 29.8 GB with two sign-off runs side by side,
well inside the 48 GB; the largest process, a sign-off run's own, reached 9.8 GB. In signoff-6
three runs at once had taken 48.2 GB and the kernel ended one of them.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
     - C0
   * - ``check-floorplan`` (planned utilization 51.5% to 52.4%)
     - pass, 51.97% planned
     - pass
     - pass
   * - ``b0-check``, ``c0-check`` (cells touched since A0, limit 5%)
     - --
     - pass, 49 of 53,828 (0.09%), 1 round
     - pass, 573 (1.06%) through B0's DEF, 0 put back, 2 rounds
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 333.4 ps, skew 64.7 ps; ``axil_clk`` 329.1 ps, skew 25.8 ps
     - pass, the same figures
     - pass, ``axil_clk`` 329.2 ps, the rest the same
   * - ``check-slvt``
     - pass, 2,318 cells, 4.31%
     - pass, 2,336 cells, 4.34%
     - pass, 2,552 cells, 4.74%
   * - ``scan-sim``
     - pass, 8 of 8 chains
     - pass, 8 of 8 chains
     - pass, 8 of 8 chains
   * - ``reset-x`` and ``reset-x-netlist``
     - pass, pass: 17 of 17 control outputs known
     - netlist pass
     - netlist pass
   * - ``equivalence-routed``
     - pass, equivalent
     - pass, equivalent
     - pass, equivalent
   * - ``power-groups`` (standard-cell power, limit 7.62 / 7.90 / 8.30 mW)
     - pass, 7.194 mW
     - pass, 7.461 mW
     - pass, 7.895 mW
   * - ``hold-buffers`` (SRAM inputs, limit 740; all, limit 2,163)
     - pass, 647 and 2,139
     - pass, 647 and 2,139
     - pass, 647 and 2,139
   * - ``handoff`` (views, read back)
     - pass: abstract, SPEF, physical netlist, arcs, SDC of both modes, GDS
     - pass
     - pass

C0 against B0
=============

.. list-table::
   :header-rows: 1

   * - figure
     - B0, 850 MHz
     - C0, 900 MHz
   * - setup at SS / TT / FF (ps)
     - +19.4 / +238.9 / +307.4
     - +19.0 / +206.3 / +273.1
   * - hold at FF, both modes (ps)
     - +10.3
     - +10.3
   * - cells touched since A0
     - 49 (0.09%)
     - 573 (1.06%)
   * - SLVT share
     - 4.34%
     - 4.74%
   * - standard-cell power on the workload, TT
     - 7.46 mW
     - 7.90 mW (0.068 mW leakage)
   * - power on the workload, TT (estimate)
     - 52.2 mW
     - 54.0 mW
   * - static drop VDD / VSS (estimate)
     - 2.47% / 1.47%
     - 2.56% / 1.55%
   * - hold buffers on SRAM inputs / all
     - 647 / 2,139
     - 647 / 2,139
   * - insertion / skew on ``clk`` (ps)
     - 333.4 / 64.7
     - 333.4 / 64.7
   * - wire length
     - 351,414 um
     - 351,457 um

Every figure of the README was compared with this run and equals it. Releases 1.0 (f6243b2),
1.1 (9b97c50) and 2.0 (44fba8f) stay buildable from their commits. Release 2.0's die lies within
this release's die limit; its own copy of the limits file is the older one, so ``signoff lock``
in a checkout of it fails on that file until the current copy is put in. Releases 1.0 and 1.1 fail
the lock check and the die-area goal, since their die is the old one.
