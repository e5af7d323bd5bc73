# Shared setup of the layout stages

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set pnr_dir $::env(PNR_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$level/settings.tcl
if {[info exists ::env(PNR_SDC)]} {
  set sdc_file $::env(PNR_SDC)
}

# Project-side additions that only one engine understands
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name
  }
}

# The stages work at SS; the timing views name their own corner
set corner SS
if {[info exists ::env(PNR_CORNER)]} {
  set corner $::env(PNR_CORNER)
}

# A level that names several corners is timed at all of them, so that hold is
# repaired at FF while setup is repaired at SS. Its macro views come per corner.
proc read_libraries {} {
  global platform_dir extra_lefs corner corners
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    if {[file exists $lef]} {
      read_lef $lef
    } else {
      read_lef $platform_dir/$lef
    }
  }

  if {[info exists corners] && ![info exists ::env(PNR_CORNER)]} {
    define_corners {*}$corners
    foreach name $corners {
      read_corner_libraries $name -corner $name
    }
  } else {
    read_corner_libraries $corner
  }
}

proc read_corner_libraries {name args} {
  global platform_dir
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] part issue
      read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${flavor}_${name}_nldm_$issue
    }
  }
  if {[info exists ::extra_libs_$name]} {
    set libs [set ::extra_libs_$name]
  } else {
    set libs $::extra_libs
  }
  foreach lib $libs {
    if {[file exists $lib]} {
      read_liberty {*}$args $lib
    } else {
      read_liberty {*}$args $::platform_dir/$lib
    }
  }
}

proc set_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer max_clock_layer platform_dir
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  source $platform_dir/setRC.tcl
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  run_hook constraints
}

proc load_stage {stage} {
  global pnr_dir
  read_libraries
  read_db $pnr_dir/$stage.odb
  read_constraints
  set_layers
}

proc save_stage {stage {def 0}} {
  global pnr_dir
  write_db $pnr_dir/$stage.odb
  if {$def} {
    write_def $pnr_dir/$stage.def
  }
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_to {file args} {
  global pnr_dir
  with_output_to_variable text $args
  puts $text
  set handle [open $pnr_dir/$file a]
  puts $handle $text
  close $handle
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The functional constraints drop hold at the chain heads. Shift mode checks it
# against a scan input that changes right at the mean clock arrival of its
# chain's registers, so the stages behind the clock tree put that check back
# for their hold repair. The same goes for reset ports that shift mode times
# as inputs of their clock.
proc restore_scan_input_hold {} {
  global scan_chains
  unset_path_exceptions -hold -from [get_ports scan_in*]
  foreach {clock chains} $scan_chains {
    foreach chain $chains {
      set_input_delay -min 0 {*}[at_mean_arrival $clock] -add_delay [get_ports "scan_in\\\[$chain\\\]"]
    }
  }
  if {[info exists ::shift_timed_resets]} {
    foreach {clock port} $::shift_timed_resets {
      unset_path_exceptions -hold -from [get_ports $port]
      set_input_delay -min 0 {*}[at_mean_arrival $clock] -add_delay [get_ports $port]
    }
  }
}
