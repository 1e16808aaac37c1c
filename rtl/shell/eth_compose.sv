// Builds the answer frames byte by byte for the transmit MAC: ARP reply, echo
// reply, register reply and spy readout. The job fields stay in the answer
// engine's registers while a frame is built, the IP header checksum is summed
// over a few cycles, and then one byte is issued per cycle. It reaches a
// 16-byte queue in front of the MAC three cycles later. Header bytes are chosen
// by a small code per position, the payload comes from the receive buffer
// (echo data), the reply RAM or the readout FIFO. Issue stops while the queue
// and the pipeline hold 16 bytes, and the MAC drains the queue at one byte a
// cycle, so it never runs dry in mid-frame.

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
  input  wire logic [7:0]            peer_mac_byte,
  input  wire logic [7:0]            peer_ip_byte,
  input  wire logic [7:0]            peer_port_byte,
  input  wire logic [SLOTS_LOG2-1:0] job_slot,
  input  wire logic [10:0]           job_length,
  input  wire logic [15:0]           job_checksum,
  input  wire logic [15:0]           job_sequence,
  input  wire logic [1:0]            job_status,
  input  wire logic [25:10]          job_offset,
  output logic                       rotate_peer_mac,
  output logic                       rotate_peer_ip,
  output logic                       rotate_peer_port,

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

  typedef enum logic [2:0] {Idle, Sum, Stream, Drain} state_t;

  state_t state;

  // Header table entry: a constant byte in bits 7:0 and one select bit for
  // each field byte above it. A 16-bit field has one bit for both of its bytes.
  localparam int SelectPeerMac  = 8;
  localparam int SelectPeerIp   = 9;
  localparam int SelectPeerPort = 10;
  localparam int SelectMac      = 11;  // 11 to 16, one for each byte
  localparam int SelectIp       = 17;  // 17 to 20
  localparam int SelectPort     = 21;
  localparam int SelectLength   = 22;
  localparam int SelectId       = 23;
  localparam int SelectSum      = 24;
  localparam int SelectUdp      = 25;
  localparam int SelectIcmp     = 26;
  localparam int SelectSequence = 27;
  localparam int SelectStatus   = 28;
  localparam int SelectOffset   = 29;  // 29 to 31

  wire is_ip = job_kind != JobArp;

  // Lengths, registered when the job is taken
  logic [15:0] ip_length, udp_length;
  logic [15:0] identification;

  logic [10:0] penultimate;
  logic        at_last;
  logic [10:0] payload_start;

  always_comb begin
    case (job_kind)
      JobArp:     payload_start = 11'd42;
      JobIcmp:    payload_start = 11'd38;
      JobReply:   payload_start = 11'd42;
      default:    payload_start = 11'd50;
    endcase
  end

  // IP header checksum. Before a frame is sent, its IP header bytes 16 to 19
  // and 26 to 33 run once through the header pipeline, and each is added with
  // the carry of the last addition. The sum starts with the constant words
  // 0x4500, 0x4000 and TTL with protocol, and the checksum field itself is
  // left out, so the pass is short enough for frames to follow each other at
  // the minimum gap. The sum never reaches 0x1FFFF, so one fold at the end is enough. The
  // frame itself follows right behind the pass, because the checksum is
  // folded long before byte 24 needs it.
  logic [16:0] sum;
  logic [15:0] header_checksum;
  logic        sum_done;

  // Issue stage
  logic [10:0] position;
  logic [10:0] payload_index;
  logic        in_payload;
  logic        issue, sum_issue;
  logic [4:0]  queue_count, filled;
  logic        stage1_valid, stage2_valid, stage3_valid;
  logic        stage1_dry, stage2_dry, stage3_dry;

  // Bytes in the pipeline and the queue together, kept in a register of its
  // own to keep the sum out of the issue path
  assign issue     = state == Stream && !filled[4];
  assign sum_issue = state == Sum;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state          <= Idle;
      identification <= '0;
    end else begin
      case (state)
        Idle: begin
          if (job_valid) begin
            udp_length    <= {5'b0, job_length} + (job_kind == JobReadout ? 16'd16 : 16'd8);
            ip_length     <= {5'b0, job_length}
                             + (job_kind == JobIcmp ? 16'd20 : job_kind == JobReadout ? 16'd36 : 16'd28);
            penultimate   <= (job_kind == JobArp ? 11'd42 : (job_kind == JobIcmp ? 11'd34 : payload_start)
                              + job_length) - 11'd2;
            at_last       <= 1'b0;
            payload_index <= '0;
            in_payload    <= 1'b0;
            position      <= is_ip ? 11'd16 : 11'd0;
            state         <= is_ip ? Sum : Stream;
          end
        end

        Sum: begin
          position <= position == 11'd19 ? 11'd26 : position + 1'b1;
          if (position == 11'd33) begin
            position <= '0;
            state    <= Stream;
          end
        end

        Stream: begin
          if (issue) begin
            position <= position + 1'b1;
            at_last  <= position == penultimate;
            if (position == payload_start - 11'd1)
              in_payload <= 1'b1;
            if (in_payload)
              payload_index <= payload_index + 1'b1;
            if (at_last) begin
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

  // Header table, one entry for each kind and position, in a block RAM. The
  // peer fields rotate by one byte each time a byte of theirs is sent, so
  // every use starts at their first byte.
  function automatic logic [31:0] field_bit(input int field);
    return 32'(1) << field;
  endfunction

  // One if-else chain that sets the entry once. Yosys (read_slang) built a
  // wrong table from a form of this function with case items, variable bit
  // selects and early returns, while simulators built the right one.
  function automatic logic [31:0] header_entry(input logic [1:0] kind, input logic [5:0] index);
    logic [31:0] entry;
    int          i;

    i     = int'(index);
    entry = '0;
    if (i <= 5)
      entry = field_bit(SelectPeerMac);
    else if (i <= 11)
      entry = field_bit(SelectMac + i - 6);
    else if (i == 12)
      entry = 32'h08;
    else if (i == 13)
      entry = kind == JobArp ? 32'h06 : 32'h00;
    else if (kind == JobArp) begin
      if (i == 15)
        entry = 32'h01;
      else if (i == 16)
        entry = 32'h08;
      else if (i == 18)
        entry = 32'h06;
      else if (i == 19)
        entry = 32'h04;
      else if (i == 21)
        entry = 32'h02;
      else if (i >= 22 && i <= 27)
        entry = field_bit(SelectMac + i - 22);
      else if (i >= 28 && i <= 31)
        entry = field_bit(SelectIp + i - 28);
      else if (i >= 32 && i <= 37)
        entry = field_bit(SelectPeerMac);
      else if (i >= 38 && i <= 41)
        entry = field_bit(SelectPeerIp);
    end else begin
      if (i == 14)
        entry = 32'h45;
      else if (i == 16 || i == 17)
        entry = field_bit(SelectLength);
      else if (i == 18 || i == 19)
        entry = field_bit(SelectId);
      else if (i == 20 || i == 22)
        entry = 32'h40;
      else if (i == 23)
        entry = kind == JobIcmp ? 32'd1 : 32'd17;
      else if (i == 24 || i == 25)
        entry = field_bit(SelectSum);
      else if (i >= 26 && i <= 29)
        entry = field_bit(SelectIp + i - 26);
      else if (i >= 30 && i <= 33)
        entry = field_bit(SelectPeerIp);
      else if (kind == JobIcmp) begin
        if (i == 36 || i == 37)
          entry = field_bit(SelectIcmp);
      end else if (i == 34 || i == 35)
        entry = field_bit(SelectPort);
      else if (i == 36 || i == 37)
        entry = field_bit(SelectPeerPort);
      else if (i == 38 || i == 39)
        entry = field_bit(SelectUdp);
      else if (kind == JobReadout) begin
        if (i == 42 || i == 43)
          entry = field_bit(SelectSequence);
        else if (i == 44)
          entry = 32'h02;
        else if (i == 45)
          entry = field_bit(SelectStatus);
        else if (i >= 46 && i <= 48)
          entry = field_bit(SelectOffset + i - 46);
      end
    end
    return entry;
  endfunction

  logic [31:0] header_table [256];
  logic [31:0] header_read;

  initial begin
    for (int entry = 0; entry < 256; entry++)
      header_table[entry] = header_entry(2'(entry >> 6), 6'(entry));
  end

  always_ff @(posedge clk_eth)
    header_read <= header_table[{job_kind, position[5:0]}];

  function automatic logic [7:0] half(input logic [15:0] word, input logic low);
    return low ? word[7:0] : word[15:8];
  endfunction

  // A header byte is the OR of the selected field bytes and the constant
  function automatic logic [7:0] header_byte(input logic [31:0] select, input logic odd);
    logic [7:0] value;

    value = select[7:0];
    if (select[SelectPeerMac])  value |= peer_mac_byte;
    if (select[SelectPeerIp])   value |= peer_ip_byte;
    if (select[SelectPeerPort]) value |= peer_port_byte;
    for (int i = 0; i < 6; i++)
      if (select[SelectMac + i]) value |= station_mac[47 - 8 * i -: 8];
    for (int i = 0; i < 4; i++)
      if (select[SelectIp + i]) value |= station_ip[31 - 8 * i -: 8];
    if (select[SelectPort])     value |= half(udp_port, odd);
    if (select[SelectLength])   value |= half(ip_length, odd);
    if (select[SelectId])       value |= half(identification, odd);
    if (select[SelectSum])      value |= half(header_checksum, odd);
    if (select[SelectUdp])      value |= half(udp_length, odd);
    if (select[SelectIcmp])     value |= half(job_checksum, odd);
    if (select[SelectSequence]) value |= half(job_sequence, odd);
    if (select[SelectStatus])   value |= {6'b0, job_status};
    if (select[SelectOffset])   value |= {6'b0, job_offset[25:24]};
    if (select[SelectOffset+1]) value |= job_offset[23:16];
    if (select[SelectOffset+2]) value |= {job_offset[15:10], 2'b00};
    return value;
  endfunction

  // Payload sources. The echo reply keeps the request's byte positions, and
  // its code byte at 35 is copied from the request.
  logic [1:0] source;

  always_comb begin
    if (!in_payload)
      source = (job_kind == JobIcmp && position == 11'd35) ? FromBuffer : FromHeader;
    else if (job_kind == JobIcmp)
      source = FromBuffer;
    else if (job_kind == JobReply)
      source = FromReply;
    else
      source = FromFifo;
  end

  assign buffer_raddr  = {job_slot, position[SLOT_BYTES_LOG2-1:0]};
  assign reply_raddr   = payload_index[REPLY_WORDS_LOG2+1:2];
  assign readout_ready = issue && source == FromFifo && payload_index[1:0] == 2'd3;

  wire unused_readout = &{1'b0, readout_valid};

  // Stage 1: header table entry and the FIFO byte registered, RAM reads in
  // flight. Stage 2: table entry and RAM data registered, because the block
  // RAM output is slow. Stage 3: the byte for the queue.
  logic        stage1_last, stage2_last, stage3_last;
  logic [1:0]  stage1_source, stage2_source;
  logic [1:0]  stage1_lane, stage2_lane;
  logic        stage1_odd, stage2_odd, stage3_odd;
  logic [7:0]  stage1_fifo_byte, stage2_fifo_byte, stage2_buffer_byte, stage3_byte;
  logic [31:0] stage2_reply_word, stage2_select;

  wire header_taken = stage2_valid && stage2_source == FromHeader;

  assign rotate_peer_mac  = header_taken && stage2_select[SelectPeerMac];
  assign rotate_peer_ip   = header_taken && stage2_select[SelectPeerIp];
  assign rotate_peer_port = header_taken && stage2_select[SelectPeerPort];

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue || sum_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end

    // Bytes of the checksum pass go to the sum, not to the queue
    stage1_dry <= sum_issue;
    stage2_dry <= stage1_dry;
    stage3_dry <= stage2_dry;
    stage3_odd <= stage2_odd;

    stage1_last      <= sum_issue ? position == 11'd33 : at_last;
    stage1_source    <= source;
    stage1_lane      <= payload_index[1:0];
    stage1_odd       <= position[0];
    stage1_fifo_byte <= readout_data[8 * (3 - int'(payload_index[1:0])) +: 8];

    stage2_last        <= stage1_last;
    stage2_source      <= stage1_source;
    stage2_lane        <= stage1_lane;
    stage2_odd         <= stage1_odd;
    stage2_buffer_byte <= buffer_rdata;
    stage2_reply_word  <= reply_rdata;
    stage2_select      <= header_read;
    stage2_fifo_byte   <= stage1_fifo_byte;

    stage3_last <= stage2_last;
    case (stage2_source)
      FromBuffer: stage3_byte <= stage2_buffer_byte;
      FromReply:  stage3_byte <= stage2_reply_word[8 * (3 - int'(stage2_lane)) +: 8];
      FromFifo:   stage3_byte <= stage2_fifo_byte;
      default:    stage3_byte <= header_byte(stage2_select, stage2_odd);
    endcase
  end

  // Checksum sum
  always_ff @(posedge clk_eth) begin
    sum_done <= stage3_valid && stage3_dry && stage3_last;
    if (state == Idle)
      sum <= job_kind == JobIcmp ? 17'h0C501 : 17'h0C511;
    else if (stage3_valid && stage3_dry)
      sum <= {1'b0, sum[15:0]} + {16'b0, sum[16]}
             + (stage3_odd ? {9'b0, stage3_byte} : {1'b0, stage3_byte, 8'b0});

    if (sum_done)
      header_checksum <= ~(sum[15:0] + {15'b0, sum[16]});
  end

  // Byte queue in front of the MAC
  logic [8:0] queue [16];
  logic [3:0] queue_write, queue_read;
  logic       queue_used;

  wire       queue_in  = stage3_valid && !stage3_dry;
  wire       queue_out = tx_valid && tx_ready;
  wire [4:0] queue_next = queue_count + 5'(queue_in) - 5'(queue_out);

  always_ff @(posedge clk_eth) begin
    if (queue_in)
      queue[queue_write] <= {stage3_last, stage3_byte};
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_used  <= 1'b0;
      filled      <= '0;
    end else begin
      if (queue_in)
        queue_write <= queue_write + 1'b1;
      if (queue_out)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_next;
      queue_used  <= queue_next != '0;
      filled      <= filled + 5'(issue) - 5'(queue_out);
    end
  end

  // The valid flag is a register of its own, to start the MAC's paths at a flop
  assign tx_valid = queue_used;
  assign {tx_last, tx_data} = queue[queue_read];

endmodule

`default_nettype wire
