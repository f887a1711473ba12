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

# Take the partitions' clock pins off the tree. The tree builder would put
# them on a macro tree of its own and pad the top's branches to the maximum
# clock tree path of their views: with a BUFx2 driving the port, that gave
# 255 ps to the partition pins and the top's registers 86 ps later than the
# middle of the partitions' own registers. The pins are hung back on a
# branch of their own after the tree is built (flow/samfya_pf/post_cts.tcl).
global partition_clocks
set partition_clocks {}
set port [$block findBTerm clk]
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $partition_clocks] partition clock pins taken off the tree"

# The port's driver, a BUFx2 as the specification gives it, drove the wire
# to the tree's root with 154 ps of slew, which cost every sink about 60 ps.
# A BUFx24 stands under the pin instead and roots the top's tree and the
# partitions' trunk, so the BUFx2 drives that one buffer input. It is
# marked as a netlist cell, since the tree builder skips a net that one of
# its own buffers drives (CTS-0105).
global port_buffer
set box [$port getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 1.0}]
set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [[$port getNet] getName] \
  -location [list $x $y] -buffer_name clock_port_buffer -net_name clock_root]]
$inst setSourceType NETLIST
set port_buffer [$inst getName]
puts "clock: $port_buffer under the clock pin"
