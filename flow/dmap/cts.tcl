# Clock trunk of the top, built ahead of the tree

# clk enters in the south channel between the lower slices. Two buffers carry it
# north in the channel's middle, the first at the spine's south edge and the last
# just south of the sensor keep-out, and the tree is built from the last one.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
set port_net [$block findNet clk]
set sinks [$port_net getITerms]

set west_box [[$block findInst u_slice1] getBBox]
set east_box [[$block findInst u_slice3] getBBox]
set sensor_box [[$block findInst u_sensor] getBBox]
set trunk_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $micron}]
set spine_y [expr {double([$west_box yMax]) / $micron}]
set last_y [expr {double([$sensor_box yMin]) / $micron - $sensor_keepout - $cts_trunk_clearance}]
set trunk_stops [list [list $trunk_x $spine_y] [list $trunk_x $last_y]]
if {$last_y <= $spine_y} {
  error "cts: the sensor keep-out leaves no trunk between the spine's edge and its clearance"
}

set upstream $port_net
set index 0
foreach stop $trunk_stops {
  lassign $stop x y
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  set net [odb::dbNet_create $block clk_trunk_wire_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  set upstream $net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $upstream
}
detailed_placement
foreach buffer [get_cells clk_trunk_*] {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch [get_cells clk_trunk_*]

puts "cts: trunk of [llength $trunk_stops] buffers at [join $trunk_stops {, }] to [llength $sinks] sinks"
