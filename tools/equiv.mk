# Equivalence of the placed netlist with the RTL

EQCHECK := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET := 900
EQUIV_TIMEOUT = timeout $$(( $(EQUIV_BUDGET) + 300 ))
EQUIV_MACROS := 12
EQUIV_CLOCKS := clk_sm clk_fab tclk0 tclk1 tclk2
# The scan step's clock multiplexers pass the functional clocks with
# test_mode low, and its chains end on the scan outputs, which the proof leaves out.
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_DROPPED := scan_out

# eqcheck refuses paths through the build link, so it runs in the real folder.
EQUIV_DIR ?= $(shell realpath -m build)/equiv/$(subst /,-,$(patsubst build/%,%,$(FLOW_DIR)))
EQUIV_PROOF := $(EQUIV_DIR)/proof
EQUIV_STAGES = $(dir $(NETLIST))stages
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv equiv-faults equiv-inputs

# Reference, placed netlist and job. The RTL is first compared with the
# synthesis stamp, so that an edit made after the flow ran is not reported
# as a fault of the netlist.
equiv-inputs: $(PLACED_ODB)
	@test -n '$(EQUIV_RTL)' || { echo "FAIL eqcheck: no files in design.json"; exit 1; }
	@for file in $(EQUIV_RTL); do \
	    grep -qxF "$$(sha256sum $$file)" $(STAMPS)/synth || { echo "FAIL eqcheck: $$file differs from the synthesized one"; exit 1; }; \
	done
	@rm -rf $(EQUIV_PROOF) && mkdir -p $(EQUIV_PROOF)/in
	$(TIMEOUT) $(SYNTH) ref --top acu $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES_PER_REQ=$(LANES_PER_REQ) \
	    --threads $(EQUIV_THREADS) --findings $(EQUIV_PROOF)/in/ref.findings --remove-port $(EQUIV_DROPPED) -o $(EQUIV_PROOF)/in/ref.v \
	    $(EQUIV_RTL) > $(EQUIV_PROOF)/ref.log 2>&1 || { tail -20 $(EQUIV_PROOF)/ref.log; exit 1; }
	NETLIST_ODB=$(PLACED_ODB) NETLIST_DROP_PORTS='$(EQUIV_DROPPED)*' NETLIST_VERILOG=$(EQUIV_PROOF)/in/placed.v $(TIMEOUT) $(call pnr_run,flow/netlist.tcl) \
	    > $(EQUIV_PROOF)/netlist.log 2>&1 || { tail -20 $(EQUIV_PROOF)/netlist.log; exit 1; }
	@test -s $(EQUIV_PROOF)/in/ref.v.boxes && test -s $(EQUIV_PROOF)/in/placed.v
	python3 tools/equiv.py job --top acu $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --hints $(EQUIV_STAGES) --threads $(EQUIV_THREADS) \
	    --budget $(EQUIV_BUDGET) -o $(EQUIV_PROOF)/job.yaml

equiv_verdict = python3 tools/equiv.py verdict --boxes $(EQUIV_MACROS) $(addprefix --constant ,$(EQUIV_CONSTANTS))

# Only exit 0 passes. Exit 2 (no answer within the budget) fails like a difference.
equiv: equiv-inputs
	@(cd $(EQUIV_PROOF) && $(EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	grep -h 'Verdict:' $(EQUIV_PROOF)/eqcheck.out | cut -c1-300; \
	$(equiv_verdict) --name eqcheck --report $(EQUIV_PROOF)/report.json --status $$status

# Each case damages a copy of the placed netlist, and the proof must find a
# difference (exit 1). A case that changes nothing fails too.
EQUIV_CASES := $(sort $(wildcard tests/cases/equiv/*.sed))
equiv-faults: equiv-inputs
	@test -n "$(EQUIV_CASES)" || { echo "FAIL no cases in tests/cases/equiv"; exit 1; }
	@for case in $(EQUIV_CASES); do \
	    name=$$(basename $$case .sed); folder=$(EQUIV_DIR)/faults/$$name; \
	    rm -rf $$folder && mkdir -p $$folder/in || exit 1; \
	    cp $(EQUIV_PROOF)/job.yaml $$folder/ && cp $(EQUIV_PROOF)/in/ref.v $(EQUIV_PROOF)/in/ref.v.boxes $$folder/in/ || exit 1; \
	    sed -f $$case $(EQUIV_PROOF)/in/placed.v > $$folder/in/placed.v || exit 1; \
	    if cmp -s $(EQUIV_PROOF)/in/placed.v $$folder/in/placed.v; then echo "FAIL $$name: the case changed nothing"; exit 1; fi; \
	    diff $(EQUIV_PROOF)/in/placed.v $$folder/in/placed.v | grep '^>' | head -3; \
	    (cd $$folder && $(EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    $(equiv_verdict) --name $$name --expect different --report $$folder/report.json --status $$status || exit 1; \
	done
