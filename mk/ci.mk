# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------
CI_DIR := $(BUILD)/ci

# Steps, in the order of their logs
CI_STEPS := signoff-ci-lane signoff-ci-lane-mutants signoff-ci-retimer signoff-ci-retimer-coverage \
	signoff-ci-retimer-mutants \
	test-model test-fifo sim-depths \
	synth-lane synth-retimer place-lane eq-lane-placed early-lane early-retimer check-floorplan-lane \
	prove-idle-lanes selftest-prove

# ============================================================================
# Queues
# ============================================================================
# The steps run in five queues side by side, one step at a time in each. A
# step that reads what another step builds stands after it in the same queue.
# Every tool in a queue is pinned to the queue's width, and the widths add up
# to the 15 cores of the CI machine. Each check that simulates builds a bench
# of its own, and most of a build is one long compiler job, so the top's
# plain bench, its coverage bench and each level's mutated bench build side
# by side in queues of their own. The lane builds only its coverage bench,
# and the short steps follow it. The FIFO depth runs follow the top's plain
# bench, since the depth-8 and depth-24 runs of hold_drops take minutes.
# Synthesis keeps its own four threads for its few seconds.
CI_QUEUES := top lane bench cover rest

CI_QUEUE_top   := signoff-ci-retimer-mutants
CI_QUEUE_lane  := signoff-ci-lane-mutants test-model test-fifo
CI_QUEUE_bench := signoff-ci-retimer sim-depths
CI_QUEUE_cover := signoff-ci-retimer-coverage
CI_QUEUE_rest  := signoff-ci-lane synth-lane place-lane eq-lane-placed check-floorplan-lane early-lane \
	synth-retimer early-retimer prove-idle-lanes selftest-prove

CI_WIDTH_top   ?= 5
CI_WIDTH_lane  ?= 3
CI_WIDTH_bench ?= 3
CI_WIDTH_cover ?= 2
CI_WIDTH_rest  ?= 2

# Thread settings of a queue: $(1) width
ci_threads = SIGNOFF_CORES=$(1) FLOW_THREADS=$(1) EQ_LANE_THREADS=$(1) \
	SIM_THREADS=$(if $(filter 1,$(1)),1,2) DEPTH_JOBS=$(if $(filter 1 2,$(1)),$(1),3)

# ============================================================================
# Landing run
# ============================================================================
# Every step runs, so one failure does not hide the others. Each step writes
# its own log, exit status and times, and the logs are printed in the order
# of CI_STEPS once all queues end. A step without a status counts as failed.
.PHONY: ci $(addprefix ci-queue-,$(CI_QUEUES))
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	for queue in $(CI_QUEUES); do $(MAKE) --no-print-directory ci-queue-$$queue & done; \
	wait; \
	echo "all queues $$(( $$(date +%s) - start )) s" > $(CI_DIR)/wall.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CI_DIR)/$$step.log 2>/dev/null || echo "no log"; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "=== times (s): step, queue, wall, cpu"; \
	for step in $(CI_STEPS); do cat $(CI_DIR)/$$step.time 2>/dev/null || echo "$$step  none"; done; \
	cat $(CI_DIR)/wall.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One queue: each step with its status and its wall and processor seconds
$(addprefix ci-queue-,$(CI_QUEUES)): ci-queue-%:
	@mkdir -p $(CI_DIR)
	@for step in $(CI_QUEUE_$*); do \
	  TIMEFORMAT="%R %U %S"; \
	  { time $(MAKE) -k --no-print-directory $$step $(call ci_threads,$(CI_WIDTH_$*)) \
	      > $(CI_DIR)/$$step.log 2>&1; echo $$? > $(CI_DIR)/$$step.status; } 2> $(CI_DIR)/$$step.seconds; \
	  read wall user system < $(CI_DIR)/$$step.seconds; \
	  printf '%-24s %-5s %7.0f %7.0f\n' $$step $* $$wall $$(echo "$$user + $$system" | bc) > $(CI_DIR)/$$step.time; \
	  if [ "$$(cat $(CI_DIR)/$$step.status)" = 0 ]; then echo "$$step passed"; else echo "$$step FAILED"; fi; \
	done

# Reference model tests
.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Netlist of the placed lane, for the equivalence proof
$(BUILD)/flow/lane/placed.v: $(BUILD)/flow/lane/placed.def scripts/def_netlist.tcl
	NETLIST_DEF=$< NETLIST_V=$@ NETLIST_LEFS="$(PICTURE_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(BUILD)/flow/lane/placed_netlist.log 2>&1 || \
	  { tail -20 $(BUILD)/flow/lane/placed_netlist.log; exit 1; }

.PHONY: eq-lane-placed
eq-lane-placed: $(BUILD)/flow/lane/placed.v
	$(MAKE) --no-print-directory eq-lane EQ_LANE_NETLIST=$<
