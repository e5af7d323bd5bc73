# Leaves of the tree builder evened out, tap by tap
#
# The tree builder makes the leaves under each tap in one or two levels, as the
# registers of that tap lie, and the taps' leaves differ by up to 40 ps at SS. The
# cell that drives each tap's leaves (the tap's own buffer, or the root that the tree
# builder put behind a gate) is taken from a ladder of buffer sizes, where a larger
# cell drives its leaves faster, so that the tap's registers lie nearest the mean
# arrival of all the top's registers at SS and at FF. The buffer at each slice's clock pin is
# chosen the same way. Two rounds, because the mean moves with the taps.
source $flow_dir/clock_sinks.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# In this session's two corners the late arrival is SS's and the early one FF's
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The tree builder keeps its cells out of the east strip's region, which holds the port
# registers, so the leaves of the strip's taps stood at the strip's ends and corners, up
# to 40 um from their registers. Each of its cells whose loads lie in the region moves to
# the middle of its loads and joins the region, the lowest cells first.
set block [ord::get_db_block]
set group [$block findGroup east_ports]
set region [lindex [[$group getRegion] getBoundaries] 0]
proc inside_region {x y} {
  global region
  return [expr {$x > [$region xMin] && $x < [$region xMax] && $y > [$region yMin] && $y < [$region yMax]}]
}
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      lappend found {*}[tree_cells [[$inst findITerm Y] getNet]] $inst
    }
  }
  return $found
}
set joined 0
foreach net [tree_taps] {
  foreach inst [tree_cells $net] {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {[inside_region $x $y]} {
      $inst setLocation $x $y
      $group addInst $inst
      incr joined
    }
  }
}
detailed_placement
puts "tree balance: $joined cells of the leaves moved into the east strip's region"

# The tree builder starts each tap's leaves with a root buffer of its own next to the
# tap's, and under a tap whose registers lie apart it puts a middle level too, which left
# such a tap 30 ps behind the others. Root and middle levels go, and the tap drives the
# leaf buffers itself: every tap then has one level of leaves, and the port budgets pay
# the clock's 5% derates on a shorter latency.
proc drives_register {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc upper_level {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && ![drives_register $inst]}]
}

