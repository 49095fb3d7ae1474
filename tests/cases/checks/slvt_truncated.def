VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u0.inv INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u1.buf BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - q_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
