// ============================================================================
// tb_readout.sv : readout closing headers across sys and DSP resets
// ============================================================================

module tb_readout;
  import ssb_pkg::*;
  import readout_pkg::*;

  localparam int LOG2_BINS   = 4;
  localparam int BINS        = 1 << LOG2_BINS;
  localparam int PACKETS     = packets_per_integration(LOG2_BINS);
  localparam int DATA_BYTES  = HEADER_BYTES + 8 * packet_bins(LOG2_BINS);
  localparam int PERIOD      = 3000;
  localparam int PIPELINE    = 100;
  localparam int READ_DELAY  = 10;
  localparam int INTEGRATIONS = 64;

  typedef byte unsigned bytes_t [$];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic dsp_clk      = 1'b0;
  logic sys_clk      = 1'b0;
  logic power_on_rst = 1'b0;
  logic dsp_rst_command = 1'b0;
  logic dsp_rst;
  logic sys_rst      = 1'b0;

  // The resets rise just after time zero, so their asynchronous edges act
  // before the first clock edge
  initial begin
    #0.5;
    power_on_rst    = 1'b1;
    dsp_rst_command = 1'b1;
    sys_rst      = 1'b1;
  end

  always #4.000 dsp_clk = ~dsp_clk;
  initial begin
    #1.3;
    forever #3.996 sys_clk = ~sys_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic               integration_open  = 1'b0;
  logic [31:0]        open_sequence     = '0;
  logic [31:0]        open_seconds      = '0;
  logic [31:0]        open_ticks        = '0;
  logic [15:0]        open_set_id       = '0;
  logic [31:0]        open_delays       = '0;
  logic               integration_close = 1'b0;
  logic [31:0]        close_sequence    = '0;
  logic [31:0]        close_frames      = '0;
  logic [15:0]        close_flags       = '0;
  logic [8:0]         count_read_address;
  logic [31:0]        count_read_data   = '0;
  logic               count_read_valid  = 1'b0;
  logic               mirror_write      = 1'b0;
  logic [8:0]         mirror_address    = '0;
  logic [31:0]        mirror_data       = '0;
  logic               pass_busy         = 1'b0;
  logic               records_hold;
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

  // DSP reset as reset_control forms it: the command or the readout's hold,
  // through a five-stage synchronizer
  logic [4:0] dsp_reset_chain;

  always_ff @(posedge dsp_clk or posedge dsp_rst_command or posedge records_hold)
    if (dsp_rst_command || records_hold) dsp_reset_chain <= '1;
    else                                 dsp_reset_chain <= {dsp_reset_chain[3:0], 1'b0};

  assign dsp_rst = dsp_reset_chain[4];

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
  // The fields of integration k are derived from k, so a header can be
  // checked against its sequence number alone.
  function automatic logic [31:0] seconds_of(int k);  return 32'(1000 + k);                  endfunction
  function automatic logic [31:0] ticks_of(int k);    return 32'(123_000 + 977 * k);         endfunction
  function automatic logic [15:0] set_id_of(int k);   return 16'(16'h0A00 + k);              endfunction
  function automatic logic [31:0] frames_of(int k);   return 32'(40 + k);                    endfunction
  function automatic logic [15:0] flags_of(int k);    return 16'((k * 37 + 5) & 11'h7FF);    endfunction
  function automatic logic [31:0] delays_of(int k);   return {8'(k + 13), 8'(k + 12), 8'(k + 11), 8'(k + 10)};
  endfunction
  function automatic logic [31:0] count_of(int k, int index);  return 32'(32'h5A00_0000 + 4096 * k + index);
  endfunction

  function automatic logic [ACC_W-1:0] sum_of(int k, int spectrum, int bin);
    logic [ACC_W-1:0] value;
    value = ACC_W'(k * 100_000 + spectrum * 1000 + bin);
    return spectrum[0] ? -value : value;
  endfunction

  // Expected closing header of each integration
  typedef enum int {FIELDS_ALL, FIELDS_CLOSED_RECORD, FIELDS_OPEN_RECORD, FIELDS_NONE} fields_t;

  logic [1:0] expect_type   [INTEGRATIONS];
  fields_t    expect_fields [INTEGRATIONS];
  bit         expect_known  [INTEGRATIONS];

  function automatic void expect_close(int k, logic [1:0] kind, fields_t fields);
    expect_type[k]   = kind;
    expect_fields[k] = fields;
    expect_known[k]  = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer and correlator, dsp_clk
  // --------------------------------------------------------------------------
  logic [31:0] bank_holds [2];

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  // Sequencer's totals table: the last pass of an integration writes its
  // fields, copied to the mirror, and the closing record follows it. The
  // table returns a read two cycles later in every cycle without a pass.
  logic [31:0] totals [512];
  logic [8:0]  table_address_held [2];
  logic [1:0]  table_read_held;
  logic        pass_reading = 1'b0;

  always @(posedge dsp_clk) begin
    table_address_held[0] <= count_read_address;
    table_address_held[1] <= table_address_held[0];
    table_read_held       <= {table_read_held[0], !pass_reading};
    count_read_data       <= totals[table_address_held[0]];
    count_read_valid      <= table_read_held[0];
  end

  initial for (int address = 0; address < 512; address++) totals[address] = '0;

  task automatic close_integration(int k);
    @(negedge dsp_clk);
    pass_busy    = 1'b1;
    pass_reading = 1'b1;
    for (int index = 0; index < COUNTS; index++) begin
      @(negedge dsp_clk);
      mirror_write   = 1'b1;
      mirror_address = {5'(k), 4'(index)};
      mirror_data    = count_of(k, index);
      totals[{5'(k), 4'(index)}] = count_of(k, index);
    end
    @(negedge dsp_clk);
    mirror_write      = 1'b0;
    pass_busy         = 1'b0;
    pass_reading      = 1'b0;
    integration_close = 1'b1;
    close_sequence    = 32'(k);
    close_frames      = frames_of(k);
    close_flags       = flags_of(k);
    @(negedge dsp_clk);
    integration_close = 1'b0;
  endtask

  task automatic open_integration(int k);
    @(negedge dsp_clk);
    integration_open = 1'b1;
    open_sequence    = 32'(k);
    open_seconds     = seconds_of(k);
    open_ticks       = ticks_of(k);
    open_set_id      = set_id_of(k);
    open_delays      = delays_of(k);
    @(negedge dsp_clk);
    integration_open = 1'b0;
  endtask

  // The first write of integration k, with the retirement of k - 1 when it
  // was closed, one pipeline latency after the boundary
  task automatic bank_events(int k, bit retire);
    @(negedge dsp_clk);
    bank_write_start      = 1'b1;
    bank_write_start_bank = 1'(k);
    bank_retired          = retire;
    bank_retired_bank     = 1'(k - 1);
    bank_holds[k % 2]     = 32'(k);
    @(negedge dsp_clk);
    bank_write_start = 1'b0;
    bank_retired     = 1'b0;
  endtask

  // Boundary between k - 1 and k: the closing record, eight cycles later
  // the opening record, and the bank events after the pipeline latency.
  // With first set, no integration is open before k.
  task automatic boundary(int k, bit first);
    if (!first) close_integration(k - 1);
    dsp_cycles(6);
    open_integration(k);
    dsp_cycles(PIPELINE - 10);
    bank_events(k, !first);
  endtask

  // Bank read port, a fixed latency
  logic             read_pipe_valid [READ_DELAY];
  logic [ACC_W-1:0] read_pipe_data  [READ_DELAY];

  always @(posedge dsp_clk) begin
    for (int stage = READ_DELAY - 1; stage > 0; stage--) begin
      read_pipe_valid[stage] <= read_pipe_valid[stage - 1];
      read_pipe_data[stage]  <= read_pipe_data[stage - 1];
    end
    read_pipe_valid[0] <= read_en && !dsp_rst;
    read_pipe_data[0]  <= sum_of(int'(bank_holds[read_bank]), int'(read_spectrum), int'(read_bin));
    read_valid         <= read_pipe_valid[READ_DELAY - 1] && !dsp_rst;
    read_data          <= read_pipe_data[READ_DELAY - 1];
  end

  initial for (int stage = 0; stage < READ_DELAY; stage++) read_pipe_valid[stage] = 1'b0;

  // ==========================================================================
  // MAC, sys_clk
  // ==========================================================================
  // The MAC takes a packet after a header time, a byte every cycle, and
  // reports the end of the frame after the FCS time. A sys reset drops the
  // frame in flight without a report.
  localparam int MAC_HEADER = 20;
  localparam int MAC_TAIL   = 10;
  localparam int MAC_GAP    = 12;

  typedef enum int {M_IDLE, M_HEAD, M_BODY, M_TAIL, M_GAP} mac_state_t;

  typedef struct {
    bytes_t data;
    int     length;
    bit     cut;
  } packet_t;

  mac_state_t mac_state = M_IDLE;
  int         mac_count;
  bytes_t     mac_bytes;
  int         mac_length;
  packet_t    packets_cut [$];
  int         packets_done;

  always @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      if (mac_state != M_IDLE && mac_state != M_GAP)
        packets_cut.push_back('{data: mac_bytes, length: mac_length, cut: 1'b1});
      mac_state    = M_IDLE;
      mac_bytes    = {};
      stream_ready <= 1'b0;
      stream_done  <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      case (mac_state)
        M_IDLE:
          if (stream_valid) begin
            mac_state  = M_HEAD;
            mac_count  = MAC_HEADER;
            mac_length = int'(stream_length);
            mac_bytes  = {};
          end
        M_HEAD:
          if (--mac_count == 0) begin
            mac_state    = M_BODY;
            stream_ready <= 1'b1;
          end
        M_BODY:
          if (stream_valid && stream_ready) begin
            mac_bytes.push_back(stream_data);
            if (stream_last) begin
              stream_ready <= 1'b0;
              mac_state    = M_TAIL;
              mac_count    = MAC_TAIL;
            end
          end
        M_TAIL:
          if (--mac_count == 0) begin
            stream_done <= 1'b1;
            packet_sent(mac_bytes, mac_length);
            mac_state = M_GAP;
            mac_count = MAC_GAP;
          end
        default:
          if (--mac_count == 0) mac_state = M_IDLE;
      endcase
    end

  // ==========================================================================
  // Packets sent
  // ==========================================================================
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

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic header_t parse_header(bytes_t data);
    header_t header;
    header.magic     = {data[0], data[1]};
    header.kind      = data[2];
    header.index     = data[3];
    header.number  = get32(data, 4);
    header.seconds   = get32(data, 8);
    header.ticks     = get32(data, 12);
    header.frames    = get32(data, 16);
    header.set_id    = {data[20], data[21]};
    header.flags     = {data[22], data[23]};
    header.first_bin = {data[24], data[25]};
    header.bin_count = {data[26], data[27]};
    header.delays    = {data[31], data[30], data[29], data[28]};
    return header;
  endfunction

  int      data_sent [INTEGRATIONS];
  int      closes_sent [INTEGRATIONS];
  int      last_closed = -1;
  header_t closing_header [INTEGRATIONS];
  int      aborted_sent;

  function automatic string header_text(header_t header);
    return $sformatf("type %0d index %0d seq %0d seconds %0d ticks %0d frames %0d set %04h flags %04h bins %0d+%0d delays %08h",
                     header.kind, header.index, header.number, header.seconds, header.ticks, header.frames,
                     header.set_id, header.flags, header.first_bin, header.bin_count, header.delays);
  endfunction

  // Fields an integration's header must carry, by their source
  function automatic header_t expected_header(int k, logic [7:0] kind, int index, fields_t fields);
    header_t header;
    header = '{magic: STREAM_MAGIC, kind: kind, index: 8'(index), number: 32'(k), default: '0};
    if (fields != FIELDS_NONE) begin
      header.seconds = seconds_of(k);
      header.ticks   = ticks_of(k);
      header.set_id  = set_id_of(k);
      header.delays  = delays_of(k);
    end
    if (fields == FIELDS_ALL || fields == FIELDS_CLOSED_RECORD) begin
      header.frames = frames_of(k);
      header.flags  = flags_of(k);
    end
    if (kind == 8'(ENDING_ABORTED)) header.flags[FLAG_ABORTED] = 1'b1;
    return header;
  endfunction

  task automatic packet_sent(bytes_t data, int length);
    header_t header;
    header_t expected;
    int      k;
    packets_done++;
    check(data.size() == length, $sformatf("packet of %0d bytes with stream_length %0d", data.size(), length));
    if (data.size() < HEADER_BYTES) return;
    header = parse_header(data);
    k      = int'(header.number);
    check(header.magic == STREAM_MAGIC, $sformatf("magic %04h", header.magic));
    if (k < 0 || k >= INTEGRATIONS) begin
      error($sformatf("packet of sequence number %0d", k));
      return;
    end

    if (header.kind == 8'd0) begin
      check(data.size() == DATA_BYTES, $sformatf("data packet of %0d bytes", data.size()));
      check(closes_sent[k] == 0, $sformatf("data packet of %0d after its closing header", k));
      check(int'(header.index) == data_sent[k],
            $sformatf("data packet %0d of %0d sent after %0d others", header.index, k, data_sent[k]));
      expected = expected_header(k, 8'd0, data_sent[k], FIELDS_ALL);
      expected.bin_count = 16'(BINS);
      check(header == expected, $sformatf("data packet: %s, expected %s", header_text(header),
                                          header_text(expected)));
      if (data.size() == DATA_BYTES)
        for (int bin = 0; bin < BINS; bin++) begin
          logic [63:0] word;
          logic [63:0] sum;
          word = {get32(data, HEADER_BYTES + 8 * bin), get32(data, HEADER_BYTES + 8 * bin + 4)};
          sum  = 64'(signed'(sum_of(k, int'(header.index), bin)));
          check(word == sum, $sformatf("integration %0d spectrum %0d bin %0d: %016h, expected %016h", k,
                                       header.index, bin, word, sum));
        end
      data_sent[k]++;
      return;
    end

    // Closing headers in order, once each, after the integration's data
    check(data.size() == CLOSE_BYTES, $sformatf("closing header of %0d bytes", data.size()));
    check(k == last_closed + 1, $sformatf("closing header of %0d after that of %0d", k, last_closed));
    check(closes_sent[k] == 0, $sformatf("second closing header of %0d", k));
    closes_sent[k]++;
    last_closed       = k;
    closing_header[k] = header;
    if (header.kind == 8'(ENDING_ABORTED)) aborted_sent++;
    if (!expect_known[k]) begin
      error($sformatf("closing header of %0d, which the case did not plan: %s", k, header_text(header)));
      return;
    end
    expected = expected_header(k, 8'(expect_type[k]), data_sent[k], expect_fields[k]);
    check(header == expected, $sformatf("closing header: %s, expected %s", header_text(header),
                                        header_text(expected)));

    // Counts from the closing record, zero where the record is not closed
    if (data.size() == CLOSE_BYTES)
      for (int index = 0; index < COUNTS; index++) begin
        logic [31:0] count;
        logic [31:0] count_expected;
        count          = get32(data, HEADER_BYTES + 4 * index);
        count_expected = (expect_fields[k] == FIELDS_ALL || expect_fields[k] == FIELDS_CLOSED_RECORD)
                         ? count_of(k, index) : 32'd0;
        check(count == count_expected, $sformatf("closing header of %0d, count %0d: %08h, expected %08h", k,
                                                 index, count, count_expected));
      end
  endtask

  // Counter events
  int sent_events;
  int aborted_events;
  int dropped_events;

  // Registers that power up at 1 reach their reset only at the first clock
  // edge, so events are counted from the power-up release on
  always @(posedge sys_clk) if (!power_on_rst) begin
    if (event_packet_sent) sent_events++;
    if (event_aborted)     aborted_events++;
    if (event_dropped)     dropped_events++;
  end

  // ==========================================================================
  // Resets at chosen points of a packet
  // ==========================================================================
  // A sys reset cuts the packet of integration k with the given type after
  // a number of its bytes, or, with bytes -1, after its last byte while the
  // MAC has not yet reported the end of its frame.
  task automatic sys_reset_pulse();
    @(posedge sys_clk);
    #1.1 sys_rst = 1'b1;
    repeat (20) @(posedge sys_clk);
    #0.1 sys_rst = 1'b0;
  endtask

  task automatic cut_packet(int k, int kind, int index, int bytes, string what);
    realtime deadline;
    int      cut_before;
    deadline   = $realtime + 200us;
    cut_before = packets_cut.size();
    forever begin
      @(negedge sys_clk);
      if ($realtime > deadline) begin
        error({what, ": the packet to cut was never sent"});
        return;
      end
      if (mac_bytes.size() < 8) continue;
      if (get32(mac_bytes, 4) != 32'(k) || mac_bytes[2] != 8'(kind) || (kind == 0 && mac_bytes[3] != 8'(index)))
        continue;
      if (bytes >= 0 ? (mac_state == M_BODY && mac_bytes.size() == bytes)
                     : (mac_state == M_TAIL && mac_count == MAC_TAIL - 2))
        break;
    end
    sys_reset_pulse();
    check(packets_cut.size() == cut_before + 1, {what, ": no packet cut by the reset"});
  endtask

  // The reset lasts until the readout releases its hold
  task automatic dsp_reset_pulse();
    @(negedge dsp_clk);
    dsp_rst_command = 1'b1;
    dsp_cycles(16);
    dsp_rst_command = 1'b0;
    while (dsp_rst) @(negedge dsp_clk);
  endtask

  // A cut closing header must come again whole, with the bytes it had
  task automatic check_resent(int k, string what);
    packet_t cut;
    cut.data = {};
    foreach (packets_cut[i])
      if (packets_cut[i].data.size() >= 8 && get32(packets_cut[i].data, 4) == 32'(k) &&
          packets_cut[i].data[2] != 8'd0)
        cut = packets_cut[i];
    check(cut.data.size() != 0, $sformatf("%s: no cut closing header of %0d", what, k));
    check(closes_sent[k] == 1, $sformatf("%s: closing header of %0d sent %0d times", what, k, closes_sent[k]));
    if (cut.data.size() == 0 || closes_sent[k] != 1) return;
    check(parse_header_prefix_matches(cut.data, closing_header[k]),
          $sformatf("%s: the %0d bytes cut off differ from the closing header of %0d sent after the reset", what,
                    cut.data.size(), k));
  endtask

  function automatic bit parse_header_prefix_matches(bytes_t cut, header_t sent);
    bytes_t whole;
    whole = {};
    for (int b = 0; b < HEADER_BYTES; b++) whole.push_back(0);
    {whole[0], whole[1]} = sent.magic;
    whole[2] = sent.kind;
    whole[3] = sent.index;
    {whole[4], whole[5], whole[6], whole[7]}     = sent.number;
    {whole[8], whole[9], whole[10], whole[11]}   = sent.seconds;
    {whole[12], whole[13], whole[14], whole[15]} = sent.ticks;
    {whole[16], whole[17], whole[18], whole[19]} = sent.frames;
    {whole[20], whole[21]}                       = sent.set_id;
    {whole[22], whole[23]}                       = sent.flags;
    {whole[24], whole[25]}                       = sent.first_bin;
    {whole[26], whole[27]}                       = sent.bin_count;
    {whole[31], whole[30], whole[29], whole[28]} = sent.delays;
    foreach (cut[b])
      if (b < HEADER_BYTES && cut[b] != whole[b]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // sys reset at the release of a DSP reset
  // ==========================================================================
  // The engine takes a readout FIFO reset as the rising edge of its dsp_clk
  // copy of the FIFO's reset level. Every FIFO reset that begins while the
  // DSP domain runs must be seen as an event within three dsp_clk cycles.
  int  fifo_reset_wait = -1;
  int  fifo_reset_rises;
  bit  fifo_reset_level;
  bit  dsp_reset_level;

  always @(posedge dsp_clk) begin
    if (!dsp_rst && !dsp_reset_level && u_dut.fifo_wr_in_reset && !fifo_reset_level) begin
      fifo_reset_wait = 0;
      fifo_reset_rises++;
    end
    if (dsp_rst) begin
      fifo_reset_wait = -1;
    end else if (u_dut.u_engine.fifo_reset_event) begin
      fifo_reset_wait = -1;
    end else if (fifo_reset_wait >= 0) begin
      fifo_reset_wait++;
      if (fifo_reset_wait > 3) begin
        error("a readout FIFO reset was not taken by the engine");
        fifo_reset_wait = -1;
      end
    end
    fifo_reset_level = u_dut.fifo_wr_in_reset;
    dsp_reset_level  = dsp_rst;
  end

  // A sys reset begins a given number of dsp_clk cycles after the first
  // cycle out of a DSP reset, which comes six cycles after the readout's
  // hold drops. The DSP reset comes between the boundary of k and the
  // retirement of k - 1, so both are closed as aborted from their records,
  // and the next integration is read out whole.
  task automatic dsp_release_case(int offset);
    int k;
    int rises_before;
    k = next_k;
    expect_close(k - 1, ENDING_ABORTED, FIELDS_CLOSED_RECORD);
    expect_close(k, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    expect_close(k + 1, ENDING_COMPLETE, FIELDS_ALL);
    close_integration(k - 1);
    dsp_cycles(6);
    open_integration(k);
    dsp_cycles(30);

    @(negedge dsp_clk);
    dsp_rst_command = 1'b1;
    dsp_cycles(16);
    dsp_rst_command = 1'b0;
    while (records_hold) @(negedge dsp_clk);
    rises_before = fifo_reset_rises;
    dsp_cycles(4 + offset);
    #5.1 sys_rst = 1'b1;
    check(offset < 0 ? dsp_rst : !dsp_rst, $sformatf("bench: sys reset at %0d cycles from the release", offset));
    repeat (20) @(posedge sys_clk);
    #0.1 sys_rst = 1'b0;
    while (dsp_rst) @(negedge dsp_clk);
    next_k++;

    dsp_cycles(10);
    run_integrations(2, 1'b1);
    wait_closed(k + 1, case_name);
    check(data_sent[k + 1] == PACKETS,
          $sformatf("sys reset %0d cycles after a DSP reset release: %0d data packets of %0d", offset,
                    data_sent[k + 1], k + 1));
    release_rises = {release_rises, $sformatf(" %0d", fifo_reset_rises - rises_before)};
  endtask

  string release_rises = "";

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int next_k;

  // Integrations k .. k + count - 1 with their boundaries a period apart
  task automatic run_integrations(int count, bit first);
    for (int n = 0; n < count; n++) begin
      boundary(next_k, first && n == 0);
      next_k++;
      dsp_cycles(PERIOD - PIPELINE);
    end
  endtask

  task automatic wait_closed(int k, string what);
    realtime deadline;
    deadline = $realtime + 400us;
    while (last_closed < k && $realtime < deadline) @(negedge sys_clk);
    check(last_closed >= k, $sformatf("%s: closing header of %0d not sent", what, k));
  endtask

  initial begin
    int dropped_before;
    int read_k;

    #50;
    power_on_rst = 1'b0;
    dsp_cycles(8);
    dsp_rst_command = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    while (dsp_rst) @(negedge dsp_clk);
    dsp_cycles(50);
    next_k = 0;

    // Normal readout, then a closing header cut in the packetizer, one cut in
    // the MAC before it reports the frame's end, and a data packet cut
    case_name = "sys reset cuts";
    for (int k = 0; k < 6; k++) expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
    expect_close(4, ENDING_ABORTED, FIELDS_ALL);
    dropped_before = dropped_events;
    fork
      run_integrations(7, 1'b1);
      begin
        cut_packet(1, ENDING_COMPLETE, 0, 12, "closing header cut in the packetizer");
        cut_packet(3, ENDING_COMPLETE, 0, -1, "closing header cut in the MAC");
        cut_packet(4, 0, 3, 80, "data packet 3 cut");
      end
    join
    wait_closed(5, case_name);
    check_resent(1, "closing header cut in the packetizer");
    check_resent(3, "closing header cut in the MAC");
    check(data_sent[4] == 3, $sformatf("%0d data packets of integration 4 before the cut of packet 3",
                                       data_sent[4]));
    check(dropped_events - dropped_before == 3,
          $sformatf("%0d packets counted as dropped for 3 cut", dropped_events - dropped_before));
    cases++;

    // DSP reset after the boundary of k, before k - 1 retires: both closed
    // as aborted from the records, k - 1 with its frames and flags
    case_name = "DSP reset before the readout of k - 1";
    expect_close(next_k - 1, ENDING_ABORTED, FIELDS_CLOSED_RECORD);
    expect_close(next_k, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    close_integration(next_k - 1);
    dsp_cycles(6);
    open_integration(next_k);
    dsp_cycles(30);
    dsp_reset_pulse();
    next_k++;
    dsp_cycles(10);
    for (int k = next_k; k < next_k + 3; k++) expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
    run_integrations(4, 1'b1);
    wait_closed(next_k - 2, case_name);
    cases++;

    // DSP reset while k - 1 is read out: k - 1 from its descriptor, k from
    // its opening record
    case_name = "DSP reset during the readout of k - 1";
    read_k = next_k - 1;
    expect_close(next_k - 1, ENDING_ABORTED, FIELDS_ALL);
    expect_close(next_k, ENDING_ABORTED, FIELDS_OPEN_RECORD);
    boundary(next_k, 1'b0);
    dsp_cycles(400);
    dsp_reset_pulse();
    next_k++;
    dsp_cycles(10);
    for (int k = next_k; k < next_k + 2; k++) expect_close(k, ENDING_COMPLETE, FIELDS_ALL);
    run_integrations(3, 1'b1);
    wait_closed(next_k - 2, case_name);
    check(data_sent[read_k] > 0 && data_sent[read_k] < PACKETS,
          $sformatf("%0d data packets of %0d before the DSP reset, the case needs a readout in progress",
                    data_sent[read_k], read_k));
    cases++;

    case_name = "sys reset at a DSP reset release";
    for (int offset = -2; offset <= 3; offset++) dsp_release_case(offset);
    dsp_release_case(12);
    dsp_release_case(16);
    $display("sys reset -2 to 3, 12 and 16 cycles after a DSP reset release: new readout FIFO resets%s",
             release_rises);
    cases++;

    case_name = "end";
    check(sent_events == data_sent.sum(), $sformatf("%0d packets counted as sent, %0d data packets reported by the MAC",
                                                    sent_events, data_sent.sum()));
    check(aborted_events == aborted_sent, $sformatf("%0d aborted closing headers counted, %0d sent", aborted_events,
                                                    aborted_sent));
    if (errors != 0) begin
      $display("FAIL readout: %0d errors in %0d checks", errors, checks);
      $fatal(1, "readout testbench failed");
    end
    $display("PASS readout: %0d cases, %0d checks, %0d packets, %0d closing headers, %0d packets cut", cases, checks,
             packets_done, last_closed + 1, packets_cut.size());
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR time limit reached");
    $display("FAIL readout: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "readout testbench timed out");
  end

endmodule
