// three cells and one SRAM
module cde_node_store (core_clk, load_valid, load_busy);
  input core_clk;
  input load_valid;
  output load_busy;

  wire pending;

  DFFHQNx1_ASAP7_75t_R u_pending_q (.CLK(core_clk), .D(load_valid), .QN(pending));
  INVx1_ASAP7_75t_R u_pending_inv (.A(pending), .Y(load_busy));
  TIELOx1_ASAP7_75t_R u_tie (.L());
  fakeram_256x128 \g_bank[0].u_sram  (.clk(core_clk));
endmodule
