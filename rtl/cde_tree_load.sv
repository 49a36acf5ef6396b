module cde_tree_load (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tree_valid,
  output logic         tree_ready,
  input  logic [236:0] tree_beat,

  input  logic         drained,
  input  logic         load_busy,

  output logic         load_valid,
  output logic [255:0] load_data,

  output logic         tree_loaded,
  output logic         hold_jobs,
  output logic         finish_only
);

  localparam int FIRST = 235;
  localparam int LAST = 236;

  // Cycles after the last beat before load_busy can show its writes: the
  // node store's input and output registers and the register here.
  localparam logic [2:0] SETTLE = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    LOAD,
    FINISH
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic         valid_q;
  logic         ready_seen_q;
  logic [236:0] beat_q;
  logic         busy_q;
  logic [2:0]   settle_q;
  logic [2:0]   settle_next;
  logic         ready_next;
  logic         loaded_next;
  logic         accept;
  logic         forward;

  // port registers
  always_ff @(posedge clk) begin
    beat_q <= tree_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      valid_q <= tree_valid;
      ready_seen_q <= tree_ready;
      busy_q <= load_busy;
    end
  end

  assign accept = valid_q && ready_seen_q;

  // Outside a load, a waiting beat is seen in the port register before it
  // is taken. The source holds it, so a stray beat is taken by a one-cycle
  // ready and dropped, and a first beat waits until the engine has drained.
  always_comb begin
    state_next = state_q;
    ready_next = 1'b0;
    loaded_next = tree_loaded;
    settle_next = (settle_q == 3'd0) ? 3'd0 : settle_q - 3'd1;
    forward = 1'b0;
    case (state_q)
      IDLE: begin
        if (valid_q && !accept && !tree_ready) begin
          if (beat_q[FIRST]) begin
            state_next = DRAIN;
          end else begin
            ready_next = 1'b1;
          end
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = LOAD;
          ready_next = 1'b1;
        end
      end
      LOAD, FINISH: begin
        if (state_q == LOAD) begin
          ready_next = 1'b1;
        end else if (settle_q == 3'd0 && !busy_q) begin
          state_next = IDLE;
          loaded_next = 1'b1;
        end
        // a beat taken just after the last one is dropped unless it starts a new load
        if (accept && (state_q == LOAD || beat_q[FIRST])) begin
          forward = 1'b1;
          state_next = LOAD;
          ready_next = 1'b1;
          if (beat_q[FIRST]) begin
            loaded_next = 1'b0;
          end
          if (beat_q[LAST]) begin
            state_next = FINISH;
            ready_next = 1'b0;
            settle_next = SETTLE;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      tree_ready <= 1'b0;
      tree_loaded <= 1'b0;
      settle_q <= '0;
    end else begin
      state_q <= state_next;
      tree_ready <= ready_next;
      tree_loaded <= loaded_next;
      settle_q <= settle_next;
    end
  end

  // to the node store, straight from the port register
  assign load_valid = forward;
  assign load_data = {19'd0, beat_q};

  assign hold_jobs = state_q != IDLE;
  assign finish_only = state_q == DRAIN;

endmodule
