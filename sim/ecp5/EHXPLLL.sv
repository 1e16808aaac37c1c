// PLL, simulation model
// The model locks after LOCK_CYCLES phase-detector periods (CLKI / CLKI_DIV)
// within 0.5 % of each other, then fits CLKFB_DIV times the feedback divider
// VCO cycles into each detector period, so the outputs stay phase locked to
// CLKI and follow a drifting reference. Output phase comes from CPHASE - (DIV - 1)
// and FPHASE in half VCO cycles. Two detector periods without an edge drop LOCK
// and stop every output low. CLKFB and the dynamic phase inputs are not used.

// The port and parameter lists follow the Yosys ECP5 cell library, so some stay unused.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// Delays come from the measured reference period.
/* verilator lint_off ZERODLY */
// The VCO is event code with blocking assignments on purpose.
/* verilator lint_off BLKSEQ */

`timescale 1ns / 1ps
`default_nettype none

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  localparam integer LOCK_CYCLES = 32;

  // String parameters of different lengths compare zero-extended
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */
  localparam integer HALF_TICKS = 2 * CLKFB_DIV * FEEDBACK_DIV;

  function integer phase_ticks(input integer divider, input integer cphase, input integer fphase);
    integer ticks;
    begin
      ticks = 2 * (cphase - (divider - 1)) + (fphase + 2) / 4;
      phase_ticks = ((ticks % (2 * divider)) + 2 * divider) % (2 * divider);
    end
  endfunction

  localparam [63:0] PHASE_OP  = 64'(phase_ticks(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
  localparam [63:0] PHASE_OS  = 64'(phase_ticks(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
  localparam [63:0] PHASE_OS2 = 64'(phase_ticks(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
  localparam [63:0] PHASE_OS3 = 64'(phase_ticks(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));

  realtime last_edge;
  realtime period;
  integer  reference_count;
  integer  stable;
  integer  generation;
  reg      locked;
  reg      have_edge;
  reg [63:0] tick;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  function level(input [63:0] count, input [63:0] phase, input [63:0] divider);
    level = ((count + 2 * divider - phase) % (2 * divider)) < divider;
  endfunction

  task update_outputs;
    begin
      CLKOP  = locked && CLKOP_ENABLE  == "ENABLED" && ENCLKOP  !== 1'b0 && level(tick, PHASE_OP,  64'(CLKOP_DIV));
      CLKOS  = locked && CLKOS_ENABLE  == "ENABLED" && ENCLKOS  !== 1'b0 && level(tick, PHASE_OS,  64'(CLKOS_DIV));
      CLKOS2 = locked && CLKOS2_ENABLE == "ENABLED" && ENCLKOS2 !== 1'b0 && level(tick, PHASE_OS2, 64'(CLKOS2_DIV));
      CLKOS3 = locked && CLKOS3_ENABLE == "ENABLED" && ENCLKOS3 !== 1'b0 && level(tick, PHASE_OS3, 64'(CLKOS3_DIV));
      LOCK   = locked;
    end
  endtask

  task unlock;
    begin
      locked     = 1'b0;
      have_edge  = 1'b0;
      stable     = 0;
      generation = generation + 1;
      tick       = 64'd0;
      update_outputs;
    end
  endtask

  initial begin
    reference_count = 0;
    generation      = 0;
    period          = 0.0;
    last_edge       = 0.0;
    unlock;
  end

  always @(posedge RST or posedge STDBY)
    unlock;

  // Phase detector edge
  always @(posedge CLKI)
    if (RST !== 1'b1 && STDBY !== 1'b1) begin
      reference_count = reference_count + 1;
      if (reference_count >= CLKI_DIV) begin
        reference_count = 0;
        if (have_edge) begin
          if (period > 0.0 && ($realtime - last_edge) < 1.005 * period &&
              ($realtime - last_edge) > 0.995 * period)
            stable = stable + 1;
          else
            stable = 0;
          period = $realtime - last_edge;
        end
        last_edge = $realtime;
        have_edge = 1'b1;

        if (!locked && stable >= LOCK_CYCLES) begin
          locked = 1'b1;
          tick   = 64'd0;
        end
        if (locked) begin
          generation = generation + 1;
          fork
            run_vco(generation, period);
          join_none
        end
      end
    end

  // Half VCO cycles of one detector period, then a watch for the next edge
  task automatic run_vco(input integer owner, input realtime span);
    integer index;
    realtime half;
    begin
      half = span / HALF_TICKS;
      for (index = 0; index < HALF_TICKS && owner == generation; index = index + 1) begin
        update_outputs;
        tick = tick + 64'd1;
        if (index < HALF_TICKS - 1) #(half);
      end
      if (owner == generation) begin
        #(half + span);
        if (owner == generation) unlock;
      end
    end
  endtask

endmodule

`default_nettype wire
