// Register blocks and resets of the Ethernet testbench

`default_nettype none

/* verilator coverage_off */

// Reset asserted at once and released after two edges of its clock
module tb_reset_sync (
  input  wire logic clk,
  input  wire logic reset_in,
  output logic      reset_out
);
  logic [1:0] chain = 2'b11;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= 2'b11;
    else          chain <= {chain[0], 1'b0};

  assign reset_out = chain[1];
endmodule

// A small register block behind a local register port. Offsets:
//   0x00 SCRATCH  RW, reset 0x5C000000 | ID
//   0x04 TOTAL    a write adds its data, a read returns the sum
//   0x08 DELAY    cycles before 0x0C answers
//   0x0C SLOW     RW, answered after DELAY cycles
//   0x10 FAULT    always answers an error
//   0x14 SERVED   R, requests taken since reset
// Every other offset answers an error.
module tb_register_block #(
  parameter logic [7:0] ID = 8'h00
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error
);
  logic [31:0] scratch, total, delay, slow, served;
  logic        busy;
  int          countdown;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // Log of requests taken, read by the bench
  int          log_count = 0;
  logic [31:0] log_data [$];
  longint      log_time [$];
  int          protocol_errors = 0;
  logic        valid_last = 1'b0;

  function automatic void answer(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    csr_ready <= 1'b1;
    csr_error <= 1'b0;
    csr_rdata <= '0;
    case (addr)
      16'h00: if (write) scratch <= wdata; else csr_rdata <= scratch;
      16'h04: if (write) total <= total + wdata; else csr_rdata <= total;
      16'h08: if (write) delay <= wdata; else csr_rdata <= delay;
      16'h0C: if (write) slow <= wdata; else csr_rdata <= slow;
      16'h14: if (write) csr_error <= 1'b1; else csr_rdata <= served;
      default: csr_error <= 1'b1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    csr_ready <= 1'b0;
    if (rst) begin
      scratch <= 32'h5C00_0000 | 32'(ID);
      total <= '0;
      delay <= '0;
      slow <= '0;
      served <= '0;
      busy <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      if (csr_valid) begin
        if (busy || valid_last) protocol_errors++;
        log_data.push_back(csr_wdata);
        log_time.push_back($time);
        log_count++;
        served <= served + 1;
        if (csr_addr == 16'h0C && delay > 1) begin
          busy <= 1'b1;
          countdown = int'(delay) - 1;
          held_write <= csr_write;
          held_addr <= csr_addr;
          held_wdata <= csr_wdata;
        end else
          answer(csr_write, csr_addr, csr_wdata);
      end else if (busy) begin
        if (csr_addr != held_addr || csr_write != held_write || csr_wdata != held_wdata)
          protocol_errors++;
        countdown--;
        if (countdown <= 0) begin
          busy <= 1'b0;
          answer(held_write, held_addr, held_wdata);
        end
      end
    end
    valid_last <= csr_valid && !rst;
  end
endmodule

// The spy buffer's readout registers in clk_sdram and its readout FIFO in
// clk_eth. An accepted READOUT_LENGTH queues the words of the range, each
// {tag, word}, at one word every PACE clk_eth cycles while the FIFO has room.
// A write with bit 31 set takes the next of the tags 8 to 15, as the spy
// buffer chooses them, and the answer carries the tag and the length.
module tb_spy_model (
  input  wire logic        clk_sdram,
  input  wire logic        rst_sdram,
  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  input  wire logic        clk_eth,
  input  wire logic        rst_eth,
  output logic             readout_valid,
  output logic      [35:0] readout_data,
  input  wire logic        readout_ready,
  output logic      [9:0]  readout_count
);
  logic [31:0] address = '0, length = '0;
  int          pace = 3;
  int          stall_after = -1;
  int          stale_words = 0;
  int          produced = 0;
  int          pace_count = 0;

  // Range in progress
  bit          active = 1'b0;
  int          next_word = 0, words_left = 0;
  logic [3:0]  tag = '0;
  logic [35:0] fifo [$];

  // Last of the tags 8 to 15 taken, kept through every reset. It starts at
  // 0, so the first UDP readout takes tag 9, as in the spy buffer.
  logic [2:0]  udp_count = '0;

  function automatic logic [31:0] word_at(int byte_address);
    logic [31:0] h;
    h = byte_address * 32'h2545F491 + 32'h9E3779B9;
    return h ^ (h >> 15);
  endfunction

  always @(posedge clk_sdram) begin
    csr_ready <= 1'b0;
    if (rst_sdram) begin
      address <= '0;
      length <= '0;
      active = 1'b0;
      words_left = 0;
    end else if (csr_valid) begin
      csr_ready <= 1'b1;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      case (csr_addr)
        16'h18: if (csr_write) address <= csr_wdata; else csr_rdata <= address;
        16'h1C:
          if (!csr_write)
            csr_rdata <= {tag, 2'b00, 26'(words_left * 4)};
          else if (csr_wdata[25:0] == 0 || csr_wdata[1:0] != 0 || csr_wdata[25:0] > 26'h200_0000 ||
                   csr_wdata[27:26] != 0)
            csr_error <= 1'b1;
          else begin
            if (csr_wdata[31]) begin
              udp_count = udp_count + 3'd1;
              tag = {1'b1, udp_count};
            end else
              tag = csr_wdata[31:28];
            csr_rdata <= {tag, 2'b00, csr_wdata[25:0]};
            length <= csr_wdata;
            next_word = int'(address[24:2]);
            words_left = int'(csr_wdata[25:2]);
            active = 1'b1;
            produced = 0;
            for (int i = 0; i < stale_words; i++)
              fifo.push_back({tag ^ 4'h8, 32'hBAD0_0000 + 32'(i)});
          end
        default: csr_error <= 1'b1;
      endcase
    end
  end

  // Producer and FIFO, clk_eth
  always @(posedge clk_eth) begin
    if (rst_eth) begin
      fifo.delete();
      pace_count = 0;
    end else begin
      if (readout_valid && readout_ready) void'(fifo.pop_front());
      pace_count++;
      if (active && words_left > 0 && fifo.size() < 512 && pace_count >= pace &&
          (stall_after < 0 || produced < stall_after)) begin
        fifo.push_back({tag, word_at((next_word % (1 << 23)) * 4)});
        next_word = next_word + 1;
        words_left = words_left - 1;
        produced++;
        pace_count = 0;
      end
    end
    readout_valid <= fifo.size() > 0;
    readout_data <= fifo.size() > 0 ? fifo[0] : '0;
    readout_count <= 10'(fifo.size());
  end

  initial begin
    readout_valid = 1'b0;
    readout_data = '0;
    readout_count = '0;
  end
endmodule

/* verilator coverage_on */
