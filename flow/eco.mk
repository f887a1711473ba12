# Release 1.1 targets

# Release 1.1 is built as an ECO on the release 1.0 databases. The RTL and
# bench of release 1.0 stay in rtl/ and tb/, so that make builds the base
# exactly as before; the change is eco/release_1_1.patch, applied here to a
# copy in build/eco/src. Each level of 1.1 lives in build/eco/LEVEL, laid
# out like the base's build/LEVEL, so the project's scripts run on it with
# BUILD = build/eco.
ECO_BUILD = $(abspath $(BUILD))/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = $(CURDIR)/eco/release_1_1.patch

.PHONY: eco-sources eco-top-synth
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(CURDIR)/rtl $(CURDIR)/tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis of a 1.1 level whose logic changes, which equivalence takes as
# its reference: $(call eco_synth,LEVEL,FOLDER)
eco_synth = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(ECO_BUILD)/$(2) \
	RESULTS_DIR=$(ECO_BUILD)/$(2)/results \
	LOG_DIR=$(ECO_BUILD)/$(2)/logs \
	REPORTS_DIR=$(ECO_BUILD)/$(2)/reports \
	OBJECTS_DIR=$(ECO_BUILD)/$(2)/objects \
	RTL_DIR=$(ECO_SRC)/rtl \
	NUM_CORES=1 \
	DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' \
	$(ECO_BUILD)/$(2)/results/1_2_yosys.v

.PHONY: eco-bank-synth
eco-top-synth: $(ECO_SRC)/applied
	$(call eco_synth,samfya_pf,synth)

eco-bank-synth: $(ECO_SRC)/applied
	$(call eco_synth,pf_bank,synth_bank)

