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
SIM_DEFINES := $(call design_field,' '.join('-D' + name for name in d['bench'].get('defines', [])))
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_INCLUDES := $(wildcard tb/*.svh)

FIFO_DEPTHS  := 8 12 24
# The test brings its own synchronizer, which draws the resolution time
FIFO_SOURCES := rtl/retimer_pkg.sv rtl/common/cdc_fifo.sv tests/cdc_fifo_tb.sv
FIFO_SEED    ?= 1

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -j $(SIM_THREADS) --threads 1

# Content stamps, so that a build is redone only when a source or a define
# changes
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

$(SIM_DIR)/verilator/sources.sha: FORCE
	$(call stamp,$@,$(SIM_SOURCES) $(SIM_INCLUDES),$(SIM_DEFINES))

$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_DIR)/verilator/sources.sha
	$(VERILATOR) $(VERILATOR_FLAGS) $(SIM_DEFINES) --top-module $(SIM_TOP) -Itb \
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
	    printf '%-15s PASS  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-15s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/                /'; \
	done; \
	printf 'all runs         %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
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

# ----------------------------------------------------------------------------
# Workload at every accepted FIFO depth
# ----------------------------------------------------------------------------
# FIFO_DEPTH is a package constant, so each build reads a copy of the package
# with the depth replaced. A copy in which the replacement found nothing fails.
# These builds skip C++ optimization, which takes about 50 s a build instead
# of five minutes, for a workload run of about 15 s instead of 2.5 s. The
# depths build and run side by side, one thread each.
SIM_DEPTHS    := 8 16 24
DEPTH_JOBS    ?= 3
DEPTH_PACKAGE := rtl/retimer_pkg.sv
DEPTH_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1 --threads 1 \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
DEPTH_LOGS    := $(foreach depth,$(SIM_DEPTHS),$(SIM_DIR)/depth$(depth)/workload.log)
CROSSINGS     ?= slow
DEPTH_SLOW_LOGS := $(foreach depth,$(SIM_DEPTHS),$(SIM_DIR)/depth$(depth)/workload_$(CROSSINGS).log)

.PRECIOUS: $(SIM_DIR)/depth%/retimer_pkg.sv $(SIM_DIR)/depth%/V$(SIM_TOP)

$(SIM_DIR)/depth%/retimer_pkg.sv: $(SIM_DIR)/verilator/sources.sha
	@mkdir -p $(@D)
	sed -E 's/(localparam int FIFO_DEPTH +=) *[0-9]+;/\1 $*;/' $(DEPTH_PACKAGE) > $@
	@grep -Eq 'localparam int FIFO_DEPTH += $*;' $@ || { echo "no FIFO_DEPTH constant in $(DEPTH_PACKAGE)"; exit 1; }

$(SIM_DIR)/depth%/V$(SIM_TOP): $(SIM_DIR)/depth%/retimer_pkg.sv
	$(VERILATOR) $(DEPTH_FLAGS) $(SIM_DEFINES) --top-module $(SIM_TOP) -Itb \
	  --Mdir $(@D)/obj -o $(abspath $@) $< $(filter-out $(DEPTH_PACKAGE),$(SIM_SOURCES)) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# A run's verdict is read from its log, so a failing run still gives one.
# $(1) names the run and $(2) holds its own plusargs.
define depth_run
	@start=$$(date +%s.%N); \
	$< +test=$(1) $(2) +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	echo "RUN SECONDS $$(echo "$$(date +%s.%N) - $$start" | bc)" >> $@
endef

# Steps added after the workload at one depth: deep credits with reversals
# at depth 24, and read pauses at depth 8
DEPTH_STEPS_8  := pauses
DEPTH_STEPS_24 := credits

$(SIM_DIR)/depth%/workload.log: $(SIM_DIR)/depth%/V$(SIM_TOP) FORCE
	$(call depth_run,workload,$(if $(DEPTH_STEPS_$*),+steps=$(DEPTH_STEPS_$*)))

$(SIM_DIR)/depth%/workload_$(CROSSINGS).log: $(SIM_DIR)/depth%/V$(SIM_TOP) FORCE
	$(call depth_run,workload,+crossings=$(CROSSINGS))

# The read pauses at depth 8 once more at seed 6, whose stream phases put a
# steady crossbar hold where a transmit FIFO ran dry with a credit loop one
# core cycle longer (DR-85). The run must pass, and its figures are not the
# depth table's.
DEPTH_PAUSE_LOG := $(SIM_DIR)/depth8/pauses_seed6.log

$(DEPTH_PAUSE_LOG): $(SIM_DIR)/depth8/V$(SIM_TOP) FORCE
	$(call depth_run,workload,+steps=pauses +seed=6)

# Rejoins at each CREDITS value, and skip drops in drift while XBAR_APPLY is
# written back to back, at the smallest and the largest depth. At depth 8
# the reset value of CREDITS is DEPTH, so the sets start on 8 at four
# phases. Each hold_drops run takes about 220 us of traffic.
DEPTH_ENDS      := 8 24
DEPTH_END_RUNS  := join_credits hold_drops
DEPTH_END_LOGS  := $(foreach run,$(DEPTH_END_RUNS),$(foreach depth,$(DEPTH_ENDS),$(SIM_DIR)/depth$(depth)/$(run).log))

$(SIM_DIR)/depth%/join_credits.log: $(SIM_DIR)/depth%/V$(SIM_TOP) FORCE
	$(call depth_run,join_credits,)

$(SIM_DIR)/depth%/hold_drops.log: $(SIM_DIR)/depth%/V$(SIM_TOP) FORCE
	$(call depth_run,hold_drops,)

.PHONY: depth-logs depth-logs-slow
depth-logs: $(DEPTH_LOGS) $(DEPTH_PAUSE_LOG) $(DEPTH_END_LOGS)
depth-logs-slow: $(DEPTH_SLOW_LOGS)

# A depth run's log passes on a last line of BENCH PASS with no failure
# line. $(1) names the log.
depth_log_passed = { last=$$(grep -v -e '^- ' -e '^RUN SECONDS' $(1) | tail -1); \
	[ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); }

# Each depth must pass the run and carry 40 Gb/s a lane, 120 Gb/s wide and at
# most 30 ns of latency, as printed. A missing figure fails. $(1) names the
# log.
define depth_verdict
	@failed=0; \
	for depth in $(SIM_DEPTHS); do \
	  log=$(SIM_DIR)/depth$$depth/$(1).log; \
	  lane=$$(awk '$$1 == "FIGURE" && $$2 == "lane_gbps" {print $$3}' $$log); \
	  wide=$$(awk '$$1 == "FIGURE" && $$2 == "wide_gbps" {print $$3}' $$log); \
	  latency=$$(awk '$$1 == "FIGURE" && $$2 == "latency_ns" {print $$3}' $$log); \
	  seconds=$$(awk '$$1 == "RUN" && $$2 == "SECONDS" {print $$3}' $$log); \
	  if $(call depth_log_passed,$$log) \
	     && awk -v l="$$lane" -v w="$$wide" -v t="$$latency" \
	          'BEGIN { exit !(l != "" && w != "" && t != "" && l + 0 >= 40.00 && w + 0 >= 120.00 && t + 0 <= 30.00) }'; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf 'depth %-3s %s  lane %6s Gb/s  wide %6s Gb/s  latency %6s ns  %6.2f s\n' \
	    $$depth $$verdict "$${lane:-none}" "$${wide:-none}" "$${latency:-none}" "$${seconds:-0}"; \
	  [ $$verdict = PASS ] || grep -m1 -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/          /'; \
	done; \
	exit $$failed
endef

# The verdict of one run at DEPTH_ENDS, printed without stopping. $(1)
# names the run and $(2) describes it.
define depth_end_verdict
	@for depth in $(DEPTH_ENDS); do \
	  log=$(SIM_DIR)/depth$$depth/$(1).log; \
	  seconds=$$(awk '$$1 == "RUN" && $$2 == "SECONDS" {print $$3}' $$log); \
	  if $(call depth_log_passed,$$log); then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'depth %-3s %s  $(2)  %6.2f s\n' $$depth $$verdict "$${seconds:-0}"; \
	  [ $$verdict = PASS ] || grep -m1 -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/          /'; \
	done; true
endef

.PHONY: sim-depths sim-depths-slow
sim-depths:
	@$(MAKE) --no-print-directory -j $(DEPTH_JOBS) depth-logs
	@if $(call depth_log_passed,$(DEPTH_PAUSE_LOG)); then \
	  echo 'depth 8   PASS  read pauses at seed 6'; \
	else \
	  echo 'depth 8   FAIL  read pauses at seed 6'; \
	  grep -m1 -e 'BENCH FAIL' -e '%Error' $(DEPTH_PAUSE_LOG) | sed 's/^/          /' || true; \
	fi
	$(call depth_end_verdict,join_credits,rejoins at each CREDITS value)
	$(call depth_end_verdict,hold_drops,drops with crossbar holds)
	$(call depth_verdict,workload)
	@$(call depth_log_passed,$(DEPTH_PAUSE_LOG))
	@for log in $(DEPTH_END_LOGS); do $(call depth_log_passed,$$log) || exit 1; done

# The same with the synchronizers slowed: every one two cycles slow by
# default, or CROSSINGS=buses for the FIFO pointers and lane status alone,
# the case of DR-71 in the design review record
sim-depths-slow:
	@$(MAKE) --no-print-directory -j $(DEPTH_JOBS) depth-logs-slow
	$(call depth_verdict,workload_$(CROSSINGS))

# ----------------------------------------------------------------------------
# Every run at more seeds
# ----------------------------------------------------------------------------
# Without +seed the bench seeds itself from the run's name, so "default" is
# the sign-off run and the numbered seeds come on top. All runs share the one
# bench binary and go SEED_JOBS at a time, one thread each.
SIM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SEED_JOBS ?= 4
SEED_LOGS := $(foreach run,$(SIM_RUNS),$(foreach seed,default $(SIM_SEEDS),$(SIM_DIR)/seeds/$(run)/$(seed).log))

$(SIM_DIR)/seeds/%.log: $(SIM_DIR)/verilator/V$(SIM_TOP) FORCE
	@mkdir -p $(@D)
	@seed=$(notdir $*); \
	start=$$(date +%s.%N); \
	$< +test=$(notdir $(*D)) $$([ $$seed = default ] || echo +seed=$$seed) +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	echo "RUN SECONDS $$(echo "$$(date +%s.%N) - $$start" | bc)" >> $@

.PHONY: seed-logs
seed-logs: $(SEED_LOGS)

# The verdict of each run follows the rule of make sim
.PHONY: sim-seeds
sim-seeds: $(SIM_DIR)/verilator/V$(SIM_TOP)
	@total_start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -j $(SEED_JOBS) seed-logs; \
	failed=0; \
	printf '%-15s %-8s %-7s %8s  %s\n' run seed result seconds "first failure"; \
	for run in $(SIM_RUNS); do \
	  for seed in default $(SIM_SEEDS); do \
	    log=$(SIM_DIR)/seeds/$$run/$$seed.log; \
	    seconds=$$(awk '$$1 == "RUN" && $$2 == "SECONDS" {print $$3}' $$log); \
	    last=$$(grep -v -e '^- ' -e '^RUN SECONDS' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	      printf '%-15s %-8s %-7s %8.2f\n' $$run $$seed PASS "$${seconds:-0}"; \
	    else \
	      printf '%-15s %-8s %-7s %8.2f  %s\n' $$run $$seed FAIL "$${seconds:-0}" \
	        "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log | cut -c1-160)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	printf 'all runs and seeds  %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
