# ----------------------------------------------------------------------------
# eco.mk  Functional ECO 1 on the released top
# ----------------------------------------------------------------------------
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_CONES   := $(ECO1_DIR)/cones
ECO1_PATCHES  = eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)

# ============================================================================
# Patched sources, netlist and cones
# ============================================================================
# The copy is redone from rtl/ and tb/ whenever a source or a patch changes.
# A patch must apply exactly (no fuzz), so a stale patch stops the build here
# instead of leaving part of the change out.
ECO1_SRC_INPUTS = $(shell find rtl tb -type f | LC_ALL=C sort) $(ECO1_PATCHES)

.PHONY: eco1-src synth-eco1 cones-eco1 selftest-eco-cones

eco1-src:
	$(call flow_stage,$(ECO1_DIR)/src.hash,$(ECO1_SRC_INPUTS), \
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch" && \
	    patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	      || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	  done && \
	  sha256sum $(ECO1_PATCHES) > $(ECO1_SRC)/applied.txt, \
	  $(ECO1_SRC)/applied.txt)

# Same script, settings and constraints as the released top, so that every
# register the patch leaves alone keeps its name
ECO1_FILES = $(call SYNTH_FILES,retimer_eco1)

$(ECO1_SYNTH)/inputs.sha: eco1-src
	$(call synth_stamp,$(ECO1_FILES) constraints/retimer.sdc designs/retimer_eco1.json)

$(ECO1_SYNTH)/retimer.v: $(ECO1_SYNTH)/inputs.sha
	$(call synth_level,retimer,$(ECO1_FILES))

synth-eco1: $(ECO1_SYNTH)/retimer.v
	@$(PYTHON) scripts/eco_cones.py registers $(SYNTH_DIR)/retimer/retimer.v $< | tee $(ECO1_SYNTH)/registers.txt

# Changed registers and their cones, against the released netlist and the
# routed netlist that the layout stage edits
ECO1_RELEASED = $(SYNTH_DIR)/retimer/retimer.v
ECO1_ROUTED   = $(BUILD)/flow/retimer/final.v
ECO1_LIBS     = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/flow/lane/views/lane_slow.lib
ECO1_CONE_INPUTS = $(ECO1_RELEASED) $(ECO1_SYNTH)/retimer.v $(ECO1_ROUTED) $(ECO1_LIBS) scripts/eco_cones.py

cones-eco1: synth-eco1
	$(call flow_stage,$(ECO1_DIR)/cones.hash,$(ECO1_CONE_INPUTS), \
	  $(PYTHON) scripts/eco_cones.py cones $(ECO1_RELEASED) $(ECO1_SYNTH)/retimer.v \
	    --routed $(ECO1_ROUTED) $(addprefix --lib ,$(ECO1_LIBS)) --out $(ECO1_CONES), \
	  $(ECO1_CONES)/cones.json)

# The hidden case must be found by the proof, and a leaf that the routed
# netlist lacks must stop the script
ECO1_CASES     = tests/cases/eco_cones
ECO1_CASE_LIBS = $(filter-out %lane_slow.lib %fakeregfile_128x64.lib,$(ECO1_LIBS))

selftest-eco-cones:
	@mkdir -p $(ECO1_DIR)/selftest
	$(PYTHON) scripts/eco_cones.py cones $(ECO1_CASES)/released.v $(ECO1_CASES)/eco.v \
	  --routed $(ECO1_CASES)/final.v $(addprefix --lib ,$(ECO1_CASE_LIBS)) --out $(ECO1_DIR)/selftest/hidden
	diff $(ECO1_CASES)/changed.txt $(ECO1_DIR)/selftest/hidden/changed.txt
	@if $(PYTHON) scripts/eco_cones.py cones $(ECO1_CASES)/released.v $(ECO1_CASES)/eco.v \
	    --routed $(ECO1_CASES)/final_lost_leaf.v $(addprefix --lib ,$(ECO1_CASE_LIBS)) --out $(ECO1_DIR)/selftest/lost_leaf \
	    > $(ECO1_DIR)/selftest/lost_leaf.log 2>&1; then \
	  echo "selftest eco_cones: PASSED a routed netlist without a leaf"; exit 1; \
	elif ! grep -q '^ECO CONES FAIL' $(ECO1_DIR)/selftest/lost_leaf.log; then \
	  echo "selftest eco_cones: failed without a verdict"; tail -5 $(ECO1_DIR)/selftest/lost_leaf.log; exit 1; \
	else \
	  echo "selftest eco_cones: fails on its bad input: $$(grep -m1 -e 'not in the routed' $(ECO1_DIR)/selftest/lost_leaf.log)"; \
	fi

# ============================================================================
# Layout of the ECO on the released routed top
# ============================================================================
# Each stage is a session on the database of the stage before, and the
# released top's final database is the start. The lane is used unchanged.
ECO1_FLOW_BUILD := $(ECO1_DIR)/flow
ECO1_RESULTS    := $(ECO1_FLOW_BUILD)/results/asap7/retimer/eco1
ECO1_REPORTS    := $(ECO1_FLOW_BUILD)/reports/asap7/retimer/eco1
ECO1_LOGS       := $(ECO1_FLOW_BUILD)/logs/asap7/retimer/eco1
ECO1_CONE_DATA  ?= $(ECO1_CONES)/cones.json
ECO1_THREADS    := 8
TCLLIB_DIR      ?= $(shell echo 'package require json; puts [file dirname [file dirname [lindex [package ifneeded json [package present json]] end]]]' | tclsh)

ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/retimer/config.mk \
	SYNTH_NETLIST_FILES=$(abspath $(ECO1_SYNTH)/retimer.v) \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	WORK_HOME=$(abspath $(ECO1_FLOW_BUILD)) \
	FLOW_VARIANT=eco1 \
	PROJECT_ROOT=$(CURDIR) \
	FLOORPLAN_DIR=$(abspath $(FLOW_DATA)) \
	SYNTH_DIR=$(abspath $(BUILD)/synth) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_GDS=$(abspath $(FLOW_BUILD)/lane/final.gds) \
	ECO1_CONES=$(abspath $(ECO1_CONE_DATA)) \
	TCLLIB_DIR=$(TCLLIB_DIR) \
	NUM_CORES=$(ECO1_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR)

# One stage script on the ECO's database: $(1) script and log name
eco1_step = $(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_$(1).tcl RUN_LOG_NAME_STEM=eco1_$(1)

ECO1_COMMON        = flow/scripts/eco1_common.tcl
ECO1_IMPORT_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO1_CONE_DATA) \
	flow/scripts/eco1_import.tcl $(ECO1_COMMON) flow/retimer/config.mk tools/flow.mk
ECO1_PLACE_INPUTS  = $(ECO1_FLOW_BUILD)/import.hash flow/scripts/eco1_place.tcl flow/scripts/strips.tcl
ECO1_ROUTE_INPUTS  = $(ECO1_FLOW_BUILD)/place.hash flow/scripts/eco1_route.tcl
ECO1_REPAIR_INPUTS = $(ECO1_FLOW_BUILD)/route.hash flow/scripts/eco1_repair.tcl \
	flow/scripts/shift_scenes.tcl tools/router_settings.tcl $(HOLD_REPAIR_FILE)
ECO1_FINAL_INPUTS  = $(ECO1_FLOW_BUILD)/repair.hash flow/scripts/eco1_fill.tcl flow/scripts/eco1_report.tcl \
	flow/scripts/final_wires.tcl $(FLOW_BUILD)/lane/final.hash

.PHONY: eco1-import eco1-place eco1-route eco1-repair final-eco1 picture-route-eco1
eco1-import: final-retimer cones-eco1
	$(call flow_stage,$(ECO1_FLOW_BUILD)/import.hash,$(ECO1_IMPORT_INPUTS), \
	  mkdir -p $(ECO1_RESULTS) && \
	  cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_0_start.odb && \
	  cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_0_start.sdc && \
	  $(call eco1_step,import), \
	  $(ECO1_RESULTS)/eco1_1_import.odb)

eco1-place: eco1-import
	$(call flow_stage,$(ECO1_FLOW_BUILD)/place.hash,$(ECO1_PLACE_INPUTS), \
	  $(call eco1_step,place), \
	  $(ECO1_RESULTS)/eco1_2_place.odb)

eco1-route: eco1-place
	$(call flow_stage,$(ECO1_FLOW_BUILD)/route.hash,$(ECO1_ROUTE_INPUTS), \
	  $(call eco1_step,route), \
	  $(ECO1_RESULTS)/eco1_3_route.odb)

eco1-repair: eco1-route
	$(call flow_stage,$(ECO1_FLOW_BUILD)/repair.hash,$(ECO1_REPAIR_INPUTS), \
	  $(call eco1_step,repair), \
	  $(ECO1_RESULTS)/eco1_4_repair.odb)

# The flow's final report and GDS merge run on the filled database, as for
# the released top, and the products are copied beside the stages
final-eco1: eco1-repair final-lane
	$(call flow_stage,$(ECO1_FLOW_BUILD)/final.hash,$(ECO1_FINAL_INPUTS), \
	  $(call eco1_step,fill) && \
	  cp $(ECO1_RESULTS)/eco1_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO1_RESULTS)/eco1_0_start.sdc $(ECO1_RESULTS)/6_final.sdc && \
	  $(ECO1_FLOW) do-6_report && $(ECO1_FLOW) do-gds && \
	  $(call eco1_step,report) && \
	  cp $(ECO1_RESULTS)/6_final.odb $(ECO1_DIR)/final.odb && \
	  cp $(ECO1_RESULTS)/6_final.def $(ECO1_DIR)/final.def && \
	  cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DIR)/final.gds && \
	  cp $(ECO1_RESULTS)/6_final.v $(ECO1_DIR)/final.v && \
	  cp $(ECO1_RESULTS)/6_final.spef $(ECO1_DIR)/final.spef && \
	  cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_DIR)/final.sdc && \
	  cat $(ECO1_REPORTS)/eco1_summary.rpt, \
	  $(ECO1_DIR)/final.gds)

