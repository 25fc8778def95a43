=====================================================
outline-2: the outline fixed again for release 2.0
=====================================================

Release 1.1 moved the netlist freeze to c15963d, whose netlist places 8,115.9 um2 of standard
cells at scan size against 9,184.6 um2 before the register clock gating. The outline of release
1.0 held it at 48.3% planned utilization. The floorplan stage's rule (cells at scan size, taps at
9.5 a row and macros, over the core, at 52% on a 3:2 die with a 2.16 um margin) asks for 27,938 um2
of core. Of the row counts whose 3:2 die holds that, 503 rows come nearest (502 give 52.16%, 504
give 51.76%), and 3,812 sites make the die 3:2 to 0.02%. Die and core are settings in
``flow/settings.tcl``, fixed at commit c3d841f together with the locked band on ``die_area_um2``.

.. code-block:: text

   floorplan: standard cells 8115.9 um2 (scan size), taps about 4778 (139.3 um2), macros 6272.3 um2
   floorplan: die 210.168 x 140.130 um, core 205.848 x 135.810 um, 503 rows of 3812 sites, utilization 52.0% (target 52%)

The floorplan itself is derived from the outline, so it scales with it: the west and east columns
take 27% and 22% of the core width (55.6 and 45.3 um), the lane tiles keep their 12.96 um of lane
logic between the two replicas, the gap between tiles falls from 16.5 to 15.2 um, and the band
between the two rows of tiles from 56.9 to 51.8 um (47.5 um inside the halos). The pins
stay on their edges and ``clk`` at the south-west corner. The halos, the south band under the area
table (15.12 um) and the lane logic width were judged again at global route, where the channel
widths could show a routing miss. They did not: global route ended, as on release 1.1, with one
track of overflow on one gcell edge, at the node queue's pin edge, which detailed routing cleared
with no violation, and its tightest spot is that edge, at 93% of what detailed routing can fill (96%
on release 1.1). The congestion map shows the lane channels green and a red column along the node
queue's west edge only, where its 256-bit write and read data come out. So no channel or width changed.

The first place and route on the new outline (run o2, commit c3d841f, the clock tree of release
1.1) against the release 1.1 database rebuilt from c15963d on this machine (identical to signoff-4:
the same 2,546 hold buffers):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (c15963d)
     - new outline (o2)
   * - die
     - 217.890 x 145.260 um, 31,651 um2
     - 210.168 x 140.130 um, 29,451 um2
   * - planned utilization
     - 48.3%
     - 51.97%
   * - placed utilization (cells, taps, macros), ``check_floorplan``
     - 49.23%
     - 53.01%
   * - taps placed
     - 4,932
     - 4,705
   * - setup WNS at SS after detailed placement (ideal clocks)
     - +33.6 ps
     - +46.9 ps
   * - setup WNS at SS at global route, before and after its repair
     - +35.6 / +26.9 ps
     - +38.3 / +30.7 ps
   * - global route overflow, first routes and last iteration
     - 1,351 tracks / 1 track
     - 1,810 tracks / 1 track
   * - global route wire
     - 457,100 um
     - 462,784 um
   * - tightest global route spot
     - 96% (node queue pin edge)
     - 93% (node queue pin edge)
   * - setup WNS at SS, flow's final report
     - +28.5 ps
     - +38.5 ps
   * - hold buffers (``hold_buffers``)
     - 2,546 (SRAM 596)
     - 2,694 (SRAM 746)
   * - clk insertion and skew at SS, ``check_clock_tree``
     - 320.1 / 63.8 ps
     - 329.2 / 77.2 ps

Setup did not suffer from the smaller die, because the data flow was kept: the wire grew by 1%, and
the loop box, whose paths close the 12-cycle loop, is 4% narrower. The smaller core did move the
clock tree, and with it the SRAM taps. The node queue, whose tap one level up would have delayed the
other sinks of that net by 11.7 ps against the 10 ps limit, stayed on its own leaf and took 417 hold
buffers against 198. Skew rose to 77.2 ps, so the tree was reworked before any further run
(:doc:`hold-2`).

``check_floorplan`` now reads the floorplan stage's planned areas (``1_floorplan_plan.txt``) and
holds the planned utilization to 51.5% to 52.4%, the band of the locked die area. It was seen failing
on a plan with the standard cells cut to 7,000 um2 and on a plan with an unparsed line:

.. code-block:: text

   planned utilization: 47.97% (cells at scan size 7000.0, taps 139.3, macros 6272.3, core 27956.2 um2)
   MISS planned utilization 47.97%, outside 51.5% to 52.4%
   check_floorplan: FAIL, 1 misses

   check_floorplan: can't read the inputs: Unreadable("/tmp/plan_bad.txt: unparsed line 'taps_um2'")

Not checked here: the new outline's DRC, LVS and IR drop, which the sign-off runs of release 2.0
judge.
