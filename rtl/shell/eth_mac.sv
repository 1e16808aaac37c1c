// Ethernet unit: receive, answer engine, frame composer and transmit MAC,
// with the receive buffer, the reply RAM and the MAC register block. The
// event pulses go to the counters of the system block.

`default_nettype none

module eth_mac #(
  parameter int          SLOTS_LOG2          = 1,
  parameter int          READOUT_WORDS_LOG2  = 9,
  parameter logic [47:0] DEFAULT_MAC         = 48'h02_00_4F_43_00_01,
  parameter logic [31:0] DEFAULT_IP          = 32'hC0_A8_0A_14,
  parameter logic [15:0] DEFAULT_PORT        = 16'h4F43,
  parameter logic [23:0] SPY_READOUT_ADDRESS = 24'h120018,
  parameter logic [23:0] SPY_READOUT_LENGTH  = 24'h12001C
) (
  input  wire logic        clk_eth_rx,
  input  wire logic        rst_eth_rx,
  input  wire logic [7:0]  gmii_rx_data,
  input  wire logic        gmii_rx_dv,
  input  wire logic        gmii_rx_er,

  input  wire logic        clk_eth,
  input  wire logic        rst_eth,
  output logic      [7:0]  gmii_tx_data,
  output logic             gmii_tx_en,
  output logic             gmii_tx_er,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  output logic             request_valid,
  input  wire logic        request_ready,
  output logic             request_write,
  output logic      [23:0] request_address,
  output logic      [31:0] request_wdata,
  input  wire logic        answer_valid,
  input  wire logic        answer_error,
  input  wire logic [31:0] answer_rdata,

  input  wire logic                        readout_valid,
  input  wire logic [35:0]                 readout_data,
  output logic                             readout_ready,
  input  wire logic [READOUT_WORDS_LOG2:0] readout_count,

  output logic             event_frame_in,
  output logic             event_frame_out,
  output logic             event_fcs_error,
  output logic             event_dropped,
  output logic             event_arp,
  output logic             event_echo,
  output logic             event_request,
  output logic             event_repeat,
  output logic             event_bad_request,
  output logic             event_readout_frame,
  output logic             event_underrun
);

  localparam int SlotBytesLog2  = 11;
  localparam int ReplyWordsLog2 = 9;
  localparam int BufferLog2     = SLOTS_LOG2 + SlotBytesLog2;

  logic [47:0] station_mac;
  logic [31:0] station_ip;
  logic [15:0] udp_port;

  // Receive
  logic                  buffer_we;
  logic [BufferLog2-1:0] buffer_waddr, buffer_raddr, protocol_raddr, compose_raddr;
  logic [7:0]            buffer_wdata, buffer_rdata;

  logic                  frame_valid, frame_release;
  logic [SLOTS_LOG2-1:0] frame_slot;
  logic [1:0]            frame_kind;

  eth_rx #(.SLOTS_LOG2(SLOTS_LOG2), .SLOT_BYTES_LOG2(SlotBytesLog2)) receive (
    .clk_eth_rx, .rst_eth_rx, .gmii_rx_data, .gmii_rx_dv, .gmii_rx_er,
    .clk_eth, .rst_eth, .station_mac, .station_ip, .udp_port,
    .buffer_we, .buffer_waddr, .buffer_wdata,
    .frame_valid, .frame_release, .frame_slot, .frame_kind,
    .event_frame_in, .event_fcs_error, .event_dropped
  );

  sdp_ram #(.WIDTH(8), .DEPTH_LOG2(BufferLog2)) receive_buffer (
    .wclk(clk_eth), .we(buffer_we), .waddr(buffer_waddr), .wdata(buffer_wdata),
    .rclk(clk_eth), .re(1'b1), .raddr(buffer_raddr), .rdata(buffer_rdata)
  );

  // Answer engine
  logic                      reply_we;
  logic [ReplyWordsLog2-1:0] reply_waddr, reply_raddr;
  logic [31:0]               reply_wdata, reply_rdata;

  logic                  job_valid, job_ready;
  logic [1:0]            job_kind;
  logic [7:0]            peer_mac_byte, peer_ip_byte, peer_port_byte;
  logic [15:0]           job_checksum, job_sequence;
  logic [SLOTS_LOG2-1:0] job_slot;
  logic [10:0]           job_length;
  logic [1:0]            job_status;
  logic [25:10]          job_offset;
  logic                  rotate_peer_mac, rotate_peer_ip, rotate_peer_port;

  logic readout_discard, readout_take;

  eth_protocol #(
    .SLOTS_LOG2(SLOTS_LOG2), .SLOT_BYTES_LOG2(SlotBytesLog2),
    .REPLY_WORDS_LOG2(ReplyWordsLog2), .READOUT_WORDS_LOG2(READOUT_WORDS_LOG2),
    .SPY_READOUT_ADDRESS(SPY_READOUT_ADDRESS), .SPY_READOUT_LENGTH(SPY_READOUT_LENGTH)
  ) protocol (
    .clk_eth, .rst_eth,
    .frame_valid, .frame_release, .frame_slot, .frame_kind,
    .buffer_raddr(protocol_raddr), .buffer_rdata,
    .reply_we, .reply_waddr, .reply_wdata,
    .csr_request_valid(request_valid), .csr_request_ready(request_ready),
    .csr_request_write(request_write), .csr_request_address(request_address),
    .csr_request_wdata(request_wdata), .csr_answer_valid(answer_valid),
    .csr_answer_error(answer_error), .csr_answer_rdata(answer_rdata),
    .readout_valid, .readout_tag(readout_data[35:32]), .readout_count, .readout_discard,
    .job_valid, .job_ready, .job_kind, .peer_mac_byte, .peer_ip_byte, .peer_port_byte,
    .job_slot, .job_length, .job_checksum, .job_sequence, .job_status, .job_offset,
    .rotate_peer_mac, .rotate_peer_ip, .rotate_peer_port,
    .event_arp, .event_echo, .event_request, .event_repeat, .event_bad_request,
    .event_readout_frame
  );

  sdp_ram #(.WIDTH(32), .DEPTH_LOG2(ReplyWordsLog2)) reply_ram (
    .wclk(clk_eth), .we(reply_we), .waddr(reply_waddr), .wdata(reply_wdata),
    .rclk(clk_eth), .re(1'b1), .raddr(reply_raddr), .rdata(reply_rdata)
  );

  // The engine reads the receive buffer only while the composer is idle
  assign buffer_raddr  = job_ready ? protocol_raddr : compose_raddr;
  assign readout_ready = readout_take || readout_discard;

  // Transmit
  logic       tx_valid, tx_last, tx_ready;
  logic [7:0] tx_data;

  eth_compose #(
    .SLOTS_LOG2(SLOTS_LOG2), .SLOT_BYTES_LOG2(SlotBytesLog2), .REPLY_WORDS_LOG2(ReplyWordsLog2)
  ) compose (
    .clk_eth, .rst_eth, .station_mac, .station_ip, .udp_port,
    .job_valid, .job_ready, .job_kind, .peer_mac_byte, .peer_ip_byte, .peer_port_byte,
    .job_slot, .job_length, .job_checksum, .job_sequence, .job_status, .job_offset,
    .rotate_peer_mac, .rotate_peer_ip, .rotate_peer_port,
    .buffer_raddr(compose_raddr), .buffer_rdata, .reply_raddr, .reply_rdata,
    .readout_valid, .readout_data(readout_data[31:0]), .readout_ready(readout_take),
    .tx_valid, .tx_data, .tx_last, .tx_ready
  );

  eth_tx transmit (
    .clk_eth, .rst_eth, .tx_valid, .tx_data, .tx_last, .tx_ready,
    .gmii_tx_data, .gmii_tx_en, .gmii_tx_er, .event_frame_out, .event_underrun
  );

  // MAC register block
  eth_registers #(
    .DEFAULT_MAC(DEFAULT_MAC), .DEFAULT_IP(DEFAULT_IP), .DEFAULT_PORT(DEFAULT_PORT)
  ) registers (
    .clk_eth, .rst_eth, .csr_valid, .csr_write, .csr_addr, .csr_wdata,
    .csr_ready, .csr_rdata, .csr_error, .station_mac, .station_ip, .udp_port
  );

endmodule

`default_nettype wire
