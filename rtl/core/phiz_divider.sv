// Unsigned restoring divider of the phi-z fitter, STEP_BITS quotient bits a cycle
//
// The first STEP_BITS steps are taken with the load, so the quotient is
// complete QUO_W / STEP_BITS cycles after start (done is high in that cycle)
// and a new start may come in that same cycle. The quotient is then held. The
// high part of the dividend must be below the divisor, or overflow is set and
// the quotient is not valid. A zero divisor always overflows. QUO_W must be a
// multiple of STEP_BITS.

`default_nettype none

module phiz_divider #(
  parameter int NUM_W     = 36,
  parameter int DEN_W     = 24,
  parameter int QUO_W     = 14,
  parameter int STEP_BITS = 1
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

  localparam int CYCLES  = QUO_W / STEP_BITS;
  localparam int COUNT_W = $clog2(CYCLES + 1);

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

  // {remainder, quotient bits} after STEP_BITS steps on the top bits of bits_in
  function automatic logic [DEN_W+STEP_BITS-1:0] steps(input logic [DEN_W-1:0] remainder,
                                                       input logic [QUO_W-1:0] bits_in,
                                                       input logic [DEN_W-1:0] by);
    logic [DEN_W:0]       one;
    logic [STEP_BITS-1:0] found;
    found = '0;
    for (int i = 0; i < STEP_BITS; i++) begin
      one       = step(remainder, bits_in[QUO_W-1-i], by);
      remainder = one[DEN_W:1];
      found     = STEP_BITS'({found, one[0]});
    end
    return {remainder, found};
  endfunction

  logic [DEN_W+STEP_BITS-1:0] first, next;

  assign first = steps(DEN_W'(numerator >> QUO_W), QUO_W'(numerator), denominator);
  assign next  = steps(partial, low, divisor);
  assign done  = left == COUNT_W'(1);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      left <= '0;
    end else if (start) begin
      left <= COUNT_W'(CYCLES);
    end else if (left != '0) begin
      left <= left - 1'b1;
    end

    if (start) begin
      divisor  <= denominator;
      overflow <= (numerator >> QUO_W) >= NUM_W'(denominator);
      partial  <= first[DEN_W+STEP_BITS-1:STEP_BITS];
      quotient <= QUO_W'(first[STEP_BITS-1:0]);
      low      <= QUO_W'(numerator << STEP_BITS);
    end else if (left > COUNT_W'(1)) begin
      partial  <= next[DEN_W+STEP_BITS-1:STEP_BITS];
      quotient <= {quotient[QUO_W-STEP_BITS-1:0], next[STEP_BITS-1:0]};
      low      <= low << STEP_BITS;
    end
  end

endmodule

`default_nettype wire
