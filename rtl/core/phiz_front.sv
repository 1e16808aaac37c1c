// Crossing and first pass of the phi-z fit, one stereo hit every 6 cycles
//
// A token (a track head or a hit) enters every period of 6 cycles and moves
// through eleven phases, one period each, so eleven tokens are in flight.
// Each of the four multipliers has a fixed task in every cycle of the period.
// The head carries the per-track values into the track registers of each
// phase as it passes, so the hits of the next track can follow it without a
// gap. Kept points go to the point store, and the first-pass sums are handed
// on when the last token of a track leaves.

`default_nettype none

module phiz_front #(
  parameter int INFO_W = 12
) (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,             // cycle in the period, 5 ends it
  input  logic [1:0]          period,           // counts periods
  input  logic [1:0]          third,            // counts periods modulo 3

  // token, presented in slot 5
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_last,
  input  logic signed [17:0]  in_x,
  input  logic signed [17:0]  in_y,
  input  logic [7:0]          in_drift,
  input  logic                in_minus,

  // track values, taken with a head
  input  logic signed [31:0]  track_a,
  input  logic signed [31:0]  track_b,
  input  logic signed [65:0]  track_ah,
  input  logic signed [65:0]  track_bh,
  input  logic [23:0]         track_rw,
  input  logic [3:0]          track_shift,
  input  logic signed [28:0]  track_origin_x,
  input  logic signed [28:0]  track_origin_y,
  input  logic [INFO_W-1:0]   track_info,

  // drift table read in slot 0, word in slot 1
  output logic [7:0]          drift_addr,
  input  logic [31:0]         drift_word,

  // point store write in slots 1 and 2
  output logic                point_we,
  output logic [3:0]          point_index,
  output logic [35:0]         point_word,

  // first-pass sums of a finished track
  output logic                done_valid,
  output logic [INFO_W-1:0]   done_info,
  output logic [4:0]          done_kept,
  output logic signed [17:0]  done_first_z,
  output logic signed [55:0]  done_szz,
  output logic signed [62:0]  done_szf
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
    fit_mult18 multiplier (.clk_eng, .a(mul_a[m]), .b(mul_b[m]), .product(mul_p[m]));
  end

  //--------------------------------------------------------------------------
  // phase registers

  // q or p before the final shift, see fold
  typedef struct packed {
    logic signed [36:0] high;
    logic               low_zero;
    logic               negate;
  } folded_t;


  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [7:0]         drift;
    logic               minus;
  } phase0_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic [7:0]         drift;
    logic               minus;
    logic [2:0]         sector;
    logic signed [33:0] ey;
    folded_t            q_fold;
    logic signed [51:0] xh;
  } phase1_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic               minus;
    logic [2:0]         sector;
    logic signed [24:0] qw;
    logic signed [28:0] pw;
    logic signed [35:0] qq_high;
    logic signed [35:0] qq_mid;
    logic signed [49:0] partial;    // rw^2 - qw^2 without its low product
  } phase2_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic               minus;
    logic [2:0]         sector;
    logic signed [24:0] qw;
    logic signed [28:0] pw;
  } phase3_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic               minus;
    logic [2:0]         sector;
    logic signed [35:0] pz_high;
  } phase5_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic [2:0]         sector;
    logic signed [17:0] z;
    logic [14:0]        d;
  } phase6_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic [2:0]         sector;
    logic signed [17:0] z;
    logic signed [34:0] wz;
    logic [16:0]        m1;
  } phase7_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic [2:0]         sector;
    logic signed [17:0] z;
    logic signed [34:0] wz;
    logic [15:0]        shift;
  } phase8_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic signed [17:0] z;
    logic signed [34:0] wz;
    logic [15:0]        shift;
    logic signed [24:0] phi;
  } phase9_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic               drop;
    logic [7:0]         drift;
    logic signed [17:0] z;
    logic signed [24:0] phi;
    logic [15:0]        shift;
    logic signed [51:0] wzz;
    logic signed [35:0] wzf_high;
    logic signed [36:0] wzf_mid;
  } phase10_t;

  phase0_t p0;
  phase1_t p1;
  phase2_t p2;
  phase3_t p3;
  phase3_t p4;
  phase5_t p5;
  phase6_t p6;
  phase7_t p7;
  phase8_t p8;
  phase9_t p9;
  phase10_t p10;

  wire period_end = (slot == 3'd5);
  wire parity     = period[0];

  //--------------------------------------------------------------------------
  // track registers, taken from the head as it enters each phase

  logic signed [31:0] t0_a, t0_b;
  logic signed [65:0] t0_ah, t0_bh, t1_ah;
  logic [23:0]        t0_rw, t1_rw, t2_rw, t3_rw, t4_rw;
  logic [3:0]         t0_shift, t1_shift, t2_shift, t3_shift, t4_shift, t5_shift;
  logic signed [28:0] t0_ox, t1_ox, t2_ox, t3_ox, t4_ox;
  logic signed [28:0] t0_oy, t1_oy, t2_oy, t3_oy, t4_oy;
  logic [INFO_W-1:0]  t0_info, t1_info, t2_info, t3_info, t4_info, t5_info, t6_info,
                      t7_info, t8_info, t9_info, t10_info;
  logic [47:0]        t2_rw2;
  logic signed [25:0] t8_origin;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        t0_a <= track_a;  t0_b <= track_b;  t0_ah <= track_ah;  t0_bh <= track_bh;
        t0_rw <= track_rw;  t0_shift <= track_shift;
        t0_ox <= track_origin_x;  t0_oy <= track_origin_y;  t0_info <= track_info;
      end
      if (p0.valid && p0.head) begin
        t1_ah <= t0_ah;  t1_rw <= t0_rw;  t1_shift <= t0_shift;
        t1_ox <= t0_ox;  t1_oy <= t0_oy;  t1_info <= t0_info;
      end
      if (p1.valid && p1.head) begin
        t2_rw <= t1_rw;  t2_shift <= t1_shift;  t2_ox <= t1_ox;  t2_oy <= t1_oy;
        t2_info <= t1_info;
      end
      if (p2.valid && p2.head) begin
        t3_rw <= t2_rw;  t3_shift <= t2_shift;  t3_ox <= t2_ox;  t3_oy <= t2_oy;
        t3_info <= t2_info;
      end
      if (p3.valid && p3.head) begin
        t4_rw <= t3_rw;  t4_shift <= t3_shift;  t4_ox <= t3_ox;  t4_oy <= t3_oy;
        t4_info <= t3_info;
      end
      if (p4.valid && p4.head) begin
        t5_shift <= t4_shift;  t5_info <= t4_info;
      end
      if (p5.valid && p5.head)
        t6_info <= t5_info;
      if (p6.valid && p6.head)
        t7_info <= t6_info;
      if (p7.valid && p7.head)
        t8_info <= t7_info;
      if (p8.valid && p8.head)
        t9_info <= t8_info;
      if (p9.valid && p9.head)
        t10_info <= t9_info;
    end
  end

  //--------------------------------------------------------------------------
  // phase 0: sector, x*h and y*h

  always_ff @(posedge clk_eng) begin
    if (period_end)
      p0 <= '{valid: in_valid, head: in_head, last: in_last, x: in_x, y: in_y,
              drift: in_drift, minus: in_minus};
    if (rst_eng)
      p0.valid <= 1'b0;
  end

  logic signed [33:0] ex, ey;
  logic signed [35:0] y_hh, x_hh;
  logic signed [52:0] yh;
  logic signed [67:0] fh;
  logic [2:0]         sector;
  logic signed [35:0] xx;
  logic signed [36:0] yy3;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      ex <= (34'(p0.x) <<< 6) + 34'(t0_a);
      ey <= (34'(p0.y) <<< 6) + 34'(t0_b);
    end
    if (slot == 3'd2) begin
      y_hh <= mul_p[0];
      xx   <= mul_p[1];
    end
    if (slot == 3'd3) begin
      yh  <= (53'(y_hh) <<< 17) + 53'(mul_p[0]);
      yy3 <= 37'(mul_p[1]) + (37'(mul_p[1]) <<< 1);
    end
    if (slot == 3'd4) begin
      // 3 y^2 < x^2 by exact products
      if (yy3 < 37'(xx))
        sector <= (p0.x > 0) ? 3'd0 : 3'd3;
      else if (p0.y > 0)
        sector <= (p0.x >= 0) ? 3'd1 : 3'd2;
      else
        sector <= (p0.x >= 0) ? 3'd5 : 3'd4;
    end
    if (slot == 3'd4) begin
      x_hh <= mul_p[0];
      fh   <= (68'(yh) <<< 6) + 68'(t0_bh);
    end
  end

  // q and p before their final shift. With W = F + s * e * 2^33 (or e * 2^34
  // in sectors 0 and 3, where F is not used) the value is W >>> 34, or
  // -ceil(W / 2^34) when the sector negates it. Only W >>> 33 needs an adder.
  // bit 0 of the sum only carries the carry-in
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic folded_t fold(input logic signed [67:0] f, input logic signed [33:0] e,
                                   input logic add, input logic negate, input logic axis);
    folded_t r;
    logic signed [36:0] base, term;
    logic [37:0]        sum;
    base       = axis ? 37'sd0 : 37'(f >>> 33);
    term       = axis ? (37'(e) <<< 1) : 37'(e);
    sum        = {base, 1'b1} + {term ^ {37{!add}}, !add};
    r.high     = sum[37:1];
    r.low_zero = axis || (f[32:0] == '0);
    r.negate   = negate;
    return r;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [35:0] unfold(input folded_t r);
    logic signed [35:0] floor_value;
    floor_value = 36'(r.high >>> 1);
    if (!r.negate)
      return floor_value;
    return ~floor_value + 36'((r.low_zero && !r.high[0]) ? 1 : 0);
  endfunction

  // sign of the e term and of the result for q and p, by sector
  localparam logic [5:0] Q_ADD    = 6'b010011;
  localparam logic [5:0] Q_NEGATE = 6'b110000;
  localparam logic [5:0] P_ADD    = 6'b100101;
  localparam logic [5:0] P_NEGATE = 6'b000110;
  localparam logic [5:0] AXIS     = 6'b001001;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      folded_t q_fold;
      q_fold = fold(fh, ex, Q_ADD[sector], Q_NEGATE[sector], AXIS[sector]);
      p1.valid      <= p0.valid;
      p1.head       <= p0.head;
      p1.last       <= p0.last;
      p1.drift      <= p0.drift;
      p1.minus      <= p0.minus;
      p1.sector     <= sector;
      p1.ey         <= ey;
      p1.q_fold     <= q_fold;
      p1.xh         <= (52'(x_hh) <<< 17) + 52'(mul_p[0]);
    end
    if (rst_eng)
      p1.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 1: q, p and their scaled values, qw * qw

  logic signed [67:0] eh;
  folded_t            p_fold;
  logic signed [24:0] qw;
  logic               far;
  logic signed [28:0] pw;

  // one unfold and one shifter serve q (slots 0 and 1) and p (slots 2 and 3)
  logic signed [35:0] unfolded, scaled;

  assign scaled = unfolded >>> t1_shift;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      unfolded <= unfold(p1.q_fold);
      eh       <= (68'(p1.xh) <<< 6) + 68'(t1_ah);
    end
    if (slot == 3'd1) begin
      qw     <= p1.head ? 25'(t1_rw) : scaled[24:0];
      far    <= !p1.head && (scaled[35:24] != '0 && scaled[35:24] != '1);
      p_fold <= fold(eh, p1.ey, P_ADD[p1.sector], P_NEGATE[p1.sector], AXIS[p1.sector]);
    end
    if (slot == 3'd2)
      unfolded <= unfold(p_fold);
    if (slot == 3'd3)
      pw <= scaled[28:0];
  end

  // qw = qh * 2^17 + ql, and qw^2 = qh^2 * 2^34 + qh * ql * 2^18 + ql^2
  logic signed [17:0] qw_high, qw_low;
  logic signed [35:0] qq_high;

  always_comb begin
    qw_high = 18'($signed(qw[24:17]));
    qw_low  = low_part(qw[16:0]);
  end

  // rw^2 - qw^2 one product at a time, one subtraction a slot
  logic signed [49:0] square_high;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd4) begin
      qq_high     <= mul_p[1];
      square_high <= $signed({2'b00, t2_rw2}) - (50'(mul_p[1]) <<< 34);
    end
    if (period_end) begin
      p2.valid   <= p1.valid;
      p2.head    <= p1.head;
      p2.last    <= p1.last;
      p2.drop    <= far;
      p2.drift   <= p1.drift;
      p2.minus   <= p1.minus;
      p2.sector  <= p1.sector;
      p2.qw      <= qw;
      p2.pw      <= pw;
      p2.qq_high <= qq_high;
      p2.qq_mid  <= mul_p[1];
      p2.partial <= square_high - (50'(mul_p[1]) <<< 18);
    end
    if (rst_eng)
      p2.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 2: the square and the root

  logic signed [49:0] square;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      square <= p2.partial - 50'(mul_p[1]);
      if (p2.valid && p2.head)
        t2_rw2 <= 48'((50'(p2.qq_high) <<< 34) + (50'(p2.qq_mid) <<< 18) + 50'(mul_p[1]));
    end
  end

  // Three root units take the hits in turn, so each has 18 cycles. A root
  // started in slot 1 of phase 2 is ready in slot 2 of phase 4.
  logic [23:0] root [3];
  logic [2:0]  root_start;
  logic [1:0]  root_unit;

  always_ff @(posedge clk_eng)
    root_start <= (slot == 3'd0) ? 3'b1 << third : '0;

  assign root_unit = (third == 2'd2) ? 2'd0 : third + 1'b1;

  for (genvar u = 0; u < 3; u++) begin : g_root
    /* verilator lint_off PINCONNECTEMPTY */
    fit_sqrt #(.IN_W(48), .STEP_BITS(2)) unit (
      .clk_eng, .rst_eng,
      .start(root_start[u]),
      .radicand(square[47:0]),
      .busy(), .done(), .root(root[u]), .remainder()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      p3.valid  <= p2.valid;
      p3.head   <= p2.head;
      p3.last   <= p2.last;
      p3.drop   <= p2.drop || square < 0;
      p3.drift  <= p2.drift;
      p3.minus  <= p2.minus;
      p3.sector <= p2.sector;
      p3.qw     <= p2.qw;
      p3.pw     <= p2.pw;
      p4        <= p3;
    end
    if (rst_eng) begin
      p3.valid <= 1'b0;
      p4.valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // phase 4: lateral offset, zeta * INV_TAN, CORDIC and ratio start

  logic [23:0]        lateral_abs;
  logic signed [27:0] zeta;
  logic signed [28:0] cordic_x, cordic_y;
  logic signed [25:0] gamma;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      logic signed [24:0] l;
      l           = p4.pw >= 0 ? 25'(root[root_unit]) : -25'(root[root_unit]);
      lateral_abs <= root[root_unit];
      zeta        <= 28'(29'(l) - p4.pw);
      cordic_x    <= p4.head ? t4_ox : 29'(p4.qw) <<< 4;
      cordic_y    <= p4.head ? t4_oy : 29'(l) <<< 4;
    end
  end

  // every third and fourth start of four is a cycle late, see phiz_cordic
  phiz_cordic cordic (
    .clk_eng,
    .start(slot == (period[1] ? 3'd4 : 3'd3)),
    .x_in(cordic_x), .y_in(cordic_y), .angle(gamma)
  );

  logic [17:0] quotient [2];
  logic [1:0]  ratio_overflow;

  for (genvar u = 0; u < 2; u++) begin : g_ratio
    /* verilator lint_off PINCONNECTEMPTY */
    fit_divider #(.NUM_W(39), .DEN_W(24), .QUO_W(18), .STEP_BITS(2)) unit (
      .clk_eng, .rst_eng,
      .start(slot == 3'd3 && parity == u[0]),
      .numerator({t4_rw, 15'd0}),
      .denominator(lateral_abs),
      .busy(), .done(), .quotient(quotient[u]), .remainder(),
      .overflow(ratio_overflow[u])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      p5.valid   <= p4.valid;
      p5.head    <= p4.head;
      p5.last    <= p4.last;
      p5.drop    <= p4.drop;
      p5.drift   <= p4.drift;
      p5.minus   <= p4.minus;
      p5.sector  <= p4.sector;
      p5.pz_high <= mul_p[2];
    end
    if (rst_eng)
      p5.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 5: z, drift table

  logic signed [44:0] zeta_product;
  logic signed [33:0] halved;
  logic signed [17:0] z;
  logic               z_far;
  logic [16:0]        weight;
  logic [14:0]        radius;

  assign drift_addr = p5.drift;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      logic signed [44:0] product;
      product      = (45'(p5.pz_high) <<< 17) + 45'(mul_p[2]);
      zeta_product <= p5.minus ? -product : product;
    end
    // z = (P + 2^(19-sh)) >>> (20-sh) = ((P >>> (19-sh)) + 1) >>> 1
    if (slot == 3'd1) begin
      halved <= 34'((zeta_product >>> 11) >>> (4'd8 - t5_shift));
      weight <= drift_word[31:15];
      radius <= drift_word[14:0];
    end
    if (slot == 3'd2) begin
      logic signed [33:0] rounded;
      rounded = (halved + 34'sd1) >>> 1;
      z       <= rounded[17:0];
      z_far   <= rounded > 34'sd40960 || rounded < -34'sd40960;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      p6.valid  <= p5.valid;
      p6.head   <= p5.head;
      p6.last   <= p5.last;
      p6.drop   <= p5.drop || z_far;
      p6.drift  <= p5.drift;
      p6.sector <= p5.sector;
      p6.z      <= z;
      p6.d      <= radius;
    end
    if (rst_eng)
      p6.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 6: w*z and d*ratio

  logic signed [34:0] wz;
  logic [16:0]        ratio;
  logic [16:0]        m1;

  always_comb begin
    ratio = (ratio_overflow[parity] || quotient[parity] >= 18'd131071) ? 17'd131071
                                                                       : quotient[parity][16:0];
  end

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1)
      wz <= 35'(mul_p[2]);
    if (slot == 3'd3)
      m1 <= mul_p[2][31:15];
    if (period_end) begin
      p7.valid  <= p6.valid;
      p7.head   <= p6.head;
      p7.last   <= p6.last;
      p7.drop   <= p6.drop;
      p7.drift  <= p6.drift;
      p7.sector <= p6.sector;
      p7.z      <= p6.z;
      p7.wz     <= wz;
      p7.m1     <= m1;
    end
    if (rst_eng)
      p7.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 7: ellipse shift

  logic [15:0] shift;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2)
      shift <= 16'((34'(mul_p[2]) + 34'd131072) >> 18);
    if (period_end) begin
      p8.valid  <= p7.valid;
      p8.head   <= p7.head;
      p8.last   <= p7.last;
      p8.drop   <= p7.drop;
      p8.drift  <= p7.drift;
      p8.sector <= p7.sector;
      p8.z      <= p7.z;
      p8.wz     <= p7.wz;
      p8.shift  <= shift;
    end
    if (rst_eng)
      p8.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 8: CORDIC result and phase

  logic signed [26:0] sector_offset, phase;
  logic signed [24:0] phi;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0)
      sector_offset <= 27'(SECTOR_ANGLE[p8.sector]) - 27'(t8_origin);
    if (slot == 3'd4) begin
      phase <= 27'(gamma) + sector_offset;
      if (p8.valid && p8.head)
        t8_origin <= gamma;
    end
  end

  // phase wrapped to -pi..pi
  always_comb begin
    if (phase < -PI)
      phi = 25'(phase + TWO_PI);
    else if (phase < TWO_PI - PI)
      phi = 25'(phase);
    else if (phase < TWO_PI + TWO_PI - PI)
      phi = 25'(phase - TWO_PI);
    else
      phi = 25'(phase - TWO_PI - TWO_PI);
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      p9.valid <= p8.valid;
      p9.head  <= p8.head;
      p9.last  <= p8.last;
      p9.drop  <= p8.drop;
      p9.drift <= p8.drift;
      p9.z     <= p8.z;
      p9.wz    <= p8.wz;
      p9.shift <= p8.shift;
      p9.phi   <= phi;
    end
    if (rst_eng)
      p9.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 9: w*z*z and w*z*phi

  logic signed [35:0] wzz_high, wzf_high, wzf_cross;
  logic signed [51:0] wzz;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1)
      wzz_high <= mul_p[3];
    if (slot == 3'd2)
      wzz <= (52'(wzz_high) <<< 17) + 52'(mul_p[3]);
    if (slot == 3'd3)
      wzf_high <= mul_p[3];
    if (slot == 3'd4)
      wzf_cross <= mul_p[3];
    if (period_end) begin
      p10.valid    <= p9.valid;
      p10.head     <= p9.head;
      p10.last     <= p9.last;
      p10.drop     <= p9.drop;
      p10.drift    <= p9.drift;
      p10.z        <= p9.z;
      p10.phi      <= p9.phi;
      p10.shift    <= p9.shift;
      p10.wzz      <= wzz;
      p10.wzf_high <= wzf_high;
      p10.wzf_mid  <= 37'(wzf_cross) + 37'(mul_p[3]);
    end
    if (rst_eng)
      p10.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 10: sums and the point store

  logic signed [58:0] wzf;
  logic               kept;
  logic [4:0]         count;
  logic signed [17:0] first_z;
  logic signed [55:0] szz;
  logic signed [62:0] szf;

  assign kept = p10.valid && !p10.head && !p10.drop;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0)
      wzf <= (59'(p10.wzf_high) <<< 34) + (59'(p10.wzf_mid) <<< 17) + 59'(mul_p[3]);
    if (slot == 3'd2) begin
      if (p10.valid && p10.head) begin
        count <= '0;
        szz   <= '0;
        szf   <= '0;
      end else if (kept) begin
        if (count == '0)
          first_z <= p10.z;
        count <= count + 1'b1;
        szz   <= szz + 56'(p10.wzz);
        szf   <= szf + 63'(wzf);
      end
    end
  end

  assign point_we    = kept && (slot == 3'd1 || slot == 3'd2);
  assign point_index = count[3:0];
  assign point_word  = (slot == 3'd1) ? {p10.z, p10.shift, 2'b00} : {p10.phi, p10.drift, 3'b000};

  assign done_valid   = p10.valid && p10.last && slot == 3'd5;
  assign done_info    = t10_info;
  assign done_kept    = count;
  assign done_first_z = first_z;
  assign done_szz     = szz;
  assign done_szf     = szf;

  //--------------------------------------------------------------------------
  // multiplier schedule

  always_comb begin
    logic signed [17:0] zeta_high, phi_high;
    zeta_high = 18'($signed(zeta[27:17]));
    phi_high  = 18'($signed(p9.phi[24:17]));
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = p0.y;                   mul_b[0] = H_HIGH;
        mul_a[1] = p0.x;                   mul_b[1] = p0.x;
        mul_a[2] = low_part(p7.m1);        mul_b[2] = INV_TAN;
        mul_a[3] = low_part(p9.wz[16:0]);  mul_b[3] = p9.z;
      end
      3'd1: begin
        mul_a[0] = p0.y;                   mul_b[0] = H_LOW;
        mul_a[1] = p0.y;                   mul_b[1] = p0.y;
        mul_a[2] = 18'(p6.d);              mul_b[2] = low_part(ratio);
        mul_a[3] = p9.wz[34:17];       mul_b[3] = phi_high;
      end
      3'd2: begin
        mul_a[0] = p0.x;                   mul_b[0] = H_HIGH;
        mul_a[1] = qw_high;                mul_b[1] = qw_high;
        mul_a[3] = p9.wz[34:17];       mul_b[3] = low_part(p9.phi[16:0]);
      end
      3'd3: begin
        mul_a[0] = p0.x;                   mul_b[0] = H_LOW;
        mul_a[1] = qw_high;                mul_b[1] = qw_low;
        mul_a[2] = zeta_high;              mul_b[2] = INV_TAN;
        mul_a[3] = low_part(p9.wz[16:0]);  mul_b[3] = phi_high;
      end
      3'd4: begin
        mul_a[1] = qw_low;                 mul_b[1] = qw_low;
        mul_a[2] = low_part(zeta[16:0]);   mul_b[2] = INV_TAN;
        mul_a[3] = low_part(p9.wz[16:0]);  mul_b[3] = low_part(p9.phi[16:0]);
      end
      default: begin
        mul_a[2] = low_part(weight);       mul_b[2] = z;
        mul_a[3] = p8.wz[34:17];       mul_b[3] = p8.z;
      end
    endcase
  end

endmodule

`default_nettype wire
