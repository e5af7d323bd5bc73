# Stage 3: rails, straps and the macros' supply pins
source $::env(FLOW_DIR)/common.tcl
load_stage 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A level with another grid names its own script in its settings
if {[info exists pdn_script]} {
  source $pdn_script
} else {
  # Core grid; the M6 straps are the supply pins that the top joins
  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macros: their M4 supply bars meet the M5 straps that cross them
  define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid macros -layers {M4 M5}
  pdngen
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
