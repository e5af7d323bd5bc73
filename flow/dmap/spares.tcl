# Top spares: the grid, and extra LVT and SLVT buffers beside the posterior registers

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
