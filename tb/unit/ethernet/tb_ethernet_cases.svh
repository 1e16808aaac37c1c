// Cases of tb_ethernet, included in the bench class

    // Answer checks for ARP and echo
    function automatic void check_arp_reply(bytes_t f, logic [47:0] mac, logic [31:0] ip, string what);
      if (!check_ethernet(f, mac, 16'h0806, what)) return;
      check(f.size() == 60, $sformatf("%s: ARP reply of %0d bytes, 60 expected", what, f.size()));
      check(get16(f, 14) == 1 && get16(f, 16) == 16'h0800 && f[18] == 6 && f[19] == 4 && get16(f, 20) == 2,
            $sformatf("%s: ARP fields %04h %04h %0d %0d op %0d", what, get16(f, 14), get16(f, 16), f[18],
                      f[19], get16(f, 20)));
      check(get48(f, 22) == station_mac && get32(f, 28) == station_ip,
            $sformatf("%s: sender %012h %08h", what, get48(f, 22), get32(f, 28)));
      check(get48(f, 32) == mac && get32(f, 38) == ip,
            $sformatf("%s: target %012h %08h, expected %012h %08h", what, get48(f, 32), get32(f, 38), mac, ip));
      for (int i = 42; i < f.size(); i++)
        if (f[i] != 0) begin
          check(1'b0, $sformatf("%s: padding byte %0d is 0x%02h", what, i, f[i]));
          break;
        end
    endfunction

    function automatic void check_echo_reply(bytes_t f, int identifier, int number, bytes_t data,
                                             string what);
      bytes_t icmp;
      icmp = check_ipv4(f, 1, HOST_IP, what);
      if (icmp.size() < 8) begin
        check(1'b0, $sformatf("%s: ICMP message of %0d bytes", what, icmp.size()));
        return;
      end
      check(icmp[0] == 0 && icmp[1] == 0, $sformatf("%s: ICMP type %0d code %0d", what, icmp[0], icmp[1]));
      check(ones_sum(icmp, 0, icmp.size()) == 16'hFFFF, $sformatf("%s: ICMP checksum wrong", what));
      check(get16(icmp, 4) == identifier && get16(icmp, 6) == number,
            $sformatf("%s: identifier %0d number %0d", what, get16(icmp, 4), get16(icmp, 6)));
      check(icmp.size() == 8 + data.size(),
            $sformatf("%s: %0d data bytes, %0d expected", what, icmp.size() - 8, data.size()));
      for (int i = 0; i < data.size() && 8 + i < icmp.size(); i++)
        if (icmp[8 + i] != data[i]) begin
          check(1'b0, $sformatf("%s: data byte %0d is 0x%02h, expected 0x%02h", what, i, icmp[8 + i], data[i]));
          break;
        end
    endfunction

    // Readout frames: {number, 0x02, status, offset, data}
    function automatic void check_readout_frame(bytes_t f, int number, int status, int offset,
                                                logic [31:0] start, int bytes, string what);
      bytes_t payload;
      payload = check_udp(f, HOST_PORT, what);
      if (payload.size() < 8) begin
        check(1'b0, $sformatf("%s: readout frame of %0d bytes", what, payload.size()));
        return;
      end
      check(get16(payload, 0) == number && payload[2] == 8'h02 && payload[3] == 8'(status),
            $sformatf("%s: header %08h, expected number %0d status %0d", what, get32(payload, 0), number,
                      status));
      check(get32(payload, 4) == offset, $sformatf("%s: offset %0d, expected %0d", what, get32(payload, 4),
                                                   offset));
      check(payload.size() == 8 + bytes, $sformatf("%s: %0d data bytes, expected %0d", what, payload.size() - 8,
                                                   bytes));
      for (int i = 0; i + 3 < bytes && 8 + i + 3 < payload.size(); i += 4) begin
        logic [31:0] want;
        want = spy.word_at(int'((start + 32'(offset + i)) % 32'h0200_0000));
        if (get32(payload, 8 + i) != want) begin
          check(1'b0, $sformatf("%s: word at range offset %0d is 0x%08h, expected 0x%08h", what, offset + i,
                                get32(payload, 8 + i), want));
          break;
        end
      end
    endfunction

    // Sends a readout request and checks every frame of its answer
    task automatic readout(int number, logic [31:0] start, int length, string what,
                           real frame_timeout_us = 100.0);
      bytes_t f;
      send(udp_frame(readout_payload(number, start, length)));
      for (int offset = 0; offset < length; offset += 1024) begin
        expect_frame(frame_timeout_us, f, $sformatf("%s, frame at %0d", what, offset));
        if (f.size() == 0) return;
        check_readout_frame(f, number, 0, offset, start, length - offset < 1024 ? length - offset : 1024,
                            $sformatf("%s, frame at %0d", what, offset));
      end
    endtask

    task automatic readout_refused(int number, logic [31:0] start, logic [31:0] length, string what);
      bytes_t f;
      send(udp_frame(readout_payload(number, start, length)));
      expect_frame(50.0, f, what);
      if (f.size() > 0) check_readout_frame(f, number, 1, 0, start, 0, what);
    endtask

    // Counters against expected values. REQUESTS may or may not count the
    // request that reads it, so it takes n or n + 1 unless exact is set.
    task automatic expect_counters(int want [11], string what, bit exact = 1'b0);
      logic [31:0] values [11];
      string names [11] = '{"FRAMES_IN", "FRAMES_OUT", "FCS_ERRORS", "FRAMES_DROPPED", "ARP_REPLIES",
                            "ECHO_REPLIES", "REQUESTS", "REPEATS", "BAD_REQUESTS", "READOUT_FRAMES",
                            "TX_UNDERRUNS"};
      read_counters(values);
      for (int i = 0; i < 11; i++)
        check(values[i] == want[i] || (i == REQUESTS && !exact && values[i] == want[i] + 1),
              $sformatf("%s: %s reads %0d, expected %0d", what, names[i], values[i], want[i]));
    endtask

    // ARP requests and the replies
    task automatic case_arp();
      bytes_t f, request;
      int want [11];
      start();
      send(arp_frame(station_ip));
      expect_frame(20.0, f, "broadcast ARP request");
      check_arp_reply(f, HOST_MAC, HOST_IP, "broadcast ARP request");
      send(arp_frame(station_ip, station_mac));
      expect_frame(20.0, f, "unicast ARP request");
      check_arp_reply(f, HOST_MAC, HOST_IP, "unicast ARP request");
      send(arp_frame(station_ip, '1, 1, 48'h02_AA_BB_CC_DD_EE, 32'hC0A8_0A63));
      expect_frame(20.0, f, "ARP request from another host");
      check_arp_reply(f, 48'h02_AA_BB_CC_DD_EE, 32'hC0A8_0A63, "ARP request from another host");

      // Requests that get no answer
      send(arp_frame(32'hC0A8_0A15));
      expect_silence(20.0, "ARP request for another address");
      send(arp_frame(station_ip, '1, 2));
      expect_silence(20.0, "ARP reply");
      send(arp_frame(station_ip, 48'h02_00_4F_43_00_02));
      expect_silence(20.0, "ARP request to another MAC address");
      request = arp_frame(station_ip);
      request[15] = 6;
      send(request);
      expect_silence(20.0, "ARP request with hardware type 6");
      request = arp_frame(station_ip);
      request[16] = 8'h86;
      request[17] = 8'hDD;
      send(request);
      expect_silence(20.0, "ARP request for protocol 0x86DD");
      request = arp_frame(station_ip);
      request[19] = 16;
      send(request);
      expect_silence(20.0, "ARP request with protocol size 16");
      request = arp_frame(station_ip);
      request[21] = 3;
      send(request);
      expect_silence(20.0, "ARP operation 3");

      want = '{11, 3, 0, 0, 3, 0, 0, 0, 0, 0, 0};
      expect_counters(want, "after ARP");
      check(event_count[4] == 3, $sformatf("event_arp pulsed %0d times", event_count[4]));
    endtask

    // Echo requests and the replies
    task automatic case_echo();
      bytes_t f, data, request;
      int sizes [6] = '{0, 18, 100, 1400, 1472, 2002};
      int want [11];
      start();
      foreach (sizes[i]) begin
        data = data_bytes(sizes[i], i);
        send(echo_frame(echo_identifier, i, data));
        expect_frame(40.0, f, $sformatf("echo request with %0d bytes", sizes[i]));
        if (f.size() > 0)
          check_echo_reply(f, echo_identifier, i, data, $sformatf("echo request with %0d bytes", sizes[i]));
      end

      // Requests that get no answer
      data = data_bytes(32, 9);
      send(echo_frame(echo_identifier, 20, data, 8, 0, 16'h4000, 8'h45, 1));
      expect_silence(20.0, "echo request with a bad IP checksum");
      send(echo_frame(echo_identifier, 21, data, 8, 0, 16'h6000));
      expect_silence(20.0, "echo request with MF set");
      send(echo_frame(echo_identifier, 22, data, 8, 0, 16'h4010));
      expect_silence(20.0, "echo request with a fragment offset");
      send(echo_frame(echo_identifier, 23, data, 8, 0, 16'h4000, 8'h46));
      expect_silence(20.0, "echo request with IP options");
      send(echo_frame(echo_identifier, 24, data, 0));
      expect_silence(20.0, "echo reply");
      send(echo_frame(echo_identifier, 25, data, 8, 1));
      expect_silence(20.0, "echo request with code 1");
      send(echo_frame(echo_identifier, 26, data, 8, 0, 16'h4000, 8'h45, 0, 0, 32'hC0A8_0A15));
      expect_silence(20.0, "echo request to another IP address");
      send(echo_frame(echo_identifier, 27, data, 8, 0, 16'h4000, 8'h45, 0, '1));
      expect_silence(20.0, "echo request to the broadcast address");

      // IP total length longer than the frame allows
      request = echo_frame(echo_identifier, 28, data);
      begin
        int total = request.size() + 4 - 18 + 1;
        logic [15:0] sum;
        request[16] = 8'(total >> 8);
        request[17] = 8'(total);
        request[24] = 0;
        request[25] = 0;
        sum = ~ones_sum(request, 14, 20);
        request[24] = sum[15:8];
        request[25] = sum[7:0];
      end
      send(request);
      expect_silence(20.0, "echo request with an IP length beyond the frame");

      // Frame padding after a short request is not echoed
      send(echo_frame(echo_identifier, 29, data_bytes(4, 3)));
      expect_frame(20.0, f, "short echo request");
      if (f.size() > 0) check_echo_reply(f, echo_identifier, 29, data_bytes(4, 3), "short echo request");

      want = '{17, 7, 0, 0, 0, 7, 0, 0, 0, 0, 0};
      expect_counters(want, "after echo");
    endtask

    // A request of several operations across two domains and the bus errors
    task automatic case_registers();
      bytes_t f, payload;
      int want [11];
      int count_exp, count_eng;
      start();

      ops_clear();
      op(1'b1, {EXP_A, B_SCRATCH}, 32'h1111_1111);
      op(1'b1, {ENG_A, B_SCRATCH}, 32'h2222_2222);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h1111_1111);
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b0, 32'h2222_2222);
      op(1'b1, {ENG_B, B_TOTAL}, 5);
      op(1'b1, {EXP_B, B_TOTAL}, 7);
      op(1'b1, {ENG_B, B_TOTAL}, 6);
      op(1'b0, {ENG_B, B_TOTAL}, 0, 1'b0, 11);
      op(1'b0, {EXP_B, B_TOTAL}, 0, 1'b0, 7);
      op(1'b0, {EXP_B, B_SCRATCH}, 0, 1'b0, 32'h5C00_0003);
      op(1'b0, {ENG_B, B_SCRATCH}, 0, 1'b0, 32'h5C00_0010);
      op(1'b0, SCRATCH, 0, 1'b0, 32'h0);
      op(1'b1, SCRATCH, 32'hCAFE_F00D);
      op(1'b0, SCRATCH, 0, 1'b0, 32'hCAFE_F00D);
      op(1'b0, IP_ADDRESS, 0, 1'b0, DEFAULT_IP);
      op(1'b0, {LOCAL, B_SCRATCH}, 0, 1'b0, 32'h5C00_0020);
      op(1'b0, 24'h40_0000, 0, 1'b1);
      op(1'b0, 24'h02_0000, 0, 1'b1);
      op(1'b1, 24'h09_0004, 1, 1'b1);
      op(1'b0, {EXP_A, B_FAULT}, 0, 1'b1);
      op(1'b1, {ENG_A, 16'h0040}, 3, 1'b1);
      op(1'b1, ID, 3, 1'b1);
      op(1'b0, {EXP_A, B_SERVED}, 0, 1'b0, 3);
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b0, 32'h2222_2222);
      bus_log_address.delete();
      bus_log_cycles.delete();
      registers(300, "request of 24 operations");

      // One at a time and in order, across the domains
      check(bus_overlaps == 0, "operations overlapped on the bus");
      check(bus_log_address.size() == op_write.size(),
            $sformatf("%0d operations on the bus for %0d", bus_log_address.size(), op_write.size()));
      foreach (bus_log_address[i])
        if (i < op_addr.size())
          check(bus_log_address[i] == op_addr[i], $sformatf("bus operation %0d at 0x%06h, expected 0x%06h", i,
                                                            bus_log_address[i], op_addr[i]));
      foreach (bus_log_address[i])
        if (bus_log_address[i] == 24'h02_0000 || bus_log_address[i] == 24'h09_0004)
          check(bus_log_cycles[i] < 100, $sformatf("block 0x%02h unknown to its splitter answered after %0d cycles",
                                                   bus_log_address[i][23:16], bus_log_cycles[i]));
      foreach (bus_log_address[i])
        if (bus_log_address[i] == 24'h40_0000)
          check(bus_log_cycles[i] == 2, $sformatf("unclaimed address answered %0d cycles after bus_start",
                                                  bus_log_cycles[i]));
      check(block_exp_a.log_time.size() >= 2 && block_eng_a.log_time.size() >= 2 &&
            block_exp_a.log_time[0] < block_eng_a.log_time[0] &&
            block_eng_a.log_time[0] < block_exp_a.log_time[1] &&
            block_exp_a.log_time[1] < block_eng_a.log_time[1],
            "operations on the exp and eng blocks out of request order");
      count_exp = block_exp_a.log_count;
      count_eng = block_eng_a.log_count;

      // Operation flags: only bit 0 counts
      ops_clear();
      op(1'b1, {EXP_A, B_SCRATCH}, 32'h3333_3333);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h3333_3333);
      send(udp_frame(register_payload(301, 1, 8'hFE)));
      expect_frame(100.0, f, "operations with flag bits 7:1 set");
      payload = check_udp(f, HOST_PORT, "operations with flag bits 7:1 set");
      check_reply(payload, 301, "operations with flag bits 7:1 set");

      // 183 operations, the most a request may carry
      ops_clear();
      for (int i = 0; i < 183; i++)
        if (i % 2 == 0) op(1'b1, {ENG_B, B_SCRATCH}, 32'(i));
        else op(1'b0, {ENG_B, B_SCRATCH}, 0, 1'b0, 32'(i - 1));
      registers(302, "request of 183 operations", 400.0);

      // Malformed requests are dropped and counted
      ops_clear();
      for (int i = 0; i < 184; i++) op(1'b0, SCRATCH, 0);
      send(udp_frame(register_payload(303)));
      expect_silence(100.0, "request of 184 operations");
      ops_clear();
      send(udp_frame(register_payload(304)));
      expect_silence(20.0, "request without operations");
      ops_clear();
      op(1'b0, SCRATCH, 0);
      begin
        bytes_t odd;
        odd = register_payload(305);
        odd.push_back(8'h00);
        odd.push_back(8'h00);
        odd.push_back(8'h00);
        send(udp_frame(odd));
      end
      expect_silence(20.0, "request of 4 + 8n + 3 bytes");
      send(udp_frame(register_payload(306, 3)));
      expect_silence(20.0, "command 3");
      send(udp_frame({be16(307), 8'h02, 8'h00, be32(0), be32(4), 8'h00}));
      expect_silence(20.0, "readout request of 13 bytes");
      send(udp_frame(register_payload(308), 16'h4F44));
      expect_silence(20.0, "request to another UDP port");
      send(udp_frame({8'h01, 8'h36, 8'h01}));
      expect_silence(20.0, "datagram of 3 bytes");

      check(block_exp_a.log_count == count_exp + 2 && block_eng_a.log_count == count_eng,
            "a dropped request reached a block");
      want = '{11, 3, 0, 0, 0, 0, 3, 0, 6, 0, 0};
      expect_counters(want, "after the register requests");
    endtask

    // The system block: identity, scratch, soft reset and status bits, errors
    task automatic case_system();
      logic [31:0] value;
      start();
      expect_register(ID, 32'h0C07_E000);
      expect_register(VERSION, 32'h0001_0000);
      expect_register(VARIANT, 32'h0);
      expect_register(SCRATCH, 32'h0);
      expect_register(SOFT_RESET, 32'h0);
      expect_register(STATUS, 32'h0000_000F);
      write_register(SCRATCH, 32'hA5A5_5A5A);
      expect_register(SCRATCH, 32'hA5A5_5A5A);
      expect_register(SCRATCH | 24'h3, 32'hA5A5_5A5A);
      expect_register(IP_ADDRESS | 24'h2, DEFAULT_IP);
      variant = 1'b1;
      eth_ticks(4);
      expect_register(ID, 32'h0C07_E001);
      expect_register(VARIANT, 32'h1);
      variant = 1'b0;

      // Status inputs one at a time
      lock_t = 1'b0;
      eth_ticks(4);
      expect_register(STATUS, 32'h0000_000E);
      lock_t = 1'b1;
      lock_s = 1'b0;
      eth_ticks(4);
      expect_register(STATUS, 32'h0000_000D);
      lock_s = 1'b1;
      lock_e = 1'b0;
      eth_ticks(4);
      expect_register(STATUS, 32'h0000_000B);
      lock_e = 1'b1;
      tclk_lost = 1'b1;
      eth_ticks(4);
      expect_register(STATUS, 32'h0000_0007);
      tclk_lost = 1'b0;
      force_exp = 1'b1;
      eth_ticks(10);
      expect_register(STATUS, 32'h0000_010F);
      force_exp = 1'b0;
      force_eng = 1'b1;
      eth_ticks(10);
      expect_register(STATUS, 32'h0000_080F);
      force_eng = 1'b0;
      force_sdram = 1'b1;
      eth_ticks(10);
      expect_register(STATUS, 32'h0000_200F);
      force_sdram = 1'b0;
      force_out = 1'b1;
      eth_ticks(10);
      expect_register(STATUS, 32'h0000_160F);
      force_out = 1'b0;
      eth_ticks(10);
      expect_register(STATUS, 32'h0000_000F);

      // Unlisted offsets and read-only registers
      begin
        logic [23:0] unlisted [6] = '{24'h18, 24'h1C, 24'h3C, 24'h6C, 24'h100, 24'hFFFC};
        foreach (unlisted[i]) begin
          expect_register(unlisted[i], 0, 1'b1);
          write_register(unlisted[i], 1, 1'b1);
        end
      end
      write_register(ID, 32'h0, 1'b1);
      write_register(VERSION, 32'h0, 1'b1);
      write_register(VARIANT, 32'h1, 1'b1);
      write_register(STATUS, 32'h0, 1'b1);
      expect_register(ID, 32'h0C07_E000);
      expect_register(VARIANT, 32'h0);
    endtask

    // The MAC block and new station addresses
    task automatic case_mac_block();
      bytes_t f, payload;
      start();
      expect_register(MAC_HIGH, 32'h0000_0200);
      expect_register(MAC_LOW, 32'h4F43_0001);
      expect_register(IP_ADDRESS, 32'hC0A8_0A14);
      expect_register(UDP_PORT, 32'h0000_4F43);
      expect_register(24'h13_0010, 0, 1'b1);
      write_register(24'h13_0010, 0, 1'b1);
      expect_register(24'h13_0100, 0, 1'b1);

      // A new IP address applies to the reply that wrote it
      ops_clear();
      op(1'b1, IP_ADDRESS, 32'hC0A8_0A1E);
      send(udp_frame(register_payload(400)));
      station_ip = 32'hC0A8_0A1E;
      expect_frame(50.0, f, "write of IP_ADDRESS");
      payload = check_udp(f, HOST_PORT, "write of IP_ADDRESS");
      check_reply(payload, 400, "write of IP_ADDRESS");
      send(arp_frame(DEFAULT_IP));
      expect_silence(20.0, "ARP request for the old address");
      send(arp_frame(station_ip));
      expect_frame(20.0, f, "ARP request for the new address");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request for the new address");
      send(echo_frame(1, 1, data_bytes(8, 1), 8, 0, 16'h4000, 8'h45, 0, 0, DEFAULT_IP));
      expect_silence(20.0, "echo request to the old address");

      // A new port
      ops_clear();
      op(1'b1, UDP_PORT, 32'h5000);
      send(udp_frame(register_payload(401)));
      station_port = 16'h5000;
      expect_frame(50.0, f, "write of UDP_PORT");
      payload = check_udp(f, HOST_PORT, "write of UDP_PORT");
      check_reply(payload, 401, "write of UDP_PORT");
      ops_clear();
      op(1'b0, UDP_PORT, 0, 1'b0, 32'h5000);
      send(udp_frame(register_payload(402), DEFAULT_PORT));
      expect_silence(20.0, "request to the old port");
      registers(403, "request to the new port");

      // A new MAC address
      ops_clear();
      op(1'b1, MAC_LOW, 32'h1234_5678);
      send(udp_frame(register_payload(404)));
      station_mac = 48'h0200_1234_5678;
      expect_frame(50.0, f, "write of MAC_LOW");
      payload = check_udp(f, HOST_PORT, "write of MAC_LOW");
      check_reply(payload, 404, "write of MAC_LOW");
      ops_clear();
      op(1'b0, MAC_LOW, 0, 1'b0, 32'h1234_5678);
      send(udp_frame(register_payload(405), 0, DEFAULT_MAC));
      expect_silence(20.0, "request to the old MAC address");
      ops_clear();
      op(1'b1, MAC_HIGH, 32'h0000_0A00);
      op(1'b0, MAC_HIGH, 0, 1'b0, 32'h0000_0A00);
      send(udp_frame(register_payload(406)));
      station_mac = 48'h0A00_1234_5678;
      expect_frame(50.0, f, "write of MAC_HIGH");
      payload = check_udp(f, HOST_PORT, "write of MAC_HIGH");
      check_reply(payload, 406, "write of MAC_HIGH");
      send(arp_frame(station_ip));
      expect_frame(20.0, f, "ARP request after the MAC change");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request after the MAC change");

      // Back to the defaults through a clk_eth reset
      force_eth = 1'b1;
      eth_ticks(5);
      force_eth = 1'b0;
      eth_ticks(10);
      station_mac = DEFAULT_MAC;
      station_ip = DEFAULT_IP;
      station_port = DEFAULT_PORT;
      ip_id_known = 1'b0;
      expect_register(MAC_HIGH, 32'h0000_0200);
      expect_register(MAC_LOW, 32'h4F43_0001);
      expect_register(IP_ADDRESS, 32'hC0A8_0A14);
      expect_register(UDP_PORT, 32'h0000_4F43);
    endtask

    // A repeated number number gets the stored reply and is not executed
    task automatic case_repeat();
      bytes_t f, first, again;
      int want [11];
      start();
      ops_clear();
      op(1'b1, {ENG_A, B_TOTAL}, 5);
      op(1'b0, {ENG_A, B_TOTAL}, 0, 1'b0, 5);
      send(udp_frame(register_payload(500)));
      expect_frame(50.0, f, "request 500");
      first = check_udp(f, HOST_PORT, "request 500");
      check_reply(first, 500, "request 500");

      send(udp_frame(register_payload(500)));
      expect_frame(50.0, f, "repeat of request 500");
      again = check_udp(f, HOST_PORT, "repeat of request 500");
      check(again == first, "the repeat's reply differs from the stored reply");

      // Same number, new content: still the stored reply
      ops_clear();
      op(1'b1, {ENG_A, B_TOTAL}, 100);
      send(udp_frame(register_payload(500)));
      expect_frame(50.0, f, "request 500 with new operations");
      again = check_udp(f, HOST_PORT, "request 500 with new operations");
      check(again == first, "a request with the stored number and new operations got a new reply");
      check(block_eng_a.log_count == 2, $sformatf("the eng block served %0d operations, 2 expected",
                                                  block_eng_a.log_count));

      // A readout in between leaves the stored reply alone
      ops_clear();
      op(1'b0, {ENG_A, B_TOTAL}, 0, 1'b0, 5);
      registers(501, "request 501");
      readout(501, 32'h100, 64, "readout with the stored number");
      send(udp_frame(register_payload(501)));
      expect_frame(50.0, f, "repeat of request 501 after a readout");
      again = check_udp(f, HOST_PORT, "repeat of request 501 after a readout");
      check_reply(again, 501, "repeat of request 501 after a readout");
      check(block_eng_a.log_count == 3, $sformatf("the eng block served %0d operations, 3 expected",
                                                  block_eng_a.log_count));
      want = '{7, 6, 0, 0, 0, 0, 2, 3, 0, 1, 0};
      expect_counters(want, "after the repeats");

      // After a clk_eth reset the same number is executed again
      force_eth = 1'b1;
      eth_ticks(5);
      force_eth = 1'b0;
      eth_ticks(10);
      ip_id_known = 1'b0;
      ops_clear();
      op(1'b1, {ENG_A, B_TOTAL}, 1);
      op(1'b0, {ENG_A, B_TOTAL}, 0, 1'b0, 6);
      registers(sequence_next - 1, "first request after a clk_eth reset, last number before it");
    endtask

    // A repeat that arrives while the first request still executes, and a
    // frame that finds both slots taken
    task automatic case_repeat_busy();
      bytes_t f, first, again;
      int want [11];
      start();
      write_register({ENG_A, B_DELAY}, 500);

      ops_clear();
      op(1'b1, {ENG_A, B_SLOW}, 32'h0000_00AA);
      op(1'b1, {ENG_A, B_TOTAL}, 3);
      send(udp_frame(register_payload(600)));
      send(udp_frame(register_payload(600)));
      expect_frame(50.0, f, "slow request 600");
      first = check_udp(f, HOST_PORT, "slow request 600");
      check_reply(first, 600, "slow request 600");
      expect_frame(50.0, f, "repeat of 600 that waited");
      again = check_udp(f, HOST_PORT, "repeat of 600 that waited");
      check(again == first, "the waiting repeat's reply differs from the stored reply");
      expect_register({ENG_A, B_TOTAL}, 3);

      // Three slow operations hold the first slot for about 17 us, an ARP
      // request waits in the second, the next frame is dropped
      ops_clear();
      for (int i = 0; i < 3; i++) op(1'b1, {ENG_A, B_SLOW}, 32'(i));
      op(1'b1, {ENG_A, B_TOTAL}, 10);
      send(udp_frame(register_payload(601)));
      send(arp_frame(station_ip));
      send(echo_frame(1, 1, data_bytes(20, 2)));
      expect_frame(50.0, f, "slow request 601");
      first = check_udp(f, HOST_PORT, "slow request 601");
      check_reply(first, 601, "slow request 601");
      expect_frame(20.0, f, "ARP request behind the slow request");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request behind the slow request");
      expect_silence(20.0, "echo request that found both slots taken");

      // The host's retry is answered from the stored reply
      send(udp_frame(register_payload(601)));
      expect_frame(50.0, f, "retry of 601");
      again = check_udp(f, HOST_PORT, "retry of 601");
      check(again == first, "the retry's reply differs from the stored reply");
      write_register({ENG_A, B_DELAY}, 0);
      expect_register({ENG_A, B_TOTAL}, 13);
      want = '{11, 9, 0, 1, 1, 0, 6, 2, 0, 0, 0};
      expect_counters(want, "after the busy repeats");
    endtask

    // FCS errors, receive errors, runts and long frames
    task automatic case_fcs();
      bytes_t f, frame, data;
      int want [11];
      start();
      send(echo_frame(1, 1, data_bytes(40, 1)), 7, 1'b1);
      expect_silence(20.0, "echo request with a bad FCS");
      send(echo_frame(1, 2, data_bytes(40, 1)), 7, 1'b0, 30);
      expect_silence(20.0, "echo request with gmii_rx_er");
      frame = arp_frame(station_ip);
      void'(frame.pop_back());
      send(frame);
      expect_silence(20.0, "ARP request of 63 bytes");
      frame = arp_frame(station_ip);
      repeat (20) void'(frame.pop_back());
      send(frame, 7, 1'b1);
      expect_silence(20.0, "runt with a bad FCS");
      send(arp_frame(station_ip));
      expect_frame(20.0, f, "ARP request of 64 bytes");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request of 64 bytes");

      // Preambles of 2 and 12 bytes
      send(arp_frame(station_ip), 1);
      expect_frame(20.0, f, "ARP request with a 2-byte preamble");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request with a 2-byte preamble");
      send(arp_frame(station_ip), 11);
      expect_frame(20.0, f, "ARP request with a 12-byte preamble");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request with a 12-byte preamble");

      // 2,048 bytes with FCS is answered, 2,049 is dropped
      data = data_bytes(2002, 5);
      send(echo_frame(1, 3, data));
      expect_frame(60.0, f, "echo request of 2,048 bytes");
      if (f.size() > 0) check_echo_reply(f, 1, 3, data, "echo request of 2,048 bytes");
      data = data_bytes(2003, 5);
      send(echo_frame(1, 4, data));
      expect_silence(60.0, "echo request of 2,049 bytes");
      send(echo_frame(1, 5, data, 8, 0, 16'h4000, 8'h45, 0, 48'h02_00_00_00_00_77));
      expect_silence(60.0, "frame of 2,049 bytes to another address");

      want = '{7, 4, 2, 3, 3, 1, 0, 0, 0, 0, 0};
      expect_counters(want, "after the bad frames");
    endtask

    // A bridge into a domain held in reset answers at once, and a transfer
    // in the first cycles after the reset ends is served once
    task automatic case_bridge_reset();
      bytes_t f, payload;
      int served_before;
      start();
      force_eng = 1'b1;
      eth_ticks(20);
      served_before = block_eng_a.log_count;
      ops_clear();
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b1);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
      op(1'b1, {ENG_B, B_TOTAL}, 9, 1'b1);
      op(1'b0, STATUS, 0, 1'b0, 32'h0000_080F);
      bus_log_address.delete();
      bus_log_cycles.delete();
      registers(700, "request into a domain in reset");
      foreach (bus_log_address[i])
        if (bus_log_address[i][23:16] == ENG_A || bus_log_address[i][23:16] == ENG_B)
          check(bus_log_cycles[i] <= 2, $sformatf("bridge in reset answered after %0d cycles", bus_log_cycles[i]));
      check(block_eng_a.log_count == served_before && block_eng_b.log_count == 0,
            "an operation reached a block in reset");

      // Release the reset while a request of 40 writes runs, at twelve
      // different points: each write is either refused or done, once
      for (int attempt = 0; attempt < 12; attempt++) begin
        int first_ok = -1, done = 0;
        force_eng = 1'b1;
        eth_ticks(30);
        ops_clear();
        for (int i = 0; i < 40; i++) op(1'b1, {ENG_A, B_SCRATCH}, 32'(attempt * 100 + i), 1'b0);
        send(udp_frame(register_payload(710 + attempt)));
        served_before = block_eng_a.log_count;
        fork
          begin
            while (!bus_start) @(posedge clk_eth);
            eth_ticks(20 + 3 * attempt);
            @(negedge clk_eng);
            force_eng = 1'b0;
          end
        join_none
        expect_frame(100.0, f, "writes across the end of a reset");
        payload = check_udp(f, HOST_PORT, "writes across the end of a reset");
        for (int i = 0; i < 40 && 4 + 8 * i < payload.size(); i++) begin
          bit error = payload[4 + 8 * i] != 0;
          if (!error && first_ok < 0) first_ok = i;
          if (error && first_ok >= 0)
            check(1'b0, $sformatf("attempt %0d: write %0d refused after write %0d was done", attempt, i, first_ok));
          if (!error) done++;
        end
        check(first_ok >= 0, $sformatf("attempt %0d: no write done after the reset", attempt));
        check(block_eng_a.log_count - served_before == done,
              $sformatf("attempt %0d: %0d writes answered ok, %0d reached the block", attempt, done,
                        block_eng_a.log_count - served_before));
        for (int k = served_before; k < block_eng_a.log_count; k++)
          check(block_eng_a.log_data[k] == 32'(attempt * 100 + 40 - done + (k - served_before)),
                $sformatf("attempt %0d: block took write of %0d out of order", attempt, block_eng_a.log_data[k]));
      end
      // The domain enters reset while an operation waits at its block
      force_eng = 1'b0;
      eth_ticks(50);
      write_register({ENG_A, B_DELAY}, 400);
      ops_clear();
      op(1'b0, {ENG_A, B_SLOW}, 0, 1'b1);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
      bus_log_cycles.delete();
      send(udp_frame(register_payload(730)));
      while (!bus_start) @(posedge clk_eth);
      eth_ticks(100);
      force_eng = 1'b1;
      expect_frame(50.0, f, "operation whose domain enters reset");
      payload = check_udp(f, HOST_PORT, "operation whose domain enters reset");
      check_reply(payload, 730, "operation whose domain enters reset");
      check(bus_log_cycles.size() > 0 && bus_log_cycles[0] <= 100 + 12,
            $sformatf("operation answered %0d cycles after its start, its domain entered reset after 100",
                      bus_log_cycles.size() > 0 ? bus_log_cycles[0] : -1));
      force_eng = 1'b0;
      wait_us(2.0);
      expect_register({ENG_A, B_DELAY}, 0);
      expect_register({ENG_A, B_SCRATCH}, 32'h5C00_0008);
    endtask


    // A bridge into a stopped clock answers an error
    task automatic case_bridge_clock();
      bytes_t f, payload;
      longint stopped_at;
      start();
      write_register({ENG_A, B_SCRATCH}, 32'h1234_5678);
      eng_running = 1'b0;
      wait_us(1.0);
      ops_clear();
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b1);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
      op(1'b1, {ENG_B, B_SCRATCH}, 5, 1'b1);
      bus_log_address.delete();
      bus_log_cycles.delete();
      registers(800, "request into a stopped clock");
      foreach (bus_log_address[i])
        if (bus_log_address[i][23:16] == ENG_A || bus_log_address[i][23:16] == ENG_B)
          check(bus_log_cycles[i] <= 2, $sformatf("bridge to a stopped clock answered after %0d cycles",
                                                  bus_log_cycles[i]));
      eng_running = 1'b1;
      wait_us(1.0);
      expect_register({ENG_A, B_SCRATCH}, 32'h1234_5678);

      // The clock stops while an operation waits
      write_register({ENG_A, B_DELAY}, 400);
      ops_clear();
      op(1'b0, {ENG_A, B_SLOW}, 0, 1'b1);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
      bus_log_address.delete();
      bus_log_cycles.delete();
      send(udp_frame(register_payload(801)));
      while (!bus_start) @(posedge clk_eth);
      eth_ticks(100);
      eng_running = 1'b0;
      stopped_at = eth_cycle;
      expect_frame(50.0, f, "operation whose clock stops");
      payload = check_udp(f, HOST_PORT, "operation whose clock stops");
      check_reply(payload, 801, "operation whose clock stops");
      check(bus_log_cycles.size() > 0 && bus_log_cycles[0] <= 100 + 16 + 8,
            $sformatf("operation answered %0d cycles after its start, the clock stopped after 100",
                      bus_log_cycles.size() > 0 ? bus_log_cycles[0] : -1));
      wait_us(2.0);
      eng_running = 1'b1;
      wait_us(8.0);
      write_register({ENG_A, B_DELAY}, 0);
      expect_register({ENG_A, B_SCRATCH}, 32'h1234_5678);
      expect_register({ENG_B, B_SCRATCH}, 32'h5C00_0010);
    endtask

    // The time-out of a bridge and of a port
    task automatic case_timeout();
      bytes_t f, payload;
      int served;
      start();
      write_register({ENG_A, B_DELAY}, 1500);
      ops_clear();
      op(1'b1, {ENG_A, B_SLOW}, 32'h0000_1234, 1'b1);
      op(1'b1, {ENG_A, B_SCRATCH}, 32'hDEAD_0001, 1'b1);
      op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
      bus_log_address.delete();
      bus_log_cycles.delete();
      served = block_eng_a.log_count;
      registers(900, "operation that times out");
      check(bus_log_cycles.size() == 3 && bus_log_cycles[0] >= 1024 && bus_log_cycles[0] <= 1024 + 8,
            $sformatf("time-out after %0d cycles, 1,024 expected", bus_log_cycles.size() > 0 ? bus_log_cycles[0] : -1));
      check(bus_log_cycles.size() == 3 && bus_log_cycles[1] <= 2,
            $sformatf("operation behind a time-out answered after %0d cycles",
                      bus_log_cycles.size() > 1 ? bus_log_cycles[1] : -1));
      wait_us(20.0);

      // The late answer was dropped and the timed-out write was done. The
      // write refused behind it must never reach the block.
      check(block_eng_a.log_count == served + 1,
            $sformatf("%0d operations reached the block, only the one that timed out should",
                      block_eng_a.log_count - served));
      ops_clear();
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0008);
      op(1'b1, {ENG_A, B_DELAY}, 0);
      op(1'b0, {ENG_A, B_SLOW}, 0, 1'b0, 32'h0000_1234);
      registers(901, "operations after the late answer");

      // The port of a clk_eth block
      write_register({LOCAL, B_DELAY}, 1500);
      ops_clear();
      op(1'b0, {LOCAL, B_SLOW}, 0, 1'b1);
      bus_log_cycles.delete();
      registers(902, "port operation that times out");
      check(bus_log_cycles.size() == 1 && bus_log_cycles[0] >= 1024 && bus_log_cycles[0] <= 1024 + 8,
            $sformatf("port time-out after %0d cycles", bus_log_cycles.size() > 0 ? bus_log_cycles[0] : -1));
      wait_us(20.0);
      ops_clear();
      op(1'b0, {LOCAL, B_SCRATCH}, 0, 1'b0, 32'h5C00_0020);
      op(1'b1, {LOCAL, B_DELAY}, 0);
      op(1'b0, {LOCAL, B_SLOW}, 0, 1'b0, 0);
      registers(903, "port operations after the late answer");
    endtask

    // Soft resets of every domain from the system block
    task automatic case_soft_reset();
      bytes_t f, payload;
      logic [31:0] value;
      longint written_at, reset_at, released_at;
      string names [6] = '{"clk_exp", "sclk_l", "sclk_r", "clk_eng", "sclk_out", "clk_sdram"};
      start();
      write_register({ENG_A, B_SCRATCH}, 32'h7777_0000);
      write_register({EXP_A, B_SCRATCH}, 32'h7777_0001);
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        logic [31:0] status;
        write_register(SOFT_RESET, 32'(1 << bit_index));
        eth_ticks(10);
        check({soft_reset_sdram, soft_reset_out, soft_reset_eng, soft_reset_sclk_r, soft_reset_sclk_l,
               soft_reset_exp} == 6'(1 << bit_index) && !soft_reset_eth && !soft_reset_eth_rx,
              $sformatf("SOFT_RESET bit %0d drives the resets %b", bit_index,
                        {soft_reset_sdram, soft_reset_out, soft_reset_eng, soft_reset_sclk_r,
                         soft_reset_sclk_l, soft_reset_exp}));
        expect_register(SOFT_RESET, 32'(1 << bit_index));
        status = 32'h0000_000F | (32'(1 << bit_index) << 8);
        expect_register(STATUS, status);
        ops_clear();
        op(1'b0, {ENG_A, B_SCRATCH}, 0, bit_index == 3, 32'h7777_0000);
        op(1'b0, {EXP_A, B_SCRATCH}, 0, bit_index == 0, 32'h7777_0001);
        op(1'b1, {SPY, 16'h0018}, 32'h100, bit_index == 5);
        registers(1000 + bit_index, $sformatf("operations with %s in soft reset", names[bit_index]));
        write_register(SOFT_RESET, 32'h0);
        eth_ticks(10);
        expect_register(STATUS, 32'h0000_000F);
        if (bit_index == 3) begin
          expect_register({ENG_A, B_SCRATCH}, 32'h5C00_0008);
          write_register({ENG_A, B_SCRATCH}, 32'h7777_0000);
        end
        if (bit_index == 0) begin
          expect_register({EXP_A, B_SCRATCH}, 32'h5C00_0001);
          write_register({EXP_A, B_SCRATCH}, 32'h7777_0001);
        end
      end

      // clk_eth: the reply leaves first, the reset comes 16,384 cycles after
      // the write and lasts 16 cycles
      write_register(SCRATCH, 32'h0BAD_F00D);
      write_register({ENG_A, B_TOTAL}, 1);
      ops_clear();
      op(1'b1, SOFT_RESET, 32'h40);
      bus_log_address.delete();
      send(udp_frame(register_payload(1010)));
      while (!(bus_start && bus_address == SOFT_RESET)) @(posedge clk_eth);
      written_at = eth_cycle;
      expect_frame(50.0, f, "write of SOFT_RESET bit 6");
      payload = check_udp(f, HOST_PORT, "write of SOFT_RESET bit 6");
      check_reply(payload, 1010, "write of SOFT_RESET bit 6");
      wait_us(20.0);
      expect_register(SOFT_RESET, 32'h40);
      expect_register(SCRATCH, 32'h0BAD_F00D);

      // An ARP request whose reception spans the reset is lost
      while (eth_cycle < written_at + 16384 - 40) @(posedge clk_eth);
      send(arp_frame(station_ip));
      while (!soft_reset_eth) @(posedge clk_eth);
      reset_at = eth_cycle;
      check(soft_reset_eth_rx, "SOFT_RESET bit 6 does not reset clk_eth_rx");
      while (soft_reset_eth) @(posedge clk_eth);
      released_at = eth_cycle;
      note($sformatf("clk_eth soft reset %0d cycles after the write, for %0d cycles", reset_at - written_at,
                     released_at - reset_at));
      check(reset_at - written_at >= 16384 && reset_at - written_at <= 16384 + 8,
            $sformatf("clk_eth soft reset %0d cycles after the write, 16,384 expected", reset_at - written_at));
      check(released_at - reset_at >= 16 && released_at - reset_at <= 16 + 4,
            $sformatf("clk_eth soft reset held %0d cycles, 16 expected", released_at - reset_at));
      expect_silence(20.0, "ARP request that arrived during the clk_eth reset");
      ip_id_known = 1'b0;

      // The stored reply is gone: the number of the last request runs again
      ops_clear();
      op(1'b1, {ENG_A, B_TOTAL}, 1);
      op(1'b0, {ENG_A, B_TOTAL}, 0, 1'b0, 2);
      registers(sequence_next - 1, "request after the clk_eth soft reset");
      expect_register(SOFT_RESET, 32'h0);
      expect_register(SCRATCH, 32'h0);
      expect_register(IP_ADDRESS, DEFAULT_IP);
    endtask

    // A receive reset cuts a frame, and the next frame must be answered.
    // Then resets without traffic, each followed by a frame that starts 0 to
    // 16 cycles after the reset ends.
    task automatic case_rx_reset();
      bytes_t f;
      int want [11];
      int offsets [8] = '{4, 0, 1, 2, 3, 5, 8, 16};
      int answered = 0;
      start();
      foreach (offsets[i]) begin
        bit got;
        if (i == 0) begin
          send(echo_frame(1, 1, data_bytes(1000, 1)));
          repeat (300) @(posedge clk_eth_rx);
        end
        @(negedge clk_eth_rx);
        force_eth_rx = 1'b1;
        rx_symbols.delete();
        repeat (10) @(posedge clk_eth_rx);
        force_eth_rx = 1'b0;

        // A symbol queued one edge after the release is driven in the first
        // cycle without reset. The driver measures it.
        repeat (1 + offsets[i]) @(posedge clk_eth_rx);
        rx_first_checked = 1'b0;
        send(arp_frame(station_ip, '1, 1, HOST_MAC, HOST_IP + 32'(i)));
        while (!rx_first_checked) @(posedge clk_eth_rx);
        check(rx_first_cycles == offsets[i],
              $sformatf("first preamble byte driven %0d cycles after the reset, %0d planned", rx_first_cycles,
                        offsets[i]));
        next_frame(30.0, f, got);
        check(got, $sformatf("no answer to an ARP request %0d cycles after a receive reset%s", offsets[i],
                             i == 0 ? " that cut a frame" : ""));
        if (got) begin
          check_arp_reply(f, HOST_MAC, HOST_IP + 32'(i), $sformatf("ARP request %0d cycles after a receive reset",
                                                                     offsets[i]));
          answered++;
        end
      end
      want = '{answered + 1, answered, 0, 1, answered, 0, 0, 0, 0, 0, 0};
      expect_counters(want, "after the receive resets");
    endtask

    // clk_eth reset during a request; the bridge finishes its handshake
    task automatic case_eth_reset();
      bytes_t f;
      int served;
      start();
      write_register({ENG_A, B_DELAY}, 300);
      ops_clear();
      op(1'b1, {ENG_A, B_SLOW}, 32'h77);
      op(1'b1, {ENG_A, B_SCRATCH}, 32'h78);
      send(udp_frame(register_payload(1100)));
      while (!(bus_start && bus_address == {ENG_A, B_SLOW})) @(posedge clk_eth);
      served = block_eng_a.log_count;
      eth_ticks(50);
      @(negedge clk_eth);
      force_eth = 1'b1;
      eth_ticks(6);
      force_eth = 1'b0;
      while (rst_eth) @(posedge clk_eth);
      ip_id_known = 1'b0;
      expect_silence(10.0, "request cut by a clk_eth reset");

      // A frame arriving just after the reset is served
      send(arp_frame(station_ip), 7);
      expect_frame(50.0, f, "ARP request just after a clk_eth reset");
      check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request just after a clk_eth reset");
      ops_clear();
      op(1'b1, {ENG_A, B_DELAY}, 0);
      op(1'b0, {ENG_A, B_SLOW}, 0, 1'b0, 32'h77);
      op(1'b0, {ENG_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0008);
      registers(1100, "request with the number cut by the reset");
      check(block_eng_a.protocol_errors == 0, "the eng block saw a broken handshake");
    endtask

    // Spy readouts: frames of 1,024 bytes, tags, wrap, refusals
    task automatic case_readout();
      bytes_t f;
      int want [11];
      start();
      spy.pace = 2;
      readout(1200, 32'h1000, 2600, "readout of 2,600 bytes");
      check(spy.address == 32'h1000 && spy.length == 32'h8000_0000 + 32'd2600 && spy.tag[3],
            $sformatf("spy registers written 0x%08h and 0x%08h, tag %0d", spy.address, spy.length, spy.tag));
      readout(1201, 32'h0, 4, "readout of 4 bytes");
      readout(1202, 32'h2000, 1024, "readout of 1,024 bytes");
      readout(1203, 32'h01FF_FF00, 512, "readout across the end of the buffer");
      spy.stale_words = 7;
      readout(1204, 32'h400, 4096, "readout behind stale words");
      spy.stale_words = 0;

      // Refused: misaligned, empty, not a multiple of 4, too long, domain in reset
      readout_refused(1205, 32'h1002, 64, "readout at an unaligned address");
      readout_refused(1206, 32'h1000, 0, "readout of 0 bytes");
      readout_refused(1207, 32'h1000, 6, "readout of 6 bytes");
      readout_refused(1208, 32'h1000, 32'h0200_0004, "readout of 32 MiB + 4");
      force_sdram = 1'b1;
      eth_ticks(20);
      readout_refused(1209, 32'h1000, 64, "readout with the spy domain in reset");
      force_sdram = 1'b0;
      eth_ticks(20);

      // At 50 MB/s two frames wait while a readout runs
      spy.pace = 10;
      begin
        longint first_end, last_end;
        send(udp_frame(readout_payload(1210, 32'h8000, 16384)));
        wait_us(10.0);
        send(arp_frame(station_ip));
        send(echo_frame(3, 3, data_bytes(30, 3)));
        for (int offset = 0; offset < 16384; offset += 1024) begin
          expect_frame(100.0, f, $sformatf("50 MB/s readout, frame at %0d", offset));
          if (offset == 0) first_end = eth_cycle;
          last_end = eth_cycle;
          check_readout_frame(f, 1210, 0, offset, 32'h8000, 1024, $sformatf("50 MB/s readout, frame at %0d", offset));
        end
        note($sformatf("15 readout frames in %0d cycles", last_end - first_end));
        check(last_end - first_end <= 15 * 2560 + 400,
              $sformatf("readout frames at %0.1f MB/s, the spy delivers 50 MB/s",
                        15.0 * 1024.0 / (real'(last_end - first_end) * 8.0) * 1000.0));
        expect_frame(20.0, f, "ARP request during a readout");
        check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request during a readout");
        expect_frame(20.0, f, "echo request during a readout");
        if (f.size() > 0) check_echo_reply(f, 3, 3, data_bytes(30, 3), "echo request during a readout");
      end
      want = '{14, 33, 0, 0, 1, 1, 0, 0, 0, 26, 0};
      expect_counters(want, "after the readouts");
    endtask

    // A register request writes READOUT_ADDRESS and READOUT_LENGTH of 80
    // bytes with the given tag, and a UDP readout elsewhere follows once the
    // request's 20 words wait in the readout FIFO
    task automatic host_readout_then_udp(int host_tag, int number, string what);
      bytes_t f, payload;
      logic [31:0] length, written;
      longint deadline;
      length = {4'(host_tag), 28'd80};
      ops_clear();
      op(1'b1, {SPY, 16'h0018}, 32'h0003_0000);
      op(1'b1, {SPY, 16'h001C}, length);
      // Checked below: the data may come back with the host's tag or the
      // one written on the bus
      want_known[1] = 1'b0;
      send(udp_frame(register_payload(number)));
      expect_frame(100.0, f, {what, ", register request"});
      if (f.size() == 0) return;
      payload = check_udp(f, HOST_PORT, {what, ", register request"});
      check_reply(payload, number, {what, ", register request"});
      written = get32(payload, 16);
      check(written == length || written == {1'b0, length[30:0]},
            $sformatf("%s: READOUT_LENGTH write answered 0x%08h for 0x%08h", what, written, length));

      deadline = eth_cycle + 2000;
      while (spy.produced < 20 && eth_cycle < deadline) @(posedge clk_eth);
      check(spy.length[25:0] == 26'd80 && spy.tag[2:0] == 3'(host_tag) && spy.produced == 20 &&
            spy.fifo.size() >= 20,
            $sformatf("%s: spy side took length 0x%08h, tag %0d, %0d words queued, %0d in the FIFO", what,
                      spy.length, spy.tag, spy.produced, spy.fifo.size()));
      readout(number + 1, 32'h0005_0000, 908, {what, ", UDP readout"});
    endtask

    // Register-started readouts with every tag never reach a UDP readout:
    // first each after a clk_eth reset, then one after the other
    task automatic case_readout_tags();
      start();
      for (int host_tag = 0; host_tag < 16; host_tag++) begin
        @(negedge clk_eth);
        force_eth = 1'b1;
        eth_ticks(6);
        force_eth = 1'b0;
        while (rst_eth) @(posedge clk_eth);
        ip_id_known = 1'b0;
        eth_ticks(20);
        host_readout_then_udp(host_tag, 1400 + 2 * host_tag,
                              $sformatf("tag %0d after a clk_eth reset", host_tag));
      end
      for (int host_tag = 0; host_tag < 16; host_tag++)
        host_readout_then_udp(host_tag, 1440 + 2 * host_tag, $sformatf("tag %0d in sequence", host_tag));
    endtask

    // Byte offset of a word within a range, or -1
    function automatic int offset_in_range(logic [31:0] word, logic [31:0] start, int length);
      for (int i = 0; i < length; i += 4)
        if (spy.word_at(int'((start + 32'(i)) % 32'h0200_0000)) == word) return i;
      return -1;
    endfunction

    // Waits for the clk_eth reset of a SOFT_RESET bit 6 write and its end
    task automatic wait_eth_reset(string what);
      longint deadline = $time + 200_000;
      while (!rst_eth && $time < deadline) @(posedge clk_eth);
      check(rst_eth, $sformatf("%s: no clk_eth reset within 200 us of the SOFT_RESET write", what));
      while (rst_eth) @(posedge clk_eth);
      ip_id_known = 1'b0;
    endtask

    // A SOFT_RESET bit 6 write with a readout of 262,144 bytes behind it.
    // The spy side holds the range after eight frames, so that the
    // transmitter is idle when the reset comes, because a frame cut on the
    // wire would fail the monitor's FCS check. After the reset the range goes
    // on filling the readout FIFO.
    task automatic cut_readout(int number, logic [31:0] cut_start, string label, output logic [3:0] cut_tag);
      bytes_t f;
      string what;
      spy.stall_after = 2048;
      write_register(SOFT_RESET, 32'h40);
      send(udp_frame(readout_payload(number, cut_start, 262144)));
      for (int offset = 0; offset < 8192; offset += 1024) begin
        what = $sformatf("%s, readout at 0x%08h, frame at %0d", label, cut_start, offset);
        expect_frame(100.0, f, what);
        if (f.size() == 0) break;
        check_readout_frame(f, number, 0, offset, cut_start, 1024, what);
      end
      cut_tag = spy.tag;

      wait_eth_reset(label);
      spy.stall_after = -1;
      wait_us(30.0);
      check(spy.fifo.size() >= 256 && spy.fifo[0][35:32] == cut_tag,
            $sformatf("%s: %0d words of the cut range in the readout FIFO", label, spy.fifo.size()));
    endtask

    // A readout of 4,096 bytes whose frames must hold the words at its own
    // address, not those of the cut range waiting in the readout FIFO
    task automatic readout_after_cut(int number, logic [31:0] start, logic [31:0] cut_start, string label);
      bytes_t f;
      string what;
      send(udp_frame(readout_payload(number, start, 4096)));
      for (int offset = 0; offset < 4096; offset += 1024) begin
        logic [31:0] first;
        int at;
        what = $sformatf("%s, readout at 0x%08h, frame at %0d", label, start, offset);
        expect_frame(100.0, f, what);
        if (f.size() == 0) break;
        check_readout_frame(f, number, 0, offset, start, 1024, what);
        first = get32(f, 50);
        at = first == spy.word_at(int'(start) + offset) ? -1 : offset_in_range(first, cut_start, 262144);
        check(at < 0, $sformatf("%s: starts with the word at offset %0d of the cut range", what, at));
      end
    endtask

    // A long readout cut by the SOFT_RESET bit 6 reset, then a short one
    // elsewhere while the cut range refills the readout FIFO, ten times over
    task automatic case_readout_cut();
      int readouts = 0;
      limit_us = 5000;
      start();
      for (int round = 0; round < 10; round++) begin
        logic [31:0] cut_start, next_start;
        logic [3:0]  cut_tag;
        int          number;
        string       label;
        cut_start = 32'h0100_0000 + 32'(round) * 32'h0004_0000;
        next_start = 32'h0002_0000 + 32'(round) * 32'h0000_1000;
        number = 1600 + 2 * round;
        label = $sformatf("round %0d", round);

        // An idle reset first, so that every cut readout is the first one
        // after a reset, as the first is after the bench's own
        if (round > 0) begin
          write_register(SOFT_RESET, 32'h40);
          wait_eth_reset($sformatf("round %0d, idle reset", round));
        end

        // The spy model starts at tag 9 and counts on from there
        cut_readout(number, cut_start, label, cut_tag);
        check(cut_tag == 4'(8 + (readouts + 1) % 8),
              $sformatf("round %0d: readout at 0x%08h took tag %0d, expected %0d", round, cut_start, cut_tag,
                        8 + (readouts + 1) % 8));
        readouts++;
        if (round == 0)
          note($sformatf("%0d words of the cut range with tag %0d wait in the readout FIFO", spy.fifo.size(),
                         cut_tag));

        readout_after_cut(number + 1, next_start, cut_start, label);
        check(spy.tag == 4'(8 + (readouts + 1) % 8),
              $sformatf("round %0d: readout at 0x%08h took tag %0d, expected %0d", round, next_start, spy.tag,
                        8 + (readouts + 1) % 8));
        readouts++;
      end
    endtask

    // The cut readout again, then a run of requests longer than the buffer.
    // Each passes the Ethernet unit's own checks and reaches the spy buffer,
    // which refuses it, and a 4,096-byte readout elsewhere follows. A tag
    // counted per request would come back round to the cut readout's tag
    // after seven or fifteen refusals.
    task automatic case_readout_refusals();
      int counts [4] = '{6, 7, 8, 15};
      logic [31:0] lengths [5] = '{32'h0200_0004, 32'h0280_0000, 32'h0300_0100, 32'h03FF_FFFC, 32'h0380_0004};
      start();
      foreach (counts[round]) begin
        logic [31:0] cut_start, next_start;
        logic [3:0]  cut_tag;
        int          number;
        string       label;
        cut_start = 32'h0180_0000 + 32'(round) * 32'h0004_0000;
        next_start = 32'h0004_0000 + 32'(round) * 32'h0000_1000;
        number = 1700 + 20 * round;
        label = $sformatf("%0d refusals", counts[round]);
        cut_readout(number, cut_start, label, cut_tag);

        for (int i = 0; i < counts[round]; i++)
          readout_refused(number + 1 + i, 32'h0060_0000 + 32'(i) * 32'h0000_0400, lengths[i % 5],
                          $sformatf("%s, request %0d for %0d bytes", label, i + 1, lengths[i % 5]));
        expect_silence(10.0, {label, ", last refused request"});
        check(spy.fifo.size() >= 256 && spy.fifo[0][35:32] == cut_tag,
              $sformatf("%s: %0d words of the cut range in the readout FIFO after the refusals", label,
                        spy.fifo.size()));

        readout_after_cut(number + 1 + counts[round], next_start, cut_start, label);
      end
    endtask

    // Readout time-out after 2^20 cycles without data
    task automatic case_readout_timeout();
      bytes_t f, payload;
      longint first_frame, timeout_frame;
      limit_us = 40_000;
      start();
      spy.pace = 2;
      spy.stall_after = 300;
      send(udp_frame(readout_payload(1300, 32'h0, 4096)));
      expect_frame(50.0, f, "readout that stalls, first frame");
      first_frame = eth_cycle;
      check_readout_frame(f, 1300, 0, 0, 32'h0, 1024, "readout that stalls, first frame");
      expect_frame(9000.0, f, "readout that stalls, time-out frame");
      timeout_frame = eth_cycle;
      payload = check_udp(f, HOST_PORT, "readout time-out frame");
      check(payload.size() == 8 && payload[3] == 8'h02,
            $sformatf("time-out frame of %0d bytes with status %0d", payload.size(), payload.size() > 3 ? payload[3] : -1));
      check(get32(payload, 4) == 1024 || get32(payload, 4) == 1200,
            $sformatf("time-out frame offset %0d, the first missing byte is 1,024 or 1,200", get32(payload, 4)));
      note($sformatf("time-out frame %0d cycles after the previous frame, offset %0d", timeout_frame - first_frame,
                     get32(payload, 4)));
      // The document does not say from which point of the previous frame
      // the 2^20 cycles count, so any point from its start to its end passes
      check(timeout_frame - first_frame >= (1 << 20) - 1200 && timeout_frame - first_frame <= (1 << 20) + 2000,
            $sformatf("time-out frame %0d cycles after the previous frame, 2^20 expected", timeout_frame - first_frame));
      expect_silence(50.0, "readout after its time-out");

      // No data at all
      spy.stall_after = 0;
      send(udp_frame(readout_payload(1301, 32'h0, 64)));
      expect_frame(9000.0, f, "readout without data, time-out frame");
      if (f.size() > 0) check_readout_frame(f, 1301, 2, 0, 32'h0, 0, "readout without data");
      spy.stall_after = -1;
      readout(1302, 32'h40, 2048, "readout after the time-outs");
    endtask

    // Back-to-back frames at line rate: answered in order or dropped and counted
    task automatic case_full_rate();
      bytes_t f;
      int kinds [$];
      int answered = 0, sent = 0, index = 0;
      logic [31:0] dropped;
      limit_us = 5000;
      start();
      for (int i = 0; i < 150; i++) begin
        int kind = i % 3;
        kinds.push_back(kind);
        case (kind)
          0: send(arp_frame(station_ip, '1, 1, HOST_MAC, 32'hC0A8_0B00 + 32'(i)));
          1: send(echo_frame(7, i, data_bytes(18 + i % 40, i)));
          default: begin
            ops_clear();
            op(1'b0, SCRATCH, 0, 1'b0, 0);
            op(1'b1, {ENG_A, B_TOTAL}, 1);
            send(udp_frame(register_payload(2000 + i)));
          end
        endcase
        if (i % 50 == 10)
          repeat (5) send(echo_frame(9, 0, data_bytes(40, 9), 8, 0, 16'h4000, 8'h45, 0, 48'h02_00_00_00_00_55));
        sent++;
      end
      wait_sent();
      wait_us(100.0);

      // Answers are a subsequence of the requests, in order
      while (tx_frames.size() > 0) begin
        f = tx_frames.pop_front();
        void'(tx_end_cycle.pop_front());
        answered++;
        while (index < kinds.size()) begin
          bit match;
          case (kinds[index])
            0: match = get16(f, 12) == 16'h0806 && get32(f, 38) == 32'hC0A8_0B00 + 32'(index);
            1: match = get16(f, 12) == 16'h0800 && f[23] == 1 && get16(f, 40) == index;
            default: match = get16(f, 12) == 16'h0800 && f[23] == 17 && get16(f, 42) == 2000 + index;
          endcase
          index++;
          if (match) break;
          if (index == kinds.size()) check(1'b0, "an answer matches no request, or answers left their order");
        end
      end
      read_register(COUNTER_BASE + 4 * FRAMES_DROPPED, dropped);
      note($sformatf("%0d frames at line rate, %0d answered, %0d dropped, shortest transmit gap %0d", sent,
                     answered, dropped, min_gap));
      check(answered + int'(dropped) == sent, $sformatf("%0d answered and %0d dropped of %0d", answered, dropped, sent));
      check(answered >= 50, $sformatf("only %0d of %0d frames answered at line rate", answered, sent));
      check(event_count[10] == 0, "transmit underrun");
    endtask

    // Every counter, its clear, and a read in the clear's 12 cycles
    task automatic case_counters();
      bytes_t f, payload;
      int want [11];
      start();
      send(arp_frame(station_ip));
      send(arp_frame(station_ip));
      send(echo_frame(1, 1, data_bytes(10, 1)));
      send(echo_frame(1, 2, data_bytes(40, 1)), 7, 1'b1);
      begin
        bytes_t runt = arp_frame(station_ip);
        repeat (10) void'(runt.pop_back());
        send(runt);
      end
      send(udp_frame(register_payload(3000, 9)));
      wait_sent();
      repeat (3) expect_frame(20.0, f, "counted frame");
      ops_clear();
      op(1'b1, SCRATCH, 1);
      registers(3001, "counted request");
      registers(3001, "counted repeat");
      spy.pace = 2;
      readout(3002, 32'h0, 2048, "counted readout");
      want = '{8, 7, 1, 1, 2, 1, 1, 1, 1, 2, 0};
      expect_counters(want, "after counted traffic");
      for (int i = 0; i < 11; i++)
        if (i != FRAMES_IN && i != FRAMES_OUT && i != REQUESTS)
          check(event_count[i] == want[i], $sformatf("event %0d pulsed %0d times, expected %0d", i, event_count[i],
                                                     want[i]));

      // Clear and read back in one request: a read in the clear's time is zero
      ops_clear();
      for (int i = 0; i < 11; i++) begin
        op(1'b1, COUNTER_BASE + 24'(4 * i), 32'hFFFF_FFFF);
        op(1'b0, COUNTER_BASE + 24'(4 * i), 0, 1'b0, 0);
      end
      registers(3003, "clear and read of every counter");
      want = '{1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0};
      expect_counters(want, "after the clear", 1'b1);

      // A clear that meets a count: an event before the clear's write is
      // cleared, one more than 12 cycles after it counts, and one in
      // between may go either way
      for (int attempt = 0; attempt < 16; attempt++) begin
        logic [31:0] value;
        longint cleared, counted;
        ops_clear();
        op(1'b1, COUNTER_BASE + 4 * FRAMES_IN, 0);
        for (int k = 0; k < 3; k++) op(1'b0, {EXP_A, B_SCRATCH}, 0, 1'b0, 32'h5C00_0001);
        clear_write_cycle = -1;
        frame_in_cycles.delete();
        send(udp_frame(register_payload(3100 + attempt)));
        repeat (4 * attempt) rx_symbols.push_back(10'h000);
        send(arp_frame(station_ip));
        expect_frame(50.0, f, "request with a clear");
        void'(check_udp(f, HOST_PORT, "request with a clear"));
        expect_frame(50.0, f, "ARP request beside a clear");
        check_arp_reply(f, HOST_MAC, HOST_IP, "ARP request beside a clear");
        cleared = clear_write_cycle;
        counted = frame_in_cycles.size() == 2 ? frame_in_cycles[1] : -1;
        read_register(COUNTER_BASE + 4 * FRAMES_IN, value);
        if (counted < cleared)
          check(value == 1, $sformatf("attempt %0d: FRAMES_IN %0d with the ARP event %0d cycles before the clear",
                                      attempt, value, cleared - counted));
        else if (counted > cleared + 12)
          check(value == 2, $sformatf("attempt %0d: FRAMES_IN %0d with the ARP event %0d cycles after the clear",
                                      attempt, value, counted - cleared));
        else
          check(value == 1 || value == 2, $sformatf("attempt %0d: FRAMES_IN %0d", attempt, value));
        if (attempt == 0 || attempt == 15)
          note($sformatf("attempt %0d: ARP event %0d cycles after the clear, FRAMES_IN %0d", attempt,
                         counted - cleared, value));
      end
    endtask

    task automatic run_case(string name);
      case (name)
        "arp":              case_arp();
        "echo":             case_echo();
        "registers":        case_registers();
        "system":           case_system();
        "mac_block":        case_mac_block();
        "repeat":           case_repeat();
        "repeat_busy":      case_repeat_busy();
        "fcs":              case_fcs();
        "bridge_reset":     case_bridge_reset();
        "bridge_clock":     case_bridge_clock();
        "timeout":          case_timeout();
        "soft_reset":       case_soft_reset();
        "rx_reset":         case_rx_reset();
        "eth_reset":        case_eth_reset();
        "readout":          case_readout();
        "readout_timeout":  case_readout_timeout();
        "readout_tags":     case_readout_tags();
        "readout_cut":      case_readout_cut();
        "readout_refusals": case_readout_refusals();
        "full_rate":        case_full_rate();
        "counters":         case_counters();
        default: check(1'b0, $sformatf("no case %s", name));
      endcase
    endtask
