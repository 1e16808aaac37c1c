// Circle fitter: two-pass weighted fit of x^2 + y^2 + ax + by = 0
//
// Candidates are taken into one of four track contexts, each with its own
// bank of the hit store, so up to four tracks are in flight. A track goes
// through the sweep unit (first pass), the solve, divide, radius and inverse
// stages, the sweep unit again (correction and second pass) and the same four
// stages once more. Every stage serves one track at a time, and the sweep unit
// takes second passes ahead of first passes. Results leave in candidate
// order.

`default_nettype none

module circle_fit
  import ocote_pkg::*;
#(
  parameter string DRIFT_TABLE_FILE = ""
) (
  input  logic                      clk_eng,
  input  logic                      rst_eng,

  input  logic                      cand_valid,
  output logic                      cand_ready,
  input  logic                      cand_last,
  input  logic [23:0]               cand_x,
  input  logic [23:0]               cand_y,
  input  logic [7:0]                cand_drift,
  input  logic [1:0]                cand_stereo,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [23:0]               res_a,
  output logic [23:0]               res_b,
  output logic [15:0]               res_pt,
  output logic [7:0]                res_flags,
  output logic [3:0]                res_axial_hits,
  output logic [CIRCLE_EXTRA_W-1:0] res_extra,

  input  logic                      drift_we,
  input  logic [7:0]                drift_addr,
  input  logic [31:0]               drift_wdata
);

  localparam int CONTEXTS  = 4;
  localparam int CONTEXT_W = 2;
  localparam int HIT_W     = 5;
  localparam int MAX_HITS  = 1 << HIT_W;

  localparam int FLAG_RANGE    = 2;
  localparam int FLAG_PASS2    = 3;
  localparam logic [4:0] FAILED = 5'b00111;

  typedef enum logic [2:0] {
    FREE,
    FIRST,
    BUSY,
    SECOND,
    DONE
  } context_state_t;

  context_state_t     state      [CONTEXTS];
  logic [HIT_W:0]     hit_count  [CONTEXTS];
  logic [4:0]         flags      [CONTEXTS];
  logic signed [31:0] first_a    [CONTEXTS];
  logic signed [31:0] first_b    [CONTEXTS];
  logic [4:0]         shift_k    [CONTEXTS];
  logic [16:0]        inverse    [CONTEXTS];

  // Results are written to the lower half of their stores. The upper half
  // is never written and reads as zero, which gives the zero result of a
  // failed fit without gating the outputs.
  logic signed [31:0] result_a   [2*CONTEXTS];
  logic signed [31:0] result_b   [2*CONTEXTS];
  logic [31:0]        result_root[2*CONTEXTS];
  logic [15:0]        result_pt  [2*CONTEXTS];

  initial begin
    for (int c = 0; c < 2 * CONTEXTS; c++) begin
      result_a[c]    = '0;
      result_b[c]    = '0;
      result_root[c] = '0;
      result_pt[c]   = '0;
    end
  end

  logic [CONTEXT_W-1:0] fill_pointer, out_pointer;

  // candidate intake
  logic           accept, axial, off_grid;
  logic [HIT_W:0] fill_count, next_count;
  logic           fill_range;

  assign cand_ready = !rst_eng && state[fill_pointer] == FREE;
  assign accept     = cand_valid && cand_ready;
  assign axial      = (cand_stereo == STEREO_AXIAL);
  assign off_grid   = (cand_x[23] != cand_x[22]) || (cand_y[23] != cand_y[22]);
  assign next_count = (axial && fill_count <= (HIT_W+1)'(MAX_HITS)) ? fill_count + 1'b1
                                                                      : fill_count;

  // no axial hit, more than the store holds, or a hit off the grid
  logic fill_failed;

  assign fill_failed = next_count == '0 || next_count > (HIT_W+1)'(MAX_HITS) ||
                       fill_range || (axial && off_grid);

  // Wires sit on the 2^-11 cm grid, so the five low bits of x and y are zero
  // and the fit uses x[22:5] and y[22:5].
  logic unused_grid_bits;
  assign unused_grid_bits = ^{cand_x[4:0], cand_y[4:0]};

  // hit store, written one cycle after the hit is taken
  // Positions go to block RAM with a registered read and drift times to
  // distributed RAM, because 44 bits do not fit one DP16KD.
  (* ram_style = "block" *)
  logic [35:0]                position_store [CONTEXTS * MAX_HITS];
  (* ram_style = "distributed" *)
  logic [7:0]                 drift_store [CONTEXTS * MAX_HITS];
  logic                       store_write;
  logic [CONTEXT_W+HIT_W-1:0] store_write_address;
  logic [43:0]                store_write_data;
  logic [CONTEXT_W+HIT_W-1:0] store_read_address;
  logic [35:0]                store_position;
  logic [7:0]                 store_drift;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      fill_count  <= '0;
      fill_range  <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_write <= accept && axial && fill_count < (HIT_W+1)'(MAX_HITS);
      if (accept) begin
        fill_count <= cand_last ? '0 : next_count;
        fill_range <= cand_last ? 1'b0 : fill_range | (axial && off_grid);
      end
    end
    store_write_address <= {fill_pointer, HIT_W'(fill_count)};
    store_write_data    <= {cand_drift, cand_y[22:5], cand_x[22:5]};
  end

  always_ff @(posedge clk_eng) begin
    if (store_write) begin
      position_store[store_write_address] <= store_write_data[35:0];
      drift_store[store_write_address]    <= store_write_data[43:36];
    end
    store_position <= position_store[store_read_address];
  end

  assign store_drift = drift_store[store_read_address];

  // drift table
  logic [7:0]  table_address;
  logic [31:0] table_data;

  sdp_ram #(
    .WIDTH      (32),
    .DEPTH_LOG2 (8),
    .INIT_FILE  (DRIFT_TABLE_FILE)
  ) drift_table (
    .wclk  (clk_eng),
    .we    (drift_we),
    .waddr (drift_addr),
    .wdata (drift_wdata),
    .rclk  (clk_eng),
    .re    (1'b1),
    .raddr (table_address),
    .rdata (table_data)
  );

  // sweep job, oldest second pass first
  // The choice is registered, then loaded with the job's parameters in a
  // later cycle, when the context turns BUSY. A choice is made only in cycles
  // without a load, so it never names the context being loaded.
  logic                 found_job, choose_second, job_taken, job_load;
  logic [CONTEXT_W-1:0] chosen;
  logic                 selected, selected_second;
  logic [CONTEXT_W-1:0] selected_context;
  logic [1:0]           sums_outstanding;

  always_comb begin
    logic found_second, found_first;
    logic [CONTEXT_W-1:0] candidate, oldest_second, oldest_first;
    found_second  = 1'b0;
    found_first   = 1'b0;
    oldest_second = '0;
    oldest_first  = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      candidate = out_pointer + CONTEXT_W'(i);
      if (state[candidate] == SECOND) begin
        found_second  = 1'b1;
        oldest_second = candidate;
      end
      if (state[candidate] == FIRST) begin
        found_first  = 1'b1;
        oldest_first = candidate;
      end
    end
    found_job     = found_second || found_first;
    choose_second = found_second;
    chosen        = found_second ? oldest_second : oldest_first;
  end

  logic                 job_valid, job_ready, job_second;
  logic [CONTEXT_W-1:0] job_context;
  logic [HIT_W:0]       job_count;

  // The register refills only when empty, to keep the sweep unit's gap checks
  // off the load path.
  assign job_taken = job_valid && job_ready;
  assign job_load  = selected && !job_valid && sums_outstanding != 2'd2;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      selected         <= 1'b0;
      selected_second  <= 1'b0;
      selected_context <= '0;
    end else if (job_load) begin
      selected <= 1'b0;
    end else begin
      selected         <= found_job;
      selected_second  <= choose_second;
      selected_context <= chosen;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_taken) begin
      job_valid <= 1'b0;
    end
    if (job_load) begin
      job_second  <= selected_second;
      job_context <= selected_context;
      job_count   <= hit_count[selected_context];
    end
  end

  // the sweep reads a, b, k and the inverse radius of its own context
  logic [CONTEXT_W-1:0] param_context;

  logic                 sums_early, sums_valid, sums_second, sums_range;
  logic [CONTEXT_W-1:0] sums_context;
  logic signed [44:0]   sum_xx, sum_yy, sum_xy, sum_xr, sum_yr;

  circle_sweep #(
    .CONTEXT_W (CONTEXT_W),
    .HIT_W     (HIT_W)
  ) sweep (
    .clk_eng,
    .rst_eng,
    .job_valid,
    .job_ready,
    .job_second,
    .job_context,
    .job_count,
    .param_context,
    .param_a       (first_a[param_context]),
    .param_b       (first_b[param_context]),
    .shift_k       (shift_k[param_context]),
    .inverse       (inverse[param_context]),
    .store_address (store_read_address),
    .store_position,
    .store_drift,
    .table_address,
    .table_data,
    .sums_early,
    .sums_valid,
    .sums_context,
    .sums_second,
    .sums_range,
    .sum_xx,
    .sum_yy,
    .sum_xy,
    .sum_xr,
    .sum_yr
  );

  // sums buffer
  // Two entries, and a sweep job starts only while fewer than two jobs hold
  // or will hold an entry, because the sweep pipeline cannot stall. The sweep
  // writes the tail entry, Sxx, Syy and Sxy four cycles ahead of the others,
  // and a complete tail moves to the head as soon as the head is free. The
  // solve reads the head in place and releases it after the fifth sum. Only
  // the head feeds the solve, so no multiplexer picks between the entries.
  typedef struct packed {
    logic [CONTEXT_W-1:0] context_id;
    logic                 second;
    logic                 range;
    logic signed [44:0]   xx, yy, xy, xr, yr;
  } sums_t;

  sums_t sums_tail_entry, sums_head_entry;
  logic  sums_tail_full, sums_head_full, sums_release, sums_move;
  logic  solve_in_ready;

  assign sums_release = sums_head_full && solve_in_ready;
  assign sums_move    = sums_tail_full && (!sums_head_full || sums_release);

  always_ff @(posedge clk_eng) begin
    if (sums_early)
      {sums_tail_entry.xx, sums_tail_entry.yy, sums_tail_entry.xy} <= {sum_xx, sum_yy, sum_xy};
    if (sums_valid)
      {sums_tail_entry.context_id, sums_tail_entry.second, sums_tail_entry.range,
       sums_tail_entry.xr, sums_tail_entry.yr} <= {sums_context, sums_second, sums_range,
                                                   sum_xr, sum_yr};
    if (sums_move)
      sums_head_entry <= sums_tail_entry;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      sums_tail_full   <= 1'b0;
      sums_head_full   <= 1'b0;
      sums_outstanding <= '0;
    end else begin
      if (sums_valid)
        sums_tail_full <= 1'b1;
      else if (sums_move)
        sums_tail_full <= 1'b0;
      if (sums_move)
        sums_head_full <= 1'b1;
      else if (sums_release)
        sums_head_full <= 1'b0;
      sums_outstanding <= sums_outstanding + 2'(job_load) - 2'(sums_release);
    end
  end

  // shared multipliers M13 to M15
  logic               solve_request, solve_grant, radius_request, radius_grant;
  logic signed [17:0] solve_a [3], solve_b [3], radius_a_operand [3], radius_b_operand [3];
  logic signed [35:0] shared_p [3];

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SOLVE,
    OWNER_RADIUS
  } owner_t;

  owner_t owner;

  always_comb begin
    radius_grant = radius_request && (owner == OWNER_RADIUS || owner == OWNER_NONE);
    solve_grant  = solve_request && (owner == OWNER_SOLVE ||
                                     (owner == OWNER_NONE && !radius_request));
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      owner <= OWNER_NONE;
    else if (radius_grant)
      owner <= OWNER_RADIUS;
    else if (solve_grant)
      owner <= OWNER_SOLVE;
    else
      owner <= OWNER_NONE;
  end

  for (genvar m = 0; m < 3; m++) begin : g_shared
    fit_mult18 multiplier (
      .clk_eng,
      .a       (radius_grant ? radius_a_operand[m] : solve_a[m]),
      .b       (radius_grant ? radius_b_operand[m] : solve_b[m]),
      .product (shared_p[m])
    );
  end

  // solve, divide, radius
  logic                 solve_valid, divide_ready;
  logic [CONTEXT_W-1:0] solve_context;
  logic                 solve_second;
  logic [2:0]           solve_flags;
  logic signed [55:0]   solve_det, solve_num_a, solve_num_b;

  circle_solve #(
    .CONTEXT_W (CONTEXT_W)
  ) solver (
    .clk_eng,
    .rst_eng,
    .in_valid        (sums_head_full),
    .in_ready        (solve_in_ready),
    .in_context      (sums_head_entry.context_id),
    .in_second       (sums_head_entry.second),
    .in_range        (sums_head_entry.range),
    .in_xx           (sums_head_entry.xx),
    .in_yy           (sums_head_entry.yy),
    .in_xy           (sums_head_entry.xy),
    .in_xr           (sums_head_entry.xr),
    .in_yr           (sums_head_entry.yr),
    .product_request (solve_request),
    .product_grant   (solve_grant),
    .product_a       (solve_a),
    .product_b       (solve_b),
    .product_p       (shared_p),
    .out_valid       (solve_valid),
    .out_ready       (divide_ready),
    .out_context     (solve_context),
    .out_second      (solve_second),
    .out_flags       (solve_flags),
    .out_det         (solve_det),
    .out_num_a       (solve_num_a),
    .out_num_b       (solve_num_b)
  );

  logic                 divide_valid, radius_ready;
  logic [CONTEXT_W-1:0] divide_context;
  logic                 divide_second;
  logic [2:0]           divide_flags;
  logic signed [31:0]   divide_a, divide_b;

  circle_divide #(
    .CONTEXT_W (CONTEXT_W)
  ) divide (
    .clk_eng,
    .rst_eng,
    .in_valid    (solve_valid),
    .in_ready    (divide_ready),
    .in_context  (solve_context),
    .in_second   (solve_second),
    .in_flags    (solve_flags),
    .in_det      (solve_det),
    .in_num_a    (solve_num_a),
    .in_num_b    (solve_num_b),
    .out_valid   (divide_valid),
    .out_ready   (radius_ready),
    .out_context (divide_context),
    .out_second  (divide_second),
    .out_flags   (divide_flags),
    .out_a       (divide_a),
    .out_b       (divide_b)
  );

  logic                 radius_valid, inverse_ready;
  logic [CONTEXT_W-1:0] radius_context;
  logic                 radius_second;
  logic [2:0]           radius_flags;
  logic [31:0]          radius_root;

  circle_radius #(
    .CONTEXT_W (CONTEXT_W)
  ) radius (
    .clk_eng,
    .rst_eng,
    .in_valid        (divide_valid),
    .in_ready        (radius_ready),
    .in_context      (divide_context),
    .in_second       (divide_second),
    .in_flags        (divide_flags),
    .in_a            (divide_a),
    .in_b            (divide_b),
    .product_request (radius_request),
    .product_grant   (radius_grant),
    .product_a       (radius_a_operand),
    .product_b       (radius_b_operand),
    .product_p       (shared_p),
    .out_valid       (radius_valid),
    .out_ready       (inverse_ready),
    .out_context     (radius_context),
    .out_second      (radius_second),
    .out_flags       (radius_flags),
    .out_root        (radius_root)
  );

  logic                 final_valid;
  logic [CONTEXT_W-1:0] final_context;
  logic                 final_second;
  logic [4:0]           final_flags;
  logic [4:0]           final_shift;
  logic [16:0]          final_inverse;
  logic [15:0]          final_pt;

  circle_inverse #(
    .CONTEXT_W (CONTEXT_W)
  ) inverse_radius (
    .clk_eng,
    .rst_eng,
    .in_valid    (radius_valid),
    .in_ready    (inverse_ready),
    .in_context  (radius_context),
    .in_second   (radius_second),
    .in_flags    (radius_flags),
    .in_root     (radius_root),
    .out_valid   (final_valid),
    .out_context (final_context),
    .out_second  (final_second),
    .out_flags   (final_flags),
    .out_shift   (final_shift),
    .out_inverse (final_inverse),
    .out_pt      (final_pt)
  );

  // context updates
  logic final_failed, result_taken;

  assign final_failed = (final_flags & FAILED) != '0;
  assign result_taken  = res_valid && res_ready;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int c = 0; c < CONTEXTS; c++)
        state[c] <= FREE;
      fill_pointer <= '0;
      out_pointer  <= '0;
    end else begin
      if (accept && cand_last) begin
        fill_pointer <= fill_pointer + 1'b1;
        state[fill_pointer] <= fill_failed ? DONE : FIRST;
      end

      if (job_load)
        state[selected_context] <= BUSY;

      if (final_valid)
        state[final_context] <= (final_second || final_failed) ? DONE : SECOND;

      if (result_taken) begin
        state[out_pointer] <= FREE;
        out_pointer        <= out_pointer + 1'b1;
      end
    end
  end

  // a and b are kept as they leave the divide stage and the root as it
  // leaves the radius stage, also for a fit that fails later, because a
  // failed result is read from the zero half of the stores
  always_ff @(posedge clk_eng) begin
    if (divide_valid && radius_ready) begin
      if (!divide_second) begin
        first_a[divide_context] <= divide_a;
        first_b[divide_context] <= divide_b;
      end else begin
        result_a[{1'b0, divide_context}] <= divide_a;
        result_b[{1'b0, divide_context}] <= divide_b;
      end
    end
    if (radius_valid && inverse_ready && radius_second)
      result_root[{1'b0, radius_context}] <= radius_root;

    if (accept && cand_last) begin
      hit_count[fill_pointer] <= next_count;
      flags[fill_pointer]     <= fill_failed ? 5'(1 << FLAG_RANGE) : '0;
    end

    if (final_valid) begin
      if (final_failed) begin
        flags[final_context] <= final_flags | (final_second ? 5'(1 << FLAG_PASS2) : '0);
      end else if (!final_second) begin
        shift_k[final_context] <= final_shift;
        inverse[final_context] <= final_inverse;
      end else begin
        flags[final_context]       <= final_flags;
        result_pt[{1'b0, final_context}] <= final_pt;
      end
    end
  end

  // result
  logic [4:0]           out_flags;
  logic                 out_failed;
  logic [CONTEXT_W:0]   out_slot;

  always_comb begin
    out_flags      = flags[out_pointer];
    out_failed     = (out_flags & FAILED) != '0;
    out_slot       = {out_failed, out_pointer};
    res_valid      = !rst_eng && state[out_pointer] == DONE;
    res_a          = result_a[out_slot][31:8];
    res_b          = result_b[out_slot][31:8];
    res_pt         = result_pt[out_slot];
    res_flags      = {out_flags, 2'b00, out_failed};
    res_axial_hits = (hit_count[out_pointer] > (HIT_W+1)'(15)) ? 4'd15
                                                              : hit_count[out_pointer][3:0];
    res_extra      = {result_root[out_slot], result_a[out_slot][7:0], result_b[out_slot][7:0]};
  end

endmodule

`default_nettype wire
