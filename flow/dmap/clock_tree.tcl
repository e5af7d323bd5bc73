# Structured clock tree of the top, built ahead of the tree builder

source $pnr_dir/floorplan.tcl
source flow/dmap/channels.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_tree_buffer]
set built_cells {}
set tap_nets {}
set report {}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc center_of {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Places where no cell may stand: the slices, the memory columns with their halo and the keep-out
set obstacles [list $keepout_box]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmap_slice"} {
    lappend obstacles [box_of $inst]
  }
}
foreach column $memory_columns {
  lassign $column x0 y0 x1 y1
  lappend obstacles [list [expr {$x0 - $memory_halo}] $y0 [expr {$x1 + $memory_halo}] $y1]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1

# A point inside an obstacle goes to the obstacle's nearest edge, then into the core
proc legal_point {x y} {
  global obstacles core_x0 core_y0 core_x1 core_y1
  set clearance 1.0
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x0 - $clearance}] $y [expr {$x - $x0}]] [list [expr {$x1 + $clearance}] $y [expr {$x1 - $x}]] \
      [list $x [expr {$y0 - $clearance}] [expr {$y - $y0}]] [list $x [expr {$y1 + $clearance}] [expr {$y1 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  set x [expr {min(max($x, $core_x0 + $clearance), $core_x1 - $clearance)}]
  set y [expr {min(max($y, $core_y0 + $clearance), $core_y1 - $clearance)}]
  return [list $x $y]
}

# Points at equal steps along a path through the given corners
proc path_points {corners hops} {
  set legs {}
  set total 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set leg [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    lappend legs [list $start $end $leg]
    set total [expr {$total + $leg}]
  }
  set points {}
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set along [expr {$total * $hop / $hops}]
    foreach leg $legs {
      lassign $leg start end size
      if {$along <= $size + 1e-6} {
        set share [expr {$size > 0 ? $along / $size : 0.0}]
        lappend points [list [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
          [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
        break
      }
      set along [expr {$along - $size}]
    }
  }
  return [list $points $total]
}

# Row spans already taken by fixed cells (taps, row ends) and by the tree's own cells
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc is_taken {x y width name} {
  global taken
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach span [dict get $taken $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0] && [lindex $span 2] ne $name} {
      return 1
    }
  }
  return 0
}

# A cell of the tree goes onto the row and site under its place and stays there; the
# legalizer then moves the cells that it covers
proc place_on_row {inst x y} {
  global block micron
  lassign [legal_point $x $y] x y
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set step [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + min(($x - [$box xMin]) / $step, ([$box xMax] - [$box xMin] - $width) / $step) * $step}]

    # A cell that falls on a fixed one moves along the row to the nearest free sites
    set start $x
    for {set shift 1} {[is_taken $x [$box yMin] $width [$inst getName]]} {incr shift} {
      set x [expr {$start + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $step}]
      if {$shift > 400} {
        error "clock tree: no free sites for [$inst getName] in row [$row getName]"
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        set x $start
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend ::taken [$box yMin] [list $x [expr {$x + $width}] [$inst getName]]
    return
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name x y input {master ""}} {
  global block buffer_master built_cells
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_on_row $inst $x $y
  lappend built_cells $name
  return $net
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Corners that make a way of the given length: aside and back, away from the target's side
proc detour {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set aside [expr {($length - [distance $from $to]) / 2}]
  if {$aside <= 0} {
    return {}
  }
  set y [expr {$y1 >= $y0 ? $y0 - $aside : $y0 + $aside}]
  return [list [list $x0 $y] [list $x1 $y]]
}

# Corners of a way of the given length from one place to another through a box: across the
# box and back in rows a pitch apart, then straight to the end
proc serpentine {from to box length pitch} {
  lassign $box x_lo y_lo x_hi y_hi
  lassign $from x y
  set corners {}
  set walked 0.0
  set target $x_lo
  while {$y >= $y_lo} {
    set leg [expr {$target - $x}]
    set steps [expr {int(abs($leg) / 0.5)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set here [expr {$x + ($leg > 0 ? 0.5 : -0.5) * $step}]
      if {$walked + 0.5 * $step + [distance [list $here $y] $to] >= $length} {
        return [concat $corners [list [list $here $y] [list [lindex $to 0] $y]]]
      }
    }
    set walked [expr {$walked + abs($leg) + $pitch}]
    set x $target
    lappend corners [list $x $y]
    set y [expr {$y - $pitch}]
    lappend corners [list $x $y]
    set target [expr {$target == $x_lo ? $x_hi : $x_lo}]
  }
  error "clock tree: a way of $length um does not fit in the box $box"
}

# A branch: repeaters at equal steps from the parent's place, through the corners given,
# the last one at the child's place
set places [dict create]
set nets [dict create]
set depths [dict create]
set lengths [dict create]
proc branch {name parent to hops {via {}} {repeater ""}} {
  global places nets depths lengths
  lassign [path_points [concat [list [dict get $places $parent]] $via [list $to]] $hops] points length
  set net [dict get $nets $parent]
  set index 0
  foreach point [lrange $points 0 end-1] {
    set net [new_buffer ${name}_repeater_$index {*}$point $net $repeater]
    incr index
  }
  dict set nets $name [new_buffer $name {*}$to $net]
  dict set places $name $to
  dict set depths $name [expr {[dict get $depths $parent] + $hops}]
  dict set lengths $name [expr {[dict get $lengths $parent] + $length}]
}

# Trunk
# clk enters in the south channel between the lower slices and runs north in the channel's
# middle to the spine's south edge, then to the trunk's end just south of the sensor keep-out.
set west_box [box_of [$block findInst u_slice1]]
set east_box [box_of [$block findInst u_slice3]]
set trunk_x [expr {([lindex $west_box 2] + [lindex $east_box 0]) / 2}]
set spine_y0 [lindex $west_box 3]
set spine_y1 [lindex [box_of [$block findInst u_slice0]] 1]
set middle_y [expr {($spine_y0 + $spine_y1) / 2}]
set trunk_y [expr {[lindex $keepout_box 1] - $cts_trunk_clearance}]

set port_net [$block findNet clk]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
dict set places clk [list $trunk_x 0.0]
dict set nets clk $port_net
dict set depths clk 0
dict set lengths clk 0.0
branch clk_trunk_south clk [list $trunk_x $spine_y0] 1
branch clk_trunk clk_trunk_south [list $trunk_x $trunk_y] 1

# East strip
# A spine in the strip, fed at its middle, splits north and south in equal stages. Each
# quarter of the strip gets two taps, and beside the strip's middle two more quarters feed
# the spine's east end, which holds as many registers again.
set strip_x [expr {$core_x1 - $east_strip / 2}]
set end_x [expr {([lindex [lindex $memory_columns end] 2] + $memory_halo + $core_x1 - $east_strip) / 2}]
set step [expr {($east_pin_span / 2 + $east_strip) / 2}]
branch clk_strip clk_trunk [list $strip_x $middle_y] $strip_hops
foreach half {north south} sign {1 -1} {
  set y1 [expr {$middle_y + $sign * $step}]
  branch clk_strip_$half clk_strip [list $strip_x $y1] 2
  foreach quarter {outer inner end} quarter_sign {1 -1 -1} x [list $strip_x $strip_x $end_x] {
    set y2 [expr {$y1 + $sign * $quarter_sign * $step / 2}]
    branch clk_strip_${half}_$quarter clk_strip_$half [list $x $y2] 1
    foreach eighth {outer inner} eighth_sign {1 -1} {
      set tap clk_tap_strip_${half}_${quarter}_$eighth
      branch $tap clk_strip_${half}_$quarter [list $x [expr {$y2 + $sign * $eighth_sign * $step / 4}]] 1
      lappend tap_nets $tap
    }
  }
}
set tap_length [dict get $lengths [lindex $tap_nets 0]]
set tap_depth [dict get $depths [lindex $tap_nets 0]]

# West end
# A 2 x 2 grid of taps over the spine west of the first column. The branch turns through
# the west end so that it is as long as the strip's.
set west_x0 [expr {$core_x0 + $clock_tree_margin}]
set west_x1 [expr {[lindex [lindex $memory_columns 0] 0] - $memory_halo}]
set west_x [expr {($core_x0 + $west_x1) / 2}]
set west_split [expr {($west_x1 - $core_x0) / 4}]
set quarter_y [expr {($spine_y1 - $spine_y0) / 4}]
lassign [dict get $places clk_trunk] x0 y0
set west_length [expr {$tap_length - [dict get $lengths clk_trunk] - $west_split - $quarter_y}]
set turn_y [expr {($west_length - ($x0 - $west_x0) - ($west_x - $west_x0) + $y0 + $middle_y) / 2}]
set turn_y [expr {min(max($turn_y, $middle_y), $spine_y1 - $clock_tree_margin)}]
branch clk_west clk_trunk [list $west_x $middle_y] [expr {$tap_depth - [dict get $depths clk_trunk] - 2}] \
  [list [list $west_x0 $y0] [list $west_x0 $turn_y] [list $west_x $turn_y]]
foreach side {west east} sign {-1 1} {
  set x [expr {$west_x + $sign * $west_split}]
  branch clk_west_$side clk_west [list $x $middle_y] 1
  foreach half {north south} half_sign {1 -1} {
    set tap clk_tap_west_${side}_$half
    branch $tap clk_west_$side [list $x [expr {$middle_y + $half_sign * $quarter_y}]] 1
    lappend tap_nets $tap
  }
}

# Center
# The column gates and the taps north and south of the keep-out hang on two hubs in the
# middle column's channel, the gates' two stages ahead of the taps'. The branch to the hubs
# is lengthened towards the strip's by turns through the spine south of the keep-out, as
# far as its repeaters' spacing allows, so that its stages carry about the same cells and
# wire as the strip's.
set channels [column_channels]
set hub_x [expr {([lindex [lindex $channels 1] 0] + [lindex [lindex $channels 1] 2]) / 2}]
set gate_hub_y [expr {[lindex $keepout_box 1] + $clock_tree_margin}]
set center_west [expr {[lindex $keepout_box 0] + $center_tap_inset}]
set center_east [expr {[lindex $keepout_box 2] - $center_tap_inset}]
set center_x [expr {($center_west + $center_east) / 2}]
set center_north [expr {([lindex $keepout_box 3] + $spine_y1) / 2}]
set center_south [expr {([lindex $keepout_box 1] + $spine_y0) / 2}]
set center_reach [expr {abs($hub_x - $center_x) + abs($center_north - $middle_y) + ($center_east - $center_x)}]
set hub_length [expr {$tap_length - [dict get $lengths clk_trunk] - $center_reach - abs($middle_y - $gate_hub_y)}]
set south_box [list [expr {[lindex [lindex $channels 0] 0] + $clock_tree_margin}] [expr {$spine_y0 + $clock_tree_margin}] \
  [expr {[lindex [lindex $channels 1] 2] - $clock_tree_margin}] [expr {[lindex $keepout_box 1] - $clock_tree_margin}]]
set hub_hops [expr {$tap_depth - [dict get $depths clk_trunk] - $clock_gate_lift - 2}]
set hub_length [expr {min($hub_length, $hub_hops * $clock_tree_hop_most)}]
branch clk_gates clk_trunk [list $hub_x $gate_hub_y] $hub_hops \
  [serpentine [dict get $places clk_trunk] [list $hub_x $gate_hub_y] $south_box $hub_length $clock_tree_turn_pitch]
branch clk_center clk_gates [list $hub_x $middle_y] [expr {$tap_depth - 3 - [dict get $depths clk_gates]}]
foreach half {north south} y [list $center_north $center_south] {
  branch clk_center_$half clk_center [list $center_x $y] 2
  foreach side {west east} x [list $center_west $center_east] {
    set tap clk_tap_center_${half}_$side
    branch $tap clk_center_$half [list $x $y] 1
    lappend tap_nets $tap
  }
}

# Column gates
# The kit's stronger LVT gate, each at the middle of the registers that it clocks, on
# branches of one length from the gates' hub
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_places {}
foreach column {0 1 2} {
  set gate [$block findInst u_col${column}.u_gate.u_icg]
  lappend gate_places [legal_point {*}[centroid [[[$gate findITerm GCLK] getNet] getITerms]]]
}
set gate_reach [tcl::mathfunc::max {*}[lmap place $gate_places {distance [dict get $places clk_gates] $place}]]
foreach column {0 1 2} place $gate_places {
  set gate [$block findInst u_col${column}.u_gate.u_icg]
  set hops [expr {$tap_depth - [dict get $depths clk_gates] - $clock_gate_lift}]
  lassign [path_points [concat [list [dict get $places clk_gates]] [detour [dict get $places clk_gates] $place $gate_reach] \
    [list $place]] $hops] points length
  set net [dict get $nets clk_gates]
  set index 0
  foreach point [lrange $points 0 end-1] {
    set net [new_buffer clk_gate${column}_repeater_$index {*}$point $net]
    incr index
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $net
  place_on_row $gate {*}$place
  lappend built_cells [$gate getName]
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
  lappend report [format "gate %s stage %d, %.1f um" [$gate getName] [expr {[dict get $depths clk_gates] + $hops}] \
    [expr {[dict get $lengths clk_gates] + $length}]]
}

# Slices
# Each clock pin hangs on a branch of its own, nearer the root, so that the slice's own
# insertion delay stands in for the stages below.
foreach side {west east} slices {{u_slice0 u_slice1} {u_slice2 u_slice3}} {
  set pin_x [lindex [center_of [[$block findInst [lindex $slices 1]] findITerm clk]] 0]
  set slice_hub [lindex [legal_point $pin_x $middle_y] 0]
  branch clk_slices_$side clk_trunk [list $slice_hub $middle_y] [expr {$slice_clock_depth - [dict get $depths clk_trunk] - 2}]
  foreach slice $slices {
    set pin [[$block findInst $slice] findITerm clk]
    lassign [center_of $pin] x y
    set y [expr {$y > $middle_y ? $y - 1.0 : $y + 1.0}]
    branch clk_$slice clk_slices_$side [list $x $y] 2
    $pin connect [dict get $nets clk_$slice]
    lappend report [format "%s clock pin stage %d, %.1f um" $slice [dict get $depths clk_$slice] [dict get $lengths clk_$slice]]
  }
}

# Registers to taps
# Each register goes to its nearest tap, and each tap then moves to the middle of its
# registers, where the tree builder starts its leaves. A tap with more registers than
# the tree builder serves in two levels gets siblings on the same input, each with an
# equal share of the registers along the wider side of its region.
set members [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dmap_slice" || [$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [center_of $inst] x y
  set best {}
  set best_distance 1e9
  foreach tap $tap_nets {
    if {![dict exists $places $tap]} {
      continue
    }
    lassign [dict get $places $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  dict lappend members $best [list $x $y $iterm]
}

foreach tap [dict keys $members] {
  set sinks_here [dict get $members $tap]
  set count [expr {int(ceil([llength $sinks_here] / double($tap_registers_most)))}]
  set xs [lmap sink $sinks_here {lindex $sink 0}]
  set ys [lmap sink $sinks_here {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks_here]
  set input [[[$block findInst $tap] findITerm A] getNet]
  for {set part 0} {$part < $count} {incr part} {
    set share [lrange $sorted [expr {$part * [llength $sorted] / $count}] [expr {($part + 1) * [llength $sorted] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $share {lindex $sink 0}]] / [llength $share]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $share {lindex $sink 1}]] / [llength $share]}]
    if {$part == 0} {
      set name $tap
      set net [dict get $nets $tap]
      place_on_row [$block findInst $tap] $x $y
    } else {
      set name ${tap}_$part
      set net [new_buffer $name $x $y $input]
      dict set nets $name $net
      lappend tap_nets $name
    }
    foreach sink $share {
      [lindex $sink 2] connect $net
    }
    lappend report [format "%s stage %d, %d registers at (%.1f, %.1f)" $name [dict get $depths $tap] [llength $share] $x $y]
  }
}

# ring_clk: its own trunk up the same channel to a tap among its registers
set ring_net [$block findNet ring_clk]
set ring_sinks [$ring_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_sinks {
  lassign [center_of [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set ring_x [expr {$sum_x / [llength $ring_sinks]}]
set ring_y [expr {$sum_y / [llength $ring_sinks]}]
set ring_trunk [new_buffer ring_clk_trunk $trunk_x $spine_y0 $ring_net]
set ring_tap [new_buffer ring_clk_tap $ring_x $ring_y $ring_trunk]
dict set nets ring_clk_tap $ring_tap
foreach iterm $ring_sinks {
  $iterm connect $ring_tap
}
lappend tap_nets ring_clk_tap
lappend report [format "ring_clk_tap %d registers at (%.1f, %.1f)" [llength $ring_sinks] $ring_x $ring_y]

# The tree's own cells stay where they are through the rest of the flow
detailed_placement
foreach name $built_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $built_cells]
set cts_clock_nets {}
foreach tap $tap_nets {
  if {[dict exists $nets $tap]} {
    lappend cts_clock_nets [[dict get $nets $tap] getName]
  } else {
    lappend cts_clock_nets $tap
  }
}
foreach line $report {
  puts "clock tree: $line"
}
puts "clock tree: [llength $built_cells] cells, [llength $cts_clock_nets] nets for the tree builder"
