# ----------------------------------------------------------------------------
# synth.mk  gatesyn synthesis of the lane and the top
# ----------------------------------------------------------------------------
# make synth-lane | synth-retimer [SYNTH_VTS="LVT SLVT"]

SYNTH_DIR   := $(BUILD)/synth
SYNTH_VTS   ?= LVT
SYNTH_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

LANE_FILES    := $(call SYNTH_FILES,lane)
RETIMER_FILES := $(call SYNTH_FILES,retimer)

export SYNTH_VTS

.PHONY: synth-lane synth-retimer synth-inputs

synth-lane:    $(SYNTH_DIR)/lane/lane.v
synth-retimer: $(SYNTH_DIR)/retimer/retimer.v

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a level
# is synthesized again after an edit and not after a mere touch or checkout.
define synth_stamp
	@mkdir -p $(@D)
	@{ echo "vts $(SYNTH_VTS)"; sha256sum $(1) tools/synth.tcl tools/synth.mk scripts/cell_count.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/lane/inputs.sha: synth-inputs
	$(call synth_stamp,$(LANE_FILES) constraints/lane.sdc designs/lane.json)

$(SYNTH_DIR)/retimer/inputs.sha: synth-inputs
	$(call synth_stamp,$(RETIMER_FILES) constraints/retimer.sdc designs/retimer.json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each level is built alone. The top reads the lane as a black box with the
# ports of its RTL, because the lane is hardened on its own.
define synth_level
	rm -f $@ $(@D)/synth.log
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(1) $(@D) constraints/$(1).sdc $(2) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-9]\|SDC-00" $(@D)/synth.log || true
	@grep -m1 -H "^Endpoint" $(@D)/paths_*.rpt
	$(PYTHON) scripts/cell_count.py $@ --top $(1) --json $(@D)/counts.json | tee $(@D)/counts.txt
endef

$(SYNTH_DIR)/lane/lane.v: $(SYNTH_DIR)/lane/inputs.sha
	$(call synth_level,lane,$(LANE_FILES))

$(SYNTH_DIR)/retimer/retimer.v: $(SYNTH_DIR)/retimer/inputs.sha
	$(call synth_level,retimer,$(RETIMER_FILES))
