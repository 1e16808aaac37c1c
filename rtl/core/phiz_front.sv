// Crossing and first pass of the phi-z fit, one stereo hit every 8 cycles
//
// A token (a track head or a hit) enters every period of 8 cycles and moves
// through six phases, one period each, and each of the four multipliers has
// a fixed task in every slot of the period. The head carries the per-track
// values into the track registers of each phase as it passes. It enters as a
// hit at x = y = 0 in sector 0, so its q and p are the scaled centre (aw, bw),
// and on its way it squares rw and finds the origin angle.

`default_nettype none

module phiz_front (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,             // cycle in the period, 7 ends it
  input  logic                parity,           // period number modulo 2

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
  input  logic [3:0]          track_shift,      // sh + 4

  // drift table read in slot 0, word in slot 1
  output logic [7:0]          drift_addr,
  input  logic [31:0]         drift_word,

  // point store write in slots 6 and 7
  output logic                point_we,
  output logic [3:0]          point_index,
  output logic [35:0]         point_word,

  // first-pass sums and the heaviest hit of a finished track, from slot 0
  // after its last phase until the next head clears them
  output logic                done_valid,
  output logic [4:0]          done_kept,
  output logic signed [36:0]  done_szz,
  output logic signed [37:0]  done_szf,
  output logic signed [17:0]  done_z_ref,
  output logic signed [24:0]  done_phi_ref
);

  localparam logic signed [17:0] H_HIGH  = 18'sd113511;   // sqrt(3)/2 in 2^-34, bits 33:17
  localparam logic signed [17:0] H_LOW   = 18'sd89355;    // bits 16:0
  localparam logic signed [17:0] INV_TAN = 18'sd80856;
  localparam logic signed [26:0] PI      = 27'sd13176795;
  localparam logic signed [26:0] TWO_PI  = 27'sd26353589;
  // s * pi/3 wrapped, plus pi, so that the wrap below tests signs
  localparam logic signed [26:0] SECTOR_PLUS_PI [6] = '{
    27'sd13176795, 27'sd17569060, 27'sd21961325, 27'sd26353590, 27'sd4392265, 27'sd8784530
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

  common_t            c0, c1, c2, c3, c4;
  // the last phase keeps the whole set, though minus and sector are done with
  /* verilator lint_off UNUSEDSIGNAL */
  common_t            c5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               x_positive, x_not_negative, y_positive;
  logic signed [24:0] q1, q2, q3;
  logic signed [26:0] p1, p2, p3;
  logic signed [17:0] zeta4;
  logic signed [17:0] z5;
  logic [16:0]        w5;
  logic signed [17:0] wz5;
  logic signed [24:0] gamma5;

  //--------------------------------------------------------------------------
  // track registers, taken from the head as it enters each phase

  logic signed [25:0] t0_aw, t0_bw;
  logic [23:0]        t0_rw, t1_rw;
  logic [23:10]       t2_rw, t3_rw;
  logic [3:0]         t0_shift, t1_shift, t2_shift, t3_shift;
  logic [16:0]        t0_scale, t1_scale, t2_scale, t3_scale, t4_scale;
  logic [47:0]        t1_rw2;
  logic signed [24:0] t5_origin;

  // powers of two from the work shift: 2^(6 - sh), or 2^(23 - sh) with the
  // X product taken 17 bits down when sh is above 6, and 2^(sh + 4)
  logic        t0_xhigh;
  logic [16:0] t0_xscale;
  logic [12:0] t3_zscale;

  assign t0_xhigh  = t0_shift > 4'd10;
  assign t0_xscale = 17'd1 << (t0_xhigh ? 5'd27 - 5'(t0_shift) : 5'd10 - 5'(t0_shift));
  assign t3_zscale = 13'd1 << t3_shift;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        t0_aw <= track_aw;  t0_bw <= track_bw;  t0_rw <= track_rw;  t0_shift <= track_shift;
        t0_scale <= track_scale;
      end
      if (c0.valid && c0.head) begin
        t1_rw <= t0_rw;  t1_shift <= t0_shift;  t1_scale <= t0_scale;
      end
      if (c1.valid && c1.head) begin
        t2_rw <= t1_rw[23:10];  t2_shift <= t1_shift;  t2_scale <= t1_scale;
      end
      if (c2.valid && c2.head) begin
        t3_rw <= t2_rw;  t3_shift <= t2_shift;  t3_scale <= t2_scale;
      end
      if (c3.valid && c3.head)
        t4_scale <= t3_scale;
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

  logic signed [25:0] ex, ey;
  logic               e_far;
  logic [2:0]         sector;
  logic signed [19:0] exh_inner, eyh_inner;
  logic signed [26:0] exh, eyh;

  function automatic logic signed [27:0] scaled(input logic signed [35:0] product, input logic high);
    return high ? 28'(product >>> 17) : 28'(product);
  endfunction

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1) begin
      logic signed [27:0] ex_full, ey_full;
      ex_full = scaled(mul_p[2], t0_xhigh) + 28'(t0_aw);
      ey_full = scaled(mul_p[3], t0_xhigh) + 28'(t0_bw);
      ex    <= 26'(ex_full);
      ey    <= 26'(ey_full);
      e_far <= ex_full[27:25] != {3{ex_full[27]}} || ey_full[27:25] != {3{ey_full[27]}};
    end
    if (slot == 3'd1) begin
      // 3 y^2 < x^2 by exact products
      if (c0.head)
        sector <= 3'd0;
      else if (37'(mul_p[1]) + (37'(mul_p[1]) <<< 1) < 37'(mul_p[0]))
        sector <= x_positive ? 3'd0 : 3'd3;
      else if (y_positive)
        sector <= x_not_negative ? 3'd1 : 3'd2;
      else
        sector <= x_not_negative ? 3'd5 : 3'd4;
    end
    // the two inner products first, then the high ones
    if (slot == 3'd4) begin
      exh_inner <= 20'((37'(mul_p[1]) + 37'(mul_p[2])) >>> 17);
      eyh_inner <= 20'((37'(mul_p[0]) + 37'(mul_p[3])) >>> 17);
    end
    if (slot == 3'd5) begin
      exh <= 27'(mul_p[2]) + 27'(exh_inner);
      eyh <= 27'(mul_p[3]) + 27'(eyh_inner);
    end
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
  logic signed [48:0] radicand;

  assign square_of = c1.head ? 25'(t1_rw) : q1;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      square_part <= (34'(mul_p[0]) <<< 16) + 34'(mul_p[1]);
    end
    // ql * ql is issued again in slot 1, so that it need not be held
    if (slot == 3'd3) begin
      logic signed [48:0] square;
      square = (49'(square_part) <<< 18) + 49'(mul_p[2]);
      if (c1.valid && c1.head)
        t1_rw2 <= 48'(square);
      radicand <= $signed({1'b0, t1_rw2}) - square;
    end
  end

  // Two root units take the hits in turn. A root started in slot 4 of
  // phase 1 is complete in slot 1 of phase 3 and held until slot 4, in the
  // same unit's next start.
  logic [23:0] root [2];

  for (genvar u = 0; u < 2; u++) begin : g_root
    phiz_sqrt #(.ROOT_W(24)) unit (
      .clk_eng, .start(slot == 3'd4 && parity == u[0]), .radicand(radicand[47:0]), .root(root[u])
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
    end
    if (rst_eng) begin
      c2.valid <= 1'b0;
      c3.valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // phase 3: lateral offset L, zeta, CORDIC and ratio start (phase 2 waits
  // for the root)

  logic [13:0]        lateral_top;
  logic signed [24:0] lateral;
  logic signed [27:0] zeta_work;
  logic signed [24:0] angle;
  logic signed [17:0] residual;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd4) begin
      lateral_top <= root[parity][23:10];
      // the head has no root and takes the centre's p instead, so that the
      // CORDIC input needs no select. -W is taken as ~W.
      if (c3.head)
        lateral <= 25'(p3);
      else
        lateral <= p3 >= 0 ? 25'(root[parity]) : ~25'(root[parity]);
    end
    if (slot == 3'd5)
      zeta_work <= 28'(lateral) - 28'(p3);
  end

  // the head's vector is the scaled centre, (aw, bw) in q and p
  phiz_cordic cordic (
    .clk_eng, .start(slot == 3'd5),
    .x_in(23'(q3 >>> 2)), .y_in(23'(lateral >>> 2)),
    .angle, .residual
  );

  // the ratio is complete in slot 4 of the next phase, where d * ratio is issued
  logic [13:0] quotient;
  logic        ratio_overflow;

  /* verilator lint_off PINCONNECTEMPTY */
  phiz_divider #(.NUM_W(26), .DEN_W(14), .QUO_W(14), .STEP_BITS(2)) ratio_unit (
    .clk_eng, .rst_eng, .start(slot == 3'd5),
    .numerator({t3_rw, 12'd0}), .denominator(lateral_top),
    .done(), .quotient(quotient), .overflow(ratio_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c4 <= c3;
    end
    if (rst_eng)
      c4.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 4: z, drift table, w * z, phase from the CORDIC, ellipse shift

  logic               zeta_far, z_far;
  logic signed [17:0] z;
  logic [16:0]        weight;
  logic [14:0]        radius;
  logic signed [24:0] angle_held;
  logic signed [26:0] sector_offset;

  assign drift_addr = c4.drift;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      // zeta in 2^-14 cm, rounded
      logic signed [40:0] full;
      full      = ((41'(mul_p[2]) <<< 17) + 41'(mul_p[3]) + 41'sd64) >>> 7;
      zeta4    <= 18'(full);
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
    // the head of this track has left its origin in phase 5 by slot 1
    if (slot == 3'd1)
      sector_offset <= SECTOR_PLUS_PI[c4.sector] - 27'(t5_origin);
    // both go straight into the phase 5 registers
    if (slot == 3'd7) begin
      wz5    <= 18'((mul_p[3] + 36'sd32768) >>> 16);
      gamma5 <= angle_held + 25'((mul_p[2] + 36'sd32768) >>> 16);
    end
  end

  // Ellipse shift: d * ratio is issued in slot 4, m1 * INV_TAN in slot 6, and
  // the shift is taken in slot 0 of the next phase.
  logic [13:0] ratio;
  logic [16:0] m1;
  logic [15:0] shift;

  assign ratio = ratio_overflow ? 14'd16383 : quotient;
  assign m1    = 17'(mul_p[0] >>> 12);

  always_ff @(posedge clk_eng)
    if (slot == 3'd0)
      shift <= 16'((mul_p[0] + 36'sd131072) >>> 18);

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      c5      <= c4;
      c5.drop <= c4.drop || zeta_far || z_far;
      z5      <= z;
      w5      <= weight;
    end
    if (rst_eng)
      c5.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 5: phi, first-pass sums, centre of the second line, point store

  logic signed [26:0] phase;
  logic signed [26:0] wrap_sum;
  logic signed [24:0] phi;

  // phase + pi is brought into 0..2 pi on one adder: slot 1 adds 2 pi to a
  // negative value or takes 2 pi off one above, slot 2 takes 2 pi off again,
  // slot 3 takes pi off
  always_comb begin
    logic signed [26:0] step;
    if (slot == 3'd3)
      step = -PI;
    else if (slot == 3'd1 && phase < 0)
      step = TWO_PI;
    else
      step = -TWO_PI;
    wrap_sum = phase + step;
  end

  always_ff @(posedge clk_eng) begin
    // the head leaves its own angle as the origin of its track
    if (slot == 3'd0) begin
      phase <= 27'(gamma5) + sector_offset;
      if (c5.valid && c5.head)
        t5_origin <= gamma5;
    end
    if (slot == 3'd1 && (phase < 0 || wrap_sum >= 0))
      phase <= wrap_sum;
    if (slot == 3'd2 && wrap_sum >= 0)
      phase <= wrap_sum;
    if (slot == 3'd3)
      phi <= 25'(wrap_sum);
  end

  // The first-pass sums take w z times z in slot 3 and w z times phi in
  // slot 6. The head clears them from slot 3, after the first stage has
  // taken the track ahead.
  logic signed [36:0] szz;
  logic signed [37:0] szf;
  logic               sum_clear, sum_take;

  assign sum_clear = c5.valid && c5.head;
  assign sum_take  = c5.valid && !c5.head && !c5.drop;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd3) begin
      if (sum_clear)
        szz <= '0;
      else if (sum_take)
        szz <= szz + 37'(mul_p[1]);
    end
    if (slot == 3'd6) begin
      if (sum_clear)
        szf <= '0;
      else if (sum_take)
        szf <= szf + 38'(mul_p[2]);
    end
  end

  // the first hit of the largest weight becomes the centre of the second line
  logic [16:0]        w_ref;
  logic signed [17:0] z_ref;
  logic signed [24:0] phi_ref;
  logic               any_kept;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (c5.valid && c5.head) begin
        any_kept <= 1'b0;
      end else if (c5.valid && !c5.drop) begin
        any_kept <= 1'b1;
        if (!any_kept || w5 > w_ref) begin
          w_ref   <= w5;
          z_ref   <= z5;
          phi_ref <= phi;
        end
      end
    end
  end

  // the point store
  logic        kept, done_next;
  logic [4:0]  count;

  assign kept = c5.valid && !c5.head && !c5.drop;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      done_next <= c5.valid && c5.last;
      if (c5.valid && c5.head)
        count <= '0;
      else if (kept)
        count <= count + 1'b1;
    end
    if (rst_eng)
      done_next <= 1'b0;
  end

  // word 1 in slot 6, word 0 in slot 7
  assign point_we    = kept && (slot == 3'd6 || slot == 3'd7);
  assign point_index = count[3:0];
  assign point_word  = (slot == 3'd7) ? {z5, shift, 2'b00} : {phi, c5.drift, 3'b000};

  // the sums hold the last hit from the end of the phase
  assign done_valid = done_next && slot == 3'd0;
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
    zeta_slope = c4.minus ? -INV_TAN : INV_TAN;
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = 18'(square_of >>> 17);       mul_b[0] = 18'(square_of >>> 17);
        mul_a[1] = 18'(square_of >>> 17);       mul_b[1] = low_part(square_of[16:0]);
        mul_a[2] = low_part(square_of[16:0]);   mul_b[2] = low_part(square_of[16:0]);
      end
      3'd1: begin
        mul_a[1] = wz5;                         mul_b[1] = z5;
        mul_a[2] = low_part(square_of[16:0]);   mul_b[2] = low_part(square_of[16:0]);
        mul_a[3] = zeta4;                       mul_b[3] = zeta_slope;
      end
      3'd2: begin
        mul_a[0] = low_part(ey[16:0]);          mul_b[0] = H_HIGH;
        mul_a[1] = low_part(ex[16:0]);          mul_b[1] = H_HIGH;
        mul_a[2] = 18'(ex >>> 17);              mul_b[2] = H_LOW;
        mul_a[3] = 18'(ey >>> 17);              mul_b[3] = H_LOW;
      end
      3'd3: begin
        mul_a[2] = 18'(ex >>> 17);              mul_b[2] = H_HIGH;
        mul_a[3] = 18'(ey >>> 17);              mul_b[3] = H_HIGH;
      end
      3'd4: begin
        mul_a[0] = 18'(radius);                 mul_b[0] = 18'(ratio);
        mul_a[2] = wz5;                         mul_b[2] = phi_side;
      end
      3'd5: begin
        mul_a[2] = residual;                    mul_b[2] = low_part(t4_scale);
        mul_a[3] = low_part(weight);            mul_b[3] = z;
      end
      3'd6: begin
        mul_a[0] = low_part(m1);                mul_b[0] = INV_TAN;
        mul_a[2] = 18'(zeta_work >>> 17);       mul_b[2] = 18'(t3_zscale);
        mul_a[3] = low_part(zeta_work[16:0]);   mul_b[3] = 18'(t3_zscale);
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
