// three of ten cells SLVT
module cde_top (core_clk, job_valid, result_valid);
  input core_clk;
  input job_valid;
  output result_valid;

  wire [3:0] stage;

  DFFHQNx1_ASAP7_75t_L u_stage_0 (.CLK(core_clk), .D(job_valid), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_L u_stage_1 (.CLK(core_clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_stage_2 (.CLK(core_clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_stage_3 (.CLK(core_clk), .D(stage[2]), .QN(stage[3]));
  INVx1_ASAP7_75t_R u_invert_0 (.A(stage[3]), .Y(result_valid));
  BUFx2_ASAP7_75t_R u_buffer_0 (.A(stage[0]), .Y());
  BUFx2_ASAP7_75t_R u_buffer_1 (.A(stage[1]), .Y());
  BUFx2_ASAP7_75t_SL u_buffer_2 (.A(stage[2]), .Y());
  BUFx2_ASAP7_75t_SL u_buffer_3 (.A(stage[3]), .Y());
  INVx1_ASAP7_75t_SL u_invert_1 (.A(stage[3]), .Y());
  cde_lane u_lane_0 (.core_clk(core_clk));
endmodule
