VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
COMPONENTS 21 ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 5000 2430 ) S ;
    - spare_0_0_inv INVx2_ASAP7_75t_L + PLACED ( 5162 2430 ) S ;
    - spare_0_0_nand NAND2x1_ASAP7_75t_L + PLACED ( 5378 2430 ) S ;
    - spare_0_0_nor NOR2x1_ASAP7_75t_L + PLACED ( 5702 2430 ) S ;
    - spare_0_0_mux AO22x1_ASAP7_75t_L + PLACED ( 6026 2430 ) S ;
    - spare_0_0_buf BUFx2_ASAP7_75t_L + PLACED ( 6512 2430 ) S ;
    - spare_0_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 6782 2430 ) S ;
    - spare_0_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 25000 2430 ) S ;
    - spare_0_1_inv INVx2_ASAP7_75t_L + PLACED ( 25162 2430 ) S ;
    - spare_0_1_nand NAND2x1_ASAP7_75t_L + PLACED ( 25378 2430 ) S ;
    - spare_0_1_nor NOR2x1_ASAP7_75t_L + PLACED ( 25702 2430 ) S ;
    - spare_0_1_mux AO22x1_ASAP7_75t_L + PLACED ( 26026 2430 ) S ;
    - spare_0_1_buf BUFx2_ASAP7_75t_L + PLACED ( 26512 2430 ) S ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 26782 2430 ) S ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 15000 2430 ) S ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 16000 2430 ) S ;
    - u_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 15000 4590 ) S ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 5000 4590 ) S ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 25000 4590 ) S ;
    - u_gate ICGx2_ASAP7_75t_L + PLACED ( 20000 4590 ) S ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 24000 4590 ) S ;
END COMPONENTS
PINS 6 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL ;
    - data_out + NET logic_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - data_in ( PIN data_in ) ( u_logic A ) ( u_first D ) ( u_second D ) + USE SIGNAL ;
    - logic_out ( PIN data_out ) ( u_logic Y ) ( u_load A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( u_clock_buffer Y ) ( u_first CLK ) ( u_second CLK ) ( spare_0_0_flop CLK ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clock ( u_gate GCLK ) ( spare_0_1_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_first SE ) ( u_second SE ) ( spare_0_0_flop SE ) ( spare_0_1_flop SE ) + USE SIGNAL ;
    - scan_in[64] ( PIN scan_in[64] ) ( u_first SI ) + USE SIGNAL ;
    - first_qn ( u_first QN ) ( spare_0_0_flop SI ) + USE SIGNAL ;
    - spare_0_0_flop_scan ( spare_0_0_flop QN ) ( hold1 A ) + USE SIGNAL ;
    - hold_out ( hold1 Y ) ( u_second SI ) + USE SIGNAL ;
    - second_qn ( u_second QN ) ( spare_0_1_flop SI ) + USE SIGNAL ;
    - scan_out[64] ( spare_0_1_flop QN ) ( PIN scan_out[64] ) + USE SIGNAL ;
    - spare_0_0_low ( spare_0_0_tie L ) ( spare_0_0_inv A ) ( spare_0_0_nand A ) ( spare_0_0_nand B ) ( spare_0_0_nor A ) ( spare_0_0_nor B ) ( spare_0_0_mux A1 )
      ( spare_0_0_mux A2 ) ( spare_0_0_mux B1 ) ( spare_0_0_mux B2 ) ( spare_0_0_buf A ) ( spare_0_0_flop D ) + USE SIGNAL
      + ROUTED M2 ( 5100 2500 ) ( 6900 * ) ;
    - spare_0_1_low ( spare_0_1_tie L ) ( spare_0_1_inv A ) ( spare_0_1_nand A ) ( spare_0_1_nand B ) ( spare_0_1_nor A ) ( spare_0_1_nor B ) ( spare_0_1_mux A1 )
      ( spare_0_1_mux A2 ) ( spare_0_1_mux B1 ) ( spare_0_1_mux B2 ) ( spare_0_1_buf A ) ( spare_0_1_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
