# First metal revision of the slice: spare buffers in front of the thinnest hold endpoints
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/revision.tcl
source $flow_dir/dmap_slice_rev1/settings.tcl
set out_dir $::env(REVISION_DIR)
set corners $revision_corners
lassign $revision_corners fast slow

read_libraries
read_db $::env(REVISION_START)
run_hook plain_timing
read_spef $::env(REVISION_SPEF)
read_sdc constraints/$level/$estimate_mode.sdc
set_propagated_clock [all_clocks]
set_layers

proc endpoint_slack {pin delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -to [get_pins [string map {[ \\[ ] \\]} $pin]] \
    -corner $corner -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "revision: $pin is not timed for [dict get {min hold max setup} $delay] at $corner in this mode"
  }
  return [get_property $path_end slack]
}

# Endpoints under the aim in any mode, thinnest first
set endpoints [revision_hold_endpoints $::env(REVISION_TABLES) $hold_aim]
if {![llength $endpoints]} {
  error "revision: no hold endpoint under $hold_aim ps"
}
puts "revision: [llength $endpoints] hold endpoints under $hold_aim ps"

# Layers above the route's, on which a macro pin keeps its net
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
set kept_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend kept_layers [$layer getName]
  }
}

# Setup at SS on the extracted base, then both checks on placement estimates
set setup {}
foreach endpoint $endpoints {
  set pin [lindex $endpoint 0]
  dict set setup $pin [endpoint_slack $pin max $slow]
}
estimate_parasitics -placement
set targets {}
set drivers {}
set before {}
foreach endpoint $endpoints {
  set pin [lindex $endpoint 0]
  set target [revision_target [revision_iterm $pin] $kept_layers]
  dict set targets $pin [revision_iterm_name $target]
  dict set drivers $pin [revision_term_name [revision_driver [$target getNet]]]
  dict set before $pin [list [endpoint_slack $pin min $fast] [endpoint_slack $pin max $slow]]
}

# The new nets have no wiring yet, so each spare's effect is read on the estimates
# before and after its edit, and added to the extracted slack
proc projected {pin} {
  global fast slow endpoints before setup
  lassign [dict get $before $pin] hold_estimate setup_estimate
  set hold [lindex [lsearch -exact -inline -index 0 $endpoints $pin] 1]
  return [list [expr {$hold + [endpoint_slack $pin min $fast] - $hold_estimate}] \
    [expr {[dict get $setup $pin] + [endpoint_slack $pin max $slow] - $setup_estimate}]]
}

# Up to two spares in a chain in front of each endpoint
set used {}
set results {}
foreach endpoint $endpoints {
  set pin [lindex $endpoint 0]
  for {set link 1} {$link <= $spare_chain} {incr link} {
    set target [revision_iterm [dict get $targets $pin]]
    set driver [revision_driver [$target getNet]]
    set placed 0
    foreach spare [revision_spare_choices [revision_location $target] $spare_kinds $spare_reach] {
      set inst [lindex $spare 0]
      set nets [revision_insert $spare $target ${revision_tag}_[$inst getName]]
      estimate_parasitics -placement
      lassign [projected $pin] hold_slack setup_slack
      if {$setup_slack >= $setup_floor} {
        dict lappend used $pin [list [$inst getName] [[$inst getMaster] getName] \
          [format %.1f [revision_distance [revision_location $inst] [revision_location $target]]] \
          [format %.1f [revision_distance [revision_location $inst] [revision_location $driver]]] $nets]
        dict set results $pin [list $hold_slack $setup_slack]
        set placed 1
        break
      }
      puts "revision: [$inst getName] would leave $pin [format %.1f $setup_slack] ps of setup at $slow"
      revision_remove $spare $target
    }
    if {!$placed} {
      error "revision: no spare in front of $pin keeps $setup_floor ps of setup at $slow"
    }
    if {$hold_slack >= $hold_aim} {
      break
    }
  }
  if {$hold_slack < $hold_aim} {
    puts "revision: $pin stays at [format %.1f $hold_slack] ps after $spare_chain spares"
  }
}
estimate_parasitics -placement

# Records: the spares, the changed nets, and the pins whose paths the report times
set changed {}
set table [open $out_dir/spares.tsv w]
puts $table [join {endpoint table hold_ps setup_ps target spare master to_pin_um to_driver_um hold_estimate_ps setup_estimate_ps} \t]
set through [open $out_dir/through_pins.txt w]
foreach endpoint $endpoints {
  lassign $endpoint pin hold start table_name
  lassign [projected $pin] hold_slack setup_slack
  foreach spare [dict get $used $pin] {
    lassign $spare name master to_pin to_driver nets
    lappend changed {*}$nets
    puts $table [join [list $pin $table_name $hold [format %.2f [dict get $setup $pin]] [dict get $targets $pin] \
      $name $master $to_pin $to_driver [format %.2f $hold_slack] [format %.2f $setup_slack]] \t]
  }
  puts $through $pin
  if {[string first / [dict get $drivers $pin]] > 0} {
    puts $through [dict get $drivers $pin]
  }
}
close $table
close $through
set changed [lsort -unique $changed]
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle
revision_write_pins $changed $out_dir/changed_pins.tsv

write_db $out_dir/8_patch.odb
write_def $out_dir/8_patch.def
set chained [llength [dict keys [dict filter $used script {pin list} {expr {[llength $list] > 1}}]]]
puts "revision: [llength $endpoints] endpoints, $chained of them with two spares, [llength $changed] changed nets"
