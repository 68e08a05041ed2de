VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _101_ INVx2_ASAP7_75t_L + PLACED ( 1054 1080 ) N ;
    - u_reader.rptr_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_reader.debt_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - eco1_7 AND2x2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
