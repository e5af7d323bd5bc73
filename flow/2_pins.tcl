# Stage 2: ports on their tracks along the edges
source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan

source $pnr_dir/pins.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

save_stage 2_pins
