# ----------------------------------------------------------------------------
# floorplan_done.tcl  Floorplan DEF and starting utilization
# ----------------------------------------------------------------------------
report_design_area
write_def $::env(RESULTS_DIR)/2_floorplan.def
