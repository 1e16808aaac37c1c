// The models in the shell's clock tree: frequencies, reset release, timing-clock loss and soft resets

`timescale 1ns / 1ps
`default_nettype none

module tb_clocks;

  reg     tlink_clk = 1'b0;
  reg     tlink_on = 1'b1;
  reg     osc = 1'b0;
  reg     eth_rx = 1'b0;
  reg     soft_reset_sdram = 1'b0;
  reg     soft_reset_out = 1'b0;
  reg     monitor_lost = 1'b0;
  integer errors = 0;

  wire clk_exp, eclk_lanes, sclk_l, sclk_r, eclk_out, sclk_out, clk_eng, clk_eth, clk_sdram;
  wire gear_reset_lanes, gear_reset_out;
  wire rst_exp_n, rst_sclk_l_n, rst_sclk_r_n, rst_out_n, rst_eng_n, rst_eth_n, rst_eth_rx_n, rst_sdram_n;
  wire rst_out_start_n;
  wire lock_t, lock_s, lock_e;

  always #4 if (tlink_on) tlink_clk = ~tlink_clk;
  always #20 osc = ~osc;
  always #4.1 eth_rx = ~eth_rx;

  clocks dut (
    .tlink_clk(tlink_clk), .osc_25m(osc), .clk_eth_rx(eth_rx),
    .tclk_lost(monitor_lost || !lock_t),
    .soft_reset_exp(1'b0), .soft_reset_sclk_l(1'b0), .soft_reset_sclk_r(1'b0),
    .soft_reset_out(soft_reset_out), .soft_reset_eng(1'b0), .soft_reset_eth(1'b0),
    .soft_reset_eth_rx(1'b0), .soft_reset_sdram(soft_reset_sdram),
    .clk_exp(clk_exp), .eclk_lanes(eclk_lanes), .sclk_l(sclk_l), .sclk_r(sclk_r),
    .eclk_out(eclk_out), .sclk_out(sclk_out), .clk_eng(clk_eng), .clk_eth(clk_eth),
    .clk_sdram(clk_sdram), .gear_reset_lanes(gear_reset_lanes), .gear_reset_out(gear_reset_out),
    .rst_exp_n(rst_exp_n), .rst_sclk_l_n(rst_sclk_l_n), .rst_sclk_r_n(rst_sclk_r_n),
    .rst_out_n(rst_out_n), .rst_out_start_n(rst_out_start_n), .rst_eng_n(rst_eng_n), .rst_eth_n(rst_eth_n),
    .rst_eth_rx_n(rst_eth_rx_n), .rst_sdram_n(rst_sdram_n),
    .lock_t(lock_t), .lock_s(lock_s), .lock_e(lock_e)
  );

  integer n_exp = 0, n_eclk = 0, n_sclk_l = 0, n_sclk_r = 0, n_eclk_out = 0, n_sclk_out = 0;
  integer n_eng = 0, n_eth = 0, n_sdram = 0;
  always @(posedge clk_exp)    n_exp      = n_exp + 1;
  always @(posedge eclk_lanes) n_eclk     = n_eclk + 1;
  always @(posedge sclk_l)     n_sclk_l   = n_sclk_l + 1;
  always @(posedge sclk_r)     n_sclk_r   = n_sclk_r + 1;
  always @(posedge eclk_out)   n_eclk_out = n_eclk_out + 1;
  always @(posedge sclk_out)   n_sclk_out = n_sclk_out + 1;
  always @(posedge clk_eng)    n_eng      = n_eng + 1;
  always @(posedge clk_eth)    n_eth      = n_eth + 1;
  always @(posedge clk_sdram)  n_sdram    = n_sdram + 1;

  task expect_edges(input [8*10-1:0] name, input integer got, input integer want);
    if (got < want - 1 || got > want + 1) begin
      $display("FAIL %0s: %0d edges in 1 us, expected %0d", name, got, want);
      errors = errors + 1;
    end
  endtask

  task expect_resets(input [7:0] want, input [8*24-1:0] when);
    reg [7:0] seen;
    begin
      seen = {rst_exp_n, rst_sclk_l_n, rst_sclk_r_n, rst_out_n, rst_eng_n, rst_eth_n,
              rst_eth_rx_n, rst_sdram_n};
      if (seen !== want) begin
        $display("FAIL resets %0s: exp sclk_l sclk_r out eng eth eth_rx sdram = %b, expected %b",
                 when, seen, want);
        errors = errors + 1;
      end
    end
  endtask

  integer start [0:8];

  initial begin
    // All PLLs lock within 34 detector periods, PLL E last at 6.8 us
    #9000;
    expect_resets(8'b1111_1111, "after start-up");
    if (rst_out_start_n !== 1'b1) begin
      $display("FAIL rst_out_start_n is %b after start-up, expected 1", rst_out_start_n);
      errors = errors + 1;
    end

    start[0] = n_exp; start[1] = n_eclk; start[2] = n_sclk_l; start[3] = n_sclk_r;
    start[4] = n_eclk_out; start[5] = n_sclk_out; start[6] = n_eng; start[7] = n_eth;
    start[8] = n_sdram;
    #1000;
    expect_edges("clk_exp",    n_exp - start[0],      125);
    expect_edges("eclk_lanes", n_eclk - start[1],     250);
    expect_edges("sclk_l",     n_sclk_l - start[2],   125);
    expect_edges("sclk_r",     n_sclk_r - start[3],   125);
    expect_edges("eclk_out",   n_eclk_out - start[4], 250);
    expect_edges("sclk_out",   n_sclk_out - start[5], 125);
    expect_edges("clk_eng",    n_eng - start[6],      90);
    expect_edges("clk_eth",    n_eth - start[7],      125);
    expect_edges("clk_sdram",  n_sdram - start[8],    100);

    // Timing clock lost: only the exp and lane domains go to reset
    tlink_on = 1'b0;
    #500;
    expect_resets(8'b0001_1111, "with the timing clock lost");

    // Timing clock back: lock, gearing start-up, release
    tlink_on = 1'b1;
    #2000;
    expect_resets(8'b1111_1111, "after the timing clock returned");

    // The loss monitor alone, with PLL T still locked
    monitor_lost = 1'b1;
    #100;
    expect_resets(8'b0001_1111, "with the loss monitor raised");
    monitor_lost = 1'b0;
    #100;
    expect_resets(8'b1111_1111, "after the loss monitor fell");

    // A soft reset touches its own domain only
    soft_reset_sdram = 1'b1;
    #100;
    expect_resets(8'b1111_1110, "with the SDRAM soft reset");
    soft_reset_sdram = 1'b0;
    #100;
    expect_resets(8'b1111_1111, "after the SDRAM soft reset");

    // The output soft reset leaves the framer's lane datapath running
    soft_reset_out = 1'b1;
    #100;
    expect_resets(8'b1110_1111, "with the output soft reset");
    if (rst_out_start_n !== 1'b1) begin
      $display("FAIL rst_out_start_n is %b with the output soft reset, expected 1", rst_out_start_n);
      errors = errors + 1;
    end
    soft_reset_out = 1'b0;
    #100;
    expect_resets(8'b1111_1111, "after the output soft reset");

    if (errors == 0) $display("PASS tb_clocks");
    else $display("FAIL tb_clocks: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
