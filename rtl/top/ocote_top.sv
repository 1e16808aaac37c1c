// Provisional top level: pins, clocks, I/O cells and placeholders for the shell units
// The placeholder blocks only tie off and loop back what the I/O cells need so
// that synthesis keeps them. Each one is replaced by its unit at integration.

`default_nettype none

module ocote_top (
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
  logic rst_exp_n, rst_sclk_l_n, rst_sclk_r_n, rst_out_n, rst_eng_n;
  logic rst_eth_n, rst_eth_rx_n, rst_sdram_n;
  logic lock_t;
  /* verilator lint_off UNUSEDSIGNAL */
  logic lock_s, lock_e;  // status for the register bus
  /* verilator lint_on UNUSEDSIGNAL */
  logic tclk_lost;

  clocks clocks (
    .tlink_clk(tlink_clk_p), .osc_25m(osc_25m), .clk_eth_rx(clk_eth_rx),
    .tclk_lost(tclk_lost),
    .soft_reset_exp(1'b0), .soft_reset_sclk_l(1'b0), .soft_reset_sclk_r(1'b0),
    .soft_reset_out(1'b0), .soft_reset_eng(1'b0), .soft_reset_eth(1'b0),
    .soft_reset_eth_rx(1'b0), .soft_reset_sdram(1'b0),
    .clk_exp(clk_exp), .eclk_lanes(eclk_lanes), .sclk_l(sclk_l), .sclk_r(sclk_r),
    .eclk_out(eclk_out), .sclk_out(sclk_out), .clk_eng(clk_eng), .clk_eth(clk_eth),
    .clk_sdram(clk_sdram),
    .gear_reset_lanes(gear_reset_lanes), .gear_reset_out(gear_reset_out),
    .rst_exp_n(rst_exp_n), .rst_sclk_l_n(rst_sclk_l_n), .rst_sclk_r_n(rst_sclk_r_n),
    .rst_out_n(rst_out_n), .rst_eng_n(rst_eng_n), .rst_eth_n(rst_eth_n),
    .rst_eth_rx_n(rst_eth_rx_n), .rst_sdram_n(rst_sdram_n),
    .lock_t(lock_t), .lock_s(lock_s), .lock_e(lock_e)
  );

  // Hit lanes
  logic [15:0][3:0] lane_sample;
  logic [15:0]      lane_cflag;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    localparam bit LEFT = lane < 8;

    lane_io lane_cell (
      .pad(lane_p[lane]),
      .eclk(eclk_lanes),
      .sclk(LEFT ? sclk_l : sclk_r),
      .gear_reset(gear_reset_lanes),
      .delay_loadn(LEFT ? rst_sclk_l_n : rst_sclk_r_n),
      .delay_move(1'b0),
      .delay_direction(1'b0),
      .delay_cflag(lane_cflag[lane]),
      .sample(lane_sample[lane])
    );
  end

  // Placeholder for the lane receivers: fold each side into one nibble
  logic [3:0] lane_fold_l, lane_fold_r;

  always_ff @(posedge sclk_l or negedge rst_sclk_l_n)
    if (!rst_sclk_l_n) lane_fold_l <= '0;
    else               lane_fold_l <= lane_sample[0] ^ lane_sample[1] ^ lane_sample[2] ^
                                      lane_sample[3] ^ lane_sample[4] ^ lane_sample[5] ^
                                      lane_sample[6] ^ lane_sample[7] ^ {3'b0, ^lane_cflag[7:0]};

  always_ff @(posedge sclk_r or negedge rst_sclk_r_n)
    if (!rst_sclk_r_n) lane_fold_r <= '0;
    else               lane_fold_r <= lane_sample[8] ^ lane_sample[9] ^ lane_sample[10] ^
                                      lane_sample[11] ^ lane_sample[12] ^ lane_sample[13] ^
                                      lane_sample[14] ^ lane_sample[15] ^ {3'b0, ^lane_cflag[15:8]};

  // Timing link
  logic [1:0] tlink_bits;

  tlink_io tlink_cell (.pad(tlink_dat_p), .clk_exp(clk_exp), .bits(tlink_bits));

  // Placeholder for the lane FIFOs, timing receiver and window builder
  (* async_reg = "true" *) logic [7:0] lane_meta, lane_sync;
  logic [15:0] window_state;

  always_ff @(posedge clk_exp or negedge rst_exp_n)
    if (!rst_exp_n) begin
      lane_meta    <= '0;
      lane_sync    <= '0;
      window_state <= '0;
    end else begin
      lane_meta    <= {lane_fold_r, lane_fold_l};
      lane_sync    <= lane_meta;
      window_state <= {window_state[13:0], tlink_bits} ^ {8'b0, lane_sync};
    end

  // Core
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
  logic              rb_valid;
  logic              rb_ready;
  logic [31:0]       rb_data;
  logic              rb_last;
  logic              ab_valid;
  logic [6:0]        ab_tag;
  logic              ab_ready;
  logic [2:0]        track_words;
  logic              core_idle;
  logic              csr_ready, csr_error, drift_csr_ready, drift_csr_error;
  logic [31:0]       csr_rdata, drift_csr_rdata;

  assign wb_hit_valid  = window_state[1:0] & {2{!wb_hold}};
  assign wb_hit_id     = {2{window_state[13:0]}};
  assign wb_hit_time   = {2{window_state[15:0], window_state[1:0]}};
  assign wb_hit_x      = {2{window_state[11:0], window_state[15:4]}};
  assign wb_hit_y      = {2{window_state[15:4], window_state[11:0]}};
  assign wb_hit_stereo = {2{window_state[3:2]}};
  assign wb_hit_mask   = {2{window_state, window_state}};
  assign wb_evt_valid  = window_state[15];
  assign wb_evt_kind   = window_state[14];
  assign wb_evt_slot   = window_state[4:0];
  assign wb_evt_tag    = window_state[11:5];
  assign wb_evt_t0     = {window_state, window_state[15:14]};
  assign wb_evt_flags  = window_state[15:12];

  ocote_core core (
    .clk_exp(clk_exp), .rst_exp(!rst_exp_n), .clk_eng(clk_eng), .rst_eng(!rst_eng_n),
    .wb_hit_valid(wb_hit_valid), .wb_hit_id(wb_hit_id), .wb_hit_time(wb_hit_time),
    .wb_hit_x(wb_hit_x), .wb_hit_y(wb_hit_y), .wb_hit_stereo(wb_hit_stereo),
    .wb_hit_mask(wb_hit_mask), .wb_evt_valid(wb_evt_valid), .wb_evt_kind(wb_evt_kind),
    .wb_evt_slot(wb_evt_slot), .wb_evt_tag(wb_evt_tag), .wb_evt_t0(wb_evt_t0),
    .wb_evt_flags(wb_evt_flags), .wb_hold(wb_hold),
    .rb_valid(rb_valid), .rb_ready(rb_ready), .rb_data(rb_data), .rb_last(rb_last),
    .ab_valid(ab_valid), .ab_tag(ab_tag), .ab_ready(ab_ready),
    .flush_active(1'b0), .core_flush(1'b0), .core_idle(core_idle),
    .track_words(track_words),
    .csr_valid(1'b0), .csr_write(1'b0), .csr_addr(16'b0), .csr_wdata(32'b0),
    .csr_ready(csr_ready), .csr_rdata(csr_rdata), .csr_error(csr_error),
    .drift_csr_valid(1'b0), .drift_csr_write(1'b0), .drift_csr_addr(16'b0),
    .drift_csr_wdata(32'b0), .drift_csr_ready(drift_csr_ready),
    .drift_csr_rdata(drift_csr_rdata), .drift_csr_error(drift_csr_error)
  );

  // Placeholder for the timing-clock monitor, record merger and output FIFO
  (* async_reg = "true" *) logic lock_t_meta, lock_t_sync;
  logic [15:0] record_state;

  always_ff @(posedge clk_eng or negedge rst_eng_n)
    if (!rst_eng_n) begin
      lock_t_meta  <= 1'b0;
      lock_t_sync  <= 1'b0;
      record_state <= '0;
    end else begin
      lock_t_meta  <= lock_t;
      lock_t_sync  <= lock_t_meta;
      if (rb_valid)
        record_state <= rb_data[31:16] ^ rb_data[15:0] ^
                        {11'b0, rb_last, ab_ready, track_words} ^
                        csr_rdata[15:0] ^ csr_rdata[31:16] ^ drift_csr_rdata[15:0] ^ drift_csr_rdata[31:16] ^
                        {11'b0, core_idle, csr_ready, csr_error, drift_csr_ready, drift_csr_error};
    end

  assign tclk_lost = !lock_t_sync;
  assign rb_ready  = 1'b1;
  assign ab_valid  = 1'b0;
  assign ab_tag    = '0;

  // Placeholder for the output framer
  (* async_reg = "true" *) logic [15:0] record_meta, record_sync;

  always_ff @(posedge sclk_out or negedge rst_out_n)
    if (!rst_out_n) begin
      record_meta <= '0;
      record_sync <= '0;
    end else begin
      record_meta <= record_state;
      record_sync <= record_meta;
    end

  out_io out_cell (
    .eclk(eclk_out), .sclk(sclk_out), .gear_reset(gear_reset_out),
    .data(record_sync), .data_pad(out_dat_p), .clock_pad(out_clk_p)
  );

  // Ethernet pins
  logic [7:0] rx_data;
  logic       rx_valid, rx_error;
  logic       mdio_in, phy_interrupt;
  logic [7:0] tx_data;
  logic       tx_enable, tx_error;

  rgmii_io rgmii_cell (
    .clk_eth(clk_eth), .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
    .clk_eth_rx(clk_eth_rx), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .mdc_out(1'b0), .mdio_out(1'b0), .mdio_enable(1'b0), .mdio_in(mdio_in),
    .phy_reset(!rst_eth_n), .phy_interrupt(phy_interrupt),
    .txc_pad(rgmii_txc), .tx_ctl_pad(rgmii_tx_ctl), .txd_pad(rgmii_txd),
    .rxc_pad(rgmii_rxc), .rx_ctl_pad(rgmii_rx_ctl), .rxd_pad(rgmii_rxd),
    .mdc_pad(mdc), .mdio_pad(mdio), .phy_rst_n_pad(phy_rst_n), .phy_int_n_pad(phy_int_n)
  );

  // Placeholder for the MAC: receive loops back to transmit
  logic [9:0] rx_word;
  (* async_reg = "true" *) logic [9:0] rx_meta, rx_sync;

  always_ff @(posedge clk_eth_rx or negedge rst_eth_rx_n)
    if (!rst_eth_rx_n) rx_word <= '0;
    else               rx_word <= {rx_error, rx_valid, rx_data};

  always_ff @(posedge clk_eth or negedge rst_eth_n)
    if (!rst_eth_n) begin
      rx_meta <= '0;
      rx_sync <= '0;
    end else begin
      rx_meta <= rx_word;
      rx_sync <= rx_meta ^ {8'b0, mdio_in, phy_interrupt};
    end

  assign {tx_error, tx_enable, tx_data} = rx_sync;

  // SDRAM pins
  logic [15:0] dq_in;
  logic [15:0] sdram_loop;

  sdram_io sdram_cell (
    .clk(clk_sdram),
    .cke(1'b1), .cs_n(1'b1), .ras_n(1'b1), .cas_n(1'b1), .we_n(1'b1),
    .ba(sdram_loop[14:13]), .addr(sdram_loop[12:0]), .dqm({sdram_loop[15], sdram_loop[0]}),
    .dq_out(sdram_loop), .dq_enable(1'b0), .dq_in(dq_in),
    .clk_pad(sdram_clk), .cke_pad(sdram_cke), .cs_n_pad(sdram_cs_n), .ras_n_pad(sdram_ras_n),
    .cas_n_pad(sdram_cas_n), .we_n_pad(sdram_we_n), .ba_pad(sdram_ba), .addr_pad(sdram_a),
    .dqm_pad(sdram_dqm), .dq_pad(sdram_dq)
  );

  // Placeholder for the SDRAM controller: read data loops back to the address pins
  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) sdram_loop <= '0;
    else              sdram_loop <= dq_in;

endmodule

`default_nettype wire
