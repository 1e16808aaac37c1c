// Four-state check of the control outputs of ocote_top after reset (Icarus)

`timescale 1ns / 1ps
`default_nettype none

module tb_xcheck;

  localparam realtime SETTLE_NS  = 1000.0;
  localparam realtime REQUEST_NS = 500.0;
  localparam realtime LIMIT_NS   = 25000.0;
  localparam int      LANE_BITS  = 32768;
  localparam int      LINK_BITS  = 16384;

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

  // Stimulus written by xcheck.py
  string       folder;
  int          end_ns;
  logic [15:0] lane_bits [LANE_BITS];
  logic [0:0]  link_bits [LINK_BITS];
  logic [8:0]  request [256];

  initial begin
    if (!$value$plusargs("stimulus=%s", folder) || !$value$plusargs("end_ns=%d", end_ns)) begin
      $display("xcheck result: fail: no +stimulus folder or +end_ns");
      $finish;
    end
    $readmemh({folder, "/lanes.hex"}, lane_bits);
    $readmemh({folder, "/link.hex"}, link_bits);
    $readmemh({folder, "/request.hex"}, request);
  end

  // Free-running clocks with their own offsets
  always #19.9993 osc_25m = !osc_25m;
  always #4.0001 rgmii_rxc = !rgmii_rxc;

  // Timing link: clock edges every 4 ns, data midway between them. Lanes at
  // 500 Mb/s on the same timebase.
  always #4.0 tlink_clk_p = !tlink_clk_p;

  initial begin
    #2.0;
    for (int bit_index = 0; bit_index < LINK_BITS && link_bits[bit_index] !== 1'bx; bit_index++) begin
      tlink_dat_p = link_bits[bit_index][0];
      #4.0;
    end
  end

  initial begin
    #0.7;
    for (int bit_index = 0; bit_index < LANE_BITS && (^lane_bits[bit_index]) !== 1'bx; bit_index++) begin
      lane_p = lane_bits[bit_index];
      #2.0;
    end
  end

  // Domain resets: exp, sclk_l, sclk_r, out, eng, eth, eth_rx, sdram
  wire [7:0] resets_n = {dut.rst_sdram_n, dut.rst_eth_rx_n, dut.rst_eth_n, dut.rst_eng_n,
                         dut.rst_out_n, dut.rst_sclk_r_n, dut.rst_sclk_l_n, dut.rst_exp_n};
  string     domain_names [8] = '{"clk_exp", "sclk_l", "sclk_r", "sclk_out", "clk_eng", "clk_eth",
                                  "clk_eth_rx", "clk_sdram"};

  // The device's configuration leaves every reset synchronizer asserted. A
  // four-state run must start them that way too, because a PLL's clock only
  // starts with its lock, and a synchronizer that first sees its clock with
  // the reset already released would hold an unknown for its whole chain.
  initial begin
    dut.monitor_reset.chain          = '0;
    dut.clocks.sync_exp.chain        = '0;
    dut.clocks.sync_sclk_l.chain     = '0;
    dut.clocks.sync_sclk_r.chain     = '0;
    dut.clocks.sync_out.chain        = '0;
    dut.clocks.sync_out_start.chain  = '0;
    dut.clocks.sync_eng.chain        = '0;
    dut.clocks.sync_eth.chain        = '0;
    dut.clocks.sync_eth_rx.chain     = '0;
    dut.clocks.sync_sdram.chain      = '0;
    dut.clocks.start_lanes.lock_sync.chain = '0;
    dut.clocks.start_out.lock_sync.chain   = '0;
  end

  logic [7:0] released = '0;
  logic       all_out = 1'b0;
  integer     reentered = 0;

  always @(resets_n)
    for (int domain = 0; domain < 8; domain++) begin
      if (resets_n[domain] === 1'b1 && !released[domain])
        $display("xcheck: %s out of reset at %0.1f ns", domain_names[domain], $realtime);
      if (released[domain] && resets_n[domain] !== 1'b1) begin
        $display("xcheck: %s back in reset at %0.1f ns", domain_names[domain], $realtime);
        if (all_out) reentered = reentered + 1;
      end
      released[domain] = resets_n[domain] === 1'b1;
    end

  // Register request over RGMII, each nibble 2 ns after the edge that
  // precedes its capturing edge, as the PHY does
  logic       sending = 1'b0;
  int         send_index = 0;
  logic [8:0] send_byte = '0;

  always @(negedge rgmii_rxc) begin
    #2.0;
    send_byte = (sending && request[send_index][8] === 1'b1) ? request[send_index] : 9'h000;
    if (sending) send_index = send_index + 1;
    if (send_byte[8] !== 1'b1) sending = 1'b0;
    rgmii_rxd    = send_byte[3:0];
    rgmii_rx_ctl = send_byte[8];
  end

  always @(posedge rgmii_rxc) begin
    #2.0;
    rgmii_rxd = send_byte[7:4];
  end

  // Frames from the board, sampled in the middle of each half of txc
  integer     reply_file = 0;
  integer     reply_bytes = 0;
  logic [3:0] tx_low;
  logic       tx_enable = 1'b0;

  always @(posedge rgmii_txc) begin
    #2.0;
    tx_low    = rgmii_txd;
    tx_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (tx_enable === 1'b1) begin
      if (reply_file == 0) reply_file = $fopen({folder, "/reply.txt"}, "w");
      $fwrite(reply_file, "%h", {rgmii_txd, tx_low});
      reply_bytes = reply_bytes + 1;
    end else if (reply_bytes != 0) begin
      $fwrite(reply_file, "\n");
      $fflush(reply_file);
      reply_bytes = 0;
    end
  end

  // Records on the output lanes: symbols aligned on K28.5 across the four
  // lanes, K27.7 starts a record and K29.7 ends it
  logic [9:0] out_history [4];
  int         out_count = 0, out_phase = -1;
  int         record_starts = 0, record_ends = 0;

  function automatic logic all_lanes(logic [9:0] minus, logic [9:0] plus);
    all_lanes = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (out_history[lane] !== minus && out_history[lane] !== plus) all_lanes = 1'b0;
  endfunction

  always @(out_clk_p) begin
    #1.0;
    for (int lane = 0; lane < 4; lane++)
      out_history[lane] = {out_history[lane][8:0], out_dat_p[lane]};
    out_count = out_count + 1;
    if (out_phase < 0 && all_lanes(10'h0FA, 10'h305))
      out_phase = out_count % 10;
    if (out_phase >= 0 && out_count % 10 == out_phase) begin
      if (all_lanes(10'h368, 10'h097)) record_starts = record_starts + 1;
      if (all_lanes(10'h2E8, 10'h117)) begin
        record_ends = record_ends + 1;
        $display("xcheck: record %0d left at %0.1f ns", record_ends, $realtime);
      end
    end
  end

  // Handshakes between the units are reported too, to trace an unknown to
  // where it entered. Only the outputs fail the run.
  localparam int LINKS = 7;

  wire [LINKS-1:0] links = {|dut.lane_fifo_valid, |dut.wb_hit_valid, dut.wb_evt_valid, dut.t0evt_valid,
                            dut.rb_valid, dut.rec_valid, dut.out_valid};
  string link_names [LINKS] = '{"out_valid", "rec_valid", "rb_valid", "t0evt_valid", "wb_evt_valid",
                                "wb_hit_valid", "lane_fifo_valid"};
  logic [LINKS-1:0] link_reported = '0;

  always @(links)
    for (int index = 0; index < LINKS; index++)
      if (all_out && !link_reported[index] && links[index] !== 1'b0 && links[index] !== 1'b1) begin
        link_reported[index] = 1'b1;
        $display("xcheck: note: %s unknown from %0.1f ns", link_names[index], $realtime);
      end

  // Control outputs fail the run; address and data outputs are only reported
  localparam int CONTROLS = 17;

  wire [CONTROLS-1:0] control = {out_dat_p, out_clk_p,
                                 sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                 sdram_dqm, rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n};
  string control_names [CONTROLS] = '{"phy_rst_n", "mdc", "rgmii_tx_ctl", "rgmii_txc", "sdram_dqm[0]",
                                      "sdram_dqm[1]", "sdram_we_n", "sdram_cas_n", "sdram_ras_n",
                                      "sdram_cs_n", "sdram_cke", "sdram_clk", "out_clk_p", "out_dat_p[0]",
                                      "out_dat_p[1]", "out_dat_p[2]", "out_dat_p[3]"};
  wire [18:0] other = {sdram_ba, sdram_a, rgmii_txd};

  integer  unknown = 0;
  integer  unknown_other = 0;
  integer  unknown_count [CONTROLS];
  realtime unknown_first [CONTROLS];
  realtime all_released, watch_start;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_count[index] = 0;
    wait (resets_n === 8'hFF);
    all_out      = 1'b1;
    all_released = $realtime;
    $display("xcheck: every domain out of reset at %0.1f ns", all_released);

    #(REQUEST_NS);
    sending = 1'b1;
    $display("xcheck: register request sent at %0.1f ns", $realtime);
    #(SETTLE_NS - REQUEST_NS);

    watch_start = $realtime;
    while ($realtime < end_ns) begin
      #1.0;
      if ((^other) === 1'bx) begin
        unknown_other = unknown_other + 1;
        if (unknown_other == 1)
          $display("xcheck: unknown address or data output at %0.1f ns: sdram_ba %b sdram_a %b rgmii_txd %b",
                   $realtime, sdram_ba, sdram_a, rgmii_txd);
      end
      if ((^control) === 1'bx) begin
        unknown = unknown + 1;
        for (int index = 0; index < CONTROLS; index++)
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            if (unknown_count[index] == 0) unknown_first[index] = $realtime;
            unknown_count[index] = unknown_count[index] + 1;
          end
      end
    end
    for (int index = CONTROLS - 1; index >= 0; index--)
      if (unknown_count[index] != 0)
        $display("xcheck: unknown control output %s from %0.1f ns, %0d samples", control_names[index],
                 unknown_first[index], unknown_count[index]);
    if (reply_file != 0) $fclose(reply_file);

    $display("xcheck: watched %0d control outputs from %0.1f to %0.1f ns (%0.0f ns)", CONTROLS, watch_start, $realtime,
             $realtime - watch_start);
    $display("xcheck: %0d records started and %0d ended on the output lanes", record_starts, record_ends);
    if (unknown_other != 0)
      $display("xcheck: note: %0d samples with an unknown SDRAM address or RGMII data output", unknown_other);
    if (unknown != 0)
      $display("xcheck result: fail: %0d samples with an unknown control output", unknown);
    else if (reentered != 0)
      $display("xcheck result: fail: a domain went back into reset during the run");
    else if (record_ends == 0)
      $display("xcheck result: fail: no record left on the output lanes");
    else
      $display("xcheck result: pass");
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    if (!all_out) begin
      for (int domain = 0; domain < 8; domain++)
        if (!released[domain]) $display("xcheck: %s still in reset at %0.1f ns", domain_names[domain], $realtime);
      $display("xcheck result: fail: domains still in reset after %0.0f ns", LIMIT_NS);
      $finish;
    end
  end

endmodule

`default_nettype wire
