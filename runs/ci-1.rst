====================================
ci-1: the CI script on a clean clone
====================================

``bash .ci/run`` in a fresh clone of commit bf87192 (README and records of signoff-2), with
an empty HOME, CI=true and no standard input. It passed in 881 s (about 15 minutes):

.. code-block:: text

   ci: pass model self-test (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (474 s)
   ci: pass flow through placement, with the placement checks (65 s)
   ci: pass equivalence of the placed netlist (28 s)
   ci: pass early sign-off on the placed DEF (304 s)
   ci: pass floorplan and scan targets (2 s)
   6 passed, 0 failed

The clone's lock check had no copy of the locked limits beside it at its start and printed the lock
as not applicable; in CI the copy is there. The package install step was not exercised, since every
command was present.
