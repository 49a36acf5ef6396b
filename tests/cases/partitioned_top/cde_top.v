module cde_top (core_clk, axi_clk_en, fabric_clk, core_rst_n, axi_rst_n, job_valid, job_data, tree_valid, tree_data, result_ready, s_axi_awvalid, fabric_in, scan_en, scan_mode, scan_in, job_ready, tree_ready, result_valid, result_data, s_axi_awready, fabric_out, scan_out);
  input core_clk;
  input axi_clk_en;
  input fabric_clk;
  input core_rst_n;
  input axi_rst_n;
  input job_valid;
  input [1:0] job_data;
  input tree_valid;
  input [0:0] tree_data;
  input result_ready;
  input s_axi_awvalid;
  input [0:0] fabric_in;
  input scan_en;
  input scan_mode;
  input [39:0] scan_in;
  output job_ready;
  output tree_ready;
  output result_valid;
  output [0:0] result_data;
  output s_axi_awready;
  output [0:0] fabric_out;
  output [39:0] scan_out;
  wire core_root;
  wire axi_clock;
  wire scratch_clock;
  wire fabric_root;
  wire store_clock;
  wire job_q;
  wire pose_0_q;
  wire pose_1_q;
  wire kill_q;
  wire stall_q;
  wire credit_q;
  wire reset_q;
  wire axi_reset_q;
  wire axi_q;
  wire fabric_1_q;
  wire fabric_2_q;
  wire result_q;
  wire report_01;
  wire report_23;
  wire result_next;
  wire disp;
  wire stall;
  wire [3:0] lane_clock;
  wire [3:0] report_valid;
  wire [3:0] req_valid;
  wire [3:0] ret_valid;
  wire [3:0] lane_scan_out;
  wire [1:0] pose;
  wire [1:0] kill;
  wire lane_0_tag;
  wire lane_0_node;
  wire lane_0_count;
  wire lane_0_either;
  wire lane_0_collected;
  wire lane_0_collect_q;
  wire lane_0_scan_in;
  wire lane_0_scan_count;
  wire [1:0] lane_0_report_tag;
  wire [1:0] lane_0_req_node;
  wire [1:0] lane_0_test_count;
  wire [1:0] lane_0_ret_data;
  wire lane_1_tag;
  wire lane_1_node;
  wire lane_1_count;
  wire lane_1_either;
  wire lane_1_collected;
  wire lane_1_collect_q;
  wire lane_1_scan_in;
  wire lane_1_scan_count;
  wire [1:0] lane_1_report_tag;
  wire [1:0] lane_1_req_node;
  wire [1:0] lane_1_test_count;
  wire [1:0] lane_1_ret_data;
  wire lane_2_tag;
  wire lane_2_node;
  wire lane_2_count;
  wire lane_2_either;
  wire lane_2_collected;
  wire lane_2_collect_q;
  wire lane_2_scan_in;
  wire lane_2_scan_count;
  wire [1:0] lane_2_report_tag;
  wire [1:0] lane_2_req_node;
  wire [1:0] lane_2_test_count;
  wire [1:0] lane_2_ret_data;
  wire lane_3_tag;
  wire lane_3_node;
  wire lane_3_count;
  wire lane_3_either;
  wire lane_3_collected;
  wire lane_3_collect_q;
  wire lane_3_scan_in;
  wire lane_3_scan_count;
  wire [1:0] lane_3_report_tag;
  wire [1:0] lane_3_req_node;
  wire [1:0] lane_3_test_count;
  wire [1:0] lane_3_ret_data;

  BUFx4_ASAP7_75t_R u_core_root (.A(core_clk), .Y(core_root));
  BUFx2_ASAP7_75t_R u_lane_clock_0 (.A(core_root), .Y(lane_clock[0]));
  BUFx2_ASAP7_75t_R u_lane_clock_1 (.A(core_root), .Y(lane_clock[1]));
  BUFx2_ASAP7_75t_R u_lane_clock_2 (.A(core_root), .Y(lane_clock[2]));
  BUFx2_ASAP7_75t_R u_lane_clock_3 (.A(core_root), .Y(lane_clock[3]));
  BUFx2_ASAP7_75t_R u_store_clock (.A(core_root), .Y(store_clock));
  BUFx2_ASAP7_75t_R u_fabric_root (.A(fabric_clk), .Y(fabric_root));
  ICGx2_ASAP7_75t_R \u_axi_clock_gate.u_icg  (.CLK(core_root), .ENA(axi_clk_en), .SE(scan_en), .GCLK(axi_clock));
  ICGx2_ASAP7_75t_R \u_regs.u_scratch_gate.u_icg  (.CLK(core_root), .ENA(job_q), .SE(scan_en), .GCLK(scratch_clock));

  SDFHx1_ASAP7_75t_R reset_reg (.CLK(core_root), .D(core_rst_n), .SE(scan_en), .SI(scan_in[36]), .QN(reset_q));
  SDFHx1_ASAP7_75t_R job_reg (.CLK(core_root), .D(job_valid), .SE(scan_en), .SI(reset_q), .QN(job_q));
  SDFHx1_ASAP7_75t_R pose_0_reg (.CLK(core_root), .D(job_data[0]), .SE(scan_en), .SI(job_q), .QN(pose_0_q));
  SDFHx1_ASAP7_75t_R pose_1_reg (.CLK(core_root), .D(job_data[1]), .SE(scan_en), .SI(pose_0_q), .QN(pose_1_q));
  SDFHx1_ASAP7_75t_R kill_reg (.CLK(core_root), .D(tree_valid), .SE(scan_en), .SI(pose_1_q), .QN(kill_q));
  SDFHx1_ASAP7_75t_R stall_reg (.CLK(core_root), .D(result_ready), .SE(scan_en), .SI(kill_q), .QN(stall_q));
  SDFHx1_ASAP7_75t_R credit_reg (.CLK(core_root), .D(tree_data[0]), .SE(scan_en), .SI(stall_q), .QN(credit_q));
  SDFHx1_ASAP7_75t_R result_reg (.CLK(core_root), .D(result_next), .SE(scan_en), .SI(credit_q), .QN(result_q));
  SDFHx1_ASAP7_75t_R axi_reset_reg (.CLK(axi_clock), .D(axi_rst_n), .SE(scan_en), .SI(scan_in[38]), .QN(axi_reset_q));
  SDFHx1_ASAP7_75t_R axi_reg (.CLK(axi_clock), .D(s_axi_awvalid), .SE(scan_en), .SI(axi_reset_q), .QN(axi_q));
  SDFHx1_ASAP7_75t_R fabric_1_reg (.CLK(fabric_root), .D(fabric_in[0]), .SE(scan_en), .SI(scan_in[39]), .QN(fabric_1_q));
  SDFHx1_ASAP7_75t_R fabric_2_reg (.CLK(fabric_root), .D(fabric_1_q), .SE(scan_en), .SI(fabric_1_q), .QN(fabric_2_q));
  SDFHx1_ASAP7_75t_R collect_0_reg (.CLK(scratch_clock), .D(lane_0_collected), .SE(scan_en), .SI(scan_in[37]), .QN(lane_0_collect_q));
  SDFHx1_ASAP7_75t_R collect_1_reg (.CLK(core_root), .D(lane_1_collected), .SE(scan_en), .SI(lane_0_collect_q), .QN(lane_1_collect_q));
  SDFHx1_ASAP7_75t_R collect_2_reg (.CLK(core_root), .D(lane_2_collected), .SE(scan_en), .SI(lane_1_collect_q), .QN(lane_2_collect_q));
  SDFHx1_ASAP7_75t_R collect_3_reg (.CLK(core_root), .D(lane_3_collected), .SE(scan_en), .SI(lane_2_collect_q), .QN(lane_3_collect_q));
  BUFx2_ASAP7_75t_R u_scan_out_36 (.A(lane_3_collect_q), .Y(scan_out[36]));

  INVx2_ASAP7_75t_R u_disp (.A(job_q), .Y(disp));
  INVx2_ASAP7_75t_R u_pose_0 (.A(pose_0_q), .Y(pose[0]));
  INVx2_ASAP7_75t_R u_pose_1 (.A(pose_1_q), .Y(pose[1]));
  INVx2_ASAP7_75t_R u_kill_0 (.A(kill_q), .Y(kill[0]));
  INVx2_ASAP7_75t_R u_kill_1 (.A(kill_q), .Y(kill[1]));
  INVx2_ASAP7_75t_R u_stall (.A(stall_q), .Y(stall));
  INVx2_ASAP7_75t_R u_job_ready (.A(job_q), .Y(job_ready));
  INVx2_ASAP7_75t_R u_tree_ready (.A(kill_q), .Y(tree_ready));
  INVx2_ASAP7_75t_R u_result_valid (.A(result_q), .Y(result_valid));
  INVx2_ASAP7_75t_R u_result_data (.A(lane_0_collect_q), .Y(result_data[0]));
  INVx2_ASAP7_75t_R u_axi_ready (.A(axi_q), .Y(s_axi_awready));
  INVx2_ASAP7_75t_R u_fabric_out (.A(fabric_2_q), .Y(fabric_out[0]));
  OR2x2_ASAP7_75t_R u_report_01 (.A(report_valid[0]), .B(report_valid[1]), .Y(report_01));
  OR2x2_ASAP7_75t_R u_report_23 (.A(report_valid[2]), .B(report_valid[3]), .Y(report_23));
  OR2x2_ASAP7_75t_R u_report (.A(report_01), .B(report_23), .Y(result_next));
  AND2x2_ASAP7_75t_R u_lane_0_tag (.A(lane_0_report_tag[0]), .B(lane_0_report_tag[1]), .Y(lane_0_tag));
  AND2x2_ASAP7_75t_R u_lane_0_node (.A(lane_0_req_node[0]), .B(lane_0_req_node[1]), .Y(lane_0_node));
  AND2x2_ASAP7_75t_R u_lane_0_count (.A(lane_0_test_count[0]), .B(lane_0_test_count[1]), .Y(lane_0_count));
  OR2x2_ASAP7_75t_R u_lane_0_either (.A(lane_0_tag), .B(lane_0_node), .Y(lane_0_either));
  OR2x2_ASAP7_75t_R u_lane_0_scan_count (.A(lane_0_count), .B(lane_scan_out[0]), .Y(lane_0_scan_count));
  OR2x2_ASAP7_75t_R u_lane_0_collect (.A(lane_0_either), .B(lane_0_scan_count), .Y(lane_0_collected));
  BUFx2_ASAP7_75t_R u_lane_0_scan_in (.A(credit_q), .Y(lane_0_scan_in));
  BUFx2_ASAP7_75t_R u_lane_0_ret_data (.A(credit_q), .Y(lane_0_ret_data[1]));
  BUFx2_ASAP7_75t_R u_lane_0_ret_valid (.A(ret_valid[0]), .Y(lane_0_ret_data[0]));
  AND2x2_ASAP7_75t_R u_lane_1_tag (.A(lane_1_report_tag[0]), .B(lane_1_report_tag[1]), .Y(lane_1_tag));
  AND2x2_ASAP7_75t_R u_lane_1_node (.A(lane_1_req_node[0]), .B(lane_1_req_node[1]), .Y(lane_1_node));
  AND2x2_ASAP7_75t_R u_lane_1_count (.A(lane_1_test_count[0]), .B(lane_1_test_count[1]), .Y(lane_1_count));
  OR2x2_ASAP7_75t_R u_lane_1_either (.A(lane_1_tag), .B(lane_1_node), .Y(lane_1_either));
  OR2x2_ASAP7_75t_R u_lane_1_scan_count (.A(lane_1_count), .B(lane_scan_out[1]), .Y(lane_1_scan_count));
  OR2x2_ASAP7_75t_R u_lane_1_collect (.A(lane_1_either), .B(lane_1_scan_count), .Y(lane_1_collected));
  BUFx2_ASAP7_75t_R u_lane_1_scan_in (.A(credit_q), .Y(lane_1_scan_in));
  BUFx2_ASAP7_75t_R u_lane_1_ret_data (.A(credit_q), .Y(lane_1_ret_data[1]));
  BUFx2_ASAP7_75t_R u_lane_1_ret_valid (.A(ret_valid[1]), .Y(lane_1_ret_data[0]));
  AND2x2_ASAP7_75t_R u_lane_2_tag (.A(lane_2_report_tag[0]), .B(lane_2_report_tag[1]), .Y(lane_2_tag));
  AND2x2_ASAP7_75t_R u_lane_2_node (.A(lane_2_req_node[0]), .B(lane_2_req_node[1]), .Y(lane_2_node));
  AND2x2_ASAP7_75t_R u_lane_2_count (.A(lane_2_test_count[0]), .B(lane_2_test_count[1]), .Y(lane_2_count));
  OR2x2_ASAP7_75t_R u_lane_2_either (.A(lane_2_tag), .B(lane_2_node), .Y(lane_2_either));
  OR2x2_ASAP7_75t_R u_lane_2_scan_count (.A(lane_2_count), .B(lane_scan_out[2]), .Y(lane_2_scan_count));
  OR2x2_ASAP7_75t_R u_lane_2_collect (.A(lane_2_either), .B(lane_2_scan_count), .Y(lane_2_collected));
  BUFx2_ASAP7_75t_R u_lane_2_scan_in (.A(credit_q), .Y(lane_2_scan_in));
  BUFx2_ASAP7_75t_R u_lane_2_ret_data (.A(credit_q), .Y(lane_2_ret_data[1]));
  BUFx2_ASAP7_75t_R u_lane_2_ret_valid (.A(ret_valid[2]), .Y(lane_2_ret_data[0]));
  AND2x2_ASAP7_75t_R u_lane_3_tag (.A(lane_3_report_tag[0]), .B(lane_3_report_tag[1]), .Y(lane_3_tag));
  AND2x2_ASAP7_75t_R u_lane_3_node (.A(lane_3_req_node[0]), .B(lane_3_req_node[1]), .Y(lane_3_node));
  AND2x2_ASAP7_75t_R u_lane_3_count (.A(lane_3_test_count[0]), .B(lane_3_test_count[1]), .Y(lane_3_count));
  OR2x2_ASAP7_75t_R u_lane_3_either (.A(lane_3_tag), .B(lane_3_node), .Y(lane_3_either));
  OR2x2_ASAP7_75t_R u_lane_3_scan_count (.A(lane_3_count), .B(lane_scan_out[3]), .Y(lane_3_scan_count));
  OR2x2_ASAP7_75t_R u_lane_3_collect (.A(lane_3_either), .B(lane_3_scan_count), .Y(lane_3_collected));
  BUFx2_ASAP7_75t_R u_lane_3_scan_in (.A(credit_q), .Y(lane_3_scan_in));
  BUFx2_ASAP7_75t_R u_lane_3_ret_data (.A(credit_q), .Y(lane_3_ret_data[1]));
  BUFx2_ASAP7_75t_R u_lane_3_ret_valid (.A(ret_valid[3]), .Y(lane_3_ret_data[0]));

  cde_lane u_lane_0 (.core_clk(lane_clock[0]), .rst_n(reset_q), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(lane_0_scan_in), .scan_out(lane_scan_out[0]), .disp_valid(disp), .disp_pose(pose),
    .report_valid(report_valid[0]), .report_tag(lane_0_report_tag), .kill(kill), .stall(stall),
    .req_valid(req_valid[0]), .req_node(lane_0_req_node), .req_credit(credit_q), .ret_valid(ret_valid[0]),
    .ret_data(lane_0_ret_data), .test_count(lane_0_test_count));
  cde_lane u_lane_1 (.core_clk(lane_clock[1]), .rst_n(reset_q), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(lane_1_scan_in), .scan_out(lane_scan_out[1]), .disp_valid(disp), .disp_pose(pose),
    .report_valid(report_valid[1]), .report_tag(lane_1_report_tag), .kill(kill), .stall(stall),
    .req_valid(req_valid[1]), .req_node(lane_1_req_node), .req_credit(credit_q), .ret_valid(ret_valid[1]),
    .ret_data(lane_1_ret_data), .test_count(lane_1_test_count));
  cde_lane u_lane_2 (.core_clk(lane_clock[2]), .rst_n(reset_q), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(lane_2_scan_in), .scan_out(lane_scan_out[2]), .disp_valid(disp), .disp_pose(pose),
    .report_valid(report_valid[2]), .report_tag(lane_2_report_tag), .kill(kill), .stall(stall),
    .req_valid(req_valid[2]), .req_node(lane_2_req_node), .req_credit(credit_q), .ret_valid(ret_valid[2]),
    .ret_data(lane_2_ret_data), .test_count(lane_2_test_count));
  cde_lane u_lane_3 (.core_clk(lane_clock[3]), .rst_n(reset_q), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(lane_3_scan_in), .scan_out(lane_scan_out[3]), .disp_valid(disp), .disp_pose(pose),
    .report_valid(report_valid[3]), .report_tag(lane_3_report_tag), .kill(kill), .stall(stall),
    .req_valid(req_valid[3]), .req_node(lane_3_req_node), .req_credit(credit_q), .ret_valid(ret_valid[3]),
    .ret_data(lane_3_ret_data), .test_count(lane_3_test_count));
  cde_node_store u_node_store (.core_clk(store_clock), .rst_n(reset_q), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[4]), .scan_out(scan_out[4]), .req_valid(req_valid), .ret_valid(ret_valid));
endmodule
