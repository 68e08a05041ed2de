# ----------------------------------------------------------------------------
# route.mk  Clock tree, routing and final layout of both levels
# ----------------------------------------------------------------------------
# Products of one level's final stage: $(1) level, $(2) results folder
define route_products
	cp $(2)/6_final.def $(FLOW_BUILD)/$(1)/final.def && \
	cp $(2)/6_final.gds $(FLOW_BUILD)/$(1)/final.gds && \
	cp $(2)/6_final.v $(FLOW_BUILD)/$(1)/final.v && \
	cp $(2)/6_final.spef $(FLOW_BUILD)/$(1)/final.spef && \
	cp $(2)/6_final.sdc $(FLOW_BUILD)/$(1)/final.sdc
endef

# Global route must finish without overflow: $(1) level
route_overflow = grep -h "^Total\|GRT-0018\|GRT-0116" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_1_grt.log | \
	tee $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/5_1_grt_summary.rpt && \
	! grep -q "GRT-0116" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_1_grt.log

# Picture of a routed level: $(1) level, $(2) results folder, $(3) extra LEFs
define route_picture
	PICTURE_DEF=$(2)/6_final.def PICTURE_PNG=$(FLOW_BUILD)/$(1)/$(1)_route.png PICTURE_WIRES=1 \
	PICTURE_LEFS="$(PICTURE_LEFS) $(3)" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE) -exit -no_splash -threads $(FLOW_THREADS) scripts/layout_picture.tcl
	$(PALETTE) $(FLOW_BUILD)/$(1)/$(1)_route.png -colors 16 PNG8:$(FLOW_BUILD)/$(1)/$(1)_route.png
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
LANE_CTS_INPUTS = $(FLOW_BUILD)/lane/place.hash flow/scripts/lane_cts.tcl flow/scripts/shift_scenes.tcl \
	flow/scripts/cts_done.tcl
LANE_GRT_INPUTS = $(FLOW_BUILD)/lane/cts.hash flow/scripts/route_wires.tcl \
	flow/scripts/global_route_done.tcl
LANE_ROUTE_INPUTS = $(FLOW_BUILD)/lane/grt.hash
LANE_FINAL_INPUTS = $(FLOW_BUILD)/lane/route.hash flow/scripts/final_wires.tcl
LANE_FLOW = $(call flow_make,lane,$(LANE_NETLIST),$(LANE_SDC))

.PHONY: cts-lane route-lane final-lane picture-route-lane
cts-lane: place-lane
	$(call flow_stage,$(FLOW_BUILD)/lane/cts.hash,$(LANE_CTS_INPUTS), \
	  $(LANE_FLOW) do-cts, \
	  $(LANE_RESULTS)/4_cts.odb)

route-lane: cts-lane
	$(call flow_stage,$(FLOW_BUILD)/lane/grt.hash,$(LANE_GRT_INPUTS), \
	  $(LANE_FLOW) do-grt && $(call route_overflow,lane), \
	  $(LANE_RESULTS)/5_1_grt.odb)
	$(call flow_stage,$(FLOW_BUILD)/lane/route.hash,$(LANE_ROUTE_INPUTS), \
	  $(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $(LANE_RESULTS)/5_route.odb)

final-lane: route-lane
	$(call flow_stage,$(FLOW_BUILD)/lane/final.hash,$(LANE_FINAL_INPUTS), \
	  $(LANE_FLOW) do-finish && $(LANE_FLOW) do-gds && \
	  $(call route_products,lane,$(LANE_RESULTS)), \
	  $(FLOW_BUILD)/lane/final.gds)

picture-route-lane: final-lane
	$(call route_picture,lane,$(LANE_RESULTS),)

# ----------------------------------------------------------------------------
# Retimer
# ----------------------------------------------------------------------------
TOP_CTS_INPUTS = $(FLOW_BUILD)/retimer/place.hash flow/scripts/retimer_cts.tcl flow/scripts/shift_scenes.tcl \
	flow/scripts/retimer_cts_done.tcl flow/scripts/sram_clocks.tcl \
	flow/scripts/cts_done.tcl flow/scripts/strips.tcl scripts/view_insertion.tcl $(HOLD_REPAIR_FILE)
TOP_GRT_INPUTS = $(FLOW_BUILD)/retimer/cts.hash flow/scripts/route_wires.tcl \
	flow/scripts/retimer_route_wires.tcl flow/scripts/global_route_done.tcl \
	flow/scripts/retimer_global_route_done.tcl flow/scripts/strips.tcl $(HOLD_REPAIR_FILE)
TOP_ROUTE_INPUTS = $(FLOW_BUILD)/retimer/grt.hash
TOP_ECO_INPUTS = $(FLOW_BUILD)/retimer/route.hash flow/scripts/eco.tcl $(HOLD_REPAIR_FILE)
TOP_FINAL_INPUTS = $(FLOW_BUILD)/retimer/eco.hash flow/scripts/final_wires.tcl \
	$(FLOW_BUILD)/lane/final.hash
TOP_FLOW = $(call flow_make,retimer,$(TOP_NETLIST),$(TOP_SDC))

.PHONY: cts-retimer route-retimer eco-retimer final-retimer picture-route-retimer
cts-retimer: place-retimer
	$(call flow_stage,$(FLOW_BUILD)/retimer/cts.hash,$(TOP_CTS_INPUTS), \
	  $(TOP_FLOW) do-cts, \
	  $(TOP_RESULTS)/4_cts.odb)

route-retimer: cts-retimer
	$(call flow_stage,$(FLOW_BUILD)/retimer/grt.hash,$(TOP_GRT_INPUTS), \
	  $(TOP_FLOW) do-grt && $(call route_overflow,retimer), \
	  $(TOP_RESULTS)/5_1_grt.odb)
	$(call flow_stage,$(FLOW_BUILD)/retimer/route.hash,$(TOP_ROUTE_INPUTS), \
	  $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $(TOP_RESULTS)/5_route.odb)

# The repair on the routed database reads the filled route and writes the
# database that the final stage takes
eco-retimer: route-retimer
	$(call flow_stage,$(FLOW_BUILD)/retimer/eco.hash,$(TOP_ECO_INPUTS), \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco, \
	  $(TOP_RESULTS)/5_route.odb)

final-retimer: eco-retimer final-lane
	$(call flow_stage,$(FLOW_BUILD)/retimer/final.hash,$(TOP_FINAL_INPUTS), \
	  $(TOP_FLOW) do-finish && $(TOP_FLOW) do-gds && \
	  $(call route_products,retimer,$(TOP_RESULTS)), \
	  $(FLOW_BUILD)/retimer/final.gds)

picture-route-retimer: final-retimer
	$(call route_picture,retimer,$(TOP_RESULTS),$(LANE_VIEWS)/lane.lef)

# Large picture of the routed top with its SRAMs, clock gates and spare
# groups marked. The layout and lane view can be another build's.
PICTURE_LARGE_DEF  ?= $(FLOW_BUILD)/retimer/final.def
PICTURE_LARGE_LANE ?= $(LANE_VIEWS)/lane.lef
PICTURE_LARGE      := $(FLOW_BUILD)/retimer/retimer_route_large
PICTURE_LEGEND     := 290

.PHONY: picture-large-retimer
picture-large-retimer:
	@mkdir -p $(dir $(PICTURE_LARGE))
	PICTURE_DEF=$(PICTURE_LARGE_DEF) PICTURE_LEFS="$(PICTURE_LEFS) $(PICTURE_LARGE_LANE)" \
	PICTURE_PNG=$(PICTURE_LARGE)_layout.png PICTURE_MARKS=$(PICTURE_LARGE).mvg \
	PICTURE_RESOLUTION=0.1 PICTURE_LEGEND=$(PICTURE_LEGEND) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE) -exit -no_splash -threads $(FLOW_THREADS) scripts/layout_marks.tcl
	$(PALETTE) $(PICTURE_LARGE)_layout.png -background black -gravity south -splice 0x$(PICTURE_LEGEND) +gravity \
	  -draw "$$(cat $(PICTURE_LARGE).mvg)" +dither -colors 128 -strip PNG8:$(PICTURE_LARGE).png

