# ECO of the top, ahead of the routed repair: the posterior inputs' delay cells in SLVT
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

set swapped 0
set kept 0
foreach inst [input_path_buffers $slvt_input_ports] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    incr kept
    continue
  }
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
  incr swapped
}
puts "eco: $swapped buffers on the posterior inputs swapped to SLVT, $kept already so"
if {!$swapped} {
  error "eco: no buffer found on the posterior inputs"
}
# The port buffers stay as they are
source flow/dmap/port_buffers.tcl
hold_port_buffers_as_they_are
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
unset_dont_use {BUF*_ASAP7_75t_SL}
