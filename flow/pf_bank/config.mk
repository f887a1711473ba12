# Metadata bank partition

export DESIGN_NAME = pf_bank
export MACROS = fakeram_256x64 fakeram7_256x34

include $(PROJECT_ROOT)/flow/partition.mk

export VERILOG_FILES = $(RTL_DIR)/pf_pkg.sv \
	$(sort $(wildcard $(RTL_DIR)/pf_bank*.sv)) \
	$(RTL_DIR)/pf_clock_gate.sv \
	$(RTL_DIR)/pf_rec_sram.sv \
	$(RTL_DIR)/pf_tag_sram.sv

# outline: die height from the macro row, width from 52% utilization
export OUTLINE_HEIGHT = 58.32
export OUTLINE_UTILIZATION = 52

# pins: M5 only, on the north edge, one track apart
export IO_PLACER_V = M5
export PIN_TRACKS = 1
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# clock tree
# The SRAM row leaves the logic 17 um channels between the macros. Avoiding
# the macros, the tree builder moved the branch buffers of the write-buffer
# trees into the channel west of a macro, up to 30 um off the middle of
# their leaves, and those flops spread 49 ps at the slow corner. The
# buffers are now placed at the middle and legalized to the nearest row.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware

# routing
# The layer settings of the floorplan stay in the database, so the bank's
# own are given at the global route, without changing the placement.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
