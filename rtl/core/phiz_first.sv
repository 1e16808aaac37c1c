// First line of the phi-z fit, phi = K1 z through the origin
//
// Checks the kept count and Szz, brings Szz and Szf to 34 bits with one
// shift, one bit a cycle, and divides. K1 is the rounded quotient of
// |Szf| * 2^12 by Szz, with the sign of Szf.

`default_nettype none

module phiz_first #(
  parameter int INFO_W = 10
) (
  input  logic                clk_eng,
  input  logic                rst_eng,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [INFO_W-1:0]   in_info,
  input  logic [4:0]          in_flags,
  input  logic [4:0]          in_kept,
  input  logic signed [17:0]  in_first_z,
  input  logic signed [55:0]  in_szz,
  input  logic signed [62:0]  in_szf,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [INFO_W-1:0]   out_info,
  output logic [4:0]          out_flags,
  output logic [4:0]          out_kept,
  output logic signed [17:0]  out_first_z,
  output logic signed [31:0]  out_k1
);

  localparam int FAIL = 0, FEW_HITS = 2, SINGULAR = 3, OVERFLOW = 4;

  typedef enum logic [2:0] {IDLE, CHECK, SHIFT, DIVIDE, WAIT, ROUND, DONE} state_t;
  state_t state;

  logic signed [55:0] szz;
  logic signed [62:0] szf;
  logic               start, divider_done, divider_overflow;
  logic [31:0]        quotient;
  logic [62:0]        magnitude;

  assign in_ready  = (state == IDLE) && !rst_eng;
  assign out_valid = (state == DONE);
  assign magnitude = szf[62] ? 63'(-szf) : 63'(szf);
  assign start     = (state == DIVIDE);

  /* verilator lint_off PINCONNECTEMPTY */
  fit_divider #(.NUM_W(75), .DEN_W(34), .QUO_W(32), .STEP_BITS(2)) divider (
    .clk_eng, .rst_eng,
    .start,
    .numerator({magnitude, 12'd0}),
    .denominator(szz[33:0]),
    .busy(), .done(divider_done), .quotient, .remainder(),
    .overflow(divider_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_info    <= in_info;
            out_flags   <= in_flags;
            out_kept    <= in_kept;
            out_first_z <= in_first_z;
            szz         <= in_szz;
            szf         <= in_szf;
            out_k1      <= '0;
            state       <= CHECK;
          end
        CHECK:
          if (out_flags[FAIL]) begin
            state <= DONE;
          end else if (out_kept < 5'd2) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << FEW_HITS;
            state     <= DONE;
          end else if (szz <= 0) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << SINGULAR;
            state     <= DONE;
          end else begin
            state <= SHIFT;
          end
        // Szz is positive here, so shifting until it is below 2^34 shifts by
        // exactly max(0, bitlen(Szz) - 34)
        SHIFT:
          if (szz[55:34] == '0) begin
            state <= DIVIDE;
          end else begin
            szz <= szz >>> 1;
            szf <= szf >>> 1;
          end
        DIVIDE:
          state <= WAIT;
        WAIT:
          if (divider_done)
            state <= ROUND;
        ROUND: begin
          if (divider_overflow || quotient == '1) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
          end else begin
            logic [31:0] rounded;
            rounded = 32'((33'(quotient) + 33'd1) >> 1);
            out_k1  <= szf[62] ? -$signed(rounded) : $signed(rounded);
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

endmodule

`default_nettype wire
