// Radius of the fitted circle
//
// a^2 + b^2 is formed from six partial products on the shared multipliers
// (the cross terms once, doubled by the shift) and its square root is R in
// 2^-17 cm. The root goes on to circle_inverse with a and b.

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
  output logic signed [31:0]   out_a,
  output logic signed [31:0]   out_b,
  output logic [31:0]          out_root
);

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    DRAIN,
    SUM_LOW,
    SUM,
    ROOT_START,
    ROOT,
    OUTPUT
  } state_t;

  state_t     state;
  logic       step;
  logic [1:0] drain;

  // squares
  logic [35:0] a_parts, b_parts, parts;

  assign a_parts = {18'(out_a >>> 17), 1'b0, out_a[16:0]};
  assign b_parts = {18'(out_b >>> 17), 1'b0, out_b[16:0]};
  assign parts   = step ? b_parts : a_parts;

  always_comb begin
    product_a[0] = parts[35:18];  product_b[0] = parts[35:18];
    product_a[1] = parts[35:18];  product_b[1] = parts[17:0];
    product_a[2] = parts[17:0];   product_b[2] = parts[17:0];
  end

  assign product_request = (state == PRODUCTS);

  logic issuing, valid_1, valid_2, first_1, first_2;
  logic signed [36:0] square [3];
  logic signed [63:0] radicand_low, radicand;

  assign issuing = (state == PRODUCTS) && product_grant;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      valid_1 <= issuing;
      valid_2 <= valid_1;
      first_1 <= !step;
      first_2 <= first_1;
    end
    for (int m = 0; m < 3; m++)
      if (valid_2)
        square[m] <= (first_2 ? '0 : square[m]) + 37'(product_p[m]);
  end

  // square root
  logic        root_start, root_done;
  logic [31:0] root;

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
    .root      (root),
    .remainder ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign root_start = (state == ROOT_START);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state       <= IDLE;
      step        <= 1'b0;
      drain       <= '0;
      out_context <= '0;
      out_second  <= 1'b0;
      out_flags   <= '0;
      out_a       <= '0;
      out_b       <= '0;
      out_root    <= '0;
      radicand    <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= 1'b0;
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            out_flags   <= in_flags;
            out_a       <= in_a;
            out_b       <= in_b;
            out_root    <= '0;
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
          if (drain == 2'd2)
            state <= SUM_LOW;
        end
        SUM_LOW: begin
          radicand_low <= (64'(square[0]) <<< 34) + 64'(square[2]);
          state        <= SUM;
        end
        SUM: begin
          radicand <= radicand_low + (64'(square[1]) <<< 18);
          state    <= ROOT_START;
        end
        ROOT_START: begin
          state <= ROOT;
        end
        ROOT: begin
          if (root_done) begin
            out_root <= root;
            state    <= OUTPUT;
          end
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
