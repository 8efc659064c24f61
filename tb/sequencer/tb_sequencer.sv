// ============================================================================
// tb_sequencer.sv : integrations, time, tone flag and bank state
// ============================================================================

module tb_sequencer;
  import ssb_pkg::*;

  parameter int LOG2_BINS        = 6;
  parameter int N_MIN_FRAMES     = 4;
  parameter int N_MAX_FRAMES     = 1_220_703;
  parameter int TICKS_PER_SECOND = 1000;

  localparam int FRAME       = 1 << LOG2_BINS;
  localparam int T           = TICKS_PER_SECOND;
  localparam int SETTLE      = 6;
  localparam int ACCUMULATE  = 2;
  localparam int POINTS      = 2;
  localparam int HALF_PERIOD = 4;
  localparam logic [23:0] TONE_OFF = 24'h0A0B0C;
  localparam logic [7:0]  PREFIX   = 8'h5A;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // solver_clk rises with every other dsp_clk rising edge, as from PLL A.
  // The resets rise just after time zero, so that every asynchronous reset
  // takes effect before the first clock edge, as configuration does.
  logic dsp_clk    = 1'b0;
  logic solver_clk = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic dsp_rst    = 1'b0;
  logic solver_rst = 1'b0;
  logic ctrl_rst   = 1'b0;

  initial begin
    #0.5;
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    ctrl_rst   = 1'b1;
  end

  always #4 dsp_clk = ~dsp_clk;
  initial begin
    #4;
    forever #8 solver_clk = ~solver_clk;
  end
  initial begin
    #2.3;
    forever #10 ctrl_clk = ~ctrl_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [INPUTS-1:0] sample_valid    = '1;
  logic [INPUTS-1:0] relock_outside  = '0;
  logic              alignment_fault = 1'b0;
  logic              ref_pll_locked  = 1'b1;
  logic              pps             = 1'b0;
  logic              bank_ready      = 1'b0;
  logic              bank_ready_bank = 1'b0;
  logic [15:0]       bank_ready_set_id = '0;
  logic              syn_miso        = 1'b1;
  logic              cal_release     = 1'b0;
  logic [8:0]        cal_release_point = '0;

  logic [4:0]        sample_phase    = '0;
  logic [4:0]        placement       = 5'd7;
  logic [31:0]       input_delays    = 32'h0403_0201;
  logic              time_phased;
  logic              in_sof;
  bin_tag_t          in_tag;
  logic              coef_active_bank;
  logic              coef_swap_pending;
  logic [15:0]       coef_set_id_0;
  logic [15:0]       coef_set_id_1;
  logic              integration_open;
  logic [31:0]       open_sequence;
  logic [31:0]       open_seconds;
  logic [31:0]       open_ticks;
  logic [15:0]       open_set_id;
  logic [31:0]       open_delays;
  logic              open_acc_bank;
  logic              integration_close;
  logic [31:0]       close_sequence;
  logic [31:0]       close_frames;
  logic [15:0]       close_flags;
  logic [31:0]       count_read_data;
  logic              count_read_valid;
  logic              mirror_write;
  logic [8:0]        mirror_address;
  logic [31:0]       mirror_data;
  logic              pass_busy;
  logic [31:0]       next_sequence;
  logic              syn_sclk;
  logic              syn_mosi;
  logic              syn_cs_n;
  logic              cal_point_strobe;
  logic [37:0]       cal_point;
  logic              cal_release_accept;

  reg_bus_driver bus (.clk(ctrl_clk));

  sequencer #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .N_MAX_FRAMES     (N_MAX_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND)
  ) u_dut (
    .dsp_clk                 (dsp_clk),
    .dsp_rst                 (dsp_rst),
    .sample_valid            (sample_valid),
    .sample_saturated        ('0),
    .input_delays            (input_delays),
    .relock_outside          (relock_outside),
    .alignment_fault         (alignment_fault),
    .sample_phase            (sample_phase),
    .placement_phase         (placement),
    .ref_pll_locked          (ref_pll_locked),
    .pps                     (pps),
    .time_phased             (time_phased),
    .in_sof                  (in_sof),
    .in_tag                  (in_tag),
    .bank_ready              (bank_ready),
    .bank_ready_bank         (bank_ready_bank),
    .bank_ready_set_id       (bank_ready_set_id),
    .coef_active_bank        (coef_active_bank),
    .coef_swap_pending       (coef_swap_pending),
    .coef_set_id_0           (coef_set_id_0),
    .coef_set_id_1           (coef_set_id_1),
    .integration_open        (integration_open),
    .open_sequence           (open_sequence),
    .open_seconds            (open_seconds),
    .open_ticks              (open_ticks),
    .open_set_id             (open_set_id),
    .open_delays             (open_delays),
    .open_acc_bank           (open_acc_bank),
    .integration_close       (integration_close),
    .close_sequence          (close_sequence),
    .close_frames            (close_frames),
    .close_flags             (close_flags),
    .count_read_address      (9'd0),
    .count_read_data         (count_read_data),
    .count_read_valid        (count_read_valid),
    .mirror_write            (mirror_write),
    .mirror_address          (mirror_address),
    .mirror_data             (mirror_data),
    .pass_busy               (pass_busy),
    .next_sequence           (next_sequence),
    .syn_sclk                (syn_sclk),
    .syn_mosi                (syn_mosi),
    .syn_cs_n                (syn_cs_n),
    .syn_miso                (syn_miso),
    .syn_lock                (1'b1),
    .solver_clk              (solver_clk),
    .solver_rst              (solver_rst),
    .cal_point_strobe        (cal_point_strobe),
    .cal_point               (cal_point),
    .cal_release             (cal_release),
    .cal_release_point       (cal_release_point),
    .cal_release_accept      (cal_release_accept),
    .ctrl_clk                (ctrl_clk),
    .ctrl_rst                (ctrl_rst),
    .reg_request             (bus.request),
    .reg_response            (bus.response)
  );

  // Counter phase at the aligner output
  // Until the PPS grid starts the counter only runs modulo 25. From then on
  // a sample pair leaving the aligner in cycle c was at the pins in cycle
  // c - pin_latency(), and the phase of a marker sample is the placement
  // phase, so the phase follows from the pin time and the marker grid.
  always @(negedge dsp_clk)
    sample_phase = grid_started ? phase_at(cycle + 1) : sample_phase == 5'd24 ? 5'd0 : sample_phase + 5'd1;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors;
  int checks;
  int cases;
  int cycle;

  // +shown_errors=N prints more than the first 40 errors
  int shown_errors = 40;

  initial void'($value$plusargs("shown_errors=%d", shown_errors));

  function automatic void error(string message);
    errors++;
    if (errors <= shown_errors) $display("ERROR dsp cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  // The monitors run in one process at the rising edge, after the count, so
  // cycle c is the cycle that ends at that edge. Stimulus is driven at the
  // falling edge.
  always @(posedge dsp_clk) begin
    cycle++;
    if (dsp_rst) begin
      phase_cycle          = -1;
      seconds_before_phase = 0;
      seconds_taken        = 1'b0;
      epoch++;
    end
    observe_frames();
    if (!dsp_rst && in_sof && in_tag.cal_acc) accumulated_frames.push_back(cycle);
  end

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  // ==========================================================================
  // Register bus
  // ==========================================================================
  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit failed);
    reg_bus_pkg::result_t result;
    bus.access(write, address, wdata, 2000, result);
    if (!result.answered) error($sformatf("address %04h: no acknowledge", address));
    rdata  = result.rdata;
    failed = result.failed;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] wdata, bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit          failed;
    access(1'b1, address, wdata, rdata, failed);
    check(failed == expect_err, $sformatf("write %08h to %04h: err %0b, expected %0b", wdata, address, failed,
                                          expect_err));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] rdata);
    bit failed;
    access(1'b0, address, '0, rdata, failed);
    check(!failed, $sformatf("read of %04h answered err", address));
  endtask

  localparam logic [15:0] INTEGRATION_FRAMES = 16'h0200;
  localparam logic [15:0] SECONDS            = 16'h0204;
  localparam logic [15:0] TICKS              = 16'h0208;
  localparam logic [15:0] TIMING_STATUS      = 16'h020C;
  localparam logic [15:0] STICKY_FLAGS       = 16'h0210;
  localparam logic [15:0] PPS_COUNTS         = 16'h0214;
  localparam logic [15:0] PPS_OFFSET         = 16'h0218;
  localparam logic [15:0] SEQUENCE           = 16'h021C;
  localparam logic [15:0] SWEEP_CONTROL      = 16'h0500;
  localparam logic [15:0] POINTS_REGISTER    = 16'h0504;
  localparam logic [15:0] ACCUMULATE_FRAMES  = 16'h0508;
  localparam logic [15:0] SETTLE_FRAMES      = 16'h050C;
  localparam logic [15:0] TABLE_ADDRESS      = 16'h0510;
  localparam logic [15:0] TABLE_DATA         = 16'h0514;
  localparam logic [15:0] TONE_OFF_WORD      = 16'h0518;
  localparam logic [15:0] POINT_PREFIX       = 16'h051C;
  localparam logic [15:0] SPI_HALF_PERIOD    = 16'h0520;
  localparam logic [15:0] SPI_WORD           = 16'h0524;
  localparam logic [15:0] SWEEP_COUNTS       = 16'h0528;

  // ==========================================================================
  // Frames and integrations
  // ==========================================================================
  // Every frame start is recorded. An integration is opened by a frame with
  // tag.first and closed by integration_close, whose fields are checked
  // against the frames seen. The records of a boundary leave after the last
  // write of the frame's pass over the totals, which starts at the next
  // frame_start: the closing record in the 19th cycle after the boundary and
  // the opening record in the 20th.
  localparam int CLOSE_AFTER_BOUNDARY = 19;
  localparam int OPEN_AFTER_BOUNDARY  = 20;

  typedef struct {
    int          open_cycle;
    int          boundary;
    logic [31:0] sequence_number;
    int          frames;
    logic [15:0] flags;
    logic        coef_bank;
    logic [15:0] set_id;
    logic [31:0] seconds;
    logic [31:0] ticks;
    logic [31:0] delays;
    bit          recorded;
    bit          closed;
  } integration_t;

  integration_t integrations [$];
  integration_t current;
  bit           current_open;
  int           frame_starts [$];
  int           next_bin;
  bin_tag_t     frame_tag;
  bit           first_after_reset;
  logic [31:0]  last_opened_sequence;
  bit           any_opened;
  int           closing_index = -1;
  int           release_cycle = -1;
  int           last_reset = -1;
  int           release_to_frame = -1;

  function automatic int frame_of(int at);
    for (int i = frame_starts.size() - 1; i >= 0; i--)
      if (frame_starts[i] <= at) return i;
    return -1;
  endfunction

  task automatic observe_frames();
    if (dsp_rst) begin
      // A reset before its closing record leaves the integration unclosed
      closing_index     = -1;
      current_open      = 1'b0;
      next_bin          = 0;
      first_after_reset = 1'b1;
      release_cycle     = -1;
      last_reset        = cycle;
      return;
    end
    if (release_cycle < 0) release_cycle = cycle;
    if (first_after_reset && in_sof) release_to_frame = cycle - release_cycle;

    // Tag and frame position
    if (in_sof) begin
      if (!first_after_reset) begin
        check(next_bin == 0, $sformatf("frame started at bin %0d", next_bin));
        check(in_tag.first == frame_tag.last, "tag.first does not follow a frame with tag.last");
        check(in_tag.frame == frame_tag.frame + 8'd1, "frame number did not count up by one");
      end
      frame_tag = in_tag;
      next_bin  = 0;
      frame_starts.push_back(cycle);
      if (first_after_reset) check(in_tag.first, "first frame after a DSP reset does not open an integration");
      if (in_tag.first) begin
        if (current_open) begin
          integrations[$].boundary = cycle - 1;
          closing_index            = integrations.size() - 1;
        end
        current = '{open_cycle: cycle, boundary: 0, sequence_number: 0, frames: 0, flags: 0,
                    coef_bank: in_tag.coef_bank, set_id: 0, seconds: 0, ticks: 0, delays: input_delays,
                    recorded: 1'b0, closed: 1'b0};
        current_open = 1'b1;
        expect_stamp(cycle);
      end else if (current_open) begin
        check(in_tag.coef_bank == current.coef_bank, "coefficient bank changed inside an integration");
      end
      first_after_reset = 1'b0;
    end else if (!first_after_reset) begin
      check(in_tag.frame == frame_tag.frame && in_tag.first == frame_tag.first && in_tag.last == frame_tag.last &&
            in_tag.coef_bank == frame_tag.coef_bank && in_tag.acc_bank == frame_tag.acc_bank &&
            in_tag.cal_acc == frame_tag.cal_acc && in_tag.cal_first == frame_tag.cal_first,
            "frame fields of the tag changed inside a frame");
    end
    if (!first_after_reset) begin
      check(int'(in_tag.bin) == next_bin && in_tag.sof == in_sof && in_tag.eof == (next_bin == FRAME - 1),
            $sformatf("tag bin %0d sof %0b eof %0b at position %0d", in_tag.bin, in_tag.sof, in_tag.eof, next_bin));
      next_bin = (next_bin + 1) % FRAME;
    end

    // Closing record
    if (integration_close) begin
      if (closing_index >= 0) begin
        check(cycle == integrations[closing_index].boundary + CLOSE_AFTER_BOUNDARY,
              $sformatf("integration_close %0d cycles after its boundary", cycle - integrations[closing_index].boundary));
        check(close_sequence == integrations[closing_index].sequence_number,
              $sformatf("closed sequence %0d, open %0d", close_sequence, integrations[closing_index].sequence_number));
        check(close_frames == integrations[closing_index].frames,
              $sformatf("sequence %0d closed with %0d frames, %0d counted", close_sequence, close_frames,
                        integrations[closing_index].frames));
        check(close_flags[15:11] == 0, "close_flags bits 11 to 15 not zero");
        integrations[closing_index].flags  = close_flags;
        integrations[closing_index].closed = 1'b1;
        closing_index = -1;
      end else begin
        error("integration_close without an open integration");
      end
    end else if (closing_index >= 0 && cycle >= integrations[closing_index].boundary + CLOSE_AFTER_BOUNDARY) begin
      error($sformatf("no closing record %0d cycles after the boundary", CLOSE_AFTER_BOUNDARY));
      closing_index = -1;
    end
    if (in_sof && in_tag.first) integrations.push_back(current);
    if (in_sof && current_open) integrations[$].frames++;

    // Opening record, after the closing record of the integration before
    if (integration_open) begin
      check(current_open && integrations[$].open_cycle == cycle - OPEN_AFTER_BOUNDARY + 1,
            $sformatf("integration_open %0d cycles after its first frame",
                      integrations.size() != 0 ? cycle - integrations[$].open_cycle : -1));
      check(integrations.size() < 2 || integrations[$ - 1].closed || integrations[$ - 1].open_cycle < last_reset,
            "opening record before the closing record of the integration before");
      integrations[$].sequence_number = open_sequence;
      integrations[$].set_id          = open_set_id;
      integrations[$].seconds         = open_seconds;
      integrations[$].ticks           = open_ticks;
      integrations[$].recorded        = 1'b1;
      check_stamp(integrations[$].open_cycle, open_seconds, open_ticks);
      check(open_acc_bank == open_sequence[0] && frame_tag.acc_bank == open_sequence[0],
            "accumulator bank is not the low bit of the sequence number");
      check(open_delays == integrations[$].delays,
            $sformatf("open_delays %08h differ from the input delays %08h at the first sample", open_delays,
                      integrations[$].delays));
      // Only an opening record uses up a number, also across DSP resets
      if (any_opened)
        check(open_sequence == last_opened_sequence + 1,
              $sformatf("sequence %0d opened after %0d", open_sequence, last_opened_sequence));
      last_opened_sequence = open_sequence;
      any_opened           = 1'b1;
      check(open_set_id == (integrations[$].coef_bank ? coef_set_id_1 : coef_set_id_0),
            $sformatf("open_set_id %04h is not the ID of bank %0d", open_set_id, integrations[$].coef_bank));
    end
  endtask

  // Integrations closed so far
  function automatic int closed_count();
    int count;
    count = 0;
    foreach (integrations[i]) if (integrations[i].closed) count++;
    return count;
  endfunction

  task automatic wait_closes(int count);
    int target;
    target = closed_count() + count;
    while (closed_count() < target) @(negedge dsp_clk);
  endtask

  // ==========================================================================
  // Flag expectations
  // ==========================================================================
  // An event happens once somewhere in [first, last], so an integration that
  // holds the whole span must carry its flag. A level holds over all of
  // [first, last], so every integration that meets it must carry the flag.
  // An optional span only allows the flag. An integration that meets none,
  // widened by the slack, must not carry it.
  typedef struct {
    int    flag;
    bit    level;
    bit    optional;
    int    first;
    int    last;
    int    slack;
    string what;
  } expectation_t;

  expectation_t expectations [$];

  function automatic void expect_event(int flag, int first, int last, string what);
    expectations.push_back('{flag: flag, level: 1'b0, optional: 1'b0, first: first, last: last, slack: 2,
                             what: what});
  endfunction

  function automatic void expect_level(int flag, int first, int last, int slack, string what);
    expectations.push_back('{flag: flag, level: 1'b1, optional: 1'b0, first: first, last: last, slack: slack,
                             what: what});
  endfunction

  function automatic void allow_flag(int flag, int first, int last, string what);
    expectations.push_back('{flag: flag, level: 1'b1, optional: 1'b1, first: first, last: last, slack: 3,
                             what: what});
  endfunction

  task automatic check_flags();
    int checked;
    checked = 0;
    foreach (integrations[i]) begin
      integration_t record;
      record = integrations[i];
      if (!record.closed) continue;
      for (int flag = 0; flag <= 10; flag++) begin
        bit    must;
        bit    may;
        string reason;
        must = 1'b0;
        may  = 1'b0;
        foreach (expectations[e]) begin
          expectation_t x;
          x = expectations[e];
          if (x.flag != flag) continue;
          if (!x.optional && (!x.level && x.first >= record.open_cycle && x.last <= record.boundary ||
                              x.level && x.first + x.slack <= record.boundary && x.last - x.slack >= record.open_cycle)) begin
            must   = 1'b1;
            reason = x.what;
          end
          if (x.first - x.slack <= record.boundary && x.last + x.slack >= record.open_cycle) may = 1'b1;
        end
        if (must)
          check(record.flags[flag], $sformatf("sequence %0d (cycles %0d to %0d) lacks flag %0d: %s",
                                              record.sequence_number, record.open_cycle, record.boundary, flag,
                                              reason));
        else if (!may)
          check(!record.flags[flag], $sformatf("sequence %0d (cycles %0d to %0d) carries flag %0d with no cause",
                                               record.sequence_number, record.open_cycle, record.boundary, flag));
      end
      checked++;
    end
    check(checked > 40, $sformatf("only %0d integrations closed", checked));
  endtask

  // ==========================================================================
  // PPS and time
  // ==========================================================================
  // Pulses follow a fixed second of T cycles from pps_origin, with faults
  // planted by second number. The first pulse after a DSP reset phases the
  // ticks, and its detection cycle is tick 0.
  int pps_origin;
  int pps_missing [$] = '{3, 13};
  int pps_early   [$] = '{5};
  int pps_late    [$] = '{7};
  int pps_extra   [$] = '{8};
  int pps_good;
  int pps_missed;
  int pps_off;
  int pps_seconds = -1;

  function automatic bit listed(int list [$], int k);
    foreach (list[i]) if (list[i] == k) return 1'b1;
    return 1'b0;
  endfunction

  // Pulses are 40 cycles wide, or one cycle, as the top level's edge
  // detector gives, while pps_width is 1
  int pps_width = 40;

  task automatic pps_pulse(int at);
    while (cycle < at) @(negedge dsp_clk);
    pps = 1'b1;
    if (!dsp_rst && phase_cycle < 0) begin
      phase_cycle = cycle + 1;
      phase_index = floor_div(phase_cycle - edge_origin + T / 2, T);
      epoch++;
    end
    dsp_cycles(pps_width);
    pps = 1'b0;
  endtask

  // Counts are taken once the pulse, or the empty window, has passed
  task automatic pps_source();
    for (int k = 0; ; k++) begin
      int on_time;
      on_time = pps_origin + k * T;
      if (listed(pps_missing, k)) begin
        expect_event(5, on_time, on_time + 8, $sformatf("PPS %0d missing", k));
        while (cycle < on_time + 40) @(negedge dsp_clk);
        pps_missed++;
      end else if (listed(pps_early, k)) begin
        expect_event(6, on_time - 2, on_time + 6, $sformatf("PPS %0d two cycles early", k));
        expect_event(5, on_time, on_time + 8, $sformatf("window of PPS %0d empty", k));
        pps_pulse(on_time - 2);
        pps_off++;
        pps_missed++;
      end else if (listed(pps_late, k)) begin
        expect_event(6, on_time + 2, on_time + 10, $sformatf("PPS %0d two cycles late", k));
        expect_event(5, on_time, on_time + 8, $sformatf("window of PPS %0d empty", k));
        pps_pulse(on_time + 2);
        pps_off++;
        pps_missed++;
      end else begin
        pps_pulse(on_time);
        pps_good++;
      end
      if (listed(pps_extra, k)) begin
        expect_event(6, on_time + T / 2, on_time + T / 2 + 8, $sformatf("extra PPS after %0d", k));
        pps_pulse(on_time + T / 2);
        pps_off++;
      end
      pps_seconds = k;
    end
  endtask

  // ==========================================================================
  // Pin time and time stamps
  // ==========================================================================
  // The bench's pin time is its cycle count. PPS edge k is at the pins in
  // cycle edge_origin + k T, the first cycle in which pps is high, the board
  // places the marker edges board_delay cycles later, and a sample pair
  // leaves the aligner pin_latency() cycles after it was at the pins. The
  // time base detects an edge after its two-stage synchronizer and edge
  // detector, taken as DETECT_MIN to DETECT_MAX cycles. The marker period
  // that the stamp lands in is then known, so it is predicted exactly.
  localparam int DETECT_MIN = 2;
  localparam int DETECT_MAX = 3;

  bit          grid_started;
  int          edge_origin;
  int          board_delay;
  int          latency_shift;
  int          phase_cycle = -1;
  int          phase_index;
  int          seconds_before_phase;
  int          epoch;

  int          unverified_since;
  logic [31:0] seconds_written;
  int          seconds_set_index;
  bit          seconds_taken;

  int          time_checks;
  int          unphased_checks;
  int          second_crossings;
  int          before_second_zero;
  int          before_set_value;
  int          offset_stamps [int];

  function automatic int floor_div(int a, int b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int floor_mod(int a, int b);
    return a - floor_div(a, b) * b;
  endfunction

  function automatic int pin_latency();
    return 30 + int'(input_delays[7:0]) + latency_shift;
  endfunction

  function automatic logic [4:0] phase_at(int c);
    return 5'(floor_mod(int'(placement) + c - pin_latency() - edge_origin - board_delay, 25));
  endfunction

  function automatic int grid_cycle(int k);
    return edge_origin + k * T;
  endfunction

  // Seconds that the time base counts in PPS second k
  function automatic logic [31:0] count_in_second(int k);
    if (seconds_taken && k >= seconds_set_index) return seconds_written + 32'(k - seconds_set_index);
    return 32'(k - phase_index + seconds_before_phase);
  endfunction

  // PPS_OFFSET
  // Every write on the bus is followed. A value may be in force from its
  // request on, and the old one until its acknowledge. A write left
  // unanswered stays possible until the next write is taken.
  int offset_value;
  int offset_pending;
  bit offset_in_flight;
  int offset_old;
  int offset_old_until = -1;
  int offset_possible [$];

  function automatic bit offset_in_range(int value);
    return value >= -12 && value <= 12;
  endfunction

  always @(posedge ctrl_clk) begin
    if (bus.response.ack && offset_in_flight) begin
      offset_in_flight = 1'b0;
      if (!bus.response.err) begin
        offset_old       = offset_value;
        offset_old_until = cycle + 1;
        offset_value     = offset_pending;
        offset_possible.delete();
      end
      epoch++;
    end
    if (bus.request.req) begin
      if (offset_in_flight && offset_in_range(offset_pending)) offset_possible.push_back(offset_pending);
      offset_in_flight = 1'b0;
      if (bus.request.we && bus.request.addr == PPS_OFFSET) begin
        offset_in_flight = 1'b1;
        offset_pending   = int'($signed(bus.request.wdata));
        epoch++;
      end
    end
  end

  // Expected stamps, formed at each integration's first sample pair
  typedef struct {
    int          kind;
    int          count;
    int          ticks [8];
    logic [31:0] seconds [8];
    int          epoch;
    int          delay;
    int          shift;
    int          offset;
    bit          crossing;
  } stamp_t;

  localparam int STAMP_SKIPPED  = 0;
  localparam int STAMP_REFERRED = 1;
  localparam int STAMP_UNPHASED = 2;

  stamp_t      stamps [int];
  int          unphased_cycle = -1;
  stamp_t      unphased_last;
  logic [31:0] unphased_seconds;
  logic [31:0] unphased_ticks;

  function automatic void add_candidate(ref stamp_t x, input int ticks, input logic [31:0] seconds);
    for (int i = 0; i < x.count; i++) if (x.ticks[i] == ticks && x.seconds[i] == seconds) return;
    if (x.count < 8) begin
      x.ticks[x.count]   = ticks;
      x.seconds[x.count] = seconds;
      x.count++;
    end
  endfunction

  task automatic expect_stamp(int c);
    stamp_t x;
    int     offsets [$];
    int     shift_low;
    int     shift_high;
    int     origin;
    x = '{kind: STAMP_SKIPPED, count: 0, ticks: '{default: 0}, seconds: '{default: '0}, epoch: epoch, delay: 12,
          shift: 0, offset: 99, crossing: 1'b0};
    for (int i = INPUTS - 1; i >= 0; i--) if (sample_valid[i]) x.delay = int'(input_delays[8 * i +: 8]);

    offsets.push_back(offset_value);
    if (offset_in_flight && offset_in_range(offset_pending)) offsets.push_back(offset_pending);
    if (c <= offset_old_until) offsets.push_back(offset_old);
    foreach (offset_possible[i]) offsets.push_back(offset_possible[i]);
    offsets = offsets.unique();
    if (offsets.size() == 1) x.offset = offsets[0];

    // The estimate misses the pin time, counted from the marker, by the
    // latency beyond the nominal 30 cycles and the delay used, less the
    // detection delay, plus the board delay. The snap is centred on it, on
    // the residue of that time plus the offset.
    if (phase_cycle < 0 || c < phase_cycle + DETECT_MIN) begin
      x.kind = STAMP_UNPHASED;
    end else if (c > phase_cycle + DETECT_MAX) begin
      x.kind = STAMP_REFERRED;
      origin = grid_cycle(phase_index) + board_delay;
      foreach (offsets[o]) begin
        int total;
        int second;
        shift_low  = floor_div(pin_latency() - 30 - x.delay - DETECT_MAX + board_delay - offsets[o] + 12, 25);
        shift_high = floor_div(pin_latency() - 30 - x.delay - DETECT_MIN + board_delay - offsets[o] + 12, 25);
        if (o == 0) x.shift = shift_low;
        if (shift_low != shift_high) begin
          error($sformatf("stamp of cycle %0d undecided: delay %0d, latency %0d, offset %0d, board delay %0d", c,
                          x.delay, pin_latency(), offsets[o], board_delay));
          x.kind = STAMP_SKIPPED;
        end
        total  = c - pin_latency() - origin + 25 * shift_low + offsets[o];
        second = phase_index + floor_div(total, T);
        for (int detect = DETECT_MIN; detect <= DETECT_MAX; detect++) begin
          int counted;
          logic [31:0] carried;
          counted = floor_div(c - edge_origin - detect, T);
          if (counted != second) x.crossing = 1'b1;
          // Forward into the number the next second will carry, back by one
          carried = second > counted ? count_in_second(counted + 1) : count_in_second(counted) - 32'(counted - second);
          add_candidate(x, floor_mod(total, T), carried);
        end
      end
    end
    stamps[c] = x;
  endtask

  task automatic check_stamp(int c, logic [31:0] seconds, logic [31:0] ticks);
    stamp_t x;
    bit     match;
    if (!stamps.exists(c)) begin
      error($sformatf("opening record for cycle %0d without a first sample pair", c));
      return;
    end
    x = stamps[c];
    check(ticks < T, $sformatf("time stamp ticks %0d", ticks));
    if (x.kind == STAMP_REFERRED) begin
      match = 1'b0;
      for (int i = 0; i < x.count; i++) if (ticks == x.ticks[i] && seconds == x.seconds[i]) match = 1'b1;
      check(match, $sformatf("%s %0d s %0d ticks, expected %0d s %0d ticks (%0d possible, PPS_OFFSET %0d): %s %0d, %s",
                             "time stamp", seconds, ticks, x.seconds[0], x.ticks[0], x.count, x.offset,
                             "first pair in cycle", c,
                             $sformatf("delay %0d, latency %0d, %0d marker periods", x.delay, pin_latency(),
                                       x.shift)));
      check(time_phased, "an opening record after the phasing edge does not show the tick phase set");
      time_checks++;
      if (x.crossing)                                                second_crossings++;
      if (seconds == '1)                                             before_second_zero++;
      if (seconds_taken && c >= grid_cycle(seconds_set_index) + DETECT_MAX &&
          seconds == seconds_written + 32'(floor_div(c - edge_origin, T) - seconds_set_index) - 1)
        before_set_value++;
      if (x.offset != 99) offset_stamps[x.offset] = offset_stamps.exists(x.offset) ? offset_stamps[x.offset] + 1 : 1;
    end else if (x.kind == STAMP_UNPHASED) begin
      // Before the tick phase is set the rule still holds, so two stamps of
      // one epoch that used the same delay lie exactly their distance apart
      if (unphased_cycle >= 0 && unphased_last.epoch == x.epoch && unphased_last.delay == x.delay) begin
        longint distance;
        distance = longint'(int'(seconds - unphased_seconds)) * T + longint'(ticks) - longint'(unphased_ticks);
        check(distance == longint'(c - unphased_cycle),
              $sformatf("stamps before the tick phase is set lie %0d cycles apart, their first pairs %0d", distance,
                        c - unphased_cycle));
        unphased_checks++;
      end
      unphased_cycle   = c;
      unphased_last    = x;
      unphased_seconds = seconds;
      unphased_ticks   = ticks;
    end
    stamps.delete(c);
  endtask

  // ==========================================================================
  // Synthesizer SPI
  // ==========================================================================
  typedef struct {
    logic [23:0] word;
    int          select_cycle;
    int          release_cycle;
  } spi_word_t;

  spi_word_t   spi_words [$];
  logic [23:0] spi_shift;
  int          spi_bits;
  int          spi_select;
  logic [23:0] miso_pattern = 24'h3C5A96;
  int          select_falls;

  // MISO timing
  // MISO_AT_FALL shifts each bit out at the falling clock edge, as the
  // synthesizer does. The other modes move the change next to the dsp_clk
  // edge that launches the rising edge, where the bit must be sampled:
  // the bit is present only for MISO_WINDOW either side of it, or changes
  // MISO_MARGIN after it or MISO_MARGIN before it.
  localparam int  MISO_AT_FALL     = 0;
  localparam int  MISO_WINDOW_ONLY = 1;
  localparam int  MISO_JUST_AFTER  = 2;
  localparam int  MISO_JUST_BEFORE = 3;
  localparam real MISO_WINDOW      = 0.4;
  localparam real MISO_MARGIN      = 0.3;

  int miso_mode = MISO_AT_FALL;
  int miso_half = HALF_PERIOD;

  always @(negedge syn_cs_n) begin
    if (syn_sclk) error("chip select fell with the SPI clock high");
    select_falls++;
    spi_bits   = 0;
    spi_select = cycle;
    if (miso_mode == MISO_AT_FALL) syn_miso = miso_pattern[23];
    else                           fork drive_miso_near_sampling(miso_mode, miso_half, miso_pattern); join_none
  end

  // Chip select falls at a rising dsp_clk edge, and rising edge k of
  // syn_sclk is launched (2k + 1) half periods later
  task automatic drive_miso_near_sampling(int mode, int half, logic [23:0] pattern);
    realtime start;
    realtime sample;
    start    = $realtime;
    syn_miso = mode == MISO_WINDOW_ONLY ? !pattern[23] : mode == MISO_JUST_AFTER ? pattern[23] : !pattern[23];
    for (int k = 0; k < 24; k++) begin
      sample = start + (2 * k + 1) * half * 8.0;
      case (mode)
        MISO_WINDOW_ONLY: begin
          #(sample - MISO_WINDOW - $realtime) syn_miso = pattern[23 - k];
          #(MISO_WINDOW - 0.1) check(!syn_sclk, $sformatf("syn_sclk high before its rising edge %0d", k));
          #(0.2) check(syn_sclk, $sformatf("syn_sclk rising edge %0d not at the expected dsp_clk edge", k));
          #(MISO_WINDOW - 0.1) syn_miso = !pattern[23 - k];
        end
        MISO_JUST_AFTER: begin
          #(sample + MISO_MARGIN - $realtime) syn_miso = k < 23 ? pattern[22 - k] : 1'b1;
        end
        default: begin
          #(sample - MISO_MARGIN - $realtime) syn_miso = pattern[23 - k];
        end
      endcase
    end
  endtask

  always @(posedge syn_sclk)
    if (!syn_cs_n) begin
      spi_shift = {spi_shift[22:0], syn_mosi};
      spi_bits++;
    end

  always @(negedge syn_sclk)
    if (miso_mode == MISO_AT_FALL && !syn_cs_n && spi_bits < 24) syn_miso = miso_pattern[23 - spi_bits];

  always @(posedge syn_cs_n) begin
    if (syn_sclk) error("chip select rose with the SPI clock high");
    check(spi_bits == 24, $sformatf("SPI frame of %0d bits", spi_bits));
    spi_words.push_back('{word: spi_shift, select_cycle: spi_select, release_cycle: cycle});
    if (miso_mode == MISO_AT_FALL) syn_miso = 1'b1;
  end

  // The tone flag rises as a word other than the tone-off word is started
  // and falls at the end of the SETTLE-th whole frame after the tone-off
  // word. Both ends are derived here from the words seen on the pins.
  task automatic tone_expectations();
    int  on_since;
    bit  on;
    on = 1'b0;
    foreach (spi_words[i]) begin
      if (spi_words[i].word != TONE_OFF) begin
        if (!on) on_since = spi_words[i].select_cycle - 3;
        on = 1'b1;
      end else if (on) begin
        int earliest;
        int latest;
        int frame;
        frame = frame_of(spi_words[i].release_cycle);
        earliest = frame_starts[frame] + (SETTLE + 1) * FRAME - 1;
        frame = frame_of(spi_words[i].release_cycle + HALF_PERIOD + 3);
        latest = frame_starts[frame] + (SETTLE + 1) * FRAME - 1;
        expect_level(7, on_since, earliest, 3, $sformatf("tone on from cycle %0d, off word at %0d", on_since,
                                                         spi_words[i].release_cycle));
        allow_flag(7, on_since, latest, "tone settling");
        on = 1'b0;
      end
    end
    check(!on, "a tone was left on at the end");
  endtask

  // The first word started after an event must be the tone-off word
  task automatic expect_off_word_after(int event_cycle, string what);
    int waited;
    waited = 0;
    while (waited < 40 * FRAME) begin
      foreach (spi_words[i])
        if (spi_words[i].select_cycle > event_cycle) begin
          check(spi_words[i].word == TONE_OFF, $sformatf("%s: first word after it is %06h, not the tone-off word",
                                                         what, spi_words[i].word));
          return;
        end
      @(negedge dsp_clk);
      waited++;
    end
    error($sformatf("%s: no tone-off word was sent", what));
  endtask

  // ==========================================================================
  // Solver model
  // ==========================================================================
  // Each point message is released a few solver_clk cycles later, and the
  // messages are checked for order, marks and sweep parity.
  typedef struct {
    logic [37:0] message;
    int          cycle;
  } message_t;

  message_t  messages [$];
  logic [8:0] release_queue [$];
  int         release_delay;

  always @(posedge solver_clk) begin
    if (solver_rst) begin
      release_queue.delete();
      cal_release <= 1'b0;
    end else begin
      if (cal_point_strobe) begin
        messages.push_back('{message: cal_point, cycle: cycle});
        if (!cal_point[11]) release_queue.push_back({cal_point[10], cal_point[7:0]});
        release_delay = 12;
      end
      if (cal_release && cal_release_accept) begin
        cal_release <= 1'b0;
      end else if (!cal_release && release_queue.size() != 0) begin
        if (release_delay > 0) begin
          release_delay--;
        end else begin
          cal_release       <= 1'b1;
          cal_release_point <= release_queue.pop_front();
        end
      end
    end
  end

  // Start cycles of the frames tagged cal_acc
  int accumulated_frames [$];

  // ==========================================================================
  // Test steps
  // ==========================================================================
  // Power-up, with every setting at its power-up value
  task automatic power_up();
    logic [31:0] value;
    dsp_cycles(10);
    ctrl_rst = 1'b0;
    dsp_cycles(10);
    @(negedge solver_clk);
    solver_rst = 1'b0;
    @(negedge dsp_clk);
    dsp_rst = 1'b0;
    unverified_since = cycle;
    repeat (8) @(negedge ctrl_clk);
    check(coef_active_bank == 1'b0 && !coef_swap_pending && coef_set_id_0 == 0 && coef_set_id_1 == 0,
          "bank state not cleared at power-up");
    read_reg(INTEGRATION_FRAMES, value);
    check(value == N_MIN_FRAMES, $sformatf("INTEGRATION_FRAMES %0d at power-up", value));
    read_reg(TIMING_STATUS, value);
    check(value[0] && !value[1], $sformatf("TIMING_STATUS %02h before the first PPS", value[7:0]));
    cases++;
  endtask

  // R8: faults in the PPS never step the time, and the time stays
  // unverified until the host sets the seconds
  task automatic pps_case();
    logic [31:0] value;
    logic [31:0] ticks_value;
    int          read_cycle;
    int          wrap;
    pps_origin    = cycle + 300;
    edge_origin = pps_origin + 1;
    grid_started  = 1'b1;
    epoch++;
    fork
      pps_source();
    join_none

    // Input faults of other kinds, each flagging its own integration
    while (cycle < pps_origin + 2 * T + 137) @(negedge dsp_clk);
    sample_valid[2] = 1'b0;
    expect_event(2, cycle, cycle + 2, "input 2 not valid for one cycle");
    @(negedge dsp_clk) sample_valid[2] = 1'b1;
    dsp_cycles(300);
    alignment_fault = 1'b1;
    expect_event(10, cycle, cycle + 2, "alignment fault");
    @(negedge dsp_clk) alignment_fault = 1'b0;
    dsp_cycles(300);
    relock_outside[1] = 1'b1;
    expect_event(8, cycle, cycle + 2, "relock outside on input 1");
    @(negedge dsp_clk) relock_outside[1] = 1'b0;
    dsp_cycles(300);
    ref_pll_locked = 1'b0;
    expect_event(4, cycle, cycle + 5, "reference unlocked");
    dsp_cycles(2);
    ref_pll_locked = 1'b1;

    // Time unverified until SECONDS is written and taken at a wrap
    while (pps_seconds < 10) @(negedge dsp_clk);
    while (floor_mod(cycle - edge_origin, T) != T / 2) @(negedge dsp_clk);
    read_reg(TIMING_STATUS, value);
    check(value[0] && value[1], $sformatf("TIMING_STATUS %02h before SECONDS is written", value[7:0]));
    write_seconds(32'd5000);
    wrap = grid_cycle(seconds_set_index);
    read_reg(TIMING_STATUS, value);
    check(value[2], "TIMING_STATUS shows no SECONDS write waiting");
    expect_level(9, unverified_since, wrap, 3, "time unverified until the SECONDS write is taken");
    while (cycle < wrap + T / 3) @(negedge dsp_clk);
    read_reg(TIMING_STATUS, value);
    check(!value[0] && !value[2], $sformatf("TIMING_STATUS %02h after SECONDS was taken", value[7:0]));
    read_cycle = cycle;
    read_reg(SECONDS, value);
    read_reg(TICKS, ticks_value);
    check(value == 32'd5000, $sformatf("SECONDS %0d after writing 5000", value));
    check(int'(ticks_value) > floor_mod(read_cycle - edge_origin - DETECT_MAX, T) &&
          int'(ticks_value) < floor_mod(read_cycle - edge_origin, T) + 40,
          $sformatf("TICKS %0d read near pin tick %0d", ticks_value, floor_mod(read_cycle - edge_origin, T)));

    // A PPS fault after the time is set leaves it verified
    while (pps_seconds < 15) @(negedge dsp_clk);
    while ((cycle - pps_origin) % T != T / 2) @(negedge dsp_clk);
    read_reg(PPS_COUNTS, value);
    check(value[15:0] == pps_good && value[23:16] == pps_missed && value[31:24] == pps_off,
          $sformatf("PPS_COUNTS on time %0d missing %0d off %0d, expected %0d %0d %0d", value[15:0], value[23:16],
                    value[31:24], pps_good, pps_missed, pps_off));
    read_reg(SECONDS, value);
    check(value == 32'd5000 + (pps_seconds - 10) || value == 32'd5000 + (pps_seconds - 11),
          $sformatf("SECONDS %0d after %0d seconds", value, pps_seconds - 10));
    check(time_checks > 30, $sformatf("only %0d time stamps checked", time_checks));
    cases++;
  endtask

  // SECONDS is written in mid-second, so the next grid edge takes it. With
  // the tick phase set the time is then verified, which ends the open flag
  // 9 expectation of the last DSP reset there.
  task automatic write_seconds(logic [31:0] value);
    int wrap;
    check(floor_mod(cycle - edge_origin, T) > 100 && floor_mod(cycle - edge_origin, T) < T - 200,
          "bench: SECONDS written too near a second's edge");
    write_reg(SECONDS, value);
    seconds_set_index = floor_div(cycle - edge_origin, T) + 1;
    seconds_written   = value;
    seconds_taken     = 1'b1;
    wrap              = grid_cycle(seconds_set_index);
    if (phase_cycle >= 0) begin
      foreach (expectations[e])
        if (expectations[e].flag == 9 && expectations[e].level && expectations[e].last == 1 << 30)
          expectations[e].last = wrap;
      allow_flag(9, wrap, wrap + DETECT_MAX, "time verified at the detected edge");
    end
  endtask

  // Integration length by register, at and away from a boundary, and the
  // values refused
  task automatic wait_boundary_start();
    @(posedge integration_close);
    @(negedge dsp_clk);
  endtask

  task automatic integration_length_case();
    logic [31:0] value;
    int          first_index;
    int          switched;

    // Well inside an integration: the next one takes the new length
    wait_boundary_start();
    dsp_cycles(40);
    first_index = integrations.size() - 1;
    write_reg(INTEGRATION_FRAMES, 32'd6);
    wait_closes(3);
    check(integrations[first_index].frames == 4 && integrations[first_index + 1].frames == 6 &&
          integrations[first_index + 2].frames == 6,
          $sformatf("lengths %0d %0d %0d after writing N = 6 inside the first", integrations[first_index].frames,
                    integrations[first_index + 1].frames, integrations[first_index + 2].frames));

    // Near the boundary: either this one or the next takes it, never the
    // running integration, and never back again
    for (int lead = 40; lead >= 0; lead -= 8) begin
      int target_frames;
      int running_frames;
      target_frames = (lead / 8) % 2 ? 5 : 7;
      wait_boundary_start();
      first_index    = integrations.size() - 1;
      running_frames = integrations[first_index - 1].frames;
      while (!(in_tag.last && int'(in_tag.bin) == FRAME - 1 - 12 - lead)) @(negedge dsp_clk);
      write_reg(INTEGRATION_FRAMES, 32'(target_frames));
      wait_closes(3);
      check(integrations[first_index].frames == running_frames,
            $sformatf("the running integration took %0d frames, written %0d near its end",
                      integrations[first_index].frames, target_frames));
      check((integrations[first_index + 1].frames == target_frames ||
             integrations[first_index + 1].frames == running_frames) &&
            integrations[first_index + 2].frames == target_frames,
            $sformatf("N = %0d written %0d cycles before a boundary: lengths %0d %0d %0d", target_frames, 12 + lead,
                      integrations[first_index].frames, integrations[first_index + 1].frames,
                      integrations[first_index + 2].frames));
    end

    // Values outside the range are refused and change nothing
    write_reg(INTEGRATION_FRAMES, 32'd4);
    write_reg(INTEGRATION_FRAMES, 32'(N_MIN_FRAMES - 1), 1'b1);
    write_reg(INTEGRATION_FRAMES, 32'd0, 1'b1);
    write_reg(INTEGRATION_FRAMES, 32'(N_MAX_FRAMES + 1), 1'b1);
    read_reg(INTEGRATION_FRAMES, value);
    check(value == 4, $sformatf("INTEGRATION_FRAMES %0d after refused writes", value));

    // Bits above the field are ignored, so only bits 20:0 are range checked
    write_reg(INTEGRATION_FRAMES, 32'h8000_0004);
    write_reg(INTEGRATION_FRAMES, 32'h8000_0000 | 32'(N_MIN_FRAMES - 1), 1'b1);
    read_reg(INTEGRATION_FRAMES, value);
    check(value == 4, $sformatf("INTEGRATION_FRAMES %08h after writing 0x80000004", value));

    // The longest length is taken, then withdrawn before any boundary
    wait_boundary_start();
    write_reg(INTEGRATION_FRAMES, 32'(N_MAX_FRAMES));
    read_reg(INTEGRATION_FRAMES, value);
    check(value == N_MAX_FRAMES, $sformatf("INTEGRATION_FRAMES %0d after writing the longest", value));
    write_reg(INTEGRATION_FRAMES, 32'd4);
    first_index = integrations.size() - 1;
    wait_closes(3);
    for (int i = first_index; i < first_index + 3; i++)
      check(integrations[i].frames == 4, $sformatf("integration of %0d frames after refused writes",
                                                   integrations[i].frames));
    cases++;
  endtask

  // R6, R7: bank-ready makes the swap pending, the swap commits at the next
  // boundary with its ID, and a ready while pending is refused
  task automatic bank_ready_pulse(logic bank, logic [15:0] set_id);
    @(negedge dsp_clk);
    bank_ready        = 1'b1;
    bank_ready_bank   = bank;
    bank_ready_set_id = set_id;
    @(negedge dsp_clk);
    bank_ready = 1'b0;
  endtask

  task automatic bank_case();
    logic [31:0] value;
    int          index;

    write_reg(STICKY_FLAGS, 32'h0003_07FF);
    read_reg(STICKY_FLAGS, value);
    check(value[16] == 1'b0, "STICKY_FLAGS bit 16 set before any refused ready");

    // A ready inside an integration commits at its boundary
    wait_boundary_start();
    dsp_cycles(70);
    index = integrations.size() - 1;
    bank_ready_pulse(1'b1, 16'h8001);
    check(coef_swap_pending && coef_active_bank == 1'b0 && coef_set_id_1 == 16'h8001 && coef_set_id_0 == 16'h0000,
          "bank-ready did not make the swap pending with its ID");

    // A second ready while pending is dropped and flagged
    bank_ready_pulse(1'b1, 16'h0007);
    bank_ready_pulse(1'b0, 16'h0009);
    check(coef_swap_pending && coef_set_id_1 == 16'h8001 && coef_set_id_0 == 16'h0000,
          "a ready while a swap was pending changed the bank state");
    read_reg(STICKY_FLAGS, value);
    check(value[16], "STICKY_FLAGS bit 16 not set by a ready while pending");
    check(coef_active_bank == 1'b0, "the swap committed before the boundary");

    wait_closes(1);
    dsp_cycles(10);
    check(coef_active_bank == 1'b1 && !coef_swap_pending, "the swap did not commit at the boundary");
    check(integrations[index].coef_bank == 1'b0 && integrations[index].set_id == 16'h0000,
          "the integration running at the ready changed bank");
    check(integrations[index + 1].coef_bank == 1'b1 && integrations[index + 1].set_id == 16'h8001,
          $sformatf("the integration after the swap uses bank %0d ID %04h", integrations[index + 1].coef_bank,
                    integrations[index + 1].set_id));

    // A ready in the boundary cycle commits one integration later
    wait_boundary_start();
    while (!(in_tag.last && in_tag.eof)) @(negedge dsp_clk);
    index = integrations.size() - 1;
    bank_ready        = 1'b1;
    bank_ready_bank   = 1'b0;
    bank_ready_set_id = 16'h0022;
    @(negedge dsp_clk);
    bank_ready = 1'b0;
    check(coef_swap_pending && coef_active_bank == 1'b1, "a ready in the boundary cycle was not made pending");
    wait_closes(2);
    dsp_cycles(10);
    check(integrations[index + 1].coef_bank == 1'b1 && integrations[index + 2].coef_bank == 1'b0 &&
          integrations[index + 2].set_id == 16'h0022,
          "a ready in the boundary cycle did not commit at the following boundary");
    check(coef_active_bank == 1'b0 && !coef_swap_pending, "bank state after the second swap");

    write_reg(STICKY_FLAGS, 32'h0001_0000);
    read_reg(STICKY_FLAGS, value);
    check(!value[16], "STICKY_FLAGS bit 16 not cleared by writing one");
    cases++;
  endtask

  // Calibration set-up through the registers. The table is never written
  // before, so the first start is refused at its first entry.
  int sweep_bins [2][POINTS] = '{'{10, 21}, '{12, 40}};

  function automatic logic [31:0] table_entry(logic sideband, int index, int bin);
    return {6'd0, 10'(bin), sideband ? 16'h2000 : 16'h1000} + 32'(index);
  endfunction

  task automatic calibration_setup();
    logic [31:0] value;
    read_reg(POINTS_REGISTER, value);
    check(value == 64, $sformatf("POINTS %0d at power-up", value));
    refused_start("a table never written", 1'b1, 1'b0, 8'h00);
    write_reg(POINTS_REGISTER, 32'(POINTS));
    write_reg(POINTS_REGISTER, 32'd0, 1'b1);
    write_reg(POINTS_REGISTER, 32'd129, 1'b1);
    write_reg(ACCUMULATE_FRAMES, 32'(ACCUMULATE));
    write_reg(SETTLE_FRAMES, 32'(SETTLE));
    write_reg(TONE_OFF_WORD, 32'(TONE_OFF));
    write_reg(POINT_PREFIX, {8'd0, PREFIX, 16'd0});
    write_reg(SPI_HALF_PERIOD, 32'(HALF_PERIOD));
    for (int sideband = 0; sideband < 2; sideband++) begin
      write_reg(TABLE_ADDRESS, sideband ? 32'h80 : 32'h00);
      for (int i = 0; i < POINTS; i++) write_reg(TABLE_DATA, table_entry(sideband, i, sweep_bins[sideband][i]));
    end
    write_reg(TABLE_ADDRESS, 32'h80);
    read_reg(TABLE_DATA, value);
    check(value == table_entry(1'b1, 0, sweep_bins[1][0]), $sformatf("tone table entry 0x80 reads %08h", value));
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && value[3] && !value[4], $sformatf("SWEEP_CONTROL %02h before any word", value[7:0]));
  endtask

  function automatic logic [23:0] point_word(logic sideband, int index);
    return {PREFIX, sideband ? 16'h2000 : 16'h1000} + 24'(index);
  endfunction

  // R13: a raw word and a whole sweep are flagged from the first word until
  // the settling time after the tone-off word
  task automatic sweep_case();
    logic [31:0] value;
    int          words;
    int          messages_before;
    int          accumulated_before;

    write_reg(SPI_WORD, 32'h00C0_FFEE);
    dsp_cycles(30 * FRAME / 4);
    write_reg(SWEEP_CONTROL, 32'h2);
    dsp_cycles((SETTLE + 5) * FRAME);
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && !value[4], $sformatf("SWEEP_CONTROL %02h after the idle abort settled", value[7:0]));
    read_reg(SPI_WORD, value);
    check(value[23:0] == miso_pattern, $sformatf("SPI_WORD reads %06h, MISO sent %06h", value[23:0], miso_pattern));

    words              = spi_words.size();
    messages_before    = messages.size();
    accumulated_before = accumulated_frames.size();
    write_reg(SWEEP_CONTROL, 32'h1);
    write_reg(SETTLE_FRAMES, 32'd3, 1'b1);
    read_reg(SWEEP_CONTROL, value);
    check(value[4], "tone flag not shown during a sweep");
    check(value[10:8] == 0 && value[31:24] == 0,
          $sformatf("SWEEP_CONTROL %08h: a passing start left the refusal of the one before", value));
    write_reg(SWEEP_CONTROL, 32'h1, 1'b1);
    do begin
      dsp_cycles(FRAME);
      read_reg(SWEEP_CONTROL, value);
    end while (value[2:0] != 3'd1);
    read_reg(SWEEP_COUNTS, value);
    check(value[7:0] == 1 && value[15:8] == 0, $sformatf("SWEEP_COUNTS %04h after one sweep", value[15:0]));

    // Words, messages and accumulated frames of the sweep
    check(spi_words.size() == words + 2 * POINTS + 1, $sformatf("%0d words in a sweep of %0d points",
                                                                spi_words.size() - words, 2 * POINTS));
    if (spi_words.size() == words + 2 * POINTS + 1) begin
      for (int p = 0; p < 2 * POINTS; p++)
        check(spi_words[words + p].word == point_word(p / POINTS, p % POINTS),
              $sformatf("sweep word %0d is %06h", p, spi_words[words + p].word));
      check(spi_words[words + 2 * POINTS].word == TONE_OFF, "the sweep did not end with the tone-off word");
    end
    check(messages.size() == messages_before + 2 * POINTS, $sformatf("%0d point messages",
                                                                     messages.size() - messages_before));
    if (messages.size() == messages_before + 2 * POINTS)
      for (int p = 0; p < 2 * POINTS; p++) begin
        logic [37:0] message;
        message = messages[messages_before + p].message;
        check(!message[11] && message[6:0] == 7'(p % POINTS) && message[7] == (p >= POINTS) &&
              message[8] == (p == 0) && message[9] == (p == 2 * POINTS - 1) &&
              message[10] == messages[messages_before].message[10] &&
              int'(message[21:12]) == sweep_bins[p / POINTS][p % POINTS] && int'(message[37:22]) == ACCUMULATE,
              $sformatf("point message %0d is %010h, expected bin %0d", p, message, sweep_bins[p / POINTS][p % POINTS]));
      end
    check(accumulated_frames.size() == accumulated_before + 2 * POINTS * ACCUMULATE,
          $sformatf("%0d frames accumulated for %0d points of %0d", accumulated_frames.size() - accumulated_before,
                    2 * POINTS, ACCUMULATE));
    for (int p = 0; p < 2 * POINTS && spi_words.size() > words + p &&
                    accumulated_frames.size() >= accumulated_before + 2 * POINTS * ACCUMULATE; p++) begin
      int first;
      int settled;
      first   = accumulated_frames[accumulated_before + p * ACCUMULATE];
      settled = frame_of(first) - frame_of(spi_words[words + p].release_cycle) - 1;
      check(settled >= SETTLE && settled <= SETTLE + 1,
            $sformatf("point %0d accumulated after %0d whole frames of settling", p, settled));
    end
    cases++;
  endtask

  // D2: a solver reset in mid-sweep ends it with the tone-off word, and the
  // tone flag stays set until the settling time after it has passed
  task automatic solver_reset_case();
    logic [31:0] value;
    int          words;
    int          reset_cycle;
    int          messages_before;
    words           = spi_words.size();
    write_reg(SWEEP_CONTROL, 32'h1);
    while (accumulated_frames.size() == 0 || accumulated_frames[$] < cycle - FRAME ||
           spi_words.size() < words + 2)
      @(negedge dsp_clk);
    dsp_cycles(FRAME / 2);
    @(negedge solver_clk);
    solver_rst  = 1'b1;
    reset_cycle = cycle;
    messages_before = messages.size();
    repeat (20) @(negedge solver_clk);
    solver_rst = 1'b0;
    expect_off_word_after(reset_cycle, "solver reset in mid-sweep");
    dsp_cycles((SETTLE + 3) * FRAME);
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && !value[4], $sformatf("SWEEP_CONTROL %02h after the aborted sweep", value[7:0]));
    read_reg(SWEEP_COUNTS, value);
    check(value[15:8] == 1, $sformatf("SWEEP_COUNTS %04h after a solver reset", value[15:0]));
    for (int i = messages_before; i < messages.size(); i++)
      check(messages[i].message[11] && messages[i].message[21:12] == 0 && messages[i].message[9:0] == 0,
            $sformatf("message %06h after the solver reset is not an abort with the parity alone",
                      messages[i].message));
    foreach (spi_words[i])
      if (spi_words[i].select_cycle > reset_cycle)
        check(spi_words[i].word == TONE_OFF, "a point word followed the solver reset");
    cases++;
  endtask

  // D2 and R6: a DSP reset while a point word is on the bus and a swap is
  // pending. The word is finished, the tone-off word follows, the tone flag
  // holds through the reset, and the bank state is kept.
  task automatic dsp_reset_case();
    logic [31:0] value;
    bit          failed;
    int          words;
    int          reset_cycle;
    int          index;
    logic        active;
    logic [15:0] id_0;
    logic [15:0] id_1;

    words = spi_words.size();
    write_reg(SWEEP_CONTROL, 32'h1);
    while (spi_words.size() < words + 2) @(negedge dsp_clk);
    @(negedge syn_cs_n);
    dsp_cycles(30);
    while (in_tag.last && int'(in_tag.bin) > FRAME - 8) @(negedge dsp_clk);
    bank_ready_pulse(!coef_active_bank, 16'h8002);
    active = coef_active_bank;
    id_0   = coef_set_id_0;
    id_1   = coef_set_id_1;
    check(coef_swap_pending, "swap not pending before the DSP reset");

    reset_cycle = cycle;
    @(negedge dsp_clk);
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    index         = integrations.size();
    expect_level(9, reset_cycle + 1, 1 << 30, 3, "time unverified after a DSP reset");
    dsp_cycles(8);
    access(1'b0, TIMING_STATUS, '0, value, failed);
    check(failed, "a timing register answered during a DSP reset");
    check(coef_active_bank == active && coef_swap_pending && coef_set_id_0 == id_0 && coef_set_id_1 == id_1,
          "a DSP reset changed the bank state");
    @(negedge solver_clk);
    solver_rst = 1'b0;
    @(negedge dsp_clk);
    dsp_rst = 1'b0;

    // The first access after the reset may be refused while the reset is
    // seen in ctrl_clk, and must then be answered
    for (int attempt = 0; attempt < 8; attempt++) begin
      access(1'b0, STICKY_FLAGS, '0, value, failed);
      if (!failed) break;
    end
    check(!failed && value[17], "STICKY_FLAGS does not show the DSP reset");

    wait (spi_words.size() > words + 2);
    check(spi_words[words + 2].word == point_word(1'b1, 0) && spi_words[words + 2].select_cycle < reset_cycle,
          "the point word on the bus at the DSP reset was not finished");
    expect_off_word_after(reset_cycle, "DSP reset in mid-sweep");
    wait_closes(1);
    check(integrations[index].coef_bank == !active && integrations[index].set_id == 16'h8002,
          "the pending swap did not commit at the first boundary after the DSP reset");
    check(integrations[index].flags[7], "the first integration after the DSP reset lacks the tone flag");
    check(integrations[index].flags[9], "the first integration after the DSP reset lacks time unverified");
    dsp_cycles((SETTLE + 3) * FRAME);
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && !value[4], $sformatf("SWEEP_CONTROL %02h after the DSP reset settled", value[7:0]));
    read_reg(SWEEP_COUNTS, value);
    check(value[15:0] == 0, $sformatf("SWEEP_COUNTS %04h after a DSP reset", value[15:0]));
    foreach (spi_words[i])
      if (spi_words[i].select_cycle > reset_cycle)
        check(spi_words[i].word == TONE_OFF, "a point word followed the DSP reset");
    cases++;
  endtask

  // ==========================================================================
  // Register and SPI ports at the edges of the DSP and control resets
  // ==========================================================================
  // A DSP reset also resets the solver domain, which the reset controller
  // releases three solver_clk cycles after dsp_clk
  // The release is kept away from the PPS pulses, whose 40-cycle width the
  // time model of this bench does not follow across a reset
  task automatic pulse_dsp_reset(int hold);
    while (pps || (cycle - pps_origin) % T > T - hold - 120 || (cycle - pps_origin) % T < 60) @(negedge dsp_clk);
    @(negedge dsp_clk);
    hold_dsp_reset(hold);
  endtask

  // From a falling edge, released just after the rising edge that ends the
  // hold's last cycle
  task automatic hold_dsp_reset(int hold);
    dsp_rst       = 1'b1;
    solver_rst    = 1'b1;
    expect_level(9, cycle + 1, 1 << 30, 3, "time unverified after a DSP reset");
    dsp_cycles(hold);
    @(posedge dsp_clk);
    #0.1 dsp_rst = 1'b0;
    fork
      begin
        repeat (3) @(posedge solver_clk);
        #0.1 solver_rst = 1'b0;
      end
    join_none
  endtask

  task automatic pulse_control_reset(int hold);
    @(posedge ctrl_clk);
    #1.0 ctrl_rst = 1'b1;
    repeat (hold) @(posedge ctrl_clk);
    #0.1 ctrl_rst = 1'b0;
  endtask

  // A timing word in reset is answered with an error at once and changes
  // nothing. After the release it may be refused while the DSP reset is
  // still seen in ctrl_clk, up to 3 cycles, and must then be taken. Offset 0
  // samples the word in the first ctrl_clk cycle after the release.
  task automatic timing_port_edges(bit control);
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    string                name;
    int                   first_taken;
    name        = control ? "control reset" : "DSP reset";
    first_taken = -1;
    write_reg(PPS_OFFSET, 32'd9);

    if (control) begin
      fork
        pulse_control_reset(12);
        begin
          @(posedge ctrl_clk);
          bus.access(1'b1, PPS_OFFSET, 32'd3, 10, result);
          check(!result.answered, "timing word answered during the control reset");
        end
      join
    end else begin
      fork
        pulse_dsp_reset(40);
        begin
          wait (dsp_rst);
          dsp_cycles(6);
          bus.access(1'b1, PPS_OFFSET, 32'd3, 20, result);
          check(result.answered && result.failed && result.ack_cycle - result.request_cycle <= 2,
                $sformatf("timing word in the DSP reset: answered %0b err %0b after %0d cycles", result.answered,
                          result.failed, result.ack_cycle - result.request_cycle));
        end
      join
    end
    repeat (20) @(negedge ctrl_clk);
    read_reg(PPS_OFFSET, value);
    check(value == 9, $sformatf("%s: PPS_OFFSET %0d after a word refused in reset", name, value));

    for (int offset = 0; offset <= 6; offset++) begin
      logic [31:0] written;
      written = 32'(offset + 1);
      if (control) pulse_control_reset(12);
      else         pulse_dsp_reset(20);
      repeat (offset) @(posedge ctrl_clk);
      #0.2 bus.access_now(1'b1, PPS_OFFSET, written, 2000, result);
      check(result.answered, $sformatf("%s: timing word %0d cycles after the release not answered", name, offset));
      if (result.answered && !result.failed && first_taken < 0) first_taken = offset;
      check(!result.failed || (!control && offset < 3),
            $sformatf("%s: timing word sampled %0d ctrl_clk cycles after the release answered with an error", name,
                      offset));
      repeat (4) @(negedge ctrl_clk);
      read_reg(PPS_OFFSET, value);
      check(value == (result.failed ? 32'd9 : written),
            $sformatf("%s: PPS_OFFSET %0d after writing %0d at offset %0d (err %0b)", name, value, written, offset,
                      result.failed));
      write_reg(PPS_OFFSET, 32'd9);
      dsp_cycles(200);
    end
    $display("%s: first timing word taken %0d ctrl_clk cycles after the release", name, first_taken);
    cases++;
  endtask

  // The synthesizer SPI port: a raw word written during a DSP reset is
  // refused and sends nothing. From the first cycle after the release the
  // host retries until the word is taken, which must come once the sweep
  // engine is idle again, and exactly that word leaves on the pins.
  task automatic spi_port_edges();
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   words;
    int                   attempts;
    int                   release_cycle;
    words = spi_words.size();
    fork
      pulse_dsp_reset(60);
      begin
        wait (dsp_rst);
        dsp_cycles(6);
        bus.access(1'b1, SPI_WORD, 32'h00AB_CDEF, 20, result);
        check(result.answered && result.failed, "SPI_WORD written during the DSP reset not refused");
      end
    join
    release_cycle = bus.cycle;
    attempts      = 0;
    do begin
      bus.access(1'b1, SPI_WORD, 32'h0012_3456, 2000, result);
      attempts++;
    end while (result.failed && attempts < 200);
    check(!result.failed, "SPI_WORD never taken after the DSP reset");
    $display("SPI port: raw word taken at attempt %0d, %0d ctrl_clk cycles after the DSP reset release", attempts,
             bus.cycle - release_cycle);
    for (int waited = 0; waited < 200 * FRAME && (syn_cs_n == 1'b0 || spi_words.size() == words); waited++)
      @(negedge dsp_clk);
    check(spi_words.size() == words + 1 && spi_words[words].word == 24'h12_3456,
          $sformatf("%0d SPI words after the DSP reset, the first %06h", spi_words.size() - words,
                    spi_words.size() > words ? spi_words[words].word : 24'h0));
    write_reg(SWEEP_CONTROL, 32'h2);
    dsp_cycles((SETTLE + 5) * FRAME);
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && !value[4], $sformatf("SWEEP_CONTROL %02h after the raw word and tone-off", value[7:0]));
    cases++;
  endtask

  // ==========================================================================
  // Helpers for the cases below
  // ==========================================================================
  // A register read retried while the DSP reset is still seen in ctrl_clk
  task automatic read_after_reset(logic [15:0] address, output logic [31:0] value);
    bit failed;
    for (int attempt = 0; attempt < 8; attempt++) begin
      access(1'b0, address, '0, value, failed);
      if (!failed) break;
    end
    check(!failed, $sformatf("read of %04h refused after a DSP reset", address));
  endtask

  task automatic wait_idle(int limit_frames);
    logic [31:0] value;
    for (int waited = 0; waited < limit_frames; waited++) begin
      read_reg(SWEEP_CONTROL, value);
      if (value[2:0] == 3'd1 && !value[4]) return;
      dsp_cycles(FRAME);
    end
    error($sformatf("sweep engine not idle with the tone flag clear after %0d frames", limit_frames));
  endtask

  task automatic wait_phased();
    while (phase_cycle < 0 || cycle < phase_cycle + 20) @(negedge dsp_clk);
  endtask

  // A DSP reset whose first cycle out of reset is cycle release
  task automatic dsp_reset_released_at(int release_at, int hold);
    while (cycle < release_at - 1 - hold) @(negedge dsp_clk);
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    expect_level(9, cycle + 1, 1 << 30, 3, "time unverified after a DSP reset");
    while (cycle < release_at - 1) @(negedge dsp_clk);
    dsp_rst = 1'b0;
    fork
      begin
        repeat (3) @(posedge solver_clk);
        #0.1 solver_rst = 1'b0;
      end
    join_none
  endtask

  // The capture latency, placement, input delays and the board's marker
  // delay change while the DSP reset is held
  task automatic reset_with_path(int shift, logic [4:0] phase, logic [31:0] delays, int board = 0);
    fork
      pulse_dsp_reset(20);
      begin
        wait (dsp_rst);
        latency_shift = shift;
        placement     = phase;
        input_delays  = delays;
        board_delay   = board;
        epoch++;
      end
    join
    repeat (8) @(negedge ctrl_clk);
  endtask

  // Stops at the falling edge inside the next first sample pair
  task automatic wait_first_sample();
    do @(negedge dsp_clk); while (!(in_sof && in_tag.first));
  endtask

  function automatic int find_integration(int open_cycle);
    foreach (integrations[i]) if (integrations[i].open_cycle == open_cycle) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Synthesizer MISO
  // ==========================================================================
  // The received word is the last 24 bits taken at the dsp_clk edges that
  // launch the rising syn_sclk edges, read in SPI_WORD once the word is done.
  // MISO is moved next to those edges, at the shortest and default half
  // periods and one between.
  task automatic miso_case();
    logic [31:0] value;
    int          words;
    int          halves [3] = '{4, 5, 6};
    int          modes  [3] = '{MISO_WINDOW_ONLY, MISO_JUST_AFTER, MISO_JUST_BEFORE};
    string       names  [3] = '{"only around the sampling edge", "just after the sampling edge",
                                "just before the sampling edge"};
    for (int m = 0; m < 3; m++)
      for (int h = 0; h < 3; h++) begin
        logic [23:0] pattern;
        logic [23:0] raw;
        pattern = 24'hC3A55A ^ 24'(m * 24'h111111 + h * 24'h0F0F01);
        raw     = 24'h5A0000 | 24'(16 * m + h);
        write_reg(SPI_HALF_PERIOD, 32'(halves[h]));
        miso_pattern = pattern;
        miso_mode    = modes[m];
        miso_half    = halves[h];
        words        = spi_words.size();
        write_reg(SPI_WORD, 32'(raw));
        while (spi_words.size() == words) @(negedge dsp_clk);
        wait_state_idle();
        read_reg(SPI_WORD, value);
        check(value == 32'(pattern), $sformatf("SPI_WORD %06h, MISO sent %06h %s, half period %0d", value, pattern,
                                               names[m], halves[h]));
        check(spi_words[words].word == raw, $sformatf("raw word %06h sent as %06h", raw, spi_words[words].word));
      end
    miso_mode = MISO_AT_FALL;
    miso_half = HALF_PERIOD;
    miso_pattern = 24'h3C5A96;
    write_reg(SPI_HALF_PERIOD, 32'(HALF_PERIOD));
    write_reg(SWEEP_CONTROL, 32'h2);
    wait_idle(SETTLE + 20);
    read_reg(SPI_WORD, value);
    check(value == 32'(miso_pattern), $sformatf("SPI_WORD %06h after the tone-off word, MISO sent %06h", value,
                                                 miso_pattern));
    cases++;
  endtask

  task automatic wait_state_idle();
    logic [31:0] value;
    for (int waited = 0; waited < 100; waited++) begin
      read_reg(SWEEP_CONTROL, value);
      if (value[2:0] == 3'd1 && !value[7]) return;
    end
    error("sweep engine not idle after a raw word");
  endtask

  // ==========================================================================
  // Tone table start check
  // ==========================================================================
  localparam int BINS = 1 << LOG2_BINS;

  task automatic load_table(logic sideband, int first, int bin_list [$]);
    write_reg(TABLE_ADDRESS, {24'd0, sideband, 7'(first)});
    foreach (bin_list[i]) write_reg(TABLE_DATA, table_entry(sideband, first + i, bin_list[i]));
  endtask

  // A refused start is answered with an error, sends no word and shows the
  // first failing entry with the rules it breaks
  task automatic refused_start(string what, bit range, bit spacing, logic [7:0] entry);
    logic [31:0] value;
    bit          failed;
    int          falls;
    int          messages_before;
    falls           = select_falls;
    messages_before = messages.size();
    access(1'b1, SWEEP_CONTROL, 32'h1, value, failed);
    check(failed, $sformatf("%s: start not refused", what));
    dsp_cycles(200);
    read_reg(SWEEP_CONTROL, value);
    check(value[2:0] == 3'd1 && !value[4], $sformatf("%s: SWEEP_CONTROL %08h after the refused start", what, value));
    check(value[8] && value[9] == range && value[10] == spacing && value[31:24] == entry,
          $sformatf("%s: SWEEP_CONTROL %08h, expected refusal with range %0b, spacing %0b at entry %02h", what, value,
                    range, spacing, entry));
    check(select_falls == falls, $sformatf("%s: a refused start sent a word", what));
    check(messages.size() == messages_before, $sformatf("%s: a refused start sent a point message", what));
  endtask

  // A start that passes clears the refusal. It is then aborted, so the
  // point word in progress and the tone-off word are sent, and the solver
  // hears of the abort with the sweep's parity alone.
  int abort_messages;

  task automatic passed_start(string what);
    logic [31:0] value;
    bit          failed;
    int          words;
    int          messages_before;
    words           = spi_words.size();
    messages_before = messages.size();
    access(1'b1, SWEEP_CONTROL, 32'h1, value, failed);
    check(!failed, $sformatf("%s: start refused", what));
    read_reg(SWEEP_CONTROL, value);
    check(!value[3] && value[10:8] == 0 && value[31:24] == 0,
          $sformatf("%s: SWEEP_CONTROL %08h after a passing start", what, value));
    write_reg(SWEEP_CONTROL, 32'h2);
    wait_idle(SETTLE + 20);
    check(spi_words.size() == words + 2 && spi_words[words].word == point_word(1'b0, 0) &&
          spi_words[words + 1].word == TONE_OFF,
          $sformatf("%s: %0d words after the start and abort", what, spi_words.size() - words));
    for (int i = messages_before; i < messages.size(); i++) begin
      check(messages[i].message[11] && messages[i].message[21:12] == 0 && messages[i].message[9:0] == 0,
            $sformatf("%s: message %06h after the abort is not an abort with the parity alone", what,
                      messages[i].message));
      abort_messages++;
    end
  endtask

  task automatic start_check_case();
    logic [31:0]          value;
    reg_bus_pkg::result_t result;
    int                   plain;
    int                   bin_list [$];

    // Both limits of the bin range and the smallest spacing pass
    write_reg(POINTS_REGISTER, 32'd2);
    load_table(1'b0, 0, '{2, 7});
    load_table(1'b1, 0, '{56, BINS - 3});
    passed_start("bins at 2 and B - 3, spaced by 5");

    // Each rule alone and both together, in either sideband. A refusal
    // with fewer rules follows one with more, so stale bits are seen.
    load_table(1'b0, 0, '{BINS - 5, BINS - 2});
    refused_start("USB entry 1 above B - 3 and 3 above entry 0", 1'b1, 1'b1, 8'h01);
    load_table(1'b0, 0, '{2, 6});
    refused_start("USB entry 1 only 4 above entry 0", 1'b0, 1'b1, 8'h01);
    load_table(1'b0, 0, '{1, 7});
    refused_start("USB entry 0 at bin 1", 1'b1, 1'b0, 8'h00);
    load_table(1'b0, 0, '{2, 7});
    load_table(1'b1, 0, '{56, BINS - 2});
    refused_start("LSB entry 1 at B - 2", 1'b1, 1'b0, 8'h81);
    load_table(1'b1, 0, '{57, BINS - 3});
    refused_start("LSB entry 1 only 4 above entry 0", 1'b0, 1'b1, 8'h81);

    // The first failing entry in order is reported with its own rules
    load_table(1'b0, 0, '{1, 3});
    refused_start("USB entries 0 and 1 both failing", 1'b1, 1'b0, 8'h00);
    write_reg(POINTS_REGISTER, 32'd3);
    load_table(1'b0, 0, '{2, 7, 6});
    load_table(1'b1, 0, '{0, 10, 20});
    refused_start("USB entry 2 and LSB entry 0 failing", 1'b0, 1'b1, 8'h02);
    load_table(1'b0, 0, '{2, 7, 12});
    refused_start("LSB entry 0 at bin 0", 1'b1, 1'b0, 8'h80);

    // LSB entry 0 is not compared with the last USB entry, and entries at
    // K and above are not read
    write_reg(POINTS_REGISTER, 32'd2);
    load_table(1'b0, 0, '{50, 55, 0});
    load_table(1'b1, 0, '{2, 7, 1023});
    passed_start("LSB entry 0 below the last USB entry, failing entries at K");

    // A bin at B or above is stored as written and refused at the start,
    // and bits 31:26 of TABLE_DATA are ignored
    load_table(1'b1, 0, '{BINS});
    refused_start("LSB entry 0 at B", 1'b1, 1'b0, 8'h80);
    write_reg(TABLE_ADDRESS, 32'h80);
    write_reg(TABLE_DATA, 32'hFC00_0000 | table_entry(1'b1, 0, 1023));
    write_reg(TABLE_ADDRESS, 32'h80);
    read_reg(TABLE_DATA, value);
    check(value == table_entry(1'b1, 0, 1023), $sformatf("TABLE_DATA %08h after writing bin 1023", value));
    refused_start("LSB entry 0 at bin 1023", 1'b1, 1'b0, 8'h80);

    // An abort is not a start, and other accesses keep the refusal
    access(1'b1, SWEEP_CONTROL, 32'h3, value, result.failed);
    check(!result.failed, "a write of 3 while idle refused with a failing table");
    wait_idle(SETTLE + 20);
    write_reg(POINTS_REGISTER, 32'd2);
    read_reg(SWEEP_CONTROL, value);
    check(value[8] && value[9] && !value[10] && value[31:24] == 8'h80,
          $sformatf("SWEEP_CONTROL %08h after an abort and a POINTS write", value));

    // The table is kept through the control and DSP resets, and the DSP
    // reset clears the refusal
    pulse_control_reset(12);
    repeat (20) @(negedge ctrl_clk);
    write_reg(TABLE_ADDRESS, 32'h80);
    read_reg(TABLE_DATA, value);
    check(value == table_entry(1'b1, 0, 1023), $sformatf("TABLE_DATA %08h after a control reset", value));
    pulse_dsp_reset(20);
    read_after_reset(SWEEP_CONTROL, value);
    check(value[10:8] == 0 && value[31:24] == 0, $sformatf("SWEEP_CONTROL %08h after a DSP reset", value));
    write_reg(TABLE_ADDRESS, 32'h80);
    read_reg(TABLE_DATA, value);
    check(value == table_entry(1'b1, 0, 1023), $sformatf("TABLE_DATA %08h after a DSP reset", value));

    // At B = 64 twelve points fit and thirteen cannot
    bin_list = {};
    for (int i = 0; i < 12; i++) bin_list.push_back(2 + 5 * i);
    load_table(1'b1, 0, bin_list);
    bin_list.push_back(BINS - 2);
    load_table(1'b0, 0, bin_list);
    write_reg(POINTS_REGISTER, 32'd13);
    refused_start("13 points, USB entry 12 at B - 2", 1'b1, 1'b0, 8'h0C);
    load_table(1'b0, 12, '{BINS - 3});
    load_table(1'b1, 12, '{BINS - 3});
    refused_start("13 points, USB entry 12 only 4 above entry 11", 1'b0, 1'b1, 8'h0C);

    // K = 128 reads far into the table, and its answer comes at most
    // 2.1 us after that of another word. Two ctrl_clk cycles are allowed
    // for the crossing's own jitter.
    write_reg(POINTS_REGISTER, 32'd128);
    bus.access(1'b1, POINTS_REGISTER, 32'd128, 2000, result);
    plain = result.ack_cycle - result.request_cycle;
    bus.access(1'b1, SWEEP_CONTROL, 32'h1, 2000, result);
    check(result.answered && result.failed, "a start with 128 points not refused");
    check((result.ack_cycle - result.request_cycle - plain) * 20 <= 2100 + 40,
          $sformatf("a start with 128 points answered %0d ns later than a plain write",
                    (result.ack_cycle - result.request_cycle - plain) * 20));
    $display("start check: K = 128 answered %0d ns after a plain write",
             (result.ack_cycle - result.request_cycle - plain) * 20);
    read_reg(SWEEP_CONTROL, value);
    check(value[8] && !value[9] && value[10] && value[31:24] == 8'h0C,
          $sformatf("SWEEP_CONTROL %08h after a start with 128 points", value));

    // Twelve points in each sideband, unevenly spaced, run to the end. Every
    // point message carries its entry's expected bin.
    bin_list = '{2, 7, 12, 17, 22, 27, 32, 37, 42, 47, 52, BINS - 3};
    load_table(1'b0, 0, bin_list);
    write_reg(POINTS_REGISTER, 32'd12);
    bus.access(1'b1, POINTS_REGISTER, 32'd12, 2000, result);
    plain = result.ack_cycle - result.request_cycle;
    full_sweep(12, bin_list, '{2, 7, 12, 17, 22, 27, 32, 37, 42, 47, 52, 57}, plain);
    check(abort_messages > 0, "no abort message followed an aborted sweep");
    cases++;
  endtask

  task automatic full_sweep(int points, int usb_bins [$], int lsb_bins [$], int plain);
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   words;
    int                   messages_before;
    words           = spi_words.size();
    messages_before = messages.size();
    bus.access(1'b1, SWEEP_CONTROL, 32'h1, 2000, result);
    check(result.answered && !result.failed, $sformatf("a start with %0d points refused", points));
    $display("start check: K = %0d passed, answered %0d ns after a plain write", points,
             (result.ack_cycle - result.request_cycle - plain) * 20);
    do begin
      dsp_cycles(4 * FRAME);
      read_reg(SWEEP_CONTROL, value);
    end while (value[2:0] != 3'd1);
    wait_idle(SETTLE + 20);
    check(spi_words.size() == words + 2 * points + 1, $sformatf("%0d words in a sweep of %0d points",
                                                                spi_words.size() - words, 2 * points));
    check(messages.size() == messages_before + 2 * points, $sformatf("%0d point messages in a sweep of %0d points",
                                                                     messages.size() - messages_before, 2 * points));
    if (spi_words.size() == words + 2 * points + 1 && messages.size() == messages_before + 2 * points)
      for (int p = 0; p < 2 * points; p++) begin
        logic [37:0] message;
        int          bin;
        message = messages[messages_before + p].message;
        bin     = p < points ? usb_bins[p] : lsb_bins[p - points];
        check(spi_words[words + p].word == point_word(p >= points, p % points),
              $sformatf("sweep word %0d is %06h", p, spi_words[words + p].word));
        check(!message[11] && message[6:0] == 7'(p % points) && message[7] == (p >= points) &&
              message[8] == (p == 0) && message[9] == (p == 2 * points - 1) &&
              message[10] == messages[messages_before].message[10] && int'(message[21:12]) == bin &&
              int'(message[37:22]) == ACCUMULATE,
              $sformatf("point message %0d is %010h, expected bin %0d", p, message, bin));
      end
  endtask

  // ==========================================================================
  // Timing block registers
  // ==========================================================================
  // PPS_OFFSET takes -12 to +12 and reads back sign-extended. Other values
  // are refused and change nothing. 0x0220, which held PLACEMENT, answers
  // like the other offsets without a register.
  task automatic timing_register_case();
    logic [31:0] value;
    logic [31:0] frames;
    bit          failed;
    logic [31:0] taken   [5] = '{32'hFFFF_FFF4, 32'd12, 32'hFFFF_FFFF, 32'd0, 32'd7};
    logic [31:0] refused [8] = '{32'd13, 32'hFFFF_FFF3, 32'h8000_0000, 32'h0000_010C, 32'hFFFF_FFE0,
                                 32'h7FFF_FFF4, 32'd32, 32'hFFFF_FF0C};
    logic [15:0] unused  [4] = '{16'h0220, 16'h0224, 16'h0240, 16'h02FC};
    foreach (taken[i]) begin
      write_reg(PPS_OFFSET, taken[i]);
      read_reg(PPS_OFFSET, value);
      check(value == taken[i], $sformatf("PPS_OFFSET reads %08h after writing %08h", value, taken[i]));
    end
    foreach (refused[i]) begin
      write_reg(PPS_OFFSET, refused[i], 1'b1);
      read_reg(PPS_OFFSET, value);
      check(value == 32'd7, $sformatf("PPS_OFFSET reads %08h after a refused %08h", value, refused[i]));
    end

    read_reg(INTEGRATION_FRAMES, frames);
    foreach (unused[i]) begin
      access(1'b1, unused[i], 32'd5, value, failed);
      check(failed, $sformatf("write to %04h not refused", unused[i]));
      access(1'b0, unused[i], '0, value, failed);
      check(failed, $sformatf("read of %04h not refused", unused[i]));
    end
    read_reg(PPS_OFFSET, value);
    check(value == 32'd7, $sformatf("PPS_OFFSET reads %08h after writes to unused offsets", value));
    read_reg(INTEGRATION_FRAMES, value);
    check(value == frames, $sformatf("INTEGRATION_FRAMES reads %0d after writes to unused offsets", value));
    write_reg(SEQUENCE, 32'd5, 1'b1);
    cases++;
  endtask

  // With the board's marker on the PPS edge, each offset moves the stamps
  // of the integrations that start after its write, snapped near the
  // estimate. With the board's marker delayed by the offset written, the
  // stamp is the time of the first sample counted from the PPS edge.
  task automatic offset_stamp_case();
    int offsets [5] = '{-12, -7, 0, 5, 12};
    wait_phased();
    foreach (offsets[i]) begin
      write_reg(PPS_OFFSET, 32'(offsets[i]));
      wait_closes(3);
    end
    foreach (offsets[i])
      check(offset_stamps.exists(offsets[i]) && offset_stamps[offsets[i]] >= 2,
            $sformatf("fewer than 2 stamps checked with PPS_OFFSET %0d", offsets[i]));

    foreach (offsets[i]) begin
      int index;
      int seen;
      write_reg(PPS_OFFSET, 32'(offsets[i]));
      reset_with_path(0, 5'd7, 32'h0403_0201, offsets[i]);
      wait_phased();
      index = integrations.size();
      wait_closes(3);
      seen = 0;
      for (int n = index; n < integrations.size(); n++)
        if (integrations[n].recorded && integrations[n].open_cycle > phase_cycle + DETECT_MAX) begin
          int from_edge;
          from_edge = integrations[n].open_cycle - pin_latency() - grid_cycle(phase_index);
          check(int'(integrations[n].seconds) * T + int'(integrations[n].ticks) == from_edge,
                $sformatf("board delay and PPS_OFFSET %0d: stamp %0d s %0d ticks, %s %0d cycles from the PPS edge",
                          offsets[i], integrations[n].seconds, integrations[n].ticks, "first sample", from_edge));
          seen++;
        end
      check(seen >= 2, $sformatf("board delay %0d: %0d stamps counted from the PPS edge", offsets[i], seen));
    end
    write_reg(PPS_OFFSET, 32'd0);
    reset_with_path(0, 5'd7, 32'h0403_0201, 0);
    cases++;
  endtask

  // A DSP reset timed so that an integration's first sample pair leaves the
  // aligner in cycle target, at least lead seconds after the phasing edge
  task automatic reset_for_first_sample(int target, int lead);
    for (int frames = 4; frames <= 64; frames += 4) begin
      int release_at;
      int second;
      int into;
      release_at = target - release_to_frame - frames * FRAME;
      second     = floor_div(release_at - edge_origin, T);
      into       = release_at - grid_cycle(second);
      if (release_at - 25 > cycle && into >= 100 && into <= T - 120 &&
          floor_div(target - edge_origin, T) - (second + 1) >= lead) begin
        dsp_reset_released_at(release_at, 20);
        return;
      end
    end
    error("bench: no release found for a timed first sample pair");
  endtask

  // With PPS_OFFSET 9 and the board's marker on the PPS edge, a first
  // sample pair 25 cycles after a PPS edge has a stamp 3 ticks into the
  // next second. That second's number is the SECONDS value waiting for the
  // wrap, and S + 1 when none waits.
  task automatic forward_second_case();
    int          second;
    int          target;
    int          index;
    logic [31:0] expected;
    string       what;
    write_reg(PPS_OFFSET, 32'd9);
    for (int waiting = 1; waiting >= 0; waiting--) begin
      second = floor_div(cycle - edge_origin, T) + 5;
      target = grid_cycle(second) + 25;
      reset_for_first_sample(target, 2);
      wait_phased();
      if (waiting) begin
        while (cycle < grid_cycle(second - 1) + T / 2) @(negedge dsp_clk);
        write_seconds(32'd4242);
      end
      while (cycle < target + OPEN_AFTER_BOUNDARY + 1) @(negedge dsp_clk);
      index    = find_integration(target);
      expected = waiting ? 32'd4242 : 32'(second - phase_index);
      if (waiting) what = "SECONDS waiting";
      else         what = "none waiting";
      check(index >= 0 && integrations[index].recorded && integrations[index].seconds == expected &&
            integrations[index].ticks == 3,
            $sformatf("first pair 25 cycles after a PPS edge, %s: %s, expected %0d s 3 ticks", what,
                      index < 0 ? "not found" : $sformatf("%0d s %0d ticks", integrations[index].seconds,
                                                          integrations[index].ticks), expected));
    end
    write_reg(PPS_OFFSET, 32'd0);
    cases++;
  endtask

  // ==========================================================================
  // Stamp across a change of the sample phase relation
  // ==========================================================================
  // Between DSP resets the capture latency moves by a cycle, as a new phase
  // of dsp_clk against the ADC clocks would, once with the placement kept
  // and once with the placement moved by the same amount. The stamp follows
  // the pins, so its distance from the aligner cycle moves with the latency.
  task automatic phase_shift_case();
    int shifts  [4] = '{1, 2, 1, 0};
    int phases  [4] = '{7, 8, 8, 7};
    write_reg(PPS_OFFSET, 32'd0);
    foreach (shifts[i]) begin
      int checked_before;
      int index;
      reset_with_path(shifts[i], 5'(phases[i]), 32'h0403_0201, 0);
      wait_phased();
      checked_before = time_checks;
      index          = integrations.size();
      wait_closes(4);
      check(time_checks - checked_before >= 3, $sformatf("latency %0d: only %0d stamps checked", pin_latency(),
                                                 time_checks - checked_before));
      if (index < integrations.size() && integrations[index].recorded)
        $display("capture latency %0d, placement %0d: stamp %0d cycles before the first pair's aligner cycle",
                 pin_latency(), placement,
                 integrations[index].open_cycle - grid_cycle(phase_index) -
                 (int'(integrations[index].seconds) * T + int'(integrations[index].ticks)));
    end
    cases++;
  endtask

  // ==========================================================================
  // Input delay used, and stamps across a second
  // ==========================================================================
  // The delays are far apart, so each choice of delay lands the estimate in
  // a marker period of its own: 0, -1, -2 and -3 periods for inputs 0 to 3,
  // +1 for the 12 used when no input is valid and +2 for a delay of 0. The reset is timed so that the
  // second integration after it starts 24 cycles after the phasing edge and
  // its stamp falls before second 0.
  task automatic input_delay_case();
    logic [3:0] patterns [6] = '{4'b1111, 4'b1110, 4'b1100, 4'b1000, 4'b0000, 4'b1111};
    int         shifts   [6] = '{0, -1, -2, -3, 1, 0};
    int         edge_index;
    int         release_at;
    int         target;
    int         index;
    int         search;
    int         second;

    write_reg(PPS_OFFSET, 32'd0);
    wait_phased();
    edge_index = floor_div(cycle - edge_origin, T) + 2;
    release_at = grid_cycle(edge_index) + 24 - 4 * FRAME - release_to_frame;
    fork
      dsp_reset_released_at(release_at, 20);
      begin
        wait (dsp_rst);
        input_delays = 32'h755C_432D;
        epoch++;
      end
    join
    while (cycle < grid_cycle(edge_index) + 24 + OPEN_AFTER_BOUNDARY + 1) @(negedge dsp_clk);
    index = find_integration(grid_cycle(edge_index) + 24);
    check(index >= 0 && integrations[index].recorded && integrations[index].seconds == 32'hFFFF_FFFF,
          $sformatf("integration starting 24 cycles after the phasing edge: %s",
                    index < 0 ? "not found" : $sformatf("%0d s %0d ticks", integrations[index].seconds,
                                                        integrations[index].ticks)));

    // One first sample pair per pattern. The last keeps input 0 valid in the
    // first pair only, with it invalid in the cycles on either side.
    foreach (patterns[p]) begin
      int c;
      if (p == 5) begin
        while (!(in_tag.eof && in_tag.last)) @(negedge dsp_clk);
        sample_valid = 4'b1110;
        expect_event(0, cycle + 1, cycle + 1, "input 0 not valid before a first sample pair");
        @(negedge dsp_clk);
        check(in_sof && in_tag.first, "bench: not at a first sample pair");
        sample_valid = 4'b1111;
        c = cycle + 1;
        @(negedge dsp_clk);
        sample_valid = 4'b1110;
        expect_event(0, cycle + 1, cycle + 1, "input 0 not valid after a first sample pair");
        @(negedge dsp_clk);
        sample_valid = 4'b1111;
      end else begin
        wait_first_sample();
        sample_valid = patterns[p];
        c = cycle + 1;
        for (int i = 0; i < INPUTS; i++)
          if (!patterns[p][i]) expect_event(i, c, c, $sformatf("input %0d not valid in a first sample pair", i));
        @(negedge dsp_clk);
        sample_valid = 4'b1111;
      end
      check(stamps.exists(c) && stamps[c].kind == STAMP_REFERRED && stamps[c].shift == shifts[p],
            $sformatf("bench: valid inputs %04b expected %0d marker periods off", patterns[p], shifts[p]));
      dsp_cycles(OPEN_AFTER_BOUNDARY + 3);
      index = find_integration(c);
      check(index >= 0 && integrations[index].recorded, "no opening record for a first sample pair");
    end

    // The delays of the record are those of the first sample pair
    wait_first_sample();
    index = integrations.size();
    dsp_cycles(2);
    input_delays[31:24] = 8'h70;
    dsp_cycles(20);
    input_delays[31:24] = 8'h75;
    wait_closes(1);
    check(integrations[index - 1].recorded && integrations[index - 1].delays == 32'h755C_432D,
          "bench: no record with the delays of its first sample pair");

    // A SECONDS value taken at an edge that an integration starts 12 to 36
    // cycles after: its stamp falls back into the second before
    target = integrations[$].open_cycle;
    second = floor_div(cycle - edge_origin, T) + 2;
    for (search = 0; search < 100; search++) begin
      target += 4 * FRAME;
      if (floor_div(target - edge_origin, T) >= second &&
          floor_mod(target - edge_origin, T) >= 12 && floor_mod(target - edge_origin, T) <= 36) break;
    end
    second = floor_div(target - edge_origin, T);
    while (cycle < grid_cycle(second - 1) + T / 2) @(negedge dsp_clk);
    write_seconds(32'd777);
    while (cycle < target + OPEN_AFTER_BOUNDARY + 1) @(negedge dsp_clk);
    index = find_integration(target);
    check(index >= 0 && integrations[index].recorded && integrations[index].seconds == 32'd776,
          $sformatf("integration starting %0d cycles after SECONDS was taken: %s", target - grid_cycle(second),
                    index < 0 ? "not found" : $sformatf("%0d s %0d ticks", integrations[index].seconds,
                                                        integrations[index].ticks)));
    wait_closes(2);
    reset_with_path(0, 5'd7, 32'h0403_0201, 0);
    wait_phased();
    wait_closes(2);
    cases++;
  endtask

  // ==========================================================================
  // PPS edge at the release of a DSP reset
  // ==========================================================================
  // The release is moved against a one-cycle PPS pulse, lead being the
  // pulse's cycle less the first cycle out of reset. The time base's
  // synchronizer runs through the reset, so a pulse sampled from the last
  // cycle of the reset on phases the ticks with the usual detection delay.
  // One sampled two cycles before the release is high at the synchronizer's
  // output as the reset ends, so it is no edge and the next second's pulse
  // phases the ticks.
  task automatic pps_at_release_case();
    string delays;
    delays    = "";
    pps_width = 1;
    for (int lead = -2; lead <= 2; lead++) begin
      int pulse_at;
      int release_at;
      int phased_at;
      int expected_at;
      int checked_before;
      bit edge_expected;
      pulse_at       = grid_cycle(floor_div(cycle - edge_origin, T) + 2);
      release_at     = pulse_at - lead;
      edge_expected  = lead >= -1;
      checked_before = time_checks;

      // Released just after the rising edge that ends cycle release_at - 1,
      // so that the pulse's model sees the release first
      while (cycle < release_at - 22) @(negedge dsp_clk);
      hold_dsp_reset(20);

      // The pulse's model stops at the reset, so a pulse in its last cycle
      // is entered here. Without an edge the ticks run unphased from the
      // release, and a wrap before the next second's edge counts a second.
      if (lead == -1) begin
        phase_cycle = pulse_at;
        phase_index = floor_div(pulse_at - edge_origin, T);
        epoch++;
      end
      if (!edge_expected) begin
        seconds_before_phase = floor_div(pulse_at + T + DETECT_MIN - release_at, T);
        if (floor_div(pulse_at + T + DETECT_MAX - release_at, T) != seconds_before_phase)
          error("bench: seconds before the phasing edge undecided");
      end

      phased_at = -1;
      while (cycle < pulse_at + T + 2 * DETECT_MAX) begin
        @(negedge dsp_clk);
        if (time_phased && phased_at < 0) phased_at = cycle;
      end
      expected_at = (edge_expected ? pulse_at : pulse_at + T) + DETECT_MAX;
      check(phased_at >= expected_at - (DETECT_MAX - DETECT_MIN) && phased_at <= expected_at,
            $sformatf("PPS pulse %0d cycles after the first cycle out of a DSP reset: ticks phased %s, expected %0d to %0d",
                      lead, phased_at < 0 ? "never" : $sformatf("%0d cycles after it", phased_at - pulse_at),
                      expected_at - (DETECT_MAX - DETECT_MIN) - pulse_at, expected_at - pulse_at));
      delays = {delays, $sformatf(" %0d", phased_at - pulse_at)};
      wait_closes(3);
      check(time_checks - checked_before >= 2,
            $sformatf("PPS pulse %0d cycles after the release: only %0d stamps checked", lead,
                      time_checks - checked_before));
    end
    pps_width = 40;
    $display("PPS pulse at leads -2 to 2 from a DSP reset release: ticks phased%s cycles after it", delays);
    cases++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    power_up();
    pps_case();
    integration_length_case();
    bank_case();
    calibration_setup();
    sweep_case();
    solver_reset_case();
    dsp_reset_case();
    timing_port_edges(1'b0);
    timing_port_edges(1'b1);
    spi_port_edges();
    miso_case();
    start_check_case();
    timing_register_case();
    offset_stamp_case();
    phase_shift_case();
    input_delay_case();
    forward_second_case();
    pps_at_release_case();
    wait_closes(3);

    tone_expectations();
    check_flags();

    if (errors != 0) begin
      $display("FAIL sequencer: %0d errors in %0d checks", errors, checks);
      $fatal(1, "sequencer testbench failed");
    end
    $display("time stamps: %0d referred to the PPS (%0d across a second, %0d before second 0, %0d %s), %0d %s",
             time_checks, second_crossings, before_second_zero, before_set_value, "before a set value",
             unphased_checks, "before the tick phase");
    $display("PASS sequencer: %0d cases, %0d checks, %0d integrations, %0d time stamps, %0d SPI words, %0d point messages",
             cases, checks, closed_count(), time_checks, spi_words.size(), messages.size());
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR time limit reached");
    $display("FAIL sequencer: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "sequencer testbench timed out");
  end

endmodule
