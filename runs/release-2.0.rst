=============================================
release-2.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 44fba8f, with an empty build
folder and the locked limits beside the checkout. That commit holds the layout of 8efd9e9 (the
frozen netlist of c15963d on the new outline, with the clock tree of hold-2) and the records of
signoff-5. The run rebuilt A0 from synthesis to GDS and B0 by its ECO, ran both sign-off
configurations side by side on 4 jobs each, then every own script on each revision and the
hand-off views. It took 74 minutes 5 seconds (00:57 to 02:11 UTC) and ended
``signoff: every step passed``, exit 0. The rebuilt final DEFs of A0 and B0 are byte for byte those
of signoff-5, and the ECO again took one round and touched 49 cells.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both are runs with ``--release``. The lock check passed, with the limits holding the new die area
band and the testbench equal to its locked copy; the goals (the die area among them) and the record
check, which held every main figure within 2% of the rows of signoff-5, passed. Every figure of the
two reports equals signoff-5's, the bench's simulation time aside.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
   * - ``check-floorplan`` (planned utilization 51.5% to 52.4%)
     - pass, 51.97% planned
     - pass
   * - ``b0-check``
     - --
     - pass: 0 added, 15 resized, 34 Vt-swapped, 0 moved; 49 of 53,828 (0.09%), 1 round
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 333.4 ps, skew 64.7 ps; ``axil_clk`` 329.1 ps, skew 25.8 ps
     - pass, the same figures
   * - ``check-slvt``
     - pass, 2,318 cells, 4.31%
     - pass, 2,336 cells, 4.34%
   * - ``scan-sim``
     - pass, 8 of 8 chains
     - pass, 8 of 8 chains
   * - ``reset-x`` and ``reset-x-netlist``
     - pass, pass: 17 of 17 control outputs known
     - netlist pass
   * - ``equivalence-routed``
     - pass, equivalent
     - pass, equivalent
   * - ``power-groups`` (standard-cell power, limit 7.62 / 7.90 mW)
     - pass, 7.194 mW
     - pass, 7.461 mW
   * - ``hold-buffers`` (SRAM inputs, limit 740; all, limit 2,163)
     - pass, 647 and 2,139
     - pass, 647 and 2,139
   * - ``handoff`` (views of both revisions, read back)
     - pass: abstract, SPEF, physical netlist, arcs, SDC of both modes
     - pass

Against release 1.1
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (A0 / B0)
     - release 2.0 (A0 / B0)
   * - die
     - 217.890 x 145.260 um (31,651 um2), 48.3% planned
     - 210.168 x 140.130 um (29,451 um2), 51.97% planned
   * - setup at SS (ps)
     - +46.1 / +20.5
     - +49.9 / +19.4
   * - hold at FF (ps)
     - +10.1
     - +10.3
   * - hold buffers on SRAM inputs / all
     - 596 / 2,546
     - 647 / 2,139
   * - standard-cell power on the workload, TT
     - 7.47 / 7.75 mW
     - 7.19 / 7.46 mW
   * - power on the workload, TT (estimate)
     - 51.3 / 52.5 mW
     - 51.0 / 52.2 mW
   * - insertion / skew on ``clk`` (ps)
     - 320.1 / 63.8
     - 333.4 / 64.7
   * - standard cells placed
     - 54,193
     - 53,828
   * - static drop VDD / VSS (A0)
     - 2.42% / 1.73%
     - 2.42% / 1.42%
   * - ECO cells touched
     - 78 (0.14%)
     - 49 (0.09%)

Every figure of the README was compared with this run and equals it, since its databases are
those of signoff-5. Releases 1.0 (f6243b2) and 1.1 (9b97c50) stay buildable from their commits;
with the limits of this release beside them their lock check and die-area goal fail.
