// Unit testbench of the Ethernet unit and the register bus, one case per run (+case=NAME)

`default_nettype none

/* verilator coverage_off */

module tb_ethernet;

  typedef byte unsigned bytes_t [$];

  // System block
  localparam logic [23:0] ID             = 24'h00_0000;
  localparam logic [23:0] VERSION        = 24'h00_0004;
  localparam logic [23:0] VARIANT        = 24'h00_0008;
  localparam logic [23:0] SCRATCH        = 24'h00_000C;
  localparam logic [23:0] SOFT_RESET     = 24'h00_0010;
  localparam logic [23:0] STATUS         = 24'h00_0014;
  localparam logic [23:0] COUNTER_BASE   = 24'h00_0040;
  localparam int FRAMES_IN = 0, FRAMES_OUT = 1, FCS_ERRORS = 2, FRAMES_DROPPED = 3, ARP_REPLIES = 4,
                 ECHO_REPLIES = 5, REQUESTS = 6, REPEATS = 7, BAD_REQUESTS = 8, READOUT_FRAMES = 9,
                 TX_UNDERRUNS = 10;

  // MAC block
  localparam logic [23:0] MAC_HIGH       = 24'h13_0000;
  localparam logic [23:0] MAC_LOW        = 24'h13_0004;
  localparam logic [23:0] IP_ADDRESS     = 24'h13_0008;
  localparam logic [23:0] UDP_PORT       = 24'h13_000C;

  // Blocks of the bench: SCRATCH, TOTAL, DELAY, SLOW, FAULT, SERVED
  localparam logic [15:0] B_SCRATCH = 16'h00, B_TOTAL = 16'h04, B_DELAY = 16'h08, B_SLOW = 16'h0C,
                          B_FAULT = 16'h10, B_SERVED = 16'h14;
  localparam logic [7:0]  EXP_A = 8'h01, EXP_B = 8'h03, ENG_A = 8'h08, ENG_B = 8'h10, SPY = 8'h12,
                          LOCAL = 8'h20;

  localparam logic [47:0] DEFAULT_MAC  = 48'h02_00_4F_43_00_01;
  localparam logic [31:0] DEFAULT_IP   = 32'hC0_A8_0A_14;
  localparam logic [15:0] DEFAULT_PORT = 16'h4F43;
  localparam logic [47:0] HOST_MAC     = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP      = 32'hC0_A8_0A_01;
  localparam logic [15:0] HOST_PORT    = 16'hC350;

  // Clocks: clk_eth_rx 250 ppm fast against clk_eth, the bench's exp, eng
  // and sdram domains at 125, 90 and 100 MHz
  logic clk_eth = 1'b0, clk_eth_rx = 1'b0, clk_exp = 1'b0, clk_eng = 1'b0, clk_sdram = 1'b0;
  bit   eng_running = 1'b1;
  initial forever #4.0 clk_eth = !clk_eth;
  initial begin #2.1; forever #3.999 clk_eth_rx = !clk_eth_rx; end
  initial begin #1.3; forever #4.0 clk_exp = !clk_exp; end
  initial begin #0.7; forever begin #5.556; if (eng_running) clk_eng = !clk_eng; end end
  initial begin #3.3; forever #5.0 clk_sdram = !clk_sdram; end

  // Resets: the bench's own, or the soft resets of the system block
  bit   force_eth = 1'b1, force_eth_rx = 1'b1, force_exp = 1'b1, force_eng = 1'b1,
        force_sdram = 1'b1, force_out = 1'b1;
  logic soft_reset_exp, soft_reset_sclk_l, soft_reset_sclk_r, soft_reset_eng, soft_reset_out,
        soft_reset_sdram, soft_reset_eth, soft_reset_eth_rx;
  logic rst_eth, rst_eth_rx, rst_exp, rst_eng, rst_sdram, rst_out, rst_sclk_l, rst_sclk_r;

  tb_reset_sync sync_eth    (.clk(clk_eth), .reset_in(force_eth || soft_reset_eth), .reset_out(rst_eth));
  tb_reset_sync sync_eth_rx (.clk(clk_eth_rx), .reset_in(force_eth_rx || soft_reset_eth_rx),
                             .reset_out(rst_eth_rx));
  tb_reset_sync sync_exp    (.clk(clk_exp), .reset_in(force_exp || soft_reset_exp), .reset_out(rst_exp));
  tb_reset_sync sync_eng    (.clk(clk_eng), .reset_in(force_eng || soft_reset_eng), .reset_out(rst_eng));
  tb_reset_sync sync_sdram  (.clk(clk_sdram), .reset_in(force_sdram || soft_reset_sdram),
                             .reset_out(rst_sdram));
  tb_reset_sync sync_out    (.clk(clk_exp), .reset_in(force_out || soft_reset_out), .reset_out(rst_out));
  tb_reset_sync sync_left   (.clk(clk_exp), .reset_in(force_out || soft_reset_sclk_l), .reset_out(rst_sclk_l));
  tb_reset_sync sync_right  (.clk(clk_exp), .reset_in(force_out || soft_reset_sclk_r), .reset_out(rst_sclk_r));

  logic variant = 1'b0, lock_t = 1'b1, lock_s = 1'b1, lock_e = 1'b1, tclk_lost = 1'b0;

  // Ethernet unit
  logic [7:0]  gmii_rx_data = '0;
  logic        gmii_rx_dv = 1'b0, gmii_rx_er = 1'b0;
  logic [7:0]  gmii_tx_data;
  logic        gmii_tx_en, gmii_tx_er;
  logic        mac_csr_valid, mac_csr_write, mac_csr_ready, mac_csr_error;
  logic [15:0] mac_csr_addr;
  logic [31:0] mac_csr_wdata, mac_csr_rdata;
  logic        request_valid, request_ready, request_write;
  logic [23:0] request_address;
  logic [31:0] request_wdata;
  logic        answer_valid, answer_error;
  logic [31:0] answer_rdata;
  logic        readout_valid, readout_ready;
  logic [35:0] readout_data;
  logic [9:0]  readout_count;
  logic [10:0] events;

  eth_mac mac (
    .clk_eth_rx, .rst_eth_rx, .gmii_rx_data, .gmii_rx_dv, .gmii_rx_er,
    .clk_eth, .rst_eth, .gmii_tx_data, .gmii_tx_en, .gmii_tx_er,
    .csr_valid(mac_csr_valid), .csr_write(mac_csr_write), .csr_addr(mac_csr_addr),
    .csr_wdata(mac_csr_wdata), .csr_ready(mac_csr_ready), .csr_rdata(mac_csr_rdata),
    .csr_error(mac_csr_error),
    .request_valid, .request_ready, .request_write, .request_address, .request_wdata,
    .answer_valid, .answer_error, .answer_rdata,
    .readout_valid, .readout_data, .readout_ready, .readout_count,
    .event_frame_in(events[0]), .event_frame_out(events[1]), .event_fcs_error(events[2]),
    .event_dropped(events[3]), .event_arp(events[4]), .event_echo(events[5]),
    .event_request(events[6]), .event_repeat(events[7]), .event_bad_request(events[8]),
    .event_readout_frame(events[9]), .event_underrun(events[10])
  );

  // Register bus
  localparam int PORTS = 6;
  logic                     bus_start, bus_write;
  logic [23:0]              bus_address;
  logic [31:0]              bus_wdata;
  logic [PORTS-1:0]         bus_claim, bus_done, bus_error;
  logic [PORTS-1:0][31:0]   bus_rdata;

  csr_master #(.PORTS(PORTS)) master (
    .clk_eth, .rst_eth,
    .request_valid, .request_ready, .request_write, .request_address, .request_wdata,
    .answer_valid, .answer_error, .answer_rdata,
    .bus_start, .bus_write, .bus_address, .bus_wdata,
    .port_claim(bus_claim), .port_done(bus_done), .port_error(bus_error), .port_rdata(bus_rdata)
  );

  logic        system_csr_valid, system_csr_write, system_csr_ready, system_csr_error;
  logic [15:0] system_csr_addr;
  logic [31:0] system_csr_wdata, system_csr_rdata;

  csr_port #(.BLOCK(8'h00)) port_system (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[0]), .bus_done(bus_done[0]), .bus_error(bus_error[0]), .bus_rdata(bus_rdata[0]),
    .csr_valid(system_csr_valid), .csr_write(system_csr_write), .csr_addr(system_csr_addr),
    .csr_wdata(system_csr_wdata), .csr_ready(system_csr_ready), .csr_rdata(system_csr_rdata),
    .csr_error(system_csr_error)
  );

  csr_port #(.BLOCK(8'h13)) port_mac (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[1]), .bus_done(bus_done[1]), .bus_error(bus_error[1]), .bus_rdata(bus_rdata[1]),
    .csr_valid(mac_csr_valid), .csr_write(mac_csr_write), .csr_addr(mac_csr_addr),
    .csr_wdata(mac_csr_wdata), .csr_ready(mac_csr_ready), .csr_rdata(mac_csr_rdata),
    .csr_error(mac_csr_error)
  );

  csr_system system (
    .clk_eth, .rst_eth,
    .csr_valid(system_csr_valid), .csr_write(system_csr_write), .csr_addr(system_csr_addr),
    .csr_wdata(system_csr_wdata), .csr_ready(system_csr_ready), .csr_rdata(system_csr_rdata),
    .csr_error(system_csr_error),
    .variant, .lock_t, .lock_s, .lock_e, .tclk_lost,
    .rst_exp, .rst_sclk_l, .rst_sclk_r, .rst_eng, .rst_out, .rst_sdram,
    .soft_reset_exp, .soft_reset_sclk_l, .soft_reset_sclk_r, .soft_reset_eng, .soft_reset_out,
    .soft_reset_sdram, .soft_reset_eth, .soft_reset_eth_rx,
    .event_frame_in(events[0]), .event_frame_out(events[1]), .event_fcs_error(events[2]),
    .event_dropped(events[3]), .event_arp(events[4]), .event_echo(events[5]),
    .event_request(events[6]), .event_repeat(events[7]), .event_bad_request(events[8]),
    .event_readout_frame(events[9]), .event_underrun(events[10])
  );

  // Bridge into the exp domain, split to two blocks
  logic        exp_valid, exp_write, exp_ready, exp_error;
  logic [7:0]  exp_block;
  logic [15:0] exp_addr;
  logic [31:0] exp_wdata, exp_rdata;
  logic [1:0]        exp_port_valid, exp_port_ready, exp_port_error;
  logic              exp_port_write;
  logic [15:0]       exp_port_addr;
  logic [31:0]       exp_port_wdata;
  logic [1:0][31:0]  exp_port_rdata;

  csr_bridge #(.BLOCK_FIRST(8'h01), .BLOCK_LAST(8'h05)) bridge_exp (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[2]), .bus_done(bus_done[2]), .bus_error(bus_error[2]), .bus_rdata(bus_rdata[2]),
    .clk_block(clk_exp), .rst_block(rst_exp),
    .csr_valid(exp_valid), .csr_write(exp_write), .csr_block(exp_block), .csr_addr(exp_addr),
    .csr_wdata(exp_wdata), .csr_ready(exp_ready), .csr_rdata(exp_rdata), .csr_error(exp_error)
  );

  csr_split #(.PORTS(2), .BLOCKS({EXP_B, EXP_A})) split_exp (
    .clk(clk_exp), .rst(rst_exp),
    .csr_valid(exp_valid), .csr_write(exp_write), .csr_block(exp_block), .csr_addr(exp_addr),
    .csr_wdata(exp_wdata), .csr_ready(exp_ready), .csr_rdata(exp_rdata), .csr_error(exp_error),
    .port_valid(exp_port_valid), .port_write(exp_port_write), .port_addr(exp_port_addr),
    .port_wdata(exp_port_wdata), .port_ready(exp_port_ready), .port_rdata(exp_port_rdata),
    .port_error(exp_port_error)
  );

  tb_register_block #(.ID(EXP_A)) block_exp_a (
    .clk(clk_exp), .rst(rst_exp), .csr_valid(exp_port_valid[0]), .csr_write(exp_port_write),
    .csr_addr(exp_port_addr), .csr_wdata(exp_port_wdata), .csr_ready(exp_port_ready[0]),
    .csr_rdata(exp_port_rdata[0]), .csr_error(exp_port_error[0])
  );

  tb_register_block #(.ID(EXP_B)) block_exp_b (
    .clk(clk_exp), .rst(rst_exp), .csr_valid(exp_port_valid[1]), .csr_write(exp_port_write),
    .csr_addr(exp_port_addr), .csr_wdata(exp_port_wdata), .csr_ready(exp_port_ready[1]),
    .csr_rdata(exp_port_rdata[1]), .csr_error(exp_port_error[1])
  );

  // Bridge into the eng domain, split to two blocks
  logic        eng_valid, eng_write, eng_ready, eng_error;
  logic [7:0]  eng_block;
  logic [15:0] eng_addr;
  logic [31:0] eng_wdata, eng_rdata;
  logic [1:0]        eng_port_valid, eng_port_ready, eng_port_error;
  logic              eng_port_write;
  logic [15:0]       eng_port_addr;
  logic [31:0]       eng_port_wdata;
  logic [1:0][31:0]  eng_port_rdata;

  csr_bridge #(.BLOCK_FIRST(8'h08), .BLOCK_LAST(8'h10)) bridge_eng (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[3]), .bus_done(bus_done[3]), .bus_error(bus_error[3]), .bus_rdata(bus_rdata[3]),
    .clk_block(clk_eng), .rst_block(rst_eng),
    .csr_valid(eng_valid), .csr_write(eng_write), .csr_block(eng_block), .csr_addr(eng_addr),
    .csr_wdata(eng_wdata), .csr_ready(eng_ready), .csr_rdata(eng_rdata), .csr_error(eng_error)
  );

  csr_split #(.PORTS(2), .BLOCKS({ENG_B, ENG_A})) split_eng (
    .clk(clk_eng), .rst(rst_eng),
    .csr_valid(eng_valid), .csr_write(eng_write), .csr_block(eng_block), .csr_addr(eng_addr),
    .csr_wdata(eng_wdata), .csr_ready(eng_ready), .csr_rdata(eng_rdata), .csr_error(eng_error),
    .port_valid(eng_port_valid), .port_write(eng_port_write), .port_addr(eng_port_addr),
    .port_wdata(eng_port_wdata), .port_ready(eng_port_ready), .port_rdata(eng_port_rdata),
    .port_error(eng_port_error)
  );

  tb_register_block #(.ID(ENG_A)) block_eng_a (
    .clk(clk_eng), .rst(rst_eng), .csr_valid(eng_port_valid[0]), .csr_write(eng_port_write),
    .csr_addr(eng_port_addr), .csr_wdata(eng_port_wdata), .csr_ready(eng_port_ready[0]),
    .csr_rdata(eng_port_rdata[0]), .csr_error(eng_port_error[0])
  );

  tb_register_block #(.ID(ENG_B)) block_eng_b (
    .clk(clk_eng), .rst(rst_eng), .csr_valid(eng_port_valid[1]), .csr_write(eng_port_write),
    .csr_addr(eng_port_addr), .csr_wdata(eng_port_wdata), .csr_ready(eng_port_ready[1]),
    .csr_rdata(eng_port_rdata[1]), .csr_error(eng_port_error[1])
  );

  // Bridge into the sdram domain, to the spy buffer's readout registers
  logic        spy_valid, spy_write, spy_ready, spy_error;
  logic [7:0]  spy_block;
  logic [15:0] spy_addr;
  logic [31:0] spy_wdata, spy_rdata;

  csr_bridge #(.BLOCK_FIRST(SPY)) bridge_sdram (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[4]), .bus_done(bus_done[4]), .bus_error(bus_error[4]), .bus_rdata(bus_rdata[4]),
    .clk_block(clk_sdram), .rst_block(rst_sdram),
    .csr_valid(spy_valid), .csr_write(spy_write), .csr_block(spy_block), .csr_addr(spy_addr),
    .csr_wdata(spy_wdata), .csr_ready(spy_ready), .csr_rdata(spy_rdata), .csr_error(spy_error)
  );

  tb_spy_model spy (
    .clk_sdram, .rst_sdram, .csr_valid(spy_valid), .csr_write(spy_write), .csr_addr(spy_addr),
    .csr_wdata(spy_wdata), .csr_ready(spy_ready), .csr_rdata(spy_rdata), .csr_error(spy_error),
    .clk_eth, .rst_eth, .readout_valid, .readout_data, .readout_ready, .readout_count
  );

  // A slow block in clk_eth for the port's time-out
  logic        local_valid, local_write, local_ready, local_error;
  logic [15:0] local_addr;
  logic [31:0] local_wdata, local_rdata;

  csr_port #(.BLOCK(LOCAL)) port_local (
    .clk_eth, .rst_eth, .bus_start, .bus_write, .bus_address, .bus_wdata,
    .bus_claim(bus_claim[5]), .bus_done(bus_done[5]), .bus_error(bus_error[5]), .bus_rdata(bus_rdata[5]),
    .csr_valid(local_valid), .csr_write(local_write), .csr_addr(local_addr), .csr_wdata(local_wdata),
    .csr_ready(local_ready), .csr_rdata(local_rdata), .csr_error(local_error)
  );

  tb_register_block #(.ID(LOCAL)) block_local (
    .clk(clk_eth), .rst(rst_eth), .csr_valid(local_valid), .csr_write(local_write),
    .csr_addr(local_addr), .csr_wdata(local_wdata), .csr_ready(local_ready),
    .csr_rdata(local_rdata), .csr_error(local_error)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  string case_name = "";
  int    checks = 0, failures = 0;
  bit    finished = 1'b0;
  longint limit_us = 3000;

  function void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("%0d ns tb_ethernet %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function void note(string what);
    $display("%0d ns tb_ethernet %s: %s", $time, case_name, what);
  endfunction

  longint eth_cycle = 0;
  always @(posedge clk_eth) eth_cycle++;

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  function automatic bytes_t be16(int value);
    bytes_t q;
    q.push_back(8'(value >> 8));
    q.push_back(8'(value));
    return q;
  endfunction

  function automatic bytes_t be32(logic [31:0] value);
    bytes_t q;
    for (int i = 3; i >= 0; i--) q.push_back(value[8 * i +: 8]);
    return q;
  endfunction

  function automatic bytes_t be48(logic [47:0] value);
    bytes_t q;
    for (int i = 5; i >= 0; i--) q.push_back(value[8 * i +: 8]);
    return q;
  endfunction

  function automatic int get16(bytes_t q, int at);
    if (at + 1 >= q.size()) return -1;
    return (int'(q[at]) << 8) | int'(q[at + 1]);
  endfunction

  function automatic logic [31:0] get32(bytes_t q, int at);
    if (at + 3 >= q.size()) return 32'hFFFF_FFFF;
    return {q[at], q[at + 1], q[at + 2], q[at + 3]};
  endfunction

  function automatic logic [47:0] get48(bytes_t q, int at);
    if (at + 5 >= q.size()) return '1;
    return {q[at], q[at + 1], q[at + 2], q[at + 3], q[at + 4], q[at + 5]};
  endfunction

  function automatic logic [31:0] crc32(bytes_t q);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (q[i]) begin
      crc ^= 32'(q[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t q, int from, int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {q[from + i], (i + 1 < count) ? q[from + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic bytes_t ethernet(logic [47:0] dst, logic [47:0] src, int kind);
    return {be48(dst), be48(src), be16(kind)};
  endfunction

  function automatic bytes_t ipv4(logic [31:0] src, logic [31:0] dst, int protocol, bytes_t body,
                                  int flags = 16'h4000, int first = 8'h45, int checksum_error = 0);
    bytes_t q;
    logic [15:0] sum;
    int header = (first & 15) * 4;
    q = {8'(first), 8'h00, be16(header + body.size()), be16(16'h1234), be16(flags), 8'd64,
         8'(protocol), 8'h00, 8'h00, be32(src), be32(dst)};
    for (int i = 20; i < header; i++) q.push_back(8'h01);
    sum = ~ones_sum(q, 0, header);
    sum ^= 16'(checksum_error);
    q[10] = sum[15:8];
    q[11] = sum[7:0];
    return {q, body};
  endfunction

  function automatic bytes_t pad60(bytes_t q);
    while (q.size() < 60) q.push_back(8'h00);
    return q;
  endfunction

  // ---------------------------------------------------------------------------
  // Receive driver, clk_eth_rx
  // ---------------------------------------------------------------------------

  logic [9:0] rx_symbols [$];
  int         rx_frames_sent = 0;

  // Cycles without reset before a frame's first symbol, for the reset cases
  bit rx_first_checked = 1'b1;
  int rx_first_cycles = 0, rx_clear_cycles = 0;

  always @(negedge clk_eth_rx) begin
    rx_clear_cycles = rst_eth_rx ? 0 : rx_clear_cycles + 1;
    if (rx_symbols.size() > 0) begin
      if (!gmii_rx_dv && !rx_first_checked) begin
        rx_first_cycles = rx_clear_cycles - 1;
        rx_first_checked = 1'b1;
      end
      {gmii_rx_dv, gmii_rx_er, gmii_rx_data} = rx_symbols.pop_front();
    end else
      {gmii_rx_dv, gmii_rx_er, gmii_rx_data} = '0;
  end

  // ---------------------------------------------------------------------------
  // Transmit monitor, clk_eth: preamble, FCS, length, gap, no gmii_tx_er
  // ---------------------------------------------------------------------------

  bytes_t tx_current;
  bytes_t tx_frames [$];
  longint tx_end_cycle [$];
  bit     tx_active = 1'b0;
  longint tx_gap = 1000;
  int     tx_count = 0;
  int     min_gap = 1000;

  always @(posedge clk_eth) begin
    if (gmii_tx_er)
      check(1'b0, "gmii_tx_er high");
    if (gmii_tx_en) begin
      if (!tx_active) begin
        tx_active = 1'b1;
        tx_current.delete();
        if (tx_count > 0) begin
          if (tx_gap < min_gap) min_gap = int'(tx_gap);
          check(tx_gap >= 13, $sformatf("gmii_tx_en low for %0d cycles between frames", tx_gap));
        end
      end
      tx_current.push_back(gmii_tx_data);
    end else if (tx_active) begin
      bytes_t body;
      logic [31:0] fcs;
      tx_active = 1'b0;
      tx_gap = 1;
      tx_count++;
      body.delete();
      for (int i = 0; i < 8; i++)
        check(i < tx_current.size() && tx_current[i] == (i == 7 ? 8'hD5 : 8'h55),
              $sformatf("transmit preamble byte %0d is 0x%02h", i, i < tx_current.size() ? tx_current[i] : 0));
      for (int i = 8; i < tx_current.size(); i++) body.push_back(tx_current[i]);
      check(body.size() >= 64, $sformatf("frame of %0d bytes sent", body.size()));
      if (body.size() >= 4) begin
        fcs = {body[body.size() - 1], body[body.size() - 2], body[body.size() - 3], body[body.size() - 4]};
        repeat (4) void'(body.pop_back());
        check(fcs == crc32(body), $sformatf("frame sent with FCS 0x%08h, expected 0x%08h", fcs, crc32(body)));
      end
      tx_frames.push_back(body);
      tx_end_cycle.push_back(eth_cycle);
    end else
      tx_gap++;
  end

  // ---------------------------------------------------------------------------
  // Events and the register bus
  // ---------------------------------------------------------------------------

  int     event_count [11];
  initial foreach (event_count[i]) event_count[i] = 0;
  always @(posedge clk_eth)
    for (int i = 0; i < 11; i++)
      if (events[i] && !rst_eth) event_count[i]++;

  // Cycles of the FRAMES_IN clear and of every frame_in event
  longint clear_write_cycle = -1;
  longint frame_in_cycles [$];

  always @(posedge clk_eth) begin
    if (bus_start && bus_write && bus_address == COUNTER_BASE) clear_write_cycle = eth_cycle;
    if (events[0]) frame_in_cycles.push_back(eth_cycle);
  end

  // Each operation on the bus: address, cycles from bus_start to the
  // claiming port's bus_done, error
  longint      bus_started = 0;
  bit          bus_busy = 1'b0;
  logic [23:0] bus_log_address [$];
  int          bus_log_cycles [$];
  int          bus_overlaps = 0;

  always @(posedge clk_eth) begin
    if (rst_eth) bus_busy = 1'b0;
    if (bus_start) begin
      if (bus_busy) bus_overlaps++;
      check(!bus_busy, $sformatf("bus_start for 0x%06h while an operation is on the bus", bus_address));
      check($countones(bus_claim) <= 1, $sformatf("%0d ports claim 0x%06h", $countones(bus_claim),
                                                   bus_address));
      bus_started = eth_cycle;
      bus_busy = 1'b1;
      bus_log_address.push_back(bus_address);
    end
    if (bus_busy && answer_valid) begin
      bus_log_cycles.push_back(int'(eth_cycle - bus_started));
      bus_busy = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bench steps and cases, in a class so that Verilator keeps them out of line
  // ---------------------------------------------------------------------------

  class eth_bench;
    logic [47:0] station_mac = DEFAULT_MAC;
    logic [31:0] station_ip = DEFAULT_IP;
    logic [15:0] station_port = DEFAULT_PORT;
    bit          ip_id_known = 1'b0;
    logic [15:0] ip_id_next = '0;
    int          echo_identifier = 16'h0101;

    // Operations of the register request being built, and their answers
    bit          op_write [$];
    logic [23:0] op_addr [$];
    logic [31:0] op_data [$];
    bit          want_error [$];
    logic [31:0] want_data [$];
    bit          want_known [$];

    task automatic eth_ticks(int n);
      repeat (n) @(posedge clk_eth);
    endtask

    task automatic wait_us(real us);
      #(us * 1000.0);
    endtask

    // Frame building
    function automatic bytes_t udp_frame(bytes_t payload, logic [15:0] dst_port = 0,
                                         logic [47:0] dst_mac = 0, logic [31:0] dst_ip = 0,
                                         logic [15:0] src_port = HOST_PORT);
      bytes_t udp;
      if (dst_port == 0) dst_port = station_port;
      if (dst_mac == 0) dst_mac = station_mac;
      if (dst_ip == 0) dst_ip = station_ip;
      udp = {be16(src_port), be16(dst_port), be16(8 + payload.size()), be16(0), payload};
      return pad60({ethernet(dst_mac, HOST_MAC, 16'h0800), ipv4(HOST_IP, dst_ip, 17, udp)});
    endfunction

    function automatic bytes_t arp_frame(logic [31:0] target_ip, logic [47:0] dst_mac = '1,
                                         int operation = 1, logic [47:0] sender_mac = HOST_MAC,
                                         logic [31:0] sender_ip = HOST_IP);
      return pad60({ethernet(dst_mac, sender_mac, 16'h0806), be16(1), be16(16'h0800), 8'd6, 8'd4,
                    be16(operation), be48(sender_mac), be32(sender_ip), be48(48'h0), be32(target_ip)});
    endfunction

    function automatic bytes_t echo_frame(int identifier, int number, bytes_t data,
                                          int kind = 8, int code = 0, int flags = 16'h4000,
                                          int first = 8'h45, int checksum_error = 0,
                                          logic [47:0] dst_mac = 0, logic [31:0] dst_ip = 0);
      bytes_t icmp;
      logic [15:0] sum;
      if (dst_mac == 0) dst_mac = station_mac;
      if (dst_ip == 0) dst_ip = station_ip;
      icmp = {8'(kind), 8'(code), 8'h00, 8'h00, be16(identifier), be16(number), data};
      sum = ~ones_sum(icmp, 0, icmp.size());
      icmp[2] = sum[15:8];
      icmp[3] = sum[7:0];
      return pad60({ethernet(dst_mac, HOST_MAC, 16'h0800),
                    ipv4(HOST_IP, dst_ip, 1, icmp, flags, first, checksum_error)});
    endfunction

    function automatic bytes_t data_bytes(int count, int seed);
      bytes_t q;
      for (int i = 0; i < count; i++) q.push_back(8'(i * 7 + seed));
      return q;
    endfunction

    // Register operations
    function automatic void ops_clear();
      op_write.delete();
      op_addr.delete();
      op_data.delete();
      want_error.delete();
      want_data.delete();
      want_known.delete();
    endfunction

    function automatic void op(bit write, logic [23:0] address, logic [31:0] data, bit error = 1'b0,
                               logic [31:0] read_value = 0, bit known = 1'b1);
      op_write.push_back(write);
      op_addr.push_back(address);
      op_data.push_back(write ? data : 32'h0);
      want_error.push_back(error);
      want_data.push_back(write ? data : error ? 32'h0 : read_value);
      want_known.push_back(known || write || error);
    endfunction

    function automatic bytes_t register_payload(int number, int command = 1, int op_byte_extra = 0);
      bytes_t q;
      q = {be16(number), 8'(command), 8'h00};
      foreach (op_write[i])
        q = {q, 8'(op_write[i] | op_byte_extra), 8'(op_addr[i] >> 16), 8'(op_addr[i] >> 8),
             8'(op_addr[i]), be32(op_write[i] ? op_data[i] : 32'hDEAD_BEEF)};
      return q;
    endfunction

    function automatic bytes_t readout_payload(int number, logic [31:0] start, logic [31:0] length);
      return {be16(number), 8'h02, 8'h00, be32(start), be32(length)};
    endfunction

    // Sending
    task automatic send(bytes_t frame, int preamble = 7, bit bad_fcs = 1'b0, int error_at = -1);
      logic [31:0] fcs;
      fcs = crc32(frame) ^ (bad_fcs ? 32'h0000_0100 : 32'h0);
      for (int i = 0; i < preamble; i++) rx_symbols.push_back({2'b10, 8'h55});
      rx_symbols.push_back({2'b10, 8'hD5});
      foreach (frame[i]) rx_symbols.push_back({1'b1, i == error_at, frame[i]});
      for (int i = 0; i < 4; i++) rx_symbols.push_back({2'b10, fcs[8 * i +: 8]});
      repeat (12) rx_symbols.push_back(10'h000);
      rx_frames_sent++;
    endtask

    task automatic wait_sent();
      while (rx_symbols.size() > 0) @(posedge clk_eth_rx);
    endtask

    // Receiving
    task automatic next_frame(real timeout_us, output bytes_t frame, output bit got);
      longint deadline = $time + longint'(timeout_us * 1000.0);
      got = 1'b0;
      while (tx_frames.size() == 0 && $time < deadline) @(posedge clk_eth);
      if (tx_frames.size() > 0) begin
        frame = tx_frames.pop_front();
        void'(tx_end_cycle.pop_front());
        got = 1'b1;
      end
    endtask

    task automatic expect_frame(real timeout_us, output bytes_t frame, input string what);
      bit got;
      next_frame(timeout_us, frame, got);
      check(got, $sformatf("no answer to %s within %0.1f us", what, timeout_us));
      if (!got) frame.delete();
    endtask

    task automatic expect_silence(real us, string what);
      bytes_t frame;
      bit got;
      next_frame(us, frame, got);
      check(!got, $sformatf("%s answered with a frame of %0d bytes (type 0x%04h)", what, frame.size(),
                            get16(frame, 12)));
    endtask

    // Answer checks
    function automatic bit check_ethernet(bytes_t f, logic [47:0] dst, int kind, string what);
      if (f.size() < 60) begin
        check(1'b0, $sformatf("%s: answer of %0d bytes", what, f.size()));
        return 1'b0;
      end
      check(get48(f, 0) == dst, $sformatf("%s: destination %012h, expected %012h", what, get48(f, 0), dst));
      check(get48(f, 6) == station_mac, $sformatf("%s: source %012h, expected %012h", what, get48(f, 6),
                                                  station_mac));
      check(get16(f, 12) == kind, $sformatf("%s: EtherType 0x%04h, expected 0x%04h", what, get16(f, 12), kind));
      return get48(f, 0) == dst && get16(f, 12) == kind;
    endfunction

    // Returns the IP payload, after checking the header
    function automatic bytes_t check_ipv4(bytes_t f, int protocol, logic [31:0] dst, string what);
      bytes_t body;
      int total, id;
      if (!check_ethernet(f, HOST_MAC, 16'h0800, what) || f.size() < 34) return body;
      total = get16(f, 16);
      id = get16(f, 18);
      check(f[14] == 8'h45 && f[15] == 8'h00, $sformatf("%s: IP header starts 0x%02h%02h", what, f[14], f[15]));
      check(total >= 20 && 14 + total <= f.size(),
            $sformatf("%s: IP total length %0d in a frame of %0d bytes", what, total, f.size()));
      check(14 + total >= 60 || f.size() == 60,
            $sformatf("%s: frame of %0d bytes for IP length %0d", what, f.size(), total));
      for (int i = 14 + total; i < f.size(); i++)
        if (f[i] != 0) begin
          check(1'b0, $sformatf("%s: padding byte %0d is 0x%02h", what, i, f[i]));
          break;
        end
      if (ip_id_known)
        check(16'(id) == ip_id_next, $sformatf("%s: IP identification %0d, expected %0d", what, id, ip_id_next));
      ip_id_known = 1'b1;
      ip_id_next = 16'(id + 1);
      check(get16(f, 20) == 16'h4000, $sformatf("%s: IP flags 0x%04h, DF expected", what, get16(f, 20)));
      check(f[22] == 8'd64, $sformatf("%s: TTL %0d", what, f[22]));
      check(f[23] == 8'(protocol), $sformatf("%s: protocol %0d, expected %0d", what, f[23], protocol));
      check(ones_sum(f, 14, 20) == 16'hFFFF, $sformatf("%s: IP header checksum wrong", what));
      check(get32(f, 26) == station_ip, $sformatf("%s: IP source %08h, expected %08h", what, get32(f, 26),
                                                  station_ip));
      check(get32(f, 30) == dst, $sformatf("%s: IP destination %08h, expected %08h", what, get32(f, 30), dst));
      for (int i = 34; i < 14 + total && i < f.size(); i++) body.push_back(f[i]);
      return body;
    endfunction

    function automatic bytes_t check_udp(bytes_t f, logic [15:0] dst_port, string what);
      bytes_t udp, payload;
      udp = check_ipv4(f, 17, HOST_IP, what);
      if (udp.size() < 8) begin
        check(1'b0, $sformatf("%s: UDP datagram of %0d bytes", what, udp.size()));
        return payload;
      end
      check(get16(udp, 0) == station_port, $sformatf("%s: UDP source port 0x%04h, expected 0x%04h", what,
                                                     get16(udp, 0), station_port));
      check(get16(udp, 2) == dst_port, $sformatf("%s: UDP destination port 0x%04h, expected 0x%04h", what,
                                                 get16(udp, 2), dst_port));
      check(get16(udp, 4) == udp.size(), $sformatf("%s: UDP length %0d for %0d bytes", what, get16(udp, 4),
                                                   udp.size()));
      check(get16(udp, 6) == 0, $sformatf("%s: UDP checksum 0x%04h, zero expected", what, get16(udp, 6)));
      for (int i = 8; i < udp.size(); i++) payload.push_back(udp[i]);
      return payload;
    endfunction

    // Register reply against the operations built
    function automatic void check_reply(bytes_t payload, int number, string what);
      check(payload.size() == 4 + 8 * op_write.size(),
            $sformatf("%s: reply of %0d bytes for %0d operations", what, payload.size(), op_write.size()));
      check(get16(payload, 0) == number && payload.size() > 3 && payload[2] == 8'h01 && payload[3] == 8'h00,
            $sformatf("%s: reply header %08h, number %0d expected", what, get32(payload, 0), number));
      foreach (op_write[i]) begin
        int at = 4 + 8 * i;
        if (at + 7 >= payload.size()) break;
        check(payload[at] == 8'(want_error[i]),
              $sformatf("%s: operation %0d (%s 0x%06h) status %0d, expected %0d", what, i,
                        op_write[i] ? "write" : "read", op_addr[i], payload[at], want_error[i]));
        check({payload[at + 1], payload[at + 2], payload[at + 3]} == op_addr[i],
              $sformatf("%s: operation %0d address %02h%02h%02h, expected %06h", what, i, payload[at + 1],
                        payload[at + 2], payload[at + 3], op_addr[i]));
        if (want_known[i])
          check(get32(payload, at + 4) == want_data[i],
                $sformatf("%s: operation %0d (%s 0x%06h) data 0x%08h, expected 0x%08h", what, i,
                          op_write[i] ? "write" : "read", op_addr[i], get32(payload, at + 4), want_data[i]));
      end
    endfunction

    // One register request and its reply
    task automatic registers(int number, string what, real timeout_us = 200.0);
      bytes_t frame, payload;
      send(udp_frame(register_payload(number)));
      expect_frame(timeout_us, frame, what);
      if (frame.size() == 0) return;
      payload = check_udp(frame, HOST_PORT, what);
      check_reply(payload, number, what);
    endtask

    int sequence_next = 100;

    task automatic write_register(logic [23:0] address, logic [31:0] value, bit error = 1'b0);
      ops_clear();
      op(1'b1, address, value, error);
      registers(sequence_next++, $sformatf("write of 0x%06h", address));
    endtask

    task automatic expect_register(logic [23:0] address, logic [31:0] value, bit error = 1'b0);
      ops_clear();
      op(1'b0, address, 0, error, value);
      registers(sequence_next++, $sformatf("read of 0x%06h", address));
    endtask

    // Reads a register and returns its value
    task automatic read_register(logic [23:0] address, output logic [31:0] value);
      bytes_t frame, payload;
      ops_clear();
      op(1'b0, address, 0, 1'b0, 0, 1'b0);
      send(udp_frame(register_payload(sequence_next)));
      expect_frame(200.0, frame, $sformatf("read of 0x%06h", address));
      payload = check_udp(frame, HOST_PORT, "read");
      check_reply(payload, sequence_next, $sformatf("read of 0x%06h", address));
      value = get32(payload, 8);
      sequence_next++;
    endtask

    // Counters of the system block, all read in one request
    task automatic read_counters(output logic [31:0] values [11]);
      bytes_t frame, payload;
      ops_clear();
      for (int i = 0; i < 11; i++) op(1'b0, COUNTER_BASE + 24'(4 * i), 0, 1'b0, 0, 1'b0);
      send(udp_frame(register_payload(sequence_next)));
      expect_frame(200.0, frame, "counter read");
      payload = check_udp(frame, HOST_PORT, "counter read");
      check_reply(payload, sequence_next, "counter read");
      for (int i = 0; i < 11; i++) values[i] = get32(payload, 8 + 8 * i);
      sequence_next++;
    endtask

    task automatic start();
      fork
        begin repeat (3) @(negedge clk_eth_rx); force_eth_rx = 1'b0; end
        begin repeat (3) @(negedge clk_eth); force_eth = 1'b0; end
        begin repeat (3) @(negedge clk_exp); force_exp = 1'b0; force_out = 1'b0; end
        begin repeat (3) @(negedge clk_eng); force_eng = 1'b0; end
        begin repeat (3) @(negedge clk_sdram); force_sdram = 1'b0; end
      join
      eth_ticks(20);
    endtask

    function automatic void finish();
      check(block_exp_a.protocol_errors + block_exp_b.protocol_errors + block_eng_a.protocol_errors +
            block_eng_b.protocol_errors + block_local.protocol_errors == 0,
            "a local register port broke its protocol");
      check(tx_frames.size() == 0, $sformatf("%0d frames sent that the case did not expect", tx_frames.size()));
    endfunction

`include "tb_ethernet_cases.svh"

  endclass

  eth_bench bench;

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name)) case_name = "arp";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bench = new();
    bench.run_case(case_name);
    bench.finish();
    report();
  end

  function void report();
    if (finished) return;
    finished = 1'b1;
    $display("tb_ethernet %s: %0d checks, %0d failed, %0d frames in, %0d frames out, shortest gap %0d",
             case_name, checks, failures, rx_frames_sent, tx_count, min_gap);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  endfunction

  initial begin
    #10;
    while ($time < limit_us * 1000)
      #1000;
    check(1'b0, $sformatf("time-out after %0d us of simulated time", limit_us));
    report();
  end

endmodule

/* verilator coverage_on */
