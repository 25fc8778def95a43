==================================================================
droop-1: three attempts at the droop estimate's two hot tiles
==================================================================

The droop estimate (specification, Decap cells) puts two tiles of A0 over the 67.3 mV target that
C0's +16.6 ps setup margin allows: 14,6 at 84.6 mV and 13,7 at 77.5 mV (signoff-7). This run tries
three well-founded fixes on A0 and reads each with ``scripts/decap_estimate --trial`` against
signoff-7's A0 power report, since a trial layout has no sign-off power of its own. Attempt 1 is the
release's plan; attempts 2 and 3 are the change in ``runs/droop-1.patch`` (on the flow of b059694,
tile charges from the router's power at SS, ``clock_tile_charge_limit`` 0 for attempt 2 and 440 for
attempt 3), built from the synthesized netlist of release 4.0 in a folder of its own at 8 threads.
The trial figures move each flop and clock cell to its new place with its signoff-7 power, so they
are an estimate of an estimate; the ranking between attempts is what they decide.

What the model allows
=====================

The estimate's droop is dV = R Q / t (1 - exp(-t / R C)), with R = 7.1 ohm from the grid to a tile,
t = 24.7 ps of clock edge and C the tile's decaps and input pins. For tile 14,6 (Q = 303.4 fC,
C = 1.00 pF) R Q / t is 87.2 mV, and decaps only change the last factor. Reaching 67.3 mV needs
C = 2.35 pF, 1.35 pF more; tile 13,7 (274.8 fC, 0.90 pF) needs 1.82 pF, 0.92 pF more. The tiles have
about 44 and 56 um2 of fill and decap together, which as DECAPx10 would hold about 0.7 and 0.9 pF in
all, so a fill alone cannot close either tile. The figures that release 4.0's documents first gave
(73 fF and 0.64 pF more) were wrong; design review R43 has the correction. Under the target with
1.0 to 1.5 pF within reach a tile may draw 242 to 260 fC at the edge, so the lever is the charge, and
in these tiles it is about 110 flops each plus the leaf buffers of the cost loop's gated clock
(``u_cost_loop__0387_``), whose BUFx6f each draw about 14.5 fC.

The router's power ranks tiles well enough but not exactly: over 199 tiles its charge correlates
with the sign-off's at 0.70, and in the hot tiles it is 1.7 to 3.3 times the sign-off's, because it
toggles gated clocks every cycle and data at its default activity.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - worst tiles (mV)
     - hold buffers (limit 2,163)
     - clk insertion / skew (ps)
     - decaps
   * - 1 (signoff-7, the release)
     - the quarter of tiles with the most flops, half their free sites as decaps
     - 14,6 84.6, 13,7 77.5
     - 2,149
     - 333.5 / 64.3
     - 5,461, 20.3 pF
   * - 2
     - tiles ranked by edge charge; those within 70% of the largest charge filled to 95% of their
       free sites, the rest of the top quarter to half
     - 14,6 82.4, 13,7 74.3 (final stage)
     - 2,152
     - the same tree
     - 6,974, 23.4 pF
   * - 3
     - 2 and a clock-cell density limit: after the tree is built, leaf buffers leave any tile over
       440 fC of router charge for the nearest neighbouring tile that stays under it (23 buffers,
       1.0 to 5.6 um)
     - 13,6 73.8, 14,8 62.6, 13,7 60.4, 14,6 57.3 (final stage)
     - 2,268
     - 336.2 / 67.3
     - 7,415, 24.0 pF

Attempt 2 takes 2 to 3 mV off the two tiles and closes neither, as the model foretold. Tile 14,6
has 570 fF of decap in 279 cells, 209 fF more than in attempt 1: its free sites are short gaps
between registers, which take the small decaps with less capacitance per site, and 382 sites are
left in gaps of one to three sites that no decap fits. The router's
setup (+44.7 ps) and hold (+10.5 ps) at the final stage are those of attempt 1.

Attempt 3 moves the charge, not the droop: 14,6 and 13,7 come under the target, but tile 13,6, which
took four of the buffers, rises from 61.7 to 73.8 mV, because by the router's charge it stayed under
the 440 fC limit, while by the sign-off's it now draws 276 fC, above the 242 to 260 fC that the
target allows.
A lower limit would spread the buffers further, and the tree change already costs 119 hold
buffers (2,268 against the limit of 2,163; 49 more at global route), as every change of the tree has
since release 2.0 (design review R22: about a hundred buffers of the router's padding move with it). Its
router setup at the final stage is +39.2 ps and hold +10.5 ps.

Decision
========

None of the three meets the target within the other limits, so the droop item stays in
``signoff/pending`` with attempt 1's figures, the release's (84.6 and 77.5 mV on A0). Attempt 2 is
not taken either: it closes nothing, needs A0, B0 and C0 closed again, and fills the finalize
stage's tiles, where C0's worst paths start, to 95% of their free sites, which leaves the ECO rounds
no room there. What limits the tiles is the edge charge of about 110 flops and a gated clock's leaf
buffers in each against a grid resistance of 7.1 ohm; the levers left are a lower register density
in the loop band's east end (placement padding on the cost loop's registers) or more straps over it,
and the outline and power grid are fixed for this release. Either moves the tree or the placement,
so it needs the hold-buffer count brought down with it.

Files: ``runs/droop-1.patch`` (the flow change of attempts 2 and 3). The build folder was not kept.
