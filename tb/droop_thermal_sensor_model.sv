`timescale 1ns/1ps

module droop_thermal_sensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic [7:0] CFG,
  output logic       DROOP,
  output logic [9:0] TEMP,
  output logic       TVALID
);

  int interval_count = 0;

  always @(posedge CLK) begin
    DROOP <= cde_tb_pkg::droop;
  end

  // temperature samples while enabled
  // TEMP carries CFG folded in, so that a wrong CFG shows up in the captured value
  always @(posedge CLK) begin
    if (!EN) begin
      interval_count <= 0;
      TVALID <= 1'b0;
    end else if (interval_count >= cde_tb_pkg::temperature_interval - 1) begin
      interval_count <= 0;
      TVALID <= 1'b1;
      TEMP <= cde_tb_pkg::temperature ^ {2'b00, CFG};
    end else begin
      interval_count <= interval_count + 1;
      TVALID <= 1'b0;
    end
  end

endmodule
