// Top level: pins, clocks, the shell units and the core
// The core is a separate netlist. The shell's synthesis sees only its port list
// (flow/core_ports.sv) and defines OCOTE_SHELL_SYNTH, so the instance below
// carries no parameter there and the shell netlist is the same in both variants.

`default_nettype none

module ocote_top #(
  parameter string VARIANT             = "A",
  parameter string GEOMETRY_TABLE_FILE = "",
  parameter string GEOMETRY_BASE_FILE  = "",
  parameter string DRIFT_TABLE_FILE    = "",
  // Timing-clock return wait (1 ms). Only the four-state run lowers it.
  parameter int    TCLK_RETURN_CYCLES  = 90_000
) (
  input  wire  [15:0] lane_p,
  input  wire         tlink_clk_p,
  input  wire         tlink_dat_p,
  output logic [3:0]  out_dat_p,
  output logic        out_clk_p,
  input  wire         osc_25m,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  wire         rgmii_rxc,
  input  wire         rgmii_rx_ctl,
  input  wire  [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,

  output logic        phy_rst_n,
  input  wire         phy_int_n
);

  // Clocks and resets
  logic clk_exp, eclk_lanes, sclk_l, sclk_r, eclk_out, sclk_out;
  logic clk_eng, clk_eth, clk_eth_rx, clk_sdram;
  logic gear_reset_lanes, gear_reset_out;
  logic rst_exp_n, rst_sclk_l_n, rst_sclk_r_n, rst_out_n, rst_out_start_n, rst_eng_n;
  logic rst_eth_n, rst_eth_rx_n, rst_sdram_n;
  logic lock_t, lock_s, lock_e;
  logic tclk_lost;
  logic soft_reset_exp, soft_reset_sclk_l, soft_reset_sclk_r, soft_reset_out;
  logic soft_reset_eng, soft_reset_eth, soft_reset_eth_rx, soft_reset_sdram;

  clocks clocks (
    .tlink_clk(tlink_clk_p), .osc_25m(osc_25m), .clk_eth_rx(clk_eth_rx),
    .tclk_lost(tclk_lost),
    .soft_reset_exp(soft_reset_exp), .soft_reset_sclk_l(soft_reset_sclk_l),
    .soft_reset_sclk_r(soft_reset_sclk_r), .soft_reset_out(soft_reset_out),
    .soft_reset_eng(soft_reset_eng), .soft_reset_eth(soft_reset_eth),
    .soft_reset_eth_rx(soft_reset_eth_rx), .soft_reset_sdram(soft_reset_sdram),
    .clk_exp(clk_exp), .eclk_lanes(eclk_lanes), .sclk_l(sclk_l), .sclk_r(sclk_r),
    .eclk_out(eclk_out), .sclk_out(sclk_out), .clk_eng(clk_eng), .clk_eth(clk_eth),
    .clk_sdram(clk_sdram),
    .gear_reset_lanes(gear_reset_lanes), .gear_reset_out(gear_reset_out),
    .rst_exp_n(rst_exp_n), .rst_sclk_l_n(rst_sclk_l_n), .rst_sclk_r_n(rst_sclk_r_n),
    .rst_out_n(rst_out_n), .rst_out_start_n(rst_out_start_n), .rst_eng_n(rst_eng_n), .rst_eth_n(rst_eth_n),
    .rst_eth_rx_n(rst_eth_rx_n), .rst_sdram_n(rst_sdram_n),
    .lock_t(lock_t), .lock_s(lock_s), .lock_e(lock_e)
  );

  logic rst_exp, rst_sclk_l, rst_sclk_r, rst_out, rst_out_start, rst_eng, rst_eth, rst_eth_rx, rst_sdram;

  assign rst_exp    = !rst_exp_n;
  assign rst_sclk_l = !rst_sclk_l_n;
  assign rst_sclk_r = !rst_sclk_r_n;
  assign rst_out    = !rst_out_n;
  assign rst_out_start = !rst_out_start_n;
  assign rst_eng    = !rst_eng_n;
  assign rst_eth    = !rst_eth_n;
  assign rst_eth_rx = !rst_eth_rx_n;
  assign rst_sdram  = !rst_sdram_n;

  // The monitor has a reset of its own, from PLL E alone. Under rst_eng it
  // would report the clock lost for 1 ms and take clk_exp down with clk_eng.
  logic rst_monitor_n;

  reset_sync monitor_reset (.clk(clk_eng), .arst_n(lock_e), .rst_n(rst_monitor_n));

  tclk_monitor #(.RETURN_CYCLES(TCLK_RETURN_CYCLES)) tclk_monitor (
    .clk_exp(clk_exp), .clk_eng(clk_eng), .rst_eng(!rst_monitor_n), .lock_t(lock_t),
    .tclk_lost(tclk_lost)
  );

  // Register bus, clk_eth side
  localparam int BUS_PORTS = 6;

  logic                          bus_start, bus_write;
  logic [23:0]                   bus_address;
  logic [31:0]                   bus_wdata;
  logic [BUS_PORTS-1:0]          bus_claim, bus_done, bus_error;
  logic [BUS_PORTS-1:0][31:0]    bus_rdata;
  logic                          request_valid, request_ready, request_write;
  logic [23:0]                   request_address;
  logic [31:0]                   request_wdata;
  logic                          answer_valid, answer_error;
  logic [31:0]                   answer_rdata;

  csr_master #(.PORTS(BUS_PORTS)) csr_master (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .request_valid(request_valid), .request_ready(request_ready),
    .request_write(request_write), .request_address(request_address),
    .request_wdata(request_wdata),
    .answer_valid(answer_valid), .answer_error(answer_error), .answer_rdata(answer_rdata),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .port_claim(bus_claim), .port_done(bus_done),
    .port_error(bus_error), .port_rdata(bus_rdata)
  );

  // Local register ports, one per block
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } csr_request_t;

  typedef struct packed {
    logic        ready;
    logic [31:0] rdata;
    logic        error;
  } csr_answer_t;

  csr_request_t system_req, mac_req, framer_req, spy_req;
  csr_answer_t  system_ans, mac_ans, framer_ans, spy_ans;

  csr_port #(.BLOCK(8'h00)) port_system (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[0]), .bus_done(bus_done[0]),
    .bus_error(bus_error[0]), .bus_rdata(bus_rdata[0]),
    .csr_valid(system_req.valid), .csr_write(system_req.write), .csr_addr(system_req.addr),
    .csr_wdata(system_req.wdata), .csr_ready(system_ans.ready), .csr_rdata(system_ans.rdata),
    .csr_error(system_ans.error)
  );

  csr_port #(.BLOCK(8'h13)) port_mac (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[1]), .bus_done(bus_done[1]),
    .bus_error(bus_error[1]), .bus_rdata(bus_rdata[1]),
    .csr_valid(mac_req.valid), .csr_write(mac_req.write), .csr_addr(mac_req.addr),
    .csr_wdata(mac_req.wdata), .csr_ready(mac_ans.ready), .csr_rdata(mac_ans.rdata),
    .csr_error(mac_ans.error)
  );

  // Bridge into clk_exp: blocks 0x01 to 0x05
  logic        exp_csr_valid, exp_csr_write, exp_csr_ready, exp_csr_error;
  logic [7:0]  exp_csr_block;
  logic [15:0] exp_csr_addr;
  logic [31:0] exp_csr_wdata, exp_csr_rdata;

  csr_bridge #(.BLOCK_FIRST(8'h01), .BLOCK_LAST(8'h05)) bridge_exp (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[2]), .bus_done(bus_done[2]),
    .bus_error(bus_error[2]), .bus_rdata(bus_rdata[2]),
    .clk_block(clk_exp), .rst_block(rst_exp),
    .csr_valid(exp_csr_valid), .csr_write(exp_csr_write), .csr_block(exp_csr_block),
    .csr_addr(exp_csr_addr), .csr_wdata(exp_csr_wdata), .csr_ready(exp_csr_ready),
    .csr_rdata(exp_csr_rdata), .csr_error(exp_csr_error)
  );

  localparam int EXP_PORTS = 5;

  logic [EXP_PORTS-1:0]       exp_port_valid, exp_port_ready, exp_port_error;
  logic                       exp_port_write;
  logic [15:0]                exp_port_addr;
  logic [31:0]                exp_port_wdata;
  logic [EXP_PORTS-1:0][31:0] exp_port_rdata;

  csr_split #(.PORTS(EXP_PORTS), .BLOCKS({8'h05, 8'h04, 8'h03, 8'h02, 8'h01})) split_exp (
    .clk(clk_exp), .rst(rst_exp),
    .csr_valid(exp_csr_valid), .csr_write(exp_csr_write), .csr_block(exp_csr_block),
    .csr_addr(exp_csr_addr), .csr_wdata(exp_csr_wdata), .csr_ready(exp_csr_ready),
    .csr_rdata(exp_csr_rdata), .csr_error(exp_csr_error),
    .port_valid(exp_port_valid), .port_write(exp_port_write), .port_addr(exp_port_addr),
    .port_wdata(exp_port_wdata), .port_ready(exp_port_ready), .port_rdata(exp_port_rdata),
    .port_error(exp_port_error)
  );

  // Block 0x01 holds the timing receiver (offsets below 0x100) and the scheduler
  logic [1:0]       timing_port_valid, timing_port_ready, timing_port_error;
  logic             timing_port_write;
  logic [15:0]      timing_port_addr;
  logic [31:0]      timing_port_wdata;
  logic [1:0][31:0] timing_port_rdata;

  csr_split #(.PORTS(2), .BLOCKS({8'h01, 8'h00})) split_timing (
    .clk(clk_exp), .rst(rst_exp),
    .csr_valid(exp_port_valid[0]), .csr_write(exp_port_write),
    .csr_block({7'b0, exp_port_addr[8]}), .csr_addr(exp_port_addr),
    .csr_wdata(exp_port_wdata), .csr_ready(exp_port_ready[0]), .csr_rdata(exp_port_rdata[0]),
    .csr_error(exp_port_error[0]),
    .port_valid(timing_port_valid), .port_write(timing_port_write), .port_addr(timing_port_addr),
    .port_wdata(timing_port_wdata), .port_ready(timing_port_ready),
    .port_rdata(timing_port_rdata), .port_error(timing_port_error)
  );

  // Block 0x02 holds the lanes, 0x100 each
  logic [15:0]       lane_port_valid, lane_port_ready, lane_port_error;
  logic [1:0]        lane_port_write_side;
  logic [1:0][15:0]  lane_port_addr_side;
  logic [1:0][31:0]  lane_port_wdata_side;
  logic [15:0][31:0] lane_port_rdata;

  // One splitter per lane strip, behind a splitter that picks the side, so
  // that every hop of a register request and answer is registered near its
  // strip. A single splitter for both strips crossed the die in one cycle.
  logic [1:0]        side_port_valid, side_port_ready, side_port_error;
  logic              side_port_write;
  logic [15:0]       side_port_addr;
  logic [31:0]       side_port_wdata;
  logic [1:0][31:0]  side_port_rdata;

  csr_split #(.PORTS(2), .BLOCKS({8'd1, 8'd0})) split_lanes (
    .clk(clk_exp), .rst(rst_exp),
    .csr_valid(exp_port_valid[1]), .csr_write(exp_port_write),
    .csr_block({7'b0, exp_port_addr[11]}), .csr_addr({5'b0, exp_port_addr[10:0]}),
    .csr_wdata(exp_port_wdata), .csr_ready(exp_port_ready[1]), .csr_rdata(exp_port_rdata[1]),
    .csr_error(exp_port_error[1]),
    .port_valid(side_port_valid), .port_write(side_port_write), .port_addr(side_port_addr),
    .port_wdata(side_port_wdata), .port_ready(side_port_ready),
    .port_rdata(side_port_rdata), .port_error(side_port_error)
  );

  wire unused_side_addr = &{1'b0, side_port_addr[15:11]};

  localparam logic [7:0][7:0] SIDE_BLOCKS = {8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0};

  for (genvar side = 0; side < 2; side++) begin : gen_lane_split
    csr_split #(.PORTS(8), .BLOCKS(SIDE_BLOCKS)) split (
      .clk(clk_exp), .rst(rst_exp),
      .csr_valid(side_port_valid[side]), .csr_write(side_port_write),
      .csr_block({5'b0, side_port_addr[10:8]}), .csr_addr({8'b0, side_port_addr[7:0]}),
      .csr_wdata(side_port_wdata), .csr_ready(side_port_ready[side]),
      .csr_rdata(side_port_rdata[side]), .csr_error(side_port_error[side]),
      .port_valid(lane_port_valid[8*side +: 8]), .port_write(lane_port_write_side[side]),
      .port_addr(lane_port_addr_side[side]), .port_wdata(lane_port_wdata_side[side]),
      .port_ready(lane_port_ready[8*side +: 8]), .port_rdata(lane_port_rdata[8*side +: 8]),
      .port_error(lane_port_error[8*side +: 8])
    );
  end

  // Bridge into clk_eng: blocks 0x08 to 0x10
  logic        eng_csr_valid, eng_csr_write, eng_csr_ready, eng_csr_error;
  logic [7:0]  eng_csr_block;
  logic [15:0] eng_csr_addr;
  logic [31:0] eng_csr_wdata, eng_csr_rdata;

  csr_bridge #(.BLOCK_FIRST(8'h08), .BLOCK_LAST(8'h10)) bridge_eng (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[3]), .bus_done(bus_done[3]),
    .bus_error(bus_error[3]), .bus_rdata(bus_rdata[3]),
    .clk_block(clk_eng), .rst_block(rst_eng),
    .csr_valid(eng_csr_valid), .csr_write(eng_csr_write), .csr_block(eng_csr_block),
    .csr_addr(eng_csr_addr), .csr_wdata(eng_csr_wdata), .csr_ready(eng_csr_ready),
    .csr_rdata(eng_csr_rdata), .csr_error(eng_csr_error)
  );

  localparam int ENG_PORTS = 3;

  logic [ENG_PORTS-1:0]       eng_port_valid, eng_port_ready, eng_port_error;
  logic                       eng_port_write;
  logic [15:0]                eng_port_addr;
  logic [31:0]                eng_port_wdata;
  logic [ENG_PORTS-1:0][31:0] eng_port_rdata;

  csr_split #(.PORTS(ENG_PORTS), .BLOCKS({8'h10, 8'h0F, 8'h08})) split_eng (
    .clk(clk_eng), .rst(rst_eng),
    .csr_valid(eng_csr_valid), .csr_write(eng_csr_write), .csr_block(eng_csr_block),
    .csr_addr(eng_csr_addr), .csr_wdata(eng_csr_wdata), .csr_ready(eng_csr_ready),
    .csr_rdata(eng_csr_rdata), .csr_error(eng_csr_error),
    .port_valid(eng_port_valid), .port_write(eng_port_write), .port_addr(eng_port_addr),
    .port_wdata(eng_port_wdata), .port_ready(eng_port_ready), .port_rdata(eng_port_rdata),
    .port_error(eng_port_error)
  );

  // Bridges into sclk_out and clk_sdram
  logic [7:0] framer_block, spy_block;

  csr_bridge #(.BLOCK_FIRST(8'h11)) bridge_out (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[4]), .bus_done(bus_done[4]),
    .bus_error(bus_error[4]), .bus_rdata(bus_rdata[4]),
    .clk_block(sclk_out), .rst_block(rst_out),
    .csr_valid(framer_req.valid), .csr_write(framer_req.write), .csr_block(framer_block),
    .csr_addr(framer_req.addr), .csr_wdata(framer_req.wdata), .csr_ready(framer_ans.ready),
    .csr_rdata(framer_ans.rdata), .csr_error(framer_ans.error)
  );

  csr_bridge #(.BLOCK_FIRST(8'h12)) bridge_sdram (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address),
    .bus_wdata(bus_wdata), .bus_claim(bus_claim[5]), .bus_done(bus_done[5]),
    .bus_error(bus_error[5]), .bus_rdata(bus_rdata[5]),
    .clk_block(clk_sdram), .rst_block(rst_sdram),
    .csr_valid(spy_req.valid), .csr_write(spy_req.write), .csr_block(spy_block),
    .csr_addr(spy_req.addr), .csr_wdata(spy_req.wdata), .csr_ready(spy_ans.ready),
    .csr_rdata(spy_ans.rdata), .csr_error(spy_ans.error)
  );

  // Hit lanes
  logic [15:0]       lane_fifo_valid, lane_fifo_ready, lane_trained;
  logic [15:0][33:0] lane_fifo_data;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    localparam bit LEFT = lane < 8;

    logic [3:0] sample;
    logic       delay_loadn, delay_move, delay_direction, delay_cflag;

    // Each lane gets its own copy of the side's reset, so one net no longer
    // reaches every lane's synchronous resets across the die. The copy is
    // asserted at once and released one cycle after the side's reset.
    logic lane_clk, side_rst;
    (* keep *) logic rst_lane;

    assign lane_clk = LEFT ? sclk_l : sclk_r;
    assign side_rst = LEFT ? rst_sclk_l : rst_sclk_r;

    always_ff @(posedge lane_clk or posedge side_rst)
      if (side_rst) rst_lane <= 1'b1;
      else          rst_lane <= 1'b0;

    lane_io lane_cell (
      .pad(lane_p[lane]), .eclk(eclk_lanes), .sclk(lane_clk),
      .gear_reset(gear_reset_lanes),
      .delay_loadn(delay_loadn), .delay_move(delay_move),
      .delay_direction(delay_direction), .delay_cflag(delay_cflag),
      .sample(sample)
    );

    lane_rx lane_rx (
      .sclk(lane_clk), .rst_sclk(rst_lane),
      .sample(sample),
      .delay_loadn(delay_loadn), .delay_move(delay_move),
      .delay_direction(delay_direction), .delay_cflag(delay_cflag),
      .clk_exp(clk_exp), .rst_exp(rst_exp),
      .fifo_rd_valid(lane_fifo_valid[lane]), .fifo_rd_data(lane_fifo_data[lane]),
      .fifo_rd_ready(lane_fifo_ready[lane]), .lane_trained_exp(lane_trained[lane]),
      .csr_valid(lane_port_valid[lane]), .csr_write(lane_port_write_side[lane / 8]),
      .csr_addr(lane_port_addr_side[lane / 8]), .csr_wdata(lane_port_wdata_side[lane / 8]),
      .csr_ready(lane_port_ready[lane]), .csr_rdata(lane_port_rdata[lane]),
      .csr_error(lane_port_error[lane])
    );
  end

  // Timing link, T0 scheduler and window builder
  logic [1:0]  tlink_bits;
  logic        tlink_delay_loadn, tlink_delay_move, tlink_delay_direction;
  logic [17:0] exp_time;
  logic        exp_time_valid;
  logic        t0_valid;
  logic [17:0] t0_time;

  // Link delay after reset in taps, the eye centre of a centre-aligned link in
  // the pin plan's budget
  localparam int LINK_DELAY_RESET = 34;

  tlink_io #(.DELAY_RESET(LINK_DELAY_RESET)) tlink_cell (
    .pad(tlink_dat_p), .clk_exp(clk_exp),
    .delay_loadn(tlink_delay_loadn), .delay_move(tlink_delay_move),
    .delay_direction(tlink_delay_direction), .bits(tlink_bits)
  );

  timing_rx #(.DELAY_RESET(LINK_DELAY_RESET)) timing_rx (
    .clk_exp(clk_exp), .rst_exp(rst_exp), .tlink_bits(tlink_bits),
    .delay_loadn(tlink_delay_loadn), .delay_move(tlink_delay_move),
    .delay_direction(tlink_delay_direction),
    .exp_time(exp_time), .exp_time_valid(exp_time_valid),
    .t0_valid(t0_valid), .t0_time(t0_time),
    .csr_valid(timing_port_valid[0]), .csr_write(timing_port_write),
    .csr_addr(timing_port_addr), .csr_wdata(timing_port_wdata),
    .csr_ready(timing_port_ready[0]), .csr_rdata(timing_port_rdata[0]),
    .csr_error(timing_port_error[0])
  );

  logic        open_valid, close_valid, flush_active;
  logic [4:0]  open_slot, close_slot;
  logic [6:0]  open_tag;
  logic [17:0] open_t0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  close_flags;  // the close flags reach the core on the window bus
  /* verilator lint_on UNUSEDSIGNAL */
  logic        t0evt_valid, t0evt_ready;
  logic [44:0] t0evt_data;
  logic        retire_valid, retire_ready;
  logic [6:0]  retire_tag;
  logic        flush_req, flush_ack;
  logic [15:0] resume_sequence;

  // Eight windows an engine. The core's track_words names the variant, so the
  // core's port list stays as it is: 5 engines in A, 7 in B.
  logic [6:0] window_capacity;
  logic [2:0] track_words;

  assign window_capacity = (track_words == 3'd4) ? 7'd40 : 7'd56;

  t0_scheduler t0_scheduler (
    .clk_exp(clk_exp), .rst_exp(rst_exp), .clk_eng(clk_eng), .rst_eng(rst_eng),
    .window_capacity(window_capacity),
    .exp_time_valid(exp_time_valid), .t0_valid(t0_valid), .t0_time(t0_time),
    .open_valid(open_valid), .open_slot(open_slot), .open_tag(open_tag), .open_t0(open_t0),
    .close_valid(close_valid), .close_slot(close_slot), .flush_active(flush_active),
    .t0evt_valid(t0evt_valid), .t0evt_data(t0evt_data), .t0evt_ready(t0evt_ready),
    .retire_valid(retire_valid), .retire_tag(retire_tag), .retire_ready(retire_ready),
    .flush_req(flush_req), .flush_ack(flush_ack), .resume_sequence(resume_sequence),
    .csr_valid(timing_port_valid[1]), .csr_write(timing_port_write),
    .csr_addr(timing_port_addr), .csr_wdata(timing_port_wdata),
    .csr_ready(timing_port_ready[1]), .csr_rdata(timing_port_rdata[1]),
    .csr_error(timing_port_error[1])
  );

  logic [1:0]        wb_hit_valid;
  logic [1:0][13:0]  wb_hit_id;
  logic [1:0][17:0]  wb_hit_time;
  logic [1:0][23:0]  wb_hit_x;
  logic [1:0][23:0]  wb_hit_y;
  logic [1:0][1:0]   wb_hit_stereo;
  logic [1:0][31:0]  wb_hit_mask;
  logic              wb_evt_valid;
  logic              wb_evt_kind;
  logic [4:0]        wb_evt_slot;
  logic [6:0]        wb_evt_tag;
  logic [17:0]       wb_evt_t0;
  logic [3:0]        wb_evt_flags;
  logic              wb_hold;

  window_builder #(
    .GEOMETRY_TABLE_FILE(GEOMETRY_TABLE_FILE), .GEOMETRY_BASE_FILE(GEOMETRY_BASE_FILE)
  ) window_builder (
    .clk_exp(clk_exp), .rst_exp(rst_exp),
    .fifo_rd_valid(lane_fifo_valid), .fifo_rd_data(lane_fifo_data),
    .fifo_rd_ready(lane_fifo_ready), .lane_trained(lane_trained),
    .exp_time(exp_time), .exp_time_valid(exp_time_valid), .flush_active(flush_active),
    .open_valid(open_valid), .open_slot(open_slot), .open_tag(open_tag), .open_t0(open_t0),
    .close_valid(close_valid), .close_slot(close_slot), .close_flags(close_flags),
    .wb_hit_valid(wb_hit_valid), .wb_hit_id(wb_hit_id), .wb_hit_time(wb_hit_time),
    .wb_hit_x(wb_hit_x), .wb_hit_y(wb_hit_y), .wb_hit_stereo(wb_hit_stereo),
    .wb_hit_mask(wb_hit_mask), .wb_evt_valid(wb_evt_valid), .wb_evt_kind(wb_evt_kind),
    .wb_evt_slot(wb_evt_slot), .wb_evt_tag(wb_evt_tag), .wb_evt_t0(wb_evt_t0),
    .wb_evt_flags(wb_evt_flags), .wb_hold(wb_hold),
    .csr_valid(exp_port_valid[2]), .csr_write(exp_port_write), .csr_addr(exp_port_addr),
    .csr_wdata(exp_port_wdata), .csr_ready(exp_port_ready[2]),
    .csr_rdata(exp_port_rdata[2]), .csr_error(exp_port_error[2]),
    .geometry_csr_valid(exp_port_valid[3]), .geometry_csr_write(exp_port_write),
    .geometry_csr_addr(exp_port_addr), .geometry_csr_wdata(exp_port_wdata),
    .geometry_csr_ready(exp_port_ready[3]), .geometry_csr_rdata(exp_port_rdata[3]),
    .geometry_csr_error(exp_port_error[3]),
    .base_csr_valid(exp_port_valid[4]), .base_csr_write(exp_port_write),
    .base_csr_addr(exp_port_addr), .base_csr_wdata(exp_port_wdata),
    .base_csr_ready(exp_port_ready[4]), .base_csr_rdata(exp_port_rdata[4]),
    .base_csr_error(exp_port_error[4])
  );

  // Core
  logic        rb_valid, rb_ready, rb_last;
  logic [31:0] rb_data;
  logic        ab_valid, ab_ready;
  logic [6:0]  ab_tag;
  logic        core_flush, core_idle;

`ifdef OCOTE_SHELL_SYNTH
  ocote_core core (
`else
  ocote_core #(.VARIANT(VARIANT), .DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)) core (
`endif
    .clk_exp(clk_exp), .rst_exp(rst_exp), .clk_eng(clk_eng), .rst_eng(rst_eng),
    .wb_hit_valid(wb_hit_valid), .wb_hit_id(wb_hit_id), .wb_hit_time(wb_hit_time),
    .wb_hit_x(wb_hit_x), .wb_hit_y(wb_hit_y), .wb_hit_stereo(wb_hit_stereo),
    .wb_hit_mask(wb_hit_mask), .wb_evt_valid(wb_evt_valid), .wb_evt_kind(wb_evt_kind),
    .wb_evt_slot(wb_evt_slot), .wb_evt_tag(wb_evt_tag), .wb_evt_t0(wb_evt_t0),
    .wb_evt_flags(wb_evt_flags), .wb_hold(wb_hold),
    .rb_valid(rb_valid), .rb_ready(rb_ready), .rb_data(rb_data), .rb_last(rb_last),
    .ab_valid(ab_valid), .ab_tag(ab_tag), .ab_ready(ab_ready),
    .flush_active(flush_active), .core_flush(core_flush), .core_idle(core_idle),
    .track_words(track_words),
    .csr_valid(eng_port_valid[0]), .csr_write(eng_port_write), .csr_addr(eng_port_addr),
    .csr_wdata(eng_port_wdata), .csr_ready(eng_port_ready[0]),
    .csr_rdata(eng_port_rdata[0]), .csr_error(eng_port_error[0]),
    .drift_csr_valid(eng_port_valid[1]), .drift_csr_write(eng_port_write),
    .drift_csr_addr(eng_port_addr), .drift_csr_wdata(eng_port_wdata),
    .drift_csr_ready(eng_port_ready[1]), .drift_csr_rdata(eng_port_rdata[1]),
    .drift_csr_error(eng_port_error[1])
  );

  // Record merger
  logic        rec_valid, rec_ready, rec_first, rec_last;
  logic [31:0] rec_data;

  // Z_SHIFT 4: phi0 is in 2^-12 rad and k in 2^-16 rad/cm, so |z0| <= z_window
  // (cm) reads 16 |phi0| <= z_window |k|
  record_merger #(.Z_SHIFT(4)) record_merger (
    .clk_eng(clk_eng), .rst_eng(rst_eng),
    .t0evt_valid(t0evt_valid), .t0evt_data(t0evt_data), .t0evt_ready(t0evt_ready),
    .retire_valid(retire_valid), .retire_tag(retire_tag), .retire_ready(retire_ready),
    .rb_valid(rb_valid), .rb_data(rb_data), .rb_last(rb_last), .rb_ready(rb_ready),
    .ab_valid(ab_valid), .ab_tag(ab_tag), .ab_ready(ab_ready),
    .core_flush(core_flush), .core_idle(core_idle), .track_words(track_words),
    .flush_req(flush_req), .flush_ack(flush_ack), .resume_sequence(resume_sequence),
    .tclk_lost(tclk_lost),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_first(rec_first), .rec_last(rec_last),
    .rec_ready(rec_ready),
    .csr_valid(eng_port_valid[2]), .csr_write(eng_port_write), .csr_addr(eng_port_addr),
    .csr_wdata(eng_port_wdata), .csr_ready(eng_port_ready[2]),
    .csr_rdata(eng_port_rdata[2]), .csr_error(eng_port_error[2])
  );

  // Record words to the output framer (X10)
  logic        out_valid, out_ready, out_first, out_last;
  logic [31:0] out_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  record_fifo_wr_count, record_fifo_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // X10 is kept at 16 words, because the deadline rule does not count the
  // words already in it
  async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) record_fifo (
    .wr_clk(clk_eng), .wr_rst(rst_eng), .wr_valid(rec_valid),
    .wr_data({rec_first, rec_last, rec_data}), .wr_ready(rec_ready),
    .wr_count(record_fifo_wr_count),
    .rd_clk(sclk_out), .rd_rst(rst_out), .rd_valid(out_valid),
    .rd_data({out_first, out_last, out_data}), .rd_ready(out_ready),
    .rd_count(record_fifo_rd_count)
  );

  logic [3:0][3:0] out_lane_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]      out_clock_bits;  // the I/O cell makes the forwarded clock itself
  /* verilator lint_on UNUSEDSIGNAL */

  output_framer output_framer (
    .sclk_out(sclk_out), .rst_out(rst_out), .rst_out_start(rst_out_start),
    .rec_valid(out_valid), .rec_data(out_data), .rec_first(out_first), .rec_last(out_last),
    .rec_ready(out_ready),
    .lane_bits(out_lane_bits), .clock_bits(out_clock_bits),
    .csr_valid(framer_req.valid), .csr_write(framer_req.write), .csr_addr(framer_req.addr),
    .csr_wdata(framer_req.wdata), .csr_ready(framer_ans.ready),
    .csr_rdata(framer_ans.rdata), .csr_error(framer_ans.error)
  );

  out_io out_cell (
    .eclk(eclk_out), .sclk(sclk_out), .gear_reset(gear_reset_out),
    .data(out_lane_bits), .data_pad(out_dat_p), .clock_pad(out_clk_p)
  );

  // Ethernet
  logic [7:0] gmii_rx_data, gmii_tx_data;
  logic       gmii_rx_dv, gmii_rx_er, gmii_tx_en, gmii_tx_er;
  logic       mdio_in, phy_interrupt;

  rgmii_io rgmii_cell (
    .clk_eth(clk_eth), .tx_data(gmii_tx_data), .tx_enable(gmii_tx_en), .tx_error(gmii_tx_er),
    .clk_eth_rx(clk_eth_rx), .rx_data(gmii_rx_data), .rx_valid(gmii_rx_dv),
    .rx_error(gmii_rx_er),
    .mdc_out(1'b0), .mdio_out(1'b0), .mdio_enable(1'b0), .mdio_in(mdio_in),
    .phy_reset(rst_eth), .phy_interrupt(phy_interrupt),
    .txc_pad(rgmii_txc), .tx_ctl_pad(rgmii_tx_ctl), .txd_pad(rgmii_txd),
    .rxc_pad(rgmii_rxc), .rx_ctl_pad(rgmii_rx_ctl), .rxd_pad(rgmii_rxd),
    .mdc_pad(mdc), .mdio_pad(mdio), .phy_rst_n_pad(phy_rst_n), .phy_int_n_pad(phy_int_n)
  );

  logic        readout_valid, readout_ready;
  logic [35:0] readout_data;
  logic [9:0]  readout_count;
  logic        spy_valid, spy_ready;
  logic [35:0] spy_data;
  logic [9:0]  spy_count;

  // One register between the readout FIFO's block RAM and the MAC, because
  // the RAM's output reached the MAC's state logic in the same cycle. The
  // word held here still counts toward the words ready for a frame.
  assign spy_ready     = !readout_valid || readout_ready;
  assign readout_count = spy_count + 10'(readout_valid);

  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      readout_valid <= 1'b0;
    else if (spy_ready)
      readout_valid <= spy_valid;
    if (spy_ready)
      readout_data <= spy_data;
  end
  logic event_frame_in, event_frame_out, event_fcs_error, event_dropped, event_arp;
  logic event_echo, event_request, event_repeat, event_bad_request, event_readout_frame;
  logic event_underrun;

  eth_mac eth_mac (
    .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
    .gmii_rx_data(gmii_rx_data), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er),
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .gmii_tx_data(gmii_tx_data), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
    .csr_valid(mac_req.valid), .csr_write(mac_req.write), .csr_addr(mac_req.addr),
    .csr_wdata(mac_req.wdata), .csr_ready(mac_ans.ready), .csr_rdata(mac_ans.rdata),
    .csr_error(mac_ans.error),
    .request_valid(request_valid), .request_ready(request_ready),
    .request_write(request_write), .request_address(request_address),
    .request_wdata(request_wdata),
    .answer_valid(answer_valid), .answer_error(answer_error), .answer_rdata(answer_rdata),
    .readout_valid(readout_valid), .readout_data(readout_data),
    .readout_ready(readout_ready), .readout_count(readout_count),
    .event_frame_in(event_frame_in), .event_frame_out(event_frame_out),
    .event_fcs_error(event_fcs_error), .event_dropped(event_dropped),
    .event_arp(event_arp), .event_echo(event_echo), .event_request(event_request),
    .event_repeat(event_repeat), .event_bad_request(event_bad_request),
    .event_readout_frame(event_readout_frame), .event_underrun(event_underrun)
  );

  // The phy interrupt and MDIO are wired to pins for later use
  /* verilator lint_off UNUSEDSIGNAL */
  logic phy_unused;
  assign phy_unused = mdio_in ^ phy_interrupt;
  /* verilator lint_on UNUSEDSIGNAL */

  csr_system csr_system (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .csr_valid(system_req.valid), .csr_write(system_req.write), .csr_addr(system_req.addr),
    .csr_wdata(system_req.wdata), .csr_ready(system_ans.ready),
    .csr_rdata(system_ans.rdata), .csr_error(system_ans.error),
    .variant(track_words == 3'd3),
    .lock_t(lock_t), .lock_s(lock_s), .lock_e(lock_e), .tclk_lost(tclk_lost),
    .rst_exp(rst_exp), .rst_sclk_l(rst_sclk_l), .rst_sclk_r(rst_sclk_r),
    .rst_eng(rst_eng), .rst_out(rst_out), .rst_sdram(rst_sdram),
    .soft_reset_exp(soft_reset_exp), .soft_reset_sclk_l(soft_reset_sclk_l),
    .soft_reset_sclk_r(soft_reset_sclk_r), .soft_reset_eng(soft_reset_eng),
    .soft_reset_out(soft_reset_out), .soft_reset_sdram(soft_reset_sdram),
    .soft_reset_eth(soft_reset_eth), .soft_reset_eth_rx(soft_reset_eth_rx),
    .event_frame_in(event_frame_in), .event_frame_out(event_frame_out),
    .event_fcs_error(event_fcs_error), .event_dropped(event_dropped),
    .event_arp(event_arp), .event_echo(event_echo), .event_request(event_request),
    .event_repeat(event_repeat), .event_bad_request(event_bad_request),
    .event_readout_frame(event_readout_frame), .event_underrun(event_underrun)
  );

  // Spy buffer and SDRAM
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]  sd_ba, sd_dqm;
  logic [12:0] sd_a;
  logic [15:0] sd_dq_out, sd_dq_in;

  spy_buffer spy_buffer (
    .clk_eng(clk_eng), .rst_eng(rst_eng),
    .record_valid(rec_valid && rec_ready), .record_data(rec_data), .record_last(rec_last),
    .clk_exp(clk_exp), .rst_exp(rst_exp),
    .lane_valid(lane_fifo_valid & lane_fifo_ready), .lane_data(lane_fifo_data),
    .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
    .csr_valid(spy_req.valid), .csr_write(spy_req.write), .csr_addr(spy_req.addr),
    .csr_wdata(spy_req.wdata), .csr_ready(spy_ans.ready), .csr_rdata(spy_ans.rdata),
    .csr_error(spy_ans.error),
    .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq_out(sd_dq_out), .sd_dq_oe(sd_dq_oe), .sd_dq_in(sd_dq_in),
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .readout_valid(spy_valid), .readout_data(spy_data),
    .readout_ready(spy_ready), .readout_count(spy_count)
  );

  sdram_io sdram_cell (
    .clk(clk_sdram),
    .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .addr(sd_a), .dqm(sd_dqm),
    .dq_out(sd_dq_out), .dq_enable(sd_dq_oe), .dq_in(sd_dq_in),
    .clk_pad(sdram_clk), .cke_pad(sdram_cke), .cs_n_pad(sdram_cs_n), .ras_n_pad(sdram_ras_n),
    .cas_n_pad(sdram_cas_n), .we_n_pad(sdram_we_n), .ba_pad(sdram_ba), .addr_pad(sdram_a),
    .dqm_pad(sdram_dqm), .dq_pad(sdram_dq)
  );

  // Block codes are decoded in the bridges
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] block_unused;
  assign block_unused = {framer_block, spy_block};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
