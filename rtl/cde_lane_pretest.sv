module cde_lane_pretest #(
  parameter int THREADS = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     issue_valid,
  input  logic [2:0]               issue_thread,

  input  logic [THREADS-1:0][56:0] link_center,
  input  logic [THREADS-1:0][47:0] link_half,
  input  logic [THREADS-1:0][47:0] env_center,
  input  logic [THREADS-1:0][47:0] env_half,

  output logic                     result_valid,
  output logic [2:0]               result_thread,
  output logic                     result_separated,
  output logic                     result_larger,
  output logic [59:0]              result_distance,
  output logic [13:0]              result_margin
);

  logic [4:0]         valid;
  logic [2:0]         thread [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    thread[0] <= issue_thread;
    for (int n = 1; n < 5; n++)
      thread[n] <= thread[n-1];
  end

  // center distance and size sums
  logic [56:0]        link_center_sel;
  logic [47:0]        link_half_sel;
  logic [47:0]        env_center_sel;
  logic [47:0]        env_half_sel;
  logic signed [19:0] distance [3];
  logic [17:0]        link_size;
  logic [17:0]        env_size;

  assign link_center_sel = link_center[thread[0]];
  assign link_half_sel = link_half[thread[0]];
  assign env_center_sel = env_center[thread[0]];
  assign env_half_sel = env_half[thread[0]];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      distance[k] <= 20'($signed(env_center_sel[16*k +: 16])) - 20'($signed(link_center_sel[19*k +: 19]));
    link_size <= 18'(link_half_sel[15:0]) + 18'(link_half_sel[31:16]) + 18'(link_half_sel[47:32]);
    env_size <= 18'(env_half_sel[15:0]) + 18'(env_half_sel[31:16]) + 18'(env_half_sel[47:32]);
  end

  // distance norm
  logic [19:0]        distance_abs [3];
  logic signed [19:0] distance_hold [3];
  logic [20:0]        norm;
  logic [18:0]        size_sum;
  logic               larger;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      distance_abs[k] <= distance[k][19] ? 20'(-distance[k]) : 20'(distance[k]);
      distance_hold[k] <= distance[k];
    end
    norm <= 21'(distance[0][19] ? 20'(-distance[0]) : 20'(distance[0])) +
            21'(distance[1][19] ? 20'(-distance[1]) : 20'(distance[1])) +
            21'(distance[2][19] ? 20'(-distance[2]) : 20'(distance[2]));
    size_sum <= 19'(link_size) + 19'(env_size);
    larger <= link_size > env_size;
  end

  // margin
  logic [19:0]        distance_abs_2 [3];
  logic signed [19:0] distance_hold_2 [3];
  logic [18:0]        size_sum_2;
  logic               larger_2;
  logic [13:0]        margin;

  always_ff @(posedge clk) begin
    distance_abs_2 <= distance_abs;
    distance_hold_2 <= distance_hold;
    size_sum_2 <= size_sum;
    larger_2 <= larger;
    margin <= 14'((23'({norm, 1'b0}) + 23'(size_sum)) >> 9) + 14'(norm >> 10) + 14'd8;
  end

  // separation without multipliers
  logic [19:0]        threshold;

  assign threshold = 20'(size_sum_2) + 20'(margin);

  always_ff @(posedge clk) begin
    result_separated <= (distance_abs_2[0] > threshold) || (distance_abs_2[1] > threshold) ||
                        (distance_abs_2[2] > threshold);
    result_larger <= larger_2;
    result_margin <= margin;
    for (int k = 0; k < 3; k++)
      result_distance[20*k +: 20] <= distance_hold_2[k];
  end

  assign result_valid = valid[4];
  assign result_thread = thread[4];

endmodule
