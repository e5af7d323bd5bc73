# Clock arrival at every tap, gate, slice and port register of the top, at one corner
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# Partition views of the build that made the database
if {[info exists ::env(TABLE_VIEW_MAP)]} {
  foreach name [info vars extra_*] {
    set $name [string map $::env(TABLE_VIEW_MAP) [set $name]]
  }
}
read_libraries
read_db $pnr_dir/$::env(TABLE_STAGE).odb
read_constraints
set_propagated_clock [all_clocks]
set_layers
if {[info exists ::env(TABLE_SPEF)] && $::env(TABLE_SPEF) ne ""} {
  read_spef $::env(TABLE_SPEF)
  set parasitics "SPEF [file tail $::env(TABLE_SPEF)]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
source $flow_dir/clock_sinks.tcl

# Latency midway between early and late, in ps, as the port budgets count it
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "clock table: no arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {pins} {
  set times [lmap pin $pins {latency [get_pins $pin]}]
  if {![llength $times]} {
    return {count 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list count [llength $times] mean $mean min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]]
}

proc json_object {pairs} {
  set items {}
  foreach {key value} $pairs {
    if {[string is double -strict $value]} {
      lappend items [format {"%s": %.2f} $key $value]
    } elseif {[string index $value 0] eq "\{" || [string index $value 0] eq "\["} {
      lappend items [format {"%s": %s} $key $value]
    } else {
      lappend items [format {"%s": "%s"} $key $value]
    }
  }
  return "\{[join $items {, }]\}"
}

# Taps: the structured tree's ends, each gate's output and ring_clk's tap
set rows {}
foreach net [tree_taps] {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set kind [expr {[$master findMTerm GCLK] ne "NULL" ? "gate" : "tap"}]
  set out [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lassign [[$driver getInst] getLocation] x y
  lappend rows [json_object [list name [[$driver getInst] getName] kind $kind x [expr {$x / 1000.0}] y [expr {$y / 1000.0}] \
    driver [latency $out] registers [json_object [summary [registers_below $net]]]]]
}

# Slices: clock pin and the late and early clock tree paths of the slice's view at that pin's slew
set slice_lib [lindex [lsearch -all -inline [set ::extra_libs_$corner] *dmap_slice_*.lib] 0]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmap_slice"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set slew [get_property $pin slew_max]
  set inside [expr {([view_path $slice_lib max_clock_tree_path $slew] + [view_path $slice_lib min_clock_tree_path $slew]) / 2}]
  lappend slices [json_object [list name [$inst getName] pin [latency $pin] inside $inside registers [expr {[latency $pin] + $inside}]]]
}

# Port registers: those that capture an input port's paths or launch an output
# port's, found from the port through buffers and inverters, forward from an input
# and backward from an output. A register that only loads a net of an output's
# path (one that the port register also feeds) is no port register.
proc port_register_pins {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == $forward} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            lappend found "[$inst getName]/CLK"
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"
                  && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

set groups {}
foreach {name pattern} {west {^sym_} east {^(amp|sign|post)_}} {
  lappend groups $name [json_object [summary [port_register_pins $pattern]]]
}

# The top's mean as the port budgets take it
source /opt/signoff/sdc.tcl
set means {}
foreach clock {clk ring_clk} {
  lappend means $clock [expr {[mean_clock_arrival $clock]}]
}

set handle [open $::env(TABLE_FILE) w]
puts $handle [json_object [list corner $corner stage $::env(TABLE_STAGE) parasitics $parasitics \
  means [json_object $means] ports [json_object $groups] \
  taps "\[[join $rows {, }]\]" slices "\[[join $slices {, }]\]"]]
close $handle
puts "clock table: $corner written to $::env(TABLE_FILE)"
