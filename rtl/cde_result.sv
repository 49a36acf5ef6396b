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

  localparam int DEPTH = 2;

  logic [31:0] slot_q [DEPTH];
  logic [1:0]  count_q;
  logic        head_q;
  logic        tail_q;
  logic        output_free;
  logic        waiting;
  logic        store;

  // Every next state is worked out for both values of result_ready, which
  // then only selects, because it arrives late and goes straight to these
  // flops instead of through a flop first (a registered ready would make
  // result_valid fall before a transfer).
  assign output_free = !result_valid || result_ready;
  assign waiting = count_q != 2'd0;
  assign store = push && (waiting || !output_free);

  assign space = count_q != 2'(DEPTH);
  assign sent = result_valid && result_ready;
  assign sent_collision = sent && result_data[8];

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (output_free) begin
      result_valid <= waiting || push;
      result_data <= waiting ? slot_q[head_q] : push_word;
    end
  end

  // The tail slot is always free, so it is written on every push and only
  // the tail pointer depends on result_ready.
  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[tail_q] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      if (output_free) begin
        count_q <= count_q + 2'(push && waiting) - 2'(waiting);
        head_q <= head_q ^ waiting;
      end else begin
        count_q <= count_q + 2'(push);
      end
      tail_q <= tail_q ^ store;
    end
  end

`ifndef SYNTHESIS
  // assertions wait for a seen reset, because flops can start at any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      push_with_space: assert (!push || space);
    end
  end
`endif

endmodule
