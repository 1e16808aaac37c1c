// CRC-16/CCITT-FALSE over DATA_WIDTH bits per step, most significant bit
// first. clear loads 0xFFFF, and clear with enable starts a new CRC with data.

`default_nettype none

module crc16_ccitt #(
  parameter int DATA_WIDTH = 8
) (
  input  wire logic                  clk,
  input  wire logic                  clear,
  input  wire logic                  enable,
  input  wire logic [DATA_WIDTH-1:0] data,
  output logic      [15:0]           crc
);

  import ocote_pkg::CRC16_POLY;
  import ocote_pkg::CRC16_INIT;

  function automatic logic [15:0] step(input logic [15:0] value,
                                       input logic [DATA_WIDTH-1:0] bits);
    logic [15:0] next;
    next = value;
    for (int i = DATA_WIDTH - 1; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ bits[i]) ? CRC16_POLY : 16'h0000);
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (enable)
      crc <= step(clear ? CRC16_INIT : crc, data);
    else if (clear)
      crc <= CRC16_INIT;
  end

endmodule

`default_nettype wire