# ----------------------------------------------------------------------------
# Placed cells by kind
# ----------------------------------------------------------------------------
.PHONY: placed-cells-retimer selftest-placed-cells
placed-cells-retimer:
	$(PYTHON) scripts/placed_cells.py --masters $(FLOW_BUILD)/retimer/final.def

# Hold buffers and delay cells of the top, against release 1.3's target
TOP_HOLD_CELLS_MAX ?= 1000

.PHONY: check-cells-retimer
check-cells-retimer:
	$(PYTHON) scripts/placed_cells.py --masters --max hold_buffers=$(TOP_HOLD_CELLS_MAX) $(FLOW_BUILD)/retimer/final.def

# A component without a placement status must stop the count, and so must
# a kind over its limit
selftest-placed-cells:
	$(call checks_must_fail,placed_cells,$(PYTHON) scripts/placed_cells.py tests/cases/placed_cells/unplaced.def,has no placement status)
	$(call checks_must_fail,placed_cells_limit,$(PYTHON) scripts/placed_cells.py --max hold_buffers=2 tests/cases/placed_cells/hold_over.def,PLACED CELLS: FAIL)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARES_DEF   ?= $(FLOW_BUILD)/retimer/final.def
SPARES_LEFS  := $(addprefix --lef ,$(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef))
SPARES_CASES := tests/cases/spare_cells
spare_check   = $(PYTHON) scripts/spare_cells.py $(1) --config $(2) $(SPARES_LEFS)

.PHONY: check-spares-retimer selftest-spare-cells
check-spares-retimer:
	$(call spare_check,$(SPARES_DEF),flow/retimer/config.mk)

# The good case, with one flop in another flavour and a hold buffer in its
# chain, must pass, and each damaged copy must fail on its fault
selftest-spare-cells:
	$(call spare_check,$(SPARES_CASES)/good.def,$(SPARES_CASES)/plan.mk)
	$(call checks_must_fail,spare_missing,$(call spare_check,$(SPARES_CASES)/missing.def,$(SPARES_CASES)/plan.mk),spare_0_1_nor is missing)
	$(call checks_must_fail,spare_unplaced,$(call spare_check,$(SPARES_CASES)/unplaced.def,$(SPARES_CASES)/plan.mk),spare_0_0_buf is not placed)
	$(call checks_must_fail,spare_output,$(call spare_check,$(SPARES_CASES)/output_connected.def,$(SPARES_CASES)/plan.mk),spare_0_0_nand/Y output connected)
	$(call checks_must_fail,spare_floating,$(call spare_check,$(SPARES_CASES)/floating_input.def,$(SPARES_CASES)/plan.mk),spare_0_1_flop/CLK input left floating)
	$(call checks_must_fail,spare_cell,$(call spare_check,$(SPARES_CASES)/wrong_cell.def,$(SPARES_CASES)/plan.mk),spare_0_1_nand is NAND2xp5)
	$(call checks_must_fail,spare_off_chain,$(call spare_check,$(SPARES_CASES)/off_chain.def,$(SPARES_CASES)/plan.mk),spare_0_0_flop/SI is on no scan chain)
	$(call checks_must_fail,spare_gated_clock,$(call spare_check,$(SPARES_CASES)/gated_clock.def,$(SPARES_CASES)/plan.mk),spare_0_1_flop/CLK on gated_clock)
