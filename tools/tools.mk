# Tools of the flow and how each step calls them

SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad

# synthesis: netlist, report folder; the sources follow
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(LANES_PER_REQ) $(THREADS) $(RTL_FILES)

# place and route, one Tcl script a call
pnr_run = $(PNR) -exit $(1)

# the placer's own commands and options, which the layout scripts source
PNR_HOOKS := tools/pnr_hooks.tcl

# pictures come from the open viewer, as the placer draws none
view_run = env QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(VIEWER) -version
	@eqcheck --version
	@poppy --version
	@verilator --version

# four-state simulation: $(1) file list, $(2) top
four_state_run = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps

# four-state simulation of a gate-level netlist: the kit's cell models carry
# zero-limit timing checks, which are left out. $(1) file list, $(2) top
four_state_netlist_run = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify
