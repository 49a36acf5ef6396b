module cde_exit_combine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      lane_report_valid,
  input  logic [3:0][2:0] lane_report_thread,
  input  logic [3:0][2:0] lane_report_tag,
  input  logic [3:0][4:0] lane_report_status,

  input  logic [7:0]      entry_free,

  output logic [3:0]      report_valid,
  output logic [3:0][2:0] report_thread,
  output logic [3:0][2:0] report_tag,
  output logic [3:0][4:0] report_status,
  output logic [3:0][7:0] report_entry,

  output logic [7:0]      kill
);

  logic [7:0] hit;

  // combine input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= lane_report_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_thread <= lane_report_thread;
    report_tag <= lane_report_tag;
    report_status <= lane_report_status;
  end

  // The dispatcher counts reports by entry, so the tags are decoded ahead of
  // the register to keep the decode off its pose-table update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_entry <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        report_entry[lane] <= lane_report_valid[lane] ? 8'(1) << lane_report_tag[lane] : 8'd0;
      end
    end
  end

  // tag compare and four-way or
  always_comb begin
    hit = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (report_valid[lane] && report_status[lane][0] && report_tag[lane] == 3'(entry)) begin
          hit[entry] = 1'b1;
        end
      end
    end
  end

  // kill register, which is also the pose table's killed bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= '0;
    end else begin
      kill <= (kill | hit) & ~entry_free;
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

  // an entry with a report in the combine register cannot be complete
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      free_without_report: assert ((hit & entry_free) == '0);
    end
  end
`endif

endmodule
