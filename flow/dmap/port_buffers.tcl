# Input port buffers of the top, held through the repairs
# The buffer at each input port stays as it is through the repairs. With the
# strip's repeaters, the repair behind the tree folded the buffer of post_valid
# into the logic behind it, which left the port without one.
proc hold_port_buffers_as_they_are {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr held
      }
    }
  }
  puts "port buffers: $held held as they are"
}
