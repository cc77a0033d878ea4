# acu: synthesis, floorplan and placement

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.EXPORT_ALL_VARIABLES:

include flow/settings.mk
include tools/tools.mk
-include model/murphi/model.mk
-include tb/bench.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := sdc/acu_func.sdc
SDC_FILES := sdc/acu_func.sdc sdc/acu_shift.sdc sdc/acu_capture.sdc
SDC_ALL := $(sort $(wildcard sdc/*.sdc))

# A project check may fail only on items that signoff/pending lists under
# PREFIX_ITEM (spaces as underscores), and every such row must still fail.
# $(1) prefix, $(2) log with PASS and FAIL lines
define open_items
	listed=$$(sed -n 's/^\($(1)_[A-Za-z0-9_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null | sort -u); \
	failed=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(2) | tr ' ' '_' | sed 's/^/$(1)_/' | sort -u); \
	unlisted=$$(comm -13 <(echo "$$listed") <(echo "$$failed") | grep .); \
	stale=$$(comm -23 <(echo "$$listed") <(echo "$$failed") | grep .); \
	[ -z "$$unlisted" ] || { echo "FAIL not in signoff/pending: $$unlisted"; exit 1; }; \
	[ -z "$$stale" ] || { echo "FAIL signoff/pending lists items that pass: $$stale"; exit 1; }; \
	echo "OPEN $$(echo $$failed | tr '\n' ' ')(listed in signoff/pending)"
endef

# LANES_PER_REQ = 8 builds beside the default, in its own folder
ifeq ($(LANES_PER_REQ),4)
FLOW_DIR ?= build/flow
else
FLOW_DIR ?= build/flow/lanes$(LANES_PER_REQ)
endif
STAMPS := $(FLOW_DIR)/stamps
NETLIST := $(FLOW_DIR)/synth/acu.v
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan/acu.odb
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/acu.def
PLACED_ODB := $(FLOW_DIR)/place/acu.odb
PLACED_DEF := $(FLOW_DIR)/place/acu.def
CTS_ODB := $(FLOW_DIR)/cts/acu.odb
CTS_DEF := $(FLOW_DIR)/cts/acu.def
CTS_HOLD_BUFFERS := $(FLOW_DIR)/cts/reports/hold_buffers.txt
ROUTE_ODB := $(FLOW_DIR)/route/acu.odb
ROUTE_DEF := $(FLOW_DIR)/route/acu.def
ROUTE_SPEF := $(FLOW_DIR)/route/acu.spef
ROUTE_HOLD_BUFFERS := $(FLOW_DIR)/route/reports/hold_buffers.txt
ECO_ODB := $(FLOW_DIR)/eco/acu.odb
ECO_DEF := $(FLOW_DIR)/eco/acu.def
ECO_SPEF := $(FLOW_DIR)/eco/acu_extracted.spef
ECO_LIMITS := $(FLOW_DIR)/eco/limits.txt
ECO_HOLD_BUFFERS := $(FLOW_DIR)/eco/reports/hold_buffers.txt
ELECTRICAL_ODB := $(FLOW_DIR)/electrical/acu.odb
ELECTRICAL_DEF := $(FLOW_DIR)/electrical/acu.def
GRID_ODB := $(FLOW_DIR)/grid/acu.odb
GRID_DEF := $(FLOW_DIR)/grid/acu.def
BUMP_MAP := $(FLOW_DIR)/floorplan/handoff/bumps.csv
FEED_POINTS_CSV := $(FLOW_DIR)/grid/handoff/feed_points.csv
SCAN_MAP := $(FLOW_DIR)/place/handoff/scan_chains.csv
SDC_SHIFT := sdc/acu_shift.sdc
SDC_CAPTURE := sdc/acu_capture.sdc
PICTURE_PNG := $(FLOW_DIR)/place/acu.png
FINAL_PNG := $(FLOW_DIR)/final/acu.png
PICTURE_RESOLUTION ?= 0.25
TIMEOUT := timeout 3600

FINAL_DIR := $(FLOW_DIR)/final
FINAL_ODB := $(FINAL_DIR)/acu.odb
FINAL_DEF := $(FINAL_DIR)/acu.def
FINAL_NETLIST := $(FINAL_DIR)/acu.v
FINAL_MAP := $(FINAL_DIR)/handoff/scan_chains.csv

.PHONY: cts route eco electrical grid final
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
electrical: $(ELECTRICAL_ODB)
grid: $(GRID_ODB)
final: $(FINAL_DEF)

.PHONY: all synth floorplan place picture ci-flow check-floorplan check-floorplan-faults check-sdc-faults check-layout-faults clean FORCE
all: synth floorplan place picture

synth: $(NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
picture: $(PICTURE_PNG)

# Content stamps. Each stage depends on a stamp that holds the hash of its
# input files and the values of its settings, and the stamp is rewritten
# only when that changes. A stage is then redone for new content, never for
# a new date, and a setting of a later stage leaves the earlier ones alone.
define stamp
	@test -d $(PLATFORM_DIR) || { echo "no ASAP7 platform at $(PLATFORM_DIR): set FLOW_HOME"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS := PLATFORM_DIR THREADS LANES_PER_REQ SYNTH_EFFORT SYNTH_DONT_USE RTL_FILES
FLOORPLAN_SETTINGS := PLATFORM_DIR CORE_UTILIZATION DIE_SIDE DIE_STEP CORE_MARGIN NOTCH_WIDTH NOTCH_HEIGHT \
    MACRO_HALO MACRO_Y_GRID CORRIDOR_WIDTH BANK_ROW_Y BANK_CHANNEL REGFILE_X REGFILE_Y REGFILE_CHANNEL \
    TAP_CELL TAP_DISTANCE SIGNAL_LAYERS NOTCH_PIN_SETBACK BUMP_PITCH BUMP_PAD
PLACE_SETTINGS := PLATFORM_DIR THREADS SIGNAL_LAYERS CORE_MARGIN TAP_CELL PLACE_DONT_USE SCAN_TIE_FANOUT \
    SCAN_CHAINS SCAN_GROUPS SCAN_STRIP NOTCH_HEIGHT \
    PLACE_DENSITY PLACE_TIMING_DRIVEN

$(STAMPS)/synth: $(RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(STAMPS)/floorplan: $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/setup.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(STAMPS)/place: $(FLOORPLAN_ODB) $(SDC_ALL) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/reports.tcl flow/setup.tcl \
    tools/tools.mk $(PNR_HOOKS) FORCE
	$(call stamp,$(PLACE_SETTINGS))

CTS_SETTINGS := PLATFORM_DIR THREADS SIGNAL_LAYERS PLACE_DONT_USE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
    CTS_MAX_SLEW CTS_CLUSTER_SIZE CLOCK_DELAY_CELL SETUP_MARGIN HOLD_MARGIN HOLD_CELLS CORE_MARGIN TAP_CELL
ROUTE_SETTINGS := PLATFORM_DIR THREADS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE ROUTE_ADJUSTMENT SETUP_MARGIN \
    HOLD_MARGIN HOLD_CELLS FILL_CELLS

$(STAMPS)/cts: $(PLACED_ODB) $(SDC_ALL) flow/cts.tcl flow/clock_balance.tcl flow/modes.tcl flow/reports.tcl \
    flow/scene_reports.tcl flow/setup.tcl tools/tools.mk $(PNR_HOOKS) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(STAMPS)/route: $(CTS_ODB) $(SDC_ALL) flow/route.tcl flow/modes.tcl flow/scene_reports.tcl flow/setup.tcl \
    tools/tools.mk $(PNR_HOOKS) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

ECO_SETTINGS := PLATFORM_DIR THREADS PLACE_DONT_USE HOLD_CELLS FILL_CELLS ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
    CLOCK_ALIGN_LATE CLOCK_ALIGN_EARLY CLOCK_ALIGN_DELAY CLOCK_ALIGN_FAB \
    CLOCK_DELAY_CELL SIGNAL_LAYERS

$(STAMPS)/eco: $(ROUTE_ODB) $(ROUTE_SPEF) $(SDC_ALL) flow/eco.tcl flow/clock_align.tcl flow/modes.tcl flow/scene_reports.tcl \
    flow/setup.tcl tools/tools.mk $(PNR_HOOKS) FORCE
	$(call stamp,$(ECO_SETTINGS))

ELECTRICAL_SETTINGS := PLATFORM_DIR THREADS PLACE_DONT_USE FILL_CELLS SIGNAL_LAYERS

$(STAMPS)/electrical: $(ECO_ODB) $(ECO_LIMITS) $(ECO_HOLD_BUFFERS) $(SDC_ALL) flow/electrical.tcl flow/modes.tcl flow/setup.tcl \
    tools/tools.mk $(PNR_HOOKS) FORCE
	$(call stamp,$(ELECTRICAL_SETTINGS))

GRID_SETTINGS := PLATFORM_DIR BUMP_PITCH BUMP_PAD CORE_MARGIN

$(STAMPS)/grid: $(ELECTRICAL_ODB) $(BUMP_MAP) flow/grid.tcl flow/setup.tcl tools/tools.mk FORCE
	$(call stamp,$(GRID_SETTINGS))

$(STAMPS)/picture: $(PLACED_DEF) flow/picture.tcl tools/tools.mk FORCE
	$(call stamp,PICTURE_RESOLUTION)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)/reports
	$(TIMEOUT) $(call synth_run,$@,$(@D)/reports) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/cell_counts.txt

$(FLOORPLAN_ODB) $(FLOORPLAN_DEF) &: $(STAMPS)/floorplan
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) $(TIMEOUT) $(call pnr_run,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(@D)/floorplan.log

$(PLACED_ODB) $(PLACED_DEF) &: $(STAMPS)/place
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) $(TIMEOUT) $(call pnr_run,flow/place.tcl) > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@cat $(@D)/reports/summary.txt

$(CTS_ODB) $(CTS_DEF) $(CTS_HOLD_BUFFERS) &: $(STAMPS)/cts
	@mkdir -p $(FLOW_DIR)/cts
	STAGE_DIR=$(FLOW_DIR)/cts $(TIMEOUT) $(call pnr_run,flow/cts.tcl) > $(FLOW_DIR)/cts/cts.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cts/cts.log; exit 1; }
	@cat $(FLOW_DIR)/cts/reports/scenes.txt

# detailed routing of the whole block takes over an hour
$(ROUTE_ODB) $(ROUTE_DEF) &: $(STAMPS)/route
	@mkdir -p $(FLOW_DIR)/route
	STAGE_DIR=$(FLOW_DIR)/route timeout 14400 $(call pnr_run,flow/route.tcl) > $(FLOW_DIR)/route/route.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/route/route.log; exit 1; }
	@cat $(FLOW_DIR)/route/reports/scenes.txt

# the routed wires as sign-off extracts them, which the open extractor does
$(ROUTE_SPEF): $(ROUTE_DEF) flow/extract.tcl flow/extraction.tcl
	EXTRACT_DEF=$(ROUTE_DEF) EXTRACT_SPEF=$@ $(TIMEOUT) $(call view_run,flow/extract.tcl) > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }

# the last repair, a scripted stage on the routed database
$(ECO_ODB) $(ECO_DEF) $(ECO_HOLD_BUFFERS) &: $(STAMPS)/eco
	@mkdir -p $(FLOW_DIR)/eco
	STAGE_DIR=$(FLOW_DIR)/eco timeout 7200 $(call pnr_run,flow/eco.tcl) > $(FLOW_DIR)/eco/eco.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/eco/eco.log; exit 1; }
	@cat $(FLOW_DIR)/eco/reports/scenes.txt

# the repaired layout's parasitics as sign-off extracts them
$(ECO_SPEF): $(ECO_DEF) flow/extract.tcl flow/extraction.tcl
	EXTRACT_DEF=$(ECO_DEF) EXTRACT_SPEF=$@ $(TIMEOUT) $(call view_run,flow/extract.tcl) > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }

# the drivers of slew and capacitance misses on those parasitics, by the open
# timer, and their repair
$(ECO_LIMITS): $(ECO_DEF) $(ECO_SPEF) $(SDC_ALL) flow/limits.tcl flow/setup.tcl
	LIMITS_DEF=$(ECO_DEF) LIMITS_SPEF=$(ECO_SPEF) LIMITS_LIST=$@ $(TIMEOUT) $(call view_run,flow/limits.tcl) > $(@D)/limits.log 2>&1 \
	    || { tail -20 $(@D)/limits.log; exit 1; }
	@grep '^limits:' $(@D)/limits.log

$(ELECTRICAL_ODB) $(ELECTRICAL_DEF) &: $(STAMPS)/electrical
	@mkdir -p $(FLOW_DIR)/electrical
	STAGE_DIR=$(FLOW_DIR)/electrical $(TIMEOUT) $(call pnr_run,flow/electrical.tcl) > $(FLOW_DIR)/electrical/electrical.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/electrical/electrical.log; exit 1; }
	@grep '^electrical:' $(FLOW_DIR)/electrical/electrical.log

# the power grid's reinforcement, a scripted stage on the routed database
$(GRID_ODB) $(GRID_DEF) $(FEED_POINTS_CSV) &: $(STAMPS)/grid
	@mkdir -p $(FLOW_DIR)/grid
	STAGE_DIR=$(FLOW_DIR)/grid BUMP_MAP=$(BUMP_MAP) $(TIMEOUT) $(call pnr_run,flow/grid.tcl) > $(FLOW_DIR)/grid/grid.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/grid/grid.log; exit 1; }
	@grep '^grid:' $(FLOW_DIR)/grid/grid.log

# the repaired layout as handed off, with the chain-group map of the scan step
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_MAP) &: $(GRID_ODB) $(GRID_DEF) $(SCAN_MAP) flow/chain_map.py
	@mkdir -p $(FINAL_DIR)/handoff $(FINAL_DIR)/reports
	cp $(FLOW_DIR)/grid/acu.odb $(FLOW_DIR)/grid/acu.def $(FLOW_DIR)/grid/acu.v $(FINAL_DIR)/
	cp $(FLOW_DIR)/electrical/reports/hold_buffers.txt $(FINAL_DIR)/reports/
	python3 flow/chain_map.py $(SCAN_MAP) $(FINAL_DEF) $(FINAL_MAP)

# picture of the final layout, for the records in runs/
final-picture: $(FINAL_PNG)
$(FINAL_PNG): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(TIMEOUT) $(call view_run,flow/picture.tcl) > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@
.PHONY: final-picture

$(PICTURE_PNG): $(STAMPS)/picture
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ $(TIMEOUT) $(call view_run,flow/picture.tcl) > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# integration: synthesis through placement, then the checks that stop a landing
ci-flow: $(PLACED_ODB)
	@for sdc in $(SDC_FILES); do \
	    log=$(FLOW_DIR)/place/check_$$(basename $$sdc .sdc).log; \
	    SDC_FILE=$$sdc $(TIMEOUT) $(call pnr_run,flow/check_sdc.tcl) > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log || tail -5 $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@$(TIMEOUT) $(call pnr_run,flow/ci_checks.tcl) > $(FLOW_DIR)/place/ci_checks.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(FLOW_DIR)/place/ci_checks.log || tail -5 $(FLOW_DIR)/place/ci_checks.log; \
	tail -1 $(FLOW_DIR)/place/ci_checks.log | grep -qE '^[0-9]+ passed, 0 failed$$' && exit $$status; \
	exit 1
	@echo "placed DEF for the early sign-off: $(PLACED_DEF)"

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_START_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=flow/settings.mk \
	$(TIMEOUT) $(call view_run,tests/check_floorplan.tcl) > $(FLOW_DIR)/place/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(FLOW_DIR)/place/check_floorplan.log; \
	tail -1 $(FLOW_DIR)/place/check_floorplan.log | grep -qE '^[0-9]+ passed, 0 failed$$' && exit $$status; \
	tail -1 $(FLOW_DIR)/place/check_floorplan.log | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' || exit 1; \
	$(call open_items,floorplan,$(FLOW_DIR)/place/check_floorplan.log)

# Each case breaks one target on a copy of the placed design or of the
# settings. The check must fail on each, naming the item that the case breaks.
FAULT_CASES := $(sort $(wildcard tests/cases/floorplan/*.sed tests/cases/floorplan/*.settings))
check-floorplan-faults: $(PLACED_DEF)
	@mkdir -p $(FLOW_DIR)/faults
	@test -n "$(FAULT_CASES)" || { echo "FAIL no cases in tests/cases/floorplan"; exit 1; }
	@for case in $(FAULT_CASES); do \
	    name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    def=$(PLACED_DEF); settings=flow/settings.mk; \
	    case $$case in \
	        *.sed) def=$(FLOW_DIR)/faults/$$name.def; sed -f $$case $(PLACED_DEF) > $$def ;; \
	        *.settings) settings=$$case ;; \
	    esac; \
	    CHECK_DEF=$$def CHECK_START_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$$settings \
	    $(TIMEOUT) $(call view_run,tests/check_floorplan.tcl) > $(FLOW_DIR)/faults/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$expect" $(FLOW_DIR)/faults/$$name.log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$expect" $(FLOW_DIR)/faults/$$name.log)"; \
	    else \
	        echo "FAIL $$name: the check did not fail on $$expect (exit $$status)"; exit 1; \
	    fi; \
	done

# A constraint that matches nothing must stop the integration.
SDC_CASES := $(sort $(wildcard tests/cases/sdc/*.sdc))
check-sdc-faults: $(PLACED_ODB)
	@test -n "$(SDC_CASES)" || { echo "FAIL no cases in tests/cases/sdc"; exit 1; }
	@for sdc in $(SDC_CASES); do \
	    log=$(FLOW_DIR)/faults/$$(basename $$sdc).log; mkdir -p $(FLOW_DIR)/faults; \
	    SDC_FILE=$$sdc $(TIMEOUT) $(call pnr_run,flow/check_sdc.tcl) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL sdc' $$log; then \
	        echo "PASS $$(basename $$sdc): $$(grep -m1 '^FAIL sdc' $$log | cut -c1-160)"; \
	    else \
	        echo "FAIL $$(basename $$sdc): the check passed a constraint that matches nothing"; exit 1; \
	    fi; \
	done

# Illegal macros and open supplies must stop the integration too.
LAYOUT_CASES := $(sort $(wildcard tests/cases/layout/*.tcl))
check-layout-faults: $(PLACED_ODB)
	@test -n "$(LAYOUT_CASES)" || { echo "FAIL no cases in tests/cases/layout"; exit 1; }
	@mkdir -p $(FLOW_DIR)/faults
	@for case in $(LAYOUT_CASES); do \
	    name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(FLOW_DIR)/faults/$$name.log; \
	    CHECK_FAULT=$$case $(TIMEOUT) $(call pnr_run,flow/ci_checks.tcl) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$expect" $$log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$expect" $$log | cut -c1-160)"; \
	    else \
	        echo "FAIL $$name: the check did not fail on $$expect (exit $$status)"; exit 1; \
	    fi; \
	done

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# The sign-off feed points follow the bump map and the final M9 straps; the committed
# file must equal what the grid stage gives.
FEED_POINTS := signoff/acu.sources.toml
.PHONY: feed-points check-feed-points
feed-points: $(FEED_POINTS_CSV)
	python3 flow/feed_points.py $(FEED_POINTS_CSV) > $(FEED_POINTS)
check-feed-points: $(FEED_POINTS_CSV)
	@python3 flow/feed_points.py $(FEED_POINTS_CSV) | cmp -s - $(FEED_POINTS) \
	    && echo "PASS feed points: $(FEED_POINTS) follows the bump map" \
	    || { echo "FAIL feed points: $(FEED_POINTS) differs from the grid stage's feed points (make feed-points)"; exit 1; }

# the comparison must fail on a sources file with one point moved
check-feed-points-faults: $(FEED_POINTS_CSV)
	@mkdir -p $(FLOW_DIR)/faults
	@sed -f tests/cases/feed_points/moved_point.sed $(FEED_POINTS) > $(FLOW_DIR)/faults/sources.toml
	@cmp -s $(FEED_POINTS) $(FLOW_DIR)/faults/sources.toml && { echo "FAIL moved_point.sed changed nothing"; exit 1; } || true
	@if $(MAKE) --no-print-directory check-feed-points FEED_POINTS=$(FLOW_DIR)/faults/sources.toml > $(FLOW_DIR)/faults/feed_points.log 2>&1; then \
	    echo "FAIL moved_point.sed: the feed-point check passed"; exit 1; \
	else \
	    echo "PASS moved_point.sed: $$(grep -m1 '^FAIL' $(FLOW_DIR)/faults/feed_points.log | cut -c1-120)"; \
	fi
.PHONY: check-feed-points-faults

# Sign-off of the whole block from a clean checkout: every stage to GDS, the
# command in both workload variants, one at a time, and the project's own
# scripts. Each part runs even when an earlier one fails; the target fails
# if any did.
SIGNOFF_OWN := scan-shift four-state-reset check-targets
# A whole run of this block takes most of the memory at more cores.
SIGNOFF_JOBS := 6
signoff: final gds check-feed-points
	@status=0; \
	signoff run signoff/acu.toml -j $(SIGNOFF_JOBS) --out build/signoff/acu-func || status=1; \
	signoff run signoff/acu.toml -j $(SIGNOFF_JOBS) -D variant=shift --out build/signoff/acu-shift || status=1; \
	for target in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status
.PHONY: signoff

# integration: the README's test command
# The RTL checks and the layout part share no file, so they run side by side.
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
.PHONY: ci

ci-function:
	signoff run signoff/acu.toml --only $(CI_CHECKS) --out build/ci/function
.PHONY: ci-function

ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 equiv
	signoff run signoff/acu.toml --early $(PLACED_DEF) --out build/ci/early
	$(MAKE) -j1 check-floorplan
.PHONY: ci-layout

# equivalence of the placed netlist, after the flow variables it reads
-include tools/equiv.mk

# simulations of the final netlist
-include tests/sim.mk

# GDS and the hand-off views
-include flow/handoff.mk

# targets that the sign-off command does not measure
-include tests/targets.mk
