// 8b/10b decode and slot assembly of a hit lane. Before training, every
// comma character restarts the slot count, and the control is told whether
// it fell where the count expected it. Once trained the count runs freely,
// and each complete hit or time-mark slot without errors becomes one
// {kind, data} entry for the elastic FIFO. An entry is held for one slot and
// dropped if the next slot has an error, because a bit error can turn one
// valid code group into another and show only at a later character.

`default_nettype none

module lane_symbols
  import ocote_pkg::*;
(
  input  wire logic        sclk,
  input  wire logic        rst_sclk,
  input  wire logic        symbol_valid,
  input  wire logic [9:0]  symbol,
  input  wire logic        trained,

  output logic             code_error,
  output logic             disparity_error,
  output logic             comma,
  output logic             comma_in_place,
  output logic             comma_misplaced,
  output logic             slot_tick,

  output logic             entry_valid,
  output logic [LANE_ENTRY_BITS-1:0] entry
);

  // Decode
  logic       running_disparity;
  logic [7:0] decoder_data;
  logic       decoder_k, decoder_rd, decoder_code_error, decoder_disparity_error;

  dec8b10b decoder (
    .code            (symbol),
    .rd_in           (running_disparity),
    .data            (decoder_data),
    .k               (decoder_k),
    .rd_out          (decoder_rd),
    .code_error      (decoder_code_error),
    .disparity_error (decoder_disparity_error)
  );

  logic       held_valid, held_k, held_code_error, held_disparity_error;
  logic [7:0] held_data;

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      running_disparity    <= 1'b0;
      held_valid           <= 1'b0;
      held_k               <= 1'b0;
      held_data            <= '0;
      held_code_error      <= 1'b0;
      held_disparity_error <= 1'b0;
    end else begin
      held_valid <= symbol_valid;
      if (symbol_valid) begin
        running_disparity    <= decoder_rd;
        held_k               <= decoder_k;
        held_data            <= decoder_data;
        held_code_error      <= decoder_code_error;
        held_disparity_error <= decoder_disparity_error;
      end
    end
  end

  // Character classes. K28.1, K28.5 and K28.7 carry the comma.
  logic is_comma, is_idle, is_mark, is_bad;
  assign is_comma = held_k && held_data[4:0] == 5'd28
                 && (held_data[7:5] == 3'd1 || held_data[7:5] == 3'd5 || held_data[7:5] == 3'd7);
  assign is_idle  = held_k && held_data == K28_5;
  assign is_mark  = held_k && held_data == K28_1;
  assign is_bad   = held_code_error || held_disparity_error;

  // Slot position and assembly
  logic [1:0]  position;
  logic [1:0]  kind;
  logic [23:0] bytes;
  logic        write_slot, slot_bad, slot_clean;
  logic        pending_valid;
  logic [LANE_ENTRY_BITS-1:0] pending;

  assign slot_clean = !(slot_bad || is_bad || held_k);

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      position        <= '0;
      kind            <= '0;
      bytes           <= '0;
      write_slot      <= 1'b0;
      slot_bad        <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      comma           <= 1'b0;
      comma_in_place  <= 1'b0;
      comma_misplaced <= 1'b0;
      slot_tick       <= 1'b0;
      entry_valid     <= 1'b0;
      entry           <= '0;
      pending_valid   <= 1'b0;
      pending         <= '0;
    end else begin
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      comma           <= 1'b0;
      comma_in_place  <= 1'b0;
      comma_misplaced <= 1'b0;
      slot_tick       <= 1'b0;
      entry_valid     <= 1'b0;
      if (!trained)
        pending_valid <= 1'b0;

      if (held_valid) begin
        // A control character other than a comma in the wrong place counts
        // as a code error
        code_error      <= held_code_error
                        || (held_k && !is_comma && (position != 2'd0 || !(is_idle || is_mark)));
        disparity_error <= held_disparity_error;
        comma           <= is_comma;
        comma_in_place  <= is_comma && position == 2'd0;
        comma_misplaced <= is_comma && position != 2'd0 && trained;
        slot_tick       <= position == 2'd3;

        if (is_comma && !trained)
          position <= 2'd1;
        else
          position <= position + 2'd1;

        if (position == 2'd0 || (is_comma && !trained)) begin
          kind       <= is_mark ? KIND_TIME_MARK : KIND_HIT;
          write_slot <= !is_idle;
          slot_bad   <= is_bad || (held_k && !(is_idle || is_mark));
          bytes      <= {16'h0000, held_data};
        end else begin
          bytes    <= {bytes[15:0], held_data};
          slot_bad <= slot_bad || is_bad || held_k;
        end

        if (position == 2'd3 && trained) begin
          entry_valid   <= pending_valid && slot_clean;
          entry         <= pending;
          pending_valid <= write_slot && slot_clean;
          pending       <= {kind, (kind == KIND_TIME_MARK) ? 8'h00 : bytes[23:16],
                            bytes[15:0], held_data};
        end
      end
    end
  end

endmodule

`default_nettype wire
