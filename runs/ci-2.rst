====================================================
ci-2: the CI script on a clean clone of the freeze
====================================================

``bash .ci/run`` in a fresh clone of commit 35ba6d3 (the netlist freeze 347c7bc with its records
and the integration notes), started with an empty environment apart from PATH (so an empty HOME),
no standard input, and at a lower priority beside the release run, which shared the machine. It
passed in 989 s:

.. code-block:: text

   ci: pass model self-test (8 s)
   ci: pass sign-off of lock, design, bench, coverage and mutants (480 s)
   ci: pass flow through placement, with the placement checks (89 s)
   ci: pass equivalence of the placed netlist (45 s)
   ci: pass early sign-off on the placed DEF (364 s)
   ci: pass floorplan and scan targets (3 s)
   6 passed, 0 failed

The CI script now checks the design tools through ``make tools-present`` and names none of them.
The package install step was not exercised, since every command was present. The time is longer
than ci-1's 881 s because the release run's two sign-offs ran at the same time.
