module cde_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic hold_open,
  input  logic test_enable,
  output logic clk_out
);

  // hold_open is the domain's reset, so gated registers still see it
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable | hold_open),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
