// Builds the answer frames byte by byte for the transmit MAC: ARP reply, echo
// reply, register reply and spy readout. A job latches every field it needs,
// the IP header checksum is summed over a few cycles, and then one byte is
// issued per cycle. It reaches a 16-byte queue in front of the MAC three
// cycles later. Headers come from the job fields, the payload from the receive
// buffer (echo data), the reply RAM or the readout FIFO. Issue stops while the
// queue and the pipeline hold 16 bytes, and the MAC drains the queue at one
// byte a cycle, so it never runs dry in mid-frame.

`default_nettype none

module eth_compose #(
  parameter int SLOTS_LOG2       = 1,
  parameter int SLOT_BYTES_LOG2  = 11,
  parameter int REPLY_WORDS_LOG2 = 9
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic [47:0] station_mac,
  input  wire logic [31:0] station_ip,
  input  wire logic [15:0] udp_port,

  input  wire logic                  job_valid,
  output logic                       job_ready,
  input  wire logic [1:0]            job_kind,
  input  wire logic [47:0]           job_peer_mac,
  input  wire logic [31:0]           job_peer_ip,
  input  wire logic [15:0]           job_peer_port,
  input  wire logic [SLOTS_LOG2-1:0] job_slot,
  input  wire logic [10:0]           job_length,
  input  wire logic [15:0]           job_checksum,
  input  wire logic [15:0]           job_sequence,
  input  wire logic [7:0]            job_status,
  input  wire logic [31:0]           job_offset,

  output logic [SLOTS_LOG2+SLOT_BYTES_LOG2-1:0] buffer_raddr,
  input  wire logic [7:0]                       buffer_rdata,
  output logic [REPLY_WORDS_LOG2-1:0]           reply_raddr,
  input  wire logic [31:0]                      reply_rdata,
  input  wire logic                             readout_valid,
  input  wire logic [31:0]                      readout_data,
  output logic                                  readout_ready,

  output logic             tx_valid,
  output logic [7:0]       tx_data,
  output logic             tx_last,
  input  wire logic        tx_ready
);

  localparam logic [1:0] JobArp     = 2'd0;
  localparam logic [1:0] JobIcmp    = 2'd1;
  localparam logic [1:0] JobReply   = 2'd2;
  localparam logic [1:0] JobReadout = 2'd3;

  localparam logic [1:0] FromHeader = 2'd0;
  localparam logic [1:0] FromBuffer = 2'd1;
  localparam logic [1:0] FromReply  = 2'd2;
  localparam logic [1:0] FromFifo   = 2'd3;

  typedef enum logic [1:0] {Idle, Prepare, Stream, Drain} state_t;

  state_t state;

  // Job fields
  logic [1:0]            kind;
  logic [47:0]           peer_mac;
  logic [31:0]           peer_ip;
  logic [15:0]           peer_port;
  logic [SLOTS_LOG2-1:0] slot;
  logic [10:0]           length;
  logic [15:0]           icmp_checksum;
  logic [15:0]           sequence_number;
  logic [7:0]            status;
  logic [31:0]           offset;
  logic [15:0]           identification;

  wire        is_ip       = kind != JobArp;
  wire [7:0]  protocol    = kind == JobIcmp ? 8'd1 : 8'd17;

  // Lengths, registered in the first step of Prepare
  logic [15:0] ip_length, udp_length;

  logic [10:0] last_position;
  logic [10:0] payload_start;

  always_comb begin
    case (kind)
      JobArp:     payload_start = 11'd42;
      JobIcmp:    payload_start = 11'd38;
      JobReply:   payload_start = 11'd42;
      default:    payload_start = 11'd50;
    endcase
  end

  // IP header checksum, one term a cycle, each registered before it is added
  logic [3:0]  step;
  logic [19:0] sum;
  logic [15:0] header_checksum;
  logic [15:0] term, term_q;

  always_comb begin
    case (step)
      4'd1:    term = 16'h4500;
      4'd2:    term = ip_length;
      4'd3:    term = identification;
      4'd4:    term = 16'h4000;
      4'd5:    term = {8'd64, protocol};
      4'd6:    term = station_ip[31:16];
      4'd7:    term = station_ip[15:0];
      4'd8:    term = peer_ip[31:16];
      4'd9:    term = peer_ip[15:0];
      default: term = 16'h0000;
    endcase
  end

  // Issue stage
  logic [10:0] position;
  logic [10:0] payload_index;
  logic        in_payload;
  logic        issue;
  logic [4:0]  queue_count;
  logic        stage1_valid, stage2_valid, stage3_valid;

  assign issue = state == Stream
                 && queue_count + 5'(stage1_valid) + 5'(stage2_valid) + 5'(stage3_valid) < 5'd16;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state          <= Idle;
      identification <= '0;
    end else begin
      case (state)
        Idle: begin
          if (job_valid) begin
            kind            <= job_kind;
            peer_mac        <= job_peer_mac;
            peer_ip         <= job_peer_ip;
            peer_port       <= job_peer_port;
            slot            <= job_slot;
            length          <= job_length;
            icmp_checksum   <= job_checksum;
            sequence_number <= job_sequence;
            status          <= job_status;
            offset          <= job_offset;
            step            <= '0;
            sum             <= '0;
            state           <= Prepare;
          end
        end

        Prepare: begin
          step <= step + 1'b1;
          if (step == 4'd0) begin
            udp_length <= {5'b0, length} + (kind == JobReadout ? 16'd16 : 16'd8);
            ip_length  <= {5'b0, length} + (kind == JobIcmp ? 16'd20 : kind == JobReadout ? 16'd36 : 16'd28);
          end
          term_q <= term;
          if (step >= 4'd2 && step < 4'd11)
            sum <= sum + {4'b0, term_q};
          if (step == 4'd11)
            sum <= {4'b0, sum[15:0]} + {16'b0, sum[19:16]};
          if (step == 4'd12) begin
            header_checksum <= ~(sum[15:0] + {15'b0, sum[16]});
            last_position   <= (kind == JobArp ? 11'd42 : (kind == JobIcmp ? 11'd34 : payload_start) + length)
                               - 11'd1;
            position        <= '0;
            payload_index   <= '0;
            in_payload      <= 1'b0;
            state           <= Stream;
          end
        end

        Stream: begin
          if (issue) begin
            position <= position + 1'b1;
            if (position == payload_start - 11'd1)
              in_payload <= 1'b1;
            if (in_payload)
              payload_index <= payload_index + 1'b1;
            if (position == last_position) begin
              state <= Drain;
              if (is_ip)
                identification <= identification + 1'b1;
            end
          end
        end

        Drain: begin
          if (!stage1_valid && !stage2_valid && !stage3_valid)
            state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

  assign job_ready = state == Idle;

  // UDP ports, or the echo reply's type, code and checksum
  logic [31:0] udp_or_icmp;

  always_ff @(posedge clk_eth)
    udp_or_icmp <= kind == JobIcmp ? {16'h0000, icmp_checksum} : {udp_port, peer_port};

  // Header, one 16-bit word per two bytes. ARP and IP frames use separate
  // halves of the table, and the readout header follows the UDP header.
  function automatic logic [15:0] header_table(input logic [5:0] index);
    case (index)
      6'd0, 6'd32:  return peer_mac[47:32];
      6'd1, 6'd33:  return peer_mac[31:16];
      6'd2, 6'd34:  return peer_mac[15:0];
      6'd3, 6'd35:  return station_mac[47:32];
      6'd4, 6'd36:  return station_mac[31:16];
      6'd5, 6'd37:  return station_mac[15:0];
      6'd6:  return 16'h0806;
      6'd7:  return 16'h0001;
      6'd8:  return 16'h0800;
      6'd9:  return 16'h0604;
      6'd10: return 16'h0002;
      6'd11: return station_mac[47:32];
      6'd12: return station_mac[31:16];
      6'd13: return station_mac[15:0];
      6'd14: return station_ip[31:16];
      6'd15: return station_ip[15:0];
      6'd16: return peer_mac[47:32];
      6'd17: return peer_mac[31:16];
      6'd18: return peer_mac[15:0];
      6'd19: return peer_ip[31:16];
      6'd20: return peer_ip[15:0];
      6'd38: return 16'h0800;
      6'd39: return 16'h4500;
      6'd40: return ip_length;
      6'd41: return identification;
      6'd42: return 16'h4000;
      6'd43: return {8'd64, protocol};
      6'd44: return header_checksum;
      6'd45: return station_ip[31:16];
      6'd46: return station_ip[15:0];
      6'd47: return peer_ip[31:16];
      6'd48: return peer_ip[15:0];
      6'd49: return udp_or_icmp[31:16];
      6'd50: return udp_or_icmp[15:0];
      6'd51: return udp_length;
      6'd53: return sequence_number;
      6'd54: return {8'h02, status};
      6'd55: return offset[31:16];
      6'd56: return offset[15:0];
      default: return 16'h0000;
    endcase
  endfunction

  // The table is read in two registered steps to keep the mux out of one
  // cycle: eight candidates by the low index bits, then one of them.
  wire [5:0] header_index = {is_ip, position[5:1]};
  logic [7:0][15:0] header_candidates;

  always_ff @(posedge clk_eth) begin
    for (int group = 0; group < 8; group++)
      header_candidates[group] <= header_table({3'(group), header_index[2:0]});
  end

  // Payload sources. The echo reply keeps the request's byte positions, and
  // its code byte at 35 is copied from the request.
  logic [1:0] source;

  always_comb begin
    if (!in_payload)
      source = (kind == JobIcmp && position == 11'd35) ? FromBuffer : FromHeader;
    else if (kind == JobIcmp)
      source = FromBuffer;
    else if (kind == JobReply)
      source = FromReply;
    else
      source = FromFifo;
  end

  assign buffer_raddr  = {slot, position[SLOT_BYTES_LOG2-1:0]};
  assign reply_raddr   = payload_index[REPLY_WORDS_LOG2+1:2];
  assign readout_ready = issue && source == FromFifo && payload_index[1:0] == 2'd3;

  wire unused_readout = &{1'b0, readout_valid};

  // Stage 1: header candidates and the FIFO byte registered, RAM reads in
  // flight. Stage 2: RAM data registered, because the block RAM output is
  // slow. Stage 3: the byte for the queue.
  logic       stage1_last, stage2_last, stage3_last;
  logic [1:0] stage1_source, stage2_source;
  logic [1:0] stage1_lane, stage2_lane;
  logic [2:0] stage1_group;
  logic       stage1_odd;
  logic [7:0] stage1_fifo_byte, stage2_byte, stage2_buffer_byte, stage3_byte;
  logic [31:0] stage2_reply_word;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end

    stage1_last      <= position == last_position;
    stage1_source    <= source;
    stage1_lane      <= payload_index[1:0];
    stage1_group     <= header_index[5:3];
    stage1_odd       <= position[0];
    stage1_fifo_byte <= readout_data[8 * (3 - int'(payload_index[1:0])) +: 8];

    stage2_last        <= stage1_last;
    stage2_source      <= stage1_source;
    stage2_lane        <= stage1_lane;
    stage2_buffer_byte <= buffer_rdata;
    stage2_reply_word  <= reply_rdata;
    if (stage1_source == FromFifo)
      stage2_byte <= stage1_fifo_byte;
    else
      stage2_byte <= stage1_odd ? header_candidates[stage1_group][7:0]
                                : header_candidates[stage1_group][15:8];

    stage3_last <= stage2_last;
    case (stage2_source)
      FromBuffer: stage3_byte <= stage2_buffer_byte;
      FromReply:  stage3_byte <= stage2_reply_word[8 * (3 - int'(stage2_lane)) +: 8];
      default:    stage3_byte <= stage2_byte;
    endcase
  end

  // Byte queue in front of the MAC
  logic [8:0] queue [16];
  logic [3:0] queue_write, queue_read;

  always_ff @(posedge clk_eth) begin
    if (stage3_valid)
      queue[queue_write] <= {stage3_last, stage3_byte};
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (stage3_valid)
        queue_write <= queue_write + 1'b1;
      if (tx_valid && tx_ready)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 5'(stage3_valid) - 5'(tx_valid && tx_ready);
    end
  end

  assign tx_valid = queue_count != '0;
  assign {tx_last, tx_data} = queue[queue_read];

endmodule

`default_nettype wire
