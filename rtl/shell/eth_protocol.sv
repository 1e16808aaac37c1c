// Serves the committed receive frames one at a time, in arrival order. The
// fields an answer needs are read from the receive slot first. It answers
// ARP and echo requests, executes register requests through the register bus
// master and runs spy readouts. A register reply is written into the reply RAM
// and kept there, so a request that repeats the last sequence number is
// answered from the RAM without running its operations again. A readout
// starts the spy buffer's readout with two register writes, takes its tag
// from the answer to the second, and sends one frame for every 1,024 bytes of
// that tag that arrive in the readout FIFO.

`default_nettype none

module eth_protocol #(
  parameter int          SLOTS_LOG2           = 1,
  parameter int          SLOT_BYTES_LOG2      = 11,
  parameter int          REPLY_WORDS_LOG2     = 9,
  parameter int          READOUT_WORDS_LOG2   = 9,
  parameter int          READOUT_TIMEOUT_LOG2 = 20,
  parameter logic [23:0] SPY_READOUT_ADDRESS  = 24'h120018,
  parameter logic [23:0] SPY_READOUT_LENGTH   = 24'h12001C
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic                  frame_valid,
  output logic                       frame_release,
  input  wire logic [SLOTS_LOG2-1:0] frame_slot,
  input  wire logic [1:0]            frame_kind,

  output logic [SLOTS_LOG2+SLOT_BYTES_LOG2-1:0] buffer_raddr,
  input  wire logic [7:0]                       buffer_rdata,

  output logic                        reply_we,
  output logic [REPLY_WORDS_LOG2-1:0] reply_waddr,
  output logic [31:0]                 reply_wdata,

  output logic             csr_request_valid,
  input  wire logic        csr_request_ready,
  output logic             csr_request_write,
  output logic [23:0]      csr_request_address,
  output logic [31:0]      csr_request_wdata,
  input  wire logic        csr_answer_valid,
  input  wire logic        csr_answer_error,
  input  wire logic [31:0] csr_answer_rdata,

  input  wire logic                        readout_valid,
  input  wire logic [3:0]                  readout_tag,
  input  wire logic [READOUT_WORDS_LOG2:0] readout_count,
  output logic                             readout_discard,

  output logic                       job_valid,
  input  wire logic                  job_ready,
  output logic [1:0]                 job_kind,
  output logic [7:0]                 peer_mac_byte,
  output logic [7:0]                 peer_ip_byte,
  output logic [7:0]                 peer_port_byte,
  output logic [SLOTS_LOG2-1:0]      job_slot,
  output logic [10:0]                job_length,
  output logic [15:0]                job_checksum,
  output logic [15:0]                job_sequence,
  output logic [1:0]                 job_status,
  output logic [25:10]               job_offset,
  input  wire logic                  rotate_peer_mac,
  input  wire logic                  rotate_peer_ip,
  input  wire logic                  rotate_peer_port,

  output logic             event_arp,
  output logic             event_echo,
  output logic             event_request,
  output logic             event_repeat,
  output logic             event_bad_request,
  output logic             event_readout_frame
);

  localparam logic [1:0] KindArp  = 2'd1;
  localparam logic [1:0] KindIcmp = 2'd2;

  localparam logic [1:0] JobArp     = 2'd0;
  localparam logic [1:0] JobIcmp    = 2'd1;
  localparam logic [1:0] JobReply   = 2'd2;
  localparam logic [1:0] JobReadout = 2'd3;

  localparam logic [7:0] CommandRegisters = 8'h01;
  localparam logic [7:0] CommandReadout   = 8'h02;

  localparam logic [1:0] StatusOk      = 2'd0;
  localparam logic [1:0] StatusRefused = 2'd1;
  localparam logic [1:0] StatusTimeout = 2'd2;

  localparam int MaxOperations = 183;
  localparam int ChunkBytes    = 1024;

  typedef enum logic [4:0] {
    Idle, Fetch, Classify, Dispatch, SendJob, WaitCompose, Release,
    ExecuteStart, ReadOperation, Request, Answer, WriteData, Finish,
    ReadArguments, ReadoutCheck, ReadoutAddress, ReadoutAddressAnswer, ReadoutLength,
    ReadoutLengthAnswer, ReadoutRefused, ReadoutWait, ReadoutTimeout, ReadoutChunk, ReadoutSend
  } state_t;

  state_t state, after_job;

  // Frame being served
  logic [1:0]            kind;
  logic [15:0]           length_field;
  logic [15:0]           checksum_field;
  logic [15:0]           sequence_number;
  logic [7:0]            command;

  // A register request carries 4 + 8n bytes, so n is the payload length
  // divided by 8. The receive checks keep every length below 2,048, so only
  // 11 bits of the length are kept.
  logic [10:0] payload_bytes;
  logic        request_shape;

  // Last register reply
  logic        last_valid;
  logic [15:0] last_sequence;
  logic        is_repeat;
  logic [10:0] last_length;

  // Operation being executed
  logic [7:0]  operation_index;
  logic [3:0]  byte_count;
  logic [63:0] operation;

  // Readout. Every frame but the last carries 1,024 bytes, so the offset is a
  // multiple of 1,024.
  logic [3:0]  tag;
  logic [25:0] remaining;
  logic [25:10] offset;
  logic [READOUT_TIMEOUT_LOG2-1:0] wait_cycles;
  logic                            waited_out;
  logic [2:0]  settle;

  // Registered, to keep the wide AND out of the job field enables
  always_ff @(posedge clk_eth)
    waited_out <= state == ReadoutWait && &wait_cycles;

  // The chunk and its test are registered. The wait below lets them settle.
  logic [10:0] chunk;
  logic        chunk_ready;
  wire         stale_word = readout_valid && readout_tag != tag;

  always_ff @(posedge clk_eth) begin
    chunk       <= remaining[25:10] != '0 ? 11'(ChunkBytes) : {1'b0, remaining[9:0]};
    chunk_ready <= readout_valid && readout_tag == tag && 11'(readout_count) >= {2'b0, chunk[10:2]};
  end

  // Echo reply checksum: the type changes from 8 to 0. The sum is taken in
  // Classify and its carry added back in Dispatch, in the register of the
  // request's checksum.
  logic echo_carry;

  // Byte reads from the receive slot. The RAM output is registered once more
  // for timing, so the byte at read_position arrives two cycles later, and
  // data_position says which it is. The fields lie below position 64, so six
  // bits of it are enough.
  logic [SLOT_BYTES_LOG2-1:0] read_position;
  logic [5:0]                 next_position, data_position;
  logic [7:0]                 buffer_byte;
  logic                       fetch_next, fetch_data;

  always_ff @(posedge clk_eth) begin
    buffer_byte   <= buffer_rdata;
    next_position <= read_position[5:0];
    data_position <= next_position;
    fetch_next    <= state == Fetch;
    fetch_data    <= fetch_next;
  end

  assign buffer_raddr = {job_slot, read_position};

  // Peer fields, shifted in from the request and rotated a byte at a time by
  // the composer as it sends them from their top byte. The ARP sender address is at 28 to 31,
  // the IPv4 source at 26 to 29. fetch_data stays high for two cycles after
  // Fetch, at positions 45 and 46, so it needs no test of the state.
  wire take_mac  = fetch_data && data_position >= 6'd6 && data_position < 6'd12;
  wire take_port = fetch_data && data_position[5:1] == 5'd17;
  wire take_ip   = fetch_data && (kind == KindArp ? data_position[5:2] == 4'd7
                                  : data_position >= 6'd26 && data_position < 6'd30);

  logic [47:0] job_peer_mac;
  logic [31:0] job_peer_ip;
  logic [15:0] job_peer_port;

  assign peer_mac_byte  = job_peer_mac[47:40];
  assign peer_ip_byte   = job_peer_ip[31:24];
  assign peer_port_byte = job_peer_port[15:8];

  always_ff @(posedge clk_eth) begin
    if (take_mac || rotate_peer_mac)
      job_peer_mac <= {job_peer_mac[39:0], take_mac ? buffer_byte : job_peer_mac[47:40]};
    if (take_ip || rotate_peer_ip)
      job_peer_ip <= {job_peer_ip[23:0], take_ip ? buffer_byte : job_peer_ip[31:24]};
    if (take_port || rotate_peer_port)
      job_peer_port <= {job_peer_port[7:0], take_port ? buffer_byte : job_peer_port[15:8]};
  end

  // Reply words: the header, then the status word and the data word of each
  // operation, written in the states that make them
  always_comb begin
    reply_we    = 1'b0;
    reply_waddr = REPLY_WORDS_LOG2'({operation_index, 1'b1});
    reply_wdata = {csr_answer_error ? 8'h01 : 8'h00, operation[55:32]};
    case (state)
      ExecuteStart: begin
        reply_we    = 1'b1;
        reply_waddr = '0;
        reply_wdata = {sequence_number, CommandRegisters, 8'h00};
      end
      Answer: reply_we = csr_answer_valid;
      WriteData: begin
        reply_we    = 1'b1;
        reply_waddr = REPLY_WORDS_LOG2'({operation_index + 1'b1, 1'b0});
        reply_wdata = operation[31:0];
      end
      default: ;
    endcase
  end

  // A host's write to READOUT_LENGTH, at any of its four byte addresses, has
  // bit 31 cleared. Its readout then takes a tag of 0 to 7 and never one of
  // ours (8 to 15), so a UDP readout cannot take its words. The bit is
  // registered, which is in time because the request is raised a cycle after
  // the operation is complete.
  logic host_data_top;

  always_ff @(posedge clk_eth)
    host_data_top <= operation[31] && !(operation[56] && operation[55:34] == SPY_READOUT_LENGTH[23:2]);

  // Bus operations come straight from the operation register, which holds
  // still until the master has taken them
  always_comb begin
    case (state)
      ReadoutAddress: begin
        csr_request_write   = 1'b1;
        csr_request_address = SPY_READOUT_ADDRESS;
        csr_request_wdata   = operation[63:32];
      end
      ReadoutLength: begin
        csr_request_write   = 1'b1;
        csr_request_address = SPY_READOUT_LENGTH;
        csr_request_wdata   = {6'b100000, operation[25:0]};
      end
      default: begin
        csr_request_write   = operation[56];
        csr_request_address = operation[55:32];
        csr_request_wdata   = {host_data_top, operation[30:0]};
      end
    endcase
  end

  // Job fields that are the request's own
  assign job_sequence = sequence_number;
  assign job_checksum = checksum_field;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state               <= Idle;
      frame_release       <= 1'b0;
      job_valid           <= 1'b0;
      csr_request_valid   <= 1'b0;
      readout_discard     <= 1'b0;
      last_valid          <= 1'b0;
      event_arp           <= 1'b0;
      event_echo          <= 1'b0;
      event_request       <= 1'b0;
      event_repeat        <= 1'b0;
      event_bad_request   <= 1'b0;
      event_readout_frame <= 1'b0;
    end else begin
      frame_release       <= 1'b0;
      readout_discard     <= 1'b0;
      event_arp           <= 1'b0;
      event_echo          <= 1'b0;
      event_request       <= 1'b0;
      event_repeat        <= 1'b0;
      event_bad_request   <= 1'b0;
      event_readout_frame <= 1'b0;

      case (state)
        Idle: begin
          // The composer may still read the reply RAM or a receive slot, and
          // a released slot leaves frame_valid a cycle later
          if (frame_valid && job_ready && !frame_release) begin
            kind          <= frame_kind;
            job_slot      <= frame_slot;
            read_position <= SLOT_BYTES_LOG2'(6);
            state         <= Fetch;
          end
        end

        // Fields from positions 6 to 44 of the frame
        Fetch: begin
          read_position <= read_position + 1'b1;
          if (fetch_data) begin
            case (data_position)
              6'd16, 6'd17:
                if (kind == KindIcmp) length_field <= {5'b0, length_field[2:0], buffer_byte};
              6'd36, 6'd37:
                checksum_field <= {checksum_field[7:0], buffer_byte};
              6'd38, 6'd39:
                if (kind != KindIcmp) length_field <= {5'b0, length_field[2:0], buffer_byte};
              6'd42, 6'd43:
                sequence_number <= {sequence_number[7:0], buffer_byte};
              6'd44:
                command <= buffer_byte;
              default: ;
            endcase
            if (data_position == 6'd44) begin
              read_position <= SLOT_BYTES_LOG2'(46);
              state         <= Classify;
            end
          end
        end

        Classify: begin
          {echo_carry, checksum_field} <= {1'b0, ~checksum_field} + 17'h0F7FF;
          payload_bytes <= 11'(length_field) - 11'd8;
          is_repeat     <= last_valid && sequence_number == last_sequence;
          request_shape <= length_field[2:0] == 3'd4 && length_field >= 16'd20
                           && length_field <= 16'(8 + 4 + 8 * MaxOperations);
          state         <= Dispatch;
        end

        Dispatch: begin
          checksum_field  <= ~(checksum_field + {15'b0, echo_carry});
          operation_index <= '0;
          byte_count      <= '0;
          if (kind == KindArp) begin
            job_kind   <= JobArp;
            job_length <= '0;
            after_job  <= Release;
            event_arp  <= 1'b1;
            state      <= SendJob;
          end else if (kind == KindIcmp) begin
            job_kind   <= JobIcmp;
            job_length <= 11'(length_field) - 11'd20;
            after_job  <= WaitCompose;
            event_echo <= 1'b1;
            state      <= SendJob;
          end else if (command == CommandRegisters && request_shape) begin
            if (is_repeat) begin
              job_kind     <= JobReply;
              job_length   <= last_length;
              after_job    <= Release;
              event_repeat <= 1'b1;
              state        <= SendJob;
            end else begin
              event_request   <= 1'b1;
              state           <= ExecuteStart;
            end
          end else if (command == CommandReadout && payload_bytes == 11'd12) begin
            state <= ReadArguments;
          end else begin
            event_bad_request <= 1'b1;
            state             <= Release;
          end
        end

        SendJob: begin
          job_valid <= 1'b1;
          if (job_valid && job_ready) begin
            job_valid <= 1'b0;
            state     <= after_job;
          end
        end

        // An echo reply reads its data from the receive slot, so the slot is
        // held until the composer is done with it
        WaitCompose: begin
          if (job_ready && !job_valid)
            state <= Release;
        end

        Release: begin
          frame_release <= 1'b1;
          state         <= Idle;
        end

        // Register request
        ExecuteStart: begin
          state <= ReadOperation;
        end

        ReadOperation: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count < 4'd8)
            read_position <= read_position + 1'b1;
          if (byte_count >= 4'd2)
            operation <= {operation[55:0], buffer_byte};
          if (byte_count == 4'd9) begin
            byte_count <= '0;
            state      <= Request;
          end
        end

        Request: begin
          csr_request_valid   <= 1'b1;
          if (csr_request_valid && csr_request_ready) begin
            csr_request_valid <= 1'b0;
            state             <= Answer;
          end
        end

        Answer: begin
          if (csr_answer_valid) begin
            if (!csr_request_write)
              operation[31:0] <= csr_answer_error ? 32'd0 : csr_answer_rdata;
            state       <= WriteData;
          end
        end

        WriteData: begin
          operation_index <= operation_index + 1'b1;
          state           <= (operation_index + 1'b1 == payload_bytes[10:3]) ? Finish : ReadOperation;
        end

        Finish: begin
          last_valid    <= 1'b1;
          last_sequence <= sequence_number;
          last_length   <= payload_bytes;
          job_kind      <= JobReply;
          job_length    <= payload_bytes;
          after_job     <= Release;
          state         <= SendJob;
        end

        // Spy readout
        ReadArguments: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count < 4'd8)
            read_position <= read_position + 1'b1;
          if (byte_count >= 4'd2)
            operation <= {operation[55:0], buffer_byte};
          if (byte_count == 4'd9) begin
            byte_count    <= '0;
            frame_release <= 1'b1;
            state         <= ReadoutCheck;
          end
        end

        ReadoutCheck: begin
          remaining     <= operation[25:0];
          offset        <= '0;
          wait_cycles   <= '0;
          settle        <= '0;
          job_kind      <= JobReadout;
          job_length    <= '0;
          job_offset    <= '0;
          if (operation[31:0] == '0 || operation[31:26] != '0
              || operation[1:0] != 2'd0 || operation[33:32] != 2'd0)
            state <= ReadoutRefused;
          else
            state <= ReadoutAddress;
        end

        ReadoutAddress: begin
          csr_request_valid   <= 1'b1;
          if (csr_request_valid && csr_request_ready) begin
            csr_request_valid <= 1'b0;
            state             <= ReadoutAddressAnswer;
          end
        end

        ReadoutAddressAnswer: begin
          if (csr_answer_valid)
            state <= csr_answer_error ? ReadoutRefused : ReadoutLength;
        end

        ReadoutLength: begin
          csr_request_valid   <= 1'b1;
          if (csr_request_valid && csr_request_ready) begin
            csr_request_valid <= 1'b0;
            state             <= ReadoutLengthAnswer;
          end
        end

        // The spy buffer chooses the tag and answers it
        ReadoutLengthAnswer: begin
          tag <= csr_answer_rdata[31:28];
          if (csr_answer_valid)
            state <= csr_answer_error ? ReadoutRefused : ReadoutWait;
        end

        ReadoutRefused: begin
          job_status <= StatusRefused;
          after_job  <= Idle;
          state      <= SendJob;
        end

        // Words of an earlier readout are thrown away. The FIFO level lags
        // the pops by two cycles, so it is trusted only after four quiet ones.
        // The job fields are set in states of their own, to keep these tests
        // out of their enables.
        ReadoutWait: begin
          wait_cycles <= wait_cycles + 1'b1;
          if (stale_word && !readout_discard) begin
            readout_discard <= 1'b1;
            settle          <= '0;
          end else if (!job_ready || readout_discard) begin
            settle <= '0;
          end else if (settle != 3'd4) begin
            settle <= settle + 1'b1;
          end else if (chunk_ready) begin
            state <= ReadoutChunk;
          end
          if (waited_out && job_ready)
            state <= ReadoutTimeout;
        end

        ReadoutTimeout: begin
          job_length <= '0;
          job_offset <= offset;
          job_status <= StatusTimeout;
          after_job  <= Idle;
          state      <= SendJob;
        end

        ReadoutChunk: begin
          job_length <= chunk;
          job_offset <= offset;
          job_status <= StatusOk;
          after_job  <= ReadoutSend;
          state      <= SendJob;
        end

        ReadoutSend: begin
          event_readout_frame <= 1'b1;
          remaining[25:10] <= remaining[25:10] - 1'b1;
          offset           <= offset + 1'b1;
          wait_cycles <= '0;
          settle      <= '0;
          state       <= (remaining == 26'(chunk)) ? Idle : ReadoutWait;
        end

        default: state <= Idle;
      endcase
    end
  end

endmodule

`default_nettype wire
