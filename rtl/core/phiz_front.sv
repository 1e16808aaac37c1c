// Crossing and first pass of the phi-z fit, one stereo hit every 8 cycles
//
// A token (a track head or a hit) enters every period of 8 cycles and moves
// through eight phases, one period each, and each of the four multipliers has
// a fixed task in every slot of the period. The head carries the per-track
// values into the track registers of each phase as it passes. It enters as a
// hit at x = y = 0 in sector 0, so its q and p are the scaled centre (aw, bw),
// and on its way it squares rw and finds the origin angle.

`default_nettype none

module phiz_front #(
  parameter int INFO_W = 12
) (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,             // cycle in the period, 7 ends it
  input  logic                parity,           // period number modulo 2
  input  logic [1:0]          third,            // period number modulo 3

  // token, presented in slot 7
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_last,
  input  logic signed [17:0]  in_x,
  input  logic signed [17:0]  in_y,
  input  logic [7:0]          in_drift,
  input  logic                in_minus,

  // track values, taken with a head
  input  logic [23:0]         track_rw,
  input  logic signed [25:0]  track_aw,
  input  logic signed [25:0]  track_bw,
  input  logic [16:0]         track_scale,
  input  logic [16:0]         track_xscale,
  input  logic                track_xhigh,
  input  logic [12:0]         track_zscale,
  input  logic [INFO_W-1:0]   track_info,

  // drift table read in slot 0, word in slot 1
  output logic [7:0]          drift_addr,
  input  logic [31:0]         drift_word,

  // point store write in slots 4 and 5
  output logic                point_we,
  output logic [3:0]          point_index,
  output logic [35:0]         point_word,

  // first-pass sums and the heaviest hit of a finished track, in slot 7
  output logic                done_valid,
  output logic [INFO_W-1:0]   done_info,
  output logic [4:0]          done_kept,
  output logic signed [55:0]  done_szz,
  output logic signed [55:0]  done_szf,
  output logic signed [17:0]  done_z_ref,
  output logic signed [24:0]  done_phi_ref
);

  localparam logic signed [17:0] H_HIGH  = 18'sd113511;   // sqrt(3)/2 in 2^-34, bits 33:17
  localparam logic signed [17:0] H_LOW   = 18'sd89355;    // bits 16:0
  localparam logic signed [17:0] INV_TAN = 18'sd80856;
  localparam logic signed [26:0] PI      = 27'sd13176795;
  localparam logic signed [26:0] TWO_PI  = 27'sd26353589;
  localparam logic signed [25:0] SECTOR_ANGLE [6] = '{
    26'sd0, 26'sd4392265, 26'sd8784530, 26'sd13176795, -26'sd8784530, -26'sd4392265
  };

  function automatic logic signed [17:0] low_part(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  // multipliers
  logic signed [17:0] mul_a [4];
  logic signed [17:0] mul_b [4];
  logic signed [35:0] mul_p [4];

  for (genvar m = 0; m < 4; m++) begin : g_mul
    phiz_mult18 multiplier (.clk_eng, .a(mul_a[m]), .b(mul_b[m]), .product(mul_p[m]));
  end

  wire period_end = (slot == 3'd7);

  //--------------------------------------------------------------------------
  // phase registers

  typedef struct packed {
    logic valid;
    logic head;
    logic last;
    logic drop;
    logic [7:0] drift;
    logic minus;
    logic [2:0] sector;
  } common_t;

  common_t            c0, c1, c2, c3, c4, c5, c6;
  // the last phase keeps the whole set, though minus and sector are done with
  /* verilator lint_off UNUSEDSIGNAL */
  common_t            c7;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               x_positive, x_not_negative, y_positive;
  logic signed [24:0] q1, q2, q3, q4;
  logic signed [26:0] p1, p2, p3, p4;
  logic signed [17:0] zeta5;
  logic signed [17:0] z6, z7;
  logic [16:0]        w6;
  logic [14:0]        d6;
  logic signed [34:0] wz6;
  logic signed [24:0] gamma6;
  logic signed [24:0] phi7;
  logic [16:0]        m1_7;

  //--------------------------------------------------------------------------
  // track registers, taken from the head as it enters each phase

  logic signed [25:0] t0_aw, t0_bw;
  logic [16:0]        t0_xscale;
  logic               t0_xhigh;
  logic [23:0]        t0_rw, t1_rw;
  logic [23:10]       t2_rw, t3_rw, t4_rw;
  logic [12:0]        t0_zscale, t1_zscale, t2_zscale, t3_zscale, t4_zscale;
  logic [16:0]        t0_scale, t1_scale, t2_scale, t3_scale, t4_scale, t5_scale;
  logic [47:0]        t1_rw2;
  logic signed [24:0] t6_origin;
  logic [INFO_W-1:0]  t0_info, t1_info, t2_info, t3_info, t4_info, t5_info, t6_info, t7_info;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        t0_aw <= track_aw;  t0_bw <= track_bw;  t0_xscale <= track_xscale;
        t0_xhigh <= track_xhigh;  t0_rw <= track_rw;  t0_zscale <= track_zscale;
        t0_scale <= track_scale;  t0_info <= track_info;
      end
      if (c0.valid && c0.head) begin
        t1_rw <= t0_rw;  t1_zscale <= t0_zscale;  t1_scale <= t0_scale;  t1_info <= t0_info;
      end
      if (c1.valid && c1.head) begin
        t2_rw <= t1_rw[23:10];  t2_zscale <= t1_zscale;  t2_scale <= t1_scale;  t2_info <= t1_info;
      end
      if (c2.valid && c2.head) begin
        t3_rw <= t2_rw;  t3_zscale <= t2_zscale;  t3_scale <= t2_scale;  t3_info <= t2_info;
      end
      if (c3.valid && c3.head) begin
        t4_rw <= t3_rw;  t4_zscale <= t3_zscale;  t4_scale <= t3_scale;  t4_info <= t3_info;
      end
      if (c4.valid && c4.head) begin
        t5_scale <= t4_scale;  t5_info <= t4_info;
      end
      if (c5.valid && c5.head)
        t6_info <= t5_info;
      if (c6.valid && c6.head)
        t7_info <= t6_info;
    end
  end

  //--------------------------------------------------------------------------
  // phase 0: sector, centre offset ex and ey, their products with sqrt(3)/2

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c0             <= '{valid: in_valid, head: in_head, last: in_last, drop: 1'b0,
                          drift: in_drift, minus: in_minus, sector: '0};
      x_positive     <= in_x > 0;
      x_not_negative <= in_x >= 0;
      y_positive     <= in_y > 0;
    end
    if (rst_eng)
      c0.valid <= 1'b0;
  end

  logic signed [36:0] yy3;
  logic signed [35:0] xx;
  logic signed [25:0] ex, ey;
  logic               e_far;
  logic [2:0]         sector;
  logic signed [26:0] exh_high, eyh_high;
  logic signed [36:0] exh_inner, eyh_inner;
  logic signed [26:0] exh, eyh;

  function automatic logic signed [27:0] scaled(input logic signed [35:0] product, input logic high);
    return high ? 28'(product >>> 17) : 28'(product);
  endfunction

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1) begin
      logic signed [27:0] ex_full, ey_full;
      ex_full = scaled(mul_p[2], t0_xhigh) + 28'(t0_aw);
      ey_full = scaled(mul_p[3], t0_xhigh) + 28'(t0_bw);
      xx    <= mul_p[0];
      yy3   <= 37'(mul_p[1]) + (37'(mul_p[1]) <<< 1);
      ex    <= 26'(ex_full);
      ey    <= 26'(ey_full);
      e_far <= ex_full[27:25] != {3{ex_full[27]}} || ey_full[27:25] != {3{ey_full[27]}};
    end
    if (slot == 3'd2) begin
      // 3 y^2 < x^2 by exact products
      if (c0.head)
        sector <= 3'd0;
      else if (yy3 < 37'(xx))
        sector <= x_positive ? 3'd0 : 3'd3;
      else if (y_positive)
        sector <= x_not_negative ? 3'd1 : 3'd2;
      else
        sector <= x_not_negative ? 3'd5 : 3'd4;
    end
    if (slot == 3'd4) begin
      exh_high  <= 27'(mul_p[0]);
      exh_inner <= 37'(mul_p[1]) + 37'(mul_p[2]);
      eyh_high  <= 27'(mul_p[3]);
    end
    if (slot == 3'd5) begin
      eyh_inner <= 37'(mul_p[0]) + 37'(mul_p[1]);
      exh       <= exh_high + 27'(exh_inner >>> 17);
    end
    if (slot == 3'd6)
      eyh <= eyh_high + 27'(eyh_inner >>> 17);
  end

  // q and p in the sector frame, ones' complement for sector 2, its mirror
  // 5 and those past pi
  logic [1:0]         group;
  logic               complement;
  logic signed [26:0] q_sum, p_sum;

  always_comb begin
    logic signed [26:0] half_x, half_y;
    group      = (sector >= 3'd3) ? 2'(sector - 3'd3) : sector[1:0];
    complement = (group == 2'd2) != (sector >= 3'd3);
    half_x     = 27'(ex >>> 1);
    half_y     = 27'(ey >>> 1);
    if (group == 2'd0) begin
      q_sum = 27'(ex);
      p_sum = 27'(ey);
    end else if (group == 2'd1) begin
      q_sum = half_x + eyh;
      p_sum = half_y - exh;
    end else begin
      q_sum = half_x - eyh;
      p_sum = half_y + exh;
    end
    if (complement) begin
      q_sum = ~q_sum;
      p_sum = ~p_sum;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c1        <= c0;
      c1.sector <= sector;
      c1.drop   <= e_far || q_sum[26:24] != {3{q_sum[26]}};
      q1        <= 25'(q_sum);
      p1        <= p_sum;
    end
    if (rst_eng)
      c1.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 1: rw^2 - q^2, root start (the head squares rw instead)

  logic signed [24:0] square_of;
  logic signed [33:0] square_part;
  logic signed [35:0] square_low;
  logic signed [48:0] radicand;

  assign square_of = c1.head ? 25'(t1_rw) : q1;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      square_part <= (34'(mul_p[0]) <<< 16) + 34'(mul_p[1]);
      square_low  <= mul_p[2];
    end
    if (slot == 3'd3) begin
      logic signed [48:0] square;
      square = (49'(square_part) <<< 18) + 49'(square_low);
      if (c1.valid && c1.head)
        t1_rw2 <= 48'(square);
      radicand <= $signed({1'b0, t1_rw2}) - square;
    end
  end

  // Three root units take the hits in turn. A root started in slot 4 of
  // phase 1 is complete in slot 4 of phase 4, in the same unit's next start.
  logic [23:0] root [3];

  for (genvar u = 0; u < 3; u++) begin : g_root
    phiz_sqrt #(.ROOT_W(24)) unit (
      .clk_eng, .start(slot == 3'd4 && third == 2'(u)), .radicand(radicand[47:0]), .root(root[u])
    );
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c2      <= c1;
      c2.drop <= c1.drop || radicand < 0;
      q2      <= q1;
      p2      <= p1;
      c3      <= c2;
      q3      <= q2;
      p3      <= p2;
      c4      <= c3;
      q4      <= q3;
      p4      <= p3;
    end
    if (rst_eng) begin
      c2.valid <= 1'b0;
      c3.valid <= 1'b0;
      c4.valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // phase 4: lateral offset L, zeta, CORDIC and ratio start

  logic [13:0]        lateral_top;
  logic signed [24:0] lateral;
  logic signed [27:0] zeta_work;
  logic signed [24:0] angle;
  logic signed [17:0] residual;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd4) begin
      lateral_top <= root[third][23:10];
      lateral     <= p4 >= 0 ? 25'(root[third]) : -25'(root[third]);
    end
    if (slot == 3'd5)
      zeta_work <= 28'(lateral) - 28'(p4);
  end

  // the head's vector is the scaled centre, (aw, bw) in q and p
  phiz_cordic cordic (
    .clk_eng, .start(slot == 3'd5),
    .x_in(23'(q4 >>> 2)), .y_in(c4.head ? 23'(p4 >>> 2) : 23'(lateral >>> 2)),
    .angle, .residual
  );

  logic [13:0] quotient [2];
  logic [1:0]  ratio_overflow;

  for (genvar u = 0; u < 2; u++) begin : g_ratio
    /* verilator lint_off PINCONNECTEMPTY */
    phiz_divider #(.NUM_W(26), .DEN_W(14), .QUO_W(14)) unit (
      .clk_eng, .rst_eng, .start(slot == 3'd5 && parity == u[0]),
      .numerator({t4_rw, 12'd0}), .denominator(lateral_top),
      .done(), .quotient(quotient[u]), .overflow(ratio_overflow[u])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c5 <= c4;
    end
    if (rst_eng)
      c5.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 5: z, drift table, w * z, phase from the CORDIC

  logic               zeta_far, z_far;
  logic signed [17:0] z;
  logic [16:0]        weight;
  logic [14:0]        radius;
  logic signed [24:0] angle_held;

  assign drift_addr = c5.drift;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      // zeta in 2^-14 cm, rounded
      logic signed [40:0] full;
      full      = ((41'(mul_p[2]) <<< 17) + 41'(mul_p[3]) + 41'sd64) >>> 7;
      zeta5    <= 18'(full);
      zeta_far <= full[40:17] != {24{full[40]}};
    end
    if (slot == 3'd1) begin
      weight <= drift_word[31:15];
      radius <= drift_word[14:0];
    end
    if (slot == 3'd3) begin
      logic signed [35:0] rounded;
      logic signed [17:0] low;
      rounded = (mul_p[3] + 36'sd65536) >>> 17;
      low     = 18'(rounded);
      z     <= low;
      z_far <= rounded[35:17] != {19{rounded[35]}} || low > 18'sd40960 || low < -18'sd40960;
    end
    if (slot == 3'd5)
      angle_held <= angle;
    // both go straight into the phase 6 registers
    if (slot == 3'd7) begin
      wz6    <= 35'(mul_p[3]);
      gamma6 <= angle_held + 25'((mul_p[2] + 36'sd32768) >>> 16);
    end
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c6      <= c5;
      c6.drop <= c5.drop || zeta_far || z_far;
      z6      <= z;
      w6      <= weight;
      d6      <= radius;
    end
    if (rst_eng)
      c6.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 6: phi, products of the sums, d * ratio

  logic signed [25:0] sector_offset;
  logic signed [26:0] phase;
  logic signed [24:0] phi;
  logic signed [51:0] wzz;
  logic signed [51:0] wzf;
  logic [16:0]        m1;
  logic [13:0]        ratio;

  assign ratio = ratio_overflow[parity] ? 14'd16383 : quotient[parity];

  always_ff @(posedge clk_eng) begin
    // the head leaves its own angle as the origin of its track
    if (slot == 3'd0) begin
      sector_offset <= 26'(SECTOR_ANGLE[c6.sector]) - 26'(t6_origin);
      if (c6.valid && c6.head)
        t6_origin <= gamma6;
    end
    if (slot == 3'd1)
      phase <= 27'(gamma6) + 27'(sector_offset);
    if (slot == 3'd2) begin
      // wrapped to -pi..pi
      if (phase < -PI)
        phi <= 25'(phase + TWO_PI);
      else if (phase < TWO_PI - PI)
        phi <= 25'(phase);
      else if (phase < TWO_PI + TWO_PI - PI)
        phi <= 25'(phase - TWO_PI);
      else
        phi <= 25'(phase - TWO_PI - TWO_PI);
    end
    if (slot == 3'd3)
      wzz <= (52'(mul_p[0]) <<< 17) + 52'(mul_p[1]);
    if (slot == 3'd6) begin
      wzf <= (52'(mul_p[1]) <<< 17) + 52'(mul_p[2]);
      m1  <= 17'(mul_p[3] >>> 12);
    end
  end

  // The first-pass sums take the hit at the end of this phase, and the
  // first hit of the largest weight becomes the centre of the second line.
  logic signed [55:0] szz, szf;
  logic [16:0]        w_ref;
  logic signed [17:0] z_ref;
  logic signed [24:0] phi_ref;
  logic               any_kept;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (c6.valid && c6.head) begin
        szz      <= '0;
        szf      <= '0;
        any_kept <= 1'b0;
      end else if (c6.valid && !c6.drop) begin
        szz      <= szz + 56'(wzz);
        szf      <= szf + 56'(wzf);
        any_kept <= 1'b1;
        if (!any_kept || w6 > w_ref) begin
          w_ref   <= w6;
          z_ref   <= z6;
          phi_ref <= phi;
        end
      end
      c7   <= c6;
      z7   <= z6;
      phi7 <= phi;
      m1_7 <= m1;
    end
    if (rst_eng)
      c7.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 7: the point store

  logic        kept;
  logic [4:0]  count;
  logic [15:0] shift;

  assign kept = c7.valid && !c7.head && !c7.drop;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd3)
      shift <= 16'((mul_p[2] + 36'sd131072) >>> 18);
    if (slot == 3'd6) begin
      if (c7.valid && c7.head)
        count <= '0;
      else if (kept)
        count <= count + 1'b1;
    end
  end

  assign point_we    = kept && (slot == 3'd4 || slot == 3'd5);
  assign point_index = count[3:0];
  assign point_word  = (slot == 3'd4) ? {z7, shift, 2'b00} : {phi7, c7.drift, 3'b000};

  assign done_valid = c7.valid && c7.last && period_end;
  assign done_info  = t7_info;
  assign done_kept    = count;
  assign done_szz     = szz;
  assign done_szf     = szf;
  assign done_z_ref   = z_ref;
  assign done_phi_ref = phi_ref;

  //--------------------------------------------------------------------------
  // multiplier schedule

  always_comb begin
    logic signed [17:0] phi_side, zeta_slope;
    phi_side   = 18'(phi >>> 7);
    zeta_slope = c5.minus ? -INV_TAN : INV_TAN;
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = 18'(square_of >>> 17);       mul_b[0] = 18'(square_of >>> 17);
        mul_a[1] = 18'(square_of >>> 17);       mul_b[1] = low_part(square_of[16:0]);
        mul_a[2] = low_part(square_of[16:0]);   mul_b[2] = low_part(square_of[16:0]);
      end
      3'd1: begin
        mul_a[0] = 18'(wz6 >>> 17);             mul_b[0] = z6;
        mul_a[1] = low_part(wz6[16:0]);         mul_b[1] = z6;
        mul_a[2] = low_part(m1_7);              mul_b[2] = INV_TAN;
        mul_a[3] = zeta5;                       mul_b[3] = zeta_slope;
      end
      3'd2: begin
        mul_a[0] = 18'(ex >>> 17);              mul_b[0] = H_HIGH;
        mul_a[1] = low_part(ex[16:0]);          mul_b[1] = H_HIGH;
        mul_a[2] = 18'(ex >>> 17);              mul_b[2] = H_LOW;
        mul_a[3] = 18'(ey >>> 17);              mul_b[3] = H_HIGH;
      end
      3'd3: begin
        mul_a[0] = low_part(ey[16:0]);          mul_b[0] = H_HIGH;
        mul_a[1] = 18'(ey >>> 17);              mul_b[1] = H_LOW;
      end
      3'd4: begin
        mul_a[1] = 18'(wz6 >>> 17);             mul_b[1] = phi_side;
        mul_a[2] = low_part(wz6[16:0]);         mul_b[2] = phi_side;
        mul_a[3] = 18'(d6);                     mul_b[3] = 18'(ratio);
      end
      3'd5: begin
        mul_a[2] = residual;                    mul_b[2] = low_part(t5_scale);
        mul_a[3] = low_part(weight);            mul_b[3] = z;
      end
      3'd6: begin
        mul_a[2] = 18'(zeta_work >>> 17);       mul_b[2] = 18'(t4_zscale);
        mul_a[3] = low_part(zeta_work[16:0]);   mul_b[3] = 18'(t4_zscale);
      end
      default: begin
        mul_a[0] = in_x;                        mul_b[0] = in_x;
        mul_a[1] = in_y;                        mul_b[1] = in_y;
        mul_a[2] = in_x;                        mul_b[2] = low_part(t0_xscale);
        mul_a[3] = in_y;                        mul_b[3] = low_part(t0_xscale);
      end
    endcase
  end

endmodule

`default_nettype wire
