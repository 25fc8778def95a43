================================================
ci-7: the CI script on a clean clone of 69bfebe
================================================

``bash .ci/run`` in a fresh clone of commit 69bfebe, the release 4.0 commit, started with an empty
environment apart from PATH (so an empty HOME), no standard input, and at a lower priority beside
the release run, which shared the machine. It passed in 933 s:

.. code-block:: text

   ci: pass model self-test (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (522 s)
   ci: pass flow through placement, with the placement checks (88 s)
   ci: pass equivalence of the placed netlist (35 s)
   ci: pass early sign-off on the placed DEF (278 s)
   ci: pass floorplan and scan targets (2 s)
   6 passed, 0 failed

CI stops at detailed placement, before the clock tree, so it sees neither the spares, which the
repair stage makes, nor the decaps; ``make signoff`` checks both. The lock check is N/A in a clone
with no locked limits beside it.
