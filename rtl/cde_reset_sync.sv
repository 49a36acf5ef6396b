module cde_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // plain two-flop synchronizer: the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1_q <= rst_async_n;
    stage2_q <= stage1_q;
  end

  // the tester drives reset directly in test mode
  assign rst_sync_n = scan_mode ? rst_async_n : stage2_q;

endmodule
