VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 79110 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2868 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 2868 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_bank0.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 6000 3240 ) N ;
    - u_bank0.u_ram1.u_macro fakeregfile_64x64 + FIXED ( 22360 3240 ) N ;
    - u_bank1.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 45000 3240 ) FN ;
    - u_bank1.u_ram1.u_macro fakeregfile_64x64 + FIXED ( 61360 3240 ) N ;
    - u_bank2.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 84000 3240 ) FN ;
    - u_bank2.u_ram1.u_macro fakeregfile_64x64 + FIXED ( 100360 3240 ) N ;
    - u_bank3.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 84000 40000 ) FN ;
    - u_bank3.u_ram1.u_macro fakeregfile_64x64 + FIXED ( 100360 40000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 70000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 61000 70000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 62000 70000 ) N ;
    - near_macro INVx1_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - opd_data[0] + NET opd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 50000 0 ) N ;
    - ctl_rd_en[0] + NET ctl_rd_en[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 84 ) + PLACED ( 50000 79110 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 7000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 9000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
END NETS
END DESIGN
