// Moves one word at a time between two clocks with a toggle request and a
// toggle acknowledge. The toggle flops have no reset, so a reset on either
// side can never fake a toggle. A reset on the destination side drops a word
// in flight, while a word already sent when the source resets is delivered.

`default_nettype none

module handshake_word #(
  parameter int WIDTH = 32
) (
  input  wire logic             src_clk,
  input  wire logic             src_rst,
  input  wire logic             src_valid,
  input  wire logic [WIDTH-1:0] src_data,
  output logic                  src_ready,

  input  wire logic             dst_clk,
  input  wire logic             dst_rst,
  output logic                  dst_valid,
  output logic      [WIDTH-1:0] dst_data,
  input  wire logic             dst_ready
);

  logic             request, request_d;
  logic             acknowledge, acknowledge_s;
  logic             dst_rst_s;
  logic [WIDTH-1:0] word;
  logic             pending;

  initial begin
    request = 1'b0;
    acknowledge = 1'b0;
  end

  // Source side
  sync_bits #(.WIDTH(2)) to_src (
    .clk (src_clk),
    .d   ({acknowledge, dst_rst}),
    .q   ({acknowledge_s, dst_rst_s})
  );

  assign src_ready = ~src_rst & ~dst_rst_s & (request == acknowledge_s);

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      word    <= src_data;
      request <= ~request;
    end
  end

  // Destination side. The word register is stable for at least two
  // destination cycles before the toggle is seen, so it is captured directly.
  sync_bits #(.WIDTH(1)) to_dst (
    .clk (dst_clk),
    .d   (request),
    .q   (request_d)
  );

  // While the destination is in reset, pending stays low and the word is
  // acknowledged and dropped
  always_ff @(posedge dst_clk) begin
    if (request_d != acknowledge && !pending)
      acknowledge <= request_d;
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      pending <= 1'b0;
    end else if (request_d != acknowledge && !pending) begin
      pending  <= 1'b1;
    end else if (dst_ready) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (request_d != acknowledge && !pending)
      dst_data <= word;
  end

  assign dst_valid = pending;

endmodule

`default_nettype wire
