module cde_store_crossbar (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0]        bank_valid,
  input  logic [3:0][1:0]   bank_lane,
  input  logic [3:0][228:0] bank_word,
  input  logic              link_valid,
  input  logic [255:0]      link_word,
  output logic [3:0]        ret_valid,
  output logic [3:0][255:0] ret_data
);

  logic [3:0] lane_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 4'd0;
    end else begin
      ret_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]   select;
    logic [255:0] word;
    logic         lane_clk;
    logic [255:0] data_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_select
      assign select[bank] = bank_valid[bank] && bank_lane[bank] == 2'(lane);
    end

    // link beats go to every lane
    assign word = (link_valid ? link_word : 256'd0)
                | (select[0] ? {27'd0, bank_word[0]} : 256'd0)
                | (select[1] ? {27'd0, bank_word[1]} : 256'd0)
                | (select[2] ? {27'd0, bank_word[2]} : 256'd0)
                | (select[3] ? {27'd0, bank_word[3]} : 256'd0);

    assign lane_valid[lane] = link_valid || select != 4'd0;

    // return register, loaded only with a return
    cde_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (lane_valid[lane]),
      .hold_open   (!reset_n),
      .test_enable (scan_en),
      .clk_out     (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= word;
    end

    assign ret_data[lane] = data_q;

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

    one_return_per_lane: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $onehot0({link_valid, select}));
`endif
  end

endmodule
