VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 335664 544320 ) ;
COMPONENTS 6 ;
    - u_lane_0 cde_lane + FIXED ( 8208 352800 ) FN ;
    - u_lane_1 cde_lane + FIXED ( 175824 352800 ) N ;
    - u_lane_2 cde_lane
      + SOURCE DIST + FIXED ( 8208 149760 ) FN ;
    - u_lane_3 cde_lane + FIXED ( 175824 149760 ) N ;
    - u_node_store cde_node_store + FIXED ( 65232 2880 ) N ;
    - u_core_root BUFx4_ASAP7_75t_R + PLACED ( 4000 270000 ) N ;
END COMPONENTS
END DESIGN
