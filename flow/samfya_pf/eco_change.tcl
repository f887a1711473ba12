# Release 1.1 change on the top

# The change is made on the release 1.0 netlist, whose generated net names
# are stable only for that database, so every net taken from it is checked
# against its driver first.
source $::env(FLOW_LIB)/eco_netlist.tcl

# nets of the register block
set not_write_ctrl [eco_net _08222_ _16459_]
set rst_stage2 [eco_net _08401_ _08817_]
set word0_n [eco_net _00000_ {u_regs.stage_word\[0\]$_DFF_P_}]
set word0 [eco_net _06517_ _14685_]
set upper_zero_n [eco_net _04331_ _11545_]
set word1_or_2 [eco_net _07028_ _15204_]
set word6 [eco_net _04332_ _11546_]
set read_n [eco_net _02896_ {u_regs.stage_we$_DFF_P_}]
set wdata2_n [eco_pin_net {u_regs.stage_wdata\[2\]$_DFF_P_} QN]

# UPDATES_OFF register, clocked and chained beside BURST_ENABLE
set burst_enable [[ord::get_db_block] findInst {u_regs.cfg_burst_enable$_SDFFE_PN1P_}]
set ctrl_clock [eco_pin_net {u_regs.cfg_burst_enable$_SDFFE_PN1P_} CLK]
set ctrl_scan_enable [eco_pin_net {u_regs.cfg_burst_enable$_SDFFE_PN1P_} SE]
set chain_in [eco_pin_net {u_regs.cfg_burst_enable$_SDFFE_PN1P_} SI]
set updates_off_n [eco_new_net eco_updates_off_n]
set updates_next [eco_new_net eco_updates_next]
set updates_d [eco_new_net eco_updates_d]
set write_ctrl [eco_new_net eco_write_ctrl_y]
eco_cell {u_regs.cfg_updates_off$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L \
  [list CLK $ctrl_clock D $updates_d SE $ctrl_scan_enable SI $chain_in QN $updates_off_n]
[$burst_enable findITerm SI] disconnect
[$burst_enable findITerm SI] connect $updates_off_n
eco_cell eco_write_ctrl INVx1_ASAP7_75t_R [list A $not_write_ctrl Y $write_ctrl]
eco_cell eco_updates_mux OAI22x1_ASAP7_75t_R \
  [list A1 $updates_off_n A2 $write_ctrl B1 $wdata2_n B2 $not_write_ctrl Y $updates_next]
eco_cell eco_updates_reset AND2x2_ASAP7_75t_R [list A $updates_next B $rst_stage2 Y $updates_d]

# The gate on the update valid sits at the request station's decode, about
# 170 um of wire from the register, so that branch has a buffer of its own.
set updates_off_far [eco_new_net eco_updates_off_far]
eco_cell eco_updates_off_buffer BUFx4_ASAP7_75t_R [list A $updates_off_n Y $updates_off_far]

# gate the update valid and the RAISES and LOWERS pulses
foreach {pin gate_name enable} [list upd_valid eco_station_upd_valid $updates_off_far \
    ev_raise eco_count_raise $updates_off_n ev_lower eco_count_lower $updates_off_n] {
  set source [eco_pin_net u_builder $pin]
  set gated [eco_new_net ${gate_name}_y]
  set moved [eco_move_loads $source $gated {}]
  eco_cell $gate_name AND2x2_ASAP7_75t_R [list A $source B $enable Y $gated]
  puts "eco_change: [$source getName] gated, $moved loads moved"
}

# read back CTRL bit 2 and the new ID
set read_low [eco_new_net eco_read_low_y]
set read_word01_n [eco_new_net eco_read_word01_n]
eco_cell eco_read_low NOR3x1_ASAP7_75t_R [list A $upper_zero_n B $word1_or_2 C $word6 Y $read_low]
eco_cell eco_read_word01 NAND3x1_ASAP7_75t_R [list A $read_low B $read_n C $rst_stage2 Y $read_word01_n]

set not_id [eco_new_net eco_not_id_y]
set id [eco_new_net eco_id_y]
set ctrl_set [eco_new_net eco_ctrl_set_y]
eco_cell eco_not_id OR2x2_ASAP7_75t_R [list A $read_word01_n B $word0 Y $not_id]
eco_cell eco_id NOR2x1_ASAP7_75t_R [list A $read_word01_n B $word0 Y $id]
eco_cell eco_ctrl_set NOR3x1_ASAP7_75t_R [list A $read_word01_n B $word0_n C $updates_off_n Y $ctrl_set]

foreach {bit master extra} [list 0 AND2x2_ASAP7_75t_R $not_id 1 OR2x2_ASAP7_75t_R $id 2 OR2x2_ASAP7_75t_R $ctrl_set] {
  set flop [[ord::get_db_block] findInst "u_regs.reg_rdata\\\[$bit\\\]\$_SDFF_PN0_"]
  if {$flop eq "NULL"} {
    error "eco_change: reg_rdata\[$bit\] register not found"
  }
  set data_pin [$flop findITerm D]
  set old_data [$data_pin getNet]
  set new_data [eco_new_net eco_rdata_d$bit]
  $data_pin disconnect
  $data_pin connect $new_data
  eco_cell eco_rdata$bit $master [list A $old_data B $extra Y $new_data]
}

puts "eco_change: [llength $eco_cells] cells added"
