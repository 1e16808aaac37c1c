// Bank of 32-bit event counters in distributed RAM with one shared
// incrementer. Each event sets a pending bit, and a scan visits one counter per
// cycle and adds the pending event. A read takes the RAM port for a cycle and
// delays the scan by one. A clear is also done by the scan, and the counter
// reads as zero until then. A counter can count one event per scan round, so
// its events must be at least COUNTERS + 2 cycles apart.

`default_nettype none

module csr_counters #(
  parameter int COUNTERS = 11
) (
  input  wire logic                        clk,
  input  wire logic                        rst,

  input  wire logic [COUNTERS-1:0]         events,

  input  wire logic                        read,
  input  wire logic                        clear,
  input  wire logic [$clog2(COUNTERS)-1:0] index,
  output logic                             read_done,
  output logic      [31:0]                 read_data,
  output logic                             read_cleared
);

  localparam int IndexBits = $clog2(COUNTERS);

  logic [31:0]          counts [2 ** IndexBits];
  logic [COUNTERS-1:0]  pending, clearing;
  logic [IndexBits-1:0] scan, service_index;
  logic                 service, service_clear, reading;
  logic [31:0]          value;

  wire [IndexBits-1:0] address = read ? index : scan;

  // A counter being cleared is read as zero and written back unchanged, so
  // the clear needs no multiplexer of its own
  always_ff @(posedge clk) begin
    if (!read && clearing[scan])
      value <= '0;
    else
      value <= counts[address];
    if (service)
      counts[service_index] <= value + {31'b0, !service_clear};
  end

  // After reset every counter is cleared by the first scan round
  always_ff @(posedge clk) begin
    if (rst) begin
      scan      <= '0;
      pending   <= '0;
      clearing  <= '1;
      service   <= 1'b0;
      reading   <= 1'b0;
    end else begin
      pending   <= pending | events;
      service   <= 1'b0;
      reading   <= read;
      if (read) begin
        service_index <= index;
      end else begin
        service       <= pending[scan] || clearing[scan];
        service_clear <= clearing[scan];
        service_index <= scan;
        pending[scan] <= events[scan];
        clearing[scan] <= 1'b0;
        scan          <= (scan == IndexBits'(COUNTERS - 1)) ? '0 : scan + 1'b1;
      end
      if (clear)
        clearing[index] <= 1'b1;
    end
  end

  // The value is valid in the cycle after the read, and the caller registers
  // it, as zero when read_cleared is set
  assign read_done    = reading;
  assign read_data    = value;
  assign read_cleared = clearing[service_index];

endmodule

`default_nettype wire
