module cde_lane (core_clk, rst_n);
  input core_clk;
  input rst_n;
endmodule
