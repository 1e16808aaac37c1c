// Quotients a = Na / D and b = Nb / D of the circle fit
//
// Two dividers run side by side on the magnitudes, each giving
// q = (|N| << 23) // D in 32 bits. The parameter is (q + 1) >> 1 with the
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

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ROUND,
    OUTPUT
  } state_t;

  state_t state;

  // the dividers load the magnitudes straight from the solve's accumulators
  logic [54:0] magnitude_a, magnitude_b;

  assign magnitude_a = 55'(in_num_a[55] ? -in_num_a : in_num_a);
  assign magnitude_b = 55'(in_num_b[55] ? -in_num_b : in_num_b);
  logic        negative_a, negative_b;

  logic             start;
  logic             done_a, done_b, overflow_a, overflow_b;
  logic             finished_a, finished_b;
  logic [QUO_W-1:0] quotient_a, quotient_b;

  // The quotients are truncated and rounded from their own bits, so the
  // remainders are not needed, and the state machine keeps its own busy state.
  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(
    .NUM_W     (NUM_W),
    .DEN_W     (DEN_W),
    .QUO_W     (QUO_W),
    .STEP_BITS (STEP_BITS)
  ) divider_a (
    .clk_eng,
    .rst_eng,
    .start       (start),
    .numerator   ({magnitude_a, 23'd0}),
    .denominator (in_det[54:0]),
    .busy        (),
    .done        (done_a),
    .quotient    (quotient_a),
    .remainder   (),
    .overflow    (overflow_a)
  );

  fit_divider #(
    .NUM_W     (NUM_W),
    .DEN_W     (DEN_W),
    .QUO_W     (QUO_W),
    .STEP_BITS (STEP_BITS)
  ) divider_b (
    .clk_eng,
    .rst_eng,
    .start       (start),
    .numerator   ({magnitude_b, 23'd0}),
    .denominator (in_det[54:0]),
    .busy        (),
    .done        (done_b),
    .quotient    (quotient_b),
    .remainder   (),
    .overflow    (overflow_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign start = (state == IDLE) && in_valid && in_flags == '0;

  // rounding and sign in one adder
  // For a negative N, -((q + 1) >> 1) equals (~q + 1) >>> 1, so both signs
  // take the quotient, inverted when negative, plus one, shifted right.
  function automatic logic signed [31:0] signed_round(input logic [31:0] quotient,
                                                      input logic negative);
    logic signed [32:0] sum;
    sum = $signed({1'b0, quotient} ^ {33{negative}}) + 33'sd1;
    return 32'(sum >>> 1);
  endfunction

  logic too_big;

  assign too_big = overflow_a || overflow_b || (&quotient_a) || (&quotient_b);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state       <= IDLE;
      out_context <= '0;
      out_second  <= 1'b0;
      out_flags   <= '0;
      out_a       <= '0;
      out_b       <= '0;
      finished_a  <= 1'b0;
      finished_b  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= in_flags;
            out_a       <= '0;
            out_b       <= '0;
            negative_a  <= in_num_a[55];
            negative_b  <= in_num_b[55];
            finished_a  <= 1'b0;
            finished_b  <= 1'b0;
            state       <= (in_flags != '0) ? OUTPUT : WAIT;
          end
        end
        WAIT: begin
          if (done_a)
            finished_a <= 1'b1;
          if (done_b)
            finished_b <= 1'b1;
          if ((finished_a || done_a) && (finished_b || done_b))
            state <= ROUND;
        end
        ROUND: begin
          if (too_big) begin
            out_flags[FLAG_OVERFLOW] <= 1'b1;
          end else begin
            out_a <= signed_round(quotient_a, negative_a);
            out_b <= signed_round(quotient_b, negative_b);
          end
          state <= OUTPUT;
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
