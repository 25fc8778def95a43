==================================================================
trb5-place-1: where the fifth lane tile stands, and the clock root
==================================================================

The derivative's first floorplans, placed and given a clock tree at 1,176.5 ps (``make
DESIGN=javari_trb5 cts`` in ``build/trb5/p1``, ``bt0`` and ``bt1``, the netlist of trb5-synth-1,
8 threads). All three keep the four-lane columns and put lanes 0 to 3 at the loop box's corners;
they differ in where lane 4 stands in the band (``band_tile_share``). Insertion delay is read by
``make check-clock-tree`` on placement estimates, which came out about 30 ps above the routed
figures on this block (trb5-route-1: 370.3 ps estimated at global route, 340.6 ps extracted).

.. list-table::
   :header-rows: 1

   * - run
     - lane 4
     - placed WNS (ps)
     - tree builder's latency (ps)
     - latest register after taps (ps, estimate)
     - insertion / skew (ps, estimate)
   * - p1
     - middle of the band
     - +58.2
     - 335.0 to 356.8
     - 401.4
     - 411.5 / 91.2 (area table)
   * - p1, root at the pin
     - middle of the band
     - +58.2
     - 335.0 to 356.8
     - 392.1
     - 402.1 / 91.2 (area table)
   * - bt0, root at the pin
     - west end
     - +47.4
     - 312.0 to 338.3
     - 356.3
     - 356.4 / 68.8
   * - bt1, root at the pin
     - east end
     - +40.7
     - 312.5 to 342.0
     - 384.5
     - 398.4 / 100.0 (area table)
   * - bt1, area table fed at a gate
     - east end
     - +40.7
     - 312.5 to 342.0
     - 367.4
     - 361.0 / 62.5

Placed timing met the period everywhere with 3.5% to 4.9% of it to spare (worst paths in the bounds
unit's multipliers and the lanes' first add stage), so no RTL change was needed before the freeze.

Lane 4 in the middle of the band stands where the tree builder wants its first branch points, at
the middle of the sinks. Its buffers were pushed to the tile's edges, the registers behind two
gates arrived one tree level deeper, and the builder's latency rose by about 23 ps against either
end of the band. The builder also stood its root buffer 68 um from the pin, at (47.2, 28.9) um,
which left that wire on the port's own driver: the root's output came at 72 ps against 37 ps in
the four-lane tree. ``clock_root_at_pin`` moves the root beside the pin after the tree is built,
which took 9.5 ps off the mean.

At the west end lane 4 forms a wall of three tiles with lanes 0 and 2, and the placer put the
enumerator, the min-cost tree and finalize west of that wall, beside the bounds unit and outside
the loop box, with the emitter in the middle of the box. The tree was the fastest of the three, but
the loop's logic stood against the data flow. At the east end the band's logic stays in the middle
of the box with all five tiles around it, lanes 1, 4 and 3 between it and the split store, which
takes only finalize's one write a cycle. That is the floorplan taken (``band_tile_share`` 1).

At the east end the area table arrived last, at 398.4 ps: it stands among the bounds unit's gated
registers, the nearest ungated register leaf was 85 um away, and its feed wire alone took about
50 ps. Letting it take the net into a nearby clock gate (``macro_feed_gates``) brought it to 306 ps
with 14.2 ps of hold at FF, and the insertion to 361.0 ps on estimates.

.. image:: ../doc/images/javari_trb5_placed_bt1.png
   :width: 600

The placed picture above is bt1 by unit (``flow/floorplan_picture.py`` on its placed DEF).
