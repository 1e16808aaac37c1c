// Second pass of the phi-z fit, one kept point every 8 cycles
//
// Tokens move through two phases of one period each. The first picks the
// side of the first line, B z against A phi, and moves the point to the end
// of its drift ellipse. The second forms the products and adds them to the
// five sums, centred on the heaviest hit of the first pass. The two
// multipliers are free in slots 4 to 7, which the solve and quotient stages
// use through the service ports.

`default_nettype none

module phiz_back (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,

  // token, presented in slot 7, with its point words read in slots 2 and 3
  // and its weight held from slot 4
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_last,
  // the low bits of the point words are padding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]         in_point,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16:0]         in_w,

  // track values, taken with a head
  input  logic signed [17:0]  track_slope_den,
  input  logic signed [17:0]  track_slope_num,
  // the centre of the track in phase 0, read in slot 1
  input  logic signed [17:0]  centre_z,
  input  logic signed [24:0]  centre_phi,
  input  logic [4:0]          track_flags,

  // multipliers in slots 4 to 7, products two cycles later
  input  logic signed [17:0]  service_a [2],
  input  logic signed [17:0]  service_b [2],
  output logic signed [35:0]  service_p [2],

  // second-pass sums of a finished track, from slot 7 until the next head
  // clears them in its phase 1
  output logic                done_valid,
  output logic [4:0]          done_flags,
  output logic                done_overflow,    // a phase too far from the centre
  output logic [20:0]         done_sw,
  output logic signed [38:0]  done_sz,
  output logic signed [38:0]  done_sf,
  output logic signed [40:0]  done_szz,
  output logic signed [40:0]  done_szf
);

  function automatic logic signed [17:0] low_part(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  logic signed [17:0] mul_a [2];
  logic signed [17:0] mul_b [2];
  logic signed [35:0] mul_p [2];

  for (genvar m = 0; m < 2; m++) begin : g_mul
    phiz_mult18 multiplier (.clk_eng, .a(mul_a[m]), .b(mul_b[m]), .product(mul_p[m]));
  end

  assign service_p = mul_p;

  wire period_end = (slot == 3'd7);

  // track registers
  logic signed [17:0] slope_den, slope_num;
  logic [4:0]         flags_0, flags_head, flags_1;

  // phase registers
  logic               valid_0, head_0, last_0, valid_1, head_1, last_1, far_1;
  logic signed [17:0] z_0;
  logic [15:0]        shift_0;
  logic signed [24:0] phi_0;
  logic [16:0]        w_0, w_1;
  logic signed [17:0] zc_1, phc_1;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        slope_den <= track_slope_den;
        slope_num <= track_slope_num;
        flags_0   <= track_flags;
      end
      // a failed head may be followed at once by the next head, which
      // replaces flags_0 as this one enters phase 1
      if (valid_0 && head_0)
        flags_head <= flags_0;
    end
    // the sums and flags of the track ahead stay until its head's phase 1
    if (slot == 3'd2 && valid_1 && head_1)
      flags_1 <= flags_head;
  end

  //--------------------------------------------------------------------------
  // phase 0: side and moved point

  logic signed [17:0] zc_up, zc_down;
  logic signed [17:0] phc_0;
  logic               far_0;
  logic               side_up;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      valid_0 <= in_valid;
      head_0  <= in_head;
      last_0  <= in_last;
      w_0     <= in_w;
    end
    if (rst_eng)
      valid_0 <= 1'b0;
  end

  // the point of the next token is read straight into the phase 0
  // registers, which the current token no longer needs after slot 1
  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      z_0     <= in_point[35:18];
      shift_0 <= in_point[17:2];
    end
    if (slot == 3'd3)
      phi_0 <= in_point[35:11];
  end

  // both moved points first, the side picks one at the end of the phase
  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1) begin
      logic signed [25:0] phi_centred;
      zc_up       <= 18'(19'(z_0) + 19'($signed({1'b0, shift_0})) - 19'(centre_z));
      zc_down     <= 18'(19'(z_0) - 19'($signed({1'b0, shift_0})) - 19'(centre_z));
      phi_centred  = 26'(phi_0) - 26'(centre_phi);
      phc_0       <= 18'(phi_centred >>> 5);
      far_0       <= phi_centred[25:22] != {4{phi_centred[25]}};
    end
    if (slot == 3'd3) begin
      logic signed [36:0] residual;
      residual = 37'(mul_p[0]) - 37'(mul_p[1]);
      side_up <= (residual >= 0) == (slope_num >= 0);
    end
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      valid_1 <= valid_0;
      head_1  <= head_0;
      last_1  <= last_0;
      w_1     <= w_0;
      zc_1    <= side_up ? zc_up : zc_down;
      phc_1   <= phc_0;
      far_1   <= far_0;
    end
    if (rst_eng)
      valid_1 <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 1: products and sums

  // Each sum takes its term as the product arrives. Szz and Szf are kept in
  // 2^-16 and take the low part of w zc times zc or phc, rounded, in slot 4
  // and the high part in slot 5.
  logic signed [17:0] wzc_high;
  logic [20:0]        sw;
  logic signed [38:0] sz, sf;
  logic signed [40:0] szz, szf;
  logic signed [40:0] szz_term, szf_term;
  logic               overflow;

  assign szz_term = (slot == 3'd4) ? 41'((41'(mul_p[0]) + 41'sd32768) >>> 16) : 41'(mul_p[0]) <<< 1;
  assign szf_term = (slot == 3'd4) ? 41'((41'(mul_p[1]) + 41'sd32768) >>> 16) : 41'(mul_p[1]) <<< 1;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      wzc_high <= 18'(mul_p[0] >>> 17);
      if (valid_1 && head_1) begin
        sw       <= '0;
        sz       <= '0;
        sf       <= '0;
        overflow <= 1'b0;
      end else if (valid_1) begin
        sw       <= sw + 21'(w_1);
        sz       <= sz + 39'(mul_p[0]);
        sf       <= sf + 39'(mul_p[1]);
        overflow <= overflow || far_1;
      end
    end
    if (slot == 3'd4 || slot == 3'd5) begin
      if (valid_1 && head_1) begin
        szz <= '0;
        szf <= '0;
      end else if (valid_1) begin
        szz <= szz + szz_term;
        szf <= szf + szf_term;
      end
    end
  end

  assign done_valid    = valid_1 && last_1 && period_end;
  assign done_flags    = flags_1;
  assign done_overflow = overflow;
  assign done_sw       = sw;
  assign done_sz       = sz;
  assign done_sf       = sf;
  assign done_szz      = szz;
  assign done_szf      = szf;

  //--------------------------------------------------------------------------
  // multiplier schedule

  always_comb begin
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = low_part(w_1);              mul_b[0] = zc_1;
        mul_a[1] = low_part(w_1);              mul_b[1] = phc_1;
      end
      3'd1: begin
        mul_a[0] = 18'(phi_0 >>> 7);           mul_b[0] = slope_den;
        mul_a[1] = z_0;                        mul_b[1] = slope_num;
      end
      3'd2: begin
        mul_a[0] = low_part(mul_p[0][16:0]);   mul_b[0] = zc_1;
        mul_a[1] = low_part(mul_p[0][16:0]);   mul_b[1] = phc_1;
      end
      3'd3: begin
        mul_a[0] = wzc_high;                   mul_b[0] = zc_1;
        mul_a[1] = wzc_high;                   mul_b[1] = phc_1;
      end
      default: begin
        mul_a = service_a;
        mul_b = service_b;
      end
    endcase
  end

endmodule

`default_nettype wire
