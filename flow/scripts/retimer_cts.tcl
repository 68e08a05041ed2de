# ----------------------------------------------------------------------------
# retimer_cts.tcl  core_clk trunk, regional gates and SRAM clock pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set gate_width [[$db findMaster ICGx2_ASAP7_75t_L] getWidth]

# The platform estimates clock wires at 51 ohm/um, while the M4 and M5 wires
# that the tree is routed on have about 20, so the estimate is taken from M5.
set_wire_rc -clock -layer M5

# Settings of the router that are kept in the database
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

proc centre_y { inst } {
  set box [$inst getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc place_at { inst x y } {
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
}

# A trunk buffer at x y between two nets
proc trunk_buffer { name x y input output_name { master "" } } {
  set block [ord::get_db_block]
  if { $master eq "" } {
    set master $::trunk_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::trunk_nets $output
  return $output
}

# ----------------------------------------------------------------------------
# Sinks of the root
# ----------------------------------------------------------------------------
set root_port [$block findBTerm core_clk]
set root_net [$root_port getNet]
set root_box [$root_port getBBox]
set spine_x [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]
set core [$block getCoreArea]

set lane_height [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_lane([0-7])$} [$inst getName] -> lane] } {
    dict set lane_height $lane [centre_y $inst]
  }
}

set gates [dict create]
set free_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [regexp {^u_cg_(lane[0-7]|down|up)\.} [$inst getName] -> region] } {
    dict set gates $region $inst
  } else {
    lappend free_sinks $iterm
  }
}
if { [dict size $gates] != 10 || [dict size $lane_height] != 8 } {
  utl::error FLW 950 "[dict size $gates] regional gates and [dict size $lane_height] partitions on core_clk"
}

# ----------------------------------------------------------------------------
# SRAM port clock gates
# ----------------------------------------------------------------------------
# Each SRAM port has its own clock gate on its region's clock. The tree
# builder would cluster those gates with the registers, and the SRAM would
# then be clocked a gate delay after them. The gates are set aside here,
# moved beside their SRAM's clock pins, and hung on the register tree once it
# is built, at the level that clocks the SRAM ahead of the registers.
set ::sram_clock_pins {}
foreach region [dict keys $gates] {
  set gated [[[dict get $gates $region] findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(u_sram[0-7])\.u_cg_(read|write)\.} [$inst getName] -> sram port] } {
      continue
    }
    set macro [$block findInst $sram.u_macro]
    if { $macro eq "NULL" } {
      utl::error FLW 952 "no SRAM $sram.u_macro for clock gate [$inst getName]"
    }
    set pin_box [[$macro findITerm [expr { $port eq "read" ? "rclk" : "wclk" }]] getBBox]
    set macro_box [$macro getBBox]
    if { [$pin_box xMin] < [$macro_box xMin] + [$macro_box getDX] / 2 } {
      set x [expr { [$macro_box xMin] - [[$inst getMaster] getWidth] - [ord::microns_to_dbu 0.5] }]
    } else {
      set x [expr { [$macro_box xMax] + [ord::microns_to_dbu 0.5] }]
    }
    $inst setLocation $x [$pin_box yMin]
    $inst setPlacementStatus PLACED
    lappend ::sram_clock_pins [list [$macro getName] [$inst getName] [$gated getName]]
    $iterm disconnect
  }
}
if { [llength $::sram_clock_pins] != 16 } {
  utl::error FLW 953 "[llength $::sram_clock_pins] SRAM port clock gates found, not 16"
}
puts "[llength $::sram_clock_pins] SRAM port clock gates set aside"

# ----------------------------------------------------------------------------
# Regional gates at the trunk's taps
# ----------------------------------------------------------------------------
# Port A's gates sit just west of the spine centre and port B's just east,
# each at its partition's height. The two buffer halves sit at mid-height.
# Every regional gate is an ICGx4. A partition gate drives the wire to its
# partition pin straight, and the partition's own tree was up to 19 ps later
# at SS behind the 44 to 60 ps slew that an ICGx2 left there. A half's gate
# also drives the SRAMs' clock buffers, whose load took an ICGx2 half 12 to
# 17 ps later than its balance had aimed.
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set regional_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach region [dict keys $gates] {
  [dict get $gates $region] swapMaster $regional_gate_master
}
foreach lane [dict keys $lane_height] {
  set side [expr { $lane < 4 ? -1 : 1 }]
  place_at [dict get $gates lane$lane] [expr { $spine_x + $side * $gate_width }] \
    [dict get $lane_height $lane]
}
place_at [dict get $gates down] [expr { $spine_x - $gate_width }] $middle
place_at [dict get $gates up] [expr { $spine_x + $gate_width }] $middle

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Pin, root buffer, spine buffer at mid-height, then three taps: one between
# the two southern lane pairs, one between the two northern pairs and one at
# the centre for the buffer halves and the ungated registers. Every regional
# gate is therefore four cells from the pin.
set ::trunk_nets [list $root_net]
set foot [expr { [$core yMin] + [ord::microns_to_dbu 1.0] }]
set trunk [trunk_buffer core_clk_trunk_root $spine_x $foot $root_net core_clk_trunk]
set spine [trunk_buffer core_clk_trunk_spine $spine_x $middle $trunk core_clk_spine]

