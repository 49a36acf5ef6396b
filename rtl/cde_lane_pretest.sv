module cde_lane_pretest #(
  parameter int THREADS = 8
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      issue_valid,
  input  logic [2:0]                issue_thread,

  input  logic [THREADS-1:0][107:0] link_rotation,
  input  logic [THREADS-1:0][56:0]  link_center,
  input  logic [THREADS-1:0][47:0]  link_half,
  input  logic [THREADS-1:0][107:0] env_rotation,
  input  logic [THREADS-1:0][47:0]  env_center,
  input  logic [THREADS-1:0][47:0]  env_half,

  output logic                      result_valid,
  output logic [2:0]                result_thread,
  output logic                      result_separated,
  output logic                      result_larger,
  output logic [59:0]               result_distance,
  output logic [13:0]               result_margin
);

  // rotation entry rounded up to quarters, 0 to 8 over all 12-bit values
  function automatic logic [3:0] quarter(input logic signed [11:0] entry);
    logic [11:0] magnitude;
    magnitude = entry[11] ? 12'(-entry) : 12'(entry);
    return 4'((13'(magnitude) + 13'd255) >> 8);
  endfunction

  // half extent times a quarter count, as a low part (0, a, 2a or 3a) and a
  // high part (0, 4a or 8a)
  function automatic logic [19:0] low_part(input logic [15:0] half, input logic [17:0] triple, input logic [3:0] count);
    case (count[1:0])
      2'd0: return '0;
      2'd1: return 20'(half);
      2'd2: return 20'({half, 1'b0});
      default: return 20'(triple);
    endcase
  endfunction

  function automatic logic [19:0] high_part(input logic [15:0] half, input logic [3:0] count);
    if (count[3])
      return 20'({half, 3'b000});
    else if (count[2])
      return 20'({half, 2'b00});
    else
      return '0;
  endfunction

  localparam int STAGES = 7;

  logic [STAGES-1:0]  valid;
  logic [2:0]         thread [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    thread[0] <= issue_thread;
    for (int n = 1; n < STAGES; n++)
      thread[n] <= thread[n-1];
  end

  // thread operands, registered to keep the 8:1 select off the arithmetic
  logic [107:0]       link_rotation_sel;
  logic [56:0]        link_center_sel;
  logic [47:0]        link_half_sel;
  logic [107:0]       env_rotation_sel;
  logic [47:0]        env_center_sel;
  logic [47:0]        env_half_sel;

  always_ff @(posedge clk) begin
    link_rotation_sel <= link_rotation[thread[0]];
    link_center_sel <= link_center[thread[0]];
    link_half_sel <= link_half[thread[0]];
    env_rotation_sel <= env_rotation[thread[0]];
    env_center_sel <= env_center[thread[0]];
    env_half_sel <= env_half[thread[0]];
  end

  // center distance, size sums and quarter counts
  logic [2:0][19:0]   distance;
  logic [17:0]        link_size;
  logic [17:0]        env_size;
  logic [3:0]         link_quarter [3][3];
  logic [3:0]         env_quarter [3][3];
  logic [2:0][15:0]   link_extent;
  logic [2:0][15:0]   env_extent;
  logic [2:0][17:0]   link_triple;
  logic [2:0][17:0]   env_triple;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      distance[k] <= 20'($signed(env_center_sel[16*k +: 16])) - 20'($signed(link_center_sel[19*k +: 19]));
    link_size <= 18'(link_half_sel[15:0]) + 18'(link_half_sel[31:16]) + 18'(link_half_sel[47:32]);
    env_size <= 18'(env_half_sel[15:0]) + 18'(env_half_sel[31:16]) + 18'(env_half_sel[47:32]);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        link_quarter[k][i] <= quarter(link_rotation_sel[12*(3*k+i) +: 12]);
        env_quarter[k][i] <= quarter(env_rotation_sel[12*(3*k+i) +: 12]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      link_extent[i] <= link_half_sel[16*i +: 16];
      env_extent[i] <= env_half_sel[16*i +: 16];
      link_triple[i] <= 18'(link_half_sel[16*i +: 16]) + 18'({link_half_sel[16*i +: 16], 1'b0});
      env_triple[i] <= 18'(env_half_sel[16*i +: 16]) + 18'({env_half_sel[16*i +: 16], 1'b0});
    end
  end

  // distance magnitudes, size sum, and the reaches as low and high parts
  logic [19:0]        distance_abs [3];
  logic signed [19:0] distance_hold [3];
  logic [18:0]        size_sum;
  logic               larger;
  logic [2:0][21:0]   link_low;
  logic [2:0][21:0]   link_high;
  logic [2:0][21:0]   env_low;
  logic [2:0][21:0]   env_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      distance_abs[k] <= distance[k][19] ? 20'(-distance[k]) : 20'(distance[k]);
      distance_hold[k] <= distance[k];
    end
    size_sum <= 19'(link_size) + 19'(env_size);
    larger <= link_size > env_size;
    for (int k = 0; k < 3; k++) begin
      link_low[k] <= 22'(low_part(link_extent[0], link_triple[0], link_quarter[k][0])) +
                     22'(low_part(link_extent[1], link_triple[1], link_quarter[k][1])) +
                     22'(low_part(link_extent[2], link_triple[2], link_quarter[k][2]));
      link_high[k] <= 22'(high_part(link_extent[0], link_quarter[k][0])) +
                      22'(high_part(link_extent[1], link_quarter[k][1])) +
                      22'(high_part(link_extent[2], link_quarter[k][2]));
      env_low[k] <= 22'(low_part(env_extent[0], env_triple[0], env_quarter[k][0])) +
                    22'(low_part(env_extent[1], env_triple[1], env_quarter[k][1])) +
                    22'(low_part(env_extent[2], env_triple[2], env_quarter[k][2]));
      env_high[k] <= 22'(high_part(env_extent[0], env_quarter[k][0])) +
                     22'(high_part(env_extent[1], env_quarter[k][1])) +
                     22'(high_part(env_extent[2], env_quarter[k][2]));
    end
  end

  // distance norm and box reach along each world axis
  logic [19:0]        distance_abs_2 [3];
  logic signed [19:0] distance_hold_2 [3];
  logic [20:0]        norm;
  logic [18:0]        size_sum_2;
  logic               larger_2;
  logic [2:0][21:0]   link_reach;
  logic [2:0][21:0]   env_reach;

  always_ff @(posedge clk) begin
    distance_abs_2 <= distance_abs;
    distance_hold_2 <= distance_hold;
    norm <= 21'(distance_abs[0]) + 21'(distance_abs[1]) + 21'(distance_abs[2]);
    size_sum_2 <= size_sum;
    larger_2 <= larger;
    for (int k = 0; k < 3; k++) begin
      link_reach[k] <= link_low[k] + link_high[k];
      env_reach[k] <= env_low[k] + env_high[k];
    end
  end

  // margin, and the distance beyond both reaches
  logic signed [19:0] distance_hold_3 [3];
  logic               larger_3;
  logic [13:0]        margin;
  logic [2:0][24:0]   clearance;

  always_ff @(posedge clk) begin
    distance_hold_3 <= distance_hold_2;
    larger_3 <= larger_2;
    margin <= 14'((23'({norm, 1'b0}) + 23'(size_sum_2)) >> 9) + 14'(norm >> 10) + 14'd8;
    for (int k = 0; k < 3; k++)
      clearance[k] <= 25'({distance_abs_2[k], 2'b00}) - 25'(link_reach[k]) - 25'(env_reach[k]);
  end

  // separated on some world axis
  logic signed [24:0] margin_scaled;

  assign margin_scaled = 25'({margin, 2'b00});

  always_ff @(posedge clk) begin
    result_separated <= ($signed(clearance[0]) > margin_scaled) || ($signed(clearance[1]) > margin_scaled) ||
                        ($signed(clearance[2]) > margin_scaled);
    result_larger <= larger_3;
    result_margin <= margin;
    for (int k = 0; k < 3; k++)
      result_distance[20*k +: 20] <= distance_hold_3[k];
  end

  assign result_valid = valid[STAGES-1];
  assign result_thread = thread[STAGES-1];

endmodule
