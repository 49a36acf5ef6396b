// an instance of a master that is neither a kit cell nor a known block
module cde_top (core_clk, result_valid);
  input core_clk;
  output result_valid;

  wire ready;

  BUFx2_ASAP7_75t_R u_result_buf (.A(ready), .Y(result_valid));
  cde_result_stub u_result (.clk(core_clk), .ready(ready));
endmodule
