# ----------------------------------------------------------------------------
# retimer_floorplan_done.tcl  Top scan swap and shared SRAM mask ties
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Shared ties on the SRAM write masks
# ----------------------------------------------------------------------------
# Tie repair gives each of the 512 mask pins its own tie cell. The pins are
# held at one value in every mode and the tie output carries no capacitance
# limit, so each run of 16 neighbouring mask pins of an SRAM shares one tie.
# The shared nets are kept whole, since the repair would give each pin its
# own tie again.
set block [ord::get_db_block]
set group_size 16
set removed 0
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend srams $inst
  }
}
foreach inst $srams {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^wmask_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      lappend pins [list $bit $iterm]
    }
  }
  if { [llength $pins] != 64 } {
    utl::error FLW 975 "[$inst getName] has [llength $pins] write mask pins, not 64"
  }
  set pins [lsort -integer -index 0 $pins]
  for { set first 0 } { $first < 64 } { incr first $group_size } {
    set shared ""
    foreach entry [lrange $pins $first [expr { $first + $group_size - 1 }]] {
      set iterm [lindex $entry 1]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if { ![string match TIEHI* [[$driver getMaster] getName]] } {
        utl::error FLW 976 "[$inst getName]/[[$iterm getMTerm] getName] is not held by a tie cell"
      }
      if { $shared eq "" } {
        set shared $net
        set shared_tie $driver
        continue
      }
      $iterm disconnect
      $iterm connect $shared
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
    }
    $shared setDoNotTouch 1
    $shared_tie setDoNotTouch 1
  }
}
puts "shared SRAM mask ties: $removed tie cells removed"
