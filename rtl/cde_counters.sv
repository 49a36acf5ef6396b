module cde_counters (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            count_enable,
  input  logic            clear_request,

  input  logic [3:0][1:0] lane_test_count,
  input  logic [3:0]      report_valid,
  input  logic [3:0][4:0] report_status,
  input  logic [3:0]      ecc_corrected,
  input  logic [3:0]      ecc_uncorrectable,
  input  logic            droop_rise,
  input  logic            result_sent,
  input  logic            result_collision,

  // per counter {carry, high half, low half}, in register order from PAIR_TESTS
  output logic [8:0][32:0] counts
);

  logic [3:0][1:0] test_count_q;
  logic [3:0]      corrected_q;
  logic [3:0]      uncorrectable_q;
  logic            sent_q;
  logic            sent_collision_q;
  logic            clear_seen_q;
  logic            clear;

  logic [8:0][3:0]  increment;
  logic [8:0][15:0] low_q;
  logic [8:0][15:0] high_q;
  logic [8:0]       carry_q;

  // Partition outputs are registered at the top. Result transfers are
  // registered too, which keeps result_ready off the counter carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_count_q <= '0;
      corrected_q <= '0;
      uncorrectable_q <= '0;
      sent_q <= 1'b0;
      sent_collision_q <= 1'b0;
    end else begin
      test_count_q <= lane_test_count;
      corrected_q <= ecc_corrected;
      uncorrectable_q <= ecc_uncorrectable;
      sent_q <= result_sent;
      sent_collision_q <= result_collision;
    end
  end

  // The request stays high for a whole AXI cycle, which is two core cycles,
  // so only its first core cycle clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_request;
    end
  end

  assign clear = clear_request && !clear_seen_q;

  // increments
  always_comb begin
    increment = '0;
    increment[1] = 4'd1;
    increment[2] = 4'(sent_q);
    increment[3] = 4'(sent_collision_q);
    increment[8] = 4'(droop_rise);
    for (int index = 0; index < 4; index++) begin
      increment[0] = increment[0] + 4'(test_count_q[index]);
      increment[4] = increment[4] + 4'(corrected_q[index]);
      increment[5] = increment[5] + 4'(uncorrectable_q[index]);
      increment[6] = increment[6] + 4'(report_valid[index] && report_status[index][2]);
      increment[7] = increment[7] + 4'(report_valid[index] && report_status[index][3]);
    end
  end

  // The carry out of the low half reaches the high half a cycle later,
  // which halves the adder depth. A read adds the pending carry, so the
  // value read is exact in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q <= '0;
      high_q <= '0;
      carry_q <= '0;
    end else if (count_enable) begin
      for (int index = 0; index < 9; index++) begin
        {carry_q[index], low_q[index]} <= 17'(low_q[index]) + 17'(increment[index]);
        high_q[index] <= high_q[index] + 16'(carry_q[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      counts[index] = {carry_q[index], high_q[index], low_q[index]};
    end
  end

endmodule
