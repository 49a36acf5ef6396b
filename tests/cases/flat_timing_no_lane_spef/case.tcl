# lane 2 is read without its parasitics
dict unset parasitics u_lane_2
