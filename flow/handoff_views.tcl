# Timing view of the routed top at one corner, and the clock arrival behind its clock pins
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# Partition views of the build that made the database
foreach name [info vars extra_*] {
  set $name [string map $::env(HANDOFF_VIEW_MAP) [set $name]]
}

read_libraries
read_db $pnr_dir/7_finish.odb
read_constraints
set_propagated_clock [all_clocks]
set_layers
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$corner $::env(VIEW_FILE)

# Clock arrival at the sinks of each clock
# The port budgets count from the arrival with every input driven as the
# functional constraints drive it, the clock pins included, so the driving cell
# that the timing model leaves out comes back here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
read_spef $::env(SPEF_FILE)

# The top's own registers give the mean that the port budgets count from, midway
# between early and late, and the mean early and late arrivals that a budget
# launches from and captures at. The macros are listed apart, since their own
# clock tree adds to the arrival at their pin.
set block [ord::get_db_block]
set handle [open $::env(INSERTION_FILE) w]
puts $handle [format "%-9s %-6s %-16s %6s %8s %8s %8s %8s %8s" \
  clock corner sinks pins mean_ps early_ps late_ps min_ps max_ps]
foreach clock {clk ring_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    set group [expr {[$master isBlock] ? [$master getName] : "registers"}]
    dict lappend arrivals $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {![dict exists $arrivals registers]} {
    error "no register is clocked by $clock"
  }
  foreach group [lsort [dict keys $arrivals]] {
    set pairs [dict get $arrivals $group]
    set count [llength $pairs]
    set early [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}]
    set late [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]
    set middles [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
    puts $handle [format "%-9s %-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner $group $count \
      [expr {($early + $late) / 2}] $early $late [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  }
}
close $handle
