# ----------------------------------------------------------------------------
# sim.mk  Testbench runs in the team's four-state simulator
# ----------------------------------------------------------------------------
POPPY ?= poppy

$(SIM_DIR)/poppy/files.f: $(SIM_DIR)/verilator/sources.sha
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+tb --timescale 1ns/1ps $(SIM_DEFINES) $(abspath $(SIM_SOURCES)) > $@

.PHONY: sim-poppy
sim-poppy: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  $(POPPY) sim -f $< --top $(SIM_TOP) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/poppy/cache +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run  PASS"; \
	  else \
	    echo "$$run  FAIL  $$(grep -m1 -e 'BENCH FAIL' -e 'error' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: test-fifo-poppy
test-fifo-poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for depth in $(FIFO_DEPTHS); do \
	  log=$(SIM_DIR)/poppy/fifo_depth$$depth.log; \
	  $(POPPY) sim $(FIFO_SOURCES) -DFIFO_DEPTH=$$depth --top cdc_fifo_tb --seed $(FIFO_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +seed=$(FIFO_SEED) > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "cdc_fifo depth $$depth  PASS"; \
	  else \
	    echo "cdc_fifo depth $$depth  FAIL"; grep -m5 'BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
