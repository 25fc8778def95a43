=================================================
ci-10: the CI script on a clean clone of 343d7fe
=================================================

``bash .ci/run`` in a fresh clone of commit 343d7fe, which adds ``make drill-cone``, the tools
steps table and the records of drill-2, release-4.0 (run of a5f7241) and ci-9, started with an empty
environment apart from PATH (so an empty HOME), no standard input, and with the machine otherwise
idle. It passed in 756 s:

.. code-block:: text

   ci: pass model self-test (5 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (366 s)
   ci: pass flow through placement, with the placement checks (78 s)
   ci: pass equivalence of the placed netlist (26 s)
   ci: pass early sign-off on the placed DEF (278 s)
   ci: pass floorplan and scan targets (3 s)
   6 passed, 0 failed

Since ci-9 (a5f7241) the commits add the ``drill-cone`` target to ``flow/drill.mk``, which the
Makefile includes, and documents and records; CI runs none of the drill's steps. The clone sat
beside the locked limits, so the lock check ran and passed (3 of 3 items) in both sign-off steps.
