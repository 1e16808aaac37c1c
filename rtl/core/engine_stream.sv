// Candidate stream to the fitters: each hit number from the finder is read
// from the hit buffer, and a small queue after the read absorbs the circle
// fitter's back-pressure. The phi-z fitter takes the same words from a block
// RAM queue of its own, so that the circle fitter never waits while the phi-z
// intake is full and waits for a circle result.

`default_nettype none

module engine_stream #(
  parameter bit PHIZ_ENABLE = 1'b1
) (
  input  wire logic         clk_eng,
  input  wire logic         rst_eng,

  input  wire logic         ref_valid,
  output logic              ref_ready,
  input  wire logic         ref_last,
  input  wire logic [10:0]  ref_hit,
  input  wire logic [4:0]   ref_axial,
  input  wire logic [4:0]   ref_stereo,

  // hit buffer read, always granted, data one cycle later
  output logic              hit_read,
  output logic [10:0]       hit_number,
  // the tube ID is not needed past the map
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [71:0]  hit_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              cand_valid,
  input  wire logic         cand_ready,
  output logic              cand_last,
  output logic [23:0]       cand_x,
  output logic [23:0]       cand_y,
  output logic [7:0]        cand_drift,
  output logic [1:0]        cand_stereo,

  // the same words for the phi-z fitter
  output logic              phiz_valid,
  // not used without the phi-z fitter
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic         phiz_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              phiz_last,
  output logic [23:0]       phiz_x,
  output logic [23:0]       phiz_y,
  output logic [7:0]        phiz_drift,
  output logic [1:0]        phiz_stereo,

  // the finder's counts of each candidate as its last hit leaves
  output logic              info_valid,
  output logic [4:0]        info_axial,
  output logic [4:0]        info_stereo
);

  localparam int QUEUE = 4;

  logic [68:0] queue [QUEUE];
  logic        take;
  logic [1:0]  queue_wr, queue_rd;
  logic [2:0]  queue_count;
  logic        read_pending, read_last;
  logic [9:0]  read_counts;

  assign ref_ready  = (queue_count + 3'(read_pending)) < 3'(QUEUE);
  assign hit_read   = ref_valid && ref_ready;
  assign hit_number = ref_hit;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      read_pending <= 1'b0;
      queue_wr     <= '0;
      queue_rd     <= '0;
      queue_count  <= '0;
    end else begin
      read_pending <= hit_read;
      queue_wr     <= queue_wr + 2'(read_pending);
      queue_rd     <= queue_rd + 2'(take);
      queue_count  <= queue_count + 3'(read_pending) - 3'(take);
    end
    read_last   <= ref_last;
    read_counts <= {ref_axial, ref_stereo};
    if (read_pending)
      queue[queue_wr] <= {read_last, read_counts, hit_data[57:0]};
  end

  logic [68:0] head;
  logic        head_valid, phiz_room;

  assign head        = queue[queue_rd];
  assign head_valid  = queue_count != '0;
  assign cand_valid  = head_valid && phiz_room;
  assign take        = cand_valid && cand_ready;
  assign cand_last   = head[68];
  assign cand_drift  = head[57:50];
  assign cand_x      = head[49:26];
  assign cand_y      = head[25:2];
  assign cand_stereo = head[1:0];

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      info_valid <= 1'b0;
    else
      info_valid <= take && cand_last;
    info_axial  <= head[67:63];
    info_stereo <= head[62:58];
  end

  if (PHIZ_ENABLE) begin : g_phiz
    // Phi-z queue, 512 words, read ahead into the block RAM's output
    localparam int PHIZ_LOG2 = 9;

    (* ram_style = "block", no_rw_check *)
    logic [58:0]          phiz_ram [2**PHIZ_LOG2];
    logic [PHIZ_LOG2-1:0] phiz_wr, phiz_rd;
    logic [PHIZ_LOG2:0]   phiz_count;
    logic [58:0]          phiz_word;
    logic                 phiz_read, phiz_held;

    assign phiz_read  = phiz_count != '0 && (!phiz_held || (phiz_valid && phiz_ready));
    assign phiz_valid = phiz_held;
    assign phiz_room  = phiz_count < (PHIZ_LOG2 + 1)'(2**PHIZ_LOG2 - 1);

    always_ff @(posedge clk_eng) begin
      if (take)
        phiz_ram[phiz_wr] <= {cand_last, head[57:0]};
      if (phiz_read)
        phiz_word <= phiz_ram[phiz_rd];
    end

    always_ff @(posedge clk_eng) begin
      if (rst_eng) begin
        phiz_wr    <= '0;
        phiz_rd    <= '0;
        phiz_count <= '0;
        phiz_held  <= 1'b0;
      end else begin
        phiz_wr    <= phiz_wr + PHIZ_LOG2'(take);
        phiz_rd    <= phiz_rd + PHIZ_LOG2'(phiz_read);
        phiz_count <= phiz_count + (PHIZ_LOG2 + 1)'(take) - (PHIZ_LOG2 + 1)'(phiz_read);
        if (phiz_read)
          phiz_held <= 1'b1;
        else if (phiz_ready)
          phiz_held <= 1'b0;
      end
    end

    assign phiz_last   = phiz_word[58];
    assign phiz_drift  = phiz_word[57:50];
    assign phiz_x      = phiz_word[49:26];
    assign phiz_y      = phiz_word[25:2];
    assign phiz_stereo = phiz_word[1:0];
  end else begin : g_no_phiz
    assign phiz_room   = 1'b1;
    assign phiz_valid  = 1'b0;
    assign phiz_last   = 1'b0;
    assign phiz_drift  = '0;
    assign phiz_x      = '0;
    assign phiz_y      = '0;
    assign phiz_stereo = '0;
  end

endmodule

`default_nettype wire
