// 8b/10b decode and slot assembly of a hit lane. Before training, every comma
// character restarts the slot count. Once trained the count runs freely, and
// each complete hit or time-mark slot without errors becomes one
// {kind, data} entry. An entry is held for one slot and written into the FIFO
// only if the next slot is clean too, because a bit error can turn one valid
// code group into another and show only at a later character.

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

  // The decoder is the slowest path in sclk, so its outputs are taken every
  // cycle without an enable and used only with held_valid
  always_ff @(posedge sclk) begin
    held_k               <= decoder_k;
    held_data            <= decoder_data;
    held_code_error      <= decoder_code_error;
    held_disparity_error <= decoder_disparity_error;
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      running_disparity <= 1'b0;
      held_valid        <= 1'b0;
    end else begin
      held_valid <= symbol_valid;
      if (symbol_valid)
        running_disparity <= decoder_rd;
    end
  end

  // Character classes. K28.1, K28.5 and K28.7 carry the comma.
  logic is_comma, is_idle, is_mark, is_bad;
  assign is_comma = held_k && held_data[4:0] == 5'd28 && held_data[5]
                 && !(held_data[6] && !held_data[7]);
  assign is_idle  = held_k && held_data == K28_5;
  assign is_mark  = held_k && held_data == K28_1;
  assign is_bad   = held_code_error || held_disparity_error;

  // Slot position and assembly
  logic [1:0]  position;
  logic        mark, write_slot, slot_bad, slot_clean, slot_end;
  logic [23:0] bytes;
  logic        pending_valid;

  assign slot_clean  = !(slot_bad || is_bad || held_k);
  assign slot_end    = held_valid && position == 2'd3 && trained;
  assign entry_valid = slot_end && pending_valid && slot_clean;

  // A time mark's first byte is stored as zero
  always_ff @(posedge sclk) begin
    if (held_valid)
      bytes <= {bytes[15:0], held_k ? 8'h00 : held_data};
    if (slot_end)
      entry <= {1'b0, mark, bytes, held_data};
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      position        <= '0;
      mark            <= 1'b0;
      write_slot      <= 1'b0;
      slot_bad        <= 1'b0;
      pending_valid   <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      comma           <= 1'b0;
      comma_in_place  <= 1'b0;
    end else begin
      // A control character other than a comma counts as a code error
      code_error      <= held_valid && (held_code_error || (held_k && !is_comma));
      disparity_error <= held_valid && held_disparity_error;
      comma           <= held_valid && is_comma;
      comma_in_place  <= held_valid && is_comma && position == 2'd0;

      if (held_valid) begin
        if (is_comma && !trained)
          position <= 2'd1;
        else
          position <= position + 2'd1;

        if (position == 2'd0 || (is_comma && !trained)) begin
          mark       <= is_mark;
          write_slot <= !is_idle;
          slot_bad   <= is_bad || (held_k && !(is_idle || is_mark));
        end else begin
          slot_bad   <= slot_bad || is_bad || held_k;
        end
      end

      if (slot_end)
        pending_valid <= write_slot && slot_clean;
      else if (!trained)
        pending_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
