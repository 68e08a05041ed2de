# ----------------------------------------------------------------------------
# global_route_done.tcl  Slack and congestion after global routing
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold

# Placement blockages
# The partial blockages that keep room for hold buffers at the SRAM pins are
# removed once placement and repair are done, because the filler leaves
# their sites empty and the wells there would then reach no tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
