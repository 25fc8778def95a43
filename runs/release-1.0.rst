=============================================
release-1.0: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit b260405 (the netlist freeze
347c7bc with the records of signoff-3 and b0-1 and their ``runs/signoff.csv`` rows), with an empty
build folder. It rebuilt A0 from synthesis to GDS and B0 by its ECO, ran both sign-off
configurations side by side on 4 jobs each, then every own script on each revision and the
hand-off views. It took 70 minutes 28 seconds (07:06 to 08:17 UTC). The rebuilt final DEFs of A0
and B0 are byte for byte those of signoff-3 and b0-1, and the ECO again took one round and touched
53 cells.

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
     - failed in the run, pass after 6f6382e (see below): 53.72%, 8 chains
   * - ``b0-check`` (cells touched, SLVT share)
     - --
     - failed in the run, pass after 6f6382e: 53 of 67,388 (0.08%), SLVT 0.99%, 1 round
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 313.9 ps, skew 37.0 ps; ``axil_clk`` 312.1 ps, skew 20.3 ps
     - pass, the same figures
   * - ``check-slvt``
     - pass, 0.95%
     - pass, 0.99%
   * - ``scan-sim`` (final netlist, final chain order)
     - pass, 8 of 8 chains shift
     - pass, 8 of 8 chains shift
   * - ``reset-x`` (RTL) and ``reset-x-netlist`` (routed netlist)
     - pass, pass: 17 of 17 control outputs known
     - netlist pass: 17 of 17 known
   * - ``handoff`` (views of both revisions, read back)
     - pass
     - pass

Two B0 steps failed, and with them the target (``signoff: FAIL``, exit 2). Both were faults of
the make recipe, not of the design. ``check_floorplan`` on the routed B0 DEF counted the filler
cells as utilization (92.67% against 52% +- 3), where it had only ever read placed DEFs; and
``b0-check`` was given ``RUN=b0``, so it looked for its A0 start in ``build/b0``. Commit 6f6382e
leaves fill out of the utilization (the routed DEFs then read 53.72%, sign-off's figure) and calls
``b0-check`` with the A0 folder. Both steps were run again in the release clone, on the same
databases, after pulling that commit, and passed:

.. code-block:: text

   check_floorplan: PASS        (build/b0/14_eco.def)
   check_eco: 53 touched, 0.08% of the standard cells (limit 5%) and 0.01% of all instances
   check_eco: PASS

A whole ``make signoff`` of 6f6382e in one piece from a clean clone has not been run; it is listed
as open in the README. Nothing that builds the databases or the sign-off configurations changed
in that commit.

Against the README
==================

Every figure in the README's table was compared with this run's reports: the sign-off slacks,
power, drop, utilization, DRC and coverage and mutant figures of both revisions equal those of
signoff-3 and b0-1 (the databases are identical), and the own scripts' figures above equal the
README's.
