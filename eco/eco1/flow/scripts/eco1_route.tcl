# ----------------------------------------------------------------------------
# eco1_route.tcl  Incremental routing of the ECO's nets
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_place.odb eco1_0_start.sdc
source [file join [file dirname [info script]] eco1_common.tcl]

set nets [lsort -unique [concat \
  [read_list $::env(RESULTS_DIR)/eco1_1_import.nets] \
  [read_list $::env(RESULTS_DIR)/eco1_2_place.nets]]]
set count [route_nets $nets $::env(REPORTS_DIR)/eco1_3_route_drc.rpt]
write_list $::env(RESULTS_DIR)/eco1_3_route.nets $nets
utl::info FLW 1030 "ECO routing: $count nets routed again."

write_db $::env(RESULTS_DIR)/eco1_3_route.odb
