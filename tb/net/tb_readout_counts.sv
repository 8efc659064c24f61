// ============================================================================
// tb_readout_counts.sv : closing-header counts at DSP resets and outages
// ============================================================================

module tb_readout_counts;
  import ssb_pkg::*;
  import readout_pkg::*;

  localparam int LOG2_BINS     = 4;
  localparam int BINS          = 1 << LOG2_BINS;
  localparam int PACKETS       = packets_per_integration(LOG2_BINS);
  localparam int DATA_BYTES    = HEADER_BYTES + 8 * packet_bins(LOG2_BINS);
  localparam int FIELDS        = 15;
  localparam int CLOSING_BYTES = HEADER_BYTES + 4 * FIELDS;
  localparam int PIPELINE      = 100;
  localparam int READ_DELAY    = 10;
  localparam int NUMBERS       = 256;
  localparam int RESET_OFFSET  = 40;

  // Sequencer timing. Windows of 16 cycles and frames of 64 follow each
  // boundary, and every period is whole frames, so the closing pass of a
  // boundary is the pass of its window. A pass reads one field a cycle from
  // the cycle after it starts and writes each PASS_DELAY cycles after its
  // read. The closing record follows the last write of the closing pass, and
  // the opening record follows it.
  localparam int WINDOW      = 16;
  localparam int FRAME       = 64;
  localparam int PERIOD      = 47 * FRAME;
  localparam int SLOTS       = 32;
  parameter  int PASS_DELAY  = 3;
  parameter  int READ_LATENCY = 1;
  localparam int CLOSE_CYCLE = FIELDS + PASS_DELAY + 2;
  localparam int OPEN_CYCLE  = CLOSE_CYCLE + 2;

  typedef byte unsigned bytes_t [$];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // The resets rise just after time zero, so their asynchronous edges act
  // before the first clock edge
  logic dsp_clk         = 1'b0;
  logic sys_clk         = 1'b0;
  logic ctrl_clk        = 1'b0;
  logic dsp_request     = 1'b0;
  logic sys_rst         = 1'b0;
  bit   sys_clk_stopped = 1'b0;

  initial begin
    #0.5;
    dsp_request = 1'b1;
    sys_rst     = 1'b1;
  end

  // A stopped sys_clk ends its high phase and stays low
  always #4.000 dsp_clk = ~dsp_clk;
  always #10.000 ctrl_clk = ~ctrl_clk;
  initial begin
    #2.1;
    forever #4.004 if (!sys_clk_stopped || sys_clk) sys_clk = ~sys_clk;
  end

  // reset_control gives the power-on reset and the DSP reset, whose
  // synchronizer also takes the readout's records_hold. A DSP reset request
  // acts through the PLL A lock input, which reaches the synchronizer
  // without a stretch, so a request can start and end at any time.
  logic                          power_on_rst;
  logic                          dsp_rst;
  logic                          records_hold;
  logic                          unused_ctrl_rst;
  logic                          unused_solver_rst;
  logic                          unused_sys_rst;
  logic                          unused_rx_rst;
  logic [INPUTS-1:0]             unused_cap_rst;
  logic [INPUTS-1:0]             unused_capture_request;
  logic                          unused_window_end;
  logic [system_pkg::DOMAINS-1:0] unused_in_reset;
  logic [system_pkg::DOMAINS-1:0] unused_clock_present;

  reset_control #(.POR_LOG2(4)) u_reset_control (
    .ctrl_clk        (ctrl_clk),
    .dsp_clk         (dsp_clk),
    .solver_clk      (dsp_clk),
    .sys_clk         (sys_clk),
    .rx_clk          (sys_clk),
    .cap_clk         ({INPUTS{dsp_clk}}),
    .ref_locked      (!dsp_request),
    .sys_locked      (1'b1),
    .records_hold    (records_hold === 1'b1),
    .command         ('0),
    .power_on_rst    (power_on_rst),
    .ctrl_rst        (unused_ctrl_rst),
    .dsp_rst         (dsp_rst),
    .solver_rst      (unused_solver_rst),
    .sys_rst         (unused_sys_rst),
    .rx_rst          (unused_rx_rst),
    .cap_rst         (unused_cap_rst),
    .capture_request (unused_capture_request),
    .window_end      (unused_window_end),
    .in_reset        (unused_in_reset),
    .clock_present   (unused_clock_present)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  // The record strobes fall at once with a DSP reset, as the sequencer's do,
  // and the record data have no reset
  logic               open_strobe  = 1'b0;
  logic               close_strobe = 1'b0;
  logic               integration_open;
  logic               integration_close;
  logic [31:0]        open_sequence     = '0;
  logic [31:0]        open_seconds      = '0;
  logic [31:0]        open_ticks        = '0;
  logic [15:0]        open_set_id       = '0;
  logic [31:0]        open_delays       = '0;
  logic [31:0]        close_sequence    = '0;
  logic [31:0]        close_frames      = '0;
  logic [15:0]        close_flags       = '0;

  assign integration_open  = open_strobe && !dsp_rst;
  assign integration_close = close_strobe && !dsp_rst;

  logic [8:0]         count_read_address;
  logic [31:0]        count_read_data  = '0;
  logic               count_read_valid = 1'b0;
  logic               mirror_write     = 1'b0;
  logic [8:0]         mirror_address   = '0;
  logic [31:0]        mirror_data      = '0;
  logic               pass_busy        = 1'b0;

  logic               bank_retired          = 1'b0;
  logic               bank_retired_bank     = 1'b0;
  logic               bank_write_start      = 1'b0;
  logic               bank_write_start_bank = 1'b0;
  logic               read_en;
  logic               read_bank;
  logic [2:0]         read_spectrum;
  logic [BIN_W-1:0]   read_bin;
  logic [ACC_W-1:0]   read_data  = '0;
  logic               read_valid = 1'b0;

  logic               stream_valid;
  logic [7:0]         stream_data;
  logic               stream_last;
  logic [15:0]        stream_length;
  logic               stream_ready = 1'b0;
  logic               stream_done  = 1'b0;
  logic               event_packet_sent;
  logic               event_overrun;
  logic               event_aborted;
  logic               event_dropped;

  readout_unit #(.LOG2_BINS(LOG2_BINS)) u_dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors;
  int    checks;
  int    cases;
  int    case_start_errors;
  int    case_start_checks;
  string case_name = "power-up";

  // The first errors of every case are shown, so one case cannot hide another
  function automatic void error(string message);
    errors++;
    if (errors <= 40 || errors - case_start_errors <= 4)
      $display("ERROR at %0.1f ns, %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void start_case(string name);
    case_name         = name;
    case_start_errors = errors;
    case_start_checks = checks;
  endfunction

  function automatic void end_case();
    string verdict;
    cases++;
    verdict = "case";
    if (errors != case_start_errors) verdict = "FAIL case";
    $display("%s %s: %0d checks, %0d errors", verdict, case_name, checks - case_start_checks,
             errors - case_start_errors);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  // ==========================================================================
  // Integrations
  // ==========================================================================
  // Every field of integration k follows from k, so a header can be checked
  // from its sequence number alone. The counts include the largest
  // saturation count and zero flag counts where the flag is clear.
  function automatic logic [31:0] seconds_of(int k);  return 32'(2000 + k);                  endfunction
  function automatic logic [31:0] ticks_of(int k);    return 32'(77_000 + 1013 * k);         endfunction
  function automatic logic [15:0] set_id_of(int k);   return 16'(16'h0B00 + k);              endfunction
  function automatic logic [31:0] frames_of(int k);   return 32'(122 + k);                   endfunction
  function automatic logic [15:0] flags_of(int k);    return 16'((k * 53 + 9) & 11'h7FF);    endfunction
  function automatic logic [31:0] delays_of(int k);   return {8'(k + 23), 8'(k + 22), 8'(k + 21), 8'(k + 20)};
  endfunction

  function automatic logic [31:0] count_of(int k, int field);
    if (field >= INPUTS) return flags_of(k)[field - INPUTS] ? 32'(k + field) : '0;
    if (field == k % INPUTS) return 32'd2_499_999_744;
    return 32'(k * 100_003 + field * 7 + 1);
  endfunction

  // Running totals before the closing pass, which no header may carry. The
  // top nibble is above every count_of value.
  function automatic logic [31:0] partial_of(int k, int field, int window);
    return {4'hF, 8'(k), 4'(field), 16'(window)};
  endfunction

  function automatic logic [ACC_W-1:0] sum_of(int k, int spectrum, int bin);
    return ACC_W'(k * 65_537 + spectrum * 257 + bin);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer, dsp_clk: totals table, passes and engine read port
  // --------------------------------------------------------------------------
  // The model runs at the rising edge and drives the cycle after it, as
  // flip-flops would. A boundary, asked for during a cycle, starts the
  // closing pass at that cycle's edge unless the DSP reset is asserted, and
  // every 16 cycles after it a window pass of the open integration starts,
  // every fourth with the flag fields. A pass runs whole through a DSP
  // reset, and none starts in one. Every table write is copied to the mirror
  // port, and the engine reads the table in every cycle in which no pass
  // reads it.
  typedef struct {
    int          address;
    logic [31:0] data;
    bit          closing;
    int          due;
  } table_step_t;

  logic [31:0] totals [SLOTS * 16];
  table_step_t pass_reads  [$];
  table_step_t pass_writes [$];
  int          dsp_cycle;
  bit          pass_reading;

  bit          boundary_asked;
  int          boundary_k;
  bit          boundary_first;
  bit          seq_open;
  int          seq_k;
  int          seq_since;
  bit          closing_written;
  bit          stray_writes;
  realtime     last_mirror_write = -1000.0;

  logic [31:0] read_stage_data  [READ_LATENCY];
  bit          read_stage_valid [READ_LATENCY];

  // +stray_mirror_writes writes an unused mirror word in every cycle of a
  // walk once its first mirror read has been seen, to show that the check
  // on mirror reads fails
  bit stray_armed;

  initial stray_writes = $test$plusargs("stray_mirror_writes");

  always @(posedge sys_clk) stray_armed <= stray_writes && records_hold === 1'b1 && (stray_armed || u_dut.mirror_read === 1'b1);

  function automatic void start_pass(int k, int fields, bit final_pass, int window);
    for (int field = 0; field < fields; field++)
      pass_reads.push_back('{address: (k % SLOTS) * 16 + field,
                             data: final_pass ? count_of(k, field) : partial_of(k, field, window),
                             closing: final_pass && field == fields - 1, due: 0});
  endfunction

  always @(posedge dsp_clk) begin
    table_step_t step;
    dsp_cycle++;

    // Passes
    if (dsp_rst) seq_open = 1'b0;
    if (boundary_asked) begin
      boundary_asked = 1'b0;
      if (!dsp_rst) begin
        if (!boundary_first) start_pass(boundary_k - 1, FIELDS, 1'b1, 0);
        seq_open  = 1'b1;
        seq_k     = boundary_k;
        seq_since = 0;
      end
    end else if (seq_open) begin
      seq_since++;
      if (seq_since % WINDOW == 0)
        start_pass(seq_k, seq_since % FRAME == 0 ? FIELDS : INPUTS, 1'b0, seq_since / WINDOW);
    end

    pass_reading = pass_reads.size() != 0;
    if (pass_reading) begin
      step     = pass_reads.pop_front();
      step.due = dsp_cycle + PASS_DELAY;
      pass_writes.push_back(step);
    end

    mirror_write <= 1'b0;
    if (pass_writes.size() != 0 && pass_writes[0].due == dsp_cycle + 1) begin
      step = pass_writes.pop_front();
      totals[step.address] = step.data;
      mirror_write   <= 1'b1;
      mirror_address <= 9'(step.address);
      mirror_data    <= step.data;
      last_mirror_write = $realtime + 8.0;
      if (step.closing) closing_written = 1'b1;
    end else if (stray_armed && records_hold) begin
      mirror_write   <= 1'b1;
      mirror_address <= 9'h1FF;
      mirror_data    <= 32'hDEAD_0000 | 32'(dsp_cycle);
      last_mirror_write = $realtime + 8.0;
    end
    pass_busy <= pass_reading || pass_writes.size() != 0;

    // Engine port: the address of this edge, returned READ_LATENCY edges
    // later with its strobe when no pass read the table in the cycle
    read_stage_valid[0] = !pass_reading;
    read_stage_data[0]  = totals[count_read_address];
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_stage_valid[stage] = read_stage_valid[stage - 1];
      read_stage_data[stage]  = read_stage_data[stage - 1];
    end
    count_read_valid <= read_stage_valid[READ_LATENCY - 1];
    count_read_data  <= read_stage_valid[READ_LATENCY - 1] ? read_stage_data[READ_LATENCY - 1]
                                                           : 32'hBAD0_0000 | 32'(dsp_cycle % 65536);
  end

  // --------------------------------------------------------------------------
  // Sequencer records
  // --------------------------------------------------------------------------
  // A boundary is followed by the closing pass of the integration it closes,
  // the closing record after the pass's last write and the opening record of
  // the next. A reset can start in any of those cycles, in the first half of
  // the cycle or just after the rising edge that ends the cycle before.
  int bank_holds [2];

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  task automatic drive_record(int k, bit closes, int offset);
    open_strobe  = 1'b0;
    close_strobe = 1'b0;
    if (closes && offset == CLOSE_CYCLE) begin
      if (!closing_written) error("testbench: a closing record before the last write of its pass");
      close_strobe   = 1'b1;
      close_sequence = 32'(k - 1);
      close_frames   = frames_of(k - 1);
      close_flags    = flags_of(k - 1);
    end
    if (offset == OPEN_CYCLE) begin
      open_strobe   = 1'b1;
      open_sequence = 32'(k);
      open_seconds  = seconds_of(k);
      open_ticks    = ticks_of(k);
      open_set_id   = set_id_of(k);
      open_delays   = delays_of(k);
    end
  endtask

  task automatic bank_events(int k, bit retire);
    @(negedge dsp_clk);
    bank_write_start      = 1'b1;
    bank_write_start_bank = 1'(k);
    bank_retired          = retire;
    bank_retired_bank     = 1'(k - 1);
    bank_holds[k % 2]     = k;
    @(negedge dsp_clk);
    bank_write_start = 1'b0;
    bank_retired     = 1'b0;
  endtask

  // Boundary opening k, closing k - 1 unless first. With reset_offset set, a
  // DSP reset starts in that cycle after the boundary, early or late, and
  // stays when the task ends. The boundary cycle is the one before offset 1.
  task automatic boundary(int k, bit first, int reset_offset = -1, bit late = 1'b0);
    boundary_asked  = 1'b1;
    boundary_k      = k;
    boundary_first  = first;
    closing_written = 1'b0;
    for (int offset = 1; offset <= PIPELINE; offset++) begin
      if (offset == reset_offset && late) begin
        @(posedge dsp_clk);
        #0.1 dsp_request = 1'b1;
      end
      @(negedge dsp_clk);
      if (offset == reset_offset) dsp_request = 1'b1;
      drive_record(k, !first, offset);
      if (dsp_request) break;
    end
    open_strobe  = 1'b0;
    close_strobe = 1'b0;
    if (!dsp_request) bank_events(k, !first);
  endtask

  // Bank read port, a fixed latency
  logic             read_pipe_valid [READ_DELAY];
  logic [ACC_W-1:0] read_pipe_data  [READ_DELAY];

  initial foreach (read_pipe_valid[stage]) read_pipe_valid[stage] = 1'b0;

  always @(posedge dsp_clk) begin
    for (int stage = READ_DELAY - 1; stage > 0; stage--) begin
      read_pipe_valid[stage] <= read_pipe_valid[stage - 1];
      read_pipe_data[stage]  <= read_pipe_data[stage - 1];
    end
    read_pipe_valid[0] <= read_en && !dsp_rst;
    read_pipe_data[0]  <= sum_of(bank_holds[read_bank], int'(read_spectrum), int'(read_bin));
    read_valid         <= read_pipe_valid[READ_DELAY - 1] && !dsp_rst;
    read_data          <= read_pipe_data[READ_DELAY - 1];
  end

  // ==========================================================================
  // MAC, sys_clk
  // ==========================================================================
  // Ready a few cycles after a packet starts, a byte every cycle, and the
  // end of the frame reported a few cycles after its last byte. A stalled
  // link starts no packet. A sys reset drops the frame in hand, whose bytes
  // are kept for comparison with the packet sent again.
  localparam int MAC_WAIT = 6;

  bytes_t mac_bytes;
  int     mac_wait;
  bit     mac_busy;
  int     mac_length;
  bit     mac_stall;
  bytes_t mac_cut;
  int     mac_cuts;
  int     closing_begun = -1;

  always @(posedge sys_clk) begin
    stream_done <= 1'b0;
    if (sys_rst) begin
      if (mac_busy) begin
        mac_cut = mac_bytes;
        mac_cuts++;
      end
      mac_busy = 1'b0;
      stream_ready <= 1'b0;
    end else if (!mac_busy && stream_valid && !mac_stall) begin
      mac_busy   = 1'b1;
      mac_wait   = MAC_WAIT;
      mac_length = int'(stream_length);
      mac_bytes  = {};
    end else if (mac_busy && !stream_ready && mac_bytes.size() == 0) begin
      if (--mac_wait == 0) stream_ready <= 1'b1;
    end else if (mac_busy && stream_ready) begin
      if (stream_valid) begin
        mac_bytes.push_back(stream_data);
        if (mac_length == CLOSING_BYTES && mac_bytes.size() == 8 && int'(word_at(mac_bytes, 4)) > closing_begun)
          closing_begun = int'(word_at(mac_bytes, 4));
        if (stream_last) begin
          stream_ready <= 1'b0;
          mac_wait = MAC_WAIT;
        end
      end
    end else if (mac_busy) begin
      if (--mac_wait == 0) begin
        stream_done <= 1'b1;
        packet_sent(mac_bytes, mac_length);
        mac_busy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================
  typedef enum int {FIELDS_ALL, FIELDS_CLOSED_RECORD, FIELDS_OPEN_RECORD, FIELDS_NONE} source_t;

  typedef struct packed {
    logic [15:0] magic;
    logic [7:0]  kind;
    logic [7:0]  index;
    logic [31:0] number;
    logic [31:0] seconds;
    logic [31:0] ticks;
    logic [31:0] frames;
    logic [15:0] set_id;
    logic [15:0] flags;
    logic [15:0] first_bin;
    logic [15:0] bin_count;
    logic [31:0] delays;
  } header_t;

  typedef logic [31:0] counts_t [FIELDS];

  logic [1:0] expect_kind   [NUMBERS];
  source_t    expect_source [NUMBERS];
  bit         expect_known  [NUMBERS];
  bit         overrun_allowed [NUMBERS];
  bit         ending_free   [NUMBERS];
  bytes_t     closing_bytes [NUMBERS];
  int         overrun_sent;
  int         data_sent     [NUMBERS];
  int         closes_sent   [NUMBERS];
  int         last_closed = -1;
  int         aborted_sent;

  function automatic void expect_close(int k, logic [1:0] kind, source_t source);
    expect_kind[k]   = kind;
    expect_source[k] = source;
    expect_known[k]  = 1'b1;
    ending_free[k]   = 1'b0;
  endfunction

  // An integration that opened while the sys side was out may close
  // complete, overrun or aborted. An aborted header then carries every
  // field, when the packetizer held its descriptor, or none, when the
  // descriptor was discarded because the integration four later took its
  // slot (Interface Specification, section 3.3).
  function automatic void expect_any_close(int k);
    expect_known[k] = 1'b1;
    ending_free[k]  = 1'b1;
  endfunction

  function automatic logic [31:0] word_at(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic header_t header_of(bytes_t data);
    return '{magic: {data[0], data[1]}, kind: data[2], index: data[3], number: word_at(data, 4),
             seconds: word_at(data, 8), ticks: word_at(data, 12), frames: word_at(data, 16),
             set_id: {data[20], data[21]}, flags: {data[22], data[23]}, first_bin: {data[24], data[25]},
             bin_count: {data[26], data[27]}, delays: {data[31], data[30], data[29], data[28]}};
  endfunction

  function automatic string header_text(header_t header);
    return $sformatf("type %0d index %0d seq %0d seconds %0d ticks %0d frames %0d set %04h flags %04h delays %08h",
                     header.kind, header.index, header.number, header.seconds, header.ticks, header.frames,
                     header.set_id, header.flags, header.delays);
  endfunction

  // Header fields and counts by their source (Interface Specification,
  // section 3.3, aborted closing headers)
  function automatic header_t expected_header(int k, logic [7:0] kind, int index, source_t source);
    header_t header;
    header = '{magic: STREAM_MAGIC, kind: kind, index: 8'(index), number: 32'(k), default: '0};
    if (source != FIELDS_NONE) begin
      header.seconds = seconds_of(k);
      header.ticks   = ticks_of(k);
      header.set_id  = set_id_of(k);
      header.delays  = delays_of(k);
    end
    if (source == FIELDS_ALL || source == FIELDS_CLOSED_RECORD) begin
      header.frames = frames_of(k);
      header.flags  = flags_of(k);
    end
    if (kind == 8'(ENDING_ABORTED)) header.flags[FLAG_ABORTED] = 1'b1;
    if (kind == 8'(ENDING_OVERRUN)) header.flags[FLAG_OVERRUN] = 1'b1;
    return header;
  endfunction

  function automatic logic [31:0] expected_count(int k, int field, source_t source);
    return source == FIELDS_ALL || source == FIELDS_CLOSED_RECORD ? count_of(k, field) : '0;
  endfunction

  task automatic packet_sent(bytes_t data, int length);
    header_t header;
    header_t expected;
    int      k;
    check(data.size() == length, $sformatf("packet of %0d bytes with stream_length %0d", data.size(), length));
    if (data.size() < HEADER_BYTES) begin
      error($sformatf("packet of %0d bytes", data.size()));
      return;
    end
    header = header_of(data);
    k      = int'(header.number);
    if (k < 0 || k >= NUMBERS) begin
      error($sformatf("packet of sequence number %0d", k));
      return;
    end

    // Data packets
    if (header.kind == 8'd0) begin
      check(data.size() == DATA_BYTES, $sformatf("data packet of %0d bytes", data.size()));
      check(closes_sent[k] == 0 && int'(header.index) == data_sent[k],
            $sformatf("data packet %0d of %0d after %0d others and %0d closing headers", header.index, k,
                      data_sent[k], closes_sent[k]));
      expected = expected_header(k, 8'd0, data_sent[k], FIELDS_ALL);
      expected.bin_count = 16'(BINS);
      check(header == expected, $sformatf("data packet: %s, expected %s", header_text(header),
                                          header_text(expected)));
      if (data.size() == DATA_BYTES)
        for (int bin = 0; bin < BINS; bin++) begin
          logic [63:0] word;
          word = {word_at(data, HEADER_BYTES + 8 * bin), word_at(data, HEADER_BYTES + 8 * bin + 4)};
          check(word == 64'(signed'(sum_of(k, int'(header.index), bin))),
                $sformatf("integration %0d packet %0d bin %0d: %016h", k, header.index, bin, word));
        end
      data_sent[k]++;
      return;
    end

    // Closing headers: in order, once each, after their data, with the
    // fields and counts of one record
    check(data.size() == CLOSING_BYTES, $sformatf("closing header of %0d bytes", data.size()));
    check(k == last_closed + 1, $sformatf("closing header of %0d after that of %0d", k, last_closed));
    check(closes_sent[k] == 0, $sformatf("second closing header of %0d", k));
    closes_sent[k]++;
    last_closed      = k;
    closing_bytes[k] = data;
    if ($test$plusargs("headers"))
      $display("%0.1f ns, %s: %s, counts %0d %0d .. %0d", $realtime, case_name, header_text(header),
               word_at(data, HEADER_BYTES), word_at(data, HEADER_BYTES + 4), word_at(data, CLOSING_BYTES - 4));
    if (header.kind == 8'(ENDING_ABORTED)) aborted_sent++;
    if (header.kind == 8'(ENDING_OVERRUN)) overrun_sent++;
    if (overrun_allowed[k] && header.kind == 8'(ENDING_OVERRUN)) expect_kind[k] = ENDING_OVERRUN;
    if (ending_free[k]) begin
      expect_kind[k]   = 2'(header.kind);
      expect_source[k] = header.kind == 8'(ENDING_ABORTED) && header.seconds == '0 ? FIELDS_NONE : FIELDS_ALL;
    end
    if (header.kind == 8'(ENDING_COMPLETE))
      check(data_sent[k] == PACKETS, $sformatf("complete closing header of %0d after %0d data packets", k,
                                               data_sent[k]));
    if (!expect_known[k]) begin
      error($sformatf("closing header of %0d, which the case did not plan: %s", k, header_text(header)));
      return;
    end
    expected = expected_header(k, 8'(expect_kind[k]), data_sent[k], expect_source[k]);
    check(header == expected, $sformatf("closing header: %s, expected %s", header_text(header),
                                        header_text(expected)));
    if (data.size() == CLOSING_BYTES)
      for (int field = 0; field < FIELDS; field++)
        check(word_at(data, HEADER_BYTES + 4 * field) == expected_count(k, field, expect_source[k]),
              $sformatf("closing header of %0d (%s): count %0d is %0d, expected %0d", k, expect_source[k].name(),
                        field, word_at(data, HEADER_BYTES + 4 * field),
                        expected_count(k, field, expect_source[k])));
  endtask

  int aborted_events;
  int overrun_events;

  always @(posedge sys_clk) if (!power_on_rst) begin
    if (event_aborted) aborted_events++;
    if (event_overrun) overrun_events++;
  end

  // ==========================================================================
  // DSP reset hold and mirror reads
  // ==========================================================================
  // records_hold rises within three cycles of the DSP reset and keeps the
  // reset asserted until the packetizer has walked the limit, so when it
  // falls the closing header of every integration opened before the reset
  // has begun. The mirror is read only while records_hold is set and no
  // mirror write is pending, and the limit is taken only with no pass in
  // flight (design review Q3).
  int  last_opened = -1;
  int  hold_limit;
  int  reset_rise_cycle;
  bit  dsp_rst_previous;
  bit  hold_previous;
  int  holds_seen;
  int  hold_longest;
  int  hold_start;
  int  mirror_reads;
  int  limits_taken;
  bit  limit_previous;

  always @(posedge dsp_clk) if (!power_on_rst) begin
    if (integration_open) last_opened = int'(open_sequence);

    if (dsp_rst && !dsp_rst_previous) begin
      reset_rise_cycle = dsp_cycle;
      hold_limit       = last_opened;
    end
    if (dsp_rst && dsp_cycle == reset_rise_cycle + 3)
      check(records_hold === 1'b1, "records_hold not set three cycles after the DSP reset asserted");

    if (records_hold === 1'b1 && !hold_previous) hold_start = dsp_cycle;
    if (records_hold === 1'b0 && hold_previous) begin
      holds_seen++;
      if (dsp_cycle - hold_start > hold_longest) hold_longest = dsp_cycle - hold_start;
      check(hold_limit < 0 || closing_begun >= hold_limit || last_closed >= hold_limit,
            $sformatf("records_hold cleared before the closing header of %0d began (last begun %0d)", hold_limit,
                      closing_begun));
    end
    if (!dsp_rst && dsp_rst_previous)
      check(records_hold === 1'b0, "the DSP reset ended while records_hold was set");

    // The limit, seen as it is loaded into its crossing
    if (u_dut.limit_load === 1'b1 && !limit_previous) begin
      limits_taken++;
      check(pass_reads.size() == 0 && pass_writes.size() == 0 && $realtime >= last_mirror_write + 16.0,
            "limit taken while a pass is in flight or its last write is pending");
    end
    limit_previous = u_dut.limit_load === 1'b1;

    dsp_rst_previous = dsp_rst;
    hold_previous    = records_hold === 1'b1;
  end

  // The packetizer's mirror read strobe, seen in sys_clk. A write counts as
  // pending from the pass's start until two dsp_clk cycles after the edge
  // that takes it, as the readout registers it once on arrival.
  always @(posedge sys_clk) if (!power_on_rst && u_dut.mirror_read === 1'b1) begin
    mirror_reads++;
    check(records_hold === 1'b1, "mirror read while records_hold is clear");
    check(!pass_busy && pass_reads.size() == 0 && pass_writes.size() == 0 && $realtime > last_mirror_write + 16.0,
          "mirror read while a mirror write is pending");
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  int next_k;

  // The DSP reset ends once the request has fallen and the readout has let
  // go of records_hold, which waits for sys_clk
  task automatic dsp_reset_release();
    realtime deadline;
    dsp_cycles(16);
    dsp_request = 1'b0;
    deadline    = $realtime + 2ms;
    while (dsp_rst && $realtime < deadline) @(negedge dsp_clk);
    check(!dsp_rst, "the DSP reset is still held 2 ms after its request ended");
    dsp_cycles(2);
  endtask

  task automatic wait_closed(int k);
    realtime deadline;
    deadline = $realtime + 400us;
    while (last_closed < k && $realtime < deadline) @(negedge sys_clk);
    check(last_closed >= k, $sformatf("closing header of %0d not sent", k));
  endtask

  // Boundary opening k, closing k - 1 unless first, with a DSP reset the
  // given cycle after it. The records seen before the reset decide each
  // aborted header: a close that never came leaves its integration with its
  // opening fields and zero counts, and an opening record that never came
  // consumes no number.
  task automatic reset_after_boundary(int k, bit first, int reset_offset, bit late = 1'b0);
    if (reset_offset <= PIPELINE) begin
      boundary(k, first, reset_offset, late);
    end else begin
      boundary(k, first);
      dsp_cycles(reset_offset - PIPELINE - 3);
      dsp_request = 1'b1;
    end
    if (!first && reset_offset > CLOSE_CYCLE) expect_close(k - 1, ENDING_ABORTED, FIELDS_CLOSED_RECORD);
    if (!first && reset_offset <= CLOSE_CYCLE) expect_close(k - 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    if (reset_offset > OPEN_CYCLE) expect_close(k, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    next_k = reset_offset > OPEN_CYCLE ? k + 1 : k;
  endtask

  // Integrations a period apart from next_k on
  task automatic integrations(int count, bit first, int period = PERIOD);
    for (int n = 0; n < count; n++) begin
      boundary(next_k, first && n == 0);
      next_k++;
      dsp_cycles(period - PIPELINE - 2);
    end
  endtask

  // One integration opened after a reset and closed complete, then the next
  // cut by a reset at the given cycle after its closing boundary
  task automatic edge_case(int reset_offset, bit late);
    expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(2, 1'b1);
    reset_after_boundary(next_k, 1'b0, reset_offset, late);
    dsp_reset_release();
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // sys side out across a DSP reset
  // --------------------------------------------------------------------------
  // sys_clk stopped or the sys reset held, from the given cycle on for the
  // given number of periods. sys_out is set from the call, so that an
  // integration opened before the outage starts counts as opened in it.
  typedef enum int {CLOCK_STOPPED, RESET_HELD} outage_t;

  bit sys_out;

  task automatic sys_outage(outage_t outage, int start, int periods);
    sys_out = 1'b1;
    dsp_cycles(start);
    if (outage == CLOCK_STOPPED) sys_clk_stopped = 1'b1;
    else                         sys_rst         = 1'b1;
    dsp_cycles(periods * PERIOD);
    if (outage == CLOCK_STOPPED) sys_clk_stopped = 1'b0;
    else                         @(negedge sys_clk) sys_rst = 1'b0;
    sys_out = 1'b0;
  endtask

  // After a DSP reset: integrations opened while the sys side is out close
  // in any way the interface allows, and three more open once it is back,
  // the first two closed complete. The last is cut by a DSP reset late in
  // its period, when the one before has been read out, so that every
  // number closes.
  task automatic run_after_reset();
    bit first;
    int complete;
    first    = 1'b1;
    complete = 0;
    while (complete < 3) begin
      if (sys_out) begin
        expect_any_close(next_k);
      end else begin
        expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
        complete++;
      end
      integrations(1, first);
      first = 1'b0;
    end
    expect_close(next_k - 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    dsp_request = 1'b1;
    dsp_reset_release();
    wait_closed(next_k - 1);
  endtask

  // Two integrations, then a DSP reset at reset_offset after the boundary
  // that closes the second, with the sys side out from sys_offset after that
  // boundary. The aborted headers of the last two integrations opened
  // before the reset follow from their records alone.
  task automatic outage_case(outage_t outage, int sys_offset, int periods, int reset_offset);
    int previous;
    expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(2, 1'b1);
    previous = next_k - 1;
    fork
      sys_outage(outage, sys_offset, periods);
    join_none
    reset_after_boundary(next_k, 1'b0, reset_offset);
    dsp_reset_release();
    run_after_reset();
    if (reset_offset > PIPELINE)
      check(data_sent[previous] > 0 && data_sent[previous] < PACKETS,
            $sformatf("%0d data packets of %0d before the reset, the case needs a readout in progress",
                      data_sent[previous], previous));
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // Complete closing header cut off after a DSP reset's limit
  // --------------------------------------------------------------------------
  // The DSP reset comes as the MAC starts the closing header of k, and a sys
  // reset cuts the header after the given number of its bytes, or after its
  // last byte before the MAC reports the end of its frame (cut_bytes -1).
  // The header is sent again complete with the bytes it had (design review,
  // case K4).
  task automatic sys_reset_for(int cycles);
    @(posedge sys_clk);
    #1.1 sys_rst = 1'b1;
    repeat (cycles) @(posedge sys_clk);
    #0.1 sys_rst = 1'b0;
  endtask

  task automatic cut_case(int cut_bytes);
    realtime deadline;
    int      k;
    int      cuts_before;
    k = next_k;
    expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(1, 1'b1);
    expect_close(next_k, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    boundary(next_k, 1'b0);
    next_k++;

    deadline = $realtime + 100us;
    while (!(mac_busy && mac_length == CLOSING_BYTES) && $realtime < deadline) @(negedge dsp_clk);
    check(mac_busy && mac_length == CLOSING_BYTES, $sformatf("closing header of %0d never started", k));
    dsp_request = 1'b1;
    cuts_before = mac_cuts;
    while (mac_busy && mac_bytes.size() != (cut_bytes < 0 ? CLOSING_BYTES : cut_bytes)) @(negedge sys_clk);
    sys_reset_for(20);
    check(mac_cuts == cuts_before + 1 && mac_cut.size() >= 8 && word_at(mac_cut, 4) == 32'(k),
          $sformatf("no closing header of %0d cut by the sys reset", k));
    dsp_reset_release();

    run_after_reset();
    check(closing_bytes[k].size() >= mac_cut.size(), $sformatf("closing header of %0d shorter than its cut", k));
    if (closing_bytes[k].size() >= mac_cut.size())
      foreach (mac_cut[b])
        if (mac_cut[b] != closing_bytes[k][b]) begin
          error($sformatf("closing header of %0d sent again differs from the one cut off at byte %0d", k, b));
          break;
        end
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // Second DSP reset
  // --------------------------------------------------------------------------
  // Two integrations, then a first DSP reset RESET_OFFSET cycles after the
  // boundary that closes the second, and a second reset of one of the kinds
  // below. With stop_offset set, sys_clk stops that many cycles after the
  // boundary and runs again the given number of periods later, so the first
  // reset is held for as long. Every integration of the first reset closes
  // by the records of that reset, and the second adds its own.
  typedef enum int {
    SECOND_IN_HOLD,      // second_offset cycles after the first request ends, the DSP reset still held
    SECOND_AFTER_RELEASE, // second_offset cycles after the first reset has ended, before any opening record
    SECOND_AT_BOUNDARY   // second_offset cycles after the first boundary after the first reset
  } second_t;

  task automatic second_reset_case(int stop_offset, int periods, second_t kind, int second_offset);
    expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(2, 1'b1);
    if (stop_offset >= 0)
      fork
        begin
          sys_out = 1'b1;
          dsp_cycles(stop_offset);
          sys_clk_stopped = 1'b1;
          dsp_cycles(periods * PERIOD);
          sys_clk_stopped = 1'b0;
          sys_out         = 1'b0;
        end
      join_none
    reset_after_boundary(next_k, 1'b0, RESET_OFFSET);

    case (kind)
      SECOND_IN_HOLD: begin
        dsp_cycles(16);
        dsp_request = 1'b0;
        dsp_cycles(second_offset);
        check(dsp_rst, "the DSP reset ended before its records were walked");
        dsp_request = 1'b1;
      end
      SECOND_AFTER_RELEASE: begin
        dsp_reset_release();
        dsp_cycles(second_offset - 2);
        dsp_request = 1'b1;
      end
      default: begin
        dsp_reset_release();
        reset_after_boundary(next_k, 1'b1, second_offset);
      end
    endcase
    dsp_reset_release();
    run_after_reset();
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // Slot reuse
  // --------------------------------------------------------------------------
  // Integrations of 640 cycles, shorter than one readout, so that every one
  // is overrun and the table's 32 slots turn over while the readout works,
  // then the link stalled for 40 of them, so that the readout falls far
  // behind. Every closing header that carries counts must carry its own
  // (design review Q1).
  task automatic slot_reuse_case();
    int first_k;
    first_k = next_k;
    for (int n = 0; n < 3 * SLOTS; n++) begin
      if (n < SLOTS + 4) begin
        expect_close(first_k + n, ENDING_COMPLETE, FIELDS_ALL);
        overrun_allowed[first_k + n] = 1'b1;
      end else begin
        expect_any_close(first_k + n);
      end
    end
    integrations(SLOTS + 8, 1'b1, 10 * FRAME);
    mac_stall = 1'b1;
    integrations(40, 1'b0, 10 * FRAME);
    mac_stall = 1'b0;
    integrations(3 * SLOTS - SLOTS - 48, 1'b0, 10 * FRAME);
    expect_close(next_k - 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    dsp_request = 1'b1;
    dsp_reset_release();
    wait_closed(next_k - 1);
    check(overrun_sent > SLOTS, $sformatf("%0d overrun closing headers, the case needs the slots turned over",
                                         overrun_sent));
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // Shortest DSP reset
  // --------------------------------------------------------------------------
  // A reset request shorter than a dsp_clk cycle, as a short PLL A unlock
  // gives, at the given time after a rising edge, in the middle of an
  // integration. The DSP reset asserts and ends exactly once, with the hold
  // taking over from the synchronizer.
  int dsp_rst_rises;
  int dsp_rst_falls;

  always @(posedge dsp_rst) dsp_rst_rises++;
  always @(negedge dsp_rst) dsp_rst_falls++;

  task automatic short_reset_case(realtime phase);
    int rises;
    int falls;
    expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(2, 1'b1);
    expect_close(next_k - 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    rises = dsp_rst_rises;
    falls = dsp_rst_falls;
    @(posedge dsp_clk);
    #(phase) dsp_request = 1'b1;
    #0.6 dsp_request = 1'b0;
    dsp_reset_release();
    dsp_cycles(100);
    check(dsp_rst_rises == rises + 1 && dsp_rst_falls == falls + 1,
          $sformatf("a DSP reset request of 0.6 ns gave %0d rising and %0d falling edges of the DSP reset",
                    dsp_rst_rises - rises, dsp_rst_falls - falls));
    wait_closed(next_k - 1);
    end_case();
  endtask

  // --------------------------------------------------------------------------
  // Hold while the link is stalled
  // --------------------------------------------------------------------------
  // A DSP reset with the link stalled for three periods: the walk cannot
  // end, so the DSP reset stays asserted until the link runs again.
  task automatic stalled_walk_case();
    expect_close(next_k, ENDING_COMPLETE, FIELDS_ALL);
    integrations(2, 1'b1);
    mac_stall = 1'b1;
    reset_after_boundary(next_k, 1'b0, PIPELINE + 20);
    dsp_cycles(16);
    dsp_request = 1'b0;
    dsp_cycles(3 * PERIOD);
    check(dsp_rst === 1'b1 && records_hold === 1'b1, "the DSP reset ended while the link was stalled");
    mac_stall = 1'b0;
    dsp_reset_release();
    run_after_reset();
    end_case();
  endtask

  initial begin
    string selection;
    int    starts  [$];
    int    lengths [$];
    int    offsets [$];
    realtime phases [$] = '{0.2, 2.0, 3.6, 4.1, 7.5};
    string   phase_text [2] = '{"", ", just after the edge"};
    string   stop_text  [2] = '{"", ", sys_clk stopped before the first"};

    wait (power_on_rst === 1'b0);
    dsp_cycles(8);
    dsp_request = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    dsp_cycles(50);
    check(!dsp_rst, "the DSP reset did not end after power-up");
    next_k = 0;
    if (!$value$plusargs("cases=%s", selection)) selection = "edges";

    if (selection == "edges") begin
      // A reset in every cycle from the boundary to just past the opening
      // record, at both phases, so also in every cycle of the closing pass
      for (int offset = 1; offset <= OPEN_CYCLE + 1; offset++)
        for (int late = 0; late < 2; late++) begin
          start_case($sformatf("reset %0d cycles after the boundary%s", offset, phase_text[late]));
          edge_case(offset, 1'(late));
        end

      // A reset in every cycle of the first window pass and the first frame
      // pass after the boundary
      for (int offset = WINDOW + 1; offset <= WINDOW + 8; offset++) begin
        start_case($sformatf("reset %0d cycles after the boundary, in a window pass", offset));
        edge_case(offset, 1'b0);
      end
      for (int offset = FRAME + 1; offset <= FRAME + FIELDS + PASS_DELAY + 1; offset += 3) begin
        start_case($sformatf("reset %0d cycles after the boundary, in a frame pass", offset));
        edge_case(offset, 1'b0);
      end

      // A reset while the integration closed at the boundary is read out
      start_case("reset during the readout");
      edge_case(PIPELINE + 400, 1'b0);
      check(data_sent[next_k - 2] > 0 && data_sent[next_k - 2] < PACKETS,
            $sformatf("%0d data packets of %0d before the reset, the case needs a readout in progress",
                      data_sent[next_k - 2], next_k - 2));

      // The link stalled for four integrations after the last reset. A
      // readout still waiting when the integration two later starts to write
      // is ended as overrun, and its header carries the counts of its closing
      // record (design review P4).
      start_case("link stalled");
      for (int k = next_k; k < next_k + 6; k++) begin
        expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
        overrun_allowed[k] = 1'b1;
      end
      for (int k = next_k; k < next_k + 7; k++) begin
        mac_stall = k > next_k && k < next_k + 5;
        boundary(k, k == next_k);
        dsp_cycles(PERIOD - PIPELINE - 2);
      end
      next_k += 7;
      mac_stall = 1'b0;
      wait_closed(next_k - 2);
      check(overrun_sent > 0, "no overrun closing header while the link was stalled");
      expect_close(next_k - 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
      dsp_request = 1'b1;
      dsp_reset_release();
      wait_closed(next_k - 1);
      end_case();

      start_case("DSP reset held while the link is stalled");
      stalled_walk_case();

      foreach (phases[j]) begin
        start_case($sformatf("DSP reset request of 0.6 ns, %0.1f ns after a dsp_clk edge", phases[j]));
        short_reset_case(phases[j]);
      end

    // Slots of the table reused while the readout falls behind
    end else if (selection == "slot_reuse") begin
      start_case("slot reuse");
      slot_reuse_case();

    // sys_clk stopped just after the limit has been taken, while its count
    // words cross (design review, case K2)
    end else if (selection == "clock_stopped_after_limit") begin
      starts  = '{12, 50};
      lengths = '{1, 3, 5};
      foreach (starts[i])
        foreach (lengths[j]) begin
          start_case($sformatf("sys_clk stopped %0d cycles after the DSP reset for %0d integrations", starts[i],
                               lengths[j]));
          outage_case(CLOCK_STOPPED, RESET_OFFSET + starts[i], lengths[j], RESET_OFFSET);
        end

    // sys_clk stopped before the DSP reset
    end else if (selection == "clock_stopped_before_limit") begin
      lengths = '{1, 5};
      foreach (lengths[j]) begin
        start_case($sformatf("sys_clk stopped before the DSP reset for %0d integrations", lengths[j]));
        outage_case(CLOCK_STOPPED, RESET_OFFSET - 15, lengths[j], RESET_OFFSET);
      end

    // sys reset held across a DSP reset, before the readout of the
    // integration closed last and during it
    end else if (selection == "sys_reset_held") begin
      lengths = '{1, 3};
      foreach (lengths[j]) begin
        start_case($sformatf("sys reset held for %0d integrations across a DSP reset", lengths[j]));
        outage_case(RESET_HELD, RESET_OFFSET - 15, lengths[j], RESET_OFFSET);
        start_case($sformatf("sys reset held for %0d integrations across a DSP reset during the readout",
                             lengths[j]));
        outage_case(RESET_HELD, PIPELINE + 500, lengths[j], PIPELINE + 600);
      end

    end else if (selection == "closing_header_cut") begin
      start_case("complete closing header cut in the packetizer after a DSP reset");
      cut_case(40);
      start_case("complete closing header cut in the MAC after a DSP reset");
      cut_case(-1);

    // A second DSP reset while the first is held with sys_clk stopped, at
    // once and long after, and with sys_clk running before the first's
    // records have crossed. Then a second reset just after the release of
    // the first, and in the first integration after it: before, at and
    // after its opening record and in its closing pass.
    end else if (selection == "second_reset") begin
      lengths = '{1, 5};
      foreach (lengths[j]) begin
        start_case($sformatf("sys_clk stopped before two DSP resets and for %0d integrations", lengths[j]));
        second_reset_case(RESET_OFFSET - 15, lengths[j], SECOND_IN_HOLD, 1000);
      end
      start_case("sys_clk stopped after the first limit, second DSP reset while it is stopped");
      second_reset_case(RESET_OFFSET + 12, 2, SECOND_IN_HOLD, 200);

      offsets = '{0, 3, 10, 40, 120};
      foreach (offsets[j]) begin
        start_case($sformatf("second DSP reset %0d cycles after the first ends its request, sys_clk running",
                             offsets[j]));
        second_reset_case(-1, 0, SECOND_IN_HOLD, offsets[j]);
      end

      offsets = '{2, 3, 6};
      foreach (offsets[j]) begin
        start_case($sformatf("second DSP reset %0d cycles after the first has ended", offsets[j]));
        second_reset_case(-1, 0, SECOND_AFTER_RELEASE, offsets[j]);
      end

      starts  = '{-1, RESET_OFFSET - 15};
      offsets = '{OPEN_CYCLE - 1, OPEN_CYCLE, OPEN_CYCLE + 1, 1000};
      foreach (starts[i])
        foreach (offsets[j]) begin
          start_case($sformatf("second DSP reset %0d cycles after the first boundary after the first%s", offsets[j],
                               stop_text[starts[i] >= 0]));
          second_reset_case(starts[i], 1, SECOND_AT_BOUNDARY, offsets[j]);
        end

    end else begin
      error($sformatf("no cases named %s", selection));
    end

    // The counters step a few cycles after the MAC reports the last frame
    start_case("end");
    repeat (8) @(negedge sys_clk);
    for (int k = 0; k < next_k + 2; k++)
      check(!expect_known[k] || closes_sent[k] == 1, $sformatf("integration %0d closed %0d times", k,
                                                             closes_sent[k]));
    check(aborted_events == aborted_sent && overrun_events == overrun_sent,
          $sformatf("%0d aborted and %0d overrun closing headers counted, %0d and %0d sent", aborted_events,
                    overrun_events, aborted_sent, overrun_sent));
    check(holds_seen > 0, "records_hold never fell");
    end_case();
    if (errors != 0) begin
      $display("FAIL readout counts, %s: %0d errors in %0d checks", selection, errors, checks);
      $fatal(1, "readout counts testbench failed");
    end
    $display("DSP reset held by records_hold %0d times, longest %0d dsp_clk cycles; %0d mirror reads, %0d limits taken",
             holds_seen, hold_longest, mirror_reads, limits_taken);
    $display("PASS readout counts, %s: %0d cases, %0d checks, %0d closing headers, %0d aborted, %0d overrun",
             selection, cases, checks, last_closed + 1, aborted_sent, overrun_sent);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time limit reached");
    $display("FAIL readout counts: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "readout counts testbench timed out");
  end

endmodule
