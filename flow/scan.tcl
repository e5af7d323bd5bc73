# Scan flop swap and chain stitching on the database

source $flow_dir/port_registers.tcl

proc excluded_from_scan {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc split_master {name} {
  if {![regexp {^([A-Za-z0-9]+)(_.*)$} $name -> base suffix]} {
    return {}
  }
  return [list $base $suffix]
}

# swapMaster refuses a master with more pins, so the instance is made anew under its own name.
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# Every register becomes the scan flop of the same drive and flavor; QN keeps its polarity.
proc scan_swap {} {
  global scan_swap_map scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable_port]
  if {$enable eq "NULL"} {
    error "scan: no net on port $scan_enable_port"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    lassign [split_master [[$inst getMaster] getName]] base suffix
    if {![dict exists $scan_swap_map $base] || [excluded_from_scan [$inst getName]]} {
      continue
    }
    set master [$db findMaster [dict get $scan_swap_map $base]$suffix]
    if {$master eq "NULL"} {
      error "scan: no master [dict get $scan_swap_map $base]$suffix"
    }
    set scan_flop [replace_master $block $inst $master]
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm SI] eq "NULL"} {
      if {![excluded_from_scan $name]} {
        puts "scan: register $name ([$master getName]) is no scan flop"
      }
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL; their tie cells go when the chain takes the port.
proc free_scan_out {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
  return $bterm
}

# A flop whose clock comes through a clock gate hangs on that gate's own tree, which
# the tree builder balances against the free branches coarsely
proc clock_gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  return [expr {[[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"}]
}

# A chain's first and last flops are port registers in shift mode, which sign-off
# holds to the mean clock arrival like those of the functional mode. A level that
# names the ports that every mode holds (scan_end_held_ports) takes both ends from
# the flops that are port registers in the functional mode already, on the free
# clock and outside the names of scan_end_exclude (the synchronizers), each the
# nearest along the snake to its end; the clock stage balances those registers
# anyway, so the chains add none. A band without such a flop takes flops on the
# free clock alone.
proc scan_end_choice {ordered} {
  global scan_end_held_ports scan_end_exclude scan_end_ports
  if {![info exists scan_end_ports]} {
    set scan_end_ports [dict create {*}[concat {*}[lmap name [port_register_names $scan_end_held_ports] {list $name 1}]]]
  }
  set port_flags {}
  set free_flags {}
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set name [string map {\\ {}} [$inst getName]]
    set free [expr {![clock_gated_flop $inst]}]
    foreach pattern $scan_end_exclude {
      if {[string match $pattern $name]} {
        set free 0
      }
    }
    lappend free_flags $free
    lappend port_flags [expr {$free && [dict exists $scan_end_ports $name]}]
  }
  set flags $port_flags
  if {[lsearch -exact $flags 1] < 0} {
    set flags $free_flags
  }
  set chosen [lsearch -exact -all $flags 1]
  if {![llength $chosen]} {
    puts "scan: a band has no flop on the free clock, its ends stay where they are"
    return $ordered
  }
  set first [lindex $chosen 0]
  set last [lindex $chosen end]
  set head [lindex $ordered $first]
  set tail [lindex $ordered $last]
  if {$first == $last} {
    return [concat [list $head] [lreplace $ordered $first $first]]
  }
  set middle [lreplace [lreplace $ordered $last $last] $first $first]
  return [concat [list $head] $middle [list $tail]]
}

# Each chain takes a horizontal band of flops and snakes through it in strips of rows,
# ending eastward because the scan outputs sit at the east end of the pin edge.
proc scan_stitch {chain_file} {
  global scan_chains scan_buffer scan_end_held_ports
  set block [ord::get_db_block]
  set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set handle [open $chain_file w]
  foreach {clock ports} $scan_chains {
    set flops [lsort -integer -index 2 [lsort -integer -index 1 [scan_flops $clock]]]
    set count [llength $flops]
    set chains [llength $ports]
    if {$count < $chains} {
      error "scan: $count flops on $clock for $chains chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
      set bottom [lindex $band 0 2]
      set strips [expr {([lindex $band end 2] - $bottom) / $strip + 1}]
      set keyed {}
      foreach flop $band {
        lassign $flop inst x y
        set row [expr {($y - $bottom) / $strip}]
        set along [expr {($strips - 1 - $row) % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      if {[info exists scan_end_held_ports]} {
        set ordered [scan_end_choice $ordered]
      }

      set index [lindex $ports $chain]
      set previous [port_net "scan_in\[$index\]"]
      puts $handle "chain $index $clock [llength $ordered]"
      foreach entry $ordered {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $handle "  [$inst getName]"
      }

      # A buffer beside the last flop keeps the long wire to the pin off its functional load
      set last [lindex $ordered end 2]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer_$index"]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set out [odb::dbNet_create $block "scan_out_net_$index"]
      [$buffer findITerm Y] connect $out
      [free_scan_out "scan_out\[$index\]"] connect $out
      puts "scan: chain $index on $clock has [llength $ordered] flops"
    }
  }
  close $handle
}
