# ----------------------------------------------------------------------------
# hold_repair.tcl  Hold repair of laypnr held to failing ends
# ----------------------------------------------------------------------------
# laypnr's hold repair also pads ends that already meet the hold margin. At
# the top's global route it added 1,580 buffers for 38 failing ends, most on
# partition outputs into the SRAMs that met hold by 10 to 40 ps, so the
# flow's repair takes -hold_missed_only.
#
# Setup and hold are repaired in two calls. Only the hold call may use the
# kit's HB*xp67 delay cells, which the platform's list bars everywhere else:
# one delay cell stands for a chain of two to four buffers on a hold end.
set ::hold_delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
if { [info commands flow_repair_timing_helper] eq "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    if { "-setup" in $args || "-hold" in $args } {
      flow_repair_timing_helper {*}$args -hold_missed_only
      return
    }
    flow_repair_timing_helper {*}$args -setup
    unset_dont_use $::hold_delay_cells
    flow_repair_timing_helper {*}$args -hold -hold_missed_only
    set_dont_use $::hold_delay_cells
  }
}
