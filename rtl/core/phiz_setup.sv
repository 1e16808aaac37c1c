// Per-track values of the phi-z fit, from the circle of the second pass
//
// Takes a, b and root shifted left by 4, shifts them right together one bit
// a cycle until root is in 2^23..2^24-1 (the work shift sh, -4 to 8, is the
// count less 4, and the count is passed on), then divides the CORDIC constant
// by the top 14 bits of the scaled radius rw. About 31 cycles. A failed
// circle, or one with root below 2^19, passes through at once.

`default_nettype none

module phiz_setup (
  input  logic                clk_eng,
  input  logic                rst_eng,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic signed [31:0]  in_a,
  input  logic signed [31:0]  in_b,
  input  logic [31:0]         in_root,
  input  logic                in_fit_fail,

  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_circle,       // fit failed or root below 2^19
  output logic                out_fit_fail,
  output logic [23:0]         out_rw,
  output logic signed [25:0]  out_aw,
  output logic signed [25:0]  out_bw,
  output logic [16:0]         out_scale,        // (CORDIC_SCALE >> 10) // (rw >> 10)
  output logic [3:0]          out_shift         // sh + 4
);

  localparam logic [29:0] CORDIC_SCALE = 30'd652039506;   // floor(2^40 / CORDIC gain) >> 10

  typedef enum logic [1:0] {IDLE, SHIFT, DIVIDE, DONE} state_t;
  state_t state;

  logic [35:0]        root;
  logic signed [35:0] a, b;
  logic [3:0]         shift;
  logic               divide_start, divide_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               divide_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_ready  = (state == IDLE) && !rst_eng;
  assign out_valid = (state == DONE);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_fit_fail <= in_fit_fail;
            out_circle   <= in_fit_fail || in_root < 32'd524288;
            state        <= (in_fit_fail || in_root < 32'd524288) ? DONE : SHIFT;
          end
        SHIFT:
          if (root[35:24] == '0)
            state <= DIVIDE;
        DIVIDE:
          if (divide_done)
            state <= DONE;
        DONE:
          if (out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

    if (state == IDLE) begin
      root  <= {in_root, 4'd0};
      a     <= {in_a, 4'd0};
      b     <= {in_b, 4'd0};
      shift <= '0;
    end else if (state == SHIFT && root[35:24] != '0) begin
      root  <= root >> 1;
      a     <= a >>> 1;
      b     <= b >>> 1;
      shift <= shift + 1'b1;
    end
  end

  // root is at least 2^23 here, because the circle had root >= 2^19
  assign divide_start = (state == SHIFT) && root[35:24] == '0;

  logic [16:0] scale;

  phiz_divider #(.NUM_W(30), .DEN_W(14), .QUO_W(17)) divider (
    .clk_eng, .rst_eng, .start(divide_start), .numerator(CORDIC_SCALE),
    .denominator(root[23:10]), .done(divide_done), .quotient(scale),
    .overflow(divide_overflow)
  );

  assign out_rw     = root[23:0];
  assign out_aw     = 26'(a);
  assign out_bw     = 26'(b);
  assign out_scale  = scale;
  assign out_shift  = shift;

endmodule

`default_nettype wire
