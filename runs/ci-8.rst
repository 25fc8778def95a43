================================================
ci-8: the CI script on a clean clone of 92bf266
================================================

``bash .ci/run`` in a fresh clone of commit 92bf266, which records the release 4.0 run of b059694
and the droop attempts, started with an empty environment apart from PATH (so an empty HOME), no
standard input, and with the machine otherwise idle. It passed in 677 s:

.. code-block:: text

   ci: pass model self-test (9 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (388 s)
   ci: pass flow through placement, with the placement checks (50 s)
   ci: pass equivalence of the placed netlist (22 s)
   ci: pass early sign-off on the placed DEF (206 s)
   ci: pass floorplan and scan targets (2 s)
   6 passed, 0 failed

Since ci-7 (69bfebe) the commits change the droop step of ``make signoff``, which CI does not run,
and documents and records. CI stops at detailed placement, before the clock tree, so it sees
neither the spares nor the decaps; ``make signoff`` checks both. The lock check is N/A in a clone
with no locked limits beside it.
