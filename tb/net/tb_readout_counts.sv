// ============================================================================
// tb_readout_counts.sv : closing-header counts at DSP resets on record edges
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
  localparam int PERIOD        = 3000;
  localparam int PIPELINE      = 100;
  localparam int READ_DELAY    = 10;
  localparam int NUMBERS       = 256;

  // Record timing of the sequencer, in cycles after the boundary cycle
  localparam int COUNT_CYCLE = 3;
  localparam int CLOSE_CYCLE = 18;
  localparam int OPEN_CYCLE  = 19;

  typedef byte unsigned bytes_t [$];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // The resets rise just after time zero, so their asynchronous edges act
  // before the first clock edge
  logic dsp_clk      = 1'b0;
  logic sys_clk      = 1'b0;
  logic power_on_rst = 1'b0;
  logic dsp_rst      = 1'b0;
  logic sys_rst      = 1'b0;

  initial begin
    #0.5;
    power_on_rst = 1'b1;
    dsp_rst      = 1'b1;
    sys_rst      = 1'b1;
  end

  always #4.000 dsp_clk = ~dsp_clk;
  initial begin
    #2.1;
    forever #4.004 sys_clk = ~sys_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  // The record strobes fall at once with a DSP reset, as the sequencer's do,
  // and the record data have no reset
  logic               open_strobe  = 1'b0;
  logic               close_strobe = 1'b0;
  logic               count_strobe = 1'b0;
  logic               integration_open;
  logic               integration_close;
  logic               close_count_valid;
  logic [31:0]        open_sequence     = '0;
  logic [31:0]        open_seconds      = '0;
  logic [31:0]        open_ticks        = '0;
  logic [15:0]        open_set_id       = '0;
  logic [31:0]        open_delays       = '0;
  logic [31:0]        close_sequence    = '0;
  logic [31:0]        close_frames      = '0;
  logic [15:0]        close_flags       = '0;
  logic [3:0]         close_count_index = '0;
  logic [31:0]        close_count       = '0;

  assign integration_open  = open_strobe && !dsp_rst;
  assign integration_close = close_strobe && !dsp_rst;
  assign close_count_valid = count_strobe && !dsp_rst;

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
  string case_name = "power-up";

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns, %s: %s", $realtime, case_name, message);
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

  function automatic logic [ACC_W-1:0] sum_of(int k, int spectrum, int bin);
    return ACC_W'(k * 65_537 + spectrum * 257 + bin);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer, dsp_clk
  // --------------------------------------------------------------------------
  // A boundary is followed by the 15 count words of the integration it
  // closes, the closing record and the opening record of the next. A reset
  // can start in any of those cycles, in the first half of the cycle or just
  // after the rising edge that ends the cycle before.
  int bank_holds [2];

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  // Count data are junk outside their strobe, so a word taken in the wrong
  // cycle shows
  task automatic drive_record(int k, bit closes, int offset);
    open_strobe       = 1'b0;
    close_strobe      = 1'b0;
    count_strobe      = 1'b0;
    close_count_index = 4'(offset);
    close_count       = 32'hBAD0_0000 | 32'(offset);
    if (closes && offset >= COUNT_CYCLE && offset < COUNT_CYCLE + FIELDS) begin
      count_strobe      = 1'b1;
      close_count_index = 4'(offset - COUNT_CYCLE);
      close_count       = count_of(k - 1, offset - COUNT_CYCLE);
    end
    if (closes && offset == CLOSE_CYCLE) begin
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
  // stays when the task ends.
  task automatic boundary(int k, bit first, int reset_offset = -1, bit late = 1'b0);
    for (int offset = 1; offset <= PIPELINE; offset++) begin
      if (offset == reset_offset && late) begin
        @(posedge dsp_clk);
        #0.1 dsp_rst = 1'b1;
      end
      @(negedge dsp_clk);
      if (offset == reset_offset) dsp_rst = 1'b1;
      drive_record(k, !first, offset);
      if (dsp_rst) break;
    end
    open_strobe  = 1'b0;
    close_strobe = 1'b0;
    count_strobe = 1'b0;
    if (!dsp_rst) bank_events(k, !first);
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
  // link starts no packet.
  localparam int MAC_WAIT = 6;

  bytes_t mac_bytes;
  int     mac_wait;
  bit     mac_busy;
  int     mac_length;
  bit     mac_stall;

  always @(posedge sys_clk) begin
    stream_done <= 1'b0;
    if (!mac_busy && stream_valid && !sys_rst && !mac_stall) begin
      mac_busy   = 1'b1;
      mac_wait   = MAC_WAIT;
      mac_length = int'(stream_length);
      mac_bytes  = {};
    end else if (mac_busy && !stream_ready && mac_bytes.size() == 0) begin
      if (--mac_wait == 0) stream_ready <= 1'b1;
    end else if (mac_busy && stream_ready) begin
      if (stream_valid) begin
        mac_bytes.push_back(stream_data);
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
  int         overrun_sent;
  int         data_sent     [NUMBERS];
  int         closes_sent   [NUMBERS];
  int         last_closed = -1;
  int         aborted_sent;

  function automatic void expect_close(int k, logic [1:0] kind, source_t source);
    expect_kind[k]   = kind;
    expect_source[k] = source;
    expect_known[k]  = 1'b1;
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
    last_closed = k;
    if (header.kind == 8'(ENDING_ABORTED)) aborted_sent++;
    if (header.kind == 8'(ENDING_OVERRUN)) overrun_sent++;
    if (overrun_allowed[k] && header.kind == 8'(ENDING_OVERRUN)) expect_kind[k] = ENDING_OVERRUN;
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
  // Cases
  // ==========================================================================
  int next_k;

  task automatic dsp_reset_release();
    dsp_cycles(16);
    dsp_rst = 1'b0;
    dsp_cycles(2);
  endtask

  task automatic wait_closed(int k);
    realtime deadline;
    deadline = $realtime + 400us;
    while (last_closed < k && $realtime < deadline) @(negedge sys_clk);
    check(last_closed >= k, $sformatf("closing header of %0d not sent", k));
  endtask

  // One integration opened after a reset and closed complete, then the next
  // cut by a reset at the given cycle after its closing boundary. The
  // records seen before the reset decide each aborted header: a close that
  // never came leaves its integration with its opening fields and zero
  // counts, and an opening record that never came consumes no number.
  task automatic edge_case(int reset_offset, bit late);
    int first;
    first = next_k;
    expect_close(first, ENDING_COMPLETE, FIELDS_ALL);
    boundary(first, 1'b1);
    dsp_cycles(PERIOD - PIPELINE);
    boundary(first + 1, 1'b0);
    dsp_cycles(PERIOD - PIPELINE);

    if (reset_offset <= PIPELINE) begin
      boundary(first + 2, 1'b0, reset_offset, late);
    end else begin
      boundary(first + 2, 1'b0);
      dsp_cycles(reset_offset - PIPELINE - 3);
      dsp_rst = 1'b1;
    end
    if (reset_offset > CLOSE_CYCLE) expect_close(first + 1, ENDING_ABORTED, FIELDS_CLOSED_RECORD);
    else                            expect_close(first + 1, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    if (reset_offset > PIPELINE) expect_close(first + 1, ENDING_ABORTED, FIELDS_ALL);
    if (reset_offset > OPEN_CYCLE) expect_close(first + 2, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    next_k = reset_offset > OPEN_CYCLE ? first + 3 : first + 2;
    dsp_reset_release();
    cases++;
  endtask

  initial begin
    #50;
    power_on_rst = 1'b0;
    dsp_cycles(8);
    dsp_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    dsp_cycles(50);
    next_k = 0;

    // A reset in every cycle from the boundary to just past the opening
    // record, at both phases
    for (int offset = 1; offset <= OPEN_CYCLE + 1; offset++)
      for (int late = 0; late < 2; late++) begin
        case_name = $sformatf("reset %0d cycles after the boundary", offset);
        if (late) case_name = {case_name, ", just after the edge"};
        edge_case(offset, 1'(late));
      end

    // A reset while the integration closed at the boundary is read out
    case_name = "reset during the readout";
    edge_case(PIPELINE + 400, 1'b0);
    check(data_sent[next_k - 2] > 0 && data_sent[next_k - 2] < PACKETS,
          $sformatf("%0d data packets of %0d before the reset, the case needs a readout in progress",
                    data_sent[next_k - 2], next_k - 2));

    // The link stalled for four integrations after the last reset. A readout
    // still waiting when the integration two later starts to write is ended
    // as overrun, and its header carries the counts of its closing record
    // (design review P4).
    case_name = "link stalled";
    for (int k = next_k; k < next_k + 6; k++) begin
      expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
      overrun_allowed[k] = 1'b1;
    end
    for (int k = next_k; k < next_k + 7; k++) begin
      mac_stall = k > next_k && k < next_k + 5;
      boundary(k, k == next_k);
      dsp_cycles(PERIOD - PIPELINE);
    end
    mac_stall = 1'b0;
    wait_closed(next_k + 5);
    check(overrun_sent > 0, "no overrun closing header while the link was stalled");
    cases++;

    case_name = "end";
    for (int k = 0; k < next_k + 2; k++)
      check(!expect_known[k] || closes_sent[k] == 1, $sformatf("integration %0d closed %0d times", k,
                                                             closes_sent[k]));
    check(aborted_events == aborted_sent && overrun_events == overrun_sent,
          $sformatf("%0d aborted and %0d overrun closing headers counted, %0d and %0d sent", aborted_events,
                    overrun_events, aborted_sent, overrun_sent));
    if (errors != 0) begin
      $display("FAIL readout counts: %0d errors in %0d checks", errors, checks);
      $fatal(1, "readout counts testbench failed");
    end
    $display("PASS readout counts: %0d cases, %0d checks, %0d closing headers, %0d aborted, %0d overrun", cases,
             checks, last_closed + 1, aborted_sent, overrun_sent);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time limit reached");
    $display("FAIL readout counts: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "readout counts testbench timed out");
  end

endmodule
