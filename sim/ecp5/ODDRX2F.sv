// 4:1 output gearing on an edge clock, simulation model
// The word taken on an SCLK rising edge leaves from the next ECLK falling
// edge, D0 first, one bit per ECLK edge. SCLK must come from a CLKDIVF on the
// same ECLK.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

`timescale 1ns / 1ps
`default_nettype none

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  reg [3:0] word;
  reg [3:0] shift;
  reg       loaded;
  reg       started;

  initial begin
    word    = 4'b0;
    shift   = 4'b0;
    loaded  = 1'b0;
    started = 1'b0;
    Q       = 1'b0;
  end

  // loaded and started differ for one half ECLK cycle after each SCLK edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      word   <= 4'b0;
      loaded <= 1'b0;
    end else begin
      word   <= {D3, D2, D1, D0};
      loaded <= ~loaded;
    end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      Q       <= 1'b0;
      shift   <= 4'b0;
      started <= 1'b0;
    end else if (loaded != started) begin
      Q       <= word[0];
      shift   <= {1'b0, word[3:1]};
      started <= loaded;
    end else begin
      Q       <= shift[0];
      shift   <= {1'b0, shift[3:1]};
    end

endmodule

`default_nettype wire
