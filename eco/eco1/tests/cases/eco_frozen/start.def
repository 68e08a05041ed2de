VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_reader.rptr_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
