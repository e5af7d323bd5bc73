# Timing of a level with its blocks' own netlists and parasitics, one mode and corner per session

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set out $::env(FLAT_OUT)
set platform_dir $::env(PLATFORM_DIR)
set path_delay [dict get {setup max hold min} $check]
set started [clock milliseconds]

proc progress {step} {
  puts [format "%s after %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Libraries of the corner, the kit's first so that its picoseconds are the unit
# The sequential ones are copies whose clock gates pass a rising edge while
# scan_en holds them open (flat_liberty.py).
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
    lassign [split $group _] name issue
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${corner}_nldm_$issue
  }
  lappend libraries $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
lappend libraries {*}$::env(FLAT_MACRO_LIBS)

set missing {}
foreach file [concat $libraries $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SPEF)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing inputs: [join $missing {, }]"
}

foreach library $libraries {
  read_liberty $library
}
progress "Liberty read"

# Netlists, the block's module ahead of the top that instantiates it
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
progress "Netlists linked"

# Parasitics, the top's own and the block's once per instance
# A run without the top's file is only a trial of the mechanics, and the
# check fails it.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
set block $::env(FLAT_BLOCK)
set block_instances {}
if {$block ne ""} {
  set block_instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block"] {get_full_name $cell}]]
  if {![llength $block_instances]} {
    error "$top holds no instance of $block"
  }
  foreach instance $block_instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}
progress "Parasitics read"

proc block_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in $::block_instances} {
    return $head
  }
  return ""
}

# Reference register of the port budgets
# The constraints' helper takes its register among all the registers that it
# sees, the blocks' and the memories' too, where the top's sign-off sees only
# the top's own. Each port delay that names a reference pin gets the register
# of the sign-off's rule instead (flat_reference.tcl). The register is picked
# at the first such delay of its clock, right after the helper has measured.
source [file join [file dirname [info script]] flat_reference.tcl]
set reference_shift 0
if {[info exists ::env(FLAT_REFERENCE_SHIFT)] && $::env(FLAT_REFERENCE_SHIFT) ne ""} {
  set reference_shift $::env(FLAT_REFERENCE_SHIFT)
}
set references {}

proc measure_reference {clock helper_pin} {
  if {![llength [info procs ::clock_arrival::measure]]} {
    error "the constraints' helper gives no clock arrivals, so no reference register can be picked for $clock"
  }
  set latencies [lindex [::clock_arrival::measure $clock] 1]
  set arrivals {}
  set pins {}
  dict for {pin corners} $latencies {
    dict for {corner latency} $corners {
      dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui $latency]
    }
    dict set pins [get_full_name $pin] $pin
  }
  if {![dict size $arrivals]} {
    error "no register of $clock has a clock arrival"
  }

  set outside $::block_instances
  dict for {name pin} $pins {
    if {[block_of $name] ne ""} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      lappend outside [get_full_name $instance]
    }
  }
  set chosen [reference_register $arrivals $outside $::reference_shift]
  progress "Reference of $clock measured"

  # One corner per session
  set corner [lindex [dict keys $arrivals] 0]
  set every [dict get $arrivals $corner]
  set name [dict get $chosen pin]
  dict set chosen clock $clock
  dict set chosen object [dict get $pins $name]
  dict set chosen arrival [dict get $every $name]
  dict set chosen mean [dict get $chosen means $corner]
  dict set chosen helper_pin [get_full_name $helper_pin]
  dict set chosen registers_all [dict size $every]
  dict set chosen mean_all [expr {[tcl::mathop::+ {*}[dict values $every]] / [dict size $every]}]

  dict with chosen {
    puts [format "Port budgets of %s count from %s at %.3f ps, %.3f ps from the mean of %d top registers (%.3f ps)" \
      $clock $pin $arrival $distance $registers $mean]
    if {$shift} {
      puts "  taken $shift down the ranking from the rule's register $rule_pin"
    }
    puts [format "  the constraints' helper had taken %s, over %d registers with a mean of %.3f ps" \
      $helper_pin $registers_all $mean_all]
  }
  return $chosen
}

