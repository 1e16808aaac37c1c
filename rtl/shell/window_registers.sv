`default_nettype none

// Window builder control registers, status and counters. The nine counters
// live in distributed RAM. Every counter gathers its events in a small
// accumulator, and one adder moves one accumulator into the RAM each cycle,
// in turn or the one being read, whose sum is then the answer. A move takes
// two cycles: the RAM word, the accumulator and the step are taken in the
// first, and their sum is written back and the accumulator restarted in the
// second. A take of the same counter in that second cycle reads the RAM word
// from before the write and keeps its accumulator, so its own write, a cycle
// later, replaces the first one and holds every step once.
module window_registers (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  output logic             ingest_enable,
  output logic      [16:0] t0_hold,
  output logic      [16:0] future_limit,
  output logic      [16:0] collect_limit,

  input  wire logic        exp_time_valid,
  input  wire logic        flush_active,
  input  wire logic        running,
  input  wire logic [15:0] lane_trained,
  input  wire logic [5:0]  collecting,

  input  wire logic [1:0]  hits_in,
  input  wire logic [1:0]  hits_matched,
  input  wire logic [1:0]  hits_unmatched,
  input  wire logic [1:0]  hits_late,
  input  wire logic [1:0]  table_misses,
  input  wire logic [15:0] future_drops,
  input  wire logic [15:0] idle_drops,
  input  wire logic        limit_closed,
  input  wire logic        event_lost
);

  localparam int Counters = 9;

  localparam logic [15:0] AddrControl        = 16'h0000;
  localparam logic [15:0] AddrT0Hold         = 16'h0004;
  localparam logic [15:0] AddrFutureLimit    = 16'h0008;
  localparam logic [15:0] AddrCollectLimit   = 16'h000C;
  localparam logic [15:0] AddrStatus         = 16'h0010;
  localparam logic [15:0] AddrFutureLanes    = 16'h0014;
  localparam logic [15:0] AddrPeakCollecting = 16'h0018;

  // Event inputs, registered and summed before counting
  logic [15:0] future_q, idle_q;
  logic [4:0]  future_sum, idle_sum;
  logic [1:0]  hits_in_q;
  logic [5:0]  collecting_q;

  always_ff @(posedge clk_exp) begin
    future_q  <= future_drops;
    idle_q    <= idle_drops;
    hits_in_q <= hits_in;
    collecting_q <= collecting;
  end

  always_ff @(posedge clk_exp) begin
    future_sum <= 5'($countones(future_q));
    idle_sum   <= 5'($countones(idle_q));
  end

  function automatic logic [4:0] pair_sum(input logic [1:0] bits);
    return {3'b0, bits[1] & bits[0], bits[1] ^ bits[0]};
  endfunction

  wire [4:0] step [Counters];

  assign step[0] = pair_sum(hits_in_q);
  assign step[1] = pair_sum(hits_matched);
  assign step[2] = pair_sum(hits_unmatched);
  assign step[3] = pair_sum(hits_late);
  assign step[4] = pair_sum(table_misses);
  assign step[5] = future_sum;
  assign step[6] = idle_sum;
  assign step[7] = {4'b0, limit_closed};
  assign step[8] = {4'b0, event_lost};

  // Request
  logic        request_valid;
  logic        request_take;
  logic        take_read;
  logic        request_counter;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic        clear_counters;

  wire unused_bits = &{1'b0, csr_addr[1:0], request_data[31:17]};

  assign request_take = csr_valid && !request_valid && !csr_ready;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_take;
    end
    if (request_take) begin
      request_write <= csr_write;
      request_addr  <= {csr_addr[15:2], 2'b00};
      request_counter <= take_read;
      request_data  <= csr_wdata;
    end
  end

  wire write_control = request_valid && request_write && request_addr == AddrControl;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) clear_counters <= 1'b0;
    else         clear_counters <= write_control && request_data[1];
  end

  // Counters
  // Every counter is taken at least once in 15 cycles, because requests come
  // at most one in three cycles, so an accumulator holds at most 17 steps.
  // A flag marks a RAM word cleared since its last move.
  function automatic logic [8:0] accumulator_mask(input int index);
    case (index)
      5, 6:    return 9'h1FF;
      7, 8:    return 9'h01F;
      default: return 9'h03F;
    endcase
  endfunction

  logic [31:0]         counter_ram [16];
  logic [8:0]          accumulator [Counters];
  logic [8:0]          accumulated [Counters];
  logic [Counters-1:0] cleared;
  logic [3:0]          turn;
  logic [3:0]          take_index, read_index;
  logic                base_zero;
  logic                move_valid;
  logic [3:0]          move_index;
  logic [31:0]         move_base;
  logic [8:0]          move_count;
  logic [4:0]          move_step;
  logic [31:0]         move_sum;
  logic [15:0]         future_lanes;
  logic [5:0]          peak_collecting;

  // A counter read is taken from the request as it arrives, so that its sum
  // is ready in the cycle after, as the answer.
  assign take_read  = request_take && !csr_write && csr_addr[15:7] == 9'd0
                      && csr_addr[6:2] >= 5'd8 && csr_addr[6:2] < 5'(8 + Counters);
  assign read_index = csr_addr[5:2] - 4'd8;
  assign take_index = take_read ? read_index : turn;
  assign move_sum   = move_base + {23'd0, move_count} + {27'd0, move_step};

  // take_read comes late from the request, so the candidates for the turn
  // and for a read are formed side by side and take_read only selects.
  assign base_zero = take_read ? cleared[read_index] : cleared[turn];

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear_counters) begin
      move_base  <= '0;
      move_count <= '0;
      move_step  <= '0;
    end else begin
      move_base  <= base_zero ? 32'd0 : counter_ram[take_index];
      move_count <= take_read ? accumulator[read_index] : accumulator[turn];
      move_step  <= take_read ? step[read_index] : step[turn];
    end
    move_index <= take_index;
    if (move_valid && !clear_counters) counter_ram[move_index] <= move_sum;
  end

  always_comb begin
    for (int index = 0; index < Counters; index++)
      accumulated[index] = (accumulator[index] + {4'b0, step[index]}) & accumulator_mask(index);
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear_counters) begin
      for (int index = 0; index < Counters; index++) accumulator[index] <= '0;
      cleared         <= '1;
      move_valid      <= 1'b0;
      future_lanes    <= '0;
      peak_collecting <= '0;
    end else begin
      for (int index = 0; index < Counters; index++)
        accumulator[index] <= (move_valid && move_index == 4'(index)) ? {4'b0, step[index]} : accumulated[index];
      move_valid <= 1'b1;
      if (move_valid) cleared[move_index] <= 1'b0;
      future_lanes <= future_lanes | future_q;
      if (collecting_q > peak_collecting) peak_collecting <= collecting_q;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp)                                     turn <= '0;
    else if (!take_read || take_index == turn) turn <= (turn == 4'(Counters - 1)) ? 4'd0 : turn + 4'd1;
  end

  // Control registers and answers
  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      ingest_enable <= 1'b1;
      t0_hold       <= 17'd1500;
      future_limit  <= 17'd32;
      collect_limit <= 17'd10000;
      csr_ready     <= 1'b0;
      csr_error     <= 1'b0;
      csr_rdata     <= '0;
    end else begin
      csr_ready <= request_valid;
      if (request_valid) begin
        csr_error <= 1'b0;
        csr_rdata <= '0;
        if (request_write) begin
          case (request_addr)
            AddrControl:      ingest_enable <= request_data[0];
            AddrT0Hold:       t0_hold       <= request_data[16:0];
            AddrFutureLimit:  future_limit  <= request_data[16:0];
            AddrCollectLimit: collect_limit <= request_data[16:0];
            default:          csr_error     <= 1'b1;
          endcase
        end else begin
          case (request_addr)
            AddrControl:        csr_rdata <= {31'b0, ingest_enable};
            AddrT0Hold:         csr_rdata <= {15'b0, t0_hold};
            AddrFutureLimit:    csr_rdata <= {15'b0, future_limit};
            AddrCollectLimit:   csr_rdata <= {15'b0, collect_limit};
            AddrStatus:         csr_rdata <= {lane_trained, 2'b0, collecting_q, 5'b0,
                                              running, flush_active, exp_time_valid};
            AddrFutureLanes:    csr_rdata <= {16'b0, future_lanes};
            AddrPeakCollecting: csr_rdata <= {26'b0, peak_collecting};
            default: begin
              if (request_counter)
                csr_rdata <= move_sum;
              else
                csr_error <= 1'b1;
            end
          endcase
        end
      end
    end
  end

endmodule

`default_nettype wire
