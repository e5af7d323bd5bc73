# The port registers' clocks on sign-off's extraction (flow/6_clock.tcl)
#
# A port register is one that a port reaches, or that reaches a
# port, through combinational cells alone, in any mode (the reset reaches its
# registers through the test bypass in shift mode); the ports that every mode holds
# by case analysis (balance_constant_ports) and the clocks count not. Each leaf
# clock buffer that drives a port register more than balance_clock_aim ps after the
# mean arrival of the top's registers, at SS or FF, takes its faster twin, kept
# only if none of its port registers then comes more than balance_clock_aim before
# the mean and the level's worst setup (the balanced inputs aside, see
# balance_worst) and hold stay at their aims or within a tenth of a ps of where
# they were at the stage's start. The port budgets count from the mean arrival, so a late port register
# is a thinner margin for whatever lies outside. The mean moves a little with
# these leaves, and with it the register at the mean arrival from which sign-off
# counts the posterior inputs, so the balance stage after this one takes that
# register again on this stage's layout. A second pass then works on the branches
# above the leaves and on early leaves (see below it).

source flow/dmap/port_paths.tcl
source $flow_dir/clock_sinks.tcl

# The clock of each register in names, at each corner, midway between early and
# late arrival as the port budgets count it, in ps from the mean arrival of the
# top's registers: {name {corner offset}}
proc balance_clock_offsets {names} {
  global corners port_reference_clock
  set clock $port_reference_clock
  set offsets {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    foreach name $names {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $name/CLK]}
      # Registers of other clocks have no rising arrival of this one and are left out
      if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        dict set offsets $name $corner [expr {($early + $late) / 2.0 - $mean}]
      }
    }
  }
  return $offsets
}

# The worst setup and hold, in ps. Setup leaves out the inputs that the balance
# stage sets afterwards (balance_ports): their setup is that stage's aim, and a
# clock change that costs them a few ps is restored there, as one that gains is
# spent there. Their paths form a path group of their own, read apart.
set balanced_inputs {}
foreach port [get_ports -quiet *] {
  if {[regexp $balance_ports [get_full_name $port]] && [get_property $port direction] eq "input"} {
    lappend balanced_inputs $port
  }
}
if {![llength $balanced_inputs]} {
  error "clock leaves: no input matches $balance_ports"
}
group_path -name balanced_inputs -from $balanced_inputs

