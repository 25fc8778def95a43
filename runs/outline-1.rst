==========================================
outline-1: the outline as fixed settings
==========================================

The floorplan stage used to size the die from the netlist it read: standard cells at scan size,
taps and macros over 52%, solved for a 3:2 rectangle of whole rows. Any netlist after the RTL
freeze therefore moved the die and with it the pins. The netlist of the divider and min-tree
changes (synth-2) has 48 um2 less standard-cell area than the frozen one, and the old rule would
have drawn 521 rows, a die of 217.485 x 144.990 um (31,533 um2), outside the locked goal on
``die_area_um2`` (31,650 to 31,652 um2).

The die (217.890 x 145.260 um) and core (213.570 x 140.940 um, 522 rows of 3,955 sites) fixed at
RTL freeze are now settings of the floorplan stage, which reports the utilization that results.
``check_floorplan`` holds the die and core to those settings to the database unit, besides the
aspect and the utilization band it checked before.

.. code-block:: text

   floorplan: standard cells 9184.6 um2 (scan size), taps about 4959 (144.6 um2), macros 6272.3 um2
   floorplan: die 217.890 x 145.260 um, core 213.570 x 140.940 um, 522 rows of 3955 sites, utilization 51.8% (target 52%)

   $ python3 scripts/check_floorplan build/place/8_detail_place.def     (synth-2 netlist, placed)
   die: 217.890 x 145.260 um (aspect 1.5000)
   core: 213.570 x 140.940 um
   utilization: 52.81% (cells and taps 9624.3 um2, macros 6272.3 um2, core 30100.6 um2)
   check_floorplan: PASS

The check was seen failing on a copy of the placed DEF whose die was widened by one site pitch:

.. code-block:: text

   MISS die 218.160 x 145.260 um, not the fixed outline 217.890 x 145.260 um
   MISS core 213.840 x 140.940 um, not the fixed 213.570 x 140.940 um
   check_floorplan: FAIL, 2 misses
