// Clock generation, edge clock start-up and per-domain resets
// reset_sync and gearing_start live here with the clock tree that they serve.
/* verilator lint_off DECLFILENAME */

`default_nettype none

module reset_sync #(
  parameter int STAGES = 3
) (
  input  wire  clk,
  input  wire  arst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule


// Start-up of one edge clock and its divider. The edge clock is stopped while
// the divider and the gearing cells leave reset, so that every CLKDIVF and
// IDDRX2F/ODDRX2F on it starts on the same eclk edge. The sequence reruns
// whenever the PLL loses lock.
module gearing_start (
  input  wire  clk,
  input  wire  locked,
  output logic stop,
  output logic gear_reset,
  output logic ready
);

  logic       locked_sync;
  logic [5:0] count;

  reset_sync lock_sync (.clk(clk), .arst_n(locked), .rst_n(locked_sync));

  // ready only feeds asynchronous resets, so the count stops on its own
  always_ff @(posedge clk or negedge locked_sync)
    if (!locked_sync) begin
      count      <= '0;
      stop       <= 1'b0;
      gear_reset <= 1'b1;
      ready      <= 1'b0;
    end else begin
      if (count != 6'd63) count <= count + 6'd1;
      if (count == 6'd16) stop       <= 1'b1;
      if (count == 6'd24) gear_reset <= 1'b0;
      if (count == 6'd32) stop       <= 1'b0;
      if (count == 6'd40) ready      <= 1'b1;
    end

endmodule


module clocks (
  input  wire  tlink_clk,
  input  wire  osc_25m,
  input  wire  clk_eth_rx,

  input  wire  tclk_lost,
  input  wire  soft_reset_exp,
  input  wire  soft_reset_sclk_l,
  input  wire  soft_reset_sclk_r,
  input  wire  soft_reset_out,
  input  wire  soft_reset_eng,
  input  wire  soft_reset_eth,
  input  wire  soft_reset_eth_rx,
  input  wire  soft_reset_sdram,

  output logic clk_exp,
  output logic eclk_lanes,
  output logic sclk_l,
  output logic sclk_r,
  output logic eclk_out,
  output logic sclk_out,
  output logic clk_eng,
  output logic clk_eth,
  output logic clk_sdram,

  output logic gear_reset_lanes,
  output logic gear_reset_out,

  output logic rst_exp_n,
  output logic rst_sclk_l_n,
  output logic rst_sclk_r_n,
  output logic rst_out_n,
  output logic rst_out_start_n,
  output logic rst_eng_n,
  output logic rst_eth_n,
  output logic rst_eth_rx_n,
  output logic rst_sdram_n,

  output logic lock_t,
  output logic lock_s,
  output logic lock_e
);

  logic eclk_t;
  logic eclk_bridge;
  logic eclk_s;
  logic sclk_lanes;
  logic stop_lanes, stop_out;
  logic ready_lanes, ready_out;

  // Unused PLL outputs stay unconnected
  /* verilator lint_off PINMISSING */
  `pragma diagnostic push
  `pragma diagnostic ignore="-Wunconnected-output-port"
  `pragma diagnostic ignore="-Wunconnected-input-port"

  // PLL T: timing-link clock on its dedicated input, VCO 500 MHz
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)
  ) pll_t (
    .CLKI(tlink_clk), .CLKFB(eclk_t), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_t), .CLKOS(clk_exp),
    .LOCK(lock_t)
  );

  // PLL S: oscillator on its dedicated input, VCO 500 MHz
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
  ) pll_s (
    .CLKI(osc_25m), .CLKFB(eclk_s), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(eclk_s), .CLKOS(clk_eth), .CLKOS2(clk_sdram),
    .LOCK(lock_s)
  );

  // PLL E: engine clock, VCO 450 MHz from a 5 MHz reference
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) pll_e (
    .CLKI(osc_25m), .CLKFB(clk_eng), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_eng),
    .LOCK(lock_e)
  );

  `pragma diagnostic pop
  /* verilator lint_on PINMISSING */

  // Lane edge clock. PLL T has no dedicated path to the right-side edge
  // clocks, so it goes through the edge clock bridge, which drives ECLK1 of
  // both sides. One divider then serves both sides, and sclk_l and sclk_r are
  // the same clock.
  ECLKBRIDGECS bridge (.CLK0(eclk_t), .CLK1(eclk_t), .SEL(1'b0), .ECSOUT(eclk_bridge));
  ECLKSYNCB eclk_sync_lanes (.ECLKI(eclk_bridge), .STOP(stop_lanes), .ECLKO(eclk_lanes));
  CLKDIVF #(.DIV("2.0")) clkdiv_lanes (
    .CLKI(eclk_lanes), .RST(gear_reset_lanes), .ALIGNWD(1'b0), .CDIVX(sclk_lanes)
  );
  assign sclk_l = sclk_lanes;
  assign sclk_r = sclk_lanes;

  // Output edge clock, bank 2
  ECLKSYNCB eclk_sync_out (.ECLKI(eclk_s), .STOP(stop_out), .ECLKO(eclk_out));
  CLKDIVF #(.DIV("2.0")) clkdiv_out (
    .CLKI(eclk_out), .RST(gear_reset_out), .ALIGNWD(1'b0), .CDIVX(sclk_out)
  );

  // Gearing start-up, run from the engine clock because it never depends on the timing clock
  gearing_start start_lanes (
    .clk(clk_eng), .locked(lock_t && lock_e),
    .stop(stop_lanes), .gear_reset(gear_reset_lanes), .ready(ready_lanes)
  );
  gearing_start start_out (
    .clk(clk_eng), .locked(lock_s && lock_e),
    .stop(stop_out), .gear_reset(gear_reset_out), .ready(ready_out)
  );

  // Domain resets
  reset_sync sync_exp (
    .clk(clk_exp), .arst_n(lock_t && !tclk_lost && !soft_reset_exp), .rst_n(rst_exp_n)
  );
  reset_sync sync_sclk_l (
    .clk(sclk_l), .arst_n(ready_lanes && !tclk_lost && !soft_reset_sclk_l), .rst_n(rst_sclk_l_n)
  );
  reset_sync sync_sclk_r (
    .clk(sclk_r), .arst_n(ready_lanes && !tclk_lost && !soft_reset_sclk_r), .rst_n(rst_sclk_r_n)
  );
  reset_sync sync_out (
    .clk(sclk_out), .arst_n(ready_out && !soft_reset_out), .rst_n(rst_out_n)
  );
  // the framer's lane datapath keeps running through a soft reset
  reset_sync sync_out_start (
    .clk(sclk_out), .arst_n(ready_out), .rst_n(rst_out_start_n)
  );
  // The eng reset is released only after clk_exp has seen it, so the exp side
  // always restarts its half of the flush handshake (rule D8). Without PLL T
  // there is no clk_exp to wait for.
  logic rst_eng_raw_n, eng_reset_exp, eng_reset_back, lock_t_eng;
  // eng_hold is the eng reset itself, so it is also sampled as data by clk_exp
  /* verilator lint_off SYNCASYNCNET */
  logic eng_hold;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync sync_eng (
    .clk(clk_eng), .arst_n(lock_e && !soft_reset_eng), .rst_n(rst_eng_raw_n)
  );

  sync_bits #(.WIDTH(1)) sync_eng_to_exp (.clk(clk_exp), .d(eng_hold), .q(eng_reset_exp));
  sync_bits #(.WIDTH(2)) sync_eng_back (
    .clk(clk_eng), .d({eng_reset_exp, lock_t}), .q({eng_reset_back, lock_t_eng})
  );

  always_ff @(posedge clk_eng or negedge rst_eng_raw_n)
    if (!rst_eng_raw_n)                     eng_hold <= 1'b1;
    else if (eng_reset_back || !lock_t_eng) eng_hold <= 1'b0;

  assign rst_eng_n = !eng_hold;
  reset_sync sync_eth (
    .clk(clk_eth), .arst_n(lock_s && !soft_reset_eth), .rst_n(rst_eth_n)
  );
  reset_sync sync_eth_rx (
    .clk(clk_eth_rx), .arst_n(lock_s && !soft_reset_eth_rx), .rst_n(rst_eth_rx_n)
  );
  reset_sync sync_sdram (
    .clk(clk_sdram), .arst_n(lock_s && !soft_reset_sdram), .rst_n(rst_sdram_n)
  );

endmodule

`default_nettype wire
