// Registers of one hit lane in clk_exp. The lane's event counts arrive as
// small gray codes, and their 16-bit totals live in a distributed RAM. One
// counter is visited each cycle in turn: its word is read, and the total plus
// what the count gained since the last visit is written back in the same
// cycle.

`default_nettype none

module lane_registers #(
  parameter int COUNTERS   = 6,
  parameter int EVENT_BITS = 3,
  parameter int WIDTHS [COUNTERS] = '{3, 3, 1, 1, 2, 1}
) (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,

  output logic             enable,
  output logic             track_enable,
  output logic             retrain_toggle,

  input  wire logic [COUNTERS*EVENT_BITS-1:0] event_gray,
  input  wire logic [6:0]  tap_gray,
  input  wire logic        sweeping,
  input  wire logic        trained,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  localparam logic [15:0] REG_CONTROL = 16'h00;
  localparam logic [15:0] REG_STATUS  = 16'h04;
  localparam logic [15:0] REG_COUNT0  = 16'h20;
  localparam int          WORD_BITS   = 16 + EVENT_BITS;

  function automatic logic [EVENT_BITS-1:0] event_binary(input logic [EVENT_BITS-1:0] gray);
    logic [EVENT_BITS-1:0] bin;
    bin[EVENT_BITS-1] = gray[EVENT_BITS-1];
    for (int i = EVENT_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  function automatic logic [6:0] tap_binary(input logic [6:0] gray);
    logic [6:0] bin;
    for (int i = 0; i < 7; i++)
      bin[i] = ^(gray >> i);
    return bin;
  endfunction

  // Register port decode
  logic       request, control_address, status_address, count_address;
  logic       read_count, read_control;
  logic [2:0] count_index;
  logic       wdata_unused;

  assign request         = csr_valid && !csr_ready;
  assign count_index     = csr_addr[4:2];
  assign control_address = csr_addr == REG_CONTROL;
  assign status_address  = csr_addr == REG_STATUS;
  assign count_address   = csr_addr[15:5] == REG_COUNT0[15:5] && csr_addr[1:0] == 2'b00
                        && count_index < 3'(COUNTERS);
  assign wdata_unused    = ^{csr_wdata[31:9], csr_wdata[7:2]};

  // Counter totals. Each word holds {total, count at the last visit}. A
  // visit reads the word and writes back the total plus the gain at the end
  // of the same cycle. The answer cycle of a register read takes the RAM's
  // only read port: the request points the visit at the register's word and
  // saves the next visit, which follows the answer.
  //
  // Only the lower eight words are written, so the upper eight keep their
  // power-up zeros. Until every counter has been visited once after rst_exp
  // the totals are read from there.
  logic [WORD_BITS-1:0]  totals [16];
  logic                  unprimed, visiting;
  logic [2:0]            visit, visit_next, visit_saved;
  logic [WORD_BITS-1:0]  word;
  logic [EVENT_BITS-1:0] gray, now, mask, width_mask, gain;

  initial begin
    for (int i = 0; i < 16; i++)
      totals[i] = '0;
  end

  assign visiting = !csr_ready;

  always_comb begin
    if (rst_exp)
      visit_next = '0;
    else if (request)
      visit_next = count_index;
    else if (csr_ready)
      visit_next = visit_saved;
    else
      visit_next = visit + 1'b1;
  end

  // The count and the width of the next visit are taken a cycle ahead. An
  // answer cycle makes no visit, so what a request selects here is never used.
  // Narrow counts are zero-extended, and their gain is taken modulo their
  // width.
  logic [2:0] visit_ahead;
  assign visit_ahead = rst_exp ? '0 : csr_ready ? visit_saved : visit + 1'b1;

  always_comb begin
    gray       = '0;
    width_mask = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (visit_ahead == 3'(i)) begin
        gray       = event_gray[i*EVENT_BITS +: EVENT_BITS];
        width_mask = EVENT_BITS'((1 << WIDTHS[i]) - 1);
      end
    end
  end

  assign word = totals[{unprimed, visit}];
  assign gain = (now - word[EVENT_BITS-1:0]) & mask;

  always_ff @(posedge clk_exp) begin
    if (visiting)
      totals[{1'b0, visit}] <= {word[WORD_BITS-1:EVENT_BITS] + 16'(gain), now};
  end

  // Kept inverted, because it is the RAM's upper address bit
  logic primed_next;
  assign primed_next = !rst_exp && (!unprimed || (visiting && visit == 3'd7));

  initial unprimed = 1'b1;

  always_ff @(posedge clk_exp) begin
    visit    <= visit_next;
    now      <= event_binary(gray);
    mask     <= primed_next ? width_mask : '0;
    unprimed <= !primed_next;
    if (request)
      visit_saved <= visit + 1'b1;
  end

  // Register port. The retrain toggle keeps its value through rst_exp,
  // because a change of it starts a sweep in sclk; a request seen while
  // rst_exp is high does not change it.
  initial retrain_toggle = 1'b0;

  always_ff @(posedge clk_exp) begin
    if (!rst_exp && request && csr_write && control_address && csr_wdata[8])
      retrain_toggle <= !retrain_toggle;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      enable       <= 1'b1;
      track_enable <= 1'b1;
      csr_ready    <= 1'b0;
      csr_error    <= 1'b0;
      read_count   <= 1'b0;
      read_control <= 1'b0;
    end else begin
      csr_ready <= request;
      csr_error <= request && !(control_address || (!csr_write && (status_address || count_address)));
      if (request && csr_write && control_address) begin
        enable       <= csr_wdata[0];
        track_enable <= csr_wdata[1];
      end
      if (request) begin
        read_count   <= count_address;
        read_control <= control_address;
      end
    end
  end

  // Read data in the answer cycle, a counter straight from the RAM
  always_comb begin
    if (read_count)
      csr_rdata = {16'b0, word[WORD_BITS-1:EVENT_BITS]};
    else if (read_control)
      csr_rdata = {30'b0, track_enable, enable};
    else
      csr_rdata = {17'b0, tap_binary(tap_gray), 6'b0, sweeping, trained};
  end

endmodule

`default_nettype wire
