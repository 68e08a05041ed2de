# ----------------------------------------------------------------------------
# lane_pdn.tcl  Lane power grid, M5 straps as supply pins
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.080 \
  -snap_to_grid -extend_to_boundary

# Vias
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
