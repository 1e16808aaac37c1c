// Adder that subtracts when asked, as one carry chain
//
// sum = a + b, or a - b with subtract high. Yosys maps a subtraction whose
// choice is a signal to an XOR in front of the adder, one LUT per bit, so the
// chain is built from CCU2C cells here, with subtract on the C input of every
// half, as the Yosys map does for a fixed subtraction. The first carry-in is
// subtract, which nextpnr feeds into the chain.

`default_nettype none

`ifdef SYNTHESIS
// The ECP5 carry cell, which the Yosys black-box library of this version does
// not declare
(* blackbox *)
module CCU2C (
  input  wire CIN,
  input  wire A0, B0, C0, D0, A1, B1, C1, D1,
  output wire S0, S1, COUT
);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";
endmodule
`endif

module fit_addsub #(
  parameter int W = 16
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         subtract,
  output logic [W-1:0] sum
);

`ifdef SYNTHESIS
  localparam int PAIRS = (W + 1) / 2;

  logic [2*PAIRS-1:0] a_even, b_even, sum_even;
  logic [PAIRS:0]     carry;

  assign a_even   = (2*PAIRS)'(a);
  assign b_even   = (2*PAIRS)'(b);
  assign carry[0] = subtract;
  assign sum      = sum_even[W-1:0];

  // each half gives a ^ b ^ subtract with D high and generates from a
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    CCU2C #(
      .INIT0     (16'h96AA),
      .INIT1     (16'h96AA),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) chain (
      .CIN  (carry[i]),
      .A0   (a_even[2*i]),
      .B0   (b_even[2*i]),
      .C0   (subtract),
      .D0   (1'b1),
      .A1   (a_even[2*i+1]),
      .B1   (b_even[2*i+1]),
      .C1   (subtract),
      .D1   (1'b1),
      .S0   (sum_even[2*i]),
      .S1   (sum_even[2*i+1]),
      .COUT (carry[i+1])
    );
  end
`else
  assign sum = a + (b ^ {W{subtract}}) + W'(subtract);
`endif

endmodule

`default_nettype wire
