# Netlist for scan simulation

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
puts "scan_netlist: [$block getName], [llength [$block getInsts]] instances"
write_verilog $::env(SCAN_NETLIST)
