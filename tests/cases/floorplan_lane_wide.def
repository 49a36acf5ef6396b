# lane outline at 3:1 with one flip-flop left without scan, which check_floorplan.py must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 100008 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5535 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 5535 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_state_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 540 ) N ;
    - u_state_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 540 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 50028 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 60012 0 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_state_0 CLK ) ( u_state_1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_state_0 SI ) ;
END NETS
END DESIGN