proc own_reference {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set clock_at [lsearch -exact $arguments -clock]
  if {$clock_at < 0} {
    error "a port delay names a reference pin but no clock"
  }
  set clock [get_name [get_clocks [lindex $arguments $clock_at+1]]]
  if {![dict exists $::references $clock]} {
    dict set ::references $clock [measure_reference $clock [lindex $arguments $at+1]]
  }
  lset arguments $at+1 [dict get $::references $clock object]
  return $arguments
}

# Constraints of the mode, with the built tree
# The parasitics come first, because the port budgets are measured against
# the mean clock arrival while the constraints are read.
set ::clock_tree_built 1
rename set_input_delay sdc_input_delay
rename set_output_delay sdc_output_delay
proc set_input_delay {args} {
  uplevel 1 [list sdc_input_delay {*}[own_reference $args]]
}
proc set_output_delay {args} {
  uplevel 1 [list sdc_output_delay {*}[own_reference $args]]
}
read_sdc $::env(FLAT_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_input_delay set_input_delay
rename sdc_output_delay set_output_delay

# Clocks that the helper left ideal
# Only those are set, because setting a clock propagated has every delay
# computed again.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# The block's window macros have a typical view only. The top's constraints
# never see them, so they get the block's own 10% derate here.
set window_macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $window_macros]} {
  set_timing_derate -early 0.90 -cell_delay $window_macros
  set_timing_derate -late 1.10 -cell_delay $window_macros
}
progress "Constraints read"

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.3f $value]
}

proc json_count {value} {
  if {![string is integer -strict $value]} {
    return null
  }
  return $value
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

proc path_class {start end} {
  set start_block [block_of $start]
  set end_block [block_of $end]
  if {$start_block eq "" && $end_block eq ""} {
    return top
  }
  if {$start_block eq $end_block} {
    return inside
  }
  return crossing
}

# Worst path of every endpoint
# An endpoint of several path groups keeps its worst path.
set worst {}
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
    dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]]]
  }
}

set totals {}
foreach group [concat all top inside crossing $block_instances] {
  dict set totals $group [dict create endpoints 0 failing 0 tns 0.0 wns ""]
}
set ranked {}
dict for {end entry} $worst {
  lassign $entry slack start
  set class [path_class $start $end]
  lappend ranked [list $slack $start $end $class]
  set groups [list all $class]
  if {$class eq "inside"} {
    lappend groups [block_of $end]
  }
  foreach group $groups {
    dict with totals $group {
      incr endpoints
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    }
  }
}
set ranked [lsort -real -index 0 $ranked]
progress "Endpoints timed"

