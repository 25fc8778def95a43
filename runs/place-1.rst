==============================
place-1: first placed netlist
==============================

``make place`` on the netlist of synth-1 (commit b47501b): floorplan sized for 52% utilization,
macros in three columns, pins by edge, power grid, scan flop swap (11,563 flops, the four
synchroniser flops left out), global placement with timing repair, eight chains of 1,445 to 1,446
flops stitched by location with 11 lockup latches, and detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 217.890 x 145.260 um (3:2)
   * - core
     - 213.570 x 140.940 um, 522 rows
   * - utilization after detailed placement
     - 53.0% (planned 52.0%)
   * - WNS at SS, func, ideal clocks
     - +52.8 ps
   * - TNS
     - 0

The five worst paths:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
   * - 52.8
     - ``u_subset_bounds.extent_q[0][4]``
     - ``u_subset_bounds.gen_face[2].u_mul.s1_part_low[28]``
   * - 59.3
     - ``u_topology_emitter.node_box[0][31]``
     - ``u_topology_emitter.box_load[0][0]``
   * - 60.1
     - ``u_subset_bounds.extent_q[0][4]``
     - ``u_subset_bounds.gen_face[2].u_mul.s1_part_low[35]``
   * - 64.6
     - ``u_topology_emitter.leaf_box[0]``
     - ``u_topology_emitter.box_load[2][0]``
   * - 68.5
     - ``u_topology_emitter.leaf_box[0]``
     - ``u_topology_emitter.box_load[3][0]``

The worst paths are the first stage of the area multiplier and the emitter's box update, each a
full stage of arithmetic or compare logic with short wires; the loop's paths across the macro field
are not among the worst twenty. The placed timing is inside the 5% budget (-61 ps) with room, so no
RTL change was needed for timing at this stage. Hold, the clock tree and shift-mode timing were not
judged in this run.
