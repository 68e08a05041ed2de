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
