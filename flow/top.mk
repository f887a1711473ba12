# Samfya-PF top level targets

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 4

export PROJECT_ROOT := $(CURDIR)

# The platform's list is replaced whole, as for the partitions.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) *_ASAP7_75t_SL

# The top builds in build/samfya_pf, with results, logs, reports and
# objects directly below it, as the partitions do.
TOP_WORK = $(abspath $(BUILD))/samfya_pf
TOP_RESULTS = $(TOP_WORK)/results
VIEW_DIR = $(TOP_WORK)/views
VIEW_CORNERS = slow typical fast
TOP_PARTITIONS = pf_bank pf_builder

top_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/samfya_pf/config.mk \
	WORK_HOME=$(TOP_WORK) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_WORK)/logs \
	REPORTS_DIR=$(TOP_WORK)/reports \
	OBJECTS_DIR=$(TOP_WORK)/objects \
	BUILD_HOME=$(abspath $(BUILD)) \
	VIEW_DIR=$(VIEW_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(if $(1),$(SYNTH_DONT_USE_CELLS),$(DONT_USE_CELLS))'

# Placed views come from the partitions' placed databases, or from their
# databases after the clock tree (TOP_VIEW_STAGE = 4_cts), whose views then
# carry the partitions' own clock tree for the top's tree to allow for.
TOP_VIEW_STAGE ?= 3_place
partition_odb = $(abspath $(BUILD))/$(1)/results/$(TOP_VIEW_STAGE).odb
partition_stage = $(if $(filter 4_cts,$(TOP_VIEW_STAGE)),cts,place)

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-congestion top-check top-bumps top-clean
.PHONY: top-cts top-grt top-route top-final top-eco top-handoff top-signoff

# partition views
# The top takes each routed partition's hand-off views (TOP_VIEW_SOURCE =
# routed, the default), which the partition's own views target writes. For
# an early floorplan before the partitions are routed, TOP_VIEW_SOURCE =
# placed writes views from their placed databases instead, each corner in a
# session of its own, from the flow constraints without a driver on the
# clock.
TOP_VIEW_SOURCE ?= routed

ifeq ($(TOP_VIEW_SOURCE),placed)
define partition_views
$(VIEW_DIR)/$(1)_%.lib: $(call partition_odb,$(1)) $(CURDIR)/constraints/$(1).sdc $(CURDIR)/flow/samfya_pf/views.tcl $(CURDIR)/flow/lib/view_checks.tcl
	$(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(TOP_WORK)/views_work/$(1) \
		RESULTS_DIR=$(TOP_WORK)/views_work/$(1) \
		LOG_DIR=$(TOP_WORK)/logs \
		REPORTS_DIR=$(TOP_WORK)/views_work/$(1) \
		OBJECTS_DIR=$(TOP_WORK)/views_work/$(1) \
		NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE_CELLS)' \
		RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/views.tcl \
		RUN_LOG_NAME_STEM=views_$(1)_$$* \
		VIEW_CORNER=$$* VIEW_DIR=$(VIEW_DIR) VIEW_SOURCE=$$< \
		run

$(VIEW_DIR)/$(1).lef: $(VIEW_DIR)/$(1)_slow.lib
	test -f $$@
endef
else
define partition_views
$(VIEW_DIR)/$(1)_%.lib: $(abspath $(BUILD))/$(1)/views/$(1)_%.lib
	mkdir -p $(VIEW_DIR)
	cp $$< $$@

$(VIEW_DIR)/$(1).lef: $(abspath $(BUILD))/$(1)/views/$(1).lef
	mkdir -p $(VIEW_DIR)
	cp $$< $$@
endef
endif
$(foreach partition,$(TOP_PARTITIONS),$(eval $(call partition_views,$(partition))))

TOP_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(VIEW_DIR)/$(partition).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(partition)_$(corner).lib))

# A missing partition database is made by the partition's own target.
$(call partition_odb,pf_bank):
	$(MAKE) --no-print-directory -f $(CURDIR)/Makefile bank-$(partition_stage)

$(call partition_odb,pf_builder):
	$(MAKE) --no-print-directory -f $(CURDIR)/Makefile builder-$(partition_stage)

top-views: $(TOP_VIEWS)

# top flow
# Synthesis needs no partition view, so CI can check the netlist early.
top-synth:
	$(call top_orfs,synth) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth top-views
	$(call top_orfs) floorplan

top-place: top-floorplan
	$(call top_orfs) place
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/top.mk top-report top-picture

top-report:
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/report_place.tcl RUN_LOG_NAME_STEM=report_place

top-picture:
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl RUN_LOG_NAME_STEM=picture

