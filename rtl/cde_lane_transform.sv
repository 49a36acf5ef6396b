module cde_lane_transform #(
  parameter int THREADS = 8
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      start_valid,
  input  logic [2:0]                start_thread,
  input  logic [6:0]                start_node,
  output logic                      start_ready,

  input  logic [THREADS-1:0][155:0] pose,

  output logic                      read_enable,
  output logic [6:0]                read_node,
  input  logic [223:0]              read_data,
  input  logic                      read_error,

  output logic                      shape_write,
  output logic [2:0]                shape_thread,

  output logic                      slice_write,
  output logic [2:0]                slice_thread,
  output logic [2:0]                slice_index,
  output logic [37:0]               slice_data,
  output logic                      slice_error
);

  typedef struct packed {
    logic       valid;
    logic [2:0] count;
    logic [2:0] thread;
    logic       error;
  } tag_t;

  // read sequencer, one read of the node for each element pair
  logic       active;
  logic [2:0] count;
  logic [2:0] thread;
  logic [6:0] node;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count <= '0;
    end else if (start_valid && !active) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= count != 3'd5;
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && !active) begin
      thread <= start_thread;
      node <= start_node;
    end
  end

  assign start_ready = !active;
  assign read_enable = active;
  assign read_node = node;

  tag_t tag_read;
  tag_t tag_operand;
  tag_t tag_partial;
  tag_t tag_product;
  tag_t tag_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read <= '0;
      tag_operand <= '0;
      tag_partial <= '0;
      tag_product <= '0;
      tag_sum <= '0;
    end else begin
      tag_read <= '{valid: active, count: count, thread: thread, error: 1'b0};
      tag_operand <= '{valid: tag_read.valid, count: tag_read.count, thread: tag_read.thread, error: read_error};
      tag_partial <= tag_operand;
      tag_product <= tag_partial;
      tag_sum <= tag_product;
    end
  end

  assign shape_write = tag_read.valid && tag_read.count == 3'd0;
  assign shape_thread = tag_read.thread;

  // operands of the two elements of this cycle
  logic [155:0]       read_pose;
  logic signed [11:0] pose_operand [6];
  logic signed [15:0] node_operand [6];
  logic signed [27:0] product [6];

  assign read_pose = pose[tag_read.thread];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      pose_operand[m] = '0;
      node_operand[m] = '0;
      for (int e = 0; e < 12; e++) begin
        if (e / 2 == 32'(tag_read.count) && e % 2 == m / 3) begin
          if (e < 9) begin
            pose_operand[m] = read_pose[12*(3*(e/3) + m%3) +: 12];
            node_operand[m] = 16'($signed(read_data[96 + 12*(3*(m%3) + e%3) +: 12]));
          end else begin
            pose_operand[m] = read_pose[12*(3*(e-9) + m%3) +: 12];
            node_operand[m] = read_data[16*(m%3) +: 16];
          end
        end
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_multiplier
    cde_lane_multiplier #(
      .A_WIDTH (12),
      .B_WIDTH (16)
    ) u_multiplier (
      .clk     (clk),
      .a       (pose_operand[m]),
      .b       (node_operand[m]),
      .product (product[m])
    );
  end

  // rounded sums
  logic signed [29:0] sum [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      sum[h] <= 30'(product[3*h]) + 30'(product[3*h+1]) + 30'(product[3*h+2]) + 30'sd512;
  end

  // saturate the rotation, offset the center
  logic [155:0]       sum_pose;
  logic signed [19:0] rounded [2];
  logic [18:0]        element [2];

  assign sum_pose = pose[tag_sum.thread];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      rounded[h] = sum[h][29:10];
      element[h] = '0;
      for (int e = 0; e < 12; e++) begin
        if (e / 2 == 32'(tag_sum.count) && e % 2 == h) begin
          if (e < 9) begin
            if (rounded[h] > 20'sd2047)
              element[h] = 19'(12'sd2047);
            else if (rounded[h] < -20'sd2048)
              element[h] = 19'(-12'sd2048);
            else
              element[h] = 19'(rounded[h]);
          end else begin
            element[h] = 19'(rounded[h] + 20'($signed(sum_pose[108 + 16*(e-9) +: 16])));
          end
        end
      end
    end
  end

  // the write port is registered because it fans out to all 48 slice banks
  always_ff @(posedge clk) begin
    if (reset)
      slice_write <= 1'b0;
    else
      slice_write <= tag_sum.valid;
  end

  always_ff @(posedge clk) begin
    slice_thread <= tag_sum.thread;
    slice_index <= tag_sum.count;
    slice_data <= {element[1], element[0]};
    slice_error <= tag_sum.error;
  end

endmodule
