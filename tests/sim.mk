# Simulations of the final netlist: a shift through every scan chain, and the
# functional reset from an unknown state, each with its bad inputs

FINAL_NETLIST ?= build/flow/final/acu.v
CHAIN_MAP ?= $(dir $(FINAL_NETLIST))handoff/scan_chains.csv
SIM_DIR := build/sims
SIM_TIMEOUT := timeout 900

SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_MODELS := $(sort $(wildcard $(SIM_KIT_CELLS)/asap7sc7p5t_*.v)) $(wildcard $(SIM_KIT_CELLS)/empty.v)
SIM_CELLS := $(SIM_DIR)/cells/cells.f
SIM_MACROS := model/macros/fakeram7_256x256.v model/macros/fakeregfile_128x64.v

.PHONY: scan-shift scan-shift-faults four-state-reset four-state-reset-faults

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are copies with the names changed.
$(SIM_CELLS): $(SIM_KIT_MODELS) tests/sim.mk
	@test -n "$(findstring _RVT_,$(SIM_KIT_MODELS))" || { echo "FAIL cell models: none in $(SIM_KIT_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(SIM_KIT_MODELS); do \
	    name=$$(basename $$model .v); cp $$model $(@D)/$$name.v; \
	    for vt in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/$${name}_$$vt.v; done; \
	done
	@for model in $(@D)/*.v; do echo "-v $$model"; done > $@

# The shell steps below write result lines into a log and never stop make
# themselves. sim_report then prints the lines and the count, and fails
# unless something passed and nothing failed.

# netlist, its cell models and the file list of a bench: $(1) netlist, $(2) bench, $(3) file list
define sim_prepare
	{ [ -s $(1) ] || { echo "FAIL netlist: no netlist at $(1), or it is empty"; false; }; } && \
	python3 -B tests/scan_shift/netlist.py cells $(1) $(SIM_DIR)/cells/*.v $(SIM_MACROS) && \
	tag_msb=$$(sed -n 's/^[[:space:]]*input[[:space:]]*\[\([0-9]*\):0\][[:space:]]*l1_ret_tag[[:space:]]*;.*/\1/p' $(1) | head -n 1) && \
	{ [ -n "$$tag_msb" ] || { echo "FAIL netlist: no l1_ret_tag bus in $(1)"; false; }; } && \
	{ echo "+define+ACU_TAG_W=$$((tag_msb + 1))"; cat $(SIM_CELLS); printf '%s\n' $(SIM_MACROS) $(1) $(2); } >> $(3)
endef

# simulation with the file list $(1), bench $(2), log $(3)
define sim_run
	{ $(SIM_TIMEOUT) $(call four_state_netlist_run,$(1),$(2)) > $(3) 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "FAIL simulation: exit $$status, see $(3)"; false; fi; }
endef

# $(1) netlist, $(2) chain map, $(3) folder
define scan_shift_steps
	rm -rf $(3); mkdir -p $(3); \
	{ python3 -B tests/scan_shift/chains.py prepare $(2) $(1) $(3) && \
	  cp $(3)/plusargs.f $(3)/files.f && \
	  $(call sim_prepare,$(1),tests/scan_shift/acu_shift_tb.sv,$(3)/files.f) && \
	  $(call sim_run,$(3)/files.f,acu_shift_tb,$(3)/simulation.log) && \
	  python3 -B tests/scan_shift/chains.py judge $(3) $(3)/observed.txt; \
	} > $(3)/result.log 2>&1
endef

# $(1) netlist, $(2) chain map, $(3) folder. Chain ends may stay unknown in
# functional mode, so the chain map, where there is one, names them to the bench.
define four_state_steps
	rm -rf $(3); mkdir -p $(3); \
	{ echo "+chained=$$(python3 -B tests/scan_shift/chains.py mask $(2))" > $(3)/files.f && \
	  $(call sim_prepare,$(1),tests/four_state/acu_reset_tb.sv,$(3)/files.f) && \
	  $(call sim_run,$(3)/files.f,acu_reset_tb,$(3)/simulation.log); \
	  grep -E '^(PASS|FAIL)' $(3)/simulation.log; \
	  grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(3)/simulation.log || \
	      echo "FAIL simulation: the bench gave no verdict, see $(3)/simulation.log"; \
	} > $(3)/result.log 2>&1
endef

define sim_report
	grep -E '^(PASS|FAIL|note:)' $(1); \
	passed=$$(grep -c '^PASS' $(1)); failed=$$(grep -c '^FAIL' $(1)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

scan-shift: $(SIM_CELLS)
	@start=$$(date +%s); $(call scan_shift_steps,$(FINAL_NETLIST),$(CHAIN_MAP),$(SIM_DIR)/scan_shift); \
	echo "scan shift of $(FINAL_NETLIST): $$(( $$(date +%s) - start )) s"; \
	$(call sim_report,$(SIM_DIR)/scan_shift/result.log)

four-state-reset: $(SIM_CELLS)
	@start=$$(date +%s); $(call four_state_steps,$(FINAL_NETLIST),$(CHAIN_MAP),$(SIM_DIR)/four_state); \
	echo "four-state reset of $(FINAL_NETLIST): $$(( $$(date +%s) - start )) s"; \
	$(call sim_report,$(SIM_DIR)/four_state/result.log)

# Each case makes a faulty copy of the netlist. The check must fail on it,
# naming the item that the case breaks.
# $(1) cases, $(2) steps of the check, $(3) folder
define sim_faults
	@test -n "$(1)" || { echo "FAIL no cases for $(3)"; exit 1; }
	@rm -rf $(3); mkdir -p $(3); \
	for case in $(1); do \
	    name=$$(basename $$case .py); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    dir=$(3)/$$name; netlist=$$dir/acu.v; mkdir -p $$dir; \
	    if [ -z "$$expect" ]; then echo "FAIL $$name: the case names no expected failure"; continue; fi; \
	    if ! python3 -B $$case $(FINAL_NETLIST) $(CHAIN_MAP) $$netlist > $$dir/case.log 2>&1; then \
	        echo "FAIL $$name: the faulty netlist was not made: $$(tail -n 1 $$dir/case.log)"; continue; \
	    fi; \
	    $(call $(2),$$netlist,$(CHAIN_MAP),$$dir/check); \
	    if grep -q "^FAIL $$expect:" $$dir/check/result.log; then \
	        echo "PASS $$name: $$(grep -m1 "^FAIL $$expect:" $$dir/check/result.log | cut -c1-200)"; \
	    else \
	        echo "FAIL $$name: the check did not fail on $$expect"; \
	    fi; \
	    rm -f $$netlist; \
	done > $(3)/result.log; \
	$(call sim_report,$(3)/result.log)
endef

SHIFT_CASES := $(sort $(wildcard tests/cases/scan_shift/*.py))
FOUR_STATE_CASES := $(sort $(wildcard tests/cases/four_state/*.py))

scan-shift-faults: $(SIM_CELLS)
	$(call sim_faults,$(SHIFT_CASES),scan_shift_steps,$(SIM_DIR)/faults/scan_shift)

four-state-reset-faults: $(SIM_CELLS)
	$(call sim_faults,$(FOUR_STATE_CASES),four_state_steps,$(SIM_DIR)/faults/four_state)
