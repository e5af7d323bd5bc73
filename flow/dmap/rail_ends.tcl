# Row ends far from a strap, kept free of cells in the ECO stage
#
# The M2 rails are fed by the M5 straps that cross them; in a row's interior a cell is
# at most half a strap pitch along its rail from a strap of each supply, with straps
# on both sides. Where a row ends beside a memory's halo or a keep-out, the last
# stretch of its rail has a strap on one side only, and the strap pitch leaves it up to
# 5.4 um long. Beside the east memory column a row began 0.7 um past a VDD strap and
# 4.7 um short of the next, and its cells read 2.37% of drop at the spine's north edge
# in sign-off. Each row end more than rail_end_gap from the nearest strap of either
# supply is kept free of cells up to rail_end_reach from that strap, around the row's
# fixed end and tap cells. The keep-outs are laid before global placement (in
# flow/dmap/place.tcl); laid in the ECO stage instead, they moved the cells in them
# after the clock tree and the balance had been judged on their old places.

proc supply_strap_xs {netname layer} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $netname] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# The stretches of [x0, x1] that no fixed cell of the row covers
proc free_stretches {x0 x1 fixed} {
  set stretches {}
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span f0 f1
    if {$f1 <= $x0 || $f0 >= $x1} {
      continue
    }
    if {$f0 > $x0} {
      lappend stretches [list $x0 $f0]
    }
    set x0 [expr {max($x0, $f1)}]
  }
  if {$x1 > $x0} {
    lappend stretches [list $x0 $x1]
  }
  return $stretches
}

proc block_rail_ends {gap reach} {
  set block [ord::get_db_block]
  set gap [dbu $gap]
  set reach [dbu $reach]
  set straps [dict create]
  foreach net {VDD VSS} {
    dict set straps $net [supply_strap_xs $net M5]
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blocked 0
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set from $x0
    set to $x1
    foreach net {VDD VSS} {
      set xs [lsort -integer [lmap strap [dict get $straps $net] {
        lassign $strap x sy0 sy1
        expr {$x >= $x0 && $x <= $x1 && $sy0 <= $y0 && $sy1 >= $y1 ? $x : [continue]}
      }]]
      if {![llength $xs]} {
        continue
      }
      if {[lindex $xs 0] - $x0 > $gap} {
        set from [expr {max($from, [lindex $xs 0] - $reach)}]
      }
      if {$x1 - [lindex $xs end] > $gap} {
        set to [expr {min($to, [lindex $xs end] + $reach)}]
      }
    }
    set row_fixed [expr {[dict exists $fixed $y0] ? [dict get $fixed $y0] : {}}]
    foreach {bx0 bx1} [list $x0 $from $to $x1] {
      foreach stretch [free_stretches $bx0 $bx1 $row_fixed] {
        lassign $stretch sx0 sx1
        odb::dbBlockage_create $block $sx0 $y0 $sx1 $y1
        incr blocked
        set area [expr {$area + ($sx1 - $sx0) * ($y1 - $y0)}]
      }
    }
  }
  set micron [$block getDbUnitsPerMicron]
  puts [format "rail ends: %d row ends over %.2f um from a strap kept free to %.2f um from it, %.1f um2" \
    $blocked [expr {double($gap) / $micron}] [expr {double($reach) / $micron}] [expr {double($area) / $micron / $micron}]]
}
