module cde_passthrough #(
  parameter int WIDTH = 552
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // no reset: the fabric keeps its own valid bits low while the stages flush
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