proc balance_worst {} {
  set setup ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp $::balance_ports $start] && [llength [get_ports -quiet $start]]} {
      continue
    }
    set slack [get_property $path slack]
    if {$setup eq "" || $slack < $setup} {
      set setup $slack
    }
  }
  if {$setup eq ""} {
    error "clock leaves: no setup path outside the balanced inputs"
  }
  list $setup [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set block [ord::get_db_block]
set port_registers [port_register_names $balance_constant_ports]
set offsets [balance_clock_offsets $port_registers]
lassign [balance_worst] start_setup start_hold
set leaves {}
foreach name $port_registers {
  if {![dict exists $offsets $name]} {
    continue
  }
  set late [tcl::mathfunc::max {*}[dict values [dict get $offsets $name]]]
  set net [[$block findInst $name] findITerm CLK]
  if {$late > $balance_clock_aim && [set net [$net getNet]] ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves [string map {\\ {}} [[[$net getFirstOutput] getInst] getName]] $name
  }
}
set kept 0
dict for {leaf registers} $leaves {
  set inst [$block findInst $leaf]
  set flavor [balance_flavor $inst]
  set at [lsearch -exact $balance_ladder $flavor]
  if {$at <= 0} {
    puts "clock leaves: $leaf ([[$inst getMaster] getName]) has no faster twin"
    continue
  }
  lassign [balance_worst] setup hold
  balance_swap $inst [lindex $balance_ladder [expr {$at - 1}]]
  set after [dict merge $offsets [balance_clock_offsets $registers]]
  set early [tcl::mathfunc::min {*}[concat {*}[lmap name $registers {dict values [dict get $after $name]}]]]
  lassign [balance_worst] setup_after hold_after
  # The mean, and with it every port budget, moves by a fraction of a ps with each
  # change, hence a tenth on setup and hold too, counted from the stage's start
  if {$early < -$balance_clock_aim || $setup_after < min($start_setup, $balance_setup_aim) - 0.1
      || $hold_after < min($start_hold, $balance_hold_aim) - 0.1} {
    balance_swap $inst $flavor
    puts [format "clock leaves: %s kept as it was (earliest port register %+.1f ps, setup %.2f, hold %.2f ps)" \
      $leaf $early $setup_after $hold_after]
    continue
  }
  set offsets $after
  incr kept
}
# A port register still late once its leaf is at its fastest sits behind a slow
# branch of the tree: the buffers above the leaf take faster twins, one level at a
# time up to balance_clock_levels levels. A leaf whose port registers come more
# than balance_clock_aim before the mean takes slower twins. Each change is kept
# only if the port registers' spread about the mean grows on neither side beyond
# the aim and the worst setup and hold keep their aims, or a tenth of a ps of their
# start, as above.
proc balance_spread {offsets {names {}}} {
  if {![llength $names]} {
    set names [dict keys $offsets]
  }
  set values [concat {*}[lmap name $names {dict values [dict get $offsets $name]}]]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc balance_try {inst step} {
  global balance_ladder balance_clock_aim balance_setup_aim balance_hold_aim offsets port_registers start_setup start_hold
  set flavor [balance_flavor $inst]
  set at [lsearch -exact $balance_ladder $flavor]
  set to [expr {$at + $step}]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || $at < 0 || $to < 0 || $to >= [llength $balance_ladder]} {
    return 0
  }
  lassign [balance_spread $offsets] earliest latest
  lassign [balance_worst] setup hold
  balance_swap $inst [lindex $balance_ladder $to]
  set after [balance_clock_offsets $port_registers]
  lassign [balance_spread $after] earliest_after latest_after
  lassign [balance_worst] setup_after hold_after
  # The mean moves by a fraction of a ps with each change, hence the tenth
  if {$earliest_after < min($earliest, -$balance_clock_aim) - 0.1 || $latest_after > max($latest, $balance_clock_aim) + 0.1
      || $setup_after < min($start_setup, $balance_setup_aim) - 0.1
      || $hold_after < min($start_hold, $balance_hold_aim) - 0.1} {
    balance_swap $inst $flavor
    puts [format "clock leaves: %s kept as it was (port registers %+.1f to %+.1f ps, setup %.2f, hold %.2f ps)" \
      [$inst getName] $earliest_after $latest_after $setup_after $hold_after]
    return 0
  }
  set offsets $after
  return 1
}

# One leaf's change moves its siblings on a weak tap by a tenth of a ps, so a
# leaf refused for a sibling that a later leaf brings in is tried again: the pass
# repeats, on the spread as it then stands, until a round changes nothing or
# balance_clock_rounds rounds have run.
set raised 0
set slowed 0
for {set round 0} {$round < $balance_clock_rounds} {incr round} {
  set steps [expr {$raised + $slowed}]
  set late_leaves {}
  set early_leaves {}
  foreach name [dict keys $offsets] {
    lassign [balance_spread $offsets [list $name]] earliest latest
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
    if {$latest > $balance_clock_aim} {
      dict lappend late_leaves [$leaf getInst] $name
    } elseif {$earliest < -$balance_clock_aim} {
      dict lappend early_leaves [$leaf getInst] $name
    }
  }
  dict for {leaf registers} $late_leaves {
    set inst $leaf
    for {set level 0} {$level < $balance_clock_levels} {incr level} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        break
      }
      set inst [[$net getFirstOutput] getInst]
      while {[lindex [balance_spread $offsets $registers] 1] > $balance_clock_aim && [balance_try $inst -1]} {
        incr raised
      }
    }
  }
  dict for {leaf registers} $early_leaves {
    while {[lindex [balance_spread $offsets $registers] 0] < -$balance_clock_aim && [balance_try $leaf 1]} {
      incr slowed
    }
  }
  puts "clock leaves: round [expr {$round + 1}], [expr {$raised + $slowed - $steps}] steps"
  if {$raised + $slowed == $steps} {
    break
  }
}
puts "clock leaves: $raised steps of buffers above late leaves to faster twins, $slowed steps of early leaves to slower twins"

