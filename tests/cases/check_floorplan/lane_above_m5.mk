# ----------------------------------------------------------------------------
# lane_above_m5.mk  Lane settings routing one layer too high
# ----------------------------------------------------------------------------
# Bad input for scripts/check_floorplan.py: the partition may route to M5
# only, so the routing-layer item must fail with this file as --config.
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(FLOW_SCRIPTS)/lane_pdn.tcl
