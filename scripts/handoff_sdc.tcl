# Hand-off constraints of one mode

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set constraints $::env(PROJECT_ROOT)/constraints/${design}_$mode.sdc
set output $::env(HANDOFF_DIR)/${design}_$mode.sdc

# read the slow corner and the routed parasitics
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The mode's constraints place the port budgets on the register nearest the
# mean clock arrival, which needs the propagated clock. Writing them out
# resolves that register, so the file needs nothing beyond the netlist.
set ::clock_tree_built 1
read_sdc $constraints
write_sdc -no_timestamp $output
puts "handoff: $output from $constraints"
