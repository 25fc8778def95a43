==================================================
eco-dev: the B0 timing ECO on the A0 reference
==================================================

The B0 ECO (``flow/14_eco.tcl``) was run by ``make b0`` on the final database of route-2 (commit
6afb844), kept as ``build/ref_6afb844/place``, into ``build/b0dev``, with the router at 4 threads:

.. code-block:: text

   make b0 B0_START_DIR=build/ref_6afb844/place B0_RUN=b0dev (router on four threads)

The constraints were those that time ``scan_en`` in shift mode and bound the reset ports only into
their synchronisers' first stages, both newer than the database. The targets were the routed
margins of the settings, 10 ps of setup and 5 ps of hold. The ECO, GDS and ``check_eco`` took
about one minute. A copy of ``signoff/javari_trb_b0.toml`` pointing at ``build/b0dev``, with the
reference synthesized netlist as ``files.synth`` and the reference final DEF as the ``[frozen]``
start, then ran with ``--only timing,frozen,equiv`` (21 minutes). The A0 database itself went
through ``--only slack`` at the B0 period with the same copy, to show where it stood.

Paths before
============

At 1,176.5 ps the A0 database misses a single path, a hold path in shift mode. Our own timing in
the ECO session (both corners in one session, A0's extraction) put five setup endpoints under the
10 ps target at SS, in the topology emitter's box compare chain and the bounds unit's extent adder
and multipliers, and the scan enable pin of one node-queue register under the hold target at FF:

.. code-block:: text

   start slow: setup WNS 3.1 TNS 0.0 (0), hold WNS 39.0 TNS 0.0 (0)
   start shift_fast: setup WNS 4818.3 TNS 0.0 (0), hold WNS 1.4 TNS 0.0 (0)
   u_topology_emitter.box_load[5][0]$_DFFE_PP_/D                      3.06 (MET)
   u_topology_emitter.box_load[3][2]$_DFFE_PP_/D                      5.32 (MET)
   u_subset_bounds.gen_extent[2].u_sub.s1_sum[27]$_DFF_P_/D           7.05 (MET)
   u_subset_bounds.gen_face[0].u_mul.s1_part_high[35]$_DFF_P_/D       7.08 (MET)
   u_subset_bounds.gen_face[1].u_mul.s1_part_high[34]$_DFF_P_/D       9.25 (MET)

The sign-off reads setup 17 ps better than the session, and that hold path 1.9 ps worse:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 603 s
           fail hold/shift/FF: -0.000523 ns (at least 0), scan_en to u_node_queue.ahead_valid[0]$_DFF_P_/SE

The path runs from the ``scan_en`` port through its buffer to the SE pin. Its input delay counts
from the mean clock arrival, and this register is clocked 22 ps after the register that stands for
the mean. With the 8 ps hold uncertainty and 3 ps of hold time, the 33 ps through the port buffer
and its wire fall 0.5 ps short at FF.

Edits
=====

One round met every target. Setup repair swapped the Vt of seven cells on the five paths (five
RVT to LVT, two LVT to SLVT) and resized or added nothing. Hold repair, which sees the shift
scenes, put one ``BUFx4_ASAP7_75t_R`` (``hold10533``) in front of the SE pin.
No cell moved, and the clock nets, registers and macros were held. The router took 37 nets again
(35 on the swapped cells, which the incremental session unwires, and two for the buffer) and
cleared its one violation in the second iteration.

.. code-block:: text

   eco: round 1: 1 added (0 of them hold buffers by hand), 0 resized, 7 Vt swapped
   eco: round 1: 0 moved, 2 nets touched, 37 nets to route again
   round 1 slow: setup WNS 10.9 TNS 0.0 (0), hold WNS 39.0 TNS 0.0 (0)
   round 1 shift_fast: setup WNS 4818.3 TNS 0.0 (0), hold WNS 14.3 TNS 0.0 (0)
   eco: 1 rounds ran; stopped because the targets are met
   check_eco: 1 added, 0 resized, 7 Vt swapped, 0 moved, 0 removed, 0 of another function
   check_eco: 8 touched, 0.01% of the standard cells (limit 5%) and 0.00% of all instances
   check_eco: 2 SLVT of 70342 standard cells, 0.00% (limit 35%)

Figures after
=============

Sign-off slack in ps, worst over all endpoints, before (A0 database at the B0 period) and after the
ECO. TNS is zero wherever the slack is positive.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - +20.4
     - +24.2
     - +38.3
     - +38.3
   * - func, TT
     - +224.8
     - +224.7
     - +22.7
     - +22.7
   * - func, FF
     - +300.0
     - +300.0
     - +14.1
     - +14.1
   * - shift, SS
     - +4,578.8
     - +4,580.7
     - +13.6
     - +38.3
   * - shift, TT
     - +4,773.0
     - +4,773.0
     - +6.8
     - +22.7
   * - shift, FF
     - +4,819.1
     - +4,819.1
     - -0.5
     - +14.1

``frozen`` passed (logic, ports, pins, pin order, outline and clock tree kept; ``cells_added`` 1,
``cells_resized`` 7, which counts the Vt swaps, ``cells_moved`` 0, ``nets_rerouted`` 28) and
``equiv`` proved the ECO's netlist equal to the synthesized one with ``scan_en`` and ``test_mode``
at 0. ``slack``, ``electrical``, ``parasitics``, ``corners``, ``clocks`` and ``exceptions`` passed,
and ``period_ns`` read 1.1765. ``make check-clock-tree`` on the ECO's database gave the A0 figures:
``clk`` 309.1 ps of insertion and 34.0 ps of skew, ``axil_clk`` 306.6 and 28.0. The router left no
violation and the GDS was written.

Two more runs, from a scratch copy of the script, tried the paths that this one did not take. With
a setup target of 40 ps (``build/b0dev/stress``) the ECO ran two rounds and added one buffer,
resized 22 cells (four of them moved by legalization) and swapped 160, 0.26% of the cells with
0.12% SLVT. It passed ``frozen``, ``equiv`` and ``slack`` (setup +47.7 ps at SS); its sign-off
``cells_moved`` of 4 are those resized cells, which ``check_eco`` counts once, as resized. With
hold repair left out (``build/b0dev/fallback``) the same pin got a ``BUFx2_ASAP7_75t_R`` placed
in front of it by the script itself, and the session's shift hold at FF rose to +14.3 ps as above.

A repeat of the ECO into ``build/b0dev/repeat`` wrote the same DEF and netlist, byte for byte.

``make b0-check-faults`` shows ``check_eco`` failing on two faulty copies of the ECO's DEF, one
with every RVT cell made SLVT and one cut off inside its components:

.. code-block:: text

   check_eco: 49822 touched, 70.83% of the standard cells (limit 5%) and 10.38% of all instances
   check_eco: 49817 SLVT of 70342 standard cells, 70.82% (limit 35%)
   check_eco: FAIL, more cells touched than the limit allows; SLVT over its share
   check_eco: FAIL, build/b0dev/faults/cut.def ends inside or before its COMPONENTS section

Not checked or failed
=====================

- ``sdc`` and ``constrained`` failed on the reset ports: ``rst_n`` and ``axil_rst_n`` are timed for
  setup with their hold check cut, and in shift mode their input delay of 0 falls short of the 40%
  budget. Both follow from the constraints alone, not from the layout; the A0 database was not run
  through these two checks with the same constraints.
- ``lock`` and ``design`` passed on ``signoff/javari_trb_b0.toml`` itself. ``goals`` (with the
  ``period_ns`` goal) and every other group were not run: DRC and LVS of the new GDS, power, IR
  drop, the gate-level simulations and the rest of the logic group.
- The start is the reference database, not a build of the frozen commit, so the edits on the
  frozen database will differ.
