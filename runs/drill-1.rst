=======================================================
drill-1: a counter fix in metal alone, on A0's spares
=======================================================

The drill asks for a late change of the output-stall counter: a stall of one cycle is the node
writer's normal turnaround, so the counter counts a stall from its second cycle on. The RTL change
(``tests/cases/drill/rtl.patch``) adds one register, the stall of the cycle before, and gates the
counter's clock-gate enable with it. The difference is written as ``fix.sv`` on three inputs of the
AND-OR that drives that enable in the routed netlist (the stall, A1 and A2, and the reset, B) and its
clock-gate pin (``connections.txt``). Figures are from ``make drill`` on A0's final database of
signoff-7 (flow of b546d68, stage of 5799712 and 755d12c). Commit d8edf4e replaced the hand-written
``fix.sv`` and ``connections.txt`` by a difference derived from the changed RTL (run drill-2).

The stage
=========

Synthesis mapped the fix onto the spare masters alone: a NAND2x1, an INVx2, a NOR2x1, an OAI21x1 and
a DFFHQNx1, which the stage maps onto the spare SDFHx1. Cluster 9, 7.8 um from the centre of the
pins the fix joins, held all five.

.. code-block:: text

   metal eco: fix drill_fix, 5 cells
   metal eco: patched paths, max at slow: slack 175.6 ps
   metal eco: patched paths, min at fast: slack 50.7 ps
   metal eco: 5 spares used, 10 nets routed again, 21.5 s
   spare stall_held$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L spare_9_sdfhx1_0 SDFHx1_ASAP7_75t_L 17.4
   spare _05_ NAND2x1_ASAP7_75t_L spare_9_nand2x1_0 NAND2x1_ASAP7_75t_L 6.8
   spare _06_ INVx2_ASAP7_75t_L spare_9_invx2_0 INVx2_ASAP7_75t_L 2.8
   spare _07_ OAI21x1_ASAP7_75t_L spare_9_oai21x1_0 OAI21x1_ASAP7_75t_L 56.5
   spare _08_ NOR2x1_ASAP7_75t_L spare_9_nor2x1_0 NOR2x1_ASAP7_75t_L 17.4
   nets 10 touched, wire 385.0 um before and 432.7 um after

The last column is the distance from the spare to the nearest other pin of its farthest net. The
OAI21 drives the clock gate's enable 56.5 um away, since the gate stands in the counter's clock
branch and the AND-OR whose inputs the fix reads stands far from it; the spare flop stands beside
its leaf's register, 17.4 um from the cluster. The ECO stage and the GDS took 40 s; with the drill
RTL's synthesis and the fix's, ``make drill-eco`` took 70 s.

Layers and cells
================

``scripts/eco_layers`` compared the drill's DEF with A0's: all 390,153 components keep master,
place and orientation (fill, decaps and taps included), the two supply nets are unchanged, and 10
of 56,724 nets changed, with shapes on every metal and via layer from M1 to M7:

.. code-block:: text

   eco_layers: layer or via M1: 28 shapes removed, 32 added
   eco_layers: layer or via M2: 57 shapes removed, 74 added
   eco_layers: layer or via M4: 58 shapes removed, 61 added
   eco_layers: layer or via M7: 5 shapes removed, 10 added
   eco_layers: PASS, only M1, M2, M3, M4, M5, M6, M7, VIA12, VIA23, VIA34, VIA45, VIA56, VIA67 changed

The router took each rerouted net wherever it found room, so this fix would cost a mask of each
metal and via layer up to M7; the stage does not confine a fix to fewer layers.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - spares (``check_spares --used``): 5 used spares kept their place, the other 715 tied and open
     - pass
   * - patched netlist against the changed RTL (equivalence checker, spare flop named after the register it stands for)
     - EQUIVALENT, 36 s
   * - directed simulation of the change on the changed RTL (``drill_tb``)
     - pass; the same bench fails on the product's RTL with 5 errors (a one-cycle stall counted)
   * - sign-off command, ``--only lock,design,logic,timing,layout,decks``, first run
     - lock, size, structure, design, crossings, frozen (base layers, ports, pins, pin order,
       outline kept against A0), LVS, placement, grid, equiv, parasitics, electrical, slack and
       corners passed; antenna N/A; the run was stopped at routing to leave the machine to the
       release run
   * - the same, in the release run (``make drill`` in release-4.0's checkout, 49 minutes, exit 0)
     - ``SIGNOFF PARTIAL javari_trb_drill``: 24 passed (lock, size, structure, design, placement,
       frozen, crossings, LVS, grid, equiv, parasitics, electrical, slack, corners, routing,
       macros, power, IR, exceptions, constrained, clocks, sdc, rtl, DRC), antenna N/A; the
       function group, goals and record not run

Not run on the drill: the bench, coverage, mutants and the netlist simulations of the function
group, and the goals and record, because the locked bench checks the product's counters, which the
drill changes on purpose. The drill's own function rests on the equivalence proof and the directed
simulation.
