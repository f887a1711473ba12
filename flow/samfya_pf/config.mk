# Samfya-PF top level

export DESIGN_NAME = samfya_pf

# synthesis, corners, clock tree and repair as in the partitions
include $(PROJECT_ROOT)/flow/partition.mk

# partition views, written by make top-views, and the build folder that
# holds the partitions' own results
export BUILD_HOME ?= $(PROJECT_ROOT)/build
export VIEW_DIR ?= $(BUILD_HOME)/samfya_pf/views
PARTITIONS = pf_bank pf_builder
MEMORIES = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64

# synthesis
# The whole RTL is read, since slang elaborates a black box's body, but the
# partitions are kept as black boxes and only the top's own logic is mapped.
export VERILOG_FILES = $(RTL_DIR)/pf_pkg.sv \
	$(filter-out $(RTL_DIR)/pf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/pf_*.sv))) \
	$(RTL_DIR)/samfya_pf.sv
export SYNTH_BLACKBOXES = $(PARTITIONS)

# The top is mapped flat. Hierarchical mapping needs a gate count for every
# black box, which only a Liberty cell gives, and a Liberty cell named like
# the parameterized pf_bank stops Yosys's hierarchy pass.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_blackboxes.tcl

# macros
# The SRAM views are read only so that the constraints' derate on them
# matches, and so that slang can black-box the wrappers' macros. The
# partitions' Liberty views are read by the corners alone, since a Liberty
# cell named like the parameterized pf_bank also stops synthesis.
export ADDITIONAL_LEFS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# corners, each with its own partition views
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
	$(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_slow.lib) \
	$(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
	$(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_fast.lib) \
	$(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

# outline
export PIN_STRIP_ROWS = 37
export CHANNEL_ROWS = 44
export COLUMN_SITES = 220

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/station.tcl

# Repair buffers on the station's wires to the banks can land over a bank,
# up to 29 um from the nearest row, and the upper channel's free rows lie
# up to 80 um away along it, so legalization may move a cell further than
# the placer's default of 500 sites and 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# clock tree
# The tree builder times only the top's own registers and clock gates. The
# hook after it hangs the partitions' clock pins on a trunk of their own,
# one buffer at each pin, delays each pin so that the middle of its view's
# clock tree path meets a common target, and moves the top's clock gates
# and register groups to the partitions' mean. It reports the balance
# across the levels before and after repair.
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# The tree builder puts the top's 45 clock gates on a tree of their own.
# With its default clusters it hung the request station's update gate
# (upper channel) on a leaf buffer in the column beside the response
# stations' gates (middle channel), and the delay buffers in front of the
# gate climbed back up the column. The global router sent those nets round
# the crossbar at the column's upper end, and the gate's registers were
# clocked 113 ps later on global-route parasitics than on placement ones:
# 1,749 of the 2,924 registers moved by more than 25 ps at the fast corner
# and hold read -101.7 ps. With clusters of clock gates at most 25 um
# across, none moved by more than 25 ps and hold read +6.0 ps on the same
# placement (runs/top_signoff.rst, Fourth build).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 25

# Global-route parasitics took up to 52 ps of hold from the builder's
# request outputs to the request stations, which the repair at the clock
# tree had left with 10 ps to spare. Hold repair at global route then
# inserted buffers on 1,109 endpoints and stopped with a segmentation
# fault. The top's hold is repaired with 25 ps to spare instead, which
# left 565 endpoints and 7 buffers for global route. A margin of 50 ps ran
# out of buffers on the scan links (RSZ-0060 at 5,914).
export HOLD_SLACK_MARGIN = 25

# routing
# The stock flow reads FASTROUTE_TCL once, at the floorplan, before the
# partitions are placed, and the router keeps region adjustments in memory
# only, so they are given again before the global route, where the slew
# repair runs as well.
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_prepare.tcl

# repair at global route in the top's own hook, whose incremental routes
# may end with a few congested gcells for detailed routing to clear
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_repair.tcl


# ECO
# The ECO rounds work on the extracted wires only. They size cells, then
# buffer the nets that still miss the slew limit. Repair on global-route
# parasitics saw 102 of the routed top's 189 slew misses and came back
# from routing with setup 13.5 ps worse.
export ECO_SIZING_ONLY = 1
# Hold misses are buffered on the extracted wires too, with the partitions'
# margin (flow/lib/eco.tcl).
export ECO_HOLD_MARGIN = 5
# The top's rounds route the whole level again from the guides, since
# every round that kept its routed wires stopped on DRT-1231 at an
# untouched pin (flow/lib/eco.tcl).
export ECO_ROUTE_ALL = 1
# Drivers are sized up to 300 ps of slew, 20 ps below the library's limit,
# since that whole route moves slews on other nets by up to 12.8 ps.
export ECO_SLEW_TARGET = 300

# release ECO
# The release 1.1 stage routes the whole level again from the kept
# placement. Both routes that kept the released wires stopped on DRT-1231
# at the same untouched counter flop (runs/eco_1_1.rst).
export ECO_RELEASE_ROUTE_ALL = 1

# final report and GDS
# The partitions' own layouts are merged into the top's GDS; their
# register files ship no layout, so those cells stay empty.
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(BUILD_HOME)/$(partition)/results/6_final.gds)
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
