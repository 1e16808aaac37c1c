// Timing-clock monitor
// A divided toggle from clk_exp and the lock of PLL T are watched in clk_eng.
// The clock counts as lost when the toggle stalls for STALL_CYCLES or PLL T
// unlocks, and as back once both have been good for RETURN_CYCLES.

`default_nettype none

module tclk_monitor #(
  parameter int STALL_CYCLES  = 16,
  parameter int RETURN_CYCLES = 90_000
) (
  input  wire logic clk_exp,
  input  wire logic clk_eng,
  input  wire logic rst_eng,
  input  wire logic lock_t,
  output logic      tclk_lost
);

  // The toggle runs outside every reset, because the exp reset is what the
  // monitor drives. Bit 2 of the counter changes every 32 ns, which clk_eng
  // sees at least once in 16 cycles.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] exp_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_exp)
    exp_count <= exp_count + 3'd1;

  logic toggle_sync, lock_sync;

  sync_bits #(.WIDTH(2), .STAGES(2)) sync_toggle (
    .clk(clk_eng), .d({exp_count[2], lock_t}), .q({toggle_sync, lock_sync})
  );

  // Stall detection
  logic                            toggle_last;
  logic [$clog2(STALL_CYCLES):0]   stall_count;
  logic                            stalled;

  always_ff @(posedge clk_eng or posedge rst_eng)
    if (rst_eng) begin
      toggle_last <= 1'b0;
      stall_count <= '0;
      stalled     <= 1'b1;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        stall_count <= '0;
        stalled     <= 1'b0;
      end else if (stall_count == STALL_CYCLES[$clog2(STALL_CYCLES):0] - 1'b1) begin
        stalled     <= 1'b1;
      end else begin
        stall_count <= stall_count + 1'b1;
      end
    end

  // Return qualification
  logic [$clog2(RETURN_CYCLES):0] good_count;

  always_ff @(posedge clk_eng or posedge rst_eng)
    if (rst_eng) begin
      good_count <= '0;
      tclk_lost  <= 1'b1;
    end else if (stalled || !lock_sync) begin
      good_count <= '0;
      tclk_lost  <= 1'b1;
    end else if (good_count == RETURN_CYCLES[$clog2(RETURN_CYCLES):0]) begin
      tclk_lost  <= 1'b0;
    end else begin
      good_count <= good_count + 1'b1;
    end

endmodule

`default_nettype wire
