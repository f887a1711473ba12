# Release 1.1 change on the bank

# The change is made on the release 1.0 netlist, whose generated net names
# are stable only for that database, so every net taken from it is checked
# against its driver first.
source $::env(FLOW_LIB)/eco_netlist.tcl

# nets of the tag update engine
set check_valid [eco_net _09534_ _21854_]
set gen_mismatch [eco_net _11638_ _24320_]
set not_read_step [eco_net _11986_ _25190_]
set not_write_turn [eco_net _09502_ _21822_]
set rst_stage2 [eco_net _09611_ _21931_]
set chain_in [eco_net _01093_ {u_update.phase\[0\]$_DFF_P_}]

# The head update's place, bit by bit, as the places' own compare takes it
set head_index {}
foreach {net driver} {_10611_ _23232_ _10616_ _23237_ _10589_ _23210_ net2992 place2997 \
    _10607_ _23228_ _10597_ _23218_ _10600_ _23221_ _10594_ _23215_} {
  lappend head_index [eco_net $net $driver]
}

# The record write: its place as the places' pending register takes it,
# after the hold buffers of the inputs, and its acceptance outside reset
# from the D pin of the pending flag.
set write_index {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend write_index [eco_pin_net "u_places.pending_index\\\[$bit\\\]\$_DFF_P_" D]
}
set write_accepted [eco_pin_net {u_places.pending$_SDFF_PN0_} D]

# Take the flag's clock, scan enable and chain place from the phase flop
# beside it, whose successor on the chain then follows the flag.
set phase_flop {u_update.phase\[0\]$_DFF_P_}
set update_clock [eco_pin_net $phase_flop CLK]
set update_scan_enable [eco_pin_net $phase_flop SE]
set chain_next [[ord::get_db_block] findInst {u_update.phase\[2\]$_DFF_P_}]
if {$chain_next eq "NULL" || [[$chain_next findITerm SI] getNet] ne $chain_in} {
  error "eco_change: u_update.phase\[2\] does not follow u_update.phase\[0\] on the chain"
}

# compare the write's place with the head's
set same_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set same [eco_new_net eco_same_place${bit}_y]
  eco_cell eco_same_place$bit XNOR2x1_ASAP7_75t_R \
    [list A [lindex $write_index $bit] B [lindex $head_index $bit] Y $same]
  lappend same_bits $same
}
set same_low [eco_new_net eco_same_place_low_y]
set same_high [eco_new_net eco_same_place_high_y]
eco_cell eco_same_place_low AND4x1_ASAP7_75t_R \
  [list A [lindex $same_bits 0] B [lindex $same_bits 1] C [lindex $same_bits 2] D [lindex $same_bits 3] Y $same_low]
eco_cell eco_same_place_high AND4x1_ASAP7_75t_R \
  [list A [lindex $same_bits 4] B [lindex $same_bits 5] C [lindex $same_bits 6] D [lindex $same_bits 7] Y $same_high]

# write flag, set by a record write to the head's place from its read step on
set written_n [eco_new_net eco_written_n]
set written [eco_new_net eco_written_y]
set written_d [eco_new_net eco_written_next_y]
eco_cell {u_update.written$_SDFF_PN0_} SDFHx1_ASAP7_75t_L \
  [list CLK $update_clock D $written_d SE $update_scan_enable SI $chain_in QN $written_n]
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $written_n
eco_cell eco_written INVx1_ASAP7_75t_R [list A $written_n Y $written]
eco_cell eco_written_next AO33x2_ASAP7_75t_R \
  [list A1 $written A2 $not_read_step A3 $rst_stage2 B1 $write_accepted B2 $same_low B3 $same_high Y $written_d]

# fail the check on a write in the read step's cycle
set check_valid_gated [eco_new_net eco_check_valid_y]
set moved [eco_move_loads $check_valid $check_valid_gated {}]
eco_cell eco_check_valid AND2x2_ASAP7_75t_R [list A $check_valid B $written_n Y $check_valid_gated]
puts "eco_change: [$check_valid getName] gated, $moved loads moved"

# Make the update stale on a later write before its write step. The
# generation mismatch arrives late at the tag array's enables, so there the
# flag joins the write turn, which arrives early, and the mismatch is gated
# only on its way to the stale pulse.
set stale_gate [[ord::get_db_block] findInst _24321_]
set write_step_gate [[ord::get_db_block] findInst _25197_]
if {[[$stale_gate findITerm B] getNet] ne $gen_mismatch || [[$write_step_gate findITerm B] getNet] ne $gen_mismatch
    || [[$write_step_gate findITerm A] getNet] ne $not_write_turn} {
  error "eco_change: the generation mismatch does not reach _24321_ and _25197_ as expected"
}
set gen_mismatch_gated [eco_new_net eco_gen_mismatch_y]
set not_write_turn_gated [eco_new_net eco_not_write_turn_y]
[$stale_gate findITerm B] disconnect
[$stale_gate findITerm B] connect $gen_mismatch_gated
[$write_step_gate findITerm A] disconnect
[$write_step_gate findITerm A] connect $not_write_turn_gated
eco_cell eco_gen_mismatch OR2x2_ASAP7_75t_R [list A $gen_mismatch B $written Y $gen_mismatch_gated]
eco_cell eco_not_write_turn OR2x2_ASAP7_75t_R [list A $not_write_turn B $written Y $not_write_turn_gated]

puts "eco_change: [llength $eco_cells] cells added"