set leaves {}
set folded 0
foreach net [tree_taps] {
  if {[string match ring_clk* [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match clk_tap_* [$driver getName]]} {
    set upper {}
    foreach iterm [pins_below $net upper_level] {
      set inst [$iterm getInst]
      if {[upper_level $inst]} {
        lappend upper $inst
      } elseif {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach inst $upper {
      set below [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr folded
    }
    unset_dont_touch [get_cells [$driver getName]]
    lappend leaves [list [$driver getName] [registers_below $net] [$driver getName]]
    continue
  }

  # A gate keeps the root that the tree builder put behind it, at a light and fixed load
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "tree balance: [$net getName] drives [llength $loads] pins, not one root of the tree builder"
  }
  set root [[lindex $loads 0] getInst]
  lappend leaves [list [$root getName] [registers_below [[$root findITerm Y] getNet]] [$driver getName]]
}
estimate_parasitics -placement
puts "tree balance: $folded cells of the tree builder folded into the taps"

# A tap whose region the placement left without registers has nothing to balance
set kept_leaves {}
foreach leaf $leaves {
  if {[llength [lindex $leaf 1]]} {
    lappend kept_leaves $leaf
  } else {
    puts "tree balance: [lindex $leaf 2] drives no register and keeps its cell"
  }
}
set leaves $kept_leaves

# Each tap's registers are read at a sample of at most 24 pins while its root is tried
proc sample {pins} {
  set step [expr {max(1, [llength $pins] / 24)}]
  set picked {}
  for {set at 0} {$at < [llength $pins]} {incr at $step} {
    lappend picked [lindex $pins $at]
  }
  return $picked
}

# Slices: the buffer at each clock pin comes from the same ladder, and the slice's registers
# are read as the pin's arrival and the clock tree path of the slice's view at each corner
set slice_lib [lindex [lsearch -all -inline $extra_libs_SS *dmap_slice_SS.lib] 0]
set slice_lib_early [lindex [lsearch -all -inline $extra_libs_FF *dmap_slice_FF.lib] 0]
set slice_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmap_slice"} {
    lappend slice_drivers [list [[[[$inst findITerm clk] getNet] getFirstOutput] getInst] [$inst getName]]
  }
}

# Distance of a group of registers from the means at SS and at FF, the larger one with its sign
# Each tap aims that much off the mean on estimated wires as it lay from the mean in
# sign-off's extraction of the last routed build (flow/clock_offsets.py writes them)
source $clock_offsets_file
proc offsets {name} {
  if {[info exists ::clock_offsets($name)]} {
    return $::clock_offsets($name)
  }
  return {0.0 0.0}
}

proc larger {late early} {
  return [expr {abs($late) >= abs($early) ? $late : $early}]
}

proc errors {pins name} {
  global target_late target_early
  lassign [offsets $name] slow fast
  set late [expr {[mean_of [lmap pin $pins {late_arrival $pin}]] - $target_late + 1.05 * $slow}]
  set early [expr {[mean_of [lmap pin $pins {early_arrival $pin}]] - $target_early + 0.95 * $fast}]
  return [larger $late $early]
}

proc slice_errors {slice} {
  global target_late target_early slice_lib_early
  lassign [offsets $slice] slow fast
  set pin [get_pins $slice/clk]
  set late [expr {[get_property $pin arrival_max_rise] + [view_path $::slice_lib max_clock_tree_path [get_property $pin slew_max]] \
    - $target_late + 1.05 * $slow}]
  set early [expr {[get_property $pin arrival_min_rise] + [view_path $slice_lib_early min_clock_tree_path [get_property $pin slew_min]] \
    - $target_early + 0.95 * $fast}]
  return [larger $late $early]
}

# A cell from the ladder for each driver, the one whose registers lie nearest both means
proc choose {driver measure} {
  global clock_root_ladder
  set best {}
  set best_error 1e9
  foreach cell $clock_root_ladder {
    replace_cell [get_cells $driver] [get_lib_cells */$cell]
    set error [{*}$measure]
    if {abs($error) < abs($best_error)} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell [get_cells $driver] [get_lib_cells */$best]
  return [format "%s %s %+.1f" $driver [string map {_ASAP7_75t_L {}} $best] $best_error]
}

# The buffer that feeds each tap (or each gate) is chosen first, for all the taps that it
# feeds together, so that a branch that is early or late as a whole leaves its taps' own
# cells the middle of the ladder
proc group_errors {groups} {
  set lates {}
  set earlies {}
  foreach group $groups {
    lassign $group pins name
    lassign [offsets $name] slow fast
    lappend lates [expr {[mean_of [lmap pin $pins {late_arrival $pin}]] - $::target_late + 1.05 * $slow}]
    lappend earlies [expr {[mean_of [lmap pin $pins {early_arrival $pin}]] - $::target_early + 0.95 * $fast}]
  }
  return [larger [mean_of $lates] [mean_of $earlies]]
}

set feeds [dict create]
foreach leaf $leaves {
  lassign $leaf root pins name
  set tap [$block findInst $name]
  set feed [[[[$tap findITerm [expr {[$tap findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet] getFirstOutput] getInst]
  if {[string match clk_* [$feed getName]]} {
    dict lappend feeds [$feed getName] [list [sample $pins] $name]
  }
}

for {set round 1} {$round <= 2} {incr round} {
  set pins {}
  foreach leaf $leaves {
    lappend pins {*}[lindex $leaf 1]
  }
  set target_late [mean_of [lmap pin $pins {late_arrival $pin}]]
  set target_early [mean_of [lmap pin $pins {early_arrival $pin}]]
  set choices {}
  dict for {feed groups} $feeds {
    unset_dont_touch [get_cells $feed]
    lappend choices [choose $feed [list group_errors $groups]]
    set_dont_touch [get_cells $feed]
  }
  foreach leaf $leaves {
    lassign $leaf root pins name
    lappend choices [choose $root [list errors [sample $pins] $name]]
  }
  foreach pair $slice_drivers {
    lassign $pair driver slice
    unset_dont_touch [get_cells [$driver getName]]
    lappend choices [choose [$driver getName] [list slice_errors $slice]]
    set_dont_touch [get_cells [$driver getName]]
  }
  puts "tree balance: round $round, means [format %.1f $target_late] ps late at SS and [format %.1f $target_early] ps early at FF: [join $choices {, }]"
}
foreach leaf $leaves {
  if {[string match clk_tap_* [lindex $leaf 0]]} {
    set_dont_touch [get_cells [lindex $leaf 0]]
  }
}

# A cell that the ladder made wider may now cover its neighbour, so the tree's own cells
# are legalized once more and then held again. Those in the east strip join its region
# first, or the legalizer would move them out of it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lassign [$inst getLocation] x y
    if {[inside_region $x $y] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# The port buffers stay as they are through the repairs behind the tree
source flow/dmap/port_buffers.tcl
hold_port_buffers_as_they_are
