// eight blocks of 10,000 cells, near the planned lane
module cde_lane_row (clk, d, q);
  input clk;
  input d;
  output q;

  wire [8:0] stage;

  DFFHQNx1_ASAP7_75t_R u_state_q (.CLK(clk), .D(d), .QN(stage[0]));
  INVx1_ASAP7_75t_R u_stage_0 (.A(stage[0]), .Y(stage[1]));
  BUFx2_ASAP7_75t_L u_stage_1 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R u_stage_2 (.A(stage[2]), .Y(stage[3]));
  BUFx2_ASAP7_75t_L u_stage_3 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_R u_stage_4 (.A(stage[4]), .Y(stage[5]));
  BUFx2_ASAP7_75t_L u_stage_5 (.A(stage[5]), .Y(stage[6]));
  INVx1_ASAP7_75t_R u_stage_6 (.A(stage[6]), .Y(stage[7]));
  BUFx2_ASAP7_75t_L u_stage_7 (.A(stage[7]), .Y(stage[8]));
  INVx1_ASAP7_75t_R u_out (.A(stage[8]), .Y(q));
endmodule

module cde_lane_group (clk, d, q);
  input clk;
  input d;
  output q;

  wire [10:0] chain;

  assign chain[0] = d;
  cde_lane_row u_row_0 (.clk(clk), .d(chain[0]), .q(chain[1]));
  cde_lane_row u_row_1 (.clk(clk), .d(chain[1]), .q(chain[2]));
  cde_lane_row u_row_2 (.clk(clk), .d(chain[2]), .q(chain[3]));
  cde_lane_row u_row_3 (.clk(clk), .d(chain[3]), .q(chain[4]));
  cde_lane_row u_row_4 (.clk(clk), .d(chain[4]), .q(chain[5]));
  cde_lane_row u_row_5 (.clk(clk), .d(chain[5]), .q(chain[6]));
  cde_lane_row u_row_6 (.clk(clk), .d(chain[6]), .q(chain[7]));
  cde_lane_row u_row_7 (.clk(clk), .d(chain[7]), .q(chain[8]));
  cde_lane_row u_row_8 (.clk(clk), .d(chain[8]), .q(chain[9]));
  cde_lane_row u_row_9 (.clk(clk), .d(chain[9]), .q(chain[10]));
  assign q = chain[10];
endmodule

module cde_lane_tile (clk, d, q);
  input clk;
  input d;
  output q;

  wire [10:0] chain;

  assign chain[0] = d;
  cde_lane_group u_group_0 (.clk(clk), .d(chain[0]), .q(chain[1]));
  cde_lane_group u_group_1 (.clk(clk), .d(chain[1]), .q(chain[2]));
  cde_lane_group u_group_2 (.clk(clk), .d(chain[2]), .q(chain[3]));
  cde_lane_group u_group_3 (.clk(clk), .d(chain[3]), .q(chain[4]));
  cde_lane_group u_group_4 (.clk(clk), .d(chain[4]), .q(chain[5]));
  cde_lane_group u_group_5 (.clk(clk), .d(chain[5]), .q(chain[6]));
  cde_lane_group u_group_6 (.clk(clk), .d(chain[6]), .q(chain[7]));
  cde_lane_group u_group_7 (.clk(clk), .d(chain[7]), .q(chain[8]));
  cde_lane_group u_group_8 (.clk(clk), .d(chain[8]), .q(chain[9]));
  cde_lane_group u_group_9 (.clk(clk), .d(chain[9]), .q(chain[10]));
  assign q = chain[10];
endmodule

module cde_lane_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire [10:0] chain;

  assign chain[0] = d;
  cde_lane_tile u_tile_0 (.clk(clk), .d(chain[0]), .q(chain[1]));
  cde_lane_tile u_tile_1 (.clk(clk), .d(chain[1]), .q(chain[2]));
  cde_lane_tile u_tile_2 (.clk(clk), .d(chain[2]), .q(chain[3]));
  cde_lane_tile u_tile_3 (.clk(clk), .d(chain[3]), .q(chain[4]));
  cde_lane_tile u_tile_4 (.clk(clk), .d(chain[4]), .q(chain[5]));
  cde_lane_tile u_tile_5 (.clk(clk), .d(chain[5]), .q(chain[6]));
  cde_lane_tile u_tile_6 (.clk(clk), .d(chain[6]), .q(chain[7]));
  cde_lane_tile u_tile_7 (.clk(clk), .d(chain[7]), .q(chain[8]));
  cde_lane_tile u_tile_8 (.clk(clk), .d(chain[8]), .q(chain[9]));
  cde_lane_tile u_tile_9 (.clk(clk), .d(chain[9]), .q(chain[10]));
  assign q = chain[10];
endmodule

module cde_lane (core_clk, disp_valid, report_valid);
  input core_clk;
  input disp_valid;
  output report_valid;

  wire [8:0] chain;

  assign chain[0] = disp_valid;
  cde_lane_block u_block_0 (.clk(core_clk), .d(chain[0]), .q(chain[1]));
  cde_lane_block u_block_1 (.clk(core_clk), .d(chain[1]), .q(chain[2]));
  cde_lane_block u_block_2 (.clk(core_clk), .d(chain[2]), .q(chain[3]));
  cde_lane_block u_block_3 (.clk(core_clk), .d(chain[3]), .q(chain[4]));
  cde_lane_block u_block_4 (.clk(core_clk), .d(chain[4]), .q(chain[5]));
  cde_lane_block u_block_5 (.clk(core_clk), .d(chain[5]), .q(chain[6]));
  cde_lane_block u_block_6 (.clk(core_clk), .d(chain[6]), .q(chain[7]));
  cde_lane_block u_block_7 (.clk(core_clk), .d(chain[7]), .q(chain[8]));
  assign report_valid = chain[8];
  fakeram7_256x32 u_stack (.clk(core_clk));
endmodule
