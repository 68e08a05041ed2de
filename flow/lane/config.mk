# ----------------------------------------------------------------------------
# config.mk  Lane partition layout settings
# ----------------------------------------------------------------------------
# Read by the layout flow's Makefile. PROJECT_ROOT, FLOORPLAN_DIR and
# SYNTH_DIR come from mk/flow.mk.
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME     = lane
export DESIGN_NICKNAME = lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/lane/lane.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/lane.sdc
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Typical libraries for the partition's typical view only, which the top's
# power and drop analysis reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets this list after the design's settings, so it is held with
# override. DFFHQx4 and DFFLQx4 have no scan twin with the same output.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(FLOORPLAN_DIR)/lane.mk
export FLOORPLAN_DATA     = $(FLOORPLAN_DIR)/lane.tcl
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/lane_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/floorplan_done.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_done.tcl
export SKIP_REPORT_METRICS           = 1

# Timing-driven placement weights nets by slack but keeps none of its own
# repairs. Its first repair ran at an overflow of 0.35, before the cells
# had spread, and left some 1,400 buffers that the placed design does not
# need. The repair after placement buffers the nets that are still long.
export GPL_KEEP_OVERFLOW             = 0

# Scan plan: the clock of each chain in port order, which the constraints
# repeat so that each scan pin is timed against its own chain's clock
export SCAN_CHAIN_CLOCKS = tx_clk core_clk core_clk core_clk rx_clk rx_clk rx_clk rx_clk

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each tree grows from its own port. The skew bound is the partition's share
# of the core_clk budget (60 ps), less room for routing, and the slew aim
# keeps the clock pins under the kit's 60 ps at the typical corner.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -max_skew 40 -max_slew 45 -apply_ndr root_only
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/lane_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_done.tcl
export LAYOUT_SDC             = $(SDC_FILE)

# Hold is repaired at the fast corner with a margin for the flat timing of
# the top, where the partition's hold reads a few ps worse.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_wires.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_done.tcl

# ----------------------------------------------------------------------------
# Final products
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_wires.tcl
