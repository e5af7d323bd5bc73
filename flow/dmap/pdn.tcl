# Top power grid: rails and M5/M6 straps in spine and strip, an M7 to M9 mesh over the whole die
# that lands on the slices' M6 straps, and the sensor's own VDD_SNS supply from its two bumps

source $pnr_dir/floorplan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
lassign $sensor_box body_x0 body_y0 body_x1 body_y1
set bump_half_pad [expr {$bump_pad / 2}]

# The first M6 ground strap lies 1 um above the spine's south edge, so that both gaps beside
# the memory columns hold a ground and a power strap.
set spine_y0 [lindex $spine_box 1]
set m6_offset [expr {fmod($spine_y0 + 1.0 - $core_y0, $m6_strap_pitch)}]
set sensor_region_x0 [expr {[lindex $sensor_bumps 0 0] - $bump_half_pad - 1.0}]
set sensor_region_x1 [expr {[lindex $sensor_bumps 1 0] + $bump_half_pad + 1.0}]

# The sensor's supply joins the core domain as its second power net
add_global_connection -net VDD_SNS -inst_pattern {u_sensor} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Temporary blockages that shape the main grid. No main grid over the sensor keep-out, and
# none where the VDD_SNS wires run: four M6 bars over the sensor's south edge, reaching out to
# the two bump stacks, and the stacks themselves (M7 to M9).
set shaping {}
foreach name {M5 M6} {
  lappend shaping [odb::dbObstruction_create $block [$tech findLayer $name] \
    [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]]
}

# Over the memory columns only every second pair of M6 straps stays. The macros need M6 above
# them for their supply (fed only from the gaps beside a column they dropped 70 mV), and the
# wires that cross the columns need the rest of the M6 tracks.
foreach column $memory_bodies {
  lassign $column x0 y0 x1 y1
  for {set index 0} {$index * $m6_strap_pitch < $core_y1} {incr index} {
    set pair_y [expr {$core_y0 + $m6_offset + $index * $m6_strap_pitch}]
    if {$index % 2 == 0 || $pair_y < $y0 || $pair_y + $m6_strap_pitch / 2 > $y1} {
      continue
    }
    lappend shaping [odb::dbObstruction_create $block [$tech findLayer M6] \
      [dbu [expr {$x0 - $memory_halo}]] [dbu [expr {$pair_y - 0.5}]] \
      [dbu [expr {$x1 + $memory_halo}]] [dbu [expr {$pair_y + $m6_strap_pitch / 2 + 0.5}]]]
  }
}

set bar_pitch 0.9
set bar_height 0.6
set supply_bars_y0 [expr {$body_y0 + 0.5}]
set supply_bars_y1 [expr {$supply_bars_y0 + 3 * $bar_pitch + $bar_height}]
set ground_bars_y0 [expr {$keep_y0 + 0.5}]
set ground_bars_y1 [expr {$ground_bars_y0 + 3 * $bar_pitch + $bar_height}]
set ground_m8_x0 [expr {[lindex $sensor_bumps 0 0] - 6.0}]
set ground_m8_x1 [expr {[lindex $sensor_bumps 1 0] + 6.0}]
lappend shaping [odb::dbObstruction_create $block [$tech findLayer M8] \
  [dbu [expr {$ground_m8_x0 - 0.5}]] [dbu [expr {$ground_bars_y0 - 1.0}]] \
  [dbu [expr {$ground_m8_x1 + 0.5}]] [dbu [expr {$ground_bars_y1 + 1.0}]]]
set m8_y0 [expr {($supply_bars_y0 + $supply_bars_y1) / 2 - 0.8}]
set m8_y1 [expr {$m8_y0 + 1.6}]
lappend shaping [odb::dbObstruction_create $block [$tech findLayer M6] \
  [dbu $sensor_region_x0] [dbu [expr {$supply_bars_y0 - 0.7}]] \
  [dbu $sensor_region_x1] [dbu [expr {$supply_bars_y1 + 0.7}]]]
foreach bump $sensor_bumps {
  lassign $bump bump_x bump_y
  foreach {name half_width y0 y1} [list \
      M7 1.6 [expr {$supply_bars_y0 - 1.0}] [expr {$supply_bars_y1 + 1.0}] \
      M8 [expr {$bump_half_pad + 0.8}] [expr {$m8_y0 - 1.0}] [expr {$m8_y1 + 1.0}] \
      M9 2.0 [expr {$supply_bars_y0 - 1.0}] [expr {$bump_y + $bump_half_pad + 1.0}]] {
    lappend shaping [odb::dbObstruction_create $block [$tech findLayer $name] \
      [dbu [expr {$bump_x - $half_width}]] [dbu $y0] [dbu [expr {$bump_x + $half_width}]] [dbu $y1]]
  }
}

# Main grid. A stripe's offset runs from the core's edge to the stripe's middle. The M7
# straps fall on the slices' landing segments, power first. M8 and M9
# power straps run through the VDD bump rows and columns, and ground straps through the VSS
# rows and columns, half a strap pitch over.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_offset \
  -starts_with GROUND
