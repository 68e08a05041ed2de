# ----------------------------------------------------------------------------
# place_done.tcl  Placed legality, supplies and DEF
# ----------------------------------------------------------------------------
check_placement -verbose

# Supplies
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 930 "$unconnected supply pins are unconnected after placement"
}
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_def $::env(RESULTS_DIR)/3_place.def
