================================================
ci-9: the CI script on a clean clone of a5f7241
================================================

``bash .ci/run`` in a fresh clone of commit a5f7241, which adds the derived metal fix
(``scripts/eco_diff``) and its documents, started with an empty environment apart from PATH (so an
empty HOME), no standard input, at nice 10, beside the release run of the same commit (its A0
and B0 sign-off runs). It passed in 927 s:

.. code-block:: text

   ci: pass model self-test (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (538 s)
   ci: pass flow through placement, with the placement checks (84 s)
   ci: pass equivalence of the placed netlist (36 s)
   ci: pass early sign-off on the placed DEF (258 s)
   ci: pass floorplan and scan targets (2 s)
   6 passed, 0 failed

Since ci-8 (92bf266) the commits add ``scripts/eco_diff``, the drill's targets in
``flow/drill.mk`` (which the Makefile includes, so CI reads them), documents and records; CI runs
none of the drill's steps. It took 250 s longer than ci-8, which ran on an idle machine. The lock
check is N/A in a clone with no locked limits beside it.
