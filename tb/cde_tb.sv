`timescale 1ns/1ps

module cde_tb;

  // register map
  localparam logic [11:0] ID_ADDR                = 12'h000;
  localparam logic [11:0] CTRL_ADDR              = 12'h004;
  localparam logic [11:0] STATUS_ADDR            = 12'h008;
  localparam logic [11:0] SENSOR_CFG_ADDR        = 12'h00C;
  localparam logic [11:0] TEMP_ADDR              = 12'h010;
  localparam logic [11:0] PAIR_TESTS_ADDR        = 12'h014;
  localparam logic [11:0] CYCLES_ADDR            = 12'h018;
  localparam logic [11:0] POSES_ADDR             = 12'h01C;
  localparam logic [11:0] COLLISIONS_ADDR        = 12'h020;
  localparam logic [11:0] ECC_CORRECTED_ADDR     = 12'h024;
  localparam logic [11:0] ECC_UNCORRECTABLE_ADDR = 12'h028;
  localparam logic [11:0] PARITY_ERRORS_ADDR     = 12'h02C;
  localparam logic [11:0] STACK_OVERFLOWS_ADDR   = 12'h030;
  localparam logic [11:0] DROOP_EVENTS_ADDR      = 12'h034;
  localparam logic [11:0] COUNTER_CLEAR_ADDR     = 12'h038;
  localparam logic [11:0] INJECT_ADDR            = 12'h040;
  localparam logic [11:0] SCRATCH_ADDR           = 12'h044;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // job beat fields
  localparam int JOB_ID_LSB   = 156;
  localparam int JOB_ROOT_LSB = 167;
  localparam int JOB_FIRST    = 174;
  localparam int JOB_LAST     = 175;

  // tree beat fields
  localparam int TREE_INDEX_LSB = 224;
  localparam int TREE_LINK      = 234;
  localparam int TREE_FIRST     = 235;
  localparam int TREE_LAST      = 236;

  // result word flags
  localparam int COLLISION     = 8;
  localparam int ERROR         = 9;
  localparam int NO_TREE       = 10;
  localparam int UNCORRECTABLE = 11;
  localparam int LINK_PARITY   = 12;
  localparam int OVERFLOW      = 13;

  localparam int TREE_LIMIT = 8192;
  localparam int JOB_LIMIT  = 65536;
  localparam int POSE_LIMIT = 16384;

  // a pose that may meet any tree
  localparam int ANY_TREE = -1;

  typedef struct {
    logic [255:0] beats [8];
    int           count;
    logic [31:0]  expected;
    logic [31:0]  mask;
    int           tree;
    bit           discard;
    string        label;
    int           soonest;
    int           latest;
  } pose_t;

  // soonest and latest bound the completion cycle where the bench knows them (latest -1 where it does not)
  typedef struct {
    logic [31:0] expected;
    logic [31:0] mask;
    bit          complete;
    string       label;
    longint      last_beat;
    longint      soonest;
    longint      latest;
    int          passed;
  } flight_t;

  typedef struct {
    logic [255:0] data;
    int           tree;
  } tree_beat_t;

  typedef struct {
    int          ticket;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_request_t;

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    bit          lost;
    realtime     accepted;
  } axi_answer_t;

  // run options
  string  test_name = "workload";
  string  cases_dir = "tests/cases";
  real    period_ns = 1.0;
  bit     phase_inverted = 1'b0;
  int     seed = 1;
  longint cycle_limit = 400000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic soc_axi_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic axi_clk_en = 1'b1;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // design ports
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [255:0] job_data = '0;
  logic         tree_valid = 1'b0;
  logic         tree_ready;
  logic [255:0] tree_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [31:0]  result_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [551:0] fabric_in = '0;
  logic [551:0] fabric_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  cde_top dut (
    .core_clk      (core_clk),
    .axi_clk_en    (axi_clk_en),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .tree_valid    (tree_valid),
    .tree_ready    (tree_ready),
    .tree_data     (tree_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .fabric_in     (fabric_in),
    .fabric_out    (fabric_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock generation
  // the SoC axi clock is made on its own and rises with every other core_clk edge, as in the SoC's clock controller
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    phase_inverted = $test$plusargs("axi_phase_inverted");
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever begin
        #(period_ns / 2.0) soc_axi_clk = 1'b1;
        #(period_ns) soc_axi_clk = 1'b0;
        #(period_ns / 2.0);
      end
      begin
        #(period_ns * 0.37);
        forever #(period_ns / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  // axi clock enable
  // high in the core cycle before each SoC clock rising edge, and launched like a flip-flop output after the core edge.
  // with +axi_phase_inverted the axi run fails (rvalid with no read outstanding), which was checked once to show
  // that the bench depends on the phase.
  always @(soc_axi_clk) begin
    axi_clk_en <= #(period_ns * 0.05) (phase_inverted ? soc_axi_clk : ~soc_axi_clk);
  end

  // inputs are sampled just before the edge, and outputs change a little after it
  localparam realtime DRIVE_DELAY = 0.1;

  clocking core_cb @(posedge core_clk);
    default input #1step;
    input  job_ready, tree_ready, result_valid, result_data;
  endclocking

  clocking soc_cb @(posedge soc_axi_clk);
    default input #1step;
    input  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp;
    input  s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp;
  endclocking

  clocking fabric_cb @(posedge fabric_clk);
    default input #1step;
    input  fabric_out;
  endclocking

  // verdict
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0t: %s", $realtime, message);
    if (error_count == 30) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL: test %s stopped", test_name);
    $finish;
  endfunction

  // own generator, so that a seed gives the same run on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // cycle counts
  longint core_cycle = 0;
  longint soc_cycle = 0;
  bit     judge = 1'b0;

  always @(core_cb) begin
    core_cycle++;
    if (core_cycle > cycle_limit)
      fatal($sformatf("watchdog: %0d core cycles", core_cycle));
  end

  always @(soc_cb) begin
    soc_cycle++;
  end

  // scenes
  string        scene_name [2];
  logic [255:0] scene_tree [2][$];
  logic [255:0] scene_jobs [2][$];
  logic [31:0]  scene_expect [2][$];
  int           scene_first [2][$];
  int           scene_count [2][$];
  int           scene_free [2][$];
  int           scene_colliding [2][$];
  longint       scene_meta [2][5];

  logic [255:0] file_words [JOB_LIMIT];
  logic [31:0]  file_results [POSE_LIMIT];
  logic [63:0]  file_meta [5];

  task automatic load_scene(input int slot, input string name);
    string folder;
    int start;
    folder = {cases_dir, "/", name};
    scene_name[slot] = name;
    foreach (file_meta[i])
      file_meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, file_meta);
    foreach (file_meta[i])
      scene_meta[slot][i] = longint'(file_meta[i]);
    if (file_meta[0] == '1 || file_meta[4] == '1)
      fatal($sformatf("scene %s: meta.hex is missing or short", folder));
    if (scene_meta[slot][0] < 2 || scene_meta[slot][0] > TREE_LIMIT || scene_meta[slot][1] > JOB_LIMIT
        || scene_meta[slot][2] > POSE_LIMIT || scene_meta[slot][2] == 0)
      fatal($sformatf("scene %s: sizes out of range", folder));

    scene_tree[slot].delete();
    $readmemh({folder, "/tree.hex"}, file_words, 0, int'(scene_meta[slot][0]) - 1);
    for (int i = 0; i < scene_meta[slot][0]; i++)
      scene_tree[slot].push_back(file_words[i]);

    scene_jobs[slot].delete();
    $readmemh({folder, "/jobs.hex"}, file_words, 0, int'(scene_meta[slot][1]) - 1);
    for (int i = 0; i < scene_meta[slot][1]; i++)
      scene_jobs[slot].push_back(file_words[i]);

    scene_expect[slot].delete();
    $readmemh({folder, "/expect.hex"}, file_results, 0, int'(scene_meta[slot][2]) - 1);
    for (int i = 0; i < scene_meta[slot][2]; i++)
      scene_expect[slot].push_back(file_results[i]);

    // split the job stream into poses
    scene_first[slot].delete();
    scene_count[slot].delete();
    start = -1;
    foreach (scene_jobs[slot][i]) begin
      if (scene_jobs[slot][i][JOB_FIRST]) begin
        if (start >= 0)
          fatal($sformatf("scene %s: job beat %0d starts a pose inside another", folder, i));
        start = i;
      end
      if (start < 0)
        fatal($sformatf("scene %s: job beat %0d is outside a pose", folder, i));
      if (scene_jobs[slot][i][JOB_LAST]) begin
        if (i - start + 1 > 8)
          fatal($sformatf("scene %s: pose at beat %0d has over 8 beats", folder, start));
        scene_first[slot].push_back(start);
        scene_count[slot].push_back(i - start + 1);
        start = -1;
      end
    end
    if (scene_first[slot].size() != scene_meta[slot][2])
      fatal($sformatf("scene %s: %0d poses in jobs.hex, %0d in meta.hex", folder, scene_first[slot].size(), scene_meta[slot][2]));
    if (!scene_tree[slot][0][TREE_FIRST] || !scene_tree[slot][scene_tree[slot].size() - 1][TREE_LAST])
      fatal($sformatf("scene %s: tree.hex lacks its first or last flag", folder));

    scene_free[slot].delete();
    scene_colliding[slot].delete();
    foreach (scene_first[slot][k]) begin
      if (scene_expect[slot][k][7:0] != scene_jobs[slot][scene_first[slot][k]][JOB_ID_LSB +: 8])
        fatal($sformatf("scene %s: expect.hex line %0d is not for pose id %0d", folder, k,
                        scene_jobs[slot][scene_first[slot][k]][JOB_ID_LSB +: 8]));
      if (scene_expect[slot][k][19:16] != 4'(scene_count[slot][k]))
        fatal($sformatf("scene %s: expect.hex line %0d has the wrong link count", folder, k));
      if (scene_expect[slot][k][COLLISION])
        scene_colliding[slot].push_back(k);
      else
        scene_free[slot].push_back(k);
    end
    $display("scene %s: %0d tree beats, %0d job beats, %0d poses, %0d with collision", name,
             scene_meta[slot][0], scene_meta[slot][1], scene_meta[slot][2], scene_colliding[slot].size());
  endtask

  function automatic logic [31:0] result_word(int count, bit collision, bit no_tree = 0, bit uncorrectable = 0,
                                              bit parity = 0, bit overflow = 0);
    logic [31:0] word;
    word = '0;
    word[19:16] = 4'(count);
    word[COLLISION] = collision | no_tree | uncorrectable | parity | overflow;
    word[ERROR] = no_tree | uncorrectable | parity | overflow;
    word[NO_TREE] = no_tree;
    word[UNCORRECTABLE] = uncorrectable;
    word[LINK_PARITY] = parity;
    word[OVERFLOW] = overflow;
    return word;
  endfunction

  function automatic pose_t scene_pose(int slot, int index, int tree);
    pose_t pose;
    pose.count = scene_count[slot][index];
    for (int b = 0; b < pose.count; b++)
      pose.beats[b] = scene_jobs[slot][scene_first[slot][index] + b];
    pose.expected = scene_expect[slot][index];
    pose.mask = '1;
    pose.tree = tree;
    pose.discard = 1'b0;
    pose.label = $sformatf("%s pose %0d", scene_name[slot], index);
    pose.soonest = 0;
    pose.latest = -1;
    return pose;
  endfunction

  // a pose made of chosen beats, with its flags set again
  function automatic pose_t build_pose(logic [255:0] beats [$], logic [31:0] expected, int tree, string label);
    pose_t pose;
    pose.count = beats.size();
    foreach (beats[b]) begin
      pose.beats[b] = beats[b];
      pose.beats[b][JOB_FIRST] = (b == 0);
      pose.beats[b][JOB_LAST] = (b == beats.size() - 1);
    end
    pose.expected = expected;
    pose.expected[19:16] = 4'(pose.count);
    pose.mask = '1;
    pose.tree = tree;
    pose.discard = 1'b0;
    pose.label = label;
    pose.soonest = 0;
    pose.latest = -1;
    return pose;
  endfunction

  function automatic logic [255:0] scene_beat(int slot, int index, int beat);
    return scene_jobs[slot][scene_first[slot][index] + beat];
  endfunction

  // core side state
  pose_t        job_queue [$];
  pose_t        job_pose;
  int           job_beat = 0;
  bit           job_busy = 1'b0;
  bit           job_presenting = 1'b0;
  bit           job_enable = 1'b0;
  bit           job_hold = 1'b0;
  bit           job_pause = 1'b0;
  int           job_gap_percent = 0;
  bit           idle_garbage = 1'b0;
  logic [7:0]   next_pose_id = 8'd0;
  longint       poses_accepted = 0;
  flight_t      in_flight [int];

  tree_beat_t   tree_queue [$];
  tree_beat_t   tree_current;
  bit           tree_presenting = 1'b0;
  bit           tree_enable = 1'b0;
  int           tree_gap_percent = 0;
  bit           tree_load_active = 1'b0;
  int           tree_loading = 0;
  int           current_tree = 0;
  longint       tree_beats_accepted = 0;

  int           result_ready_percent = 0;
  bit           result_ready_now = 1'b0;
  bit           result_ready_once = 1'b0;
  longint       results_received = 0;
  string        result_labels [$];
  int           result_ids [$];
  longint       result_latencies [$];
  realtime      last_result_time = 0.0;
  int           wait_limit = 1 << 30;
  int           most_passed = 0;

  // job driver
  always @(core_cb) begin
    if (job_presenting && core_cb.job_ready)
      job_beat_accepted();

    if (!job_enable) begin
      job_busy = 1'b0;
      job_presenting = 1'b0;
    end else if (!job_presenting) begin
      if (!job_busy && !job_hold && job_queue.size() != 0)
        job_start_pose();
      if (job_busy && !job_pause && !random_percent(job_gap_percent))
        job_presenting = 1'b1;
    end

    job_valid <= #(DRIVE_DELAY) job_presenting;
    if (job_presenting)
      job_data <= #(DRIVE_DELAY) job_pose.beats[job_beat];
    else if (idle_garbage)
      job_data <= #(DRIVE_DELAY) {8{random_word()}};
  end

  function automatic void job_start_pose();
    job_pose = job_queue.pop_front();
    for (int tries = 0; tries < 256 && in_flight.exists(int'(next_pose_id)); tries++)
      next_pose_id++;
    for (int b = 0; b < job_pose.count; b++)
      job_pose.beats[b][JOB_ID_LSB +: 8] = next_pose_id;
    job_pose.expected[7:0] = next_pose_id;
    next_pose_id++;
    job_beat = 0;
    job_busy = 1'b1;
  endfunction

  function automatic void job_beat_accepted();
    int id;
    id = int'(job_pose.expected[7:0]);
    if (job_beat == 0) begin
      poses_accepted++;
      if (!job_pose.discard) begin
        if (job_pose.tree != ANY_TREE && job_pose.tree != current_tree)
          fail($sformatf("%s accepted with tree %0d complete, expected tree %0d", job_pose.label, current_tree, job_pose.tree));
        if (in_flight.exists(id))
          fail($sformatf("pose id %0d reused while in flight", id));
        in_flight[id] = '{expected: job_pose.expected, mask: job_pose.mask, complete: 1'b0, label: job_pose.label,
                          last_beat: 0, soonest: 0, latest: -1, passed: 0};
      end
    end
    if (job_beat == job_pose.count - 1) begin
      if (!job_pose.discard && in_flight.exists(id)) begin
        in_flight[id].complete = 1'b1;
        in_flight[id].last_beat = core_cycle;
        in_flight[id].soonest = core_cycle + job_pose.soonest;
        if (job_pose.latest >= 0)
          in_flight[id].latest = core_cycle + job_pose.latest;
      end
      job_busy = 1'b0;
    end
    job_beat++;
    job_presenting = 1'b0;
  endfunction

  // tree driver
  always @(core_cb) begin
    if (tree_presenting && core_cb.tree_ready) begin
      tree_beats_accepted++;
      if (tree_current.data[TREE_FIRST]) begin
        tree_load_active = 1'b1;
        tree_loading = tree_current.tree;
        current_tree = 0;
      end
      if (tree_current.data[TREE_LAST] && tree_load_active) begin
        tree_load_active = 1'b0;
        current_tree = tree_loading;
      end
      tree_presenting = 1'b0;
    end

    if (!tree_enable) begin
      tree_presenting = 1'b0;
    end else if (!tree_presenting && tree_queue.size() != 0 && !random_percent(tree_gap_percent)) begin
      tree_current = tree_queue.pop_front();
      tree_presenting = 1'b1;
    end

    tree_valid <= #(DRIVE_DELAY) tree_presenting;
    if (tree_presenting)
      tree_data <= #(DRIVE_DELAY) tree_current.data;
    else if (idle_garbage)
      tree_data <= #(DRIVE_DELAY) {8{random_word()}};
  end

  // result monitor
  always @(core_cb) begin
    if (result_ready_now && core_cb.result_valid && judge)
      check_result(core_cb.result_data);
    result_ready_now = random_percent(result_ready_percent) || result_ready_once;
    result_ready_once = 1'b0;
    result_ready <= #(DRIVE_DELAY) result_ready_now;
  end

  function automatic void check_result(logic [31:0] word);
    int id;
    flight_t flight;
    id = int'(word[7:0]);
    if (word[31:20] != 0 || word[15:14] != 0)
      fail($sformatf("result %08h has reserved bits set", word));
    if (word[ERROR] != |word[OVERFLOW:NO_TREE])
      fail($sformatf("result %08h: error flag does not match bits 10 to 13", word));
    if (word[ERROR] && !word[COLLISION])
      fail($sformatf("result %08h: error without collision", word));
    if (!in_flight.exists(id)) begin
      fail($sformatf("result %08h for pose id %0d, which is not in flight", word, id));
      return;
    end
    flight = in_flight[id];
    if (!flight.complete)
      fail($sformatf("result %08h for %s before its last beat was accepted", word, flight.label));
    if ((word & flight.mask) != (flight.expected & flight.mask))
      fail($sformatf("%s: result %08h, expected %08h", flight.label, word, flight.expected));
    in_flight.delete(id);
    results_received++;
    result_labels.push_back(flight.label);
    result_ids.push_back(id);
    result_latencies.push_back(core_cycle - flight.last_beat);
    last_result_time = $realtime;
    if (flight.latest >= 0 && flight.passed > most_passed)
      most_passed = flight.passed;

    // words leave in completion order
    // no word may leave while a pose that had surely completed before this one waits, and once a pose has surely
    // completed, no more than the other poses held with it (wait_limit) may leave ahead of it
    foreach (in_flight[other]) begin
      if (!in_flight[other].complete || in_flight[other].latest < 0)
        continue;
      if (in_flight[other].latest < flight.soonest)
        fail($sformatf("%s left before %s, which had completed by cycle %0d, while this one completed at %0d or later",
                       flight.label, in_flight[other].label, in_flight[other].latest, flight.soonest));
      if (in_flight[other].latest < core_cycle) begin
        in_flight[other].passed++;
        if (in_flight[other].passed == wait_limit + 1)
          fail($sformatf("%s: %0d words left after it had completed (by cycle %0d), at most %0d may",
                         in_flight[other].label, in_flight[other].passed, in_flight[other].latest, wait_limit));
      end
    end
  endfunction

  // core reset monitor
  int core_reset_edges = 0;
  int core_release_edges = 100;

  always @(core_cb) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 100)
        core_release_edges++;
    end
    if ((!core_rst_n && core_reset_edges >= 4) || (core_rst_n && core_release_edges <= (scan_mode ? 1 : 3))) begin
      if (core_cb.job_ready || core_cb.tree_ready || core_cb.result_valid)
        fail($sformatf("core reset: job_ready %b tree_ready %b result_valid %b, expected all low",
                       core_cb.job_ready, core_cb.tree_ready, core_cb.result_valid));
    end
  end

  task automatic core_reset_assert();
    @(core_cb);
    job_enable = 1'b0;
    tree_enable = 1'b0;
    job_hold = 1'b0;
    job_queue.delete();
    tree_queue.delete();
    core_rst_n <= #(DRIVE_DELAY) 1'b0;

    // results may still leave for three cycles
    repeat (4) @(core_cb);
    in_flight.delete();
    current_tree = 0;
    tree_load_active = 1'b0;
  endtask

  // drivers may present from the cycle before the release
  task automatic core_reset_release();
    job_enable = 1'b1;
    tree_enable = 1'b1;
    @(core_cb);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles - 5) @(core_cb);
    core_reset_release();
  endtask

  // fabric pass-through check
  logic [551:0] fabric_sent [3];
  int           fabric_cycles = 0;

  always @(fabric_cb) begin
    logic [551:0] value;
    if (fabric_cycles >= 4 && fabric_cb.fabric_out != fabric_sent[2])
      fail($sformatf("fabric_out differs from fabric_in of two cycles before (bits %0d)",
                     $countones(fabric_cb.fabric_out ^ fabric_sent[2])));
    for (int i = 0; i < 18; i++)
      value[32 * i +: 32] = random_word();
    value[551:544] = 8'(random_word());
    fabric_sent[2] = fabric_sent[1];
    fabric_sent[1] = fabric_sent[0];
    fabric_sent[0] = value;
    fabric_in <= #(DRIVE_DELAY) value;
    fabric_cycles++;
  end

  // axi side state
  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  axi_answer_t  write_answers [int];
  axi_answer_t  read_answers [int];
  int           axi_ticket = 0;
  bit           axi_enable = 1'b0;
  int           axi_backpressure_percent = 0;
  longint       address_handshakes = 0;
  longint       data_handshakes = 0;
  longint       response_handshakes = 0;
  longint       read_handshakes = 0;
  longint       read_responses = 0;

  // write master
  initial begin
    forever begin
      @(soc_cb);
      if (axi_enable && write_requests.size() != 0)
        axi_write_transfer(write_requests.pop_front());
    end
  end

  task automatic axi_write_transfer(input axi_request_t request);
    axi_answer_t answer;
    bit address_done;
    bit data_done;
    bit ready_on;
    bit seen;
    logic [1:0] held;
    int delay;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    ready_on = 1'b0;
    seen = 1'b0;
    held = 2'b00;
    waited = 0;
    answer = '{resp: 2'b11, data: '0, lost: 1'b0, accepted: 0.0};
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_awaddr <= #(DRIVE_DELAY) request.addr;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wdata <= #(DRIVE_DELAY) request.data;
    s_axi_wstrb <= #(DRIVE_DELAY) request.strb;

    // address and data
    while (!(address_done && data_done) && !answer.lost) begin
      @(soc_cb);
      if (!axi_enable) begin
        answer.lost = 1'b1;
      end else begin
        if (!address_done && soc_cb.s_axi_awready) begin
          address_done = 1'b1;
          s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
        end
        if (!data_done && soc_cb.s_axi_wready) begin
          data_done = 1'b1;
          s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
        end
        if (++waited > 64) begin
          fail($sformatf("axi write to %03h: address or data not accepted", request.addr));
          answer.lost = 1'b1;
        end
      end
    end
    answer.accepted = $realtime;

    // response, with bready held back for a while when asked
    delay = random_percent(axi_backpressure_percent) ? 1 + random_below(4) : 0;
    waited = 0;
    while (!answer.lost) begin
      if (delay == 0 && !ready_on) begin
        s_axi_bready <= #(DRIVE_DELAY) 1'b1;
        ready_on = 1'b1;
      end
      @(soc_cb);
      if (!axi_enable) begin
        answer.lost = 1'b1;
      end else if (ready_on && soc_cb.s_axi_bvalid) begin
        answer.resp = soc_cb.s_axi_bresp;
        if (seen && soc_cb.s_axi_bresp != held)
          fail($sformatf("axi write to %03h: bresp changed while bvalid waited", request.addr));
        s_axi_bready <= #(DRIVE_DELAY) 1'b0;
        break;
      end else if (soc_cb.s_axi_bvalid) begin
        if (seen && soc_cb.s_axi_bresp != held)
          fail($sformatf("axi write to %03h: bresp changed while bvalid waited", request.addr));
        seen = 1'b1;
        held = soc_cb.s_axi_bresp;
        if (delay > 0)
          delay--;
      end else if (seen) begin
        fail($sformatf("axi write to %03h: bvalid fell before bready", request.addr));
      end
      if (++waited > 64) begin
        fail($sformatf("axi write to %03h: no response", request.addr));
        answer.lost = 1'b1;
      end
    end

    if (answer.lost) begin
      s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    end
    write_answers[request.ticket] = answer;
  endtask

  // read master
  initial begin
    forever begin
      @(soc_cb);
      if (axi_enable && read_requests.size() != 0)
        axi_read_transfer(read_requests.pop_front());
    end
  end

  task automatic axi_read_transfer(input axi_request_t request);
    axi_answer_t answer;
    bit ready_on;
    bit seen;
    logic [33:0] held;
    int delay;
    int waited;
    ready_on = 1'b0;
    seen = 1'b0;
    held = '0;
    waited = 0;
    answer = '{resp: 2'b11, data: '0, lost: 1'b0, accepted: 0.0};
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_araddr <= #(DRIVE_DELAY) request.addr;

    // address
    while (!answer.lost) begin
      @(soc_cb);
      if (!axi_enable) begin
        answer.lost = 1'b1;
      end else if (soc_cb.s_axi_arready) begin
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
        break;
      end else if (++waited > 64) begin
        fail($sformatf("axi read of %03h: address not accepted", request.addr));
        answer.lost = 1'b1;
      end
    end
    answer.accepted = $realtime;

    // data, with rready held back for a while when asked
    delay = random_percent(axi_backpressure_percent) ? 1 + random_below(4) : 0;
    waited = 0;
    while (!answer.lost) begin
      if (delay == 0 && !ready_on) begin
        s_axi_rready <= #(DRIVE_DELAY) 1'b1;
        ready_on = 1'b1;
      end
      @(soc_cb);
      if (!axi_enable) begin
        answer.lost = 1'b1;
      end else if (ready_on && soc_cb.s_axi_rvalid) begin
        answer.resp = soc_cb.s_axi_rresp;
        answer.data = soc_cb.s_axi_rdata;
        if (seen && {soc_cb.s_axi_rresp, soc_cb.s_axi_rdata} != held)
          fail($sformatf("axi read of %03h: rdata or rresp changed while rvalid waited", request.addr));
        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
        break;
      end else if (soc_cb.s_axi_rvalid) begin
        if (seen && {soc_cb.s_axi_rresp, soc_cb.s_axi_rdata} != held)
          fail($sformatf("axi read of %03h: rdata or rresp changed while rvalid waited", request.addr));
        seen = 1'b1;
        held = {soc_cb.s_axi_rresp, soc_cb.s_axi_rdata};
        if (delay > 0)
          delay--;
      end else if (seen) begin
        fail($sformatf("axi read of %03h: rvalid fell before rready", request.addr));
      end
      if (++waited > 64) begin
        fail($sformatf("axi read of %03h: no response", request.addr));
        answer.lost = 1'b1;
      end
    end

    if (answer.lost) begin
      s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
      s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    end
    read_answers[request.ticket] = answer;
  endtask

  // axi monitor
  // the bench's own valid and ready signals are read straight, because they change only after the clock edge
  int axi_reset_edges = 0;
  int axi_release_edges = 100;

  always @(soc_cb) begin
    if (!axi_rst_n) begin
      axi_reset_edges++;
      axi_release_edges = 0;
      address_handshakes = 0;
      data_handshakes = 0;
      response_handshakes = 0;
      read_handshakes = 0;
      read_responses = 0;
    end else begin
      axi_reset_edges = 0;
      if (axi_release_edges < 100)
        axi_release_edges++;
      if (judge && soc_cb.s_axi_rvalid && read_handshakes == read_responses)
        fail("rvalid with no read outstanding");
      if (judge && soc_cb.s_axi_bvalid && (address_handshakes <= response_handshakes || data_handshakes <= response_handshakes))
        fail("bvalid with no write outstanding");
      address_handshakes += longint'(s_axi_awvalid && soc_cb.s_axi_awready);
      data_handshakes += longint'(s_axi_wvalid && soc_cb.s_axi_wready);
      response_handshakes += longint'(s_axi_bready && soc_cb.s_axi_bvalid);
      read_handshakes += longint'(s_axi_arvalid && soc_cb.s_axi_arready);
      read_responses += longint'(s_axi_rready && soc_cb.s_axi_rvalid);
    end
    if ((!axi_rst_n && axi_reset_edges >= 4) || (axi_rst_n && axi_release_edges <= 3)) begin
      if (soc_cb.s_axi_awready || soc_cb.s_axi_wready || soc_cb.s_axi_arready || soc_cb.s_axi_bvalid || soc_cb.s_axi_rvalid)
        fail($sformatf("axi reset: awready %b wready %b arready %b bvalid %b rvalid %b, expected all low",
                       soc_cb.s_axi_awready, soc_cb.s_axi_wready, soc_cb.s_axi_arready, soc_cb.s_axi_bvalid,
                       soc_cb.s_axi_rvalid));
    end
  end

  task automatic axi_reset_assert();
    @(soc_cb);
    axi_enable = 1'b0;
    axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    @(soc_cb);
    write_requests.delete();
    read_requests.delete();
  endtask

  // masters may present from the cycle before the release
  task automatic axi_reset_release();
    axi_enable = 1'b1;
    @(soc_cb);
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  task automatic axi_reset_pulse(input int axi_cycles);
    axi_reset_assert();
    repeat (axi_cycles - 2) @(soc_cb);
    axi_reset_release();
  endtask

  // register access
  function automatic int post_read(input logic [11:0] addr);
    read_requests.push_back('{ticket: axi_ticket, addr: addr, data: '0, strb: '0});
    return axi_ticket++;
  endfunction

  function automatic int post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    write_requests.push_back('{ticket: axi_ticket, addr: addr, data: data, strb: strb});
    return axi_ticket++;
  endfunction

  task automatic collect_read(input int ticket, output axi_answer_t answer);
    while (!read_answers.exists(ticket))
      @(soc_cb);
    answer = read_answers[ticket];
    read_answers.delete(ticket);
  endtask

  task automatic collect_write(input int ticket, output axi_answer_t answer);
    while (!write_answers.exists(ticket))
      @(soc_cb);
    answer = write_answers[ticket];
    write_answers.delete(ticket);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] resp = OKAY);
    axi_answer_t answer;
    collect_read(post_read(addr), answer);
    if (answer.lost)
      fail($sformatf("axi read of %03h was lost", addr));
    else if (answer.resp != resp)
      fail($sformatf("axi read of %03h: rresp %0d, expected %0d", addr, answer.resp, resp));
    data = answer.data;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] resp = OKAY);
    axi_answer_t answer;
    collect_write(post_write(addr, data, strb), answer);
    if (answer.lost)
      fail($sformatf("axi write to %03h was lost", addr));
    else if (answer.resp != resp)
      fail($sformatf("axi write to %03h: bresp %0d, expected %0d", addr, answer.resp, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                            input string name = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %s (%03h) reads %08h, expected %08h under mask %08h", name, addr, data, expected, mask));
  endtask

  // test steps
  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_cb);
  endtask

  task automatic wait_drained(input string what, input int limit = 200000);
    int waited;
    waited = 0;
    while (job_queue.size() != 0 || job_busy || in_flight.size() != 0) begin
      @(core_cb);
      if (++waited > limit)
        fatal($sformatf("%s: no progress, %0d poses in flight, %0d queued", what, in_flight.size(), job_queue.size()));
    end
  endtask

  task automatic wait_in_flight(input int count, input string what);
    int waited;
    waited = 0;
    while (in_flight.size() < count) begin
      @(core_cb);
      if (++waited > 20000)
        fatal($sformatf("%s: never %0d poses in flight", what, count));
    end
  endtask

  task automatic push_tree(input int slot, input int tree, input int first = 0, input int count = -1);
    int last;
    last = (count < 0) ? scene_tree[slot].size() : first + count;
    for (int i = first; i < last; i++)
      tree_queue.push_back('{data: scene_tree[slot][i], tree: tree});
  endtask

  task automatic load_tree(input int slot, input int tree);
    int waited;
    push_tree(slot, tree);
    waited = 0;
    while (tree_queue.size() != 0 || tree_presenting || current_tree != tree) begin
      @(core_cb);
      if (++waited > 100000)
        fatal($sformatf("tree %0d load of scene %s did not finish", tree, scene_name[slot]));
    end
  endtask

  task automatic push_scene(input int slot, input int tree, input int first = 0, input int count = -1);
    int last;
    last = (count < 0) ? scene_first[slot].size() : first + count;
    for (int k = first; k < last; k++)
      job_queue.push_back(scene_pose(slot, k % scene_first[slot].size(), tree));
  endtask

  function automatic pose_t no_tree_pose(int slot, int index, int beats);
    logic [255:0] chosen [$];
    for (int b = 0; b < beats; b++)
      chosen.push_back(scene_beat(slot, index, b % scene_count[slot][index]));
    return build_pose(chosen, result_word(beats, 1'b0, .no_tree(1'b1)), 0, $sformatf("no-tree pose of %0d beats", beats));
  endfunction

  task automatic clear_counters();
    reg_write(COUNTER_CLEAR_ADDR, 32'h1);
  endtask

  task automatic start_engine();
    reg_write(CTRL_ADDR, 32'h3);
  endtask

  task automatic count_beats(input int slot, output longint beats);
    beats = 0;
    foreach (scene_count[slot][k])
      beats += scene_count[slot][k];
  endtask

  // workload: bench scene at full rate
  // the scene is sent several times over, so that the fill and drain of one pass do not dominate the figure
  localparam int WORKLOAD_ROUNDS = 4;

  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] tests;
    logic [31:0] poses;
    logic [31:0] collisions;
    logic [31:0] id;
    longint clear_start;
    longint clear_end;
    longint read_start;
    load_scene(0, "bench");
    start_engine();
    load_tree(0, 1);
    clear_start = core_cycle;
    clear_counters();
    clear_end = core_cycle;
    result_ready_percent = 95;
    repeat (WORKLOAD_ROUNDS)
      push_scene(0, 1);
    wait_drained("workload");

    read_start = core_cycle;
    reg_read(CYCLES_ADDR, cycles);
    if (cycles < read_start - clear_end || cycles > core_cycle - clear_start)
      fail($sformatf("CYCLES reads %0d, expected %0d to %0d", cycles, read_start - clear_end, core_cycle - clear_start));
    reg_read(PAIR_TESTS_ADDR, tests);
    reg_read(POSES_ADDR, poses);
    reg_read(COLLISIONS_ADDR, collisions);
    reg_read(ID_ADDR, id);
    if (poses != WORKLOAD_ROUNDS * scene_meta[0][2])
      fail($sformatf("POSES reads %0d, %0d poses were sent", poses, WORKLOAD_ROUNDS * scene_meta[0][2]));
    if (collisions != WORKLOAD_ROUNDS * scene_meta[0][4])
      fail($sformatf("COLLISIONS reads %0d, expected %0d", collisions, WORKLOAD_ROUNDS * scene_meta[0][4]));
    if (tests < WORKLOAD_ROUNDS * scene_meta[0][3])
      fail($sformatf("PAIR_TESTS reads %0d, below the %0d of the collision-free poses", tests,
                     WORKLOAD_ROUNDS * scene_meta[0][3]));
    if (cycles == 0)
      fatal("CYCLES reads 0");
    $display("FIGURE pair_tests_per_kcycle %0d", longint'(tests) * 1000 / longint'(cycles));
    $display("FIGURE mult_columns %0d", id[7:0]);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // free scene with back-pressure and gaps
  task automatic test_free();
    logic [31:0] tests;
    load_scene(0, "free");
    start_engine();
    tree_gap_percent = 20;
    idle_garbage = 1'b1;
    load_tree(0, 1);
    clear_counters();
    job_gap_percent = 35;
    result_ready_percent = 55;
    push_scene(0, 1);
    wait_drained("free");

    reg_read(PAIR_TESTS_ADDR, tests);
    if (tests != scene_meta[0][3])
      fail($sformatf("PAIR_TESTS reads %0d, expected %0d", tests, scene_meta[0][3]));
    reg_expect(POSES_ADDR, 32'(scene_meta[0][2]), '1, "POSES");
    reg_expect(COLLISIONS_ADDR, 32'(scene_meta[0][4]), '1, "COLLISIONS");
    reg_expect(ECC_CORRECTED_ADDR, 32'h0, '1, "ECC_CORRECTED on a clean tree");
    reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE on a clean tree");
    reg_expect(PARITY_ERRORS_ADDR, 32'h0, '1, "PARITY_ERRORS on a clean tree");
    reg_expect(STACK_OVERFLOWS_ADDR, 32'h0, '1, "STACK_OVERFLOWS on a clean tree");
  endtask

  // core reset alone
  task automatic test_core_reset();
    pose_t stray;
    logic [255:0] beat;
    load_scene(0, "free");
    start_engine();
    reg_write(SCRATCH_ADDR, 32'h5A5A_0001);
    load_tree(0, 1);
    result_ready_percent = 90;

    // poses in flight, then a long reset with axi traffic inside it
    push_scene(0, 1, 0, 40);
    wait_in_flight(5, "core reset in traffic");
    fork
      core_reset_pulse(80);
      begin
        wait_core(8);
        reg_expect(POSES_ADDR, 32'h0, '1, "POSES in core reset");
        reg_expect(STATUS_ADDR, 32'h0, 32'h0000_00FF, "STATUS in core reset");
        reg_expect(SCRATCH_ADDR, 32'h5A5A_0001, '1, "SCRATCH in core reset");
        reg_write(SCRATCH_ADDR, 32'h5A5A_0002);
        reg_expect(SCRATCH_ADDR, 32'h5A5A_0002, '1, "SCRATCH in core reset");

        // a beat without first, then a one-beat pose, both waiting as the reset ends
        beat = scene_beat(0, 0, 0);
        beat[JOB_FIRST] = 1'b0;
        beat[JOB_LAST] = 1'b0;
        stray = build_pose('{beat}, '0, ANY_TREE, "beat without first after core reset");
        stray.beats[0][JOB_FIRST] = 1'b0;
        stray.beats[0][JOB_LAST] = 1'b0;
        stray.discard = 1'b1;
        job_queue.push_back(stray);
        job_queue.push_back(no_tree_pose(0, 1, 1));
      end
    join
    wait_drained("first pose after core reset");
    reg_expect(POSES_ADDR, 32'h1, '1, "POSES after core reset");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0003, "STATUS after core reset");
    reg_expect(CTRL_ADDR, 32'h3, 32'h3, "CTRL after core reset");

    // reload and run
    load_tree(0, 1);
    push_scene(0, 1, 0, 16);
    wait_drained("poses after core reset");

    // reset in the middle of a tree load
    tree_gap_percent = 30;
    push_tree(0, 2);
    while (tree_beats_accepted < 2 || tree_queue.size() > scene_tree[0].size() / 2)
      @(core_cb);
    core_reset_pulse(12);
    tree_gap_percent = 0;
    job_queue.push_back(no_tree_pose(0, 2, 2));
    wait_drained("pose after a load cut by core reset");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0001, "STATUS tree valid after a cut load");
    load_tree(0, 3);
    push_scene(0, 3, 16, 16);
    wait_drained("poses after reload");

    // in test mode the reset port acts without its synchronizer
    scan_mode = 1'b1;
    wait_core(4);
    core_reset_assert();
    repeat (4) @(core_cb);
    core_reset_release();
    job_queue.push_back(no_tree_pose(0, 3, 2));
    wait_drained("pose after a core reset in test mode");
    scan_mode = 1'b0;
    wait_core(4);
  endtask

  // axi reset alone
  task automatic test_axi_reset();
    axi_answer_t answer;
    int cut_read;
    int first_read [4];
    longint previous;
    logic [31:0] first_value;
    logic [31:0] second_value;
    load_scene(0, "free");
    start_engine();
    reg_write(SCRATCH_ADDR, 32'hC0DE_1234);
    reg_write(SENSOR_CFG_ADDR, 32'h0000_00A5);
    reg_write(INJECT_ADDR, 32'h0000_0155);
    load_tree(0, 1);
    job_gap_percent = 10;
    result_ready_percent = 80;
    repeat (2)
      push_scene(0, 1);
    wait_in_flight(4, "axi reset in traffic");
    while (results_received < 2)
      @(core_cb);

    // a read cut by the reset, then reads waiting as it ends
    cut_read = post_read(SCRATCH_ADDR);
    repeat (2) @(soc_cb);
    previous = results_received;
    axi_reset_assert();
    for (int n = 0; n < 2000 && results_received < previous + 2; n++)
      @(soc_cb);
    repeat (20) @(soc_cb);
    first_read[0] = post_read(CTRL_ADDR);
    first_read[1] = post_read(SCRATCH_ADDR);
    first_read[2] = post_read(SENSOR_CFG_ADDR);
    first_read[3] = post_read(INJECT_ADDR);
    axi_reset_release();
    if (results_received < previous + 2)
      fail("no results left the engine during the axi reset");

    collect_read(cut_read, answer);
    if (!answer.lost && (answer.resp != OKAY || answer.data != 32'hC0DE_1234))
      fail($sformatf("read cut by axi reset returned %08h resp %0d", answer.data, answer.resp));
    collect_read(first_read[0], answer);
    if (answer.lost || answer.resp != OKAY || answer.data[1:0] != 2'b01)
      fail($sformatf("CTRL after axi reset: lost %b resp %0d data %08h, expected 1", answer.lost, answer.resp, answer.data));
    collect_read(first_read[1], answer);
    if (answer.lost || answer.resp != OKAY || answer.data != 32'h0)
      fail($sformatf("SCRATCH after axi reset: lost %b data %08h", answer.lost, answer.data));
    collect_read(first_read[2], answer);
    if (answer.lost || answer.data[8:0] != 9'h0)
      fail($sformatf("SENSOR_CFG after axi reset: lost %b data %08h", answer.lost, answer.data));
    collect_read(first_read[3], answer);
    if (answer.lost || answer.data[28:0] != 29'h0)
      fail($sformatf("INJECT after axi reset: lost %b data %08h", answer.lost, answer.data));

    // counters stop with CTRL[1] back at 0
    reg_read(POSES_ADDR, first_value);
    wait_core(100);
    reg_read(POSES_ADDR, second_value);
    if (first_value != second_value)
      fail($sformatf("POSES moved from %0d to %0d with CTRL[1] reset", first_value, second_value));
    if (in_flight.size() == 0 && job_queue.size() == 0)
      fail("traffic ended before the counter check, the check proves nothing");
    start_engine();
    wait_drained("axi reset");
  endtask

  // reset at minimum length, alone and together, from random points
  task automatic settle_after_core_reset(input int slot, input int tree, input int first);
    job_queue.push_back(no_tree_pose(slot, first % scene_first[slot].size(), 1));
    wait_drained("no-tree pose after reset");
    load_tree(slot, tree);
    push_scene(slot, tree, first, 4);
    wait_drained("poses after reset");
  endtask

  task automatic test_reset_min();
    axi_answer_t answer;
    int ticket;
    int tree;
    logic [31:0] previous;
    tree = 1;
    load_scene(0, "free");
    load_scene(1, "small");
    start_engine();
    load_tree(0, tree);
    result_ready_percent = 85;
    job_gap_percent = 10;

    // from a random point in traffic
    for (int kind = 0; kind < 3; kind++) begin
      push_scene(0, tree, random_below(scene_first[0].size()), 24);
      wait_core(random_below(300));
      if (kind == 1) begin
        axi_reset_pulse(4);
        reg_expect(CTRL_ADDR, 32'h1, 32'h3, "CTRL after minimum axi reset");
        start_engine();
        wait_drained("traffic across minimum axi reset");
      end else begin
        fork
          core_reset_pulse(8);
          if (kind == 2)
            axi_reset_pulse(4);
        join
        if (kind == 2) begin
          reg_expect(CTRL_ADDR, 32'h1, 32'h3, "CTRL after both resets");
          start_engine();
        end
        tree++;
        settle_after_core_reset(0, tree, kind * 8);
      end
    end

    // sweep each reset across an axi read of a core-domain register, on the small scene
    load_tree(1, ++tree);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        push_scene(1, tree, offset, 3);
        wait_drained("poses before the sweep reset");
        reg_read(POSES_ADDR, previous);
        @(soc_cb);
        ticket = post_read(POSES_ADDR);
        wait_core(offset);
        fork
          if (kind != 1)
            core_reset_pulse(8);
          if (kind != 0)
            axi_reset_pulse(4);
        join
        collect_read(ticket, answer);
        if (kind == 0 && answer.lost)
          fail($sformatf("read across core reset at offset %0d was lost", offset));
        if (!answer.lost && (answer.resp != OKAY || (answer.data != previous && answer.data != 0)))
          fail($sformatf("read across reset (kind %0d, offset %0d) returned %08h resp %0d, expected %08h or 0",
                         kind, offset, answer.data, answer.resp, previous));
        if (kind != 0) begin
          reg_expect(SCRATCH_ADDR, 32'h0, '1, "SCRATCH after axi reset");
          start_engine();
        end
        reg_write(SCRATCH_ADDR, 32'(offset + 1));
        reg_expect(SCRATCH_ADDR, 32'(offset + 1), '1, "SCRATCH");
        if (kind != 1)
          settle_after_core_reset(1, ++tree, offset);
      end
    end
  endtask

  // two lanes that meet at bank 3
  // lane 0 is served at bank 3 before lanes 1 and 3 ask in one cycle, so round robin serves lane 1 first. The
  // order of the lanes rests on the dispatcher's turn and on bank 0, which each round leaves as it found them,
  // so the first round must be the first traffic after reset. The rounds differ by one cycle in the time that
  // bank 3 stands idle before the meeting.
  localparam int ARBITER_ROUND_POSES = 4;

  task automatic arbiter_rounds();
    int served [2];
    load_scene(1, "arbiter");
    start_engine();
    load_tree(1, 9);
    result_ready_percent = 100;
    job_gap_percent = 0;

    for (int first = 0; first < scene_first[1].size(); first += ARBITER_ROUND_POSES) begin
      result_labels.delete();
      cde_tb_pkg::droop = 1'b1;
      wait_core(8);
      push_scene(1, 9, first, ARBITER_ROUND_POSES);
      while (job_queue.size() != 0 || job_busy)
        @(core_cb);
      wait_core(8);
      cde_tb_pkg::droop = 1'b0;
      wait_drained("arbiter round");

      served = '{-1, -1};
      foreach (result_labels[i]) begin
        if (result_labels[i] == $sformatf("arbiter pose %0d", first + 1))
          served[0] = i;
        if (result_labels[i] == $sformatf("arbiter pose %0d", first + 3))
          served[1] = i;
      end
      if (served[0] < 0 || served[1] < 0 || served[0] > served[1])
        fail($sformatf("arbiter round from pose %0d: lane 1 answered at place %0d, lane 3 at %0d, expected lane 1 first",
                       first, served[0], served[1]));
    end
  endtask

  // bank conflicts: all lanes on the same nodes
  task automatic test_conflicts();
    logic [255:0] beats [$];
    int index;
    arbiter_rounds();
    load_scene(0, "bench");
    start_engine();
    load_tree(0, 1);
    result_ready_percent = 100;

    // eight beats of one link
    for (int n = 0; n < 12 && scene_free[0].size() != 0; n++) begin
      index = scene_free[0][random_below(scene_free[0].size())];
      beats.delete();
      for (int b = 0; b < 8; b++)
        beats.push_back(scene_beat(0, index, n % scene_count[0][index]));
      job_queue.push_back(build_pose(beats, result_word(8, 1'b0), 1, $sformatf("eight copies of a beat of pose %0d", index)));
    end

    // identical poses back to back
    for (int n = 0; n < 12; n++) begin
      if (n % 2 == 0 && scene_colliding[0].size() != 0)
        index = scene_colliding[0][random_below(scene_colliding[0].size())];
      else
        index = scene_free[0][random_below(scene_free[0].size())];
      repeat (4)
        job_queue.push_back(scene_pose(0, index, 1));
    end
    wait_drained("conflicts");
  endtask

  // tree loads against jobs
  task automatic test_tree_load();
    logic [255:0] stray;
    int waited;
    longint accepted;
    load_scene(0, "bench");
    load_scene(1, "free");
    start_engine();
    result_ready_percent = 90;

    // a job before the first load
    job_queue.push_back(no_tree_pose(0, 0, 3));
    wait_drained("job before the first load");

    // first load with gaps, then a stray beat that must be dropped
    tree_gap_percent = 25;
    load_tree(0, 1);
    stray = scene_tree[0][0];
    stray[TREE_FIRST] = 1'b0;
    stray[TREE_LAST] = 1'b0;
    stray[47:0] = {16'sd30000, 16'sd30000, 16'sd30000};
    tree_queue.push_back('{data: stray, tree: 1});
    while (tree_queue.size() != 0 || tree_presenting)
      @(core_cb);

    // second tree requested in the middle of a seven-beat pose
    push_scene(0, 1, 0, 60);
    waited = 0;
    while (!(job_busy && job_pose.count >= 7 && job_beat == 3 && poses_accepted >= 12)) begin
      @(core_cb);
      if (++waited > 50000)
        fatal("no seven-beat pose to place the load in");
    end
    job_hold = 1'b1;
    job_pause = 1'b1;
    job_queue.delete();
    tree_gap_percent = 30;

    // the rest of the open pose is held back, and no tree beat may be taken until it has arrived, even after
    // every other pose and every thread of the open one has finished
    push_tree(1, 2, 0, scene_tree[1].size() / 2);
    accepted = tree_beats_accepted;
    waited = 0;
    while (in_flight.size() > 1 || waited < 400) begin
      @(core_cb);
      if (++waited > 50000)
        fatal("poses ahead of the open one did not finish");
    end
    wait_core(1000);
    if (tree_beats_accepted != accepted)
      fail("tree beats were accepted while a pose was still open");
    job_pause = 1'b0;

    // the load is restarted once half way
    push_tree(1, 2);
    waited = 0;
    while (current_tree != 2) begin
      @(core_cb);
      if (++waited > 100000)
        fatal("second tree load did not finish");
    end
    job_hold = 1'b0;
    push_scene(1, 2);
    wait_drained("poses on the second tree");
  endtask

  // early exit with later links still queued
  task automatic test_early_exit();
    logic [255:0] beats [$];
    int index;
    int filler;
    int made;
    logic [31:0] collisions;
    load_scene(0, "bench");
    start_engine();
    load_tree(0, 1);
    clear_counters();
    result_ready_percent = 95;
    made = 0;
    if (scene_colliding[0].size() == 0)
      fatal("bench scene has no colliding pose");

    for (int n = 0; n < 24; n++) begin
      index = scene_colliding[0][n % scene_colliding[0].size()];
      beats.delete();
      for (int b = 0; b < scene_count[0][index]; b++)
        beats.push_back(scene_beat(0, index, b));
      while (beats.size() < 8 && scene_free[0].size() != 0) begin
        filler = scene_free[0][random_below(scene_free[0].size())];
        beats.push_back(scene_beat(0, filler, random_below(scene_count[0][filler])));
      end
      job_queue.push_back(build_pose(beats, result_word(8, 1'b1), 1, $sformatf("pose %0d padded to eight beats", index)));
      made++;
      if (n % 3 == 0) begin
        job_queue.push_back(scene_pose(0, index, 1));
        made++;
      end
      if (scene_free[0].size() != 0)
        job_queue.push_back(scene_pose(0, scene_free[0][random_below(scene_free[0].size())], 1));
    end
    wait_drained("early exit");
    reg_read(COLLISIONS_ADDR, collisions);
    if (collisions != made)
      fail($sformatf("COLLISIONS reads %0d, expected %0d", collisions, made));
  endtask

  // deep trees overflow the stack
  task automatic test_deep();
    logic [31:0] overflows;
    int flagged;
    load_scene(0, "deep");
    start_engine();
    load_tree(0, 1);
    clear_counters();
    result_ready_percent = 90;
    push_scene(0, 1);
    wait_drained("deep");
    flagged = 0;
    foreach (scene_expect[0][k])
      flagged += int'(scene_expect[0][k][OVERFLOW]);
    if (flagged == 0)
      fail("deep scene has no overflowing pose");
    // every deep pose has one beat, so each overflow is one thread
    reg_read(STACK_OVERFLOWS_ADDR, overflows);
    if (overflows != flagged)
      fail($sformatf("STACK_OVERFLOWS reads %0d, %0d poses overflowed", overflows, flagged));

    // one-node trees, where a contact is the first and only decision of its thread
    load_scene(1, "leaf");
    load_tree(1, 2);
    push_scene(1, 2);
    wait_drained("leaf");
  endtask

  // injected node errors
  function automatic logic [31:0] inject_word(int index, bit link, int bit_a, bit flip_a, int bit_b = 0, bit flip_b = 0);
    logic [31:0] word;
    word = '0;
    word[9:0] = 10'(index);
    word[10] = link;
    word[18:11] = 8'(bit_a);
    word[26:19] = 8'(bit_b);
    word[27] = flip_a;
    word[28] = flip_b;
    return word;
  endfunction

  task automatic test_errors();
    logic [31:0] count;
    logic [6:0] root;
    longint beats;
    longint small_beats;
    int with_root;
    int poses_with_root;
    pose_t pose;
    bit has_root;
    logic [255:0] root_word;
    int child;
    load_scene(0, "free");
    load_scene(1, "small");
    start_engine();
    result_ready_percent = 90;
    count_beats(0, beats);

    // one flipped data bit of the environment root is corrected
    reg_write(INJECT_ADDR, inject_word(0, 1'b0, 37, 1'b1));
    load_tree(0, 11);
    clear_counters();
    push_scene(0, 11);
    wait_drained("single-bit flip");
    reg_read(ECC_CORRECTED_ADDR, count);
    if (count < beats)
      fail($sformatf("ECC_CORRECTED reads %0d after %0d threads read the flipped root", count, beats));
    reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE after a single flip");

    // single flips in a child of the root in each other bank, at different bit positions
    root_word = '0;
    foreach (scene_tree[0][i])
      if (!scene_tree[0][i][TREE_LINK] && scene_tree[0][i][TREE_INDEX_LSB +: 10] == 0)
        root_word = scene_tree[0][i];
    for (int bank = 1; bank < 4; bank++) begin
      child = -1;
      for (int c = 0; c < root_word[217:214]; c++)
        if ((int'(root_word[213:204]) + c) % 4 == bank)
          child = int'(root_word[213:204]) + c;
      if (child < 0)
        continue;
      reg_write(INJECT_ADDR, inject_word(child, 1'b0, 61 * bank + 2 * bank * bank, 1'b1));
      load_tree(0, 20 + bank);
      clear_counters();
      push_scene(0, 20 + bank, 4 * bank, 8);
      wait_drained("single-bit flip in a child of the root");
      reg_read(ECC_CORRECTED_ADDR, count);
      if (count == 0)
        fail($sformatf("ECC_CORRECTED reads 0 after poses that read node %0d with a flipped bit", child));
      reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE after a single flip");
    end

    // bit B alone, on the last check bit of the root
    reg_write(INJECT_ADDR, inject_word(0, 1'b0, 0, 1'b0, 232, 1'b1));
    load_tree(1, 15);
    clear_counters();
    push_scene(1, 15);
    wait_drained("check bit flipped through bit B");
    reg_read(ECC_CORRECTED_ADDR, count);
    count_beats(1, small_beats);
    if (count < small_beats)
      fail($sformatf("ECC_CORRECTED reads %0d after %0d threads read the root with bit 232 flipped", count, small_beats));
    reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE after a check-bit flip");

    // a bit above the stored word has no effect
    reg_write(INJECT_ADDR, inject_word(0, 1'b0, 245, 1'b1));
    load_tree(0, 12);
    clear_counters();
    push_scene(0, 12, 0, 16);
    wait_drained("flip above the stored word");
    reg_expect(ECC_CORRECTED_ADDR, 32'h0, '1, "ECC_CORRECTED after an unstored flip");

    // a data bit and a check bit of the root: every pose reads it
    reg_write(INJECT_ADDR, inject_word(0, 1'b0, 5, 1'b1, 229, 1'b1));
    load_tree(0, 13);
    clear_counters();
    for (int k = 0; k < scene_first[0].size(); k++) begin
      pose = scene_pose(0, k, 13);
      pose.expected = result_word(pose.count, 1'b1, .uncorrectable(1'b1));
      job_queue.push_back(pose);
    end
    wait_drained("double-bit flip");
    reg_read(ECC_UNCORRECTABLE_ADDR, count);
    if (count < scene_first[0].size())
      fail($sformatf("ECC_UNCORRECTABLE reads %0d after %0d poses", count, scene_first[0].size()));

    // a flipped bit in the root of one link tree
    root = scene_beat(0, 0, 0)[JOB_ROOT_LSB +: 7];
    reg_write(INJECT_ADDR, inject_word(int'(root), 1'b1, 100, 1'b1));
    load_tree(0, 14);
    clear_counters();
    with_root = 0;
    poses_with_root = 0;
    for (int k = 0; k < scene_first[0].size(); k++) begin
      pose = scene_pose(0, k, 14);
      has_root = 1'b0;
      for (int b = 0; b < pose.count; b++) begin
        if (pose.beats[b][JOB_ROOT_LSB +: 7] == root) begin
          has_root = 1'b1;
          with_root++;
        end
      end
      if (has_root) begin
        poses_with_root++;
        if (!pose.expected[COLLISION])
          pose.expected = result_word(pose.count, 1'b1, .parity(1'b1));
        else
          pose.mask = 32'hFFFF_C1FF;
      end
      job_queue.push_back(pose);
    end
    wait_drained("link parity");
    reg_read(PARITY_ERRORS_ADDR, count);
    if (count < poses_with_root || count > with_root)
      fail($sformatf("PARITY_ERRORS reads %0d, expected %0d to %0d", count, poses_with_root, with_root));

    // bit B alone on a link root, each pose four times over so that every lane reads the root
    reg_write(INJECT_ADDR, inject_word(0, 1'b1, 0, 1'b0, 100, 1'b1));
    load_tree(1, 16);
    clear_counters();
    for (int k = 0; k < scene_first[1].size(); k++) begin
      pose = scene_pose(1, k, 16);
      if (!pose.expected[COLLISION])
        pose.expected = result_word(pose.count, 1'b1, .parity(1'b1));
      else
        pose.mask = 32'hFFFF_C1FF;
      repeat (4)
        job_queue.push_back(pose);
    end
    wait_drained("link parity through bit B");
    reg_read(PARITY_ERRORS_ADDR, count);
    if (count < 4 * scene_first[1].size())
      fail($sformatf("PARITY_ERRORS reads %0d after %0d poses on a link root flipped through bit B", count,
                     4 * scene_first[1].size()));

    // data bit 223 has the last SEC-DED position (232), on node 3 of the small tree, which is in bank 3
    reg_write(INJECT_ADDR, inject_word(3, 1'b0, 223, 1'b1));
    load_tree(1, 17);
    clear_counters();
    push_scene(1, 17);
    wait_drained("flip at the last SEC-DED position");
    reg_read(ECC_CORRECTED_ADDR, count);
    if (count == 0)
      fail("ECC_CORRECTED reads 0 after poses that read node 3 with bit 223 flipped");
    reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE after a flip at the last position");

    // data bit 88 (SEC-DED position 96) of node 3, whose corrected half extent alone makes the first pose touch,
    // and pairs on the edge of node 2 in bank 2
    load_scene(1, "banks");
    reg_write(INJECT_ADDR, inject_word(3, 1'b0, 88, 1'b1));
    load_tree(1, 18);
    clear_counters();
    push_scene(1, 18);
    wait_drained("flip at position 96 in bank 3");
    reg_read(ECC_CORRECTED_ADDR, count);
    if (count == 0)
      fail("ECC_CORRECTED reads 0 after poses that read node 3 with bit 88 flipped");
    reg_expect(ECC_UNCORRECTABLE_ADDR, 32'h0, '1, "ECC_UNCORRECTABLE after a flip at position 96");
    reg_write(INJECT_ADDR, 32'h0);
  endtask

  // droop stall and temperature capture
  task automatic test_droop();
    logic [31:0] status;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] tests;
    int rounds;
    load_scene(0, "free");
    start_engine();
    load_tree(0, 1);
    reg_expect(TEMP_ADDR, 32'h0, 32'h0001_03FF, "TEMP before the sensor is enabled");
    clear_counters();
    result_ready_percent = 100;
    rounds = 2;
    repeat (rounds)
      push_scene(0, 1);
    wait_in_flight(4, "droop");

    // stall with the response enabled
    cde_tb_pkg::droop = 1'b1;
    wait_core(30);
    reg_read(STATUS_ADDR, status);
    if (!status[3])
      fail($sformatf("STATUS %08h during droop, expected bit 3 set", status));
    reg_read(PAIR_TESTS_ADDR, first_value);
    wait_core(60);
    reg_read(PAIR_TESTS_ADDR, second_value);
    if (first_value != second_value)
      fail($sformatf("PAIR_TESTS moved from %0d to %0d during droop", first_value, second_value));
    if (in_flight.size() == 0)
      fail("no pose in flight during droop, the check proves nothing");
    cde_tb_pkg::droop = 1'b0;

    // short pulses
    repeat (2) begin
      wait_core(40);
      cde_tb_pkg::droop = 1'b1;
      wait_core(12);
      cde_tb_pkg::droop = 1'b0;
    end
    wait_core(20);
    reg_expect(STATUS_ADDR, 32'h0, 32'h8, "STATUS after droop");

    // no effect with the response disabled
    reg_write(CTRL_ADDR, 32'h2);
    cde_tb_pkg::droop = 1'b1;
    wait_core(30);
    reg_read(STATUS_ADDR, status);
    if (status[3])
      fail($sformatf("STATUS %08h during droop with CTRL[0] clear, expected bit 3 clear", status));
    reg_read(PAIR_TESTS_ADDR, first_value);
    wait_core(60);
    reg_read(PAIR_TESTS_ADDR, second_value);
    if (first_value == second_value)
      fail("PAIR_TESTS stood still during droop with CTRL[0] clear");
    cde_tb_pkg::droop = 1'b0;
    start_engine();
    wait_drained("droop");
    reg_read(PAIR_TESTS_ADDR, tests);
    if (tests != rounds * scene_meta[0][3])
      fail($sformatf("PAIR_TESTS reads %0d, expected %0d", tests, rounds * scene_meta[0][3]));
    reg_expect(DROOP_EVENTS_ADDR, 32'd4, '1, "DROOP_EVENTS");

    // temperature capture
    cde_tb_pkg::temperature = 10'h2C3;
    reg_write(SENSOR_CFG_ADDR, 32'h0000_015A);
    wait_core(80);
    reg_expect(TEMP_ADDR, 32'h0001_0000 | 32'(10'h2C3 ^ 10'h05A), 32'h0001_03FF, "TEMP");
    cde_tb_pkg::temperature = 10'h0F1;
    wait_core(80);
    reg_expect(TEMP_ADDR, 32'h0001_0000 | 32'(10'h0F1 ^ 10'h05A), 32'h0001_03FF, "TEMP");
    reg_write(SENSOR_CFG_ADDR, 32'h0000_003C);
    cde_tb_pkg::temperature = 10'h111;
    wait_core(80);
    reg_expect(TEMP_ADDR, 32'h0001_0000 | 32'(10'h0F1 ^ 10'h05A), 32'h0001_03FF, "TEMP with the sensor disabled");
    reg_write(SENSOR_CFG_ADDR, 32'h0000_013C);
    wait_core(80);
    reg_expect(TEMP_ADDR, 32'h0001_0000 | 32'(10'h111 ^ 10'h03C), 32'h0001_03FF, "TEMP");

    test_slots();
  endtask

  // every thread slot of every lane
  // droop holds issue while the dispatcher fills all 32 slots in a fixed order, so that pose p takes slot p
  // of each lane, and the colliding beat of each round lands on one lane in every slot
  localparam int SLOT_ROUND_POSES = 8;

  function automatic bit same_tree(int first, int second);
    if (scene_tree[first].size() != scene_tree[second].size())
      return 1'b0;
    foreach (scene_tree[first][i])
      if (scene_tree[first][i] != scene_tree[second][i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic held_rounds(input int slot, input int tree);
    logic [31:0] tests;
    logic [31:0] status;
    longint free_tests;
    bit colliding;
    free_tests = 0;
    for (int first = 0; first + SLOT_ROUND_POSES <= scene_first[slot].size(); first += SLOT_ROUND_POSES) begin
      colliding = 1'b0;
      for (int k = first; k < first + SLOT_ROUND_POSES; k++)
        colliding |= scene_expect[slot][k][COLLISION];
      cde_tb_pkg::droop = 1'b1;
      wait_core(8);
      clear_counters();
      push_scene(slot, tree, first, SLOT_ROUND_POSES);
      while (job_queue.size() != 0 || job_busy)
        @(core_cb);
      wait_core(8);
      reg_read(STATUS_ADDR, status);
      if (status != {24'd0, 4'(SLOT_ROUND_POSES), 4'b1101})
        fail($sformatf("STATUS %08h with %s poses from %0d held by droop, expected %0d poses, stall and tree valid",
                       status, scene_name[slot], first, SLOT_ROUND_POSES));
      cde_tb_pkg::droop = 1'b0;
      wait_drained("held round");
      if (!colliding) begin
        reg_read(PAIR_TESTS_ADDR, tests);
        free_tests += tests;
      end
    end
    if (free_tests != scene_meta[slot][3])
      fail($sformatf("PAIR_TESTS of the free %s rounds add up to %0d, expected %0d", scene_name[slot], free_tests,
                     scene_meta[slot][3]));
  endtask

  task automatic test_slots();
    int tree;
    load_scene(1, "slots");
    tree = current_tree;
    if (!same_tree(0, 1)) begin
      tree = current_tree + 1;
      load_tree(1, tree);
    end
    start_engine();
    result_ready_percent = 100;
    job_gap_percent = 0;
    held_rounds(1, tree);

    // rotated boxes at the edge of contact
    load_scene(1, "probe");
    load_tree(1, ++tree);
    held_rounds(1, tree);

    // pairs that one low bit of a stored world box, or one step of margin, moves across the edge
    load_scene(1, "edge");
    load_tree(1, ++tree);
    held_rounds(1, tree);

    // pairs one unit from the pre-test's edge, which the columns cannot separate
    load_scene(1, "reach");
    load_tree(1, ++tree);
    held_rounds(1, tree);

    // a thread killed in the columns decides as the thread below it ends its own pose
    load_scene(1, "kills");
    load_tree(1, ++tree);
    held_rounds(1, tree);
  endtask

  // register map on the SoC clock
  task automatic test_axi();
    logic [31:0] scratch;
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] strb;
    logic [31:0] cycles;
    logic [11:0] unmapped [6];
    axi_answer_t write_answer;
    axi_answer_t read_answer;
    int write_ticket;
    int read_ticket;
    longint accepted;

    // reset values
    reg_read(ID_ADDR, data);
    if (data[31:8] != 24'hCDE1_01 || data[7:0] < 9 || data[7:0] > 16)
      fail($sformatf("ID reads %08h", data));
    reg_expect(CTRL_ADDR, 32'h1, 32'h3, "CTRL");
    reg_expect(STATUS_ADDR, 32'h0, 32'hFF, "STATUS");
    reg_expect(SENSOR_CFG_ADDR, 32'h0, 32'h1FF, "SENSOR_CFG");
    reg_expect(TEMP_ADDR, 32'h0, 32'h0001_03FF, "TEMP");
    for (logic [11:0] addr = PAIR_TESTS_ADDR; addr <= DROOP_EVENTS_ADDR; addr += 4)
      reg_expect(addr, 32'h0, '1, $sformatf("counter %03h", addr));
    reg_expect(INJECT_ADDR, 32'h0, 32'h1FFF_FFFF, "INJECT");
    reg_expect(SCRATCH_ADDR, 32'h0, '1, "SCRATCH");

    // scratch with byte strobes and back-pressure
    axi_backpressure_percent = 60;
    scratch = 32'h0;
    for (int n = 0; n < 40; n++) begin
      value = random_word();
      strb = (n < 4) ? 4'(1 << n) : 4'(random_word());
      reg_write(SCRATCH_ADDR | 12'(random_below(4)), value, strb);
      for (int b = 0; b < 4; b++)
        if (strb[b])
          scratch[8 * b +: 8] = value[8 * b +: 8];
      reg_expect(SCRATCH_ADDR | 12'(random_below(4)), scratch, '1, "SCRATCH");
    end

    // unmapped addresses
    unmapped = '{12'h03C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data != 0)
        fail($sformatf("unmapped %03h reads %08h, expected 0", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_expect(SCRATCH_ADDR, scratch, '1, "SCRATCH after unmapped writes");

    // a read and a write of one register in the same cycle
    for (int n = 0; n < 8; n++) begin
      value = random_word();
      @(soc_cb);
      write_ticket = post_write(SCRATCH_ADDR, value);
      read_ticket = post_read(SCRATCH_ADDR);
      collect_write(write_ticket, write_answer);
      collect_read(read_ticket, read_answer);
      if (read_answer.accepted <= write_answer.accepted && read_answer.data != scratch)
        fail($sformatf("read beside a write returned %08h, expected the old %08h", read_answer.data, scratch));
      if (read_answer.accepted > write_answer.accepted && read_answer.data != value)
        fail($sformatf("read after a write returned %08h, expected %08h", read_answer.data, value));
      scratch = value;
      reg_expect(SCRATCH_ADDR, scratch, '1, "SCRATCH");
    end
    axi_backpressure_percent = 0;

    // control fields
    reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
    reg_expect(CTRL_ADDR, 32'h3, 32'h3, "CTRL");
    reg_write(SENSOR_CFG_ADDR, 32'h0000_0081);
    reg_expect(SENSOR_CFG_ADDR, 32'h0000_0081, 32'h1FF, "SENSOR_CFG");
    reg_write(SENSOR_CFG_ADDR, 32'h0);
    reg_write(INJECT_ADDR, 32'h07FF_FFFF);
    reg_expect(INJECT_ADDR, 32'h07FF_FFFF, 32'h1FFF_FFFF, "INJECT");
    reg_write(INJECT_ADDR, 32'h0);

    // one byte at a time, and a mapped register that is only written
    reg_write(CTRL_ADDR, 32'h0, 4'hE);
    reg_expect(CTRL_ADDR, 32'h3, 32'h3, "CTRL after a write without byte 0");
    reg_write(SENSOR_CFG_ADDR, 32'h0000_01FF, 4'h1);
    reg_expect(SENSOR_CFG_ADDR, 32'h0000_00FF, 32'h1FF, "SENSOR_CFG after a write of byte 0");
    reg_write(SENSOR_CFG_ADDR, 32'h0000_0100, 4'h2);
    reg_expect(SENSOR_CFG_ADDR, 32'h0000_01FF, 32'h1FF, "SENSOR_CFG after a write of byte 1");
    reg_write(SENSOR_CFG_ADDR, 32'h0);
    value = 32'h0;
    for (int b = 0; b < 4; b++) begin
      data = 32'h1D5A_3C96 ^ (32'h0101_0101 << b);
      reg_write(INJECT_ADDR, data, 4'(1 << b));
      value[8 * b +: 8] = data[8 * b +: 8];
      reg_expect(INJECT_ADDR, value, 32'h1FFF_FFFF, $sformatf("INJECT after a write of byte %0d", b));
    end
    reg_write(INJECT_ADDR, 32'h0);
    reg_expect(COUNTER_CLEAR_ADDR, 32'h0, '1, "COUNTER_CLEAR");

    // counters run, clear and stop
    wait_core(400);
    reg_read(CYCLES_ADDR, cycles);
    if (cycles < 300)
      fail($sformatf("CYCLES reads %0d after 400 cycles with CTRL[1] set", cycles));
    reg_write(COUNTER_CLEAR_ADDR, 32'h0);
    reg_read(CYCLES_ADDR, data);
    if (data < cycles)
      fail("writing 0 to COUNTER_CLEAR cleared the counters");
    clear_counters();
    reg_read(CYCLES_ADDR, cycles);
    if (cycles > 40)
      fail($sformatf("CYCLES reads %0d just after COUNTER_CLEAR", cycles));
    reg_write(CTRL_ADDR, 32'h1);
    reg_read(CYCLES_ADDR, cycles);
    wait_core(100);
    reg_expect(CYCLES_ADDR, cycles, '1, "CYCLES with CTRL[1] clear");

    // status of a load and of poses held by the result port
    load_scene(0, "free");
    start_engine();
    tree_gap_percent = 90;
    push_tree(0, 1);
    while (tree_beats_accepted < 2)
      @(core_cb);
    reg_expect(STATUS_ADDR, 32'h2, 32'h3, "STATUS during a load");
    tree_gap_percent = 0;
    while (tree_queue.size() != 0 || tree_presenting || current_tree != 1)
      @(core_cb);
    wait_core(20);
    reg_expect(STATUS_ADDR, 32'h1, 32'h7, "STATUS after a load");

    // more poses than the result port and the pose table hold together, so both fill before the port drains
    // with gaps
    result_ready_percent = 0;
    accepted = poses_accepted;
    push_scene(0, 1, 0, 14);
    wait_core(6000);
    reg_read(STATUS_ADDR, data);
    if (!data[2] || data[7:4] != 8)
      fail($sformatf("STATUS %08h with 14 poses sent and no result taken, expected bit 2 and 8 poses", data));
    if (poses_accepted - accepted >= 14)
      fail("every pose was accepted with result_ready low, the port was never full");
    result_ready_percent = 30;
    wait_drained("poses held by the result port", 20000);
    result_ready_percent = 100;
    wait_core(20);
    reg_expect(STATUS_ADDR, 32'h1, 32'hFF, "STATUS when idle");
  endtask

  // axi transfers driven edge by edge
  // the valids rise just after edge 0. A cut asserts axi_rst_n and drops both valids 2 ps after edge cut_edge,
  // as a master in reset does, and holds the reset for its minimum of four axi cycles.
  localparam realtime CUT_DELAY = 0.002;

  int      cut_ready_edge;
  realtime write_start_time;

  task automatic timed_write(input logic [11:0] addr, input logic [31:0] data, input int cut_edge,
                             output int handshake_edge, output realtime handshake_time);
    int address_edge;
    int data_edge;
    int waited;
    address_edge = 0;
    data_edge = 0;
    handshake_edge = 0;
    handshake_time = 0.0;
    cut_ready_edge = 0;
    @(soc_cb);
    write_start_time = $realtime;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_awaddr <= #(DRIVE_DELAY) addr;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wdata <= #(DRIVE_DELAY) data;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;

    for (int axi_edge = 1; address_edge == 0 || data_edge == 0; axi_edge++) begin
      @(soc_cb);
      if (address_edge == 0 && s_axi_awvalid && soc_cb.s_axi_awready) begin
        address_edge = axi_edge;
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (data_edge == 0 && s_axi_wvalid && soc_cb.s_axi_wready) begin
        data_edge = axi_edge;
        s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (address_edge != 0 && data_edge != 0)
        handshake_time = $realtime;

      if (axi_edge == cut_edge) begin
        if (address_edge != 0 || data_edge != 0)
          fatal($sformatf("write to %03h: handshake by edge %0d, too early for the cut", addr, cut_edge));
        #(CUT_DELAY);
        axi_enable = 1'b0;
        axi_rst_n = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        for (int count = 1; count <= 4; count++) begin
          @(soc_cb);
          if (cut_ready_edge == 0 && (soc_cb.s_axi_awready || soc_cb.s_axi_wready))
            cut_ready_edge = cut_edge + count;
        end
        #(CUT_DELAY);
        axi_rst_n = 1'b1;
        axi_enable = 1'b1;
        return;
      end
      if (axi_edge >= 64)
        fatal($sformatf("write to %03h: address or data not accepted", addr));
    end
    handshake_edge = (address_edge > data_edge) ? address_edge : data_edge;

    // response
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    waited = 0;
    do begin
      @(soc_cb);
      if (++waited > 64)
        fatal($sformatf("write to %03h: no response", addr));
    end while (!soc_cb.s_axi_bvalid);
    if (soc_cb.s_axi_bresp != OKAY)
      fail($sformatf("write to %03h: bresp %0d", addr, soc_cb.s_axi_bresp));
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic timed_read(input logic [11:0] addr, output logic [31:0] data, output realtime handshake_time);
    int waited;
    waited = 0;
    @(soc_cb);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_araddr <= #(DRIVE_DELAY) addr;
    do begin
      @(soc_cb);
      if (++waited > 64)
        fatal($sformatf("read of %03h: address not accepted", addr));
    end while (!(s_axi_arvalid && soc_cb.s_axi_arready));
    handshake_time = $realtime;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;

    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    waited = 0;
    do begin
      @(soc_cb);
      if (++waited > 64)
        fatal($sformatf("read of %03h: no response", addr));
    end while (!soc_cb.s_axi_rvalid);
    data = soc_cb.s_axi_rdata;
    if (soc_cb.s_axi_rresp != OKAY)
      fail($sformatf("read of %03h: rresp %0d", addr, soc_cb.s_axi_rresp));
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
  endtask

  localparam int COUNTERS = 9;

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      reg_read(PAIR_TESTS_ADDR + 12'(4 * i), values[i]);
  endtask

  // writes cut by an axi reset before their handshake
  // the delay of the load path is not known, so each INJECT cut is repeated with the node 5 beat accepted in
  // each core cycle from NODE_LEAD cycles before edge 0 until the reset has surely reached the core, which is 3
  // axi cycles and then 2 core cycles after the cut
  localparam int WRITE_LEAD = 4;
  localparam int NODE_LEAD = 8;

  task automatic test_axi_reset_cut();
    logic [11:0] address [3];
    logic [31:0] value [3];
    string name [3];
    logic [31:0] old_counts [COUNTERS];
    logic [31:0] new_counts [COUNTERS];
    tree_beat_t root_beat;
    tree_beat_t node_beat;
    pose_t probe;
    string trial;
    int handshake;
    int ignored;
    int last_offset;
    int node_offset;
    int earliest;
    int latest;
    int tree;
    int waited;
    longint accepted;
    realtime handshake_time;
    realtime node_time;

    // the value list is filled one by one, because Verilator gives 0 for a function call in an array pattern
    address = '{COUNTER_CLEAR_ADDR, CTRL_ADDR, INJECT_ADDR};
    value[0] = 32'h1;
    value[1] = 32'h3;
    value[2] = inject_word(5, 1'b0, 3, 1'b1, 100, 1'b1);
    name = '{"COUNTER_CLEAR", "CTRL", "INJECT"};
    load_scene(0, "order");
    start_engine();
    tree = 1;
    load_tree(0, tree);
    push_scene(0, tree);
    wait_drained("order scene");
    reg_write(CTRL_ADDR, 32'h1);

    // a load of the root and node 5
    foreach (scene_tree[0][i]) begin
      if (!scene_tree[0][i][TREE_LINK] && scene_tree[0][i][TREE_INDEX_LSB +: 10] == 0)
        root_beat.data = scene_tree[0][i];
      if (!scene_tree[0][i][TREE_LINK] && scene_tree[0][i][TREE_INDEX_LSB +: 10] == 5)
        node_beat.data = scene_tree[0][i];
    end
    root_beat.data[TREE_FIRST] = 1'b1;
    root_beat.data[TREE_LAST] = 1'b0;
    node_beat.data[TREE_FIRST] = 1'b0;
    node_beat.data[TREE_LAST] = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      // a whole write takes effect and gives the handshake edge
      timed_write(address[kind], value[kind], 0, handshake, handshake_time);
      if (kind == 0)
        reg_expect(CYCLES_ADDR, 32'h0, '1, "CYCLES after a whole COUNTER_CLEAR");
      else
        reg_expect(address[kind], value[kind], 32'h1FFF_FFFF, {"whole ", name[kind], " write"});
      reg_write(INJECT_ADDR, 32'h0);
      reg_write(CTRL_ADDR, 32'h3);
      wait_core(100);
      reg_write(CTRL_ADDR, 32'h1);
      $display("%s write: handshake at axi edge %0d after the valids rise", name[kind], handshake);
      if (handshake < 2)
        fail($sformatf("%s write: handshake at edge %0d, no edge to cut at", name[kind], handshake));

      for (int cut = 1; cut < handshake; cut++) begin
        last_offset = (kind == 2) ? 2 * (cut + 3) + 2 : -NODE_LEAD;
        earliest = 1000;
        latest = -1000;
        for (int offset = -NODE_LEAD; offset <= last_offset; offset++) begin
          read_counters(old_counts);
          if (old_counts[1] == 0)
            fatal("CYCLES reads 0 before the cut, the check proves nothing");
          if (kind == 2) begin
            tree++;
            root_beat.tree = tree;
            node_beat.tree = tree;
            accepted = tree_beats_accepted;
            tree_queue.push_back(root_beat);
            while (tree_beats_accepted == accepted)
              @(core_cb);
          end

          @(soc_cb);
          fork
            begin
              repeat (WRITE_LEAD) @(soc_cb);
              timed_write(address[kind], value[kind], cut, ignored, handshake_time);
            end
            if (kind == 2) begin
              repeat (offset + 2 * WRITE_LEAD + 1) @(negedge core_clk);
              accepted = tree_beats_accepted;
              tree_queue.push_back(node_beat);
              while (tree_beats_accepted == accepted)
                @(core_cb);
              node_time = $realtime;
            end
          join
          trial = $sformatf("%s write cut after edge %0d", name[kind], cut);
          if (kind == 2) begin
            node_offset = int'((node_time - write_start_time) / period_ns);
            trial = $sformatf("%s, node 5 accepted %0d cycles after edge 0", trial, node_offset);
            earliest = (node_offset < earliest) ? node_offset : earliest;
            latest = (node_offset > latest) ? node_offset : latest;
          end
          waited = 0;
          while (kind == 2 && current_tree != tree) begin
            @(core_cb);
            if (++waited > 1000)
              fatal($sformatf("%s: the load did not end", trial));
          end

          // no effect
          read_counters(new_counts);
          for (int i = 0; i < COUNTERS; i++)
            if (new_counts[i] != old_counts[i])
              fail($sformatf("%s: counter %03h reads %0d, %0d before", trial, PAIR_TESTS_ADDR + 12'(4 * i), new_counts[i],
                             old_counts[i]));
          reg_expect(CTRL_ADDR, 32'h1, 32'h3, {"CTRL after an ", trial});
          reg_expect(INJECT_ADDR, 32'h0, 32'h1FFF_FFFF, {"INJECT after an ", trial});
          reg_expect(SCRATCH_ADDR, 32'h0, '1, {"SCRATCH after an ", trial});
          if (kind == 2) begin
            reg_write(CTRL_ADDR, 32'h3);
            probe = scene_pose(0, 2, tree);
            probe.label = {"pose reading node 5 after an ", trial};
            job_queue.push_back(probe);
            wait_drained(probe.label);
            reg_read(ECC_CORRECTED_ADDR, new_counts[4]);
            reg_read(ECC_UNCORRECTABLE_ADDR, new_counts[5]);
            if (new_counts[4] != old_counts[4] || new_counts[5] != old_counts[5])
              fail($sformatf("%s: ECC_CORRECTED and ECC_UNCORRECTABLE moved from %0d and %0d to %0d and %0d", trial,
                             old_counts[4], old_counts[5], new_counts[4], new_counts[5]));
          end

          // the slave still works
          reg_write(SCRATCH_ADDR, {8'hC7, 8'(kind), 8'(cut), 8'(offset)});
          reg_expect(SCRATCH_ADDR, {8'hC7, 8'(kind), 8'(cut), 8'(offset)}, '1, {"SCRATCH written after an ", trial});
          reg_write(CTRL_ADDR, 32'h3);
          reg_expect(CTRL_ADDR, 32'h3, 32'h3, {"CTRL written after an ", trial});
          reg_write(CTRL_ADDR, 32'h1);
        end
        if (kind == 2)
          $display("%s write cut after edge %0d: node 5 accepted %0d to %0d cycles after edge 0, first ready at edge %0d",
                   name[kind], cut, earliest, latest, cut_ready_edge);
        else
          $display("%s write cut after edge %0d: first ready at edge %0d", name[kind], cut, cut_ready_edge);
      end
    end

    // whole writes still take effect
    reg_write(INJECT_ADDR, 32'h0555_5555);
    reg_expect(INJECT_ADDR, 32'h0555_5555, 32'h1FFF_FFFF, "INJECT after the cuts");
    reg_write(INJECT_ADDR, 32'h0);
    clear_counters();
    reg_expect(CYCLES_ADDR, 32'h0, '1, "CYCLES after a whole COUNTER_CLEAR");

    measure_axi_timing(tree);
  endtask

  // clear and read timing, in core cycles from the handshake edge
  // POSES counts a result word at a core edge that the bench chooses. A word sent around a COUNTER_CLEAR
  // handshake shows when the clear reaches the counters, and one sent around a read handshake shows when the
  // read samples them.
  task automatic measure_axi_timing(input int tree);
    string what [3];
    logic [31:0] base;
    logic [31:0] data;
    realtime transfer_time;
    realtime read_time;
    int ignored;
    int shift;
    int last_before [3];
    int first_after [3];
    bit later;
    int waited;

    what = '{"a word sent around a POSES read handshake", "a word sent around a COUNTER_CLEAR handshake",
             "a CYCLES read after a COUNTER_CLEAR handshake"};
    last_before = '{-1000, -1000, -1000};
    first_after = '{1000, 1000, 1000};
    result_ready_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(CTRL_ADDR, 32'h3);
      for (int offset = 1; offset <= 14; offset++) begin
        job_queue.push_back(scene_pose(0, 0, tree));
        waited = 0;
        do begin
          @(core_cb);
          if (++waited > 1000)
            fatal("no result word waits at the port");
        end while (in_flight.size() == 0 || !core_cb.result_valid);
        reg_read(POSES_ADDR, base);
        fork
          if (pass == 0)
            timed_read(POSES_ADDR, data, transfer_time);
          else
            timed_write(COUNTER_CLEAR_ADDR, 32'h1, 0, ignored, transfer_time);
          begin
            @(soc_cb);
            repeat (offset) @(negedge core_clk);
            result_ready_once = 1'b1;
          end
        join
        wait_drained("pose sent around an axi transfer", 2000);
        shift = int'((last_result_time - transfer_time) / period_ns);
        if (pass == 1)
          reg_read(POSES_ADDR, data);
        if (pass == 0 ? (data != base && data != base + 1) : data > 1)
          fail($sformatf("%s (%0d cycles after it): POSES reads %0d, %0d before", what[pass], shift, data, base));
        later = (pass == 0) ? (data == base) : (data == 1);
        if (later && shift < first_after[pass])
          first_after[pass] = shift;
        if (!later && shift > last_before[pass])
          last_before[pass] = shift;
      end
    end

    // counters stopped, a read at each axi edge from the clear's own
    for (int lag = 0; lag < 5; lag++) begin
      reg_write(CTRL_ADDR, 32'h3);
      wait_core(20);
      reg_write(CTRL_ADDR, 32'h1);
      fork
        timed_write(COUNTER_CLEAR_ADDR, 32'h1, 0, ignored, transfer_time);
        begin
          repeat (lag) @(soc_cb);
          timed_read(CYCLES_ADDR, data, read_time);
        end
      join
      shift = int'((read_time - transfer_time) / period_ns);
      if (data == 0 && shift < first_after[2])
        first_after[2] = shift;
      if (data != 0 && shift > last_before[2])
        last_before[2] = shift;
    end
    result_ready_percent = 100;

    foreach (what[i])
      if (last_before[i] >= first_after[i])
        fail($sformatf("%s: no single edge divides the outcomes (%0d and %0d cycles)", what[i], last_before[i],
                       first_after[i]));
    $display("POSES read: a word sent %0d core cycles after the read handshake is counted, one sent %0d after is not",
             last_before[0], first_after[0]);
    $display("COUNTER_CLEAR: a word sent %0d core cycles after the handshake is cleared, one sent %0d after is counted",
             last_before[1], first_after[1]);
    $display("COUNTER_CLEAR: a CYCLES read accepted %0d core cycles after the handshake reads uncleared, one at %0d cleared",
             last_before[2], first_after[2]);
  endtask

  // result words in completion order
  // a one-test pose is taken to complete within its own lone latency plus ORDER_SLACK cycles, which covers the
  // other threads of its lane, and the long pose not before half of its lone latency
  localparam int ORDER_SLACK = 100;
  localparam int POSE_ENTRIES = 8;
  localparam int STREAM_POSES = 60;
  localparam int HELD_POSES = 40;

  task automatic test_completion_order();
    pose_t short_pose;
    pose_t long_pose;
    pose_t pose;
    int short_latency;
    int long_latency;
    int held;
    int first;
    int most_flight;
    longint most_latency;
    int waited;
    longint accepted;
    string order;
    bit right;
    load_scene(0, "order");
    start_engine();
    load_tree(0, 1);

    // lone latencies, every word taken at once
    result_ready_percent = 100;
    short_latency = 0;
    repeat (2) begin
      job_queue.push_back(scene_pose(0, 0, 1));
      wait_drained("lone one-test pose");
      if (result_latencies[$] > short_latency)
        short_latency = int'(result_latencies[$]);
    end
    job_queue.push_back(scene_pose(0, 1, 1));
    wait_drained("lone long pose");
    long_latency = int'(result_latencies[$]);
    $display("lone latency from the last beat to the word: one-test pose %0d cycles, long pose %0d cycles",
             short_latency, long_latency);
    short_pose = scene_pose(0, 0, 1);
    short_pose.latest = short_latency + ORDER_SLACK;
    long_pose = scene_pose(0, 1, 1);
    long_pose.soonest = long_latency / 2;

    // poses held by the pose table and the result port together, from those accepted with result_ready low
    result_ready_percent = 0;
    accepted = poses_accepted;
    repeat (HELD_POSES)
      job_queue.push_back(short_pose);
    wait_core(2000);
    held = int'(poses_accepted - accepted);
    $display("%0d poses held with result_ready low, %0d of them as words in the result port", held, held - POSE_ENTRIES);
    if (held < POSE_ENTRIES + 2 || held >= HELD_POSES)
      fail($sformatf("%0d of %0d poses accepted with result_ready low", held, HELD_POSES));
    wait_limit = held - 1;
    result_ready_percent = 100;
    wait_drained("poses held by the result port");

    // eight one-test poses held at the port, then a long pose and a one-test pose behind it
    result_ready_percent = 0;
    first = result_ids.size();
    accepted = poses_accepted;
    next_pose_id = 8'd0;
    for (int k = 0; k < 8; k++) begin
      pose = short_pose;
      pose.label = $sformatf("one-test pose %0d", k);
      job_queue.push_back(pose);
    end
    waited = 0;
    while (poses_accepted < accepted + 8) begin
      @(core_cb);
      if (++waited > 2000)
        fatal("eight one-test poses were not accepted");
    end
    wait_core(300);
    next_pose_id = 8'd200;
    pose = long_pose;
    pose.label = "long pose 200";
    job_queue.push_back(pose);
    while (!job_busy)
      @(core_cb);
    next_pose_id = 8'd210;
    pose = short_pose;
    pose.label = "one-test pose 210";
    job_queue.push_back(pose);
    waited = 0;
    while (poses_accepted < accepted + 10) begin
      @(core_cb);
      if (++waited > 2000)
        fatal("poses 200 and 210 were not accepted with result_ready low");
    end
    if (in_flight[200].soonest <= in_flight[210].latest)
      fatal("the long pose is too short to complete surely after pose 210");
    wait_core(5000);
    result_ready_percent = 100;
    wait_drained("completion order");

    order = "";
    for (int i = first; i < result_ids.size(); i++)
      order = {order, $sformatf(" %0d", result_ids[i])};
    right = result_ids.size() == first + 10 && result_ids[first + 8] == 210 && result_ids[first + 9] == 200;
    for (int i = first; i < first + 8 && i < result_ids.size(); i++)
      right &= result_ids[i] < 8;
    $display("words left in the order%s", order);
    if (!right)
      fail($sformatf("words left in the order%s, expected 0 to 7 in any order, then 210, then 200", order));

    // a steady stream of one-test poses, a word taken about one cycle in 50
    result_ready_percent = 2;
    most_flight = 0;
    most_passed = 0;
    first = result_latencies.size();
    for (int k = 0; k < STREAM_POSES; k++) begin
      pose = short_pose;
      pose.label = $sformatf("stream pose %0d", k);
      job_queue.push_back(pose);
    end
    waited = 0;
    while (job_queue.size() != 0 || job_busy || in_flight.size() != 0) begin
      @(core_cb);
      if (in_flight.size() > most_flight)
        most_flight = in_flight.size();
      if (++waited > 40000)
        fatal("the stream did not drain");
    end
    most_latency = 0;
    for (int i = first; i < result_latencies.size(); i++)
      if (result_latencies[i] > most_latency)
        most_latency = result_latencies[i];
    $display("stream: at most %0d poses held, %0d words left after a pose had completed and before it, latency %0d",
             most_flight, most_passed, most_latency);
    if (most_flight < held)
      fail("the stream never filled the pose table and the result port, the check proves nothing");
    wait_limit = 1 << 30;
    result_ready_percent = 100;
  endtask

  // run
  initial begin
    wait (period_ns > 0.0);
    random_state ^= longint'(seed) * 64'hD1B5_4A32_D192_ED03;
    void'(random_word());

    // both resets from the start, longer than their minimum
    repeat (16) @(core_cb);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    @(soc_cb);
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    job_enable = 1'b1;
    tree_enable = 1'b1;
    axi_enable = 1'b1;
    repeat (6) @(core_cb);
    judge = 1'b1;
    result_ready_percent = 100;

    case (test_name)
      "workload":         test_workload();
      "free":             test_free();
      "core_reset":       test_core_reset();
      "axi_reset": begin
        test_axi_reset();
        test_axi_reset_cut();
      end
      "reset_min":        test_reset_min();
      "conflicts":        test_conflicts();
      "tree_load":        test_tree_load();
      "early_exit":       test_early_exit();
      "deep":             test_deep();
      "errors":           test_errors();
      "droop":            test_droop();
      "axi": begin
        test_axi();
        test_completion_order();
      end
      "axi_reset_cut":    test_axi_reset_cut();
      "completion_order": test_completion_order();
      default:            fatal($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    if (in_flight.size() != 0 || job_queue.size() != 0)
      fail($sformatf("%0d poses still in flight at the end", in_flight.size()));
    $display("test %s: %0d poses answered in %0d core cycles", test_name, results_received, core_cycle);
    if (test_name != "workload")
      $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
