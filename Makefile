# Samfya-PF implementation

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8

export PROJECT_ROOT := $(CURDIR)

# The platform's list is replaced whole here, since the platform file
# overwrites any value from a design configuration. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# Synthesis maps without SLVT, which would otherwise take over a third of
# the cells; timing repair later swaps it in on the critical paths only.
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

# Each partition builds in build/NAME, with results, logs, reports and
# objects directly below it, and its hand-off views in build/NAME/views.
work = $(abspath $(BUILD))/$(1)
views = $(call work,$(1))/views/$(1).lef \
	$(foreach corner,slow typical fast,$(call work,$(1))/views/$(1)_$(corner).lib)

# The flow scripts' own Makefile writes a stage's files in one rule and
# runs serially (-j 1) here even under make -j: under the jobserver of
# make signoff's -j 2 it looked for a rule of its own for
# 2_1_floorplan.sdc and stopped.
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	RESULTS_DIR=$(abspath $(BUILD))/$(1)/results \
	LOG_DIR=$(abspath $(BUILD))/$(1)/logs \
	REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
	OBJECTS_DIR=$(abspath $(BUILD))/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(if $(2),$(SYNTH_DONT_USE_CELLS),$(DONT_USE_CELLS))'

.PHONY: all partitions
all: partitions
partitions: bank-place builder-place

# one set of targets per partition
define partition
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-report $(1)-picture $(1)-check $(1)-clean
.PHONY: $(1)-grt $(1)-route $(1)-final $(1)-eco $(1)-views $(1)-signoff

$(1)-synth:
	$(call orfs,$(2),synth) synth

$(1)-floorplan: $(1)-synth
	$(call orfs,$(2)) floorplan

$(1)-place: $(1)-floorplan
	$(call orfs,$(2)) place
	$(MAKE) --no-print-directory $(1)-report $(1)-picture

$(1)-cts: $(1)-place
	$(call orfs,$(2)) cts

$(1)-grt: $(1)-cts
	$(call orfs,$(2)) grt

$(1)-route: $(1)-grt
	$(call orfs,$(2)) route

$(1)-final: $(1)-route
	$(call orfs,$(2)) finish

$(1)-eco: $(1)-final
	$(MAKE) --no-print-directory $(call work,$(2))/reports/eco.txt

