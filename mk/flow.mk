# ----------------------------------------------------------------------------
# flow.mk  Floorplan, placement and partition views
# ----------------------------------------------------------------------------
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD    := $(BUILD)/flow
FLOW_DATA     := $(FLOW_BUILD)/floorplan
FLOW_THREADS  := 4
FLOW_PNR      ?= $(shell command -v openroad)
FLOW_PICTURE  ?= $(shell command -v openroad)
PALETTE       ?= convert
LANE_NETLIST  ?= $(BUILD)/synth/lane/lane.v
LANE_SDC      ?= constraints/lane.sdc
TOP_NETLIST   ?= $(BUILD)/synth/retimer/retimer.v
TOP_SDC       ?= constraints/retimer.sdc
LANE_RESULTS  := $(FLOW_BUILD)/lane/results/asap7/lane/base
TOP_RESULTS   := $(FLOW_BUILD)/retimer/results/asap7/retimer/base
LANE_VIEWS    := $(FLOW_BUILD)/lane/views
KIT_LEF       := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(KIT_LEF)/fakeregfile_128x64.lef

# Layout flow for one level: $(1) level, $(2) netlist, $(3) SDC
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	SYNTH_NETLIST_FILES=$(abspath $(2)) \
	SDC_FILE=$(abspath $(3)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	PROJECT_ROOT=$(CURDIR) \
	FLOORPLAN_DIR=$(abspath $(FLOW_DATA)) \
	SYNTH_DIR=$(abspath $(BUILD)/synth) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_GDS=$(abspath $(FLOW_BUILD)/lane/final.gds) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR)

# Placement summary with the global route's final congestion: $(1) level
flow_summary = grep -h "^Total \|GRT-0018" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/3_report.log \
	>> $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/3_place_summary.rpt && \
	cat $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/3_place_summary.rpt

# A stage runs when the hash of its inputs differs from its stamp or its
# product is missing, so a change anywhere upstream reaches it through the
# earlier stage's stamp.
# $(1) stamp, $(2) inputs, $(3) commands, $(4) product
define flow_stage
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ -f $(4) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  ( $(3) ) && echo $$hash > $(1); \
	fi; \
	test -f $(1)
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
LANE_FLOORPLAN_INPUTS = $(LANE_NETLIST) $(LANE_SDC) flow/lane/config.mk \
	$(FLOW_DATA)/lane.tcl $(FLOW_DATA)/lane.mk tools/flow.mk tools/router_settings.tcl \
	flow/scripts/tapcell.tcl flow/scripts/lane_pdn.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/floorplan_done.tcl
LANE_PLACE_INPUTS = $(FLOW_BUILD)/lane/floorplan.hash flow/scripts/pins.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/place_done.tcl flow/scripts/report_place.tcl
LANE_VIEW_INPUTS = $(FLOW_BUILD)/lane/final.hash flow/scripts/abstract.tcl flow/lane/config.mk \
	scripts/mode_arcs.py scripts/mode_views.py

# Case analysis of each mode in constraints/lane.sdc, and the arcs that the
# design is known to give one mode only. A change that breaks either belief
# stops the views.
LANE_MODES   := --mode func:scan_en=0,test_mode=0 --mode shift:scan_en=1,test_mode=1,rx_rst_n=1
LANE_EXPECT  := --expect 'phy_rx_*=func' --expect 'scan_in*=shift'
LANE_MODE_LIBS = $(foreach group,AO_%_TT_nldm_211120 INVBUF_%_TT_nldm_220122 OA_%_TT_nldm_211120 SIMPLE_%_TT_nldm_211120, \
	$(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)).lib.gz))
LANE_CORNERS := slow fast typical

.PHONY: floorplan-lane place-lane views-lane picture-lane
floorplan-lane: synth-lane
	@test -f $(LANE_NETLIST) || { echo "floorplan-lane: no netlist $(LANE_NETLIST)"; exit 1; }
	$(PYTHON) flow/floorplan.py lane --netlist $(LANE_NETLIST) --out $(FLOW_DATA)
	$(call flow_stage,$(FLOW_BUILD)/lane/floorplan.hash,$(LANE_FLOORPLAN_INPUTS), \
	  mkdir -p $(LANE_RESULTS) && \
	  cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v && \
	  cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc && \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) do-1_synth && \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) do-floorplan, \
	  $(LANE_RESULTS)/2_floorplan.odb)

place-lane: floorplan-lane
	$(call flow_stage,$(FLOW_BUILD)/lane/place.hash,$(LANE_PLACE_INPUTS), \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) do-place && \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report && \
	  $(call flow_summary,lane) && \
	  cp $(LANE_RESULTS)/3_place.def $(FLOW_BUILD)/lane/placed.def, \
	  $(LANE_RESULTS)/3_place.odb)

