# top with every floorplan and sensor target met, the sensor reached by its own M4 route, VSS route and VDDA strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 329616 531360 ) ;
COMPONENTS 7 ;
    - u_lane_0 cde_lane + FIXED ( 2160 356400 ) N ;
    - u_lane_1 cde_lane + FIXED ( 170640 356400 ) N ;
    - u_lane_2 cde_lane + FIXED ( 2160 159840 ) N ;
    - u_lane_3 cde_lane + FIXED ( 170640 159840 ) N ;
    - u_node_store cde_node_store + FIXED ( 122256 2160 ) N ;
    - u_sensor droop_thermal_sensor + FIXED ( 152496 334800 ) N ;
    - u_sensor_if BUFx2_ASAP7_75t_R + PLACED ( 140496 342090 ) N ;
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
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 329496 152000 ) N ;
    - fabric_in[0] + NET fabric_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 190000 531240 ) N ;
    - fabric_out[0] + NET fabric_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 190128 120 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD
      + ROUTED M9 1600 + SHAPE STRIPE ( 140496 2160 ) ( 140496 529200 )
      + USE POWER ;
    - VSS ( u_sensor VSS )
      + ROUTED M8 1600 + SHAPE STRIPE ( 174540 342800 ) ( 190000 342800 )
      NEW M9 1600 + SHAPE STRIPE ( 190000 2160 ) ( 190000 529200 )
      NEW M8 0 + SHAPE STRIPE ( 190000 342800 ) VIA89
      NEW M7 0 + SHAPE STRIPE ( 174540 342800 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 174540 342800 ) VIA67
      NEW M5 0 + SHAPE STRIPE ( 174540 342800 ) VIA56
      + USE GROUND ;
    - VDDA ( u_sensor VDDA )
      + ROUTED M8 1600 + SHAPE STRIPE ( 172524 338800 ) ( 210000 338800 )
      NEW M7 0 + SHAPE STRIPE ( 172524 338800 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 172524 338800 ) VIA67
      NEW M5 0 + SHAPE STRIPE ( 172524 338800 ) VIA56
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - sensor_droop ( u_sensor DROOP ) ( u_sensor_if A )
      + ROUTED M4 ( 140696 342444 ) ( 152616 * )
      NEW M4 ( 152616 342444 ) RECT ( -100 -12 100 12 ) ;
    - fabric_in[0] ( PIN fabric_in[0] )
      + ROUTED M7 ( 188496 300000 ) ( * 531240 ) ;
END NETS
END DESIGN
