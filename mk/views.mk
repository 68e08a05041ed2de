# ----------------------------------------------------------------------------
# views.mk  Hand-off views of both levels and their read-back check
# ----------------------------------------------------------------------------
VIEWS_DIR     := $(BUILD)/views
VIEWS_SCRIPTS := flow/scripts/view_layout.tcl flow/scripts/view_timing.tcl flow/scripts/view_sdc.tcl \
	scripts/view_manifest.py mk/views.mk

# The top's layout settings list no typical libraries, so its typical session
# gets them here in the order of the other corners. The quotes keep the
# names for the layout flow to expand.
VIEWS_TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(LANE_VIEWS)/lane_typical.lib'

# One session of the layout flow on a final database: $(1) flow call,
# $(2) level, $(3) script, $(4) log stem, $(5) settings, $(6) views folder
views_session = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=7_$(4) \
	VIEW_DIR=$(abspath $(6)) VIEW_SDC=$(abspath constraints/$(2).sdc) VIEW_BLOCKS=lane $(5)

# Every view of one level, each timing view and each mode in a session of
# its own: $(1) level, $(2) flow call, $(3) typical libraries, $(4) folder
# of the final products, $(5) views folder, $(6) the final stage's stamp,
# $(7) a command on the written views, or true
define views_write
	rm -rf $(5) && mkdir -p $(5) && \
	$(call views_session,$(2),$(1),view_layout,view_layout,CORNERS=slow,$(5)) && \
	$(call views_session,$(2),$(1),view_timing,view_ss,CORNERS=slow VIEW_CORNER=SS,$(5)) && \
	$(call views_session,$(2),$(1),view_timing,view_tt,CORNERS=typical VIEW_CORNER=TT $(3),$(5)) && \
	$(call views_session,$(2),$(1),view_timing,view_ff,CORNERS=fast VIEW_CORNER=FF,$(5)) && \
	$(call views_session,$(2),$(1),view_sdc,view_func,CORNERS=slow VIEW_CORNER=SS VIEW_MODE=func,$(5)) && \
	$(call views_session,$(2),$(1),view_sdc,view_shift,CORNERS=slow VIEW_CORNER=SS VIEW_MODE=shift,$(5)) && \
	cp $(4)/final.gds $(5)/$(1).gds && \
	cp $(4)/final.spef $(5)/$(1).spef && \
	$(7) && \
	$(PYTHON) scripts/view_manifest.py $(1) $(5) --stamp $(6)
endef

VIEWS_LANE_INPUTS = $(FLOW_BUILD)/lane/final.hash $(FLOW_BUILD)/lane/views.hash constraints/lane.sdc $(VIEWS_SCRIPTS)

# The lane's hand-off timing views take the mode conditions of its own views
VIEWS_LANE_MODES = $(PYTHON) scripts/mode_views.py --proof $(LANE_VIEWS)/lane_modes.json \
	$(foreach corner,ss tt ff,$(VIEWS_DIR)/lane/lane_$(corner).lib=$(VIEWS_DIR)/lane/lane_$(corner).lib)
VIEWS_TOP_INPUTS  = $(FLOW_BUILD)/retimer/final.hash $(FLOW_BUILD)/lane/views.hash constraints/retimer.sdc \
	$(VIEWS_SCRIPTS)

.PHONY: views handoff-lane handoff-retimer
views: handoff-lane handoff-retimer

handoff-lane: final-lane views-lane
	$(call flow_stage,$(VIEWS_DIR)/lane.hash,$(VIEWS_LANE_INPUTS), \
	  $(call views_write,lane,$(LANE_FLOW),,$(FLOW_BUILD)/lane,$(VIEWS_DIR)/lane,$(FLOW_BUILD)/lane/final.hash, \
	    $(VIEWS_LANE_MODES)), \
	  $(VIEWS_DIR)/lane/README.txt)

