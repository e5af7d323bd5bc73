# Port registers of the top, held beside their pins before global placement

source $pnr_dir/floorplan.tcl
source $flow_dir/fanout.tcl

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The register that drives an output port, through at most two buffers or inverters
proc output_register {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![is_repeater $driver]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# The registers that an input port feeds, through at most two buffers or inverters
proc input_registers {net} {
  set found {}
  foreach iterm [pins_below $net is_repeater 3] {
    if {[is_register [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp $patterns $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found {*}[output_register [$bterm getNet]]
    } else {
      lappend found {*}[input_registers [$bterm getNet]]
    }
  }
  return [lsort -unique $found]
}

proc hold_in_region {name box insts} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "place: [llength $insts] port registers held in $name ([format {%.3f %.3f %.3f %.3f} {*}$box])"
}

# East strip: the LLR output and posterior input registers within the strip's width of their pins.
# The output budget leaves about 218 ps inside the block, which a 40 um wire alone nearly uses up.
lassign $core_area core_x0 core_y0 core_x1 core_y1
set middle_y [expr {([lindex $spine_box 1] + [lindex $spine_box 3]) / 2}]
set east_box [list [expr {$core_x1 - $east_strip}] [expr {$middle_y - $east_pin_span / 2 - $east_strip}] \
  $core_x1 [expr {$middle_y + $east_pin_span / 2 + $east_strip}]]
hold_in_region east_ports $east_box [port_registers {^(amp|sign|post)_}]

# The port buffers join their registers in the strip. Left to the legalizer they land in the
# spine's east end, and every east port then crosses the strip's edge twice (1,595 more nets
# over the spine's 5,157 horizontal tracks there, and global routing overflowed).
# The LLR outputs keep no port buffer: their budget leaves 218 ps from the mean clock
# arrival to the pin, less the clock's derates, and the buffer took 45 ps of it.
# The posterior inputs' buffers are LVT: their delay at FF, which hold needs, comes back
# about 1.9 times at SS in LVT against 2.2 times in RVT, where setup has no room for it
proc swap_to_lvt {inst} {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}

proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup east_ports]
  set held 0
  set output_buffers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(amp|sign|post)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst] || [$inst getGroup] ne "NULL"} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_buffers [$inst getName]
      } else {
        $group addInst $inst
        swap_to_lvt $inst
        incr held
      }
    }
  }
  puts "place: $held port buffers held in east_ports"
  if {[llength $output_buffers] == 0} {
    error "place: no buffer on the LLR outputs to take out"
  }
  remove_buffers {*}$output_buffers
  puts "place: [llength $output_buffers] buffers taken off the LLR outputs"
}

# Setup repair may take out a port's buffer where its load is light, which
# leaves the port meeting logic; such an input gets a buffer again. Clock ports
# and the inputs that case analysis holds in every mode keep none.
proc restore_port_buffers {} {
  global port_buffer_exempt
  set restored {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$name in $port_buffer_exempt || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend restored $name
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
        break
      }
    }
  }
  puts "place: [llength $restored] input ports buffered again ([join $restored {, }])"
}

# Row ends far from a strap stay free of cells (flow/dmap/rail_ends.tcl)
source flow/dmap/rail_ends.tcl
block_rail_ends $rail_end_gap $rail_end_reach
