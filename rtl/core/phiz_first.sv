// First line of the phi-z fit, phi = K1 z through the origin
//
// Checks the kept count and Szz, then brings Szz and Szf to 18 bits with one
// shift, one bit a cycle. The side of a point is then the sign of A phi - B z
// against the sign of B, so K1 = B / A is never formed.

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
  input  logic signed [55:0]  in_szz,
  input  logic signed [55:0]  in_szf,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [INFO_W-1:0]   out_info,
  output logic [4:0]          out_flags,
  output logic [4:0]          out_kept,
  output logic signed [17:0]  out_slope_den,    // A, Szz reduced
  output logic signed [17:0]  out_slope_num     // B, Szf reduced
);

  localparam int FAIL = 0, FEW_HITS = 2, SINGULAR = 3;

  typedef enum logic [1:0] {IDLE, CHECK, SHIFT, DONE} state_t;
  state_t state;

  logic signed [55:0] szz, szf;
  logic               reduced;

  assign in_ready  = (state == IDLE) && !rst_eng;
  assign out_valid = (state == DONE);
  assign reduced   = szz[55:17] == '0 && szf[55:17] == {39{szf[55]}};

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_info  <= in_info;
            out_flags <= in_flags;
            out_kept  <= in_kept;
            state     <= CHECK;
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
        SHIFT:
          if (reduced)
            state <= DONE;
        DONE:
          if (out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

    if (state == IDLE) begin
      szz <= in_szz;
      szf <= in_szf;
    end else if (state == SHIFT && !reduced) begin
      szz <= szz >>> 1;
      szf <= szf >>> 1;
    end
  end

  assign out_slope_den = 18'(szz);
  assign out_slope_num = 18'(szf);

endmodule

`default_nettype wire
