VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u0.inv INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u1.buf BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - q_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - q_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - bank fakeram_256x128 + FIXED ( 6000 2000 ) N ;
END COMPONENTS
END DESIGN
