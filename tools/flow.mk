# ----------------------------------------------------------------------------
# flow.mk  Place-and-route tool for the layout flow
# ----------------------------------------------------------------------------
FLOW_PNR := /usr/local/bin/laypnr


# Tool settings that the layout hooks source, kept with the tool
ROUTER_SETTINGS := $(CURDIR)/tools/router_settings.tcl
export ROUTER_SETTINGS
