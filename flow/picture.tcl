# PNG of a placed or routed DEF, for the documents
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
foreach lef $extra_lefs {
  if {[file exists $lef]} {
    read_lef $lef
  } else {
    read_lef $platform_dir/$lef
  }
}
read_def $::env(DEF_FILE)

# Rails hide the cells, so only the straps and cells are drawn
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
