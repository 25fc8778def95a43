=====================================================
ci-6: the CI script on a clean clone of release 3.0
=====================================================

``bash .ci/run`` in a fresh clone of commit d59ebf9, started with an empty environment apart from
PATH (so an empty HOME), no standard input, and at a lower priority beside B0's sign-off run, which
shared the machine. Its flow, constraints, RTL and scripts are those of the release 3.0 commit apart
from the ``signoff`` target's order of steps, which CI does not run. It passed in 798 s:

.. code-block:: text

   ci: pass model self-test (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (455 s)
   ci: pass flow through placement, with the placement checks (55 s)
   ci: pass equivalence of the placed netlist (24 s)
   ci: pass early sign-off on the placed DEF (253 s)
   ci: pass floorplan and scan targets (3 s)
   6 passed, 0 failed

The C0 ECO adds nothing to CI: its stage runs on a routed database, which CI does not build. The
lock check was not applicable in the clone, which has no locked limits beside it. The package
install step was not exercised, since every command was present.
