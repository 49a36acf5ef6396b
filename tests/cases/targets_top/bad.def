# top with a wide outline and spine, the sensor 47 um off the centroid, a cell in its halo, two pins on wrong edges,
# three signal shapes and three VDD or VSS shapes over it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 531360 ) ;
COMPONENTS 8 ;
    - u_lane_0 cde_lane + FIXED ( 2160 356400 ) N ;
    - u_lane_1 cde_lane + FIXED ( 180000 356400 ) N ;
    - u_lane_2 cde_lane + FIXED ( 2160 159840 ) N ;
    - u_lane_3 cde_lane + FIXED ( 180000 159840 ) N ;
    - u_node_store cde_node_store + FIXED ( 122256 2160 ) N ;
    - u_sensor droop_thermal_sensor + FIXED ( 110000 334800 ) N ;
    - u_sensor_if BUFx2_ASAP7_75t_R + PLACED ( 98000 342090 ) N ;
    - u_crowded BUFx2_ASAP7_75t_R + PLACED ( 108000 339930 ) N ;
END COMPONENTS
PINS 7 ;
    - job_valid + NET job_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 100000 ) N ;
    - tree_valid + NET tree_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 110000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 120000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 130000 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 152000 ) N ;
    - fabric_in[0] + NET fabric_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 190000 531240 ) N ;
    - fabric_out[0] + NET fabric_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 190128 531240 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD
      + ROUTED M9 1600 + SHAPE STRIPE ( 98000 2160 ) ( 98000 529200 )
      NEW M9 1600 + SHAPE STRIPE ( 118064 2160 ) ( 118064 529200 )
      + USE POWER ;
    - VSS ( u_sensor VSS )
      + ROUTED M8 1600 + SHAPE STRIPE ( 132044 342800 ) ( 147504 342800 )
      NEW M9 1600 + SHAPE STRIPE ( 147504 2160 ) ( 147504 529200 )
      NEW M8 0 + SHAPE STRIPE ( 147504 342800 ) VIA89
      NEW M7 0 + SHAPE STRIPE ( 132044 342800 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 132044 342800 ) VIA67
      NEW M5 0 + SHAPE STRIPE ( 132044 342800 ) VIA56
      NEW M2 72 + SHAPE FOLLOWPIN ( 2160 341280 ) ( 397840 341280 )
      NEW M6 288 + SHAPE STRIPE ( 112000 335800 ) ( 119000 335800 )
      + USE GROUND ;
    - VDDA ( u_sensor VDDA )
      + ROUTED M8 1600 + SHAPE STRIPE ( 130028 338800 ) ( 167504 338800 )
      NEW M7 0 + SHAPE STRIPE ( 130028 338800 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 130028 338800 ) VIA67
      NEW M5 0 + SHAPE STRIPE ( 130028 338800 ) VIA56
      + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - sensor_droop ( u_sensor DROOP ) ( u_sensor_if A )
      + ROUTED M4 ( 98200 342444 ) ( 110120 * )
      NEW M4 ( 110120 342444 ) RECT ( -100 -12 100 12 )
      NEW M4 ( 110120 342444 ) ( 119000 * ) ;
    - fabric_in[0] ( PIN fabric_in[0] )
      + ROUTED M7 ( 146000 300000 ) ( * 531240 ) ;
    - result_valid ( PIN result_valid )
      + ROUTED M6 ( 120 346800 ) ( 140000 * ) ;
    - scan_en
      + ROUTED M5 ( 125000 354800 ) ( * 359800 )
      NEW M5 ( 125000 342800 ) RECT ( -50 -50 50 50 ) ;
END NETS
END DESIGN
