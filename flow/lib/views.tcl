# Partition timing views at one corner

# Only one corner is loaded in each session. With several loaded,
# write_timing_model gives every view the slow corner's clock to output,
# which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(WORK_HOME)/views
file mkdir $views

# read this corner's libraries and the routed database
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow constraints drive every input from BUFx2, the clock too.
# write_timing_model would count that buffer into every arc (about 25 ps),
# so the clock port is left undriven here. Inputs in front of a clock gate
# are taken at the views' slew limit at the slow corner (view_checks.tcl).
source $::env(FLOW_LIB)/view_checks.tcl
set gate_inputs [gate_inputs]
set stream [open $::env(FLOW_SDC)]
set text [view_constraints [read $stream] $corner $gate_inputs]
close $stream
set constraints $::env(OBJECTS_DIR)/views_$corner.sdc
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# extract this corner's parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $views/${design}_$corner.spef
write_spef $parasitics
file delete $design.totCap
read_spef $parasitics
puts "views: $parasitics"

# write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
limit_gate_slew $library $gate_inputs
puts "views: $library"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The hand-off constraints are those read here, with every reference pin
# resolved, and are the same at every corner.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/$design.sdc
  puts "views: $views/$design.sdc"
}

# The model's input checks leave the derates out: time them again with them
# (view_checks.tcl). This changes the constraints, so it comes last.
derated_checks $library
