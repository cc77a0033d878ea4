# Targets of the specification that the sign-off command leaves to the project

TARGETS_DEF ?= $(FLOW_DIR)/final/acu.def
TARGETS_START_DEF ?= $(FLOW_DIR)/floorplan/acu.def
TARGETS_CHAINS ?= $(FLOW_DIR)/final/handoff/scan_chains.csv
TARGETS_HOLD_BUFFERS ?= $(FLOW_DIR)/final/reports/hold_buffers.txt
TARGETS_SDC_DIR ?= sdc
# Skew is judged on wires extracted from the routed layout, as sign-off
# reads them; placement serves an unrouted one.
TARGETS_PARASITICS ?= extracted
TARGETS_JOBS ?= 3
TARGETS_OUT := $(FLOW_DIR)/targets

# $(1) DEF, $(2) chain map, $(3) hold-buffer list, $(4) settings, $(5) log
targets_run = CHECK_DEF=$(1) CHECK_START_DEF=$(TARGETS_START_DEF) CHECK_CHAINS=$(2) CHECK_HOLD_BUFFERS=$(3) \
    CHECK_SETTINGS=$(4) CHECK_SDC_DIR=$(TARGETS_SDC_DIR) CHECK_PARASITICS=$(TARGETS_PARASITICS) \
    $(TIMEOUT) $(call view_run,tests/check_targets.tcl) > $(5) 2>&1

# A missing input fails its items, so this needs no build of its own.
.PHONY: check-targets check-targets-faults
check-targets:
	@mkdir -p $(TARGETS_OUT)
	@log=$(TARGETS_OUT)/check_targets.log; \
	$(call targets_run,$(TARGETS_DEF),$(TARGETS_CHAINS),$(TARGETS_HOLD_BUFFERS),flow/settings.mk,$$log); \
	status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $$log; \
	tail -1 $$log | grep -qE '^[0-9]+ passed, 0 failed$$' && exit $$status; \
	tail -1 $$log | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' || { tail -5 $$log; exit 1; }; \
	$(call open_items,targets,$$log)

# Each case breaks one target on a copy of one input, with a sed script on
# the DEF (.sed) or on the chain map (.chains), or with a settings file
# (.settings). The check must fail on the item that the case names. A case
# whose item fails on the unbroken inputs too proves nothing, so the plain
# run goes alongside and such a case is marked.
TARGET_CASES := $(sort $(wildcard tests/cases/targets/*.sed tests/cases/targets/*.chains \
    tests/cases/targets/*.settings))
# The skew cases move flops away from their routed wires, which only the
# placement estimate follows.
check-targets-faults: override TARGETS_PARASITICS = placement
check-targets-faults:
	@test -n "$(TARGET_CASES)" || { echo "FAIL no cases in tests/cases/targets"; exit 1; }
	@mkdir -p $(TARGETS_OUT)/faults
	@out=$(TARGETS_OUT)/faults; \
	for case in plain $(TARGET_CASES); do \
	    name=$$(basename $$case); \
	    def=$(TARGETS_DEF); chains=$(TARGETS_CHAINS); settings=flow/settings.mk; \
	    case $$case in \
	        *.sed) def=$$out/$$name.def; sed -f $$case $(TARGETS_DEF) > $$def ;; \
	        *.chains) chains=$$out/$$name.csv; sed -f $$case $(TARGETS_CHAINS) > $$chains ;; \
	        *.settings) settings=$$case ;; \
	    esac; \
	    { $(call targets_run,$$def,$$chains,$(TARGETS_HOLD_BUFFERS),$$settings,$$out/$$name.log); echo $$? > $$out/$$name.status; \
	      [ $$def = $(TARGETS_DEF) ] || rm -f $$def; } & \
	    [ $$(jobs -rp | wc -l) -lt $(TARGETS_JOBS) ] || wait -n; \
	done; \
	wait; \
	failed=0; \
	for case in $(TARGET_CASES); do \
	    name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); log=$$out/$$name.log; \
	    note=""; grep -q "^FAIL $$expect:" $$out/plain.log && note=" (fails without the case too)"; \
	    if [ -n "$$expect" ] && [ "$$(cat $$out/$$name.status)" -ne 0 ] && grep -q "^FAIL $$expect:" $$log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$expect:" $$log | cut -c1-160)$$note"; \
	    else \
	        echo "FAIL $$name: the check did not fail on $$expect (exit $$(cat $$out/$$name.status))"; failed=1; \
	    fi; \
	done; \
	exit $$failed
