// ============================================================================
// readout_engine.sv : finished accumulator bank to readout FIFO records
// ============================================================================

module readout_engine
  import ssb_pkg::*;
  import readout_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic                       dsp_clk,
  input  logic                       dsp_rst,
  input  logic                       power_rst,

  // Sequencer, records registered here on arrival
  input  logic                       integration_open_in,
  input  logic [31:0]                open_sequence_in,
  input  logic [31:0]                open_seconds_in,
  input  logic [31:0]                open_ticks_in,
  input  logic [15:0]                open_set_id_in,
  input  logic [31:0]                open_delays_in,
  input  logic                       integration_close_in,
  input  logic [31:0]                close_sequence_in,
  input  logic [31:0]                close_frames_in,
  input  logic [15:0]                close_flags_in,

  // Sequencer's totals table, read between its passes
  output logic [8:0]                 count_read_address,
  input  logic [31:0]                count_read_data_in,
  input  logic                       count_read_valid_in,
  input  logic                       pass_busy_in,
  input  logic                       mirror_pending,

  // Science correlator, bank events registered here on arrival
  input  logic                       bank_retired_in,
  input  logic                       bank_retired_bank_in,
  input  logic                       bank_write_start_in,
  input  logic                       bank_write_start_bank_in,
  output logic                       read_en,
  output logic                       read_bank,
  output logic [2:0]                 read_spectrum,
  output logic [BIN_W-1:0]           read_bin,
  input  logic [ACC_W-1:0]           read_data,
  input  logic                       read_valid,

  // Readout FIFO write side
  output logic                       fifo_write,
  output logic [ENTRY_W-1:0]         fifo_data,
  output logic                       fifo_commit,
  output logic                       fifo_discard,
  input  logic [FIFO_LOG2_DEPTH:0]   fifo_free,
  input  logic                       fifo_in_reset,

  // Last integrations opened before a DSP reset
  output logic                       limit_load,
  output limit_word_t                limit_value,
  input  logic                       limit_ready,

  // DSP reset held until the packetizer has walked the limit
  output logic                       records_hold,
  input  logic                       walk_done
);

  localparam int PACKET_BINS    = packet_bins(LOG2_BINS);
  localparam int PACKETS        = packets_per_integration(LOG2_BINS);
  localparam int PACKET_ENTRIES = 2 * PACKET_BINS;
  localparam int INDEX_W        = LOG2_BINS + 3;
  localparam int PACKET_W       = $clog2(PACKETS + 1);
  localparam int BIN_COUNT_W    = $clog2(PACKET_BINS + 1);

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  // The sequencer sits beside the aligner, so its records are registered once
  // here. Both kinds pass the same register, so their order is kept. No reset
  // is needed: the sequencer sends no record while in reset.
  logic        integration_open;
  logic [31:0] open_sequence;
  logic [31:0] open_seconds;
  logic [31:0] open_ticks;
  logic [15:0] open_set_id;
  logic [31:0] open_delays;
  logic        integration_close;
  logic [31:0] close_sequence;
  logic [31:0] close_frames;
  logic [15:0] close_flags;

  always_ff @(posedge dsp_clk) begin
    integration_open  <= integration_open_in;
    open_sequence     <= open_sequence_in;
    open_seconds      <= open_seconds_in;
    open_ticks        <= open_ticks_in;
    open_set_id       <= open_set_id_in;
    open_delays       <= open_delays_in;
    integration_close <= integration_close_in;
    close_sequence    <= close_sequence_in;
    close_frames      <= close_frames_in;
    close_flags       <= close_flags_in;
  end

  // --------------------------------------------------------------------------
  // Bank events
  // --------------------------------------------------------------------------
  // The science correlator sits over its EBR columns, away from the engine,
  // so its events are registered once here and the engine's decisions start
  // from local flip-flops. The correlator sends them one cycle early for
  // this (science_correlator.sv, bank events). The bank bits carry a reset so
  // that synthesis does not merge them with the correlator's tag pipeline.
  logic bank_retired;
  logic bank_retired_bank;
  logic bank_write_start;
  logic bank_write_start_bank;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      bank_retired          <= 1'b0;
      bank_retired_bank     <= 1'b0;
      bank_write_start      <= 1'b0;
      bank_write_start_bank <= 1'b0;
    end else begin
      bank_retired          <= bank_retired_in;
      bank_retired_bank     <= bank_retired_bank_in;
      bank_write_start      <= bank_write_start_in;
      bank_write_start_bank <= bank_write_start_bank_in;
    end

  // --------------------------------------------------------------------------
  // Abort limit and DSP reset hold
  // --------------------------------------------------------------------------
  // The limit is loaded while the DSP domain is held in reset, so its number
  // is that of the last integration opened before the reset.
  logic          open_any;
  logic [31:0]   open_last;
  logic [31:0]   open_following;
  logic          dsp_reset_seen;
  logic          dsp_reset_previous;
  logic          reset_edge;
  reset_record_t record_last;
  reset_record_t record_previous;

  // The header carries input 0's delay first, so the delay bytes are stored
  // in reverse order.
  logic [31:0] delays_in_header_order;

  assign delays_in_header_order = {open_delays[7:0], open_delays[15:8], open_delays[23:16], open_delays[31:24]};

  sync_bit u_reset_seen (.clk(dsp_clk), .rst(power_rst), .d(dsp_rst), .q(dsp_reset_seen));

  assign reset_edge = dsp_reset_seen && !dsp_reset_previous;

  // Records count only once the DSP domain has been through its first reset.
  // Before it the sequencer's strobes are those of configuration, which a
  // simulation starts at random, and a stray opening record would make the
  // first reset close a number that never opened.
  logic dsp_started;

  always_ff @(posedge dsp_clk or posedge power_rst)
    if (power_rst)           dsp_started <= 1'b0;
    else if (dsp_reset_seen) dsp_started <= 1'b1;

  // The records follow every opening and closing record. The previous record
  // is kept only when its number directly precedes the last one. From a
  // reset edge until the limit has been walked the DSP domain is held in
  // reset, so the records hold still under the limit.
  always_ff @(posedge dsp_clk or posedge power_rst)
    if (power_rst) begin
      open_any        <= 1'b0;
      open_last       <= '0;
      open_following  <= 32'd1;
      record_last     <= '0;
      record_previous <= '0;
    end else begin
      open_following <= open_last + 1'b1;

      if (integration_open && dsp_started) begin
        open_any              <= 1'b1;
        open_last             <= open_sequence;
        record_previous       <= record_last;
        record_previous.valid <= open_any && open_sequence == open_following;
        record_last           <= '{valid: 1'b1, seconds: open_seconds, ticks: open_ticks, set_id: open_set_id,
                                   delays: delays_in_header_order, closed: 1'b0, frames: '0, flags: '0};
      end else if (integration_close && dsp_started) begin
        // a close always belongs to the integration opened last
        record_last.closed <= 1'b1;
        record_last.frames <= close_frames;
        record_last.flags  <= close_flags;
      end
    end

  assign limit_value = '{previous: record_previous, last: record_last, limit_valid: open_any, limit: open_last};

  // The limit is loaded once the sequencer's pass in flight has written its
  // last field and the mirror holds it, so the packetizer reads finished
  // counts. records_hold is set at every reset edge and at power-up, and
  // keeps the DSP reset asserted until the packetizer reports the walk of
  // the limit, so a later reset merges into this one.
  logic limit_waiting;
  logic pass_busy;
  logic walk_done_seen;
  logic walk_done_previous;

  sync_bit u_walk_done (.clk(dsp_clk), .rst(power_rst), .d(walk_done), .q(walk_done_seen));

  always_ff @(posedge dsp_clk or posedge power_rst)
    if (power_rst) begin
      dsp_reset_previous <= 1'b0;
      pass_busy          <= 1'b0;
      limit_waiting      <= 1'b0;
      limit_load         <= 1'b0;
      walk_done_previous <= 1'b0;
      records_hold       <= 1'b1;
    end else begin
      dsp_reset_previous <= dsp_reset_seen;
      pass_busy          <= pass_busy_in;
      walk_done_previous <= walk_done_seen;

      if (reset_edge) begin
        limit_waiting <= 1'b1;
      end else if (limit_waiting && !pass_busy && !mirror_pending) begin
        limit_waiting <= 1'b0;
        limit_load    <= 1'b1;
      end else if (limit_ready) begin
        limit_load    <= 1'b0;
      end

      if (reset_edge)
        records_hold <= 1'b1;
      else if (walk_done_seen != walk_done_previous && !limit_waiting && !limit_load)
        records_hold <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Descriptor table, four integrations by sequence number modulo 4
  // --------------------------------------------------------------------------
  // The table is kept as two 16-bit halves so that the set ID and the flags,
  // which arrive at the open and at the close, share one word.
  logic [15:0] table_high [32];
  logic [15:0] table_low  [32];
  logic        write_high;
  logic        write_low;
  logic [4:0]  table_write_address;
  logic [31:0] table_write_data;
  logic        staged_high;
  logic        staged_low;
  logic [4:0]  staged_address;
  logic [31:0] staged_data;
  logic [4:0]  table_read_address;
  logic [31:0] table_read_data;

  logic        open_pending;
  logic [2:0]  open_step;
  logic        close_pending;
  logic        close_step;

  // The sequencer holds its open and close words until the next pulse, so
  // they are written one word a cycle, the close words first.
  always_comb begin
    write_high          = 1'b0;
    write_low           = 1'b0;
    table_write_address = {close_sequence[1:0], 3'(WORD_FRAMES)};
    table_write_data    = close_frames;
    if (close_pending) begin
      write_high = !close_step;
      write_low  = 1'b1;
      if (close_step) begin
        table_write_address = {close_sequence[1:0], 3'(WORD_SET_FLAGS)};
        table_write_data    = {16'h0000, close_flags};
      end
    end else if (open_pending) begin
      write_high = 1'b1;
      write_low  = open_step != 3'd3;
      case (open_step)
        3'd0:    begin table_write_address = {open_sequence[1:0], 3'(WORD_SEQUENCE)};  table_write_data = open_sequence;           end
        3'd1:    begin table_write_address = {open_sequence[1:0], 3'(WORD_SECONDS)};   table_write_data = open_seconds;            end
        3'd2:    begin table_write_address = {open_sequence[1:0], 3'(WORD_TICKS)};     table_write_data = open_ticks;              end
        3'd3:    begin table_write_address = {open_sequence[1:0], 3'(WORD_SET_FLAGS)}; table_write_data = {open_set_id, 16'h0000}; end
        default: begin table_write_address = {open_sequence[1:0], 3'(WORD_DELAYS)};    table_write_data = delays_in_header_order;  end
      endcase
    end
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      open_pending  <= 1'b0;
      open_step     <= '0;
      close_pending <= 1'b0;
      close_step    <= 1'b0;
    end else begin
      if (integration_close) begin
        close_pending <= 1'b1;
        close_step    <= 1'b0;
      end else if (close_pending) begin
        close_step <= 1'b1;
        if (close_step) close_pending <= 1'b0;
      end

      if (integration_open) begin
        open_pending <= 1'b1;
        open_step    <= '0;
      end else if (open_pending && !close_pending) begin
        open_step <= open_step + 1'b1;
        if (open_step == 3'd4) open_pending <= 1'b0;
      end
    end

  // The selected word is staged in flip-flops and written a cycle later,
  // because the select routed straight into the LUT RAM's write port limited
  // dsp_clk. Nothing reads a descriptor word within a cycle of its write.
  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      staged_high <= 1'b0;
      staged_low  <= 1'b0;
    end else begin
      staged_high <= write_high;
      staged_low  <= write_low;
    end

  always_ff @(posedge dsp_clk) begin
    staged_address <= table_write_address;
    staged_data    <= table_write_data;
  end

  // Words 6 and 7 of every slot are never written and stay zero
  initial
    for (int address = 0; address < 32; address++) begin
      table_high[address] = '0;
      table_low[address]  = '0;
    end

  always_ff @(posedge dsp_clk) begin
    if (staged_high) table_high[staged_address] <= staged_data[31:16];
    if (staged_low)  table_low[staged_address]  <= staged_data[15:0];
  end

  assign table_read_data = {table_high[table_read_address], table_low[table_read_address]};

  // --------------------------------------------------------------------------
  // Integrations closed and not yet retired
  // --------------------------------------------------------------------------
  logic [1:0] closed_count;
  logic [1:0] retire_slot;
  logic       retiring;

  assign retiring = bank_retired && closed_count != 2'd0;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      closed_count <= '0;
      retire_slot  <= '0;
    end else begin
      closed_count <= closed_count + 2'(integration_close) - 2'(retiring);
      if (integration_close && closed_count == 2'(retiring))
        retire_slot <= close_sequence[1:0];
      else if (retiring)
        retire_slot <= retire_slot + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Finished integrations waiting for the engine, oldest first
  // --------------------------------------------------------------------------
  // Each retirement coincides with the first write of the next integration,
  // which ends the one before it as overrun, so a third entry would always be
  // an overrun whose records could not be pushed (readout FIFO held in
  // reset). The oldest is then dropped, and the packetizer closes it as
  // aborted when a later record arrives.
  typedef enum logic [2:0] {
    E_IDLE,
    E_LAST,
    E_DESCRIPTOR,
    E_READ,
    E_CLOSE
  } engine_state_t;

  engine_state_t state;
  logic          take_ready;

  logic [1:0]    ready_count;
  logic [1:0]    ready_slot;
  logic [1:0]    ready_bank;
  logic [1:0]    ready_overrun;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      ready_count   <= '0;
      ready_slot    <= '0;
      ready_bank    <= '0;
      ready_overrun <= '0;
    end else begin
      logic [1:0] count;
      logic [1:0] slot;
      logic [1:0] bank;
      logic [1:0] overrun;

      count   = ready_count;
      slot    = ready_slot;
      bank    = ready_bank;
      overrun = ready_overrun;

      if (bank_write_start)
        for (int index = 0; index < 2; index++)
          if (2'(index) < count && bank[index] == bank_write_start_bank) overrun[index] = 1'b1;

      if (take_ready || (retiring && count == 2'd2)) begin
        count      = count - 1'b1;
        slot       = slot + 1'b1;
        bank[0]    = bank[1];
        overrun[0] = overrun[1];
        overrun[1] = 1'b0;
      end

      if (retiring) begin
        if (count == 2'd0) slot = retire_slot;
        bank[count[0]]    = bank_retired_bank;
        overrun[count[0]] = 1'b0;
        count             = count + 1'b1;
      end

      ready_count   <= count;
      ready_slot    <= slot;
      ready_bank    <= bank;
      ready_overrun <= overrun;
    end

  // --------------------------------------------------------------------------
  // Readout FIFO reset seen from dsp_clk
  // --------------------------------------------------------------------------
  logic fifo_reset_seen;
  logic fifo_reset_previous;
  logic fifo_reset_event;

  // The synchronizer is left out of the DSP reset, so a FIFO reset that
  // begins in the first cycle after the release is still an event
  sync_bit u_fifo_reset (
    .clk (dsp_clk), .rst (1'b0), .d (fifo_in_reset), .q (fifo_reset_seen)
  );

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) fifo_reset_previous <= 1'b1;
    else         fifo_reset_previous <= fifo_reset_seen;

  assign fifo_reset_event = fifo_reset_seen && !fifo_reset_previous;

  // --------------------------------------------------------------------------
  // Integration being read
  // --------------------------------------------------------------------------
  // The sequence numbers of closing records are read from the table, so an
  // integration whose table slot has been taken by a later one is closed by
  // the packetizer instead, when a later record arrives.
  logic                  current_active;
  logic [1:0]            current_slot;
  logic                  current_slot_valid;
  logic                  current_bank;
  logic [1:0]            current_ending;
  logic                  descriptor_committed;
  logic [4:0]            descriptor_index;
  logic [PACKET_W-1:0]   packets_pushed;
  logic                  last_valid;
  logic [1:0]            last_slot;
  logic                  reabort_last;

  logic                  overrun_event;
  logic                  current_reused;
  logic                  last_reused;

  assign overrun_event  = bank_write_start && current_active && current_ending == ENDING_NONE
                       && current_bank == bank_write_start_bank;

  // --------------------------------------------------------------------------
  // Bank reads and returns
  // --------------------------------------------------------------------------
  logic                   packet_open;
  logic [BIN_COUNT_W-1:0] bins_issued;
  logic [BIN_COUNT_W-1:0] bins_returned;
  logic                   issue_phase;
  logic [INDEX_W-1:0]     read_index;
  logic [3:0]             outstanding;
  logic                   ignoring;
  logic                   issue;
  logic                   issue_open;
  logic                   start_packet;
  logic                   returned;
  logic                   low_pending;
  logic [31:0]            low_word;
  logic                   cancel;

  // Room for a record is judged on the room of the cycle before, less one
  // entry for a write in that cycle.
  logic room_packet;
  logic room_descriptor;
  logic room_close;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      room_packet     <= 1'b0;
      room_descriptor <= 1'b0;
      room_close      <= 1'b0;
    end else begin
      room_packet     <= fifo_free > (FIFO_LOG2_DEPTH+1)'(PACKET_ENTRIES);
      room_descriptor <= fifo_free > (FIFO_LOG2_DEPTH+1)'(DESCRIPTOR_WORDS);
      room_close      <= fifo_free > (FIFO_LOG2_DEPTH+1)'(1);
    end

  assign cancel       = (state == E_READ && (overrun_event || fifo_reset_event))
                     || (fifo_reset_event && current_active);
  assign start_packet = state == E_READ && !packet_open && !cancel && !ignoring && outstanding == '0
                     && current_ending == ENDING_NONE && room_packet;
  // read_index steps on issue_open, which leaves out the cancel: a cancel
  // ends the integration's readout, and read_index is cleared before the next
  // one, so the step it may take in the cancel cycle is never read (asserted
  // below). Its enable then comes from flip-flops alone.
  assign issue_open   = packet_open && !issue_phase && bins_issued != BIN_COUNT_W'(PACKET_BINS);
  assign issue        = issue_open && !cancel;
  assign returned     = read_valid && outstanding != '0 && !ignoring;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      read_en     <= 1'b0;
      outstanding <= '0;
      ignoring    <= 1'b0;
    end else begin
      read_en     <= issue;
      outstanding <= outstanding + 4'(issue) - 4'(read_valid && outstanding != '0);
      if (cancel && outstanding != '0)
        ignoring <= 1'b1;
      else if (outstanding == 4'(read_valid))
        ignoring <= 1'b0;
    end

  always_ff @(posedge dsp_clk) begin
    read_bank     <= current_bank;
    read_spectrum <= read_index[INDEX_W-1 -: 3];
    read_bin      <= BIN_W'(read_index[LOG2_BINS-1:0]);
  end

  // --------------------------------------------------------------------------
  // FIFO write multiplexer
  // --------------------------------------------------------------------------
  logic [63:0] word;
  logic        slot_usable;
  logic        engine_counts;
  logic [31:0] count_word;
  logic        count_word_valid;

  assign word = {{(64-ACC_W){read_data[ACC_W-1]}}, read_data};

  // Descriptor table words 6 and 7 are never written and read zero, so the
  // count words take them while they pass.
  logic [2:0]  descriptor_word;
  logic [31:0] descriptor_data;

  assign descriptor_word    = {descriptor_index[2] | descriptor_index[3] | descriptor_index[4],
                               descriptor_index[1] | descriptor_index[3] | descriptor_index[4], descriptor_index[0]};
  assign table_read_address = {state == E_LAST ? last_slot : current_slot,
                               state == E_DESCRIPTOR ? descriptor_word : 3'(WORD_SEQUENCE)};
  assign engine_counts      = state == E_DESCRIPTOR && descriptor_index >= 5'(WORD_COUNT_0);
  assign descriptor_data    = table_read_data | count_word;
  assign slot_usable        = state == E_LAST ? last_valid && !last_reused
                                              : current_slot_valid && !current_reused;

  always_comb begin
    fifo_write   = 1'b0;
    fifo_commit  = 1'b0;
    fifo_discard = 1'b0;

    case (state)
      E_LAST:       fifo_data = {CLASS_CLOSE, ENDING_ABORTED, descriptor_data};
      E_DESCRIPTOR: fifo_data = {CLASS_DESCRIPTOR, 2'b00, descriptor_data};
      E_CLOSE:      fifo_data = {CLASS_CLOSE, current_ending, descriptor_data};
      default:      fifo_data = {CLASS_DATA, 2'b00, low_pending ? low_word : word[63:32]};
    endcase

    case (state)
      E_LAST, E_CLOSE:
        if (!fifo_reset_event && slot_usable && room_close) begin
          fifo_write  = 1'b1;
          fifo_commit = 1'b1;
        end

      E_DESCRIPTOR:
        if (!slot_usable) begin
          fifo_discard = 1'b1;
        end else if (!fifo_reset_event && (!engine_counts || count_word_valid)
                     && (descriptor_index != '0 || room_descriptor)) begin
          fifo_write  = 1'b1;
          fifo_commit = descriptor_index == 5'(DESCRIPTOR_WORDS - 1);
        end

      E_READ:
        if (overrun_event) begin
          fifo_discard = 1'b1;
        end else if (!fifo_reset_event && (low_pending || returned)) begin
          fifo_write  = 1'b1;
          fifo_commit = low_pending && bins_returned == BIN_COUNT_W'(PACKET_BINS);
        end

      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Count words from the sequencer's totals table
  // --------------------------------------------------------------------------
  // Count word k of an integration is field k of its slot, the low five bits
  // of its sequence number, in the sequencer's table. The table reads the
  // address in every cycle in which no pass reads and returns the word two
  // cycles later with count_read_valid_in, so the address is held until a
  // word has come back for it: a word counts only when read from the third
  // cycle after the address moved. It is registered on arrival and is zero
  // unless it is to be taken, so it joins the descriptor words by an OR.
  logic [2:0]  count_slot_high;
  logic [1:0]  count_wait;
  logic        count_wanted;

  assign count_read_address = {count_slot_high, current_slot,
                               descriptor_index[COUNT_ADDRESS_W-1:0] - COUNT_ADDRESS_W'(WORD_COUNT_0)};
  assign count_wanted       = count_read_valid_in && engine_counts && count_wait == 2'd0 && !count_word_valid
                           && slot_usable && !fifo_reset_event;

  always_ff @(posedge dsp_clk) begin
    count_word       <= count_wanted ? count_read_data_in : '0;
    count_word_valid <= count_wanted;
  end

  // Each descriptor word moves the count address, and the word of the new
  // address is read from two cycles on. The slot's upper bits come with the
  // sequence number, descriptor word 0.
  always_ff @(posedge dsp_clk)
    if (state == E_DESCRIPTOR && fifo_write && descriptor_index == '0) count_slot_high <= table_read_data[4:2];

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst)                                count_wait <= '0;
    else if (state == E_DESCRIPTOR && fifo_write) count_wait <= 2'd2;
    else if (count_wait != 2'd0)                count_wait <= count_wait - 1'b1;

  // --------------------------------------------------------------------------
  // Engine sequence
  // --------------------------------------------------------------------------
  assign take_ready = state == E_IDLE && !reabort_last && !fifo_reset_event && ready_count != '0;

  // Slot reuse
  // An opening record reuses the table slot of the integration four before
  // it. The match is formed from the record as it arrives, against the slots
  // the engine will hold in the next cycle, so that the engine sees it with
  // the registered record and its write decisions start from flip-flops.
  logic [1:0] current_slot_next;
  logic [1:0] last_slot_next;

  assign current_slot_next = take_ready ? ready_slot : current_slot;
  assign last_slot_next    = (state == E_CLOSE && fifo_write) ? current_slot : last_slot;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      current_reused <= 1'b0;
      last_reused    <= 1'b0;
    end else begin
      current_reused <= integration_open_in && open_sequence_in[1:0] == current_slot_next;
      last_reused    <= integration_open_in && open_sequence_in[1:0] == last_slot_next;
    end

`ifndef SYNTHESIS
  // Checked only after a reset has been seen, as the registers start random
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;

  always_ff @(posedge dsp_clk)
    if (dsp_rst) reset_seen <= 1'b1;

  always_ff @(posedge dsp_clk)
    if (!dsp_rst && reset_seen)
      assert (current_reused == (integration_open && open_sequence[1:0] == current_slot)
              && last_reused == (integration_open && open_sequence[1:0] == last_slot))
        else $error("readout_engine: registered slot reuse differs from the record's slot match");

  // read_index against the index stepped only on issue, equal whenever a
  // read is issued
  logic [INDEX_W-1:0] read_index_issued;

  always_ff @(posedge dsp_clk)
    if (dsp_rst)         read_index_issued <= '0;
    else if (take_ready) read_index_issued <= '0;
    else if (issue)      read_index_issued <= read_index_issued + 1'b1;

  always_ff @(posedge dsp_clk)
    if (!dsp_rst && reset_seen && issue)
      assert (read_index == read_index_issued)
        else $error("readout_engine: read index stepped in a cancelled cycle is read");

  // A count word is nonzero only while it is to be taken
  always_ff @(posedge dsp_clk)
    if (!dsp_rst && reset_seen)
      assert (count_word == '0 || (count_word_valid && engine_counts))
        else $error("readout_engine: count word outside its descriptor step");
  // verilator lint_on PROCASSINIT
  // verilator lint_on SYNCASYNCNET
`endif

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      state                <= E_IDLE;
      current_active       <= 1'b0;
      current_slot         <= '0;
      current_slot_valid   <= 1'b0;
      current_bank         <= 1'b0;
      current_ending       <= ENDING_NONE;
      descriptor_committed <= 1'b0;
      descriptor_index     <= '0;
      packets_pushed       <= '0;
      last_valid           <= 1'b0;
      last_slot            <= '0;
      reabort_last         <= 1'b0;
      packet_open          <= 1'b0;
      bins_issued          <= '0;
      bins_returned        <= '0;
      issue_phase          <= 1'b0;
      read_index           <= '0;
      low_pending          <= 1'b0;
      low_word             <= '0;
    end else begin

      // bank reads
      if (start_packet) begin
        packet_open   <= 1'b1;
        bins_issued   <= '0;
        bins_returned <= '0;
        issue_phase   <= 1'b0;
      end else if (issue) begin
        bins_issued <= bins_issued + 1'b1;
        issue_phase <= 1'b1;
      end else begin
        issue_phase <= 1'b0;
      end
      if (issue_open) read_index <= read_index + 1'b1;

      low_pending <= 1'b0;
      if (returned && state == E_READ && !cancel) begin
        low_pending   <= 1'b1;
        low_word      <= word[31:0];
        bins_returned <= bins_returned + 1'b1;
      end

      if (current_reused && current_active) current_slot_valid <= 1'b0;
      if (last_reused)                      last_valid         <= 1'b0;
      if (overrun_event)                    current_ending     <= ENDING_OVERRUN;

      // a readout FIFO reset first, then the step of the current state
      if (fifo_reset_event) begin
        reabort_last <= last_valid;
        packet_open  <= 1'b0;
        low_pending  <= 1'b0;
        if (current_active) begin
          if (descriptor_committed) current_ending <= ENDING_ABORTED;
          descriptor_index <= '0;
          state            <= last_valid ? E_LAST : E_DESCRIPTOR;
        end else begin
          state <= last_valid ? E_LAST : E_IDLE;
        end

      end else begin
        case (state)
          E_IDLE:
            if (reabort_last) begin
              state <= E_LAST;
            end else if (take_ready) begin
              current_active       <= 1'b1;
              current_slot         <= ready_slot;
              current_slot_valid   <= 1'b1;
              current_bank         <= ready_bank[0];
              current_ending       <= ready_overrun[0] ? ENDING_OVERRUN : ENDING_NONE;
              descriptor_committed <= 1'b0;
              descriptor_index     <= '0;
              packets_pushed       <= '0;
              read_index           <= '0;
              state                <= E_DESCRIPTOR;
            end

          E_LAST:
            if (fifo_write || !slot_usable) begin
              reabort_last <= 1'b0;
              state        <= current_active ? E_DESCRIPTOR : E_IDLE;
            end

          E_DESCRIPTOR:
            if (!slot_usable) begin
              current_active <= 1'b0;
              state          <= E_IDLE;
            end else if (fifo_write) begin
              descriptor_index <= descriptor_index + 1'b1;
              if (fifo_commit) begin
                descriptor_committed <= 1'b1;
                state <= (current_ending != ENDING_NONE || overrun_event) ? E_CLOSE : E_READ;
              end
            end

          E_READ:
            if (overrun_event) begin
              packet_open <= 1'b0;
              state       <= E_CLOSE;
            end else if (fifo_commit) begin
              packet_open    <= 1'b0;
              packets_pushed <= packets_pushed + 1'b1;
              if (packets_pushed == PACKET_W'(PACKETS - 1)) begin
                current_ending <= ENDING_COMPLETE;
                state          <= E_CLOSE;
              end
            end

          E_CLOSE:
            if (!slot_usable) begin
              current_active <= 1'b0;
              state          <= E_IDLE;
            end else if (fifo_write) begin
              last_valid     <= 1'b1;
              last_slot      <= current_slot;
              current_active <= 1'b0;
              state          <= E_IDLE;
            end

          default:
            state <= E_IDLE;
        endcase
      end
    end

endmodule
