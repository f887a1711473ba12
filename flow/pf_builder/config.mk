# Epoch builder partition

export DESIGN_NAME = pf_builder
export MACROS = fakeregfile_64x64 fakeregfile_128x64

include $(PROJECT_ROOT)/flow/partition.mk

export VERILOG_FILES = $(RTL_DIR)/pf_pkg.sv \
	$(sort $(wildcard $(RTL_DIR)/pf_builder*.sv)) \
	$(RTL_DIR)/pf_clock_gate.sv \
	$(RTL_DIR)/pf_ctx_rf.sv \
	$(RTL_DIR)/pf_filter_rf.sv

# outline: die height from the macro rows, width from 54% utilization
export OUTLINE_HEIGHT = 42.12
export OUTLINE_UTILIZATION = 54

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# pins: M5 only, on the north and south edges, one track apart
export IO_PLACER_V = M5
export PIN_TRACKS = 1
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# clock tree
# The context flops sit at both ends of the partition, beside their arrays.
# Avoiding the arrays, the tree builder put the west branch buffer of the
# ungated tree about 20 um off the middle of its leaves, and the far leaves
# were clocked 33 ps after the near ones. The buffers are now placed at the
# middle and legalized to the nearest row.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
