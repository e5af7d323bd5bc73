# Hold and setup of a routed database in one mode at one corner, on a given SPEF
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(TIMING_DB)
run_hook plain_timing

# The parasitics come first, because the port budgets are measured against the
# mean clock arrival while the constraints are read
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Open outputs (spares, unused adder carries) have no parasitics; a driver with loads must have them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
}
if {$unannotated} {
  error "timing: $unannotated loaded drivers have no parasitics in $::env(TIMING_SPEF)"
}

set handle [open $::env(TIMING_OUT).tmp w]
puts $handle "worst_hold\t[format %.3f [worst_slack -min]]"
puts $handle "worst_setup\t[format %.3f [worst_slack -max]]"

# Every endpoint under the listing bound, with its worst path's start
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(TIMING_LIST_BELOW)] {
  puts $handle [join [list hold [get_full_name [get_property $path_end endpoint]] \
    [format %.3f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]]] \t]
}

# Worst hold and setup of the paths through each named pin
if {[info exists ::env(TIMING_PINS)] && $::env(TIMING_PINS) ne ""} {
  set pins [open $::env(TIMING_PINS)]
  foreach name [split [read -nonewline $pins] \n] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "timing: no pin $name"
    }
    set slacks {}
    foreach delay {min max} {
      set path_end [lindex [find_timing_paths -path_delay $delay -through $pin -group_path_count 1] 0]
      lappend slacks [expr {$path_end eq "" ? "none" : [format %.3f [get_property $path_end slack]]}]
    }
    puts $handle [join [list through $name {*}$slacks] \t]
  }
  close $pins
}
close $handle
file rename -force $::env(TIMING_OUT).tmp $::env(TIMING_OUT)
