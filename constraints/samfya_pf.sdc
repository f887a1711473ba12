# Samfya-PF top level constraints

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

# The SRAMs have one typical view. At the top they sit inside the
# partitions' views, and the derate acts when the levels are timed flat.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the top's registers
# Timed flat, the partitions' registers are in the netlist as well and
# would move that mean, so the flat constraints name the partitions and the
# reference is taken from the top's registers alone, as in the top's own
# sign-off.
if {[info exists flat_partitions]} {
  set outside [top_register_reference clk $flat_partitions]
} else {
  set outside [at_mean_arrival clk]
}

# event channel from the slice's tag pipeline
set_input_delay {*}$outside -max 440 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$outside -min 0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -max 440 [get_ports evt_ready]
set_output_delay {*}$outside -min 0 [get_ports evt_ready]

# burst channel to the slice's prefetch queue
set_input_delay {*}$outside -max 500 [get_ports burst_ready]
set_input_delay {*}$outside -min 0 [get_ports burst_ready]
set_output_delay {*}$outside -max 500 [get_ports {burst_valid burst_data*}]
set_output_delay {*}$outside -min 0 [get_ports {burst_valid burst_data*}]

# register port, whose mesh stop is far
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 555 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 555 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# reset
set_input_delay {*}$outside -max 555 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports get 300 ps outside. The partitions' scan budgets add the
# top's wire from these pins to their own (540 ps at the builder, 620 ps at
# the banks).
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
