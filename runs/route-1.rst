=====================================
route-1: clock tree, routing and GDS
=====================================

``make final gds`` on the netlist of synth-1 with the floorplan of place-1 (commit 8182c36, run
``build/place``): clock tree, repair after the tree with the constraints read again and
``clock_tree_built`` set, global and detailed routing, fill and the GDS merge. The whole flow from
synthesis to GDS takes about three minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - other
     - cell area (um2)
   * - placed, ideal clocks
     - +52.8 / --
     - --
     -
     - 15,927 (53%)
   * - clock tree
     - +26.3 / +296.7
     - -18.8 / -19.7
     - 437 clock buffers, 11 SRAM clock buffers
     - 16,032
   * - repair
     - +32.9 / +295.4
     - +26.3 / +14.6
     - 3,753 hold buffers, SLVT 1.07%
     - 16,304 (54%)
   * - global route
     - +33.4 / +302.6
     - +37.3 / +15.0
     - no overflow, 16.5% of the routing resource used
     - 16,370
   * - detailed route and fill
     - +41.2 / +301.2
     - +38.5 / +14.4
     - no router violation
     - 16,410 (55%)

Clock tree
==========

The tree builder takes ``clk`` from the south-west corner through a BUFx12 trunk of 128 um, on M5
and M6, to a BUFx12 in the loop band, and builds the balanced tree from there. The SRAM clock pins
are disconnected before the tree is built and each is then driven by its own BUFx12, fed from the
parent of the nearest register leaf, so that the macros sit on the register tree and not on a
separate macro tree. The project's clock script (``make check-clock-tree``) read on the routed
database with extracted parasitics:

.. code-block:: text

   check_clock_tree: clk 11279 pins, insertion 318.9 ps (limit 350), mean 291.7, earliest 275.6, skew 43.2 ps (limit 80)
   check_clock_tree: axil_clk 310 pins, insertion 317.3 ps (limit 420), mean 314.8, earliest 283.7, skew 33.6 ps (limit 80)

What followed
=============

The layout picture showed the register block at x = 155 to 174 um, on the south edge but far east
of the clock pin, because the pin placer had spread the AXI pins over the eastern half of the south
edge. The plan puts the register block, the divider and the synchronisers at the south-west, so the
AXI and reset pins were constrained to the western 40% of the south edge (route-2).
