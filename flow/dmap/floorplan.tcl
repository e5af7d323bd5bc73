# Top keep-outs, sourced by the floorplan stage once the blocks are placed

proc box_dbu {box} {
  lassign $box x0 y0 x1 y1
  return [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

# Rows are cut under hard blockages too, so that no tap or sliver of row is left inside them
proc cut_rows_under {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [lindex [$row getOrigin] 1]
    set row_x0 [$bounds xMin]
    set row_x1 [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep-outs follow the sensor as placed, which the placer may have moved onto its tracks
set placed_body [[$block findInst u_sensor] getBBox]
set micron [$block getDbUnitsPerMicron]
set sensor_box [list [expr {[$placed_body xMin] / double($micron)}] [expr {[$placed_body yMin] / double($micron)}] \
  [expr {[$placed_body xMax] / double($micron)}] [expr {[$placed_body yMax] / double($micron)}]]
lassign $sensor_box body_x0 body_y0 body_x1 body_y1
set keepout_box [list [expr {$body_x0 - $sensor_keepout}] [expr {$body_y0 - $sensor_keepout}] \
  [expr {$body_x1 + $sensor_keepout}] [expr {$body_y1 + $sensor_keepout}]]

# Sensor: no cells within the keep-out
odb::dbBlockage_create $block {*}[box_dbu $keepout_box]
cut_rows_under [box_dbu $keepout_box]

# Sensor: no foreign wire on M1 to M4 over body and keep-out. The body carries its own
# obstructions, so the blockage covers the ring around it; an obstruction over the body itself
# fails the placement check. The sensor's own nets reach its south pins on M3 through one
# opening in the ring below the pins. M4 stays closed there, or other nets cross the ring
# along it.
set sensor [$block findInst u_sensor]
set pin_low [dbu [lindex $sensor_box 2]]
set pin_high [dbu [lindex $sensor_box 0]]
foreach iterm [$sensor getITerms] {
  set pin_box [$iterm getBBox]
  set pin_low [expr {min($pin_low, [$pin_box xMin])}]
  set pin_high [expr {max($pin_high, [$pin_box xMax])}]
}
lassign [box_dbu $keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
lassign [box_dbu $sensor_box] body_x0 body_y0 body_x1 body_y1
set opening_x0 [expr {max($body_x0, $pin_low - [dbu 0.5])}]
set opening_x1 [expr {min($body_x1, $pin_high + [dbu 0.5])}]
foreach name $sensor_blocked_layers {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $body_x0 $keep_y1
  odb::dbObstruction_create $block $layer $body_x1 $keep_y0 $keep_x1 $keep_y1
  odb::dbObstruction_create $block $layer $body_x0 $body_y1 $body_x1 $keep_y1
  if {$name eq "M3"} {
    odb::dbObstruction_create $block $layer $body_x0 $keep_y0 $opening_x0 $body_y0
    odb::dbObstruction_create $block $layer $opening_x1 $keep_y0 $body_x1 $body_y0
  } else {
    odb::dbObstruction_create $block $layer $body_x0 $keep_y0 $body_x1 $body_y0
  }
}

# Memory columns: no cells above, below or between the two macros of a column
foreach column $memory_columns {
  lassign $column x0 y0 x1 y1
  set column_box [list [dbu [expr {$x0 - $memory_halo}]] [dbu $y0] [dbu [expr {$x1 + $memory_halo}]] [dbu $y1]]
  odb::dbBlockage_create $block {*}$column_box
  cut_rows_under $column_box
}