set m7_offset [expr {fmod($m7_first_power_x - $core_x0, $m7_landing_pitch)}]
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width $m7_strap_width -pitch $m7_landing_pitch -offset $m7_offset \
  -spacing [expr {$m7_landing_pitch / 2 - $m7_strap_width}] -starts_with POWER
lassign $power_bump power_bump_x power_bump_y
set m8_pitch [expr {round($bump_pitch / $m8_straps_per_bump * 1000) / 1000.0}]
set m8_offset [expr {fmod($power_bump_y - $core_y0, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_strap_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_strap_width}] -starts_with POWER
set m9_pitch [expr {round($bump_pitch / $m9_straps_per_bump * 1000) / 1000.0}]
set m9_offset [expr {fmod($power_bump_x - $core_x0, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width $m9_strap_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_strap_width}] -starts_with POWER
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
# Each pin gets an M3 stub under four M4 landings just below the body, and six M5 straps on
# the landings. VDD_SNS goes up to four M6 bars over the body's south edge, which join the two
# VDD_SNS bump stacks (M7 to M9) beside the sensor. VSS goes down to four M6 bars in the
# keep-out's south ring, which the main grid's M7 ground straps cross, and an M8 bar above
# them joins those straps to the main M9 ground straps. The stub stops at the
# body's edge, where it touches the pin, and has the pin's width, since M3 takes rectangles
# only. Every shape stays under the deck's largest widths (480 nm on M4 and M5, 640 nm on M6
# and M7, 2 um on M8 and M9), and the many cuts keep the drop of the sensor's 2.2 mA small,
# since a single cut is 6 to 17 ohms.
proc via_array {wire name x0 y0 x1 y1 pitch} {
  set via [[ord::get_db_tech] findVia $name]
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $wire $via [dbu $x] [dbu $y] STRIPE
    }
  }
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

# Whether a main M5 strap of either supply lies within 0.1 um of a span
proc m5_in_the_way {x0 x1 y0 y1} {
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box xMax] < [dbu [expr {$x0 - 0.1}]] || [$box xMin] > [dbu [expr {$x1 + 0.1}]]} {
          continue
        }
        if {[$box yMax] < [dbu $y0] || [$box yMin] > [dbu $y1]} {
          continue
        }
        return 1
      }
    }
  }
  return 0
}

