# Global routing capacity at the strip's corners with the spine

# The nets of the east registers beside the slices run north or south in the strip and
# turn west into the spine at its corners. Global routing filled those gcells to the last
# horizontal track, and the router left about 140 shorts there, so a share of the
# capacity is held back and the turns spread along the spine's east end.
source $pnr_dir/floorplan.tcl
set strip_x0 [lindex $strip_box 0]
foreach corner_y [list [lindex $spine_box 1] [lindex $spine_box 3]] {
  set corner_box [list [expr {$strip_x0 - $corner_reach}] [expr {$corner_y - $corner_reach}] \
    [expr {$strip_x0 + $corner_reach / 2}] [expr {$corner_y + $corner_reach}]]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $corner_box -layer $layer -adjustment $corner_adjustment
  }
}
