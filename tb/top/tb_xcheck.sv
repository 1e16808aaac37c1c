// Four-state check of the control outputs of ocote_top after reset (Icarus)

`timescale 1ns / 1ps
`default_nettype none

module tb_xcheck;

  localparam realtime SETTLE_NS = 1000.0;
  localparam realtime WATCH_NS  = 3000.0;
  localparam realtime LIMIT_NS  = 60000.0;

  logic [15:0] lane_p = '0;
  logic        tlink_clk_p = 1'b0;
  logic        tlink_dat_p = 1'b0;
  logic        osc_25m = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        phy_int_n = 1'b1;

  wire  [3:0]  out_dat_p;
  wire         out_clk_p;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  wire         rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_rst_n;
  wire  [3:0]  rgmii_txd;

  // Parameters were set when Yosys elaborated the top
  ocote_top dut (
    .lane_p(lane_p), .tlink_clk_p(tlink_clk_p), .tlink_dat_p(tlink_dat_p),
    .out_dat_p(out_dat_p), .out_clk_p(out_clk_p), .osc_25m(osc_25m),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n)
  );

  // MDIO has its pull-up in the I/O cell (pin plan); the SDRAM data bus floats
  pullup (mdio);

  // Clocks with their own offsets, lanes toggling at the bit rate
  always #4.0    tlink_clk_p = !tlink_clk_p;
  always #19.9993 osc_25m = !osc_25m;
  always #4.0001 rgmii_rxc = !rgmii_rxc;
  always #2.0    lane_p = ~lane_p;
  always #4.0    tlink_dat_p = !tlink_dat_p;

  // clk_exp and the lane sides stay in reset for the first millisecond, until
  // the timing-clock monitor has seen the clock for that long. None of the
  // checked outputs comes from them, so the run waits only for the others.
  wire [4:0] resets_n = {dut.rst_sdram_n, dut.rst_eth_rx_n, dut.rst_eth_n, dut.rst_eng_n,
                         dut.rst_out_n};

  wire [14:0] control = {out_dat_p, out_clk_p,
                         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
                         rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n};

  // Address and data outputs are reported, but only the control outputs fail the run
  wire [18:0] other = {sdram_ba, sdram_a, rgmii_txd};

  integer unknown = 0;
  integer unknown_other = 0;
  realtime released;

  initial begin
    wait (resets_n === 5'h1F);
    released = $realtime;
    $display("xcheck: clk_eng, sclk_out, clk_eth, clk_eth_rx and clk_sdram out of reset at %0.1f ns",
             released);
    #(SETTLE_NS);
    repeat (int'(WATCH_NS)) begin
      #1.0;
      if ((^other) === 1'bx) begin
        unknown_other = unknown_other + 1;
        if (unknown_other == 1)
          $display("xcheck: unknown address or data output at %0.1f ns: sdram_ba %b sdram_a %b rgmii_txd %b",
                   $realtime, sdram_ba, sdram_a, rgmii_txd);
      end
      if ((^control) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("xcheck: unknown control output at %0.1f ns: out %b %b sdram %b %b %b %b %b %b %b rgmii %b %b mdc %b phy_rst_n %b",
                   $realtime, out_dat_p, out_clk_p, sdram_clk, sdram_cke, sdram_cs_n,
                   sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, rgmii_txc, rgmii_tx_ctl, mdc,
                   phy_rst_n);
      end
    end
    if (unknown_other != 0)
      $display("xcheck: note: %0d samples with an unknown SDRAM address or RGMII data output", unknown_other);
    if (unknown == 0) $display("PASS xcheck: no unknown on 15 control outputs for %0.0f ns", WATCH_NS);
    else              $display("FAIL xcheck: %0d samples with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $display("FAIL xcheck: domains still in reset after %0.0f ns (%b)", LIMIT_NS, resets_n);
    $finish;
  end

endmodule

`default_nettype wire
