# Reference register of the port budgets in flat timing

# The top's sign-off times each block as a macro, so its port budgets count
# from the top's own register nearest the mean clock arrival over the top's own
# registers. Flat timing takes its register by the same rule. The registers of the
# instances in outside (the blocks, with everything beneath them, and the
# memories) count neither for the mean nor as the reference. Arrivals come as
# {corner {pin arrival}}. With several corners a register's distance is its
# largest one from the mean of a corner. Ties go to the first name in sorted
# order. A shift of n takes the register n places further down that ranking,
# which is only for showing how far the figure moves with the reference.
proc reference_register {arrivals outside {shift 0}} {
  if {![string is integer -strict $shift] || $shift < 0} {
    error "the reference shift is a whole number of places, not '$shift'"
  }

  set own {}
  dict for {corner pins} $arrivals {
    dict for {pin arrival} $pins {
      set path [split $pin /]
      if {[lindex $path 0] in $outside || [join [lrange $path 0 end-1] /] in $outside} {
        continue
      }
      dict set own $corner $pin $arrival
    }
  }
  if {![dict size $own]} {
    error "no register of the top's own has a clock arrival"
  }

  set means {}
  set distances {}
  dict for {corner pins} $own {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict set means $corner $mean
    dict for {pin arrival} $pins {
      set distance [expr {abs($arrival - $mean)}]
      if {![dict exists $distances $pin] || $distance > [dict get $distances $pin]} {
        dict set distances $pin $distance
      }
    }
  }

  set ranked [lsort -real -index 1 [lsort -index 0 [lmap {pin distance} $distances {list $pin $distance}]]]
  if {$shift >= [llength $ranked]} {
    error "a shift of $shift places passes the last of [llength $ranked] registers"
  }
  lassign [lindex $ranked $shift] pin distance
  return [dict create pin $pin distance $distance rule_pin [lindex $ranked 0 0] shift $shift \
    means $means registers [llength $ranked]]
}
