module cde_lane_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 24
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = A_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  // sign extension of every partial product folded into one constant
  function automatic logic [WIDTH-1:0] extension();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int d = 0; d < DIGITS; d++)
      value = value - (WIDTH'(1) << (B_WIDTH + 2*d));
    return value;
  endfunction

  logic signed [A_WIDTH-1:0] a_q;
  logic signed [B_WIDTH-1:0] b_q;

  // operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // radix-4 booth partial products
  logic [WIDTH-1:0] row [ROWS];

  always_comb begin
    logic [A_WIDTH:0] bits;
    logic [WIDTH-1:0] corrections;
    bits = {a_q, 1'b0};
    corrections = extension();
    for (int d = 0; d < DIGITS; d++) begin
      logic             one;
      logic             two;
      logic             negative;
      logic [B_WIDTH:0] selected;
      logic [B_WIDTH:0] partial;
      one = bits[2*d+1] ^ bits[2*d];
      two = (bits[2*d+2] && !bits[2*d+1] && !bits[2*d]) || (!bits[2*d+2] && bits[2*d+1] && bits[2*d]);
      negative = bits[2*d+2];
      selected = one ? {b_q[B_WIDTH-1], b_q} : (two ? {b_q, 1'b0} : '0);
      partial = selected ^ {(B_WIDTH+1){negative}};
      row[d] = WIDTH'({!partial[B_WIDTH], partial[B_WIDTH-1:0]}) << (2*d);
      corrections[2*d] = negative;
    end
    row[DIGITS] = corrections;
  end

  // carry-save tree down to two rows
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] level [ROWS];
    int               count;
    level = row;
    count = ROWS;
    while (count > 2) begin
      int next;
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = level[r];
        y = level[r+1];
        z = level[r+2];
        level[next] = x ^ y ^ z;
        level[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int r = (count / 3) * 3; r < count; r++) begin
        level[next] = level[r];
        next += 1;
      end
      count = next;
    end
    sum_q <= level[0];
    carry_q <= level[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
