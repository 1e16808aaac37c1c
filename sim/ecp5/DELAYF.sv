// Dynamic input delay, simulation model
// One tap is 25 ps and there are 128 taps. LOADN low reloads DEL_VALUE. Each
// rising edge of MOVE steps the delay, up when DIRECTION is low and down when
// it is high. CFLAG is high when the next step in the present direction would
// leave the range.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// Tap 0 is a zero delay on purpose.
/* verilator lint_off ZERODLY */

`timescale 1ns / 1ps
`default_nettype none

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  localparam real    STEP_NS  = 0.025;
  localparam integer LAST_TAP = 127;

  integer tap;

  initial begin
    Z   = 1'b0;
    tap = DEL_VALUE;
  end

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < LAST_TAP)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = DIRECTION ? tap == 0 : tap == LAST_TAP;

  always @(A) Z <= #(tap * STEP_NS) A;

endmodule

`default_nettype wire
