// Integer square root, one or two root bits per cycle
//
// Digit-by-digit method on an unsigned radicand of IN_W bits. After IN_W/2
// root bits, root is floor(sqrt(radicand)) and remainder is
// radicand - root^2, so the caller can round to nearest with
// remainder > root. With STEP_BITS = 2 the three trial values for the next
// pair of root bits are compared in parallel. A kept copy of 3*root + 1 makes
// every trial value a concatenation, so each step has one carry chain.

`default_nettype none

module fit_sqrt #(
  parameter int IN_W      = 48,
  parameter int STEP_BITS = 1
) (
  input  logic              clk_eng,
  input  logic              rst_eng,
  input  logic              start,
  input  logic [IN_W-1:0]   radicand,
  output logic              busy,
  output logic              done,
  output logic [IN_W/2-1:0] root,
  output logic [IN_W/2:0]   remainder
);

  localparam int ROOT_W  = IN_W / 2;
  localparam int STEPS   = ROOT_W / STEP_BITS;
  localparam int COUNT_W = $clog2(STEPS + 1);
  localparam int WIDE_W  = ROOT_W + 2 * STEP_BITS + 2;

  initial begin
    if (STEP_BITS < 1 || STEP_BITS > 2 || IN_W % (2 * STEP_BITS) != 0 || ROOT_W < 2 * STEP_BITS)
      $error("fit_sqrt: unsupported STEP_BITS %0d for IN_W %0d", STEP_BITS, IN_W);
  end

  logic [IN_W-1:0]    bits;
  logic [ROOT_W:0]    partial;
  logic [ROOT_W+1:0]  root_x3_plus;
  logic [COUNT_W-1:0] steps_left;

  // trial subtractions
  // The remainder never exceeds twice the root, so each difference fits
  // WIDE_W bits signed and its top bit is the borrow.
  logic [WIDE_W-1:0]    shifted;
  logic [WIDE_W-1:0]    trial_1, trial_2, trial_3;
  logic [WIDE_W-1:0]    minus_1, minus_2, minus_3;
  logic [STEP_BITS-1:0] digit;
  logic [ROOT_W:0]      next_partial;

  always_comb begin
    shifted = {{(WIDE_W - ROOT_W - 1 - 2 * STEP_BITS){1'b0}}, partial, bits[IN_W-1 -: 2 * STEP_BITS]};
    if (STEP_BITS == 1) begin
      trial_1 = WIDE_W'({root, 2'b01});
      trial_2 = '0;
      trial_3 = '0;
    end else begin
      trial_1 = WIDE_W'({root, 3'b001});
      trial_2 = WIDE_W'({root, 4'b0100});
      trial_3 = WIDE_W'({root_x3_plus, 3'b001});
    end
    minus_1 = shifted - trial_1;
    minus_2 = shifted - trial_2;
    minus_3 = shifted - trial_3;
    if (STEP_BITS == 1) begin
      digit        = STEP_BITS'(!minus_1[WIDE_W-1]);
      next_partial = minus_1[WIDE_W-1] ? (ROOT_W+1)'(shifted) : (ROOT_W+1)'(minus_1);
    end else if (!minus_3[WIDE_W-1]) begin
      digit        = STEP_BITS'(3);
      next_partial = (ROOT_W+1)'(minus_3);
    end else if (!minus_2[WIDE_W-1]) begin
      digit        = STEP_BITS'(2);
      next_partial = (ROOT_W+1)'(minus_2);
    end else if (!minus_1[WIDE_W-1]) begin
      digit        = STEP_BITS'(1);
      next_partial = (ROOT_W+1)'(minus_1);
    end else begin
      digit        = '0;
      next_partial = (ROOT_W+1)'(shifted);
    end
  end

  assign remainder = partial;

  // sequence
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy       <= 1'b1;
        steps_left <= COUNT_W'(STEPS);
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_W'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // datapath
  always_ff @(posedge clk_eng) begin
    if (start && !busy) begin
      bits         <= radicand;
      partial      <= '0;
      root         <= '0;
      root_x3_plus <= (ROOT_W+2)'(1);
    end else if (busy) begin
      bits         <= bits << (2 * STEP_BITS);
      partial      <= next_partial;
      root         <= {root[ROOT_W-STEP_BITS-1:0], digit};
      // 3r' + 1 = 4 (3r + 1) + 3d - 3
      root_x3_plus <= (root_x3_plus << STEP_BITS) + (ROOT_W+2)'({digit, 1'b0}) + (ROOT_W+2)'(digit)
                      - (ROOT_W+2)'(3);
    end
  end

endmodule

`default_nettype wire
