# ----------------------------------------------------------------------------
# sim.mk  Testbench runs and the FIFO unit test
# ----------------------------------------------------------------------------
SIM_DIR     := $(BUILD)/tb
SIM_THREADS ?= 2
VERILATOR   ?= verilator

# Sources, from the design description
design_field = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/retimer.json')); print($(1))")

SIM_RTL     := $(call design_field,' '.join(d['files']))
SIM_MODELS  := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH   := $(call design_field,' '.join(d['bench']['files']))
SIM_TOP     := $(call design_field,d['bench']['top'])
SIM_RUNS    := $(call design_field,' '.join(p.partition('=')[2] for p in d['bench']['plusargs']))
SIM_PERIOD  := $(call design_field,d['clocks'][0]['period_ns'])
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_INCLUDES := $(wildcard tb/*.svh)

FIFO_DEPTHS  := 8 12 24
# The test brings its own synchronizer, which draws the resolution time
FIFO_SOURCES := rtl/retimer_pkg.sv rtl/common/cdc_fifo.sv tests/cdc_fifo_tb.sv
FIFO_SEED    ?= 1

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -j $(SIM_THREADS) --threads 1

# Content stamps, so that a build is redone only when a source changes
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

$(SIM_DIR)/verilator/sources.sha: FORCE
	$(call stamp,$@,$(SIM_SOURCES) $(SIM_INCLUDES))

$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_DIR)/verilator/sources.sha
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(SIM_TOP) -Itb \
	  --Mdir $(SIM_DIR)/verilator/obj -o $(abspath $@) $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -40 $(SIM_DIR)/verilator/build.log; exit 1; }

# Every run, as sign-off runs them; a run passes only on a last line of BENCH PASS
.PHONY: sim
sim: $(SIM_DIR)/verilator/V$(SIM_TOP)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-12s PASS  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/             /'; \
	done; \
	printf 'all runs      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# FIFO unit test, one top per depth
FIFO_BINS := $(foreach depth,$(FIFO_DEPTHS),$(SIM_DIR)/fifo/depth$(depth)/Vcdc_fifo_tb)

$(SIM_DIR)/fifo/sources.sha: FORCE
	$(call stamp,$@,$(FIFO_SOURCES))

$(SIM_DIR)/fifo/depth%/Vcdc_fifo_tb: $(SIM_DIR)/fifo/sources.sha
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module cdc_fifo_tb -DFIFO_DEPTH=$* \
	  --Mdir $(@D)/obj -o $(abspath $@) $(FIFO_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

.PHONY: test-fifo
test-fifo: $(FIFO_BINS)
	@failed=0; \
	for depth in $(FIFO_DEPTHS); do \
	  log=$(SIM_DIR)/fifo/depth$$depth/run.log; \
	  $(SIM_DIR)/fifo/depth$$depth/Vcdc_fifo_tb +seed=$(FIFO_SEED) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "cdc_fifo depth $$depth  PASS"; \
	  else \
	    echo "cdc_fifo depth $$depth  FAIL"; grep -m5 'BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
