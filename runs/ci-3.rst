=====================================================
ci-3: the CI script on a clean clone of the release
=====================================================

``bash .ci/run`` in a fresh clone of commit f6243b2 (the release commit, with the AXI checks of
the bench and the routed-netlist proofs in ``make signoff``), started with an empty environment
apart from PATH (so an empty HOME), no standard input, and at a lower priority beside the
release run, which shared the machine. It passed in 951 s:

.. code-block:: text

   ci: pass model self-test (6 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (484 s)
   ci: pass flow through placement, with the placement checks (92 s)
   ci: pass equivalence of the placed netlist (38 s)
   ci: pass early sign-off on the placed DEF (328 s)
   ci: pass floorplan and scan targets (3 s)
   6 passed, 0 failed

With the new bench the mutant figures are unchanged (26 of 30 and 19 of 20, the same survivors),
and the bench's RTL simulation took 5.5 s. The lock check was not applicable in the clone, which
has no locked limits beside it. The package install step was not exercised, since every command
was present.
