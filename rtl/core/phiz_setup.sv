// Per-track values of the phi-z fit, from the circle of the second pass
//
// Takes a, b and root and forms, in about 34 cycles, the scaled radius rw and
// its shift, the origin CORDIC operands and the products a*h and b*h with
// h = sqrt(3)/2 in 2^-34. The products are formed serially (h is a constant),
// so they cost no multiplier. A failed circle passes through at once.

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
  output logic                out_circle,       // fit failed or root below 2^15
  output logic                out_fit_fail,
  output logic signed [31:0]  out_a,
  output logic signed [31:0]  out_b,
  output logic signed [65:0]  out_ah,
  output logic signed [65:0]  out_bh,
  output logic [23:0]         out_rw,
  output logic [3:0]          out_shift,
  output logic signed [28:0]  out_origin_x,
  output logic signed [28:0]  out_origin_y
);

  localparam logic [33:0] HALF_SQRT3 = 34'd14878203147;

  typedef enum logic [1:0] {IDLE, BUSY, DONE} state_t;
  state_t state;

  logic [5:0]         count;
  logic signed [31:0] scan_a, scan_b;
  logic signed [35:0] high_a, high_b;
  logic [31:0]        low_a, low_b;
  logic signed [44:0] origin_a, origin_b;
  logic [31:0]        root_work;
  logic [3:0]         shift;

  // Origin scale: (a << 13) and (b << 13) are shifted right while the
  // larger magnitude, shifted alongside, is at or above 2^15, which leaves it
  // with 28 bits. The radius is shifted while it is at or above 2^24.
  logic [31:0] magnitude;

  // one step of each serial product, a bit of the scanned operand per cycle
  logic signed [36:0] sum_a, sum_b;
  logic               last;

  always_comb begin
    last  = (count == 6'd31);
    sum_a = 37'(high_a);
    sum_b = 37'(high_b);
    if (scan_a[0])
      sum_a = last ? sum_a - 37'(HALF_SQRT3) : sum_a + 37'(HALF_SQRT3);
    if (scan_b[0])
      sum_b = last ? sum_b - 37'(HALF_SQRT3) : sum_b + 37'(HALF_SQRT3);
  end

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
            out_circle   <= in_fit_fail || in_root < 32'd32768;
            out_a        <= in_a;
            out_b        <= in_b;
            state        <= (in_fit_fail || in_root < 32'd32768) ? DONE : BUSY;
          end
        BUSY:
          if (last)
            state <= DONE;
        DONE:
          if (out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

    if (state == IDLE) begin
      count       <= '0;
      scan_a      <= in_a;
      scan_b      <= in_b;
      high_a      <= '0;
      high_b      <= '0;
      origin_a    <= 45'(in_a) <<< 13;
      origin_b    <= 45'(in_b) <<< 13;
      magnitude   <= (in_a[31] ? -in_a : in_a) | (in_b[31] ? -in_b : in_b);
      root_work   <= in_root;
      shift       <= '0;
    end else if (state == BUSY) begin
      count  <= count + 1'b1;
      scan_a <= scan_a >>> 1;
      scan_b <= scan_b >>> 1;
      high_a <= 36'(sum_a >>> 1);
      high_b <= 36'(sum_b >>> 1);
      low_a  <= {sum_a[0], low_a[31:1]};
      low_b  <= {sum_b[0], low_b[31:1]};
      if (magnitude[31:15] != '0) begin
        origin_a  <= origin_a >>> 1;
        origin_b  <= origin_b >>> 1;
        magnitude <= magnitude >> 1;
      end
      if (root_work[31:24] != '0) begin
        root_work <= root_work >> 1;
        shift     <= shift + 1'b1;
      end
    end
  end

  assign out_ah       = {high_a[33:0], low_a};
  assign out_bh       = {high_b[33:0], low_b};
  assign out_rw       = root_work[23:0];
  assign out_shift    = shift;
  assign out_origin_x = 29'(origin_a);
  assign out_origin_y = 29'(origin_b);

endmodule

`default_nettype wire
