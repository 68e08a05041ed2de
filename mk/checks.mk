# ----------------------------------------------------------------------------
# checks.mk  The project's own checks beside sign-off
# ----------------------------------------------------------------------------
CHECKS_DIR     := $(BUILD)/checks
CHECKS_KIT     ?= $(FLOW_HOME)/platforms/asap7
CHECKS_TIMER   ?= sta
CHECKS_ROUTER  ?= openroad
CHECKS_FLAT_TIMER ?= $(CHECKS_TIMER)
CHECKS_TIMER_THREADS ?= 4
CHECKS_LANE    ?= $(BUILD)/flow/lane
CHECKS_TOP     ?= $(BUILD)/flow/retimer
CHECKS_CORNERS := SS FF

# Top level whose layout is checked: report name, sources and bench models
CHECKS_TOP_NAME  ?= retimer
CHECKS_DESIGN    ?= designs/retimer.json
CHECKS_MODELS    ?= tb/models

# Liberty of every threshold flavour at one corner, the SRAM last: $(1) corner
CHECKS_NLDM = $(CHECKS_KIT)/lib/NLDM
# Sequential cells; the default is the kit's copy
CHECKS_SEQ ?= $(CHECKS_NLDM)
checks_libs = $(foreach vt,RVT LVT SLVT, \
	$(CHECKS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECKS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECKS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECKS_SEQ)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CHECKS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CHECKS_NLDM)/fakeregfile_128x64.lib

