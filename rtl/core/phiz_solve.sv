// Determinant and numerators of the second phi-z line
//
// The five sums are brought to 18 bits, one bit a cycle: all of them while
// Sw is too wide, then Szz by two and Sz and Szf by one bit (shz), then Sf
// and Szf (shf). Szz and Szf come in 2^-16, so Sz and Sf are taken without
// their low 8 bits. D, Nk and N0 are then formed on the back's multipliers in
// slots 4 and 5 of two periods. A determinant below 2^16, or below 2^-14 of
// Sw Szz, counts as singular.

`default_nettype none

module phiz_solve (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [4:0]          in_flags,
  input  logic                in_overflow,
  input  logic [20:0]         in_sw,
  input  logic signed [38:0]  in_sz,
  input  logic signed [38:0]  in_sf,
  input  logic signed [40:0]  in_szz,
  input  logic signed [40:0]  in_szf,

  // multipliers in slots 4 and 5
  output logic signed [17:0]  service_a [2],
  output logic signed [17:0]  service_b [2],
  input  logic signed [35:0]  service_p [2],

  output logic                out_valid,
  input  logic                out_ready,
  output logic [4:0]          out_flags,
  output logic [5:0]          out_shift_f,
  output logic [4:0]          out_shift_z,
  output logic signed [36:0]  out_det,
  output logic signed [36:0]  out_num_k,
  output logic signed [36:0]  out_num_0
);

  localparam int FAIL = 0, SINGULAR = 3, OVERFLOW = 4;

  typedef enum logic [2:0] {IDLE, SHIFT_W, SHIFT_Z, SHIFT_F, PRODUCTS, DONE} state_t;
  state_t state;

  logic [20:0]        sw;
  logic signed [30:0] sz, sf;
  logic signed [40:0] szz, szf;
  logic [1:0]         round;
  logic               issue;
  logic signed [21:0] product;      // Sw Szz >>> 14

  assign in_ready  = (state == IDLE) && !rst_eng;
  assign out_valid = (state == DONE);

  // the bits above 17 all equal the sign
  function automatic logic fits18(input logic [40:17] high);
    return high == {24{high[40]}};
  endfunction

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_flags   <= in_flags;
            out_shift_z <= '0;
            out_shift_f <= '0;
            sw          <= in_sw;
            sz          <= 31'(in_sz >>> 8);
            sf          <= 31'(in_sf >>> 8);
            szz         <= in_szz;
            szf         <= in_szf;
            round       <= '0;
            if (!in_flags[FAIL] && in_overflow)
              out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
            state <= (in_flags[FAIL] || in_overflow) ? DONE : SHIFT_W;
          end
        SHIFT_W:
          if (sw[20:17] != '0) begin
            sw  <= sw >> 1;
            sz  <= sz >>> 1;
            sf  <= sf >>> 1;
            szz <= szz >>> 1;
            szf <= szf >>> 1;
          end else begin
            state <= SHIFT_Z;
          end
        SHIFT_Z:
          if (szz[40:17] != '0) begin
            szz         <= szz >>> 2;
            sz          <= sz >>> 1;
            szf         <= szf >>> 1;
            out_shift_z <= out_shift_z + 1'b1;
          end else begin
            state <= SHIFT_F;
          end
        SHIFT_F:
          if (!fits18(24'(sf >>> 17)) || !fits18(szf[40:17])) begin
            sf          <= sf >>> 1;
            szf         <= szf >>> 1;
            out_shift_f <= out_shift_f + 1'b1;
          end else if (!fits18(24'(sz >>> 17))) begin
            out_flags <= 5'b1 << FAIL | 5'b1 << OVERFLOW;
            state     <= DONE;
          end else begin
            state <= PRODUCTS;
          end
        // Sw Szz and Sz Sz in slot 4, Sw Szf and Sz Sf in slot 5, Szz Sf and
        // Sz Szf in slot 4 of the next period, each pair two slots later
        PRODUCTS: begin
          if (issue && slot == 3'd6 && round == 2'd0) begin
            product <= 22'(service_p[0] >>> 14);
            out_det <= 37'(service_p[0]) - 37'(service_p[1]);
          end
          if (issue && slot == 3'd7 && round == 2'd0) begin
            out_num_k <= 37'(service_p[0]) - 37'(service_p[1]);
            round     <= 2'd1;
          end
          if (issue && slot == 3'd6 && round == 2'd1) begin
            out_num_0 <= 37'(service_p[0]) - 37'(service_p[1]);
            round     <= 2'd2;
          end
          if (round == 2'd2) begin
            if (out_det < 37'sd65536 || out_det <= 37'(product))
              out_flags <= 5'b1 << FAIL | 5'b1 << SINGULAR;
            state <= DONE;
          end
        end
        DONE:
          if (out_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // products count only from the first slot 4 after the shifts
  always_ff @(posedge clk_eng)
    if (state != PRODUCTS)
      issue <= 1'b0;
    else if (slot == 3'd3)
      issue <= 1'b1;

  always_comb begin
    service_a = '{default: '0};
    service_b = '{default: '0};
    if (slot == 3'd4 && round == 2'd0) begin
      service_a[0] = 18'(sw);   service_b[0] = 18'(szz);
      service_a[1] = 18'(sz);   service_b[1] = 18'(sz);
    end else if (slot == 3'd5) begin
      service_a[0] = 18'(sw);   service_b[0] = 18'(szf);
      service_a[1] = 18'(sz);   service_b[1] = 18'(sf);
    end else if (slot == 3'd4) begin
      service_a[0] = 18'(szz);  service_b[0] = 18'(sf);
      service_a[1] = 18'(sz);   service_b[1] = 18'(szf);
    end
  end

endmodule

`default_nettype wire
