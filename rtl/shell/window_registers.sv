`default_nettype none

// Window builder control registers, status and counters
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
  localparam logic [15:0] AddrCountersBase   = 16'h0020;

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
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_index;
  logic        clear_counters;

  wire unused_bits = &{1'b0, csr_addr[1:0], request_data[31:17]};

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid && !request_valid && !csr_ready;
    end
    if (csr_valid && !request_valid && !csr_ready) begin
      request_write <= csr_write;
      request_addr  <= {csr_addr[15:2], 2'b00};
      request_index <= csr_addr[5:2] - 4'd8;
      request_data  <= csr_wdata;
    end
  end

  wire write_control = request_valid && request_write && request_addr == AddrControl;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) clear_counters <= 1'b0;
    else         clear_counters <= write_control && request_data[1];
  end

  // Counters
  logic [31:0] counter [Counters];
  logic [15:0] future_lanes;
  logic [5:0]  peak_collecting;

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear_counters) begin
      for (int index = 0; index < Counters; index++) counter[index] <= '0;
      future_lanes    <= '0;
      peak_collecting <= '0;
    end else begin
      for (int index = 0; index < Counters; index++)
        counter[index] <= counter[index] + {27'b0, step[index]};
      future_lanes <= future_lanes | future_q;
      if (collecting_q > peak_collecting) peak_collecting <= collecting_q;
    end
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
              if (request_addr >= AddrCountersBase
                  && request_addr < AddrCountersBase + 16'(4 * Counters))
                csr_rdata <= counter[request_index];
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
