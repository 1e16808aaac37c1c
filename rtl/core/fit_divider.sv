// Unsigned divider, one or two quotient bits per cycle
//
// The dividend is split into a high part, which starts the partial remainder,
// and the low QUO_W bits, which are shifted in from a register that takes the
// quotient bits at its other end. With one bit per cycle the divider is
// non-restoring, so each step is a single add or subtract chosen by the sign
// of the partial remainder. With two bits per cycle it is restoring and
// compares the shifted remainder with one, two and three times the divisor in
// parallel.
//
// With OVERFLOW_STEP a first step ahead of the QUO_W quotient bits divides
// the high part itself, so its digit is not zero exactly when the high part
// reaches the divisor and the quotient does not fit. That sets overflow, also
// for a zero divisor. Without it the caller keeps the high part below the
// divisor and overflow stays low. With HELD_DIVISOR the divisor is not
// registered here, and the caller keeps it stable from start until done.

`default_nettype none

module fit_divider #(
  parameter int NUM_W         = 48,
  parameter int DEN_W         = 32,
  parameter int QUO_W         = 24,
  parameter int STEP_BITS     = 1,
  parameter bit HELD_DIVISOR  = 1'b0,
  parameter bit OVERFLOW_STEP = 1'b1
) (
  input  logic             clk_eng,
  input  logic             rst_eng,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [QUO_W-1:0] quotient,
  output logic             overflow
);

  localparam int HIGH_W  = NUM_W - QUO_W;
  localparam int FIRST_W = OVERFLOW_STEP ? STEP_BITS : 0;
  localparam int BITS_W  = QUO_W + FIRST_W;
  localparam int STEPS   = BITS_W / STEP_BITS;
  localparam int COUNT_W = $clog2(STEPS + 1);
  localparam int PART_W  = DEN_W + 1;
  localparam int WIDE_W  = PART_W + STEP_BITS;

  initial begin
    if (STEP_BITS < 1 || STEP_BITS > 2 || QUO_W % STEP_BITS != 0 || QUO_W < 2 * STEP_BITS)
      $error("fit_divider: unsupported STEP_BITS %0d for QUO_W %0d", STEP_BITS, QUO_W);
    if (HIGH_W <= FIRST_W || HIGH_W > DEN_W)
      $error("fit_divider: the dividend's high part of %0d bits must fit the divisor", HIGH_W);
  end

  logic [DEN_W-1:0]   divisor;
  logic [PART_W-1:0]  partial;
  logic [BITS_W-1:0]  bits;
  logic [COUNT_W-1:0] steps_left;

  // one step
  // The partial remainder lies in -D..D-1 (non-restoring) or 0..D-1
  // (restoring), so every difference fits WIDE_W bits and its top bit is the
  // sign. After an overflowing first step the bits no longer matter.
  logic [WIDE_W-1:0]    shifted;
  logic [STEP_BITS-1:0] digit;
  logic [PART_W-1:0]    next_partial;

  assign shifted = {partial, bits[BITS_W-1 -: STEP_BITS]};

  if (STEP_BITS == 1) begin : g_radix2
    logic [WIDE_W-1:0] stepped;

    fit_addsub #(
      .W (WIDE_W)
    ) step (
      .a        (shifted),
      .b        (WIDE_W'(divisor)),
      .subtract (!partial[PART_W-1]),
      .sum      (stepped)
    );

    assign digit        = !stepped[WIDE_W-1];
    assign next_partial = PART_W'(stepped);
  end else begin : g_radix4
    logic [DEN_W+1:0]  divisor_x3;
    logic [WIDE_W-1:0] minus_1, minus_2, minus_3;

    always_ff @(posedge clk_eng)
      if (start && !busy)
        divisor_x3 <= (DEN_W+2)'(denominator) + ((DEN_W+2)'(denominator) << 1);

    always_comb begin
      minus_1 = shifted - WIDE_W'(divisor);
      minus_2 = shifted - (WIDE_W'(divisor) << 1);
      minus_3 = shifted - WIDE_W'(divisor_x3);
      if (!minus_3[WIDE_W-1]) begin
        digit        = 2'd3;
        next_partial = PART_W'(minus_3);
      end else if (!minus_2[WIDE_W-1]) begin
        digit        = 2'd2;
        next_partial = PART_W'(minus_2);
      end else if (!minus_1[WIDE_W-1]) begin
        digit        = 2'd1;
        next_partial = PART_W'(minus_1);
      end else begin
        digit        = 2'd0;
        next_partial = PART_W'(shifted);
      end
    end
  end

  assign quotient = bits[QUO_W-1:0];
  if (OVERFLOW_STEP) begin : g_overflow
    assign overflow = bits[BITS_W-1 -: STEP_BITS] != '0;
  end else begin : g_no_overflow
    assign overflow = 1'b0;
  end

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
      partial <= PART_W'(numerator[NUM_W-1 : BITS_W]);
      bits    <= numerator[BITS_W-1:0];
    end else if (busy) begin
      partial <= next_partial;
      bits    <= {bits[BITS_W-STEP_BITS-1:0], digit};
    end
  end

  if (HELD_DIVISOR) begin : g_held
    assign divisor = denominator;
  end else begin : g_register
    always_ff @(posedge clk_eng)
      if (start && !busy)
        divisor <= denominator;
  end

endmodule

`default_nettype wire
