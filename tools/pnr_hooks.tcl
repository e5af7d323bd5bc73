# laypnr additions to the layout stages, sourced through PNR_HOOKS

# Steps and reports aim at the sign-off reading of timing
proc hook_constraints {} {
  set_signoff_aim
}

# Repair on extracted wires, routing and extracting again after each round
proc hook_after_route {} {
  global platform_dir hold_margin
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
