`timescale 1ns/1ps

package cde_tb_pkg;

  // sensor stimulus, set by the testbench and read by the sensor model
  logic       droop = 1'b0;
  logic [9:0] temperature = 10'd0;
  int         temperature_interval = 24;

endpackage
