module cde_store_request_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [13:0] in_request,
  input  logic        grant,
  output logic        head_valid,
  output logic [13:0] head_request
);

  logic [3:0][13:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             empty;
  logic             push;
  logic             pop;

  // bypass when empty
  assign empty = count == 3'd0;
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_request = empty ? in_request : entry[read_pointer];

  assign push = in_valid && !(empty && grant);
  assign pop = grant && !empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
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
    if (!reset_n) begin
      if (reset_cycles != 3'd7)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3)
        reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(push && !pop && count == 3'd4));
  grant_without_request: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(grant && !head_valid));
`endif

endmodule
