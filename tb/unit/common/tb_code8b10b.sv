// Self-check of enc8b10b and dec8b10b: code groups from the standard's
// table, round trip of every data and control character at both running
// disparities, the decoder against every 10-bit pattern, and run length and
// comma position on random streams

`default_nettype none

module tb_code8b10b;

  logic [7:0] enc_data;
  logic       enc_k, enc_rd_in;
  logic [9:0] enc_code;
  logic       enc_rd_out;

  logic [9:0] dec_code;
  logic       dec_rd_in;
  logic [7:0] dec_data;
  logic       dec_k, dec_rd_out, dec_code_error, dec_disparity_error;

  enc8b10b encoder (
    .data (enc_data), .k (enc_k), .rd_in (enc_rd_in),
    .code (enc_code), .rd_out (enc_rd_out)
  );

  dec8b10b decoder (
    .code (dec_code), .rd_in (dec_rd_in),
    .data (dec_data), .k (dec_k), .rd_out (dec_rd_out),
    .code_error (dec_code_error), .disparity_error (dec_disparity_error)
  );

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("tb_code8b10b: ERROR %s", what);
  endtask

  // Line order (abcdei fghj, a first) to the code vector (a in bit 0)
  function automatic logic [9:0] from_line(input logic [9:0] line);
    logic [9:0] code;
    for (int i = 0; i < 10; i++)
      code[i] = line[9-i];
    return code;
  endfunction

  task automatic encode(input logic [7:0] data, input logic k, input logic rd,
                        output logic [9:0] code, output logic rd_out);
    enc_data = data;
    enc_k = k;
    enc_rd_in = rd;
    #1;
    code = enc_code;
    rd_out = enc_rd_out;
  endtask

  task automatic decode(input logic [9:0] code, input logic rd);
    dec_code = code;
    dec_rd_in = rd;
    #1;
  endtask

  localparam logic [7:0] K_CODES [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC,
                                          8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // Code groups from the standard's tables: {data, k, rd, abcdei fghj}
  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       rd;
    logic [9:0] line;
  } vector_t;

  localparam vector_t VECTORS [34] = '{
    '{8'h00, 0, 0, 10'b100111_0100}, '{8'h00, 0, 1, 10'b011000_1011},
    '{8'hB5, 0, 0, 10'b101010_1010}, '{8'h4A, 0, 0, 10'b010101_0101},
    '{8'h07, 0, 0, 10'b111000_1011}, '{8'h07, 0, 1, 10'b000111_0100},
    '{8'hF1, 0, 0, 10'b100011_0111}, '{8'hF1, 0, 1, 10'b100011_0001},
    '{8'hEB, 0, 1, 10'b110100_1000}, '{8'hEB, 0, 0, 10'b110100_1110},
    '{8'h78, 0, 0, 10'b110011_0011}, '{8'h50, 0, 1, 10'b100100_0101},
    '{8'hF7, 0, 0, 10'b111010_0001}, '{8'hFF, 0, 0, 10'b101011_0001},
    '{8'hFF, 0, 1, 10'b010100_1110}, '{8'h3F, 0, 0, 10'b101011_1001},
    '{8'hBC, 1, 0, 10'b001111_1010}, '{8'hBC, 1, 1, 10'b110000_0101},
    '{8'h3C, 1, 0, 10'b001111_1001}, '{8'h3C, 1, 1, 10'b110000_0110},
    '{8'hFC, 1, 0, 10'b001111_1000}, '{8'hFC, 1, 1, 10'b110000_0111},
    '{8'h1C, 1, 0, 10'b001111_0100}, '{8'h1C, 1, 1, 10'b110000_1011},
    '{8'h7C, 1, 0, 10'b001111_0011}, '{8'h7C, 1, 1, 10'b110000_1100},
    '{8'hF7, 1, 0, 10'b111010_1000}, '{8'hF7, 1, 1, 10'b000101_0111},
    '{8'hFB, 1, 0, 10'b110110_1000}, '{8'hFB, 1, 1, 10'b001001_0111},
    '{8'hFD, 1, 0, 10'b101110_1000}, '{8'hFD, 1, 1, 10'b010001_0111},
    '{8'hFE, 1, 0, 10'b011110_1000}, '{8'hFE, 1, 1, 10'b100001_0111}
  };

  // Encoder output sets, per running disparity
  bit in_set [2][1024];

  initial begin
    logic [9:0] code;
    logic       rd_out;
    int         checked;

    // Standard table
    foreach (VECTORS[i]) begin
      encode(VECTORS[i].data, VECTORS[i].k, VECTORS[i].rd, code, rd_out);
      if (code != from_line(VECTORS[i].line))
        fail($sformatf("%s%0d.%0d rd%s encoded %b, table %b",
                       VECTORS[i].k ? "K" : "D", VECTORS[i].data[4:0], VECTORS[i].data[7:5],
                       VECTORS[i].rd ? "+" : "-", code, from_line(VECTORS[i].line)));
    end

    // Round trip and disparity balance
    checked = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int n = 0; n < 256 + 12; n++) begin
        logic [7:0] data;
        logic       k;
        int         ones;
        k = n >= 256;
        data = k ? K_CODES[n-256] : 8'(n);
        encode(data, k, 1'(rd), code, rd_out);
        in_set[rd][code] = 1;
        ones = $countones(code);
        if (!(ones == 5 || (rd == 0 && ones == 6) || (rd == 1 && ones == 4)))
          fail($sformatf("%0s%02x rd%0d has %0d ones", k ? "K" : "D", data, rd, ones));
        if (rd_out != ((ones == 5) ? 1'(rd) : !1'(rd)))
          fail($sformatf("%0s%02x rd%0d gives rd_out %0d", k ? "K" : "D", data, rd, rd_out));
        decode(code, 1'(rd));
        if (dec_data != data || dec_k != k || dec_code_error || dec_disparity_error
            || dec_rd_out != rd_out)
          fail($sformatf("%0s%02x rd%0d -> %b -> %02x k%0d ce%0d de%0d rd%0d",
                         k ? "K" : "D", data, rd, code, dec_data, dec_k, dec_code_error,
                         dec_disparity_error, dec_rd_out));
        checked++;
      end
    end
    if (checked != 536)
      fail("round trip did not cover every character");

    // Every 10-bit pattern against the encoder sets
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        decode(10'(c), 1'(rd));
        if (in_set[rd][c]) begin
          if (dec_code_error || dec_disparity_error)
            fail($sformatf("valid %b rd%0d flagged", 10'(c), rd));
        end else if (in_set[1-rd][c]) begin
          if (dec_code_error || !dec_disparity_error)
            fail($sformatf("%b rd%0d not flagged as a disparity error", 10'(c), rd));
        end else if (!dec_code_error || dec_disparity_error) begin
          fail($sformatf("%b rd%0d not flagged as a code error", 10'(c), rd));
        end
      end
    end

    // Invalid examples
    decode(10'b0, 0);
    if (!dec_code_error) fail("all zeros accepted");
    decode(from_line(10'b001111_0001), 1);
    if (!dec_code_error) fail("K28 with P7 accepted");
    decode(from_line(10'b100011_1110), 0);
    if (!dec_code_error) fail("D.17.P7 at rd- accepted");

    // Random streams: runs of at most five, and no comma that does not start
    // a character. K28.7 is left out because it can form a comma across the
    // next character.
    begin
      logic [19:0] window;
      logic        rd;
      int          run, last_bit;
      window = '0;
      rd = 0;
      run = 0;
      last_bit = -1;
      for (int n = 0; n < 200000; n++) begin
        logic [7:0] data;
        logic       k;
        k = ($urandom_range(15) == 0);
        data = k ? K_CODES[$urandom_range(11)] : 8'($urandom);
        if (k && data == 8'hFC)
          data = 8'hBC;
        encode(data, k, rd, code, rd_out);
        for (int b = 0; b < 10; b++) begin
          if (int'(code[b]) == last_bit)
            run++;
          else
            run = 1;
          last_bit = int'(code[b]);
          if (run > 5)
            fail($sformatf("run of %0d at character %0d", run, n));
        end
        window = {code, window[19:10]};
        // A comma (0011111 or 1100000, a first) starting at any bit of the
        // previous character other than its first bit is misplaced
        if (n > 0) begin
          for (int s = 1; s < 10; s++) begin
            logic [6:0] bits;
            bits = window[s +: 7];
            if (bits == 7'b1111100 || bits == 7'b0000011)
              fail($sformatf("comma at bit %0d of character %0d", s, n - 1));
          end
        end
        rd = rd_out;
      end
    end

    $display("tb_code8b10b: %0d vectors, 536 round trips, 2048 decodes, 200000 stream characters, %0d errors",
             $size(VECTORS), errors);
    if (errors != 0)
      $fatal(1, "tb_code8b10b failed");
    $finish;
  end

endmodule

`default_nettype wire
