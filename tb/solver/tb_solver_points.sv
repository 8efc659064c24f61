// ============================================================================
// tb_solver_points.sv : solver point checks, refusals and bank hand-off
// ============================================================================

module tb_solver_points;
  import ssb_pkg::*;
  import reg_bus_pkg::result_t;

  parameter int LOG2_BINS = 6;

  localparam int BINS         = 1 << LOG2_BINS;
  localparam int POWER_SHIFT  = 2 * LOG2_BINS - 4;
  localparam int POINTS       = 2;
  localparam int MESSAGE_BITS = 28 + BIN_W;
  localparam int REG_LIMIT    = 2_000;
  localparam int POLL_LIMIT   = 4_000;
  localparam int POINT_LIMIT  = 20_000;

  localparam logic [15:0] BANK_STATE    = REG_BASE_COEF + 16'h00;
  localparam logic [15:0] SET_IDS       = REG_BASE_COEF + 16'h04;
  localparam logic [15:0] CONTROL       = REG_BASE_COEF + 16'h08;
  localparam logic [15:0] LOAD_SET_ID   = REG_BASE_COEF + 16'h0C;
  localparam logic [15:0] MIN_POWER     = REG_BASE_COEF + 16'h14;
  localparam logic [15:0] SOLVER_STATUS = REG_BASE_COEF + 16'h18;

  // Expected tone bins e(s, i), USB row first
  localparam int TONE_BIN [2][POINTS] = '{'{12, 40}, '{20, 50}};

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic dsp_clk    = 1'b0;
  logic solver_clk = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic dsp_rst    = 1'b0;
  logic solver_rst = 1'b0;
  logic ctrl_rst   = 1'b0;

  always #4.000 dsp_clk = ~dsp_clk;
  initial begin
    #2.0;
    forever #8.000 solver_clk = ~solver_clk;
  end
  initial begin
    #5.3;
    forever #10.000 ctrl_clk = ~ctrl_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors;
  int    checks;
  string case_name = "reset";
  int    case_errors;
  int    cases_passed;
  string failed_cases [$];

  function automatic void error(string message);
    errors++;
    case_errors++;
    if (case_errors <= 10) $display("ERROR %0.1f ns, %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  function automatic void close_case();
    if (case_errors == 0) begin
      cases_passed++;
      $display("PASS case: %s", case_name);
    end else begin
      failed_cases.push_back(case_name);
      $display("FAIL case: %s (%0d errors)", case_name, case_errors);
    end
  endfunction

  function automatic void next_case(string name);
    if (case_name != "reset") close_case();
    case_name   = name;
    case_errors = 0;
  endfunction

  // ==========================================================================
  // Calibration correlators
  // ==========================================================================
  // Each polarization's sums II, QQ, IQ re and IQ im per bin, returned one
  // dsp_clk cycle after the read. An accumulation can be raised on one
  // polarization when the reader reaches a chosen bin.
  longint                     sums [2][BINS][4];
  logic [1:0]                 accumulating = '0;
  logic [1:0]                 read_en;
  logic [BIN_W-1:0]           read_bin;
  logic [1:0]                 read_valid = '0;
  logic [1:0][3:0][ACC_W-1:0] read_sums;

  bit overlap_armed;
  int overlap_polarization;
  int overlap_bin;
  int overlap_fired;
  int accumulate_left;

  always @(posedge dsp_clk) begin
    read_valid <= read_en;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 4; s++) read_sums[p][s] <= ACC_W'(sums[p][read_bin[LOG2_BINS-1:0]][s]);

    if (accumulate_left > 0) begin
      accumulate_left--;
      if (accumulate_left == 0) accumulating <= '0;
    end
    if (overlap_armed && read_en[overlap_polarization] && int'(read_bin) == overlap_bin) begin
      overlap_armed   = 1'b0;
      overlap_fired++;
      accumulate_left = 12;
      accumulating    <= 2'b01 << overlap_polarization;
    end
  end

  // ==========================================================================
  // Window reader and solver
  // ==========================================================================
  logic                    window_request;
  logic [BIN_W-1:0]        window_start_bin;
  logic [BIN_W:0]          window_count;
  logic                    window_polarization;
  logic                    window_ready;
  logic                    window_cancelled;
  logic                    window_valid;
  logic [ACC_W-1:0]        window_data;
  logic [1:0]              window_spectrum;
  logic                    window_last;
  logic                    window_overlap;
  logic                    window_pop;

  calibration_window_reader #(.LOG2_BINS(LOG2_BINS)) u_window_reader (
    .solver_clk          (solver_clk),
    .solver_rst          (solver_rst),
    .window_request      (window_request),
    .window_start_bin    (window_start_bin),
    .window_count        (window_count),
    .window_polarization (window_polarization),
    .window_ready        (window_ready),
    .window_cancelled    (window_cancelled),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_spectrum     (window_spectrum),
    .window_bin          (),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (window_pop),
    .dsp_clk             (dsp_clk),
    .dsp_rst             (dsp_rst),
    .accumulating        (accumulating),
    .read_en             (read_en),
    .read_bin            (read_bin),
    .read_valid          (read_valid),
    .read_sums           (read_sums)
  );

  logic                    cal_point_strobe = 1'b0;
  logic [MESSAGE_BITS-1:0] cal_point        = '0;
  logic                    cal_release;
  logic [8:0]              cal_release_point;
  logic                    cal_release_accept;
  logic                    solver_request;
  logic                    solver_grant;
  logic                    solver_write_valid;
  logic                    solver_write_ready;
  logic                    solver_write_combiner;
  logic                    solver_write_sideband;
  logic [BIN_W-1:0]        solver_write_bin;
  logic [2*COEF_W-1:0]     solver_write_data;
  logic                    solver_done;
  logic [15:0]             solver_set_id;
  logic [31:0]             solver_min_power;
  logic [31:0]             solver_status;

  coefficient_solver #(.LOG2_BINS(LOG2_BINS)) u_solver (
    .solver_clk          (solver_clk),
    .solver_rst          (solver_rst),
    .min_power           (solver_min_power),
    .cal_point_strobe    (cal_point_strobe),
    .cal_point           (cal_point),
    .cal_release         (cal_release),
    .cal_release_point   (cal_release_point),
    .cal_release_accept  (cal_release_accept),
    .window_request      (window_request),
    .window_start_bin    (window_start_bin),
    .window_count        (window_count),
    .window_polarization (window_polarization),
    .window_ready        (window_ready),
    .window_cancelled    (window_cancelled),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_spectrum     (window_spectrum),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (window_pop),
    .bank_request        (solver_request),
    .bank_grant          (solver_grant),
    .write_valid         (solver_write_valid),
    .write_ready         (solver_write_ready),
    .write_combiner      (solver_write_combiner),
    .write_sideband      (solver_write_sideband),
    .write_bin           (solver_write_bin),
    .write_data          (solver_write_data),
    .bank_done           (solver_done),
    .bank_set_id         (solver_set_id),
    .status              (solver_status)
  );

  // Release crossing: busy for a few cycles after each release it takes
  int release_busy;
  logic [8:0] releases [$];

  assign cal_release_accept = release_busy == 0;

  always @(posedge solver_clk) begin
    if (release_busy > 0) release_busy--;
    if (cal_release && cal_release_accept) begin
      releases.push_back(cal_release_point);
      release_busy = 5;
    end
  end

  // ==========================================================================
  // Bank manager, bank state and coefficient RAM port
  // ==========================================================================
  logic                     boundary = 1'b0;
  logic                     dsp_bank_ready;
  logic                     dsp_bank_ready_bank;
  logic [15:0]              dsp_bank_ready_set_id;
  logic                     next_coef_bank;
  logic                     active_bank;
  logic                     swap_pending;
  logic [15:0]              set_id_0;
  logic [15:0]              set_id_1;
  logic                     protocol_error;
  logic [1:0]               coef_wr_en;
  logic [1:0]               coef_rd_en;
  logic                     coef_bank;
  logic [BIN_W-1:0]         coef_bin;
  logic                     coef_sideband;
  logic [2*COEF_W-1:0]      coef_wr_data;
  logic [1:0]               coef_rd_valid = '0;

  coef_bank_state u_bank_state (
    .clk               (dsp_clk),
    .boundary          (boundary),
    .bank_ready        (dsp_bank_ready),
    .bank_ready_bank   (dsp_bank_ready_bank),
    .bank_ready_set_id (dsp_bank_ready_set_id),
    .next_coef_bank    (next_coef_bank),
    .active_bank       (active_bank),
    .swap_pending      (swap_pending),
    .set_id_0          (set_id_0),
    .set_id_1          (set_id_1),
    .active_set_id     (),
    .protocol_error    (protocol_error)
  );

  // The tag bank changes at the boundary and the combiners follow it 32
  // cycles later, the depth of the FFT and combiner in front of them.
  logic        tag_bank = 1'b0;
  logic [31:0] tag_delay = '0;

  always @(posedge dsp_clk) begin
    if (boundary) tag_bank <= next_coef_bank;
    tag_delay <= {tag_delay[30:0], tag_bank};
    if (dsp_bank_ready) check(!protocol_error, "bank-ready dropped by the bank state, ownership rule broken");
  end

  reg_bus_driver host (.clk(ctrl_clk));

  coef_bank_manager #(.LOG2_BINS(LOG2_BINS)) u_manager (
    .solver_clk            (solver_clk),
    .solver_rst            (solver_rst),
    .dsp_rst               (dsp_rst),
    .ref_unlocked          (1'b0),
    .dsp_clk               (dsp_clk),
    .dsp_active_bank       (active_bank),
    .dsp_swap_pending      (swap_pending),
    .dsp_tag_bank          (tag_bank),
    .dsp_set_id_0          (set_id_0),
    .dsp_set_id_1          (set_id_1),
    .dsp_reading_bank      ({2{tag_delay[31]}}),
    .dsp_reading_valid     (2'b11),
    .dsp_bank_ready        (dsp_bank_ready),
    .dsp_bank_ready_bank   (dsp_bank_ready_bank),
    .dsp_bank_ready_set_id (dsp_bank_ready_set_id),
    .coef_wr_en            (coef_wr_en),
    .coef_rd_en            (coef_rd_en),
    .coef_bank             (coef_bank),
    .coef_bin              (coef_bin),
    .coef_sideband         (coef_sideband),
    .coef_wr_data          (coef_wr_data),
    .coef_rd_data          ('0),
    .coef_rd_valid         (coef_rd_valid),
    .solver_request        (solver_request),
    .solver_grant          (solver_grant),
    .solver_grant_bank     (),
    .solver_write_valid    (solver_write_valid),
    .solver_write_ready    (solver_write_ready),
    .solver_write_combiner (solver_write_combiner),
    .solver_write_sideband (solver_write_sideband),
    .solver_write_bin      (solver_write_bin),
    .solver_write_data     (solver_write_data),
    .solver_done           (solver_done),
    .solver_set_id         (solver_set_id),
    .solver_min_power      (solver_min_power),
    .solver_status         (solver_status),
    .ctrl_clk              (ctrl_clk),
    .ctrl_rst              (ctrl_rst),
    .reg_request           (host.request),
    .reg_response          (host.response)
  );

  always @(posedge solver_clk) coef_rd_valid <= coef_rd_en;

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------
  // Solver writes into the coefficient RAMs, bank requests and bank-ready
  // words, counted per sweep
  bit                  written [2][2][BINS];
  int                  bank_writes;
  int                  bank_write_faults;
  logic                write_bank;
  logic [2*COEF_W-1:0] write_value;
  int                  requests_seen;
  int                  readies_seen;
  logic                ready_bank;
  logic [15:0]         ready_set_id;

  always @(posedge solver_clk) begin
    if (coef_wr_en != '0) begin
      int combiner;
      combiner = coef_wr_en[1] ? 1 : 0;
      if (coef_wr_en == 2'b11) bank_write_faults++;
      if (bank_writes == 0) begin
        write_bank  = coef_bank;
        write_value = coef_wr_data;
      end else if (coef_bank != write_bank || coef_wr_data != write_value) begin
        bank_write_faults++;
      end
      written[combiner][coef_sideband][coef_bin[LOG2_BINS-1:0]] = 1'b1;
      bank_writes++;
    end
    if (solver_request) requests_seen++;
  end

  always @(posedge dsp_clk)
    if (dsp_bank_ready) begin
      readies_seen++;
      ready_bank   = dsp_bank_ready_bank;
      ready_set_id = dsp_bank_ready_set_id;
    end

  // ==========================================================================
  // Host register access
  // ==========================================================================
  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    result_t result;
    host.access(1'b0, address, '0, REG_LIMIT, result);
    check(result.answered, $sformatf("read of %04h not answered", address));
    check(!result.failed, $sformatf("read of %04h refused", address));
    value = result.rdata;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value, input bit refused);
    result_t result;
    host.access(1'b1, address, value, REG_LIMIT, result);
    check(result.answered, $sformatf("write of %08h to %04h not answered", value, address));
    if (refused)
      check(result.failed, $sformatf("write of %08h to %04h taken, expected status 2", value, address));
    else
      check(!result.failed, $sformatf("write of %08h to %04h refused, expected it taken", value, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    check(value === expected, $sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // ==========================================================================
  // Bank state as the specification gives it
  // ==========================================================================
  bit          expected_active;
  bit          expected_pending;
  logic [15:0] expected_id [2];
  logic [15:0] next_solver_id = 16'h8001;

  // The bank state word is a few cycles old, so a change is polled for
  task automatic await_bank_state(input string when);
    logic [31:0] state;
    logic [31:0] ids;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      register_read(BANK_STATE, state);
      register_read(SET_IDS, ids);
      if (state[0] == expected_active && state[1] == expected_pending && state[9:8] == 2'd0 &&
          ids == {expected_id[1], expected_id[0]}) return;
    end
    error($sformatf("%s: BANK_STATE %08h SET_IDS %08h, expected active %0d, pending %0d, no owner, IDs %04h %04h",
                    when, state, ids, expected_active, expected_pending, expected_id[1], expected_id[0]));
  endtask

  task automatic pulse_boundary();
    @(negedge dsp_clk);
    boundary = 1'b1;
    @(negedge dsp_clk);
    boundary = 1'b0;
    if (expected_pending) begin
      expected_active  = !expected_active;
      expected_pending = 1'b0;
    end
    repeat (64) @(posedge dsp_clk);
    await_bank_state("after a boundary");
  endtask

  // The host takes the idle bank and finishes it under its own set ID
  task automatic host_load(input logic [15:0] set_id);
    logic [31:0] state;
    int          attempt;
    for (attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      register_read(BANK_STATE, state);
      if (state[11]) break;
    end
    check(state[11], "idle bank never free for the host");
    register_write(CONTROL, 32'd1, 1'b0);
    register_write(LOAD_SET_ID, 32'(set_id), 1'b0);
    register_write(CONTROL, 32'd2, 1'b0);
    expected_pending                    = 1'b1;
    expected_id[int'(!expected_active)] = set_id;
    await_bank_state("after a host bank-ready");
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================
  // Window shapes around the expected bin e, in QQ against the level, the
  // threshold shifted up to the window's scale
  typedef enum {
    TAKEN,          // e at the level
    BELOW,          // e one below the level
    OFF_BIN,        // e + 1 at the level, e at half
    TIE_ABOVE,      // e and e + 1 at the level
    TIE_BELOW,      // e - 1 and e at the level
    NOT_POSITIVE,   // every QQ negative, e the largest
    OFF_AND_BELOW   // e + 2 one below the level
  } shape_t;

  shape_t plan [2][POINTS][2];
  bit     sweep_parity;

  function automatic void plan_all(shape_t shape);
    foreach (plan[tone, index, polarization]) plan[tone][index][polarization] = shape;
  endfunction

  function automatic void load_window(int polarization, int bin, shape_t shape, longint level);
    for (int offset = -2; offset <= 2; offset++) begin
      longint qq;
      case (shape)
        TAKEN:         qq = offset == 0 ? level : level / 2;
        BELOW:         qq = offset == 0 ? level - 1 : level / 2;
        OFF_BIN:       qq = offset == 1 ? level : level / 2;
        TIE_ABOVE:     qq = offset == 0 || offset == 1 ? level : level / 2;
        TIE_BELOW:     qq = offset == -1 || offset == 0 ? level : level / 2;
        NOT_POSITIVE:  qq = offset == 0 ? -1 : -level;
        OFF_AND_BELOW: qq = offset == 2 ? level - 1 : level / 4;
        default:       qq = 0;
      endcase
      sums[polarization][bin + offset] = '{level, qq, -(qq >>> 1), 0};
    end
  endfunction

  // Point acceptance by the Spectrometer Specification, section 6.3, steps 1
  // to 3, over the sums just loaded: bit 0 below the minimum power, bit 1 off
  // its bin
  function automatic logic [1:0] refusal(int polarization, int bin, longint threshold);
    int     start;
    int     peak;
    longint power;
    start = bin - 2 < 0 ? 0 : (bin - 2 > BINS - 5 ? BINS - 5 : bin - 2);
    peak  = start;
    for (int b = start + 1; b < start + 5; b++)
      if (sums[polarization][b][1] > sums[polarization][peak][1]) peak = b;
    power = sums[polarization][peak][1];
    return {peak != bin, !(power > 0 && (power >>> POWER_SHIFT) >= threshold)};
  endfunction

  function automatic logic [MESSAGE_BITS-1:0] point_message(int index, bit tone, bit first, bit last, bit parity,
                                                            int bin, int frames);
    logic [MESSAGE_BITS-1:0] message;
    message        = '0;
    message[6:0]   = 7'(index);
    message[7]     = tone;
    message[8]     = first;
    message[9]     = last;
    message[10]    = parity;
    message[21:12] = 10'(bin);
    message[37:22] = 16'(frames);
    return message;
  endfunction

  // SOLVER_STATUS fields kept by the testbench through a sweep
  int       expected_count;
  bit [1:0] expected_reason;
  int       expected_index;
  bit       expected_tone;
  bit       expected_polarization;
  bit       expected_overlap;
  bit [1:0] expected_outcome;

  function automatic logic [31:0] status_word(bit in_progress, bit writing);
    return {2'd0, expected_outcome, 2'd0, writing, in_progress, 2'd0, expected_overlap, expected_polarization,
            expected_tone, 7'(expected_index), expected_reason, 10'(expected_count)};
  endfunction

  // One sweep of POINTS points per sideband, two windows a point, with the
  // windows of plan. The threshold is MIN_POWER as it stands times frames.
  // overlap_at names the point, as tone * POINTS + index, and the
  // polarization whose window meets an accumulation, or -1 for none.
  // later_min_power, when not zero, is written once the first point is taken.
  task automatic run_sweep(input int frames, input int overlap_at, input int overlap_on,
                           input logic [31:0] later_min_power);
    logic [31:0] min_power;
    logic [31:0] status;
    longint      threshold;
    longint      level;
    bit          refused_sweep;
    int          attempt;

    register_read(MIN_POWER, min_power);
    threshold    = longint'(min_power) * longint'(frames);
    level        = threshold <<< POWER_SHIFT;
    sweep_parity = !sweep_parity;

    foreach (written[c, s, b]) written[c][s][b] = 1'b0;
    bank_writes       = 0;
    bank_write_faults = 0;
    requests_seen     = 0;
    readies_seen      = 0;
    overlap_fired     = 0;

    expected_count        = 0;
    expected_reason       = '0;
    expected_index        = 0;
    expected_tone         = 1'b0;
    expected_polarization = 1'b0;
    expected_overlap      = 1'b0;

    for (int tone = 0; tone < 2; tone++)
      for (int index = 0; index < POINTS; index++) begin
        int  bin;
        bit  first;
        bit  last;
        logic [MESSAGE_BITS-1:0] message;
        logic [8:0]              point;

        bin   = TONE_BIN[tone][index];
        first = tone == 0 && index == 0;
        last  = tone == 1 && index == POINTS - 1;
        for (int polarization = 0; polarization < 2; polarization++) begin
          logic [1:0] reason;
          load_window(polarization, bin, plan[tone][index][polarization], level);
          reason = refusal(polarization, bin, threshold);
          if (reason != '0) begin
            if (expected_count == 0) begin
              expected_reason       = reason;
              expected_index        = index;
              expected_tone         = tone[0];
              expected_polarization = polarization[0];
            end
            expected_count++;
          end
        end
        if (overlap_at == tone * POINTS + index) begin
          overlap_polarization = overlap_on;
          overlap_bin          = bin;
          overlap_armed        = 1'b1;
          expected_overlap     = 1'b1;
        end

        // Point message, one solver_clk cycle, then its release
        message = point_message(index, tone[0], first, last, sweep_parity, bin, frames);
        @(negedge solver_clk);
        cal_point        = message;
        cal_point_strobe = 1'b1;
        @(negedge solver_clk);
        cal_point_strobe = 1'b0;
        for (attempt = 0; attempt < POINT_LIMIT && releases.size() == 0; attempt++) @(posedge solver_clk);
        if (releases.size() == 0) begin
          error($sformatf("no release of point %0d of sideband %0d", index, tone));
          return;
        end
        point = releases.pop_front();
        check(point == {sweep_parity, tone[0], 7'(index)},
              $sformatf("release %03h for point %0d of sideband %0d, parity %0d", point, index, tone, sweep_parity));
        repeat (8) @(posedge solver_clk);
        check(releases.size() == 0, "more than one release for one point");
        check(overlap_armed == 1'b0, "the planned accumulation was never raised");

        // The count and first refused point so far, with the last sweep's
        // outcome until this one ends
        if (!last) begin
          register_read(SOLVER_STATUS, status);
          check(status == status_word(1'b1, 1'b0),
                $sformatf("SOLVER_STATUS %08h after point %0d of sideband %0d, expected %08h", status, index, tone,
                          status_word(1'b1, 1'b0)));
        end
        if (first && later_min_power != 0) register_write(MIN_POWER, later_min_power, 1'b0);
      end

    check(overlap_fired == (overlap_at >= 0 ? 1 : 0),
          $sformatf("%0d accumulations raised during window reads", overlap_fired));

    // Sweep end: bits 24 and 25 clear once the figures are final
    refused_sweep    = expected_count != 0 || expected_overlap;
    expected_outcome = refused_sweep ? 2'd2 : 2'd1;
    for (attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      register_read(SOLVER_STATUS, status);
      if (status[25:24] == 2'b00) break;
    end
    check(status == status_word(1'b0, 1'b0),
          $sformatf("SOLVER_STATUS %08h at the end of the sweep, expected %08h", status, status_word(1'b0, 1'b0)));

    $display("  sweep at M = %0d, threshold %0d: SOLVER_STATUS %08h, %0d coefficient writes, %0d bank-ready words",
             frames, threshold, status, bank_writes, readies_seen);

    if (refused_sweep) begin
      check(requests_seen == 0, $sformatf("refused sweep asked for the idle bank in %0d cycles", requests_seen));
      check(bank_writes == 0, $sformatf("refused sweep wrote %0d coefficients", bank_writes));
      check(readies_seen == 0, "refused sweep raised bank-ready");
      await_bank_state("after a refused sweep");
    end else begin
      int missing;
      missing = 0;
      foreach (written[c, s, b]) if (!written[c][s][b]) missing++;
      check(missing == 0, $sformatf("%0d coefficients of the bank never written", missing));
      check(bank_write_faults == 0 && write_bank == !expected_active,
            $sformatf("bank writes to bank %0d or of differing values, expected the idle bank %0d",
                      write_bank, !expected_active));
      check(write_value[16:0] == '0 && write_value[33:17] >= 17'd16383 && write_value[33:17] <= 17'd16385,
            $sformatf("coefficient %09h written, expected 0.5 (16,384 +- 1) and zero imaginary", write_value));
      check(readies_seen == 1 && ready_bank == !expected_active && ready_set_id == next_solver_id,
            $sformatf("%0d bank-ready words, last for bank %0d with set %04h, expected one for bank %0d with %04h",
                      readies_seen, ready_bank, ready_set_id, !expected_active, next_solver_id));
      expected_pending                    = 1'b1;
      expected_id[int'(!expected_active)] = next_solver_id;
      next_solver_id++;
      await_bank_state("after a written sweep");
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    #0.5;
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    ctrl_rst   = 1'b1;
    #200;
    dsp_rst    = 1'b0;
    solver_rst = 1'b0;
    ctrl_rst   = 1'b0;
    #500;

    expected_active  = 1'b0;
    expected_pending = 1'b0;
    expected_id      = '{16'h0000, 16'h0000};

    // ------------------------------------------------------------------------
    next_case("MIN_POWER and status at power-up");
    expect_register(MIN_POWER, 32'd8, "MIN_POWER");
    expect_register(SOLVER_STATUS, 32'd0, "SOLVER_STATUS");
    await_bank_state("at power-up");

    next_case("MIN_POWER write of 0 refused");
    register_write(MIN_POWER, 32'd0, 1'b1);
    expect_register(MIN_POWER, 32'd8, "MIN_POWER after a refused 0");
    register_write(MIN_POWER, 32'd1, 1'b0);
    expect_register(MIN_POWER, 32'd1, "MIN_POWER");
    register_write(MIN_POWER, 32'd0, 1'b1);
    expect_register(MIN_POWER, 32'd1, "MIN_POWER after a refused 0");
    register_write(MIN_POWER, 32'hFFFF_FFFF, 1'b0);
    expect_register(MIN_POWER, 32'hFFFF_FFFF, "MIN_POWER");
    register_write(MIN_POWER, 32'd8, 1'b0);

    // ------------------------------------------------------------------------
    // The threshold scales with M. Every window of a taken sweep peaks
    // exactly at MIN_POWER x M after the shift, and one window of the
    // refused sweep one count of QQ below it.
    next_case("M = 1, peaks at the threshold taken");
    plan_all(TAKEN);
    run_sweep(1, -1, 0, 32'd9);
    pulse_boundary();

    next_case("M = 1, one peak below the threshold refused");
    register_write(MIN_POWER, 32'd8, 1'b0);
    plan_all(TAKEN);
    plan[0][1][0] = BELOW;
    run_sweep(1, -1, 0, 32'd0);

    next_case("M = 65,535, peaks at the threshold taken");
    plan_all(TAKEN);
    run_sweep(65_535, -1, 0, 32'd0);
    pulse_boundary();

    next_case("M = 65,535, last window below the threshold refused");
    plan_all(TAKEN);
    plan[1][POINTS-1][1] = BELOW;
    run_sweep(65_535, -1, 0, 32'd0);

    next_case("threshold above 32 bits taken");
    register_write(MIN_POWER, 32'h0100_0001, 1'b0);
    plan_all(TAKEN);
    run_sweep(4_097, -1, 0, 32'd0);
    pulse_boundary();

    next_case("threshold above 32 bits, one peak below refused");
    plan_all(TAKEN);
    plan[1][0][0] = BELOW;
    run_sweep(4_097, -1, 0, 32'd0);
    register_write(MIN_POWER, 32'd8, 1'b0);

    // ------------------------------------------------------------------------
    next_case("peaks off their bin refused");
    plan_all(TAKEN);
    plan[0][0][0] = TIE_ABOVE;
    plan[0][1][0] = OFF_BIN;
    plan[1][0][1] = TIE_BELOW;
    plan[1][1][0] = NOT_POSITIVE;
    run_sweep(16, -1, 0, 32'd0);

    next_case("tie below the expected bin refused");
    plan_all(TAKEN);
    plan[1][0][1] = TIE_BELOW;
    run_sweep(16, -1, 0, 32'd0);

    next_case("peak not positive refused");
    plan_all(TAKEN);
    plan[0][0][1] = NOT_POSITIVE;
    run_sweep(16, -1, 0, 32'd0);

    next_case("peak off its bin and below the threshold");
    plan_all(TAKEN);
    plan[0][0][0] = OFF_AND_BELOW;
    plan[0][0][1] = BELOW;
    run_sweep(16, -1, 0, 32'd0);

    // ------------------------------------------------------------------------
    // A window read during an accumulation refuses the sweep at its last
    // point. The idle bank first holds a host set with its swap pending,
    // which must commit unchanged at the next boundary.
    next_case("window read during an accumulation, host set pending");
    host_load(16'h0123);
    plan_all(TAKEN);
    run_sweep(16, 1, 0, 32'd0);
    pulse_boundary();

    next_case("window read during an accumulation, idle bank free");
    repeat (100) @(posedge dsp_clk);
    plan_all(TAKEN);
    run_sweep(16, 2 * POINTS - 1, 1, 32'd0);
    pulse_boundary();

    // ------------------------------------------------------------------------
    next_case("refused sweep keeps the set, the next sweep swaps");
    plan_all(TAKEN);
    plan[0][0][0] = BELOW;
    run_sweep(16, -1, 0, 32'd0);
    pulse_boundary();
    plan_all(TAKEN);
    run_sweep(16, -1, 0, 32'd0);
    pulse_boundary();

    // ------------------------------------------------------------------------
    next_case("solver reset clears SOLVER_STATUS and keeps MIN_POWER");
    register_write(MIN_POWER, 32'd77, 1'b0);
    plan_all(TAKEN);
    plan[1][1][1] = OFF_BIN;
    run_sweep(16, -1, 0, 32'd0);
    @(negedge solver_clk);
    solver_rst = 1'b1;
    repeat (4) @(negedge solver_clk);
    solver_rst = 1'b0;
    repeat (40) @(posedge solver_clk);
    expect_register(SOLVER_STATUS, 32'd0, "SOLVER_STATUS after a solver reset");
    expect_register(MIN_POWER, 32'd77, "MIN_POWER after a solver reset");
    expected_outcome = 2'd0;
    plan_all(TAKEN);
    run_sweep(1, -1, 0, 32'd0);
    pulse_boundary();

    close_case();
    if (errors != 0) begin
      foreach (failed_cases[i]) $display("ERROR failed case: %s", failed_cases[i]);
      $display("FAIL solver_points: %0d of %0d cases failed, %0d errors in %0d checks", failed_cases.size(),
               cases_passed + failed_cases.size(), errors, checks);
      $fatal(1, "solver point testbench failed");
    end
    $display("PASS solver_points: %0d cases, %0d checks, %0.0f us simulated", cases_passed, checks,
             $realtime / 1000.0);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL solver_points: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "solver point testbench timed out");
  end

endmodule
