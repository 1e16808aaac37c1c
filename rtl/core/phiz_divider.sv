// Unsigned restoring divider of the phi-z fitter, one quotient bit a cycle
//
// The first step is taken with the load, so the quotient is complete QUO_W
// cycles after start (done is high in that cycle) and a new start may come in
// that same cycle. The quotient is then held. The high part of the dividend
// must be below the divisor, or overflow is set and the quotient is not
// valid. A zero divisor always overflows.

`default_nettype none

module phiz_divider #(
  parameter int NUM_W = 36,
  parameter int DEN_W = 24,
  parameter int QUO_W = 14
) (
  input  logic             clk_eng,
  input  logic             rst_eng,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             done,
  output logic [QUO_W-1:0] quotient,
  output logic             overflow
);

  localparam int COUNT_W = $clog2(QUO_W + 1);

  logic [DEN_W-1:0]   divisor, partial;
  logic [QUO_W-1:0]   low;
  logic [COUNT_W-1:0] left;

  // {remainder, quotient bit} of one step, the remainder being below the divisor
  function automatic logic [DEN_W:0] step(input logic [DEN_W-1:0] remainder, input logic bit_in,
                                          input logic [DEN_W-1:0] by);
    logic [DEN_W:0]   shifted;
    logic [DEN_W+1:0] difference;
    shifted    = {remainder, bit_in};
    difference = {1'b0, shifted} - {2'b0, by};
    if (difference[DEN_W+1])
      return {shifted[DEN_W-1:0], 1'b0};
    return {difference[DEN_W-1:0], 1'b1};
  endfunction

  logic [DEN_W:0] first, next;

  assign first = step(DEN_W'(numerator >> QUO_W), numerator[QUO_W-1], denominator);
  assign next  = step(partial, low[QUO_W-1], divisor);
  assign done  = left == COUNT_W'(1);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      left <= '0;
    end else if (start) begin
      left <= COUNT_W'(QUO_W);
    end else if (left != '0) begin
      left <= left - 1'b1;
    end

    if (start) begin
      divisor  <= denominator;
      overflow <= (numerator >> QUO_W) >= NUM_W'(denominator);
      partial  <= first[DEN_W:1];
      quotient <= QUO_W'(first[0]);
      low      <= QUO_W'(numerator << 1);
    end else if (left > COUNT_W'(1)) begin
      partial  <= next[DEN_W:1];
      quotient <= {quotient[QUO_W-2:0], next[0]};
      low      <= low << 1;
    end
  end

endmodule

`default_nettype wire
