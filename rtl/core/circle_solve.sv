// Determinant and numerators of the circle fit
//
// The five moment sums are read from the head of the sums buffer and brought
// to s28 with one common shift, one sum per cycle through a single shifter,
// and the entry is released after the last one. The six s28 products are then
// formed as 24 partial products on the three shared multipliers in eight
// cycles, high parts first, and each of D, Na and Nb is accumulated in Horner
// form, shifting the accumulator by 10 bits where the part weight drops. A job
// whose sums carry RANGE passes through without products.

`default_nettype none

module circle_solve #(
  parameter int CONTEXT_W = 2
) (
  input  logic                 clk_eng,
  input  logic                 rst_eng,

  // sums
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CONTEXT_W-1:0] in_context,
  input  logic                 in_second,
  input  logic                 in_range,
  input  logic signed [44:0]   in_xx,
  input  logic signed [44:0]   in_yy,
  input  logic signed [44:0]   in_xy,
  input  logic signed [44:0]   in_xr,
  input  logic signed [44:0]   in_yr,

  // shared multipliers
  output logic                 product_request,
  input  logic                 product_grant,
  output logic signed [17:0]   product_a [3],
  output logic signed [17:0]   product_b [3],
  input  logic signed [35:0]   product_p [3],

  // determinant and numerators
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [CONTEXT_W-1:0] out_context,
  output logic                 out_second,
  output logic [2:0]           out_flags,
  output logic signed [55:0]   out_det,
  output logic signed [55:0]   out_num_a,
  output logic signed [55:0]   out_num_b
);

  // s28 operands, each split as a high s18 and a low u10
  localparam int OPERAND_W = 28;
  localparam int LOW_W     = OPERAND_W - 18;
  localparam int ACC_W     = 2 * OPERAND_W;
  localparam int TOP_W     = 45 - (OPERAND_W - 1);

  localparam int FLAG_SINGULAR = 0;
  localparam int FLAG_RANGE    = 2;

  typedef enum logic [3:0] {
    IDLE,
    MAGNITUDE,
    LARGEST,
    SHIFT,
    PRODUCTS,
    DRAIN,
    CHECK,
    OUTPUT
  } state_t;

  state_t     state;
  logic [2:0] step;

  localparam int XX = 0, YY = 1, XY = 2, XR = 3, YR = 4;

  logic signed [44:0] sums [5];

  assign sums[XX] = in_xx;
  assign sums[YY] = in_yy;
  assign sums[XY] = in_xy;
  assign sums[XR] = in_xr;
  assign sums[YR] = in_yr;

  // normalization
  logic [TOP_W-1:0]   magnitude_xr, magnitude_yr;
  logic [4:0]         shift_amount;
  logic signed [OPERAND_W-1:0] norm [5];
  logic signed [44:0] shift_in;
  logic signed [OPERAND_W-1:0] shift_out;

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

  // max(0, bitlen(m) - 27) is the bit length of m >> 27, zero or the
  // leading one's index plus one
  logic [TOP_W-1:0] largest_bits;
  logic [4:0]  largest_top, largest_length;
  logic        largest_nonzero;

  assign largest_bits    = sums[XX][44 -: TOP_W] | sums[YY][44 -: TOP_W] | magnitude_xr |
                           magnitude_yr;
  assign largest_top     = leading_one(32'(largest_bits));
  assign largest_nonzero = |largest_bits;

  // the index plus one in gates, because a five-bit adder would start a
  // carry chain at the end of this path
  assign largest_length = {largest_top[4] ^ (&largest_top[3:0]),
                           largest_top[3] ^ (&largest_top[2:0]),
                           largest_top[2] ^ (&largest_top[1:0]),
                           largest_top[1] ^ largest_top[0],
                           !largest_top[0]};

  // |S| >> 27 from the top bits alone: -S = ~S + 1 carries into bit 27 only
  // when the low 27 bits of S are zero
  function automatic logic [TOP_W-1:0] magnitude_top(input logic signed [44:0] value);
    if (!value[44])
      return value[44 -: TOP_W];
    return ~value[44 -: TOP_W] + TOP_W'(value[OPERAND_W-2:0] == '0);
  endfunction

  // one sum is picked a cycle ahead of its shift
  always_ff @(posedge clk_eng)
    shift_in <= sums[(step > 3'd4) ? 3'd4 : step];

  // largest shift first, so each later level is narrower
  function automatic logic signed [OPERAND_W-1:0] shift_sum(input logic signed [44:0] value,
                                                            input logic [4:0] amount);
    logic signed [44:0] shifted;
    shifted = value;
    for (int level = 4; level >= 0; level--)
      if (amount[level])
        shifted = shifted >>> (1 << level);
    return shifted[OPERAND_W-1:0];
  endfunction

  assign shift_out = shift_sum(shift_in, shift_amount);

  // partial product schedule
  // Steps 2p and 2p+1 form part p of the positive and the negative products,
  // the parts being high*high, high*low, low*high and low*low.
  logic [35:0] parts [5];

  for (genvar i = 0; i < 5; i++) begin : g_parts
    assign parts[i] = {norm[i][OPERAND_W-1 -: 18], (18 - LOW_W)'(0), norm[i][LOW_W-1:0]};
  end

  function automatic logic signed [17:0] pick(input logic [35:0] value, input logic high);
    return high ? value[35:18] : value[17:0];
  endfunction

  logic issuing;
  logic high_a, high_b;

  always_comb begin
    high_a = !step[2];
    high_b = !step[1];
    if (!step[0]) begin
      product_a[0] = pick(parts[XX], high_a);  product_b[0] = pick(parts[YY], high_b);
      product_a[1] = pick(parts[XY], high_a);  product_b[1] = pick(parts[YR], high_b);
      product_a[2] = pick(parts[XY], high_a);  product_b[2] = pick(parts[XR], high_b);
    end else begin
      product_a[0] = pick(parts[XY], high_a);  product_b[0] = pick(parts[XY], high_b);
      product_a[1] = pick(parts[YY], high_a);  product_b[1] = pick(parts[XR], high_b);
      product_a[2] = pick(parts[XX], high_a);  product_b[2] = pick(parts[YR], high_b);
    end
  end

  assign issuing         = (state == PRODUCTS) && product_grant;
  assign product_request = (state == PRODUCTS);

  // product pipeline control, two cycles to the product
  typedef struct packed {
    logic valid;
    logic negative;
    logic shift;
  } term_t;

  term_t issue_term, term_1, term_2;

  always_comb begin
    issue_term.valid    = issuing;
    issue_term.negative = step[0];
    issue_term.shift    = !step[0] && step[1];
  end

  // accumulate
  // The accumulators hold D, Na and Nb until the divide stage has loaded
  // them, and they are cleared while the next sums are shifted.
  logic signed [ACC_W-1:0] accumulator [3];
  logic                    clear;

  assign clear = (state == SHIFT);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      term_1 <= '0;
      term_2 <= '0;
    end else begin
      term_1 <= issue_term;
      term_2 <= term_1;
    end

    // subtract as an inverted product plus carry, so each accumulator is one
    // chain straight from the multiplier's output register
    for (int m = 0; m < 3; m++) begin
      if (clear)
        accumulator[m] <= '0;
      else if (term_2.valid)
        accumulator[m] <= (term_2.shift ? accumulator[m] <<< LOW_W : accumulator[m]) +
                          ACC_W'($signed(product_p[m] ^ {36{term_2.negative}})) + ACC_W'(term_2.negative);
    end
  end

  // sequence
  logic [2:0] flags;
  logic [1:0] drain;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state         <= IDLE;
      step          <= '0;
      shift_amount  <= '0;
      flags         <= '0;
      drain         <= '0;
      out_context   <= '0;
      out_second    <= 1'b0;
      magnitude_xr  <= '0;
      magnitude_yr  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (in_valid) begin
            out_context <= in_context;
            out_second  <= in_second;
            flags       <= in_range ? 3'(1 << FLAG_RANGE) : '0;
            state       <= in_range ? OUTPUT : MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          magnitude_xr <= magnitude_top(sums[XR]);
          magnitude_yr <= magnitude_top(sums[YR]);
          state        <= LARGEST;
        end
        LARGEST: begin
          shift_amount <= largest_nonzero ? largest_length : 5'd0;
          step         <= 3'd1;
          state        <= SHIFT;
        end
        SHIFT: begin
          norm[step - 1'b1] <= shift_out;
          step              <= step + 1'b1;
          if (step == 3'd5) begin
            step  <= '0;
            state <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (product_grant) begin
            step <= step + 1'b1;
            if (step == 3'd7) begin
              drain <= '0;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain <= drain + 1'b1;
          if (drain == 2'd1)
            state <= CHECK;
        end
        CHECK: begin
          if (accumulator[0][ACC_W-1] || accumulator[0] == '0)
            flags[FLAG_SINGULAR] <= 1'b1;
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

  // the entry is released once the last sum has been read into the shifter
  assign in_ready = (state == IDLE && in_range) || (state == SHIFT && step == 3'd5);

  assign out_valid = (state == OUTPUT);
  assign out_flags = flags;
  assign out_det   = accumulator[0];
  assign out_num_a = accumulator[1];
  assign out_num_b = accumulator[2];

endmodule

`default_nettype wire
