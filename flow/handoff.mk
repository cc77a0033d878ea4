# GDS and the hand-off views of the final layout

# GDS
GDS_DEF ?= $(FLOW_DIR)/final/acu.def
GDS_OUT ?= $(FLOW_DIR)/final/acu.gds
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout for the memories, which stay empty cells.
GDS_ALLOW_EMPTY ?= fake.*
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# hand-off views
HANDOFF_DIR ?= $(patsubst build/flow%,build/handoff%,$(FLOW_DIR))
HANDOFF_WORK ?= $(FLOW_DIR)/handoff
HANDOFF_ODB ?= $(FLOW_DIR)/final/acu.odb
HANDOFF_GDS ?= $(GDS_OUT)
HANDOFF_NOTCH_PINS ?= $(FLOW_DIR)/floorplan/handoff/notch_pins.csv
HANDOFF_SCAN_CHAINS ?= $(FLOW_DIR)/final/handoff/scan_chains.csv
HANDOFF_PIN_LAYERS ?= M1-M7
HANDOFF_VIEWS := acu.gds acu.lef acu.v acu_ss.lib acu_tt.lib acu_ff.lib acu_ss.spef acu_ff.spef \
    acu_func.sdc acu_shift.sdc acu_capture.sdc notch_pins.csv scan_chains.csv

.PHONY: gds handoff check-gds-faults check-handoff-faults
gds: $(GDS_OUT)
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@$(GDS_PYTHON) flow/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_VIEWS) --pin-layers $(HANDOFF_PIN_LAYERS)
	@for mode in func shift capture; do \
	    log=$(HANDOFF_WORK)/check_sdc_$$mode.log; \
	    PLACED_ODB=$(HANDOFF_ODB) SDC_FILE=$(HANDOFF_DIR)/acu_$$mode.sdc $(TIMEOUT) $(call pnr_run,flow/check_sdc.tcl) \
	        > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log | cut -c1-300 || tail -5 $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# merge
gds_run = $(GDS_PYTHON) flow/gds.py --def $(1) --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) \
    $(addprefix --cells ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' -o $(2)

$(GDS_OUT): $(GDS_DEF) flow/gds.py
	@mkdir -p $(@D)
	$(TIMEOUT) $(call gds_run,$<,$@) > $(@D)/gds.log 2>&1 || { grep -m5 '^Warning' $(@D)/gds.log; \
	    grep -E '^(FAIL|Traceback)' $(@D)/gds.log || tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^(gds|PASS)' $(@D)/gds.log
	@test -s $@

$(HANDOFF_DIR)/acu.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlist
$(HANDOFF_DIR)/acu.lef $(HANDOFF_DIR)/acu.v &: $(HANDOFF_ODB) flow/handoff_abstract.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(TIMEOUT) $(call pnr_run,flow/handoff_abstract.tcl) \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# The timing models are written from constraints without driving cells,
# which the model would count into every arc of the clock port.
$(HANDOFF_WORK)/sdc/acu_func.sdc: $(SDC_ALL)
	@mkdir -p $(@D)
	for sdc in $(SDC_ALL); do sed '/^ *set_driving_cell /d' $$sdc > $(@D)/$$(basename $$sdc) || exit 1; done
	@! grep -n set_driving_cell $(@D)/*.sdc

# Parasitics as sign-off extracts them, by the open extractor. The kit's
# rules hold one process corner, so every corner's view gets this file.
HANDOFF_SPEF := $(HANDOFF_WORK)/acu_extracted.spef
$(HANDOFF_SPEF): $(GDS_DEF) flow/extract.tcl flow/extraction.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(GDS_DEF) EXTRACT_SPEF=$@ $(TIMEOUT) $(call view_run,flow/extract.tcl) > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }

# Timing model, one session a corner, since with several corners loaded the
# fast model takes the slow clock-to-output times.
$(HANDOFF_DIR)/acu_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/sdc/acu_func.sdc flow/handoff_timing.tcl flow/setup.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/sdc/acu_func.sdc \
	HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_LIB=$@ \
	    $(TIMEOUT) $(call pnr_run,flow/handoff_timing.tcl) > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/acu_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode, read on the layout with its slow parasitics
$(HANDOFF_DIR)/acu_%.sdc: sdc/acu_%.sdc $(SDC_ALL) $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl \
    flow/setup.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_MODE_SDC=$< HANDOFF_SDC_OUT=$@ \
	    $(TIMEOUT) $(call pnr_run,flow/handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# pin order of the notch and chain-group map, as the flow wrote them
$(HANDOFF_DIR)/notch_pins.csv: $(HANDOFF_ODB) $(wildcard $(HANDOFF_NOTCH_PINS))
	@mkdir -p $(@D)
	@test -s $(HANDOFF_NOTCH_PINS) || { echo "FAIL no notch pin order at $(HANDOFF_NOTCH_PINS)"; exit 1; }
	cp $(HANDOFF_NOTCH_PINS) $@

$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_ODB) $(wildcard $(HANDOFF_SCAN_CHAINS))
	@mkdir -p $(@D)
	@test -s $(HANDOFF_SCAN_CHAINS) || { echo "FAIL no chain-group map at $(HANDOFF_SCAN_CHAINS)"; exit 1; }
	cp $(HANDOFF_SCAN_CHAINS) $@

# Each case breaks a copy of the final DEF, and the merge must stop on the
# item that the case names.
GDS_CASES := $(sort $(wildcard tests/cases/gds/*.sed))
check-gds-faults: $(GDS_DEF)
	@test -n "$(GDS_CASES)" || { echo "FAIL no cases in tests/cases/gds"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/faults
	@for case in $(GDS_CASES); do \
	    name=$$(basename $$case .sed); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    def=$(HANDOFF_WORK)/faults/$$name.def; log=$(HANDOFF_WORK)/faults/$$name.gds.log; \
	    sed -f $$case $(GDS_DEF) > $$def || exit 1; \
	    if cmp -s $(GDS_DEF) $$def; then echo "FAIL $$name: the case changed nothing"; exit 1; fi; \
	    $(TIMEOUT) $(call gds_run,$$def,$(HANDOFF_WORK)/faults/$$name.gds) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$expect" $$log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$expect" $$log | cut -c1-160)"; \
	    else \
	        echo "FAIL $$name: the merge did not stop on $$expect (exit $$status)"; exit 1; \
	    fi; \
	    rm -f $$def; \
	done

# Each case damages one view in a copy of the hand-off folder, and the
# check must fail on that view.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff/*.sed))
check-handoff-faults: handoff
	@test -n "$(HANDOFF_CASES)" || { echo "FAIL no cases in tests/cases/handoff"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	    name=$$(basename $$case .sed); view=$$(sed -n 's/^# view: //p' $$case); \
	    folder=$(HANDOFF_WORK)/faults/$$name; rm -rf $$folder && mkdir -p $$folder || exit 1; \
	    for file in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$file $$folder/$$file; done; \
	    rm $$folder/$$view && sed -f $$case $(HANDOFF_DIR)/$$view > $$folder/$$view || exit 1; \
	    $(GDS_PYTHON) flow/check_handoff.py $$folder $(HANDOFF_VIEWS) --pin-layers $(HANDOFF_PIN_LAYERS) \
	        > $$folder.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$view" $$folder.log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$view" $$folder.log | cut -c1-160)"; \
	    else \
	        echo "FAIL $$name: the check passed a broken $$view (exit $$status)"; exit 1; \
	    fi; \
	done
