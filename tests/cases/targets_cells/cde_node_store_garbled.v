// behavioural code in a netlist
module cde_node_store (core_clk, load_busy);
  input core_clk;
  output load_busy;

  BUFx2_ASAP7_75t_R u_busy_buf (.A(core_clk), .Y(load_busy));
  always @(posedge core_clk) load_busy <= 1'b1;
endmodule
