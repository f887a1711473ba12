# Top clock tree

# Estimate clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The request stations' fence is exclusive, and the tree builder puts
# buffers in it that no legalization can move out (DPL-0036 on 123 clock
# buffers). The stations are placed by now, so the fence is taken away;
# later legalization moves their cells only as far as a new cell needs.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "request_station"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] eq "request_station"} {
    odb::dbRegion_destroy $region
    puts "clock: request station fence taken away"
  }
}
