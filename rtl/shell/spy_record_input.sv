// Spy source in clk_eng: copies of the merger's record words. Whether a
// record goes into the FIFO is decided at its first word, from the room left
// for a record of the largest size, so only whole records are written. A
// record that finds no room, or loses a word to a FIFO flush, is dropped and
// counted. The merger is never stalled.

`default_nettype none

module spy_record_input #(
  parameter int FIFO_LOG2        = 10,
  parameter int MAX_RECORD_WORDS = 67
) (
  input  wire logic                 clk_eng,
  input  wire logic                 rst_eng,

  input  wire logic                 record_valid,
  input  wire logic [31:0]          record_data,
  input  wire logic                 record_last,

  input  wire logic                 enable,

  output logic                      fifo_valid,
  output logic      [31:0]          fifo_data,
  input  wire logic                 fifo_ready,
  input  wire logic [FIFO_LOG2:0]   fifo_count,

  output logic      [7:0]           dropped_gray
);

  // The FIFO level trails its own writes by up to two words
  localparam int Room = MAX_RECORD_WORDS + 2;

  logic at_start, keeping;

  wire room     = 32'(fifo_count) + 32'(Room) <= 32'(2 ** FIFO_LOG2);
  wire take     = at_start ? enable && fifo_ready && room : keeping;
  wire lost     = take && !fifo_ready;
  wire refused  = record_valid && at_start && !take;

  assign fifo_valid = record_valid && take;
  assign fifo_data  = record_data;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      at_start <= 1'b1;
      keeping  <= 1'b0;
    end else if (record_valid) begin
      at_start <= record_last;
      keeping  <= take && !lost && !record_last;
    end
  end

  // Dropped records, a free-running gray count for the crossing. It has no
  // reset, so a clk_eng reset never looks like a jump to the reader.
  logic [7:0] dropped;

  initial begin
    dropped      = '0;
    dropped_gray = '0;
  end

  always_ff @(posedge clk_eng) begin
    if ((record_valid && lost) || refused)
      dropped <= dropped + 1'b1;
    dropped_gray <= dropped ^ (dropped >> 1);
  end

endmodule

`default_nettype wire
