// SDR SDRAM model (256 Mbit x16, 4 banks) that checks every command's timing

`default_nettype none

/* verilator coverage_off */

module sdram_model #(
  parameter int CAS_LATENCY    = 2,
  parameter int READ_LATENCY   = 4,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RC           = 6,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 7,
  parameter int T_MRD          = 2,
  parameter int INIT_CYCLES    = 20000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_MAX    = 900
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        cke,
  input  wire logic        cs_n,
  input  wire logic        ras_n,
  input  wire logic        cas_n,
  input  wire logic        we_n,
  input  wire logic [1:0]  ba,
  input  wire logic [12:0] a,
  input  wire logic [1:0]  dqm,
  input  wire logic [15:0] dq_out,
  input  wire logic        dq_oe,
  output logic      [15:0] dq_in
);

  localparam longint NEVER = -1_000_000;

  // Memory of 16 M half words, index {row, bank, column}, filled with a
  // pattern so that a read of a word never written is still known
  logic [15:0] memory [0:(1 << 24) - 1];

  function automatic logic [15:0] pattern(int index);
    logic [31:0] x;
    x = index * 32'h9E3779B1;
    return x[31:16] ^ x[15:0];
  endfunction

  initial
    for (int i = 0; i < (1 << 24); i++)
      memory[i] = pattern(i);

  function automatic logic [31:0] peek_word(int word);
    return {memory[2 * word], memory[2 * word + 1]};
  endfunction

  // Errors and statistics, read by the bench
  int     errors = 0;
  string  where = "sdram";
  longint cycle = 0;
  bit     initialized = 1'b0;
  int     init_count = 0;
  longint init_done_at = NEVER;
  longint init_done_time = 0;
  int     refreshes = 0;
  longint max_refresh_gap = 0;
  longint refresh_gap_from = NEVER;
  int     writes = 0;
  bit     check_refresh = 1'b1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30)
      $display("%0d ns tb_spy_buffer %s: FAIL sdram cycle %0d: %s", $time, where, cycle, what);
  endfunction

  // Bank state
  bit     open [4];
  int     open_row [4];
  longint active_at [4];
  longint precharge_at [4];
  longint write_at [4];
  longint read_at [4];
  longint refresh_at = NEVER;
  longint mode_at = NEVER;
  longint last_read = NEVER;
  longint last_write = NEVER;

  // Power-up sequence
  typedef enum int {WaitReset, Waiting, Precharged, Refreshing, Ready} init_state_t;
  init_state_t init_state = WaitReset;
  longint wait_from = 0;
  int     init_refreshes = 0;

  // Read data pipeline, by cycle
  logic [15:0] read_pipe [8];
  bit          read_due [8] = '{default: 1'b0};

  function automatic void reset_banks();
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      active_at[b] = NEVER;
      precharge_at[b] = NEVER;
      write_at[b] = NEVER;
      read_at[b] = NEVER;
    end
    refresh_at = NEVER;
    mode_at = NEVER;
    refresh_gap_from = NEVER;
  endfunction

  initial reset_banks();

  function automatic bit all_idle();
    return !open[0] && !open[1] && !open[2] && !open[3];
  endfunction

  function automatic void since(longint at, int limit, string what, int bank = -1);
    if (at != NEVER && cycle - at < limit)
      fail($sformatf("%s%s only %0d cycles after, %0d needed", what,
                     bank >= 0 ? $sformatf(" bank %0d", bank) : "", cycle - at, limit));
  endfunction

  // Commands after the power-up sequence
  function automatic void command_active();
    int b = int'(ba);
    if (open[b]) fail($sformatf("ACTIVE to bank %0d with row %0d open", b, open_row[b]));
    since(precharge_at[b], T_RP, "ACTIVE after PRECHARGE: tRP", b);
    since(active_at[b], T_RC, "ACTIVE after ACTIVE: tRC", b);
    since(refresh_at, T_RFC, "ACTIVE after REFRESH: tRFC");
    since(mode_at, T_MRD, "ACTIVE after LOAD MODE: tMRD");
    open[b] = 1'b1;
    open_row[b] = int'(a);
    active_at[b] = cycle;
  endfunction

  function automatic int index_of(int b);
    return (open_row[b] << 11) | (b << 9) | int'(a[8:0]);
  endfunction

  function automatic void access_checks(int b, string what);
    if (!open[b]) fail($sformatf("%s to bank %0d with no row open", what, b));
    since(active_at[b], T_RCD, what == "READ" ? "READ after ACTIVE: tRCD" : "WRITE after ACTIVE: tRCD", b);
    if (a[10]) fail($sformatf("%s with auto precharge", what));
    if (a[12:11] != 0 || a[9] != 0) fail($sformatf("%s column 0x%0h past 512", what, a));
  endfunction

  function automatic void command_write();
    int b = int'(ba);
    access_checks(b, "WRITE");
    if (!dq_oe) fail("WRITE without dq_oe");
    if (open[b]) begin
      if (!dqm[1]) memory[index_of(b)][15:8] = dq_out[15:8];
      if (!dqm[0]) memory[index_of(b)][7:0] = dq_out[7:0];
    end
    write_at[b] = cycle;
    last_write = cycle;
    writes++;
  endfunction

  function automatic void command_read();
    int b = int'(ba);
    access_checks(b, "READ");
    if (dqm != 0) fail($sformatf("READ with DQM %b masks its data", dqm));
    if (dq_oe) fail("READ with dq_oe high");
    read_pipe[(cycle + READ_LATENCY) % 8] = open[b] ? memory[index_of(b)] : 16'hDEAD;
    read_due[(cycle + READ_LATENCY) % 8] = 1'b1;
    read_at[b] = cycle;
    last_read = cycle;
  endfunction

  function automatic void close_bank(int b);
    if (open[b]) begin
      since(active_at[b], T_RAS, "PRECHARGE after ACTIVE: tRAS", b);
      since(write_at[b], T_WR, "PRECHARGE after WRITE: tWR", b);
      since(read_at[b], 1, "PRECHARGE after READ", b);
    end
    open[b] = 1'b0;
    precharge_at[b] = cycle;
  endfunction

  function automatic void command_precharge();
    if (a[10])
      for (int b = 0; b < 4; b++) close_bank(b);
    else
      close_bank(int'(ba));
  endfunction

  function automatic void command_refresh();
    if (!all_idle()) fail("REFRESH with a row open");
    for (int b = 0; b < 4; b++) since(precharge_at[b], T_RP, "REFRESH: tRP");
    since(refresh_at, T_RFC, "REFRESH after REFRESH: tRFC");
    since(mode_at, T_MRD, "REFRESH after LOAD MODE: tMRD");
    if (init_state == Ready) begin
      if (refresh_gap_from != NEVER && cycle - refresh_gap_from > max_refresh_gap)
        max_refresh_gap = cycle - refresh_gap_from;
      refresh_gap_from = cycle;
      refreshes++;
    end
    refresh_at = cycle;
  endfunction

  // Cycle by cycle, on the falling edge: outputs of the cycle are stable
  always @(negedge clk) begin
    logic [2:0] kind;
    cycle++;
    kind = {ras_n, cas_n, we_n};

    dq_in = read_due[cycle % 8] ? read_pipe[cycle % 8] : 16'h0000;
    read_due[cycle % 8] = 1'b0;

    if (rst) begin
      init_state = WaitReset;
      initialized = 1'b0;
    end else if (init_state == WaitReset) begin
      init_state = Waiting;
      wait_from = cycle;
      init_refreshes = 0;
      reset_banks();
    end

    if (!rst && !cke)
      fail("CKE low");
    // The part drives DQ from the cycle after a READ until its data is taken
    if (dq_oe && last_read != NEVER && cycle - last_read >= 1 && cycle - last_read <= CAS_LATENCY)
      fail($sformatf("dq_oe high %0d cycles after a READ", cycle - last_read));

    if (!rst && !cs_n && kind != 3'b111) begin
      case (init_state)
        Waiting: begin
          if (dqm != 2'b11) fail("DQM low during the power-up wait");
          if (kind == 3'b010 && a[10]) begin
            if (cycle - wait_from < INIT_CYCLES)
              fail($sformatf("PRECHARGE ALL %0d cycles after reset, %0d needed",
                             cycle - wait_from, INIT_CYCLES));
            precharge_at = '{cycle, cycle, cycle, cycle};
            init_state = Precharged;
          end else
            fail($sformatf("command %b during the power-up wait", kind));
        end
        Precharged, Refreshing: begin
          if (kind == 3'b001) begin
            command_refresh();
            init_refreshes++;
            init_state = Refreshing;
          end else if (kind == 3'b000) begin
            if (init_refreshes != INIT_REFRESHES)
              fail($sformatf("LOAD MODE after %0d refreshes, %0d expected", init_refreshes,
                             INIT_REFRESHES));
            since(refresh_at, T_RFC, "LOAD MODE after REFRESH: tRFC");
            if (ba != 2'b00 || a[12:10] != 0 || a[8:7] != 0 || a[6:4] != 3'(CAS_LATENCY) ||
                a[3] != 1'b0 || a[2:0] != 3'b000)
              fail($sformatf("mode register 0x%04h bank %0d, expected burst length 1, sequential, CAS %0d",
                             a, ba, CAS_LATENCY));
            mode_at = cycle;
            init_state = Ready;
            initialized = 1'b1;
            init_count++;
            init_done_at = cycle;
            init_done_time = $time;
            refresh_gap_from = cycle;
          end else
            fail($sformatf("command %b in the power-up sequence", kind));
        end
        Ready: begin
          case (kind)
            3'b011: command_active();
            3'b100: command_write();
            3'b101: command_read();
            3'b010: command_precharge();
            3'b001: command_refresh();
            3'b000: begin
              if (!all_idle()) fail("LOAD MODE with a row open");
              mode_at = cycle;
            end
            default: fail($sformatf("BURST TERMINATE or unknown command %b", kind));
          endcase
        end
        default: fail($sformatf("command %b while in reset", kind));
      endcase
    end else if (!rst && init_state == Waiting && dqm != 2'b11) begin
      fail("DQM low during the power-up wait");
    end

    if (init_state == Ready && check_refresh && refresh_gap_from != NEVER &&
        cycle - refresh_gap_from == REFRESH_MAX + 1)
      fail($sformatf("no REFRESH for %0d cycles", REFRESH_MAX + 1));
    if (init_state == Ready && refresh_gap_from != NEVER && cycle - refresh_gap_from > max_refresh_gap)
      max_refresh_gap = cycle - refresh_gap_from;
  end

endmodule

/* verilator coverage_on */
