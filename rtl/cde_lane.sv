module cde_lane #(
  parameter int MULT_COLUMNS = cde_pkg::MULT_COLUMNS
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [cde_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [cde_pkg::LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic         disp_valid,
  input  logic [2:0]   disp_thread,
  input  logic [2:0]   disp_tag,
  input  logic [6:0]   disp_root,
  input  logic [155:0] disp_pose,

  output logic         report_valid,
  output logic [2:0]   report_thread,
  output logic [2:0]   report_tag,
  output logic [4:0]   report_status,

  input  logic [7:0]   kill,
  input  logic         stall,

  output logic         req_valid,
  output logic [9:0]   req_node,
  output logic [2:0]   req_thread,
  output logic         req_gen,
  input  logic         req_credit,

  input  logic         ret_valid,
  input  logic [255:0] ret_data,

  output logic [1:0]   test_count
);

  localparam int THREADS = cde_pkg::THREADS;
  localparam int STACK_DEPTH = 32;
  localparam int CREDITS = 4;
  localparam int PAIR_SLOTS = 2;

  localparam logic [4:0] STATUS_COLLISION = 5'b00001;
  localparam logic [4:0] STATUS_UNCORRECTABLE = 5'b00011;
  localparam logic [4:0] STATUS_PARITY = 5'b00101;
  localparam logic [4:0] STATUS_OVERFLOW = 5'b01001;
  localparam logic [4:0] STATUS_KILLED = 5'b10000;

  typedef enum logic [3:0] {
    IDLE,
    LINK,
    LINK_BUSY,
    FETCH,
    FETCH_BUSY,
    READY,
    TEST,
    PUSH,
    POP,
    POP_BUSY,
    REPORT
  } state_t;

  function automatic logic [2:0] first_one(input logic [THREADS-1:0] request);
    first_one = '0;
    for (int t = THREADS - 1; t >= 0; t--)
      if (request[t])
        first_one = 3'(t);
  endfunction

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // reset and input registers
  logic         rst_n_q;
  logic         reset;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  logic         disp_valid_q;
  logic [2:0]   disp_thread_q;
  logic [2:0]   disp_tag_q;
  logic [6:0]   disp_root_q;
  logic [155:0] disp_pose_q;
  logic [7:0]   kill_q;
  logic         stall_q;
  logic         req_credit_q;
  logic         ret_valid_q;
  logic [255:0] ret_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      disp_valid_q <= 1'b0;
      kill_q <= '0;
      stall_q <= 1'b0;
      req_credit_q <= 1'b0;
      ret_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      kill_q <= kill;
      stall_q <= stall;
      req_credit_q <= req_credit;
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    disp_thread_q <= disp_thread;
    disp_tag_q <= disp_tag;
    disp_root_q <= disp_root;
    disp_pose_q <= disp_pose;
    ret_data_q <= ret_data;
  end

  // thread table
  state_t                    state [THREADS];
  logic [2:0]                tag [THREADS];
  logic [THREADS-1:0]        gen;
  logic [6:0]                link_node [THREADS];
  logic [9:0]                env_node [THREADS];
  logic [5:0]                depth [THREADS];
  logic [THREADS-1:0]        need_fetch;
  logic [THREADS-1:0]        push_link;
  logic [THREADS-1:0]        parity_seen;
  logic [4:0]                status [THREADS];
  logic [THREADS-1:0]        killed;

  for (genvar t = 0; t < THREADS; t++) begin : g_killed
    assign killed[t] = kill_q[tag[t]];
  end

  // per-thread boxes
  logic [THREADS-1:0][155:0] pose;
  logic [THREADS-1:0][217:0] env_box;
  logic [THREADS-1:0][58:0]  link_shape;
  logic [37:0]               link_slice [THREADS][6];

  logic [THREADS-1:0][107:0] link_rotation;
  logic [THREADS-1:0][56:0]  link_center;
  logic [THREADS-1:0][47:0]  link_half;
  logic [THREADS-1:0][47:0]  env_center;
  logic [THREADS-1:0][47:0]  env_half;
  logic [THREADS-1:0][107:0] env_rotation;

  logic                      shape_write;
  logic [2:0]                shape_thread;
  logic                      slice_write;
  logic [2:0]                slice_thread;
  logic [2:0]                slice_index;
  logic [37:0]               slice_data;
  logic                      slice_error;
  logic [223:0]              link_read_data;
  logic [THREADS-1:0]        env_load;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread_bank
    cde_lane_bank #(
      .WIDTH (156)
    ) u_pose (
      .clk         (core_clk),
      .reset       (reset),
      .test_enable (scan_en),
      .load        (disp_valid_q && disp_thread_q == 3'(t)),
      .data        (disp_pose_q),
      .value       (pose[t])
    );

    cde_lane_bank #(
      .WIDTH (218)
    ) u_env (
      .clk         (core_clk),
      .reset       (reset),
      .test_enable (scan_en),
      .load        (env_load[t]),
      .data        (ret_data_q[217:0]),
      .value       (env_box[t])
    );

    cde_lane_bank #(
      .WIDTH (59)
    ) u_shape (
      .clk         (core_clk),
      .reset       (reset),
      .test_enable (scan_en),
      .load        (shape_write && shape_thread == 3'(t)),
      .data        ({link_read_data[217:214], link_read_data[210:204], link_read_data[95:48]}),
      .value       (link_shape[t])
    );

    for (genvar k = 0; k < 6; k++) begin : g_slice
      cde_lane_bank #(
        .WIDTH ((k < 4) ? 31 : 38)
      ) u_slice (
        .clk         (core_clk),
        .reset       (reset),
        .test_enable (scan_en),
        .load        (slice_write && slice_thread == 3'(t) && slice_index == 3'(k)),
        .data        (slice_data[((k < 4) ? 31 : 38)-1:0]),
        .value       (link_slice[t][k][((k < 4) ? 31 : 38)-1:0])
      );
      if (k < 4) begin : g_pad
        assign link_slice[t][k][37:31] = '0;
      end
    end

    for (genvar e = 0; e < 9; e++) begin : g_rotation
      assign link_rotation[t][12*e +: 12] = link_slice[t][e/2][19*(e%2) +: 12];
    end
    for (genvar k = 0; k < 3; k++) begin : g_center
      assign link_center[t][19*k +: 19] = link_slice[t][(9+k)/2][19*((9+k)%2) +: 19];
    end

    assign link_half[t] = link_shape[t][47:0];
    assign env_center[t] = env_box[t][47:0];
    assign env_half[t] = env_box[t][95:48];
    assign env_rotation[t] = env_box[t][203:96];
  end

  // link-tree store and transform
  logic                      link_write;
  logic                      link_read_enable;
  logic [6:0]                link_read_node;
  logic                      link_read_error;

  assign link_write = ret_valid_q && ret_data_q[229];

  cde_lane_link_store u_link_store (
    .clk           (core_clk),
    .write_valid   (link_write),
    .write_node    (ret_data_q[236:230]),
    .write_data    (ret_data_q[223:0]),
    .flip_a_bit    (ret_data_q[244:237]),
    .flip_a_enable (ret_data_q[245]),
    .flip_b_bit    (ret_data_q[253:246]),
    .flip_b_enable (ret_data_q[254]),
    .read_enable   (link_read_enable),
    .read_node     (link_read_node),
    .read_data     (link_read_data),
    .read_error    (link_read_error)
  );

  logic [THREADS-1:0]        link_request;
  logic                      transform_start;
  logic [2:0]                transform_thread;
  logic                      transform_ready;

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      link_request[t] = state[t] == LINK && !killed[t];
  end

  assign transform_thread = first_one(link_request);
  assign transform_start = |link_request && transform_ready && !stall_q;

  cde_lane_transform #(
    .THREADS (THREADS)
  ) u_transform (
    .clk          (core_clk),
    .reset        (reset),
    .start_valid  (transform_start),
    .start_thread (transform_thread),
    .start_node   (link_node[transform_thread]),
    .start_ready  (transform_ready),
    .pose         (pose),
    .read_enable  (link_read_enable),
    .read_node    (link_read_node),
    .read_data    (link_read_data),
    .read_error   (link_read_error),
    .shape_write  (shape_write),
    .shape_thread (shape_thread),
    .slice_write  (slice_write),
    .slice_thread (slice_thread),
    .slice_index  (slice_index),
    .slice_data   (slice_data),
    .slice_error  (slice_error)
  );

  // node fetch
  logic [THREADS-1:0]        fetch_request;
  logic                      fetch_issue;
  logic [2:0]                fetch_thread;
  logic [2:0]                credits;

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      fetch_request[t] = state[t] == FETCH && !killed[t];
  end

  assign fetch_thread = first_one(fetch_request);
  assign fetch_issue = |fetch_request && credits != 3'd0 && !stall_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credits <= 3'(CREDITS);
      req_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(fetch_issue) + 3'(req_credit_q);
      req_valid <= fetch_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    req_node <= env_node[fetch_thread];
    req_thread <= fetch_thread;
    req_gen <= gen[fetch_thread];
  end

  // node return
  logic                      return_node;
  logic [2:0]                return_thread;
  logic                      return_match;

  assign return_node = ret_valid_q && !ret_data_q[229];
  assign return_thread = ret_data_q[226:224];
  assign return_match = return_node && state[return_thread] == FETCH_BUSY && gen[return_thread] == ret_data_q[227];

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      env_load[t] = return_match && return_thread == 3'(t);
  end

  // pre-test
  logic [THREADS-1:0]        pair_request;
  logic                      pair_issue;
  logic [2:0]                pair_thread;
  logic                      pre_valid;
  logic [2:0]                pre_thread;
  logic                      pre_separated;
  logic                      pre_larger;
  logic [59:0]               pre_distance;
  logic [13:0]               pre_margin;

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      pair_request[t] = state[t] == READY && !killed[t];
  end

  assign pair_thread = first_one(pair_request);
  assign pair_issue = |pair_request && !stall_q;

  cde_lane_pretest #(
    .THREADS (THREADS)
  ) u_pretest (
    .clk              (core_clk),
    .reset            (reset),
    .issue_valid      (pair_issue),
    .issue_thread     (pair_thread),
    .link_rotation    (link_rotation),
    .link_center      (link_center),
    .link_half        (link_half),
    .env_rotation     (env_rotation),
    .env_center       (env_center),
    .env_half         (env_half),
    .result_valid     (pre_valid),
    .result_thread    (pre_thread),
    .result_separated (pre_separated),
    .result_larger    (pre_larger),
    .result_distance  (pre_distance),
    .result_margin    (pre_margin)
  );

  // separating-axis test
  logic                      alloc_valid;
  logic                      alloc_ready;
  logic                      sat_valid;
  logic [2:0]                sat_thread;
  logic                      sat_separated;
  logic                      sat_larger;
  logic [PAIR_SLOTS-1:0][2:0] slot_thread;
  logic [PAIR_SLOTS-1:0]     slot_busy;

  assign alloc_valid = pre_valid && !pre_separated && !killed[pre_thread];

  cde_lane_sat #(
    .MULT_COLUMNS (MULT_COLUMNS),
    .PAIR_SLOTS   (PAIR_SLOTS),
    .THREADS      (THREADS)
  ) u_sat (
    .clk              (core_clk),
    .reset            (reset),
    .stall            (stall_q),
    .alloc_valid      (alloc_valid),
    .alloc_thread     (pre_thread),
    .alloc_distance   (pre_distance),
    .alloc_margin     (pre_margin),
    .alloc_larger     (pre_larger),
    .alloc_ready      (alloc_ready),
    .link_rotation    (link_rotation),
    .link_half        (link_half),
    .env_rotation     (env_rotation),
    .env_half         (env_half),
    .decide_valid     (sat_valid),
    .decide_thread    (sat_thread),
    .decide_separated (sat_separated),
    .decide_larger    (sat_larger),
    .busy_thread      (slot_thread),
    .busy_valid       (slot_busy)
  );

  always_ff @(posedge core_clk) begin
    if (reset)
      test_count <= '0;
    else
      test_count <= 2'(pre_valid && pre_separated) + 2'(sat_valid);
  end

  // traversal stack, one entry a descended node: {last, next, other, link}
  logic                      stack_enable;
  logic                      stack_write;
  logic [7:0]                stack_address;
  logic [31:0]               stack_write_data;
  logic [31:0]               stack_read_data;
  logic [THREADS-1:0]        stack_request;
  logic [2:0]                stack_thread;
  logic                      stack_push;
  logic                      stack_pop;
  logic                      writeback_valid;
  logic [7:0]                writeback_address;
  logic [31:0]               writeback_data;
  logic                      pop_valid;
  logic [2:0]                pop_thread;
  logic [9:0]                push_last;
  logic [9:0]                push_next;
  logic [9:0]                push_other;

  // the kill register is kept out of the stack request to keep it off the
  // SRAM inputs. A killed thread may still take one stack access, which
  // touches only its own entries.
  always_comb begin
    for (int t = 0; t < THREADS; t++)
      stack_request[t] = state[t] == PUSH || (state[t] == POP && depth[t] != 6'd0);
  end

  assign stack_thread = first_one(stack_request);
  assign stack_push = !writeback_valid && |stack_request && state[stack_thread] == PUSH;
  assign stack_pop = !writeback_valid && |stack_request && state[stack_thread] == POP;

  always_comb begin
    if (push_link[stack_thread]) begin
      push_last = 10'(link_shape[stack_thread][54:48]) + 10'(link_shape[stack_thread][58:55]) - 10'd1;
      push_next = 10'(link_shape[stack_thread][54:48]) + 10'd1;
      push_other = env_node[stack_thread];
    end else begin
      push_last = env_box[stack_thread][213:204] + 10'(env_box[stack_thread][217:214]) - 10'd1;
      push_next = env_box[stack_thread][213:204] + 10'd1;
      push_other = 10'(link_node[stack_thread]);
    end
  end

  always_comb begin
    stack_enable = writeback_valid || stack_push || stack_pop;
    stack_write = writeback_valid || stack_push;
    if (writeback_valid) begin
      stack_address = writeback_address;
      stack_write_data = writeback_data;
    end else if (stack_push) begin
      stack_address = {stack_thread, depth[stack_thread][4:0]};
      stack_write_data = {1'b0, push_last, push_next, push_other, push_link[stack_thread]};
    end else begin
      stack_address = {stack_thread, 5'(depth[stack_thread] - 6'd1)};
      stack_write_data = '0;
    end
  end

  cde_sram_256x32 u_stack (
    .clk   (core_clk),
    .ce    (stack_enable),
    .we    (stack_write),
    .addr  (stack_address),
    .wdata (stack_write_data),
    .rdata (stack_read_data)
  );

  logic                      entry_link;
  logic [9:0]                entry_other;
  logic [9:0]                entry_next;
  logic [9:0]                entry_last;
  logic                      entry_final;

  assign entry_link = stack_read_data[0];
  assign entry_other = stack_read_data[10:1];
  assign entry_next = stack_read_data[20:11];
  assign entry_last = stack_read_data[30:21];
  assign entry_final = entry_next == entry_last;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pop_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      pop_valid <= stack_pop;
      writeback_valid <= pop_valid && !entry_final;
    end
  end

  always_ff @(posedge core_clk) begin
    pop_thread <= stack_thread;
    writeback_address <= {pop_thread, 5'(depth[pop_thread] - 6'd1)};
    writeback_data <= {1'b0, entry_last, entry_next + 10'd1, entry_other, entry_link};
  end

  // report
  logic [THREADS-1:0]        report_request;
  logic [2:0]                report_select;

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      report_request[t] = state[t] == REPORT;
  end

  assign report_select = first_one(report_request);

  always_ff @(posedge core_clk) begin
    if (reset)
      report_valid <= 1'b0;
    else
      report_valid <= |report_request;
  end

  always_ff @(posedge core_clk) begin
    report_thread <= report_select;
    report_tag <= tag[report_select];
    report_status <= status[report_select];
  end

  // decisions and child counts
  logic [THREADS-1:0]        decide;
  logic [THREADS-1:0]        separated;
  logic [6:0]                link_first [THREADS];
  logic [3:0]                link_count [THREADS];
  logic [9:0]                env_first [THREADS];
  logic [3:0]                env_count [THREADS];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      decide[t] = (pre_valid && pre_separated && pre_thread == 3'(t)) || (sat_valid && sat_thread == 3'(t));
      separated[t] = (pre_valid && pre_separated && pre_thread == 3'(t)) || sat_separated;
      link_first[t] = link_shape[t][54:48];
      link_count[t] = link_shape[t][58:55];
      env_first[t] = env_box[t][213:204];
      env_count[t] = env_box[t][217:214];
    end
  end

  // thread state
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (reset) begin
        state[t] <= IDLE;
        gen[t] <= 1'b0;
      end else begin
        case (state[t])
          IDLE: begin
            if (disp_valid_q && disp_thread_q == 3'(t)) begin
              state[t] <= LINK;
              tag[t] <= disp_tag_q;
              gen[t] <= !gen[t];
              link_node[t] <= disp_root_q;
              env_node[t] <= '0;
              depth[t] <= '0;
              need_fetch[t] <= 1'b1;
              status[t] <= '0;
            end
          end

          LINK: begin
            if (killed[t]) begin
              state[t] <= REPORT;
              status[t] <= STATUS_KILLED;
            end else if (transform_start && transform_thread == 3'(t)) begin
              state[t] <= LINK_BUSY;
              parity_seen[t] <= 1'b0;
            end
          end

          LINK_BUSY: begin
            if (slice_write && slice_thread == 3'(t)) begin
              if (slice_error)
                parity_seen[t] <= 1'b1;
              if (slice_index == 3'd5) begin
                if (killed[t]) begin
                  state[t] <= REPORT;
                  status[t] <= STATUS_KILLED;
                end else if (parity_seen[t] || slice_error) begin
                  state[t] <= REPORT;
                  status[t] <= STATUS_PARITY;
                end else begin
                  state[t] <= need_fetch[t] ? FETCH : READY;
                end
              end
            end
          end

          FETCH: begin
            if (killed[t]) begin
              state[t] <= REPORT;
              status[t] <= STATUS_KILLED;
            end else if (fetch_issue && fetch_thread == 3'(t)) begin
              state[t] <= FETCH_BUSY;
            end
          end

          FETCH_BUSY: begin
            if (return_match && return_thread == 3'(t)) begin
              need_fetch[t] <= 1'b0;
              if (killed[t]) begin
                state[t] <= REPORT;
                status[t] <= STATUS_KILLED;
              end else if (ret_data_q[228]) begin
                state[t] <= REPORT;
                status[t] <= STATUS_UNCORRECTABLE;
              end else begin
                state[t] <= READY;
              end
            end
          end

          READY: begin
            if (killed[t]) begin
              state[t] <= REPORT;
              status[t] <= STATUS_KILLED;
            end else if (pair_issue && pair_thread == 3'(t)) begin
              state[t] <= TEST;
            end
          end

          TEST: begin
            if (decide[t]) begin
              if (killed[t]) begin
                state[t] <= REPORT;
                status[t] <= STATUS_KILLED;
              end else if (separated[t]) begin
                state[t] <= POP;
              end else if (link_count[t] == 4'd0 && env_count[t] == 4'd0) begin
                state[t] <= REPORT;
                status[t] <= STATUS_COLLISION;
              end else if (depth[t] == 6'(STACK_DEPTH)) begin
                state[t] <= REPORT;
                status[t] <= STATUS_OVERFLOW;
              end else if (link_count[t] != 4'd0 && (env_count[t] == 4'd0 || sat_larger)) begin
                push_link[t] <= 1'b1;
                link_node[t] <= link_first[t];
                state[t] <= (link_count[t] > 4'd1) ? PUSH : LINK;
              end else begin
                push_link[t] <= 1'b0;
                env_node[t] <= env_first[t];
                need_fetch[t] <= 1'b1;
                state[t] <= (env_count[t] > 4'd1) ? PUSH : FETCH;
              end
            end else if (pre_valid && pre_thread == 3'(t) && !(alloc_valid && alloc_ready)) begin
              state[t] <= READY;
            end
          end

          PUSH: begin
            if (killed[t]) begin
              state[t] <= REPORT;
              status[t] <= STATUS_KILLED;
            end else if (stack_push && stack_thread == 3'(t)) begin
              depth[t] <= depth[t] + 6'd1;
              state[t] <= push_link[t] ? LINK : FETCH;
            end
          end

          POP: begin
            if (killed[t]) begin
              state[t] <= REPORT;
              status[t] <= STATUS_KILLED;
            end else if (depth[t] == 6'd0) begin
              state[t] <= REPORT;
              status[t] <= '0;
            end else if (stack_pop && stack_thread == 3'(t)) begin
              state[t] <= POP_BUSY;
            end
          end

          POP_BUSY: begin
            if (pop_valid && pop_thread == 3'(t)) begin
              if (entry_final)
                depth[t] <= depth[t] - 6'd1;
              if (entry_link) begin
                link_node[t] <= entry_next[6:0];
                env_node[t] <= entry_other;
                need_fetch[t] <= entry_other != env_node[t];
                state[t] <= LINK;
              end else begin
                env_node[t] <= entry_next;
                need_fetch[t] <= 1'b1;
                if (entry_other[6:0] != link_node[t]) begin
                  link_node[t] <= entry_other[6:0];
                  state[t] <= LINK;
                end else begin
                  state[t] <= FETCH;
                end
              end
            end
          end

          REPORT: begin
            if (report_select == 3'(t))
              state[t] <= IDLE;
          end

          default: begin
            state[t] <= IDLE;
          end
        endcase
      end
    end
  end

  // checks
  logic [THREADS-1:0]        reported;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reported <= '0;
    end else begin
      if (disp_valid_q)
        reported[disp_thread_q] <= 1'b0;
      if (|report_request)
        reported[report_select] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // assertions wait for a reset that has lasted four cycles, because flops
  // can start at any value: a reset that comes through a chain of registers
  // (up to four from a top pin to a lane) can first pass a shorter false one,
  // made of their random first values, that ends before the real one arrives
  logic [2:0] reset_cycles = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset && reset_seen) begin
      assert (credits <= 3'(CREDITS))
        else $error("credits above %0d", CREDITS);
      assert (!(credits == 3'(CREDITS) && req_credit_q && !fetch_issue))
        else $error("credit returned with all credits held");
      assert (!(disp_valid_q && state[disp_thread_q] != IDLE))
        else $error("dispatch to busy thread %0d", disp_thread_q);
      assert (!(|report_request && reported[report_select]))
        else $error("thread %0d reported twice", report_select);
      assert (!(stack_pop && (depth[stack_thread] == 6'd0 || depth[stack_thread] > 6'(STACK_DEPTH))))
        else $error("stack read beyond depth of thread %0d", stack_thread);
      assert (!(stack_push && depth[stack_thread] >= 6'(STACK_DEPTH)))
        else $error("stack write beyond depth of thread %0d", stack_thread);
      assert (!(return_node && state[return_thread] == FETCH_BUSY && gen[return_thread] != ret_data_q[227]))
        else $error("return generation mismatch for waiting thread %0d", return_thread);
      assert (!(stall_q && (fetch_issue || pair_issue || transform_start || u_sat.issue_valid)))
        else $error("issue during stall");
      assert (!(fetch_issue && killed[fetch_thread]) && !(pair_issue && killed[pair_thread]) &&
              !(transform_start && killed[transform_thread]))
        else $error("issue for a killed thread");
      for (int t = 0; t < THREADS; t++)
        assert (!(link_write && state[t] != IDLE))
          else $error("link-tree load while thread %0d is active", t);
      for (int t = 0; t < THREADS; t++) begin
        automatic int holders = 0;
        for (int s = 0; s < PAIR_SLOTS; s++)
          holders += int'(slot_busy[s] && slot_thread[s] == 3'(t));
        assert (holders <= 1 && (holders == 0 || state[t] == TEST))
          else $error("thread %0d has more than one operation outstanding", t);
      end
    end
  end
`endif

endmodule