# Each round repairs the routed database and writes it back as the input of
# the final report, which is then run again with the GDS. Rounds stop when
# one finds nothing to repair. A round whose routing stops writes nothing,
# so the database of the round before stands; its log then has no closing
# line, and the stop is put on record in eco.txt. The rounds follow the
# routed database, not the GDS: the flow scripts write the GDS again
# whenever their layer file is newer, which made a second make redo every
# round, the views and the top.
$(call work,$(2))/reports/eco.txt: $(call work,$(2))/results/6_final.odb
	rm -f $(call work,$(2))/logs/7_eco_*.log
	for round in 1 2 3; do \
	  $(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$$$round; \
	  if ! grep -q "^eco: \(no violation\|nothing left to repair\|routed database written\)" $(call work,$(2))/logs/7_eco_$$$$round.log; then \
	    echo "eco: round $$$$round stopped without a database, the one before it stands" >> $(call work,$(2))/logs/7_eco_$$$$round.log; \
	    break; \
	  fi; \
	  test $(call work,$(2))/results/6_1_fill.odb -nt $(call work,$(2))/results/6_final.odb || break; \
	  $(call orfs,$(2)) do-6_report do-gds || exit 1; \
	done
	grep -h "^eco:" $(call work,$(2))/logs/7_eco_*.log > $$@

$(1)-views: $(1)-eco
	$(MAKE) --no-print-directory $(call views,$(2))

$(call work,$(2))/views/$(2)_%.lib: $(call work,$(2))/reports/eco.txt $(CURDIR)/flow/lib/views.tcl $(CURDIR)/flow/lib/view_checks.tcl
	$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=8_views_$$* VIEW_CORNER=$$*
	test -f $$@ -a -f $(call work,$(2))/views/$(2)_$$*.spef

$(call work,$(2))/views/$(2).lef: $(call work,$(2))/reports/eco.txt $(CURDIR)/flow/lib/abstract.tcl
	$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=8_abstract
	test -f $$@ -a -f $(call work,$(2))/views/$(2).v

$(1)-signoff: $(1)-views
	signoff run signoff/$(2).toml --out $(BUILD)/signoff/$(2) -j $(NUM_CORES) $(SIGNOFF_ARGS)

$(1)-report:
	$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place

$(1)-picture:
	$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl RUN_LOG_NAME_STEM=picture

$(1)-check:
	$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets LEVEL=$(2)

$(1)-clean:
	rm -rf $(abspath $(BUILD))/$(2)
endef

$(eval $(call partition,bank,pf_bank))
$(eval $(call partition,builder,pf_builder))

.PHONY: clean
clean: bank-clean builder-clean

# Release 1.1: every level of release 1.0 to GDS, then each level's ECO
# stage on it, the hand-off views, sign-off of each level and the
# project's own scripts, all on the 1.1 databases in build/eco. All of them
# run even when one fails, and the target fails if any did. SIGNOFF_ARGS =
# --record renews runs/signoff.csv. The 1.1 sources and the 1.1 bank's
# synthesis come first, since the partitions' 1.1 sign-off runs read the
# 1.1 bench and the bank's reference netlist while the top is still
# building. The partitions build side by side with
# NUM_CORES threads each. Their ECO stages (ECO_CORES threads each), views
# and sign-off runs (two threads each) go on while the release 1.0 top
# builds with TOP_CORES threads; each writes its log to build/eco. The top's
# ECO stage and views then run alone with ECO_TOP_CORES threads. The top's
# sign-off (TOP_CORES threads) runs beside the scripts that read only the
# databases; tile power, which reads the sign-off runs, comes last.
SIGNOFF_ARGS ?=
TOP_CORES ?= $(NUM_CORES)
ECO_CORES ?= 2
# the top's ECO stage runs alone once the base is built
ECO_TOP_CORES ?= 14
ECO_SIGNOFF = -D build=$(BUILD)/eco -D base=$(BUILD)
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco-sources eco-bank-synth
	$(MAKE) --no-print-directory -j 2 bank-views builder-views
	mkdir -p $(BUILD)/eco
	status=0; \
	( $(MAKE) --no-print-directory -j 2 eco-partition-views NUM_CORES=$(ECO_CORES) > $(BUILD)/eco/partitions.log 2>&1; \
	  echo $$? > $(BUILD)/eco/partitions.status; \
	  for level in pf_bank pf_builder; do \
	    ( signoff run signoff/$$level.toml --out $(BUILD)/eco/signoff/$$level -j 2 $(ECO_SIGNOFF) $(SIGNOFF_ARGS) \
	        > $(BUILD)/eco/signoff_$$level.log 2>&1; echo $$? > $(BUILD)/eco/signoff_$$level.status ) & \
	  done; \
	  wait ) & \
	$(MAKE) --no-print-directory -f flow/top.mk top-eco NUM_CORES=$(TOP_CORES) || status=1; \
	wait; \
	echo "signoff: release 1.0 base"; \
	$(MAKE) --no-print-directory base-check || status=1; \
	echo "signoff: partition ECO stages and views"; \
	tail -n 3 $(BUILD)/eco/partitions.log; \
	test "$$(cat $(BUILD)/eco/partitions.status 2>/dev/null)" = 0 || status=1; \
	$(MAKE) --no-print-directory eco-top-synth eco-top eco-top-handoff NUM_CORES=$(ECO_TOP_CORES) || status=1; \
	for level in pf_bank pf_builder; do \
	  echo "signoff: $$level"; \
	  tail -n 3 $(BUILD)/eco/signoff_$$level.log; \
	  test "$$(cat $(BUILD)/eco/signoff_$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	( signoff run signoff/samfya_pf.toml --out $(BUILD)/eco/signoff/samfya_pf -j $(TOP_CORES) $(ECO_SIGNOFF) \
	    $(SIGNOFF_ARGS) > $(BUILD)/eco/signoff_samfya_pf.log 2>&1; \
	  echo $$? > $(BUILD)/eco/signoff_samfya_pf.status ) & \
	for target in check-final scan-shift scan-shift-bad flat-timing flat-timing-spare-bad four-state sram-read spare-reach spare-reach-bad; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target BUILD=$(BUILD)/eco || status=1; \
	done; \
	wait; \
	echo "signoff: samfya_pf"; \
	cat $(BUILD)/eco/signoff_samfya_pf.log; \
	test "$$(cat $(BUILD)/eco/signoff_samfya_pf.status 2>/dev/null)" = 0 || status=1; \
	for target in tile-power tile-power-bad; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target BUILD=$(BUILD)/eco || status=1; \
	done; \
	exit $$status

# power per bump tile over every level, from the final databases and
# sign-off runs, and the same script on bad inputs
.PHONY: tile-power tile-power-bad
tile-power:
	openroad -threads 1 -python -exit scripts/tile_power.py --build $(BUILD)

tile-power-bad:
	BUILD=$(BUILD) bash tests/cases/tile_power_bad.sh

# four-state check of the control outputs, on the 1.1 RTL
.PHONY: four-state
four-state: eco-sources
	DESIGN_JSON=eco/design.json bash scripts/four_state.sh

# landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh

-include flow/top.mk
-include flow/eco.mk

# floorplan and scan targets of every level, held on the final databases
.PHONY: check-final
check-final:
	status=0; \
	for target in bank-check builder-check top-check; do \
	  $(MAKE) --no-print-directory $$target CHECK_DB=6_final.odb || status=1; \
	done; \
	exit $$status

# hand-off views of every level in one folder, with a manifest
# The target collects what make signoff wrote (the partitions' views, the
# top's ECO and hand-off views) and depends on none of those targets, whose
# prerequisites include the flow scripts: after a fresh checkout they would
# build again. The constraints of each mode are written here from the final
# databases, because the flow writes only its own, with scan_en free.
# The partitions' full abstracts are written here too, by the rule in
# flow/eco.mk with ECO_BUILD set to this build folder and BUILD to the one
# above it, so that the base's rules name other files. Their ECO stages are
# taken as they stand (make -o) for the same reason, and the collection
# fails on an abstract older than its final database.
HANDOFF_DIR = $(abspath $(BUILD))/handoff
HANDOFF_LEVELS = pf_bank pf_builder samfya_pf
HANDOFF_MODES = func shift

# one OpenROAD session of SCRIPT on a level's final database, with its log
# and scratch files in FOLDER: $(call level_run,LEVEL,FOLDER,SCRIPT,LOG)
level_run = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	RESULTS_DIR=$(abspath $(BUILD))/$(1)/results \
	LOG_DIR=$(2) \
	REPORTS_DIR=$(2) \
	OBJECTS_DIR=$(2) \
	BUILD_HOME=$(abspath $(BUILD)) \
	VIEW_DIR=$(abspath $(BUILD))/samfya_pf/views \
	NUM_CORES=1 \
	RUN_SCRIPT=$(CURDIR)/scripts/$(3) \
	RUN_LOG_NAME_STEM=$(4) \
	run

.PHONY: handoff handoff-bad handoff-build handoff-bad-build sram-read
handoff:
	$(MAKE) --no-print-directory handoff-build BUILD=$(BUILD)/eco

handoff-bad:
	$(MAKE) --no-print-directory handoff-bad-build BUILD=$(BUILD)/eco

HANDOFF_ABSTRACTS = $(foreach partition,pf_bank pf_builder,$(abspath $(BUILD))/$(partition)/views/$(partition)_handoff.lef)
handoff-build:
	$(MAKE) --no-print-directory BUILD=$(abspath $(BUILD)/..) ECO_BUILD=$(abspath $(BUILD)) NUM_CORES=1 \
		$(foreach partition,pf_bank pf_builder,-o $(abspath $(BUILD))/$(partition)/reports/eco_release.txt) \
		$(HANDOFF_ABSTRACTS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff: writing the $$mode constraints of $$level"; \
	    $(call level_run,$$level,$(HANDOFF_DIR)/logs,handoff_sdc.tcl,sdc_$${level}_$$mode) \
	      HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) > /dev/null; \
	  done; \
	done
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF_DIR)

# the collection must fail on a missing view, a stale one, one from another
# run and an abstract short of an obstruction layer, and pass on the
# build's own set; run after handoff
handoff-bad-build:
	BUILD=$(BUILD) bash tests/cases/handoff_bad.sh

# logic and wire after each SRAM read, on the partitions' final databases
# at the slow corner, against the specification's 650 ps
SRAM_READ_DIR = $(abspath $(BUILD))/sram_read
sram-read:
	mkdir -p $(SRAM_READ_DIR)
	status=0; \
	for level in pf_bank pf_builder; do \
	  $(call level_run,$$level,$(SRAM_READ_DIR),sram_read.tcl,$$level) \
	    SRAM_READ_DIR=$(SRAM_READ_DIR) | grep --line-buffered "^sram_read:"; \
	  grep -q "^sram_read: PASS" $(SRAM_READ_DIR)/$$level.log || status=1; \
	done; \
	exit $$status
