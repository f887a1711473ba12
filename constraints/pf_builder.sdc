# Epoch builder constraints

source /opt/signoff/sdc.tcl

# clock
if {![info exists clock_period]} {
  set clock_period 1111
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan mode
if {[info exists scan_enable]} {
  # Hold scan_en at the mode's value (0 in func, 1 in shift); the flow's own run leaves it free so that shift paths are timed and get hold repair.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# long top wires
# Loads measured on the routed top (wire and pins), rounded up to 5 fF.
# Requests run to the request station in the upper channel, up to 40.0 fF
# on wr_slots, and bursts to the burst buffer in the pin strip.
set_load 45 [get_ports wr_*]
set_load 35 [get_ports lkp_*]
set_load 25 [get_ports upd_*]
set_load 20 [get_ports {bst_valid bst_data*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the registers
# Each budget is the top's share of the cycle: the top's registers up to
# 40 ps off the partitions' mean, 80 ps clock to output, and a repeated top
# wire of 40 ps per repeater plus 0.55 ps/um, with a repeater at most every
# 125 um. A capturing flop needs 25 ps of setup and a clock gate 85 ps.
# Hold is budgeted at 0 on every port. At FF an input still follows the
# mean by 6 ps or more with the top's registers 25 ps early, and hold on
# outputs is repaired at the top against the views' fastest arcs.
set outside [at_mean_arrival clk]

# Before the tree every clock gate is clocked with its flops, while the
# routed tree reaches a gate ahead of them. Until the tree is built, pins in
# front of a gate carry the gate's advance on top of their budget. This
# also tightens their paths to flops until then, because a clock latency on
# the gate would reach its flops too.
set ideal [expr {[lsearch -exact $outside -reference_pin] < 0}]

# events from the intake register beside the event pins
# 40 + 80 + 46 ps of wire over 12 um = 166 ps
set_input_delay {*}$outside -max 170 [get_ports evt_data*]
set_input_delay {*}$outside -min 0 [get_ports evt_data*]

# event valid into the context event gate (advance 120 ps)
set_input_delay {*}$outside -max [expr {$ideal ? 290 : 170}] [get_ports evt_valid]
set_input_delay {*}$outside -min 0 [get_ports evt_valid]

# configuration from the registers in the east region
# 40 + 80 + 104 ps of wire over 117 um = 224 ps
set_input_delay {*}$outside -max 230 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# merged responses from the response stations
# The top's share includes the merge: 40 + 80 + 235 ps for the station's
# select buffer and the merge gate + 90 ps of wire over 90 um = 445 ps.
set responses [get_ports {rsp_bank* rsp_index* rsp_tag* rsp_gen* rsp_seq* rsp_occupied rsp_same rsp_conf* rsp_slots*}]
set_input_delay {*}$outside -max 450 $responses
set_input_delay {*}$outside -min 0 $responses

# responses into the issue queue gates (advance 160 ps)
set issue_gate_responses [get_ports {rsp_valid rsp_burst}]
set_input_delay {*}$outside -max [expr {$ideal ? 610 : 450}] $issue_gate_responses
set_input_delay {*}$outside -min 0 $issue_gate_responses

# responses into the per-core gates (advance 100 ps)
set_input_delay {*}$outside -max [expr {$ideal ? 550 : 450}] [get_ports rsp_core*]
set_input_delay {*}$outside -min 0 [get_ports rsp_core*]

# requests to the request station in the upper channel
# 80 ps of wire over 72 um + 25 + 40 = 145 ps
set requests [get_ports {lkp_index* lkp_tag* lkp_core* lkp_seq* wr_index* wr_tag* wr_slots* upd_lower upd_index* upd_slot* upd_tag* upd_gen*}]
set_output_delay {*}$outside -max 150 $requests
set_output_delay {*}$outside -min 0 $requests

# lookup and update selects into the station's small gates (advance 120 ps)
# 80 + 85 + 40 + 120 = 325 ps
set small_gate_requests [get_ports {lkp_valid lkp_bank* upd_valid upd_bank*}]
set_output_delay {*}$outside -max 330 $small_gate_requests
set_output_delay {*}$outside -min 0 $small_gate_requests

# write selects into the station's write gates (advance 190 ps)
# 80 + 85 + 40 + 190 = 395 ps
set write_gate_requests [get_ports {wr_valid wr_bank*}]
set_output_delay {*}$outside -max 400 $write_gate_requests
set_output_delay {*}$outside -min 0 $write_gate_requests

# bursts to the burst buffer in the pin strip
# 72 ps of wire over 58 um + 25 + 40 = 137 ps
set_output_delay {*}$outside -max 140 [get_ports bst_data*]
set_output_delay {*}$outside -min 0 [get_ports bst_data*]

# burst valid into the burst buffer's gates (advance 160 ps)
# 72 + 85 + 40 + 160 = 357 ps
set_output_delay {*}$outside -max 360 [get_ports bst_valid]
set_output_delay {*}$outside -min 0 [get_ports bst_valid]

# burst ready from the burst buffer into the issue queue gates (advance 160 ps)
# 40 + 80 + 71 ps of wire over 57 um = 191 ps
set_input_delay {*}$outside -max [expr {$ideal ? 360 : 200}] [get_ports bst_ready]
set_input_delay {*}$outside -min 0 [get_ports bst_ready]

# counter pulses into the counter gates beside the builder (advance 120 ps)
# 49 ps of wire over 17 um + 85 + 40 + 120 = 294 ps
set_output_delay {*}$outside -max 300 [get_ports ev_*]
set_output_delay {*}$outside -min 0 [get_ports ev_*]

# reset from the top's first reset stage
# 40 + 80 + 62 ps of wire over 40 um = 182 ps
set_input_delay {*}$outside -max 190 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports from the top's north pins
# 300 ps at the top's pins + 40 + 193 ps of wire over 206 um = 533 ps
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 540 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 540 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
