=====================================================
ci-4: the CI script on a clean clone of release 1.1
=====================================================

``bash .ci/run`` in a fresh clone of commit 9b97c50 (the release 1.1 commit), started with an
empty environment apart from PATH (so an empty HOME), no standard input, and at a lower priority
beside the release run, which shared the machine. It passed in 879 s:

.. code-block:: text

   ci: pass model self-test (6 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (505 s)
   ci: pass flow through placement, with the placement checks (78 s)
   ci: pass equivalence of the placed netlist (29 s)
   ci: pass early sign-off on the placed DEF (259 s)
   ci: pass floorplan and scan targets (2 s)
   6 passed, 0 failed

The gated RTL, with its 378 clock gates, passes the bench, coverage and mutants there as in the
whole sign-off, and the placed netlist is proved equal to the RTL. The lock check was not
applicable in the clone, which has no locked limits beside it. The package install step was not
exercised, since every command was present.
