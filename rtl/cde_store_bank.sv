module cde_store_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0]        request,
  input  logic [3:0][7:0]   request_row,
  input  logic [3:0][2:0]   request_thread,
  input  logic [3:0]        request_gen,
  output logic [3:0]        grant,
  input  logic              write,
  input  logic [7:0]        write_row,
  input  logic [232:0]      write_word,
  output logic              return_valid,
  output logic [1:0]        return_lane,
  output logic [228:0]      return_word,
  output logic              corrected,
  output logic              uncorrectable
);

  logic reset_active;

  assign reset_active = !reset_n;

  // round robin arbiter
  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic       read;

  always_comb begin
    grant_lane = last_lane;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(unsigned'(int'(last_lane) + offset))]) begin
        grant_lane = 2'(unsigned'(int'(last_lane) + offset));
      end
    end
  end

  assign read = |request;
  assign grant = read ? 4'b0001 << grant_lane : 4'b0000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_lane <= 2'd3;
    end else if (read) begin
      last_lane <= grant_lane;
    end
  end

  // two macros side by side
  logic         sram_enable;
  logic [7:0]   sram_row;
  logic [255:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable = read | write;
  assign sram_row = write ? write_row : request_row[grant_lane];
  assign sram_write_data = {23'd0, write_word};

  cde_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write),
    .addr  (sram_row),
    .wdata (sram_write_data[127:0]),
    .rdata (sram_read_data[127:0])
  );

  cde_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write),
    .addr  (sram_row),
    .wdata (sram_write_data[255:128]),
    .rdata (sram_read_data[255:128])
  );

  // read issued
  logic       read_valid;
  logic [1:0] read_lane;
  logic [2:0] read_thread;
  logic       read_gen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= grant_lane;
    read_thread <= request_thread[grant_lane];
    read_gen <= request_gen[grant_lane];
  end

  // read data register
  logic         data_clk;
  logic         data_valid;
  logic [1:0]   data_lane;
  logic [2:0]   data_thread;
  logic         data_gen;
  logic [232:0] data_word;

  cde_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (read_valid),
    .hold_open   (reset_active),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= sram_read_data[232:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_lane <= read_lane;
    data_thread <= read_thread;
    data_gen <= read_gen;
  end

  // check and correct
  logic [223:0] decoded_data;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;

  cde_store_secded_decoder u_decoder (
    .word          (data_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  // corrected data register
  logic return_clk;

  cde_clock_gate u_return_gate (
    .clk_in      (clk),
    .enable      (data_valid),
    .hold_open   (reset_active),
    .test_enable (scan_en),
    .clk_out     (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_word <= {decoded_uncorrectable, data_gen, data_thread, decoded_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      return_valid <= data_valid;
      corrected <= data_valid & decoded_corrected;
      uncorrectable <= data_valid & decoded_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    return_lane <= data_lane;
  end

`ifndef SYNTHESIS
  // assertions wait for a reset that has lasted four cycles, because flops
  // can start at any value: a reset that comes through a chain of registers
  // (up to four from a top pin to a lane) can first pass a shorter false one,
  // made of their random first values, that ends before the real one arrives
  logic [2:0] reset_cycles = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  read_during_write: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(read && write));
`endif

endmodule
