// two of four cells SLVT
module cde_lane (core_clk, req_valid, report_valid);
  input core_clk;
  output req_valid;
  output report_valid;

  wire \u_issue.ready ;
  wire state;

  SDFHx1_ASAP7_75t_SL \u_issue.state_q  (.CLK(core_clk), .D(\u_issue.ready ), .QN(state), .SE(1'b0), .SI(1'b0));
  INVx2_ASAP7_75t_SL u_ready_inv (.A(state), .Y(\u_issue.ready ));
  BUFx2_ASAP7_75t_R u_req_buf (.A(state), .Y(req_valid));
  BUFx2_ASAP7_75t_L u_report_buf (.A(state), .Y(report_valid));
  fakeram7_64x256 u_link_store (.clk(core_clk));
endmodule
