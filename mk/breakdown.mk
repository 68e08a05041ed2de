# ----------------------------------------------------------------------------
# breakdown.mk  Cells, area, power and hold chains of a layout
# ----------------------------------------------------------------------------
# Layout and sign-off runs to read; the defaults are this build's own
BREAKDOWN_TOP          ?= $(BUILD)/flow/retimer/final
BREAKDOWN_LANE         ?= $(BUILD)/flow/lane/final
BREAKDOWN_LANE_VIEWS   ?= $(dir $(BREAKDOWN_LANE))views
BREAKDOWN_TOP_SIGNOFF  ?= $(BUILD)/signoff/retimer
BREAKDOWN_LANE_SIGNOFF ?= $(BUILD)/signoff/lane
BREAKDOWN_LIMITS       ?= signoff/retimer.limits.toml
BREAKDOWN_DIR          ?= $(BUILD)/breakdown
BREAKDOWN_THREADS      ?= 4
BREAKDOWN_TIMER        ?= sta
BREAKDOWN_MODES        := func shift
BREAKDOWN_CORNERS      := SS TT FF

BREAKDOWN_KIT   = $(FLOW_HOME)/platforms/asap7
BREAKDOWN_NLDM  = $(BREAKDOWN_KIT)/lib/NLDM
BREAKDOWN_LEFS  = $(wildcard $(BREAKDOWN_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(BREAKDOWN_KIT)/lef/fakeregfile_128x64.lef $(BREAKDOWN_LANE_VIEWS)/lane.lef

# Sign-off times with its own copy of the sequential libraries, in which the
# clock arc of the ICG cells has no when condition. With the kit's copy the
# timer passes no clock through a regional gate in shift mode, and every
# register behind one has no hold check there. The copy is read from the
# sign-off run, so that the sessions time what sign-off timed.
BREAKDOWN_SEQ = $(BREAKDOWN_TOP_SIGNOFF)/liberty$(abspath $(BREAKDOWN_NLDM))

# Liberty of one corner: $(1) corner
breakdown_libs = $(foreach vt,RVT LVT SLVT, \
	$(BREAKDOWN_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(BREAKDOWN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(BREAKDOWN_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(BREAKDOWN_SEQ)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(BREAKDOWN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(BREAKDOWN_NLDM)/fakeregfile_128x64.lib

breakdown_view = $(BREAKDOWN_LANE_VIEWS)/lane_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib

# Inputs must exist before a session starts, since a timer only warns
define breakdown_need
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "breakdown: $$file is missing"; exit 1; fi; \
	done
endef

.PHONY: breakdown breakdown-cells breakdown-power breakdown-hold breakdown-hold-sessions breakdown-hold-lane-sessions breakdown-hold-classes \
	breakdown-lane-inputs selftest-breakdown
breakdown: breakdown-cells breakdown-power breakdown-hold

# ============================================================================
# Cells and area by kind
# ============================================================================
breakdown-cells:
	@mkdir -p $(BREAKDOWN_DIR)
	$(PYTHON) scripts/cell_area.py $(BREAKDOWN_TOP).def $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  --report $(BREAKDOWN_TOP_SIGNOFF)/report.json | tee $(BREAKDOWN_DIR)/cells_top.rpt
	$(PYTHON) scripts/cell_area.py $(BREAKDOWN_LANE).def $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  --report $(BREAKDOWN_LANE_SIGNOFF)/report.json | tee $(BREAKDOWN_DIR)/cells_lane.rpt

# ============================================================================
# Power by group
# ============================================================================
breakdown-power:
	@mkdir -p $(BREAKDOWN_DIR)
	$(PYTHON) scripts/power_groups.py $(BREAKDOWN_TOP_SIGNOFF) --partition lane=$(BREAKDOWN_LANE_SIGNOFF) \
	  --limits $(BREAKDOWN_LIMITS) | tee $(BREAKDOWN_DIR)/power_top.rpt
	$(PYTHON) scripts/power_groups.py $(BREAKDOWN_LANE_SIGNOFF) | tee $(BREAKDOWN_DIR)/power_lane.rpt

# ============================================================================
# Hold buffer chains
# ============================================================================
# One timer session per level, mode and corner, each on the sign-off run's
# parasitics of that corner. The top is timed with the lane views.
BREAKDOWN_HOLD = $(BREAKDOWN_DIR)/hold
BREAKDOWN_SESSIONS = $(foreach mode,$(BREAKDOWN_MODES),$(foreach corner,$(BREAKDOWN_CORNERS),$(mode)_$(corner)))

# Margin of the layout flow's hold repair, in ps
BREAKDOWN_HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/retimer/config.mk)
BREAKDOWN_LANE_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/lane/config.mk)

# Inputs of each level: netlist and DEF stem, constraints, sign-off run
BREAKDOWN_STEM_retimer    = $(BREAKDOWN_TOP)
BREAKDOWN_STEM_lane       = $(BREAKDOWN_LANE)
BREAKDOWN_SDC_retimer     = constraints/retimer.sdc
BREAKDOWN_SDC_lane        = constraints/lane.sdc
BREAKDOWN_SIGNOFF_retimer = $(BREAKDOWN_TOP_SIGNOFF)
BREAKDOWN_SIGNOFF_lane    = $(BREAKDOWN_LANE_SIGNOFF)

breakdown-hold: breakdown-hold-sessions breakdown-hold-lane-sessions
	$(MAKE) --no-print-directory breakdown-hold-classes

breakdown-hold-sessions: breakdown-lane-inputs
	$(call breakdown_sessions,retimer)

breakdown-hold-lane-sessions:
	$(call breakdown_sessions,lane)

# Every session of one level: $(1) level
define breakdown_sessions
	@mkdir -p $(BREAKDOWN_HOLD)/$(1)
	$(call breakdown_need,$(BREAKDOWN_STEM_$(1)).v $(BREAKDOWN_STEM_$(1)).def \
	  $(foreach corner,$(BREAKDOWN_CORNERS),$(call breakdown_libs,$(corner)) $(call breakdown_view,$(corner)) \
	  $(BREAKDOWN_SIGNOFF_$(1))/parasitics/$(corner).spef))
	@status=0; \
	$(foreach session,$(BREAKDOWN_SESSIONS),$(call breakdown_session,$(1),$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))));) \
	exit $$status
endef

# One session: $(1) level, $(2) mode, $(3) corner
breakdown_session = start=$$(date +%s); \
	env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(BREAKDOWN_SDC_$(1)) \
	  CHECK_LIBS="$(call breakdown_libs,$(3))" CHECK_LANE_VIEW=$(call breakdown_view,$(3)) \
	  CHECK_NETLIST=$(BREAKDOWN_STEM_$(1)).v CHECK_SPEF=$(BREAKDOWN_SIGNOFF_$(1))/parasitics/$(3).spef \
	  CHECK_OUT=$(BREAKDOWN_HOLD)/$(1)/$(2)_$(3).tsv \
	  $(BREAKDOWN_TIMER) -threads $(BREAKDOWN_THREADS) -no_splash -exit scripts/hold_chains.tcl \
	  > $(BREAKDOWN_HOLD)/$(1)/$(2)_$(3).log 2>&1 \
	  || { status=1; grep -h "ERROR" $(BREAKDOWN_HOLD)/$(1)/$(2)_$(3).log; }; \
	grep -h "hold buffers in" $(BREAKDOWN_HOLD)/$(1)/$(2)_$(3).log | sed "s/^/$(1) /; s/$$/ ($$(( $$(date +%s) - start )) s)/"

# Classes from the session tables already written
breakdown-hold-classes:
	$(PYTHON) scripts/hold_classes.py $(addprefix $(BREAKDOWN_HOLD)/retimer/,$(addsuffix .tsv,$(BREAKDOWN_SESSIONS))) \
	  --def $(BREAKDOWN_TOP).def --lane-inputs $(BREAKDOWN_HOLD)/lane_shift.tsv \
	  --margin $(BREAKDOWN_HOLD_MARGIN) --ends $(BREAKDOWN_HOLD)/retimer/ends.tsv > $(BREAKDOWN_DIR)/hold_top.rpt \
	  || { cat $(BREAKDOWN_DIR)/hold_top.rpt; exit 1; }
	@cat $(BREAKDOWN_DIR)/hold_top.rpt
	$(PYTHON) scripts/hold_classes.py $(addprefix $(BREAKDOWN_HOLD)/lane/,$(addsuffix .tsv,$(BREAKDOWN_SESSIONS))) \
	  --def $(BREAKDOWN_LANE).def --margin $(BREAKDOWN_LANE_MARGIN) --ends $(BREAKDOWN_HOLD)/lane/ends.tsv \
	  > $(BREAKDOWN_DIR)/hold_lane.rpt || { cat $(BREAKDOWN_DIR)/hold_lane.rpt; exit 1; }
	@cat $(BREAKDOWN_DIR)/hold_lane.rpt

# The lane's inputs in shift mode, to tell which checks there guard a path
breakdown-lane-inputs:
	@mkdir -p $(BREAKDOWN_HOLD)
	$(call breakdown_need,$(BREAKDOWN_LANE).v)
	env CHECK_MODE=shift CHECK_SDC=constraints/lane.sdc CHECK_LIBS="$(call breakdown_libs,SS)" \
	  CHECK_NETLISTS=$(BREAKDOWN_LANE).v CHECK_OUT=$(BREAKDOWN_HOLD)/lane_shift.tsv \
	  $(BREAKDOWN_TIMER) -threads 1 -no_splash -exit scripts/lane_inputs.tcl > $(BREAKDOWN_HOLD)/lane_shift.log 2>&1 \
	  || { grep -h "ERROR" $(BREAKDOWN_HOLD)/lane_shift.log; exit 1; }
	@grep -h "^LANE INPUTS" $(BREAKDOWN_HOLD)/lane_shift.log

# ============================================================================
# Each script on a bad input
# ============================================================================
BREAKDOWN_CASES := tests/cases/breakdown
BREAKDOWN_CASE_LIBS = $(BREAKDOWN_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	$(BREAKDOWN_NLDM)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

selftest-breakdown:
	$(call checks_must_fail,cell_area,$(PYTHON) scripts/cell_area.py $(BREAKDOWN_CASES)/unknown_master.def \
	  --lef $(BREAKDOWN_CASES)/cells.lef,master BUFx99_ASAP7_75t_R is in no LEF)
	$(call checks_must_fail,power_groups,$(PYTHON) scripts/power_groups.py $(BREAKDOWN_CASES)/power_short \
	  --limits $(BREAKDOWN_LIMITS),line 4: 4 fields)
	$(call checks_must_fail,power_groups_sum,$(PYTHON) scripts/power_groups.py $(BREAKDOWN_CASES)/power_sum \
	  --limits $(BREAKDOWN_LIMITS),power_mw .* FAIL)
	$(call checks_must_fail,hold_classes,$(PYTHON) scripts/hold_classes.py \
	  $(foreach session,$(filter-out shift_FF,$(BREAKDOWN_SESSIONS)),$(BREAKDOWN_CASES)/hold/$(session).tsv) \
	  --def $(BREAKDOWN_CASES)/hold/top.def --ends $(CHECKS_SELF)/hold_ends.tsv,no session for shift FF)
	$(call checks_must_fail,hold_chains,env CHECK_MODE=func CHECK_CORNER=FF CHECK_SDC=$(BREAKDOWN_CASES)/hold/no_hold.sdc \
	  CHECK_LIBS="$(BREAKDOWN_CASE_LIBS)" CHECK_LANE_VIEW=$(BREAKDOWN_NLDM)/fakeregfile_128x64.lib \
	  CHECK_NETLIST=$(BREAKDOWN_CASES)/hold/no_hold.v CHECK_SPEF=$(BREAKDOWN_CASES)/hold/no_hold.spef \
	  CHECK_OUT=$(CHECKS_SELF)/hold_chains.tsv $(BREAKDOWN_TIMER) -threads 1 -no_splash -exit scripts/hold_chains.tcl,holds no hold buffer)
	$(call checks_must_fail,lane_inputs,env CHECK_MODE=shift CHECK_SDC=constraints/lane.sdc \
	  CHECK_LIBS="$(BREAKDOWN_CASE_LIBS)" CHECK_NETLISTS=$(BREAKDOWN_CASES)/unknown_cell_lane.v \
	  CHECK_OUT=$(CHECKS_SELF)/lane_inputs.tsv $(BREAKDOWN_TIMER) -threads 1 -no_splash -exit scripts/lane_inputs.tcl,cannot read the lane)

# ============================================================================
# SRAM read and write paths
# ============================================================================
# Worst setup slack of each SRAM's read data and worst setup and hold slack
# into its inputs, in func mode at SS and FF, against the SRAM clock lead
BREAKDOWN_SRAM_CORNERS := SS FF

.PHONY: sram-paths
sram-paths:
	@mkdir -p $(BREAKDOWN_DIR)
	$(call breakdown_need,$(BREAKDOWN_TOP).v $(foreach corner,$(BREAKDOWN_SRAM_CORNERS),$(call breakdown_libs,$(corner)) \
	  $(call breakdown_view,$(corner)) $(BREAKDOWN_TOP_SIGNOFF)/parasitics/$(corner).spef))
	@status=0; \
	for corner in $(BREAKDOWN_SRAM_CORNERS); do \
	  case $$corner in SS) libs="$(call breakdown_libs,SS)"; view=$(call breakdown_view,SS);; \
	    FF) libs="$(call breakdown_libs,FF)"; view=$(call breakdown_view,FF);; esac; \
	  env CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SDC=constraints/retimer.sdc CHECK_LIBS="$$libs" \
	    CHECK_LANE_VIEW=$$view CHECK_NETLIST=$(BREAKDOWN_TOP).v \
	    CHECK_SPEF=$(BREAKDOWN_TOP_SIGNOFF)/parasitics/$$corner.spef \
	    $(BREAKDOWN_TIMER) -threads $(BREAKDOWN_THREADS) -no_splash -exit scripts/sram_paths.tcl \
	    > $(BREAKDOWN_DIR)/sram_paths_$$corner.log 2>&1 || status=1; \
	  grep -E "^(sram|u_sram|SRAM PATHS)" $(BREAKDOWN_DIR)/sram_paths_$$corner.log; \
	  grep -q "SRAM PATHS func $$corner: DONE" $(BREAKDOWN_DIR)/sram_paths_$$corner.log || status=1; \
	done; \
	exit $$status
