# Settings shared by both partitions

export PLATFORM = asap7
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib
export LEVEL_DIR = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

# synthesis
# Synthesis targets the 1,111 ps clock at the slow corner from the start.
# The stock adder map and Yosys's generic ABC pass are left out, so that the
# flow's own ABC maps all the logic for that clock. The first threshold
# voltage named gives the flops and clock buffers.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat synthesis placed faster than keeping the units as modules: with the
# same RTL the bank's worst slack after placement was 110 ps flat against
# 50 ps kept, and the builder's 94 against 92, with fewer cells in both.
export SYNTH_HIERARCHICAL = 0

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# corners
# The macros have one typical view, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints
# SDC_FILE is unset by the time of the clock tree, so the hook after it reads
# FLOW_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export FLOW_SDC = $(SDC_FILE)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_LIB)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_LIB)/pdn.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Every macro is placed by script and locked. The macro placer still runs,
# and under its own halo it would refuse macros flush with the core edge.
export MACRO_PLACE_HALO = 0 0

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supplies.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60

# clock tree and timing repair
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The ECO rounds buffer hold misses on the extracted wires, whose figure
# equalled sign-off's, so their margin is smaller (flow/lib/eco.tcl).
export ECO_HOLD_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/grt.tcl

# Repair at global route works on estimated wires. Routed, the builder's
# response broadcast to the 64 cores came out 16 ps slower, and a scan link
# 24 ps over the 320 ps slew limit, so both repairs leave a margin.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# final report and GDS
# The register files ship no layout, so their cells stay empty in the GDS.
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/final.tcl
export GDS_ALLOW_EMPTY = fake.*
