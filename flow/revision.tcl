# Procedures of a metal revision that maps buffers onto the base's spare cells

# Endpoints under the aim in any of the timing tables, worst first, as {pin slack start table}
proc revision_hold_endpoints {tables aim} {
  set worst {}
  foreach table $tables {
    set handle [open $table]
    foreach line [split [read -nonewline $handle] \n] {
      lassign [split $line \t] kind pin slack start
      if {$kind ne "hold"} {
        continue
      }
      if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack $start [file rootname [file tail $table]]]
      }
    }
    close $handle
  }
  set found {}
  dict for {pin entry} $worst {
    lassign $entry slack start table
    if {$slack < $aim} {
      lappend found [list $pin $slack $start $table]
    }
  }
  return [lsort -real -index 1 $found]
}

proc revision_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "revision: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "revision: no pin $name"
  }
  return $iterm
}

proc revision_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc revision_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Centre of a pin, or of a port's shapes, in um
proc revision_location {term} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc revision_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc revision_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "revision: net [$net getName] has no driver"
}

proc revision_term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [string map {\\ ""} [revision_iterm_name $term]]
}

proc revision_is_buffer {inst} {
  set inputs [revision_signal_iterms $inst input]
  set outputs [revision_signal_iterms $inst output]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return 0
  }
  return [get_property [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0] is_buffer]
}

proc revision_pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# The pin that the spare goes in front of: the endpoint itself, or, for a macro pin on a
# layer that the revision leaves alone, the input of the single-load repeater that drives it,
# so that the net that touches the macro pin keeps its wiring
proc revision_target {iterm kept_layers} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set kept 0
  foreach layer [revision_pin_layers $iterm] {
    if {$layer in $kept_layers} {
      set kept 1
    }
  }
  if {!$kept} {
    return $iterm
  }
  set net [$iterm getNet]
  set driver [revision_driver $net]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [string match *dbBTerm* $driver]
      || ![revision_is_buffer [$driver getInst]]} {
    error "revision: [revision_iterm_name $iterm] is on a kept layer and has no single-load repeater in front"
  }
  return [lindex [revision_signal_iterms [$driver getInst] input] 0]
}

# Unused spares of the named kinds: every input still on the group's tie net and the output open
proc revision_unused_spares {kinds} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([^_]+?)(_\d+)?$} [$inst getName] -> group kind]} {
      continue
    }
    if {$kind ni $kinds} {
      continue
    }
    set unused 1
    foreach iterm [revision_signal_iterms $inst input] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        set unused 0
      }
    }
    foreach iterm [revision_signal_iterms $inst output] {
      if {[$iterm getNet] ne "NULL"} {
        set unused 0
      }
    }
    if {$unused} {
      lappend found [list $inst $kind $group]
    }
  }
  return $found
}

# Spares to try in front of a pin: the nearest unused one of each kind, those within reach
# first and in the order of the kinds, then the others by distance
proc revision_spare_choices {location kinds reach} {
  set nearest {}
  foreach spare [revision_unused_spares $kinds] {
    set kind [lindex $spare 1]
    set distance [revision_distance $location [revision_location [lindex $spare 0]]]
    if {![dict exists $nearest $kind] || $distance < [lindex [dict get $nearest $kind] 1]} {
      dict set nearest $kind [list $spare $distance]
    }
  }
  set near {}
  set far {}
  foreach kind $kinds {
    if {![dict exists $nearest $kind]} {
      continue
    }
    lassign [dict get $nearest $kind] spare distance
    if {$distance <= $reach} {
      lappend near $spare
    } else {
      lappend far [list $spare $distance]
    }
  }
  return [concat $near [lmap entry [lsort -real -index 1 $far] {lindex $entry 0}]]
}

# The spare's input leaves its tie net for the pin's net, and its output drives the pin on a new net.
# Returns the nets whose pins changed.
proc revision_insert {spare iterm net_name} {
  lassign $spare inst kind group
  set block [ord::get_db_block]
  set input [lindex [revision_signal_iterms $inst input] 0]
  set output [lindex [revision_signal_iterms $inst output] 0]
  set tie [$input getNet]
  set old [$iterm getNet]
  set new [odb::dbNet_create $block $net_name]
  if {$new eq "NULL"} {
    error "revision: net $net_name exists already"
  }
  $new setSigType SIGNAL

  revision_editable [list $inst $tie $old] {
    $input disconnect
    $input connect $old
    $iterm disconnect
    $iterm connect $new
    $output connect $new
  }
  return [list [$old getName] $net_name [$tie getName]]
}

# The spare in front of the pin goes back to its tie net, and the pin back to the spare's input net
proc revision_remove {spare iterm} {
  lassign $spare inst kind group
  set input [lindex [revision_signal_iterms $inst input] 0]
  set output [lindex [revision_signal_iterms $inst output] 0]
  set tie [[ord::get_db_block] findNet spare_${group}_low]
  set old [$input getNet]
  set new [$iterm getNet]
  if {$new ne [$output getNet]} {
    error "revision: [revision_iterm_name $iterm] is not driven by [$inst getName]"
  }
  revision_editable [list $inst $tie $old] {
    $iterm disconnect
    $iterm connect $old
    $output disconnect
    $input disconnect
    $input connect $tie
  }
  odb::dbNet_destroy $new
}

# Spares and their tie nets are kept from optimization, which also bars edits of their
# pins, so the flags are lifted for the edit and put back after it
proc revision_editable {objects script} {
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

# Shapes of every pin on the named nets, one line each: net, instance or PIN, pin, layer, box in DEF units
proc revision_write_pins {nets file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          puts $handle [join [list $name [$inst getName] [[$iterm getMTerm] getName] [[$box getTechLayer] getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $handle [join [list $name PIN [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
      }
    }
  }
  close $handle
}
