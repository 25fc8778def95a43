=================================================
signoff-8: A0, B0 and C0 after the counter fix
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at 9c81f29 (RTL of 71b9050, the
clock-tree stage of hold-3's x1), 15:13 to 16:35 UTC. It rebuilt A0 from synthesis to GDS, B0 and
C0 by their timing ECOs, and ran the three four-lane sign-off configurations with ``--record``,
which wrote their figures to ``runs/signoff.csv``. The derivative's run in the same command was
stopped, because its layout missed the insertion limit (hold-3); it was signed off on the next
flow in trb5-signoff-2. The own checks then ran without the open rows of ``signoff/pending``
being read for hold buffers (634f356 added that), so the command ended ``signoff: FAIL`` on the
hold-buffer count, which is now listed.

.. code-block:: text

   SIGNOFF PASS javari_trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS javari_trb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS javari_trb_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   hold_buffers: FAIL, 2287 hold buffers in all, more than 2163
   decap_estimate: PASS, every tile droops at most 65.48 mV (worst 64.57 mV)
   decap_estimate: FAIL, 4 of 196 tiles droop more than 65.48 mV: 13,5 (78.63), 14,4 (78.40), 14,5 (69.01), 12,3 (68.70)
   signoff: OPEN B0 decap-estimate, tiles over the target, listed in signoff/pending

``record`` is not applicable in a run that records; the release run compares against these rows.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
     - release 5.0 (A0 / B0 / C0)
   * - setup at SS (ps)
     - +53.5
     - +19.1
     - +16.2
     - +56.9 / +19.3 / +16.6
   * - hold at FF (ps)
     - +10.1
     - +10.1
     - +10.1
     - +10.1
   * - cells touched from A0 (``make b0-check``, ``c0-check``)
     - --
     - 36 (0.07%), 1 round
     - 562 (1.04%), 3 rounds
     - 16 / 422
   * - standard-cell power at TT (mW)
     - 7.22
     - 7.49
     - 7.92
     - 7.26 / 7.53 / 7.97
   * - hold buffers, on SRAM inputs
     - 2,287, 646
     - the same
     - the same
     - 2,149, 651
   * - ``clk`` insertion / skew (ps)
     - 335.0 / 65.9
     - the same
     - the same
     - 333.5 / 64.3
   * - SLVT share
     - 3.91%
     - 3.94%
     - 4.33%
     - 4.26% / 4.28% / 4.62%
   * - IR drop VDD / VSS
     - 2.42% / 1.43%
     - 2.47% / 1.48%
     - 2.56% / 1.57%
     - 2.42% / 2.47% / 2.56% (VDD)
   * - droop estimate, worst tile (target 65.5 mV from C0's +16.2 ps)
     - 64.6 mV
     - 78.6 mV, 4 tiles over
     - 64.6 mV
     - 84.6 / 84.7 / 84.5 mV against 67.3 mV
   * - synthesized cells, placed standard cells
     - 47,622 and 54,554
     - the same
     - the same
     - 47,853 and 54,798

The droop target comes from C0's setup margin, so the three revisions share it, and the tree and
the decaps are the same in all three. B0 alone misses because its estimate takes a faster clock
edge: the median slew at the eleven register clock pins of its own TT setup report is 19.2 ps
against 23.9 ps in A0's and C0's, which gives a 24.0 ps edge against 29.9 ps, and the same charge
in less time. The estimate picks those pins from the worst setup paths, which B0's ECO moved.

The scan shift (8 of 8 chains), four-state reset (17 of 17 outputs), floorplan, clock-tree, SLVT,
spare and equivalence checks passed on each revision, and the hand-off views of all three were
built and read back. The power, hold and droop figures of a run are the sign-off's power and IR
reports at TT on the workload, as before; the SRAMs' share rests on their typical-only views.
