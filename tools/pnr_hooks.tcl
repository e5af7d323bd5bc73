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

# Edits after the routed repair: the router follows them, placing changed cells and
# routing changed nets, then extracting again
proc hook_edits_begin {} {
  follow_edits
}
proc hook_edits_end {} {
  global platform_dir
  set result [follow_edits -detailed -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
  global_route -end_incremental
  puts "edits: routed, $result"
}

# Clock nets are routed first and give way last, each within a length that its pins'
# span allows, so that data nets that crowd a spot do not send a clock net round
proc hook_before_route {} {
  global clock_route_length_share clock_route_length_extra
  if {![info exists clock_route_length_share]} {
    return
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bounded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set_net_routing -max_length [expr {$clock_route_length_share * $span + $clock_route_length_extra}] \
      [get_nets [$net getName]]
    incr bounded
  }
  puts "route: $bounded clock nets bounded in length"
}

# A level that builds its own upper tree asks the tree builder for leaves that follow the
# registers alone, not the data paths (cts_no_timing in its settings)
proc hook_tree_options {} {
  if {[info exists ::cts_no_timing] && $::cts_no_timing} {
    lappend ::cts_options -no_timing
  }
}

# Plain timing, as sign-off's own timer reads it: the aim at sign-off that the
# stages set reads hold at the window memories' pins some 20 ps under it
proc hook_plain_timing {} {
  set_signoff_aim -off
}
