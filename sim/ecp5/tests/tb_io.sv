// Input delays and the bidirectional buffer

`timescale 1ns / 1ps
`default_nettype none

module tb_io;

  reg     a = 1'b0;
  reg     loadn = 1'b0;
  reg     move = 1'b0;
  reg     direction = 1'b0;
  reg     drive = 1'b0;
  reg     tristate = 1'b1;
  reg     far_enable = 1'b0;
  reg     far_value = 1'b0;
  integer errors = 0;

  wire z_dynamic, z_fixed, cflag, pad_in;
  wire pad;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) dynamic (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z_dynamic), .CFLAG(cflag)
  );
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) fixed (.A(a), .Z(z_fixed));
  BB buffer (.I(drive), .T(tristate), .O(pad_in), .B(pad));

  assign pad = far_enable ? far_value : 1'bz;

  realtime launched, dynamic_seen, fixed_seen;

  always @(posedge z_dynamic or negedge z_dynamic) dynamic_seen = $realtime;
  always @(posedge z_fixed or negedge z_fixed) fixed_seen = $realtime;

  task edge_delay(input real want_dynamic, input real want_fixed);
    begin
      #5;
      a = ~a;
      launched = $realtime;
      #5;
      if (dynamic_seen - launched < want_dynamic - 0.0005 || dynamic_seen - launched > want_dynamic + 0.0005) begin
        $display("FAIL DELAYF: %0.3f ns, expected %0.3f ns", dynamic_seen - launched, want_dynamic);
        errors = errors + 1;
      end
      if (fixed_seen - launched < want_fixed - 0.0005 || fixed_seen - launched > want_fixed + 0.0005) begin
        $display("FAIL DELAYG: %0.3f ns, expected %0.3f ns", fixed_seen - launched, want_fixed);
        errors = errors + 1;
      end
    end
  endtask

  task step(input reg down, input integer count);
    integer index;
    begin
      direction = down;
      for (index = 0; index < count; index = index + 1) begin
        #2 move = 1'b1;
        #2 move = 1'b0;
      end
    end
  endtask

  initial begin
    #1 loadn = 1'b1;
    edge_delay(0.250, 1.000);

    step(1'b0, 6);
    edge_delay(0.400, 1.000);

    loadn = 1'b0;
    #1 loadn = 1'b1;
    edge_delay(0.250, 1.000);

    // Down to the first tap, where CFLAG rises and further steps are ignored
    step(1'b1, 9);
    if (cflag) begin
      $display("FAIL CFLAG: high at tap 1");
      errors = errors + 1;
    end
    step(1'b1, 3);
    if (!cflag) begin
      $display("FAIL CFLAG: low at tap 0 going down");
      errors = errors + 1;
    end
    edge_delay(0.000, 1.000);

    // Up to the last tap
    step(1'b0, 130);
    if (!cflag) begin
      $display("FAIL CFLAG: low at tap 127 going up");
      errors = errors + 1;
    end
    edge_delay(3.175, 1.000);

    // Bidirectional buffer, driver off: the far end sets the pad
    drive = 1'b1;
    far_enable = 1'b1;
    far_value = 1'b0;
    #1;
    if (pad_in !== 1'b0) begin
      $display("FAIL BB: O is %b with T high and the far end driving 0", pad_in);
      errors = errors + 1;
    end

    // Driver on
    far_enable = 1'b0;
    tristate = 1'b0;
    #1;
    if (pad !== 1'b1 || pad_in !== 1'b1) begin
      $display("FAIL BB: pad %b, O %b with T low and I high", pad, pad_in);
      errors = errors + 1;
    end
    drive = 1'b0;
    #1;
    if (pad !== 1'b0 || pad_in !== 1'b0) begin
      $display("FAIL BB: pad %b, O %b with T low and I low", pad, pad_in);
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_io");
    else $display("FAIL tb_io: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
