# ----------------------------------------------------------------------------
# retimer_cts_done.tcl  Top repair after the tree, SRAM buffer names
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cts_done.tcl]

# Each SRAM's own clock buffer takes a name apart from its net, because a
# netlist reader refuses an instance and a net of one name.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  set name [string map {. _ / _} [lindex $entry 0]]_clock
  set buffer [$block findInst $name]
  if { $buffer ne "NULL" } {
    $buffer rename ${name}_buffer
  }
}
