# laypnr additions to the layout stages, sourced through PNR_HOOKS

# Steps and reports aim at the sign-off reading of timing. A level that sign-off
# times by the cell tables alone gets the aim of the tables, with no stacked
# inputs, crosstalk or noise cures, and with its port budgets as fixed times.
proc hook_constraints {} {
  if {[info exists ::timing_tables_alone] && $::timing_tables_alone} {
    set_signoff_aim -placed
    set_signoff_parts -noise_cures 0
  } else {
    set_signoff_aim
  }
}

# Repair on extracted wires, routing and extracting again after each round
proc hook_after_route {} {
  global platform_dir hold_margin
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}

# ECO on the routed database: repair against the level's ECO margins, routing and
# extracting again only where cells changed
proc hook_eco {} {
  global platform_dir eco_setup_margin eco_hold_margin
  repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
