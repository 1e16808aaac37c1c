// EHXPLLL model: ratios, phase, lock, loss of lock and a drifting reference

`timescale 1ns / 1ps
`default_nettype none

module tb_pll;

  reg      clk_timing = 1'b0;
  reg      clk_osc = 1'b0;
  reg      timing_on = 1'b1;
  realtime timing_half = 4.0;
  integer  errors = 0;

  wire t_op, t_os, t_lock;
  wire s_op, s_os, s_os2, s_lock;
  wire e_op, e_lock;

  always begin
    #(timing_half);
    if (timing_on) clk_timing = ~clk_timing;
  end

  always #20 clk_osc = ~clk_osc;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3)
  ) pll_t (
    .CLKI(clk_timing), .CLKFB(t_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(t_op), .CLKOS(t_os), .CLKOS2(), .CLKOS3(), .LOCK(t_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4)
  ) pll_s (
    .CLKI(clk_osc), .CLKFB(s_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(s_op), .CLKOS(s_os), .CLKOS2(s_os2), .CLKOS3(), .LOCK(s_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4)
  ) pll_e (
    .CLKI(clk_osc), .CLKFB(e_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(e_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(e_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Feedback taken from CLKOS
  wire f_op, f_os, f_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3)
  ) pll_f (
    .CLKI(clk_osc), .CLKFB(f_os), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(f_op), .CLKOS(f_os), .CLKOS2(), .CLKOS3(), .LOCK(f_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge counters
  integer n_f_op = 0, n_timing = 0, n_t_op = 0, n_t_os = 0, n_s_op = 0, n_s_os = 0, n_s_os2 = 0, n_e_op = 0;
  always @(posedge clk_timing) n_timing = n_timing + 1;
  always @(posedge t_op)  n_t_op  = n_t_op + 1;
  always @(posedge t_os)  n_t_os  = n_t_os + 1;
  always @(posedge s_op)  n_s_op  = n_s_op + 1;
  always @(posedge s_os)  n_s_os  = n_s_os + 1;
  always @(posedge s_os2) n_s_os2 = n_s_os2 + 1;
  always @(posedge e_op)  n_e_op  = n_e_op + 1;
  always @(posedge f_op)  n_f_op  = n_f_op + 1;

  task expect_count(input [8*8-1:0] name, input integer got, input integer want);
    if (got < want - 1 || got > want + 1) begin
      $display("FAIL %0s: %0d rising edges, expected %0d", name, got, want);
      errors = errors + 1;
    end
  endtask

  integer start_f_op, start_timing, start_t_op, start_t_os, start_s_op, start_s_os, start_s_os2, start_e_op;

  task snapshot;
    begin
      start_f_op = n_f_op; start_timing = n_timing; start_t_op = n_t_op; start_t_os = n_t_os;
      start_s_op = n_s_op; start_s_os = n_s_os; start_s_os2 = n_s_os2; start_e_op = n_e_op;
    end
  endtask

  realtime edge_in, edge_out;

  initial begin
    // Lock takes 34 detector periods, 6.8 us for PLL E
    #8000;
    if (!(t_lock && s_lock && e_lock)) begin
      $display("FAIL lock: T %b S %b E %b after 8 us", t_lock, s_lock, e_lock);
      errors = errors + 1;
    end

    // Ratios over 1 us
    snapshot;
    #1000;
    expect_count("t_op",  n_t_op  - start_t_op,  250);
    expect_count("t_os",  n_t_os  - start_t_os,  125);
    expect_count("s_op",  n_s_op  - start_s_op,  250);
    expect_count("s_os",  n_s_os  - start_s_os,  125);
    expect_count("s_os2", n_s_os2 - start_s_os2, 100);
    expect_count("e_op",  n_e_op  - start_e_op,  90);
    expect_count("f_op",  n_f_op  - start_f_op,  250);

    // Zero phase: CLKOS rises with CLKI
    @(posedge clk_timing) edge_in = $realtime;
    @(posedge t_os) edge_out = $realtime;
    if (edge_out - edge_in > 0.001 && edge_out - edge_in < 7.999) begin
      $display("FAIL phase: CLKOS rises %0.3f ns after CLKI", edge_out - edge_in);
      errors = errors + 1;
    end

    // Drift of 0.1 % a step keeps lock and is followed
    repeat (5) begin
      timing_half = timing_half * 1.001;
      #500;
    end
    snapshot;
    #2000;
    if (!t_lock) begin
      $display("FAIL drift: lock lost");
      errors = errors + 1;
    end
    expect_count("drift", n_t_os - start_t_os, n_timing - start_timing);

    // Reference stops
    timing_on = 1'b0;
    #100;
    if (t_lock) begin
      $display("FAIL loss: LOCK still high 100 ns after the reference stopped");
      errors = errors + 1;
    end
    snapshot;
    #200;
    if (n_t_op != start_t_op || n_t_os != start_t_os) begin
      $display("FAIL loss: outputs still toggle without a reference");
      errors = errors + 1;
    end
    if (!s_lock || n_s_op == start_s_op) begin
      $display("FAIL loss: PLL S affected");
      errors = errors + 1;
    end

    // Reference returns
    timing_half = 4.0;
    timing_on = 1'b1;
    #1000;
    if (!t_lock) begin
      $display("FAIL relock: no lock 1 us after the reference returned");
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_pll");
    else $display("FAIL tb_pll: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
