# ----------------------------------------------------------------------------
# config.mk  Retimer top layout settings
# ----------------------------------------------------------------------------
# Read by the layout flow's Makefile. PROJECT_ROOT, FLOORPLAN_DIR, SYNTH_DIR,
# LANE_VIEWS and LANE_GDS come from mk/flow.mk.
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME     = retimer
export DESIGN_NICKNAME = retimer
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/retimer/retimer.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/retimer.sdc
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Libraries, macros and corners
# ----------------------------------------------------------------------------
SRAM_VIEWS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_VIEWS) $(LANE_VIEWS)/lane.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/lane_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/lane_slow.lib

# The platform sets this list after the design's settings, so it is held with
# override. DFFHQx4 and DFFLQx4 have no scan twin with the same output.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(FLOORPLAN_DIR)/retimer.mk
export FLOORPLAN_DATA      = $(FLOORPLAN_DIR)/retimer.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
# The partitions and SRAMs are placed by script with the plan's channels, so
# the macro placer adds no halos of its own, which would take the spine
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/retimer_pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/retimer_floorplan_done.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/floorplan_done.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.65

# Timed placement weights nets by slack but leaves the netlist alone. Its
# buffering and sizing had kept about 1,440 buffers and inverters (73 um2)
# that the repair after the clock tree, on real clock arrivals, does not ask
# for.
export GPL_KEEP_OVERFLOW             = 0

# Hard blockages cover the PHY strips from the first placement to the fill,
# except under the taps and the port buffers beside their pins, so that no
# placement, repair or tree step can put other cells there.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/strips.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/strips.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/strips.tcl

# Electrical repair stays 20% inside the kit's slew and capacitance limits,
# because the long spine nets read slower once extracted than estimated.
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# The router's settings that the database keeps are read before the timed
# placement, not first at the clock tree. Without them the placement's
# repair buffered the partition inputs and the wires over the SRAMs against
# switching neighbours, about 4,100 buffers that no limit asks for.
export PRE_GLOBAL_PLACE_TCL          = $(ROUTER_SETTINGS)
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_done.tcl
export SKIP_REPORT_METRICS           = 1

# Spare cells for a metal-only change, one group at each grid point: rows in
# the bands south of, between and north of the partitions, columns at these
# offsets from the spine centre (um). The kit has no two-input multiplexer,
# so AO22x1 with the group's inverter on the select stands in for one. The
# spare flop is the scan flop of the swap, stitched into a core_clk chain.
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_ROWS                    = 5
export SPARE_COLUMNS                 = -30 -10 10 30
export SPARE_TIE                     = TIELOx1_ASAP7_75t_L
export SPARE_CELLS                   = inv:INVx2_ASAP7_75t_L nand:NAND2x1_ASAP7_75t_L \
                                       nor:NOR2x1_ASAP7_75t_L mux:AO22x1_ASAP7_75t_L \
                                       buf:BUFx2_ASAP7_75t_L flop:SDFHx1_ASAP7_75t_L

# Scan plan for the top's own chains (ports 64 to 79), which the
# constraints repeat so that each scan pin is timed against its own clock
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
                           core_clk core_clk core_clk core_clk core_clk core_clk \
                           hclk tx_clk_a tx_clk_b

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The core_clk trunk and its taps are built by the pre-tree script, which
# adds the nets below the gates, the ungated registers and the other clocks
# to these arguments.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -max_skew 40 -max_slew 45 -apply_ndr root_only
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/retimer_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/retimer_cts_done.tcl
export LAYOUT_SDC             = $(SDC_FILE)
export LANE_INSERTION         = $(LANE_VIEWS)/lane_slow_insertion.txt
export LANE_FAST_INSERTION    = $(LANE_VIEWS)/lane_fast_insertion.txt
export HOLD_SLACK_MARGIN      = 8

# Hold margin of the repair on the routed top, where sign-off read the worst
# partition input (a crossbar output into a lane) 4 ps below the flow
export ROUTED_HOLD_SLACK_MARGIN = 12

# The SRAMs need 50 ps of hold on every input at every corner. A partition
# output into its SRAM leaves about 135 ps after the partition's clock pin at
# FF, so the SRAM must be clocked about 20 ps (FF) ahead of its partition's
# earliest register. The specification holds each SRAM's lead over that
# register within 30 to 60 ps at SS and 22 to 40 ps at FF after extraction.
# On the layout of release 1.5 the tree's estimate read up to 7.9 ps more
# lead at SS and 4.5 ps at FF than the extraction, so each SRAM is hung where
# its leads lie deepest inside those ranges, counted in these allowances (SS,
# then FF).
# No SRAM is clocked more than SRAM_CLOCK_SKEW_ROOM ahead of its region's
# latest register, which keeps the regions within their 80 ps of skew.
export SRAM_CLOCK_LEAD_SLOW   = 30 60
export SRAM_CLOCK_LEAD_FAST   = 22 40
export SRAM_CLOCK_ALLOWANCE   = 8 5
export SRAM_CLOCK_SKEW_ROOM   = 60

# Setup is repaired to the top's sign-off goal of +38.4 ps with some room.
# With no margin the repair after the tree found no failing end and left the
# reader's used count at +25 ps, where it had been sized to +128 ps while an
# early free branch made some ends fail. At 45 ps the repair of the release
# 1.5 netlist buffered one SRAM gate enable with 540 cells, past the placed
# cell goal, while at 35 ps its resize alone served and sign-off read +77 ps.
export SETUP_SLACK_MARGIN     = 35

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/retimer_route_wires.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/retimer_global_route_done.tcl

# ----------------------------------------------------------------------------
# Final products
# ----------------------------------------------------------------------------
# The SRAM model has no layout, and the partitions come from the routed lane.
export GDS_ALLOW_EMPTY      = fake.*
export ADDITIONAL_GDS       = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_wires.tcl