# Slices
# A slice's registers come at its clock pin's arrival plus the slice's own
# insertion delay, read from its timing view at that pin's slew. A slice more
# than balance_clock_aim from the mean at SS or FF steps the buffers of its own
# branch, from its driver up towards the trunk, to slower twins (or faster ones
# when late). The driver goes first because a twin's other input load moves
# only the slice's own branch there, while one on the trunk moves the top's
# registers and with them the register that sign-off counts the posterior
# inputs from. A step is kept only if the slices' distance
# outside the aim shrinks, no slice leaves the aim, and the port registers'
# spread, setup and hold keep balance_try's terms.
proc slice_offsets {} {
  global corners
  set offsets {}
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    set lib [lindex [lsearch -all -inline [set ::extra_libs_$corner] *dmap_slice_*.lib] 0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "dmap_slice"} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      with_output_to_variable slews {report_slews -scene $corner $pin}
      if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]
          || ![regexp {\^ ([0-9.e]+):([0-9.e]+)} $slews -> slew_early slew_late]} {
        error "clock leaves: no rising arrival or slew at [$inst getName]/clk at $corner"
      }
      set slew [expr {($slew_early + $slew_late) / 2.0}]
      set inside [expr {([view_path $lib max_clock_tree_path $slew] + [view_path $lib min_clock_tree_path $slew]) / 2.0}]
      dict set offsets [$inst getName] $corner [expr {($early + $late) / 2.0 + $inside - $mean}]
    }
  }
  return $offsets
}

proc slice_excess {offsets} {
  set excess 0.0
  dict for {slice readings} $offsets {
    dict for {corner offset} $readings {
      set excess [expr {$excess + max(0.0, abs($offset) - $::balance_clock_aim)}]
    }
  }
  return $excess
}

# Buffers whose every sink below is a slice's clock pin, from the slice's driver up
proc only_slices {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dmap_slice"} {
      continue
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![only_slices [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

proc slice_branch {slice} {
  set branch {}
  set net [[[[ord::get_db_block] findInst $slice] findITerm clk] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![only_slices $net]} {
      break
    }
    lappend branch $inst
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

set slice_steps 0
set slices [slice_offsets]
dict for {slice readings} $slices {
  foreach inst [slice_branch $slice] {
    while 1 {
      set values [dict values [dict get $slices $slice]]
      if {[tcl::mathfunc::min {*}$values] < -$balance_clock_aim} {
        set step 1
      } elseif {[tcl::mathfunc::max {*}$values] > $balance_clock_aim} {
        set step -1
      } else {
        break
      }
      set flavor [balance_flavor $inst]
      if {![balance_try $inst $step]} {
        break
      }
      set after [slice_offsets]
      set left 0
      dict for {name corner_offsets} $after {
        dict for {corner offset} $corner_offsets {
          if {abs($offset) > $balance_clock_aim && abs([dict get $slices $name $corner]) <= $balance_clock_aim} {
            set left 1
          }
        }
      }
      if {$left || [slice_excess $after] >= [slice_excess $slices]} {
        balance_swap $inst $flavor
        set offsets [balance_clock_offsets $port_registers]
        puts "clock leaves: [$inst getName] kept as it was (slices outside the aim by [format %.1f [slice_excess $after]] ps)"
        break
      }
      set slices $after
      incr slice_steps
    }
  }
}
dict for {slice readings} $slices {
  puts [format "clock leaves: %s registers %s" $slice [join [lmap {corner offset} $readings {format "%+.1f ps at %s" $offset $corner}] ", "]]
}
puts "clock leaves: $slice_steps steps of slice branch buffers"

set latest [tcl::mathfunc::max {*}[concat {*}[lmap name $port_registers {
  expr {[dict exists $offsets $name] ? [dict values [dict get $offsets $name]] : [continue]}}]]]
set earliest [tcl::mathfunc::min {*}[concat {*}[lmap name $port_registers {
  expr {[dict exists $offsets $name] ? [dict values [dict get $offsets $name]] : [continue]}}]]]
puts [format "clock leaves: %d port registers, %d of them on %s; %d clock leaves over %.1f ps late, %d to faster twins; port registers %+.1f to %+.1f ps about the mean" \
  [llength $port_registers] [dict size $offsets] $port_reference_clock [dict size $leaves] $balance_clock_aim $kept \
  $earliest $latest]
