# ----------------------------------------------------------------------------
# tapcell.tcl  Row cutting, end caps and well taps
# ----------------------------------------------------------------------------

# Row pieces narrower than 14 um beside a macro get no tap, so they are
# dropped and nothing can be placed in the strips and gaps around macros.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# ----------------------------------------------------------------------------
# PHY strips
# ----------------------------------------------------------------------------
# The strips between the partitions' outer edges and the die edge are too
# narrow for the rule above, so their rows are added here, 0.5 um clear of
# the partitions, with a tap at each end. They hold the PHY port buffers.
source $::env(FLOORPLAN_DATA)
if { [info exists ::floorplan_lanes] } {
  set block [ord::get_db_block]
  set site_master [[lindex [$block getRows] 0] getSite]
  set site_width [$site_master getWidth]
  set row_height [$site_master getHeight]
  set tap [[ord::get_db] findMaster $tap_master]
  set core [$block getCoreArea]
  set clearance [ord::microns_to_dbu 0.5]

  # Row heights already taken by full-width rows
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] == [$core xMin] } {
      dict set taken [$box yMin] 1
    }
  }

  set west_end [$core xMax]
  set east_start [$core xMin]
  foreach entry $::floorplan_lanes {
    set x [ord::microns_to_dbu [dict get $entry x]]
    set width [ord::microns_to_dbu [dict get $entry width]]
    if { [dict get $entry orient] eq "R0" } {
      set west_end [expr { min($west_end, $x - $clearance) }]
    } else {
      set east_start [expr { max($east_start, $x + $width + $clearance) }]
    }
  }
  set west_sites [expr { ($west_end - [$core xMin]) / $site_width }]
  set east_sites [expr { ([$core xMax] - $east_start) / $site_width }]
  set east_x [expr { [$core xMax] - $east_sites * $site_width }]

  set added 0
  set rows [expr { ([$core yMax] - [$core yMin]) / $row_height }]
  for { set index 0 } { $index < $rows } { incr index } {
    set y [expr { [$core yMin] + $index * $row_height }]
    if { [dict exists $taken $y] } {
      continue
    }
    set orient [expr { $index % 2 == 0 ? "R0" : "MX" }]
    foreach {side x sites} [list west [$core xMin] $west_sites east $east_x $east_sites] {
      odb::dbRow_create $block STRIP_${side}_$index $site_master $x $y $orient HORIZONTAL \
        $sites $site_width
      foreach tap_x [list $x [expr { $x + $sites * $site_width - [$tap getWidth] }]] {
        set inst [odb::dbInst_create $block $tap TAP_STRIP_${side}_${index}_$tap_x]
        $inst setOrient $orient
        $inst setLocation $tap_x $y
        $inst setPlacementStatus FIRM
      }
      incr added
    }
  }
  utl::info FLW 940 "PHY strips: $added rows of $west_sites and $east_sites sites."
}
