# Layout picture of one stage's DEF, the placed design unless PICTURE_STAGE names another
source [file join [file dirname [info script]] settings.tcl]
set run_dir $::env(RUN_DIR)
set stage 8_detail_place
set image $run_dir/javari_trb_placed.png
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
  set image $::env(PICTURE_FILE)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $run_dir/$stage.def

save_image -resolution $resolution $image
