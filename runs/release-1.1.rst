=============================================
release-1.1: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 9b97c50, with an empty build
folder and the locked limits beside the checkout. That commit is the netlist freeze c15963d with the
records of signoff-4. The run rebuilt A0 from synthesis to GDS and B0 by its ECO, ran both sign-off
configurations side by side on 4 jobs each, then every own script on each revision and the hand-off
views. It took 63 minutes 28 seconds (19:00 to 20:04 UTC), beside the CI run ci-4, and ended
``signoff: every step passed``, exit 0. The rebuilt final DEFs of A0 and B0 are byte for byte those
of signoff-4, and the ECO again took one round and touched 78 cells.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both are runs with ``--release``. The lock check passed, with the testbench equal to its locked
copy, and the record check held every main figure within 2% of the rows of signoff-4.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - A0
     - B0
   * - ``check-floorplan``
     - pass
     - pass
   * - ``b0-check``
     - --
     - pass: 0 added, 9 resized, 69 Vt-swapped, 0 moved; 78 of 54,193 (0.14%), 1 round
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 320.1 ps, skew 63.8 ps; ``axil_clk`` 299.8 ps, skew 17.5 ps
     - pass, the same figures
   * - ``check-slvt``
     - pass, 1,860 cells, 3.43%
     - pass, 1,875 cells, 3.46%
   * - ``scan-sim``
     - pass, 8 of 8 chains, 11,524 flops
     - pass, 8 of 8 chains
   * - ``reset-x`` and ``reset-x-netlist``
     - pass, pass: 17 of 17 control outputs known
     - netlist pass
   * - ``equivalence-routed``
     - pass, equivalent in 32 s
     - pass, equivalent in 29 s
   * - ``power-groups`` (standard-cell power, limit 10.5 / 10.9 mW)
     - pass, 7.469 mW
     - pass, 7.746 mW
   * - ``hold-buffers`` (SRAM inputs, limit 740)
     - pass, 596
     - pass, 596
   * - ``handoff`` (views of both revisions, read back)
     - pass, 142 read-back checks over both
     - pass

Against release 1.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (A0 / B0)
     - release 1.1 (A0 / B0)
   * - standard-cell power on the workload, TT
     - 13.12 / 13.61 mW
     - 7.47 / 7.75 mW (-43%)
   * - power on the workload, TT (estimate)
     - 57.0 / 58.3 mW
     - 51.3 / 52.5 mW
   * - hold buffers on SRAM inputs / all
     - 1,372 / 2,163
     - 596 / 2,546
   * - setup at SS (ps)
     - +50.2 / +18.3
     - +46.1 / +20.5
   * - hold at FF (ps)
     - +10.5
     - +10.1
   * - insertion / skew on ``clk`` (ps)
     - 313.9 / 37.0
     - 320.1 / 63.8
   * - synthesized cells / clock gates
     - 61,743 / 11
     - 47,853 / 378
   * - standard cells placed
     - 67,388
     - 54,193
   * - static drop VDD / VSS
     - 2.43% / 2.06%
     - 2.42% / 1.73%
   * - mutants all / control
     - 86.7% / 95%
     - 93.3% / 100%

Every figure of the README was compared with this run and equals it, since its databases are
those of signoff-4. The hand-off views were rebuilt and read back. Release 1.0 stays buildable
from commit f6243b2.
