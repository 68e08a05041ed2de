VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - _10001_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold101 BUFx2_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - hold102 HB2xp67_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - hold103 HB4xp67_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
