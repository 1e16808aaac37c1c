// Edge clock divider, simulation model
// CDIVX rises on the first CLKI rising edge after RST is released. ALIGNWD
// holds the output for one more CLKI cycle, which slips the word by one eclk.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  localparam integer HALF = DIV == "4.0" ? 2 : 1;

  integer count;
  reg     align_seen;

  initial begin
    if (DIV != "2.0" && DIV != "4.0") begin
      $display("CLKDIVF %m: DIV %s is not modelled", DIV);
      $finish;
    end
    CDIVX      = 1'b0;
    count      = 0;
    align_seen = 1'b0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX      <= 1'b0;
      count      <= 0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen)
        count <= count;
      else if (count == 0) begin
        CDIVX <= ~CDIVX;
        count <= HALF - 1;
      end else
        count <= count - 1;
    end

endmodule

`default_nettype wire
