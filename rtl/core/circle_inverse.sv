// Inverse radius after the first pass, pT after the second
//
// After the first pass a root below 2^15 sets RANGE. Otherwise
// k = bitlen(root) - 16 and inverse = min(2^32 // (root >> k), 131071) are
// kept for the correction. After the second pass the root gives
// pt = (3 * root + 2^15) >> 16, saturated at 65535 with PT_SAT.

`default_nettype none

module circle_inverse #(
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
  input  logic [31:0]          in_root,

  output logic                 out_valid,
  output logic [CONTEXT_W-1:0] out_context,
  output logic                 out_second,
  output logic [4:0]           out_flags,
  output logic [4:0]           out_shift,
  output logic [16:0]          out_inverse,
  output logic [15:0]          out_pt
);

  localparam int FLAG_RANGE  = 2;
  localparam int FLAG_PT_SAT = 4;

  typedef enum logic [2:0] {
    IDLE,
    LEADING,
    SCALE,
    INVERSE,
    PT_SUM,
    PT,
    OUTPUT
  } state_t;

  state_t state;

  // inverse radius
  logic        inverse_start, inverse_done;
  logic [17:0] inverse_quotient;
  logic [15:0] scaled_root;

  // root >> k for k up to 16, largest step first so each level is narrower
  always_comb begin
    logic [31:0] shifted;
    shifted = in_root;
    for (int level = 4; level >= 0; level--)
      if (out_shift[level])
        shifted = shifted >> (1 << level);
    scaled_root = shifted[15:0];
  end

  // The scaled root is at least 2^15, above the dividend's high part 2^14,
  // so the quotient always fits and needs no overflow step. The state
  // machine keeps its own busy state.
  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(
    .NUM_W         (33),
    .DEN_W         (16),
    .QUO_W         (18),
    .STEP_BITS     (STEP_BITS),
    .OVERFLOW_STEP (1'b0)
  ) inverse_divider (
    .clk_eng,
    .rst_eng,
    .start       (inverse_start),
    .numerator   (33'h1_0000_0000),
    .denominator (scaled_root),
    .busy        (),
    .done        (inverse_done),
    .quotient    (inverse_quotient),
    .overflow    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The root is read from the radius stage, which holds it until its next
  // square root starts, six cycles after the handoff at the earliest. Only
  // the handoff cycle and the two after it read it. The divider takes the
  // scaled root as it starts.
  assign inverse_start = (state == SCALE);
  assign out_inverse   = inverse_quotient[17] ? 17'd131071 : inverse_quotient[16:0];

  // For a root of at least 2^15, k = bitlen(root) - 16 is the bit length of
  // the root's upper half, found from nibble flags and a two-level priority.
  function automatic logic [4:0] upper_length(input logic [15:0] value);
    logic [3:1] nonzero;
    logic [1:0] position [4];
    logic [1:0] nibble;
    for (int i = 1; i < 4; i++)
      nonzero[i] = |value[4*i +: 4];
    for (int j = 0; j < 4; j++)
      position[j] = value[4*j+3] ? 2'd3 : value[4*j+2] ? 2'd2 : value[4*j+1] ? 2'd1 : 2'd0;
    nibble[1] = |nonzero[3:2];
    nibble[0] = nibble[1] ? nonzero[3] : nonzero[1];
    return (value == '0) ? 5'd0 : {1'b0, nibble, position[nibble]} + 5'd1;
  endfunction

  logic [33:0] pt_full;

  // The inverse and pT are only kept for a fit that has not failed, so they
  // are not cleared.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= 5'(in_flags);
            if (in_flags != '0) begin
              state <= OUTPUT;
            end else if (in_second) begin
              state <= PT_SUM;
            end else if (in_root[31:15] == '0) begin
              out_flags[FLAG_RANGE] <= 1'b1;
              state                 <= OUTPUT;
            end else begin
              state <= LEADING;
            end
          end
        end
        LEADING: begin
          out_shift <= upper_length(in_root[31:16]);
          state     <= SCALE;
        end
        SCALE: begin
          state <= INVERSE;
        end
        PT_SUM: begin
          pt_full <= ((34'(in_root) << 1) + 34'(in_root) + 34'd32768) >> 16;
          state   <= PT;
        end
        INVERSE: begin
          if (inverse_done)
            state <= OUTPUT;
        end
        PT: begin
          if (pt_full[33:16] != '0) begin
            out_pt                 <= 16'hFFFF;
            out_flags[FLAG_PT_SAT] <= 1'b1;
          end else begin
            out_pt <= pt_full[15:0];
          end
          state <= OUTPUT;
        end
        OUTPUT: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign in_ready  = (state == IDLE);
  assign out_valid = (state == OUTPUT);

endmodule

`default_nettype wire
