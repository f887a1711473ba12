# Partition abstract and netlist

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(WORK_HOME)/views
file mkdir $views

# write the abstract, the same at every corner
source $::env(FLOW_LIB)/lef.tcl
write_abstract_lef -bloat_occupied_layers $views/$design.lef
drop_top_layer_obstruction $views/$design.lef $::env(MAX_ROUTING_LAYER)
puts "views: $views/$design.lef"

# write the routed netlist without fill and taps
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
puts "views: $views/$design.v"
