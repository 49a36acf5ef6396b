module cde_store_secded_decoder (
  input  logic [232:0] word,
  output logic [223:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  function automatic logic [7:0] data_position(input int index);
    int count;
    data_position = 8'd0;
    count = 0;
    for (int position = 3; position < 233; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = 8'(position);
        end
        count++;
      end
    end
  endfunction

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

  logic [7:0] syndrome;
  logic       parity;
  logic       position_valid;

  for (genvar k = 0; k < 8; k++) begin : g_syndrome
    localparam logic [223:0] COVER = cover_mask(k);
    assign syndrome[k] = word[224 + k] ^ (^(word[223:0] & COVER));
  end

  assign parity = ^word;
  assign position_valid = syndrome <= 8'd232;

  // the flip is not qualified by parity, to keep it off the critical path
  for (genvar i = 0; i < 224; i++) begin : g_correct
    localparam logic [7:0] POSITION = data_position(i);
    assign data[i] = word[i] ^ (syndrome == POSITION);
  end

  // odd parity with a syndrome past the last position is a triple error
  assign corrected = parity & position_valid;
  assign uncorrectable = parity ? !position_valid : (syndrome != 8'd0);

endmodule
