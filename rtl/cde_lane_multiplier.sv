module cde_lane_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 24
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = A_WIDTH / 2;
  localparam int HIGH = A_WIDTH - LOW;

  logic signed [A_WIDTH-1:0]     a_q;
  logic signed [B_WIDTH-1:0]     b_q;
  logic signed [LOW+B_WIDTH:0]   low_q;
  logic signed [HIGH+B_WIDTH-1:0] high_q;

  // operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // two half products, summed in the second stage
  always_ff @(posedge clk) begin
    low_q <= $signed({1'b0, a_q[LOW-1:0]}) * b_q;
    high_q <= $signed(a_q[A_WIDTH-1:LOW]) * b_q;
  end

  always_ff @(posedge clk) begin
    product <= ((A_WIDTH+B_WIDTH)'(high_q) <<< LOW) + (A_WIDTH+B_WIDTH)'(low_q);
  end

endmodule
