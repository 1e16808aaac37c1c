// Unsigned restoring divider, one or two quotient bits per cycle
//
// The dividend is split into a high part and the low QUO_W bits. The high
// part must be below the divisor or the quotient does not fit, and that test
// is made on the registered operands during the first step, so a zero
// divisor always reports overflow. With STEP_BITS = 2 each step compares the
// shifted remainder with one, two and three times the divisor in parallel.
// The quotient is truncated and the remainder kept, so the caller can round.

`default_nettype none

module fit_divider #(
  parameter int NUM_W     = 48,
  parameter int DEN_W     = 32,
  parameter int QUO_W     = 24,
  parameter int STEP_BITS = 1
) (
  input  logic             clk_eng,
  input  logic             rst_eng,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [QUO_W-1:0] quotient,
  output logic [DEN_W-1:0] remainder,
  output logic             overflow
);

  localparam int HIGH_W  = (NUM_W > QUO_W) ? NUM_W - QUO_W : 1;
  localparam int CMP_W   = (HIGH_W > DEN_W) ? HIGH_W : DEN_W;
  localparam int STEPS   = QUO_W / STEP_BITS;
  localparam int COUNT_W = $clog2(STEPS + 1);
  localparam int WIDE_W  = DEN_W + STEP_BITS + 1;

  initial begin
    if (STEP_BITS < 1 || STEP_BITS > 2 || QUO_W % STEP_BITS != 0 || QUO_W < 2 * STEP_BITS)
      $error("fit_divider: unsupported STEP_BITS %0d for QUO_W %0d", STEP_BITS, QUO_W);
  end

  logic [HIGH_W-1:0]  high;
  logic [QUO_W-1:0]   low;
  logic [DEN_W-1:0]   divisor;
  logic [DEN_W+1:0]   divisor_x3;
  logic [DEN_W-1:0]   partial;
  logic [COUNT_W-1:0] steps_left;
  logic               first;

  // split dividend
  logic [HIGH_W-1:0] numerator_high;
  logic [QUO_W-1:0]  numerator_low;

  always_comb begin
    numerator_high = '0;
    if (NUM_W > QUO_W)
      numerator_high = HIGH_W'(numerator >> QUO_W);
    numerator_low = QUO_W'(numerator);
  end

  // trial subtractions
  // The partial remainder stays below the divisor, so every difference that
  // fits is below the divisor and the top bit of each difference is a borrow.
  logic [WIDE_W-1:0]    shifted;
  logic [WIDE_W-1:0]    minus_1, minus_2, minus_3;
  logic [STEP_BITS-1:0] digit;
  logic [DEN_W-1:0]     next_partial;

  always_comb begin
    shifted = {{(WIDE_W - DEN_W - STEP_BITS){1'b0}}, partial, low[QUO_W-1 -: STEP_BITS]};
    minus_1 = shifted - WIDE_W'(divisor);
    minus_2 = shifted - (WIDE_W'(divisor) << 1);
    minus_3 = shifted - WIDE_W'(divisor_x3);
    if (STEP_BITS == 1) begin
      digit        = STEP_BITS'(!minus_1[WIDE_W-1]);
      next_partial = minus_1[WIDE_W-1] ? DEN_W'(shifted) : DEN_W'(minus_1);
    end else if (!minus_3[WIDE_W-1]) begin
      digit        = STEP_BITS'(3);
      next_partial = DEN_W'(minus_3);
    end else if (!minus_2[WIDE_W-1]) begin
      digit        = STEP_BITS'(2);
      next_partial = DEN_W'(minus_2);
    end else if (!minus_1[WIDE_W-1]) begin
      digit        = STEP_BITS'(1);
      next_partial = DEN_W'(minus_1);
    end else begin
      digit        = '0;
      next_partial = DEN_W'(shifted);
    end
  end

  assign remainder = partial;

  always_ff @(posedge clk_eng) begin
    done <= 1'b0;
    if (rst_eng) begin
      busy       <= 1'b0;
      steps_left <= '0;
      first      <= 1'b0;
      overflow   <= 1'b0;
      quotient   <= '0;
      high       <= '0;
      low        <= '0;
      divisor    <= '0;
      divisor_x3 <= '0;
      partial    <= '0;
    end else if (start && !busy) begin
      busy       <= 1'b1;
      first      <= 1'b1;
      steps_left <= COUNT_W'(STEPS);
      high       <= numerator_high;
      low        <= numerator_low;
      divisor    <= denominator;
      divisor_x3 <= (DEN_W+2)'(denominator) + ((DEN_W+2)'(denominator) << 1);
      partial    <= DEN_W'(numerator_high);
      overflow   <= 1'b0;
    end else if (busy) begin
      first <= 1'b0;
      if (first)
        overflow <= CMP_W'(high) >= CMP_W'(divisor);
      partial    <= next_partial;
      low        <= low << STEP_BITS;
      quotient   <= {quotient[QUO_W-STEP_BITS-1:0], digit};
      steps_left <= steps_left - 1'b1;
      if (steps_left == COUNT_W'(1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
