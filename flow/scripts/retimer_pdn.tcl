# ----------------------------------------------------------------------------
# retimer_pdn.tcl  Top power grid over partitions and SRAMs
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
# The M5 offset puts a strap pair in each PHY strip, on both die edges.
add_pdn_stripe -grid top_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 2.700 -snap_to_grid
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 8.640 -offset 2.160 \
  -snap_to_grid -extend_to_boundary
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}

# The stock via arrays between M6 and M7 put cuts 34 nm apart, under the
# deck's 45 nm spacing, so the cut pitch is given.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078

# Partitions: M6 straps dropped onto their M5 supply pins
define_pdn_grid -name lane_grid -voltage_domains CORE -macro -cells lane -halo {0 0 0 0}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply lines. The top's straps stop 1 um
# above and below an SRAM, so that they still reach the rails of the rows
# cut 2 um from it; the rail beside the SRAM otherwise had no via up.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540 \
  -snap_to_grid
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
