# node store at 1.62:1 with one SRAM and req_valid[0] on the west edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_node_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210024 130032 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3868 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 129060 FS DO 3868 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank_0 fakeram_256x128 + FIXED ( 10044 540 ) N ;
    - u_queue_0 SDFHx1_ASAP7_75t_R + PLACED ( 40014 100170 ) N ;
END COMPONENTS
PINS 2 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 120000 ) N ;
    - load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 110000 ) N ;
END PINS
NETS 2 ;
    - req_valid[0] ( PIN req_valid[0] ) ( u_queue_0 D ) ;
    - load_valid ( PIN load_valid ) ( u_queue_0 SE ) ;
END NETS
END DESIGN
