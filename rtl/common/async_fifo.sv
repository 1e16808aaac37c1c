// Dual-clock first-word-fall-through FIFO with gray-coded pointers.
// A reset on either side flushes both sides through two request and
// acknowledge handshakes, one started by each side. The side in reset never
// clears its own pointer directly: it waits until the other side has stopped
// looking at that pointer, so no side ever sees a pointer jump while running.

`default_nettype none

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  wire logic                  wr_clk,
  input  wire logic                  wr_rst,
  input  wire logic                  wr_valid,
  input  wire logic [WIDTH-1:0]      wr_data,
  output logic                       wr_ready,
  output logic      [DEPTH_LOG2:0]   wr_count,

  input  wire logic                  rd_clk,
  input  wire logic                  rd_rst,
  output logic                       rd_valid,
  output logic      [WIDTH-1:0]      rd_data,
  input  wire logic                  rd_ready,
  output logic      [DEPTH_LOG2:0]   rd_count
);

  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // Write side state
  logic [PTR_BITS-1:0] wr_bin, wr_gray;
  logic                wr_request;
  logic                wr_acknowledge;
  logic                wr_ready_q;
  logic [PTR_BITS-1:0] rd_gray_w;
  logic                rd_request_w, rd_acknowledge_w;

  // Read side state
  logic [PTR_BITS-1:0] rd_bin, rd_gray;
  logic                rd_request;
  logic                rd_acknowledge;
  logic                rd_valid_q;
  logic [PTR_BITS-1:0] wr_gray_r;
  logic                wr_request_r, wr_acknowledge_r;

  // The handshake flops and pointers carry no reset (see the header), so
  // they get a power-up value instead
  initial begin
    wr_bin = '0;
    wr_gray = '0;
    wr_acknowledge = 1'b0;
    rd_bin = '0;
    rd_gray = '0;
    rd_acknowledge = 1'b0;
  end

  // Crossings
  sync_bits #(.WIDTH(PTR_BITS + 2)) rd_to_wr (
    .clk (wr_clk),
    .d   ({rd_gray, rd_request, rd_acknowledge}),
    .q   ({rd_gray_w, rd_request_w, rd_acknowledge_w})
  );

  sync_bits #(.WIDTH(PTR_BITS + 2)) wr_to_rd (
    .clk (rd_clk),
    .d   ({wr_gray, wr_request, wr_acknowledge}),
    .q   ({wr_gray_r, wr_request_r, wr_acknowledge_r})
  );

  // Write side flush
  logic wr_flushing, wr_clear;
  assign wr_flushing = wr_request | rd_acknowledge_w | wr_acknowledge;
  assign wr_clear    = rd_acknowledge_w | wr_acknowledge;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)
      wr_request <= 1'b1;
    else if (rd_acknowledge_w)
      wr_request <= 1'b0;
  end

  always_ff @(posedge wr_clk) begin
    if (rd_request_w)
      wr_acknowledge <= 1'b1;
    else if (rd_gray_w == '0)
      wr_acknowledge <= 1'b0;
  end

  // Write pointer. The pointer one ahead is kept in both codes, so the
  // full flag for the next cycle is a choice between two comparisons.
  logic                wr_take;
  logic [PTR_BITS-1:0] wr_bin_ahead, wr_gray_ahead, rd_full_gray, rd_bin_w;
  assign wr_take      = wr_valid & wr_ready;
  assign rd_full_gray = {~rd_gray_w[PTR_BITS-1:PTR_BITS-2], rd_gray_w[PTR_BITS-3:0]};

  initial begin
    wr_bin_ahead = PTR_BITS'(1);
    wr_gray_ahead = PTR_BITS'(1);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_bin_ahead  <= PTR_BITS'(1);
      wr_gray_ahead <= PTR_BITS'(1);
    end else if (wr_take) begin
      wr_bin        <= wr_bin_ahead;
      wr_gray       <= wr_gray_ahead;
      wr_bin_ahead  <= wr_bin_ahead + 1'b1;
      wr_gray_ahead <= to_gray(wr_bin_ahead + 1'b1);
    end
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)
      wr_ready_q <= 1'b0;
    else
      wr_ready_q <= (wr_take && !wr_clear) ? wr_gray_ahead != rd_full_gray : wr_gray != rd_full_gray;
  end

  assign wr_ready = wr_ready_q & ~wr_flushing;

  // Level, two cycles behind
  always_ff @(posedge wr_clk) begin
    rd_bin_w <= to_binary(rd_gray_w);
    if (wr_flushing)
      wr_count <= '0;
    else
      wr_count <= wr_bin - rd_bin_w;
  end

  // Storage
  logic [DEPTH_LOG2-1:0] read_address;
  logic [PTR_BITS-1:0] rd_bin_ahead, rd_gray_ahead, wr_bin_r;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) storage (
    .wclk  (wr_clk),
    .we    (wr_take),
    .waddr (wr_bin[DEPTH_LOG2-1:0]),
    .wdata (wr_data),
    .rclk  (rd_clk),
    .re    (1'b1),
    .raddr (read_address),
    .rdata (rd_data)
  );

  // Read side flush
  logic rd_flushing, rd_clear;
  assign rd_flushing = rd_request | wr_acknowledge_r | rd_acknowledge;
  assign rd_clear    = wr_acknowledge_r | rd_acknowledge;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      rd_request <= 1'b1;
    else if (wr_acknowledge_r)
      rd_request <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (wr_request_r)
      rd_acknowledge <= 1'b1;
    else if (wr_gray_r == '0)
      rd_acknowledge <= 1'b0;
  end

  // Read pointer. The RAM reads the word at the next pointer every cycle,
  // so rd_data always holds the word at rd_bin.
  logic rd_take;
  assign rd_take     = rd_valid & rd_ready;
  assign read_address = rd_clear ? '0 : rd_take ? rd_bin_ahead[DEPTH_LOG2-1:0] : rd_bin[DEPTH_LOG2-1:0];

  initial begin
    rd_bin_ahead = PTR_BITS'(1);
    rd_gray_ahead = PTR_BITS'(1);
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_bin_ahead  <= PTR_BITS'(1);
      rd_gray_ahead <= PTR_BITS'(1);
    end else if (rd_take) begin
      rd_bin        <= rd_bin_ahead;
      rd_gray       <= rd_gray_ahead;
      rd_bin_ahead  <= rd_bin_ahead + 1'b1;
      rd_gray_ahead <= to_gray(rd_bin_ahead + 1'b1);
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      rd_valid_q <= 1'b0;
    else
      rd_valid_q <= (rd_take && !rd_clear) ? rd_gray_ahead != wr_gray_r : rd_gray != wr_gray_r;
  end

  assign rd_valid = rd_valid_q & ~rd_flushing;

  // Level, two cycles behind
  always_ff @(posedge rd_clk) begin
    wr_bin_r <= to_binary(wr_gray_r);
    if (rd_flushing)
      rd_count <= '0;
    else
      rd_count <= wr_bin_r - rd_bin;
  end

endmodule

`default_nettype wire
