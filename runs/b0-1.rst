=====================================
b0-1: B0 at 850 MHz by timing ECO
=====================================

``make b0`` ran the ECO (``flow/14_eco.tcl``) on the final A0 database of the netlist freeze
(``build/place``, the database of signoff-3) into ``build/b0``, on the pinned 8 threads, and the
whole sign-off of ``signoff/javari_trb_b0.toml`` judged the result with ``--record``.

Paths before
============

At 1176.5 ps the A0 database misses setup at SS by 4.8 ps on six endpoints in the router's
extracted timing, and 29 endpoints are under the 10 ps target. They are the last stages of the
emitter's box loads and of the FP32 adders' first stage (bounds unit, lanes, finalize). Hold and
both shift corners need nothing:

.. code-block:: text

   start slow: setup WNS -4.8 TNS -12.0 (6), hold WNS 32.3 TNS 0.0 (0)
   start fast: setup WNS 308.7 TNS 0.0 (0), hold WNS 10.8 TNS 0.0 (0)
   u_topology_emitter.box_load[0][1]$_DFFE_PP_/D          -4.79 (VIOLATED)
   u_topology_emitter.box_load[4][1]$_DFFE_PP_/D          -2.46 (VIOLATED)
   u_subset_bounds.u_add_first.s1_sum[25]$_DFF_P_/D       -2.17 (VIOLATED)
   u_subset_bounds.gen_extent[1].u_sub.s1_sum[15]$_DFF_P_/D  -1.13 (VIOLATED)

Edits
=====

One round: 45 Vt swaps and 8 resizes on the logic of those paths, no added buffer, no cell moved
by the round itself. Registers, latches, clock gates, macros and the 447 clock nets were held.
The round stopped because the targets were met.

.. code-block:: text

   eco: round 1: 0 added (0 of them hold buffers by hand), 8 resized, 45 Vt swapped
   eco: 1 rounds ran; stopped because the targets are met
   check_eco: start build/place/13_final.def: 67388 standard cells (fill, taps and macros left out), 484715 instances in all
   check_eco: 0 added, 8 resized, 45 Vt swapped, 0 moved, 0 removed, 0 of another function
   check_eco: 53 touched, 0.08% of the standard cells (limit 5%) and 0.01% of all instances
   check_eco: 666 SLVT of 67388 standard cells, 0.99% (limit 35%)

Sign-off's ``frozen`` check counts the same 53 cells as resized and 4 of them as moved, because the
legalizer shifted four of the resized cells; ``check_eco`` counts each instance once, by its first
kind of change. 134 nets were routed again.

Figures after
=============

``SIGNOFF PASS javari_trb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
(record is not judged in the run that writes it).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +18.3
     - +237.6
     - +311.4
   * - hold slack, func (ps)
     - +32.2
     - +17.9
     - +10.5
   * - setup slack, shift (ps)
     - +1,445.0
     - +1,605.4
     - +1,690.3
   * - hold slack, shift (ps)
     - +32.2
     - +17.9
     - +10.5
   * - mean clock arrival, ``clk`` / ``axil_clk`` (ps)
     - 279.7 / 287.9
     - 208.9 / 211.4
     - 168.7 / 168.1

Clock skew 27.5 ps, clock slew 27.5 ps at TT, port-register skew 12.6 ps; static drop VDD 2.48%
(17.3 mV), VSS 2.14% (15.0 mV); power 58.2 mW on the workload at 850 MHz, 44.7 mW of it the SRAMs'
stated figures (estimate); DRC 0 judged markers (19,369 in the 13 rules that stock blocks break
too, on 66 of 330 windows), router violations 0; equivalence with the frozen synthesized netlist
proved for 11,539 registers and 301 outputs (306 of 35,813 points of the RTL check on random
cycles); ``frozen``: logic, ports, pins, pin order, outline and clock tree unchanged; goal
``period_ns`` 1.1765. The run took 58 minutes beside the A0 run on 4 jobs.

The own checks on the B0 database are in the release record.
