# Stage 7: the routed layout and its netlist and abstract for the level above
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
# A level may put a stage of its own between the ECO and this one (PNR_FINISH_FROM)
load_stage $::env(PNR_FINISH_FROM)

save_stage 7_finish 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $pnr_dir/7_finish.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/$design.lef

# Landing figures of the routed level
set block [ord::get_db_block]
set unconnected_supply 0
set unplaced_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced_macros
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}
set unrouted_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}
set wiring_faults [check_wiring]

# check_setup lists the chain heads and reset synchronizer inputs as unconstrained,
# because their ports carry no input delay, while set_max_delay bounds them.
# Only an endpoint that no path reaches with a requirement counts here.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set bounded 0
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set endpoint [get_pins -quiet $escaped]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $escaped]
  }
  set path_text ""
  if {$endpoint ne ""} {
    with_output_to_variable path_text {report_checks -to $endpoint -format end}
  }
  if {[string match "*max_delay/setup*" $path_text]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}

set handle [open $pnr_dir/7_finish_checks.rpt w]
puts $handle "unplaced_macros $unplaced_macros"
puts $handle "unconnected_supply_pins $unconnected_supply"
puts $handle "unrouted_nets $unrouted_nets"
puts $handle "wiring_faults $wiring_faults"
puts $handle "unconstrained_endpoints [llength $unconstrained]"
puts $handle "bounded_endpoints $bounded"
foreach name $unconstrained {
  puts $handle "  unconstrained $name"
}
close $handle
report_to 7_finish_checks.rpt check_placement -verbose
report_to 7_finish_checks.rpt check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
