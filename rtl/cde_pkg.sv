package cde_pkg;

  // multiplier columns of each lane's separating-axis unit
  localparam int MULT_COLUMNS = 9;

  localparam int LANES = 4;
  localparam int THREADS = 8;
  localparam int POSE_ENTRIES = 8;

  localparam int LANE_SCAN_CHAINS = 8;
  localparam int STORE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + STORE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
