// Fixed input delay, simulation model (25 ps a tap)

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  localparam real STEP_NS = 0.025;

  initial Z = 1'b0;

  always @(A) Z <= #(DEL_VALUE * STEP_NS) A;

endmodule

`default_nettype wire
