=========================================================
spare-1: spares and decaps on A0, measured before routing
=========================================================

Before re-closing the three revisions we laid A0 out with the spare clusters and the decaps and
read it at global route against release 3.0's A0 (``build/place``, flow of b546d68 and the two
attempts before it; all layout figures are the router's, at 8 threads). The synthesized netlist is
release 3.0's, and so is everything up to the clock tree in the third attempt.

Attempt 1: spares made before the tree
======================================

The first plan made the clusters in the detailed-placement stage, after global placement and
stitching, with the spare flops' clock pins on the ``clk`` port net, so that the tree builder took
them as sinks. The build reached GDS, but the hold buffers went from 2,139 to 2,642 (922 on SRAM
inputs, limit 740; 1,677 on D pins). Legalizing 720 cells into the placed rows moved the registers
around each cluster, and the tree builder, which groups registers by place, built another tree:
insertion 321.9 ps instead of 333.4 ps, and the macro taps found other branches. The latest
register at SS came 10 ps earlier, so the skew budget let the macros be tapped 10 ps less early,
and two lanes' replicas lost about 14 ps of hold into their pins (lane 3 from +13.4 to -0.5 ps
after its tap). A run with the gates alone and no spare flop (``noflop``) gave a different tree
again (latency 298.7 to 333.0 ps), and one with no spares reproduced release 3.0's tree exactly,
so the cause is the legalization before the tree, not the flops' pins.

Attempt 2: spares after the tree, flops on the nearest leaf
===========================================================

The clusters moved to the start of the repair stage, once the tree is built, and each spare flop's
clock pin joined the ungated ``clk`` leaf of the register nearest the cluster. The tree was
release 3.0's, and the SRAM hold buffers came back to 662, but the total was 2,247 (limit 2,163)
and the insertion delay 346.4 ps with 76.4 ps of skew: the flops stood at the cluster's point, up to
20 um from their leaf, and ``spare_32_sdfhx1_0`` became the latest sink of the tree, 13 ps later
than any register. Capture flops on the stretched leaves then needed more hold buffers.

Attempt 3: flops beside their leaf's register
=============================================

Each spare flop now stands beside the register whose leaf it joins (the legalizer puts it in the
nearest free sites), so it adds a pin to the leaf and no wire worth counting. The other 14 cells
of the cluster stay at its point.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - attempt 1
     - attempt 2
     - attempt 3
   * - hold before repair, SS / FF (ps)
     - -30.5 / -25.0
     - -54.8 / -36.1
     - -41.2 / -25.0
     - -32.6 / -25.0
   * - hold buffers, all / SRAM inputs
     - 2,139 / 647
     - 2,642 / 922
     - 2,247 / 662
     - 2,149 / 651
   * - ``clk`` insertion / skew (ps)
     - 333.4 / 64.7
     - 321.9 / 65.8
     - 346.4 / 76.4
     - 333.5 / 64.3
   * - setup at global route, SS (ps)
     - +32.3
     - +35.3
     - +36.1
     - +37.0
   * - tightest spot at global route
     - 94%
     - 96%
     - 95%
     - 92%
   * - routed setup / hold (router, ps)
     - +38.2 / +10.6
     - +38.5 / +10.9
     - +38.6 / +10.3
     - +44.7 / +10.5

The tightest spot at global route stays at the node queue's west pin edge, (174.4, 9.1) um, at 92%
of what detailed routing can fill (93% in release 2.0); global routing ends without overflow.

Figures of attempt 3
====================

.. code-block:: text

   spares: 48 clusters, 720 cells, 86.8 um2
   decaps: 1047 beside 1340 clock buffers and gates, 12642 sites
   decaps: 4414 in the 49 densest flop tiles of 195, 73410 sites
   check_spares: distance, all, maximum 30.8 um (Manhattan), 22.0 um (straight), 95th percentile 21.6 / 16.2 um

Planned utilization with the spares is 52.28% ((8,115.9 + 139.3 + 86.8 + 6,272.3) um2 over
27,956.2 um2), inside the band of 51.5% to 52.4%. The decap estimate by tile, on the first A0
sign-off of this layout (signoff-7), gives 84.6 and 77.5 mV on two tiles at the loop band's east
end against the 76.8 mV target that release 3.0's C0 margin of +19.0 ps gives (67.3 mV with
signoff-7's +16.6 ps); the decaps lower those tiles by 2.3 and 1.6 mV. Their R C of 4 to
7 ps is well inside the 25 ps edge, so more decap would not hold them: about 3 pF would be needed in
a 117 um2 tile. The decap plan was therefore left as placed, and the two tiles stand open in
``signoff/pending`` (specification, Decap cells).

What was not checked here: the estimate at B0 and C0, which ``make signoff`` runs once their
sign-off power exists.
