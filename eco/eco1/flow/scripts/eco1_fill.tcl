# ----------------------------------------------------------------------------
# eco1_fill.tcl  Fill of the ECO's routed database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_4_repair.odb eco1_0_start.sdc

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
