// Edge clock cells and x2 gearing: divider ratio, STOP, RST and bit order

`timescale 1ns / 1ps
`default_nettype none

module tb_gearing;

  localparam integer WORDS = 64;

  reg     clk_pll = 1'b0;
  reg     stop = 1'b0;
  reg     divider_reset = 1'b1;
  reg     serial = 1'b0;
  integer errors = 0;

  wire eclk_bridge, eclk, sclk;
  wire [3:0] received;
  wire       transmitted;
  wire [3:0] looped;

  always #2 clk_pll = ~clk_pll;

  ECLKBRIDGECS bridge (.CLK0(clk_pll), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(eclk_bridge));
  ECLKSYNCB sync (.ECLKI(eclk_bridge), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  IDDRX2F receive (
    .D(serial), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
    .Q0(received[0]), .Q1(received[1]), .Q2(received[2]), .Q3(received[3])
  );

  // Transmit random words, read them back through a second IDDRX2F
  reg [3:0] word_out = 4'b0;

  always @(posedge sclk) word_out <= $random;

  ODDRX2F transmit (
    .SCLK(sclk), .ECLK(eclk), .RST(divider_reset),
    .D0(word_out[0]), .D1(word_out[1]), .D2(word_out[2]), .D3(word_out[3]), .Q(transmitted)
  );

  IDDRX2F loopback (
    .D(transmitted), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
    .Q0(looped[0]), .Q1(looped[1]), .Q2(looped[2]), .Q3(looped[3])
  );

  // Streams seen at the pins and in the words, oldest bit first
  reg [0:4*WORDS-1] sent_stream, pin_stream, received_stream, looped_stream, offered_stream;
  integer sent_bits = 0, pin_bits = 0, received_bits = 0, looped_bits = 0, offered_bits = 0;
  reg     recording = 1'b0;

  // Serial input changes half a bit after each eclk edge
  always @(posedge clk_pll or negedge clk_pll) begin
    #1;
    serial = $random;
    if (recording && sent_bits < 4 * WORDS) begin
      sent_stream[sent_bits] = serial;
      sent_bits = sent_bits + 1;
    end
  end

  always @(posedge eclk or negedge eclk) begin
    #1;
    if (recording && pin_bits < 4 * WORDS) begin
      pin_stream[pin_bits] = transmitted;
      pin_bits = pin_bits + 1;
    end
  end

  always @(posedge sclk) begin
    #0.5;
    if (recording && received_bits < 4 * WORDS) begin
      received_stream[received_bits +: 4] = {received[0], received[1], received[2], received[3]};
      looped_stream[looped_bits +: 4] = {looped[0], looped[1], looped[2], looped[3]};
      offered_stream[offered_bits +: 4] = {word_out[0], word_out[1], word_out[2], word_out[3]};
      received_bits = received_bits + 4;
      looped_bits = looped_bits + 4;
      offered_bits = offered_bits + 4;
    end
  end

  // The two streams must agree after a fixed lag
  function integer lag_of(input [0:4*WORDS-1] early, input [0:4*WORDS-1] late);
    integer lag, bit_index, matched;
    begin
      lag_of = -1;
      for (lag = 0; lag < 16 && lag_of < 0; lag = lag + 1) begin
        matched = 1;
        for (bit_index = 16; bit_index < 4 * WORDS - 16; bit_index = bit_index + 1)
          if (early[bit_index] !== late[bit_index + lag]) matched = 0;
        if (matched) lag_of = lag;
      end
    end
  endfunction

  integer eclk_edges = 0, sclk_edges = 0;

  always @(posedge eclk) eclk_edges = eclk_edges + 1;
  always @(posedge sclk) sclk_edges = sclk_edges + 1;

  initial begin
    // Divider held in reset
    #50;
    if (sclk !== 1'b0) begin
      $display("FAIL reset: sclk is %b while CLKDIVF is in reset", sclk);
      errors = errors + 1;
    end

    // Ratio
    @(negedge clk_pll) divider_reset = 1'b0;
    #100;
    eclk_edges = 0;
    sclk_edges = 0;
    #400;
    if (eclk_edges != 100 || sclk_edges != 50) begin
      $display("FAIL ratio: %0d eclk and %0d sclk edges in 400 ns", eclk_edges, sclk_edges);
      errors = errors + 1;
    end

    // Bit order
    @(posedge sclk);
    recording = 1'b1;
    wait (received_bits >= 4 * WORDS && pin_bits >= 4 * WORDS && sent_bits >= 4 * WORDS);
    recording = 1'b0;
    if (lag_of(sent_stream, received_stream) < 0) begin
      $display("FAIL IDDRX2F: received words do not match the serial input with Q0 first");
      errors = errors + 1;
    end
    if (lag_of(offered_stream, pin_stream) < 0) begin
      $display("FAIL ODDRX2F: the pin stream is not the words with D0 first");
      errors = errors + 1;
    end
    if (lag_of(pin_stream, looped_stream) < 0) begin
      $display("FAIL loopback: the pin stream does not come back through IDDRX2F");
      errors = errors + 1;
    end

    // STOP holds eclk low without runt pulses
    @(posedge clk_pll) stop = 1'b1;
    #20;
    eclk_edges = 0;
    #100;
    if (eclk_edges != 0 || eclk !== 1'b0) begin
      $display("FAIL STOP: %0d eclk edges while stopped", eclk_edges);
      errors = errors + 1;
    end
    stop = 1'b0;
    #20;
    if (eclk_edges == 0) begin
      $display("FAIL STOP: eclk did not restart");
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_gearing");
    else $display("FAIL tb_gearing: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
