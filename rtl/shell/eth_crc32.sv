// One byte of the Ethernet CRC-32, reflected, least significant bit first

`default_nettype none

module eth_crc32 (
  input  wire logic [31:0] crc,
  input  wire logic [7:0]  data,
  output logic      [31:0] next
);

  always_comb begin
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
  end

endmodule

`default_nettype wire