# one flow-scripts run on a level of 1.1: $(call eco_orfs,LEVEL)
eco_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(ECO_BUILD)/$(1) \
	RESULTS_DIR=$(ECO_BUILD)/$(1)/results \
	LOG_DIR=$(ECO_BUILD)/$(1)/logs \
	REPORTS_DIR=$(ECO_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(ECO_BUILD)/$(1)/objects \
	BUILD_HOME=$(ECO_BUILD) \
	VIEW_DIR=$(ECO_BUILD)/samfya_pf/views \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Spare clusters are planned so that every standard cell lies within this
# distance of one; the specification allows about 50 um.
ECO_SPARE_RADIUS ?= 45

# The ECO stage of a level starts from the level's release 1.0 database in
# build/LEVEL/results and writes 1.1's in build/eco/LEVEL/results, with the
# final report and GDS of the flow scripts. The release database is an
# order-only prerequisite, so that a fresh checkout does not rebuild it.
define eco_stage
$(ECO_BUILD)/$(1)/reports/eco_release.txt: $(CURDIR)/flow/lib/eco_release.tcl $(CURDIR)/flow/lib/spares.tcl $(2) \
		| $(abspath $(BUILD))/$(1)/results/6_final.odb
	rm -rf $(addprefix $(ECO_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $(ECO_BUILD)/$(1)/results $(ECO_BUILD)/$(1)/reports
	cp $(abspath $(BUILD))/$(1)/results/6_final.sdc $(ECO_BUILD)/$(1)/results/6_1_fill.sdc
	cp $(abspath $(BUILD))/$(1)/results/6_final.sdc $(ECO_BUILD)/$(1)/results/6_final.sdc
	cp $(abspath $(BUILD))/$(1)/results/1_synth.odb $(ECO_BUILD)/$(1)/results/1_synth.odb
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_release.tcl RUN_LOG_NAME_STEM=9_eco_release \
		ECO_BASE=$(abspath $(BUILD))/$(1)/results ECO_SPARE_RADIUS=$(ECO_SPARE_RADIUS)
	grep -q "^eco_release: routed database written" $(ECO_BUILD)/$(1)/logs/9_eco_release.log
	$(call eco_orfs,$(1)) do-6_report do-gds
	grep -h "^eco_release:" $(ECO_BUILD)/$(1)/logs/9_eco_release.log > $$@
endef

$(eval $(call eco_stage,pf_bank,$(CURDIR)/flow/pf_bank/eco_change.tcl $(CURDIR)/flow/lib/eco_netlist.tcl))
$(eval $(call eco_stage,pf_builder,))
$(eval $(call eco_stage,samfya_pf,$(CURDIR)/flow/samfya_pf/eco_change.tcl $(CURDIR)/flow/lib/eco_netlist.tcl \
	$(ECO_BUILD)/pf_bank/reports/eco_release.txt $(ECO_BUILD)/pf_builder/reports/eco_release.txt \
	$(foreach partition,pf_bank pf_builder,$(ECO_BUILD)/samfya_pf/views/$(partition).lef)))

# The top's ECO stage routes the whole level again (DRT-1231, see
# ECO_RELEASE_ROUTE_ALL in flow/samfya_pf/config.mk), and a new route
# moves the timing of nets that the change never touched: the first 1.1
# top so routed missed setup by 43.7 ps at SS (one endpoint, a scan flop's
# QN at 327 ps of slew) and hold by 10.8 ps at FF (17 endpoints). Timing
# ECO rounds therefore follow, with the release 1.0 top's round machinery
# (flow/top.mk) and flow/lib/eco.tcl, but with ECO_KEEP_PLACED = 1: no cell
# is sized or moved, since sign-off keeps release 1.0's placement, and the
# repair only adds hold and slew buffers. A round routes every net again
# from the guides that the database keeps, with new guides only for the
# nets that it changed (ECO_TOP_ROUTE_ALL = 1). A first round that kept the
# other wires instead (0) stopped on DRT-1231 in the router's third pass on
# a scan input beside a new hold buffer, and after eco.tcl had routed the
# 1014 nets around it again, stayed at about 500 violations from its sixth
# pass on, so it was stopped.
ECO_TOP_ROUNDS ?= 2
ECO_TOP_ROUTE_ALL ?= 1
$(ECO_BUILD)/samfya_pf/reports/eco_repair.txt: $(ECO_BUILD)/samfya_pf/reports/eco_release.txt \
		$(CURDIR)/flow/lib/eco.tcl $(CURDIR)/flow/lib/hold_buffers.tcl $(CURDIR)/flow/lib/slew_buffers.tcl \
		$(CURDIR)/scripts/eco_judge.py
	rm -f $(ECO_BUILD)/samfya_pf/reports/eco.txt
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/top.mk BUILD=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
		TOP_ECO_ROUNDS=$(ECO_TOP_ROUNDS) ECO_KEEP_PLACED=1 ECO_ROUTE_ALL=$(ECO_TOP_ROUTE_ALL) \
		$(ECO_BUILD)/samfya_pf/reports/eco.txt
	cp $(ECO_BUILD)/samfya_pf/reports/eco.txt $@

# Last rounds on the repaired top take two more figures into account
# (flow/lib/eco.tcl): hold as flat timing reads it, at FF and TT in both
# modes, and the slew at the register clock pins. After the two rounds
# above, the 1.1 top met setup and hold by the partition views, but flat
# timing missed hold at FF by 6.5 ps at 56 endpoints, on the crossings
# from the builder to the request hub and from the banks to the response
# hub, and sign-off's clock slew at TT was 60.7 ps against its limit of
# 60 at five stage registers of u_regs, 52 to 59 um from their clock
# buffer. In each of these rounds every endpoint of the top under its
# margin of flat hold slack gets a hold buffer, and each register clock
# net over ECO_CLOCK_SLEW_TARGET at SS a clone of its driver; the SS slew
# at those pins read 1.8 ps over the TT slew, so 58 ps at SS keeps 60 at
# TT. ECO_FLAT_HOLD_MARGINS gives one round for each margin (ps). The
# first round, at 4 ps, left one endpoint at -0.1 ps that had been over
# 4 ps before it, since the round routes the whole level again; the second
# takes 8 ps. A round is kept if routing is clean and setup stays above
# ECO_FLAT_SETUP_FLOOR. The two rounds before are made here only where
# their report is missing, so that changing the scripts that they share
# with these rounds does not repeat them.
ECO_FLAT_HOLD_MARGINS ?= 4 8
ECO_CLOCK_SLEW_TARGET ?= 58
ECO_FLAT_SETUP_FLOOR ?= 10
ECO_FLAT_RUNS = func_fast func_typical shift_fast shift_typical
ECO_FLAT_SCRIPTS = $(CURDIR)/flow/lib/eco.tcl $(CURDIR)/flow/lib/hold_buffers.tcl \
	$(CURDIR)/flow/lib/clock_clone.tcl $(CURDIR)/flow/lib/slew_buffers.tcl $(CURDIR)/scripts/eco_judge.py \
	$(CURDIR)/scripts/flat_timing.sh $(CURDIR)/scripts/flat_timing.tcl
ECO_FLAT_ROUNDS = $(words $(ECO_FLAT_HOLD_MARGINS))

# one such round: $(call eco_flat_round,ROUND,MARGIN)
define eco_flat_round
$(ECO_BUILD)/samfya_pf/reports/eco_flat_$(1).txt: $(ECO_FLAT_SCRIPTS) \
		$(if $(filter 1,$(1)),,$(ECO_BUILD)/samfya_pf/reports/eco_flat_$(shell expr $(1) - 1).txt)
	test -f $(ECO_BUILD)/samfya_pf/reports/eco_repair.txt || \
	  $(MAKE) --no-print-directory $(ECO_BUILD)/samfya_pf/reports/eco_repair.txt
	for run in $(ECO_FLAT_RUNS); do \
	  BUILD=$(ECO_BUILD) NUM_CORES=2 bash scripts/flat_timing.sh $$$${run%_*} $$$${run#*_} > /dev/null & \
	done; wait
	rm -rf $(ECO_BUILD)/samfya_pf/reports/flat_before_$(1)
	mkdir -p $(ECO_BUILD)/samfya_pf/reports/flat_before_$(1)
	for run in $(ECO_FLAT_RUNS); do \
	  test -s $(ECO_BUILD)/flat_timing/$$$$run/summary.txt -a -f $(ECO_BUILD)/flat_timing/$$$$run/hold_endpoints.txt || exit 1; \
	  cat $(ECO_BUILD)/flat_timing/$$$$run/summary.txt; \
	  cp $(ECO_BUILD)/flat_timing/$$$$run/hold_endpoints.txt $(ECO_BUILD)/samfya_pf/reports/flat_before_$(1)/$$$$run.txt; \
	done
	rm -rf $(ECO_BUILD)/samfya_pf/logs/before_flat_$(1)
	mkdir -p $(ECO_BUILD)/samfya_pf/logs/before_flat_$(1)
	cp -p $(ECO_BUILD)/samfya_pf/logs/7_eco_*.log $(ECO_BUILD)/samfya_pf/logs/before_flat_$(1)/
	rm -f $(ECO_BUILD)/samfya_pf/reports/eco.txt
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/top.mk BUILD=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
		TOP_ECO_ROUNDS=1 ECO_KEEP_PLACED=1 ECO_ROUTE_ALL=$(ECO_TOP_ROUTE_ALL) \
		ECO_FLAT_HOLD="$(foreach run,$(ECO_FLAT_RUNS),$(ECO_BUILD)/samfya_pf/reports/flat_before_$(1)/$(run).txt)" \
		ECO_FLAT_HOLD_MARGIN=$(2) ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET) \
		ECO_JUDGE_ARGS="--setup-floor $(ECO_FLAT_SETUP_FLOOR)" \
		$(ECO_BUILD)/samfya_pf/reports/eco.txt
	grep -q "^eco: no violation" $(ECO_BUILD)/samfya_pf/logs/7_eco_1.log || \
	  grep -q "^eco_judge: round kept" $(ECO_BUILD)/samfya_pf/logs/7_eco_2_judge.log
	cp $(ECO_BUILD)/samfya_pf/reports/eco.txt $$@
endef
$(foreach round,$(shell seq 1 $(ECO_FLAT_ROUNDS)),$(eval $(call eco_flat_round,$(round),$(word $(round),$(ECO_FLAT_HOLD_MARGINS)))))

.PHONY: eco-bank eco-builder eco-top
eco-bank: $(ECO_BUILD)/pf_bank/reports/eco_release.txt
eco-builder: $(ECO_BUILD)/pf_builder/reports/eco_release.txt
eco-top: $(ECO_BUILD)/samfya_pf/reports/eco_flat_$(ECO_FLAT_ROUNDS).txt

# The base that make builds must be release 1.0 exactly: its netlists are
# compared with those of the build that release 1.0 was signed off on.
.PHONY: base-check
base-check:
	cd $(abspath $(BUILD)) && md5sum -c $(CURDIR)/eco/release_1_0.md5

# Partition views of 1.1, written from its databases as for release 1.0,
# and the top's copies of them. The comparison with release 1.0's views is
# kept in the partition's reports: the router moves released wires near
# the spares, so the views are not the release's byte for byte.
ECO_PARTITION_VIEWS = $(foreach corner,slow typical fast,$(1)_$(corner).lib) $(1).lef
define eco_views
$(ECO_BUILD)/$(1)/views/$(1)_%.lib: $(ECO_BUILD)/$(1)/reports/eco_release.txt $(CURDIR)/flow/lib/views.tcl $(CURDIR)/flow/lib/view_checks.tcl
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=8_views_$$* VIEW_CORNER=$$*
	test -f $$@

$(ECO_BUILD)/$(1)/views/$(1).lef: $(ECO_BUILD)/$(1)/reports/eco_release.txt $(CURDIR)/flow/lib/abstract.tcl
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=8_abstract
	test -f $$@

$(ECO_BUILD)/$(1)/views/$(1)_handoff.lef: $(ECO_BUILD)/$(1)/reports/eco_release.txt $(CURDIR)/flow/lib/abstract_handoff.tcl
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract_handoff.tcl RUN_LOG_NAME_STEM=8_abstract_handoff
	test -f $$@

$(ECO_BUILD)/samfya_pf/views/$(1).lef: $(addprefix $(ECO_BUILD)/$(1)/views/,$(call ECO_PARTITION_VIEWS,$(1))) $(CURDIR)/scripts/compare_views.py
	python3 $(CURDIR)/scripts/compare_views.py --report $(abspath $(BUILD))/$(1)/views $(ECO_BUILD)/$(1)/views $(1) \
		> $(ECO_BUILD)/$(1)/reports/compare_views.txt || { cat $(ECO_BUILD)/$(1)/reports/compare_views.txt; exit 1; }
	cat $(ECO_BUILD)/$(1)/reports/compare_views.txt
	mkdir -p $(ECO_BUILD)/samfya_pf/views
	for view in $(call ECO_PARTITION_VIEWS,$(1)); do \
	  cp $(ECO_BUILD)/$(1)/views/$$$$view $(ECO_BUILD)/samfya_pf/views/ || exit 1; \
	done
endef
$(eval $(call eco_views,pf_bank))
$(eval $(call eco_views,pf_builder))

.PHONY: eco-partition-views eco-top-handoff
eco-partition-views: $(foreach partition,pf_bank pf_builder,$(ECO_BUILD)/samfya_pf/views/$(partition).lef)

# hand-off views of the 1.1 top, written as for release 1.0
eco-top-handoff: eco-top
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/top.mk BUILD=$(ECO_BUILD) \
		$(foreach corner,slow typical fast,$(ECO_BUILD)/samfya_pf/handoff/samfya_pf_$(corner).lib)

# spare clusters of every level within reach of every cell
.PHONY: spare-reach
spare-reach:
	status=0; \
	for level in pf_bank pf_builder samfya_pf; do \
	  SPARE_DB=$(abspath $(BUILD))/$$level/results/6_final.odb \
	    openroad -no_init -exit -threads 1 $(CURDIR)/scripts/spare_reach.tcl || status=1; \
	done; \
	exit $$status

# the same check must fail on spoiled copies of the bank's database
.PHONY: spare-reach-bad
spare-reach-bad:
	bash tests/cases/spare_reach_bad.sh $(abspath $(BUILD))/pf_bank/results/6_final.odb

# flat timing leaves a spare flip-flop out of its clock checks only while
# a TIELO holds its clock pin: bank netlists whose spare has another clock
# net must fail
.PHONY: flat-timing-spare-bad
flat-timing-spare-bad:
	BUILD=$(abspath $(BUILD)) bash tests/cases/flat_timing_spare_bad.sh

# Pictures of the ECO for the run records: the bank's spare clusters, and
# the bank and the top around the cells of their functional change with
# the spares near them (committed in runs/pictures, made by this target).
.PHONY: eco-pictures
eco-pictures:
	SPARE_DB=$(ECO_BUILD)/pf_bank/results/6_final.odb SPARE_PICTURE=$(CURDIR)/runs/pictures/pf_bank_spares.png \
		QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_splash -exit $(CURDIR)/flow/lib/spare_picture.tcl
	SPARE_DB=$(ECO_BUILD)/pf_bank/results/6_final.odb SPARE_PICTURE=$(CURDIR)/runs/pictures/pf_bank_eco_cells.png \
		SPARE_ECO_REPORT=$(ECO_BUILD)/pf_bank/reports/eco_release.txt \
		QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_splash -exit $(CURDIR)/flow/lib/spare_picture.tcl
	SPARE_DB=$(ECO_BUILD)/samfya_pf/results/6_final.odb SPARE_PICTURE=$(CURDIR)/runs/pictures/samfya_pf_eco_cells.png \
		SPARE_ECO_REPORT=$(ECO_BUILD)/samfya_pf/reports/eco_release.txt \
		QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_splash -exit $(CURDIR)/flow/lib/spare_picture.tcl
