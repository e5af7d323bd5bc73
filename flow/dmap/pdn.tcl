# Top power grid: rails and M5/M6 straps in spine and strip, an M7 to M9 mesh over the whole die
# that lands on the slices' M6 straps, and the sensor's own VDD_SNS supply from its two bumps

source $pnr_dir/floorplan.tcl

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
lassign $sensor_box body_x0 body_y0 body_x1 body_y1
set center_y [expr {([lindex $spine_box 1] + [lindex $spine_box 3]) / 2}]
set bump_half_pad [expr {$bump_pad / 2}]

# The first M6 ground strap lies 1 um above the spine's south edge, so that both gaps beside
# the memory columns hold a ground and a power strap. The VDD_SNS bar runs between two straps.
set spine_y0 [lindex $spine_box 1]
set m6_offset [expr {fmod($spine_y0 + 1.0 - $core_y0, $m6_strap_pitch)}]
set half_period [expr {$m6_strap_pitch / 2}]
set first_gap [expr {$spine_y0 + 1.0 + $m6_strap_width + ($half_period - $m6_strap_width) / 2}]
set bar_y [expr {$first_gap + round(($center_y - $first_gap) / $half_period) * $half_period}]
set sensor_region_x0 [expr {[lindex $sensor_bumps 0 0] - $bump_half_pad - 1.0}]
set sensor_region_x1 [expr {[lindex $sensor_bumps 1 0] + $bump_half_pad + 1.0}]

# The sensor's supply joins the core domain as its second power net
add_global_connection -net VDD_SNS -inst_pattern {u_sensor} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Temporary blockages that shape the main grid. No M6 over the memory columns, whose
# crossing wires need every M6 track (M5 still reaches the macros' M4 supply bars).
# No main grid over the sensor keep-out, and none where the VDD_SNS wires run.
set shaping {}
foreach column $memory_bodies {
  lassign $column x0 y0 x1 y1
  lappend shaping [odb::dbObstruction_create $block [$tech findLayer M6] \
    [dbu [expr {$x0 - $memory_halo}]] [dbu $y0] [dbu [expr {$x1 + $memory_halo}]] [dbu $y1]]
}
foreach name {M5 M6} {
  lappend shaping [odb::dbObstruction_create $block [$tech findLayer $name] \
    [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]]
}
lappend shaping [odb::dbObstruction_create $block [$tech findLayer M6] \
  [dbu $sensor_region_x0] [dbu [expr {$bar_y - 0.7}]] [dbu $sensor_region_x1] [dbu [expr {$bar_y + 0.7}]]]
foreach bump $sensor_bumps {
  lassign $bump bump_x bump_y
  foreach {name half_width half_height} [list M7 1.6 1.0 M8 [expr {$bump_half_pad + 0.8}] 1.6 \
                                          M9 2.0 [expr {$bump_half_pad + 1.0}]] {
    set middle_y [expr {$name eq "M9" ? $bump_y : $bar_y}]
    lappend shaping [odb::dbObstruction_create $block [$tech findLayer $name] \
      [dbu [expr {$bump_x - $half_width}]] [dbu [expr {$middle_y - $half_height}]] \
      [dbu [expr {$bump_x + $half_width}]] [dbu [expr {$middle_y + $half_height}]]]
  }
}

# Main grid. M9 power straps run through the VDD bump columns and ground straps through the
# VSS columns, half a strap pitch over.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_offset \
  -starts_with GROUND
