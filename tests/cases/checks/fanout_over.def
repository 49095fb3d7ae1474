VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - wide$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - wide_copy1$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - wide_inv INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - wide_copy_inv INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - sink\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - sink\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - sink\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
    - sink\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 4320 ) N ;
    - sink\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - sink\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 6480 ) N ;
    - narrow$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 7560 ) N ;
    - narrow_inv INVx1_ASAP7_75t_R + PLACED ( 3000 7560 ) N ;
    - sink\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 7560 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[0] + NET sink_q[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[1] + NET sink_q[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[2] + NET sink_q[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[3] + NET sink_q[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[4] + NET sink_q[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[5] + NET sink_q[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - sink_q[6] + NET sink_q[6] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( wide$_DFF_P_ CLK ) ( wide_copy1$_DFF_P_ CLK ) ( narrow$_DFF_P_ CLK )
      ( sink\[0\]$_DFF_P_ CLK ) ( sink\[1\]$_DFF_P_ CLK ) ( sink\[2\]$_DFF_P_ CLK ) ( sink\[3\]$_DFF_P_ CLK )
      ( sink\[4\]$_DFF_P_ CLK ) ( sink\[5\]$_DFF_P_ CLK ) ( sink\[6\]$_DFF_P_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( wide$_DFF_P_ D ) ( wide_copy1$_DFF_P_ D ) ( narrow$_DFF_P_ D ) + USE SIGNAL ;
    - wide_n ( wide$_DFF_P_ QN ) ( wide_inv A ) + USE SIGNAL ;
    - wide_copy_n ( wide_copy1$_DFF_P_ QN ) ( wide_copy_inv A ) + USE SIGNAL ;
    - wide_y ( wide_inv Y ) ( sink\[0\]$_DFF_P_ D ) ( sink\[1\]$_DFF_P_ D ) ( sink\[2\]$_DFF_P_ D )
      ( sink\[3\]$_DFF_P_ D ) ( sink\[4\]$_DFF_P_ D ) + USE SIGNAL ;
    - wide_copy_y ( wide_copy_inv Y ) ( sink\[5\]$_DFF_P_ D ) + USE SIGNAL ;
    - narrow_n ( narrow$_DFF_P_ QN ) ( narrow_inv A ) + USE SIGNAL ;
    - q ( narrow_inv Y ) ( PIN q ) ( sink\[6\]$_DFF_P_ D ) + USE SIGNAL ;
    - sink_q[0] ( sink\[0\]$_DFF_P_ QN ) ( PIN sink_q[0] ) + USE SIGNAL ;
    - sink_q[1] ( sink\[1\]$_DFF_P_ QN ) ( PIN sink_q[1] ) + USE SIGNAL ;
    - sink_q[2] ( sink\[2\]$_DFF_P_ QN ) ( PIN sink_q[2] ) + USE SIGNAL ;
    - sink_q[3] ( sink\[3\]$_DFF_P_ QN ) ( PIN sink_q[3] ) + USE SIGNAL ;
    - sink_q[4] ( sink\[4\]$_DFF_P_ QN ) ( PIN sink_q[4] ) + USE SIGNAL ;
    - sink_q[5] ( sink\[5\]$_DFF_P_ QN ) ( PIN sink_q[5] ) + USE SIGNAL ;
    - sink_q[6] ( sink\[6\]$_DFF_P_ QN ) ( PIN sink_q[6] ) + USE SIGNAL ;
END NETS
END DESIGN
