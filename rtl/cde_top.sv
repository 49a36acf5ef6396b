module cde_top (
  input  logic           core_clk,
  input  logic           axi_clk_en,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           axi_rst_n,

  // reserved and link-number bits of the streams are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           job_valid,
  output logic           job_ready,
  input  logic [255:0]   job_data,

  input  logic           tree_valid,
  output logic           tree_ready,
  input  logic [255:0]   tree_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic           result_valid,
  input  logic           result_ready,
  output logic [31:0]    result_data,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  input  logic [551:0]   fabric_in,
  output logic [551:0]   fabric_out,

  input  logic           scan_en,
  input  logic           scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cde_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [cde_pkg::SCAN_CHAINS-1:0] scan_out
);

  import cde_pkg::*;

  // scan chain bases, after the lanes
  localparam int STORE_SCAN_BASE = LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = STORE_SCAN_BASE + STORE_SCAN_CHAINS;

  logic [TOP_SCAN_BASE-1:0] partition_scan_in;
  logic [TOP_SCAN_BASE-1:0] partition_scan_out;
  logic core_reset_n;
  logic axi_clk;
  logic axi_reset_n;

  // clocks and resets
  cde_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_reset_n)
  );

  cde_clock_gate u_axi_clock_gate (
    .clk_in      (core_clk),
    .enable      (axi_clk_en),
    .hold_open   (1'b0),
    .test_enable (scan_en),
    .clk_out     (axi_clk)
  );

  cde_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (axi_reset_n)
  );

  // job and tree streams
  logic         head_valid;
  logic [172:0] head_beat;
  logic         head_pop;
  logic         queue_idle;
  logic         admit;
  logic         capacity;
  logic         threads_idle;
  logic         pose_open;
  logic         drained;
  logic         tree_loaded;
  logic         hold_jobs;
  logic         finish_only;
  logic         load_valid;
  logic [255:0] load_data;
  logic         load_busy;

  cde_job_queue u_job_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_beat    ({job_data[175:167], job_data[163:0]}),
    .admit       (admit),
    .finish_only (finish_only),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_pop    (head_pop),
    .idle        (queue_idle)
  );

  cde_tree_load u_tree_load (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .tree_valid  (tree_valid),
    .tree_ready  (tree_ready),
    .tree_beat   (tree_data[236:0]),
    .drained     (drained),
    .load_busy   (load_busy),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .tree_loaded (tree_loaded),
    .hold_jobs   (hold_jobs),
    .finish_only (finish_only)
  );

  assign admit = capacity && !hold_jobs;
  assign drained = queue_idle && !pose_open && threads_idle;

  // dispatcher and early exit
  logic [3:0]       lane_report_valid;
  logic [3:0][2:0]  lane_report_thread;
  logic [3:0][2:0]  lane_report_tag;
  logic [3:0][4:0]  lane_report_status;
  logic [3:0]       report_valid;
  logic [3:0][2:0]  report_thread;
  logic [3:0][2:0]  report_tag;
  logic [3:0][4:0]  report_status;
  logic [3:0][7:0]  report_entry;
  logic [7:0]       kill;
  logic [7:0]       entry_free;

  logic [3:0]       disp_valid;
  logic [2:0]       disp_thread;
  logic [2:0]       disp_tag;
  logic [6:0]       disp_root;
  logic [155:0]     disp_pose;

  logic             result_push;
  logic [31:0]      result_word;
  logic             result_space;
  logic             result_sent;
  logic             result_collision;
  logic [3:0]       poses_in_flight;

  cde_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .head_pop        (head_pop),
    .tree_loaded     (tree_loaded),
    .report_valid    (report_valid),
    .report_thread   (report_thread),
    .report_tag      (report_tag),
    .report_status   (report_status),
    .report_entry    (report_entry),
    .kill            (kill),
    .entry_free      (entry_free),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_tag        (disp_tag),
    .disp_root       (disp_root),
    .disp_pose       (disp_pose),
    .result_push     (result_push),
    .result_word     (result_word),
    .result_space    (result_space),
    .poses_in_flight (poses_in_flight),
    .capacity        (capacity),
    .threads_idle    (threads_idle),
    .pose_open       (pose_open)
  );

  cde_exit_combine u_exit_combine (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_report_valid  (lane_report_valid),
    .lane_report_thread (lane_report_thread),
    .lane_report_tag    (lane_report_tag),
    .lane_report_status (lane_report_status),
    .entry_free         (entry_free),
    .report_valid       (report_valid),
    .report_thread      (report_thread),
    .report_tag         (report_tag),
    .report_status      (report_status),
    .report_entry       (report_entry),
    .kill               (kill)
  );

  cde_result u_result (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .push           (result_push),
    .push_word      (result_word),
    .space          (result_space),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .sent           (result_sent),
    .sent_collision (result_collision)
  );

  // The sensor units sit at the die center, far from the synchronizer, so
  // they take the reset a cycle late from a copy beside them.
  (* keep *) logic core_reset_center_q;

  always_ff @(posedge core_clk) begin
    core_reset_center_q <= core_reset_n;
  end

  // sensor and droop response
  logic [1:0]  control;
  logic [8:0]  sensor_config;
  logic [28:0] inject;
  logic        counter_clear;
  logic        stall;
  logic        droop_rise;
  logic [7:0]  sensor_cfg;
  logic        sensor_en;
  logic        sensor_droop;
  logic [9:0]  sensor_temp;
  logic        sensor_tvalid;
  logic [9:0]  temperature;
  logic        temperature_captured;

  droop_thermal_sensor u_sensor (
    .CLK    (core_clk),
    .EN     (sensor_en),
    .CFG    (sensor_cfg),
    .DROOP  (sensor_droop),
    .TEMP   (sensor_temp),
    .TVALID (sensor_tvalid)
  );

  cde_sensor_if u_sensor_if (
    .clk                  (core_clk),
    .rst_n                (core_reset_center_q),
    .sensor_config        (sensor_config),
    .sensor_cfg           (sensor_cfg),
    .sensor_en            (sensor_en),
    .sensor_temp          (sensor_temp),
    .sensor_tvalid        (sensor_tvalid),
    .temperature          (temperature),
    .temperature_captured (temperature_captured)
  );

  cde_droop u_droop (
    .clk             (core_clk),
    .rst_n           (core_reset_center_q),
    .droop           (sensor_droop),
    .response_enable (control[0]),
    .stall           (stall),
    .droop_rise      (droop_rise)
  );

  // counters and registers
  logic [3:0][1:0] lane_test_count;
  logic [3:0]      ecc_corrected;
  logic [3:0]      ecc_uncorrectable;
  logic [8:0][32:0] counts;
  logic [7:0]      status;

  cde_counters u_counters (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .count_enable            (control[1]),
    .clear_request           (counter_clear),
    .lane_test_count         (lane_test_count),
    .report_valid            (report_valid),
    .report_status           (report_status),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .droop_rise              (droop_rise),
    .result_sent             (result_sent),
    .result_collision        (result_collision),
    .counts                  (counts)
  );

  assign status = {poses_in_flight, stall, poses_in_flight != 4'd0, hold_jobs, tree_loaded};

  cde_regs u_regs (
    .clk                     (axi_clk),
    .rst_n                   (axi_reset_n),
    .scan_en                 (scan_en),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .status                  (status),
    .temperature             (temperature),
    .temperature_captured    (temperature_captured),
    .counts                  (counts),
    .control                 (control),
    .sensor_config           (sensor_config),
    .inject                  (inject),
    .counter_clear           (counter_clear)
  );

  // lanes and node store, wired with no register between them
  logic [3:0]       req_valid;
  logic [3:0][9:0]  req_node;
  logic [3:0][2:0]  req_thread;
  logic [3:0]       req_gen;
  logic [3:0]       req_credit;
  logic [3:0]       ret_valid;
  logic [3:0][255:0] ret_data;

  cde_lane u_lane_0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (partition_scan_in[0*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[0*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .disp_valid    (disp_valid[0]),
    .disp_thread   (disp_thread),
    .disp_tag      (disp_tag),
    .disp_root     (disp_root),
    .disp_pose     (disp_pose),
    .report_valid  (lane_report_valid[0]),
    .report_thread (lane_report_thread[0]),
    .report_tag    (lane_report_tag[0]),
    .report_status (lane_report_status[0]),
    .kill          (kill),
    .stall         (stall),
    .req_valid     (req_valid[0]),
    .req_node      (req_node[0]),
    .req_thread    (req_thread[0]),
    .req_gen       (req_gen[0]),
    .req_credit    (req_credit[0]),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0]),
    .test_count    (lane_test_count[0])
  );

  cde_lane u_lane_1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (partition_scan_in[1*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[1*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .disp_valid    (disp_valid[1]),
    .disp_thread   (disp_thread),
    .disp_tag      (disp_tag),
    .disp_root     (disp_root),
    .disp_pose     (disp_pose),
    .report_valid  (lane_report_valid[1]),
    .report_thread (lane_report_thread[1]),
    .report_tag    (lane_report_tag[1]),
    .report_status (lane_report_status[1]),
    .kill          (kill),
    .stall         (stall),
    .req_valid     (req_valid[1]),
    .req_node      (req_node[1]),
    .req_thread    (req_thread[1]),
    .req_gen       (req_gen[1]),
    .req_credit    (req_credit[1]),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1]),
    .test_count    (lane_test_count[1])
  );

  cde_lane u_lane_2 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (partition_scan_in[2*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[2*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .disp_valid    (disp_valid[2]),
    .disp_thread   (disp_thread),
    .disp_tag      (disp_tag),
    .disp_root     (disp_root),
    .disp_pose     (disp_pose),
    .report_valid  (lane_report_valid[2]),
    .report_thread (lane_report_thread[2]),
    .report_tag    (lane_report_tag[2]),
    .report_status (lane_report_status[2]),
    .kill          (kill),
    .stall         (stall),
    .req_valid     (req_valid[2]),
    .req_node      (req_node[2]),
    .req_thread    (req_thread[2]),
    .req_gen       (req_gen[2]),
    .req_credit    (req_credit[2]),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2]),
    .test_count    (lane_test_count[2])
  );

  cde_lane u_lane_3 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (partition_scan_in[3*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[3*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .disp_valid    (disp_valid[3]),
    .disp_thread   (disp_thread),
    .disp_tag      (disp_tag),
    .disp_root     (disp_root),
    .disp_pose     (disp_pose),
    .report_valid  (lane_report_valid[3]),
    .report_thread (lane_report_thread[3]),
    .report_tag    (lane_report_tag[3]),
    .report_status (lane_report_status[3]),
    .kill          (kill),
    .stall         (stall),
    .req_valid     (req_valid[3]),
    .req_node      (req_node[3]),
    .req_thread    (req_thread[3]),
    .req_gen       (req_gen[3]),
    .req_credit    (req_credit[3]),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3]),
    .test_count    (lane_test_count[3])
  );

  cde_node_store u_node_store (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (partition_scan_in[STORE_SCAN_BASE+:STORE_SCAN_CHAINS]),
    .scan_out          (partition_scan_out[STORE_SCAN_BASE+:STORE_SCAN_CHAINS]),
    .req_valid         (req_valid),
    .req_node          (req_node),
    .req_thread        (req_thread),
    .req_gen           (req_gen),
    .req_credit        (req_credit),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_busy         (load_busy),
    .inject            (inject),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // The partitions' scan inputs and outputs are gated by scan_en, so that no
  // functional path runs between the pins and a chain end deep in a
  // partition. The top's own chains are stitched by the flow, which gates
  // their ends the same way.
  assign partition_scan_in = scan_en ? scan_in[TOP_SCAN_BASE-1:0] : '0;
  assign scan_out[TOP_SCAN_BASE-1:0] = scan_en ? partition_scan_out : '0;
  assign scan_out[TOP_SCAN_BASE+:TOP_SCAN_CHAINS] = '0;

  // pass-through, stage 1 in the center channel and stage 2 in the south channel
  logic [551:0] fabric_middle;

  cde_passthrough u_pass_stage1 (
    .clk      (fabric_clk),
    .data_in  (fabric_in),
    .data_out (fabric_middle)
  );

  cde_passthrough u_pass_stage2 (
    .clk      (fabric_clk),
    .data_in  (fabric_middle),
    .data_out (fabric_out)
  );

  // Fixed-cycle checks from the partition pins. A collision report at a lane
  // pin shows in the kill to the lanes two cycles later, and a sampled DROOP
  // is on the lanes' stall one cycle after the pin.
  logic [7:0] pin_hit;
  logic [7:0] pin_hit_q;
  logic [7:0] pin_hit_2q;
  logic       pin_droop_q;

  always_comb begin
    pin_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_report_valid[lane] && lane_report_status[lane][0]) begin
        pin_hit[lane_report_tag[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pin_hit_q <= '0;
      pin_hit_2q <= '0;
    end else begin
      pin_hit_q <= pin_hit;
      pin_hit_2q <= pin_hit_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_center_q) begin
      pin_droop_q <= 1'b0;
    end else begin
      pin_droop_q <= sensor_droop;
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
    if (!core_reset_n) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && reset_seen) begin
      early_exit_in_two_cycles: assert ((kill & pin_hit_2q) == pin_hit_2q);
      droop_in_one_cycle: assert (!core_reset_center_q || stall == (pin_droop_q && control[0]));
    end
  end

  // Node fetch from the partition pins. A request seen on req_valid left the
  // lane's request register one edge earlier, and a return seen on ret_valid
  // is loaded into the lane's return register at the same edge, so a fetch
  // takes one cycle more from register to register than between the pins.
  // A fetch without conflict must take exactly FETCH_CYCLES, so that one
  // added station fails although it would still meet FETCH_LIMIT.
  localparam int FETCH_LIMIT = 7;
  localparam int FETCH_CYCLES = 6;

  // A lane's credits and returns come back in request order, so each lane
  // keeps its open fetches in one ring with three pointers: the oldest not
  // returned, the oldest not granted, and the next free record.
  longint     fetch_sent [LANES][THREADS];
  longint     fetch_granted [LANES][THREADS];
  logic [2:0] fetch_thread [LANES][THREADS];
  logic       fetch_gen [LANES][THREADS];
  logic [1:0] fetch_bank [LANES][THREADS];
  logic       fetch_clear [LANES][THREADS];
  int         fetch_first [LANES];
  int         fetch_waiting [LANES];
  int         fetch_next [LANES];
  longint     lane_granted [LANES];

  // the partitions take the core reset one edge after the top
  logic       partition_reset_n = 1'b0;
  longint     cycle = 0;

  // figures
  int         clear_fetches = 0;
  int         clear_longest = 0;
  int         conflict_fetches = 0;
  int         conflict_longest = 0;
  int         conflict_wait_longest = 0;
  longint     exit_started [POSE_ENTRIES];
  int         exit_kills = 0;
  int         exit_longest = 0;
  longint     droop_started = 0;
  logic       droop_seen = 1'b0;
  int         droop_stalls = 0;
  int         droop_longest = 0;

  always @(posedge core_clk) begin : fixed_cycle_checks
    int     slot;
    int     cycles;
    int     waited;
    logic   contended;

    if (!(core_reset_n && partition_reset_n && reset_seen)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_first[lane] = 0;
        fetch_waiting[lane] = 0;
        fetch_next[lane] = 0;
        lane_granted[lane] = 0;
      end
      for (int entry = 0; entry < POSE_ENTRIES; entry++)
        exit_started[entry] = 0;
      droop_started = 0;
    end else begin
      // returns
      for (int lane = 0; lane < LANES; lane++) begin
        if (ret_valid[lane] && !ret_data[lane][229]) begin
          slot = fetch_first[lane] % THREADS;
          fetch_return_in_order: assert (fetch_first[lane] != fetch_waiting[lane] &&
                                         fetch_thread[lane][slot] == ret_data[lane][226:224] &&
                                         fetch_gen[lane][slot] == ret_data[lane][227])
            else $error("lane %0d: return for thread %0d is not its oldest granted fetch", lane, ret_data[lane][226:224]);
          cycles = int'(cycle - fetch_sent[lane][slot]) + 1;
          waited = int'(fetch_granted[lane][slot] - fetch_sent[lane][slot]) - 2;
          if (fetch_clear[lane][slot]) begin
            fetch_in_seven_cycles: assert (cycles <= FETCH_LIMIT)
              else $error("lane %0d thread %0d: fetch without conflict took %0d cycles", lane, fetch_thread[lane][slot], cycles);
            fetch_in_six_cycles: assert (cycles == FETCH_CYCLES)
              else $error("lane %0d thread %0d: fetch without conflict took %0d cycles, not %0d", lane, fetch_thread[lane][slot], cycles, FETCH_CYCLES);
            clear_fetches++;
            if (cycles > clear_longest)
              clear_longest = cycles;
          end else begin
            // a conflict may add only its wait for the grant
            fetch_in_seven_cycles_after_wait: assert (cycles - waited <= FETCH_LIMIT)
              else $error("lane %0d thread %0d: fetch took %0d cycles after a wait of %0d", lane, fetch_thread[lane][slot], cycles, waited);
            conflict_fetches++;
            if (cycles > conflict_longest)
              conflict_longest = cycles;
            if (waited > conflict_wait_longest)
              conflict_wait_longest = waited;
          end
          fetch_first[lane]++;
        end
      end

      // Credits. A queue head waits for at most the three other lanes on its
      // bank, so a grant comes at most four cycles after the lane's last
      // grant, or three after the request reaches the node store.
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_credit[lane]) begin
          slot = fetch_waiting[lane] % THREADS;
          fetch_credit_for_request: assert (fetch_waiting[lane] != fetch_next[lane] && cycle >= fetch_sent[lane][slot] + 2)
            else $error("lane %0d: credit with no request waiting", lane);
          fetch_granted_at_once: assert (!fetch_clear[lane][slot] || cycle == fetch_sent[lane][slot] + 2)
            else $error("lane %0d thread %0d: fetch without conflict waited %0d cycles for its grant", lane, fetch_thread[lane][slot], cycle - fetch_sent[lane][slot] - 2);
          fetch_grant_in_turn: assert (cycle <= lane_granted[lane] + 4 || cycle <= fetch_sent[lane][slot] + 5)
            else $error("lane %0d thread %0d: fetch waited %0d cycles for its grant, past its turn", lane, fetch_thread[lane][slot], cycle - fetch_sent[lane][slot] - 2);
          fetch_granted[lane][slot] = cycle;
          lane_granted[lane] = cycle;
          fetch_waiting[lane]++;
        end
      end

      // A request sent in the last cycle met no conflict if it was its lane's
      // oldest waiting request and no other lane's oldest waiting request
      // named its bank. The credits that show this arrive a cycle after the
      // request, so the test is made here.
      for (int lane = 0; lane < LANES; lane++) begin
        slot = (fetch_next[lane] + THREADS - 1) % THREADS;
        if (fetch_next[lane] != fetch_waiting[lane] && fetch_sent[lane][slot] == cycle - 1) begin
          contended = fetch_next[lane] - 1 != fetch_waiting[lane];
          for (int other = 0; other < LANES; other++) begin
            if (other != lane && fetch_next[other] != fetch_waiting[other] &&
                fetch_bank[other][fetch_waiting[other] % THREADS] == fetch_bank[lane][slot])
              contended = 1'b1;
          end
          fetch_clear[lane][slot] = !contended;
        end
      end

      // requests
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[lane]) begin
          slot = fetch_next[lane] % THREADS;
          fetches_within_threads: assert (fetch_next[lane] - fetch_first[lane] < THREADS)
            else $error("lane %0d: more than %0d fetches open", lane, THREADS);
          fetch_sent[lane][slot] = cycle;
          fetch_thread[lane][slot] = req_thread[lane];
          fetch_gen[lane][slot] = req_gen[lane];
          fetch_bank[lane][slot] = req_node[lane][1:0];
          fetch_clear[lane][slot] = 1'b0;
          fetch_next[lane]++;
        end
      end

      // early exit, lane report register to lane kill register
      for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
        if (exit_started[entry] != 0 && kill[entry]) begin
          cycles = int'(cycle - exit_started[entry]) + 1;
          exit_kills++;
          if (cycles > exit_longest)
            exit_longest = cycles;
          exit_started[entry] = 0;
        end
        if (pin_hit[entry] && !kill[entry] && exit_started[entry] == 0)
          exit_started[entry] = cycle;
      end

      // droop, sensor output to lane stall register
      if (droop_started != 0 && stall) begin
        cycles = int'(cycle - droop_started) + 1;
        droop_stalls++;
        if (cycles > droop_longest)
          droop_longest = cycles;
        droop_started = 0;
      end else if (!control[0]) begin
        droop_started = 0;
      end
      if (sensor_droop && !droop_seen && control[0] && !stall && droop_started == 0)
        droop_started = cycle;
    end

    droop_seen = sensor_droop;
    partition_reset_n = core_reset_n;
    cycle++;
  end

  final begin
    $display("fetch without conflict: %0d checked, longest %0d cycles (limit %0d)", clear_fetches, clear_longest, FETCH_LIMIT);
    $display("fetch with a conflict: %0d checked, longest %0d cycles, longest wait %0d cycles", conflict_fetches, conflict_longest, conflict_wait_longest);
    $display("early exit: %0d kills, longest %0d cycles to the lanes' kill registers", exit_kills, exit_longest);
    $display("droop: %0d stalls, longest %0d cycles to the lanes' stall registers", droop_stalls, droop_longest);
  end
`endif

endmodule
