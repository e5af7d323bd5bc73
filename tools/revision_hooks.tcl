# laypnr additions to the sessions of a metal revision, sourced through PNR_HOOKS

# The routed database keeps the aim at sign-off that its stages set, and that aim
# reads hold at the window memories' pins some 20 ps under sign-off's own timer.
# The revision is selected and judged on the plain reading, as flat timing has it.
proc hook_plain_timing {} {
  set_signoff_aim -off
}

# Router DRC of a finished layout, counted without routing anything
proc hook_revision_drc {} {
  detailed_route -check_only -output_drc $::out_dir/8_revision_drc.rpt
}
