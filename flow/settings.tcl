# Layout settings, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set thread_count 8

# Floorplan
# The outline is fixed at netlist freeze from the frozen netlist (c15963d): 8,115.9 um2 of standard
# cells at scan size, about 139 um2 of taps and 6,272.3 um2 of macros at 52% ask for 27,938 um2 of
# core. Of the row counts whose 3:2 die holds that, 503 rows come nearest, and 3,812 sites make the
# die 3:2 to 0.02%: a core of 205.848 x 135.810 um in a die of 210.168 x 140.130 um (29,451 um2),
# 51.97% planned. The floorplan stage takes these numbers and reports the utilization that results,
# which must stay in the band that the die area limit allows.
set target_utilization 0.52
set planned_utilization_band {0.515 0.524}
set die_aspect 1.5
set core_margin 2.16
set die_width 210.168
set die_height 140.130
set core_width 205.848
set core_height 135.810
# The macros cut the average row into about 3.5 pieces, each with an endcap at both ends, and
# about 2.4 taps stand in it (4,924 tap cells in 521 rows on the first placed floorplan).
set tap_cells_per_row 9.5

# Macros
# Cost lanes of the netlist, each a tile of two replicas
set cost_lanes 4
# The halo is kept free of rows and cells around every macro. The west and east columns take these
# shares of the core width (53 and 43 um of a 196 um die in the plan), the loop box the rest.
# A lane tile is a replica pair with its lane logic between their pin edges.
set macro_halo 2.16
set west_column_share 0.27
set east_column_share 0.22
set south_band_height 15.12
set lane_logic_width 12.96

# Taps
# Row pieces narrower than the smallest useful channel are dropped, so that no cell is stranded
# in a sliver between two macro halos.
set tap_distance 25.0
set min_row_width 4.32

# Pins
set north_pin_layer M5
set south_pin_layer M5
set east_pin_layer M4
set pin_spacing_tracks 4

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 21.6
set macro_m5_strap_pitch 2.16
set m6_m7_cut_pitch 0.078

# Scan
set scan_chain_count 8
set lockup_latch DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_hop_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# A BUFx12 root and buffers sized by load below it, with clock wires estimated on M5, which has about
# a third of the resistance that the platform's default clock estimate takes. Clock nets above the
# leaves, the trunk from the south-west corner to the loop band included, route on M5 and M6. With
# BUFx12 alone the skew bound below doubled the tree to 1,527 buffers and took standard-cell power
# from 7.30 to 8.17 mW; sized by load it takes 947 buffers and 7.19 mW (run hold-2).
set clock_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_trunk_layers M5-M6
set clock_gate_master ICGx2_ASAP7_75t_L
set clock_root_at_pin 0
# The area table stands in the west column among the bounds unit's gated registers, and the leaf
# queue in the north-west corner among the treelet input registers, which are gated too. Their
# nearest ungated register leaves can stand 85 um and more away, so these macros may also take the
# net into a nearby clock gate, with delay buffers where that is too early for the skew budget. In
# the derivative that took the leaf queue's input hold buffers from 580 (run trb5-route-1); in the
# four-lane block the leaf queue could not climb from its leaf on the new netlist of the counter
# fix and took 1,136 buffers on SRAM inputs, 646 with this (run hold-3).
set macro_feed_gates {u_area_table.u_macro u_leaf_queue.u_sram.u_macro}
# Macro clocks are tapped higher up the tree until the hold into an SRAM has this slack at FF on
# placement estimates, never so high that a macro arrives at SS more than the skew budget before the
# latest register, and never where the tap delays the net's other sinks by more than the load limit
# (ps). The budget keeps 10 ps of the 80 ps skew limit for routing: the spread over registers and
# macros moved by under 1 ps from placement estimates to the routed database (run clock-1).
set sram_hold_target 15
set sram_skew_budget 70
set tap_load_limit 10
# Skew asked of the tree builder (ps), and the clock-gate taps for hold (ps, and D pins short of the
# hold margin behind one gate before it moves). The builder reaches 29.9 ps on its own estimate at
# 30 ps, against 46.9 ps without a bound; at 35 ps and above it leaves the tree as at 40.
set clock_max_skew 30
set gate_hold_target 15
set gate_tap_min_pins 8
# D pins count as short for a gate tap under this hold slack at FF (ps). The estimates read up to
# about 10 ps more hold than extraction, and a gate whose D pins all had over 10 ps on them was left
# untapped and took about 600 hold buffers once repaired and routed (run trb5-route-1).
set gate_tap_margin 20
set gate_setup_floor 50
set macro_gate_masters {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Timing repair after the tree
# Setup is repaired with some slack in hand for the routed wires. The routed hold margin covers the
# gap between this session's corners and the sign-off's, which times each corner alone: on the same
# extracted wires the two read at most 4.8 ps apart at FF (run hold-1). Before routing the estimates
# read up to about 10 ps more hold than extraction, so hold is repaired to 10 ps there.
set setup_margin 20
set hold_margin 10
set routed_setup_margin 10
set routed_hold_margin 5
set slvt_cells *_ASAP7_75t_SL

# Routing
# The platform takes a quarter off every routing layer's capacity for global routing.
set routing_layer_adjustment 0.25
set detail_route_top_layer M7
set detail_route_bottom_layer M2

# Fill
# Each threshold flavour has its own implant, so the fillers come in all three.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells barred from the layout's own repairs
# SLVT stays out unless timing repair needs it, which keeps it far below the specification's share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Spare cells
# Each cluster holds the gates that a late fix in control logic draws on, and one scan flop. The
# kit has no two-input multiplexer, so an AO22 or AOI22 with an inverter stands in for one. The
# spares take the LVT flavour of most of the logic around them, since a Vt change after tape-out
# would be a base-layer change. Clusters stand on a grid over the core, pulled out of macro halos,
# and extra ones stand among the cells of the control units (specification, Spare cells).
set spare_cells {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 XOR2x1 1
  XNOR2x1 1 SDFHx1 1}
set spare_vt L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_grid_columns 7
set spare_grid_rows 5
set spare_unit_clusters {u_axil_regs 4 u_counters 2 u_cost_loop.u_partition_enum 3 u_topology_emitter 3
  u_cost_loop.u_split_store 1}

# Decap cells
# Placed before detailed routing, first beside every clock buffer and clock gate, then in the
# densest flop tiles, and fill takes the rest (specification, Decap cells). Widths are in sites.
set decap_cells {DECAPx10 22 DECAPx6 14 DECAPx4 10 DECAPx2 6 DECAPx1 4}
set decap_clock_sites 22
set decap_tile 10.8
set decap_flop_tile_share 0.25
set decap_tile_free_share 0.5
