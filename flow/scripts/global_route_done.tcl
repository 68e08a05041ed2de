# ----------------------------------------------------------------------------
# global_route_done.tcl  Slack and congestion after global routing
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
