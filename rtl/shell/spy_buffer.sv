// Spy buffer unit: the two source inputs and their FIFOs, the control and
// register block, the SDRAM controller and the readout FIFO to clk_eth

`default_nettype none

module spy_buffer #(
  parameter int RECORD_FIFO_LOG2 = 10,
  parameter int LANE_FIFO_LOG2   = 9,
  parameter int READOUT_LOG2     = 9,
  parameter int FLUSH_CYCLES     = 1024,
  parameter int INIT_CYCLES      = 20000,
  parameter int READ_LATENCY     = 4
) (
  // The FIFOs clear their handshake flags asynchronously while the units
  // here reset synchronously, so every reset feeds both kinds of flop.
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic              clk_eng,
  input  wire logic              rst_eng,
  input  wire logic              record_valid,
  input  wire logic [31:0]       record_data,
  input  wire logic              record_last,

  input  wire logic              clk_exp,
  input  wire logic              rst_exp,
  input  wire logic [15:0]       lane_valid,
  input  wire logic [15:0][33:0] lane_data,

  input  wire logic              clk_sdram,
  input  wire logic              rst_sdram,
  input  wire logic              csr_valid,
  input  wire logic              csr_write,
  input  wire logic [15:0]       csr_addr,
  input  wire logic [31:0]       csr_wdata,
  output logic                   csr_ready,
  output logic      [31:0]       csr_rdata,
  output logic                   csr_error,

  output logic                   sd_cke,
  output logic                   sd_cs_n,
  output logic                   sd_ras_n,
  output logic                   sd_cas_n,
  output logic                   sd_we_n,
  output logic      [1:0]        sd_ba,
  output logic      [12:0]       sd_a,
  output logic      [1:0]        sd_dqm,
  output logic      [15:0]       sd_dq_out,
  output logic                   sd_dq_oe,
  input  wire logic [15:0]       sd_dq_in,

  input  wire logic              clk_eth,
  input  wire logic              rst_eth,
  output logic                   readout_valid,
  output logic      [35:0]       readout_data,
  input  wire logic              readout_ready,
  output logic      [READOUT_LOG2:0] readout_count
  /* verilator lint_on SYNCASYNCNET */
);

  // Control levels into the source domains
  logic records_enable, lanes_enable;
  logic [3:0] lane_select;
  logic records_enable_eng;
  logic lanes_enable_exp;
  logic [3:0] lane_select_exp;

  sync_bits #(.WIDTH(1)) enable_to_eng (
    .clk(clk_eng), .d(records_enable), .q(records_enable_eng)
  );

  // The lane number is held steady whenever the enable is set, and the lane
  // input takes it only while its own copy of the enable is clear
  sync_bits #(.WIDTH(5)) enable_to_exp (
    .clk(clk_exp), .d({lanes_enable, lane_select}), .q({lanes_enable_exp, lane_select_exp})
  );

  // Record source, clk_eng
  logic                      record_fifo_valid, record_fifo_ready;
  logic [31:0]               record_fifo_data;
  logic [RECORD_FIFO_LOG2:0] record_fifo_level;
  logic [7:0]                dropped_gray, dropped_gray_sdram;

  spy_record_input #(.FIFO_LOG2(RECORD_FIFO_LOG2)) record_input (
    .clk_eng, .rst_eng, .record_valid, .record_data, .record_last,
    .enable(records_enable_eng),
    .fifo_valid(record_fifo_valid), .fifo_data(record_fifo_data),
    .fifo_ready(record_fifo_ready), .fifo_count(record_fifo_level),
    .dropped_gray
  );

  logic                      record_out_valid, record_out_ready;
  logic [31:0]               record_out_data;
  logic [RECORD_FIFO_LOG2:0] record_out_count;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(RECORD_FIFO_LOG2)) record_fifo (
    .wr_clk(clk_eng), .wr_rst(rst_eng), .wr_valid(record_fifo_valid),
    .wr_data(record_fifo_data), .wr_ready(record_fifo_ready), .wr_count(record_fifo_level),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_valid(record_out_valid),
    .rd_data(record_out_data), .rd_ready(record_out_ready), .rd_count(record_out_count)
  );

  // Lane source, clk_exp
  logic        lane_fifo_valid, lane_fifo_ready;
  logic [31:0] lane_fifo_data;
  logic [7:0]  overrun_gray, overrun_gray_sdram;

  spy_lane_input lane_input (
    .clk_exp, .rst_exp, .lane_valid, .lane_data,
    .enable(lanes_enable_exp), .lane_select(lane_select_exp),
    .fifo_valid(lane_fifo_valid), .fifo_data(lane_fifo_data), .fifo_ready(lane_fifo_ready),
    .overrun_gray
  );

  logic                    lane_out_valid, lane_out_ready;
  logic [31:0]             lane_out_data;
  logic [LANE_FIFO_LOG2:0] lane_out_count;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(LANE_FIFO_LOG2)) lane_fifo (
    .wr_clk(clk_exp), .wr_rst(rst_exp), .wr_valid(lane_fifo_valid),
    .wr_data(lane_fifo_data), .wr_ready(lane_fifo_ready), .wr_count(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_valid(lane_out_valid),
    .rd_data(lane_out_data), .rd_ready(lane_out_ready), .rd_count(lane_out_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Gray counts into clk_sdram
  sync_bits #(.WIDTH(16)) counts_to_sdram (
    .clk(clk_sdram), .d({overrun_gray, dropped_gray}), .q({overrun_gray_sdram, dropped_gray_sdram})
  );

  // Control and SDRAM, clk_sdram
  logic        init_done, burst_valid, burst_ready, burst_write, burst_done;
  logic [22:0] burst_address;
  logic [6:0]  burst_words;
  logic        write_valid, write_ready, read_valid;
  logic [31:0] write_data, read_data;

  logic                  readout_in_valid, readout_in_ready;
  logic [35:0]           readout_in_data;
  logic [READOUT_LOG2:0] readout_in_count;

  spy_control #(
    .RECORD_FIFO_LOG2(RECORD_FIFO_LOG2), .LANE_FIFO_LOG2(LANE_FIFO_LOG2),
    .READOUT_LOG2(READOUT_LOG2), .FLUSH_CYCLES(FLUSH_CYCLES)
  ) control (
    .clk_sdram, .rst_sdram, .csr_valid, .csr_write, .csr_addr, .csr_wdata,
    .csr_ready, .csr_rdata, .csr_error,
    .records_enable, .lanes_enable, .lane_select,
    .dropped_gray(dropped_gray_sdram), .overrun_gray(overrun_gray_sdram),
    .record_valid(record_out_valid), .record_data(record_out_data),
    .record_ready(record_out_ready), .record_count(record_out_count),
    .lane_valid(lane_out_valid), .lane_data(lane_out_data),
    .lane_ready(lane_out_ready), .lane_count(lane_out_count),
    .init_done, .burst_valid, .burst_ready, .burst_write, .burst_address, .burst_words,
    .burst_done, .write_valid, .write_data, .write_ready, .read_valid, .read_data,
    .readout_valid(readout_in_valid), .readout_data(readout_in_data),
    .readout_ready(readout_in_ready), .readout_count(readout_in_count)
  );

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .READ_LATENCY(READ_LATENCY)) sdram (
    .clk_sdram, .rst_sdram, .init_done,
    .burst_valid, .burst_ready, .burst_write, .burst_address, .burst_words, .burst_done,
    .write_valid, .write_data, .write_ready, .read_valid, .read_data,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in
  );

  // Readout words to clk_eth
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(READOUT_LOG2)) readout_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_valid(readout_in_valid),
    .wr_data(readout_in_data), .wr_ready(readout_in_ready), .wr_count(readout_in_count),
    .rd_clk(clk_eth), .rd_rst(rst_eth), .rd_valid(readout_valid),
    .rd_data(readout_data), .rd_ready(readout_ready), .rd_count(readout_count)
  );

endmodule

`default_nettype wire
