# The posterior inputs balanced on sign-off's extraction (flow/6_balance.tcl)
#
# Each input's buffers, from its registers back to its port, change Vt one at a
# time: RVT, LVT and SLVT twins share footprint and pins, so no cell or wire moves.
# A slower twin adds hold at FF and costs setup at SS; a faster one does the
# opposite. Slack is read at the port, which covers all of its registers, in ps.
#  1. An input under balance_hold_aim of hold takes slower twins, each kept while
#     its setup stays at balance_setup_aim or more, until its hold reaches the aim.
#  2. An input under balance_setup_aim of setup takes faster twins, then along the
#     other cells of its worst setup path, then for the registers that it loads,
#     each kept while its hold (and a register's own paths' hold) stays at
#     balance_hold_aim or more, until its setup reaches the aim. Once every input
#     has been through the steps, an input short of setup again does this step again.
#  3. Every SLVT cell left takes its LVT twin where the input's setup stays at
#     balance_setup_spare or more and its hold at balance_hold_aim or more, which
#     brings the level's SLVT share down.
#  4. An input that is still short of an aim, where one step at a time overshoots
#     (an RVT twin costs about three times the setup that it gives in hold), tries
#     every Vt of each of its cells together, up to balance_search_cells cells, and
#     keeps the combination that meets both aims with the fewest SLVT cells and
#     then the most slack over the nearer aim; if none meets both, the one with
#     the most slack over the nearer aim, if that is more than it had.

source flow/dmap/port_paths.tcl

# An input with logic between its port and its registers (post_frame_start)
# also takes faster twins along the combinational cells of its worst setup path,
# the endpoint's end first. These cells only ever get faster, because another
# input may share them.
proc balance_logic_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set path [find_timing_paths -from $port -path_delay max]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isSequential] && [balance_flavor $inst] ne ""
        && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return [lreverse $cells]
}

# The registers that an input loads. A faster twin of one cuts its setup time,
# which a slow input slew makes large, and its clock-to-output; it is kept only
# while the hold of the paths that it starts keeps the aim too.
proc balance_input_registers {port} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isSequential] && [balance_flavor $inst] ne "" && $inst ni $registers} {
      lappend registers $inst
    }
  }
  return $registers
}

proc balance_keeps_register {inst setup hold} {
  if {$hold < $::balance_hold_aim} {
    return 0
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $::balance_hold_aim} {
      return 0
    }
  }
  return 1
}

proc balance_reading {port} {
  return [list [get_property $port slack_max] [get_property $port slack_min]]
}

# One step of Vt along the ladder (+1 slower, -1 faster); kept only if the reading
# after it passes the test, which gets setup and hold. Returns 1 if kept.
proc balance_step {port inst step test} {
  global balance_ladder
  set flavor [balance_flavor $inst]
  set at [lsearch -exact $balance_ladder $flavor]
  set to [expr {$at + $step}]
  if {$at < 0 || $to < 0 || $to >= [llength $balance_ladder]} {
    return 0
  }
  balance_swap $inst [lindex $balance_ladder $to]
  lassign [balance_reading $port] setup hold
  if {[{*}$test $setup $hold]} {
    return 1
  }
  balance_swap $inst $flavor
  return 0
}

proc balance_keeps_setup {setup hold} {
  expr {$setup >= $::balance_setup_aim}
}
proc balance_keeps_hold {setup hold} {
  expr {$hold >= $::balance_hold_aim}
}
proc balance_keeps_spare {setup hold} {
  expr {$setup >= $::balance_setup_spare && $hold >= $::balance_hold_aim}
}

# Every combination of the cells' Vt, as {score slvt flavors}, best first
proc balance_search {port cells} {
  global balance_ladder balance_setup_aim balance_hold_aim
  set start [lmap inst $cells {balance_flavor $inst}]
  set tried {}
  set total [expr {int(pow([llength $balance_ladder], [llength $cells]))}]
  for {set code 0} {$code < $total} {incr code} {
    set flavors {}
    set rest $code
    foreach inst $cells {
      lappend flavors [lindex $balance_ladder [expr {$rest % [llength $balance_ladder]}]]
      set rest [expr {$rest / [llength $balance_ladder]}]
    }
    foreach inst $cells flavor $flavors {
      if {[balance_flavor $inst] ne $flavor} {
        balance_swap $inst $flavor
      }
    }
    lassign [balance_reading $port] setup hold
    set over [expr {min($setup - $balance_setup_aim, $hold - $balance_hold_aim)}]
    lappend tried [list $over [llength [lsearch -all -exact $flavors SL]] $flavors]
  }
  foreach inst $cells flavor $start {
    if {[balance_flavor $inst] ne $flavor} {
      balance_swap $inst $flavor
    }
  }
  # Sorted by slack, then (the sort keeps order among equals) by SLVT count
  set meeting {}
  foreach entry $tried {
    if {[lindex $entry 0] >= 0} {
      lappend meeting $entry
    }
  }
  set meeting [lsort -integer -index 1 [lsort -real -decreasing -index 0 $meeting]]
  if {[llength $meeting]} {
    return [lindex $meeting 0]
  }
  return [lindex [lsort -real -decreasing -index 0 $tried] 0]
}

