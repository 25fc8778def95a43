# Javari-TRB5 layout settings, read after the four-lane ones

# Floorplan
# The outline is sized from the derivative's first netlist like the four-lane one: 8,473.4 um2 of
# standard cells at scan size, about 145 um2 of taps, 86.8 um2 of spares (48 clusters) and
# 6,974.5 um2 of thirteen macros at 52% ask for 30,152 um2 of core. Of the 3:2 dies near that,
# 522 rows of 3,955 sites come nearest: a core of 213.570 x 140.940 um in a die of
# 217.890 x 145.260 um (31,650.7 um2), 52.09% planned.
set cost_lanes 5
set die_width 217.890
set die_height 145.260
set core_width 213.570
set core_height 140.940

# Power grid
# The M5 and M6 stripes stand at half the four-lane pitch, which halves the grid's resistance to
# a tile for the droop at the clock edge (specification, Decap cells).
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4

# Clock tree
# With lane 4 in the middle of the band the tree builder stood its root buffer 68 um from the pin,
# on the port driver's wire, and moving it to the pin took 9.5 ps off the mean arrival (run
# trb5-place-1). In the floorplan taken the builder stands it 5.4 um away, so the move is small
# there; it stays so that the root never hangs on the port's wire.
set clock_root_at_pin 1

# Band tile: where lane 4 stands along the band, from its west end (0) to its east end (1)
# In the middle it took the tree's first branch points, and at the west end the placer put the
# loop's logic outside the box (run trb5-place-1).
set band_tile_share 1

# Skew bound of the tree builder (ps)
# On the netlist of the counter fix the builder stood its root 54 um from the pin under the
# four-lane 30 ps bound and clocked the latest register at 351.7 ps, over the 350 ps limit. At 35 ps
# it stands the root at the pin and the latest register comes at 342.9 ps, with 76.7 ps of skew;
# 40 ps gives the same tree (run hold-3).
set clock_max_skew 35
