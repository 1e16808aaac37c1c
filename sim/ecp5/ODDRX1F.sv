// 2:1 output gearing, simulation model
// D0 leaves while SCLK is high and D1 while it is low.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  reg second;

  initial begin
    second = 1'b0;
    Q      = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q      <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q      <= D0;
      second <= D1;
    end else
      Q <= second;

endmodule

`default_nettype wire
