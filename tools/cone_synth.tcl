# Synthesis of a patch cone for area: gatesyn tools/cone_synth.tcl TOP RTL NETLIST [BARRED_LIST]
lassign $argv top rtl netlist barred
set platform $::env(FLOW_HOME)/platforms/asap7

# Kit cells at SS, regular Vt; the spares' masters are all in it
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_${stamp}
}
if {$barred ne ""} {
  set stream [open $barred]
  set_dont_use [split [string trim [read $stream]] "\n"]
  close $stream
}
set_port_buffer -none
set_thread_count 4

read_rtl -top $top $rtl
synthesize -goal area
write_netlist $netlist
report_cell_usage
