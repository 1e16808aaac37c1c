// SDR SDRAM controller for one x16 device, serving bursts of 32-bit words.
// The mode register sets a burst length of one, so a burst is an ACTIVE, one
// READ or WRITE command per 16-bit half (high half first) in consecutive
// cycles, and a PRECHARGE once tWR and tRAS allow it. A write burst waits in
// NOP cycles when its data is late, and ends early when the data stays away
// for STALL_LIMIT cycles (its FIFO was flushed). Refresh is issued between
// bursts.

`default_nettype none

module sdram_controller #(
  parameter int INIT_CYCLES      = 20000,
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 750,
  parameter int CAS_LATENCY      = 2,
  parameter int READ_LATENCY     = 4,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 5,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 7,
  parameter int T_MRD            = 2,
  parameter int STALL_LIMIT      = 32
) (
  input  wire logic        clk_sdram,
  input  wire logic        rst_sdram,

  output logic             init_done,

  input  wire logic        burst_valid,
  output logic             burst_ready,
  input  wire logic        burst_write,
  input  wire logic [22:0] burst_address,
  input  wire logic [6:0]  burst_words,
  output logic             burst_done,

  input  wire logic        write_valid,
  input  wire logic [31:0] write_data,
  output logic             write_ready,

  output logic             read_valid,
  output logic      [31:0] read_data,

  output logic             sd_cke,
  output logic             sd_cs_n,
  output logic             sd_ras_n,
  output logic             sd_cas_n,
  output logic             sd_we_n,
  output logic      [1:0]  sd_ba,
  output logic      [12:0] sd_a,
  output logic      [1:0]  sd_dqm,
  output logic      [15:0] sd_dq_out,
  output logic             sd_dq_oe,
  input  wire logic [15:0] sd_dq_in
);

  if (T_RCD < 2 || T_RP < 2 || T_RFC < 2 || T_MRD < 2) begin : gen_check_waits
    $error("sdram_controller: every wait must be two cycles or more");
  end

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CmdInhibit   = 4'b1111;
  localparam logic [3:0] CmdNop       = 4'b0111;
  localparam logic [3:0] CmdActive    = 4'b0011;
  localparam logic [3:0] CmdRead      = 4'b0101;
  localparam logic [3:0] CmdWrite     = 4'b0100;
  localparam logic [3:0] CmdPrecharge = 4'b0010;
  localparam logic [3:0] CmdRefresh   = 4'b0001;
  localparam logic [3:0] CmdMode      = 4'b0000;

  // Burst length 1, sequential, CAS latency, programmed write bursts
  localparam logic [12:0] ModeWord = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b000};

  typedef enum logic [3:0] {
    PowerUp, InitRefresh, InitMode, Idle,
    Write, Read, Recover, Wait
  } state_t;

  state_t state, wait_next;

  localparam int CountBits = $clog2(INIT_CYCLES + 1);

  logic [CountBits-1:0] count;
  logic [3:0]           refreshes_left;
  logic [3:0]           since_active, since_write;
  logic [$clog2(STALL_LIMIT)-1:0] stall;
  logic                 half;
  logic [6:0]           words_left;
  logic [7:0]           column_word;
  logic                 refresh_due;
  logic [$clog2(REFRESH_INTERVAL)-1:0] refresh_timer;

  // Command outputs
  logic [3:0]  command;
  logic [1:0]  bank;
  logic [12:0] row_column;

  assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = command;
  assign sd_ba = bank;
  assign sd_a  = row_column;

  wire [1:0]  burst_bank = burst_address[9:8];
  wire [12:0] burst_row  = burst_address[22:10];
  // A burst stays within its 64-word block, so only the word in the block
  // counts up
  wire [12:0] column     = {4'b0000, column_word, half};

  // A word is taken with its high half, and the low half follows in the next
  // cycle from a register, so a FIFO flush never splits a word
  logic [15:0] write_low;

  assign write_ready = state == Write && write_valid && !half;

  // Refresh interval
  always_ff @(posedge clk_sdram) begin
    if (rst_sdram || !init_done) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      refresh_timer <= refresh_timer + 1'b1;
      if (refresh_timer == $clog2(REFRESH_INTERVAL)'(REFRESH_INTERVAL - 1)) begin
        refresh_timer <= '0;
        refresh_due   <= 1'b1;
      end else if (state == Idle && refresh_due) begin
        refresh_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      state       <= PowerUp;
      count       <= '0;
      command     <= CmdInhibit;
      sd_cke      <= 1'b1;
      sd_dqm      <= 2'b11;
      sd_dq_oe    <= 1'b0;
      init_done   <= 1'b0;
      burst_ready <= 1'b0;
      burst_done  <= 1'b0;
    end else begin
      command     <= init_done ? CmdNop : CmdInhibit;
      sd_dq_oe    <= 1'b0;
      burst_ready <= 1'b0;
      burst_done  <= 1'b0;
      if (since_active != 4'hF)
        since_active <= since_active + 1'b1;
      if (since_write != 4'hF)
        since_write <= since_write + 1'b1;

      case (state)
        // Power-up wait, then precharge all, refreshes and the mode register
        PowerUp: begin
          count <= count + 1'b1;
          if (count == CountBits'(INIT_CYCLES - 1)) begin
            command        <= CmdPrecharge;
            row_column     <= 13'h0400;
            refreshes_left <= 4'(INIT_REFRESHES);
            count          <= CountBits'(T_RP - 2);
            wait_next      <= InitRefresh;
            state          <= Wait;
          end
        end

        InitRefresh: begin
          command        <= CmdRefresh;
          refreshes_left <= refreshes_left - 1'b1;
          count          <= CountBits'(T_RFC - 2);
          wait_next      <= (refreshes_left == 4'd1) ? InitMode : InitRefresh;
          state          <= Wait;
        end

        InitMode: begin
          command    <= CmdMode;
          bank       <= 2'b00;
          row_column <= ModeWord;
          count      <= CountBits'(T_MRD - 2);
          wait_next  <= Idle;
          state      <= Wait;
        end

        Idle: begin
          init_done <= 1'b1;
          sd_dqm    <= 2'b00;
          if (refresh_due) begin
            command   <= CmdRefresh;
            count     <= CountBits'(T_RFC - 2);
            wait_next <= Idle;
            state     <= Wait;
          end else if (burst_valid) begin
            command      <= CmdActive;
            bank         <= burst_bank;
            row_column   <= burst_row;
            column_word  <= burst_address[7:0];
            words_left   <= burst_words;
            half         <= 1'b0;
            stall        <= '0;
            burst_ready  <= 1'b1;
            since_active <= 4'd1;
            count        <= CountBits'(T_RCD - 2);
            wait_next    <= burst_write ? Write : Read;
            state        <= Wait;
          end
        end

        Write: begin
          if (half) begin
            command          <= CmdWrite;
            row_column       <= column;
            sd_dq_out        <= write_low;
            sd_dq_oe         <= 1'b1;
            since_write      <= 4'd1;
            half             <= 1'b0;
            column_word[5:0] <= column_word[5:0] + 1'b1;
            words_left       <= words_left - 1'b1;
            if (words_left == 7'd1)
              state <= Recover;
          end else if (write_valid) begin
            stall       <= '0;
            command     <= CmdWrite;
            row_column  <= column;
            sd_dq_out   <= write_data[31:16];
            write_low   <= write_data[15:0];
            sd_dq_oe    <= 1'b1;
            since_write <= 4'd1;
            half        <= 1'b1;
          end else begin
            stall <= stall + 1'b1;
            if (stall == $clog2(STALL_LIMIT)'(STALL_LIMIT - 1))
              state <= Recover;
          end
        end

        Read: begin
          command    <= CmdRead;
          row_column <= column;
          half       <= ~half;
          if (half) begin
            column_word[5:0] <= column_word[5:0] + 1'b1;
            words_left       <= words_left - 1'b1;
            if (words_left == 7'd1)
              state <= Recover;
          end
        end

        // The read data still in flight is taken by the pipeline below
        Recover: begin
          if (since_active >= 4'(T_RAS) && since_write >= 4'(T_WR)) begin
            command    <= CmdPrecharge;
            row_column <= 13'h0000;
            count      <= CountBits'(T_RP - 2);
            wait_next  <= Idle;
            burst_done <= 1'b1;
            state      <= Wait;
          end
        end

        Wait: begin
          count <= count - 1'b1;
          if (count == '0)
            state <= wait_next;
        end

        default: state <= Idle;
      endcase
    end
  end

  // Read data. A READ on the command outputs in cycle c has its half on
  // sd_dq_in in cycle c + READ_LATENCY.
  logic [READ_LATENCY:0] read_pipe;
  logic [READ_LATENCY:0] read_half;
  logic [15:0]           read_high;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      read_pipe  <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[READ_LATENCY-1:0], state == Read};
      read_valid <= 1'b0;
      if (read_pipe[READ_LATENCY]) begin
        if (!read_half[READ_LATENCY]) begin
          read_high <= sd_dq_in;
        end else begin
          read_data  <= {read_high, sd_dq_in};
          read_valid <= 1'b1;
        end
      end
    end
    read_half <= {read_half[READ_LATENCY-1:0], half};
  end

endmodule

`default_nettype wire
