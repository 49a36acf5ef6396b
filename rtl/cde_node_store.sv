module cde_node_store (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_mode,
  input  logic [cde_pkg::STORE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [cde_pkg::STORE_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]    req_valid,
  input  logic [39:0]   req_node,
  input  logic [11:0]   req_thread,
  input  logic [3:0]    req_gen,
  output logic [3:0]    req_credit,
  output logic [3:0]    ret_valid,
  output logic [1023:0] ret_data,
  input  logic          load_valid,
  // first, last and reserved bits of a beat are the dispatcher's
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  load_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          load_busy,
  input  logic [28:0]   inject,
  output logic [3:0]    ecc_corrected,
  output logic [3:0]    ecc_uncorrectable
);

  assign scan_out = '0;

  // boundary reset
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // request registers
  logic [3:0]       request_valid;
  logic [3:0][9:0]  request_node;
  logic [3:0][2:0]  request_thread;
  logic [3:0]       request_gen;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_node <= req_node;
    request_thread <= req_thread;
    request_gen <= req_gen;
  end

  // load and inject registers
  logic         load_valid_q;
  logic [234:0] load_beat;
  logic [28:0]  inject_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    load_beat <= load_data[234:0];
    inject_q <= inject;
  end

  // request queues
  logic [3:0]        head_valid;
  logic [3:0][13:0]  head_request;
  logic [3:0]        lane_grant;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    cde_store_request_queue u_queue (
      .clk          (core_clk),
      .reset_n      (reset_n),
      .in_valid     (request_valid[lane]),
      .in_request   ({request_gen[lane], request_thread[lane], request_node[lane]}),
      .grant        (lane_grant[lane]),
      .head_valid   (head_valid[lane]),
      .head_request (head_request[lane])
    );
  end

  logic [3:0][7:0] head_row;
  logic [3:0][2:0] head_thread;
  logic [3:0]      head_gen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_row[lane] = head_request[lane][9:2];
    assign head_thread[lane] = head_request[lane][12:10];
    assign head_gen[lane] = head_request[lane][13];
  end

  // load path
  logic         load_stage_busy;
  logic [3:0]   load_write;
  logic [7:0]   load_write_row;
  logic [232:0] load_write_word;
  logic         link_valid;
  logic [255:0] link_word;

  cde_store_load_path u_load_path (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .load_valid (load_valid_q),
    .load_beat  (load_beat),
    .inject     (inject_q),
    .busy       (load_stage_busy),
    .write      (load_write),
    .write_row  (load_write_row),
    .write_word (load_write_word),
    .link_valid (link_valid),
    .link_word  (link_word)
  );

  // banks
  logic [3:0][3:0]   bank_request;
  logic [3:0][3:0]   bank_grant;
  logic [3:0]        bank_valid;
  logic [3:0][1:0]   bank_lane;
  logic [3:0][228:0] bank_word;
  logic [3:0]        bank_corrected;
  logic [3:0]        bank_uncorrectable;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign bank_request[bank][lane] = head_valid[lane] && head_request[lane][1:0] == 2'(bank);
    end

    cde_store_bank u_bank (
      .clk            (core_clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .request        (bank_request[bank]),
      .request_row    (head_row),
      .request_thread (head_thread),
      .request_gen    (head_gen),
      .grant          (bank_grant[bank]),
      .write          (load_write[bank]),
      .write_row      (load_write_row),
      .write_word     (load_write_word),
      .return_valid   (bank_valid[bank]),
      .return_lane    (bank_lane[bank]),
      .return_word    (bank_word[bank]),
      .corrected      (bank_corrected[bank]),
      .uncorrectable  (bank_uncorrectable[bank])
    );
  end

  assign lane_grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

  // return crossbar and registers
  logic [3:0][255:0] return_data;

  cde_store_crossbar u_crossbar (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_word  (bank_word),
    .link_valid (link_valid),
    .link_word  (link_word),
    .ret_valid  (ret_valid),
    .ret_data   (return_data)
  );

  assign ret_data = return_data;

  // output registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_credit <= 4'd0;
      load_busy <= 1'b0;
      ecc_corrected <= 4'd0;
      ecc_uncorrectable <= 4'd0;
    end else begin
      req_credit <= lane_grant;
      load_busy <= load_valid_q | load_stage_busy;
      ecc_corrected <= bank_corrected;
      ecc_uncorrectable <= bank_uncorrectable;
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
    if (!reset_n) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  fetch_during_load: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen) !((load_valid_q || load_stage_busy) && head_valid != 4'd0));
`endif

endmodule
