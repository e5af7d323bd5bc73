# Cells on the paths of the top's ports, shared by the ECO and the balance stage

# A cell takes its twin of another Vt (SL, L or R), whose footprint and pins are the same
proc balance_swap {inst flavor} {
  set twin [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor"]
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  replace_cell $cell [get_lib_cells */$twin]
}

# The buffers between an input port and its endpoint, the endpoint's end first
proc balance_path_cells {pin} {
  set block [ord::get_db_block]
  set cells {}
  set iterm [$block findITerm [get_full_name $pin]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm A]
  }
  return $cells
}

# Vt from the fastest to the slowest
set balance_ladder {SL L R}

proc balance_flavor {inst} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
    return ""
  }
  return $flavor
}
