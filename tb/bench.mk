# Testbench of acu: every run of tb/runs.txt in Verilator and in the
# four-state simulator, and the LANES_PER_REQ = 4 runs

BENCH_DIR      := build/bench
BENCH_SOURCES  := model/acu_ref.sv tb/acu_tb.sv
BENCH_INCLUDES := tb/acu_tests.sv
BENCH_DESIGN    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                  model/macros/fakeram7_256x256.v model/macros/fakeregfile_128x64.v
BENCH_CELLS    := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_SECONDS  := 40
# the design's default LANES_PER_REQ, which the bench must be told
BENCH_LANES     = $(shell sed -n 's/^ *parameter *LANES_PER_REQ *= *\([0-9]*\).*/\1/p' rtl/acu.v)
BENCH_VERILATOR = verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
                  --top-module acu_tb -Itb -Imodel --timescale 1ns/1ps

# Runs each line of a list and checks its log. A run passes when it exits
# with 0, no line reports a failure, and the last line that the bench
# printed is BENCH PASS. Simulators add lines of their own after it.
# $(1) command before the plusargs, $(2) log folder, $(3) list, $(4) budget in s or 0
define bench_runs
	@test -s $(3) || { echo "bench: no list $(3)"; exit 1; }
	@mkdir -p $(2)
	@fail=0; total=0; runs=0; \
	while read -r args; do \
	  case "$$args" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1) $$args +period_ns=1.0 > $$log 2>&1 < /dev/null; rc=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + ms)); runs=$$((runs + 1)); \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -qE 'BENCH FAIL|%Error|Assertion failed|^ERROR|\$$error' $$log; then \
	    verdict=pass; else verdict=FAIL; fail=1; fi; \
	  printf '%-22s %-4s %6d ms  %s\n' "$$name" $$verdict $$ms "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done < $(3); \
	echo "$$runs runs, $$total ms"; \
	[ $$runs -gt 0 ] || fail=1; \
	if [ $(4) -gt 0 ] && [ $$total -gt $$(( $(4) * 1000 )) ]; then echo "bench: over $(4) s"; fail=1; fi; \
	exit $$fail
endef

$(BENCH_DIR)/default/Vacu_tb: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_DESIGN) design.json
	@for cells in $(BENCH_CELLS); do test -f $$cells || { echo "bench: no cell models at $$cells"; exit 1; }; done
	@test -n '$(BENCH_LANES)' || { echo "bench: no LANES_PER_REQ default in rtl/acu.v"; exit 1; }
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+ACU_LANES_PER_REQ=$(BENCH_LANES) --Mdir $(@D) -o Vacu_tb $(addprefix -v ,$(BENCH_CELLS)) \
	  $(BENCH_SOURCES) $(BENCH_DESIGN) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# the bench's parameter reaches the design only in these builds
$(BENCH_DIR)/lanes%/Vacu_tb: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_DESIGN) design.json
	@for cells in $(BENCH_CELLS); do test -f $$cells || { echo "bench: no cell models at $$cells"; exit 1; }; done
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -GLANES_PER_REQ=$* +define+ACU_TB_PASS_LANES --Mdir $(@D) -o Vacu_tb $(addprefix -v ,$(BENCH_CELLS)) \
	  $(BENCH_SOURCES) $(BENCH_DESIGN) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/four_state.f: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_DESIGN) design.json
	@for cells in $(BENCH_CELLS); do test -f $$cells || { echo "bench: no cell models at $$cells"; exit 1; }; done
	@test -n '$(BENCH_LANES)' || { echo "bench: no LANES_PER_REQ default in rtl/acu.v"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' +incdir+tb +incdir+model +define+ACU_LANES_PER_REQ=$(BENCH_LANES) $(foreach cells,$(BENCH_CELLS),"-v $(cells)") \
	  $(BENCH_SOURCES) $(BENCH_DESIGN) > $@

.PHONY: bench bench-four-state bench-lanes4 bench-lanes8

bench: $(BENCH_DIR)/default/Vacu_tb
	$(call bench_runs,$< +verilator+quiet,$(BENCH_DIR)/logs,tb/runs.txt,$(BENCH_SECONDS))

# workload and a random run at either width, for the throughput of both
bench-lanes4 bench-lanes8: bench-lanes%: $(BENCH_DIR)/lanes%/Vacu_tb
	$(call bench_runs,$< +verilator+quiet,$(BENCH_DIR)/logs-lanes$*,tb/runs-lanes.txt,0)

# four_state_run comes from the simulator's settings in tools/
bench-four-state: $(BENCH_DIR)/four_state.f
	@test -n '$(call four_state_run,x,y)' || { echo "bench: four_state_run is not defined"; exit 1; }
	$(call bench_runs,$(call four_state_run,$<,acu_tb),$(BENCH_DIR)/logs-four-state,tb/runs.txt,$(BENCH_SECONDS))
