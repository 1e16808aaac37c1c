// System register block: identity, scratch, soft resets, clock and reset
// status, and the Ethernet counters

`default_nettype none

module csr_system #(
  parameter logic [31:0] VERSION      = 32'h0001_0000,
  parameter int          RESET_DELAY  = 16384,
  parameter int          RESET_CYCLES = 16
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  input  wire logic        variant,

  input  wire logic        lock_t,
  input  wire logic        lock_s,
  input  wire logic        lock_e,
  input  wire logic        tclk_lost,
  input  wire logic        rst_exp,
  input  wire logic        rst_sclk_l,
  input  wire logic        rst_sclk_r,
  input  wire logic        rst_eng,
  input  wire logic        rst_out,
  input  wire logic        rst_sdram,

  output logic             soft_reset_exp,
  output logic             soft_reset_sclk_l,
  output logic             soft_reset_sclk_r,
  output logic             soft_reset_eng,
  output logic             soft_reset_out,
  output logic             soft_reset_sdram,
  output logic             soft_reset_eth,
  output logic             soft_reset_eth_rx,

  input  wire logic        event_frame_in,
  input  wire logic        event_frame_out,
  input  wire logic        event_fcs_error,
  input  wire logic        event_dropped,
  input  wire logic        event_arp,
  input  wire logic        event_echo,
  input  wire logic        event_request,
  input  wire logic        event_repeat,
  input  wire logic        event_bad_request,
  input  wire logic        event_readout_frame,
  input  wire logic        event_underrun
);

  localparam logic [31:0] IdBase = 32'h0C07E000;
  localparam int Counters = 11;
  localparam int TimerBits = $clog2(RESET_DELAY + RESET_CYCLES + 1);

  localparam logic [15:0] AddrId           = 16'h0000;
  localparam logic [15:0] AddrVersion      = 16'h0004;
  localparam logic [15:0] AddrVariant      = 16'h0008;
  localparam logic [15:0] AddrScratch      = 16'h000C;
  localparam logic [15:0] AddrSoftReset    = 16'h0010;
  localparam logic [15:0] AddrStatus       = 16'h0014;
  localparam logic [15:0] AddrCountersBase = 16'h0040;

  // Status
  logic [9:0] status_sync;

  sync_bits #(.WIDTH(10)) status_crossing (
    .clk (clk_eth),
    .d   ({rst_sdram, rst_out, rst_eng, rst_sclk_r, rst_sclk_l, rst_exp,
           tclk_lost, lock_e, lock_s, lock_t}),
    .q   (status_sync)
  );

  wire [31:0] status_word = {18'b0, status_sync[9:4], 4'b0, !status_sync[3], status_sync[2:0]};

  // Counters
  wire [Counters-1:0] events = {event_underrun, event_readout_frame, event_bad_request,
                                event_repeat, event_request, event_echo, event_arp,
                                event_dropped, event_fcs_error, event_frame_out, event_frame_in};

  wire [3:0]  counter_index   = csr_addr[5:2];
  wire        counter_address = csr_addr[15:6] == AddrCountersBase[15:6] && counter_index < 4'(Counters);
  logic       counter_done, counter_cleared;
  logic [31:0] counter_value;

  csr_counters #(.COUNTERS(Counters)) counters (
    .clk(clk_eth), .rst(rst_eth), .events,
    .read(csr_valid && !csr_write && counter_address),
    .clear(csr_valid && csr_write && counter_address),
    .index(counter_index), .read_done(counter_done), .read_data(counter_value),
    .read_cleared(counter_cleared)
  );

  // The clk_eth soft reset waits RESET_DELAY cycles, so that the reply to the
  // request that set it leaves first. Its timer has no reset because the reset
  // it starts would otherwise cut it short.
  logic [TimerBits-1:0] eth_timer;
  logic                 eth_reset_request;

  initial begin
    eth_timer      = '0;
    soft_reset_eth = 1'b0;
  end

  always_ff @(posedge clk_eth) begin
    if (eth_timer != '0)
      eth_timer <= (eth_timer == TimerBits'(RESET_DELAY + RESET_CYCLES)) ? '0 : eth_timer + 1'b1;
    else if (eth_reset_request)
      eth_timer <= TimerBits'(1);
    soft_reset_eth <= eth_timer > TimerBits'(RESET_DELAY);
  end

  assign soft_reset_eth_rx = soft_reset_eth;

  // Registers
  logic [31:0] scratch;
  logic [5:0]  soft_resets;

  assign {soft_reset_sdram, soft_reset_out, soft_reset_eng,
          soft_reset_sclk_r, soft_reset_sclk_l, soft_reset_exp} = soft_resets;

  wire unused_address = &{1'b0, csr_addr[1:0]};

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      scratch           <= '0;
      soft_resets       <= '0;
      eth_reset_request <= 1'b0;
      csr_ready         <= 1'b0;
      csr_error         <= 1'b0;
      csr_rdata         <= '0;
    end else begin
      eth_reset_request <= 1'b0;
      csr_ready         <= (csr_valid && !(counter_address && !csr_write)) || counter_done;
      if (counter_done) begin
        csr_error <= 1'b0;
        csr_rdata <= counter_value;
      end
      if (csr_valid) begin
        csr_error <= 1'b0;
        csr_rdata <= '0;
        case ({csr_addr[15:2], 2'b00})
          AddrId:        if (csr_write) csr_error <= 1'b1;
                         else csr_rdata <= IdBase | {31'b0, variant};
          AddrVersion:   if (csr_write) csr_error <= 1'b1;
                         else csr_rdata <= VERSION;
          AddrVariant:   if (csr_write) csr_error <= 1'b1;
                         else csr_rdata <= {31'b0, variant};
          AddrScratch:   if (csr_write) scratch <= csr_wdata;
                         else csr_rdata <= scratch;
          AddrSoftReset: if (csr_write) begin
                           soft_resets       <= csr_wdata[5:0];
                           eth_reset_request <= csr_wdata[6];
                         end else begin
                           csr_rdata <= {25'b0, eth_timer != '0, soft_resets};
                         end
          AddrStatus:    if (csr_write) csr_error <= 1'b1;
                         else csr_rdata <= status_word;
          default: begin
            if (!counter_address)
              csr_error <= 1'b1;
          end
        endcase
      end

      // A counter that waits for its clear reads as zero
      if (counter_done && counter_cleared)
        csr_rdata <= '0;
    end
  end

endmodule

`default_nettype wire
