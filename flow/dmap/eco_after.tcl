# The east ports after the routed repair: the outputs' last cells, and the
# posterior inputs' cells by the window that each input keeps, with the hold that
# the repair left short. Vt swaps move no wire; the resized and added cells are
# placed and their nets routed by the stage after this script.
#
# The routed repair gives every posterior input its hold cells in SLVT, and ends
# its rounds once a round gains too little: it then leaves inputs under its hold
# margin whose setup at SS still has 25 to 45 ps to spare (Run 22). Here each
# input's buffers, from its register back to its port, take their LVT twins one
# at a time while the input's setup at SS stays at eco_balance_setup or more, and
# at eco_balance_setup_spare or more once its hold at FF reaches eco_balance_hold,
# so that an input with hold to spare keeps some setup and the rest go to LVT. An
# LVT cell is slower at both corners, so each swap adds hold at FF and costs
# setup at SS, about 1.9 times as much, and takes one cell out of the SLVT
# share. A swap that would take setup under that bound is undone, and the input
# keeps the rest in SLVT. An input whose hold is still under eco_balance_hold
# then gets LVT buffers ahead of its register while its setup allows, at
# eco_balance_buffer_cost each. LVT and SLVT cells share their footprints, so a
# swap moves no wire.
#
# Slack is read at the input's register on the extraction of the routed
# database, at SS (setup) and FF (hold), in ps.

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

source flow/dmap/port_paths.tcl

# The east outputs: flat timing and the hand-off's read-back count their budget
# from a register at the mean clock arrival, with less of the clock path in common
# than the top's sign-off, and read the latest outputs 14 to 45 ps later than it
# (Run 22). Each output whose setup at SS lies under eco_output_setup takes SLVT
# twins for the inverters and buffers between its register and its port, one at a
# time, and keeps each swap only if the output's setup grows. The registers keep
# their Vt, because their scan hops would lose hold.
proc output_path_cells {port} {
  set cells {}
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [set in [$inst findITerm A]] eq "NULL"} {
      break
    }
    lappend cells $inst
    set net [$in getNet]
  }
  return $cells
}

set output_ports 0
set output_swapped 0
set output_sized 0
if {[info exists eco_output_setup]} {
  foreach port [get_ports -quiet $eco_output_ports] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set before [get_property $port slack_max]
    if {$before >= $eco_output_setup} {
      continue
    }
    incr output_ports
    foreach inst [output_path_cells $port] {
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|R)$} $master -> flavor]} {
        continue
      }
      set slack [get_property $port slack_max]
      balance_swap $inst SL
      if {[get_property $port slack_max] > $slack} {
        incr output_swapped
      } else {
        balance_swap $inst $flavor
      }
    }
    # Then each of these cells takes the next two drive strengths in turn, and
    # keeps the one that gives the output the most setup
    foreach inst [output_path_cells $port] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x([0-9]+)[a-z]*_ASAP7_75t_(SL|L|R)$} $master -> kind drive flavor]} {
        continue
      }
      set best $master
      set slack [get_property $port slack_max]
      set tried 0
      foreach size [lsort -integer [lsort -unique $eco_output_drives]] {
        if {$size <= $drive || $tried == 2} {
          continue
        }
        set other ${kind}x${size}_ASAP7_75t_$flavor
        if {![llength [get_lib_cells -quiet */$other]]} {
          continue
        }
        incr tried
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$other]
        if {[set now [get_property $port slack_max]] > $slack} {
          set slack $now
          set best $other
        }
      }
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$best]
      if {$best ne $master} {
        incr output_sized
      }
    }
  }
  puts "outputs: $output_swapped cells swapped to SLVT and $output_sized resized on $output_ports outputs under $eco_output_setup ps of setup"
}

set balance_swapped 0
set balance_kept 0
set balance_added 0
set balance_short {}
foreach port [get_ports -quiet *] {
  set port_name [get_full_name $port]
  if {![regexp $slvt_input_ports $port_name] || [get_property $port direction] ne "input"} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    foreach inst [balance_path_cells $pin] {
      if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
      }
      set floor $eco_balance_setup
      if {[get_property $pin slack_min] >= $eco_balance_hold} {
        set floor $eco_balance_setup_spare
      }
      balance_swap $inst L
      if {[get_property $pin slack_max] < $floor} {
        balance_swap $inst SL
        incr balance_kept
        break
      }
      incr balance_swapped
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    for {set tries 0} {$hold < $eco_balance_hold && $tries < 3} {incr tries} {
      if {$setup - $eco_balance_buffer_cost < $eco_balance_setup} {
        lappend balance_short [format "%s: hold %.1f ps, setup %.1f ps" $port_name $hold $setup]
        break
      }
      insert_buffer -buffer_cell $eco_balance_buffer -load_pins $pin \
        -buffer_name posterior_hold_$balance_added -net_name posterior_hold_net_$balance_added
      incr balance_added
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
    }
  }
}
puts "posterior balance: $balance_swapped cells swapped to LVT, $balance_kept inputs keep SLVT cells for setup, $balance_added LVT buffers added"
foreach line $balance_short {
  puts "posterior balance: hold stays short at $line"
}
