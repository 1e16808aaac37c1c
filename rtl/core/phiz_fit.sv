// Phi-z fitter: phi = K z + phi0 over the stereo hits of a candidate
//
// Stereo hits wait in the intake until the circle of their candidate
// arrives. The front then takes one hit every period of 8 cycles (crossing,
// phase and first-pass sums), the first stage reduces the first line, the
// back takes the kept points again (side and
// second-pass sums), and the solve and quotient stages form K and phi0. Tracks
// overlap in every stage and results leave in candidate order. The drift
// table and the point store share the unit's one block RAM, on a fixed port
// schedule within the period.

`default_nettype none

module phiz_fit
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

  input  logic                      circ_valid,
  output logic                      circ_ready,
  input  logic [23:0]               circ_a,
  input  logic [23:0]               circ_b,
  // only FIT_FAIL of the circle flags is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                circ_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CIRCLE_EXTRA_W-1:0] circ_extra,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [15:0]               res_k,
  output logic [15:0]               res_phi0,
  output logic [7:0]                res_flags,
  output logic [3:0]                res_stereo_hits,

  input  logic                      drift_we,
  input  logic [7:0]                drift_addr,
  input  logic [31:0]               drift_wdata
);

  localparam int FAIL = 0, CIRCLE = 1, FEW_HITS = 2;

  // per-track info: {bank, given, flags, fit_fail}
  localparam int INFO_W = 13;

  typedef struct packed {
    logic [1:0] bank;
    logic [4:0] given;
    logic [4:0] flags;
    logic       fit_fail;
  } info_t;

  //--------------------------------------------------------------------------
  // period

  logic [2:0] slot;
  logic       parity;
  logic [1:0] third;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      slot   <= '0;
      parity <= '0;
      third  <= '0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == 3'd7) begin
        parity <= !parity;
        third  <= (third == 2'd2) ? 2'd0 : third + 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // intake and per-track setup

  logic        head_valid, head_release;
  logic [4:0]  head_stored, head_given;
  logic [3:0]  read_index;
  logic [44:0] read_data;

  phiz_intake intake (
    .clk_eng, .rst_eng,
    .cand_valid, .cand_ready, .cand_last, .cand_x, .cand_y, .cand_drift, .cand_stereo,
    .head_valid, .head_stored, .head_given, .head_release, .read_index, .read_data
  );

  logic               setup_valid, setup_ready, setup_circle, setup_fit_fail, setup_xhigh;
  logic [23:0]        setup_rw;
  logic signed [25:0] setup_aw, setup_bw;
  logic [16:0]        setup_scale, setup_xscale;
  logic [12:0]        setup_zscale;

  phiz_setup setup (
    .clk_eng, .rst_eng,
    .in_valid(circ_valid), .in_ready(circ_ready),
    .in_a({circ_a, circ_extra[15:8]}), .in_b({circ_b, circ_extra[7:0]}),
    .in_root(circ_extra[47:16]), .in_fit_fail(circ_flags[0]),
    .out_valid(setup_valid), .out_ready(setup_ready),
    .out_circle(setup_circle), .out_fit_fail(setup_fit_fail),
    .out_rw(setup_rw), .out_aw(setup_aw), .out_bw(setup_bw), .out_scale(setup_scale),
    .out_xscale(setup_xscale), .out_xhigh(setup_xhigh), .out_zscale(setup_zscale)
  );

  //--------------------------------------------------------------------------
  // front dispatch: a head, then the stored hits, one token a period

  logic        front_busy;
  logic [3:0]  front_index, front_count;
  logic [1:0]  front_credit;   // candidates in the front or queue F
  logic [1:0]  bank_next;
  logic [2:0]  banks_free;
  logic        bank_release, queue_f_pop;
  info_t       front_info;
  logic        front_start;
  logic        token_valid, token_head, token_last;

  always_comb begin
    front_info.bank     = bank_next;
    front_info.given    = head_given;
    front_info.fit_fail = setup_fit_fail;
    front_info.flags    = '0;
    if (setup_circle)
      front_info.flags = 5'b1 << FAIL | 5'b1 << CIRCLE;
    else if (head_given > 5'd16 || head_stored < 5'd2)
      front_info.flags = 5'b1 << FAIL | 5'b1 << FEW_HITS;
  end

  assign front_start = slot == 3'd7 && !front_busy && head_valid && setup_valid
                       && banks_free != '0 && front_credit != 2'd3;
  assign setup_ready = front_start;
  assign read_index  = front_index;

  always_comb begin
    token_valid  = front_start || (slot == 3'd7 && front_busy);
    token_head   = !front_busy;
    token_last   = front_busy ? front_index == front_count : front_info.flags[FAIL];
    head_release = (front_start && front_info.flags[FAIL])
                   || (slot == 3'd7 && front_busy && front_index == front_count);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      front_busy   <= 1'b0;
      front_index  <= '0;
      front_credit <= '0;
      bank_next    <= '0;
      banks_free   <= 3'd4;
    end else begin
      if (front_start) begin
        front_busy  <= !front_info.flags[FAIL];
        front_index <= '0;
        front_count <= 4'(head_stored - 1'b1);
        bank_next   <= bank_next + 1'b1;
      end else if (slot == 3'd7 && front_busy) begin
        front_index <= front_index + 1'b1;
        if (front_index == front_count)
          front_busy <= 1'b0;
      end
      front_credit <= front_credit + 2'(front_start) - 2'(queue_f_pop);
      banks_free   <= banks_free - 3'(front_start) + 3'(bank_release);
    end
  end

  //--------------------------------------------------------------------------
  // front

  logic [7:0]         front_drift_addr;
  logic [31:0]        front_drift_word;
  logic               point_we;
  logic [3:0]         point_index;
  logic [35:0]        point_word;
  logic               front_done;
  info_t              front_done_info;
  logic [4:0]         front_kept;
  logic signed [55:0] front_szz, front_szf;
  logic signed [17:0] front_z_ref;
  logic signed [24:0] front_phi_ref;

  phiz_front #(.INFO_W(INFO_W)) front (
    .clk_eng, .rst_eng, .slot, .parity, .third,
    .in_valid(token_valid), .in_head(token_head), .in_last(token_last),
    .in_x(token_head ? '0 : read_data[44:27]), .in_y(token_head ? '0 : read_data[26:9]),
    .in_drift(read_data[8:1]), .in_minus(read_data[0]),
    .track_rw(setup_rw), .track_aw(setup_aw), .track_bw(setup_bw),
    .track_scale(setup_scale), .track_xscale(setup_xscale), .track_xhigh(setup_xhigh),
    .track_zscale(setup_zscale), .track_info(front_info),
    .drift_addr(front_drift_addr), .drift_word(front_drift_word),
    .point_we, .point_index, .point_word,
    .done_valid(front_done), .done_info(front_done_info), .done_kept(front_kept),
    .done_szz(front_szz), .done_szf(front_szf),
    .done_z_ref(front_z_ref), .done_phi_ref(front_phi_ref)
  );

  //--------------------------------------------------------------------------
  // first line

  localparam int QUEUE_F_W = INFO_W + 5 + 56 + 56 + 18 + 25;

  logic                 queue_f_valid, first_ready;
  logic [QUEUE_F_W-1:0] queue_f_data;
  info_t                queue_f_info;
  logic [4:0]           queue_f_kept;
  logic signed [55:0]   queue_f_szz, queue_f_szf;
  logic signed [17:0]   queue_f_z_ref;
  logic signed [24:0]   queue_f_phi_ref;

  /* verilator lint_off PINCONNECTEMPTY */
  phiz_queue #(.WIDTH(QUEUE_F_W), .DEPTH(3)) queue_f (
    .clk_eng, .rst_eng,
    .in_valid(front_done), .in_ready(),
    .in_data({front_done_info, front_kept, front_szz, front_szf, front_z_ref, front_phi_ref}),
    .out_valid(queue_f_valid), .out_ready(first_ready), .out_data(queue_f_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {queue_f_info, queue_f_kept, queue_f_szz, queue_f_szf, queue_f_z_ref,
          queue_f_phi_ref} = queue_f_data;
  assign queue_f_pop = queue_f_valid && first_ready;

  logic               first_valid, first_taken;
  logic [7:0]         first_info;     // {bank, given, fit_fail}
  logic [4:0]         first_flags, first_kept;
  logic signed [17:0] first_slope_den, first_slope_num, first_z_ref;
  logic signed [24:0] first_phi_ref;

  phiz_first #(.INFO_W(8)) first (
    .clk_eng, .rst_eng,
    .in_valid(queue_f_valid), .in_ready(first_ready),
    .in_info({queue_f_info.bank, queue_f_info.given, queue_f_info.fit_fail}),
    .in_flags(queue_f_info.flags), .in_kept(queue_f_kept),
    .in_szz(queue_f_szz), .in_szf(queue_f_szf),
    .out_valid(first_valid), .out_ready(first_taken),
    .out_info(first_info), .out_flags(first_flags), .out_kept(first_kept),
    .out_slope_den(first_slope_den), .out_slope_num(first_slope_num)
  );

  // the centre of the second line, held while the first stage works
  always_ff @(posedge clk_eng)
    if (queue_f_pop) begin
      first_z_ref   <= queue_f_z_ref;
      first_phi_ref <= queue_f_phi_ref;
    end

  //--------------------------------------------------------------------------
  // back dispatch: fetch a point a period, slots 1 to 4

  logic         back_busy;
  logic [3:0]   back_index, back_count;
  logic [1:0]   back_bank;
  logic [1:0]   back_credit;
  logic         back_start, queue_b_pop;
  logic         back_valid, back_head, back_last;
  logic [35:2]  fetched_0;
  logic [35:11] fetched_1;
  logic [16:0]  fetched_w;
  logic [35:0]  ram_rdata;

  assign back_start  = slot == 3'd7 && !back_busy && first_valid && back_credit != 2'd2;
  assign first_taken = back_start;

  always_comb begin
    back_valid   = back_start || (slot == 3'd7 && back_busy);
    back_head    = !back_busy;
    back_last    = back_busy ? back_index == back_count : first_flags[FAIL];
    bank_release = (back_start && first_flags[FAIL])
                   || (slot == 3'd7 && back_busy && back_index == back_count);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      back_busy   <= 1'b0;
      back_index  <= '0;
      back_credit <= '0;
    end else begin
      if (back_start) begin
        back_busy  <= !first_flags[FAIL];
        back_index <= '0;
        back_count <= 4'(first_kept - 1'b1);
        back_bank  <= first_info[7:6];
      end else if (slot == 3'd7 && back_busy) begin
        back_index <= back_index + 1'b1;
        if (back_index == back_count)
          back_busy <= 1'b0;
      end
      back_credit <= back_credit + 2'(back_start) - 2'(queue_b_pop);
    end
    if (slot == 3'd2)
      fetched_0 <= ram_rdata[35:2];
    if (slot == 3'd3)
      fetched_1 <= ram_rdata[35:11];
    if (slot == 3'd4)
      fetched_w <= ram_rdata[31:15];
  end

  //--------------------------------------------------------------------------
  // drift table and point store
  // Reads: slot 0 front drift, 1 and 2 back point, 3 back drift.
  // Writes: slots 4 and 5 front point, any other slot a held table write.

  logic        table_pending;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic        ram_we, table_write;
  logic [8:0]  ram_waddr, ram_raddr;
  logic [35:0] ram_wdata;

  assign table_write = table_pending && !(slot == 3'd4 || slot == 3'd5);

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      table_pending <= 1'b0;
    else if (drift_we)
      table_pending <= 1'b1;
    else if (table_write)
      table_pending <= 1'b0;
    if (drift_we) begin
      table_addr <= drift_addr;
      table_data <= drift_wdata;
    end
  end

  always_comb begin
    ram_we    = table_write;
    ram_waddr = {1'b0, table_addr};
    ram_wdata = {4'b0, table_data};
    if (slot == 3'd4 || slot == 3'd5) begin
      ram_we    = point_we;
      ram_waddr = {2'b10, front_done_info.bank, point_index, slot == 3'd5};
      ram_wdata = point_word;
    end
    case (slot)
      3'd0:    ram_raddr = {1'b0, front_drift_addr};
      3'd1:    ram_raddr = {2'b10, back_bank, back_index, 1'b0};
      3'd2:    ram_raddr = {2'b10, back_bank, back_index, 1'b1};
      default: ram_raddr = {1'b0, ram_rdata[10:3]};
    endcase
  end

  phiz_ram #(.WIDTH(36), .DEPTH_LOG2(9), .INIT_FILE(DRIFT_TABLE_FILE)) ram (
    .clk(clk_eng), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .raddr(ram_raddr), .rdata(ram_rdata)
  );

  assign front_drift_word = ram_rdata[31:0];

  //--------------------------------------------------------------------------
  // back

  // {phi_ref, z_ref, given, flags, fit_fail}
  localparam int BACK_TAG_W = 25 + 18 + 11;

  logic                  back_done, back_overflow;
  logic [BACK_TAG_W-1:0] back_done_tag;
  logic [20:0]           back_sw;
  logic signed [38:0]    back_sz, back_sf;
  logic signed [55:0]    back_szz, back_szf;
  logic signed [17:0]    service_a [2];
  logic signed [17:0]    service_b [2];
  logic signed [35:0]    service_p [2];

  phiz_back #(.INFO_W(BACK_TAG_W)) back (
    .clk_eng, .rst_eng, .slot,
    .in_valid(back_valid), .in_head(back_head), .in_last(back_last),
    .in_z(fetched_0[35:18]), .in_shift(fetched_0[17:2]), .in_phi(fetched_1[35:11]),
    .in_w(fetched_w),
    .track_slope_den(first_slope_den), .track_slope_num(first_slope_num),
    .track_z_ref(first_z_ref), .track_phi_ref(first_phi_ref),
    .track_info({first_phi_ref, first_z_ref, first_info[5:1], first_flags, first_info[0]}),
    .service_a, .service_b, .service_p,
    .done_valid(back_done), .done_info(back_done_tag), .done_overflow(back_overflow),
    .done_sw(back_sw), .done_sz(back_sz), .done_sf(back_sf), .done_szz(back_szz),
    .done_szf(back_szf)
  );

  //--------------------------------------------------------------------------
  // solve and quotient

  localparam int QUEUE_B_W = BACK_TAG_W + 1 + 21 + 39 + 39 + 56 + 56;

  logic                  queue_b_valid, solve_ready;
  logic [QUEUE_B_W-1:0]  queue_b_data;
  logic [BACK_TAG_W-1:0] queue_b_tag;
  logic                  queue_b_overflow;
  logic [20:0]           queue_b_sw;
  logic signed [38:0]    queue_b_sz, queue_b_sf;
  logic signed [55:0]    queue_b_szz, queue_b_szf;

  /* verilator lint_off PINCONNECTEMPTY */
  phiz_queue #(.WIDTH(QUEUE_B_W), .DEPTH(2)) queue_b (
    .clk_eng, .rst_eng,
    .in_valid(back_done), .in_ready(),
    .in_data({back_done_tag, back_overflow, back_sw, back_sz, back_sf, back_szz, back_szf}),
    .out_valid(queue_b_valid), .out_ready(solve_ready), .out_data(queue_b_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {queue_b_tag, queue_b_overflow, queue_b_sw, queue_b_sz, queue_b_sf, queue_b_szz,
          queue_b_szf} = queue_b_data;
  assign queue_b_pop = queue_b_valid && solve_ready;

  // {phi_ref, z_ref, given, fit_fail}
  localparam int SOLVE_TAG_W = 25 + 18 + 6;

  logic                   solve_valid, quotient_ready;
  logic [SOLVE_TAG_W-1:0] solve_tag;
  logic [4:0]             solve_flags, solve_shift_z;
  logic [5:0]             solve_shift_f;
  logic signed [36:0]     solve_det, solve_num_k, solve_num_0;
  logic signed [17:0]     solve_service_a [2];
  logic signed [17:0]     solve_service_b [2];
  logic signed [17:0]     quotient_service_a [2];
  logic signed [17:0]     quotient_service_b [2];

  phiz_solve #(.TAG_W(SOLVE_TAG_W)) solver (
    .clk_eng, .rst_eng, .slot,
    .in_valid(queue_b_valid), .in_ready(solve_ready),
    .in_tag({queue_b_tag[53:6], queue_b_tag[0]}), .in_flags(queue_b_tag[5:1]),
    .in_overflow(queue_b_overflow),
    .in_sw(queue_b_sw), .in_sz(queue_b_sz), .in_sf(queue_b_sf), .in_szz(queue_b_szz),
    .in_szf(queue_b_szf),
    .service_a(solve_service_a), .service_b(solve_service_b), .service_p,
    .out_valid(solve_valid), .out_ready(quotient_ready), .out_tag(solve_tag),
    .out_flags(solve_flags), .out_shift_f(solve_shift_f), .out_shift_z(solve_shift_z),
    .out_det(solve_det), .out_num_k(solve_num_k), .out_num_0(solve_num_0)
  );

  logic               quotient_valid, result_ready;
  logic [5:0]         quotient_tag;
  logic [4:0]         quotient_flags;
  logic signed [31:0] quotient_k, quotient_phi0;

  phiz_quotient #(.TAG_W(6)) quotient (
    .clk_eng, .rst_eng, .slot,
    .in_valid(solve_valid), .in_ready(quotient_ready), .in_tag(solve_tag[5:0]),
    .in_z_ref(solve_tag[23:6]), .in_phi_ref(solve_tag[48:24]), .in_flags(solve_flags),
    .in_shift_f(solve_shift_f), .in_shift_z(solve_shift_z),
    .in_det(solve_det), .in_num_k(solve_num_k), .in_num_0(solve_num_0),
    .service_a(quotient_service_a), .service_b(quotient_service_b), .service_p,
    .out_valid(quotient_valid), .out_ready(result_ready), .out_tag(quotient_tag),
    .out_flags(quotient_flags), .out_k(quotient_k), .out_phi0(quotient_phi0)
  );

  // the back's multipliers: solve in slots 4 and 5, quotient in 6 and 7
  assign service_a = slot[1] ? quotient_service_a : solve_service_a;
  assign service_b = slot[1] ? quotient_service_b : solve_service_b;

  //--------------------------------------------------------------------------
  // result

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767)
      return 16'h7FFF;
    if (value < -32'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  logic [43:0] result_word;

  always_comb begin
    result_word[43:28] = saturate16(quotient_k >>> 8);
    result_word[27:12] = saturate16(quotient_phi0 >>> 10);
    result_word[11:4]  = {quotient_flags, 1'b0, quotient_flags[FAIL], quotient_tag[0]};
    result_word[3:0]   = (quotient_tag[5:1] > 5'd15) ? 4'd15 : quotient_tag[4:1];
  end

  // the quotient stage holds its result until res_ready
  assign res_valid    = quotient_valid;
  assign result_ready = res_ready;
  assign {res_k, res_phi0, res_flags, res_stereo_hits} = result_word;

endmodule

`default_nettype wire
