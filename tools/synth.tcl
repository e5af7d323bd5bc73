# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Kit cells at SS
# The first library sets the units (ps, fF), so the kit goes ahead of the macros.
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macros
set boxes {}
if {$level eq "dmap_slice"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_lef $platform/lef/fakeram7_64x256.lef
  read_liberty views/ondie_sensor_ss.lib
  read_lef views/ondie_sensor.lef
  # Until the slice is laid out it is a bare black box with guessed pin times.
  lappend boxes dmap_slice
  if {[file exists build/dmap_slice/views/dmap_slice_SS.lib]} {
    read_liberty build/dmap_slice/views/dmap_slice_SS.lib
    read_lef build/dmap_slice/views/dmap_slice.lef
  }
}

# Cell choice
# Flops must have a scan twin for the swap after floorplan (DFFHQN to SDFH), so
# DFFHQx4, the falling-edge, set/reset and latch cells are barred. Clock gates
# come only from the RTL wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 4

# Registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so
# the equivalence and signoff checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_options [list -top $level]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimated clock tree must not be charged to paths at the ports.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
