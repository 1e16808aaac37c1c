// Self-check of crc16_ccitt at 8 and 32 bits per step

`default_nettype none

module tb_crc16;

  logic        clk = 0;
  logic        clear8, enable8, clear32, enable32;
  logic [7:0]  data8;
  logic [31:0] data32;
  logic [15:0] crc8, crc32;

  always #4 clk = ~clk;

  crc16_ccitt #(.DATA_WIDTH(8)) bytewise (
    .clk (clk), .clear (clear8), .enable (enable8), .data (data8), .crc (crc8)
  );

  crc16_ccitt #(.DATA_WIDTH(32)) wordwise (
    .clk (clk), .clear (clear32), .enable (enable32), .data (data32), .crc (crc32)
  );

  int errors = 0;

  function automatic logic [15:0] reference(input byte unsigned message []);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (message[i]) begin
      crc ^= {message[i], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  task automatic run_bytes(input byte unsigned message []);
    foreach (message[i]) begin
      @(negedge clk);
      clear8 = (i == 0);
      enable8 = 1;
      data8 = message[i];
    end
    @(negedge clk);
    clear8 = 0;
    enable8 = 0;
  endtask

  task automatic run_words(input byte unsigned message []);
    for (int i = 0; i < message.size(); i += 4) begin
      @(negedge clk);
      clear32 = (i == 0);
      enable32 = 1;
      data32 = {message[i], message[i+1], message[i+2], message[i+3]};
    end
    @(negedge clk);
    clear32 = 0;
    enable32 = 0;
  endtask

  initial begin
    byte unsigned check [] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    byte unsigned message [];

    clear8 = 0; enable8 = 0; data8 = 0;
    clear32 = 0; enable32 = 0; data32 = 0;

    // Catalogue check value of CRC-16/CCITT-FALSE
    run_bytes(check);
    if (crc8 != 16'h29B1 || reference(check) != 16'h29B1) begin
      $display("tb_crc16: ERROR check value %04x, reference %04x, expected 29b1", crc8, reference(check));
      errors++;
    end

    // Record-sized messages
    for (int n = 0; n < 500; n++) begin
      message = new[4 * $urandom_range(1, 67)];
      foreach (message[i])
        message[i] = 8'($urandom);
      fork
        run_bytes(message);
        run_words(message);
      join
      if (crc8 != reference(message) || crc32 != reference(message)) begin
        errors++;
        if (errors < 10)
          $display("tb_crc16: ERROR %0d bytes: 8-bit %04x, 32-bit %04x, reference %04x",
                   message.size(), crc8, crc32, reference(message));
      end
    end

    $display("tb_crc16: check value and 500 messages, %0d errors", errors);
    if (errors != 0)
      $fatal(1, "tb_crc16 failed");
    $finish;
  end

endmodule

`default_nettype wire
