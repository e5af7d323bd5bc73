# Fanout walk shared by the top's placement and clock scripts

# Input pins on a net and on the nets below it, level by level, going on through each
# cell that the command in through accepts. A levels of -1 sets no depth limit.
proc pins_below {net through {levels -1}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] && $levels != 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend pins $iterm
        set inst [$iterm getInst]
        if {[{*}$through $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
    incr levels -1
  }
  return $pins
}
