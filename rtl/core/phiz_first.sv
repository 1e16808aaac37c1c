// First line of the phi-z fit, phi = K1 z through the origin
//
// Checks the kept count and Szz, then shifts Szz and Szf together, one bit a
// cycle, until both fit 18 bits. The side of a point is then the sign of
// A phi - B z against the sign of B, so K1 = B / A is never formed. The sums
// are read from the front's registers, which keep them until this stage has
// taken them.

`default_nettype none

module phiz_first (
  input  logic                clk_eng,
  input  logic                rst_eng,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [4:0]          in_flags,
  input  logic [4:0]          in_kept,
  input  logic signed [36:0]  in_szz,
  input  logic signed [37:0]  in_szf,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [4:0]          out_flags,
  output logic [4:0]          out_kept,
  output logic signed [17:0]  out_slope_den,    // A, Szz reduced
  output logic signed [17:0]  out_slope_num     // B, Szf reduced
);

  localparam int FAIL = 0, FEW_HITS = 2, SINGULAR = 3;

  typedef enum logic [1:0] {IDLE, CHECK, SHIFT, DONE} state_t;
  state_t state;

  logic signed [36:0] szz;
  logic signed [37:0] szf;
  logic [4:0]         flags, kept;
  logic               reduced;

  // a finished line waits in the output registers, so that the next can start
  assign in_ready  = (state == IDLE) && !rst_eng;
  assign reduced   = szz[36:17] == '0 && szf[37:17] == {21{szf[37]}};

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            flags <= in_flags;
            kept  <= in_kept;
            state <= CHECK;
          end
        CHECK:
          if (flags[FAIL]) begin
            state <= DONE;
          end else if (kept < 5'd2) begin
            flags <= 5'b1 << FAIL | 5'b1 << FEW_HITS;
            state <= DONE;
          end else if (szz <= 0) begin
            flags <= 5'b1 << FAIL | 5'b1 << SINGULAR;
            state <= DONE;
          end else begin
            state <= SHIFT;
          end
        SHIFT:
          if (reduced)
            state <= DONE;
        DONE:
          if (!out_valid || out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

    if (rst_eng)
      out_valid <= 1'b0;
    else if (state == DONE && (!out_valid || out_ready))
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
    if (state == DONE && (!out_valid || out_ready)) begin
      out_flags     <= flags;
      out_kept      <= kept;
      out_slope_den <= 18'(szz);
      out_slope_num <= 18'(szf);
    end

    if (state == IDLE) begin
      szz <= in_szz;
      szf <= in_szf;
    end else if (state == SHIFT && !reduced) begin
      szz <= szz >>> 1;
      szf <= szf >>> 1;
    end
  end

endmodule

`default_nettype wire
