# Reorder column channels, from the floorplan's columns, macro orientations and keep-out

# A column faces its channel with its pins: east when mirrored (MY), west otherwise.
# The channel reaches from the column's halo to the next column's halo or the sensor keep-out.
proc column_channels {} {
  global macro_places memory_columns keepout_box memory_halo
  set obstacles {}
  foreach column $memory_columns {
    lassign $column x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $memory_halo}] [expr {$x1 + $memory_halo}]]
  }
  lappend obstacles [list [lindex $keepout_box 0] [lindex $keepout_box 2]]

  set channels {}
  set index 0
  foreach column $memory_columns {
    lassign $column x0 y0 x1 y1
    set orient R0
    foreach place $macro_places {
      if {[string match "col${index}*" [lindex $place 0]]} {
        set orient [lindex $place 4]
      }
    }
    if {$orient eq "MY"} {
      set low [expr {$x1 + $memory_halo}]
      set high 1e9
      foreach obstacle $obstacles {
        if {[lindex $obstacle 0] >= $low} {
          set high [expr {min($high, [lindex $obstacle 0])}]
        }
      }
    } else {
      set high [expr {$x0 - $memory_halo}]
      set low -1e9
      foreach obstacle $obstacles {
        if {[lindex $obstacle 1] <= $high} {
          set low [expr {max($low, [lindex $obstacle 1])}]
        }
      }
    }
    lappend channels [list $low $y0 $high $y1]
    incr index
  }
  return $channels
}
