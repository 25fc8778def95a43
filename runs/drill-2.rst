==================================================================
drill-2: the counter fix derived from the changed RTL, in metal alone
==================================================================

drill-1 took the fix's difference as a module written by hand on three pins of the routed netlist.
This run derives it. ``make drill`` of d8edf4e on A0's final database of signoff-7 synthesizes the
changed RTL (``tests/cases/drill/rtl.patch``, unchanged: the output-stall counter counts a stall
from its second cycle on, with one new register holding the stall of the cycle before) and runs
``scripts/eco_diff`` on the changed netlist against A0's routed netlist; the drill case no longer
holds a fix module or a connection table. The release run of a5f7241 repeats it from a clean clone
(release-4.0).

The difference
==============

``eco_diff`` read both netlists with the cells' Liberty functions, matched their compare points by
name (scan pins and scan outputs left out) and simulated both on the same 4,096 random values of the
registers, macros and input ports, in 23 to 29 s. One point differs, and one register is new:

.. code-block:: text

   eco_diff: 1 points differ, 1 new registers; 2 functions rewired to nets near their point, 0 cells
     of the changed netlist's cones; the fix reads 2 nets of the routed netlist
   point u_counters.gen_counter[4].u_clock_gate.u_cell/ENA differs
   input in_0 u_counters.gen_counter[4].u_clock_gate._01_ tap u_counters.gen_counter[4].u_clock_gate._02_/Y 0.0 um from the point
   input in_1 net1732 tap u_counters._0706_/C 1.0 um from the point
   rewired u_counters._0623_ as and of 2 nets near the point
   rewired u_counters.gen_counter[4].u_clock_gate._02_ as ao21 of 3 nets near the point
   register r_0 for u_counters.output_stall_held$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L)

``in_0`` is the clock gate's present enable (the stall OR the reset), ``in_1`` a copy of the
inverted reset 1.0 um from the gate. The fix module it wrote:

.. code-block:: text

   assign n_0 = in_0 & in_1;            // the new register's input: the stall, not in reset
   assign n_1 = (in_0 & r_0) | (~in_1); // the enable: the stall held two cycles, or the reset
   always_ff @(posedge clk) r_0 <= n_0;

The changed netlist's cone alone, the derivation's other path (``make drill-cone``, which runs the
difference with ``--rewire-nets 0``, the stage, its own checks and the proof in
``build/drill-cone``), shows why it rewires first. The cone (an AO32, an AND3 and an INV) reads the
node port's valid and an inverted ``node_ready`` 155 um from the gate; the stage maps it onto 6
spares of cluster 10 and routes 12 nets, 293 um before and 664 um after, on M1 to M7 (patched paths
+122.0 ps at SS, +53.1 ps at FF). That patch too is proved equal to the changed RTL (34 s), and
``check_spares`` and ``eco_layers`` pass on it; it is not signed off. An earlier version of the
script, tried on the same inputs before d8edf4e, rewired by summed distance alone and read counter
1's enable instead of the present one, which is equal on every pattern as a function of the
registers but has nothing to do with the change; the fan-in now goes first.

The stage
=========

.. code-block:: text

   metal eco: fix drill_fix, 5 cells
   metal eco: cluster 40, 6.2 um from the centre of the pins the fix joins
   metal eco: patched paths, max at slow: slack 157.5 ps
   metal eco: patched paths, min at fast: slack 66.4 ps
   metal eco: 5 spares used, 8 nets routed again, 17.0 s
   spare r_0$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L spare_40_sdfhx1_0 SDFHx1_ASAP7_75t_L 2.1
   spare _05_ INVx2_ASAP7_75t_L spare_40_invx2_0 INVx2_ASAP7_75t_L 2.6
   spare _08_ INVx2_ASAP7_75t_L spare_40_invx2_1 INVx2_ASAP7_75t_L 1.5
   spare _06_ OAI21x1_ASAP7_75t_L spare_40_oai21x1_0 OAI21x1_ASAP7_75t_L 16.1
   spare _07_ NAND2x1_ASAP7_75t_L spare_40_nand2x1_0 NAND2x1_ASAP7_75t_L 1.8
   nets 8 touched, wire 104.0 um before and 121.8 um after

Against drill-1 (5 spares of cluster 9, 10 nets, 385 um before and 433 um after, patched paths
+175.6 / +50.7 ps), the derived fix reads its two nets at the clock gate and runs 122 um in all; its
longest net is the OAI21's output, 16.1 um to the gate's enable. The ECO stage and the GDS took
34 s; the difference 23 to 29 s.

Layers and cells
================

``scripts/eco_layers``: all 390,153 components keep master, place and orientation, the two supply
nets are unchanged, and 9 of 56,724 nets changed, on M1 to M6 and the vias between them (M7 and
VIA67 unchanged, unlike drill-1):

.. code-block:: text

   eco_layers: layer or via M1: 13 shapes removed, 18 added
   eco_layers: layer or via M2: 63 shapes removed, 80 added
   eco_layers: layer or via M5: 11 shapes removed, 23 added
   eco_layers: layer or via M6: 2 shapes removed, 4 added
   eco_layers: PASS, only M1, M2, M3, M4, M5, M6, VIA12, VIA23, VIA34, VIA45, VIA56 changed

The ninth net is one the fix did not touch: ``_4575_``, the leaf SRAM's read bit 33 into the
emitter's leaf box register and the bounds unit. The detailed router moved one M5 jog and its vias
by 48 nm and added an M4 jog beside it to clear room for the patch, in a net that the stage had not
taken off. Its timing is in the sign-off run below, on the re-extracted parasitics; the stage does
not hold untouched nets' wires, which is listed in the README.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - the difference on four bad inputs (``make drill-faults``)
     - each refused: the product's own netlist (exit 1, no point differs), a counter register
       taken out (exit 1, register removed), the new register on the counter's gated clock (exit 1,
       not on the ungated ``clk``), the changed netlist cut in half (exit 2, not read)
   * - spares (``check_spares --used``): 5 used spares kept their place, the other 715 tied and open
     - pass
   * - patched netlist against the changed RTL (equivalence checker, spare flop named after the register it stands for)
     - EQUIVALENT, 31 s
   * - directed simulation of the change on the changed RTL (``drill_tb``)
     - pass
   * - sign-off command, ``--only lock,design,logic,timing,layout,decks``
     - ``SIGNOFF PARTIAL javari_trb_drill``: 24 passed (lock, size, structure, design, frozen
       with base layers, ports, pins, pin order and outline kept against A0, LVS, placement, grid,
       crossings, electrical, parasitics, corners, slack, equiv, routing, exceptions, constrained,
       clocks, sdc, power, macros, IR, DRC, rtl), antenna N/A; the function group, goals and
       record not run; 48 minutes

At A0's period the drill's sign-off timing equals A0's: setup +56.9 ps at SS in ``func`` (the same
FP32 adder path), hold +10.1 ps at FF, outputs +313.3 ps, and the worst ``node_ready`` path at TT
+229.4 ps, in both modes; the patched paths are not among the worst. ``make drill`` took 52 minutes
and exited 0 (``drill: every step passed``), its sign-off run beside the first hour of the release
run.

Not run on the drill, as in drill-1: the bench, coverage, mutants and the netlist simulations of
the function group, and the goals and record, because the locked bench checks the product's
counters, which the drill changes on purpose. The drill's own function rests on the equivalence
proof and the directed simulation.
