module cde_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_word,
  output logic        space,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,

  output logic        sent,
  output logic        sent_collision
);

  localparam int DEPTH = 4;

  logic [31:0] slot_q [DEPTH];
  logic [2:0]  count_q;
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic        push_west_q;
  logic [31:0] word_west_q;
  logic        push_east_q;
  logic [31:0] word_east_q;
  logic        space_q;
  logic        output_free;
  logic        waiting;
  logic        store;
  logic [2:0]  count_next;

  // The dispatcher sits at the west pins and the port at the east pins, so a
  // word is registered beside the dispatcher and again beside the port. space
  // counts the words in both registers, which keeps every push inside the
  // slots, and four slots keep one word a cycle moving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_west_q <= 1'b0;
      push_east_q <= 1'b0;
    end else begin
      push_west_q <= push;
      push_east_q <= push_west_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_west_q <= '0;
      word_east_q <= '0;
    end else begin
      if (push) begin
        word_west_q <= push_word;
      end
      if (push_west_q) begin
        word_east_q <= word_west_q;
      end
    end
  end

  // Every next state is worked out for both values of result_ready, which
  // then only selects, because it arrives late and goes straight to these
  // flops instead of through a flop first (a registered ready would make
  // result_valid fall before a transfer).
  assign output_free = !result_valid || result_ready;
  assign waiting = count_q != 3'd0;
  assign store = push_east_q && (waiting || !output_free);

  assign space = space_q;
  assign sent = result_valid && result_ready;
  assign sent_collision = sent && result_data[8];

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (output_free) begin
      result_valid <= waiting || push_east_q;
      result_data <= waiting ? slot_q[head_q] : word_east_q;
    end
  end

  // The tail slot is always free, so it is written on every push and only
  // the tail pointer depends on result_ready.
  always_ff @(posedge clk) begin
    if (push_east_q) begin
      slot_q[tail_q] <= word_east_q;
    end
  end

  assign count_next = output_free ? count_q + 3'(push_east_q && waiting) - 3'(waiting)
                                  : count_q + 3'(push_east_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      space_q <= 1'b1;
    end else begin
      count_q <= count_next;
      if (output_free) begin
        head_q <= head_q + 2'(waiting);
      end
      tail_q <= tail_q + 2'(store);
      space_q <= count_next + 3'(push) + 3'(push_west_q) < 3'(DEPTH);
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
      push_with_space: assert (!push || space);
      store_with_room: assert (!store || count_q != 3'(DEPTH));
    end
  end
`endif

endmodule
