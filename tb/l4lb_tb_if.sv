// ============================================================================
// l4lb_tb_if.sv : testbench handle on the clock and driver
// ============================================================================

`timescale 1ns / 1ps

interface l4lb_tb_if (
  input logic clk,
  input logic desc_valid
);
endinterface
