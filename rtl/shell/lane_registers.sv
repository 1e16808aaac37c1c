// Registers of one hit lane in clk_exp. The lane's event counts arrive as
// small gray codes. One adder visits the counters in turn and adds what each
// gained since its last visit to a 16-bit total held in distributed RAM, so
// the small codes only have to outrun the events of a few cycles.

`default_nettype none

module lane_registers #(
  parameter int COUNTERS   = 6,
  parameter int EVENT_BITS = 4
) (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,

  output logic             enable,
  output logic             track_enable,
  output logic             retrain_toggle,

  input  wire logic [COUNTERS*EVENT_BITS-1:0] event_gray,
  input  wire logic [6:0]  tap_gray,
  input  wire logic        sweeping,
  input  wire logic        trained,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  localparam logic [15:0] REG_CONTROL = 16'h00;
  localparam logic [15:0] REG_STATUS  = 16'h04;
  localparam logic [15:0] REG_COUNT0  = 16'h20;

  function automatic logic [EVENT_BITS-1:0] event_binary(input logic [EVENT_BITS-1:0] gray);
    logic [EVENT_BITS-1:0] bin;
    bin[EVENT_BITS-1] = gray[EVENT_BITS-1];
    for (int i = EVENT_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  function automatic logic [6:0] tap_binary(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // Register port decode
  logic       request, count_address, count_read;
  logic [2:0] count_index;
  logic       wdata_unused;

  assign request       = csr_valid && !csr_ready;
  assign count_index   = csr_addr[4:2];
  assign count_address = csr_addr[15:5] == REG_COUNT0[15:5] && csr_addr[1:0] == 2'b00
                      && count_index < 3'(COUNTERS);
  assign count_read    = request && count_address && !csr_write;
  assign wdata_unused  = ^{csr_wdata[31:9], csr_wdata[7:2]};

  // Counter totals, in three steps: the gain of one counter since its last
  // visit, the read of its total, and the write of the sum. The totals are
  // kept twice so that a register read never waits for the adder. The first
  // visit after reset only takes the count as its starting point.
  logic [15:0]           total [8];
  logic [15:0]           total_copy [8];
  logic [COUNTERS-1:0]   total_valid;
  logic [2:0]            visit, read_index, write_index;
  logic [EVENT_BITS-1:0] seen [COUNTERS];
  logic [EVENT_BITS-1:0] now, last, gain, gain_held;
  logic [15:0]           total_held, total_read;

  assign now        = event_binary(event_gray[visit*EVENT_BITS +: EVENT_BITS]);
  assign last       = total_valid[visit] ? seen[visit] : now;
  assign total_read = total_valid[count_index] ? total_copy[count_index] : 16'h0000;

  always_ff @(posedge clk_exp) begin
    total[write_index]      <= total_held + 16'(gain_held);
    total_copy[write_index] <= total_held + 16'(gain_held);
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    always_ff @(posedge clk_exp) begin
      if (visit == 3'(i))
        seen[i] <= now;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      visit       <= '0;
      read_index  <= '0;
      write_index <= '0;
      gain        <= '0;
      gain_held   <= '0;
      total_held  <= '0;
      total_valid <= '0;
    end else begin
      visit       <= (visit == 3'(COUNTERS - 1)) ? '0 : visit + 1'b1;
      read_index  <= visit;
      gain        <= now - last;
      write_index <= read_index;
      gain_held   <= gain;
      total_held  <= total_valid[read_index] ? total[read_index] : 16'h0000;
      total_valid[write_index] <= 1'b1;
    end
  end

  // Register port
  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      enable         <= 1'b1;
      track_enable   <= 1'b1;
      retrain_toggle <= 1'b0;
      csr_ready      <= 1'b0;
      csr_rdata      <= '0;
      csr_error      <= 1'b0;
    end else begin
      csr_ready <= request;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      if (request) begin
        if (csr_addr == REG_CONTROL) begin
          if (csr_write) begin
            enable       <= csr_wdata[0];
            track_enable <= csr_wdata[1];
            if (csr_wdata[8])
              retrain_toggle <= !retrain_toggle;
          end
          csr_rdata <= {30'b0, track_enable, enable};
        end else if (csr_addr == REG_STATUS && !csr_write) begin
          csr_rdata <= {17'b0, tap_binary(tap_gray), 6'b0, sweeping, trained};
        end else if (count_read) begin
          csr_rdata <= {16'b0, total_read};
        end else begin
          csr_error <= 1'b1;
        end
      end
    end
  end

endmodule

`default_nettype wire
