# Wide wires on the clock tree's upper levels

# These nets run up to 150 um from the trunk's end to the east strip and the west end.
# At the kit's narrowest width their wire delay is the same at SS and FF while the cells
# get twice as fast, so a branch to the strip that met the mean arrival at SS came 60 ps
# after it at FF, and the hold cells of the east inputs then broke their setup. At five
# times the width a wire has a fifth of the resistance.
create_ndr -name clock_upper -width {M4:M5 0.12 M6:M7 0.16} -spacing *2
set upper 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK" || [string match *leaf* $name]} {
    continue
  }
  if {![string match clknet_* $name] && ![string match clk_trunk_wire_* $name]} {
    continue
  }
  assign_ndr -ndr clock_upper -net $name
  incr upper
}
puts "clock rules: $upper upper clock nets at five times the width"


# The port buffers stay as they are through the repairs behind the tree
source flow/dmap/port_buffers.tcl
hold_port_buffers_as_they_are
