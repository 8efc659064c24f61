// ============================================================================
// readout_packetizer.sv : readout records to spectrum stream packets
// ============================================================================

// Every register here is cleared only at power-up. The sys reset is
// synchronized and clears the packet sequence, while the closing state (the
// oldest integration not yet closed, the data packets sent for it and the
// abort limit) runs on through it.
module readout_packetizer
  import readout_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic                      sys_clk,
  input  logic                      power_rst,
  input  logic                      sys_rst,

  // Readout FIFO read side
  output logic                      fifo_read,
  output logic                      fifo_hold,
  input  logic [ENTRY_W-1:0]        fifo_data,
  input  logic [FIFO_LOG2_DEPTH:0]  fifo_level,
  input  logic                      fifo_reset_pending,

  // Last integrations opened before a DSP reset, valid from the strobe cycle
  // until the next strobe
  input  logic                      limit_strobe,
  input  limit_word_t               limit_value,

  // Count mirror, read by a register cleared outside the reads, and the
  // toggle that reports each limit walked
  output logic                      mirror_read,
  output logic [8:0]                mirror_read_address,
  input  logic [31:0]               mirror_read_data,
  output logic                      walk_done,

  // UDP transmit port, and the end of each packet's frame at the MAC
  output logic                      stream_valid,
  output logic [7:0]                stream_data,
  output logic                      stream_last,
  output logic [15:0]               stream_length,
  input  logic                      stream_ready,
  input  logic                      stream_done,

  // Counter increments
  output logic                      event_packet_sent,
  output logic                      event_overrun,
  output logic                      event_aborted,
  output logic                      event_dropped
);

  import ssb_pkg::FLAG_ABORTED;
  import ssb_pkg::FLAG_OVERRUN;

  localparam int PACKET_BINS        = packet_bins(LOG2_BINS);
  localparam int PACKETS            = packets_per_integration(LOG2_BINS);
  localparam int PACKETS_A_SPECTRUM = PACKETS / ssb_pkg::SPECTRA;
  localparam int PACKET_ENTRIES     = 2 * PACKET_BINS;
  localparam int DATA_BYTES         = HEADER_BYTES + 8 * PACKET_BINS;
  localparam int PACKET_W           = $clog2(PACKETS + 1);
  localparam int POSITION_W         = $clog2(DATA_BYTES > CLOSE_BYTES ? DATA_BYTES : CLOSE_BYTES);
  localparam int ENTRY_COUNT_W      = $clog2(PACKET_ENTRIES > DESCRIPTOR_WORDS ? PACKET_ENTRIES : DESCRIPTOR_WORDS);
  localparam int HEADER_ADDRESS_W   = 5;

  typedef logic [HEADER_ADDRESS_W-1:0] header_address_t;

  // Increments of the header word index are written out as logic, because a
  // five-bit carry chain costs more than the few LUTs here.
  function automatic header_address_t header_increment(header_address_t a);
    return a ^ {&a[3:0], &a[2:0], &a[1:0], a[0], 1'b1};
  endfunction

  // Header words, four bytes each
  localparam int HEADER_MAGIC    = 0;
  localparam int HEADER_SEQUENCE = 1;
  localparam int HEADER_SET      = 5;
  localparam int HEADER_BINS     = 6;

  // --------------------------------------------------------------------------
  // sys reset, applied synchronously
  // --------------------------------------------------------------------------
  logic local_rst;
  logic local_rst_previous;

  sync_bit u_sys_reset (.clk(sys_clk), .rst(power_rst), .d(sys_rst), .q(local_rst));

  // --------------------------------------------------------------------------
  // Closing state
  // --------------------------------------------------------------------------
  // After a DSP reset every integration up to abort_limit is closed.
  logic [31:0]         next_sequence;
  logic [31:0]         following_sequence;
  logic [PACKET_W-1:0] sent;
  logic                abort_pending;
  logic [31:0]         abort_limit;
  logic                limit_strobe_delayed;
  reset_record_t       record_at_limit;
  reset_record_t       record_before_limit;
  logic                at_limit_valid;
  logic                before_limit_valid;

  // The records are read where the crossing holds them, and change at the
  // strobe. Their valid bits are taken with the limit, a cycle later, for
  // the decisions, and a load that a strobe meets is made again.
  assign record_at_limit     = limit_value.last;
  assign record_before_limit = limit_value.previous;

  // --------------------------------------------------------------------------
  // Descriptor of the integration being sent
  // --------------------------------------------------------------------------
  // The descriptor words are kept in block RAM at the address of their
  // header word, so the header needs no wide multiplexer. The memory is
  // read a word ahead of the byte stream.
  logic                        descriptor_valid;
  logic [31:0]                 descriptor_sequence;
  logic [15:0]                 descriptor_flags;
  (* ram_style = "block" *) logic [31:0] header_memory [1 << HEADER_ADDRESS_W];
  header_address_t             header_read_address;
  logic [31:0]                 header_read_data;

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    P_IDLE,
    P_FETCH,
    P_DESCRIPTOR,
    P_SEND,
    P_SKIP,
    P_CONFIRM,
    P_LOAD
  } packet_state_t;

  packet_state_t            state;
  logic                     reading;
  logic                     popped;
  header_address_t          load_address;
  logic [3:0]               load_field;
  logic                     load_intact;

  logic                     record_valid;
  logic                     record_data;
  logic [1:0]               record_type;
  logic [31:0]              record_sequence;
  logic [ENTRY_COUNT_W-1:0] remaining;

  logic                     sending_close;
  logic                     sending_record;
  logic [1:0]               header_type;
  logic [15:0]              header_flags;
  logic                     header_described;
  logic [POSITION_W-1:0]    position;
  logic [23:0]              word;
  logic [31:0]              next_word;

  logic [1:0]               entry_class;
  logic [1:0]               entry_type;
  logic [31:0]              entry_payload;

  assign entry_class   = fifo_data[ENTRY_W-1 -: 2];
  assign entry_type    = fifo_data[ENTRY_W-3 -: 2];
  assign entry_payload = fifo_data[31:0];

  // --------------------------------------------------------------------------
  // Registered comparisons
  // --------------------------------------------------------------------------
  // One subtractor serves the abort walk and the record in hand. A target
  // less than 2^31 ahead of the next sequence number is later, any other
  // nonzero difference is stale. The FIFO level and the descriptor match are
  // judged here too. A decision therefore waits one cycle in P_IDLE after
  // anything it depends on has changed, and no entry is read in that cycle.
  logic [31:0] target;
  logic [31:0] difference;
  logic        target_later;
  logic        target_stale;
  logic        target_next;
  logic        descriptor_match;
  logic        level_nonzero;
  logic        level_enough;
  logic        record_next;
  logic        compare_valid;

  assign target     = abort_pending ? abort_limit : record_sequence;
  assign difference = target - next_sequence;

  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) begin
      target_later     <= 1'b0;
      target_stale     <= 1'b0;
      target_next      <= 1'b0;
      descriptor_match <= 1'b0;
      level_nonzero    <= 1'b0;
      level_enough     <= 1'b0;
      record_next      <= 1'b0;
    end else begin
      target_later     <= target != next_sequence && !difference[31];
      target_stale     <= difference[31];
      target_next      <= target == following_sequence;
      descriptor_match <= descriptor_valid && descriptor_sequence == next_sequence;
      level_nonzero    <= fifo_level != '0;
      level_enough     <= fifo_level >= (FIFO_LOG2_DEPTH+1)'(remaining);
      record_next      <= record_valid && !record_data && record_sequence == next_sequence;
    end

  // --------------------------------------------------------------------------
  // Decision between packets
  // --------------------------------------------------------------------------
  logic       start_close;
  logic       start_data;
  logic [1:0] close_type;
  logic       close_own_record;
  logic       skip_record;
  logic       drop_record;
  logic       clear_abort;
  logic       fetch;
  logic       load_record;
  logic       load_before;

  // An aborted closing header of the last two integrations opened before a
  // DSP reset takes its fields from the records that came with the limit,
  // unless the descriptor of that integration is held already.
  assign load_before = abort_pending && target_next && before_limit_valid;

  // A closing record in hand for the next number, with its descriptor, goes
  // before the abort walk with its own type. It was taken before the limit
  // arrived, and a header of it that a sys reset cut off must go out again
  // unchanged.
  logic       close_held;
  logic [1:0] own_type;

  assign close_held = record_next && descriptor_match && record_valid && !record_data;
  assign own_type   = (record_type == ENDING_COMPLETE && sent != PACKET_W'(PACKETS)) ? ENDING_ABORTED : record_type;

  always_comb begin
    start_close      = 1'b0;
    start_data       = 1'b0;
    close_type       = ENDING_ABORTED;
    close_own_record = 1'b0;
    skip_record      = 1'b0;
    drop_record      = 1'b0;
    clear_abort      = 1'b0;
    fetch            = 1'b0;
    load_record      = 1'b0;

    if (state == P_IDLE && compare_valid && !local_rst) begin
      if (close_held) begin
        start_close      = 1'b1;
        close_own_record = 1'b1;
        close_type       = own_type;
      end else if (abort_pending) begin
        if (target_stale)
          clear_abort = 1'b1;
        else if (!descriptor_match && (load_before || (!target_later && at_limit_valid)))
          load_record = 1'b1;
        else
          start_close = 1'b1;
      end else if (record_valid) begin
        if (target_stale || (record_data && !descriptor_valid)) begin
          skip_record = record_data;
          drop_record = !record_data;
        end else if (target_later) begin
          start_close = 1'b1;
        end else if (record_data) begin
          start_data = level_enough;
        end else begin
          start_close      = 1'b1;
          close_own_record = 1'b1;
          close_type       = own_type;
        end
      end else begin
        fetch = level_nonzero && !fifo_reset_pending;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header and payload words
  // --------------------------------------------------------------------------
  // Each header word and each FIFO entry is sent as four bytes. The first
  // byte of a word is taken from the word itself and the other three from
  // the word register. The header word is prepared a cycle ahead, for the
  // next word to start, from a word index that steps as each word starts.
  logic            transfer;
  logic            word_start;
  logic            in_payload;
  header_address_t header_index;
  logic [31:0]     header_word;
  logic [31:0]     staged_header;
  logic [31:0]     source_word;
  logic [31:0]     described_word;
  logic [15:0]     first_bin;
  logic [15:0]     bin_count;

  assign transfer     = stream_valid && stream_ready;
  assign word_start   = position[1:0] == 2'b00;
  assign in_payload   = !sending_close && position[POSITION_W-1:5] != '0;  // data header of 32 bytes

  assign first_bin = sending_close ? 16'h0000
                   : 16'(sent & PACKET_W'(PACKETS_A_SPECTRUM - 1)) * 16'(PACKET_BINS);
  assign bin_count = sending_close ? 16'h0000 : 16'(PACKET_BINS);

  assign header_read_address = header_index;

  always_ff @(posedge sys_clk) header_read_data <= header_memory[header_read_address];
  assign described_word      = header_described ? header_read_data : 32'h0000_0000;

  // Fields not recorded for a closed integration are sent as zero
  always_comb
    case (int'(header_index))
      HEADER_MAGIC:    header_word = {STREAM_MAGIC, 6'd0, header_type, 8'(sent)};
      HEADER_SEQUENCE: header_word = next_sequence;
      HEADER_SET:      header_word = {described_word[31:16], header_flags};
      HEADER_BINS:     header_word = {first_bin, bin_count};
      default:         header_word = described_word;
    endcase

  always_ff @(posedge sys_clk) staged_header <= header_word;

  assign source_word = in_payload ? next_word : staged_header;

  // --------------------------------------------------------------------------
  // FIFO reads
  // --------------------------------------------------------------------------
  // An entry arrives two cycles after its read (reading, then popped).
  // Descriptor entries and skipped entries are read every other cycle, so
  // the registered level never counts an entry already read.
  logic send_pop;
  logic descriptor_pop;
  logic skip_pop;

  assign send_pop       = state == P_SEND && !sending_close && transfer && !stream_last
                       && word_start && in_payload && remaining != '0;
  assign descriptor_pop = state == P_DESCRIPTOR && remaining != '0 && !reading && level_nonzero;
  assign skip_pop       = state == P_SKIP && remaining != '0 && !reading && level_nonzero;

  assign fifo_read = !local_rst && (fetch || send_pop || descriptor_pop || skip_pop);
  assign fifo_hold = fifo_read || reading || popped || state == P_FETCH || state == P_DESCRIPTOR
                  || state == P_SKIP || (record_valid && record_data);

  // --------------------------------------------------------------------------
  // Packet sequence registers
  // --------------------------------------------------------------------------
  logic            done_seen;
  logic            packet_confirmed;
  logic            load_from_before;
  logic            load_valid;
  logic            load_closed;
  logic [15:0]     load_flags;
  logic [31:0]     load_word;
  logic            header_write;
  logic [31:0]     header_write_data;
  header_address_t header_write_address;

  // A packet counts as sent only when the MAC reports the end of its frame,
  // so a packet cut off by a sys reset is sent again or left uncounted.
  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) done_seen <= 1'b0;
    else           done_seen <= stream_done;

  assign packet_confirmed = state == P_CONFIRM && done_seen && !local_rst;

  // Record words in descriptor order, loaded at their header word addresses.
  // A count is read from the mirror a cycle ahead of its word, at the
  // record's slot, and reads zero when the record had not closed. The five
  // field words of each record are picked by one-hot selects that shift
  // along with load_address, so the word is an AND-OR of flip-flops rather
  // than a decode of the index.
  logic [4:0]  load_at_field;
  logic [4:0]  load_before_field;

  assign load_valid  = load_from_before ? record_before_limit.valid  : record_at_limit.valid;
  assign load_closed = load_from_before ? record_before_limit.closed : record_at_limit.closed;
  assign load_flags  = load_from_before ? record_before_limit.flags  : record_at_limit.flags;

  // Each descriptor word is loaded at its header word: words 1 to 4 at
  // header words 2 to 5, the delays past the bin fields at 7, and the counts
  // at 8 on. The load ends at the last count, header word 22.
  localparam header_address_t ADDRESS_SET_FLAGS = HEADER_ADDRESS_W'(WORD_SET_FLAGS + 1);
  localparam header_address_t ADDRESS_DELAYS    = HEADER_ADDRESS_W'(7);
  localparam header_address_t ADDRESS_LAST      = HEADER_ADDRESS_W'(DESCRIPTOR_WORDS + 1);

  header_address_t next_load_address;
  logic            load_last;

  assign next_load_address = load_address == HEADER_ADDRESS_W'(WORD_DELAYS) ? ADDRESS_DELAYS
                                                                          : header_increment(load_address);
  assign load_last         = load_address == ADDRESS_LAST;

  // The record being loaded is always the next to close, so its slot is
  // that of next_sequence. load_field reaches 0 on the word before the
  // first count.
  assign mirror_read         = state == P_LOAD && load_address >= ADDRESS_DELAYS && load_closed;
  assign mirror_read_address = {next_sequence[4:0], load_field};

  logic [31:0] at_word;
  logic [31:0] before_word;

  assign at_word     = ({32{load_at_field[0]}} & record_at_limit.seconds)
                     | ({32{load_at_field[1]}} & record_at_limit.ticks)
                     | ({32{load_at_field[2] && record_at_limit.closed}} & record_at_limit.frames)
                     | ({32{load_at_field[3]}} & {record_at_limit.set_id, 16'h0000})
                     | ({32{load_at_field[4]}} & record_at_limit.delays);
  assign before_word = ({32{load_before_field[0]}} & record_before_limit.seconds)
                     | ({32{load_before_field[1]}} & record_before_limit.ticks)
                     | ({32{load_before_field[2] && record_before_limit.closed}} & record_before_limit.frames)
                     | ({32{load_before_field[3]}} & {record_before_limit.set_id, 16'h0000})
                     | ({32{load_before_field[4]}} & record_before_limit.delays);
  assign load_word   = mirror_read_data | at_word | before_word;

  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) begin
      state              <= P_IDLE;
      reading            <= 1'b0;
      popped             <= 1'b0;
      load_field         <= '0;
      load_at_field      <= '0;
      load_before_field  <= '0;
      load_address       <= '0;
      record_valid       <= 1'b0;
      record_data        <= 1'b0;
      record_type        <= ENDING_NONE;
      record_sequence    <= '0;
      remaining          <= '0;
      sending_close      <= 1'b0;
      sending_record     <= 1'b0;
      header_type        <= '0;
      header_flags       <= '0;
      header_described   <= 1'b0;
      position           <= '0;
      header_index       <= '0;
      word               <= '0;
      next_word          <= '0;
      stream_valid       <= 1'b0;
      stream_data        <= '0;
      stream_last        <= 1'b0;
      stream_length      <= '0;
    end else if (local_rst) begin
      // A closing record in hand is kept and sent after the reset. Data
      // records belong to the FIFO, which the reset empties.
      state              <= P_IDLE;
      reading            <= 1'b0;
      popped             <= 1'b0;
      record_valid       <= record_valid && !record_data;
      stream_valid       <= 1'b0;
      stream_last        <= 1'b0;
    end else begin
      reading            <= fifo_read;
      popped             <= reading;

      case (state)
        P_IDLE:
          if (fetch) begin
            state <= P_FETCH;
          end else if (skip_record) begin
            state <= P_SKIP;
          end else if (drop_record) begin
            record_valid <= 1'b0;
          end else if (load_record) begin
            state            <= P_LOAD;
            load_address      <= HEADER_ADDRESS_W'(2);
            load_field        <= 4'(WORD_SECONDS - WORD_DELAYS);
            load_from_before  <= load_before;
            load_at_field     <= {4'b0000, !load_before};
            load_before_field <= {4'b0000, load_before};
          end else if (start_close || start_data) begin
            state            <= P_SEND;
            sending_close    <= start_close;
            sending_record   <= close_own_record || start_data;
            header_type      <= start_close ? close_type : 2'd0;
            header_described <= start_data || descriptor_match;
            header_flags     <= descriptor_match ? descriptor_flags : 16'h0000;
            if (start_close && close_type == ENDING_ABORTED) header_flags[FLAG_ABORTED] <= 1'b1;
            if (start_close && close_type == ENDING_OVERRUN) header_flags[FLAG_OVERRUN] <= 1'b1;
            position         <= POSITION_W'(1);
            header_index     <= HEADER_ADDRESS_W'(HEADER_SEQUENCE);
            word             <= {STREAM_MAGIC[7:0], 6'd0, start_close ? close_type : 2'd0, 8'(sent)};
            stream_valid     <= 1'b1;
            stream_data      <= STREAM_MAGIC[15:8];
            stream_last      <= 1'b0;
            stream_length    <= start_close ? 16'(CLOSE_BYTES) : 16'(DATA_BYTES);
          end

        P_FETCH:
          if (popped) begin
            state <= P_IDLE;
            case (entry_class)
              CLASS_DESCRIPTOR: begin
                state               <= P_DESCRIPTOR;
                load_address        <= HEADER_ADDRESS_W'(2);
                remaining           <= ENTRY_COUNT_W'(DESCRIPTOR_WORDS - 1);
                descriptor_sequence <= entry_payload;
              end
              CLASS_DATA: begin
                record_valid    <= 1'b1;
                record_data     <= 1'b1;
                record_sequence <= descriptor_sequence;
                next_word       <= entry_payload;
                remaining       <= ENTRY_COUNT_W'(PACKET_ENTRIES - 1);
              end
              CLASS_CLOSE: begin
                record_valid    <= 1'b1;
                record_data     <= 1'b0;
                record_type     <= entry_type;
                record_sequence <= entry_payload;
              end
              default: ;
            endcase
          end

        P_DESCRIPTOR: begin
          if (descriptor_pop) remaining <= remaining - 1'b1;
          if (popped) begin
            load_address <= next_load_address;
            if (load_address == ADDRESS_SET_FLAGS) descriptor_flags <= entry_payload[15:0];
            if (load_last) state <= P_IDLE;
          end
        end

        P_SKIP:
          if (remaining == '0) begin
            record_valid <= 1'b0;
            state        <= P_IDLE;
          end else if (skip_pop) begin
            remaining <= remaining - 1'b1;
          end

        P_SEND:
          if (transfer) begin
            position    <= position + 1'b1;
            stream_last <= position == (sending_close ? POSITION_W'(CLOSE_BYTES - 1)
                                                      : POSITION_W'(DATA_BYTES - 1));
            if (word_start) begin
              stream_data  <= source_word[31:24];
              word         <= source_word[23:0];
              header_index <= header_increment(header_index);
            end else begin
              case (position[1:0])
                2'd1:    stream_data <= word[23:16];
                2'd2:    stream_data <= word[15:8];
                default: stream_data <= word[7:0];
              endcase
            end
            if (send_pop) remaining <= remaining - 1'b1;
            if (stream_last) begin
              state        <= P_CONFIRM;
              stream_valid <= 1'b0;
              stream_last  <= 1'b0;
            end
          end

        P_CONFIRM:
          if (done_seen) begin
            state <= P_IDLE;
            if (sending_record) record_valid <= 1'b0;
          end

        P_LOAD: begin
          load_address      <= next_load_address;
          load_field        <= load_field + 1'b1;
          load_at_field     <= load_at_field << 1;
          load_before_field <= load_before_field << 1;
          if (load_last) begin
            state               <= P_IDLE;
            descriptor_sequence <= next_sequence;
            descriptor_flags    <= (load_valid && load_closed) ? load_flags : 16'h0000;
          end
        end

        default:
          state <= P_IDLE;
      endcase

      // Data words arrive in the cycle after their read
      if (state == P_SEND && popped) next_word <= entry_payload;
    end

  // Descriptor and record words are written a cycle after they are picked,
  // so no multiplexer is in front of the memory. The last write falls in the
  // first P_IDLE cycle, in which no decision is taken.
  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) header_write <= 1'b0;
    else           header_write <= ((state == P_DESCRIPTOR && popped) || state == P_LOAD) && !local_rst;

  always_ff @(posedge sys_clk) begin
    header_write_data    <= state == P_DESCRIPTOR ? entry_payload : load_word;
    header_write_address <= load_address;
  end

  always_ff @(posedge sys_clk)
    if (header_write) header_memory[header_write_address] <= header_write_data;

  // --------------------------------------------------------------------------
  // Descriptor validity and closing state, kept through a sys reset
  // --------------------------------------------------------------------------
  // walk_done toggles once for every limit: when its abort walk ends, or as
  // it arrives when it needs none.
  logic walk_finished;

  assign walk_finished = clear_abort || (limit_strobe_delayed && !limit_value.limit_valid);

  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) compare_valid <= 1'b0;
    else           compare_valid <= state == P_IDLE && !fetch && !limit_strobe_delayed && !clear_abort
                                 && !local_rst;

  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) begin
      descriptor_valid     <= 1'b0;
      next_sequence        <= '0;
      following_sequence   <= 32'd1;
      sent                 <= '0;
      abort_pending        <= 1'b0;
      abort_limit          <= '0;
      load_intact          <= 1'b0;
      limit_strobe_delayed <= 1'b0;
      walk_done            <= 1'b0;
      at_limit_valid       <= 1'b0;
      before_limit_valid   <= 1'b0;
    end else begin
      if (state == P_FETCH && popped && entry_class == CLASS_DESCRIPTOR && !local_rst)
        descriptor_valid <= 1'b0;
      else if (load_record && !local_rst)
        descriptor_valid <= 1'b0;
      else if (state == P_DESCRIPTOR && popped && load_last && !local_rst)
        descriptor_valid <= 1'b1;
      else if (state == P_LOAD && load_last && !local_rst)
        descriptor_valid <= load_intact && !limit_strobe;

      // A new limit during a load tears the loaded record, so the load is not
      // taken and is made again.
      if (load_record)
        load_intact <= !limit_strobe;
      else if (state == P_LOAD && limit_strobe)
        load_intact <= 1'b0;

      // The next number is kept one ahead in its own register, which the
      // comparison with the abort limit uses as well.
      if (packet_confirmed) begin
        if (sending_close) begin
          next_sequence      <= following_sequence;
          following_sequence <= following_sequence + 1'b1;
          sent               <= '0;
        end else begin
          sent <= sent + 1'b1;
        end
      end

      limit_strobe_delayed <= limit_strobe;
      if (walk_finished) walk_done <= !walk_done;
      if (limit_strobe_delayed) begin
        abort_pending       <= limit_value.limit_valid;
        abort_limit         <= limit_value.limit;
        at_limit_valid      <= limit_value.last.valid;
        before_limit_valid  <= limit_value.previous.valid;
      end else if (clear_abort) begin
        abort_pending <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Counter increments
  // --------------------------------------------------------------------------
  always_ff @(posedge sys_clk or posedge power_rst)
    if (power_rst) begin
      local_rst_previous <= 1'b0;
      event_packet_sent  <= 1'b0;
      event_overrun      <= 1'b0;
      event_aborted      <= 1'b0;
      event_dropped      <= 1'b0;
    end else begin
      local_rst_previous <= local_rst;
      event_packet_sent  <= packet_confirmed && !sending_close;
      event_overrun      <= packet_confirmed && sending_close && header_type == ENDING_OVERRUN;
      event_aborted      <= packet_confirmed && sending_close && header_type == ENDING_ABORTED;
      event_dropped      <= local_rst && !local_rst_previous && (stream_valid || state == P_CONFIRM);
    end

endmodule
