# lane at 3:1, nearly empty, with req_valid on the north edge on M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 100008 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5535 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 99198 FS DO 5535 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_state_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 540 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 50028 0 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -192 ) ( 16 0 ) + PLACED ( 60012 100008 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_state_0 CLK ) ;
    - req_valid ( PIN req_valid ) ( u_state_0 QN ) ;
END NETS
END DESIGN
