# ----------------------------------------------------------------------------
# view_timing.tcl  Hand-off Liberty view of one corner
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set view_corner $::env(VIEW_CORNER)
set output [file join $::env(VIEW_DIR) ${design}_[string tolower $view_corner].lib]

# One corner a session
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 964 "a timing view needs one corner in the session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without set_driving_cell, because the model would
# otherwise count the driving cell into every arc. The parasitics are read
# again after the constraints, since a port load set later is not timed
# until then.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $view_corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name ${design}_[string tolower $view_corner] $output

# ----------------------------------------------------------------------------
# Typical-only macros
# ----------------------------------------------------------------------------
# A macro that has one Liberty view gives the same delays at every corner,
# so the arcs through it are marked as estimates in the file itself.
set typical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(VIEW_BLOCKS)} {
    lappend typical_only [$master getName]
  }
}
set typical_only [lsort -unique $typical_only]
if {[llength $typical_only] > 0} {
  set handle [open $output]
  set text [read $handle]
  close $handle
  set handle [open $output w]
  puts $handle "/* Estimate: arcs through [join $typical_only {, }] rest on its typical-only"
  puts $handle "   timing model, which is used unchanged at $view_corner with a 10% cell derate. */"
  puts -nonewline $handle $text
  close $handle
}
puts "VIEW $design $view_corner: [file tail $output], typical-only macros: [expr {[llength $typical_only] ? $typical_only : {none}}]"
