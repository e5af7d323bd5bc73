# The port registers' clocks on sign-off's extraction (flow/6_clock.tcl)
#
# A port register is one that a port reaches, or that reaches a
# port, through combinational cells alone, in any mode (the reset reaches its
# registers through the test bypass in shift mode); the ports that every mode holds
# by case analysis (balance_constant_ports) and the clocks count not. Each leaf
# clock buffer that drives a port register more than balance_clock_aim ps after the
# mean arrival of the top's registers, at SS or FF, takes its faster twin, kept
# only if none of its port registers then comes more than balance_clock_aim before
# the mean and the level's worst setup and hold stay at their aims or where they
# were. The port budgets count from the mean arrival, so a late port register
# is a thinner margin for whatever lies outside. The mean moves a little with
# these leaves, and with it the register at the mean arrival from which sign-off
# counts the posterior inputs, so the balance stage after this one takes that
# register again on this stage's layout.

source flow/dmap/port_paths.tcl
source $flow_dir/clock_sinks.tcl

# Registers that a port reaches, or that reach a port, through combinational cells
proc balance_port_registers {} {
  global balance_constant_ports
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $balance_constant_ports} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$forward == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            # The database escapes brackets in names, the timer does not
            dict set found [string map {\\ {}} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND CLOCK} && [$other getNet] ne "NULL"
                && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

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

proc balance_worst {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set block [ord::get_db_block]
set port_registers [balance_port_registers]
set offsets [balance_clock_offsets $port_registers]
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
  if {$early < -$balance_clock_aim || $setup_after < min($setup, $balance_setup_aim)
      || $hold_after < min($hold, $balance_hold_aim)} {
    balance_swap $inst $flavor
    puts [format "clock leaves: %s kept as it was (earliest port register %+.1f ps, setup %.2f, hold %.2f ps)" \
      $leaf $early $setup_after $hold_after]
    continue
  }
  set offsets $after
  incr kept
}
set latest [tcl::mathfunc::max {*}[concat {*}[lmap name $port_registers {
  expr {[dict exists $offsets $name] ? [dict values [dict get $offsets $name]] : [continue]}}]]]
set earliest [tcl::mathfunc::min {*}[concat {*}[lmap name $port_registers {
  expr {[dict exists $offsets $name] ? [dict values [dict get $offsets $name]] : [continue]}}]]]
puts [format "clock leaves: %d port registers, %d of them on %s; %d clock leaves over %.1f ps late, %d to faster twins; port registers %+.1f to %+.1f ps about the mean" \
  [llength $port_registers] [dict size $offsets] $port_reference_clock [dict size $leaves] $balance_clock_aim $kept \
  $earliest $latest]
