==================================
signoff-1: first whole sign-off
==================================

``signoff run signoff/javari_trb.toml -j 8`` on route-1 (commit 8182c36), every group, both modes,
SS, TT and FF, with the workload's power and static IR drop. It took 33 minutes, with at most
about 16 GB of memory in use on the machine.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 106 s
           fail constant_output: 34 constant outputs not listed under [[allow]] what = "constant_output": node_data[226], ...
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
   PASS  slack        36 of 36 items passed, 484 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  mutants      2 of 2 items passed, 1933 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL javari_trb (not signed off): 27 passed; failed: structure, record

Both failures were of the configuration, not of the design. The 30 zero bits of the node beat and
the two OKAY response codes are constant by the interface, and address bits 1:0 are ignored by it;
they are now listed under ``[[allow]]`` with that reason, and ``--only structure`` then passed. The
record check needs a run with ``--record``, which signoff-2 is.

Figures: setup slack +55.2 ps (func, SS), hold slack +12.5 ps (shift, FF), clock latency 290 ps,
skew 40.8 ps, clock slew 25.7 ps at TT, IR drop 2.43%, power 56.9 mW (43.9 mW of it the macros'
stated figures), utilization 54.5% after routing, no router or DRC violation.
