// Cases of tb_spy_buffer, included in the module

    // Power-up, reset values, a register access in the first cycle after reset
    task automatic case_init();
      logic [31:0] value, rdata;
      bit error;
      int latency;
      longint released;

      fork
        begin eng_ticks(4); rst_eng = 1'b0; end
        begin repeat (4) @(negedge clk_exp); rst_exp = 1'b0; end
        begin repeat (4) @(negedge clk_eth); rst_eth = 1'b0; end
      join
      sdram_ticks(3);
      csr_release = 1'b1;
      csr_access(1'b0, STATUS, '0, value, error, latency);
      released = released_time;
      check(!error && value[0] == 1'b0 && value[8] == 1'b0,
            $sformatf("STATUS in the first cycle after reset: 0x%08h error %0d", value, error));
      expect_register(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after reset");
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 0, "WRITE_POINTER after reset");
      expect_register(WRAP_COUNT, 32'hFFFF_FFFF, 0, "WRAP_COUNT after reset");
      expect_register(DROPPED_RECORDS, 32'hFFFF_FFFF, 0, "DROPPED_RECORDS after reset");
      expect_register(OVERRUNS, 32'hFFFF_FFFF, 0, "OVERRUNS after reset");
      expect_register(READOUT_ADDRESS, 32'hFFFF_FFFF, 0, "READOUT_ADDRESS after reset");
      expect_register(READOUT_LENGTH, 32'hFFFF_FFFF, 0, "READOUT_LENGTH after reset");
      expect_register(WORDS_WRITTEN, 32'hFFFF_FFFF, 0, "WORDS_WRITTEN after reset");

      // Unlisted offsets and read-only registers
      for (int offset = 'h24; offset <= 'h40; offset += 4) begin
        csr_access(1'b0, 16'(offset), '0, rdata, error, latency);
        check(error, $sformatf("read of unlisted offset 0x%02h answers without error", offset));
        csr_access(1'b1, 16'(offset), 32'h1234, rdata, error, latency);
        check(error, $sformatf("write to unlisted offset 0x%02h answers without error", offset));
      end
      csr_access(1'b0, 16'h0100, '0, rdata, error, latency);
      check(error, "read of offset 0x100 answers without error");
      csr_access(1'b1, STATUS, 32'hFFFF_FFFF, rdata, error, latency);
      check(error, "write to STATUS answers without error");
      csr_access(1'b1, WRITE_POINTER, 32'h100, rdata, error, latency);
      check(error, "write to WRITE_POINTER answers without error");
      csr_access(1'b1, WRAP_COUNT, 32'h1, rdata, error, latency);
      check(error, "write to WRAP_COUNT answers without error");
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 0, "WRITE_POINTER after a refused write");
      expect_register(WRAP_COUNT, 32'hFFFF_FFFF, 0, "WRAP_COUNT after a refused write");

      wait_initialized();
      check(sdram.init_count == 1, $sformatf("%0d power-up sequences", sdram.init_count));
      check((sdram.init_done_time - released) / 10 >= INIT_CYCLES &&
            (sdram.init_done_time - released) / 10 <= INIT_CYCLES + 200,
            $sformatf("power-up sequence ends %0d cycles after reset", (sdram.init_done_time - released) / 10));

      // Idle refresh, one every 7.5 us
      begin
        int first = sdram.refreshes;
        wait_us(150.0);
        check(sdram.refreshes - first >= 19 && sdram.refreshes - first <= 21,
              $sformatf("%0d refreshes in 150 us idle, expected 20", sdram.refreshes - first));
        check(sdram.max_refresh_gap <= 760, $sformatf("idle refresh gap %0d cycles", sdram.max_refresh_gap));
      end
    endtask

    // CONTROL fields, READOUT_LENGTH checks, restart
    task automatic case_registers();
      logic [31:0] rdata;
      bit error;
      int latency;

      start();
      csr_write_ok(CONTROL, 32'h0000_00F2);
      expect_register(CONTROL, 32'h0000_01F3, 32'h0000_00F2, "CONTROL after source 1, lane 15");
      csr_write_ok(CONTROL, 32'h0000_0073);
      expect_register(CONTROL, 32'h0000_01F3, 32'h0000_0073, "CONTROL after enable with lane 7");
      csr_write_ok(CONTROL, 32'h0000_0031);
      expect_register(CONTROL, 32'h0000_01F3, 32'h0000_0073,
                      "CONTROL after a write that keeps enable set (source and lane must stay)");
      csr_write_ok(CONTROL, 32'h0000_0030);
      expect_register(CONTROL, 32'h0000_01F3, 32'h0000_0030, "CONTROL after a write that clears enable");
      csr_write_ok(CONTROL, 32'h0000_0000);

      // Readout registers
      csr_write_ok(READOUT_ADDRESS, 32'h00AB_CDE4);
      expect_register(READOUT_ADDRESS, 32'hFFFF_FFFC, 32'h00AB_CDE4, "READOUT_ADDRESS");
      begin
        logic [31:0] bad_lengths [8] = '{32'h0, 32'h2, 32'h6, 32'h0200_0004, 32'h0400_0004,
                                         32'h0800_0004, 32'h03FF_FFFC, 32'h1000_0001};
        foreach (bad_lengths[i]) begin
          csr_access(1'b1, READOUT_LENGTH, bad_lengths[i], rdata, error, latency);
          check(error, $sformatf("READOUT_LENGTH 0x%08h answers without error", bad_lengths[i]));
        end
      end
      expect_register(STATUS, 32'h0000_0100, 32'h0, "STATUS busy after refused lengths");
      expect_register(READOUT_LENGTH, 32'h03FF_FFFF, 32'h0, "READOUT_LENGTH after refused lengths");
      wait_eth(200);
      check(popped_total == 0, $sformatf("%0d words after refused readouts", popped_total));

      // The largest length is taken, then replaced
      pop_interval = 1;
      csr_write_ok(READOUT_ADDRESS, 32'h0);
      csr_write_ok(READOUT_LENGTH, 32'h3200_0000);
      sdram_ticks(400);
      csr_read(READOUT_LENGTH, rdata);
      check(rdata[31:28] == 4'h3 && rdata[25:0] < 26'h200_0000 && rdata[25:0] > 26'h1FF_0000,
            $sformatf("READOUT_LENGTH during a 32 MiB readout reads 0x%08h", rdata));
      expect_register(STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS busy during a readout");
      begin
        longint first_at, last_at;
        bit err;
        start_readout('h40, 64, 4, err);
        check(!err, "replacing readout refused");
        collect_readout(100.0, first_at, last_at);
        wait_eth(500);
      end
      expect_register(STATUS, 32'h0000_0100, 32'h0, "STATUS busy after the readout");
      expect_register(READOUT_LENGTH, 32'hF3FF_FFFF, 32'h4000_0000, "READOUT_LENGTH after the readout");

      // Restart with nothing written
      csr_write_ok(CONTROL, 32'h0000_0100);
      sdram_ticks(20);
      expect_register(CONTROL, 32'h0000_0100, 32'h0, "CONTROL restart bit after the restart");
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 32'h0, "WRITE_POINTER after restart");
    endtask

    // Records at 92 MB/s while the host reads at 50 MB/s (review S6)
    task automatic case_records();
      int pointer, tag = 1, readouts = 0, first_refreshes;
      longint first_at, last_at, started;
      bit error;

      limit_us = 2000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 23;
      record_rate_den = 90;
      record_len_min = 3;
      record_len_max = 43;
      pop_interval = 10;
      record_on = 1'b1;
      started = sdram.cycle;
      first_refreshes = sdram.refreshes;
      wait_us(30.0);
      while ($time < 520_000) begin
        logic [31:0] value;
        int address;
        csr_read(WRITE_POINTER, value);
        address = int'(value[24:0]) - 4096;
        address -= address % 4;
        start_readout(address, 4096, tag, error);
        check(!error, "readout refused");
        collect_readout(200.0, first_at, last_at);
        check(last_at - first_at <= 1023 * 10 + 40,
              $sformatf("readout of 1,024 words took %0d clk_eth cycles, 50 MB/s allows %0d",
                        last_at - first_at, 1023 * 10 + 40));
        tag = (tag + 1) % 16;
        readouts++;
      end
      check(sdram.refreshes - first_refreshes >= int'((sdram.cycle - started) / 750) - 2,
            $sformatf("%0d refreshes in %0d cycles under load", sdram.refreshes - first_refreshes,
                      sdram.cycle - started));
      stop_records();
      sdram_ticks(40);
      disable_source();
      settle(pointer);
      note($sformatf("%0d records, %0d words, %0d readouts", next_seq, record_words_sent, readouts));
      check(longint'(pointer) == record_words_sent * 4,
            $sformatf("WRITE_POINTER 0x%07h, %0d words sent", pointer, record_words_sent));
      expect_counter(WORDS_WRITTEN, record_words_sent, "WORDS_WRITTEN");
      expect_counter(DROPPED_RECORDS, 0, "DROPPED_RECORDS at 92 MB/s");
      void'(parse_records(0, pointer / 4, 1'b0));
      check(parse_found == next_seq && parse_missing == 0,
            $sformatf("capture holds %0d whole records of %0d, %0d missing", parse_found, next_seq,
                      parse_missing));
    endtask

    // Records at one word per cycle: the FIFO fills and whole records are dropped
    task automatic case_record_overflow();
      int pointer, kept_words = 0, dropped = 0, index = 0;
      logic [31:0] counted;
      bit error;
      longint first_at, last_at;

      limit_us = 1500;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 1;
      record_len_min = 50;
      record_len_max = 67;
      pop_interval = 10;
      record_on = 1'b1;
      wait_us(20.0);

      // Write bursts go first, so the readout waits while the FIFO is full
      start_readout(0, 8192, 2, error);
      check(!error, "readout refused");
      wait_us(20.0);
      stop_records();
      collect_readout(300.0, first_at, last_at);
      disable_source();
      settle(pointer);
      void'(parse_records(0, pointer / 4, 1'b0));
      csr_read(DROPPED_RECORDS, counted);
      note($sformatf("%0d records sent, %0d kept, %0d counted as dropped", next_seq, parse_found, counted));
      check(parse_found + int'(counted) == next_seq,
            $sformatf("%0d records whole in the capture and %0d counted, %0d sent", parse_found, counted,
                      next_seq));
      check(counted > 0, "no record dropped at 360 MB/s");
      check(parse_first_seq == 0, $sformatf("capture starts with record %0d", parse_first_seq));

      // The FIFO level each record found at its first word, from the words
      // kept before it and the words written to the SDRAM by then
      for (int seq = 0; seq < next_seq; seq++) begin
        longint level;
        bit kept;
        kept = index < found_seq.size() && found_seq[index] == seq;
        level = longint'(kept_words) - rec_writes_at_start[seq];
        if (kept) begin
          check(level <= 1024 - 69 + 8,
                $sformatf("record %0d kept with about %0d words in the FIFO", seq, level));
          kept_words += rec_len[seq];
          index++;
        end else begin
          check(level >= 1024 - 69 - 8,
                $sformatf("record %0d dropped with about %0d words in the FIFO", seq, level));
          dropped++;
        end
      end
      check(longint'(pointer) == longint'(kept_words) * 4,
            $sformatf("WRITE_POINTER 0x%07h, %0d words kept", pointer, kept_words));
    endtask

    // The lane source at 12.5 M words/s while the host reads at 50 MB/s
    task automatic case_lane_rate();
      int pointer, lost, first_pointer;
      longint first_at, last_at;
      bit error;

      limit_us = 1500;
      start();
      lane_rate_num = 1;
      lane_rate_den = 10;
      lane_on = 16'hFFFF;
      enable_lane(5);
      pop_interval = 10;
      wait_us(40.0);
      for (int tag = 1; tag <= 3; tag++) begin
        logic [31:0] value;
        int address;
        csr_read(WRITE_POINTER, value);
        address = int'(value[24:0]) - 4096;
        start_readout(address, 4096, tag, error);
        collect_readout(200.0, first_at, last_at);
        check(last_at - first_at <= 1023 * 10 + 40,
              $sformatf("readout of 1,024 words took %0d clk_eth cycles", last_at - first_at));
      end
      disable_source();
      settle(first_pointer);
      lost = match_lane(5, 0, first_pointer / 4);
      check(lost == 0, $sformatf("%0d words of lane 5 lost between the first and last captured", lost));
      check(lane_first_index <= 2, $sformatf("capture starts at word %0d of lane 5", lane_first_index));
      check(first_pointer / 4 > 1500, $sformatf("only %0d words captured", first_pointer / 4));
      expect_counter(OVERRUNS, 0, "OVERRUNS at 12.5 M words/s");
      expect_counter(WORDS_WRITTEN, first_pointer / 4, "WORDS_WRITTEN");

      // Another lane, chosen with enable clear
      enable_lane(12);
      wait_us(60.0);
      disable_source();
      settle(pointer);
      lost = match_lane(12, first_pointer / 4, pointer / 4);
      check(lost == 0, $sformatf("%0d words of lane 12 lost", lost));
      check(pointer - first_pointer > 4 * 600, $sformatf("only %0d bytes of lane 12", pointer - first_pointer));
      lane_on = '0;
    endtask

    // A lane at one word per cycle overruns the lane FIFO
    task automatic case_lane_overrun();
      int pointer, lost;
      logic [31:0] counted;

      limit_us = 1000;
      start();
      lane_rate_num = 1;
      lane_rate_den = 1;
      enable_lane(3);
      sdram_ticks(20);
      lane_on = 16'h0008;
      wait_us(20.0);
      lane_on = '0;
      wait_us(2.0);
      disable_source();
      settle(pointer);
      lost = match_lane(3, 0, pointer / 4);
      csr_read(OVERRUNS, counted);
      note($sformatf("%0d lane words sent, %0d captured, %0d skipped, %0d counted", lane_sent[3].size(),
                     pointer / 4, lost, counted));
      check(lane_first_index == 0, $sformatf("capture starts at word %0d", lane_first_index));
      lost += lane_sent[3].size() - 1 - lane_last_index;
      check(lost > 0, "no overrun at 125 M words/s");
      check(int'(counted) == lost, $sformatf("OVERRUNS %0d, %0d words lost", counted, lost));
      csr_write_ok(OVERRUNS, 32'h5555);
      expect_counter(OVERRUNS, 0, "OVERRUNS after a clear");
    endtask

    // Partial blocks: the flush timer, disable, and a block filled exactly
    task automatic case_flush_timer();
      int pointer, bursts;
      longint sent_at, delay;

      limit_us = 1000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 1;
      record_len_min = 5;
      record_len_max = 5;
      records_to_send = 1;
      bursts = write_bursts;
      record_on = 1'b1;
      eng_ticks(8);
      sent_at = $time;
      while (write_bursts == bursts && $time - sent_at < 20_000) sdram_ticks(1);
      delay = (write_burst_start_time - sent_at) / 10;
      check(write_bursts == bursts + 1 && delay >= FLUSH_CYCLES - 10 && delay <= FLUSH_CYCLES + 40,
            $sformatf("partial block written %0d clk_sdram cycles after its words, FLUSH_CYCLES is %0d",
                      delay, FLUSH_CYCLES));
      check(last_write_burst_words == 5, $sformatf("burst of %0d words for 5", last_write_burst_words));
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 20, "WRITE_POINTER after 5 words");

      // Disable with words waiting
      record_len_min = 7;
      record_len_max = 7;
      records_to_send = 1;
      eng_ticks(20);
      bursts = write_bursts;
      sent_at = $time;
      disable_source();
      while (write_bursts == bursts && $time - sent_at < 20_000) sdram_ticks(1);
      delay = (write_burst_start_time - sent_at) / 10;
      check(delay < 60, $sformatf("words written %0d cycles after the source was disabled", delay));
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 48, "WRITE_POINTER after 12 words");

      // Exactly the rest of the block, then two blocks and a bit
      enable_records();
      sdram_ticks(20);
      record_len_min = 52;
      record_len_max = 52;
      records_to_send = 1;
      bursts = write_bursts;
      eng_ticks(60);
      sent_at = $time;
      while (write_bursts == bursts && $time - sent_at < 20_000) sdram_ticks(1);
      check(write_burst_start_time - sent_at < 600,
            $sformatf("full block written %0d ns after its last word", write_burst_start_time - sent_at));
      check(last_write_burst_first == 12 && last_write_burst_words == 52,
            $sformatf("burst of %0d words at word %0d, expected 52 at word 12", last_write_burst_words,
                      last_write_burst_first));
      record_len_min = 67;
      record_len_max = 67;
      records_to_send = 2;
      eng_ticks(200);
      settle(pointer);
      check(pointer == 4 * (64 + 134), $sformatf("WRITE_POINTER 0x%0h after 198 words", pointer));
      record_on = 1'b0;
      disable_source();
      settle(pointer);
      void'(parse_records(0, pointer / 4, 1'b0));
      check(parse_found == 5, $sformatf("%0d whole records of 5", parse_found));
    endtask

    // Readouts: aligned, mid-block, across the end of the buffer, stalled,
    // replaced, with the low address bits set
    task automatic case_readout();
      int pointer;
      longint first_at, last_at;
      bit error;
      logic [31:0] value;

      limit_us = 2500;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 2;
      record_len_min = 60;
      record_len_max = 67;
      record_on = 1'b1;
      wait_us(200.0);
      stop_records();
      disable_source();
      settle(pointer);
      check(pointer > 30_000, $sformatf("only %0d bytes written", pointer));

      // Full speed, aligned
      pop_interval = 1;
      start_readout(0, 4096, 1, error);
      check(!error, "readout refused");
      sdram_ticks(30);
      csr_read(STATUS, value);
      check(value[8] == 1'b1, "STATUS busy clear during a readout");
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);
      expect_register(STATUS, 32'h0000_0100, 0, "STATUS busy after a readout");

      // Mid-block start, odd length
      start_readout('h104, 1000, 2, error);
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);

      // Across the end of the buffer
      start_readout(BUFFER_WORDS * 4 - 'h100, 'h300, 3, error);
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);
      check(read_bursts > 0, "no read burst seen");

      // Low address bits are ignored
      start_readout('h1003, 64, 4, error);
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);

      // One word, the shortest burst, where tRAS and not the data sets the
      // PRECHARGE
      start_readout('h2000, 4, 8, error);
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);

      // Host stalls: the readout stops with the FIFO nearly full
      pop_on = 1'b0;
      begin
        longint reads, reads_first = read_words_seen;
        int level;
        start_readout('h2000, 16384, 5, error);
        wait_us(60.0);
        reads = read_words_seen;
        sdram_ticks(500);
        check(read_words_seen == reads, "SDRAM reads go on while the readout FIFO is full");
        level = int'(readout_count);
        check(level >= 512 - 68 && level <= 512,
              $sformatf("readout FIFO holds %0d words when the readout waits", level));
        check(reads - reads_first == level,
              $sformatf("%0d words read, readout_count %0d", reads - reads_first, level));
      end
      pop_on = 1'b1;
      collect_readout(300.0, first_at, last_at);
      wait_eth(300);

      // A new length replaces a readout in progress
      pop_interval = 10;
      start_readout('h0, 8192, 6, error);
      wait_us(20.0);
      start_readout('h4000, 2048, 7, error);
      collect_readout(200.0, first_at, last_at);
      wait_eth(2000);
      expect_register(READOUT_LENGTH, 32'hF3FF_FFFF, 32'h7000_0000, "READOUT_LENGTH after the readout");
    endtask

    // Tags of readouts started with bit 31 set: 9 first, then in turn with 15
    // followed by 8, through refused writes, host readouts, a clk_sdram reset
    // and two replaced readouts
    task automatic case_readout_tag_count();
      logic [31:0] rdata;
      bit error;
      int latency, level, old_tag, old_words, new_words;
      longint first_at, last_at;
      logic [31:0] refused [6] = '{32'h8000_0000, 32'hF000_0102, 32'h9200_0004, 32'hC3FF_FFFC,
                                   32'hA400_0004, 32'hB800_0004};
      int taken [$] = '{9, 10, 11, 12, 13, 14, 15, 8, 9, 10, 11, 12, 13};

      limit_us = 1500;
      start();
      pop_interval = 1;

      // Bits 30:28 of every bit-31 write below are four away from the tag
      // the buffer should take, so a tag copied from the write shows
      tagged_readout('h1000, 256, 13);

      // Refused writes of every kind
      foreach (refused[i]) begin
        csr_access(1'b1, READOUT_LENGTH, refused[i], rdata, error, latency);
        check(error, $sformatf("READOUT_LENGTH 0x%08h answers without error", refused[i]));
      end
      expect_register(READOUT_LENGTH, 32'hFFFF_FFFF, 32'h9000_0000, "READOUT_LENGTH after refused writes");
      expect_register(STATUS, 32'h0000_0100, 32'h0, "STATUS busy after refused writes");
      tagged_readout('h1400, 256, 14);

      // Host readouts with each of the tags 0 to 7, in two groups because
      // eight steps would bring a 3-bit count back to where it was
      for (int tag = 0; tag < 4; tag++)
        tagged_readout('h2000 + tag * 'h100, 64, tag);
      tagged_readout('h3000, 256, 15);
      for (int tag = 4; tag < 8; tag++)
        tagged_readout('h2000 + tag * 'h100, 64, tag);
      tagged_readout('h3400, 256, 8);

      // clk_sdram reset
      rst_sdram = 1'b1;
      sdram_ticks(12);
      rst_sdram = 1'b0;
      wait_initialized();
      expect_register(READOUT_LENGTH, 32'hFFFF_FFFF, 32'h0, "READOUT_LENGTH after a clk_sdram reset");
      tagged_readout('h3800, 256, 9);
      tagged_readout('h3C00, 256, 10);
      tagged_readout('h4000, 256, 11);

      // Around the wrap
      csr_access(1'b1, READOUT_LENGTH, 32'h8000_0006, rdata, error, latency);
      check(error, "READOUT_LENGTH 0x80000006 answers without error");
      tagged_readout('h4400, 64, 7);
      tagged_readout('h4800, 256, 12);
      tagged_readout('h4C00, 256, 13);

      // Replaced readout. The words it left in the readout FIFO keep its tag
      // and come before every word of the new one.
      pop_on = 1'b0;
      start_readout('h10000, 16384, 14, error);
      check(!error, "readout refused");
      old_tag = expect_tag;
      wait_us(60.0);
      level = int'(readout_count);
      check(level >= 512 - 68, $sformatf("readout FIFO holds %0d words when the readout waits", level));
      popped_tags.delete();
      tag_log_on = 1'b1;
      start_readout('h20000, 2048, 15, error);
      check(!error, "replacing readout refused");
      pop_on = 1'b1;
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);
      tag_log_on = 1'b0;
      old_words = 0;
      while (old_words < popped_tags.size() && popped_tags[old_words] == old_tag) old_words++;
      new_words = 0;
      foreach (popped_tags[i])
        if (popped_tags[i] == expect_tag) new_words++;
      note($sformatf("%0d words of the stalled readout in the FIFO when it was replaced", level));
      check(old_words == level, $sformatf("%0d words of tag %0d first, %0d were in the FIFO", old_words,
                                          old_tag, level));
      check(new_words == 512 && old_words + new_words == popped_tags.size(),
            $sformatf("%0d words of tag %0d and %0d of other tags after them, 512 expected", new_words,
                      expect_tag, popped_tags.size() - old_words - new_words));
      expect_register(READOUT_LENGTH, 32'hFFFF_FFFF, 32'hB000_0000, "READOUT_LENGTH after the readout");

      // Replaced while read bursts run at full speed
      start_readout('h30000, 16384, 8, error);
      check(!error, "readout refused");
      old_tag = expect_tag;
      wait_us(10.0);
      popped_tags.delete();
      tag_log_on = 1'b1;
      start_readout('h38000, 1024, 9, error);
      check(!error, "replacing readout refused");
      collect_readout(100.0, first_at, last_at);
      wait_eth(300);
      tag_log_on = 1'b0;
      old_words = 0;
      while (old_words < popped_tags.size() && popped_tags[old_words] == old_tag) old_words++;
      new_words = 0;
      foreach (popped_tags[i])
        if (popped_tags[i] == expect_tag) new_words++;
      note($sformatf("%0d words of the readout replaced at full speed popped after the write", old_words));
      check(new_words == 256 && old_words + new_words == popped_tags.size(),
            $sformatf("%0d words of tag %0d after %0d of tag %0d, and %0d of other tags, 256 expected", new_words,
                      expect_tag, old_words, old_tag, popped_tags.size() - old_words - new_words));
      expect_register(READOUT_LENGTH, 32'hFFFF_FFFF, 32'hD000_0000, "READOUT_LENGTH after the readout");

      check(udp_tags_taken == taken, $sformatf("bit-31 readouts took the tags %p, expected %p",
                                               udp_tags_taken, taken));
    endtask

    // SDRAM throughput: write bursts alone at the full rate, then records at
    // 92 MB/s with the readout as fast as the SDRAM allows
    task automatic case_sdram_load();
      longint started, words_first, reads_first;
      int refreshes_first, pointer;
      bit error;
      longint first_at, last_at;
      real write_rate, read_rate;

      limit_us = 2000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 1;
      record_len_min = 3;
      record_len_max = 67;
      record_on = 1'b1;
      wait_us(30.0);
      started = sdram.cycle;
      words_first = words_written_seen;
      refreshes_first = sdram.refreshes;
      wait_us(200.0);
      write_rate = 4.0 * real'(words_written_seen - words_first) / real'(sdram.cycle - started) * 100.0;
      check(write_rate >= 175.0,
            $sformatf("write bursts alone moved %0.1f MB/s, about 180 MB/s expected", write_rate));
      check(sdram.refreshes - refreshes_first >= int'((sdram.cycle - started) / 750) - 1,
            $sformatf("%0d refreshes in %0d cycles of write bursts", sdram.refreshes - refreshes_first,
                      sdram.cycle - started));

      record_rate_num = 23;
      record_rate_den = 90;
      wait_us(30.0);
      csr_write_ok(DROPPED_RECORDS, 0);
      pop_interval = 1;
      started = sdram.cycle;
      words_first = words_written_seen;
      reads_first = read_words_seen;
      for (int tag = 0; tag < 4; tag++) begin
        start_readout(tag * 'h4000, 'h8000, tag, error);
        collect_readout(400.0, first_at, last_at);
      end
      write_rate = 4.0 * real'(words_written_seen - words_first) / real'(sdram.cycle - started) * 100.0;
      read_rate = 4.0 * real'(read_words_seen - reads_first) / real'(sdram.cycle - started) * 100.0;
      note($sformatf("records %0.1f MB/s and readout %0.1f MB/s, max refresh gap %0d cycles",
                     write_rate, read_rate, sdram.max_refresh_gap));
      check(read_rate >= 50.0 && write_rate + read_rate >= 142.0,
            $sformatf("SDRAM moved %0.1f MB/s of records and %0.1f MB/s of readout", write_rate, read_rate));
      expect_counter(DROPPED_RECORDS, 0, "DROPPED_RECORDS at 92 MB/s with a full-speed readout");
      stop_records();
      disable_source();
      settle(pointer);
    endtask

    // The write pointer wraps: 32 MiB written at the full write rate, then a
    // readout across the end of the buffer
    task automatic case_pointer_wrap();
      int pointer, start_word, end_word;
      logic [31:0] value;
      longint first_at, last_at, total;
      bit error;

      limit_us = 200_000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 1;
      record_len_min = 3;
      record_len_max = 67;
      record_on = 1'b1;
      while (words_written_seen < longint'(BUFFER_WORDS) + 4096) wait_us(100.0);
      stop_records();
      disable_source();
      settle(pointer);
      total = words_written_seen;
      csr_read(WRITE_POINTER, value);
      check(int'(value[24:0]) == int'((total * 4) % (longint'(BUFFER_WORDS) * 4)) &&
            int'(value[31:25]) == int'(total / BUFFER_WORDS),
            $sformatf("WRITE_POINTER 0x%08h after %0d words", value, total));
      expect_counter(WRAP_COUNT, total / BUFFER_WORDS, "WRAP_COUNT");
      expect_counter(WORDS_WRITTEN, total, "WORDS_WRITTEN");

      // The stream runs on across the end of the buffer: whole records in
      // order from 4,096 words before the end to the write pointer
      start_word = BUFFER_WORDS - 4096;
      while (!record_at(start_word)) start_word++;
      end_word = BUFFER_WORDS + pointer / 4;
      void'(parse_records(start_word, end_word, 1'b0));
      check(parse_last_seq == next_seq - 1 || found_seq.size() > 0 && parse_last_seq >= next_seq - 40,
            $sformatf("after the wrap the buffer ends with record %0d of %0d", parse_last_seq, next_seq));
      check(parse_found > 100, $sformatf("%0d records across the end of the buffer", parse_found));

      // Readout across the end of the buffer
      pop_interval = 1;
      start_readout(BUFFER_WORDS * 4 - 8192, 16384, 9, error);
      collect_readout(300.0, first_at, last_at);
      wait_eth(300);

      // Restart clears both
      csr_write_ok(CONTROL, 32'h100);
      write_restart_allowed = 1'b1;
      sdram_ticks(20);
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 0, "WRITE_POINTER after restart");
      expect_counter(WRAP_COUNT, 0, "WRAP_COUNT after restart");
    endtask

    // Source change: lane words left in the lane FIFO are thrown away
    task automatic case_source_switch();
      int pointer, first_header;

      limit_us = 1500;
      start();
      lane_rate_num = 1;
      lane_rate_den = 1;
      enable_lane(2);
      sdram_ticks(10);
      lane_on = 16'h0004;
      wait_us(8.0);
      lane_on = '0;

      // Records run all along while the lane is the source
      record_rate_num = 23;
      record_rate_den = 90;
      record_len_min = 3;
      record_len_max = 43;
      record_on = 1'b1;
      wait_us(5.0);
      csr_write_ok(CONTROL, 32'h0);
      wait_record_boundary();
      enable_records();
      wait_us(40.0);
      stop_records();
      disable_source();
      settle(pointer);
      first_header = 0;
      while (first_header < pointer / 4 && !record_at(first_header)) first_header++;
      void'(match_lane(2, 0, first_header));
      check(first_header < lane_sent[2].size(), "no lane word in the capture");
      void'(parse_records(first_header, pointer / 4, 1'b0));
      check(parse_found > 20 && parse_missing == 0,
            $sformatf("%0d records after the lane words, %0d missing", parse_found, parse_missing));
    endtask

    // Counters: records while disabled, clears, a clear racing its events
    task automatic case_counters();
      logic [31:0] value;
      longint sent_before;

      limit_us = 1000;
      start();
      record_rate_num = 1;
      record_rate_den = 4;
      record_len_min = 3;
      record_len_max = 10;
      records_to_send = 5;
      record_on = 1'b1;
      wait_us(5.0);
      record_on = 1'b0;
      expect_counter(DROPPED_RECORDS, 5, "DROPPED_RECORDS after 5 records with the source disabled");
      csr_write_ok(DROPPED_RECORDS, 32'hFFFF_FFFF);
      expect_counter(DROPPED_RECORDS, 0, "DROPPED_RECORDS after a clear");

      // Words written, then cleared
      enable_records();
      sdram_ticks(20);
      sent_before = record_words_sent;
      records_to_send = 10;
      record_on = 1'b1;
      wait_us(5.0);
      record_on = 1'b0;
      disable_source();
      begin
        int pointer;
        settle(pointer);
        expect_counter(WORDS_WRITTEN, record_words_sent - sent_before, "WORDS_WRITTEN");
      end
      csr_write_ok(WORDS_WRITTEN, 32'h0);
      expect_counter(WORDS_WRITTEN, 0, "WORDS_WRITTEN after a clear");

      // A clear while overruns count
      lane_rate_num = 1;
      lane_rate_den = 1;
      enable_lane(9);
      sdram_ticks(10);
      lane_on = 16'h0200;
      wait_us(15.0);
      sent_before = lane_sent[9].size();
      csr_write_ok(OVERRUNS, 32'h0);
      csr_read(OVERRUNS, value);
      check(value < 40, $sformatf("OVERRUNS %0d just after a clear during overruns", value));
      lane_on = '0;
      wait_us(2.0);
      csr_read(OVERRUNS, value);
      check(longint'(value) <= lane_sent[9].size() - sent_before + 4,
            $sformatf("OVERRUNS %0d after a clear, %0d words sent since", value,
                      lane_sent[9].size() - sent_before));
      check(value > 0, "OVERRUNS stopped counting after the clear");
    endtask

    // clk_sdram reset in mid-record, during a write burst and a readout
    task automatic case_reset_sdram();
      logic [31:0] value, rdata;
      bit error;
      int latency, pointer, seq_at_release;
      longint released, first_at, last_at;

      limit_us = 1500;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 23;
      record_rate_den = 90;
      record_len_min = 3;
      record_len_max = 43;
      record_on = 1'b1;
      wait_us(40.0);
      pop_interval = 10;
      start_readout(0, 4096, 1, error);
      wait_us(10.0);
      while (!burst_open || burst_kind != 1 || burst_words < 4) sdram_ticks(1);
      while (!record_in_progress) sdram_ticks(1);
      rst_sdram = 1'b1;
      sdram_ticks(12);
      csr_release = 1'b1;
      csr_access(1'b0, WRITE_POINTER, '0, value, error, latency);
      released = released_time;
      seq_at_release = next_seq;
      check(!error && value == 0, $sformatf("WRITE_POINTER in the first cycle after reset 0x%08h", value));
      expect_register(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after reset");
      expect_register(WORDS_WRITTEN, 32'hFFFF_FFFF, 0, "WORDS_WRITTEN after reset");
      expect_register(READOUT_LENGTH, 32'h03FF_FFFF, 0, "READOUT_LENGTH after reset");
      expect_register(STATUS, 32'h0000_0101, 0, "STATUS after reset");
      wait_initialized();
      check(sdram.init_count == 2, $sformatf("%0d power-up sequences after a reset", sdram.init_count));
      check((sdram.init_done_time - released) / 10 >= INIT_CYCLES,
            $sformatf("power-up sequence repeated in %0d cycles", (sdram.init_done_time - released) / 10));
      wait_eth(10);

      enable_records();
      wait_us(60.0);
      start_readout(0, 2048, 2, error);
      collect_readout(200.0, first_at, last_at);
      wait_eth(100);
      stop_records();
      disable_source();
      settle(pointer);
      void'(parse_records(0, pointer / 4, 1'b0));
      check(parse_first_seq >= seq_at_release && parse_missing == 0 && parse_last_seq == next_seq - 1,
            $sformatf("after the reset the capture holds records %0d to %0d of %0d, %0d missing",
                      parse_first_seq, parse_last_seq, next_seq, parse_missing));
    endtask

    // clk_eng reset in mid-record, while a write burst takes its words
    task automatic case_reset_eng();
      int pointer, seq_cut, seq_first_after;
      logic [31:0] value;
      bit error;

      limit_us = 1000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 60;
      record_rate_den = 90;
      record_len_min = 30;
      record_len_max = 67;
      record_on = 1'b1;
      wait_us(30.0);
      while (!(burst_open && burst_kind == 1 && burst_words >= 2)) sdram_ticks(1);
      @(negedge clk_eng);
      while (!(record_in_progress && record_k >= 2)) @(negedge clk_eng);
      seq_cut = next_seq - 1;
      rst_eng = 1'b1;
      eng_ticks(12);
      record_credit = record_rate_den;
      rst_eng = 1'b0;
      seq_first_after = next_seq;
      eng_ticks(2);
      check(rec_start[seq_first_after] == eng_cycle - 2 || rec_start[seq_first_after] == eng_cycle - 1,
            "no record word in the first cycle after reset");
      wait_us(20.0);
      check(max_end_gap <= 32 + 4,
            $sformatf("a write burst waited %0d cycles for data before it ended", max_end_gap));
      wait_us(30.0);
      stop_records();
      disable_source();
      settle(pointer);
      void'(parse_records(0, pointer / 4, 1'b1));
      check(parse_last_seq == next_seq - 1, $sformatf("capture ends with record %0d of %0d",
                                                      parse_last_seq, next_seq));
      begin
        int missing_after = 0, index = 0;
        for (int seq = seq_first_after + 1; seq < next_seq; seq++) begin
          while (index < found_seq.size() && found_seq[index] < seq) index++;
          if (index >= found_seq.size() || found_seq[index] != seq) missing_after++;
        end
        check(missing_after == 0, $sformatf("%0d records missing after the reset", missing_after));
      end
      check(rec_cut[seq_cut], "the record in progress was not cut");

      // Restart after such a reset
      csr_write_ok(CONTROL, 32'h101);
      write_restart_allowed = 1'b1;
      sdram_ticks(30);
      expect_register(CONTROL, 32'h0000_0100, 0, "CONTROL restart bit");
      expect_register(WRITE_POINTER, 32'hFFFF_FFFF, 0, "WRITE_POINTER after restart");
    endtask

    // clk_exp reset in mid-traffic of the lane source
    task automatic case_reset_exp();
      int pointer, lost, first_after;
      longint released;

      limit_us = 1000;
      start();
      lane_rate_num = 1;
      lane_rate_den = 10;
      lane_on = 16'h0080;
      enable_lane(7);
      wait_us(40.0);
      @(negedge clk_exp);
      rst_exp = 1'b1;
      repeat (12) @(negedge clk_exp);
      lane_credit[7] = lane_rate_den - 1;
      rst_exp = 1'b0;
      released = exp_cycle;
      first_after = lane_sent[7].size();
      repeat (2) @(negedge clk_exp);
      check(lane_sent[7].size() > first_after && lane_sent_at[7][first_after] == released,
            "no lane word in the first cycle after reset");
      wait_us(40.0);
      lane_on = '0;
      repeat (4) @(negedge clk_exp);
      disable_source();
      settle(pointer);
      lost = match_lane(7, 0, pointer / 4);
      check(lane_last_index == lane_sent[7].size() - 1,
            $sformatf("capture ends at word %0d of %0d", lane_last_index, lane_sent[7].size()));
      // Words sent well after the reset are all there
      begin
        int index = 0, missing = 0;
        for (int n = first_after + 4; n < lane_sent[7].size(); n++) begin
          bit found = 1'b0;
          for (int at = 0; at < pointer / 4; at++)
            if (sdram_word(at) == lane_sent[7][n]) begin found = 1'b1; break; end
          if (!found) missing++;
          if (n > first_after + 40) break;
        end
        check(missing == 0, $sformatf("%0d lane words after the reset missing", missing));
      end
      note($sformatf("%0d lane words lost to the reset", lost));
      check(lost <= 64 + 6, $sformatf("%0d lane words lost to a reset of 12 cycles", lost));
    endtask

    // clk_eth reset in mid-readout
    task automatic case_reset_eth();
      int pointer;
      bit error;
      longint first_at, last_at;

      limit_us = 1000;
      start();
      enable_records();
      sdram_ticks(20);
      record_rate_num = 1;
      record_rate_den = 2;
      record_len_min = 60;
      record_len_max = 67;
      record_on = 1'b1;
      wait_us(60.0);
      stop_records();
      disable_source();
      settle(pointer);

      pop_interval = 10;
      start_readout(0, 16384, 1, error);
      wait_us(30.0);
      @(negedge clk_eth);
      rst_eth = 1'b1;
      repeat (12) @(negedge clk_eth);
      rst_eth = 1'b0;
      pop_interval = 1;
      pop_credit = 1;
      wait_us(100.0);
      wait_eth(2);
      start_readout('h800, 4096, 2, error);
      collect_readout(200.0, first_at, last_at);
      wait_eth(300);
    endtask

    task automatic run_case(string name);
      case (name)
        "init":              case_init();
        "registers":         case_registers();
        "records":           case_records();
        "record_overflow":   case_record_overflow();
        "lane_rate":         case_lane_rate();
        "lane_overrun":      case_lane_overrun();
        "flush_timer":       case_flush_timer();
        "readout":           case_readout();
        "readout_tag_count": case_readout_tag_count();
        "sdram_load":        case_sdram_load();
        "pointer_wrap":      case_pointer_wrap();
        "source_switch":     case_source_switch();
        "counters":          case_counters();
        "reset_sdram":       case_reset_sdram();
        "reset_eng":         case_reset_eng();
        "reset_exp":         case_reset_exp();
        "reset_eth":         case_reset_eth();
        default: check(1'b0, $sformatf("no case %s", name));
      endcase
    endtask