# routed picture of the final top, in build/samfya_pf/samfya_pf_routed.png
.PHONY: top-routed-picture
top-routed-picture:
	QT_QPA_PLATFORM=offscreen $(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/routed_picture.tcl RUN_LOG_NAME_STEM=routed_picture

# clock tree, routing and GDS, each stage restarting from the last database
top-cts: top-place
	$(call top_orfs) cts

top-grt: top-cts
	$(call top_orfs) grt

top-route: top-grt
	$(call top_orfs) route

# Placed partitions have no layout yet, so the final stage of an early top
# (TOP_VIEW_SOURCE = placed) stops at the final report and writes no GDS.
TOP_FINAL_GOALS = $(if $(filter placed,$(TOP_VIEW_SOURCE)), \
	$(TOP_WORK)/logs/6_report.log $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc,finish)

top-final: top-route
	$(call top_orfs) $(TOP_FINAL_GOALS)

# Timing ECO rounds on the routed top, with the partitions' ECO script.
# As there, a round whose routing stops leaves the round before in place.
# The first round on the fourth build repaired on global-route parasitics
# and came back from routing with setup at -14.9 ps against -1.4 ps before
# it, and two shorts. Each round's results are therefore judged by the
# next round's own timing (the last only judges), and a round that made
# anything worse is undone from the copy taken before it. Each round costs
# about 45 minutes, most of it the whole level's detailed routing. One
# round of sizing alone took the fourth build from 189 slew misses to 13.
# A second round runs only when the first leaves a violation, since a
# round that finds none stops before routing; the seventh build's first
# round routed again left three pins 1 to 2.2 ps over the slew limit.
TOP_ECO_ROUNDS ?= 2
TOP_ECO_KEPT = $(TOP_WORK)/eco_before_round
TOP_ECO_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.gds
top-eco: top-final
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/top.mk $(TOP_WORK)/reports/eco.txt

$(TOP_WORK)/reports/eco.txt: $(TOP_RESULTS)/6_final.odb $(CURDIR)/scripts/eco_judge.py
	rm -f $(TOP_WORK)/logs/7_eco_*.log
	last=$$(($(TOP_ECO_ROUNDS) + 1)); \
	for round in $$(seq 1 $$last); do \
	  if [ $$round -gt 1 ]; then \
	    judged=$(TOP_WORK)/logs/7_eco_$${round}_judge.log; \
	    $(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=7_eco_$${round}_judge ECO_JUDGE_ONLY=1; \
	    if ! python3 $(CURDIR)/scripts/eco_judge.py $(ECO_JUDGE_ARGS) $(TOP_WORK)/logs/7_eco_$$((round - 1)).log $$judged >> $$judged; then \
	      (cd $(TOP_ECO_KEPT) && cp -p $(TOP_ECO_FILES) $(TOP_RESULTS)/) || exit 1; \
	      echo "eco: round $$((round - 1)) undone, the database before it restored" >> $$judged; \
	      break; \
	    fi; \
	    test $$round = $$last && break; \
	  fi; \
	  log=$(TOP_WORK)/logs/7_eco_$$round.log; \
	  $(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$round; \
	  if ! grep -q "^eco: \(no violation\|nothing left to repair\|routed database written\)" $$log; then \
	    echo "eco: round $$round stopped without a database, the one before it stands" >> $$log; \
	    break; \
	  fi; \
	  test $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/6_final.odb || break; \
	  rm -rf $(TOP_ECO_KEPT) && mkdir -p $(TOP_ECO_KEPT); \
	  for file in $(filter-out 6_1_fill.odb,$(TOP_ECO_FILES)); do \
	    cp -p $(TOP_RESULTS)/$$file $(TOP_ECO_KEPT)/ || exit 1; \
	  done; \
	  cp -p $(TOP_RESULTS)/6_final.odb $(TOP_ECO_KEPT)/6_1_fill.odb; \
	  $(call top_orfs) do-6_report do-gds || exit 1; \
	done
	grep -h "^eco" $(TOP_WORK)/logs/7_eco_*.log > $@

# hand-off views of the top: abstract, netlist, constraints, and Liberty
# and parasitics for each corner in a session of its own
TOP_HANDOFF = $(TOP_WORK)/handoff
top-handoff: top-final $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/samfya_pf_$(corner).lib)
	test -f $(TOP_HANDOFF)/samfya_pf.lef -a -f $(TOP_HANDOFF)/samfya_pf.v -a -f $(TOP_HANDOFF)/samfya_pf.sdc

$(TOP_HANDOFF)/samfya_pf_%.lib: $(TOP_RESULTS)/6_final.odb $(CURDIR)/flow/samfya_pf/handoff.tcl $(CURDIR)/flow/lib/view_checks.tcl
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/handoff.tcl RUN_LOG_NAME_STEM=8_handoff_$* \
		HANDOFF_CORNER=$* HANDOFF_DIR=$(TOP_HANDOFF)
	test -f $@ -a -f $(TOP_HANDOFF)/samfya_pf_$*.spef

# clock latency of the top as each hand-off view is timed, with and
# without the partitions' internal latency, in reports/view_latency_CORNER.txt
.PHONY: top-view-latency
top-view-latency: $(foreach corner,$(VIEW_CORNERS),$(TOP_WORK)/reports/view_latency_$(corner).txt)
$(TOP_WORK)/reports/view_latency_%.txt: $(TOP_HANDOFF)/samfya_pf_%.lib $(CURDIR)/flow/samfya_pf/view_latency.tcl
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/view_latency.tcl RUN_LOG_NAME_STEM=8_view_latency_$* \
		HANDOFF_CORNER=$* HANDOFF_DIR=$(TOP_HANDOFF)
	grep -q "^view_latency: with the partitions' internal latency" $(TOP_WORK)/logs/8_view_latency_$*.log
	sed -n '/^view_latency:/,$$p' $(TOP_WORK)/logs/8_view_latency_$*.log > $@

top-signoff: top-eco
	signoff run signoff/samfya_pf.toml -D build=$(BUILD) --out $(BUILD)/signoff/samfya_pf -j $(NUM_CORES) $(SIGNOFF_ARGS)

# routing trial of the placed top with an ideal clock, in build/samfya_pf/route_trial
.PHONY: top-route-trial
top-route-trial: top-place
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
		REPORTS_DIR=$(TOP_WORK)/route_trial LOG_DIR=$(TOP_WORK)/route_trial

# global route of the placed top, for its congestion alone, or of another
# stage's database (CONGESTION_STAGE = 5_1_grt after the repairs there)
CONGESTION_STAGE ?= 3_place
top-congestion:
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/samfya_pf/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(CONGESTION_STAGE) \
		CONGESTION_STAGE=$(CONGESTION_STAGE)

# the placed top held to its floorplan and scan targets
top-check:
	$(call top_orfs) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets LEVEL=samfya_pf

# bump feed points for sign-off's IR-drop analysis, written from the
# floorplan's M9 straps into the committed signoff/samfya_pf.bumps.toml
top-bumps: top-floorplan
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=$(CURDIR)/signoff/samfya_pf.bumps.toml \
		openroad -no_init -exit -no_splash $(CURDIR)/scripts/bumps.tcl

# estimate of the grid's static drop on the floorplan, with the partitions'
# sign-off power and the top's own cells at GRID_TOP_MW (the second
# routed build's sign-off gave the top 153.5 mW in all, 5.7 mW of it its own)
GRID_TOP_MW ?= 5.7
.PHONY: top-grid-drop
top-grid-drop: top-floorplan
	GRID_DB=$(TOP_RESULTS)/2_floorplan.odb GRID_BUMPS=$(CURDIR)/signoff/samfya_pf.bumps.toml \
		GRID_SIGNOFF=$(abspath $(BUILD))/signoff GRID_TOP_MW=$(GRID_TOP_MW) GRID_OUT=$(TOP_WORK)/grid_drop \
		openroad -no_init -exit -no_splash -threads 1 $(CURDIR)/scripts/grid_drop.tcl

top-clean:
	rm -rf $(TOP_WORK)

# scan shift simulation through every chain, on each level's final database
.PHONY: scan-shift scan-shift-bank scan-shift-builder scan-shift-top scan-shift-no-final scan-shift-bad
scan-shift: scan-shift-bank scan-shift-builder scan-shift-top

scan-shift-bank:
	BUILD=$(BUILD) bash scripts/scan_shift.sh pf_bank

scan-shift-builder:
	BUILD=$(BUILD) bash scripts/scan_shift.sh pf_builder

scan-shift-top:
	BUILD=$(BUILD) bash scripts/scan_shift.sh samfya_pf

# The simulation must refuse a level without a current final database.
# These cases need no database of the build, so they run first.
scan-shift-no-final:
	bash tests/cases/scan_shift_no_final.sh

# the same simulation must fail on a bank netlist with a cut chain or a
# scan enable tied low
scan-shift-bad: scan-shift-no-final scan-shift-bank
	python3 tests/cases/scan_break_chain.py --fault cut --chain 1 $(BUILD)/scan_shift/pf_bank $(BUILD)/scan_shift/cut_link
	! SCAN_SHIFT_OUT=$(BUILD)/scan_shift/cut_link BUILD=$(BUILD) bash scripts/scan_shift.sh pf_bank $(BUILD)/scan_shift/cut_link/pf_bank.v
	python3 tests/cases/scan_break_chain.py --fault enable --chain 2 $(BUILD)/scan_shift/pf_bank $(BUILD)/scan_shift/tied_enable
	! SCAN_SHIFT_OUT=$(BUILD)/scan_shift/tied_enable BUILD=$(BUILD) bash scripts/scan_shift.sh pf_bank $(BUILD)/scan_shift/tied_enable/pf_bank.v

# flat timing across the hierarchy, one sta session per mode and corner
.PHONY: flat-timing
flat-timing:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  bash scripts/flat_timing.sh $$mode $$corner || status=1; done; done; exit $$status

# the same at the typical corner, as a report beside the sign-off corners
.PHONY: flat-timing-typical
flat-timing-typical:
	status=0; for mode in func shift; do \
	  bash scripts/flat_timing.sh $$mode typical || status=1; done; exit $$status

# clock sinks per level at SS and FF, from the flat timing run's arrivals
.PHONY: sink-table
sink-table:
	python3 scripts/sink_table.py --build $(BUILD)