set south_y [expr { ([dict get $lane_height 0] + [dict get $lane_height 1]) / 2 }]
set north_y [expr { ([dict get $lane_height 2] + [dict get $lane_height 3]) / 2 }]
set south [trunk_buffer core_clk_tap_south_buffer $spine_x $south_y $spine core_clk_tap_south]
set north [trunk_buffer core_clk_tap_north_buffer $spine_x $north_y $spine core_clk_tap_north]
set centre [trunk_buffer core_clk_tap_centre_buffer $spine_x \
  [expr { $middle + [ord::microns_to_dbu 2.0] }] $spine core_clk_tap_centre]

foreach region {lane0 lane4 lane1 lane5} {
  [[dict get $gates $region] findITerm CLK] connect $south
}
foreach region {lane2 lane6 lane3 lane7} {
  [[dict get $gates $region] findITerm CLK] connect $north
}
foreach region {down up} {
  [[dict get $gates $region] findITerm CLK] connect $centre
}

# The ungated registers get their own buffer at the centre tap
set free [trunk_buffer core_clk_tap_free_buffer $spine_x [expr { $middle - [ord::microns_to_dbu 2.0] }] \
  $centre core_clk_free]
set ::trunk_nets [lrange $::trunk_nets 0 end-1]
foreach iterm $free_sinks {
  $iterm disconnect
  $iterm connect $free
}

# ----------------------------------------------------------------------------
# Transmit clocks
# ----------------------------------------------------------------------------
# One buffer beside each tx_clk pin drives the four partition pins of its
# port, which keeps them within the 60 ps from the die pin. A second buffer
# beside it roots a tree of its own for the tx_port registers, so the port
# net stays short and the pin sees little load.
set ::partition_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::port_tree_nets {}
set ::local_master [$db findMaster BUFx4f_ASAP7_75t_L]
foreach port {tx_clk_a tx_clk_b} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax], [$box xMin])) }]
  set x [expr { $x < $spine_x ? $x + [ord::microns_to_dbu 1.0] : $x - [ord::microns_to_dbu 1.0] }]
  set partition_pins {}
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend partition_pins $iterm
    } else {
      lappend registers $iterm
    }
  }
  set partitions [trunk_buffer ${port}_root $x [$box yMin] $net ${port}_partitions $::partition_master]
  foreach iterm $partition_pins {
    $iterm disconnect
    $iterm connect $partitions
  }

  set local [odb::dbInst_create $block $::local_master ${port}_local_buffer]
  set local_net [odb::dbNet_create $block ${port}_local]
  $local_net setSigType CLOCK
  [$local findITerm A] connect $net
  [$local findITerm Y] connect $local_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $local_net
  }
  place_at $local $x [expr { [$box yMin] + [ord::microns_to_dbu 1.0] }]
  lappend ::port_tree_nets [$local_net getName]
}

# ----------------------------------------------------------------------------
# Receive clocks
# ----------------------------------------------------------------------------
# Each rx_clk pin drives its partition through one buffer beside the pin.
# It is named as a port buffer, because it is the only cell besides the
# port buffers of the data pins that the PHY strip may hold.
set ::receive_master [$db findMaster BUFx12f_ASAP7_75t_L]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set bterm [$block findBTerm "rx_clk\[$lane\]"]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax], [$box xMin])) }]
  set x [expr { $x < $spine_x ? $x + [ord::microns_to_dbu 1.0] : $x - [ord::microns_to_dbu 1.0] }]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set partition [trunk_buffer rx_clk_${lane}_port_buffer $x [$box yMin] $net rx_clk_${lane}_partition \
    $::receive_master]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $partition
  }
}

# Receive clock buffers into the PHY strips
source [file join [file dirname [info script]] strips.tcl]

# Double width and spacing on the trunks
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Nets that get a tree
# ----------------------------------------------------------------------------
# Below each gate, the ungated registers and the other clocks from their
# ports. The trunk itself is left as built.
set tree_nets [list [$free getName]]
foreach region [lsort [dict keys $gates]] {
  lappend tree_nets [[[[dict get $gates $region] findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName] {*}$::port_tree_nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "trees on: $tree_nets"
