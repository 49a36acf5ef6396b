module cde_store_load_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [234:0] load_beat,
  input  logic [28:0]  inject,
  output logic         busy,
  output logic [3:0]   write,
  output logic [7:0]   write_row,
  output logic [232:0] write_word,
  output logic         link_valid,
  output logic [255:0] link_word
);

  logic [223:0] node;
  logic [9:0]   index;
  logic         link;

  assign node = load_beat[223:0];
  assign index = load_beat[233:224];
  assign link = load_beat[234];

  // inject fields
  logic [7:0] bit_a;
  logic [7:0] bit_b;
  logic       inject_match;
  logic       flip_a;
  logic       flip_b;

  assign bit_a = inject[18:11];
  assign bit_b = inject[26:19];
  assign inject_match = inject[10] == link && inject[9:0] == index;
  assign flip_a = inject[27] & inject_match;
  assign flip_b = inject[28] & inject_match;

  // environment node: encode, then flip the stored word
  logic [8:0]   check;
  logic [232:0] flip_mask;
  logic [232:0] environment_word;

  cde_store_secded_encoder u_encoder (
    .data  (node),
    .check (check)
  );

  always_comb begin
    for (int position = 0; position < 233; position++) begin
      flip_mask[position] = (flip_a && bit_a == 8'(position)) ^ (flip_b && bit_b == 8'(position));
    end
  end

  assign environment_word = {check, node} ^ flip_mask;

  // link node: return word with the load flag
  logic [255:0] link_return;

  assign link_return = {1'b0, flip_b, bit_b, flip_a, bit_a, index[6:0], 1'b1, 5'd0, node};

  // write stage
  logic         stage_clk;
  logic         stage_valid;
  logic         stage_link;
  logic [9:0]   stage_index;
  logic [255:0] stage_word;

  cde_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (load_valid),
    .hold_open   (!reset_n),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_link <= link;
    stage_index <= index;
    stage_word <= link ? link_return : {23'd0, environment_word};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load_valid;
    end
  end

  assign busy = stage_valid;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign write[bank] = stage_valid && !stage_link && stage_index[1:0] == 2'(bank);
  end

  assign write_row = stage_index[9:2];
  assign write_word = stage_word[232:0];
  assign link_valid = stage_valid && stage_link;
  assign link_word = stage_word;

endmodule
