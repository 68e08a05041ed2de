# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------
CI_STEPS := signoff-ci test-model test-fifo sim-depths synth-lane synth-retimer place-lane eq-lane-placed early check-floorplan-lane

# Every step runs, so one failure does not hide the others, and the last line
# counts them.
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) -k --no-print-directory $$step SIGNOFF_CORES=12; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
