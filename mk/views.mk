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
# $(2) level, $(3) script, $(4) log stem, $(5) settings
views_session = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=7_$(4) \
	VIEW_DIR=$(abspath $(VIEWS_DIR)/$(2)) VIEW_SDC=$(abspath constraints/$(2).sdc) VIEW_BLOCKS=lane $(5)

# Every view of one level, each timing view and each mode in a session of
# its own: $(1) level, $(2) flow call, $(3) typical libraries
define views_write
	rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1) && \
	$(call views_session,$(2),$(1),view_layout,view_layout,CORNERS=slow) && \
	$(call views_session,$(2),$(1),view_timing,view_ss,CORNERS=slow VIEW_CORNER=SS) && \
	$(call views_session,$(2),$(1),view_timing,view_tt,CORNERS=typical VIEW_CORNER=TT $(3)) && \
	$(call views_session,$(2),$(1),view_timing,view_ff,CORNERS=fast VIEW_CORNER=FF) && \
	$(call views_session,$(2),$(1),view_sdc,view_func,CORNERS=slow VIEW_CORNER=SS VIEW_MODE=func) && \
	$(call views_session,$(2),$(1),view_sdc,view_shift,CORNERS=slow VIEW_CORNER=SS VIEW_MODE=shift) && \
	cp $(FLOW_BUILD)/$(1)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds && \
	cp $(FLOW_BUILD)/$(1)/final.spef $(VIEWS_DIR)/$(1)/$(1).spef && \
	$(PYTHON) scripts/view_manifest.py $(1) $(VIEWS_DIR)/$(1) --stamp $(FLOW_BUILD)/$(1)/final.hash
endef

VIEWS_LANE_INPUTS = $(FLOW_BUILD)/lane/final.hash constraints/lane.sdc $(VIEWS_SCRIPTS)
VIEWS_TOP_INPUTS  = $(FLOW_BUILD)/retimer/final.hash $(FLOW_BUILD)/lane/views.hash constraints/retimer.sdc \
	$(VIEWS_SCRIPTS)

.PHONY: views handoff-lane handoff-retimer
views: handoff-lane handoff-retimer

handoff-lane: final-lane
	$(call flow_stage,$(VIEWS_DIR)/lane.hash,$(VIEWS_LANE_INPUTS), \
	  $(call views_write,lane,$(LANE_FLOW),), \
	  $(VIEWS_DIR)/lane/README.txt)

handoff-retimer: final-retimer
	$(call flow_stage,$(VIEWS_DIR)/retimer.hash,$(VIEWS_TOP_INPUTS), \
	  $(call views_write,retimer,$(TOP_FLOW),$(VIEWS_TOP_TYPICAL)), \
	  $(VIEWS_DIR)/retimer/README.txt)