proc strap {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

set sensor [$block findInst u_sensor]
set units [$block getDbUnitsPerMicron]
set landing_height 0.4
set landing_pitch 0.5
set landings 4
set landing_top [expr {$body_y0 - 0.1}]
set landing_bottom [expr {$landing_top - ($landings - 1) * $landing_pitch - $landing_height}]
set bars(VDD_SNS) {}
set bars(VSS) {}
for {set index 0} {$index < 4} {incr index} {
  set y0 [expr {$supply_bars_y0 + $index * $bar_pitch}]
  lappend bars(VDD_SNS) [list $y0 [expr {$y0 + $bar_height}]]
}
for {set index 0} {$index < 4} {incr index} {
  set y0 [expr {$keep_y0 + 0.5 + $index * $bar_pitch}]
  lappend bars(VSS) [list $y0 [expr {$y0 + $bar_height}]]
}
set span(VDD_SNS) [list [expr {[lindex $sensor_bumps 0 0] - 1.0}] [expr {[lindex $sensor_bumps 1 0] + 1.0}]]
set span(VSS) [list [expr {$keep_x0 + 0.5}] [expr {$keep_x1 - 0.5}]]
set ground_m8_middle [expr {([lindex $bars(VSS) 0 0] + [lindex $bars(VSS) end 1]) / 2}]
set ground_m8_bars [list [list [expr {$ground_m8_middle - 0.98}] [expr {$ground_m8_middle + 0.98}]]]

foreach net_name {VDD_SNS VSS} {
  set net [$block findNet $net_name]
  set pin_box [[$sensor findITerm $net_name] getBBox]
  set pin_x0 [expr {double([$pin_box xMin]) / $units}]
  set pin_x1 [expr {double([$pin_box xMax]) / $units}]
  set pin_center [expr {($pin_x0 + $pin_x1) / 2}]
  set wire [odb::dbSWire_create $net ROUTED]

  # Stub and landings
  strap $wire M3 $pin_x0 $landing_bottom $pin_x1 $body_y0
  set straps {}
  foreach offset {-1.625 -0.975 -0.325 0.325 0.975 1.625} {
    lappend straps [list [expr {$pin_center + $offset - 0.2}] [expr {$pin_center + $offset + 0.2}]]
  }
  for {set index 0} {$index < $landings} {incr index} {
    set y0 [expr {$landing_bottom + $index * $landing_pitch}]
    set y1 [expr {$y0 + $landing_height}]
    strap $wire M4 [expr {$pin_center - 1.9}] $y0 [expr {$pin_center + 1.9}] $y1
    via_array $wire VIA34 $pin_x0 [expr {$y0 + 0.02}] $pin_x1 [expr {$y1 - 0.02}] 0.06
    foreach strap_x $straps {
      lassign $strap_x x0 x1
      via_array $wire VIA45 $x0 $y0 $x1 $y1 0.1
    }
  }

  # Straps to the bars, and the bars
  set reach_y0 [expr {min($landing_bottom, [lindex $bars($net_name) 0 0])}]
  set reach_y1 [expr {max($landing_top, [lindex $bars($net_name) end 1])}]
  foreach strap_x $straps {
    lassign $strap_x x0 x1
    strap $wire M5 $x0 $reach_y0 $x1 $reach_y1
    foreach bar $bars($net_name) {
      lassign $bar y0 y1
      via_array $wire VIA56 $x0 $y0 $x1 $y1 0.1
    }
  }
  lassign $span($net_name) bar_x0 bar_x1
  foreach bar $bars($net_name) {
    lassign $bar y0 y1
    strap $wire M6 $bar_x0 $y0 $bar_x1 $y1
  }

  # VSS: the bars join every main M7 ground strap that crosses them, and the straps that
  # meet no main M5 strap on the way go on down to the first main M6 ground strap
  if {$net_name eq "VSS"} {
    set ground [first_strap_below $net M6 $pin_center $keep_y0]
    if {$ground eq {}} {
      error "pdn: no M6 ground strap south of the sensor keep-out"
    }
    lassign $ground strap_y0 strap_y1
    set strap_y0 [expr {double($strap_y0) / $units}]
    set strap_y1 [expr {double($strap_y1) / $units}]
    foreach strap_x $straps {
      lassign $strap_x x0 x1
      if {[m5_in_the_way $x0 $x1 $strap_y0 $keep_y0]} {
        continue
      }
      strap $wire M5 $x0 $strap_y0 $x1 $reach_y0
      via_array $wire VIA56 $x0 $strap_y0 $x1 $strap_y1 0.1
    }
    set joined 0
    foreach main [$net getSWires] {
      foreach box [$main getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        # The cuts keep 50 nm inside the strap, or their M7 covers stand out of it
        set x0 [expr {max(double([$box xMin]) / $units + 0.05, $bar_x0)}]
        set x1 [expr {min(double([$box xMax]) / $units - 0.05, $bar_x1)}]
        if {$x1 - $x0 < 0.3 || [$box yMin] > [dbu [lindex $bars(VSS) 0 0]] || [$box yMax] < [dbu [lindex $bars(VSS) end 1]]} {
          continue
        }
        foreach bar $bars(VSS) {
          lassign $bar y0 y1
          via_array $wire VIA67 $x0 $y0 $x1 $y1 0.12
        }
        incr joined
      }
    }
    if {$joined == 0} {
      error "pdn: no M7 ground strap crosses the sensor's ground bars"
    }

    # An M8 bar over the ground bars takes the current from those M7 straps straight up to
    # every main M9 ground strap that crosses them, out to the two nearest bump columns
    set lifted 0
    foreach m8_bar $ground_m8_bars {
      lassign $m8_bar m8_y0 m8_y1
      strap $wire M8 $ground_m8_x0 $m8_y0 $ground_m8_x1 $m8_y1
      foreach main [$net getSWires] {
        foreach box [$main getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni {M7 M9}} {
            continue
          }
          set x0 [expr {max(double([$box xMin]) / $units + 0.05, $ground_m8_x0)}]
          set x1 [expr {min(double([$box xMax]) / $units - 0.05, $ground_m8_x1)}]
          if {$x1 - $x0 < 0.3 || [$box yMin] > [dbu $m8_y0] || [$box yMax] < [dbu $m8_y1]} {
            continue
          }
          if {[[$box getTechLayer] getName] eq "M7"} {
            via_array $wire VIA78 $x0 $m8_y0 $x1 $m8_y1 0.12
          } else {
            via_array $wire VIA89 $x0 $m8_y0 $x1 $m8_y1 0.15
            incr lifted
          }
        }
      }
    }
    if {$lifted == 0} {
      error "pdn: no M9 ground strap crosses the sensor's ground bar on M8"
    }
    continue
  }

  # VDD_SNS: the bars join the bump stacks
  foreach bump $sensor_bumps {
    lassign $bump bump_x bump_y
    set m7_x0 [expr {$bump_x - 0.3}]
    set m7_x1 [expr {$bump_x + 0.3}]
    strap $wire M7 $m7_x0 $supply_bars_y0 $m7_x1 $supply_bars_y1
    foreach bar $bars(VDD_SNS) {
      lassign $bar y0 y1
      via_array $wire VIA67 $m7_x0 $y0 $m7_x1 $y1 0.12
    }
    strap $wire M8 [expr {$bump_x - $bump_half_pad}] $m8_y0 [expr {$bump_x + $bump_half_pad}] $m8_y1
    via_array $wire VIA78 $m7_x0 $m8_y0 $m7_x1 $m8_y1 0.12
    strap $wire M9 [expr {$bump_x - 0.8}] [expr {min($m8_y0, $bump_y - $bump_half_pad)}] \
      [expr {$bump_x + 0.8}] [expr {$bump_y + $bump_half_pad}]
    via_array $wire VIA89 [expr {$bump_x - 0.8}] $m8_y0 [expr {$bump_x + 0.8}] $m8_y1 0.15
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
