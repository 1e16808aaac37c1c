// 1:4 input gearing on an edge clock, simulation model
// D is sampled on both ECLK edges. On each SCLK rising edge the last four
// samples, up to the ECLK rising edge that coincides with it, appear on Q0 to
// Q3 with Q0 the oldest. SCLK must come from a CLKDIVF on the same ECLK.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  reg [3:0] samples;

  initial begin
    samples          = 4'b0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) samples <= 4'b0;
    else     samples <= {samples[2:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q0, Q1, Q2, Q3} <= samples;

endmodule

`default_nettype wire
