module scan_case (core_clk,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_buffered;
 wire clock_gated;
 wire enable;
 wire [4:0] a_d;
 wire [4:0] a_q;
 wire [3:0] b_d;
 wire [3:0] b_q;
 wire b_shift_inverted;
 wire b_shift;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clock_buffered));
 AND2x2_ASAP7_75t_R enable_and (.A(rst_n),
    .B(data_in[1]),
    .Y(enable));
 ICGx1_ASAP7_75t_R \u_sub.u_gate.u_icg  (.CLK(clock_buffered),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(clock_gated));
 BUFx2_ASAP7_75t_R a_in (.A(data_in[0]),
    .Y(a_d[0]));
 XOR2xp5_ASAP7_75t_R a_xor_1 (.A(a_q[0]),
    .B(data_in[1]),
    .Y(a_d[1]));
 XOR2xp5_ASAP7_75t_R a_xor_2 (.A(a_q[1]),
    .B(data_in[1]),
    .Y(a_d[2]));
 XOR2xp5_ASAP7_75t_R a_xor_3 (.A(a_q[2]),
    .B(data_in[1]),
    .Y(a_d[3]));
 XOR2xp5_ASAP7_75t_R a_xor_4 (.A(a_q[3]),
    .B(data_in[1]),
    .Y(a_d[4]));
 SDFHx1_ASAP7_75t_L \a_reg[0]$_DFF_P_  (.CLK(core_clk),
    .QN(a_q[0]),
    .D(a_d[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a_reg[1]$_DFF_P_  (.CLK(core_clk),
    .QN(a_q[1]),
    .D(a_d[1]),
    .SE(scan_en),
    .SI(a_q[0]));
 SDFHx1_ASAP7_75t_R \a_reg[2]$_DFF_P_  (.CLK(core_clk),
    .QN(a_q[2]),
    .D(a_d[2]),
    .SE(scan_en),
    .SI(a_d[2]));
 SDFHx2_ASAP7_75t_SL \a_reg[3]$_DFF_P_  (.CLK(core_clk),
    .QN(a_q[3]),
    .D(a_d[3]),
    .SE(scan_en),
    .SI(a_q[1]));
 SDFHx1_ASAP7_75t_L \a_reg[4]$_DFF_P_  (.CLK(core_clk),
    .QN(a_q[4]),
    .D(a_d[4]),
    .SE(scan_en),
    .SI(a_q[3]));
 NOR2xp33_ASAP7_75t_R b_nor_0 (.A(data_in[0]),
    .B(rst_n),
    .Y(b_d[0]));
 NOR2xp33_ASAP7_75t_R b_nor_1 (.A(b_q[0]),
    .B(rst_n),
    .Y(b_d[1]));
 NOR2xp33_ASAP7_75t_R b_nor_2 (.A(b_q[1]),
    .B(rst_n),
    .Y(b_d[2]));
 NOR2xp33_ASAP7_75t_R b_nor_3 (.A(b_q[2]),
    .B(rst_n),
    .Y(b_d[3]));
 SDFHx1_ASAP7_75t_L \u_sub.b_reg[0]$_SDFF_PN0_  (.CLK(clock_gated),
    .QN(b_q[0]),
    .D(b_d[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_sub.b_reg[1]$_SDFF_PN0_  (.CLK(clock_gated),
    .QN(b_q[1]),
    .D(b_d[1]),
    .SE(scan_en),
    .SI(b_q[0]));
 INVx1_ASAP7_75t_R b_hold_0 (.A(b_q[1]),
    .Y(b_shift_inverted));
 INVx1_ASAP7_75t_R b_hold_1 (.A(b_shift_inverted),
    .Y(b_shift));
 SDFHx1_ASAP7_75t_L \u_sub.b_reg[2]$_SDFF_PN0_  (.CLK(clock_gated),
    .QN(b_q[2]),
    .D(b_d[2]),
    .SE(scan_en),
    .SI(b_shift));
 SDFHx1_ASAP7_75t_L \u_sub.b_reg[3]$_SDFF_PN0_  (.CLK(clock_gated),
    .QN(b_q[3]),
    .D(b_d[3]),
    .SE(scan_en),
    .SI(b_q[2]));
 BUFx2_ASAP7_75t_R output_0 (.A(a_q[4]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_1 (.A(b_q[3]),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
