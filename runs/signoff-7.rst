==================================================================
signoff-7: A0, B0 and C0 with spares and decaps, each signed off
==================================================================

The three revisions were built on the flow of b546d68 (A0 with the spares made after the tree and
the decaps before detailed routing, then B0's and C0's ECOs on it) and each was judged by the
sign-off command, A0 first and B0 and C0 side by side. Later commits up to 755d12c change checks and
documents, not the databases. The runs were not made with ``--record``; ``runs/signoff.csv`` was
written from their ``report.json`` figures, which are the ones ``--record`` keeps.

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
     - release 3.0 (A0 / B0 / C0)
   * - setup at SS (ps)
     - +56.9
     - +19.3
     - +16.6
     - +49.9 / +19.4 / +19.0
   * - hold at FF (ps)
     - +10.1
     - +10.1
     - +10.1
     - +10.3
   * - ECO rounds and cells touched from A0
     - --
     - 1 round, 16 (5 resized, 11 Vt swaps)
     - 3 rounds of Vt swaps (405, 1, 2), 422 with B0's
     - 49 / 573
   * - standard-cell power, TT (mW)
     - 7.262 (spares 0.050)
     - 7.531 (spares 0.052)
     - 7.967 (spares 0.055)
     - 7.194 / 7.461 / 7.895
   * - power on the workload, TT (mW, estimate)
     - 51.1
     - 52.2
     - 54.0
     - 51.0 / 52.2 / 54.0
   * - static drop VDD / VSS (estimate)
     - 2.42% / 1.40%
     - 2.47% / 1.45%
     - 2.56% / 1.54%
     - 2.42% / 1.42% (A0)
   * - hold buffers, all / SRAM inputs
     - 2,149 / 651
     - the same
     - the same
     - 2,139 / 647
   * - ``clk`` insertion / skew (ps)
     - 333.5 / 64.3
     - the same
     - the same
     - 333.4 / 64.7
   * - SLVT
     - 4.26%
     - 4.28%
     - 4.62%
     - 4.31% / 4.34% / 4.74%
   * - droop estimate, worst tile (mV)
     - 84.6
     - 84.7
     - 84.5
     - --

C0's margin is 2.4 ps below release 3.0's. Its ECO aims at the router's 10 ps, which it met in three
rounds (+10.1 ps in the router), and the sign-off reads 6.5 ps better, against 9 ps in release 3.0.
A0 gained 7 ps of setup, since the repair placed and sized cells around the spares slightly
differently. The standard-cell power rose by 0.07 mW on each revision: 0.05 mW is the spare flops'
clock pins and the rest the repair's other cells. The decaps' 65 nW of leakage is not in these
figures, since the kit's Liberty has no decap cells.

Every own check passed on all three revisions (check-floorplan with the spares in the planned
utilization, 52.28%; check-clock-tree; check-slvt; scan-sim, 8 of 8 chains; reset-x-netlist;
power-groups; hold-buffers; check-spares, all 720 kept; b0-check and c0-check, all 720 spares and
5,461 decaps kept; equivalence-routed) but the droop estimate, whose two tiles stay open in
``signoff/pending``: 84.6 and 77.5 mV on A0 against 67.3 mV. ``make spare-faults`` failed all seven
spare faults and both estimate faults. A0's hand-off views were rebuilt with the spare map and read
back; B0's and C0's were built in the release run.
