# The revised layout read back from the spliced DEF, checked, and written with its netlist and abstract
source $::env(FLOW_DIR)/common.tcl
source $::env(REVISION_SETTINGS)
set out_dir $::env(REVISION_DIR)
read_libraries
read_def $::env(FINISH_DEF)
set_layers

write_db $out_dir/8_revision.odb
write_def $out_dir/8_revision.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/8_revision.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# Routes of the changed nets
set block [ord::get_db_block]
set handle [open $::env(REVISION_CHANGED)]
set changed [split [read -nonewline $handle] \n]
close $handle
set open_nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "finish: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
with_output_to_variable wiring_text {set wiring_count [check_wiring -verbose]}
set wiring_faults {}
foreach line [split $wiring_text \n] {
  if {[regexp {^(\w+) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)$} $line -> kind net layer x y]} {
    lappend wiring_faults [list $kind $net $layer $x $y]
  }
}

# Router DRC of the whole layout; the check keeps what touches the changed nets
run_hook revision_drc

set handle [open $out_dir/8_revision_checks.rpt w]
puts $handle "changed_nets [llength $changed]"
puts $handle "open_changed_nets [llength $open_nets]"
foreach name $open_nets {
  puts $handle "  open $name"
}
puts $handle "wiring_faults $wiring_count"
foreach fault $wiring_faults {
  puts $handle "  wiring [join $fault { }]"
}
close $handle
report_to 8_revision_checks.rpt check_placement -verbose
