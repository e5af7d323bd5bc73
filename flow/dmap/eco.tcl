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

if {[info exists slvt_input_ports]} {
  set buffers [input_path_buffers $slvt_input_ports]
  set swapped [swap_to_slvt $buffers]
  puts "eco: $swapped buffers on the posterior inputs swapped to SLVT, [expr {[llength $buffers] - $swapped}] already so"
  if {!$swapped} {
    error "eco: no buffer found on the posterior inputs"
  }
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
if {[info exists slvt_input_ports]} {
  set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
  unset_dont_use {BUF*_ASAP7_75t_SL}
}
