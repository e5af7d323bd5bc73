# Taps of the top's clock tree and the registers below them

source $flow_dir/fanout.tcl
source $flow_dir/port_registers.tcl

# Nets that the tree builder built leaves on: the structured tree's taps, each gate's
# output and ring_clk's tap
proc tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[string match clk_tap_* [$net getName]] || [string match ring_clk_tap* [$net getName]] || \
        ([$master findMTerm GCLK] ne "NULL" && ![$master isBlock])} {
      lappend taps $net
    }
  }
  return $taps
}

# Register clock pins below a net, through the tree's buffers
proc is_tree_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc registers_below {net} {
  set found {}
  foreach iterm [pins_below $net is_tree_repeater] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Delay of a clock tree path of a block's timing view at a slew on its clock pin
proc view_path {lib_file kind slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern [string map [list KIND $kind] {pin\("clk"\) \{.*?timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "clock sinks: no $kind on the clock pin of $lib_file"
  }
  set pattern [string cat {lu_table_template\(} $template {\) \{[^\}]*?index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "clock sinks: no index of $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set at 1} {$at < [llength $slews] - 1 && [lindex $slews $at] < $slew} {incr at} {}
  set s0 [lindex $slews $at-1]
  set s1 [lindex $slews $at]
  set d0 [lindex $delays $at-1]
  set d1 [lindex $delays $at]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

