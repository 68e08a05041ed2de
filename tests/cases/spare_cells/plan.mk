# ----------------------------------------------------------------------------
# plan.mk  Spare plan of one row and two columns
# ----------------------------------------------------------------------------
export SPARE_ROWS    = 1
export SPARE_COLUMNS = -10 10
export SPARE_TIE     = TIELOx1_ASAP7_75t_L
export SPARE_CELLS   = inv:INVx2_ASAP7_75t_L nand:NAND2x1_ASAP7_75t_L \
                       nor:NOR2x1_ASAP7_75t_L mux:AO22x1_ASAP7_75t_L \
                       buf:BUFx2_ASAP7_75t_L flop:SDFHx1_ASAP7_75t_L
