# Partition hand-off abstract

# read the final database
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(WORK_HOME)/views
file mkdir $views

# Keep every obstruction. The top's own copy (abstract.tcl) drops those of
# the top routing layer, since the top blocks that layer over the partition
# itself, but a tool that reads the hand-off view must see the wires there.
set abstract $views/${design}_handoff.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: $abstract"
