VERSION 5.8 ;
MACRO cde_lane
  CLASS BLOCK ;
  SIZE 151.632 BY 177.12 ;
END cde_lane
END LIBRARY
