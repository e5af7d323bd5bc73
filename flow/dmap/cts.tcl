# Clock trunk of the top, built ahead of the tree

# clk enters in the south channel between the lower slices. Two buffers carry it
# north, the first at the spine's south edge and the last just south of the
# sensor keep-out, and the tree is built from the last one.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
set port_net [$block findNet clk]
set sinks [$port_net getITerms]

set upstream $port_net
set index 0
foreach stop $cts_trunk_stops {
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

puts "cts: trunk of [llength $cts_trunk_stops] buffers to [llength $sinks] sinks"
