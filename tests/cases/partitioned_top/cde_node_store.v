module cde_node_store (core_clk, rst_n, scan_en, scan_mode, scan_in, scan_out, req_valid, ret_valid);
  input core_clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] req_valid;
  output [3:0] ret_valid;
  wire clock_root;
  wire [3:0] request;
  wire [3:0] request_q;

  BUFx4_ASAP7_75t_R u_clock_root (.A(core_clk), .Y(clock_root));

  AND2x2_ASAP7_75t_R u_request_0 (.A(req_valid[0]), .B(rst_n), .Y(request[0]));
  AND2x2_ASAP7_75t_R u_request_1 (.A(req_valid[1]), .B(rst_n), .Y(request[1]));
  AND2x2_ASAP7_75t_R u_request_2 (.A(req_valid[2]), .B(rst_n), .Y(request[2]));
  AND2x2_ASAP7_75t_R u_request_3 (.A(req_valid[3]), .B(rst_n), .Y(request[3]));
  SDFHx1_ASAP7_75t_R \request_q_reg[0]  (.CLK(clock_root), .D(request[0]), .SE(scan_en), .SI(scan_in[0]), .QN(request_q[0]));
  SDFHx1_ASAP7_75t_R \request_q_reg[1]  (.CLK(clock_root), .D(request[1]), .SE(scan_en), .SI(request_q[0]), .QN(request_q[1]));
  SDFHx1_ASAP7_75t_R \request_q_reg[2]  (.CLK(clock_root), .D(request[2]), .SE(scan_en), .SI(request_q[1]), .QN(request_q[2]));
  SDFHx1_ASAP7_75t_R \request_q_reg[3]  (.CLK(clock_root), .D(request[3]), .SE(scan_en), .SI(request_q[2]), .QN(request_q[3]));
  INVx2_ASAP7_75t_R u_return_0 (.A(request_q[0]), .Y(ret_valid[0]));
  INVx2_ASAP7_75t_R u_return_1 (.A(request_q[1]), .Y(ret_valid[1]));
  INVx2_ASAP7_75t_R u_return_2 (.A(request_q[2]), .Y(ret_valid[2]));
  INVx2_ASAP7_75t_R u_return_3 (.A(request_q[3]), .Y(ret_valid[3]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(request_q[3]), .Y(scan_out[0]));
endmodule
