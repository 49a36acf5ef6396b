module cde_lane_bank #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  cde_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (load),
    .hold_open   (reset),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  // no reset: contents are written before they are read
  always_ff @(posedge gated_clk) begin
    value <= data;
  end

endmodule
