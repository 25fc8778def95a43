=================================================
ci-12: the CI script on a clean clone of 7796a68
=================================================

``bash .ci/run`` in a fresh clone of commit 7796a68, the counter fix with its flow and sign-off
changes, started with an empty environment apart from PATH (so an empty HOME) and no standard
input, beside the release run's layout builds (release-5.1). It passed in 635 s:

.. code-block:: text

   ci: pass model self-test (4 s)
   ci: pass derivative's top in step with the four-lane top (0 s)
   ci: pass model and schedule at four and five lanes (5 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (314 s)
   ci: pass flow through placement, with the placement checks (43 s)
   ci: pass equivalence of the placed netlist (17 s)
   ci: pass early sign-off on the placed DEF (199 s)
   ci: pass floorplan and scan targets (2 s)
   ci: pass derivative's synthesis (17 s)
   ci: pass derivative's reset from X on the RTL (0 s)
   ci: pass derivative's bench with its loop probe (34 s)
   11 passed, 0 failed

The lock step passed with the new locked four-lane testbench, and the loop probe ran the
derivative's twelve runs, the directed one with ``counter_full`` and ``counter_late``. The whole
run took 635 s against 958 s in ci-11, on a machine that was less loaded.