picture-route-eco1: final-eco1
	PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_PNG=$(ECO1_DIR)/retimer_eco1_route.png PICTURE_WIRES=1 \
	PICTURE_LEFS="$(PICTURE_LEFS) $(LANE_VIEWS)/lane.lef" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE) -exit -no_splash -threads $(FLOW_THREADS) scripts/layout_picture.tcl
	$(PALETTE) $(ECO1_DIR)/retimer_eco1_route.png -colors 16 PNG8:$(ECO1_DIR)/retimer_eco1_route.png

# ============================================================================
# Frozen-layout exceptions
# ============================================================================
# The removed, moved and new cells of the ECO come from the released and the
# ECO's DEF, and the sign-off configuration holds them as written here
ECO1_FROZEN = $(PYTHON) scripts/eco_frozen.py $(FLOW_BUILD)/retimer/final.def $(ECO1_DIR)/final.def \
	--cones $(ECO1_CONE_DATA) --toml signoff/retimer_eco1.toml

.PHONY: frozen-eco1 check-frozen-eco1 selftest-eco-frozen
frozen-eco1:
	$(ECO1_FROZEN)

check-frozen-eco1:
	$(ECO1_FROZEN) --check

# A list from another layout must fail the check
selftest-eco-frozen:
	@mkdir -p $(ECO1_DIR)/selftest
	@cp tests/cases/eco_frozen/stale.toml $(ECO1_DIR)/selftest/stale.toml
	@if $(PYTHON) scripts/eco_frozen.py tests/cases/eco_frozen/start.def tests/cases/eco_frozen/final.def \
	    --cones tests/cases/eco_frozen/cones.json --toml $(ECO1_DIR)/selftest/stale.toml --check \
	    > $(ECO1_DIR)/selftest/stale.log 2>&1; then \
	  echo "selftest eco_frozen: PASSED a stale list"; exit 1; \
	elif ! grep -q '^ECO FROZEN FAIL' $(ECO1_DIR)/selftest/stale.log; then \
	  echo "selftest eco_frozen: failed without a verdict"; cat $(ECO1_DIR)/selftest/stale.log; exit 1; \
	else \
	  echo "selftest eco_frozen: fails on its bad input: $$(cat $(ECO1_DIR)/selftest/stale.log)"; \
	fi
