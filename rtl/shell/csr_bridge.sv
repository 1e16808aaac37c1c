// Register bus bridge from clk_eth into one clock domain, for the blocks
// BLOCK_FIRST to BLOCK_LAST (address bits 23:16). A claimed request crosses
// in a handshake word, the block's answer comes back in
// another, and each carries a tag bit so that an answer which arrives after
// its time-out is recognized and dropped. The bridge answers an error at once
// when the block's domain is in reset, its clock has stopped or a word is still
// in flight, so the bus never waits on a dead domain.

`default_nettype none

module csr_bridge #(
  parameter logic [7:0] BLOCK_FIRST = 8'h01,
  parameter logic [7:0] BLOCK_LAST  = BLOCK_FIRST,
  parameter int         TIMEOUT     = 1024,
  parameter int         ALIVE_LIMIT = 16
) (
  // The handshake cells clear asynchronously while this module resets
  // synchronously, so both resets feed both kinds of flop.
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic        bus_start,
  input  wire logic        bus_write,
  input  wire logic [23:0] bus_address,
  input  wire logic [31:0] bus_wdata,
  output logic             bus_claim,
  output logic             bus_done,
  output logic             bus_error,
  output logic      [31:0] bus_rdata,

  input  wire logic        clk_block,
  input  wire logic        rst_block,
  /* verilator lint_on SYNCASYNCNET */
  output logic             csr_valid,
  output logic             csr_write,
  output logic      [7:0]  csr_block,
  output logic      [15:0] csr_addr,
  output logic      [31:0] csr_wdata,
  input  wire logic        csr_ready,
  input  wire logic [31:0] csr_rdata,
  input  wire logic        csr_error
);

  localparam int RequestBits = 1 + 1 + 8 + 16 + 32;
  localparam int AnswerBits  = 1 + 1 + 32;

  // ---------------------------------------------------------------- clk_block

  // Free-running, so the toggle shows the clock even while the block is in reset
  logic [2:0] alive_count;

  initial alive_count = '0;

  always_ff @(posedge clk_block)
    alive_count <= alive_count + 1'b1;

  logic                   request_valid_b, request_ready_b;
  logic [RequestBits-1:0] request_b;
  logic                   answer_valid_b, answer_ready_b;
  logic [AnswerBits-1:0]  answer_b;
  logic                   tag_b;

  typedef enum logic [1:0] {BlockIdle, BlockBusy, BlockAnswer} block_state_t;

  block_state_t block_state;

  // The request stays in the crossing until its answer leaves, so the block
  // reads it from there
  assign {tag_b, csr_write, csr_block, csr_addr, csr_wdata} = request_b;
  assign answer_valid_b  = block_state == BlockAnswer;
  assign request_ready_b = answer_valid_b && answer_ready_b;

  always_ff @(posedge clk_block) begin
    if (rst_block) begin
      block_state <= BlockIdle;
      csr_valid   <= 1'b0;
    end else begin
      csr_valid <= 1'b0;
      case (block_state)
        BlockIdle: begin
          if (request_valid_b) begin
            csr_valid   <= 1'b1;
            block_state <= BlockBusy;
          end
        end

        BlockBusy: begin
          if (csr_ready) begin
            answer_b    <= {tag_b, csr_error, csr_rdata};
            block_state <= BlockAnswer;
          end
        end

        BlockAnswer: begin
          if (answer_ready_b)
            block_state <= BlockIdle;
        end

        default: block_state <= BlockIdle;
      endcase
    end
  end

  // ---------------------------------------------------------------- crossings

  logic                   request_valid_e, request_ready_e;
  logic [RequestBits-1:0] request_e;
  logic                   answer_valid_e;
  logic [AnswerBits-1:0]  answer_e;

  handshake_word #(.WIDTH(RequestBits)) request_crossing (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_valid(request_valid_e),
    .src_data(request_e), .src_ready(request_ready_e),
    .dst_clk(clk_block), .dst_rst(rst_block), .dst_valid(request_valid_b),
    .dst_data(request_b), .dst_ready(request_ready_b)
  );

  handshake_word #(.WIDTH(AnswerBits)) answer_crossing (
    .src_clk(clk_block), .src_rst(rst_block), .src_valid(answer_valid_b),
    .src_data(answer_b), .src_ready(answer_ready_b),
    .dst_clk(clk_eth), .dst_rst(rst_eth), .dst_valid(answer_valid_e),
    .dst_data(answer_e), .dst_ready(1'b1)
  );

  logic block_in_reset, alive_bit;

  sync_bits #(.WIDTH(2)) status_crossing (
    .clk (clk_eth),
    .d   ({rst_block, alive_count[2]}),
    .q   ({block_in_reset, alive_bit})
  );

  // ---------------------------------------------------------------- clk_eth

  logic                           alive_last, block_alive;
  logic [$clog2(ALIVE_LIMIT)-1:0] still_cycles;

  always_ff @(posedge clk_eth) begin
    alive_last <= alive_bit;
    if (alive_bit != alive_last)
      still_cycles <= '0;
    else if (block_alive)
      still_cycles <= still_cycles + 1'b1;
  end

  assign block_alive = still_cycles != $clog2(ALIVE_LIMIT)'(ALIVE_LIMIT - 1);

  // The tag has no reset, so an answer still in flight across a clk_eth reset
  // cannot match the next request
  logic                       tag_e;
  logic                       waiting, in_flight;
  logic [$clog2(TIMEOUT)-1:0] timer;

  initial tag_e = 1'b0;

  wire usable = !block_in_reset && block_alive;
  wire sent   = request_valid_e && request_ready_e;
  wire echoed = answer_valid_e && answer_e[AnswerBits-1] == tag_e;

  assign bus_claim       = bus_address[23:16] >= BLOCK_FIRST && bus_address[23:16] <= BLOCK_LAST;
  assign request_valid_e = bus_start && bus_claim && !waiting && !in_flight && usable;
  assign request_e       = {~tag_e, bus_write, bus_address, bus_wdata};

  always_ff @(posedge clk_eth) begin
    if (sent)
      tag_e <= ~tag_e;
  end

  // A word stays in flight from its send until its answer returns, also past
  // a time-out, so that no request queues behind a block that is still busy.
  // A block reset drops the word.
  always_ff @(posedge clk_eth) begin
    if (rst_eth || block_in_reset || echoed)
      in_flight <= 1'b0;
    else if (sent)
      in_flight <= 1'b1;
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      waiting   <= 1'b0;
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;

      if (!waiting) begin
        if (bus_start && bus_claim) begin
          if (usable && !in_flight && request_ready_e) begin
            waiting <= 1'b1;
            timer   <= '0;
          end else begin
            bus_done  <= 1'b1;
            bus_error <= 1'b1;
          end
        end
      end else begin
        timer <= timer + 1'b1;
        if (echoed) begin
          waiting   <= 1'b0;
          bus_done  <= 1'b1;
          bus_error <= answer_e[32];
          bus_rdata <= answer_e[31:0];
        end else if (!usable || timer == $clog2(TIMEOUT)'(TIMEOUT - 1)) begin
          waiting   <= 1'b0;
          bus_done  <= 1'b1;
          bus_error <= 1'b1;
        end
      end
    end
  end

endmodule

`default_nettype wire