# Step 2 for one input: faster twins of its cells, then of its registers
proc balance_faster {port cells logic} {
  global balance_setup_aim counts
  lassign [balance_reading $port] setup hold
  foreach inst [concat $cells $logic] {
    while {$setup < $balance_setup_aim && [balance_step $port $inst -1 balance_keeps_hold]} {
      dict incr counts faster
      lassign [balance_reading $port] setup hold
    }
  }
  foreach inst [balance_input_registers $port] {
    while {$setup < $balance_setup_aim && [balance_step $port $inst -1 [list balance_keeps_register $inst]]} {
      dict incr counts registers
      lassign [balance_reading $port] setup hold
    }
  }
}

# The balanced inputs, each with its buffers (registers' ends first) and the other
# cells of its worst setup path, each cell once
proc balance_inputs {} {
  set inputs {}
  foreach port [get_ports -quiet *] {
    if {![regexp $::balance_ports [get_full_name $port]] || [get_property $port direction] ne "input"} {
      continue
    }
    set cells {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach inst [balance_path_cells $pin] {
        if {$inst ni $cells} {
          lappend cells $inst
        }
      }
    }
    set logic {}
    foreach inst [balance_logic_cells $port] {
      if {$inst ni $cells} {
        lappend logic $inst
      }
    }
    lappend inputs [list $port $cells $logic]
  }
  return $inputs
}

set counts [dict create slower 0 faster 0 registers 0 lvt 0 inputs 0 searched 0 again 0]
set inputs [balance_inputs]
foreach entry $inputs {
  lassign $entry port cells logic
  dict incr counts inputs

  lassign [balance_reading $port] setup hold
  if {$hold < $balance_hold_aim} {
    foreach inst $cells {
      while {$hold < $balance_hold_aim && [balance_step $port $inst 1 balance_keeps_setup]} {
        dict incr counts slower
        lassign [balance_reading $port] setup hold
      }
    }
  }
  if {$setup < $balance_setup_aim} {
    balance_faster $port $cells $logic
  }
  foreach inst $cells {
    if {[balance_flavor $inst] eq "SL" && [balance_step $port $inst 1 balance_keeps_spare]} {
      dict incr counts lvt
    }
  }
  lassign [balance_reading $port] setup hold
  if {($setup < $balance_setup_aim || $hold < $balance_hold_aim) && [llength $cells]
      && [llength $cells] <= $balance_search_cells} {
    lassign [balance_search $port $cells] over slvt flavors
    if {$over > min($setup - $balance_setup_aim, $hold - $balance_hold_aim)} {
      foreach inst $cells flavor $flavors {
        if {[balance_flavor $inst] ne $flavor} {
          balance_swap $inst $flavor
        }
      }
      dict incr counts searched
      lassign [balance_reading $port] setup hold
    }
  }
}
if {![dict get $counts inputs]} {
  error "balance: no input matches $balance_ports"
}

# Inputs share cells (post_valid and post_frame_start meet at one AND gate), so a
# later input's step to LVT can leave an earlier one short of setup again. Those
# take faster twins once more, and every input is read at the end.
set short {}
foreach entry $inputs {
  lassign $entry port cells logic
  lassign [balance_reading $port] setup hold
  if {$setup < $balance_setup_aim} {
    dict incr counts again
    balance_faster $port $cells $logic
    lassign [balance_reading $port] setup hold
  }
  if {$setup < $balance_setup_aim || $hold < $balance_hold_aim} {
    lappend short [format "%s: setup %.2f ps, hold %.2f ps" [get_full_name $port] $setup $hold]
  }
}
puts [format "balance: %d inputs; %d steps to slower twins for hold, %d to faster ones for setup, %d registers to faster twins, %d SLVT cells to LVT, %d inputs set by search, %d inputs stepped again" \
  [dict get $counts inputs] [dict get $counts slower] [dict get $counts faster] [dict get $counts registers] \
  [dict get $counts lvt] [dict get $counts searched] [dict get $counts again]]
foreach line $short {
  puts "balance: short of the aims at $line"
}

# The ECO gave SLVT twins to the cells in front of every LLR output under 60 ps
# of setup on the router's reading. On sign-off's reading most outputs have far
# more, so those cells go back to LVT one at a time, each kept while its output
# keeps balance_setup_spare of setup and balance_hold_aim of hold.
proc balance_output_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [set input [$inst findITerm A]] eq "NULL"} {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

set relaxed 0
foreach port [get_ports -quiet $balance_output_ports] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach inst [balance_output_cells $port] {
    if {[balance_flavor $inst] eq "SL" && [balance_step $port $inst 1 balance_keeps_spare]} {
      incr relaxed
    }
  }
}
puts "balance: $relaxed SLVT cells in front of the outputs to LVT"
