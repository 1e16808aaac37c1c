// Determinant and numerators of the second phi-z line
//
// The sums are first brought to 35 bits, one bit a cycle: Szz by 2 shz, Sz
// and Szf by shz, then Sf and Szf by shf. The three s70 results D, Nk and N0
// are then formed by serial multiplication over 35 cycles, each step adding
// two shifted multiples selected by one bit of Sw, Sz' or Szz'. No
// multiplier block is used. A failed track passes through.

`default_nettype none

module phiz_solve #(
  parameter int TAG_W = 32
) (
  input  logic                clk_eng,
  input  logic                rst_eng,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [4:0]          in_flags,
  input  logic [20:0]         in_sw,
  input  logic signed [38:0]  in_sz,
  input  logic signed [55:0]  in_szz,
  input  logic signed [45:0]  in_sf,
  input  logic signed [62:0]  in_szf,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [TAG_W-1:0]    out_tag,
  output logic [4:0]          out_flags,
  output logic [4:0]          out_shift_f,
  output logic [3:0]          out_shift_z,
  output logic signed [69:0]  out_det,
  output logic signed [69:0]  out_num_k,
  output logic signed [69:0]  out_num_0
);

  //--------------------------------------------------------------------------
  // normalization

  typedef enum logic [2:0] {IDLE, SHIFT_Z, MAGNITUDE, SHIFT_F, HAND} norm_state_t;
  norm_state_t norm_state;

  logic [TAG_W-1:0]   tag;
  logic [4:0]         flags;
  logic [20:0]        sw;
  logic signed [38:0] sz;
  logic signed [55:0] szz;
  logic signed [45:0] sf;
  logic signed [62:0] szf;
  logic [3:0]         shift_z;
  logic [4:0]         shift_f;
  logic               hand;

  logic [62:0] magnitude_f;

  assign in_ready = (norm_state == IDLE) && !rst_eng;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      norm_state <= IDLE;
    end else begin
      case (norm_state)
        IDLE:
          if (in_valid) begin
            tag        <= in_tag;
            flags      <= in_flags;
            sw         <= in_sw;
            sz         <= in_sz;
            szz        <= in_szz;
            sf         <= in_sf;
            szf        <= in_szf;
            shift_z    <= '0;
            shift_f    <= '0;
            norm_state <= in_flags[0] ? HAND : SHIFT_Z;
          end
        // Szz is not negative, and shifting it by two while it is at or above
        // 2^34 gives shz = max(0, (bitlen(Szz) - 33) >> 1)
        SHIFT_Z:
          if (szz[55:34] == '0) begin
            norm_state <= MAGNITUDE;
          end else begin
            szz     <= szz >>> 2;
            sz      <= sz >>> 1;
            szf     <= szf >>> 1;
            shift_z <= shift_z + 1'b1;
          end
        MAGNITUDE: begin
          magnitude_f <= (sf[45] ? 63'(-sf) : 63'(sf)) | (szf[62] ? 63'(-szf) : 63'(szf));
          norm_state  <= SHIFT_F;
        end
        // shf counts on the magnitudes, which floor division would disturb
        SHIFT_F:
          if (magnitude_f[62:34] == '0) begin
            norm_state <= HAND;
          end else begin
            magnitude_f <= magnitude_f >> 1;
            sf          <= sf >>> 1;
            szf         <= szf >>> 1;
            shift_f     <= shift_f + 1'b1;
          end
        HAND:
          if (hand)
            norm_state <= IDLE;
        default:
          norm_state <= IDLE;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // serial products

  typedef enum logic [1:0] {FREE, RUN, DONE} product_state_t;
  product_state_t product_state;

  logic [5:0]         step;
  logic [20:0]        scan_w;
  logic signed [34:0] scan_z;
  logic [33:0]        scan_zz;
  logic signed [34:0] zz_n, z_n, f_n, zf_n;
  logic signed [37:0] acc_d, acc_k, acc_0;
  logic [34:0]        low_d, low_k, low_0;

  assign hand      = (norm_state == HAND) && (product_state == FREE);
  assign out_valid = (product_state == DONE);

  function automatic logic signed [37:0] term(input logic take, input logic signed [34:0] value);
    return take ? 38'(value) : '0;
  endfunction

  logic signed [37:0] next_d, next_k, next_0;
  logic               z_bit;

  always_comb begin
    // the top bit of Sz' has negative weight
    z_bit  = scan_z[0];
    next_d = acc_d + term(scan_w[0], zz_n);
    next_k = acc_k + term(scan_w[0], zf_n);
    next_0 = acc_0 + term(scan_zz[0], f_n);
    if (step == 6'd34) begin
      next_d = next_d + term(z_bit, z_n);
      next_k = next_k + term(z_bit, f_n);
      next_0 = next_0 + term(z_bit, zf_n);
    end else begin
      next_d = next_d - term(z_bit, z_n);
      next_k = next_k - term(z_bit, f_n);
      next_0 = next_0 - term(z_bit, zf_n);
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      product_state <= FREE;
    end else begin
      case (product_state)
        FREE:
          if (hand) begin
            out_tag       <= tag;
            out_shift_f   <= shift_f;
            out_shift_z   <= shift_z;
            product_state <= flags[0] ? DONE : RUN;
          end
        RUN:
          if (step == 6'd34)
            product_state <= DONE;
        DONE:
          if (out_ready)
            product_state <= FREE;
        default:
          product_state <= FREE;
      endcase
    end

    if (product_state == FREE) begin
      out_flags <= flags;
      step      <= '0;
      scan_w    <= sw;
      scan_z    <= 35'(sz);
      scan_zz   <= 34'(szz);
      zz_n      <= 35'(szz);
      z_n       <= 35'(sz);
      f_n       <= 35'(sf);
      zf_n      <= 35'(szf);
      acc_d     <= '0;
      acc_k     <= '0;
      acc_0     <= '0;
    end else if (product_state == RUN) begin
      step    <= step + 1'b1;
      scan_w  <= scan_w >> 1;
      scan_z  <= scan_z >>> 1;
      scan_zz <= scan_zz >> 1;
      acc_d   <= next_d >>> 1;
      acc_k   <= next_k >>> 1;
      acc_0   <= next_0 >>> 1;
      low_d   <= {next_d[0], low_d[34:1]};
      low_k   <= {next_k[0], low_k[34:1]};
      low_0   <= {next_0[0], low_0[34:1]};
    end
  end

  assign out_det   = 70'({acc_d, low_d});
  assign out_num_k = 70'({acc_k, low_k});
  assign out_num_0 = 70'({acc_0, low_0});

endmodule

`default_nettype wire
