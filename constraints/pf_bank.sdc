# Metadata bank constraints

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
# rsp_valid fans out to the whole response station (26.1 fF) and scan_out
# runs to the repeaters of the scan pins (31.8 fF).
set_load 30 [get_ports rsp_valid]
set_load 35 [get_ports scan_out*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the registers
# Each budget is the top's share of the cycle for the worst of the four
# bank placements: the top's registers up to 40 ps off the partitions'
# mean, 80 ps clock to output, and a repeated top wire of 40 ps per
# repeater plus 0.55 ps/um, with a repeater at most every 125 um. A
# capturing flop needs 25 ps of setup and a clock gate 85 ps. Hold is
# budgeted at 0 on every port. At FF an input still follows the mean by
# 6 ps or more with the top's registers 25 ps early, and hold on outputs is
# repaired at the top against the views' fastest arcs.
set outside [at_mean_arrival clk]

# Before the tree every clock gate is clocked with its flops, while the
# routed tree reaches a gate ahead of them. Until the tree is built, pins in
# front of a gate carry the gate's advance on top of their budget. This
# also tightens their paths to flops until then, because a clock latency on
# the gate would reach its flops too.
set ideal [expr {[lsearch -exact $outside -reference_pin] < 0}]

# requests from the hub's request station
# 40 + 80 + 102 ps of wire over 112 um = 222 ps
set requests [get_ports {lkp_index* lkp_tag* lkp_core* lkp_seq* wr_tag* wr_slots* upd_lower upd_index* upd_slot* upd_tag* upd_gen*}]
set_input_delay {*}$outside -max 230 $requests
set_input_delay {*}$outside -min 0 $requests

# requests into the write buffer's entry gates (advance 180 ps)
set buffer_gate_requests [get_ports {lkp_valid wr_valid wr_index*}]
set_input_delay {*}$outside -max [expr {$ideal ? 410 : 230}] $buffer_gate_requests
set_input_delay {*}$outside -min 0 $buffer_gate_requests

# updates into the update slot gates (advance 110 ps)
set_input_delay {*}$outside -max [expr {$ideal ? 340 : 230}] [get_ports upd_valid]
set_input_delay {*}$outside -min 0 [get_ports upd_valid]

# threshold from the configuration registers in the east region
# 40 + 80 + 181 ps of wire over 183 um = 301 ps
set_input_delay {*}$outside -max 310 [get_ports cfg_threshold*]
set_input_delay {*}$outside -min 0 [get_ports cfg_threshold*]

# responses to the response station beside the bank pins
# 66 ps of wire over 47 um + 25 + 40 = 131 ps
set responses [get_ports {rsp_index* rsp_tag* rsp_gen* rsp_core* rsp_seq* rsp_occupied rsp_same rsp_conf* rsp_burst rsp_slots*}]
set_output_delay {*}$outside -max 140 $responses
set_output_delay {*}$outside -min 0 $responses

# response valid into the station's gate (advance 190 ps)
# 66 + 85 + 40 + 190 = 381 ps
set_output_delay {*}$outside -max 390 [get_ports rsp_valid]
set_output_delay {*}$outside -min 0 [get_ports rsp_valid]

# counter pulses into the counter gates in the east region (advance 120 ps)
# 258 ps of wire over 251 um + 85 + 40 + 120 = 503 ps
set_output_delay {*}$outside -max 510 [get_ports ev_*]
set_output_delay {*}$outside -min 0 [get_ports ev_*]

# reset from the top's first reset stage
# 40 + 80 + 196 ps of wire over 211 um = 316 ps
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports from the top's north pins
# 300 ps at the top's pins + 40 + 275 ps of wire over 281 um = 615 ps
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 620 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 620 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SRAM reads
if {![info exists scan_enable]} {
  # Hold logic and wire after an SRAM read to 650 ps past its derated clock to
  # output (about 240 ps), so that the skew between an SRAM and its capture
  # flops keeps its room. The flow alone tightens these paths; sign-off
  # times them at the full period.
  set reads [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == output"]
  set_max_delay 890 -through $reads
}
