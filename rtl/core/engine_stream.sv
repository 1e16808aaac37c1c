// Candidate stream to the fitters: each hit number from the finder is read
// from the hit buffer, and a small queue after the read absorbs the fitters'
// back-pressure

`default_nettype none

module engine_stream (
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

  // the finder's counts of each candidate as its last hit leaves
  output logic              info_valid,
  output logic [4:0]        info_axial,
  output logic [4:0]        info_stereo
);

  localparam int QUEUE = 4;

  logic [68:0] queue [QUEUE];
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
      queue_rd     <= queue_rd + 2'(cand_valid && cand_ready);
      queue_count  <= queue_count + 3'(read_pending) - 3'(cand_valid && cand_ready);
    end
    read_last   <= ref_last;
    read_counts <= {ref_axial, ref_stereo};
    if (read_pending)
      queue[queue_wr] <= {read_last, read_counts, hit_data[57:0]};
  end

  logic [68:0] head;
  assign head        = queue[queue_rd];
  assign cand_valid  = queue_count != '0;
  assign cand_last   = head[68];
  assign cand_drift  = head[57:50];
  assign cand_x      = head[49:26];
  assign cand_y      = head[25:2];
  assign cand_stereo = head[1:0];

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      info_valid <= 1'b0;
    else
      info_valid <= cand_valid && cand_ready && cand_last;
    info_axial  <= head[67:63];
    info_stereo <= head[62:58];
  end

endmodule

`default_nettype wire
