# Release 1.1 change on the bank

# The change is made on the release 1.0 netlist, whose generated net names
# are stable only for that database, so every net taken from it is checked
# against its driver first.
source $::env(FLOW_LIB)/eco_netlist.tcl

# nets of the tag update engine
set check_valid [eco_net _09534_ _21854_]
set not_place_written [eco_net _10621_ _23242_]
set gen_mismatch [eco_net _11638_ _24320_]
set not_read_step [eco_net _11986_ _25190_]
set chain_in [eco_net _01093_ {u_update.phase\[0\]$_DFF_P_}]

# Take the flag's clock, scan enable and chain place from the phase flop
# beside it, whose successor on the chain then follows the flag.
set phase_flop {u_update.phase\[0\]$_DFF_P_}
set update_clock [eco_pin_net $phase_flop CLK]
set update_scan_enable [eco_pin_net $phase_flop SE]
set chain_next [[ord::get_db_block] findInst {u_update.phase\[2\]$_DFF_P_}]
if {$chain_next eq "NULL" || [[$chain_next findITerm SI] getNet] ne $chain_in} {
  error "eco_change: u_update.phase\[2\] does not follow u_update.phase\[0\] on the chain"
}

# write flag, set by a record write to the head's place from its read step on
set written_n [eco_new_net eco_written_n]
set written_d [eco_new_net eco_written_d]
set written_since_read [eco_new_net eco_written_since_read_y]
set not_written_since_read [eco_new_net eco_not_written_since_read_y]
eco_cell {u_update.written$_DFF_P_} SDFHx1_ASAP7_75t_L \
  [list CLK $update_clock D $written_d SE $update_scan_enable SI $chain_in QN $written_n]
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $written_n
eco_cell eco_written_since_read NAND2x1_ASAP7_75t_R \
  [list A $written_n B $not_place_written Y $written_since_read]
eco_cell eco_not_written_since_read AND2x2_ASAP7_75t_R \
  [list A $written_n B $not_place_written Y $not_written_since_read]
eco_cell eco_written_next AND2x2_ASAP7_75t_R \
  [list A $not_read_step B $written_since_read Y $written_d]

# fail the check on a write in the read step's cycle
set check_valid_gated [eco_new_net eco_check_valid_y]
set moved [eco_move_loads $check_valid $check_valid_gated {}]
eco_cell eco_check_valid AND2x2_ASAP7_75t_R \
  [list A $check_valid B $not_written_since_read Y $check_valid_gated]
puts "eco_change: [$check_valid getName] gated, $moved loads moved"

# make the update stale on a later write before its write step
set gen_mismatch_gated [eco_new_net eco_gen_mismatch_y]
set moved [eco_move_loads $gen_mismatch $gen_mismatch_gated {}]
eco_cell eco_gen_mismatch OR2x2_ASAP7_75t_R \
  [list A $gen_mismatch B $written_since_read Y $gen_mismatch_gated]
puts "eco_change: [$gen_mismatch getName] gated, $moved loads moved"

puts "eco_change: [llength $eco_cells] cells added"
