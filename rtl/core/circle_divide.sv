// Quotients a = Na / D and b = Nb / D of the circle fit
//
// Two dividers run side by side on the magnitudes and share one copy of D,
// each giving q = (|N| << 23) // D in 32 bits. The parameter is (q + 1) >> 1 with the
// sign of N, which rounds half away from zero. A quotient that does not fit
// 32 bits, or is all ones, means |a| or |b| reaches 2^31 and sets OVERFLOW.

`default_nettype none

module circle_divide #(
  parameter int CONTEXT_W = 2,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk_eng,
  input  logic                 rst_eng,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CONTEXT_W-1:0] in_context,
  input  logic                 in_second,
  input  logic [2:0]           in_flags,
  input  logic signed [55:0]   in_det,
  input  logic signed [55:0]   in_num_a,
  input  logic signed [55:0]   in_num_b,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [CONTEXT_W-1:0] out_context,
  output logic                 out_second,
  output logic [2:0]           out_flags,
  output logic signed [31:0]   out_a,
  output logic signed [31:0]   out_b
);

  localparam int FLAG_OVERFLOW = 1;
  localparam int NUM_W = 78;
  localparam int DEN_W = 55;
  localparam int QUO_W = 32;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    OUTPUT
  } state_t;

  state_t state;

  // the dividers load the magnitudes straight from the solve's accumulators
  logic [54:0] magnitude_a, magnitude_b;

  fit_addsub #(
    .W (55)
  ) negate_a (
    .a        ('0),
    .b        (in_num_a[54:0]),
    .subtract (in_num_a[55]),
    .sum      (magnitude_a)
  );

  fit_addsub #(
    .W (55)
  ) negate_b (
    .a        ('0),
    .b        (in_num_b[54:0]),
    .subtract (in_num_b[55]),
    .sum      (magnitude_b)
  );

  logic negative_a, negative_b;

  logic             start;
  logic             done_a, overflow_a, overflow_b;
  logic [QUO_W-1:0] quotient_a, quotient_b;

  // both dividers share one copy of D
  logic [DEN_W-1:0] divisor;

  always_ff @(posedge clk_eng)
    if (start)
      divisor <= in_det[DEN_W-1:0];

  // the state machine keeps its own busy state
  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(
    .NUM_W        (NUM_W),
    .DEN_W        (DEN_W),
    .QUO_W        (QUO_W),
    .STEP_BITS    (STEP_BITS),
    .HELD_DIVISOR (1'b1)
  ) divider_a (
    .clk_eng,
    .rst_eng,
    .start       (start),
    .numerator   ({magnitude_a, 23'd0}),
    .denominator (divisor),
    .busy        (),
    .done        (done_a),
    .quotient    (quotient_a),
    .overflow    (overflow_a)
  );

  fit_divider #(
    .NUM_W        (NUM_W),
    .DEN_W        (DEN_W),
    .QUO_W        (QUO_W),
    .STEP_BITS    (STEP_BITS),
    .HELD_DIVISOR (1'b1)
  ) divider_b (
    .clk_eng,
    .rst_eng,
    .start       (start),
    .numerator   ({magnitude_b, 23'd0}),
    .denominator (divisor),
    .busy        (),
    .done        (),
    .quotient    (quotient_b),
    .overflow    (overflow_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign start = (state == IDLE) && in_valid && in_flags == '0;

  // rounding and sign in one adder
  // For a negative N, -((q + 1) >> 1) equals -q >>> 1, so the adder forms
  // 1 + q, or 0 - q when negative, and the result is shifted right by one.
  logic [32:0] rounded_a, rounded_b;

  fit_addsub #(
    .W (33)
  ) round_a (
    .a        (33'(!negative_a)),
    .b        ({1'b0, quotient_a}),
    .subtract (negative_a),
    .sum      (rounded_a)
  );

  fit_addsub #(
    .W (33)
  ) round_b (
    .a        (33'(!negative_b)),
    .b        ({1'b0, quotient_b}),
    .subtract (negative_b),
    .sum      (rounded_b)
  );

  logic too_big;

  assign too_big = overflow_a || overflow_b || (&quotient_a) || (&quotient_b);

  // The dividers start together and take the same number of steps, so one
  // done stands for both. a and b of a failed fit are left as they are,
  // because no later stage keeps them.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= in_flags;
            negative_a  <= in_num_a[55];
            negative_b  <= in_num_b[55];
            state       <= (in_flags != '0) ? OUTPUT : WAIT;
          end
        end
        WAIT: begin
          if (done_a) begin
            if (too_big) begin
              out_flags[FLAG_OVERFLOW] <= 1'b1;
            end else begin
              out_a <= 32'($signed(rounded_a) >>> 1);
              out_b <= 32'($signed(rounded_b) >>> 1);
            end
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (out_ready)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign in_ready  = (state == IDLE);
  assign out_valid = (state == OUTPUT);

  // D is positive here, so its sign bit carries nothing
  logic unused_sign;
  assign unused_sign = in_det[55];

endmodule

`default_nettype wire
