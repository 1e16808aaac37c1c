// Track decision of the record merger. A track passes when its fit did not
// fail, pt >= pt_threshold and, with four track words (variant A), its phi-z
// fit did not fail and |phi0| <= (z_window * |k|) >> Z_SHIFT.
// The product takes one multiplier block. Its result is judged four cycles
// after the k word, which the record-bus timing of the unit document counts on.

`default_nettype none

module merger_decision #(
  parameter int Z_SHIFT = 16
) (
  input  wire logic        clk_eng,
  input  wire logic        rst_eng,

  input  wire logic        four_words,      // variant A track format
  input  wire logic [15:0] pt_threshold,
  input  wire logic [15:0] z_window,

  input  wire logic        track_valid,     // one track word
  input  wire logic [1:0]  track_word,      // its index inside the track
  input  wire logic [31:0] track_data,

  output logic             pass_valid,      // one pulse per track, in order
  output logic             pass,
  output logic             busy
);

  logic        pt_ok, pt_ok_product;
  logic [15:0] k_abs;
  logic [15:0] phi_abs;
  logic [31:0] product, scaled;
  logic [2:0]  step;          // 4..1 while waiting, 0 idle
  logic        compare;
  logic        pass_b;

  logic [15:0] k_word, phi_word;
  logic        fit_fail, phiz_fail;

  assign scaled   = product >> Z_SHIFT;
  assign k_word   = track_data[15:0];
  assign phi_word = track_data[31:16];

  // word 2 brings pt and k, word 3 brings phi0. A new track's word 2 can
  // come in the cycle of the last step, so the product is taken at the
  // first step and pt_ok is kept with it.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      step       <= '0;
      compare    <= 1'b0;
      pass_b     <= 1'b0;
      pass_valid <= 1'b0;
      pass       <= 1'b0;
    end else begin
      pass_valid <= 1'b0;
      pass_b     <= 1'b0;
      compare    <= 1'b0;

      if (step != 3'd0) begin
        step    <= step - 3'd1;
        compare <= step == 3'd1;
        if (step == 3'd4) begin
          product       <= z_window * k_abs;
          pt_ok_product <= pt_ok;
        end
      end

      // word 0 brings the track flags: bit 0 FIT_FAIL, bit 1 PHIZ_FAIL
      if (track_valid && track_word == 2'd0) begin
        fit_fail  <= track_data[0];
        phiz_fail <= track_data[1];
      end

      if (track_valid && track_word == 2'd2) begin
        pt_ok <= track_data[31:16] >= pt_threshold && !fit_fail && !(four_words && phiz_fail);
        k_abs <= k_word[15] ? 16'(-k_word) : k_word;
        if (four_words)
          step <= 3'd4;
        else
          pass_b <= 1'b1;
      end
      if (track_valid && track_word == 2'd3)
        phi_abs <= phi_word[15] ? 16'(-phi_word) : phi_word;

      if (pass_b) begin
        pass_valid <= 1'b1;
        pass       <= pt_ok;
      end else if (compare) begin
        pass_valid <= 1'b1;
        pass       <= pt_ok_product && (scaled[31:16] != 16'd0 || phi_abs <= scaled[15:0]);
      end
    end
  end

  assign busy = step != 3'd0 || compare || pass_b;

endmodule

`default_nettype wire