set m7_offset [expr {fmod($bump_origin - $core_x0 - $m7_strap_width / 2 + 2.5, $m7_strap_pitch)}]
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_offset \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -starts_with POWER
set m8_offset [expr {fmod($bump_origin - $core_y0 - $m8_strap_width / 2, $m8_strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_offset \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -starts_with POWER
set m9_offset [expr {fmod($bump_origin - $core_x0 - $m9_strap_width / 2, $m9_strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_offset \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the mesh's M7 straps land on their M6 supply straps
define_pdn_grid -name slices -macro -cells dmap_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Reorder memories: the M5 straps cross their M4 supply bars
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -voltage_domains CORE -halo $memory_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach obstruction $shaping {
  odb::dbObstruction_destroy $obstruction
}

# Sensor supplies, drawn by hand because the pins are reached only on M3 from the south.
# Each pin gets an M3 stub into the keep-out and an M4 landing, then an M5 strap: VSS down to
# the first main M6 ground strap south of the keep-out, VDD_SNS up over the body to an M6 bar
# that joins the two VDD_SNS bump stacks (M7 to M9) beside the sensor. The stub stops at the
# body's edge, where it touches the pin: a wire inside the body fails the placement check.
proc via_array {wire name x0 y0 x1 y1 pitch} {
  set via [[ord::get_db_tech] findVia $name]
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $wire $via [dbu $x] [dbu $y] STRIPE
    }
  }
}

proc strap {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

proc first_strap_below {net layer x y} {
  set best {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu $x] || [$box yMax] > [dbu $y]} {
        continue
      }
      if {$best eq {} || [$box yMax] > [lindex $best 1]} {
        set best [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $best
}

set sensor [$block findInst u_sensor]
set units [$block getDbUnitsPerMicron]
set landing_y0 [expr {$body_y0 - 4.0}]
set landing_y1 [expr {$body_y0 - 3.0}]
foreach net_name {VDD_SNS VSS} {
  set net [$block findNet $net_name]
  set pin_box [[$sensor findITerm $net_name] getBBox]
  set pin_x0 [expr {double([$pin_box xMin]) / $units}]
  set pin_x1 [expr {double([$pin_box xMax]) / $units}]
  set wire [odb::dbSWire_create $net ROUTED]
  strap $wire M3 $pin_x0 $landing_y0 $pin_x1 $body_y0
  strap $wire M4 [expr {$pin_x0 - 0.2}] $landing_y0 [expr {$pin_x1 + 0.2}] $landing_y1
  via_array $wire VIA34 $pin_x0 $landing_y0 $pin_x1 $landing_y1 0.1
  set m5_x0 [expr {$pin_x0 - 0.15}]
  set m5_x1 [expr {$pin_x1 + 0.15}]
  via_array $wire VIA45 $m5_x0 $landing_y0 $m5_x1 $landing_y1 0.1
  if {$net_name eq "VSS"} {
    set ground [first_strap_below $net M6 $pin_x0 $keep_y0]
    if {$ground eq {}} {
      error "pdn: no M6 ground strap south of the sensor keep-out"
    }
    lassign $ground strap_y0 strap_y1
    set strap_y0 [expr {double($strap_y0) / $units}]
    set strap_y1 [expr {double($strap_y1) / $units}]
    strap $wire M5 $m5_x0 $strap_y0 $m5_x1 $landing_y1
    via_array $wire VIA56 $m5_x0 $strap_y0 $m5_x1 $strap_y1 0.1
    continue
  }
  set bar_y0 [expr {$bar_y - 0.6}]
  set bar_y1 [expr {$bar_y + 0.6}]
  strap $wire M5 $m5_x0 $landing_y0 $m5_x1 $bar_y1
  via_array $wire VIA56 $m5_x0 $bar_y0 $m5_x1 $bar_y1 0.1
  set bar_x0 [expr {[lindex $sensor_bumps 0 0] - 1.0}]
  set bar_x1 [expr {[lindex $sensor_bumps 1 0] + 1.0}]
  strap $wire M6 $bar_x0 $bar_y0 $bar_x1 $bar_y1
  foreach bump $sensor_bumps {
    lassign $bump bump_x bump_y
    set x0 [expr {$bump_x - 0.8}]
    set x1 [expr {$bump_x + 0.8}]
    strap $wire M7 $x0 $bar_y0 $x1 $bar_y1
    via_array $wire VIA67 $x0 $bar_y0 $x1 $bar_y1 0.12
    strap $wire M8 [expr {$bump_x - $bump_half_pad}] $bar_y0 [expr {$bump_x + $bump_half_pad}] $bar_y1
    via_array $wire VIA78 $x0 $bar_y0 $x1 $bar_y1 0.12
    strap $wire M9 $x0 [expr {$bump_y - $bump_half_pad}] $x1 [expr {$bump_y + $bump_half_pad}]
    via_array $wire VIA89 $x0 $bar_y0 $x1 $bar_y1 0.15
  }
}

# The VDD_SNS bumps become supply pins of the top, as the main grid's M9 straps do for VDD and VSS
set sensor_net [$block findNet VDD_SNS]
$sensor_net setSpecial
$sensor_net setSigType POWER
set sensor_term [odb::dbBTerm_create $sensor_net VDD_SNS]
$sensor_term setSigType POWER
$sensor_term setIoType INOUT
set sensor_pin [odb::dbBPin_create $sensor_term]
foreach bump $sensor_bumps {
  lassign $bump bump_x bump_y
  odb::dbBox_create $sensor_pin [$tech findLayer M9] [dbu [expr {$bump_x - 0.8}]] \
    [dbu [expr {$bump_y - $bump_half_pad}]] [dbu [expr {$bump_x + 0.8}]] [dbu [expr {$bump_y + $bump_half_pad}]]
}
$sensor_pin setPlacementStatus FIRM

check_power_grid -net VDD_SNS
