# Top hand-off views at one corner

# One corner is loaded in each session, as for the partitions' views, so
# that the fast view keeps its own clock to output.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# read this corner's libraries, the partitions' views among them
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
foreach partition {pf_bank pf_builder} {
  read_liberty $::env(VIEW_DIR)/${partition}_$corner.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow constraints drive every input from BUFx2, the clock too, and
# write_timing_model would count that buffer into every arc, so the clock
# port is left undriven here. Inputs in front of a clock gate are taken at
# the views' slew limit at the slow corner, as in the partitions' views
# (flow/lib/view_checks.tcl).
source $::env(FLOW_LIB)/view_checks.tcl
set gate_inputs [gate_inputs]
set stream [open $::env(FLOW_SDC)]
set text [view_constraints [read $stream] $corner $gate_inputs]
close $stream
set constraints $::env(OBJECTS_DIR)/handoff_$corner.sdc
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream

# extract this corner's parasitics of the top's own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $handoff/${design}_$corner.spef
write_spef $parasitics
file delete $design.totCap
read_spef $parasitics
puts "handoff: $parasitics"

# The budgets count from the registers' mean arrival, which needs the
# parasitics, so the constraints are read after them.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
set library $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
limit_gate_slew $library $gate_inputs
puts "handoff: $library"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The abstract, netlist and constraints are the same at every corner. The
# abstract keeps every layer, since the top is the block that the slice
# places.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff/$design.sdc
  puts "handoff: $handoff/$design.sdc"
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "handoff: $handoff/$design.lef"
  write_verilog -remove_cells [find_physical_only_masters] $handoff/$design.v
  puts "handoff: $handoff/$design.v"
}

# The model's input checks leave the derates out: time them again with them
# (flow/lib/view_checks.tcl). This changes the constraints, so it comes last.
derated_checks $library
