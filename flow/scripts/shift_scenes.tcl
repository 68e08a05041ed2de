# ----------------------------------------------------------------------------
# shift_scenes.tcl  Functional and shift constraints side by side
# ----------------------------------------------------------------------------
# The scan paths are timed in shift mode alone, so both modes are loaded,
# each with a slow and a fast scene, and repair sees every one. The
# functional mode stays the mode of commands.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(LAYOUT_SDC)
unset ::SIGNOFF_MODE
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
