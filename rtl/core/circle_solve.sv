// Determinant and numerators of the circle fit
//
// The five moment sums are copied in and brought to s35 with one common shift,
// one sum per cycle through a single shifter. The six s35 products are then
// formed as 24 partial products on the three shared multipliers, one
// accumulator each for D, Na and Nb, in eight cycles. A job whose sums carry
// RANGE passes through without products.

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
  input  logic signed [56:0]   in_xx,
  input  logic signed [56:0]   in_yy,
  input  logic signed [56:0]   in_xy,
  input  logic signed [56:0]   in_xr,
  input  logic signed [56:0]   in_yr,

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
  output logic signed [69:0]   out_det,
  output logic signed [69:0]   out_num_a,
  output logic signed [69:0]   out_num_b
);

  localparam int FLAG_SINGULAR = 0;
  localparam int FLAG_RANGE    = 2;

  typedef enum logic [3:0] {
    IDLE,
    MAGNITUDE,
    LARGEST,
    LEADING,
    SHIFT,
    PRODUCTS,
    DRAIN,
    CHECK,
    OUTPUT
  } state_t;

  state_t     state;
  logic [2:0] step;

  localparam int XX = 0, YY = 1, XY = 2, XR = 3, YR = 4;

  logic signed [56:0] sums [5];

  // normalization
  logic [22:0]        magnitude_xr, magnitude_yr;
  logic [4:0]         shift_top;
  logic               shift_nonzero;
  logic signed [34:0] norm [5];
  logic signed [56:0] shift_in;
  logic signed [34:0] shift_out;

  // Index of the highest set bit, from nibble flags and a three-level
  // priority, with no carry chain on the way.
  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [7:1] nonzero;
    logic [1:0] position [8];
    logic [2:0] nibble;
    for (int i = 1; i < 8; i++)
      nonzero[i] = |value[4*i +: 4];
    for (int i = 0; i < 8; i++)
      position[i] = value[4*i+3] ? 2'd3 : value[4*i+2] ? 2'd2 : value[4*i+1] ? 2'd1 : 2'd0;
    nibble[2] = |nonzero[7:4];
    nibble[1] = nibble[2] ? |nonzero[7:6] : |nonzero[3:2];
    nibble[0] = nibble[2] ? (nibble[1] ? nonzero[7] : nonzero[5])
                          : (nibble[1] ? nonzero[3] : nonzero[1]);
    return {nibble, position[nibble]};
  endfunction

  // max(0, bitlen(m) - 34) is the bit length of m >> 34, zero or the
  // leading one's index plus one
  logic [22:0] largest_bits;
  logic [4:0]  largest_top;
  logic        largest_nonzero;

  assign largest_top     = leading_one(32'(largest_bits));
  assign largest_nonzero = |largest_bits;

  // one sum is picked a cycle ahead of its shift
  always_ff @(posedge clk_eng)
    shift_in <= sums[(step > 3'd4) ? 3'd4 : step];

  assign shift_out = shift_nonzero ? 35'((shift_in >>> 1) >>> shift_top) : 35'(shift_in);

  // partial product schedule
  // Steps 0 to 3 form the positive products and steps 4 to 7 the negative
  // ones, each as high*high, high*low, low*high and low*low parts.
  logic [35:0] parts [5];

  for (genvar i = 0; i < 5; i++) begin : g_parts
    assign parts[i] = {norm[i][34:17], 1'b0, norm[i][16:0]};
  end

  function automatic logic signed [17:0] pick(input logic [35:0] value, input logic high);
    return high ? value[35:18] : value[17:0];
  endfunction

  logic issuing;
  logic high_a, high_b;

  always_comb begin
    high_a = !step[1];
    high_b = !step[0];
    if (!step[2]) begin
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
    logic       valid;
    logic       first;
    logic       negative;
    logic [1:0] part;
  } term_t;

  term_t issue_term, term_1, term_2;
  logic  term_3_valid, term_3_first, term_3_negative;

  always_comb begin
    issue_term.valid    = issuing;
    issue_term.first    = (step == 3'd0);
    issue_term.negative = step[2];
    issue_term.part     = step[1:0];
  end

  // accumulate
  logic signed [69:0] term [3];
  logic signed [69:0] accumulator [3];

  function automatic logic signed [69:0] place(input logic signed [35:0] product,
                                               input logic [1:0] part);
    case (part)
      2'd0:    return 70'(product) <<< 34;
      2'd3:    return 70'(product);
      default: return 70'(product) <<< 17;
    endcase
  endfunction

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      term_1          <= '0;
      term_2          <= '0;
      term_3_valid    <= 1'b0;
      term_3_first    <= 1'b0;
      term_3_negative <= 1'b0;
    end else begin
      term_1          <= issue_term;
      term_2          <= term_1;
      term_3_valid    <= term_2.valid;
      term_3_first    <= term_2.first;
      term_3_negative <= term_2.negative;
    end

    // subtract as an inverted term plus carry, so each accumulator is one chain
    for (int m = 0; m < 3; m++) begin
      if (term_2.valid)
        term[m] <= place(product_p[m], term_2.part) ^ {70{term_2.negative}};
      if (term_3_valid)
        accumulator[m] <= (term_3_first ? '0 : accumulator[m]) + term[m] +
                          70'(term_3_negative);
    end
  end

  // sequence
  logic [2:0] flags;
  logic [1:0] drain;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state         <= IDLE;
      step          <= '0;
      shift_top     <= '0;
      shift_nonzero <= 1'b0;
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
            sums[XX]    <= in_xx;
            sums[YY]    <= in_yy;
            sums[XY]    <= in_xy;
            sums[XR]    <= in_xr;
            sums[YR]    <= in_yr;
            flags       <= in_range ? 3'(1 << FLAG_RANGE) : '0;
            state       <= in_range ? OUTPUT : MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          magnitude_xr <= 23'((sums[XR][56] ? -sums[XR] : sums[XR]) >>> 34);
          magnitude_yr <= 23'((sums[YR][56] ? -sums[YR] : sums[YR]) >>> 34);
          state        <= LARGEST;
        end
        LARGEST: begin
          largest_bits <= sums[XX][56:34] | sums[YY][56:34] | magnitude_xr | magnitude_yr;
          state        <= LEADING;
        end
        LEADING: begin
          shift_top     <= largest_top;
          shift_nonzero <= largest_nonzero;
          step          <= 3'd1;
          state         <= SHIFT;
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
          if (drain == 2'd3)
            state <= CHECK;
        end
        CHECK: begin
          if (accumulator[0][69] || accumulator[0] == '0)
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

  assign in_ready = (state == IDLE);

  assign out_valid = (state == OUTPUT);
  assign out_flags = flags;
  assign out_det   = accumulator[0];
  assign out_num_a = accumulator[1];
  assign out_num_b = accumulator[2];

endmodule

`default_nettype wire
