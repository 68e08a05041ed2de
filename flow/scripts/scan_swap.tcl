# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of plain flops
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_DATA)

# A flop is a synchronizer stage when its path holds a cdc_sync or rst_sync
# instance, or when it carries the wrappers' register names stage1 and stage2.
# Those keep their own cells, so no chain reaches them.
proc synchronizer_flop { name } {
  set path [string map {. / \\ {}} $name]
  if { [regexp {^stage[12]([^0-9]|$)} [lindex [split $path /] end]] } {
    return 1
  }
  foreach prefix $::floorplan_sync_paths {
    if { [string first "[string map {. / \\ {}} $prefix]/" $path] == 0 } {
      return 1
    }
  }
  foreach part [split $path /] {
    regsub {\[[0-9]+\]$} $part {} part
    if { [lsearch -exact $::floorplan_sync_instances $part] >= 0 } {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to swap
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x[0-9]+_(ASAP7_75t_[A-Z]+)$} $cell -> edge inverted suffix] } {
    continue
  }
  if { [synchronizer_flop [$inst getName]] } {
    incr kept
    continue
  }
  lappend flops [list $inst $edge $inverted $suffix]
}

# Swap, keeping the name and nets
set added_inverters 0
foreach flop $flops {
  lassign $flop inst edge inverted suffix
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr { $inverted eq "N" ? "QN" : "Q" }]] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x1_$suffix] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if { $output eq "NULL" } {
    continue
  }

  # The scan flop has only QN, so a flop with Q gets an inverter behind it
  if { $inverted eq "N" } {
    [$scan findITerm QN] connect $output
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] "${name}_q"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr added_inverters
  }
}

utl::info FLW 910 "Scan swap: [llength $flops] flops to scan flops,\
 $kept synchronizer flops kept, $added_inverters inverters added."
