module cde_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [7:0]  status,
  input  logic [9:0]  temperature,
  input  logic        temperature_captured,
  input  logic [8:0][32:0] counts,

  output logic [1:0]  control,
  output logic [8:0]  sensor_config,
  output logic [28:0] inject,
  output logic        counter_clear
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] SENSOR_CFG = 10'h003;
  localparam logic [9:0] TEMP = 10'h004;
  localparam logic [9:0] PAIR_TESTS = 10'h005;
  localparam logic [9:0] CYCLES = 10'h006;
  localparam logic [9:0] POSES = 10'h007;
  localparam logic [9:0] COLLISIONS = 10'h008;
  localparam logic [9:0] ECC_CORRECTED = 10'h009;
  localparam logic [9:0] ECC_UNCORRECTABLE = 10'h00A;
  localparam logic [9:0] PARITY_ERRORS = 10'h00B;
  localparam logic [9:0] STACK_OVERFLOWS = 10'h00C;
  localparam logic [9:0] DROOP_EVENTS = 10'h00D;
  localparam logic [9:0] COUNTER_CLEAR = 10'h00E;
  localparam logic [9:0] INJECT = 10'h010;
  localparam logic [9:0] SCRATCH = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'hCDE1, 8'h01, 8'(cde_pkg::MULT_COLUMNS)};

  logic        awvalid_q;
  logic [9:0]  awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [9:0]  araddr_q;

  logic        write_start;
  logic        write_fire;
  logic        write_ready_q;
  logic        read_start;
  logic        read_fire;
  logic        read_ready_q;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] counter_value;

  logic [31:0] scratch_q;
  logic        inject_clk;
  logic        scratch_clk;

  // port registers
  always_ff @(posedge clk) begin
    awaddr_q <= s_axi_awaddr[11:2];
    wdata_q <= s_axi_wdata;
    wstrb_q <= s_axi_wstrb;
    araddr_q <= s_axi_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  // Ready is raised for one cycle only after valid has been seen in the port
  // register. The port registers sample valid, address and data at every
  // edge, so after an edge at which ready was high (write_ready_q,
  // read_ready_q) they hold what that edge transferred, and the registered
  // valid tells whether the handshake took place: a master in reset drops
  // valid before it. Only then are the write, the read and their responses
  // performed, one cycle after the handshake edge. No new ready is raised in
  // that cycle or while a response waits, since the valid seen then may be
  // the one just transferred.
  assign write_start = awvalid_q && wvalid_q && !s_axi_awready && !write_ready_q && !s_axi_bvalid;
  assign read_start = arvalid_q && !s_axi_arready && !read_ready_q && !s_axi_rvalid;
  assign write_fire = write_ready_q && awvalid_q && wvalid_q;
  assign read_fire = read_ready_q && arvalid_q;

  // handshakes and responses
  // bready and rready reach only the valid flops, so that valid holds until the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      s_axi_awready <= write_start;
      s_axi_wready <= write_start;
      s_axi_arready <= read_start;
      write_ready_q <= s_axi_awready;
      read_ready_q <= s_axi_arready;
      s_axi_bvalid <= write_fire || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= read_fire || (s_axi_rvalid && !s_axi_rready);
      if (write_fire) begin
        s_axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
      if (read_fire) begin
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  // counter read, with the carry still on its way to the high half
  always_comb begin
    logic [32:0] selected;
    selected = counts[4'(araddr_q - PAIR_TESTS)];
    counter_value = {selected[31:16] + 16'(selected[32]), selected[15:0]};
  end

  // address decode
  always_comb begin
    write_mapped = 1'b1;
    if (awaddr_q > SCRATCH || awaddr_q == 10'h00F) begin
      write_mapped = 1'b0;
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (araddr_q)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {30'd0, control};
      STATUS: read_value = {24'd0, status};
      SENSOR_CFG: read_value = {23'd0, sensor_config};
      TEMP: read_value = {15'd0, temperature_captured, 6'd0, temperature};
      PAIR_TESTS, CYCLES, POSES, COLLISIONS, ECC_CORRECTED, ECC_UNCORRECTABLE, PARITY_ERRORS,
      STACK_OVERFLOWS, DROOP_EVENTS: read_value = counter_value;
      COUNTER_CLEAR: read_value = '0;
      INJECT: read_value = {3'd0, inject};
      SCRATCH: read_value = scratch_q;
      default: read_mapped = 1'b0;
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b01;
      sensor_config <= '0;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_fire && awaddr_q == COUNTER_CLEAR && wstrb_q[0] && wdata_q[0];
      if (write_fire && awaddr_q == CTRL && wstrb_q[0]) begin
        control <= wdata_q[1:0];
      end
      if (write_fire && awaddr_q == SENSOR_CFG) begin
        if (wstrb_q[0]) begin
          sensor_config[7:0] <= wdata_q[7:0];
        end
        if (wstrb_q[1]) begin
          sensor_config[8] <= wdata_q[8];
        end
      end
    end
  end

  // wide registers behind their own clock gates
  cde_clock_gate u_inject_gate (
    .clk_in      (clk),
    .enable      (write_fire && awaddr_q == INJECT),
    .hold_open   (!rst_n),
    .test_enable (scan_en),
    .clk_out     (inject_clk)
  );

  cde_clock_gate u_scratch_gate (
    .clk_in      (clk),
    .enable      (write_fire && awaddr_q == SCRATCH),
    .hold_open   (!rst_n),
    .test_enable (scan_en),
    .clk_out     (scratch_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else begin
      if (wstrb_q[0]) begin
        inject[7:0] <= wdata_q[7:0];
      end
      if (wstrb_q[1]) begin
        inject[15:8] <= wdata_q[15:8];
      end
      if (wstrb_q[2]) begin
        inject[23:16] <= wdata_q[23:16];
      end
      if (wstrb_q[3]) begin
        inject[28:24] <= wdata_q[28:24];
      end
    end
  end

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wstrb_q[byte_index]) begin
          scratch_q[8 * byte_index +: 8] <= wdata_q[8 * byte_index +: 8];
        end
      end
    end
  end

endmodule
