module cde_lane_link_store (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [6:0]   write_node,
  input  logic [223:0] write_data,
  input  logic [7:0]   flip_a_bit,
  input  logic         flip_a_enable,
  input  logic [7:0]   flip_b_bit,
  input  logic         flip_b_enable,

  input  logic         read_enable,
  input  logic [6:0]   read_node,
  output logic [223:0] read_data,
  output logic         read_error
);

  // parity, then the injected flips
  logic [7:0]   parity;
  logic [255:0] flip_mask;
  logic [255:0] write_word;

  always_comb begin
    for (int g = 0; g < 8; g++)
      parity[g] = ^write_data[28*g +: 28];
    flip_mask = '0;
    if (flip_a_enable)
      flip_mask[flip_a_bit] = 1'b1;
    if (flip_b_enable)
      flip_mask[flip_b_bit] = flip_mask[flip_b_bit] ^ 1'b1;
    write_word = {24'd0, parity, write_data} ^ {24'd0, flip_mask[231:0]};
  end

  // node index bit 6 selects the macro
  logic [1:0]   enable;
  logic [5:0]   row;
  logic [255:0] macro_data [2];
  logic         read_high;

  assign row = write_valid ? write_node[5:0] : read_node[5:0];
  assign enable[0] = write_valid ? !write_node[6] : read_enable && !read_node[6];
  assign enable[1] = write_valid ? write_node[6] : read_enable && read_node[6];

  for (genvar b = 0; b < 2; b++) begin : g_macro
    cde_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (enable[b]),
      .we    (write_valid),
      .addr  (row),
      .wdata (write_word),
      .rdata (macro_data[b])
    );
  end

  always_ff @(posedge clk) begin
    read_high <= read_node[6];
  end

  // parity check on every read
  logic [255:0] read_word;
  logic [7:0]   parity_fail;

  assign read_word = read_high ? macro_data[1] : macro_data[0];
  assign read_data = read_word[223:0];

  always_comb begin
    for (int g = 0; g < 8; g++)
      parity_fail[g] = (^read_word[28*g +: 28]) != read_word[224 + g];
  end

  assign read_error = |parity_fail;

endmodule
