// ============================================================================
// tb_integration_counts.sv : totals table, passes and records of integrations
// ============================================================================

module tb_integration_counts;
  import ssb_pkg::*;

  parameter int LOG2_BINS        = 6;
  parameter int N_MIN_FRAMES     = 2;
  parameter int N_MAX_FRAMES     = 1_220_703;
  parameter int TICKS_PER_SECOND = 1000;

  // Every record of a boundary must have left by then
  parameter int RECORD_WINDOW = 40;

  // Table port timing: the first rising edge after the one that takes an
  // engine address at which its strobe may come, and the longest wait for
  // it behind a frame pass. A pass writes its last field at most PASS_SPAN
  // cycles after its window ends: 15 reads within the 16-cycle window and
  // the write two cycles after its read.
  parameter int READ_LATENCY = 2;
  parameter int READ_WAIT    = 18;
  parameter int PASS_SPAN    = 17;

  localparam int N_W         = $clog2(N_MAX_FRAMES + 1);
  localparam int FLAG_COUNTS = 11;
  localparam int FIELDS      = INPUTS + FLAG_COUNTS;
  localparam int L           = 1 << LOG2_BINS;
  localparam int WINDOW      = 16;
  localparam int SLOTS       = 32;
  localparam int ADDRESSES   = SLOTS * 16;

  localparam logic [SAMPLE_W-1:0] CODE_MAX = 12'h7FF;
  localparam logic [SAMPLE_W-1:0] CODE_MIN = 12'h800;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  // The reset rises just after time zero, so it acts before the first edge
  logic clk = 1'b0;
  logic rst = 1'b0;

  initial begin
    #0.5;
    rst = 1'b1;
  end

  always #4 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                   frame_end          = 1'b0;
  logic                   frame_start        = 1'b0;
  logic [INPUTS-1:0]      sample_valid       = '1;
  logic [2*INPUTS-1:0]    sample_saturated   = '0;
  logic [N_W-1:0]         n_request          = N_W'(N_MIN_FRAMES);
  logic [FLAG_COUNTS-1:0] cycle_flags        = '0;

  logic [31:0]            seconds            = 32'd40;
  logic [31:0]            ticks              = '0;
  logic [4:0]             tick_residue       = '0;
  logic [4:0]             sample_phase       = '0;

  logic [8:0]             count_read_address = '0;
  logic [31:0]            count_read_data;
  logic                   count_read_valid;
  logic                   mirror_write;
  logic [8:0]             mirror_address;
  logic [31:0]            mirror_data;
  logic                   pass_busy;

  logic                   next_first;
  logic                   next_last;
  logic                   next_acc_bank;
  logic                   boundary;
  logic                   integration_open;
  logic [31:0]            open_sequence;
  logic [31:0]            open_seconds;
  logic [31:0]            open_ticks;
  logic [15:0]            open_set_id;
  logic [31:0]            open_delays;
  logic                   open_acc_bank;
  logic                   integration_close;
  logic [31:0]            close_sequence;
  logic [31:0]            close_frames;
  logic [15:0]            close_flags;
  logic                   integrating;
  logic [31:0]            current_sequence;
  logic [31:0]            next_sequence;

  integration_control #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .N_MAX_FRAMES     (N_MAX_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND)
  ) u_dut (
    .clk                (clk),
    .rst                (rst),
    .frame_end          (frame_end),
    .frame_start        (frame_start),
    .sample_valid       (sample_valid),
    .sample_saturated   (sample_saturated),
    .n_request          (n_request),
    .ref_unlocked       (cycle_flags[FLAG_REF_UNLOCKED]),
    .pps_missing        (cycle_flags[FLAG_PPS_MISSING]),
    .pps_off            (cycle_flags[FLAG_PPS_OFF]),
    .tone_active        (cycle_flags[FLAG_TONE]),
    .relock_outside     (cycle_flags[FLAG_RELOCK_OUTSIDE]),
    .time_unverified    (cycle_flags[FLAG_TIME_UNVERIFIED]),
    .alignment_fault    (cycle_flags[FLAG_ALIGNMENT_LOST]),
    .seconds            (seconds),
    .seconds_next       (seconds + 32'd1),
    .ticks              (ticks),
    .tick_residue       (tick_residue),
    .sample_phase       (sample_phase),
    .placement_phase    (5'd7),
    .pps_offset         (5'sd0),
    .active_set_id      (16'h0A5C),
    .input_delays       (32'h0E0D_0C0B),
    .count_read_address (count_read_address),
    .count_read_data    (count_read_data),
    .count_read_valid   (count_read_valid),
    .mirror_write       (mirror_write),
    .mirror_address     (mirror_address),
    .mirror_data        (mirror_data),
    .pass_busy          (pass_busy),
    .next_first         (next_first),
    .next_last          (next_last),
    .next_acc_bank      (next_acc_bank),
    .boundary           (boundary),
    .integration_open   (integration_open),
    .open_sequence      (open_sequence),
    .open_seconds       (open_seconds),
    .open_ticks         (open_ticks),
    .open_set_id        (open_set_id),
    .open_delays        (open_delays),
    .open_acc_bank      (open_acc_bank),
    .integration_close  (integration_close),
    .close_sequence     (close_sequence),
    .close_frames       (close_frames),
    .close_flags        (close_flags),
    .integrating        (integrating),
    .current_sequence   (current_sequence),
    .next_sequence      (next_sequence)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int     errors;
  longint checks;
  int     cases;
  int     cycle;
  string  case_name = "power-up";
  int     case_errors;
  longint case_checks;

  int shown_errors = 40;

  initial void'($value$plusargs("shown_errors=%d", shown_errors));

  function automatic void error(string message);
    errors++;
    if (errors <= shown_errors) $display("ERROR cycle %0d, %s: %s", cycle, case_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  // For the checks of every cycle, whose message is formatted only on failure
  function automatic bit passed(bit condition);
    checks++;
    return condition;
  endfunction

  function automatic void start_case(string name);
    case_name   = name;
    case_errors = errors;
    case_checks = checks;
  endfunction

  function automatic void end_case();
    string verdict;
    cases++;
    verdict = "case";
    if (errors != case_errors) verdict = "FAIL case";
    $display("%s %s: %0d checks, %0d errors", verdict, case_name, checks - case_checks, errors - case_errors);
  endfunction

  function automatic bit full_scale(logic [SAMPLE_W-1:0] code);
    return code == CODE_MAX || code == CODE_MIN;
  endfunction

  function automatic int address_of(int slot, int field);
    return slot * 16 + field;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [SAMPLE_W-1:0] even [INPUTS];
  logic [SAMPLE_W-1:0] odd  [INPUTS];

  // Frame position, held in a reset as frame_timing holds its counter, so
  // the first frame end after a release comes pre_frame cycles later
  int position;
  int pre_frame = 2;

  // Profile: saturation per sample and invalid bursts per cycle, both in
  // parts of 65,536, flag bursts per cycle and flag, and the longest burst
  int  saturation_rate [INPUTS];
  int  invalid_rate    [INPUTS];
  int  flag_rate;
  int  burst_limit = 40;
  int  invalid_left [INPUTS];
  int  flag_left    [FLAG_COUNTS];

  // Set between steps, taken at the next falling edge: inputs forced
  // invalid, flags forced on, and the fixed pattern of the longest case
  logic [INPUTS-1:0]      force_invalid = '0;
  logic [FLAG_COUNTS-1:0] force_flags   = '0;
  bit                     pattern;

  logic [2*INPUTS-1:0] saturated_now = '0;

  function automatic logic [SAMPLE_W-1:0] draw_code(int rate);
    int pick;
    if (rate > 0 && $urandom_range(65535) < rate) return $urandom_range(1) ? CODE_MAX : CODE_MIN;
    // Codes next to full scale, to show that only the two end codes count
    pick = $urandom_range(7);
    if (pick == 0) return 12'h7FE;
    if (pick == 1) return 12'h801;
    return SAMPLE_W'($urandom);
  endfunction

  function automatic void draw_cycle();
    for (int i = 0; i < INPUTS; i++) begin
      if (invalid_left[i] > 0) invalid_left[i]--;
      else if (invalid_rate[i] > 0 && $urandom_range(65535) < invalid_rate[i])
        invalid_left[i] = $urandom_range(1, burst_limit);
      sample_valid[i] = invalid_left[i] == 0;
      even[i] = draw_code(saturation_rate[i]);
      odd[i]  = draw_code(saturation_rate[i]);
    end
    for (int j = FLAG_REF_UNLOCKED; j < FLAG_COUNTS; j++) begin
      if (flag_left[j] > 0) flag_left[j]--;
      else if (flag_rate > 0 && $urandom_range(65535) < flag_rate) flag_left[j] = $urandom_range(1, burst_limit);
      cycle_flags[j] = flag_left[j] != 0;
    end
  endfunction

  // One cycle of every input. sample_saturated is registered once after
  // the samples, as at the top level, and runs through a reset.
  function automatic void drive();
    sample_saturated = saturated_now;

    if (rst) begin
      position    = L - 1 - pre_frame;
      frame_end   = 1'b0;
      frame_start = 1'b0;
    end else begin
      position    = (position + 1) % L;
      frame_end   = position == L - 1;
      frame_start = position == 0;
    end

    if (pattern) begin
      sample_valid = '1;
      cycle_flags  = '0;
      foreach (even[i]) begin
        even[i] = i == 0 ? CODE_MAX : 12'h123;
        odd[i]  = i == 0 ? CODE_MIN : 12'h7FE;
      end
    end else begin
      draw_cycle();
    end
    sample_valid &= ~force_invalid;
    cycle_flags  |= force_flags;

    for (int i = 0; i < INPUTS; i++) begin
      saturated_now[2 * i]     = sample_valid[i] && full_scale(even[i]);
      saturated_now[2 * i + 1] = sample_valid[i] && full_scale(odd[i]);
    end

    ticks        = ticks == 32'(TICKS_PER_SECOND - 1) ? '0 : ticks + 32'd1;
    seconds      = ticks == '0 ? seconds + 32'd1 : seconds;
    tick_residue = 5'(ticks % 25);
    sample_phase = sample_phase == 5'd24 ? '0 : sample_phase + 5'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------
  // No record data output has a reset, so none may change at the edge of a
  // DSP reset. The snapshot is compared a nanosecond after the edge.
  typedef struct packed {
    logic [31:0] open_sequence;
    logic [31:0] open_seconds;
    logic [31:0] open_ticks;
    logic [15:0] open_set_id;
    logic [31:0] open_delays;
    logic        open_acc_bank;
    logic [31:0] close_sequence;
    logic [31:0] close_frames;
    logic [15:0] close_flags;
  } record_data_t;

  function automatic record_data_t record_data();
    return '{open_sequence, open_seconds, open_ticks, open_set_id, open_delays, open_acc_bank,
             close_sequence, close_frames, close_flags};
  endfunction

  bit           rst_request = 1'b1;
  bit           held_valid;
  record_data_t held;
  int           reset_edges;
  int           reset_edges_nonzero;

  always @(posedge rst) begin
    #1;
    if (held_valid) begin
      if (!passed(record_data() === held))
        error($sformatf("record data changed at the reset edge: %h, before %h", record_data(), held));
      held_valid = 1'b0;
    end
  end

  // Every input changes at the falling edge, so the values of cycle c are
  // those the design samples at the rising edge that ends it. The readout
  // holds the DSP reset until the limit has been walked, which is never
  // before the pass in flight has ended, so a reset lasts at least that long
  // here.
  int resets_stretched;

  always @(negedge clk) begin
    if (rst_request && !rst) begin
      held       = record_data();
      held_valid = 1'b1;
      reset_edges++;
      if (held.close_frames != 0 && held.close_sequence != 0) reset_edges_nonzero++;
    end
    if (rst && !rst_request && pass_busy === 1'b1) resets_stretched++;
    rst = rst_request || (rst && pass_busy === 1'b1);
    drive();
  end

  // The cases run a nanosecond after each rising edge, when the monitor has
  // seen every cycle driven so far. What they set takes effect from the next
  // cycle on.
  task automatic step(int count = 1);
    if (count > 0) #(64'(count) * 8);
  endtask

  task automatic reset_pulse(int length);
    rst_request = 1'b1;
    step(length);
    rst_request = 1'b0;
  endtask

  // ==========================================================================
  // Reference
  // ==========================================================================
  // The monitor runs at the rising edge. It counts every cycle of every frame
  // from the samples and flags of that cycle, forms the integrations from the
  // frame ends and the requested length, and from them the table writes of
  // every pass, the records of every boundary and the totals of every slot.
  longint frame_saturated [INPUTS];
  logic [FLAG_COUNTS-1:0] frame_vector;

  bit                     open;
  int                     open_frames;
  int                     frames_done;
  bit                     numbered;
  logic [31:0]            open_number;
  int                     open_slot;
  longint                 running [FIELDS];
  logic [FLAG_COUNTS-1:0] running_flags;

  longint                 closing [FIELDS];
  logic [FLAG_COUNTS-1:0] closing_flags;
  int                     closing_frames;
  logic [31:0]            closing_number;
  int                     closing_slot;

  // +trace=FILE writes every cycle of every integration, every table write
  // and each close with the totals read back through the engine port, for
  // the check against the bit-exact model
  int                     trace;
  int                     integration_id;
  int                     closing_id;

  initial begin
    string name;
    if ($value$plusargs("trace=%s", name)) begin
      trace = $fopen(name, "w");
      if (trace == 0) $fatal(1, "cannot open %s", name);
    end
  end

  // What the records of the last boundary owe next
  typedef enum int {R_NONE, R_CLOSE, R_OPEN, R_DONE} record_phase_t;

  int            boundary_cycle = -1;
  record_phase_t phase;
  logic [31:0]   number_next = '0;
  int            release_cycle = -1;

  // Statistics and coverage
  int closes_checked;
  int opens_checked;
  int resets;
  int resets_in_pass;
  int resets_between;
  int resets_in_frame;
  int close_span [2] = '{1000, 0};
  int open_span  [2] = '{1000, 0};
  int flag_clear [FLAG_COUNTS];
  int flag_set   [FLAG_COUNTS];
  longint largest [FIELDS];

  function automatic void clear_frame();
    foreach (frame_saturated[i]) frame_saturated[i] = 0;
    frame_vector = '0;
  endfunction

  function automatic void widen(ref int span [2], input int offset);
    if (offset < span[0]) span[0] = offset;
    if (offset > span[1]) span[1] = offset;
  endfunction

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  // A pass is due at the rising edge after the last sample of its window,
  // unless the reset is asserted there. From then it runs whole, in the
  // reset too, and writes its fields in index order within PASS_SPAN cycles.
  typedef struct {
    int     integration;
    int     slot;
    int     field;
    longint value;
    int     start;
    bit     last;
    bit     closing;
  } table_write_t;

  table_write_t pass_candidate [$];
  table_write_t writes_due [$];

  logic [31:0] shadow        [ADDRESSES];
  bit          shadow_known  [ADDRESSES];
  int          written_cycle [ADDRESSES];

  int  window_passes;
  int  frame_passes;
  int  passes_in_reset;
  int  passes_withheld;
  int  table_writes;
  int  pass_span_seen;
  bit  closing_written;

  initial foreach (written_cycle[a]) written_cycle[a] = -1000;

  function automatic void plan_pass(bit frame_pass, bit closes);
    table_write_t write;
    pass_candidate = {};
    for (int k = 0; k < (frame_pass ? FIELDS : INPUTS); k++) begin
      write = '{integration: integration_id, slot: open_slot, field: k, value: running[k], start: 0,
                last: k == (frame_pass ? FIELDS : INPUTS) - 1, closing: 1'b0};
      write.closing = write.last && closes;
      pass_candidate.push_back(write);
    end
  endfunction

  function automatic void start_pass();
    if (pass_candidate.size() == 0) return;
    if (rst) begin
      passes_withheld++;
    end else begin
      foreach (pass_candidate[n]) begin
        pass_candidate[n].start = cycle;
        writes_due.push_back(pass_candidate[n]);
      end
      if (pass_candidate.size() == FIELDS) frame_passes++;
      else                                 window_passes++;
    end
    pass_candidate = {};
  endfunction

  // Every write is that of the oldest pass due, in field order, and lands
  // in its slot with the running total of its window
  function automatic void check_write();
    table_write_t due;
    int           address;
    if (!mirror_write) return;
    table_writes++;
    if (!passed(writes_due.size() != 0)) begin
      error($sformatf("table write of %0d at address %0d with no pass due", mirror_data, mirror_address));
      return;
    end
    due     = writes_due.pop_front();
    address = address_of(due.slot, due.field);
    if (!passed(int'(mirror_address) == address && mirror_data == 32'(due.value)))
      error($sformatf("table write of %0d at slot %0d field %0d, expected %0d at slot %0d field %0d",
                      mirror_data, mirror_address[8:4], mirror_address[3:0], due.value, due.slot, due.field));
    if (!passed(cycle - due.start <= PASS_SPAN))
      error($sformatf("field %0d of the pass due at cycle %0d written %0d cycles later", due.field, due.start,
                      cycle - due.start));
    if (cycle - due.start > pass_span_seen) pass_span_seen = cycle - due.start;
    if (rst) passes_in_reset += int'(due.last);
    shadow[mirror_address]        = mirror_data;
    shadow_known[mirror_address]  = 1'b1;
    written_cycle[mirror_address] = cycle;
    if (due.closing) closing_written = 1'b1;
    if (trace != 0) $fwrite(trace, "W %0d %0d %0d\n", due.integration, due.field, mirror_data);
  endfunction

  // A pass in flight holds pass_busy from the edge after its start to its
  // last write, and one that outlives its span is given up once
  function automatic void check_passes();
    if (writes_due.size() != 0 && writes_due[0].start < cycle)
      if (!passed(pass_busy === 1'b1))
        error($sformatf("pass_busy low with field %0d of the pass due at cycle %0d unwritten", writes_due[0].field,
                        writes_due[0].start));
    if (writes_due.size() != 0 && cycle - writes_due[0].start > PASS_SPAN) begin
      error($sformatf("field %0d of the pass due at cycle %0d unwritten after %0d cycles", writes_due[0].field,
                      writes_due[0].start, PASS_SPAN));
      void'(writes_due.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // A slot holds the totals of its closed integration from the closing
  // record until a boundary gives the slot to the integration 32 later.
  // slot_epoch moves at every such boundary, so a read whose epoch held
  // from its address to its strobe saw the closed totals only.
  bit     slot_closed [SLOTS];
  int     slot_owner  [SLOTS];
  int     slot_epoch  [SLOTS];
  longint slot_totals [SLOTS][FIELDS];

  // The records of a boundary leave in order: the closing record after the
  // last write of the closing pass, then the opening record, each in a
  // later cycle than the one before
  function automatic void check_records(int offset);
    bit close_now;

    if (integration_close) begin
      if (!passed(phase == R_CLOSE)) begin
        error($sformatf("integration_close %0d cycles after the boundary, out of order", offset));
      end else begin
        check(closing_written, $sformatf("sequence %0d closed before the last write of its closing pass",
                                         closing_number));
        check(close_sequence == closing_number,
              $sformatf("closed sequence %0d, expected %0d", close_sequence, closing_number));
        check(close_frames == 32'(closing_frames),
              $sformatf("sequence %0d closed with %0d frames, expected %0d", closing_number, close_frames,
                        closing_frames));
        check(close_flags == 16'(closing_flags),
              $sformatf("sequence %0d closed with flags %04h, expected %04h", closing_number, close_flags,
                        closing_flags));
        for (int j = 0; j < FLAG_COUNTS; j++) begin
          if (closing[INPUTS + j] == 0) flag_clear[j]++;
          else                          flag_set[j]++;
        end
        widen(close_span, offset);
        closes_checked++;
        close_now = 1'b1;
        phase     = R_OPEN;
        slot_closed[closing_slot] = 1'b1;
        slot_owner[closing_slot]  = closing_id;
        foreach (closing[k]) slot_totals[closing_slot][k] = closing[k];
        read_closed_slot(closing_id, closing_slot, close_frames, close_flags);
      end
    end

    if (integration_open) begin
      if (!passed(phase == R_OPEN && !close_now)) begin
        error($sformatf("integration_open %0d cycles after the boundary, out of order", offset));
      end else begin
        check(open_sequence == number_next,
              $sformatf("opening record of sequence %0d, expected %0d", open_sequence, number_next));
        check(release_cycle < 0 || cycle - release_cycle > 4,
              $sformatf("opening record %0d cycles after a reset release", cycle - release_cycle));
        widen(open_span, offset);
        open_number = number_next;
        numbered    = 1'b1;
        number_next++;
        opens_checked++;
        phase = R_DONE;
      end
    end

    if (phase != R_NONE && phase != R_DONE && offset >= RECORD_WINDOW) begin
      error($sformatf("records of the boundary unfinished %0d cycles after it, %s owed", offset, phase.name()));
      phase = R_DONE;
    end
  endfunction

  always @(posedge clk) begin
    int offset;
    cycle++;
    start_pass();
    check_write();
    check_passes();
    check_read();

    if (rst) begin
      if (!passed(!integration_close && !integration_open))
        error("a record strobe is asserted in a reset");
      if (release_cycle != -2) begin
        resets++;
        if (phase == R_CLOSE)                                    resets_in_pass++;
        else if (phase == R_OPEN)                                resets_between++;
        else if (phase == R_DONE && cycle - boundary_cycle < L) resets_in_frame++;
      end
      release_cycle  = -2;
      open           = 1'b0;
      numbered       = 1'b0;
      boundary_cycle = -1;
      phase          = R_NONE;
      clear_frame();
    end else begin
      if (release_cycle == -2) release_cycle = cycle;

      // Records of the last boundary
      offset = boundary_cycle >= 0 ? cycle - boundary_cycle : -1;
      check_records(offset);

      // This cycle's samples and flags
      if (trace != 0 && open) begin
        $fwrite(trace, "C %0d %0d %0d", integration_id, sample_valid, cycle_flags);
        foreach (even[i]) $fwrite(trace, " %0d %0d", $signed(even[i]), $signed(odd[i]));
        $fwrite(trace, "\n");
      end
      for (int i = 0; i < INPUTS; i++) begin
        if (sample_valid[i]) frame_saturated[i] += longint'(full_scale(even[i])) + longint'(full_scale(odd[i]));
        else                 frame_vector[i] = 1'b1;
      end
      frame_vector[FLAG_COUNTS-1:INPUTS] |= cycle_flags[FLAG_COUNTS-1:INPUTS];

      if (!passed(boundary == (frame_end && (!open || frames_done + 1 == open_frames))))
        error($sformatf("boundary %0b at a frame end %0b, frame %0d of %0d", boundary, frame_end,
                        frames_done + 1, open_frames));

      // Window ends, and with the last window of a frame its flags
      if (open && position % WINDOW == WINDOW - 1) begin
        for (int i = 0; i < INPUTS; i++) running[i] += frame_saturated[i];
        foreach (frame_saturated[i]) frame_saturated[i] = 0;
        if (frame_end) begin
          for (int j = 0; j < FLAG_COUNTS; j++) running[INPUTS + j] += longint'(frame_vector[j]);
          running_flags |= frame_vector;
          frames_done++;
        end
        plan_pass(frame_end, frame_end && frames_done == open_frames);
      end

      if (frame_end) begin
        if (!open || frames_done == open_frames) begin
          check(next_sequence == number_next,
                $sformatf("next_sequence %0d at a boundary, %0d numbers consumed", next_sequence, number_next));
          check(phase == R_NONE || phase == R_DONE, "a boundary before the records of the last one had left");
          phase = open ? R_CLOSE : R_OPEN;
          if (open) begin
            check(numbered, "an integration closes that never had an opening record");
            closing         = running;
            closing_flags   = running_flags;
            closing_frames  = open_frames;
            closing_number  = open_number;
            closing_id      = integration_id;
            closing_slot    = open_slot;
            closing_written = 1'b0;
            for (int k = 0; k < FIELDS; k++) begin
              if (closing[k] > largest[k]) largest[k] = closing[k];
            end
          end
          boundary_cycle = cycle;
          integration_id++;
          open           = 1'b1;
          numbered       = 1'b0;
          open_frames    = int'(n_request);
          open_slot      = int'(number_next % SLOTS);
          frames_done    = 0;
          running_flags  = '0;
          foreach (running[k]) running[k] = 0;
          slot_closed[open_slot] = 1'b0;
          slot_epoch[open_slot]++;
        end
        clear_frame();
      end
    end
  end

  // Steps until the monitor has seen the next boundary that closes an
  // integration, taking N as it stands now for an integration not yet opened
  function automatic int steps_to_boundary();
    int remaining;
    remaining = position == L - 1 ? L : L - 1 - position;
    return remaining + (open ? (open_frames - frames_done - 1) * L : int'(n_request) * L);
  endfunction

  task automatic wait_boundary(int offset);
    step(steps_to_boundary() + offset);
  endtask

  // ==========================================================================
  // Engine read port
  // ==========================================================================
  // The reader presents one address at a time and holds it until a strobe
  // that can belong to it. Reads of a closed slot are checked against the
  // reference totals, and every read of an address that no write came near
  // against the last table write seen there, so the table equals the copy
  // that the mirror port gives. The totals of each close are read back at
  // once, and random reads fill the idle cycles.
  typedef enum int {READ_CLOSE, READ_RANDOM, READ_SWEEP} read_kind_t;

  typedef struct {
    read_kind_t kind;
    int         address;
    int         integration;
  } read_request_t;

  read_request_t close_reads [$];
  read_request_t sweep_reads [$];
  read_request_t reading;
  bit            read_active;
  int            read_presented;
  int            read_epoch;
  bit            read_closed;
  bit            random_reads = 1'b1;

  int     reads_done;
  int     reads_checked_closed;
  int     reads_checked_shadow;
  int     reads_during_pass;
  int     read_wait_seen;
  int     sweep_checked;
  int     words_checked;

  logic [31:0] close_words [int][FIELDS];
  int          close_words_seen [int];
  logic [31:0] close_record_frames [int];
  logic [15:0] close_record_flags [int];

  function automatic void read_closed_slot(int integration, int slot, logic [31:0] frames, logic [15:0] flags);
    close_record_frames[integration] = frames;
    close_record_flags[integration]  = flags;
    close_words_seen[integration]    = 0;
    for (int k = 0; k < FIELDS; k++)
      close_reads.push_back('{kind: READ_CLOSE, address: address_of(slot, k), integration: integration});
  endfunction

  always @(negedge clk) begin
    if (!read_active) begin
      if (close_reads.size() != 0) begin
        reading     = close_reads.pop_front();
        read_active = 1'b1;
      end else if (sweep_reads.size() != 0) begin
        reading     = sweep_reads.pop_front();
        read_active = 1'b1;
      end else if (random_reads && $urandom_range(3) == 0) begin
        reading     = '{kind: READ_RANDOM, address: address_of($urandom_range(SLOTS - 1), $urandom_range(FIELDS - 1)),
                        integration: -1};
        read_active = 1'b1;
      end
      if (read_active) begin
        count_read_address = 9'(reading.address);
        read_presented     = cycle + 1;
        read_epoch         = slot_epoch[reading.address / 16];
        read_closed        = slot_closed[reading.address / 16];
      end
    end
  end

  function automatic void finish_close_read(int integration, int field, logic [31:0] value);
    close_words[integration][field] = value;
    close_words_seen[integration]++;
    words_checked++;
    if (close_words_seen[integration] != FIELDS) return;

    // Count zero exactly when its flag is clear
    for (int j = 0; j < FLAG_COUNTS; j++)
      if (!passed((close_words[integration][INPUTS + j] == 0) == !close_record_flags[integration][j]))
        error($sformatf("integration %0d: flag %0d is %0b and its count is %0d", integration, j,
                        close_record_flags[integration][j], close_words[integration][INPUTS + j]));
    if (trace != 0) begin
      $fwrite(trace, "R %0d %0d %0d", integration, close_record_frames[integration], close_record_flags[integration]);
      for (int k = 0; k < FIELDS; k++) $fwrite(trace, " %0d", close_words[integration][k]);
      $fwrite(trace, "\n");
    end
    close_words.delete(integration);
    close_words_seen.delete(integration);
    close_record_frames.delete(integration);
    close_record_flags.delete(integration);
  endfunction

  function automatic void check_read();
    int  slot;
    int  field;
    bit  quiet;
    bit  stable;
    if (!read_active || cycle < read_presented + READ_LATENCY) return;
    if (!count_read_valid) begin
      if (!passed(cycle - read_presented <= READ_WAIT)) begin
        error($sformatf("engine read of slot %0d field %0d waited %0d cycles", reading.address / 16,
                        reading.address % 16, cycle - read_presented));
        read_active = 1'b0;
      end
      return;
    end

    slot  = reading.address / 16;
    field = reading.address % 16;
    if (cycle - read_presented > read_wait_seen) read_wait_seen = cycle - read_presented;
    reads_done++;
    stable = read_closed && slot_closed[slot] && slot_epoch[slot] == read_epoch;
    quiet  = shadow_known[reading.address] && written_cycle[reading.address] < read_presented - 3;
    if (writes_due.size() != 0 || pass_busy) reads_during_pass += int'(stable);

    if (stable) begin
      reads_checked_closed++;
      if (!passed(count_read_data == 32'(slot_totals[slot][field])))
        error($sformatf("engine read of slot %0d field %0d: %0d, the closed integration %0d totals %0d", slot,
                        field, count_read_data, slot_owner[slot], slot_totals[slot][field]));
    end
    if (quiet) begin
      reads_checked_shadow++;
      if (!passed(count_read_data == shadow[reading.address]))
        error($sformatf("engine read of slot %0d field %0d: %0d, last written %0d at cycle %0d", slot, field,
                        count_read_data, shadow[reading.address], written_cycle[reading.address]));
    end

    if (reading.kind == READ_CLOSE) begin
      check(stable, $sformatf("totals of integration %0d read back after its slot %0d was reused",
                              reading.integration, slot));
      finish_close_read(reading.integration, field, count_read_data);
    end
    if (reading.kind == READ_SWEEP) sweep_checked += int'(quiet);
    read_active = 1'b0;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  function automatic void profile_quiet();
    foreach (saturation_rate[i]) begin
      saturation_rate[i] = 0;
      invalid_rate[i]    = 0;
      invalid_left[i]    = 0;
    end
    foreach (flag_left[j]) flag_left[j] = 0;
    flag_rate   = 0;
    burst_limit = 40;
  endfunction

  // Each input draws one of: none, rare, often or every sample full scale
  function automatic void profile_random();
    int rates [4] = '{0, 300, 9000, 65536};
    profile_quiet();
    foreach (saturation_rate[i]) begin
      saturation_rate[i] = rates[$urandom_range(3)];
      invalid_rate[i]    = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 40);
    end
    flag_rate   = $urandom_range(2) == 0 ? 0 : $urandom_range(1, 30);
    burst_limit = $urandom_range(1, 3 * L);
  endfunction

  task automatic power_up();
    profile_quiet();
    @(posedge clk);
    #1;
    step(8);
    rst_request = 1'b0;
    n_request   = N_W'(N_MIN_FRAMES);
  endtask

  // Random traffic, N changing at random cycles and resets at random points.
  // frame_timing ends its first frame two cycles after a release. With
  // long_first set, one reset in four is followed by a first frame of any
  // length up to a whole frame.
  task automatic random_case(int integrations, int reset_rate, bit long_first);
    if (long_first) start_case("random traffic, longer first frames");
    else            start_case("random traffic");
    for (int n = 0; n < integrations; n++) begin
      profile_random();
      wait_boundary(0);
      if ($urandom_range(3) == 0) begin
        step($urandom_range(1, L * N_MIN_FRAMES - 1));
        n_request = N_W'($urandom_range(N_MIN_FRAMES, N_MIN_FRAMES + 4));
      end
      if ($urandom_range(99) < reset_rate) begin
        step($urandom_range(L * N_MIN_FRAMES - 1));
        pre_frame = long_first && $urandom_range(3) == 0 ? $urandom_range(2, L - 1) : 2;
        reset_pulse($urandom_range(1, 20));
      end
    end
    pre_frame = 2;
    end_case();
  endtask

  // A reset whose first cycle is every cycle from just before a closing
  // boundary to past the end of the first frame after it, so also every
  // cycle of the closing pass and of the first window passes after it
  task automatic reset_sweep_case();
    start_case("reset sweep");
    n_request = N_W'(N_MIN_FRAMES);
    for (int offset = -2; offset <= L + 2; offset++) begin
      profile_random();
      wait_boundary(0);
      wait_boundary(offset);
      reset_pulse(1 + (offset + 2) % 4);
    end
    end_case();
  endtask

  // N changed in each cycle around a boundary is taken only when it is
  // present in the boundary cycle
  task automatic length_change_case();
    start_case("N change");
    for (int offset = -3; offset <= 1; offset++) begin
      profile_random();
      n_request = N_W'(N_MIN_FRAMES + 1);
      wait_boundary(0);
      wait_boundary(offset);
      n_request = N_W'(offset < -1 ? N_MIN_FRAMES + 3 : N_MIN_FRAMES + 2);
    end
    wait_boundary(0);
    wait_boundary(0);
    n_request = N_W'(N_MIN_FRAMES);
    end_case();
  endtask

  // Every flag raised in one cycle of one frame, each after an integration
  // with no flag, then each input saturated in every sample of a whole
  // integration
  task automatic identity_case();
    start_case("flag identity");
    profile_quiet();
    n_request = N_W'(N_MIN_FRAMES + 1);
    wait_boundary(0);
    for (int j = 0; j < FLAG_COUNTS; j++) begin
      wait_boundary(0);
      wait_boundary(1 + L + j);
      if (j < INPUTS) force_invalid[j] = 1'b1;
      else            force_flags[j]   = 1'b1;
      step(1);
      force_invalid = '0;
      force_flags   = '0;
    end
    end_case();

    start_case("saturated input");
    for (int i = 0; i < INPUTS; i++) begin
      profile_quiet();
      wait_boundary(0);
      saturation_rate[i] = 65536;
      wait_boundary(0);
    end
    profile_quiet();
    wait_boundary(0);
    n_request = N_W'(N_MIN_FRAMES);
    end_case();
  endtask

  // More than 32 integrations in a row with no reset, so every slot is
  // given to a new integration while the reader reads the slots closed
  // before it (design review Q1)
  task automatic slot_reuse_case();
    start_case("slot reuse");
    n_request = N_W'(N_MIN_FRAMES);
    for (int n = 0; n < 2 * SLOTS + 3; n++) begin
      profile_random();
      wait_boundary(0);
    end
    end_case();
  endtask

  // Full frames at the shortest integration: random traffic, a quiet
  // integration, one with flags in a few frames, a reset among the closing
  // pass and one in the first frame after a boundary
  task automatic full_size_case();
    start_case("full size");
    n_request = N_W'(N_MIN_FRAMES);
    for (int n = 0; n < 2; n++) begin
      profile_random();
      wait_boundary(0);
    end
    profile_quiet();
    wait_boundary(0);
    flag_rate            = 1;
    invalid_rate[1]      = 1;
    saturation_rate[2]   = 65536;
    wait_boundary(0);
    profile_random();
    wait_boundary(10);
    reset_pulse(3);
    wait_boundary(0);
    wait_boundary(RECORD_WINDOW + 100);
    reset_pulse(5);
    wait_boundary(0);
    wait_boundary(0);
    end_case();
  endtask

  // The longest integration with every sample of input 0 at full scale. The
  // pattern starts in the boundary cycle before it, and N is written back
  // once the boundary has taken it.
  task automatic longest_case();
    start_case("longest integration");
    profile_quiet();
    wait_boundary(0);
    n_request = N_W'(N_MAX_FRAMES);
    step(steps_to_boundary() - 1);
    pattern = 1'b1;
    step(1);
    n_request = N_W'(N_MIN_FRAMES);
    wait_boundary(0);
    pattern = 1'b0;
    wait_boundary(0);
    check(largest[0] == 64'(2 * L) * 64'(N_MAX_FRAMES),
          $sformatf("largest saturation count %0d, expected %0d", largest[0], 64'(2 * L) * 64'(N_MAX_FRAMES)));
    end_case();
  endtask

  // Every address of the table read through the engine port while one long
  // integration runs, so only its own slot is written
  task automatic sweep_case();
    int known;
    start_case("table sweep");
    random_reads = 1'b0;
    n_request    = N_W'(N_MIN_FRAMES + 40);
    wait_boundary(0);
    step(4 * L);
    known = 0;
    for (int a = 0; a < ADDRESSES; a++) begin
      if (a % 16 < FIELDS) sweep_reads.push_back('{kind: READ_SWEEP, address: a, integration: -1});
      if (a % 16 < FIELDS && a / 16 != open_slot) known += int'(shadow_known[a]);
    end
    while (sweep_reads.size() != 0 || read_active) step(1);
    check(sweep_checked >= known && known >= 4 * FIELDS,
          $sformatf("%0d addresses of the sweep compared with the table writes, %0d written", sweep_checked, known));
    random_reads = 1'b1;
    n_request    = N_W'(N_MIN_FRAMES);
    wait_boundary(0);
    end_case();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string selection;
    if (!$value$plusargs("cases=%s", selection)) selection = "short";
    power_up();

    if (selection == "short") begin
      random_case(300, 25, 1'b0);
      reset_sweep_case();
      length_change_case();
      identity_case();
      slot_reuse_case();
      sweep_case();
    end else if (selection == "first_frame") begin
      random_case(300, 25, 1'b1);
    end else if (selection == "full") begin
      full_size_case();
      sweep_case();
    end else if (selection == "long") begin
      longest_case();
    end else begin
      error({"unknown case selection ", selection});
    end
    wait_boundary(RECORD_WINDOW);
    while (close_reads.size() != 0 || read_active) step(1);

    // Every kind of reset point and both sides of every flag were reached
    start_case("coverage");
    if (selection != "long")
      check(resets_in_pass > 0 && resets_in_frame > 0 && (resets_between > 0 || selection != "short"),
            $sformatf("resets in the closing pass %0d, between close and open %0d, in the first frame %0d",
                      resets_in_pass, resets_between, resets_in_frame));
    if (selection == "short") begin
      for (int j = 0; j < FLAG_COUNTS; j++)
        check(flag_clear[j] > 0 && flag_set[j] > 0,
              $sformatf("flag %0d clear in %0d and set in %0d closes", j, flag_clear[j], flag_set[j]));
      check(passes_in_reset > 0 && passes_withheld > 0,
            $sformatf("%0d passes ended in a reset, %0d withheld by one", passes_in_reset, passes_withheld));
    end
    check(reset_edges_nonzero > 0 || selection == "long", "no reset edge met record data that a reset would clear");
    check(closes_checked > 0 && words_checked == FIELDS * closes_checked,
          $sformatf("%0d totals read back for %0d closes", words_checked, closes_checked));
    check(reads_during_pass > 0 || selection == "long", "no closed slot was read while a pass ran");
    check(frame_passes > 0 && window_passes > 0, $sformatf("%0d frame passes, %0d window passes", frame_passes,
                                                           window_passes));
    check(writes_due.size() == 0 || writes_due[0].start >= cycle - PASS_SPAN, "passes left unwritten at the end");
    end_case();

    if (errors != 0) begin
      $display("FAIL integration counts: %0d errors in %0d checks", errors, checks);
      $fatal(1, "integration counts testbench failed");
    end
    $display("largest counts: %p", largest);
    $display("record cycles after the boundary: close %0d to %0d, open %0d to %0d", close_span[0], close_span[1],
             open_span[0], open_span[1]);
    $display("passes: %0d of windows, %0d of frames, %0d ended in a reset, %0d withheld, last write %0d cycles after the window end",
             window_passes, frame_passes, passes_in_reset, passes_withheld, pass_span_seen);
    $display("engine reads: %0d, %0d against closed totals (%0d while a pass ran), %0d against the writes, longest wait %0d",
             reads_done, reads_checked_closed, reads_during_pass, reads_checked_shadow, read_wait_seen);
    $display("resets: %0d in the closing pass, %0d between close and open, %0d later in the first frame, %0d in all",
             resets_in_pass, resets_between, resets_in_frame, resets);
    if (trace != 0) $fclose(trace);
    $display("PASS integration counts (%s, %0d-cycle frames): %0d cases, %0d checks, %0d closes, %0d opens, %0d table writes, %0d reset edges",
             selection, L, cases, checks, closes_checked, opens_checked, table_writes, reset_edges);
    $finish;
  end

endmodule
