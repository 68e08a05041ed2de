# ----------------------------------------------------------------------------
# view_layout.tcl  Hand-off abstract and netlists of a routed level
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set folder $::env(VIEW_DIR)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Abstract with pins, blockages and supply pins
write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]

# Netlists without the fill, tap and other physical-only cells
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical [file join $folder $design.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $folder ${design}_supply.v]

puts "VIEW $design: $design.lef, $design.v, ${design}_supply.v, [llength $physical] physical-only masters left out"
