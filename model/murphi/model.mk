# Protocol model checking with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/../..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_FAULTS := $(MODEL_ROOT)/tests/cases/model
MODEL_NAMES := protocol pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR ?= rumur
MODEL_CC ?= cc
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --colour off

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }

# The verifier exits 0 only when it explored every state without an error.
# A time-out exits 124 and fails the same way.
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  src=$(MODEL_ROOT)/model/murphi/$$name.m; \
	  out=$(MODEL_BUILD)/$$name; \
	  $(RUMUR) $(RUMUR_FLAGS) -o $$out.c $$src; \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$out.log); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$out.log || [ -z "$$states" ]; then \
	    echo "model $$name: FAIL (exit $$status, see $$out.log)"; exit 1; \
	  fi; \
	  echo "model $$name: pass, $$states states in $$seconds s"; \
	done

# Each patch breaks one rule and names, on a line "Expect: MESSAGE", the
# error that the verifier must then report.
model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; count=0; for patch in $(MODEL_FAULTS)/*.patch; do \
	  [ -f "$$patch" ] || { echo "model-faults: no patches in $(MODEL_FAULTS)"; exit 1; }; \
	  fault=$$(basename $$patch .patch); \
	  target=$$(sed -n 's/^--- \([a-z_]*\.m\).*/\1/p' $$patch | head -n 1); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  [ -n "$$target" ] && [ -n "$$expect" ] || { echo "model-faults $$fault: patch has no target or Expect line"; exit 1; }; \
	  out=$(MODEL_BUILD)/faults/$$fault; \
	  patch -s -o $$out.m $(MODEL_ROOT)/model/murphi/$$target < $$patch; \
	  $(RUMUR) $(RUMUR_FLAGS) -o $$out.c $$out.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expect" $$out.log || ! grep -q 'error trace' $$out.log; then \
	    echo "model-faults $$fault: not caught (exit $$status, see $$out.log)"; exit 1; \
	  fi; \
	  echo "model-faults $$fault: caught, $$(grep -c '^Rule' $$out.log) steps to \"$$expect\""; \
	  count=$$((count + 1)); \
	done; \
	echo "model-faults: $$count caught"
