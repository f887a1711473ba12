# Clock latency of the top at one corner, as its hand-off view is timed
#
# Reads what the hand-off view of that corner was written from (the routed
# top, its extracted parasitics and view constraints, the partitions'
# views) and reports the clock latency with and without the partitions'
# internal latency. write_timing_model takes the sinks of least and
# greatest latency with the internal latency counted, and writes only the
# top's own part of each, without derates, as the view's min and max
# clock tree path; this report shows which sinks those are.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
foreach partition {pf_bank pf_builder} {
  read_liberty $::env(VIEW_DIR)/${partition}_$corner.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef

# the view constraints as the hand-off session wrote them
source $::env(FLOW_LIB)/view_checks.tcl
set gate_inputs [gate_inputs]
set ::view_corner $corner
set ::view_gate_inputs $gate_inputs
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/handoff_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "view_latency: $corner corner, derates of the view constraints applied"
puts "view_latency: without the partitions' internal latency"
report_clock_latency -digits 1
puts "view_latency: with the partitions' internal latency"
report_clock_latency -include_internal_latency -digits 1