views-lane: final-lane
	$(call flow_stage,$(FLOW_BUILD)/lane/views.hash,$(LANE_VIEW_INPUTS), \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=3_abstract_slow && \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=3_abstract_fast && \
	  $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC)) run CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=3_abstract_typical && \
	  mkdir -p $(LANE_VIEWS) && \
	  $(PYTHON) scripts/mode_arcs.py --netlist $(FLOW_BUILD)/lane/final.v --top lane \
	    --view $(LANE_RESULTS)/lane_slow.lib --liberty $(LANE_MODE_LIBS) $(LANE_MODES) $(LANE_EXPECT) \
	    --work $(FLOW_BUILD)/lane/modes --out $(LANE_VIEWS)/lane_modes.json --holds $(LANE_VIEWS)/lane_holds.tsv \
	    > $(LANE_VIEWS)/lane_modes.txt; \
	  status=$$?; cat $(LANE_VIEWS)/lane_modes.txt; test $$status = 0 && \
	  $(PYTHON) scripts/mode_views.py --proof $(LANE_VIEWS)/lane_modes.json \
	    $(foreach corner,$(LANE_CORNERS),$(LANE_RESULTS)/lane_$(corner).lib=$(LANE_VIEWS)/lane_$(corner).lib) && \
	  cp $(LANE_RESULTS)/lane.lef $(LANE_VIEWS)/, \
	  $(LANE_VIEWS)/lane.lef)
	cp $(LANE_RESULTS)/lane_slow_insertion.txt $(LANE_RESULTS)/lane_fast_insertion.txt $(LANE_VIEWS)/

picture-lane: place-lane
	PICTURE_DEF=$(LANE_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/lane/lane_place.png \
	PICTURE_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE) -exit -no_splash -threads $(FLOW_THREADS) scripts/layout_picture.tcl
	$(PALETTE) $(FLOW_BUILD)/lane/lane_place.png -colors 16 PNG8:$(FLOW_BUILD)/lane/lane_place.png

# ----------------------------------------------------------------------------
# Retimer
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) flow/retimer/config.mk \
	$(FLOW_DATA)/retimer.tcl $(FLOW_DATA)/retimer.mk tools/flow.mk tools/router_settings.tcl $(FLOW_BUILD)/lane/views.hash \
	flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/retimer_pdn.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/floorplan_done.tcl flow/scripts/retimer_floorplan_done.tcl
TOP_PLACE_INPUTS = $(FLOW_BUILD)/retimer/floorplan.hash flow/scripts/pins.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/place_done.tcl flow/scripts/report_place.tcl \
	flow/scripts/strips.tcl flow/scripts/spares.tcl

.PHONY: floorplan-retimer place-retimer picture-retimer
floorplan-retimer: views-lane synth-retimer
	@test -f $(TOP_NETLIST) || { echo "floorplan-retimer: no netlist $(TOP_NETLIST)"; exit 1; }
	$(PYTHON) flow/floorplan.py retimer --netlist $(TOP_NETLIST) --out $(FLOW_DATA)
	$(call flow_stage,$(FLOW_BUILD)/retimer/floorplan.hash,$(TOP_FLOORPLAN_INPUTS), \
	  mkdir -p $(TOP_RESULTS) && \
	  cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	  $(call flow_make,retimer,$(TOP_NETLIST),$(TOP_SDC)) do-1_synth && \
	  $(call flow_make,retimer,$(TOP_NETLIST),$(TOP_SDC)) do-floorplan, \
	  $(TOP_RESULTS)/2_floorplan.odb)

place-retimer: floorplan-retimer
	$(call flow_stage,$(FLOW_BUILD)/retimer/place.hash,$(TOP_PLACE_INPUTS), \
	  $(call flow_make,retimer,$(TOP_NETLIST),$(TOP_SDC)) do-place && \
	  $(call flow_make,retimer,$(TOP_NETLIST),$(TOP_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report && \
	  $(call flow_summary,retimer) && \
	  cp $(TOP_RESULTS)/3_place.def $(FLOW_BUILD)/retimer/placed.def, \
	  $(TOP_RESULTS)/3_place.odb)

picture-retimer: place-retimer
	PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/retimer/retimer_place.png \
	PICTURE_LEFS="$(PICTURE_LEFS) $(LANE_VIEWS)/lane.lef" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE) -exit -no_splash -threads $(FLOW_THREADS) scripts/layout_picture.tcl
	$(PALETTE) $(FLOW_BUILD)/retimer/retimer_place.png -colors 16 PNG8:$(FLOW_BUILD)/retimer/retimer_place.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-lane check-floorplan-retimer
check-floorplan: check-floorplan-lane check-floorplan-retimer

check-floorplan-lane:
	$(PYTHON) scripts/check_floorplan.py lane --def $(LANE_RESULTS)/3_place.def \
	  --floorplan-def $(LANE_RESULTS)/2_floorplan.def --data $(FLOW_DATA)/lane.json \
	  --config flow/lane/config.mk --limits signoff/lane.limits.toml

check-floorplan-retimer:
	$(PYTHON) scripts/check_floorplan.py retimer --def $(TOP_RESULTS)/3_place.def \
	  --floorplan-def $(TOP_RESULTS)/2_floorplan.def --data $(FLOW_DATA)/retimer.json \
	  --config flow/retimer/config.mk --limits signoff/retimer.limits.toml
