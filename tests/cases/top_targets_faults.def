VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 126090 ) ;
COMPONENTS 8 ;
    - u_lane0 prf_lane + FIXED ( 10000 41980 ) N ;
    - u_lane1 prf_lane + FIXED ( 177032 41980 ) N ;
    - u_lane2 prf_lane + FIXED ( 354064 41980 ) N ;
    - u_lane3 prf_lane + FIXED ( 521096 30000 ) N ;
    - buffer_a BUFx4_ASAP7_75t_SL + PLACED ( 20000 10000 ) N ;
    - buffer_b BUFx4_ASAP7_75t_SL + PLACED ( 21000 10000 ) N ;
    - buffer_c BUFx4_ASAP7_75t_SL + PLACED ( 22000 10000 ) N ;
    - inverter_a INVx1_ASAP7_75t_L + PLACED ( 23000 10000 ) N ;
END COMPONENTS
END DESIGN
