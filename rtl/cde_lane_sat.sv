module cde_lane_sat #(
  parameter int MULT_COLUMNS = 12,
  parameter int PAIR_SLOTS = 2,
  parameter int THREADS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      stall,

  input  logic                      alloc_valid,
  input  logic [2:0]                alloc_thread,
  input  logic [59:0]               alloc_distance,
  input  logic [13:0]               alloc_margin,
  input  logic                      alloc_larger,
  output logic                      alloc_ready,

  input  logic [THREADS-1:0][107:0] link_rotation,
  input  logic [THREADS-1:0][47:0]  link_half,
  input  logic [THREADS-1:0][107:0] env_rotation,
  input  logic [THREADS-1:0][47:0]  env_half,

  output logic                      decide_valid,
  output logic [2:0]                decide_thread,
  output logic                      decide_separated,
  output logic                      decide_larger,
  output logic [PAIR_SLOTS-1:0][2:0] busy_thread,
  output logic [PAIR_SLOTS-1:0]     busy_valid
);

  localparam int COLUMNS = MULT_COLUMNS;
  localparam int TRIPLES = COLUMNS / 3;
  localparam int AXIS_LANES = COLUMNS / 6;
  localparam int ELEMENT_GROUPS = (12 + TRIPLES - 1) / TRIPLES;
  localparam int FACE_GROUPS = (3 + TRIPLES - 1) / TRIPLES;
  localparam int AXIS_GROUPS = (12 + AXIS_LANES - 1) / AXIS_LANES;
  localparam int GROUPS = ELEMENT_GROUPS + FACE_GROUPS + AXIS_GROUPS;
  localparam int FIRST_FACE = ELEMENT_GROUPS;
  localparam int FIRST_AXIS = ELEMENT_GROUPS + FACE_GROUPS;
  localparam int GROUP_BITS = $clog2(GROUPS + 1);
  localparam int SLOT_BITS = (PAIR_SLOTS > 1) ? $clog2(PAIR_SLOTS) : 1;
  localparam int PRODUCT_WIDTH = 36;
  localparam int SUM_WIDTH = 38;
  localparam int SIDE_WIDTH = 41;
  localparam int STAGES = 8;

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic                  epoch;
    logic [GROUP_BITS-1:0] group;
  } tag_t;

  function automatic logic signed [11:0] entry(input logic [107:0] matrix, input int row, input int column);
    return matrix[12*(3*row+column) +: 12];
  endfunction

  function automatic logic [15:0] half(input logic [47:0] extents, input int axis);
    return extents[16*axis +: 16];
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] magnitude(input logic signed [PRODUCT_WIDTH-1:0] value);
    return value[PRODUCT_WIDTH-1] ? PRODUCT_WIDTH'(-value) : value;
  endfunction

  // pair slots
  logic [PAIR_SLOTS-1:0]         slot_valid;
  logic [PAIR_SLOTS-1:0]         slot_epoch;
  logic [PAIR_SLOTS-1:0]         slot_larger;
  logic [2:0]                    slot_thread [PAIR_SLOTS];
  logic signed [19:0]            slot_distance [PAIR_SLOTS][3];
  logic [13:0]                   slot_margin [PAIR_SLOTS];
  logic signed [11:0]            slot_rotation [PAIR_SLOTS][9];
  logic signed [22:0]            slot_offset [PAIR_SLOTS][3];
  logic [GROUP_BITS-1:0]         slot_next [PAIR_SLOTS];
  logic [GROUP_BITS-1:0]         slot_elements [PAIR_SLOTS];
  logic [GROUP_BITS-1:0]         slot_faces [PAIR_SLOTS];

  tag_t                          tag [STAGES];

  // allocation
  logic                          alloc_hit;
  logic [SLOT_BITS-1:0]          alloc_slot;

  always_comb begin
    alloc_hit = 1'b0;
    alloc_slot = '0;
    for (int s = PAIR_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        alloc_hit = 1'b1;
        alloc_slot = SLOT_BITS'(s);
      end
    end
  end

  assign alloc_ready = alloc_hit;

  // group issue, lowest slot first
  logic [PAIR_SLOTS-1:0]         eligible;
  logic                          issue_valid;
  logic [SLOT_BITS-1:0]          issue_slot;
  logic [GROUP_BITS-1:0]         issue_group;

  always_comb begin
    for (int s = 0; s < PAIR_SLOTS; s++) begin
      eligible[s] = slot_valid[s] && (slot_next[s] < GROUP_BITS'(GROUPS)) &&
                    ((slot_next[s] < GROUP_BITS'(FIRST_FACE)) ||
                     (slot_next[s] < GROUP_BITS'(FIRST_AXIS) && slot_elements[s] == GROUP_BITS'(ELEMENT_GROUPS)) ||
                     (slot_next[s] >= GROUP_BITS'(FIRST_AXIS) && slot_faces[s] == GROUP_BITS'(FACE_GROUPS)));
    end
    issue_valid = 1'b0;
    issue_slot = '0;
    for (int s = PAIR_SLOTS - 1; s >= 0; s--) begin
      if (eligible[s] && !stall) begin
        issue_valid = 1'b1;
        issue_slot = SLOT_BITS'(s);
      end
    end
    issue_group = slot_next[issue_slot];
  end

  // operand select, one cycle after the issue decision
  logic [2:0]                    operand_thread;
  logic [SLOT_BITS-1:0]          operand_slot;
  logic [GROUP_BITS-1:0]         operand_group;
  logic [107:0]                  issue_link_rotation;
  logic [107:0]                  issue_env_rotation;
  logic [47:0]                   issue_link_half;
  logic [47:0]                   issue_env_half;
  logic signed [11:0]            rot_operand [COLUMNS];
  logic signed [23:0]            other_operand [COLUMNS];
  logic signed [PRODUCT_WIDTH-1:0] product [COLUMNS];

  always_ff @(posedge clk) begin
    operand_thread <= slot_thread[issue_slot];
  end

  assign operand_slot = tag[0].slot;
  assign operand_group = tag[0].group;
  assign issue_link_rotation = link_rotation[operand_thread];
  assign issue_env_rotation = env_rotation[operand_thread];
  assign issue_link_half = link_half[operand_thread];
  assign issue_env_half = env_half[operand_thread];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      rot_operand[c] = '0;
      other_operand[c] = '0;

      // relative rotation and offset, three products an element
      if (operand_group < GROUP_BITS'(FIRST_FACE)) begin
        for (int q = 0; q < 12; q++) begin
          if (c / 3 < TRIPLES && 32'(operand_group) * TRIPLES + c / 3 == q) begin
            rot_operand[c] = entry(issue_link_rotation, c % 3, (q < 9) ? q / 3 : q - 9);
            if (q < 9)
              other_operand[c] = 24'(entry(issue_env_rotation, c % 3, q % 3));
            else
              other_operand[c] = 24'(slot_distance[operand_slot][c % 3]);
          end
        end
      end

      // face axes of the link box
      else if (operand_group < GROUP_BITS'(FIRST_AXIS)) begin
        for (int x = 0; x < 3; x++) begin
          if (c / 3 < TRIPLES && (32'(operand_group) - FIRST_FACE) * TRIPLES + c / 3 == x) begin
            rot_operand[c] = slot_rotation[operand_slot][3*x + c % 3];
            other_operand[c] = 24'({8'd0, half(issue_env_half, c % 3)});
          end
        end
      end

      // face axes of the environment box, then the cross axes
      else begin
        for (int x = 0; x < 12; x++) begin
          if (c / 6 < AXIS_LANES && (32'(operand_group) - FIRST_AXIS) * AXIS_LANES + c / 6 == x) begin
            if (x < 3) begin
              if (c % 6 < 3) begin
                rot_operand[c] = slot_rotation[operand_slot][3*(c % 6) + x];
                other_operand[c] = 24'(slot_offset[operand_slot][c % 6]);
              end else begin
                rot_operand[c] = slot_rotation[operand_slot][3*(c % 6 - 3) + x];
                other_operand[c] = 24'({8'd0, half(issue_link_half, c % 6 - 3)});
              end
            end else begin
              case (c % 6)
                0: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*(((x-3)/3 + 1) % 3) + (x-3) % 3];
                  other_operand[c] = 24'(slot_offset[operand_slot][((x-3)/3 + 2) % 3]);
                end
                1: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*(((x-3)/3 + 2) % 3) + (x-3) % 3];
                  other_operand[c] = -24'(slot_offset[operand_slot][((x-3)/3 + 1) % 3]);
                end
                2: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*(((x-3)/3 + 2) % 3) + (x-3) % 3];
                  other_operand[c] = 24'({8'd0, half(issue_link_half, ((x-3)/3 + 1) % 3)});
                end
                3: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*(((x-3)/3 + 1) % 3) + (x-3) % 3];
                  other_operand[c] = 24'({8'd0, half(issue_link_half, ((x-3)/3 + 2) % 3)});
                end
                4: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*((x-3)/3) + ((x-3) % 3 + 2) % 3];
                  other_operand[c] = 24'({8'd0, half(issue_env_half, ((x-3) % 3 + 1) % 3)});
                end
                default: begin
                  rot_operand[c] = slot_rotation[operand_slot][3*((x-3)/3) + ((x-3) % 3 + 1) % 3];
                  other_operand[c] = 24'({8'd0, half(issue_env_half, ((x-3) % 3 + 2) % 3)});
                end
              endcase
            end
          end
        end
      end
    end
  end

  // multiplier columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    cde_lane_multiplier #(
      .A_WIDTH (12),
      .B_WIDTH (24)
    ) u_multiplier (
      .clk     (clk),
      .a       (rot_operand[c]),
      .b       (other_operand[c]),
      .product (product[c])
    );
  end

  // tag pipeline: issue, operands, partial products, product, triple rows,
  // triple sums, sides, separation
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < STAGES; n++)
        tag[n] <= '0;
    end else begin
      tag[0].valid <= issue_valid;
      tag[0].slot <= issue_slot;
      tag[0].epoch <= slot_epoch[issue_slot];
      tag[0].group <= issue_group;
      for (int n = 1; n < STAGES; n++)
        tag[n] <= tag[n-1];
    end
  end

  // triple stage flags, decoded a cycle early
  logic                          sum_element;
  logic                          sum_face;
  logic [TRIPLES-1:0]            sum_cross;

  always_ff @(posedge clk) begin
    sum_element <= tag[2].group < GROUP_BITS'(FIRST_FACE);
    sum_face <= tag[2].group >= GROUP_BITS'(FIRST_FACE) && tag[2].group < GROUP_BITS'(FIRST_AXIS);
    for (int q = 0; q < TRIPLES; q++)
      sum_cross[q] <= tag[2].group >= GROUP_BITS'(FIRST_AXIS) && q % 2 == 0 &&
                      (32'(tag[2].group) - FIRST_AXIS) * AXIS_LANES + q / 2 >= 3;
  end

  // triple sums in carry-save form: a magnitude is the inverted product plus
  // a carry-in, so the three negations and the rounding constant share one row
  logic [TRIPLES-1:0][SUM_WIDTH-1:0] triple_row_sum;
  logic [TRIPLES-1:0][SUM_WIDTH-1:0] triple_row_carry;
  logic [PRODUCT_WIDTH-1:0]      extra [AXIS_LANES];

  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES; q++) begin
      logic                     absolute;
      logic [SUM_WIDTH-1:0]     term [3];
      logic [SUM_WIDTH-1:0]     constant;
      logic [SUM_WIDTH-1:0]     partial_sum;
      logic [SUM_WIDTH-1:0]     partial_carry;
      logic [1:0]               carry;
      absolute = sum_face || (!sum_element && q % 2 == 1);
      carry = '0;
      for (int k = 0; k < 3; k++) begin
        logic flip;
        flip = absolute && product[3*q+k][PRODUCT_WIDTH-1];
        term[k] = SUM_WIDTH'($signed(product[3*q+k] ^ {PRODUCT_WIDTH{flip}}));
        carry = carry + 2'(flip);
      end
      if (sum_cross[q])
        term[2] = '0;
      constant = SUM_WIDTH'(carry) | (sum_element ? SUM_WIDTH'(512) : '0);
      partial_sum = term[0] ^ term[1] ^ term[2];
      partial_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
      triple_row_sum[q] <= partial_sum ^ partial_carry ^ constant;
      triple_row_carry[q] <= ((partial_sum & partial_carry) | (partial_sum & constant) | (partial_carry & constant)) << 1;
    end
    for (int l = 0; l < AXIS_LANES; l++)
      extra[l] <= sum_cross[2*l] ? magnitude(product[6*l+2]) : '0;
  end

  logic [TRIPLES-1:0][SUM_WIDTH-1:0] triple_sum;
  logic [PRODUCT_WIDTH-1:0]      extra_hold [AXIS_LANES];

  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES; q++)
      triple_sum[q] <= triple_row_sum[q] + triple_row_carry[q];
    extra_hold <= extra;
  end

  // side operands, selected a cycle ahead of the sums
  logic [2:0]                    side_thread;
  logic [47:0]                   side_link_half;
  logic [47:0]                   side_env_half;
  logic                          side_face;
  logic                          side_axis;
  logic [13:0]                   side_margin;
  logic [TRIPLES-1:0]            side_valid;
  logic [TRIPLES-1:0]            side_use_offset;
  logic [TRIPLES-1:0]            side_use_next;
  logic [TRIPLES-1:0]            side_use_extra;
  logic [22:0]                   side_offset [TRIPLES];
  logic [15:0]                   side_half [TRIPLES];

  assign side_thread = slot_thread[tag[4].slot];
  assign side_link_half = link_half[side_thread];
  assign side_env_half = env_half[side_thread];
  assign side_face = tag[4].group >= GROUP_BITS'(FIRST_FACE) && tag[4].group < GROUP_BITS'(FIRST_AXIS);
  assign side_axis = tag[4].group >= GROUP_BITS'(FIRST_AXIS);

  always_ff @(posedge clk) begin
    side_margin <= slot_margin[tag[4].slot];
    for (int q = 0; q < TRIPLES; q++) begin
      side_valid[q] <= 1'b0;
      side_use_offset[q] <= 1'b0;
      side_use_next[q] <= 1'b0;
      side_use_extra[q] <= 1'b0;
      side_offset[q] <= '0;
      side_half[q] <= '0;
      if (side_face) begin
        for (int x = 0; x < 3; x++) begin
          if ((32'(tag[4].group) - FIRST_FACE) * TRIPLES + q == x) begin
            side_valid[q] <= 1'b1;
            side_use_offset[q] <= 1'b1;
            side_offset[q] <= 23'(magnitude(PRODUCT_WIDTH'(slot_offset[tag[4].slot][x])));
            side_half[q] <= half(side_link_half, x);
          end
        end
      end else if (side_axis && q % 2 == 0 && q / 2 < AXIS_LANES) begin
        side_valid[q] <= 1'b1;
        side_use_next[q] <= 1'b1;
        side_use_extra[q] <= 1'b1;
        for (int x = 0; x < 3; x++) begin
          if ((32'(tag[4].group) - FIRST_AXIS) * AXIS_LANES + q / 2 == x) begin
            side_use_extra[q] <= 1'b0;
            side_half[q] <= half(side_env_half, x);
          end
        end
      end
    end
  end

  // element results and axis sides
  logic [TRIPLES-1:0][SIDE_WIDTH-1:0] lhs;
  logic [TRIPLES-1:0][SIDE_WIDTH-1:0] rhs;
  logic [TRIPLES-1:0]            lane_valid;
  logic                          element_live;
  logic signed [11:0]            rotation_value [TRIPLES];
  logic signed [22:0]            offset_value [TRIPLES];

  assign element_live = tag[5].valid && slot_valid[tag[5].slot] && slot_epoch[tag[5].slot] == tag[5].epoch &&
                        tag[5].group < GROUP_BITS'(FIRST_FACE);

  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES; q++) begin
      logic signed [SUM_WIDTH-1:0] sum;
      logic signed [SUM_WIDTH-1:0] next_sum;
      logic [SIDE_WIDTH-1:0]       left;
      logic [SIDE_WIDTH-1:0]       base;
      logic [SIDE_WIDTH-1:0]       addend;
      sum = triple_sum[q];
      next_sum = triple_sum[(q + 1) % TRIPLES];
      if (side_use_offset[q])
        left = SIDE_WIDTH'({side_offset[q], 10'd0});
      else
        left = SIDE_WIDTH'(sum[SUM_WIDTH-1] ? SUM_WIDTH'(-sum) : sum);
      base = SIDE_WIDTH'(sum);
      if (side_use_next[q] && q + 1 < TRIPLES)
        base = SIDE_WIDTH'(next_sum);
      if (side_use_extra[q])
        addend = SIDE_WIDTH'(extra_hold[(q / 2) % AXIS_LANES]);
      else
        addend = SIDE_WIDTH'({side_half[q], 10'd0});
      lane_valid[q] <= side_valid[q];
      lhs[q] <= left;
      rhs[q] <= base + addend + SIDE_WIDTH'({side_margin, 10'd0});
    end
  end

  always_comb begin
    for (int q = 0; q < TRIPLES; q++) begin
      if ($signed(triple_sum[q][SUM_WIDTH-1:10]) > 2047)
        rotation_value[q] = 12'sd2047;
      else if ($signed(triple_sum[q][SUM_WIDTH-1:10]) < -2048)
        rotation_value[q] = -12'sd2048;
      else
        rotation_value[q] = triple_sum[q][21:10];
      offset_value[q] = triple_sum[q][32:10];
    end
  end

  // separation per axis lane
  logic [TRIPLES-1:0]            separated;

  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES; q++)
      separated[q] <= lane_valid[q] && lhs[q] > rhs[q];
  end

  // decision
  localparam int LAST = STAGES - 1;

  logic                          result_live;
  logic                          result_separated;

  assign result_live = tag[LAST].valid && slot_valid[tag[LAST].slot] && slot_epoch[tag[LAST].slot] == tag[LAST].epoch &&
                       tag[LAST].group >= GROUP_BITS'(FIRST_FACE);
  assign result_separated = |separated;
  assign decide_valid = result_live && (result_separated || tag[LAST].group == GROUP_BITS'(GROUPS - 1));
  assign decide_thread = slot_thread[tag[LAST].slot];
  assign decide_separated = result_separated;
  assign decide_larger = slot_larger[tag[LAST].slot];

  for (genvar s = 0; s < PAIR_SLOTS; s++) begin : g_busy
    assign busy_valid[s] = slot_valid[s];
    assign busy_thread[s] = slot_thread[s];
  end

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_epoch <= '0;
    end else begin
      if (alloc_valid && alloc_hit) begin
        slot_valid[alloc_slot] <= 1'b1;
        slot_epoch[alloc_slot] <= !slot_epoch[alloc_slot];
      end
      if (decide_valid)
        slot_valid[tag[LAST].slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_hit) begin
      slot_thread[alloc_slot] <= alloc_thread;
      slot_larger[alloc_slot] <= alloc_larger;
      slot_margin[alloc_slot] <= alloc_margin;
      for (int k = 0; k < 3; k++)
        slot_distance[alloc_slot][k] <= alloc_distance[20*k +: 20];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PAIR_SLOTS; s++) begin
      if (alloc_valid && alloc_hit && alloc_slot == SLOT_BITS'(s)) begin
        slot_next[s] <= '0;
        slot_elements[s] <= '0;
        slot_faces[s] <= '0;
      end else begin
        if (issue_valid && issue_slot == SLOT_BITS'(s))
          slot_next[s] <= slot_next[s] + 1'b1;
        if (element_live && tag[5].slot == SLOT_BITS'(s))
          slot_elements[s] <= slot_elements[s] + 1'b1;
        if (result_live && !result_separated && tag[LAST].slot == SLOT_BITS'(s) &&
            tag[LAST].group < GROUP_BITS'(FIRST_AXIS))
          slot_faces[s] <= slot_faces[s] + 1'b1;
      end
    end
  end

  // rotation and offset in the link box frame
  always_ff @(posedge clk) begin
    if (element_live) begin
      for (int q = 0; q < TRIPLES; q++) begin
        for (int e = 0; e < 12; e++) begin
          if (32'(tag[5].group) * TRIPLES + q == e) begin
            if (e < 9)
              slot_rotation[tag[5].slot][e] <= rotation_value[q];
            else
              slot_offset[tag[5].slot][e-9] <= offset_value[q];
          end
        end
      end
    end
  end

endmodule
