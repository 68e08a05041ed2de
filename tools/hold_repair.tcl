# ----------------------------------------------------------------------------
# hold_repair.tcl  Hold repair of laypnr held to failing ends
# ----------------------------------------------------------------------------
# laypnr's hold repair also pads ends that already meet the hold margin. At
# the top's global route it added 1,580 buffers for 38 failing ends, most on
# partition outputs into the SRAMs that met hold by 10 to 40 ps, so the
# flow's repair takes -hold_missed_only.
if { [info commands flow_repair_timing_helper] eq "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
