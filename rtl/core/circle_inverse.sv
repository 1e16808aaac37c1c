// Inverse radius after the first pass, pT after the second
//
// After the first pass a root below 2^15 sets RANGE. Otherwise
// k = bitlen(root) - 16 and inverse = min(2^32 // (root >> k), 131071) are
// kept for the correction. After the second pass the root gives
// pt = (3 * root + 2^15) >> 16, saturated at 65535 with PT_SAT.

`default_nettype none

module circle_inverse #(
  parameter int CONTEXT_W = 2,
  parameter int STEP_BITS = 2
) (
  input  logic                 clk_eng,
  input  logic                 rst_eng,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CONTEXT_W-1:0] in_context,
  input  logic                 in_second,
  input  logic [2:0]           in_flags,
  input  logic signed [31:0]   in_a,
  input  logic signed [31:0]   in_b,
  input  logic [31:0]          in_root,

  output logic                 out_valid,
  output logic [CONTEXT_W-1:0] out_context,
  output logic                 out_second,
  output logic [4:0]           out_flags,
  output logic signed [31:0]   out_a,
  output logic signed [31:0]   out_b,
  output logic [31:0]          out_root,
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
    INVERSE_START,
    INVERSE,
    PT_SUM,
    PT,
    OUTPUT
  } state_t;

  state_t state;

  // inverse radius
  logic        inverse_start, inverse_done, inverse_overflow;
  logic [15:0] root_scaled;
  logic [17:0] inverse_quotient;

  // The inverse is a truncated quotient, so the remainder is not needed, and
  // the state machine keeps its own busy state.
  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(
    .NUM_W     (33),
    .DEN_W     (16),
    .QUO_W     (18),
    .STEP_BITS (STEP_BITS)
  ) inverse_divider (
    .clk_eng,
    .rst_eng,
    .start       (inverse_start),
    .numerator   (33'h1_0000_0000),
    .denominator (root_scaled),
    .busy        (),
    .done        (inverse_done),
    .quotient    (inverse_quotient),
    .remainder   (),
    .overflow    (inverse_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign inverse_start = (state == INVERSE_START);

  // Index of the highest set bit, from nibble flags and a three-level
  // priority, with no carry chain on the way.
  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [7:1] nonzero;
    logic [1:0] position [8];
    logic [2:0] nibble;
    for (int i = 1; i < 8; i++)
      nonzero[i] = |value[4*i +: 4];
    for (int j = 0; j < 8; j++)
      position[j] = value[4*j+3] ? 2'd3 : value[4*j+2] ? 2'd2 : value[4*j+1] ? 2'd1 : 2'd0;
    nibble[2] = |nonzero[7:4];
    nibble[1] = nibble[2] ? |nonzero[7:6] : |nonzero[3:2];
    nibble[0] = nibble[2] ? (nibble[1] ? nonzero[7] : nonzero[5])
                          : (nibble[1] ? nonzero[3] : nonzero[1]);
    return {nibble, position[nibble]};
  endfunction

  logic [4:0]  root_top;
  logic [33:0] pt_full;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state       <= IDLE;
      out_context <= '0;
      out_second  <= 1'b0;
      out_flags   <= '0;
      out_a       <= '0;
      out_b       <= '0;
      out_root    <= '0;
      out_shift   <= '0;
      out_inverse <= '0;
      out_pt      <= '0;
      root_scaled <= '0;
      root_top    <= '0;
      pt_full     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= 5'(in_flags);
            out_a       <= in_a;
            out_b       <= in_b;
            out_root    <= in_root;
            out_inverse <= '0;
            out_pt      <= '0;
            if (in_flags != '0) begin
              state <= OUTPUT;
            end else if (in_second) begin
              state <= PT_SUM;
            end else if (in_root < 32'h8000) begin
              out_flags[FLAG_RANGE] <= 1'b1;
              state                 <= OUTPUT;
            end else begin
              state <= LEADING;
            end
          end
        end
        LEADING: begin
          root_top <= leading_one(out_root);
          state    <= SCALE;
        end
        SCALE: begin
          // root >= 2^15 here, so k = top - 15 lies in 0..16
          out_shift   <= root_top - 5'd15;
          root_scaled <= 16'(out_root >> (root_top - 5'd15));
          state       <= INVERSE_START;
        end
        PT_SUM: begin
          pt_full <= ((34'(out_root) << 1) + 34'(out_root) + 34'd32768) >> 16;
          state   <= PT;
        end
        INVERSE_START: begin
          state <= INVERSE;
        end
        INVERSE: begin
          if (inverse_done) begin
            out_inverse <= (inverse_overflow || inverse_quotient > 18'd131071) ? 17'd131071
                                                                             : inverse_quotient[16:0];
            state       <= OUTPUT;
          end
        end
        PT: begin
          if (pt_full > 34'd65535) begin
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
