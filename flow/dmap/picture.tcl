# PNG of the placed or routed top: blocks, cells and pins, without the supply mesh that would hide them
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
source $::env(FLOW_DIR)/dmap/settings.tcl
foreach lef $extra_lefs {
  if {[file exists $lef]} {
    read_lef $lef
  } else {
    read_lef $platform_dir/$lef
  }
}
read_def $::env(DEF_FILE)

# The placed picture hides every layer; the routed one keeps the signal layers and hides the mesh
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden $::env(PICTURE_HIDDEN)
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Placement true}
save_image -width 1400 {*}$options $::env(IMAGE_FILE)
