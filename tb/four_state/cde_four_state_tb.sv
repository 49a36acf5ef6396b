`timescale 1ns/1ps

module cde_four_state_tb;

  // minimum length of both resets, in core cycles
  localparam int RESET_CYCLES = 8;

  localparam int BEAT_LIMIT = 64;

  localparam logic [11:0] ID_ADDR       = 12'h000;
  localparam logic [11:0] CTRL_ADDR     = 12'h004;
  localparam logic [11:0] STATUS_ADDR   = 12'h008;
  localparam logic [11:0] TEMP_ADDR     = 12'h010;
  localparam logic [11:0] POSES_ADDR    = 12'h01C;
  localparam logic [11:0] SCRATCH_ADDR  = 12'h044;
  localparam logic [11:0] UNMAPPED_ADDR = 12'h0FC;

  int    check_cycles = 600;
  string scene = "tests/cases/small";

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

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

  // clocks: core 1 GHz, axi_clk_en high in every other core cycle, fabric asynchronous
  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    axi_clk_en <= #0.05 ~axi_clk_en;
  end

  initial begin
    #0.37;
    forever #0.5 fabric_clk = ~fabric_clk;
  end

  // scene
  logic [255:0] tree_words [BEAT_LIMIT];
  logic [255:0] job_words [BEAT_LIMIT];
  logic [31:0]  meta [5];
  int           tree_count;
  int           job_count;
  int           pose_count;

  // counts
  int cycle = -1;
  int unknown_count = 0;
  int result_count = 0;
  int read_count = 0;
  int write_count = 0;
  bit axi_done = 1'b0;

  // unknown outputs, checked in the middle of every core cycle after the release
  task automatic check(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if (^(value & mask) === 1'bx) begin
      unknown_count++;
      $display("unknown %0d %s %h", cycle, name, value & mask);
    end
  endtask

  always @(negedge core_clk) begin
    if (cycle >= 0) begin
      check("job_ready", 64'(job_ready), 1);
      check("tree_ready", 64'(tree_ready), 1);
      check("result_valid", 64'(result_valid), 1);
      check("s_axi_awready", 64'(s_axi_awready), 1);
      check("s_axi_wready", 64'(s_axi_wready), 1);
      check("s_axi_bvalid", 64'(s_axi_bvalid), 1);
      check("s_axi_arready", 64'(s_axi_arready), 1);
      check("s_axi_rvalid", 64'(s_axi_rvalid), 1);
      check("scan_out", 64'(scan_out), 40);
      if (result_valid === 1'b1)
        check("result_data", 64'(result_data), 32);
      if (s_axi_bvalid === 1'b1)
        check("s_axi_bresp", 64'(s_axi_bresp), 2);
      if (s_axi_rvalid === 1'b1) begin
        check("s_axi_rdata", 64'(s_axi_rdata), 32);
        check("s_axi_rresp", 64'(s_axi_rresp), 2);
      end
      if (result_valid === 1'b1 && result_ready)
        result_count++;
    end
  end

  // the same at the partition boundaries, where a hardened block's control outputs enter the top
  task automatic check_lane(input int lane, input logic req_valid, input logic [9:0] req_node,
                            input logic report_valid, input logic [4:0] report_status, input logic [1:0] test_count);
    check($sformatf("u_lane_%0d.req_valid", lane), 64'(req_valid), 1);
    check($sformatf("u_lane_%0d.report_valid", lane), 64'(report_valid), 1);
    check($sformatf("u_lane_%0d.test_count", lane), 64'(test_count), 2);
    if (req_valid === 1'b1)
      check($sformatf("u_lane_%0d.req_node", lane), 64'(req_node), 10);
    if (report_valid === 1'b1)
      check($sformatf("u_lane_%0d.report_status", lane), 64'(report_status), 5);
  endtask

  always @(negedge core_clk) begin
    if (cycle >= 0) begin
      check_lane(0, dut.u_lane_0.req_valid, dut.u_lane_0.req_node, dut.u_lane_0.report_valid,
                 dut.u_lane_0.report_status, dut.u_lane_0.test_count);
      check_lane(1, dut.u_lane_1.req_valid, dut.u_lane_1.req_node, dut.u_lane_1.report_valid,
                 dut.u_lane_1.report_status, dut.u_lane_1.test_count);
      check_lane(2, dut.u_lane_2.req_valid, dut.u_lane_2.req_node, dut.u_lane_2.report_valid,
                 dut.u_lane_2.report_status, dut.u_lane_2.test_count);
      check_lane(3, dut.u_lane_3.req_valid, dut.u_lane_3.req_node, dut.u_lane_3.report_valid,
                 dut.u_lane_3.report_status, dut.u_lane_3.test_count);
      check("u_node_store.req_credit", 64'(dut.u_node_store.req_credit), 4);
      check("u_node_store.ret_valid", 64'(dut.u_node_store.ret_valid), 4);
      check("u_node_store.load_busy", 64'(dut.u_node_store.load_busy), 1);
      check("u_node_store.ecc_corrected", 64'(dut.u_node_store.ecc_corrected), 4);
      check("u_node_store.ecc_uncorrectable", 64'(dut.u_node_store.ecc_uncorrectable), 4);
    end
  end

  // result port, ready held low in one cycle of five
  always @(negedge core_clk) begin
    result_ready <= (cycle % 5) != 4;
  end

  // The tasks below wait for the middle of the core cycle before an AXI edge,
  // where the slave's outputs are stable and the inputs are sampled next.
  task automatic axi_cycle();
    do
      @(negedge core_clk);
    while (!axi_clk_en);
    #0.01;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    logic address_done;
    logic data_done;
    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    #0.01;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      address_done = address_done || s_axi_awready === 1'b1;
      data_done = data_done || s_axi_wready === 1'b1;
      axi_cycle();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1)
      axi_cycle();
    axi_cycle();
    s_axi_bready = 1'b0;
    write_count++;
  endtask

  task automatic axi_read(input logic [11:0] addr);
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    #0.01;
    while (s_axi_arready !== 1'b1)
      axi_cycle();
    axi_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1)
      axi_cycle();
    $display("read %03h %h %b", addr, s_axi_rdata, s_axi_rresp);
    axi_cycle();
    s_axi_rready = 1'b0;
    read_count++;
  endtask

  // a stream beat is sent once ready is seen in the middle of the cycle before the edge
  task automatic send_tree();
    for (int beat = 0; beat < tree_count; beat++) begin
      tree_valid = 1'b1;
      tree_data = tree_words[beat];
      do begin
        @(negedge core_clk);
        #0.01;
      end while (tree_ready !== 1'b1);
      @(posedge core_clk);
      #0.1;
    end
    tree_valid = 1'b0;
  endtask

  task automatic send_jobs();
    for (int beat = 0; beat < job_count; beat++) begin
      job_valid = 1'b1;
      job_data = job_words[beat];
      do begin
        @(negedge core_clk);
        #0.01;
      end while (job_ready !== 1'b1);
      @(posedge core_clk);
      #0.1;
    end
    job_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    void'($value$plusargs("scene=%s", scene));
    foreach (meta[i])
      meta[i] = 'x;
    $readmemh({scene, "/meta.hex"}, meta);
    tree_count = int'(meta[0]);
    job_count = int'(meta[1]);
    pose_count = int'(meta[2]);
    if ($isunknown(meta[2]) || tree_count > BEAT_LIMIT || job_count > BEAT_LIMIT) begin
      $display("error: scene %s cannot be read", scene);
      $finish;
    end
    $readmemh({scene, "/tree.hex"}, tree_words, 0, tree_count - 1);
    $readmemh({scene, "/jobs.hex"}, job_words, 0, job_count - 1);

    // both resets at their minimum length from an unknown start
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge core_clk);
    cycle = 0;

    fork
      begin
        axi_write(CTRL_ADDR, 32'h3);
        axi_write(SCRATCH_ADDR, 32'h5A5A_0F0F);
        axi_read(ID_ADDR);
        axi_read(STATUS_ADDR);
        axi_read(SCRATCH_ADDR);
        axi_read(TEMP_ADDR);
        axi_read(UNMAPPED_ADDR);
        axi_done = 1'b1;
      end
      begin
        send_tree();
        send_jobs();
      end
    join_none

    repeat (check_cycles) @(posedge core_clk);
    wait (axi_done);
    axi_read(POSES_ADDR);
    $display("checked %0d cycles: %0d unknown, %0d results of %0d poses, %0d writes, %0d reads",
             cycle, unknown_count, result_count, pose_count, write_count, read_count);
    $display("done");
    $finish;
  end

  always @(posedge core_clk) begin
    if (cycle >= 0)
      cycle <= cycle + 1;
    if (cycle > check_cycles + 2000) begin
      $display("error: no end after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
