// ports only: the sensor is a hard macro, and VDDA and VSS are in its LEF and Liberty
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module droop_thermal_sensor (
  input        CLK,
  input        EN,
  input  [7:0] CFG,
  output       DROOP,
  output [9:0] TEMP,
  output       TVALID
);
endmodule
