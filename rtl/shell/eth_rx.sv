// Ethernet receive: strips preamble and SFD in clk_eth_rx, moves the bytes to
// clk_eth through a small dual-clock FIFO, checks the FCS and writes each frame
// into a free slot of the receive buffer. The headers are checked on the fly,
// and a frame that needs an answer (ARP request, echo request, UDP to our port)
// is committed with its kind when its FCS is good. The answer engine reads the
// other fields from the buffer. Slots are handed out and released in order.

`default_nettype none

module eth_rx #(
  parameter int SLOTS_LOG2      = 1,
  parameter int SLOT_BYTES_LOG2 = 11
) (
  // The FIFO clears its handshake flags asynchronously while this module
  // resets synchronously, so both resets feed both kinds of flop.
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic        clk_eth_rx,
  input  wire logic        rst_eth_rx,
  input  wire logic [7:0]  gmii_rx_data,
  input  wire logic        gmii_rx_dv,
  input  wire logic        gmii_rx_er,

  input  wire logic        clk_eth,
  input  wire logic        rst_eth,
  /* verilator lint_on SYNCASYNCNET */

  input  wire logic [47:0] station_mac,
  input  wire logic [31:0] station_ip,
  input  wire logic [15:0] udp_port,

  output logic                                  buffer_we,
  output logic [SLOTS_LOG2+SLOT_BYTES_LOG2-1:0] buffer_waddr,
  output logic [7:0]                            buffer_wdata,

  output logic                  frame_valid,
  input  wire logic             frame_release,
  output logic [SLOTS_LOG2-1:0] frame_slot,
  output logic [1:0]            frame_kind,

  output logic             event_frame_in,
  output logic             event_fcs_error,
  output logic             event_dropped
);

  localparam int SLOTS = 2 ** SLOTS_LOG2;
  localparam int SLOT_BYTES = 2 ** SLOT_BYTES_LOG2;

  localparam logic [1:0] KindArp  = 2'd1;
  localparam logic [1:0] KindIcmp = 2'd2;
  localparam logic [1:0] KindUdp  = 2'd3;

  localparam logic [31:0] CrcResidue = 32'hDEBB20E3;
  localparam int MinFrame = 64;

  // ---------------------------------------------------------------- clk_eth_rx

  logic [7:0] rx_data_q;
  logic       rx_dv_q, rx_er_q;
  logic       in_frame, first_pending, held_valid, frame_error, broken;
  logic [7:0] held;
  logic       fifo_wr_valid, fifo_wr_ready;
  logic [10:0] fifo_wr_data;

  always_ff @(posedge clk_eth_rx) begin
    rx_data_q <= gmii_rx_data;
    rx_dv_q   <= gmii_rx_dv;
    rx_er_q   <= gmii_rx_er;
  end

  // A byte is pushed one cycle late, so the last one can carry the end mark.
  // A byte the FIFO refuses breaks the frame, and the rest of it is not sent.
  wire push_lost = fifo_wr_valid && !fifo_wr_ready;

  always_ff @(posedge clk_eth_rx) begin
    if (rst_eth_rx) begin
      in_frame      <= 1'b0;
      held_valid    <= 1'b0;
      first_pending <= 1'b0;
      frame_error   <= 1'b0;
      broken        <= 1'b0;
      fifo_wr_valid <= 1'b0;
    end else begin
      fifo_wr_valid <= 1'b0;
      if (push_lost)
        broken <= 1'b1;

      if (rx_dv_q) begin
        if (!in_frame) begin
          if (rx_data_q == 8'hD5) begin
            in_frame      <= 1'b1;
            first_pending <= 1'b1;
            frame_error   <= rx_er_q;
            broken        <= 1'b0;
          end
        end else begin
          frame_error <= frame_error | rx_er_q;
          held        <= rx_data_q;
          held_valid  <= 1'b1;
          if (held_valid && !broken && !push_lost) begin
            fifo_wr_valid <= 1'b1;
            fifo_wr_data  <= {first_pending, 1'b0, 1'b0, held};
            first_pending <= 1'b0;
          end
        end
      end else begin
        if (in_frame && held_valid && !broken && !push_lost) begin
          fifo_wr_valid <= 1'b1;
          fifo_wr_data  <= {first_pending, 1'b1, frame_error, held};
        end
        in_frame   <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- crossing

  logic        fifo_rd_valid;
  logic [10:0] fifo_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) rx_bytes (
    .wr_clk(clk_eth_rx), .wr_rst(rst_eth_rx), .wr_valid(fifo_wr_valid),
    .wr_data(fifo_wr_data), .wr_ready(fifo_wr_ready), .wr_count(),
    .rd_clk(clk_eth), .rd_rst(rst_eth), .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data), .rd_ready(1'b1), .rd_count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------- clk_eth

  logic        in_valid;
  logic [10:0] in_word;

  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      in_valid <= 1'b0;
    else
      in_valid <= fifo_rd_valid;
    in_word <= fifo_rd_data;
  end

  wire       word_first = in_valid && in_word[10];
  wire       word_last  = in_valid && in_word[9];
  wire       word_error = in_word[8];
  wire [7:0] byte_in    = in_word[7:0];

  logic        active;
  logic [11:0] position;
  logic [31:0] crc, crc_next;
  logic        crc_ok;
  logic        have_slot;
  logic [SLOTS_LOG2-1:0] frame_slot_w;

  // Slot ring
  logic [SLOTS_LOG2-1:0] write_slot, read_slot;
  logic [SLOTS_LOG2:0]   full_slots;
  logic                  commit;
  logic                  ending, ending_error;
  logic                  settling, deciding;
  wire                   slot_free = full_slots < (SLOTS_LOG2 + 1)'(SLOTS) && !ending && !settling
                                     && !deciding;

  // The position and the CRC start over in the cycle before a first byte,
  // because a receive reset can cut a frame without its end mark. The FIFO
  // never delivers that byte right behind the last one of a frame, because
  // the interframe gap and the preamble keep at least 16 cycles between them.
  wire next_first = fifo_rd_valid && fifo_rd_data[10];

  eth_crc32 crc_step (
    .crc  (crc),
    .data (byte_in),
    .next (crc_next)
  );

  wire       in_header = position[11:6] == '0;
  wire [5:0] header    = position[5:0];
  wire       take_byte = in_valid && (word_first || active);

  // Parsed fields
  logic        to_station, to_broadcast;
  logic        type_high, type_ip, type_arp;
  logic [15:0] ip_length, udp_length;
  logic        ip_length_big, udp_length_big;
  logic        arp_fixed, arp_request, arp_target;
  logic        ip_version, ip_unfragmented, ip_to_station;
  logic [7:0]  ip_protocol;
  logic [7:0]  ip_sum_high;
  logic [16:0] ip_sum;
  logic        icmp_echo, udp_to_port;

  function automatic logic [7:0] byte_of(input logic [47:0] value, input int index);
    return value[8 * index +: 8];
  endfunction

  // The station IP address is at positions 38 to 41 in ARP and 30 to 33 in
  // IPv4, both 6, 7, 0 and 1 in their low three bits
  wire [1:0] ip_byte_index = 2'd1 - header[1:0];
  wire       ip_byte_match = byte_in == station_ip[8 * ip_byte_index +: 8];

  // Positions 14 to 19 are 6, 7, 0, 1, 2 and 3 in their low three bits
  function automatic logic [7:0] arp_expected(input logic [2:0] low);
    case (low)
      3'd7:    return 8'h01;
      3'd0:    return 8'h08;
      3'd2:    return 8'h06;
      3'd3:    return 8'h04;
      default: return 8'h00;
    endcase
  endfunction

  always_ff @(posedge clk_eth) begin
    if (take_byte) begin
      if (word_first) begin
        to_station      <= 1'b1;
        to_broadcast    <= 1'b1;
        arp_fixed       <= 1'b1;
        arp_request     <= 1'b1;
        arp_target      <= 1'b1;
        ip_version      <= 1'b1;
        ip_unfragmented <= 1'b1;
        ip_to_station   <= 1'b1;
        icmp_echo       <= 1'b1;
        udp_to_port     <= 1'b1;
        ip_sum          <= '0;
      end

      // Headers, positions 0 to 63
      if (in_header) begin
        case (header)
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: begin
            if (byte_in != byte_of(station_mac, 5 - int'(header[2:0])))
              to_station <= 1'b0;
            if (byte_in != 8'hFF)
              to_broadcast <= 1'b0;
          end
          6'd12:
            type_high <= byte_in == 8'h08;
          6'd13: begin
            type_ip  <= type_high && byte_in == 8'h00;
            type_arp <= type_high && byte_in == 8'h06;
          end
          default: ;
        endcase

        // ARP: hardware 1, protocol 0x0800, sizes 6 and 4, operation 1
        case (header)
          6'd14, 6'd15, 6'd16, 6'd17, 6'd18, 6'd19:
            if (byte_in != arp_expected(header[2:0]))
              arp_fixed <= 1'b0;
          6'd20: if (byte_in != 8'h00) arp_request <= 1'b0;
          6'd21: if (byte_in != 8'h01) arp_request <= 1'b0;
          6'd38, 6'd39, 6'd40, 6'd41:
            if (!ip_byte_match)
              arp_target <= 1'b0;
          default: ;
        endcase

        // IPv4 header without options, then ICMP or UDP and the request start
        case (header)
          6'd14: if (byte_in != 8'h45) ip_version <= 1'b0;
          6'd20: if (byte_in[5:0] != 6'd0) ip_unfragmented <= 1'b0;
          6'd21: if (byte_in != 8'd0) ip_unfragmented <= 1'b0;
          6'd23: ip_protocol <= byte_in;
          6'd30, 6'd31, 6'd32, 6'd33:
            if (!ip_byte_match)
              ip_to_station <= 1'b0;
          6'd34: if (byte_in != 8'h08) icmp_echo <= 1'b0;
          6'd35: if (byte_in != 8'h00) icmp_echo <= 1'b0;
          6'd36: if (byte_in != udp_port[15:8]) udp_to_port <= 1'b0;
          6'd37: if (byte_in != udp_port[7:0]) udp_to_port <= 1'b0;
          default: ;
        endcase

        // A length above 4,095 never fits a frame, so only a flag of it is kept
        case (header)
          6'd16: ip_length_big <= byte_in[7:4] != '0;
          6'd38: udp_length_big <= byte_in[7:4] != '0;
          default: ;
        endcase
        case (header)
          6'd16, 6'd17: ip_length <= {4'b0, ip_length[3:0], byte_in};
          6'd38, 6'd39: udp_length <= {4'b0, udp_length[3:0], byte_in};
          default: ;
        endcase

        if (header >= 6'd14 && header < 6'd34) begin
          if (!header[0])
            ip_sum_high <= byte_in;
          else
            ip_sum <= {1'b0, ip_sum[15:0]} + {16'b0, ip_sum[16]} + {1'b0, ip_sum_high, byte_in};
        end
      end
    end
  end

  // IP header sum with the carry added back at each step. The last carry is
  // still in bit 16, so a good sum reads 0x0FFFF or 0x1FFFE.
  logic ip_sum_ok;

  always_ff @(posedge clk_eth)
    ip_sum_ok <= ip_sum == 17'h0FFFF || ip_sum == 17'h1FFFE;

  // Frame position and FCS
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      active   <= 1'b0;
      position <= '0;
      crc      <= 32'hFFFFFFFF;
    end else if (next_first) begin
      position <= '0;
      crc      <= 32'hFFFFFFFF;
    end else if (take_byte) begin
      active   <= !word_last;
      position <= (&position) ? position : position + 12'd1;
      crc      <= crc_next;
      crc_ok   <= crc_next == CrcResidue;
    end
  end

  // Buffer write, straight from the byte register
  assign buffer_we    = take_byte && (word_first ? slot_free : have_slot) && position < 12'(SLOT_BYTES);
  assign buffer_waddr = {word_first ? write_slot : frame_slot_w, position[SLOT_BYTES_LOG2-1:0]};
  assign buffer_wdata = byte_in;

  // A frame that starts within three cycles of the end of the previous one
  // gets no slot. The FIFO never delivers frames that close, because the
  // interframe gap and the preamble keep at least 16 cycles between them.
  always_ff @(posedge clk_eth) begin
    if (word_first) begin
      have_slot    <= slot_free;
      frame_slot_w <= write_slot;
    end
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      ending <= 1'b0;
    end else begin
      ending <= take_byte && word_last;
      if (take_byte && word_last)
        ending_error <= word_error;
    end
  end

  // End of frame, decided in three registered steps after the last byte. The
  // IP test has a step of its own, because the length test is two carry
  // chains long.
  wire [15:0] length = {4'b0, position};
  logic       ip_ok, long_enough, fits, frame_ok, want_arp, want_icmp, want_udp;

  always_ff @(posedge clk_eth) begin
    ip_ok       <= type_ip && !ip_length_big && to_station && ip_version && ip_unfragmented
                   && ip_to_station && ip_sum_ok && ip_length <= length - 16'd18;
    long_enough <= position >= 12'(MinFrame);
    fits        <= position <= 12'(SLOT_BYTES);
    frame_ok    <= !ending_error && crc_ok;
    want_arp    <= type_arp && (to_station || to_broadcast)
                   && arp_fixed && arp_request && arp_target;
    want_icmp   <= ip_ok && ip_protocol == 8'd1 && icmp_echo && ip_length >= 16'd28;
    want_udp    <= ip_ok && ip_protocol == 8'd17 && udp_to_port
                   && !udp_length_big && udp_length >= 16'd8 && udp_length <= ip_length - 16'd20;
  end

  wire good   = deciding && frame_ok && long_enough;
  wire wanted = want_arp || want_icmp || want_udp;

  assign commit = good && wanted && fits && have_slot;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      settling        <= 1'b0;
      deciding        <= 1'b0;
      event_frame_in  <= 1'b0;
      event_fcs_error <= 1'b0;
      event_dropped   <= 1'b0;
    end else begin
      settling        <= ending;
      deciding        <= settling;
      event_frame_in  <= good;
      event_fcs_error <= deciding && long_enough && !frame_ok;
      event_dropped   <= (deciding && !long_enough) || (good && wanted && !(fits && have_slot))
                         || (word_first && active);
    end
  end

  // Slot kinds
  logic [1:0] slot_kind [SLOTS];

  always_ff @(posedge clk_eth) begin
    if (commit)
      slot_kind[frame_slot_w] <= want_arp ? KindArp : want_icmp ? KindIcmp : KindUdp;
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      write_slot <= '0;
      read_slot  <= '0;
      full_slots <= '0;
    end else begin
      if (commit)
        write_slot <= write_slot + 1'b1;
      if (frame_release && frame_valid)
        read_slot <= read_slot + 1'b1;
      full_slots <= full_slots + (SLOTS_LOG2 + 1)'(commit)
                    - (SLOTS_LOG2 + 1)'(frame_release && frame_valid);
    end
  end

  assign frame_valid = full_slots != '0;
  assign frame_slot  = read_slot;
  assign frame_kind  = slot_kind[read_slot];

endmodule

`default_nettype wire