handoff-retimer: final-retimer
	$(call flow_stage,$(VIEWS_DIR)/retimer.hash,$(VIEWS_TOP_INPUTS), \
	  $(call views_write,retimer,$(TOP_FLOW),$(VIEWS_TOP_TYPICAL),$(FLOW_BUILD)/retimer,$(VIEWS_DIR)/retimer, \
	    $(FLOW_BUILD)/retimer/final.hash,true), \
	  $(VIEWS_DIR)/retimer/README.txt)

# ============================================================================
# Read-back check
# ============================================================================
VIEWS_CHECKED   ?= $(VIEWS_DIR)
VIEWS_CHECK_LOG := $(CHECKS_DIR)/views
VIEWS_READER    ?= $(CHECKS_ROUTER)

# One level: $(1) level, $(2) folder, $(3) extra LEFs, $(4) extra Liberty,
# $(5) typical-only macros, $(6) cells that may have no layout
define views_check
	@mkdir -p $(VIEWS_CHECK_LOG)
	@status=0; \
	for kind in plain supply; do \
	  log=$(VIEWS_CHECK_LOG)/$(1)_$$kind.log; \
	  env CHECK_LEVEL=$(1) CHECK_VIEWS=$(2) CHECK_NETLIST=$$kind CHECK_TYPICAL_ONLY="$(5)" \
	    CHECK_LEFS="$(CHECKS_LEFS) $(3)" CHECK_LIBS="$(call checks_libs,SS) $(4)" \
	    $(VIEWS_READER) -threads $(CHECKS_TIMER_THREADS) -no_splash -exit scripts/check_views.tcl > $$log 2>&1 \
	    || status=1; \
	  grep -E '^$(1) |^CHECK VIEWS' $$log; \
	  grep -q "^CHECK VIEWS $(1) $$kind: PASS" $$log || status=1; \
	done; \
	$(PYTHON) scripts/check_gds.py $(1) $(2)/$(1).gds $(2)/$(1).lef --allow-empty '$(6)' || status=1; \
	exit $$status
endef

.PHONY: check-views check-views-lane check-views-retimer check-views-case
check-views: check-views-lane check-views-retimer

check-views-lane:
	$(call views_check,lane,$(VIEWS_CHECKED)/lane,,,none,)

check-views-retimer:
	$(call views_check,retimer,$(VIEWS_CHECKED)/retimer,$(VIEWS_CHECKED)/lane/lane.lef, \
	  $(VIEWS_CHECKED)/lane/lane_ss.lib,fakeregfile_128x64,fake.*)

# The lane's views with the parasitics cut short after a third of the nets,
# which must fail the check
VIEWS_DAMAGED := $(CHECKS_DIR)/selftest/views
check-views-case:
	@rm -rf $(VIEWS_DAMAGED) && mkdir -p $(VIEWS_DAMAGED)/lane
	@for file in $(VIEWS_DIR)/lane/*; do ln -s $(abspath $$file) $(VIEWS_DAMAGED)/lane/; done
	@rm $(VIEWS_DAMAGED)/lane/lane.spef
	@nets=$$(grep -c '^\*D_NET' $(VIEWS_DIR)/lane/lane.spef); \
	cut=$$(grep -n '^\*D_NET' $(VIEWS_DIR)/lane/lane.spef | sed -n "$$((nets / 3))p" | cut -d: -f1); \
	head -n $$((cut - 1)) $(VIEWS_DIR)/lane/lane.spef > $(VIEWS_DAMAGED)/lane/lane.spef; \
	echo "lane.spef cut before net $$((nets / 3)) of $$nets, at line $$cut"
	@if $(MAKE) --no-print-directory check-views-lane VIEWS_CHECKED=$(VIEWS_DAMAGED); then \
	  echo "check-views: PASSED a damaged SPEF"; exit 1; \
	else \
	  echo "check-views: fails on the damaged SPEF, as it must"; \
	fi
