// Hit sweeps of the circle fitter on multipliers M0 to M12
//
// A job streams one track's axial hits through the pipeline, one hit per
// cycle. A first-pass job accumulates the five moment sums of the wire
// positions. A second-pass job sends a setup beat that squares the inverse
// radius, moves every wire onto its drift circle (correction beats, written
// to the point store) and then accumulates the sums again over the moved
// points. The sums leave straight from the accumulating adders of the last
// beat, Sxx, Syy and Sxy on sums_early and Sxr and Syr on sums_valid.
// Correction and accumulation beats use some multipliers at different depths,
// so the issue logic keeps the gaps that stop them colliding.

`default_nettype none

module circle_sweep #(
  parameter int CONTEXT_W = 2,
  parameter int HIT_W     = 5
) (
  input  logic                 clk_eng,
  input  logic                 rst_eng,

  // job
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_second,
  input  logic [CONTEXT_W-1:0] job_context,
  input  logic [HIT_W:0]       job_count,

  // first-pass results of the job's context, read from the context store
  output logic [CONTEXT_W-1:0] param_context,
  input  logic signed [31:0]   param_a,
  input  logic signed [31:0]   param_b,
  input  logic [4:0]           shift_k,
  input  logic [16:0]          inverse,

  // hit store and drift table
  output logic [CONTEXT_W+HIT_W-1:0] store_address,
  input  logic [35:0]                store_position,
  input  logic [7:0]                 store_drift,
  output logic [7:0]                 table_address,
  input  logic [31:0]                table_data,

  // sums, Sxx, Syy and Sxy four cycles ahead of the others
  output logic                 sums_early,
  output logic                 sums_valid,
  output logic [CONTEXT_W-1:0] sums_context,
  output logic                 sums_second,
  output logic                 sums_range,
  output logic signed [44:0]   sum_xx,
  output logic signed [44:0]   sum_yy,
  output logic signed [44:0]   sum_xy,
  output logic signed [44:0]   sum_xr,
  output logic signed [44:0]   sum_yr
);

  localparam int DEPTH = 20;

  typedef enum logic [1:0] {
    BEAT_ACC,
    BEAT_CORR,
    BEAT_SETUP
  } beat_kind_t;

  typedef struct packed {
    logic                 valid;
    beat_kind_t           kind;
    logic                 last;
    logic                 range;
    logic [CONTEXT_W-1:0] context_id;
    logic                 second;
  } beat_t;

  // issue state
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    CORRECT,
    ACCUMULATE
  } state_t;

  state_t               state;
  logic                 second;
  logic                 from_points;
  logic [CONTEXT_W-1:0] context_id;
  logic [HIT_W:0]       count;
  logic [HIT_W:0]       issued;
  logic [HIT_W:0]       written;
  logic [16:0]          inverse_sq;
  logic [3:0]           since_acc, since_corr;
  logic                 points_range;

  beat_t beat [DEPTH];
  beat_t issue_beat;
  logic  range_5;

  // gaps between beat kinds
  // An accumulation beat uses M7 at stage 4 and M9 to M12 at stage 8, where a
  // correction beat uses them at stages 9 to 16, so accumulation waits nine
  // cycles after the last correction beat. The sums buffer moves a complete
  // tail entry a cycle after Sxr and Syr arrive, so the last beats of two
  // accumulation jobs must be five cycles apart at least.
  logic acc_gap_ok, corr_gap_ok;

  assign acc_gap_ok  = since_corr >= 4'd9 &&
                       (since_acc >= 4'd5 || job_count >= (HIT_W+1)'(5) ||
                        {1'b0, since_acc[2:0]} + {1'b0, job_count[2:0]} >= 4'd5);
  assign corr_gap_ok = since_acc >= 4'd2;

  assign job_ready = (state == IDLE) && !rst_eng &&
                     (job_second ? corr_gap_ok : acc_gap_ok);

  // issue
  logic issue_acc, issue_corr, issue_setup;

  always_comb begin
    issue_setup = (state == SETUP);
    issue_corr  = (state == CORRECT);
    issue_acc   = (state == ACCUMULATE) &&
                  (!from_points || (written > issued && since_corr >= 4'd9));

    issue_beat            = '0;
    issue_beat.valid      = issue_setup || issue_corr || issue_acc;
    issue_beat.kind       = issue_setup ? BEAT_SETUP : (issue_corr ? BEAT_CORR : BEAT_ACC);
    issue_beat.last       = (issued == count - 1'b1) && !issue_setup;
    issue_beat.range      = issue_acc && from_points && points_range;
    issue_beat.context_id = context_id;
    issue_beat.second     = second;
  end

  // The context, and with it a, b, k and the inverse radius, changes only when
  // a job is taken. A second-pass job issues its last beat after its last
  // point is written at stage 19, so no correction beat still reads them then.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state       <= IDLE;
      second      <= 1'b0;
      from_points <= 1'b0;
      context_id  <= '0;
      count       <= '0;
      issued      <= '0;
      since_acc   <= 4'hF;
      since_corr  <= 4'hF;
    end else begin
      if (issue_acc)
        since_acc <= 4'd1;
      else if (since_acc != 4'hF)
        since_acc <= since_acc + 1'b1;
      if (issue_corr || issue_setup)
        since_corr <= 4'd1;
      else if (since_corr != 4'hF)
        since_corr <= since_corr + 1'b1;

      case (state)
        IDLE: begin
          if (job_valid && job_ready) begin
            second      <= job_second;
            from_points <= 1'b0;
            context_id  <= job_context;
            count       <= job_count;
            issued      <= '0;
            state       <= job_second ? SETUP : ACCUMULATE;
          end
        end
        SETUP: begin
          state <= CORRECT;
        end
        CORRECT: begin
          issued <= issued + 1'b1;
          if (issued == count - 1'b1) begin
            issued      <= '0;
            from_points <= 1'b1;
            state       <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (issue_acc) begin
            issued <= issued + 1'b1;
            if (issued == count - 1'b1)
              state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign store_address = {context_id, HIT_W'(issued)};
  assign param_context = context_id;

  // point store
  logic [35:0]      points [2**HIT_W];
  logic [35:0]      point_read;
  logic             point_write;
  logic [HIT_W-1:0] point_index;
  logic [35:0]      point_data;

  always_ff @(posedge clk_eng) begin
    if (point_write)
      points[point_index] <= point_data;
  end

  assign point_read = points[HIT_W'(issued)];

  // control pipeline
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int s = 1; s < DEPTH; s++)
        beat[s] <= '0;
    end else begin
      beat[1] <= issue_beat;
      for (int s = 2; s < DEPTH; s++)
        beat[s] <= beat[s-1];
      beat[6].range <= beat[5].range | range_5;
    end
  end
  assign beat[0] = issue_beat;

  // stage 1: hit
  // The positions come from block RAM, whose read register is stage 1, so
  // the point store is read into a register of its own and the choice follows.
  logic signed [17:0] x_1, y_1;
  logic [7:0]         drift_1;
  logic [35:0]        point_1;
  logic               from_points_1;

  always_ff @(posedge clk_eng) begin
    point_1       <= point_read;
    from_points_1 <= from_points;
    drift_1       <= store_drift;
  end

  assign x_1 = from_points_1 ? point_1[17:0]  : store_position[17:0];
  assign y_1 = from_points_1 ? point_1[35:18] : store_position[35:18];

  assign table_address = drift_1;

  // position delay line
  // Flops up to stage 8, which feeds multipliers. The positions of stages 12
  // and 18 and the drift radius of stage 12 are read back from rings in
  // distributed RAM, written every cycle at a free-running slot, because a
  // ring of 16 takes far fewer cells than the flops it replaces.
  logic signed [17:0] x_d [2:8];
  logic signed [17:0] y_d [2:8];
  logic signed [17:0] x_12, y_12, x_18, y_18;
  logic [3:0]         slot;

  (* ram_style = "distributed" *)
  logic [35:0] position_ring [16];

  always_ff @(posedge clk_eng) begin
    x_d[2] <= x_1;
    y_d[2] <= y_1;
    for (int s = 3; s <= 8; s++) begin
      x_d[s] <= x_d[s-1];
      y_d[s] <= y_d[s-1];
    end
    position_ring[slot] <= {y_d[8], x_d[8]};
    if (rst_eng)
      slot <= '0;
    else
      slot <= slot + 1'b1;
  end

  assign {y_12, x_12} = position_ring[slot - 4'd4];
  assign {y_18, x_18} = position_ring[slot - 4'd10];

  // drift table word
  logic [16:0] weight_2;
  logic [14:0] radius_2;

  assign weight_2 = table_data[31:15];
  assign radius_2 = table_data[14:0];

  logic [16:0] weight_3, weight_4;
  logic [14:0] radius_12;

  (* ram_style = "distributed" *)
  logic [14:0] radius_ring [16];

  always_ff @(posedge clk_eng) begin
    weight_3          <= weight_2;
    weight_4          <= weight_3;
    radius_ring[slot] <= radius_2;
  end

  assign radius_12 = radius_ring[slot - 4'd10];

  // multipliers
  logic signed [17:0] mult_a [13];
  logic signed [17:0] mult_b [13];
  logic signed [35:0] mult_p [13];

  for (genvar m = 0; m < 13; m++) begin : g_mult
    fit_mult18 multiplier (
      .clk_eng,
      .a       (mult_a[m]),
      .b       (mult_b[m]),
      .product (mult_p[m])
    );
  end

  // s35 operand as {high s18, low u17 with a zero sign bit}
  function automatic logic [35:0] split(input logic signed [34:0] value);
    return {value[34:17], 1'b0, value[16:0]};
  endfunction

  function automatic logic signed [17:0] unsigned_operand(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  // products of stage 4, accumulation
  logic signed [34:0] xx_4, yy_4, wy_4;

  assign xx_4 = mult_p[0][34:0];
  assign yy_4 = mult_p[1][34:0];
  assign wy_4 = mult_p[2][34:0];

  // wr, stage 8
  logic signed [34:0] wr_8;

  logic [35:0] xx_parts, yy_parts, wy_parts, wr_parts, a_parts, b_parts;

  assign xx_parts = split(xx_4);
  assign yy_parts = split(yy_4);
  assign wy_parts = split(wy_4);
  assign wr_parts = split(wr_8);
  assign a_parts  = split(35'(param_a));
  assign b_parts  = split(35'(param_b));

  // correction values
  logic signed [17:0] residual_scaled_9;
  logic [16:0]        g_12;
  logic signed [17:0] ex_16, ey_16;
  logic [16:0]        f1_14, f2_16;

  assign f1_14 = mult_p[11][30:14];
  assign f2_16 = mult_p[12][33:17];

  always_comb begin
    for (int m = 0; m < 13; m++) begin
      mult_a[m] = '0;
      mult_b[m] = '0;
    end

    // stage 2
    mult_a[0] = x_d[2];
    mult_b[0] = x_d[2];
    if (beat[2].kind == BEAT_SETUP) begin
      mult_a[0] = unsigned_operand(inverse);
      mult_b[0] = unsigned_operand(inverse);
    end
    mult_a[1] = y_d[2];
    mult_b[1] = y_d[2];
    mult_a[2] = unsigned_operand(weight_2);
    mult_b[2] = y_d[2];

    // stage 2 correction, stage 4 accumulation
    if (beat[2].kind == BEAT_CORR) begin
      mult_a[3] = a_parts[35:18];
      mult_b[3] = x_d[2];
      mult_a[4] = a_parts[17:0];
      mult_b[4] = x_d[2];
      mult_a[5] = b_parts[35:18];
      mult_b[5] = y_d[2];
      mult_a[6] = b_parts[17:0];
      mult_b[6] = y_d[2];
    end else begin
      mult_a[3] = unsigned_operand(weight_4);
      mult_b[3] = xx_parts[35:18];
      mult_a[4] = unsigned_operand(weight_4);
      mult_b[4] = xx_parts[17:0];
      mult_a[5] = unsigned_operand(weight_4);
      mult_b[5] = yy_parts[35:18];
      mult_a[6] = unsigned_operand(weight_4);
      mult_b[6] = yy_parts[17:0];
    end

    // stage 4 accumulation, stage 9 correction
    if (beat[9].kind == BEAT_CORR) begin
      mult_a[7] = residual_scaled_9;
      mult_b[7] = unsigned_operand(inverse_sq);
    end else begin
      mult_a[7] = x_d[4];
      mult_b[7] = wy_parts[35:18];
    end
    mult_a[8] = x_d[4];
    mult_b[8] = wy_parts[17:0];

    // stage 8 accumulation, stages 12 to 16 correction
    if (beat[16].kind == BEAT_CORR) begin
      mult_a[9]  = unsigned_operand(f2_16);
      mult_b[9]  = ex_16;
      mult_a[10] = unsigned_operand(f2_16);
      mult_b[10] = ey_16;
    end else begin
      mult_a[9]  = x_d[8];
      mult_b[9]  = wr_parts[35:18];
      mult_a[10] = x_d[8];
      mult_b[10] = wr_parts[17:0];
    end
    if (beat[12].kind == BEAT_CORR) begin
      mult_a[11] = {3'b000, radius_12};
      mult_b[11] = unsigned_operand(g_12);
    end else begin
      mult_a[11] = y_d[8];
      mult_b[11] = wr_parts[35:18];
    end
    if (beat[14].kind == BEAT_CORR) begin
      mult_a[12] = unsigned_operand(f1_14);
      mult_b[12] = unsigned_operand(inverse);
    end else begin
      mult_a[12] = y_d[8];
      mult_b[12] = wr_parts[17:0];
    end
  end

  // accumulation, stages 5 to 11
  // The sums leave straight from the adders with the last beat, and the
  // accumulators clear at that beat, so no sum is held and no first beat
  // needs a clear.
  logic signed [35:0] rho_5;
  logic signed [51:0] wxx_7, wyy_7, xwy_7, xwr_11, ywr_11;
  logic signed [44:0] acc_xx, acc_yy, acc_xy, acc_xr, acc_yr;
  logic               range_sticky;

  function automatic logic signed [51:0] join_parts(input logic signed [35:0] high,
                                                    input logic signed [35:0] low);
    return (52'(high) <<< 17) + 52'(low);
  endfunction

  assign range_5 = (beat[5].kind == BEAT_ACC) && (rho_5[35:34] != 2'b00);

  always_ff @(posedge clk_eng) begin
    rho_5  <= 36'(xx_4) + 36'(yy_4);
    wxx_7  <= join_parts(mult_p[3], mult_p[4]);
    wyy_7  <= join_parts(mult_p[5], mult_p[6]);
    xwy_7  <= join_parts(mult_p[7], mult_p[8]);
    wr_8   <= 35'((wxx_7 + wyy_7) >>> 17);
    xwr_11 <= join_parts(mult_p[9], mult_p[10]);
    ywr_11 <= join_parts(mult_p[11], mult_p[12]);

  end

  assign sum_xx = acc_xx + 45'(wxx_7 >>> 12);
  assign sum_yy = acc_yy + 45'(wyy_7 >>> 12);
  assign sum_xy = acc_xy + 45'(xwy_7 >>> 12);
  assign sum_xr = acc_xr + 45'(xwr_11 >>> 12);
  assign sum_yr = acc_yr + 45'(ywr_11 >>> 12);

  logic early_beat, late_beat, early_clear, late_clear;

  assign early_beat  = beat[7].valid && beat[7].kind == BEAT_ACC;
  assign late_beat   = beat[11].valid && beat[11].kind == BEAT_ACC;
  assign early_clear = rst_eng || (early_beat && beat[7].last);
  assign late_clear  = rst_eng || (late_beat && beat[11].last);

  always_ff @(posedge clk_eng) begin
    if (early_clear) begin
      acc_xx <= '0;
      acc_yy <= '0;
      acc_xy <= '0;
    end else if (early_beat) begin
      acc_xx <= sum_xx;
      acc_yy <= sum_yy;
      acc_xy <= sum_xy;
    end
    if (late_clear) begin
      acc_xr       <= '0;
      acc_yr       <= '0;
      range_sticky <= 1'b0;
    end else if (late_beat) begin
      acc_xr       <= sum_xr;
      acc_yr       <= sum_yr;
      range_sticky <= range_sticky || beat[11].range;
    end
  end

  // correction, stages 5 to 19
  logic signed [51:0] ax_5, by_5, axby_6, residual_7;
  logic signed [35:0] rho_6;
  logic signed [17:0] residual_window_8;
  logic               residual_fits_8;
  logic               outward_d [8:15];
  logic signed [34:0] t_full_11;
  logic signed [32:0] offset_x_13, offset_y_13, shifted_x_14, shifted_y_14;
  logic signed [17:0] limited_x_15, limited_y_15;
  logic signed [17:0] direction_x_15, direction_y_15;
  logic signed [24:0] moved_x_19, moved_y_19;

  // residual over R^2
  // Only the 18 bits that are left after the shift by 2k + 6 are formed, with
  // the largest shift first so that each level is narrower. Whether the
  // shifted value fits s18 is found apart from them: bits 2k + 23 to 50 must
  // all repeat the sign.
  function automatic logic signed [17:0] residual_window(input logic signed [45:0] value,
                                                         input logic [4:0] k);
    logic signed [45:0] shifted;
    shifted = value;
    for (int level = 4; level >= 0; level--)
      if (k[level])
        shifted = shifted >>> (2 << level);
    return shifted[17:0];
  endfunction

  function automatic logic residual_fits(input logic signed [51:0] value, input logic [4:0] k);
    logic [17:0] above;
    above[17] = 1'b1;
    for (int j = 16; j >= 0; j--)
      above[j] = above[j+1] &&
                 (2*j + 23 > 50 || value[2*j + 23] == value[51]) &&
                 (2*j + 24 > 50 || value[2*j + 24] == value[51]);
    return above[k];
  endfunction

  // Limits against constants are tested on the bits, because Yosys gives
  // each comparison a carry chain.
  function automatic logic signed [17:0] sat18_offset(input logic signed [32:0] value);
    if (value[32:17] != {16{value[32]}})
      return value[32] ? -18'sd131071 : 18'sd131071;
    if (value[17:0] == 18'h20000)
      return -18'sd131071;
    return value[17:0];
  endfunction

  assign t_full_11 = 35'(mult_p[7] >>> 17);

  // direction towards the centre unless outward
  fit_addsub #(
    .W (18)
  ) negate_x (
    .a        ('0),
    .b        (limited_x_15),
    .subtract (!outward_d[15]),
    .sum      (direction_x_15)
  );

  fit_addsub #(
    .W (18)
  ) negate_y (
    .a        ('0),
    .b        (limited_y_15),
    .subtract (!outward_d[15]),
    .sum      (direction_y_15)
  );

  always_ff @(posedge clk_eng) begin
    if (beat[4].kind == BEAT_SETUP)
      inverse_sq <= mult_p[0][34:18];

    ax_5   <= join_parts(mult_p[3], mult_p[4]);
    by_5   <= join_parts(mult_p[5], mult_p[6]);

    axby_6     <= ax_5 + by_5;
    rho_6      <= rho_5;
    residual_7 <= axby_6 + (52'(rho_6) <<< 5);

    // residual over R^2, stages 8 and 9
    residual_window_8 <= residual_window(residual_7[51:6], shift_k);
    residual_fits_8   <= residual_fits(residual_7, shift_k);
    outward_d[8] <= residual_7[51];
    for (int s = 9; s <= 15; s++)
      outward_d[s] <= outward_d[s-1];
    if (!residual_fits_8)
      residual_scaled_9 <= outward_d[8] ? -18'sd131071 : 18'sd131071;
    else if (residual_window_8 == -18'sd131072)
      residual_scaled_9 <= -18'sd131071;
    else
      residual_scaled_9 <= residual_window_8;

    // t and g, stage 12
    if (!t_full_11[34] && (|t_full_11[33:15] || (t_full_11[14] && |t_full_11[13:0])))
      g_12 <= 17'(65536 - 8192);
    else if (t_full_11[34] && !(&t_full_11[33:14]))
      g_12 <= 17'(65536 + 8192);
    else
      g_12 <= 17'(65536 - (t_full_11 >>> 1));

    // direction, stages 13 to 16
    offset_x_13  <= (33'(x_12) <<< 6) + 33'(param_a);
    offset_y_13  <= (33'(y_12) <<< 6) + 33'(param_b);
    shifted_x_14 <= offset_x_13 >>> shift_k;
    shifted_y_14 <= offset_y_13 >>> shift_k;
    limited_x_15 <= sat18_offset(shifted_x_14);
    limited_y_15 <= sat18_offset(shifted_y_14);
    ex_16        <= direction_x_15;
    ey_16        <= direction_y_15;

    // moved point, stage 19
    // adding 32 to X << 6 only sets bit 5
    moved_x_19 <= 25'((36'($signed({x_18, 6'b100000})) + (mult_p[9] >>> 15)) >>> 6);
    moved_y_19 <= 25'((36'($signed({y_18, 6'b100000})) + (mult_p[10] >>> 15)) >>> 6);
  end

  // point write-back
  logic moved_range_19;

  assign moved_range_19 = (moved_x_19[24:17] != {8{moved_x_19[24]}}) ||
                          (moved_y_19[24:17] != {8{moved_y_19[24]}});
  assign point_write = beat[19].valid && beat[19].kind == BEAT_CORR;
  assign point_index = HIT_W'(written);
  assign point_data  = {moved_y_19[17:0], moved_x_19[17:0]};

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      written      <= '0;
      points_range <= 1'b0;
    end else if (issue_setup) begin
      written      <= '0;
      points_range <= 1'b0;
    end else if (point_write) begin
      written      <= written + 1'b1;
      points_range <= points_range | moved_range_19;
    end
  end

  // sums out, stages 7 and 11
  assign sums_early   = early_beat && beat[7].last;
  assign sums_valid   = late_beat && beat[11].last;
  assign sums_context = beat[11].context_id;
  assign sums_second  = beat[11].second;
  assign sums_range   = range_sticky || beat[11].range;

endmodule

`default_nettype wire
