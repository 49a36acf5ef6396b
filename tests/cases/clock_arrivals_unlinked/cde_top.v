module cde_top (core_clk, job_valid, job_ready);
  input core_clk;
  input job_valid;
  output job_ready;
  wire job_q;

  DFFHQNx1_ASAP7_75t_R job_reg (.CLK(core_clk), .D(job_valid), .QN(job_q));
  cde_job_queue u_job_queue (.core_clk(core_clk), .job_q(job_q), .job_ready(job_ready));
endmodule
