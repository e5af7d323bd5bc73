# Read-back of the top's hand-off views at one corner, as chip integration reads them
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)
set folder $::env(READBACK_DIR)
set design dmap
set failures 0
file mkdir $folder

proc fail {message {names {}}} {
  if {[llength $names]} {
    append message ": [llength $names] ([lrange $names 0 3])"
  }
  puts "FAIL $message"
  incr ::failures
}

proc missing {names present} {
  set found [dict create]
  foreach name $present {
    dict set found $name 1
  }
  set absent {}
  foreach name $names {
    if {![dict exists $found $name]} {
      lappend absent $name
    }
  }
  return $absent
}

# Abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $::env(READBACK_LEF)"
}
set lef_pins {}
set supplies [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies [$term getName] [list [$term getSigType] [lsort -unique $layers]]
  } else {
    lappend lef_pins [$term getName]
  }
}
foreach {net type} {VDD POWER VSS GROUND VDD_SNS POWER} {
  if {![dict exists $supplies $net]} {
    fail "supply pin $net is not in the abstract"
  } elseif {[dict get $supplies $net] ne [list $type M9]} {
    fail "supply pin $net is [dict get $supplies $net], not $type on M9"
  }
}

# Timing model, and the kit's buffer that drives the inputs
read_liberty $::env(READBACK_LIB)
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set lib_cell [get_lib_cells -quiet */$design]
if {[llength $lib_cell] != 1} {
  error "no single cell $design in $::env(READBACK_LIB)"
}
# Some timers list a bus beside its bits, so the bus itself is left out
set names [lmap pin [get_lib_pins $design/*] {get_name $pin}]
set buses [lsort -unique [lmap name $names {regexp -inline {^[^\[]+(?=\[)} $name}]]
set lib_pins {}
foreach name $names {
  if {$name ni $buses} {
    lappend lib_pins $name
  }
}

# Ports of the routed netlist
set ports {}
set handle [open $::env(READBACK_NETLIST)]
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    lappend ports [list $direction $high $low $name]
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $handle
set net_pins {}
foreach port $ports {
  lassign $port direction high low name
  if {$high eq ""} {
    lappend net_pins $name
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend net_pins "$name\[$bit\]"
    }
  }
}
if {![llength $net_pins]} {
  error "no ports of $design in $::env(READBACK_NETLIST)"
}

set absent [missing $net_pins $lef_pins]
if {[llength $absent]} { fail "netlist ports without a pin in the abstract" $absent }
set absent [missing $lib_pins $lef_pins]
if {[llength $absent]} { fail "timing model pins without a pin in the abstract" $absent }
set absent [missing $net_pins $lib_pins]
if {[llength $absent]} { fail "netlist ports without a pin in the timing model" $absent }
set absent [missing $lef_pins $net_pins]
if {[llength $absent]} { fail "abstract pins that the netlist does not have" $absent }
puts "read-back $corner: [llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the timing model,\
  [llength $net_pins] netlist ports, supplies [dict keys $supplies]"
if {$failures} {
  exit 1
}

# One instance of the block in a wrapper with the same ports
set wrapper $folder/${design}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join [lmap port $ports {lindex $port 3}] {, }]);"
foreach port $ports {
  lassign $port direction high low name
  puts $handle "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $handle "  $design u_$design ([join [lmap port $ports {set name [lindex $port 3]; string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_wrapper
if {[llength [get_lib_cells -quiet -of_objects [get_cells u_$design]]] != 1} {
  fail "u_$design is not linked to the timing model"
  exit 1
}

# Clocks, drivers and loads of the functional constraints
create_clock -name clk -period 677.9 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Propagated as in the chip, so that the block's own clock tree is counted once, inside its arcs
set_propagated_clock [all_clocks]

# Port budgets
# The budgets count from the mean clock arrival at the block's registers, which
# the hand-off states per corner, while the model counts from its clock pin. A
# budget launches at the mean late arrival and captures at the mean early one,
# as the functional constraints read it from a register near the mean.
set arrivals [dict create]
set handle [open $::env(READBACK_INSERTION)]
while {[gets $handle line] >= 0} {
  lassign $line clock row_corner sinks count mean early late
  if {$row_corner eq $corner && $sinks eq "registers"} {
    dict set arrivals $clock [list $mean $early $late]
  }
}
close $handle
set budgets {
  sym_*      input  clk      300
  post_*     input  clk      440
  amp_*      output clk      440
  sign_*     output clk      440
  ring_in_*  input  ring_clk 4000
  ring_out_* output ring_clk 4000
}
set group_of [dict create]
foreach {pattern direction clock budget} $budgets {
  if {![dict exists $arrivals $clock]} {
    error "no mean arrival of $clock at $corner in $::env(READBACK_INSERTION)"
  }
  lassign [dict get $arrivals $clock] mean early late
  set group_ports [get_ports $pattern]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $group_ports
    set_input_delay -clock $clock -min $early $group_ports
    foreach port $group_ports {
      dict set group_of u_$design/[get_name $port] $pattern
    }
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $group_ports
    set_output_delay -clock $clock -min [expr {-$late}] $group_ports
    foreach port $group_ports {
      dict set group_of [get_name $port] $pattern
    }
  }
}

# Every budgeted port ends a setup and a hold path, with no negative slack
set port_slacks [open $folder/ports.tsv w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path is timed"
    continue
  }
  set worst [dict create]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $group_of $name] && ![dict exists $worst [dict get $group_of $name]]} {
      dict set worst [dict get $group_of $name] [list [get_property $end slack] $name]
    }
    if {[dict exists $group_of $name]} {
      puts $port_slacks [format "%s\t%s\t%.2f" [string map [list u_$design/ {}] $name] $check [get_property $end slack]]
    }
  }
  set timed [lmap end $ends {get_full_name [get_property $end endpoint]}]
  set absent [missing [dict keys $group_of] $timed]
  if {[llength $absent]} {
    fail "budgeted pins with no $check path, so an arc is missing" $absent
  }
  set worst_slack [get_property [lindex $ends 0] slack]
  puts "read-back $corner: $check worst slack [format %.1f $worst_slack] ps over [llength $ends] endpoints"
  if {$worst_slack < 0} {
    fail "negative $check slack [format %.1f $worst_slack] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
  }
  foreach {pattern direction clock budget} $budgets {
    if {[dict exists $worst $pattern]} {
      lassign [dict get $worst $pattern] slack name
      puts [format "read-back %s:   %-10s %-8s %8.1f ps at %s" $corner $pattern $clock $slack $name]
    }
  }
}
close $port_slacks
dict for {clock times} $arrivals {
  puts [format "read-back %s: %s at the registers, mean %.1f ps, early %.1f ps, late %.1f ps" $corner $clock {*}$times]
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$failures} {
  exit 1
}
