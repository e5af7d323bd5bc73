# Slice spares: the grid, and extra hold buffers beside each window memory's address pins

place_spares

set rows [spare_rows]
set index 0
foreach inst [macro_instances fakeregfile_128x64] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {addr} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no address pins on [$inst getName]"
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $unit}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $unit}]
  spare_group [format spare_w%02d $index] {*}[spare_snap $rows $x $y] $spare_window_mix
  incr index
}
puts "spares: $index groups beside the window memories"
