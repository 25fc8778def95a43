=============================================
release-5.1: make signoff from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7796a68, with an empty build
folder and the locked limits beside the checkout, 16:42 UTC on. The run rebuilt A0 from synthesis
to GDS, B0 by its ECO on A0, C0 by its ECO on B0 and ``javari_trb5`` from synthesis to GDS, ran the
four sign-off configurations at most two at a time, every own script on each block and the
hand-off views of all four. It took 72 minutes 51 seconds and ended ``signoff: every step passed
but those listed in signoff/pending``, exit 0. The open steps are the four rows of
``signoff/pending``: the hold buffers of A0, B0 and C0, the derivative's hold buffers and
standard-cell power, and B0's droop estimate.

The rebuilt final DEFs of A0, B0, C0 and the derivative are byte for byte those of signoff-8 and
trb5-signoff-2.

Once the sign-off had ended, ``make drill`` ran in the same checkout on the new A0 (18 minutes 32
seconds, exit 0, ``drill: every step passed``): the drill's change mapped onto 5 spares of cluster 9
with 8 nets routed again in 5.8 s, its own checks, the proof of the patched netlist against the
changed RTL, the four refusals and the directed simulation passed, and its sign-off run, judged
with the groups that the drill takes, gave ``SIGNOFF PARTIAL javari_trb_drill`` with 24 passed.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS javari_trb5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: OPEN A0 hold-buffers, listed in signoff/pending
   signoff: OPEN TRB5 power-groups, listed in signoff/pending
   signoff: OPEN TRB5 hold-buffers, listed in signoff/pending
   signoff: OPEN B0 hold-buffers, listed in signoff/pending
   signoff: OPEN C0 hold-buffers, listed in signoff/pending
   signoff: OPEN B0 decap-estimate, tiles over the target, listed in signoff/pending
   signoff: every step passed but those listed in signoff/pending

The four product runs are runs with ``--release``. The lock check passed on each, with the limits
of both blocks present, the four-lane testbench equal to its new locked copy and each
configuration including its own locked limits. The goals passed, and the record check held every
main figure within 2% of ``runs/signoff.csv`` (signoff-8's and trb5-signoff-2's rows).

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
     - pass, 52.25% planned
     - pass
     - pass
     - pass, 52.06% planned
   * - ``b0-check``, ``c0-check`` (cells touched since A0, limit 5%)
     - --
     - pass, 36 of 54,554, 1 round
     - pass, 562 (1.04%), 3 rounds
     - -- (no ECO)
   * - ``check-clock-tree`` (SS)
     - pass: ``clk`` 335.0 ps, skew 65.9 ps
     - pass, the same
     - pass, the same
     - pass: ``clk`` 342.9 ps, skew 76.7 ps; ``axil_clk`` 328.8 ps, skew 16.0 ps
   * - ``check-slvt``
     - pass, 3.91%
     - pass, 3.94%
     - pass, 4.33%
     - pass, 0.98%
   * - ``scan-sim``, ``reset-x``, ``reset-x-netlist``
     - pass (8 of 8 chains; 17 of 17 outputs known)
     - pass
     - pass
     - pass
   * - ``equivalence-routed``
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (the placed netlist too)
   * - ``power-groups`` (standard-cell power at TT)
     - pass, 7.218 mW (limit 7.62)
     - pass, 7.486 mW (limit 7.90)
     - pass, 7.920 mW (limit 8.30)
     - open, 8.675 mW (limit 8.455 at 375 cycles)
   * - ``hold-buffers``
     - open, 2,287 (646 on SRAM inputs, within 740)
     - open, the same
     - open, the same
     - open, 2,710 (979 on SRAM inputs), limits 2,305 and 871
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
     - pass, worst tile 64.6 mV against 65.5 mV
     - open: 78.6, 78.4, 69.0 and 68.7 mV, listed
     - pass, worst tile 64.6 mV
     - pass, worst tile 31.0 mV against 199.2 mV
   * - hand-off views, read back
     - pass
     - pass
     - pass
     - pass

Memory
======

The machine's used memory, sampled every 5 s, peaked at 29.5 GB 9 minutes in, while the CI script
(ci-12) ran its own sign-off steps beside the release run's layout builds, and at 28.7 GB with the
two sign-off lanes side by side (48 minutes in).
