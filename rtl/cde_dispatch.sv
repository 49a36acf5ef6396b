module cde_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            head_valid,
  input  logic [172:0]    head_beat,
  output logic            head_pop,
  input  logic            tree_loaded,

  input  logic [3:0]      report_valid,
  input  logic [3:0][2:0] report_thread,
  input  logic [3:0][2:0] report_tag,
  input  logic [3:0][4:0] report_status,
  input  logic [3:0][7:0] report_entry,
  input  logic [7:0]      kill,
  output logic [7:0]      entry_free,

  output logic [3:0]      disp_valid,
  output logic [2:0]      disp_thread,
  output logic [2:0]      disp_tag,
  output logic [6:0]      disp_root,
  output logic [155:0]    disp_pose,

  output logic            result_push,
  output logic [31:0]     result_word,
  input  logic            result_space,

  output logic [3:0]      poses_in_flight,
  output logic            capacity,
  output logic            threads_idle,
  output logic            pose_open
);

  import cde_pkg::*;

  // pose table
  logic [7:0]      entry_valid_q;
  logic [7:0]      entry_closed_q;
  logic [7:0][3:0] entry_links_q;
  logic [7:0][5:0] entry_outstanding_q;
  logic [7:0][2:0] entry_errors_q;
  logic [7:0][7:0] entry_pose_id;
  logic [7:0]      entry_no_tree;
  logic [7:0]      entry_clk;

  logic            open_q;
  logic [2:0]      open_entry_q;
  logic            open_no_tree_q;

  // thread slots
  logic [3:0][7:0] busy_q;
  logic [1:0]      lane_turn_q;
  logic            dispatch_clk;

  // beat fields
  logic [155:0]    beat_pose;
  logic [7:0]      beat_pose_id;
  logic [6:0]      beat_root;
  logic            beat_first;
  logic            beat_last;

  logic [2:0]      new_entry;
  logic            entry_available;
  logic [3:0]      lane_free;
  logic [3:0][7:0] slot_pick;
  logic [3:0]      lane_pick;
  logic            two_free;
  logic [1:0]      chosen_lane;
  logic [2:0]      chosen_slot;
  logic            thread_available;
  logic [3:0][7:0] busy_d;
  logic            threads_idle_q;
  logic            two_free_q;
  logic            any_lane_free_q;

  logic            discard;
  logic [2:0]      beat_entry;
  logic            beat_no_tree;
  logic            beat_killed;
  logic            needs_thread;
  logic            allocate;
  logic            dispatch;
  logic            extend;

  logic [7:0]      entry_done;
  logic [2:0]      done_entry;
  logic            any_done;
  logic [7:0]      done_seen_q;
  logic [7:0][7:0] done_before_q;
  logic [7:0]      done_new;
  logic [7:0]      done_oldest;

  logic [7:0][2:0] report_count;
  logic [7:0][2:0] report_errors;
  logic [7:0][5:0] remaining;
  logic [7:0][5:0] remaining_plus_one;
  logic [7:0][LANES:0][5:0] less;
  logic [7:0][LANES:0][5:0] less_plus_one;

  assign beat_pose = head_beat[155:0];
  assign beat_pose_id = head_beat[163:156];
  assign beat_root = head_beat[170:164];
  assign beat_first = head_beat[171];
  assign beat_last = head_beat[172];

  // free pose entry, lowest first
  always_comb begin
    new_entry = '0;
    entry_available = 1'b0;
    for (int entry = POSE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid_q[entry]) begin
        new_entry = 3'(entry);
        entry_available = 1'b1;
      end
    end
  end

  // lowest free slot of every lane, then a lane by turns
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = busy_q[lane] != 8'hFF;
      slot_pick[lane] = ~busy_q[lane] & (busy_q[lane] + 8'd1);
    end
  end

  always_comb begin
    logic [1:0] lane;
    lane_pick = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      lane = lane_turn_q + 2'(offset);
      if (lane_free[lane]) begin
        lane_pick = 4'(1) << lane;
      end
    end
  end

  always_comb begin
    logic [7:0] slot_chosen;
    chosen_lane = '0;
    slot_chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pick[lane]) begin
        chosen_lane = 2'(lane);
        slot_chosen = slot_pick[lane];
      end
    end
    chosen_slot = '0;
    for (int slot = 0; slot < THREADS; slot++) begin
      if (slot_chosen[slot]) begin
        chosen_slot = 3'(slot);
      end
    end
  end

  // A registered, slightly late view of whether a slot is free keeps the
  // busy bits off the head decision. It may miss a slot freed by a report in
  // the cycle before, never a slot taken by a dispatch.
  function automatic logic two_free_of(logic [3:0][7:0] busy);
    logic [7:0] free_slots;
    two_free_of = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      free_slots = ~busy[lane];
      if ((free_slots & (free_slots - 8'd1)) != 8'd0) begin
        two_free_of = 1'b1;
      end
    end
  endfunction

  function automatic logic any_lane_free_of(logic [3:0][7:0] busy);
    any_lane_free_of = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (busy[lane] != 8'hFF) begin
        any_lane_free_of = 1'b1;
      end
    end
  endfunction

  assign two_free = two_free_of(busy_q);

  // The busy flags stand between the lanes' report pins at the spine and the
  // head logic. Two of their reductions feed registers far from them: the
  // all-idle flag the tree load waits for, and the free-slot terms of
  // thread_available. Each reduction is taken of the flags' next state and
  // registered beside them, so that its value in every cycle equals the
  // reduction of busy_q, and only a register output crosses the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threads_idle_q <= 1'b1;
      two_free_q <= 1'b1;
      any_lane_free_q <= 1'b1;
    end else begin
      threads_idle_q <= busy_d == '0;
      two_free_q <= two_free_of(busy_d);
      any_lane_free_q <= any_lane_free_of(busy_d);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_available <= 1'b1;
    end else begin
      thread_available <= two_free_q || (any_lane_free_q && !dispatch);
    end
  end

  // Beats before the first flag are dropped. A later beat of a killed pose
  // is consumed without a thread, and so is every beat of a pose that came
  // with no valid tree.
  assign discard = !beat_first && !open_q;
  assign beat_entry = beat_first ? new_entry : open_entry_q;
  assign beat_no_tree = beat_first ? !tree_loaded : open_no_tree_q;
  assign beat_killed = !beat_first && kill[open_entry_q];
  assign needs_thread = !discard && !beat_no_tree && !beat_killed;

  assign head_pop = head_valid && (!beat_first || entry_available) && (!needs_thread || thread_available);
  assign allocate = head_pop && beat_first;
  assign extend = head_pop && !beat_first && open_q;
  assign dispatch = head_pop && needs_thread;

  // reports by entry
  always_comb begin
    report_count = '0;
    report_errors = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
        if (report_entry[lane][entry]) begin
          report_count[entry] = report_count[entry] + 3'd1;
          report_errors[entry] = report_errors[entry] | report_status[lane][3:1];
        end
      end
    end
  end

  // Every count that the reports can take is subtracted from the register
  // ahead of time, so the reports and the late dispatch decision only select.
  always_comb begin
    for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
      for (int count = 0; count <= LANES; count++) begin
        less[entry][count] = entry_outstanding_q[entry] - 6'(count);
        less_plus_one[entry][count] = entry_outstanding_q[entry] + 6'd1 - 6'(count);
      end
      remaining[entry] = less[entry][report_count[entry]];
      remaining_plus_one[entry] = less_plus_one[entry][report_count[entry]];
    end
  end

  // Completion, one result a cycle, in the order in which the poses
  // completed. done_seen_q marks the completed entries that have waited a
  // cycle or more, and done_before_q[i][j] that entry i completed before
  // entry j. The oldest waiting entry goes first; with none waiting, the
  // lowest of those completed in this cycle. Entries that complete in the
  // same cycle are ordered by entry number.
  always_comb begin
    for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
      entry_done[entry] = entry_valid_q[entry] && entry_closed_q[entry] && entry_outstanding_q[entry] == 6'd0;
      done_oldest[entry] = done_seen_q[entry];
      for (int other = 0; other < POSE_ENTRIES; other++) begin
        if (done_seen_q[other] && done_before_q[other][entry]) begin
          done_oldest[entry] = 1'b0;
        end
      end
    end
    done_new = entry_done & ~done_seen_q;
    any_done = entry_done != 8'd0;
    done_entry = '0;
    for (int entry = POSE_ENTRIES - 1; entry >= 0; entry--) begin
      if (done_seen_q != 8'd0 ? done_oldest[entry] : done_new[entry]) begin
        done_entry = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen_q <= '0;
      done_before_q <= '0;
    end else begin
      done_seen_q <= entry_done & ~entry_free;
      for (int first = 0; first < POSE_ENTRIES; first++) begin
        for (int second = 0; second < POSE_ENTRIES; second++) begin
          if (done_new[second]) begin
            done_before_q[first][second] <= done_seen_q[first] || (done_new[first] && first < second);
          end else if (done_new[first]) begin
            done_before_q[first][second] <= 1'b0;
          end
        end
      end
    end
  end

  assign result_push = any_done && result_space;
  assign entry_free = result_push ? 8'(1) << done_entry : 8'd0;

  always_comb begin
    logic [2:0] errors;
    logic       no_tree;
    errors = entry_errors_q[done_entry];
    no_tree = entry_no_tree[done_entry];
    result_word = '0;
    result_word[7:0] = entry_pose_id[done_entry];
    result_word[8] = kill[done_entry] || no_tree || errors != 3'd0;
    result_word[9] = no_tree || errors != 3'd0;
    result_word[10] = no_tree;
    result_word[13:11] = errors;
    result_word[19:16] = entry_links_q[done_entry];
  end

  // pose table, fields that change while the pose runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_closed_q <= '0;
      entry_links_q <= '0;
      entry_outstanding_q <= '0;
      entry_errors_q <= '0;
      open_q <= 1'b0;
      open_entry_q <= '0;
      open_no_tree_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
        entry_outstanding_q[entry] <= (dispatch && beat_entry == 3'(entry)) ? remaining_plus_one[entry]
                                                                         : remaining[entry];
        entry_errors_q[entry] <= entry_errors_q[entry] | report_errors[entry];
        if (entry_free[entry]) begin
          entry_valid_q[entry] <= 1'b0;
        end
      end

      if (extend) begin
        entry_links_q[open_entry_q] <= entry_links_q[open_entry_q] + 4'd1;
        entry_closed_q[open_entry_q] <= beat_last;
      end

      if (allocate) begin
        // a first beat while a pose is open ends that pose
        if (open_q) begin
          entry_closed_q[open_entry_q] <= 1'b1;
        end
        entry_valid_q[new_entry] <= 1'b1;
        entry_closed_q[new_entry] <= beat_last;
        entry_links_q[new_entry] <= 4'd1;
        entry_errors_q[new_entry] <= '0;
        open_entry_q <= new_entry;
        open_no_tree_q <= !tree_loaded;
      end

      if (head_pop && !discard) begin
        open_q <= !beat_last;
      end
    end
  end

  // pose table, fields set once when the entry is taken
  for (genvar entry = 0; entry < POSE_ENTRIES; entry++) begin : g_entry
    cde_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (allocate && new_entry == 3'(entry)),
      .hold_open   (!rst_n),
      .test_enable (scan_en),
      .clk_out     (entry_clk[entry])
    );

    logic [7:0] pose_id_q;
    logic       no_tree_q;

    always_ff @(posedge entry_clk[entry]) begin
      if (!rst_n) begin
        pose_id_q <= '0;
        no_tree_q <= 1'b0;
      end else begin
        pose_id_q <= beat_pose_id;
        no_tree_q <= !tree_loaded;
      end
    end

    assign entry_pose_id[entry] = pose_id_q;
    assign entry_no_tree[entry] = no_tree_q;
  end

  // thread slots, set on dispatch and freed by the report
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < THREADS; slot++) begin
        busy_d[lane][slot] = (busy_q[lane][slot] || (dispatch && lane_pick[lane] && slot_pick[lane][slot]))
                             && !(report_valid[lane] && report_thread[lane] == 3'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      lane_turn_q <= '0;
    end else begin
      busy_q <= busy_d;
      if (dispatch) begin
        lane_turn_q <= chosen_lane + 2'd1;
      end
    end
  end

  // dispatch registers, shared by the lanes but for the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= dispatch ? lane_pick : 4'd0;
    end
  end

  cde_clock_gate u_dispatch_gate (
    .clk_in      (clk),
    .enable      (dispatch),
    .hold_open   (!rst_n),
    .test_enable (scan_en),
    .clk_out     (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    disp_thread <= chosen_slot;
    disp_tag <= beat_entry;
    disp_root <= beat_root;
    disp_pose <= beat_pose;
  end

  // status
  always_comb begin
    poses_in_flight = '0;
    for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
      poses_in_flight = poses_in_flight + 4'(entry_valid_q[entry]);
    end
  end

  assign capacity = entry_valid_q != 8'hFF && busy_q != '1;
  assign threads_idle = threads_idle_q;
  assign pose_open = open_q;

  // The lane registers kill and the dispatch once each. A model of those
  // registers, with an occupancy count per entry, checks that no thread
  // reaches a lane while a kill left by the entry's previous pose is set.
  logic [7:0]      epoch_q;
  logic            disp_epoch_q;
  logic [7:0]      lane_kill_q;
  logic [7:0]      lane_kill_epoch_q;
  logic            lane_disp_valid_q;
  logic [2:0]      lane_disp_tag_q;
  logic            lane_disp_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      disp_epoch_q <= 1'b0;
      lane_kill_q <= '0;
      lane_kill_epoch_q <= '0;
      lane_disp_valid_q <= 1'b0;
      lane_disp_tag_q <= '0;
      lane_disp_epoch_q <= 1'b0;
    end else begin
      if (allocate) begin
        epoch_q[new_entry] <= !epoch_q[new_entry];
      end
      if (dispatch) begin
        disp_epoch_q <= allocate ? !epoch_q[new_entry] : epoch_q[beat_entry];
      end
      lane_kill_q <= kill;
      lane_kill_epoch_q <= epoch_q;
      lane_disp_valid_q <= disp_valid != 4'd0;
      lane_disp_tag_q <= disp_tag;
      lane_disp_epoch_q <= disp_epoch_q;
    end
  end

`ifndef SYNTHESIS
  // assertions wait for a reset that has lasted four cycles, because flops
  // can start at any value: a reset that comes through a chain of registers
  // (up to four from a top pin to a lane) can first pass a shorter false one,
  // made of their random first values, that ends before the real one arrives
  logic [2:0] reset_cycles = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_stale_kill_at_lane: assert (!(lane_disp_valid_q && lane_kill_q[lane_disp_tag_q]
                                       && lane_kill_epoch_q[lane_disp_tag_q] != lane_disp_epoch_q));
      entry_free_on_allocate: assert (!allocate || !entry_valid_q[new_entry]);
      slot_free_on_dispatch: assert (!dispatch || (lane_pick != 4'd0 && !busy_q[chosen_lane][chosen_slot]));
      one_result_per_pose: assert ((entry_free & ~entry_done) == 8'd0);
      // a waiting completed entry stays completed, and the waiting entries
      // are in one order: of two, exactly one completed before the other
      waiting_entries_done: assert ((done_seen_q & ~entry_done) == 8'd0);
      one_oldest_waiting: assert (done_seen_q == 8'd0 || $onehot(done_oldest));
      for (int first = 0; first < POSE_ENTRIES; first++) begin
        for (int second = 0; second < POSE_ENTRIES; second++) begin
          if (first != second && done_seen_q[first] && done_seen_q[second]) begin
            assert (done_before_q[first][second] != done_before_q[second][first]);
          end
        end
      end
      // the registered reductions equal those of the flags in every cycle
      idle_matches_flags: assert (threads_idle_q == (busy_q == '0));
      two_free_matches_flags: assert (two_free_q == two_free);
      lane_free_matches_flags: assert (any_lane_free_q == (lane_free != 4'd0));
      // reports only for busy slots of live entries, and a killed one only for a killed pose
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!report_valid[lane] || busy_q[lane][report_thread[lane]]);
        assert (!report_valid[lane] || entry_valid_q[report_tag[lane]]);
        assert (!report_valid[lane] || !report_status[lane][4] || kill[report_tag[lane]]);
      end

      // no more reports than threads
      for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
        assert (6'(report_count[entry]) <= entry_outstanding_q[entry]);
      end
    end
  end
`endif

endmodule
