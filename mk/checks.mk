# ----------------------------------------------------------------------------
# checks.mk  The project's own checks beside sign-off
# ----------------------------------------------------------------------------
CHECKS_DIR     := $(BUILD)/checks
CHECKS_KIT     ?= $(FLOW_HOME)/platforms/asap7
CHECKS_TIMER   ?= sta
CHECKS_ROUTER  ?= openroad
CHECKS_LANE    ?= $(BUILD)/flow/lane
CHECKS_TOP     ?= $(BUILD)/flow/retimer
CHECKS_CORNERS := SS FF

# Liberty of every threshold flavour at one corner, the SRAM last: $(1) corner
CHECKS_NLDM = $(CHECKS_KIT)/lib/NLDM
checks_libs = $(foreach vt,RVT LVT SLVT, \
	$(CHECKS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECKS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECKS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECKS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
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
checks_time = env $(3) $(CHECKS_TIMER) -no_splash -exit $(1) > $(2) 2>&1; \
	status=$$?; grep -v -e '^Warning' -e '^\[WARNING' -e '^\[INFO' $(2) | sed -n -e '/ERROR/p' -e '/^$$/,$$p'; \
	exit $$status

# A simulator binding comes from tools/checks.mk
define checks_need_simulator
	@if [ -z "$(checks_simulate)" ]; then echo "checks: no simulator binding (tools/checks.mk)"; exit 1; fi
endef

.PHONY: checks clock-report clock-report-cts slvt-share flat-timing ir-split scan-shift reset-x selftest-checks
checks: clock-report slvt-share flat-timing ir-split scan-shift reset-x

# ============================================================================
# Clock report
# ============================================================================
CHECKS_CLOCK_LANE = CHECK_LEVEL=lane CHECK_SDC=constraints/lane.sdc \
	CHECK_NETLISTS="$(CHECKS_LANE)/final.v" CHECK_SPEF=$(CHECKS_LANE)/final.spef
CHECKS_CLOCK_TOP = CHECK_LEVEL=retimer CHECK_SDC=constraints/retimer.sdc \
	CHECK_NETLISTS="$(CHECKS_LANE)/final.v $(CHECKS_TOP)/final.v" \
	CHECK_SPEF=$(CHECKS_TOP)/final.spef CHECK_LANE_SPEF=$(CHECKS_LANE)/final.spef

# Both corners of one level: $(1) level, $(2) settings
define checks_clock_run
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_time,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report/$(1)_$$corner.log, \
	    $(2) CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	exit $$status
endef

.PHONY: clock-report-lane clock-report-retimer
clock-report: clock-report-lane clock-report-retimer

clock-report-lane:
	$(call checks_clock_run,lane,$(CHECKS_CLOCK_LANE))

clock-report-retimer:
	$(call checks_clock_run,retimer,$(CHECKS_CLOCK_TOP))

# Before routing, from the lane's clock tree database with estimated wires
CHECKS_CTS_DEF ?= $(CHECKS_LANE)/cts.def
clock-report-cts:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_time,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report/lane_cts_$$corner.log, \
	    CHECK_LEVEL=lane CHECK_SDC=constraints/lane.sdc CHECK_DEF=$(CHECKS_CTS_DEF) \
	    CHECK_LEFS="$(CHECKS_LEFS)" CHECK_RC_SETUP=$(CHECKS_KIT)/setRC.tcl \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	exit $$status
clock-report-cts: CHECKS_TIMER = $(CHECKS_ROUTER)

# ============================================================================
# SLVT share
# ============================================================================
CHECKS_SLVT_FILES ?= $(CHECKS_LANE)/final.def $(CHECKS_TOP)/final.def

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(CHECKS_SLVT_FILES)

# ============================================================================
# Flat timing
# ============================================================================
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	  ( $(call checks_time,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/retimer_$$corner.log, \
	    $(CHECKS_CLOCK_TOP) CHECK_CORNER=$$corner CHECK_LIBS="$$libs") ) || status=1; \
	done; \
	exit $$status

# ============================================================================
# IR drop shares
# ============================================================================
ir-split:
	$(PYTHON) scripts/ir_split.py --build $(BUILD)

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
	$(call checks_scan_run,$(CHECKS_DIR)/scan_shift/retimer,retimer,$(CHECKS_LANE)/final.v $(CHECKS_TOP)/final.v,tb/models/fakeregfile_128x64.sv)

# ============================================================================
# Unknown outputs after reset
# ============================================================================
CHECKS_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/retimer.json'))['files']))")
CHECKS_SYNTH   ?= $(BUILD)/synth
CHECKS_GATES   = $(CHECKS_SYNTH)/retimer/retimer.v \
	$(if $(shell grep -ls '^ *module  *lane\b' $(CHECKS_SYNTH)/retimer/retimer.v),,$(CHECKS_SYNTH)/lane/lane.v)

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
	$(call checks_reset_run,$(CHECKS_DIR)/reset_x/rtl,$(CHECKS_RTL) $(wildcard tb/models/*.sv),$(call checks_simulate,$(CHECKS_DIR)/reset_x/rtl/files.f,reset_x_tb,1))
	$(call checks_reset_run,$(CHECKS_DIR)/reset_x/netlist,$(CHECKS_CELL_MODELS) $(CHECKS_VT_MODELS) tb/models/fakeregfile_128x64.sv $(CHECKS_GATES),$(call checks_simulate_netlist,$(CHECKS_DIR)/reset_x/netlist/files.f,reset_x_tb,1))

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
	$(call checks_must_fail,flat_timing,env $(CHECKS_CASE_CLOCK) $(CHECKS_TIMER) -no_splash -exit scripts/flat_timing.tcl,^core_clk .* FAIL$$)
	$(call checks_must_fail,slvt_share,$(PYTHON) scripts/slvt_share.py $(CHECKS_CASES)/slvt_share/slvt_heavy.v,slvt_heavy.v .* FAIL$$)
	$(call checks_must_fail,ir_split,$(PYTHON) scripts/ir_split.py --report lane=$(CHECKS_CASES)/ir_split/lane_over.json \
	  --report retimer=$(CHECKS_CASES)/ir_split/retimer.json,^lane .* FAIL$$)
	$(call checks_must_fail,scan_shift,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-case,SCAN SHIFT FAIL)
	$(call checks_must_fail,reset_x,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-case,RESET X FAIL)

.PHONY: scan-shift-case reset-x-case
scan-shift-case: $(CHECKS_VT_MODELS)
	$(call checks_scan_run,$(CHECKS_SELF)/scan_shift,lane,$(CHECKS_CASES)/scan_shift/stuck_enable.v,)

reset-x-case:
	$(call checks_reset_run,$(CHECKS_SELF)/reset_x,$(CHECKS_CASES)/reset_x/unreset_state.sv,$(call checks_simulate,$(CHECKS_SELF)/reset_x/files.f,reset_x_tb,1))
