=========================================================
trb5-route-1: hold buffers of the first routed derivative
=========================================================

The first routed ``javari_trb5`` (floorplan bt1 of trb5-place-1, flow of 0414488 with the band
tile, root and area-table settings, ``make DESIGN=javari_trb5 final gds``) met timing in the
router's own sessions and its clock targets, but took more hold buffers than the derivative's
limits allow: 4.0% of its standard cells (57,618 with spares, ties, decaps, fill and taps left
out, so 2,304) and 67 per macro on SRAM inputs (871). The limit follows each database's own count:
h3's 56,993 standard cells allow 2,279.

::

  final slow: setup WNS 26.0 TNS 0.0 (0), hold WNS 32.1 TNS 0.0 (0)
  final fast: setup WNS 284.8 TNS 0.0 (0), hold WNS 10.5 TNS 0.0 (0)
  check_clock_tree: clk 11923 pins, insertion 340.6 ps (limit 350), mean 319.8, earliest 277.7, skew 63.0 ps (limit 80)
  hold_buffers: 2555 hold buffers in build/trb5/place/13_final.odb
  hold_buffers: FAIL, 899 buffers on SRAM inputs, more than 871

Two classes stood out against the four-lane A0 (``make hold-buffers`` and its trace by endpoint):

* The leaf queue took 580 buffers on its inputs (286 in A0). Its macro stands in the north-west
  corner among the treelet input registers, which are gated, and its nearest ungated register leaf
  was far away. It stayed on that leaf at 358 ps with -22.7 ps of hold at FF: one level up was
  refused, because the wire from the upper driver loaded that net by 12.7 ps, over
  ``tap_load_limit``.
* The finalize shadow registers of bank 1 took about 600 buffers (four on most of their 224
  bits). The clock-gate taps move a gate up its branch where at least eight of its D pins are under
  the hold margin at FF, but on the tree's estimates bank 1's pins had more than 10 ps, so only bank
  0's gate moved. After repair and routing their hold was short, since the estimates read up to
  about 10 ps more hold than extraction (run hold-1).

Two fixes followed, each run from the clock tree to the stage shown in a folder of its own:

* trb5/h2: the leaf queue joins the area table in ``macro_feed_gates``, so it may take the net into
  its input gate, and delay buffers beside it (at most two) bring it back into the skew budget. It
  lands at 311.4 ps with -5.1 ps of hold at FF.
* trb5/h3: h2, and D pins count as short for a gate tap under 20 ps (``gate_tap_margin``). Both
  shadow banks' gates move one level up, with 208 and 204 short pins.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - hold buffers (limit 2,304; h3 2,279)
     - on SRAM inputs (limit 871)
     - functional D pins
     - clk insertion / skew (ps)
     - setup / hold (ps, router)
   * - first
     - global route
     - 2,412
     - 832 (leaf queue 580)
     - 1,549
     - 370.3 / 67.5 (estimate)
     - +23.3 / +10.0
   * - first
     - final
     - 2,555
     - 899
     - 1,616
     - 340.6 / 63.0
     - +26.0 / +10.5
   * - h2
     - global route
     - 2,314
     - 637
     - 1,645
     - --
     - +20.6 / +10.2
   * - h3
     - global route
     - 1,905
     - 634
     - 1,240
     - 377.0 / 74.2 (estimate)
     - +27.0 / +10.2
   * - h3
     - final
     - 2,057
     - 668
     - 1,350
     - 342.7 / 64.0
     - +37.5 / +10.6

h3 is the flow of commit 0ebcdbf, and ``build/trb5/place`` was rebuilt from it for the sign-off.
Its insertion delay is 7.3 ps under the limit; the taps cost about 2 ps of it against the first
run.
