# Registers at the ports, for the chains' ends and the clock stage

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# Registers that a port reaches, or that reach a port, through combinational cells;
# the ports in held (those that every mode holds by case analysis) and the clock
# pins count not, so the clock nets need no tree yet
proc port_register_names {held} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $held} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$forward == [$iterm isOutputSignal] || [$iterm getSigType] eq "CLOCK"} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            # The database escapes brackets in names, the timer does not
            dict set found [string map {\\ {}} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND CLOCK} && [$other getNet] ne "NULL"
                && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}
