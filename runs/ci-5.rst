=====================================================
ci-5: the CI script on a clean clone of release 2.0
=====================================================

``bash .ci/run`` in a fresh clone of commit 1f45313, whose flow, constraints, RTL and scripts are
those of the release 2.0 commit (the later commits change records and documents only), started with
an empty environment apart from PATH (so an empty HOME), no standard input, and at a lower priority
beside the whole sign-off run signoff-5, which shared the machine. It passed in 967 s:

.. code-block:: text

   ci: pass model self-test (5 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (535 s)
   ci: pass flow through placement, with the placement checks (98 s)
   ci: pass equivalence of the placed netlist (38 s)
   ci: pass early sign-off on the placed DEF (288 s)
   ci: pass floorplan and scan targets (3 s)
   6 passed, 0 failed

The flow places the netlist on the new outline, and the floorplan check reads the planned areas
of the floorplan stage (51.97% planned). The lock check was not applicable in the clone, which has no
locked limits beside it. The package install step was not exercised, since every command was
present.
