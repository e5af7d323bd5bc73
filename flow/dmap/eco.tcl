# ECO of the top, ahead of the routed repair: the posterior inputs' delay cells and
# the outputs' cells in SLVT, and the slices' clocks brought to the top's registers
#
# Sign-off times the posterior inputs from the register at each corner's mean
# arrival, with 440 ps of the 678 ps period outside, so the delay cells that hold
# needs at FF come back about 2.7 times slower at SS, where setup needs them short.
# At the strip's south and north ends, whose registers come 15 to 22 ps after the
# mean at both corners, the two left no room between them (Run 18). SLVT cells
# slow down less from FF to SS than RVT ones (1.67 against 1.90 times in the
# kit's tables), so each picosecond of hold at FF costs less setup at SS. The
# buffers on these paths take their SLVT twins here, and the repair that follows
# may add only SLVT buffers, so what hold still needs comes in SLVT too.

proc input_path_buffers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp $patterns [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![regexp {^(BUF|HB)} $master]} {
            continue
          }
          lappend found $inst
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# Each cell that is not SLVT yet takes its SLVT twin; returns how many did
proc swap_to_slvt {insts} {
  set swapped 0
  foreach inst $insts {
    if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      continue
    }
    unset_dont_touch [get_cells [$inst getName]]
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
    incr swapped
  }
  return $swapped
}

set buffers [input_path_buffers $slvt_input_ports]
set swapped [swap_to_slvt $buffers]
puts "eco: $swapped buffers on the posterior inputs swapped to SLVT, [expr {[llength $buffers] - $swapped}] already so"
if {!$swapped} {
  error "eco: no buffer found on the posterior inputs"
}
# The outputs of both passes (LLRs, valid and frame start), SLVT from the
# register to the port
#
# Flat timing counts the port budgets from the mean clock arrival of all
# registers, the slices' included. With the slices' clocks brought close to the
# top's (below), the posterior inputs and these outputs can't both keep their
# budgets on the cells that the repair chose: in Run 19 the inputs kept 20.5 ps
# where the outputs missed by 28.7, and with the clocks fully balanced the
# inputs missed by 22.7 where the outputs kept 6.6. Each output path is the
# register's QN, an inverter and a buffer or two into the port, and their SLVT
# twins take some 15 to 20 ps off it at SS.
if {[info exists slvt_output_ports]} {
  set block [ord::get_db_block]
  set output_cells {}
  foreach bterm [$block getBTerms] {
    if {![regexp $slvt_output_ports [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      lappend output_cells $inst
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [set in [$inst findITerm A]] eq "NULL"} {
        break
      }
      set net [$in getNet]
    }
  }
  set swapped [swap_to_slvt [lsort -unique $output_cells]]
  puts "eco: $swapped cells on the outputs swapped to SLVT"
  if {!$swapped} {
    error "eco: no cell found on the outputs"
  }
}

# The port buffers stay as they are
source flow/dmap/port_buffers.tcl
hold_port_buffers_as_they_are
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
unset_dont_use {BUF*_ASAP7_75t_SL}

# The slices' clocks, brought to the mean arrival of the top's registers
#
# The tree builder balances each slice's clock pin with the insertion delay that
# the slice's timing view gives, on estimated wires. Extracted after routing, the
# top's branches to its own registers read about 48 ps slower at SS and the short
# branches to the slices' pins about 10 ps, so the slices' registers came some
# 46 ps ahead of the top's (Run 19). Flat timing counts the port budgets from the
# mean of all registers, which then lay 37 ps ahead of the top's own mean, and
# the LLR outputs missed there by up to 32.7 ps. Each slice's leaf clock buffer
# gets buffers ahead of it until the slice's registers, late at SS, come within
# half a buffer of slice_clock_lead ahead of the top's registers' late mean; the
# slice's registers are read as its clock pin's arrival and the late clock tree
# path of its timing view at that pin's slew. The repair that follows mends what
# the shift does to the paths across the slices' edges.
proc view_insertion {lib_file slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "eco: no late clock tree path on the clock pin of $lib_file"
  }
  set pattern [string cat {lu_table_template\(} $template {\) \{[^\}]*?index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "eco: no index of $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set at 1} {$at < [llength $slews] - 1 && [lindex $slews $at] < $slew} {incr at} {}
  set s0 [lindex $slews $at-1]
  set s1 [lindex $slews $at]
  set d0 [lindex $delays $at-1]
  set d1 [lindex $delays $at]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc top_register_late_mean {} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

if {[info exists slice_clock_buffer]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set slice_lib [lindex [lsearch -all -inline $extra_libs_SS *dmap_slice_SS.lib] 0]
  set top_mean [top_register_late_mean]
  set delays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmap_slice"} {
      continue
    }
    set slice [$inst getName]
    set pin [get_pins $slice/clk]
    set added 0
    set gaps {}
    while 1 {
      set late [expr {[get_property $pin arrival_max_rise] + [view_insertion $slice_lib [get_property $pin slew_max]]}]
      lappend gaps [expr {$top_mean - $late}]
      set ahead [expr {[lindex $gaps end] - $slice_clock_lead}]
      if {$ahead <= 0 || ($added > 0 && $ahead < ([lindex $gaps end-1] - [lindex $gaps end]) / 2)} {
        break
      }
      if {$added >= $slice_clock_buffers_most} {
        break
      }
      set leaf [[[[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput] getInst] getName]
      lassign [[$block findInst $leaf] getLocation] x y
      set buffer [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $leaf/A] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
      if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
      }
      lappend delays $name
      incr added
    }
    puts [format "eco: %s clock, %d buffers; its registers %s ps ahead of the top's late mean at SS" \
      $slice $added [join [lmap gap $gaps {format %.1f $gap}] " then "]]
  }

  # Only the new buffers move, into room that the fillers leave
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $delays} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  set_dont_touch [get_cells $delays]
}
