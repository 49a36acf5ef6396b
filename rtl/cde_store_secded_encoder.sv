module cde_store_secded_encoder (
  input  logic [223:0] data,
  output logic [8:0]   check
);

  // codeword positions 1 to 232, check bits at the powers of two
  function automatic logic [223:0] cover_mask(input int k);
    int index;
    cover_mask = '0;
    index = 0;
    for (int position = 3; position < 233; position++) begin
      if ((position & (position - 1)) != 0) begin
        cover_mask[index] = 1'((position >> k) & 1);
        index++;
      end
    end
  endfunction

  // overall parity folded onto the data bits whose position has even weight
  function automatic logic [223:0] parity_mask();
    int index;
    logic [7:0] code;
    parity_mask = '0;
    index = 0;
    for (int position = 3; position < 233; position++) begin
      if ((position & (position - 1)) != 0) begin
        code = 8'(position);
        parity_mask[index] = ~^code;
        index++;
      end
    end
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_check
    localparam logic [223:0] COVER = cover_mask(k);
    assign check[k] = ^(data & COVER);
  end

  localparam logic [223:0] PARITY_COVER = parity_mask();

  assign check[8] = ^(data & PARITY_COVER);

endmodule
