// Ethernet transmit: preamble and SFD, frame bytes from a ready/valid byte
// stream, padding to 60 bytes, FCS and a 12-byte interframe gap. A frame starts
// when its first byte is offered. A byte missing in mid-frame ends the frame
// with gmii_tx_er, and the rest of that frame is read and thrown away.

`default_nettype none

module eth_tx (
  input  wire logic       clk_eth,
  input  wire logic       rst_eth,

  input  wire logic       tx_valid,
  input  wire logic [7:0] tx_data,
  input  wire logic       tx_last,
  output logic            tx_ready,

  output logic [7:0]      gmii_tx_data,
  output logic            gmii_tx_en,
  output logic            gmii_tx_er,

  output logic            event_frame_out,
  output logic            event_underrun
);

  localparam int MinBytes = 60;
  localparam int GapBytes = 12;

  typedef enum logic [2:0] {Idle, Preamble, Data, Pad, Fcs, Discard, Gap} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length;
  logic [31:0] crc, crc_next;
  logic [7:0]  frame_byte;

  assign frame_byte = (state == Data) ? tx_data : 8'h00;

  eth_crc32 crc_step (.crc(crc), .data(frame_byte), .next(crc_next));

  assign tx_ready = state == Data || state == Discard;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state           <= Idle;
      gmii_tx_en      <= 1'b0;
      gmii_tx_er      <= 1'b0;
      gmii_tx_data    <= '0;
      event_frame_out <= 1'b0;
      event_underrun  <= 1'b0;
    end else begin
      gmii_tx_en      <= 1'b0;
      gmii_tx_er      <= 1'b0;
      gmii_tx_data    <= '0;
      event_frame_out <= 1'b0;
      event_underrun  <= 1'b0;

      case (state)
        Idle: begin
          count <= '0;
          if (tx_valid)
            state <= Preamble;
        end

        Preamble: begin
          gmii_tx_en   <= 1'b1;
          gmii_tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          count        <= count + 1'b1;
          length       <= '0;
          crc          <= 32'hFFFFFFFF;
          if (count == 4'd7)
            state <= Data;
        end

        Data: begin
          gmii_tx_en <= 1'b1;
          if (tx_valid) begin
            gmii_tx_data <= tx_data;
            crc          <= crc_next;
            length       <= length + 1'b1;
            if (tx_last)
              state <= (length + 1'b1 < 11'(MinBytes)) ? Pad : Fcs;
            count <= '0;
          end else begin
            gmii_tx_er     <= 1'b1;
            event_underrun <= 1'b1;
            state          <= Discard;
          end
        end

        Pad: begin
          gmii_tx_en <= 1'b1;
          crc        <= crc_next;
          length     <= length + 1'b1;
          if (length + 1'b1 == 11'(MinBytes))
            state <= Fcs;
        end

        Fcs: begin
          gmii_tx_en   <= 1'b1;
          gmii_tx_data <= ~crc[8 * count[1:0] +: 8];
          count        <= count + 1'b1;
          if (count == 4'd3) begin
            count           <= '0;
            event_frame_out <= 1'b1;
            state           <= Gap;
          end
        end

        Discard: begin
          count <= '0;
          if (tx_valid && tx_last)
            state <= Gap;
        end

        Gap: begin
          count <= count + 1'b1;
          if (count == 4'(GapBytes - 1))
            state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

endmodule

`default_nettype wire