CHECKS_LEFS = $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(CHECKS_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(CHECKS_KIT)/lef/fakeregfile_128x64.lef

# Cell models for netlist simulation, read where the kit keeps them
CHECKS_CELL_MODELS = $(wildcard $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(CHECKS_KIT)/verilog/stdcell/empty.v
CHECKS_VT_MODELS = $(CHECKS_DIR)/models/vt_models.v

# Timer session with the check's settings: $(1) script, $(2) log, $(3) settings
checks_time = env $(3) $(CHECKS_TIMER) -threads $(CHECKS_TIMER_THREADS) -no_splash -exit $(1) > $(2) 2>&1; \
	status=$$?; grep -v -e '^Warning' -e '^\[WARNING' -e '^\[INFO' $(2) | sed -n -e '/ERROR/p' -e '/^$$/,$$p'; \
	exit $$status

# A simulator binding comes from tools/checks.mk
define checks_need_simulator
	@if [ -z "$(checks_simulate)" ]; then echo "checks: no simulator binding (tools/checks.mk)"; exit 1; fi
endef

.PHONY: checks clock-report clock-report-cts slvt-share flat-timing ir-split ir-sources scan-shift reset-x selftest-checks
checks: clock-report slvt-share flat-timing ir-split scan-shift reset-x check-cells-retimer check-spares-retimer

# ============================================================================
# Clock report
# ============================================================================
CHECKS_CLOCK_LANE = CHECK_LEVEL=lane CHECK_SDC=constraints/lane.sdc \
	CHECK_NETLISTS="$(CHECKS_LANE)/final.v" CHECK_SPEF=$(CHECKS_LANE)/final.spef
CHECKS_CLOCK_TOP = CHECK_LEVEL=retimer CHECK_SDC=constraints/retimer.sdc \
	CHECK_NETLISTS="$(CHECKS_LANE)/final.v $(CHECKS_TOP)/final.v" \
	CHECK_SPEF=$(CHECKS_TOP)/final.spef CHECK_LANE_SPEF=$(CHECKS_LANE)/final.spef

# One session, whose report file holds only the tables and must end in a
# verdict: $(1) path without extension, $(2) settings
checks_clock_session = rm -f $(1).rpt; \
	env $(2) CHECK_REPORT=$(1).rpt $(CHECKS_TIMER) -threads $(CHECKS_TIMER_THREADS) -no_splash -exit \
	  scripts/clock_report.tcl > $(1).log 2>&1; \
	session=$$?; \
	if [ -f $(1).rpt ]; then cat $(1).rpt; else grep -e ERROR $(1).log | head -5; fi; \
	[ $$session = 0 ] && grep -q '^CLOCK REPORT .*: PASS$$' $(1).rpt

# Both corners of one level into one report: $(1) level, $(2) settings
define checks_clock_run
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_clock_session,$(CHECKS_DIR)/clock_report/$(1)_$$corner, \
	    $(2) CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	$(call checks_clock_join,$(1)); \
	exit $$status
endef

# Level report from the corners' reports: $(1) level
checks_clock_join = cat $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock_report/$(1)_$(corner).rpt) \
	> $(CHECKS_DIR)/clock_report/$(1).rpt 2>/dev/null || status=1

.PHONY: clock-report-lane clock-report-retimer
clock-report: clock-report-lane clock-report-retimer

clock-report-lane:
	$(call checks_clock_run,lane,$(CHECKS_CLOCK_LANE))

# The top's port budgets count from the mean clock arrival, which its SDC
# measures by walking every register. Across the flat hierarchy that did not
# end in 15 minutes, so the SDC is first read on the top with lane views, as
# sign-off reads it, and written out with its reference pins in place.
CHECKS_RESOLVED = $(CHECKS_DIR)/resolved

# Resolved top constraints of one corner and mode, in a recipe loop that sets
# corner, mode and libs
define checks_resolve
	view=$(CHECKS_LANE)/views/lane_slow.lib; [ $$corner = FF ] && view=$(CHECKS_LANE)/views/lane_fast.lib; \
	mkdir -p $(CHECKS_RESOLVED); \
	( $(call checks_time,scripts/resolve_sdc.tcl,$(CHECKS_RESOLVED)/$(CHECKS_TOP_NAME)_$${mode}_$$corner.log, \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LIBS="$$libs" CHECK_SDC=constraints/retimer.sdc \
	  CHECK_LANE_VIEW=$$view CHECK_TOP_NETLIST=$(CHECKS_TOP)/final.v CHECK_SPEF=$(CHECKS_TOP)/final.spef \
	  CHECK_RESOLVED=$(CHECKS_RESOLVED)/$(CHECKS_TOP_NAME)_$${mode}_$$corner.sdc) )
endef

clock-report-retimer flat-timing: CHECKS_TIMER = $(CHECKS_FLAT_TIMER)
clock-report-retimer:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; mode=func; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  $(checks_resolve) || { status=1; continue; }; \
	  ( $(call checks_clock_session,$(CHECKS_DIR)/clock_report/$(CHECKS_TOP_NAME)_$$corner, \
	    $(CHECKS_CLOCK_TOP) CHECK_SDC=$(CHECKS_RESOLVED)/$(CHECKS_TOP_NAME)_func_$$corner.sdc \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	$(call checks_clock_join,$(CHECKS_TOP_NAME)); \
	exit $$status

# Before routing, from each level's clock tree database with estimated wires
CHECKS_LANE_RESULTS ?= $(CHECKS_LANE)/results/asap7/lane/base
CHECKS_CTS_DEF      ?= $(CHECKS_LANE_RESULTS)/4_cts.def
CHECKS_TOP_CTS_DB   ?= $(CHECKS_TOP)/results/asap7/retimer/base/4_cts.odb
CHECKS_CTS_TIMER    ?= $(CHECKS_ROUTER)

.PHONY: clock-report-cts-lane clock-report-cts-retimer
clock-report-cts: clock-report-cts-lane clock-report-cts-retimer

clock-report-cts-lane:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_clock_session,$(CHECKS_DIR)/clock_report/lane_cts_$$corner, \
	    CHECK_LEVEL=lane CHECK_SDC=constraints/lane.sdc CHECK_DEF=$(CHECKS_CTS_DEF) \
	    CHECK_LEFS="$(CHECKS_LEFS)" CHECK_RC_SETUP=$(CHECKS_KIT)/setRC.tcl \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	exit $$status

# The top is read from the flow's own database, since its DEF estimated the
# trunk and the SRAM clock wires up to 90 ps later at SS than the flow and
# its extraction. The partitions are views, each standing for its registers
# by the view's insertion record grown by its pin's slew, and clock wires are
# estimated on M5 as the flow does at the tree.
clock-report-cts-retimer:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; role=slow; \
	  [ $$corner = FF ] && libs="$(call checks_libs,FF)" && role=fast; \
	  ( $(call checks_clock_session,$(CHECKS_DIR)/clock_report/$(CHECKS_TOP_NAME)_cts_$$corner, \
	    CHECK_LEVEL=retimer CHECK_SDC=constraints/retimer.sdc CHECK_DB=$(CHECKS_TOP_CTS_DB) \
	    CHECK_RC_SETUP=$(CHECKS_KIT)/setRC.tcl \
	    CHECK_CLOCK_LAYER=M5 CHECK_LANE_INSERTION=$(CHECKS_LANE_RESULTS)/lane_$${role}_insertion.txt \
	    CHECK_LANE_VIEW=$(CHECKS_LANE)/views/lane_$$role.lib \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(CHECKS_LANE)/views/lane_$$role.lib") ) || status=1; \
	done; \
	cat $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock_report/$(CHECKS_TOP_NAME)_cts_$(corner).rpt) \
	  > $(CHECKS_DIR)/clock_report/$(CHECKS_TOP_NAME)_cts.rpt 2>/dev/null || status=1; \
	exit $$status
clock-report-cts-lane: CHECKS_TIMER = $(CHECKS_ROUTER)
clock-report-cts-retimer: CHECKS_TIMER = $(CHECKS_CTS_TIMER)

# ============================================================================
# SLVT share
# ============================================================================
CHECKS_SLVT_FILES ?= $(CHECKS_LANE)/final.def $(CHECKS_TOP)/final.def

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(CHECKS_SLVT_FILES)

# ============================================================================
# Mode conditions of the lane views at the top
# ============================================================================
# The lane's PHY receive arcs exist in func mode only and its scan inputs in
# shift mode only, so the top must time each group in its own mode alone.
MODE_HOLDS_TOP    ?= $(CHECKS_TOP)
MODE_HOLDS_SPEF   ?= $(BUILD)/signoff/retimer/parasitics
MODE_HOLDS_VIEWS  ?= $(CHECKS_LANE)/views
MODE_HOLDS_TAG    ?= timer
MODE_HOLDS_COND_DEFAULTS ?= 1
MODE_HOLDS_GROUPS := phy_rx u_lane*/phy_rx_* scan_in u_lane*/scan_in* tx_data u_lane*/tx_data*
MODE_HOLDS_EXPECT_func  := phy_rx hold + phy_rx setup + scan_in hold 0 scan_in setup 0
MODE_HOLDS_EXPECT_shift := phy_rx hold 0 phy_rx setup 0 scan_in hold + scan_in setup +

# One session a mode and corner: $(1) log folder, $(2) views folder
define mode_holds_run
	@mkdir -p $(1)
	@status=0; \
	for mode in func shift; do \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; view=$(2)/lane_slow.lib; \
	  [ $$corner = FF ] && libs="$(call checks_libs,FF)" && view=$(2)/lane_fast.lib; \
	  expect="$(MODE_HOLDS_EXPECT_func)"; [ $$mode = shift ] && expect="$(MODE_HOLDS_EXPECT_shift)"; \
	  ( $(call checks_time,scripts/mode_holds.tcl,$(1)/$${mode}_$$corner.log, \
	    CHECK_LEVEL=retimer CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs $$view" \
	    CHECK_SDC=constraints/retimer.sdc CHECK_NETLISTS=$(MODE_HOLDS_TOP)/final.v \
	    CHECK_SPEF=$(MODE_HOLDS_SPEF)/$$corner.spef CHECK_PIN_GROUPS="$(MODE_HOLDS_GROUPS)" \
	    CHECK_BLOCK=lane CHECK_COND_DEFAULTS=$(MODE_HOLDS_COND_DEFAULTS) CHECK_EXPECT="$$expect") ) || status=1; \
	done; \
	done; \
	exit $$status
endef

.PHONY: mode-holds mode-holds-router
mode-holds:
	$(call mode_holds_run,$(CHECKS_DIR)/mode_holds/$(MODE_HOLDS_TAG),$(MODE_HOLDS_VIEWS))

# The same sessions in the router's own timer
mode-holds-router: CHECKS_TIMER = $(CHECKS_FLAT_TIMER)
mode-holds-router: MODE_HOLDS_TAG = router
mode-holds-router: mode-holds

# Both modes in one session of the router's timer, as the layout flow loads
# them. OpenSTA's two-mode session found no shift-mode check at the PHY
# receive pins even with the unconditioned views, so it is not used here.
MODE_SCENES_EXPECT := phy_rx func + phy_rx shift 0 scan_in func 0 scan_in shift +
.PHONY: mode-scenes-router
mode-scenes-router: CHECKS_TIMER = $(CHECKS_FLAT_TIMER)
mode-scenes-router:
	@mkdir -p $(CHECKS_DIR)/mode_holds
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; view=$(MODE_HOLDS_VIEWS)/lane_slow.lib; \
	  [ $$corner = FF ] && libs="$(call checks_libs,FF)" && view=$(MODE_HOLDS_VIEWS)/lane_fast.lib; \
	  ( $(call checks_time,scripts/mode_scenes.tcl,$(CHECKS_DIR)/mode_holds/scenes_$$corner.log, \
	    CHECK_LEVEL=retimer CHECK_CORNER=$$corner CHECK_LIBS="$$libs $$view" \
	    CHECK_SDC=constraints/retimer.sdc CHECK_NETLISTS=$(MODE_HOLDS_TOP)/final.v \
	    CHECK_SPEF=$(MODE_HOLDS_SPEF)/$$corner.spef CHECK_PIN_GROUPS="phy_rx u_lane*/phy_rx_* scan_in u_lane*/scan_in*" \
	    CHECK_EXPECT="$(MODE_SCENES_EXPECT)") ) || status=1; \
	done; \
	exit $$status

# The lane's own timer against the mode proof, with default arcs off so that
# the scan flops' conditions on SE decide their D checks: $(1) log folder,
# $(2) netlist, $(3) modes
define mode_graph_run
	@mkdir -p $(1)
	@status=0; \
	for mode in $(3); do \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_time,scripts/mode_graph.tcl,$(1)/$${mode}_$$corner.log, \
	    CHECK_LEVEL=lane CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	    CHECK_SDC=constraints/lane.sdc CHECK_NETLISTS=$(2) CHECK_SPEF=$(CHECKS_LANE)/final.spef \
	    CHECK_HOLDS=$(LANE_VIEWS)/lane_holds.tsv) ) || status=1; \
	done; \
	done; \
	exit $$status
endef

.PHONY: mode-graph mode-graph-case
mode-graph:
	$(call mode_graph_run,$(CHECKS_DIR)/mode_graph,$(CHECKS_LANE)/final.v,func shift)

# The lane with a plain PHY capture flop, from mode-arcs-case
mode-graph-case: mode-arcs-case-netlist
	$(call mode_graph_run,$(CHECKS_SELF)/mode_graph,$(CHECKS_MODE_CUT),shift)

# ============================================================================
# Flat timing
# ============================================================================
CHECKS_FLAT_MODES ?= func shift
# The sequential library as the top's sign-off run reads it, whose clock gate
# arcs carry no condition. With the kit's copy OpenSTA passes no clock through
# a clock gate whose test enable is held at 1, so in shift mode it timed 1,341
# core_clk ends of the top at FF where this copy gives 33,308 (run 39).
CHECKS_SIGNOFF_SEQ ?= $(BUILD)/signoff/retimer/liberty$(abspath $(CHECKS_NLDM))
flat-timing: CHECKS_SEQ = $(CHECKS_SIGNOFF_SEQ)
# The lane's mode proof, written with its views
CHECKS_LANE_PROOF ?= $(CHECKS_LANE)/views/lane_modes.json

flat-timing:
	@test -d $(CHECKS_SEQ) || { echo "flat-timing: no sequential library in $(CHECKS_SEQ); run the top's sign-off first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in $(CHECKS_FLAT_MODES); do \
	unused=$(CHECKS_DIR)/flat_timing/lane_unused_$$mode.txt; \
	$(PYTHON) scripts/mode_unused.py --proof $(CHECKS_LANE_PROOF) --mode $$mode --out $$unused || { status=1; continue; }; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  $(checks_resolve) || { status=1; continue; }; \
	  ( $(call checks_time,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/$(CHECKS_TOP_NAME)_$${mode}_$$corner.log, \
	    $(CHECKS_CLOCK_TOP) CHECK_SDC=$(CHECKS_RESOLVED)/$(CHECKS_TOP_NAME)_$${mode}_$$corner.sdc \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_MODE_UNUSED=$$unused) ) || status=1; \
	done; \
	done; \
	exit $$status

# ============================================================================
# Hold chains at the top's scan inputs
# ============================================================================
# Shift mode at FF on the layout's own extraction, with sign-off's copy of
# the sequential library as in the flat timing, so that every register
# behind a clock gate has its hold check
.PHONY: hold-chains-retimer
hold-chains-retimer: CHECKS_SEQ = $(CHECKS_SIGNOFF_SEQ)
hold-chains-retimer:
	@test -d $(CHECKS_SEQ) || { echo "hold-chains: no sequential library in $(CHECKS_SEQ); run the top's sign-off first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/hold_chains
	@env CHECK_LEVEL=retimer CHECK_MODE=shift CHECK_CORNER=FF CHECK_SDC=constraints/retimer.sdc \
	  CHECK_LIBS="$(call checks_libs,FF)" CHECK_LANE_VIEW=$(CHECKS_LANE)/views/lane_fast.lib \
	  CHECK_NETLIST=$(CHECKS_TOP)/final.v CHECK_SPEF=$(CHECKS_TOP)/final.spef \
	  CHECK_OUT=$(CHECKS_DIR)/hold_chains/$(CHECKS_TOP_NAME)_shift_FF.tsv \
	  $(CHECKS_TIMER) -threads $(CHECKS_TIMER_THREADS) -no_splash -exit scripts/hold_chains.tcl \
	  > $(CHECKS_DIR)/hold_chains/$(CHECKS_TOP_NAME)_shift_FF.log 2>&1; \
	status=$$?; grep -h "ERROR\|chains" $(CHECKS_DIR)/hold_chains/$(CHECKS_TOP_NAME)_shift_FF.log; exit $$status

# ============================================================================
# IR drop shares
# ============================================================================
# Sign-off reports of each level; the top's must come from a run with power.sources
CHECKS_IR_LANE ?= $(BUILD)/signoff/lane/report.json
CHECKS_IR_TOP  ?= $(BUILD)/signoff/retimer/report.json

ir-split:
	$(PYTHON) scripts/ir_split.py --report lane=$(CHECKS_IR_LANE) --report retimer=$(CHECKS_IR_TOP)

# Feed points of the bump array over the top's straps, for [power] sources
ir-sources:
	$(PYTHON) scripts/ir_split.py --sources $(CHECKS_TOP)/final.def

# ============================================================================
# Scan shift
# ============================================================================
$(CHECKS_VT_MODELS): scripts/vt_models.py
	$(PYTHON) scripts/vt_models.py $(CHECKS_CELL_MODELS) -o $@

# Chains of one netlist, traced and shifted: $(1) folder, $(2) top, $(3) netlists, $(4) extra sources
define checks_scan_run
	@mkdir -p $(1)
	$(PYTHON) tests/scan_shift/chains.py $(3) --top $(2) --out $(1) | tee $(1)/chains.txt
	@printf '%s\n' +incdir+$(abspath $(1)) $(abspath $(CHECKS_CELL_MODELS) $(CHECKS_VT_MODELS) $(4) $(3)) \
	  $(abspath tests/scan_shift/scan_shift_tb.sv) > $(1)/files.f
	$(call checks_simulate_netlist,$(1)/files.f,scan_shift_tb,1) > $(1)/sim.log 2>&1; \
	  status=$$?; tail -3 $(1)/sim.log; \
	  grep -q '^SCAN SHIFT PASS' $(1)/sim.log && exit $$status; exit 1
endef

.PHONY: scan-shift-lane scan-shift-retimer
scan-shift: scan-shift-lane scan-shift-retimer

scan-shift-lane: $(CHECKS_VT_MODELS)
	$(checks_need_simulator)
	$(call checks_scan_run,$(CHECKS_DIR)/scan_shift/lane,lane,$(CHECKS_LANE)/final.v,)

scan-shift-retimer: $(CHECKS_VT_MODELS)
	$(checks_need_simulator)
	$(call checks_scan_run,$(CHECKS_DIR)/scan_shift/$(CHECKS_TOP_NAME),retimer,$(CHECKS_LANE)/final.v $(CHECKS_TOP)/final.v,$(CHECKS_MODELS)/fakeregfile_128x64.sv)

# ============================================================================
# Unknown outputs after reset
# ============================================================================
CHECKS_RESET_DIR ?= $(CHECKS_DIR)/reset_x

# A design description names its files from the repository root, where a
# patched copy lies under build/, so that prefix follows BUILD
CHECKS_RTL     = $(patsubst build/%,$(BUILD)/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECKS_DESIGN)'))['files']))"))

# The routed netlists of both levels, which must come from one build
CHECKS_GATES   = $(CHECKS_LANE)/final.v $(CHECKS_TOP)/final.v

# One reset run: $(1) folder, $(2) sources
define checks_reset_run
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(2) tests/reset_x/reset_x_tb.sv) > $(1)/files.f
	@for source in $(2); do [ -f $$source ] || { echo "reset-x: missing $$source"; exit 1; }; done
	$(3) > $(1)/sim.log 2>&1; \
	  status=$$?; tail -3 $(1)/sim.log; \
	  grep -q '^RESET X PASS' $(1)/sim.log && exit $$status; exit 1
endef

reset-x: $(CHECKS_VT_MODELS)
	$(checks_need_simulator)
	$(call checks_reset_run,$(CHECKS_RESET_DIR)/rtl,$(CHECKS_RTL) $(wildcard $(CHECKS_MODELS)/*.sv),$(call checks_simulate,$(CHECKS_RESET_DIR)/rtl/files.f,reset_x_tb,1))
	$(call checks_reset_run,$(CHECKS_RESET_DIR)/netlist,$(CHECKS_CELL_MODELS) $(CHECKS_VT_MODELS) $(CHECKS_MODELS)/fakeregfile_128x64.sv $(CHECKS_GATES),$(call checks_simulate_netlist,$(CHECKS_RESET_DIR)/netlist/files.f,reset_x_tb,1))

# ============================================================================
# Each check on its bad input
# ============================================================================
CHECKS_CASES := tests/cases
CHECKS_SELF  := $(CHECKS_DIR)/selftest

# A bad input must fail the check, with the named line in its output:
# $(1) name, $(2) command, $(3) expected pattern
define checks_must_fail
	@mkdir -p $(CHECKS_SELF)
	@if ( $(2) ) > $(CHECKS_SELF)/$(1).log 2>&1; then \
	  echo "selftest $(1): PASSED a bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(CHECKS_SELF)/$(1).log; then \
	  echo "selftest $(1): failed, but not with '$(3)'"; tail -5 $(CHECKS_SELF)/$(1).log; exit 1; \
	else \
	  echo "selftest $(1): fails on its bad input: $$(grep -m1 -E '$(3)' $(CHECKS_SELF)/$(1).log)"; \
	fi
endef

CHECKS_CASE_CLOCK = CHECK_LEVEL=retimer CHECK_CORNER=SS CHECK_LIBS="$(call checks_libs,SS)" \
	CHECK_SDC=$(CHECKS_CASES)/clock_report/region_skew.sdc \
	CHECK_NETLISTS=$(CHECKS_CASES)/clock_report/region_skew.v \
	CHECK_SPEF=$(CHECKS_CASES)/clock_report/top.spef CHECK_LANE_SPEF=$(CHECKS_CASES)/clock_report/lane.spef

selftest-checks: $(CHECKS_VT_MODELS)
	$(checks_need_simulator)
	$(call checks_must_fail,clock_report,env $(CHECKS_CASE_CLOCK) $(CHECKS_TIMER) -no_splash -exit scripts/clock_report.tcl,^down .* FAIL$$)
	$(call checks_must_fail,clock_report_free,env $(CHECKS_CASE_CLOCK) CHECK_CORNER=FF CHECK_LIBS="$(call checks_libs,FF)" \
	  $(CHECKS_TIMER) -no_splash -exit scripts/clock_report.tcl,^free within halves: .* FAIL$$)
	$(call checks_must_fail,clock_report_sram_lead,env $(CHECKS_CASE_CLOCK) CHECK_NETLISTS=$(CHECKS_CASES)/clock_report/sram_lead.v \
	  $(CHECKS_TIMER) -no_splash -exit scripts/clock_report.tcl,^u_sram2 .* FAIL$$)
	$(call checks_must_fail,resolve_sdc,env $(CHECKS_CASE_CLOCK) CHECK_TOP_NETLIST=$(CHECKS_CASES)/clock_report/region_skew.v \
	  CHECK_LANE_VIEW=$(CHECKS_LANE)/views/lane_slow.lib CHECK_RESOLVED=$(CHECKS_SELF)/resolved.sdc \
	  $(CHECKS_TIMER) -no_splash -exit scripts/resolve_sdc.tcl,holds no reference pin)
	$(call checks_must_fail,flat_timing,env $(CHECKS_CASE_CLOCK) CHECK_MODE_UNUSED=$(CHECKS_CASES)/flat_timing/none.txt \
	  $(CHECKS_TIMER) -no_splash -exit scripts/flat_timing.tcl,^core_clk .* FAIL$$)
	$(call checks_must_fail,flat_timing_unused,env $(CHECKS_CASE_CLOCK) CHECK_MODE_UNUSED=$(CHECKS_CASES)/flat_timing/unknown_pin.txt \
	  $(CHECKS_TIMER) -no_splash -exit scripts/flat_timing.tcl,which u_lane0 does not have)
	$(call checks_must_fail,mode_unused,$(PYTHON) scripts/mode_unused.py --proof $(CHECKS_CASES)/mode_unused/partial_record.json \
	  --mode shift --out $(CHECKS_SELF)/mode_unused.txt,^MODE UNUSED: FAIL  input phy_rx_data.0. in mode .shift. lacks reset)
	$(call checks_must_fail,slvt_share,$(PYTHON) scripts/slvt_share.py $(CHECKS_CASES)/slvt_share/slvt_heavy.v,slvt_heavy.v .* FAIL$$)
	$(call checks_must_fail,ir_split,$(PYTHON) scripts/ir_split.py --report lane=$(CHECKS_CASES)/ir_split/lane_over.json \
	  --report retimer=$(CHECKS_CASES)/ir_split/retimer.json,^lane .* FAIL$$)
	$(call checks_must_fail,scan_shift,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-case,SCAN SHIFT FAIL)
	$(call checks_must_fail,reset_x,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-case,RESET X FAIL)
	$(call checks_must_fail,reset_x_netlist,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-netlist-case,RESET X FAIL)
	$(call checks_must_fail,mode_arcs_plain_flop,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mode-arcs-case,^FAIL phy_rx_data\[0\] hold_rising rx_clk: both)
	$(call checks_must_fail,mode_arcs_free_enable,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mode-arcs-free-case,^FAIL phy_rx_data\[[0-9]+\] hold_rising rx_clk: both)
	$(call checks_must_fail,mode_holds,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mode-holds \
	  MODE_HOLDS_VIEWS=$(CHECKS_LANE)/results/asap7/lane/base MODE_HOLDS_TAG=unconditioned,^FAIL shift hold phy_rx: [1-9])
	$(call checks_must_fail,mode_graph,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  mode-graph-case,^FAIL shift phy_rx_data\[0\]: reaches only checks that default arcs hide)
	$(call checks_must_fail,mode_scenes,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mode-scenes-router \
	  MODE_HOLDS_VIEWS=$(CHECKS_LANE)/results/asap7/lane/base,^FAIL shift hold phy_rx: [1-9])
	$(call checks_must_fail,ir_split_ideal,$(PYTHON) scripts/ir_split.py --report lane=$(CHECKS_CASES)/ir_split/retimer.json \
	  --report retimer=$(CHECKS_CASES)/ir_split/retimer_ideal.json,^retimer .* FAIL  cannot read: .*ideal supplies)

.PHONY: scan-shift-case reset-x-case reset-x-netlist-case mode-arcs-case mode-arcs-case-netlist mode-arcs-free-case
scan-shift-case: $(CHECKS_VT_MODELS)
	$(call checks_scan_run,$(CHECKS_SELF)/scan_shift,lane,$(CHECKS_CASES)/scan_shift/stuck_enable.v,)

reset-x-case:
	$(call checks_reset_run,$(CHECKS_SELF)/reset_x,$(CHECKS_CASES)/reset_x/unreset_state.sv,$(call checks_simulate,$(CHECKS_SELF)/reset_x/files.f,reset_x_tb,1))

# The final top netlist with the driver of lane_dir[0] cut, which leaves it floating
CHECKS_CUT = $(CHECKS_SELF)/reset_x_cut/retimer.v
reset-x-netlist-case: $(CHECKS_VT_MODELS)
	@mkdir -p $(dir $(CHECKS_CUT))
	@sed -e 's/\.Y(lane_dir\[0\]));/.Y(lane_dir_cut));/' $(CHECKS_TOP)/final.v > $(CHECKS_CUT)
	@grep -q 'lane_dir_cut' $(CHECKS_CUT) || { echo "reset-x: no driver of lane_dir[0] to cut in $(CHECKS_TOP)/final.v"; exit 1; }
	$(call checks_reset_run,$(CHECKS_SELF)/reset_x_netlist,$(CHECKS_CELL_MODELS) $(CHECKS_VT_MODELS) tb/models/fakeregfile_128x64.sv $(CHECKS_LANE)/final.v $(CHECKS_CUT),$(call checks_simulate_netlist,$(CHECKS_SELF)/reset_x_netlist/files.f,reset_x_tb,1))

# The lane with the first PHY receive capture flop a plain flop, which then
# samples phy_rx_data[0] in shift mode too
CHECKS_MODE_CUT = $(CHECKS_SELF)/mode_arcs_plain/lane.v
CHECKS_MODE_ARCS = $(PYTHON) scripts/mode_arcs.py --top lane --view $(CHECKS_LANE)/results/asap7/lane/base/lane_slow.lib \
	--liberty $(LANE_MODE_LIBS) $(LANE_EXPECT)
mode-arcs-case: mode-arcs-case-netlist
	$(CHECKS_MODE_ARCS) --netlist $(CHECKS_MODE_CUT) $(LANE_MODES) \
	  --work $(dir $(CHECKS_MODE_CUT))work --out $(dir $(CHECKS_MODE_CUT))arcs.json

mode-arcs-case-netlist:
	@mkdir -p $(dir $(CHECKS_MODE_CUT))
	@sed -e '/u_rx_capture.word\[0\]\$$_DFF_P_ /,/\.SI(/{s/SDFHx1_/DFFHQNx1_/;/\.SE(/d;/\.SI(/d;s/\(\.D([^)]*)\),$$/\1);/}' \
	  $(CHECKS_LANE)/final.v > $(CHECKS_MODE_CUT)
	@grep -q 'DFFHQNx1_ASAP7_75t_L \\u_rx_capture.word\[0\]' $(CHECKS_MODE_CUT) || \
	  { echo "mode-arcs: no capture flop of phy_rx_data[0] to change in $(CHECKS_LANE)/final.v"; exit 1; }

# The routed lane with scan_en left free in shift mode
mode-arcs-free-case:
	@mkdir -p $(CHECKS_SELF)/mode_arcs_free
	$(CHECKS_MODE_ARCS) --netlist $(CHECKS_LANE)/final.v \
	  --mode func:scan_en=0,test_mode=0 --mode shift:test_mode=1,rx_rst_n=1 \
	  --work $(CHECKS_SELF)/mode_arcs_free/work --out $(CHECKS_SELF)/mode_arcs_free/arcs.json
