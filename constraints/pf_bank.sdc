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

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# requests from the hub's request station
set requests [get_ports {lkp_* wr_* upd_* cfg_threshold*}]
set_input_delay {*}$outside -max 250 $requests
set_input_delay {*}$outside -min 0 $requests

# responses and counter pulses to the hub
set responses [get_ports {rsp_* ev_*}]
set_output_delay {*}$outside -max 300 $responses
set_output_delay {*}$outside -min 0 $responses

# reset from the top's first reset stage
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports from the top's north pins
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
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
