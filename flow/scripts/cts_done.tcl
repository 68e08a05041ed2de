# ----------------------------------------------------------------------------
# cts_done.tcl  Timing repair against the built clock trees
# ----------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# budgets counted from the mean clock arrival follow the tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Setup, then hold at every corner with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_def $::env(RESULTS_DIR)/4_cts.def
