module cde_lane (core_clk, rst_n, scan_en, scan_mode, scan_in, scan_out, disp_valid, disp_pose,
  report_valid, report_tag, kill, stall, req_valid, req_node, req_credit, ret_valid, ret_data, test_count);
  input core_clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input disp_valid;
  input [1:0] disp_pose;
  output report_valid;
  output [1:0] report_tag;
  input [1:0] kill;
  input stall;
  output req_valid;
  output [1:0] req_node;
  input req_credit;
  input ret_valid;
  input [1:0] ret_data;
  output [1:0] test_count;
  wire clock_root;
  wire clock_leaf_0;
  wire clock_leaf_1;
  wire clock_gated;
  wire reset_n;
  wire disp_next;
  wire pose_next;
  wire kill_next;
  wire ret_next;
  wire disp_q;
  wire pose_q;
  wire kill_q;
  wire stall_q;
  wire credit_q;
  wire ret_q;
  wire data_q;
  wire gated_q;

  BUFx4_ASAP7_75t_R u_clock_root (.A(core_clk), .Y(clock_root));
  BUFx2_ASAP7_75t_R u_clock_leaf_0 (.A(clock_root), .Y(clock_leaf_0));
  BUFx2_ASAP7_75t_R u_clock_leaf_1 (.A(clock_root), .Y(clock_leaf_1));
  ICGx1_ASAP7_75t_R \u_stall_gate.u_icg  (.CLK(clock_root), .ENA(stall_q), .SE(scan_en), .GCLK(clock_gated));

  OR2x2_ASAP7_75t_R u_reset (.A(rst_n), .B(scan_mode), .Y(reset_n));
  AND2x2_ASAP7_75t_R u_disp (.A(disp_valid), .B(reset_n), .Y(disp_next));
  XOR2xp5_ASAP7_75t_R u_pose (.A(disp_pose[0]), .B(disp_pose[1]), .Y(pose_next));
  OR2x2_ASAP7_75t_R u_kill (.A(kill[0]), .B(kill[1]), .Y(kill_next));
  AND2x2_ASAP7_75t_R u_ret (.A(ret_valid), .B(ret_data[0]), .Y(ret_next));

  SDFHx1_ASAP7_75t_R disp_reg (.CLK(clock_leaf_0), .D(disp_next), .SE(scan_en), .SI(scan_in[0]), .QN(disp_q));
  SDFHx1_ASAP7_75t_R pose_reg (.CLK(clock_leaf_0), .D(pose_next), .SE(scan_en), .SI(disp_q), .QN(pose_q));
  SDFHx1_ASAP7_75t_R kill_reg (.CLK(clock_leaf_0), .D(kill_next), .SE(scan_en), .SI(pose_q), .QN(kill_q));
  SDFHx1_ASAP7_75t_R stall_reg (.CLK(clock_leaf_1), .D(stall), .SE(scan_en), .SI(kill_q), .QN(stall_q));
  SDFHx1_ASAP7_75t_R credit_reg (.CLK(clock_leaf_1), .D(req_credit), .SE(scan_en), .SI(stall_q), .QN(credit_q));
  SDFHx1_ASAP7_75t_R ret_reg (.CLK(clock_leaf_1), .D(ret_next), .SE(scan_en), .SI(credit_q), .QN(ret_q));
  SDFHx1_ASAP7_75t_R data_reg (.CLK(clock_leaf_1), .D(ret_data[1]), .SE(scan_en), .SI(ret_q), .QN(data_q));
  SDFHx1_ASAP7_75t_R gated_reg (.CLK(clock_gated), .D(disp_q), .SE(scan_en), .SI(data_q), .QN(gated_q));

  INVx2_ASAP7_75t_R u_report_valid (.A(disp_q), .Y(report_valid));
  INVx2_ASAP7_75t_R u_report_tag_0 (.A(pose_q), .Y(report_tag[0]));
  INVx2_ASAP7_75t_R u_report_tag_1 (.A(kill_q), .Y(report_tag[1]));
  INVx2_ASAP7_75t_R u_req_valid (.A(credit_q), .Y(req_valid));
  INVx2_ASAP7_75t_R u_req_node_0 (.A(ret_q), .Y(req_node[0]));
  INVx2_ASAP7_75t_R u_req_node_1 (.A(data_q), .Y(req_node[1]));
  INVx2_ASAP7_75t_R u_test_count_0 (.A(stall_q), .Y(test_count[0]));
  INVx2_ASAP7_75t_R u_test_count_1 (.A(gated_q), .Y(test_count[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(gated_q), .Y(scan_out[0]));
endmodule
