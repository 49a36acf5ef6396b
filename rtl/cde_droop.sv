module cde_droop (
  input  logic clk,
  input  logic rst_n,
  input  logic droop,
  input  logic response_enable,
  output logic stall,
  output logic droop_rise
);

  logic droop_q;
  logic droop_prev_q;

  // sample the sensor pin with no logic ahead of the flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      droop_q <= 1'b0;
      droop_prev_q <= 1'b0;
    end else begin
      droop_q <= droop;
      droop_prev_q <= droop_q;
    end
  end

  // the lanes register stall once more, so no station may be added here
  assign stall = droop_q & response_enable;
  assign droop_rise = droop_q & ~droop_prev_q;

endmodule
