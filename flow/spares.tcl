# Spare groups in the base layers, placed after global placement and legalized with the rest

# Row boxes in um, less the boxes that a level keeps free of spares
proc spare_rows {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend boxes [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  }
  if {[info exists ::spare_blocked]} {
    foreach blocked $::spare_blocked {
      lassign $blocked bx0 by0 bx1 by1
      set kept {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $by0 || $y0 >= $by1 || $x1 <= $bx0 || $x0 >= $bx1} {
          lappend kept $box
          continue
        }
        if {$x0 < $bx0} {
          lappend kept [list $x0 $y0 $bx0 $y1]
        }
        if {$x1 > $bx1} {
          lappend kept [list $bx1 $y0 $x1 $y1]
        }
      }
      set boxes $kept
    }
  }
  return $boxes
}

# The nearest point of any row, so that no group lands on a macro, a halo or the keep-out
proc spare_snap {rows x y} {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set sx [expr {min(max($x, $x0), $x1)}]
    set sy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_inside_row {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc spare_region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# One group: its cells in a short cluster at the point, every input on the group's tie cell
proc spare_group {name x y kinds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm $::spare_tie_pin] connect $low
  set cells [list $tie]
  set count {}
  foreach kind $kinds {
    dict incr count $kind
    set master [$db findMaster [dict get $::spare_masters $kind]]
    if {$master eq "NULL"} {
      error "spares: no master for $kind"
    }
    set cell_name ${name}_$kind
    if {[llength [lsearch -all $kinds $kind]] > 1} {
      append cell_name _[dict get $count $kind]
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  # Cells in a region's box join its group, since the legalizer keeps others out of it
  set group [spare_region_group [dbu $x] [dbu $y]]
  if {$group ne ""} {
    foreach inst $cells {
      $group addInst $inst
    }
  }

  set step [dbu 0.6]
  set index 0
  foreach inst $cells {
    $inst setLocation [expr {[dbu $x] + ($index % 8) * $step}] [expr {[dbu $y] + ($index / 8) * [dbu 0.27]}]
    $inst setPlacementStatus PLACED
    incr index
  }

  # Flip-flops stay free, since a kept register stops the tree builder; the prefix holds them
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets ${name}_low]
  return [llength $cells]
}

proc spare_covered {points x y reach2} {
  foreach point $points {
    lassign $point px py
    if {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y) <= $reach2} {
      return 1
    }
  }
  return 0
}

# Grid points inside the rows, then a group beside every cell that is still out of reach
proc place_spares {} {
  global spare_pitch spare_reach spare_mix
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set rows [spare_rows]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($unit)}]
  set y0 [expr {[$core yMin] / double($unit)}]
  set x1 [expr {[$core xMax] / double($unit)}]
  set y1 [expr {[$core yMax] / double($unit)}]
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
  set lines [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $lines}]

  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$y0 + ($line + 0.5) * $pitch_y}]
      if {[spare_inside_row $rows $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  set grid_points [llength $points]

  set reach2 [expr {$spare_reach * $spare_reach}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    if {[spare_covered $points $x $y $reach2]} {
      continue
    }

    # A cell over a blockage is legalized into the nearest row, so it is judged there
    set snapped [spare_snap $rows $x $y]
    if {![spare_covered $points {*}$snapped $reach2]} {
      lappend points $snapped
    }
  }

  set cells 0
  set index 0
  foreach point $points {
    incr cells [spare_group [format spare_g%03d $index] {*}$point $spare_mix]
    incr index
  }
  puts "spares: $index groups ($grid_points on the ${columns}x$lines grid), $cells cells"
}
