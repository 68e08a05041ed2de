# ----------------------------------------------------------------------------
# cts_done.tcl  Timing repair against the built clock trees
# ----------------------------------------------------------------------------

# Port buffers and held nets
# buffer_ports passes over inputs that case analysis holds, and repair over
# the nets behind them, so each such input gets a buffer beside its pin and
# repair_design runs once with the test controls free.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 ||
       ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set output [odb::dbNet_create $block ${name}_port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr { max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$port_master getWidth], [$box xMin])) }] \
    [expr { max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [$port_master getHeight], [$box yMin])) }]
  $buffer setPlacementStatus PLACED
  puts "port buffer on [$bterm getName]"
}

# Timing repair removes buffers that it finds idle, port buffers among them,
# so every buffer next to a port is kept as it stands.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design

# The constraints are read again with the tree in place, so that the port
# budgets counted from the mean clock arrival follow the tree. This also
# holds the test controls again.
source [file join [file dirname [info script]] shift_scenes.tcl]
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
