VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _10001_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold101 BUFx99_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
