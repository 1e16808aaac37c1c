// Radius of the fitted circle
//
// a^2 + b^2 is formed from six partial products on the shared multipliers
// (the cross terms once, doubled by the shift) and its square root is R in
// 2^-17 cm. The root stays on out_root, the square root's own register, for
// circle_inverse and the context.

`default_nettype none

module circle_radius #(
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

  // shared multipliers
  output logic                 product_request,
  input  logic                 product_grant,
  output logic signed [17:0]   product_a [3],
  output logic signed [17:0]   product_b [3],
  input  logic signed [35:0]   product_p [3],

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [CONTEXT_W-1:0] out_context,
  output logic                 out_second,
  output logic [2:0]           out_flags,
  output logic [31:0]          out_root
);

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    DRAIN,
    SUM_LOW,
    SUM,
    ROOT,
    OUTPUT
  } state_t;

  state_t     state;
  logic       step;
  logic [1:0] drain;

  // squares
  // a and b are not copied. The divide stage keeps them on its outputs until
  // its next rounding, at least 33 cycles after the handoff, and both
  // products are issued within one solve burst of it.
  logic [35:0] a_parts, b_parts, parts;

  assign a_parts = {18'(in_a >>> 17), 1'b0, in_a[16:0]};
  assign b_parts = {18'(in_b >>> 17), 1'b0, in_b[16:0]};
  assign parts   = step ? b_parts : a_parts;

  always_comb begin
    product_a[0] = parts[35:18];  product_b[0] = parts[35:18];
    product_a[1] = parts[35:18];  product_b[1] = parts[17:0];
    product_a[2] = parts[17:0];   product_b[2] = parts[17:0];
  end

  assign product_request = (state == PRODUCTS);

  logic issuing, valid_1, valid_2;
  // |a| < 2^31, so ah^2 + bh^2 < 2^30, |ah al + bh bl| < 2^32 and
  // al^2 + bl^2 < 2^35
  logic [29:0]        square_high;
  logic signed [33:0] square_cross;
  logic [35:0]        square_low;
  logic signed [63:0] radicand_low, radicand;
  logic               clear_squares;

  assign issuing = (state == PRODUCTS) && product_grant;

  // the squares are cleared while the stage waits, so the sums need no clear
  assign clear_squares = (state == IDLE);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= issuing;
      valid_2 <= valid_1;
    end
    if (clear_squares) begin
      square_high  <= '0;
      square_cross <= '0;
      square_low   <= '0;
    end else if (valid_2) begin
      square_high  <= square_high + product_p[0][29:0];
      square_cross <= square_cross + 34'(product_p[1]);
      square_low   <= square_low + product_p[2][35:0];
    end
  end

  // square root
  logic root_start, root_done;

  // The root is a floor, so the remainder is not needed, and the state
  // machine keeps its own busy state.
  /* verilator lint_off PINCONNECTEMPTY */
  fit_sqrt #(
    .IN_W      (64),
    .STEP_BITS (STEP_BITS)
  ) square_root (
    .clk_eng,
    .rst_eng,
    .start     (root_start),
    .radicand  (radicand),
    .busy      (),
    .done      (root_done),
    .root      (out_root),
    .remainder ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The last sum goes straight into the square root. The root stays on
  // out_root until the next start, and a failed fit's root is not used.
  assign radicand   = radicand_low + (64'(square_cross) <<< 18);
  assign root_start = (state == SUM);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
      step  <= 1'b0;
      drain <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= 1'b0;
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= in_flags;
            state       <= (in_flags != '0) ? OUTPUT : PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (product_grant) begin
            step <= 1'b1;
            if (step) begin
              drain <= '0;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain <= drain + 1'b1;
          if (drain == 2'd1)
            state <= SUM_LOW;
        end
        SUM_LOW: begin
          radicand_low <= (64'(square_high) << 34) + 64'(square_low);
          state        <= SUM;
        end
        SUM: begin
          state <= ROOT;
        end
        ROOT: begin
          if (root_done)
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

endmodule

`default_nettype wire
