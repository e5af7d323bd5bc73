# laypnr additions to the layout stages, sourced through PNR_HOOKS

# Steps and reports aim at the sign-off reading of timing. A level whose
# settings say that sign-off times it without crosstalk, or that its port
# budgets are fixed times, gets the aim without those terms.
proc hook_constraints {} {
  set aim {}
  if {[info exists ::timing_crosstalk] && !$::timing_crosstalk} {
    lappend aim -coupling 1
  }
  if {[info exists ::port_budgets_fixed] && $::port_budgets_fixed} {
    lappend aim -ports 0
  }
  set_signoff_aim {*}$aim
}

# Repair on extracted wires, routing and extracting again after each round
proc hook_after_route {} {
  global platform_dir hold_margin
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
