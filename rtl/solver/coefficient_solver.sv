// ============================================================================
// coefficient_solver.sv : calibration points, complex divide and interpolation
// ============================================================================

module coefficient_solver
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS     = 10,
  localparam int MESSAGE_BITS = 28 + BIN_W
) (
  input  logic                      solver_clk,
  input  logic                      solver_rst,

  input  logic [31:0]               min_power,

  input  logic                      cal_point_strobe,
  input  logic [MESSAGE_BITS-1:0]   cal_point,
  output logic                      cal_release,
  output logic [8:0]                cal_release_point,
  input  logic                      cal_release_accept,

  output logic                      window_request,
  output logic [BIN_W-1:0]          window_start_bin,
  output logic [BIN_W:0]            window_count,
  output logic                      window_polarization,
  input  logic                      window_ready,
  input  logic                      window_cancelled,
  input  logic                      window_valid,
  input  logic [ACC_W-1:0]          window_data,
  input  logic [1:0]                window_spectrum,
  input  logic                      window_last,
  input  logic                      window_overlap,
  output logic                      window_pop,

  output logic                      bank_request,
  input  logic                      bank_grant,
  output logic                      write_valid,
  input  logic                      write_ready,
  output logic                      write_combiner,
  output logic                      write_sideband,
  output logic [BIN_W-1:0]          write_bin,
  output logic [2*COEF_W-1:0]       write_data,
  output logic                      bank_done,
  output logic [15:0]               bank_set_id,

  output logic [31:0]               status
);

  localparam int                 BINS         = 1 << LOG2_BINS;
  localparam int                 WINDOW_BINS  = 5;
  localparam logic [BIN_W-1:0]   START_LIMIT  = BIN_W'(BINS - WINDOW_BINS);

  // SOLVER_STATUS outcome of the last sweep that ended
  localparam logic [1:0] OUTCOME_WRITTEN = 2'd1;
  localparam logic [1:0] OUTCOME_REFUSED = 2'd2;
  localparam logic [1:0] OUTCOME_ENDED   = 2'd3;

  if (LOG2_BINS < 3 || LOG2_BINS > BIN_W) begin : g_size_check
    $error("LOG2_BINS must be 3..10");
  end

  // --------------------------------------------------------------------------
  // Point messages
  // --------------------------------------------------------------------------
  // cal_point: [6:0] index, [7] tone sideband, [8] first, [9] last,
  // [10] sweep parity, [11] abort, [21:12] expected bin, [37:22] frames
  // accumulated per point. Point messages wait in one register while a
  // point or an interpolation is in progress, because the sequencer sends
  // the next point only after its release.
  logic                  message_abort;
  logic                  message_parity;
  logic                  pending_valid;
  logic [BIN_W+26:0]     pending;
  logic                  take;

  assign message_abort  = cal_point[11];
  assign message_parity = cal_point[10];

  typedef enum logic [3:0] {
    IDLE, CHECK, PLACE, REQUEST, RECEIVE, SCAN, NORMALIZE, DIVIDE, STORE, RELEASE, BANK, DONE
  } state_t;

  state_t state;

  // A strobe never meets a take in the same cycle, so an abort always
  // finds the point it cancels either pending or taken.
  assign take = state == IDLE && pending_valid && !cal_point_strobe;

  // --------------------------------------------------------------------------
  // Working point and sweep
  // --------------------------------------------------------------------------
  logic [6:0]         work_index;
  logic [BIN_W-1:0]   work_bin;
  logic [15:0]        work_frames;
  logic               work_tone;
  logic               work_first;
  logic               work_last;
  logic               work_parity;
  logic               killed;

  logic               sweep_live;
  logic               sweep_parity;
  logic               point_tone;
  logic [6:0]         point_index;
  logic [7:0]         usb_points;
  logic [7:0]         points;
  logic [17:0]        expected;
  logic [31:0]        min_power_held;
  logic [47:0]        threshold;
  logic [4:0]         threshold_steps;
  logic               polarization;
  logic [9:0]         refused_count;
  logic [1:0]         first_reason;
  logic [6:0]         first_index;
  logic               first_tone;
  logic               first_polarization;
  logic [1:0]         outcome;
  logic               fault_overlap;
  logic               interpolating;
  logic signed [16:0] coef_re;
  logic signed [16:0] coef_im;

  logic               in_sweep;
  logic               next_same;
  logic               next_side;
  logic               new_sweep;
  logic               final_point;
  logic               coef_sideband;

  assign in_sweep      = sweep_live && work_parity == sweep_parity;
  assign next_same     = in_sweep && work_tone == point_tone && work_index == point_index + 1'b1;
  assign next_side     = in_sweep && work_tone && !point_tone && work_index == '0;
  assign new_sweep     = work_first && work_index == '0;
  assign final_point   = work_last && !killed && sweep_live && work_tone &&
                         usb_points != '0 && 8'(work_index) + 8'd1 == usb_points;
  assign coef_sideband = !point_tone;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic               window_clear;
  logic               normalize;
  logic [2:0]         peak_offset;
  logic               power_valid;
  logic               normalized;
  logic [16:0]        mantissa;
  logic signed [17:0] numerator_re;
  logic signed [17:0] numerator_im;
  logic signed [7:0]  shift;

  assign window_request = state == REQUEST;
  assign window_count   = (BIN_W + 1)'(WINDOW_BINS);
  assign window_pop     = state == RECEIVE && window_valid;
  assign window_clear   = state == REQUEST;
  assign normalize      = state == SCAN;

  assign window_polarization = polarization;

  solver_window #(.LOG2_BINS(LOG2_BINS)) u_window (
    .clk           (solver_clk),
    .rst           (solver_rst),
    .clear         (window_clear),
    .word_valid    (window_pop),
    .word_data     (window_data),
    .word_spectrum (window_spectrum),
    .normalize     (normalize),
    .threshold     (threshold),
    .peak_offset   (peak_offset),
    .power_valid   (power_valid),
    .normalized    (normalized),
    .mantissa      (mantissa),
    .numerator_re  (numerator_re),
    .numerator_im  (numerator_im),
    .shift         (shift)
  );

  // --------------------------------------------------------------------------
  // Divide unit, shared by points and segment steps
  // --------------------------------------------------------------------------
  logic               divide_start;
  logic               step_start;
  logic [9:0]         step_length;
  logic               divide_done;
  logic [26:0]        step;
  logic signed [16:0] quotient_re;
  logic signed [16:0] quotient_im;

  logic refused;

  assign divide_start = state == NORMALIZE && normalized && !refused;

  solver_divide u_divide (
    .clk            (solver_clk),
    .rst            (solver_rst),
    .start          (divide_start || step_start),
    .step_mode      (step_start),
    .mantissa       (mantissa),
    .numerator_re   (numerator_re),
    .numerator_im   (numerator_im),
    .shift          (shift),
    .length         (step_length),
    .done           (divide_done),
    .step           (step),
    .coefficient_re (quotient_re),
    .coefficient_im (quotient_im)
  );

  // --------------------------------------------------------------------------
  // Point store
  // --------------------------------------------------------------------------
  logic        store_write;
  logic [8:0]  store_write_address;
  logic [71:0] store_word;
  logic        store_read;
  logic [8:0]  store_read_address;
  // bits 71:44 hold the valid bit and zeros, which interpolation does not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] store_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  point_bin;
  logic [1:0]  reason;

  // Refusal: peak below the minimum power (bit 0) or off the table's bin (bit 1)
  assign point_bin           = window_start_bin + BIN_W'(peak_offset);
  assign reason              = {point_bin != work_bin, !power_valid};
  assign refused             = reason != '0;
  assign store_write         = state == STORE;
  assign store_write_address = {polarization, coef_sideband, point_index};
  assign store_word          = {27'd0, !refused, point_bin, coef_re, coef_im};

  solver_point_store u_store (
    .clk           (solver_clk),
    .write         (store_write),
    .write_address (store_write_address),
    .write_data    (store_word),
    .read          (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Interpolation into the idle bank
  // --------------------------------------------------------------------------
  logic interpolate_start;
  logic interpolate_cancel;
  logic interpolate_done;

  assign interpolate_start  = state == BANK && !interpolating && bank_grant;
  assign interpolate_cancel = state == BANK && interpolating && !bank_grant;

  solver_interpolate #(.LOG2_BINS(LOG2_BINS)) u_interpolate (
    .clk            (solver_clk),
    .rst            (solver_rst),
    .start          (interpolate_start),
    .cancel         (interpolate_cancel),
    .points         (points),
    .done           (interpolate_done),
    .store_read     (store_read),
    .store_address  (store_read_address),
    .store_data     (store_read_data[43:0]),
    .step_start     (step_start),
    .step_length    (step_length),
    .step_done      (divide_done),
    .step           (step),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_combiner (write_combiner),
    .write_sideband (write_sideband),
    .write_bin      (write_bin),
    .write_data     (write_data)
  );

  // --------------------------------------------------------------------------
  // Set ID
  // --------------------------------------------------------------------------
  // Solver sets carry bit 15 and a count of finished sets. Only power-up
  // sets the count, so an ID is not given out twice after a reset.
  logic [14:0] set_count = 15'd1;

  assign bank_request = state == BANK || state == DONE;
  assign bank_done    = state == DONE && bank_grant;
  assign bank_set_id  = {1'b1, set_count};

  always_ff @(posedge solver_clk)
    if (bank_done) set_count <= set_count + 1'b1;

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  assign cal_release       = state == RELEASE && !killed;
  assign cal_release_point = {work_parity, work_tone, work_index};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [17:0] start_low;

  assign start_low = expected - 18'd2;

  always_ff @(posedge solver_clk or posedge solver_rst)
    if (solver_rst) begin
      state            <= IDLE;
      pending_valid    <= 1'b0;
      pending          <= '0;
      killed           <= 1'b0;
      sweep_live       <= 1'b0;
      sweep_parity     <= 1'b0;
      point_tone       <= 1'b0;
      point_index      <= '0;
      usb_points       <= '0;
      points           <= '0;
      polarization     <= 1'b0;
      refused_count    <= '0;
      first_reason     <= '0;
      first_index      <= '0;
      first_tone       <= 1'b0;
      first_polarization <= 1'b0;
      outcome          <= '0;
      fault_overlap    <= 1'b0;
      interpolating    <= 1'b0;
      expected         <= '0;
      min_power_held   <= '0;
      window_start_bin <= '0;
      coef_re          <= '0;
      coef_im          <= '0;
      threshold        <= '0;
      threshold_steps  <= '0;
      {work_frames, work_bin, work_parity, work_last, work_first, work_tone, work_index} <= '0;
    end else begin
      if (take) begin
        pending_valid <= 1'b0;
        killed        <= 1'b0;
        {work_frames, work_bin, work_parity, work_last, work_first, work_tone, work_index} <= pending;
      end

      // Power threshold, MIN_POWER times the frames per point, one bit of
      // the frame count a cycle from the top
      if (threshold_steps != '0) begin
        threshold       <= {threshold[46:0], 1'b0} + (work_frames[15] ? 48'(min_power_held) : 48'd0);
        work_frames     <= {work_frames[14:0], 1'b0};
        threshold_steps <= threshold_steps - 1'b1;
      end

      case (state)
        IDLE:
          if (take) state <= CHECK;

        // Sequence check
        // A sweep runs USB points 0..K-1, then LSB points 0..K-1. A point
        // out of that order ends the sweep, and is still released so that
        // the sequencer can go on. The expected bin comes with each point,
        // checked against its neighbours by the sequencer at the start.
        CHECK: begin
          point_tone  <= work_tone;
          point_index <= work_index;
          expected    <= 18'(work_bin);
          if (new_sweep) begin
            sweep_live         <= 1'b1;
            sweep_parity       <= work_parity;
            usb_points         <= '0;
            refused_count      <= '0;
            first_reason       <= '0;
            first_index        <= '0;
            first_tone         <= 1'b0;
            first_polarization <= 1'b0;
            fault_overlap      <= 1'b0;
            min_power_held     <= min_power;
            threshold          <= '0;
            threshold_steps    <= 5'd16;
            state              <= PLACE;
          end else if (next_side) begin
            usb_points <= 8'(point_index) + 8'd1;
            state      <= PLACE;
          end else if (next_same) begin
            state <= PLACE;
          end else begin
            if (sweep_live) outcome <= OUTCOME_ENDED;
            sweep_live <= 1'b0;
            state      <= RELEASE;
          end
        end

        // Window start, clamped to 0..B-5, once the threshold is ready
        PLACE: begin
          polarization <= 1'b0;
          if (expected < 18'd2)                  window_start_bin <= '0;
          else if (start_low > 18'(START_LIMIT)) window_start_bin <= START_LIMIT;
          else                                   window_start_bin <= BIN_W'(start_low);
          if (threshold_steps == '0) state <= REQUEST;
        end

        REQUEST:
          if (window_ready) state <= RECEIVE;

        RECEIVE:
          if (window_cancelled) begin
            if (sweep_live) outcome <= OUTCOME_ENDED;
            sweep_live <= 1'b0;
            state      <= IDLE;
          end else if (window_pop) begin
            if (window_overlap) fault_overlap <= 1'b1;
            if (window_last)    state <= SCAN;
          end

        SCAN:
          state <= NORMALIZE;

        // A refused point is stored invalid with a zero coefficient
        NORMALIZE:
          if (normalized) begin
            if (refused) {coef_re, coef_im} <= '0;
            state <= refused ? STORE : DIVIDE;
          end

        DIVIDE:
          if (divide_done) begin
            coef_re <= quotient_re;
            coef_im <= quotient_im;
            state   <= STORE;
          end

        STORE: begin
          if (refused) begin
            refused_count <= refused_count + 1'b1;
            if (refused_count == '0) begin
              first_reason       <= reason;
              first_index        <= point_index;
              first_tone         <= point_tone;
              first_polarization <= polarization;
            end
          end
          if (!polarization) begin
            polarization <= 1'b1;
            state        <= REQUEST;
          end else begin
            state <= RELEASE;
          end
        end

        // A sweep with a refused point, or with a window read during an
        // accumulation, ends here and never takes the idle bank
        RELEASE:
          if (killed || cal_release_accept) begin
            if (killed) sweep_live <= 1'b0;
            if (final_point) begin
              points     <= usb_points;
              sweep_live <= 1'b0;
              if (refused_count != '0 || fault_overlap) begin
                outcome <= OUTCOME_REFUSED;
                state   <= IDLE;
              end else begin
                state <= BANK;
              end
            end else begin
              if (work_last && sweep_live) outcome <= OUTCOME_ENDED;
              if (work_last) sweep_live <= 1'b0;
              state <= IDLE;
            end
          end

        // A withdrawn grant discards what was written, and the whole bank
        // is written again once the manager grants the idle bank anew.
        BANK:
          if (interpolate_start) begin
            interpolating <= 1'b1;
          end else if (interpolate_cancel) begin
            interpolating <= 1'b0;
          end else if (interpolate_done) begin
            interpolating <= 1'b0;
            state         <= DONE;
          end

        DONE:
          if (bank_grant) begin
            outcome <= OUTCOME_WRITTEN;
            state   <= IDLE;
          end else begin
            state <= BANK;
          end

        default:
          state <= IDLE;
      endcase

      // Messages
      if (cal_point_strobe) begin
        if (!message_abort) begin
          pending_valid <= 1'b1;
          pending       <= {cal_point[MESSAGE_BITS-1:12], cal_point[10:0]};
        end else begin
          if (pending[10] == message_parity)                  pending_valid <= 1'b0;
          if (state != IDLE && work_parity == message_parity) killed        <= 1'b1;
          if (sweep_parity == message_parity)                 sweep_live    <= 1'b0;
          if (sweep_parity == message_parity && sweep_live)   outcome       <= OUTCOME_ENDED;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign status = {2'd0, outcome, 2'd0, bank_request, sweep_live, 2'd0, fault_overlap, first_polarization,
                   first_tone, first_index, first_reason, refused_count};

endmodule
