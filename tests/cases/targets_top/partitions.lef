VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cde_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 156.816 BY 171.18 ;
  OBS
    LAYER M1 ;
      RECT 0.54 0 156.276 170.663 ;
  END
END cde_lane

MACRO cde_node_store
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 205.2 BY 146.88 ;
  OBS
    LAYER M1 ;
      RECT 0.54 0 204.66 146.34 ;
  END
END cde_node_store

END LIBRARY
