================================================
ci-11: the CI script on a clean clone of 0e1b1c5
================================================

``bash .ci/run`` in a fresh clone of commit 0e1b1c5, the first with the five-lane derivative's
steps, started with an empty environment apart from PATH (so an empty HOME) and no standard input,
beside a sign-off run of the derivative (``--record --only``, 8 jobs). It passed in 958 s:

.. code-block:: text

   ci: pass model self-test (6 s)
   ci: pass derivative's top in step with the four-lane top (0 s)
   ci: pass model and schedule at four and five lanes (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (475 s)
   ci: pass flow through placement, with the placement checks (64 s)
   ci: pass equivalence of the placed netlist (28 s)
   ci: pass early sign-off on the placed DEF (290 s)
   ci: pass floorplan and scan targets (3 s)
   ci: pass derivative's synthesis (24 s)
   ci: pass derivative's reset from X on the RTL (1 s)
   ci: pass derivative's bench with its loop probe (59 s)
   11 passed, 0 failed

The derivative adds 92 s of steps. The four-lane sign-off step took 475 s against 366 s in ci-10,
on a machine that was not idle; the whole run took 958 s against 756 s (ci-10, idle) and 927 s
(ci-9, beside a release run). The derivative's sign-off bench, coverage and mutants are not in CI,
to keep its time; they run in ``make signoff``, and the loop probe runs the same twelve tests in CI.
