// Slope and intercept of the second phi-z line
//
// K = round(Nk * 2^(11 + shf - shz) / D) and phic = round(N0 * 2^shf / D) on
// two restoring dividers, then phi0 = phic - (K * zr >>> 11) with the product
// formed serially over the 18 bits of zr. Each numerator magnitude is shifted
// left one bit a cycle into a 90-bit register whose top bit is sticky, which
// is all a divider needs to see an overflow. The shift, the division and the
// finish each hold one track, so three tracks can be in this stage.

`default_nettype none

module phiz_quotient #(
  parameter int TAG_W = 32
) (
  input  logic                clk_eng,
  input  logic                rst_eng,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic signed [17:0]  in_first_z,
  input  logic [4:0]          in_flags,
  input  logic [4:0]          in_shift_f,
  input  logic [3:0]          in_shift_z,
  input  logic signed [69:0]  in_det,
  input  logic signed [69:0]  in_num_k,
  input  logic signed [69:0]  in_num_0,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [TAG_W-1:0]    out_tag,
  output logic [4:0]          out_flags,
  output logic signed [31:0]  out_k,
  output logic signed [31:0]  out_phi0
);

  localparam int FAIL = 0, SINGULAR = 3, OVERFLOW = 4;

  // Three steps, each holding one track: shift, divide, finish.

  //--------------------------------------------------------------------------
  // shift

  typedef enum logic [1:0] {IDLE, SHIFT, FULL} shift_state_t;
  shift_state_t shift_state;

  logic [TAG_W-1:0]   a_tag;
  logic signed [17:0] a_first_z;
  logic [4:0]         a_flags;
  logic [54:0]        a_det;
  logic               a_negative_k, a_negative_0;
  logic [89:0]        shifted_k, shifted_0;
  logic [5:0]         left_k, left_0;
  logic               a_take;

  function automatic logic [89:0] shift_sticky(input logic [89:0] value);
    return {value[89] | value[88], value[87:0], 1'b0};
  endfunction

  assign in_ready = (shift_state == IDLE) && !rst_eng;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      shift_state <= IDLE;
    end else begin
      case (shift_state)
        IDLE:
          if (in_valid) begin
            a_tag        <= in_tag;
            a_first_z    <= in_first_z;
            a_flags      <= in_flags;
            a_det        <= in_det[54:0];
            a_negative_k <= in_num_k < 0;
            a_negative_0 <= in_num_0 < 0;
            shifted_k    <= 90'($unsigned(in_num_k < 0 ? -in_num_k : in_num_k));
            shifted_0    <= 90'($unsigned(in_num_0 < 0 ? -in_num_0 : in_num_0));
            left_k       <= 6'(5'd12 + in_shift_f - 5'(in_shift_z));
            left_0       <= 6'(5'd1 + in_shift_f);
            if (!in_flags[FAIL] && in_det <= 0)
              a_flags <= 5'b1 << FAIL | 5'b1 << SINGULAR;
            shift_state <= (in_flags[FAIL] || in_det <= 0) ? FULL : SHIFT;
          end
        SHIFT: begin
          if (left_k != '0) begin
            shifted_k <= shift_sticky(shifted_k);
            left_k    <= left_k - 1'b1;
          end
          if (left_0 != '0) begin
            shifted_0 <= shift_sticky(shifted_0);
            left_0    <= left_0 - 1'b1;
          end
          if (left_k <= 6'd1 && left_0 <= 6'd1)
            shift_state <= FULL;
        end
        FULL:
          if (a_take)
            shift_state <= IDLE;
        default:
          shift_state <= IDLE;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // divide

  typedef enum logic [1:0] {EMPTY, WAIT, HELD} divide_state_t;
  divide_state_t divide_state;

  logic [TAG_W-1:0]   b_tag;
  logic signed [17:0] b_first_z;
  logic [4:0]         b_flags;
  logic               b_negative_k, b_negative_0;
  logic               done_k, done_0, seen_k, seen_0, overflow_k, overflow_0;
  logic [31:0]        quotient_k, quotient_0;
  logic               b_take;

  assign a_take = (shift_state == FULL) && (divide_state == EMPTY);

  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(.NUM_W(90), .DEN_W(55), .QUO_W(32), .STEP_BITS(1)) divider_k (
    .clk_eng, .rst_eng, .start(a_take && !a_flags[FAIL]),
    .numerator(shifted_k), .denominator(a_det),
    .busy(), .done(done_k), .quotient(quotient_k), .remainder(), .overflow(overflow_k)
  );

  fit_divider #(.NUM_W(90), .DEN_W(55), .QUO_W(32), .STEP_BITS(1)) divider_0 (
    .clk_eng, .rst_eng, .start(a_take && !a_flags[FAIL]),
    .numerator(shifted_0), .denominator(a_det),
    .busy(), .done(done_0), .quotient(quotient_0), .remainder(), .overflow(overflow_0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      divide_state <= EMPTY;
    end else begin
      case (divide_state)
        EMPTY:
          if (a_take) begin
            b_tag        <= a_tag;
            b_first_z    <= a_first_z;
            b_flags      <= a_flags;
            b_negative_k <= a_negative_k;
            b_negative_0 <= a_negative_0;
            seen_k       <= 1'b0;
            seen_0       <= 1'b0;
            divide_state <= a_flags[FAIL] ? HELD : WAIT;
          end
        WAIT: begin
          seen_k <= seen_k | done_k;
          seen_0 <= seen_0 | done_0;
          if ((seen_k | done_k) && (seen_0 | done_0))
            divide_state <= HELD;
        end
        HELD:
          if (b_take)
            divide_state <= EMPTY;
        default:
          divide_state <= EMPTY;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // finish: round, then phi0 = phic - (K * zr >>> 11)

  typedef enum logic [2:0] {FREE, PRODUCT, FINISH, RANGE, DONE} finish_state_t;
  finish_state_t finish_state;

  logic signed [31:0] phic;
  logic signed [40:0] phi0;
  logic [4:0]         step;
  logic signed [17:0] scan;
  logic signed [33:0] acc;
  logic [17:0]        low;

  assign b_take    = (divide_state == HELD) && (finish_state == FREE);
  assign out_valid = (finish_state == DONE);

  // (q + 1) >> 1 with the sign
  function automatic logic signed [31:0] rounded(input logic [31:0] value, input logic negative);
    logic [31:0] magnitude;
    magnitude = 32'((33'(value) + 33'd1) >> 1);
    return negative ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  logic signed [33:0] sum;
  always_comb begin
    sum = acc;
    if (scan[0])
      sum = (step == 5'd17) ? acc - 34'(out_k) : acc + 34'(out_k);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      finish_state <= FREE;
    end else begin
      case (finish_state)
        FREE:
          if (b_take) begin
            out_tag  <= b_tag;
            out_flags <= b_flags;
            out_k    <= '0;
            out_phi0 <= '0;
            step     <= '0;
            scan     <= b_first_z;
            acc      <= '0;
            if (b_flags[FAIL]) begin
              finish_state <= DONE;
            end else if (overflow_k || overflow_0 || quotient_k == '1 || quotient_0 == '1) begin
              out_flags    <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
              finish_state <= DONE;
            end else begin
              out_k        <= rounded(quotient_k, b_negative_k);
              phic         <= rounded(quotient_0, b_negative_0);
              finish_state <= PRODUCT;
            end
          end
        PRODUCT: begin
          step <= step + 1'b1;
          scan <= scan >>> 1;
          acc  <= sum >>> 1;
          low  <= {sum[0], low[17:1]};
          if (step == 5'd17)
            finish_state <= FINISH;
        end
        FINISH: begin
          logic signed [51:0] product;
          product      = {acc, low};
          phi0         <= 41'(phic) - 41'(product >>> 11);
          finish_state <= RANGE;
        end
        RANGE: begin
          if (phi0 < -41'sd2147483648 || phi0 > 41'sd2147483647) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
            out_k     <= '0;
          end else begin
            out_phi0 <= 32'(phi0);
          end
          finish_state <= DONE;
        end
        DONE:
          if (out_ready)
            finish_state <= FREE;
        default:
          finish_state <= FREE;
      endcase
    end
  end

endmodule

`default_nettype wire
