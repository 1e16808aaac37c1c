// Harness around ocote_top for the Verilator testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_top (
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

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  wire         rgmii_rxc,
  input  wire         rgmii_rx_ctl,
  input  wire  [3:0]  rgmii_rxd,
  output logic        mdc,

  output logic        phy_rst_n,
  input  wire         phy_int_n,

  // exp, sclk_l, sclk_r, out, eng, eth, eth_rx, sdram
  input  wire  [7:0]  force_reset,
  output logic [7:0]  domain_reset_n,
  output logic [7:0]  soft_reset_in,

  // Window closes and result headers, counted so that the bench sees each
  input  wire         probe_enable,
  output logic [31:0] eng_cycles,
  output logic [15:0] close_count,
  output logic [6:0]  close_tag,
  output logic [15:0] header_count,
  output logic [31:0] header_word
);

  // No SDRAM or PHY management model is attached
  wire [15:0] sdram_dq;
  wire        mdio;

  `include "tb_defines.svh"
  `include "ocote_top_instance.svh"
    dut (
    .lane_p(lane_p), .tlink_clk_p(tlink_clk_p), .tlink_dat_p(tlink_dat_p),
    .out_dat_p(out_dat_p), .out_clk_p(out_clk_p), .osc_25m(osc_25m),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n)
  );

  assign domain_reset_n = {dut.rst_sdram_n, dut.rst_eth_rx_n, dut.rst_eth_n, dut.rst_eng_n,
                           dut.rst_out_n, dut.rst_sclk_r_n, dut.rst_sclk_l_n, dut.rst_exp_n};

  // The clock block's soft reset inputs, as the synchronizers see them
  assign soft_reset_in = {dut.clocks.soft_reset_sdram, dut.clocks.soft_reset_eth_rx, dut.clocks.soft_reset_eth,
                          dut.clocks.soft_reset_eng, dut.clocks.soft_reset_out, dut.clocks.soft_reset_sclk_r,
                          dut.clocks.soft_reset_sclk_l, dut.clocks.soft_reset_exp};

  // Engine time: window closes on the window bus, result headers on the record bus
  logic [31:0] cycles = '0;
  logic [15:0] closes = '0, headers = '0;
  logic [6:0]  last_close_tag = '0;
  logic [31:0] last_header = '0;
  logic        header_next = 1'b1;

  assign eng_cycles   = cycles;
  assign close_count  = closes;
  assign close_tag    = last_close_tag;
  assign header_count = headers;
  assign header_word  = last_header;

  always @(posedge dut.clk_eng) begin
    cycles <= cycles + 1;
    if (dut.rst_eng || dut.core_flush)
      header_next <= 1'b1;
    else if (dut.rb_valid && dut.rb_ready) begin
      if (header_next) begin
        headers     <= headers + 1'b1;
        last_header <= dut.rb_data;
      end
      header_next <= dut.rb_last;
    end
  end

  always @(posedge dut.clk_exp)
    if (dut.wb_evt_valid && dut.wb_evt_kind) begin
      closes         <= closes + 1'b1;
      last_close_tag <= dut.wb_evt_tag;
    end

  // Stages of each engine, printed for the cases that ask for them
  for (genvar e = 0; e < `TB_ENGINES; e++) begin : g_probe
    logic        message_next = 1'b1;
    logic [15:0] finder_held = '0, circle_held = '0, handover_held = '0, phiz_held = '0;

    always @(posedge dut.clk_eng)
      if (dut.rst_eng || dut.core_flush)
        message_next <= 1'b1;
      else if (dut.core.g_engine[e].unit.msg_valid && dut.core.g_engine[e].unit.msg_ready)
        message_next <= dut.core.g_engine[e].unit.msg_last;

    // Cycles in which a finder word waits for the candidate stream, a
    // candidate word for the circle fitter, a circle result for the phi-z
    // side, and a phi-z word for the phi-z fitter, from one result header to
    // the next
    always @(posedge dut.clk_eng)
      if (probe_enable) begin
        if (dut.core.g_engine[e].unit.msg_valid && dut.core.g_engine[e].unit.msg_ready && message_next) begin
          finder_held    <= '0;
          circle_held    <= '0;
          handover_held  <= '0;
          phiz_held      <= '0;
        end else begin
          finder_held    <= finder_held + 16'(dut.core.g_engine[e].unit.ref_valid &&
                                              !dut.core.g_engine[e].unit.ref_ready);
          circle_held    <= circle_held + 16'(dut.core.g_engine[e].unit.cand_valid &&
                                              !dut.core.g_engine[e].unit.cand_ready);
          handover_held  <= handover_held + 16'(dut.core.g_engine[e].unit.circle_valid &&
                                                !dut.core.g_engine[e].unit.circle_ready);
          phiz_held      <= phiz_held + 16'(dut.core.g_engine[e].unit.phiz_cand_valid &&
                                            !dut.core.g_engine[e].unit.phiz_cand_ready);
        end
      end

    always @(posedge dut.clk_exp)
      if (probe_enable && dut.core.g_engine[e].unit.close_valid)
        $display("probe %0.1f ns cycle %0d engine %0d close tag %0d", $realtime, eng_cycles, e,
                 dut.core.g_engine[e].unit.evt_tag);

    always @(posedge dut.clk_eng)
      if (probe_enable) begin
        if (dut.core.g_engine[e].unit.find_done)
          $display("probe %0.1f ns cycle %0d engine %0d finder done, %0d tracks", $realtime, eng_cycles, e,
                   dut.core.g_engine[e].unit.find_tracks);
        if (dut.core.g_engine[e].unit.cand_valid && dut.core.g_engine[e].unit.cand_ready &&
            dut.core.g_engine[e].unit.cand_last)
          $display("probe %0.1f ns cycle %0d engine %0d circle input done", $realtime, eng_cycles, e);
        if (dut.core.g_engine[e].unit.circle_valid && dut.core.g_engine[e].unit.circle_ready)
          $display("probe %0.1f ns cycle %0d engine %0d circle result", $realtime, eng_cycles, e);
        if (dut.core.g_engine[e].unit.phiz_cand_valid && dut.core.g_engine[e].unit.phiz_cand_ready &&
            dut.core.g_engine[e].unit.phiz_cand_last)
          $display("probe %0.1f ns cycle %0d engine %0d phi-z input done", $realtime, eng_cycles, e);
        if (dut.core.g_engine[e].unit.track_valid && dut.core.g_engine[e].unit.track_ready)
          $display("probe %0.1f ns cycle %0d engine %0d track out", $realtime, eng_cycles, e);
        if (dut.core.g_engine[e].unit.msg_valid && dut.core.g_engine[e].unit.msg_ready && message_next)
          $display("probe %0.1f ns cycle %0d engine %0d header, held cycles: finder output %0d, circle input %0d, circle result %0d, phi-z input %0d",
                   $realtime, eng_cycles, e, finder_held, circle_held, handover_held, phiz_held);
      end
  end

  // Forced domain resets on the soft reset inputs of the clock block, which
  // feed the reset synchronizers directly. Verilator 5 neither follows a
  // non-constant force nor restores a constant driver on release, so each
  // force statement runs again on every change and never releases. With the
  // register bus in the top the soft resets come from SOFT_RESET instead.
`ifndef TB_REGISTER_BUS
  always @(force_reset[0]) force dut.clocks.soft_reset_exp    = force_reset[0];
  always @(force_reset[1]) force dut.clocks.soft_reset_sclk_l = force_reset[1];
  always @(force_reset[2]) force dut.clocks.soft_reset_sclk_r = force_reset[2];
  always @(force_reset[3]) force dut.clocks.soft_reset_out    = force_reset[3];
  always @(force_reset[4]) force dut.clocks.soft_reset_eng    = force_reset[4];
  always @(force_reset[5]) force dut.clocks.soft_reset_eth    = force_reset[5];
  always @(force_reset[6]) force dut.clocks.soft_reset_eth_rx = force_reset[6];
  always @(force_reset[7]) force dut.clocks.soft_reset_sdram  = force_reset[7];
`else
  // clk_eth_rx has no soft reset bit of its own and follows the clk_eth bit
  always @(force_reset[6] or dut.clocks.soft_reset_eth)
    force dut.clocks.soft_reset_eth_rx = force_reset[6] || dut.clocks.soft_reset_eth;

  // Resets that the register bus cannot place in time are forced as well, on
  // top of the SOFT_RESET bits. The bits are read from the register itself,
  // because the port nets may be merged with the forced input.
  always @(force_reset[0] or dut.csr_system.soft_resets[0])
    force dut.clocks.soft_reset_exp = force_reset[0] || dut.csr_system.soft_resets[0];
  always @(force_reset[1] or dut.csr_system.soft_resets[1])
    force dut.clocks.soft_reset_sclk_l = force_reset[1] || dut.csr_system.soft_resets[1];
  always @(force_reset[2] or dut.csr_system.soft_resets[2])
    force dut.clocks.soft_reset_sclk_r = force_reset[2] || dut.csr_system.soft_resets[2];
  always @(force_reset[4] or dut.csr_system.soft_resets[3])
    force dut.clocks.soft_reset_eng = force_reset[4] || dut.csr_system.soft_resets[3];
  always @(force_reset[3] or dut.csr_system.soft_resets[4])
    force dut.clocks.soft_reset_out = force_reset[3] || dut.csr_system.soft_resets[4];
  always @(force_reset[7] or dut.csr_system.soft_resets[5])
    force dut.clocks.soft_reset_sdram = force_reset[7] || dut.csr_system.soft_resets[5];
`endif

endmodule

`default_nettype wire
