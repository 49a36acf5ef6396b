module cde_job_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [172:0] job_beat,

  input  logic         admit,
  input  logic         finish_only,

  output logic         head_valid,
  output logic [172:0] head_beat,
  input  logic         head_pop,

  output logic         idle
);

  localparam int DEPTH = 3;
  localparam int FIRST = 171;
  localparam int LAST = 172;

  logic         valid_q;
  logic         ready_seen_q;
  logic [172:0] beat_q;
  logic         push;

  logic [172:0]     slot_beat [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [1:0]       count_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [2:0]       count_next;

  logic open_q;
  logic open_next;
  logic room;
  logic ready_next;

  // port registers
  always_ff @(posedge clk) begin
    beat_q <= job_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q <= job_valid;
      ready_seen_q <= job_ready;
    end
  end

  assign push = valid_q && ready_seen_q;

  // skid slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    cde_clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      (push && write_q == 2'(slot)),
      .hold_open   (!rst_n),
      .test_enable (scan_en),
      .clk_out     (slot_clk[slot])
    );

    logic [172:0] beat_stored_q;

    always_ff @(posedge slot_clk[slot]) begin
      beat_stored_q <= beat_q;
    end

    assign slot_beat[slot] = beat_stored_q;
  end

  assign head_valid = count_q != 2'd0;
  assign head_beat = slot_beat[read_q];
  assign count_next = 3'(count_q) + 3'(push) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      count_q <= count_next[1:0];
      if (push) begin
        write_q <= (write_q == 2'(DEPTH - 1)) ? 2'd0 : write_q + 2'd1;
      end
      if (head_pop) begin
        read_q <= (read_q == 2'(DEPTH - 1)) ? 2'd0 : read_q + 2'd1;
      end
    end
  end

  // pose open at the port, counting accepted beats only
  always_comb begin
    open_next = open_q;
    if (push) begin
      if (beat_q[FIRST] || open_q) begin
        open_next = !beat_q[LAST];
      end
    end
  end

  // Ready is decided a cycle ahead, so it leaves room for the beat that the
  // current ready may still bring. While a tree load waits, only beats of an
  // open pose are taken, and ready then rises only after a cycle without it,
  // so that no first beat of a new pose slips in.
  assign room = count_next + 3'(job_ready) < 3'(DEPTH);
  assign ready_next = room && (admit || (finish_only && open_next && !job_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      open_q <= 1'b0;
    end else begin
      job_ready <= ready_next;
      open_q <= open_next;
    end
  end

  assign idle = !push && count_q == 2'd0 && !job_ready && !open_q;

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
      pop_with_beat: assert (!head_pop || head_valid);
      push_with_room: assert (!push || count_q != 2'(DEPTH) || head_pop);
    end
  end
`endif

endmodule
