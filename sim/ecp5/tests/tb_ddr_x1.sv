// x1 gearing: IDDRX1F and ODDRX1F bit order and reset

`timescale 1ns / 1ps
`default_nettype none

module tb_ddr_x1;

  localparam integer BITS = 128;

  reg     sclk = 1'b0;
  reg     reset = 1'b1;
  reg     serial = 1'b0;
  reg     d0 = 1'b0, d1 = 1'b0;
  integer errors = 0;

  wire q0, q1, pin;

  always #4 sclk = ~sclk;

  IDDRX1F receive (.D(serial), .SCLK(sclk), .RST(reset), .Q0(q0), .Q1(q1));
  ODDRX1F transmit (.SCLK(sclk), .RST(reset), .D0(d0), .D1(d1), .Q(pin));

  reg [0:BITS-1] sent_stream, received_stream, offered_stream, pin_stream;
  integer sent_bits = 0, received_bits = 0, offered_bits = 0, pin_bits = 0;
  reg     recording = 1'b0;

  // Input changes half a bit after each edge
  always @(posedge sclk or negedge sclk) begin
    #2;
    serial = $random;
    if (recording && sent_bits < BITS) begin
      sent_stream[sent_bits] = serial;
      sent_bits = sent_bits + 1;
    end
    if (recording && pin_bits < BITS) begin
      pin_stream[pin_bits] = pin;
      pin_bits = pin_bits + 1;
    end
  end

  always @(posedge sclk) begin
    #1;
    if (recording && received_bits < BITS) begin
      received_stream[received_bits +: 2] = {q0, q1};
      offered_stream[offered_bits +: 2] = {d0, d1};
      received_bits = received_bits + 2;
      offered_bits = offered_bits + 2;
    end
    d0 = $random;
    d1 = $random;
  end

  function integer lag_of(input [0:BITS-1] early, input [0:BITS-1] late);
    integer lag, bit_index, matched;
    begin
      lag_of = -1;
      for (lag = 0; lag < 8 && lag_of < 0; lag = lag + 1) begin
        matched = 1;
        for (bit_index = 8; bit_index < BITS - 8; bit_index = bit_index + 1)
          if (early[bit_index] !== late[bit_index + lag]) matched = 0;
        if (matched) lag_of = lag;
      end
    end
  endfunction

  initial begin
    #20;
    if (q0 !== 1'b0 || q1 !== 1'b0 || pin !== 1'b0) begin
      $display("FAIL reset: outputs not low in reset");
      errors = errors + 1;
    end
    @(negedge sclk) reset = 1'b0;
    repeat (4) @(posedge sclk);
    recording = 1'b1;
    wait (sent_bits >= BITS && received_bits >= BITS && pin_bits >= BITS);
    recording = 1'b0;

    if (lag_of(sent_stream, received_stream) < 0) begin
      $display("FAIL IDDRX1F: Q0 is not the older bit");
      errors = errors + 1;
    end
    if (lag_of(offered_stream, pin_stream) < 0) begin
      $display("FAIL ODDRX1F: D0 does not leave first");
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_ddr_x1");
    else $display("FAIL tb_ddr_x1: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
