# Top spares: the grid, and extra LVT and SLVT buffers beside the posterior registers

# The east buses turn into the strip at the spine's two east corners, where the
# first routes of the base left their violations once spare groups were legalized
# there; no group stands within the clearance of either corner
set strip_x0 [lindex $strip_box 0]
set spare_blocked {}
foreach corner_y [list [lindex $spine_box 1] [lindex $spine_box 3]] {
  lappend spare_blocked [list [expr {$strip_x0 - $spare_corner_clearance}] [expr {$corner_y - $spare_corner_clearance}] \
    [expr {$strip_x0 + $spare_corner_clearance}] [expr {$corner_y + $spare_corner_clearance}]]
}

place_spares

set rows [spare_rows]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set bins {}
foreach inst [port_registers {^post_}] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  dict lappend bins [expr {int($y / $spare_pitch)}] [list $x $y]
}
set index 0
foreach key [lsort -integer [dict keys $bins]] {
  set places [dict get $bins $key]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  spare_group [format spare_p%02d $index] {*}[spare_snap $rows $x $y] $spare_posterior_mix
  incr index
}
puts "spares: $index groups beside the posterior registers"

# The placer spreads the cells round the new groups again. Left to the legalizer,
# the cells that the groups displace gathered at the spine's east corners, where the
# first routes of the base did not converge. The groups themselves are held, since
# nothing but their tie cell pulls on them and the spreading carried them off.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend spares $inst
  }
}
global_placement -incremental -timing_driven -density $place_density
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
