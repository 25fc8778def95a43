# Congestion map of the globally routed design
# The viewer's map needs a global route in its own session, so the routed placement's DEF is routed
# again here on the same layers. The router's own figures are in the global-route stage log.
source [file join [file dirname [info script]] settings.tcl]
set run_dir $::env(RUN_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $run_dir/11_global_route.def

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
global_route -allow_congestion

gui::fit
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area [ord::get_die_area] -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] $::env(PICTURE_FILE)
exit
