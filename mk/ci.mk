# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-ci
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory test-fifo
	$(MAKE) --no-print-directory place-lane
	$(MAKE) --no-print-directory eq-lane-placed
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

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