# Endpoints that the constraints leave untimed
# check_setup also lists data pins that only a set_max_delay times (the chain
# heads behind scan_in, the first reset synchronizer stages), because no clock
# reaches them. Such a pin counts as timed when it has a setup slack.
with_output_to_variable setup_text {check_setup -verbose}
set unconstrained {}
set max_delay_only {}
set setup_warnings {}
set listing ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    lappend setup_warnings $warning
    set listing [string match "*unconstrained endpoints*" $warning]
  } elseif {$listing && [regexp {^\s+(\S.*)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    set slack ""
    if {[llength $pins] == 1} {
      set slack [get_property $pins slack_max]
    }
    if {[json_number $slack] eq "null"} {
      lappend unconstrained $name
    } else {
      lappend max_delay_only $name
    }
  }
}

progress "Constraint check made"

# Completeness of the parasitics
with_output_to_variable annotation_text {report_parasitic_annotation}
set unannotated_drivers ""
set partial_drivers ""
regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated_drivers
regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial_drivers

# Reference of the port budgets
set reference_entries {}
foreach chosen [dict values $references] {
  set fields {}
  foreach {key name kind} {clock clock string pin register string arrival arrival number mean mean number
      registers registers count distance distance number shift shift count rule_pin rule_register string
      helper_pin helper_register string mean_all mean_all number registers_all registers_all count} {
    lappend fields $name [json_$kind [dict get $chosen $key]]
  }
  lappend reference_entries [json_object $fields]
}

# Sensor pins
# Every data pin of the sensor must be on a timed path: its inputs as
# endpoints, its codes as the start of the paths that read them. A pin that
# case analysis holds constant in the mode has no path, and says so.
set sensor_entries {}
set sensor $::env(FLAT_SENSOR)
if {$sensor ne ""} {
  if {![llength [get_cells -quiet $sensor]]} {
    error "no sensor instance $sensor in $top"
  }
  foreach pin [get_pins $sensor/*] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -path_delay $path_delay -to $pin -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $path_delay -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    set slack ""
    set start ""
    set end ""
    foreach path_end $paths {
      set path_slack [get_property $path_end slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
      }
    }
    set constant [sta::pin_sim_logic_value $pin]
    if {$constant ni {0 1}} {
      set constant ""
    }
    lappend sensor_entries [json_object [list pin [json_string [get_full_name $pin]] direction [json_string $direction] \
      slack [json_number $slack] start [json_string $start] end [json_string $end] constant [json_string $constant]]]
  }
}

progress "Sensor pins timed"

# Path report
proc append_report {args} {
  global out
  if {[lindex $args 0] eq "puts"} {
    set text [lindex $args 1]
  } else {
    with_output_to_variable text $args
  }
  set report [open $out.rpt a]
  puts $report $text
  close $report
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

file delete -force $out.rpt
append_report puts "Flat timing of $top, mode $mode, corner $corner, $check"
append_report puts "Blocks: [expr {[llength $block_instances] ? "$block as [join $block_instances {, }]" : "none"}]\n"
append_report report_tns -digits 2
append_report report_worst_slack -$path_delay -digits 2
append_report report_checks -path_delay $path_delay -group_path_count 3 -fields {slew cap} -digits 2
foreach class {inside top crossing} {
  foreach entry $ranked {
    lassign $entry slack start end entry_class
    if {$entry_class eq $class} {
      append_report puts "Worst $class path"
      append_report report_checks -path_delay $path_delay -from [pin_or_port $start] -to [pin_or_port $end] \
        -fields {slew cap} -digits 2
      break
    }
  }
}
if {$sensor ne ""} {
  append_report puts "Sensor pins"
  append_report report_checks -path_delay $path_delay -through [get_pins $sensor/*] -group_path_count 3 -digits 2
}
append_report puts "Constraint check"
append_report puts $setup_text

progress "Report written"

# Summary for the check's table
set classes {}
dict for {group figures} $totals {
  dict with figures {
    lappend classes $group [json_object [list endpoints $endpoints failing $failing tns [json_number $tns] \
      wns [json_number $wns]]]
  }
}
set worst_paths {}
foreach entry [lrange $ranked 0 9] {
  lassign $entry slack start end class
  lappend worst_paths [json_object [list slack [json_number $slack] start [json_string $start] \
    end [json_string $end] class [json_string $class]]]
}
set summary [json_object [list \
  top [json_string $top] mode [json_string $mode] corner [json_string $corner] check [json_string $check] \
  block [json_string $block] instances [json_list [lmap instance $block_instances {json_string $instance}]] \
  sdc [json_string $::env(FLAT_SDC)] \
  netlists [json_list [lmap file $::env(FLAT_NETLISTS) {json_string $file}]] \
  top_spef [json_string $::env(FLAT_TOP_SPEF)] block_spef [json_string $::env(FLAT_BLOCK_SPEF)] \
  groups [json_object $classes] worst [json_list $worst_paths] \
  unconstrained [json_list [lmap name $unconstrained {json_string $name}]] \
  max_delay_only [json_list [lmap name $max_delay_only {json_string $name}]] \
  setup_warnings [json_list [lmap warning $setup_warnings {json_string $warning}]] \
  unannotated_drivers [json_count $unannotated_drivers] partial_drivers [json_count $partial_drivers] \
  references [json_list $reference_entries] \
  sensor [json_string $sensor] sensor_pins [json_list $sensor_entries] \
  seconds [expr {([clock milliseconds] - $started) / 1000.0}] complete true]]
set handle [open $out.json w]
puts $handle $summary
close $handle
