// 1:2 input gearing, simulation model
// Q0 is the rising-edge sample and Q1 the falling-edge sample after it, both
// presented on the next SCLK rising edge, so Q0 is the older bit.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_sample;
  reg fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

endmodule

`default_nettype wire
