# Stage 1: netlist, outline, rows, tracks, macros and taps
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
source $pnr_dir/floorplan.tcl

read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers

scan_swap

# Macros by master and instance path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach place $macro_places {
  lassign $place pattern master x y orient
  set found {}
  foreach inst [macro_instances $master] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  if {[info exists macros_on_tracks] && $macros_on_tracks} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  $inst setPlacementStatus FIRM
}

if {[info exists floorplan_script]} {
  source $floorplan_script
}

# Halos as hard blockages, so that no cell lands on a macro's pin edge
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_to 1_floorplan.rpt report_design_area
save_stage 1_floorplan
