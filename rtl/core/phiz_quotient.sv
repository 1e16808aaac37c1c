// Slope and intercept of the second phi-z line
//
// D is shifted right into 2^16..2^17 and Nk and N0 right or left into the
// same range of magnitude, one bit a cycle, and a divider forms the
// reciprocal (2^33 - 1) // D. The two products with it are shifted right by
// their exponents, one bit a cycle, which gives K and phic. Last,
// phi0 = phic + phi_ref - (K z_ref >>> 11). The products use the back's
// multipliers in slot 6. The centre (z_ref, phi_ref) comes from the unit's
// track table, which this stage reads in slot 6 only.

`default_nettype none

module phiz_quotient (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic signed [17:0]  track_z_ref,
  input  logic signed [24:0]  track_phi_ref,
  input  logic [4:0]          in_flags,
  input  logic [5:0]          in_shift_f,
  input  logic [4:0]          in_shift_z,
  input  logic signed [36:0]  in_det,
  input  logic signed [36:0]  in_num_k,
  input  logic signed [36:0]  in_num_0,

  // multipliers in slot 6
  output logic signed [17:0]  service_a [2],
  output logic signed [17:0]  service_b [2],
  input  logic signed [35:0]  service_p [2],

  output logic                out_valid,
  input  logic                out_ready,
  output logic [4:0]          out_flags,
  output logic signed [31:0]  out_k,
  output logic signed [31:0]  out_phi0
);

  localparam int FAIL = 0, OVERFLOW = 4;

  typedef enum logic [2:0] {IDLE, NORMALIZE, DIVIDE, PRODUCT, SHIFT, PHI0, RANGE, DONE} state_t;
  state_t state;

  logic signed [36:0] det, num_k, num_0;
  logic signed [7:0]  exp_k, exp_0;
  logic [5:0]         left_k, left_0;
  logic               issued, divide_done;
  logic [16:0]        reciprocal;
  logic signed [32:0] phi0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               divide_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_ready  = (state == IDLE) && !rst_eng;
  assign out_valid = (state == DONE);
  // phi0 is zero from the start until it is formed, and again on overflow
  assign out_phi0  = phi0[31:0];

  // magnitude in 2^16..2^17: -2^17 <= v < -2^16 or 2^16 <= v < 2^17, from the
  // bits above 16 and whether the value is zero
  function automatic logic too_wide(input logic [36:17] high);
    return high != {20{high[36]}};
  endfunction

  function automatic logic too_narrow(input logic [36:16] high, input logic zero);
    return !zero && high == {21{high[36]}};
  endfunction

  wire det_ready  = det[36:17] == '0;
  wire nums_ready = !too_wide(num_k[36:17]) && !too_narrow(num_k[36:16], num_k == '0)
                    && !too_wide(num_0[36:17]) && !too_narrow(num_0[36:16], num_0 == '0);
  logic divide_start;

  // whether the shifted product fits 32 bits
  function automatic logic [32:0] finish(input logic signed [35:0] v);
    return {v[35:31] != {5{v[35]}}, v[31:0]};
  endfunction

  logic [32:0] result_k, result_0;

  // the products take the place of Nk and N0 once issued
  assign result_k = finish(36'(num_k));
  assign result_0 = finish(36'(num_0));

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_flags <= in_flags;
            out_k     <= '0;
            phi0      <= '0;
            det       <= in_det;
            num_k     <= in_num_k;
            num_0     <= in_num_0;
            exp_k     <= 8'($signed({2'b0, in_shift_f})) - 8'($signed({3'b0, in_shift_z})) - 8'sd17;
            exp_0     <= 8'($signed({2'b0, in_shift_f})) - 8'sd20;
            state     <= in_flags[FAIL] ? DONE : NORMALIZE;
          end
        NORMALIZE: begin
          if (!det_ready) begin
            det   <= det >>> 1;
            exp_k <= exp_k - 1'b1;
            exp_0 <= exp_0 - 1'b1;
          end
          if (too_wide(num_k[36:17])) begin
            num_k <= num_k >>> 1;
            exp_k <= exp_k + 1'b1 - 8'(!det_ready);
          end else if (too_narrow(num_k[36:16], num_k == '0)) begin
            num_k <= num_k <<< 1;
            exp_k <= exp_k - 1'b1 - 8'(!det_ready);
          end
          if (too_wide(num_0[36:17])) begin
            num_0 <= num_0 >>> 1;
            exp_0 <= exp_0 + 1'b1 - 8'(!det_ready);
          end else if (too_narrow(num_0[36:16], num_0 == '0)) begin
            num_0 <= num_0 <<< 1;
            exp_0 <= exp_0 - 1'b1 - 8'(!det_ready);
          end
          if (det_ready && nums_ready)
            state <= DIVIDE;
        end
        DIVIDE:
          if (divide_done)
            state <= PRODUCT;
        PRODUCT:
          if (issued && slot == 3'd0) begin
            num_k   <= 37'(service_p[0]);
            num_0   <= 37'(service_p[1]);
            // a right shift of 36 leaves 0 or -1, as any longer one would
            left_k  <= (exp_k >= 0) ? 6'd0 : (exp_k < -8'sd36) ? 6'd36 : 6'(-exp_k);
            left_0  <= (exp_0 >= 0) ? 6'd0 : (exp_0 < -8'sd36) ? 6'd36 : 6'(-exp_0);
            if ((exp_k >= 0 && service_p[0] != '0) || (exp_0 >= 0 && service_p[1] != '0)) begin
              out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
              state     <= DONE;
            end else begin
              state <= SHIFT;
            end
          end
        SHIFT: begin
          if (left_k != '0) begin
            num_k   <= num_k >>> 1;
            left_k  <= left_k - 1'b1;
          end
          if (left_0 != '0) begin
            num_0   <= num_0 >>> 1;
            left_0  <= left_0 - 1'b1;
          end
          if (left_k == '0 && left_0 == '0) begin
            if (result_k[32] || result_0[32]) begin
              out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
              state     <= DONE;
            end else begin
              out_k <= $signed(result_k[31:0]);
              phi0  <= 33'($signed(result_0[31:0]));
              state <= PHI0;
            end
          end
        end
        PHI0:
          if (!issued && slot == 3'd6) begin
            phi0 <= phi0 + 33'(track_phi_ref);
          end else if (issued && slot == 3'd0) begin
            logic signed [49:0] kz;
            kz    = (50'(service_p[0]) <<< 17) + 50'(service_p[1]);
            phi0  <= phi0 - 33'(kz >>> 11);
            state <= RANGE;
          end
        RANGE: begin
          if (phi0[32] != phi0[31]) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
            out_k     <= '0;
            phi0      <= '0;
          end
          state <= DONE;
        end
        DONE:
          if (out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // products are taken two slots after a slot 6 in the same state
  always_ff @(posedge clk_eng)
    if (state != PRODUCT && state != PHI0)
      issued <= 1'b0;
    else if (slot == 3'd6)
      issued <= 1'b1;

  // the division starts in the first cycle of DIVIDE, off the shift checks
  always_ff @(posedge clk_eng)
    divide_start <= state == NORMALIZE && det_ready && nums_ready;

  always_comb begin
    service_a = '{default: '0};
    service_b = '{default: '0};
    if (state == PHI0) begin
      service_a[0] = 18'(out_k >>> 17);       service_b[0] = track_z_ref;
      service_a[1] = {1'b0, out_k[16:0]};     service_b[1] = track_z_ref;
    end else begin
      service_a[0] = 18'(num_k);              service_b[0] = {1'b0, reciprocal};
      service_a[1] = 18'(num_0);              service_b[1] = {1'b0, reciprocal};
    end
  end

  phiz_divider #(.NUM_W(34), .DEN_W(17), .QUO_W(17)) divider (
    .clk_eng, .rst_eng, .start(divide_start),
    .numerator(34'h1FFFFFFFF), .denominator(det[16:0]), .done(divide_done),
    .quotient(reciprocal), .overflow(divide_overflow)
  );

endmodule

`default_nettype wire
