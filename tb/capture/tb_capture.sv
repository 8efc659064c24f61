// ============================================================================
// tb_capture.sv : capture, lane alignment and placement of four inputs
// ============================================================================

module tb_capture;
  localparam int INPUTS  = 4;
  localparam int MODULUS = 4000;

  // Board offsets in samples and marker edge positions in taps, per input
  localparam int OFFSET   [INPUTS] = '{0, 1, -1, 0};
  localparam int POSITION [INPUTS] = '{60, 140, 40, 130};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // dsp_clk runs at half the DCO rate with an unknown phase, which a
  // testbench step can move while the DSP domain is in reset.
  logic ctrl_clk  = 1'b0;
  logic dsp_clk   = 1'b0;
  real  dsp_nudge = 0.0;
  real  dsp_phase = 0.0;
  bit   dsp_stop  = 1'b0;

  initial begin
    #3.3;
    forever #10.0 ctrl_clk = ~ctrl_clk;
  end

  initial begin
    #1.7;
    forever begin
      #4.0;
      if (!dsp_stop) dsp_clk = ~dsp_clk;
      if (!dsp_clk && dsp_nudge != 0.0) begin
        #(dsp_nudge);
        dsp_nudge = 0.0;
      end
    end
  end

  // Resets rise just after time zero, so that every asynchronous reset takes
  // effect before the first clock edge
  logic              ctrl_rst      = 1'b0;
  logic              power_rst     = 1'b0;
  logic              dsp_rst       = 1'b0;
  logic [INPUTS-1:0] capture_reset = '0;
  logic              pps           = 1'b0;

  initial begin
    #0.5;
    ctrl_rst  = 1'b1;
    power_rst = 1'b1;
    dsp_rst   = 1'b1;
  end

  // --------------------------------------------------------------------------
  // ADCs, I/O cells and the device under test
  // --------------------------------------------------------------------------
  logic [INPUTS-1:0] adc_dco;
  logic [5:0]        adc_data [INPUTS];
  logic [INPUTS-1:0] adc_mark;
  logic [INPUTS-1:0] cap_clk;
  logic [INPUTS-1:0] gear_reset;
  logic [INPUTS-1:0] align_word;
  logic [INPUTS-1:0] delay_load_n;
  logic [INPUTS-1:0] delay_move;
  logic [INPUTS-1:0] delay_direction;
  logic [INPUTS-1:0] delay_cflag;
  logic [23:0]       data_bits [INPUTS];
  logic [3:0]        mark_bits [INPUTS];

  adc_model #(.SKEW(0.0), .OFFSET(OFFSET[0]), .POSITION(POSITION[0])) u_adc0 (
    .dco(adc_dco[0]), .data(adc_data[0]), .mark(adc_mark[0]));
  adc_model #(.SKEW(0.9), .OFFSET(OFFSET[1]), .POSITION(POSITION[1])) u_adc1 (
    .dco(adc_dco[1]), .data(adc_data[1]), .mark(adc_mark[1]));
  adc_model #(.SKEW(2.3), .OFFSET(OFFSET[2]), .POSITION(POSITION[2])) u_adc2 (
    .dco(adc_dco[2]), .data(adc_data[2]), .mark(adc_mark[2]));
  adc_model #(.SKEW(3.4), .OFFSET(OFFSET[3]), .POSITION(POSITION[3])) u_adc3 (
    .dco(adc_dco[3]), .data(adc_data[3]), .mark(adc_mark[3]));

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    adc_io u_io (
      .adc_dco         (adc_dco[i]),
      .adc_data        (adc_data[i]),
      .adc_mark        (adc_mark[i]),
      .gear_reset      (gear_reset[i]),
      .align_word      (align_word[i]),
      .delay_load_n    (delay_load_n[i]),
      .delay_move      (delay_move[i]),
      .delay_direction (delay_direction[i]),
      .delay_cflag     (delay_cflag[i]),
      .cap_clk         (cap_clk[i]),
      .data_bits       (data_bits[i]),
      .mark_bits       (mark_bits[i])
    );
  end

  logic [11:0]       sample_even [INPUTS];
  logic [11:0]       sample_odd  [INPUTS];
  logic [INPUTS-1:0] sample_valid;
  logic [INPUTS-1:0] sample_outside;
  logic [4:0]        sample_phase;
  logic [INPUTS-1:0] alignment_lost;
  logic [INPUTS-1:0] placement_refused;
  logic [7:0]        input_delay [INPUTS];
  reg_bus_driver     bus (.clk(ctrl_clk));

  capture_unit #(
    .INPUTS        (INPUTS),
    .LOG2_PPS_WAIT (14)
  ) u_dut (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .power_rst         (power_rst),
    .dsp_clk           (dsp_clk),
    .dsp_rst           (dsp_rst),
    .capture_reset     (capture_reset),
    .cap_clk           (cap_clk),
    .gear_reset        (gear_reset),
    .align_word        (align_word),
    .delay_load_n      (delay_load_n),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .delay_cflag       (delay_cflag),
    .data_bits         (data_bits),
    .mark_bits         (mark_bits),
    .pps               (pps),
    .sample_even       (sample_even),
    .sample_odd        (sample_odd),
    .sample_valid      (sample_valid),
    .sample_outside    (sample_outside),
    .sample_phase      (sample_phase),
    .alignment_lost    (alignment_lost),
    .placement_refused (placement_refused),
    .input_delay       (input_delay),
    .reg_request       (bus.request),
    .reg_response      (bus.response)
  );

  // CLKDIVF start phase of each input, taken at the next gearing reset
  task automatic set_start_phase(int i, int phase);
    unique case (i)
      0: g_input[0].u_io.word_divider.start_phase = phase;
      1: g_input[1].u_io.word_divider.start_phase = phase;
      2: g_input[2].u_io.word_divider.start_phase = phase;
      3: g_input[3].u_io.word_divider.start_phase = phase;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors;
  int    checks;
  int    cases;
  int    cycle;
  string case_name = "power-up";
  string step_name = "";
  int    case_errors;
  string failed_cases [$];

  // The first errors of every case are shown, so that each failing case
  // appears in the log however many cycles the one before it spoiled
  function automatic void error(string message);
    errors++;
    case_errors++;
    if (case_errors <= 8)
      $display("ERROR dsp cycle %0d (%0.1f ns), %s%s: %s", cycle, $realtime, case_name, step_name, message);
  endfunction

  function automatic void next_case(string name);
    if (case_errors != 0) failed_cases.push_back($sformatf("%s (%0d errors)", case_name, case_errors));
    case_name   = name;
    case_errors = 0;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  function automatic int wrap(int value, int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  // ==========================================================================
  // Aligned sample monitor
  // ==========================================================================
  // Every valid sample pair must be x[n], x[n+1] of its own input, follow
  // the previous valid pair by two samples, sit at the expected offset from
  // every other valid input, and carry the marker sample exactly at one
  // counter phase. Invalid pairs must be zero.
  int          expect_offset  [INPUTS] = OFFSET;
  bit          expect_outside [INPUTS] = '{default: 1'b0};
  bit          outside_free   [INPUTS] = '{default: 1'b0};
  bit          placement_known;
  logic [4:0]  placement;
  logic [11:0] previous_even  [INPUTS];
  bit          previous_valid [INPUTS];
  int          pairs_checked;
  int          markers_checked;
  int          losses         [INPUTS];
  int          refusals       [INPUTS];
  int          first_valid    [INPUTS];

  always @(posedge dsp_clk) begin
    cycle++;
    if (dsp_rst) begin
      placement_known = 1'b0;
      for (int i = 0; i < INPUTS; i++) previous_valid[i] = 1'b0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        if (alignment_lost[i]) losses[i]++;
        if (placement_refused[i]) refusals[i]++;
        if (!sample_valid[i]) begin
          check(sample_even[i] == 0 && sample_odd[i] == 0, $sformatf("input %0d: invalid pair not zero", i));
          check(!sample_outside[i], $sformatf("input %0d: outside set on an invalid pair", i));
          previous_valid[i] = 1'b0;
          continue;
        end
        if (first_valid[i] < 0) first_valid[i] = cycle;

        check(int'(sample_odd[i]) == wrap(int'(sample_even[i]) + 1, MODULUS),
              $sformatf("input %0d: pair %0d %0d is not two consecutive samples", i, sample_even[i], sample_odd[i]));
        if (previous_valid[i])
          check(int'(sample_even[i]) == wrap(int'(previous_even[i]) + 2, MODULUS),
                $sformatf("input %0d: sample %0d follows %0d", i, sample_even[i], previous_even[i]));
        check(outside_free[i] || sample_outside[i] == expect_outside[i],
              $sformatf("input %0d: outside %0b, expected %0b", i, sample_outside[i], expect_outside[i]));

        for (int j = 0; j < i; j++)
          if (sample_valid[j])
            check(wrap(int'(sample_even[i]) - int'(sample_even[j]), MODULUS) ==
                  wrap(expect_offset[i] - expect_offset[j], MODULUS),
                  $sformatf("inputs %0d and %0d: samples %0d and %0d, offsets must differ by %0d", i, j,
                            sample_even[i], sample_even[j], expect_offset[i] - expect_offset[j]));

        if (wrap(int'(sample_even[i]) - 250 - expect_offset[i], 50) == 0) begin
          if (!placement_known) begin
            placement       = sample_phase;
            placement_known = 1'b1;
          end
          check(sample_phase == placement, $sformatf("input %0d: marker sample at phase %0d, placement %0d", i,
                                                     sample_phase, placement));
          markers_checked++;
        end else if (placement_known) begin
          check(sample_phase != placement, $sformatf("input %0d: sample %0d at the placement phase is not a marker",
                                                     i, sample_even[i]));
        end

        previous_even[i]  = sample_even[i];
        previous_valid[i] = 1'b1;
        pairs_checked++;
      end
    end
  end

  initial for (int i = 0; i < INPUTS; i++) first_valid[i] = -1;

  // ==========================================================================
  // Register bus
  // ==========================================================================
  function automatic logic [15:0] input_register(int i, int offset);
    return 16'(16'h0300 + 16'h40 * i + offset);
  endfunction

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit failed);
    reg_bus_pkg::result_t result;
    bus.access(write, address, wdata, 16, result);
    if (!result.answered) error($sformatf("address %04h: no acknowledge", address));
    rdata  = result.rdata;
    failed = result.failed;
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] rdata);
    bit failed;
    access(1'b0, address, '0, rdata, failed);
    check(!failed, $sformatf("read of %04h answered err", address));
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          failed;
    access(1'b1, address, wdata, rdata, failed);
    check(!failed, $sformatf("write of %04h answered err", address));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  // Every input valid for a run of cycles, within a limit
  task automatic wait_all_valid(string what, realtime limit = 150us);
    realtime deadline;
    int      run;
    deadline = $realtime + limit;
    run      = 0;
    while (run < 200) begin
      @(negedge dsp_clk);
      run = sample_valid == '1 ? run + 1 : 0;
      if ($realtime > deadline) begin
        error($sformatf("%s: inputs %b not all placed within %0.0f us", what, sample_valid, limit / 1000.0));
        return;
      end
    end
  endtask

  // The placement phase seen on the samples must be the one in use
  task automatic check_placement_register(string what);
    logic [31:0] value;
    read_reg(16'h0334, value);
    check(placement_known && value[8] && value[4:0] == placement,
          $sformatf("%s: PLACEMENT_STATUS phase %0d set %0b, markers seen at phase %0d", what, value[4:0], value[8],
                    placement));
  endtask

  // One dsp_clk pulse on pps, in a chosen cycle of the marker period of
  // input 0, counted from its marker edge
  localparam real MARKER_ORIGIN = 10.0 + 4.0 * 250 - 1.0 + 0.025 * 60;

  task automatic pps_at_marker_phase(int phase);
    do @(posedge dsp_clk);
    while (int'($floor(($realtime - MARKER_ORIGIN) / 8.0)) % 25 != phase);
    @(negedge dsp_clk);
    pps = 1'b1;
    @(negedge dsp_clk);
    pps = 1'b0;
  endtask

  task automatic dsp_reset();
    @(negedge dsp_clk);
    dsp_rst = 1'b1;
    dsp_cycles(12);
    @(negedge dsp_clk);
    dsp_rst = 1'b0;
  endtask

  // Power-up: every input locks at the board's offsets
  task automatic power_up();
    logic [31:0] value;
    #100;
    @(negedge ctrl_clk);
    ctrl_rst  = 1'b0;
    power_rst = 1'b0;
    dsp_cycles(20);
    dsp_rst = 1'b0;
    dsp_cycles(100);
    pps_at_marker_phase(7);
    wait_all_valid("power-up");
    check_placement_register("power-up");
    for (int i = 0; i < INPUTS; i++) begin
      read_reg(input_register(i, 16'h04), value);
      check(value[31] && value[9:8] == 0 && value[7:0] == POSITION[i],
            $sformatf("input %0d ALIGN_STATE %08h after the first lock, position %0d expected", i, value,
                      POSITION[i]));
      read_reg(input_register(i, 16'h00), value);
      check(value[0] && !value[1] && value[2] && value[3] && value[8] && value[9] && !value[6],
            $sformatf("input %0d STATUS %04h after the first lock", i, value[15:0]));
    end
    cases++;
  endtask

  // R1: every CLKDIVF start phase on every input gives the same offsets
  task automatic start_phase_case();
    logic [31:0] value;
    int          slots [INPUTS][2];
    for (int i = 0; i < INPUTS; i++) begin
      slots[i][0] = 0;
      slots[i][1] = 0;
    end
    for (int combination = 0; combination < 16; combination++) begin
      for (int i = 0; i < INPUTS; i++) set_start_phase(i, (combination >> i) & 1);
      @(negedge ctrl_clk) capture_reset = '1;
      repeat (4) @(negedge ctrl_clk);
      capture_reset = '0;
      wait_all_valid($sformatf("start phases %04b", combination));
      for (int i = 0; i < INPUTS; i++) begin
        read_reg(input_register(i, 16'h08), value);
        slots[i][value[10]]++;
        check(value[11] == value[10], $sformatf("input %0d: slip %0b with the edge in slot %0b", i, value[11],
                                               value[10]));
      end
    end
    check_placement_register("start phases");
    for (int i = 0; i < INPUTS; i++)
      check(slots[i][0] != 0 && slots[i][1] != 0,
            $sformatf("input %0d locked only in one word slot (%0d and %0d locks)", i, slots[i][0], slots[i][1]));
    cases++;
  endtask

  // R2: PPS against marker, reset timing, dsp_clk phase and lock order
  // change nothing. The delay from the reset to the PPS sets how far the
  // FIFOs have filled while markers wait at their heads for the counter, and
  // the reset length sets the aligner's slot against the markers.
  task automatic pps_run(int phase, int periods, int hold, real clock_phase);
    string text;
    int    errors_before;
    text = $sformatf("PPS at marker phase %0d, %0d marker periods after a reset of %0d cycles, dsp_clk at %0.2f ns",
                     phase, periods, 8 + hold, clock_phase);
    errors_before = errors;
    step_name     = {", ", text};
    @(negedge dsp_clk);
    dsp_rst = 1'b1;
    dsp_cycles(4);
    dsp_nudge = clock_phase - dsp_phase;
    if (dsp_nudge < 0.0) dsp_nudge += 8.0;
    dsp_phase = clock_phase;
    dsp_cycles(4 + hold);
    @(negedge dsp_clk);
    dsp_rst = 1'b0;
    dsp_cycles(20 + 25 * periods);
    pps_at_marker_phase(phase);
    wait_all_valid(text);
    check_placement_register(text);
    if (errors != errors_before)
      $display("ERROR failed run: %s, input delays %0d %0d %0d %0d cycles (%0d errors)", text, input_delay[0],
               input_delay[1], input_delay[2], input_delay[3], errors - errors_before);
    step_name = "";
  endtask

  task automatic pps_phase_case();
    for (int hold = 0; hold < 4; hold++)
      for (int phase = 0; phase < 25; phase++) pps_run(phase, 2, hold, 0.0);
    for (int phase = 0; phase < 25; phase++) pps_run(phase, phase % 4, 0, 0.37 * ((phase * 7) % 11));
    cases++;
  endtask

  // C9: the first PPS edge after a DSP reset sets the counter, so a later
  // edge is on phase when it is detected a whole number of marker periods
  // after that one. PLACEMENT_STATUS bit 11 lets an edge one cycle either way
  // pass, as the time base does, and holds an edge further off until the
  // next DSP reset. No edge moves the counter, so the inputs stay placed.
  int    phasing_cycle;
  string pps_flags_seen;

  // PPS pulse seen by the aligner in a given dsp cycle
  task automatic pps_in_cycle(int detect);
    do @(negedge dsp_clk);
    while (cycle < detect - 1);
    check(cycle == detect - 1, $sformatf("PPS due in dsp cycle %0d, already at %0d", detect, cycle));
    pps = 1'b1;
    @(negedge dsp_clk);
    pps = 1'b0;
  endtask

  // DSP reset, phasing edge and placement
  task automatic pps_phasing(string what);
    logic [31:0] value;
    dsp_reset();
    dsp_cycles(200);
    read_reg(16'h0334, value);
    check(!value[9] && !value[11], $sformatf("%s: PLACEMENT_STATUS %03h after a DSP reset, before the first PPS",
                                             what, value[11:0]));
    pps_at_marker_phase(7);
    phasing_cycle  = cycle;
    pps_flags_seen = {pps_flags_seen, " |"};
    wait_all_valid(what);
    read_reg(16'h0334, value);
    check(value[9] && !value[10] && !value[11], $sformatf("%s: PLACEMENT_STATUS %03h after the phasing edge", what,
                                                          value[11:0]));
  endtask

  // One edge offset cycles from the counter's phase, at least a period ahead
  task automatic pps_off_by(int offset, bit flagged, string what);
    logic [31:0] value;
    int          losses_before [INPUTS];
    losses_before = losses;
    pps_in_cycle(phasing_cycle + 25 * ((cycle - phasing_cycle) / 25 + 2) + offset);
    dsp_cycles(200);
    read_reg(16'h0334, value);
    pps_flags_seen = {pps_flags_seen, $sformatf(" %0d:%0b", offset, value[11])};
    check(value[9] && !value[10] && value[11] == flagged,
          $sformatf("%s: PPS %0d cycles from the counter's phase, PLACEMENT_STATUS %03h, bit 11 expected %0b", what,
                    offset, value[11:0], flagged));
    for (int i = 0; i < INPUTS; i++)
      check(losses[i] == losses_before[i], $sformatf("%s: input %0d lost its placement at a PPS %0d cycles off",
                                                     what, i, offset));
    check_placement_register($sformatf("%s, PPS %0d cycles off", what, offset));
  endtask

  task automatic pps_off_phase_case();
    logic [31:0] value;
    string       what;
    int          near [6] = '{0, -1, 1, 0, 1, -1};

    // Within one cycle
    what = "edges within a cycle";
    pps_phasing(what);
    foreach (near[k]) pps_off_by(near[k], 1'b0, what);

    // Further off, then held through edges on phase
    for (int offset = -12; offset <= 12; offset++) begin
      if (offset >= -1 && offset <= 1) continue;
      what = $sformatf("edge %0d cycles off", offset);
      pps_phasing(what);
      pps_off_by(offset, 1'b1, what);
      pps_off_by(0, 1'b1, what);
      pps_off_by(offset < 0 ? 1 : -1, 1'b1, what);
    end

    // A control reset is not a DSP reset
    @(negedge ctrl_clk) ctrl_rst = 1'b1;
    repeat (70) @(negedge ctrl_clk);
    ctrl_rst = 1'b0;
    repeat (100) @(negedge ctrl_clk);
    read_reg(16'h0334, value);
    check(value[11], $sformatf("PLACEMENT_STATUS %03h after a control reset, bit 11 expected held", value[11:0]));

    what = "after the flagged edges";
    pps_phasing(what);
    pps_off_by(0, 1'b0, what);
    $display("C9 PPS off phase, offset:bit 11 per edge, | at each DSP reset:%s", pps_flags_seen);
    cases++;
  endtask

  task automatic lock_order_case(int order [INPUTS]);
    string text;
    int    placed [INPUTS];
    text = $sformatf("lock order %0d %0d %0d %0d", order[0], order[1], order[2], order[3]);
    @(negedge ctrl_clk) capture_reset = '1;
    dsp_reset();
    dsp_cycles(50);
    pps_at_marker_phase(19);
    for (int i = 0; i < INPUTS; i++) first_valid[i] = -1;
    foreach (order[k]) begin
      @(negedge ctrl_clk) capture_reset[order[k]] = 1'b0;
      #25us;
    end
    wait_all_valid(text);
    check_placement_register(text);
    for (int k = 1; k < INPUTS; k++)
      check(first_valid[order[k]] > first_valid[order[k - 1]],
            $sformatf("%s: input %0d placed at cycle %0d before input %0d at %0d", text, order[k],
                      first_valid[order[k]], order[k - 1], first_valid[order[k - 1]]));
    cases++;
  endtask

  // D1, R17: ten DCO periods missing on input 1
  task automatic dropout_case();
    logic [31:0] locks;
    logic [31:0] value;
    int          lost;
    int          start;
    int          others [INPUTS];
    read_reg(input_register(1, 16'h18), locks);
    lost   = losses[1];
    others = losses;
    start  = cycle;
    u_adc1.dropped = 10;
    while (sample_valid[1] && cycle < start + 84) @(negedge dsp_clk);
    check(!sample_valid[1], "input 1 stayed valid after ten missing DCO periods");
    dsp_cycles(4);
    check(losses[1] > lost, "alignment lost not raised for input 1 after the dropout");
    wait_all_valid("after a ten-period dropout");
    read_reg(input_register(1, 16'h18), value);
    check(value[15:0] > locks[15:0], "input 1 was placed again without a new lock");
    for (int i = 0; i < INPUTS; i++)
      if (i != 1) check(losses[i] == others[i], $sformatf("input %0d lost its placement in input 1's dropout", i));
    check_placement_register("dropout");
    cases++;
  endtask

  // R17: a long loss of input 3's clock, register access while it is
  // stopped, and a return with the other CLKDIVF start phase
  task automatic long_loss_case();
    logic [31:0] value;
    logic [31:0] clock_losses;
    bit          failed;
    int          stop_cycle;
    read_reg(input_register(3, 16'h1C), clock_losses);
    u_adc3.stopped = 1'b1;
    stop_cycle = cycle;
    while (sample_valid[3]) @(negedge dsp_clk);
    check(cycle - stop_cycle <= int'(input_delay[3]) + 36,
          $sformatf("input 3 stayed valid %0d cycles after its clock stopped", cycle - stop_cycle));
    set_start_phase(3, 1 - g_input[3].u_io.word_divider.start_phase);
    #2us;

    read_reg(input_register(3, 16'h00), value);
    check(!value[0] && value[1] && !value[2] && !value[3] && !value[9],
          $sformatf("input 3 STATUS %04h with its clock stopped", value[15:0]));
    access(1'b0, input_register(3, 16'h08), '0, value, failed);
    check(failed, "EDGE of a stopped input not refused");
    access(1'b1, input_register(3, 16'h10), 32'h1, value, failed);
    check(failed, "relock of a stopped input not refused");
    access(1'b0, input_register(2, 16'h08), '0, value, failed);
    check(!failed, "EDGE of a running input refused");

    u_adc3.stopped = 1'b0;
    wait_all_valid("after a long loss of input 3");
    read_reg(input_register(3, 16'h1C), value);
    check(value[15:0] > clock_losses[15:0], "COUNT_CLOCK did not count the loss of input 3's clock");
    check_placement_register("long loss");
    cases++;
  endtask

  // R17: dsp_clk stops, every FIFO fills, and no stale sample is valid
  task automatic fifo_full_case();
    logic [31:0] value;
    logic [31:0] full [INPUTS];
    for (int i = 0; i < INPUTS; i++) read_reg(input_register(i, 16'h28), full[i]);
    dsp_cycles(3);
    dsp_stop = 1'b1;
    #1200ns;
    dsp_stop = 1'b0;
    wait_all_valid("after the FIFOs filled");
    for (int i = 0; i < INPUTS; i++) begin
      read_reg(input_register(i, 16'h28), value);
      check(value[15:0] > full[i][15:0], $sformatf("input %0d: COUNT_FULL did not count the full FIFO", i));
    end
    check_placement_register("full FIFOs");
    cases++;
  endtask

  // R3: the marker edge of input 2 moves across a sample boundary between
  // relocks. Within a bit time the label keeps the offset, beyond it the
  // relock is flagged outside.
  task automatic relock(int i);
    logic [31:0] value;
    bit          failed;
    access(1'b1, input_register(i, 16'h10), 32'h1, value, failed);
  endtask

  // A move within one bit is not seen while locked, so every move is
  // followed by a relock command. The expectations change once the input
  // has dropped out.
  task automatic move_marker(int shift, bit outside, int offset, int position, int label, string what);
    logic [31:0] value;
    int          waited;
    u_adc2.shift = shift;
    #450ns;
    relock(2);
    waited = 0;
    while (sample_valid[2] && waited < 1000) begin
      @(negedge dsp_clk);
      waited++;
    end
    check(!sample_valid[2], $sformatf("%s: input 2 stayed valid after a relock command", what));
    expect_outside[2] = outside;
    expect_offset[2]  = offset;
    wait_all_valid(what);
    read_reg(input_register(2, 16'h08), value);
    check(value[7:0] == position && $signed(value[9:8]) == label && value[12] == outside,
          $sformatf("%s: EDGE position %0d label %0d outside %0b, expected %0d %0d %0b", what, value[7:0],
                    $signed(value[9:8]), value[12], position, label, outside));
    read_reg(input_register(2, 16'h00), value);
    check(value[6] == outside, $sformatf("%s: STATUS suspect %0b", what, value[6]));
  endtask

  task automatic marker_move_case();
    logic [31:0] value;
    move_marker(-60,  1'b0, OFFSET[2],     140, 1, "edge 60 taps earlier, into the sample before");
    move_marker(-80,  1'b0, OFFSET[2],     120, 1, "edge 20 taps earlier again");
    move_marker(-150, 1'b1, OFFSET[2] - 1, 50,  0, "edge 70 taps earlier, a bit time with the guard");
    check_placement_register("marker moves");

    // The host stores the new state, and the flag ends
    read_reg(input_register(2, 16'h04), value);
    check(value[31] && value[7:0] == 50 && value[9:8] == 0, $sformatf("ALIGN_STATE %08h after the outside lock",
                                                                       value));
    outside_free[2] = 1'b1;
    write_reg(input_register(2, 16'h04), value);
    dsp_cycles(100);
    expect_outside[2] = 1'b0;
    outside_free[2]   = 1'b0;
    dsp_cycles(300);
    relock(2);
    dsp_cycles(200);
    wait_all_valid("relock after the host wrote the state");
    read_reg(input_register(2, 16'h08), value);
    check(value[7:0] == 50 && value[9:8] == 0 && !value[12], $sformatf("EDGE %08h after relocking", value));
    cases++;
  endtask

  // ==========================================================================
  // Control and capture resets at their edges
  // ==========================================================================
  // A control reset restarts the register bus and clears the counters, and
  // the ADC settings, the capture logic and the aligner run on, so every
  // input stays valid. A request held through the reset gets no answer, and
  // a read sampled in the first cycle after the release returns the setting
  // written before the reset.
  task automatic control_reset_edges();
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   losses_before [INPUTS];
    int                   acks;
    bit                   all_valid;
    losses_before = losses;
    write_reg(16'h0330, 32'h0000_0007);
    all_valid = 1'b1;
    fork
      begin : watch_valid
        forever begin
          @(negedge dsp_clk);
          if (sample_valid != '1) all_valid = 1'b0;
        end
      end
    join_none

    @(posedge ctrl_clk);
    #1.0 ctrl_rst = 1'b1;
    @(negedge ctrl_clk);
    bus.request = '{req: 1'b1, we: 1'b1, addr: 16'h0330, wdata: 32'h0000_0013};
    acks = 0;
    repeat (70) begin
      @(posedge ctrl_clk);
      if (bus.response.ack) acks++;
    end
    #0.1 ctrl_rst = 1'b0;
    bus.request = '0;
    check(acks == 0, $sformatf("%0d answers from the ADC block during the control reset", acks));

    #0.1 bus.access_now(1'b0, 16'h0330, '0, 16, result);
    check(result.answered && !result.failed && result.rdata[8:0] == 9'h007,
          $sformatf("PLACEMENT_SETTING read in the first cycle after the control reset: answered %0b err %0b, %03h",
                    result.answered, result.failed, result.rdata[8:0]));
    write_reg(16'h0330, 32'h0000_0005);
    read_reg(16'h0330, value);
    check(value[8:0] == 9'h005, $sformatf("PLACEMENT_SETTING %03h after the write at the release", value[8:0]));
    dsp_cycles(2000);
    disable watch_valid;
    check(all_valid, "an input lost its valid bit in a control reset, which must leave the capture domains running");
    for (int i = 0; i < INPUTS; i++)
      check(losses[i] == losses_before[i], $sformatf("input %0d lost its placement in a control reset", i));
    wait_all_valid("after a control reset");
    cases++;
  endtask

  // A capture reset of input 1 alone: while the monitor holds its capture
  // logic, the registers that need the capture domain are refused, the
  // other inputs stay valid, and input 1 is placed again. EDGE is read from
  // the first ctrl_clk cycle after the hold ends until it is answered, which
  // must come once a status word shows the input alive.
  task automatic capture_reset_edges();
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   losses_before [INPUTS];
    int                   released_at;
    int                   attempts;
    losses_before = losses;
    @(negedge ctrl_clk) capture_reset[1] = 1'b1;
    repeat (70) @(negedge ctrl_clk);
    capture_reset[1] = 1'b0;

    bus.access(1'b0, input_register(1, 16'h08), '0, 16, result);
    check(result.answered && result.failed, "EDGE of input 1 answered while its capture logic is held");
    bus.access(1'b1, input_register(1, 16'h10), 32'h1, 16, result);
    check(result.answered && result.failed, "relock of input 1 taken while its capture logic is held");
    bus.access(1'b0, input_register(0, 16'h08), '0, 16, result);
    check(result.answered && !result.failed, "EDGE of input 0 refused during the capture reset of input 1");
    read_reg(input_register(1, 16'h00), value);
    check(value[1] && !value[2], $sformatf("input 1 STATUS %04h while held", value[15:0]));

    do begin
      @(posedge ctrl_clk);
      #0.05;
    end while (g_channel_hold(1));
    released_at = bus.cycle;
    attempts    = 0;
    do begin
      #0.1 bus.access_now(1'b0, input_register(1, 16'h08), '0, 16, result);
      attempts++;
    end while (result.failed && attempts < 100);
    check(!result.failed && bus.cycle - released_at <= 64,
          $sformatf("EDGE of input 1 first answered %0d ctrl_clk cycles after the capture logic was released",
                    bus.cycle - released_at));
    $display("capture reset: EDGE of input 1 answered %0d ctrl_clk cycles after the release, at attempt %0d",
             bus.cycle - released_at, attempts);
    wait_all_valid("after a capture reset of input 1");
    for (int i = 0; i < INPUTS; i++)
      if (i != 1) check(losses[i] == losses_before[i], $sformatf("input %0d lost its placement in input 1's reset", i));
    check(losses[1] > losses_before[1], "input 1 kept its placement through its capture reset");
    cases++;
  endtask

  function automatic logic g_channel_hold(int i);
    unique case (i)
      0: return u_dut.g_channel[0].u_channel.capture_hold;
      1: return u_dut.g_channel[1].u_channel.capture_hold;
      2: return u_dut.g_channel[2].u_channel.capture_hold;
      default: return u_dut.g_channel[3].u_channel.capture_hold;
    endcase
  endfunction

  // ==========================================================================
  // COMMAND refused whole while capture is not alive
  // ==========================================================================
  // A COMMAND write with bit 0 set to an input whose capture is not alive
  // is refused with status 2, and its bits 1 and 2 do not act. Written
  // without bit 0, the same bits pulse the gearing reset and clear the
  // counters. Input 1 is held out of capture by a gearing-reset command,
  // which keeps it not alive for the monitor's settling time.
  int   gear_pulses [INPUTS] = '{default: 0};
  logic [INPUTS-1:0] gear_previous = '0;

  always @(posedge ctrl_clk) begin
    for (int i = 0; i < INPUTS; i++)
      if (gear_reset[i] && !gear_previous[i]) gear_pulses[i]++;
    gear_previous <= gear_reset;
  end

  task automatic hold_by_gear_command(int i, string what);
    logic [31:0] value;
    bit          failed;
    int          pulses;
    int          waited;
    pulses = gear_pulses[i];
    access(1'b1, input_register(i, 16'h10), 32'h2, value, failed);
    check(!failed, {what, ": gearing-reset command to a live input refused"});
    waited = 0;
    while ((gear_pulses[i] == pulses || gear_reset[i]) && waited < 200) begin
      @(negedge ctrl_clk);
      waited++;
    end
    check(gear_pulses[i] == pulses + 1, $sformatf("%s: %0d gearing-reset pulses for the command", what,
                                                  gear_pulses[i] - pulses));
    read_reg(input_register(i, 16'h00), value);
    check(!value[2] && value[1], $sformatf("%s: STATUS %04h, capture expected held and not alive", what,
                                           value[15:0]));
  endtask

  task automatic wait_alive(int i, string what);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      dsp_cycles(50);
      read_reg(input_register(i, 16'h00), value);
      tries++;
    end while (!value[2] && tries < 400);
    check(value[2], $sformatf("%s: input %0d not alive again", what, i));
  endtask

  task automatic command_not_alive_case();
    logic [31:0] value;
    logic [31:0] locks;
    logic [31:0] status;
    bit          failed;
    int          pulses;
    string       what;

    // Bits 0 to 2 together: refused, nothing acts
    what = "COMMAND 7 while not alive";
    read_reg(input_register(1, 16'h18), locks);
    check(locks[15:0] != 0, $sformatf("%s: COUNT_LOCKS of input 1 is zero before the case", what));
    hold_by_gear_command(1, what);
    pulses = gear_pulses[1];
    access(1'b1, input_register(1, 16'h10), 32'h7, value, failed);
    check(failed, {what, ": answered with status 0"});
    read_reg(input_register(1, 16'h00), status);
    check(!status[2], $sformatf("%s: input 1 alive just after the write, STATUS %04h", what, status[15:0]));
    read_reg(input_register(1, 16'h18), value);
    check(value[15:0] == locks[15:0], $sformatf("%s: COUNT_LOCKS %0d, %0d before", what, value[15:0],
                                                locks[15:0]));
    repeat (40) @(negedge ctrl_clk);
    read_reg(input_register(1, 16'h18), value);
    check(value[15:0] == locks[15:0], $sformatf("%s: COUNT_LOCKS %0d after the sweep time, %0d before", what,
                                                value[15:0], locks[15:0]));
    wait_alive(1, what);
    check(gear_pulses[1] == pulses, $sformatf("%s: %0d gearing-reset pulses after the refused write", what,
                                              gear_pulses[1] - pulses));
    wait_all_valid(what);

    // Bit 0 with bit 1 alone, then bit 2 alone while not alive
    what = "COMMAND 3 while not alive";
    hold_by_gear_command(1, what);
    pulses = gear_pulses[1];
    access(1'b1, input_register(1, 16'h10), 32'h3, value, failed);
    check(failed, {what, ": answered with status 0"});
    repeat (20) @(negedge ctrl_clk);
    check(gear_pulses[1] == pulses, $sformatf("%s: %0d gearing-reset pulses after the refused write", what,
                                              gear_pulses[1] - pulses));

    what = "COMMAND 4 while not alive";
    read_reg(input_register(1, 16'h18), locks);
    access(1'b1, input_register(1, 16'h10), 32'h4, value, failed);
    check(!failed, {what, ": refused"});
    repeat (40) @(negedge ctrl_clk);
    read_reg(input_register(1, 16'h00), status);
    read_reg(input_register(1, 16'h18), value);
    check(!status[2] && locks[15:0] != 0 && value[15:0] == 0,
          $sformatf("%s: COUNT_LOCKS %0d, %0d before, STATUS %04h", what, value[15:0], locks[15:0], status[15:0]));

    what = "COMMAND 2 while not alive";
    pulses = gear_pulses[1];
    access(1'b1, input_register(1, 16'h10), 32'h2, value, failed);
    check(!failed, {what, ": refused"});
    repeat (20) @(negedge ctrl_clk);
    check(gear_pulses[1] == pulses + 1, $sformatf("%s: %0d gearing-reset pulses", what, gear_pulses[1] - pulses));
    wait_alive(1, what);
    wait_all_valid(what);
    cases++;
  endtask

  // ==========================================================================
  // Marker drift from the edge of the guard band
  // ==========================================================================
  // The input locks with its edge one tap outside the default guard band,
  // then the edge drifts one tap a step, two marker periods a step, towards
  // the sample boundary by the Pin and Bank Plan's marker budget (0.300 ns
  // drift, 0.100 ns peak jitter and one tap, 17 taps of 25 ps), away from
  // it by the same amount and back. The input must stay placed on the same
  // sample throughout, without a relock.
  localparam int DRIFT_TAPS = 17;

  function automatic int marker_shift(int i);
    unique case (i)
      0: return u_adc0.shift;
      1: return u_adc1.shift;
      2: return u_adc2.shift;
      default: return u_adc3.shift;
    endcase
  endfunction

  task automatic set_marker_shift(int i, int shift);
    unique case (i)
      0: u_adc0.shift = shift;
      1: u_adc1.shift = shift;
      2: u_adc2.shift = shift;
      default: u_adc3.shift = shift;
    endcase
  endtask

  // Relock at a position within the edge's own bit, which is not seen while locked
  task automatic lock_at(int i, int position, string what);
    int waited;
    set_marker_shift(i, position - POSITION[i]);
    #450ns;
    relock(i);
    waited = 0;
    while (sample_valid[i] && waited < 1000) begin
      @(negedge dsp_clk);
      waited++;
    end
    check(!sample_valid[i], $sformatf("%s: input %0d stayed valid after a relock command", what, i));
    wait_all_valid(what);
  endtask

  task automatic drift_from_guard(int i, int direction, string what);
    logic [31:0] measure;
    logic [31:0] edge_before;
    logic [31:0] edge_after;
    logic [31:0] locks_before;
    logic [31:0] locks_after;
    logic [31:0] markers_before;
    logic [31:0] markers_after;
    int          guard;
    int          bit_time;
    int          position;
    int          start;
    int          path [$];
    int          invalid;
    int          lost_before;

    read_reg(16'h0338, measure);
    guard    = int'(measure[5:0]);
    bit_time = int'(measure[14:8]);
    position = direction < 0 ? guard : 2 * bit_time - 1 - guard;
    step_name = $sformatf(", %s, guard %0d taps, lock at %0d", what, guard, position);

    // Lock just outside the guard band
    lock_at(i, position, what);
    read_reg(input_register(i, 16'h08), edge_before);
    check(edge_before[7:0] == position && !edge_before[12],
          $sformatf("input %0d: EDGE position %0d outside %0b after the lock, expected %0d inside", i,
                    edge_before[7:0], edge_before[12], position));
    read_reg(input_register(i, 16'h18), locks_before);
    read_reg(input_register(i, 16'h20), markers_before);
    lost_before = losses[i];

    // Towards the boundary, away from it, and back
    start = marker_shift(i);
    for (int tap = 1; tap <= DRIFT_TAPS; tap++) path.push_back(start + direction * tap);
    for (int tap = DRIFT_TAPS - 1; tap >= -DRIFT_TAPS; tap--) path.push_back(start + direction * tap);
    for (int tap = -DRIFT_TAPS + 1; tap <= 0; tap++) path.push_back(start + direction * tap);
    invalid = 0;
    foreach (path[k]) begin
      set_marker_shift(i, path[k]);
      repeat (50) begin
        @(negedge dsp_clk);
        if (!sample_valid[i]) begin
          if (invalid == 0)
            error($sformatf("input %0d not valid with its edge %0d taps from the lock position %0d", i,
                            path[k] - start, position));
          invalid++;
        end
      end
    end
    check(invalid == 0, $sformatf("input %0d not valid in %0d cycles of the drift", i, invalid));

    // Same lock, same label
    read_reg(input_register(i, 16'h08), edge_after);
    read_reg(input_register(i, 16'h18), locks_after);
    read_reg(input_register(i, 16'h20), markers_after);
    check(losses[i] == lost_before, $sformatf("input %0d lost its placement %0d times in the drift", i,
                                             losses[i] - lost_before));
    check(locks_after[15:0] == locks_before[15:0],
          $sformatf("input %0d locked %0d times in the drift", i, locks_after[15:0] - locks_before[15:0]));
    check(markers_after[15:0] == markers_before[15:0],
          $sformatf("input %0d: %0d marker errors in the drift", i, markers_after[15:0] - markers_before[15:0]));
    check(edge_after[9:0] == edge_before[9:0] && !edge_after[12],
          $sformatf("input %0d: EDGE %03h after the drift, %03h before", i, edge_after[12:0], edge_before[12:0]));
    $display("guard drift, input %0d: guard %0d taps, locked at %0d, edge moved %0d to %0d taps, %0d cycles not valid",
             i, guard, position, -DRIFT_TAPS, DRIFT_TAPS, invalid);
    step_name = "";

    // Back to the board's position
    lock_at(i, POSITION[i], {what, ", return"});
    read_reg(input_register(i, 16'h08), edge_after);
    check(edge_after[7:0] == POSITION[i] && edge_after[9:8] == edge_before[9:8],
          $sformatf("input %0d: EDGE %03h after the return", i, edge_after[12:0]));
  endtask

  task automatic guard_drift_case();
    drift_from_guard(0, -1, "edge after the preceding boundary, drift towards it");
    drift_from_guard(3, 1, "edge before the following boundary, drift towards it");
    check_placement_register("guard drift");
    cases++;
  endtask

  // ==========================================================================
  // MEASURE limits
  // ==========================================================================
  // A refused write leaves MEASURE as it was. The bit time must keep every
  // valid stored position inside its sample of two bit times.
  task automatic setting_write(logic [15:0] address, string name, logic [31:0] value, bit refused,
                               logic [31:0] expected, string what);
    logic [31:0] rdata;
    bit          failed;
    access(1'b1, address, value, rdata, failed);
    check(failed == refused, $sformatf("%s write %08h (%s) answered err %0b, expected %0b", name, value, what,
                                       failed, refused));
    read_reg(address, rdata);
    check(rdata == expected, $sformatf("%s reads %08h after the write %08h (%s), expected %08h", name, rdata,
                                       value, what, expected));
  endtask

  task automatic measure_write(logic [31:0] value, bit refused, logic [31:0] expected, string what);
    setting_write(16'h0338, "MEASURE", value, refused, expected, what);
  endtask

  function automatic logic [31:0] measure_word(int bit_time, int guard);
    return {17'd0, 7'(bit_time), 2'd0, 6'(guard)};
  endfunction

  task automatic measure_limits_case();
    logic [31:0] measure;
    logic [31:0] value;
    int          highest;
    int          bit_time;
    read_reg(16'h0338, measure);
    highest = -1;
    for (int i = 0; i < INPUTS; i++) begin
      read_reg(input_register(i, 16'h04), value);
      if (value[31] && int'(value[7:0]) > highest) highest = int'(value[7:0]);
    end
    check(highest >= 2, $sformatf("highest valid stored position %0d, the case needs one of 2 or more", highest));

    measure_write(measure_word(80, 0), 1'b1, measure, "guard band 0");
    measure_write(measure_word(20, 20), 1'b1, measure, "guard band equal to the bit time");
    measure_write(measure_word(20, 33), 1'b1, measure, "guard band above the bit time");
    measure_write(measure_word(0, 0), 1'b1, measure, "bit time 0");
    bit_time = highest / 2;
    measure_write(measure_word(bit_time, 1), 1'b1, measure,
                  $sformatf("bit time %0d, stored position %0d", bit_time, highest));
    bit_time = highest / 2 + 1;
    measure_write(measure_word(bit_time, bit_time - 1), 1'b0, measure_word(bit_time, bit_time - 1),
                  $sformatf("bit time %0d, stored position %0d", bit_time, highest));
    measure_write(measure_word(127, 1), 1'b0, measure_word(127, 1), "bit time 127, guard band 1");
    measure_write(measure, 1'b0, measure, "the setting before the case");
    cases++;
  endtask

  // ==========================================================================
  // MEASURE refusals
  // ==========================================================================
  // Each refusal rule of the ADC block is taken alone at its bounds. With
  // every stored state made not valid, only the guard band rules apply, and
  // one stored position is then restored to bring in the bit time rule. The
  // stored states are put back as they were.
  task automatic measure_refusal_case();
    logic [31:0] measure;
    logic [31:0] stored [INPUTS];
    read_reg(16'h0338, measure);
    for (int i = 0; i < INPUTS; i++) begin
      read_reg(input_register(i, 16'h04), stored[i]);
      setting_write(input_register(i, 16'h04), "ALIGN_STATE", stored[i] & 32'h0000_03FF, 1'b0,
                    stored[i] & 32'h0000_03FF, "stored state made not valid");
    end

    // Guard band
    measure_write(measure_word(80, 0), 1'b1, measure, "guard band 0");
    measure_write(measure_word(127, 0), 1'b1, measure, "guard band 0 at the largest bit time");
    measure_write(measure_word(80, 1), 1'b0, measure_word(80, 1), "guard band 1");
    measure_write(measure_word(63, 63), 1'b1, measure_word(80, 1), "guard band equal to the bit time");
    measure_write(measure_word(62, 63), 1'b1, measure_word(80, 1), "guard band above the bit time");
    measure_write(measure_word(63, 62), 1'b0, measure_word(63, 62), "guard band one below the bit time");
    measure_write(measure_word(2, 2), 1'b1, measure_word(63, 62), "bit time 2, guard band 2");
    measure_write(measure_word(1, 1), 1'b1, measure_word(63, 62), "bit time 1, guard band 1");
    measure_write(measure_word(2, 1), 1'b0, measure_word(2, 1), "bit time 2, guard band 1");
    measure_write(measure_word(127, 63), 1'b0, measure_word(127, 63), "bit time 127, guard band 63");

    // Bit time against a valid stored position of 150 taps
    measure_write(measure_word(80, 19), 1'b0, measure_word(80, 19), "bit time 80 before the stored position");
    setting_write(input_register(2, 16'h04), "ALIGN_STATE", 32'h8000_0096, 1'b0, 32'h8000_0096,
                  "position 150, valid");
    setting_write(input_register(3, 16'h04), "ALIGN_STATE", 32'h0000_00FA, 1'b0, 32'h0000_00FA,
                  "position 250, not valid");
    measure_write(measure_word(60, 19), 1'b1, measure_word(80, 19), "bit time 60, stored position 150");
    measure_write(measure_word(75, 19), 1'b1, measure_word(80, 19), "bit time 75, stored position 150");
    measure_write(measure_word(76, 19), 1'b0, measure_word(76, 19), "bit time 76, stored position 150");
    measure_write(measure_word(75, 0), 1'b1, measure_word(76, 19), "bit time 75 and guard band 0");

    // Back as before
    measure_write(measure, 1'b0, measure, "the setting before the case");
    for (int i = 0; i < INPUTS; i++)
      setting_write(input_register(i, 16'h04), "ALIGN_STATE", stored[i], 1'b0, stored[i] & 32'h8000_03FF,
                    "stored state put back");
    cases++;
  endtask

  // ==========================================================================
  // MEASURE during a lock decision
  // ==========================================================================
  // MEASURE is written in every ctrl_clk cycle of a relock of input 0, from
  // the relock command until the input is placed again, alternating two
  // settings that both accept its edge. The writes refused must be exactly
  // the 3 cycles of each lock decision. A second relock writes a new setting
  // every other cycle and reads MEASURE in between, writing a refused setting
  // again, as the host does. Every read must show the last accepted write.
  localparam int DECISION_CYCLES = 3;
  localparam int RELOCK_CYCLES   = 2500;

  task automatic decisions_so_far(int i, output int decisions);
    logic [31:0] locks;
    logic [31:0] refused;
    read_reg(input_register(i, 16'h18), locks);
    read_reg(input_register(i, 16'h2C), refused);
    decisions = int'(locks[15:0]) + int'(refused[15:0]);
  endtask

  task automatic writes_every_cycle(int i);
    logic [31:0] measure;
    logic [31:0] settings [2];
    logic [31:0] accepted;
    logic [31:0] rdata;
    int          decisions_before;
    int          decisions_after;
    int          run;
    int          runs [$];
    read_reg(16'h0338, measure);
    settings[0] = measure_word(80, 18);
    settings[1] = measure_word(80, 19);
    decisions_so_far(i, decisions_before);
    relock(i);
    accepted = measure;
    run      = 0;
    @(negedge ctrl_clk);
    for (int k = 0; k <= RELOCK_CYCLES; k++) begin
      if (k > 0) begin
        check(bus.response.ack, $sformatf("MEASURE write %0d of the relock not answered", k - 1));
        if (bus.response.err) begin
          run++;
        end else begin
          if (run != 0) runs.push_back(run);
          run      = 0;
          accepted = settings[(k - 1) % 2];
        end
      end
      if (k < RELOCK_CYCLES) bus.request = '{req: 1'b1, we: 1'b1, addr: 16'h0338, wdata: settings[k % 2]};
      else                   bus.request = '0;
      @(negedge ctrl_clk);
    end
    check(run == 0, $sformatf("MEASURE writes still refused after %0d cycles of the relock", RELOCK_CYCLES));
    wait_all_valid("writes in every cycle of a relock");
    decisions_so_far(i, decisions_after);
    read_reg(16'h0338, rdata);
    check(rdata == accepted, $sformatf("MEASURE reads %04h after the relock, last accepted write %04h", rdata[15:0],
                                       accepted[15:0]));
    check(decisions_after > decisions_before, "no lock decision in the relock");
    check(runs.size() == decisions_after - decisions_before,
          $sformatf("%0d runs of refused MEASURE writes for %0d lock decisions", runs.size(),
                    decisions_after - decisions_before));
    foreach (runs[k])
      check(runs[k] == DECISION_CYCLES, $sformatf("MEASURE writes refused in %0d consecutive cycles, expected %0d",
                                                  runs[k], DECISION_CYCLES));
    $display("MEASURE in every cycle of a relock: %0d lock decisions, refused runs of %p cycles",
             decisions_after - decisions_before, runs);
    measure_write(measure, 1'b0, measure, "the setting before the relock");
  endtask

  task automatic writes_every_other_cycle(int i);
    logic [31:0] measure;
    logic [31:0] accepted;
    logic [31:0] setting;
    bit          writing;
    int          guard;
    int          refusals;
    int          repeats;
    int          longest;
    read_reg(16'h0338, measure);
    accepted = measure;
    guard    = 10;
    setting  = measure_word(80, guard);
    refusals = 0;
    repeats  = 0;
    longest  = 0;
    relock(i);
    @(negedge ctrl_clk);
    for (int k = 0; k <= RELOCK_CYCLES; k++) begin
      if (k > 0) begin
        check(bus.response.ack, $sformatf("access %0d of the relock not answered", k - 1));
        if (writing && bus.response.err) begin
          refusals++;
          repeats++;
          longest = repeats > longest ? repeats : longest;
        end else if (writing) begin
          repeats  = 0;
          accepted = setting;
          guard    = guard == 29 ? 10 : guard + 1;
          setting  = measure_word(80, guard);
        end else begin
          check(!bus.response.err && bus.response.rdata == accepted,
                $sformatf("MEASURE reads %04h err %0b in cycle %0d of the relock, last accepted write %04h",
                          bus.response.rdata[15:0], bus.response.err, k - 1, accepted[15:0]));
        end
      end
      writing = k % 2 == 0;
      if (k < RELOCK_CYCLES) bus.request = '{req: 1'b1, we: writing, addr: 16'h0338, wdata: writing ? setting : '0};
      else                   bus.request = '0;
      @(negedge ctrl_clk);
    end
    wait_all_valid("MEASURE written again after a refusal");
    check(refusals > 0, "no MEASURE write refused in a relock");
    check(repeats == 0, "the last MEASURE write of the relock was refused");
    check(longest <= 2, $sformatf("%0d writes in a row refused, every other cycle, for a %0d-cycle decision", longest,
                                  DECISION_CYCLES));
    $display("MEASURE every other cycle of a relock: %0d writes refused, at most %0d in a row, each accepted when written again",
             refusals, longest);
    measure_write(measure, 1'b0, measure, "the setting before the relock");
  endtask

  task automatic measure_decision_case();
    writes_every_cycle(0);
    writes_every_other_cycle(0);
    check_placement_register("MEASURE during a lock decision");
    cases++;
  endtask

  // ==========================================================================
  // BASE_TAP limits
  // ==========================================================================
  // The measurement runs from the base tap over one bit time, which must stay
  // within the DELAYF's 127 taps. A BASE_TAP write is checked against the bit
  // time in force, and a MEASURE write against every input's base tap.
  task automatic base_tap_write(int i, int tap, bit refused, int expected, string what);
    setting_write(input_register(i, 16'h0C), $sformatf("BASE_TAP of input %0d", i), 32'(tap), refused,
                  32'(expected), what);
  endtask

  task automatic base_tap_case();
    logic [31:0] measure;
    int          bit_time;
    read_reg(16'h0338, measure);
    bit_time = int'(measure[14:8]);

    // Bounds at the bit time in force
    for (int i = 0; i < INPUTS; i++) begin
      base_tap_write(i, 127 - bit_time, 1'b0, 127 - bit_time, $sformatf("127 less bit time %0d", bit_time));
      base_tap_write(i, 128 - bit_time, 1'b1, 127 - bit_time, $sformatf("128 less bit time %0d", bit_time));
      base_tap_write(i, 127, 1'b1, 127 - bit_time, "127");
      base_tap_write(i, 0, 1'b0, 0, "0");
    end

    // A MEASURE write refused by input 2's base tap alone
    base_tap_write(2, 47, 1'b0, 47, "47 at bit time 80");
    measure_write(measure_word(80, 19), 1'b0, measure_word(80, 19), "bit time 80, base tap 47");
    measure_write(measure_word(81, 19), 1'b1, measure_word(80, 19), "bit time 81, base tap 47");
    measure_write(measure_word(127, 19), 1'b1, measure_word(80, 19), "bit time 127, base tap 47");

    // The limit follows a MEASURE change
    measure_write(measure_word(79, 19), 1'b0, measure_word(79, 19), "bit time 79, base tap 47");
    base_tap_write(2, 48, 1'b0, 48, "48 at bit time 79");
    base_tap_write(2, 49, 1'b1, 48, "49 at bit time 79");
    base_tap_write(1, 49, 1'b1, 0, "49 at bit time 79");
    measure_write(measure_word(80, 19), 1'b1, measure_word(79, 19), "bit time 80, base tap 48");
    base_tap_write(2, 0, 1'b0, 0, "0 at bit time 79");
    measure_write(measure_word(100, 19), 1'b0, measure_word(100, 19), "bit time 100, base taps 0");
    base_tap_write(3, 27, 1'b0, 27, "27 at bit time 100");
    base_tap_write(3, 28, 1'b1, 27, "28 at bit time 100");
    measure_write(measure_word(101, 19), 1'b1, measure_word(100, 19), "bit time 101, base tap 27");
    base_tap_write(3, 0, 1'b0, 0, "0 at bit time 100");

    measure_write(measure, 1'b0, measure, "the setting before the case");
    cases++;
  endtask

  // ==========================================================================
  // BASE_TAP written during a lock sequence
  // ==========================================================================
  // A lock sequence steps, returns and locks at the base tap it started
  // with, and a BASE_TAP write applies from the next start, whether that is
  // a relock command or a marker error. Each input's marker DELAYF is
  // followed at its ports as the cell counts it. A step asked for at tap 127
  // is counted apart, because the delay line ignores it.
  int                delay_tap     [INPUTS] = '{default: 0};
  int                delay_loads   [INPUTS] = '{default: 0};
  int                delay_steps   [INPUTS] = '{default: 0};
  int                delay_blocked [INPUTS] = '{default: 0};
  logic [INPUTS-1:0] load_previous = '1;
  logic [INPUTS-1:0] move_previous = '0;

  always @(delay_load_n or delay_move) begin
    for (int i = 0; i < INPUTS; i++) begin
      if (load_previous[i] && !delay_load_n[i]) begin
        delay_tap[i] = 0;
        delay_loads[i]++;
      end
      if (!move_previous[i] && delay_move[i] && delay_load_n[i]) begin
        delay_steps[i]++;
        if (delay_direction[i] ? delay_tap[i] == 0 : delay_tap[i] == 127) delay_blocked[i]++;
        else delay_tap[i] += delay_direction[i] ? -1 : 1;
      end
    end
    load_previous = delay_load_n;
    move_previous = delay_move;
  end

  localparam int SAMPLE_TAPS = 160;

  typedef struct {
    int locks;
    int clock;
    int marker;
    int refused;
  } lock_counts_t;

  task automatic read_lock_counts(int i, output lock_counts_t counts);
    logic [31:0] value;
    read_reg(input_register(i, 16'h18), value);
    counts.locks = int'(value[15:0]);
    read_reg(input_register(i, 16'h1C), value);
    counts.clock = int'(value[15:0]);
    read_reg(input_register(i, 16'h20), value);
    counts.marker = int'(value[15:0]);
    read_reg(input_register(i, 16'h2C), value);
    counts.refused = int'(value[15:0]);
  endtask

  // The model's edge, delayed by the base tap, within its sample
  function automatic int edge_position(int i, int base);
    return wrap(POSITION[i] + marker_shift(i) + base, SAMPLE_TAPS);
  endfunction

  // Relock with the marker edge left where it is
  task automatic relock_in_place(int i, string what);
    lock_at(i, POSITION[i] + marker_shift(i), what);
  endtask

  // EDGE after a lock: the tap in use, the position measured from it, and
  // the label and slot of the lock before the case
  task automatic check_lock_at(int i, int base, logic [31:0] reference, string what);
    logic [31:0] value;
    int          position;
    int          crossing;
    position = edge_position(i, base);
    crossing = (position < SAMPLE_TAPS / 2 ? SAMPLE_TAPS / 2 : SAMPLE_TAPS) - position;
    read_reg(input_register(i, 16'h08), value);
    check(int'(value[30:24]) == base && int'(value[7:0]) == position && int'(value[22:16]) == crossing,
          $sformatf("%s: input %0d EDGE tap %0d position %0d crossing %0d, expected %0d %0d %0d", what, i,
                    value[30:24], value[7:0], value[22:16], base, position, crossing));
    check(value[12:8] == reference[12:8],
          $sformatf("%s: input %0d EDGE label, slot, slip and outside %02h, %02h before the case", what, i,
                    value[12:8], reference[12:8]));
    check(delay_tap[i] == base, $sformatf("%s: input %0d marker DELAYF at tap %0d, base tap %0d", what, i,
                                          delay_tap[i], base));
  endtask

  task automatic check_lock_counts(int i, lock_counts_t earlier, int locks, string what);
    lock_counts_t later;
    read_lock_counts(i, later);
    check(later.locks == earlier.locks + locks && later.refused == earlier.refused,
          $sformatf("%s: input %0d COUNT_LOCKS %0d and COUNT_REFUSED %0d, %0d and %0d before, %0d lock expected",
                    what, i, later.locks, later.refused, earlier.locks, earlier.refused, locks));
  endtask

  // Every case starts at bit time 80 and base tap 0
  task automatic base_tap_case_start(int i, output logic [31:0] reference);
    logic [31:0] measure;
    read_reg(input_register(i, 16'h08), reference);
    read_reg(16'h0338, measure);
    check(measure[14:8] == 7'd80, $sformatf("bit time %0d, the case needs 80 taps", measure[14:8]));
    check(reference[30:24] == 0 && int'(reference[7:0]) == edge_position(i, 0),
          $sformatf("input %0d EDGE %08h before the case, tap 0 and position %0d expected", i, reference,
                    edge_position(i, 0)));
  endtask

  // The next relock takes the written tap, and the input returns to tap 0
  task automatic relock_at_new_tap(int i, int base, logic [31:0] reference);
    lock_counts_t earlier;
    read_lock_counts(i, earlier);
    relock_in_place(i, "relock at the new base tap");
    check_lock_at(i, base, reference, "relock at the new base tap");
    check_lock_counts(i, earlier, 1, "relock at the new base tap");
    base_tap_write(i, 0, 1'b0, 0, "back to 0");
    relock_in_place(i, "relock at tap 0");
    check_lock_at(i, 0, reference, "relock at tap 0");
  endtask

  // Input 0 relocks from base tap 5, and BASE_TAP is raised to 15 once
  // STATUS shows the crossing being measured. The lock must end at tap 5
  // with the position measured from it, and the next relock uses tap 15.
  task automatic base_raised_case();
    logic [31:0]  value;
    logic [31:0]  reference;
    lock_counts_t earlier;
    int           tap_at_write;
    int           locked_tap;
    int           loads;
    int           polls;
    int           old_base = 5;
    int           new_base = 15;
    base_tap_case_start(0, reference);
    base_tap_write(0, old_base, 1'b0, old_base, "old base tap");
    relock_in_place(0, "lock at the old base tap");
    check_lock_at(0, old_base, reference, "lock at the old base tap");

    // Raised while measuring
    read_lock_counts(0, earlier);
    loads = delay_loads[0];
    relock(0);
    polls = 0;
    do begin
      read_reg(input_register(0, 16'h00), value);
      polls++;
    end while (!value[4] && polls < 400);
    check(value[4], "STATUS bit 4 not set after the relock");
    base_tap_write(0, new_base, 1'b0, new_base, "raised during the measurement");
    tap_at_write = delay_tap[0];
    read_reg(input_register(0, 16'h00), value);
    check(value[4] && !sample_valid[0] && delay_loads[0] == loads + 1 && tap_at_write > old_base &&
          tap_at_write < old_base + SAMPLE_TAPS / 2 - edge_position(0, old_base),
          $sformatf("BASE_TAP written outside the crossing measurement: STATUS %04h, DELAYF tap %0d, %0d loads",
                    value[15:0], tap_at_write, delay_loads[0] - loads));
    wait_all_valid("lock after the raised write");
    locked_tap = delay_tap[0];
    check_lock_at(0, old_base, reference, "lock after the raised write");
    check_lock_counts(0, earlier, 1, "lock after the raised write");

    relock_at_new_tap(0, new_base, reference);
    $display("BASE_TAP raised from %0d to %0d at DELAYF tap %0d of the measurement, locked at tap %0d",
             old_base, new_base, tap_at_write, locked_tap);
    check_placement_register("BASE_TAP raised during a measurement");
    cases++;
  endtask

  // Input 0 relocks from base tap 40, and BASE_TAP is lowered to 2 while
  // the DELAYF is still stepping up from tap 0. Stepping to the new value
  // from above it would pass tap 127.
  task automatic base_lowered_case();
    logic [31:0]  rdata;
    logic [31:0]  reference;
    lock_counts_t earlier;
    bit           failed;
    int           blocked;
    int           tap_at_write;
    int           locked_tap;
    int           loads;
    int           waited;
    int           old_base = 40;
    int           new_base = 2;
    base_tap_case_start(0, reference);
    base_tap_write(0, old_base, 1'b0, old_base, "old base tap");
    read_lock_counts(0, earlier);
    blocked = delay_blocked[0];
    loads   = delay_loads[0];

    // Lowered on the way up
    relock(0);
    waited = 0;
    while (!(delay_loads[0] > loads && delay_tap[0] >= 8) && waited < 2000) begin
      @(negedge ctrl_clk);
      waited++;
    end
    access(1'b1, input_register(0, 16'h0C), 32'(new_base), rdata, failed);
    tap_at_write = delay_tap[0];
    check(!failed, "BASE_TAP lowered while stepping up refused");
    read_reg(input_register(0, 16'h0C), rdata);
    check(rdata == 32'(new_base), $sformatf("BASE_TAP reads %0d after the write of %0d", rdata, new_base));
    check(delay_loads[0] == loads + 1 && tap_at_write >= 8 && tap_at_write <= old_base - 16,
          $sformatf("BASE_TAP written at DELAYF tap %0d after %0d loads, expected on the way up to %0d",
                    tap_at_write, delay_loads[0] - loads, old_base));
    wait_all_valid("lock after the lowered write");
    locked_tap = delay_tap[0];
    check_lock_at(0, old_base, reference, "lock after the lowered write");
    check_lock_counts(0, earlier, 1, "lock after the lowered write");
    check(delay_blocked[0] == blocked, $sformatf("%0d DELAYF steps asked for past tap 127",
                                                 delay_blocked[0] - blocked));

    relock_at_new_tap(0, new_base, reference);
    $display("BASE_TAP lowered from %0d to %0d at DELAYF tap %0d of the step-up, locked at tap %0d",
             old_base, new_base, tap_at_write, locked_tap);
    check_placement_register("BASE_TAP lowered while stepping to the old base");
    cases++;
  endtask

  // A write while locked, then 20 marker periods without a DELAYF load or
  // step and without a loss
  task automatic hold_while_locked(int i, int base, string what);
    logic [31:0]  value;
    lock_counts_t earlier;
    int           loads;
    int           steps;
    int           lost;
    int           invalid;
    read_lock_counts(i, earlier);
    loads = delay_loads[i];
    steps = delay_steps[i];
    lost  = losses[i];
    base_tap_write(i, base, 1'b0, base, what);
    invalid = 0;
    repeat (500) begin
      @(negedge dsp_clk);
      if (!sample_valid[i]) invalid++;
    end
    read_reg(input_register(i, 16'h00), value);
    check(value[3] && !value[4] && invalid == 0 && losses[i] == lost,
          $sformatf("%s: input %0d STATUS %04h, %0d cycles not valid, %0d losses after the write", what, i,
                    value[15:0], invalid, losses[i] - lost));
    check(delay_loads[i] == loads && delay_steps[i] == steps,
          $sformatf("%s: input %0d marker DELAYF loaded %0d times and stepped %0d times while locked", what, i,
                    delay_loads[i] - loads, delay_steps[i] - steps));
    check_lock_counts(i, earlier, 0, what);
  endtask

  // Input 2 is locked when BASE_TAP is written. A relock command takes the
  // first value, and a marker error (ten missing DCO periods) the second.
  task automatic base_locked_case();
    logic [31:0]  reference;
    lock_counts_t earlier;
    lock_counts_t later;
    int           waited;
    base_tap_case_start(2, reference);

    // Relock command
    hold_while_locked(2, 12, "written while locked");
    check_lock_at(2, 0, reference, "written while locked");
    read_lock_counts(2, earlier);
    relock_in_place(2, "relock command after the write");
    check_lock_at(2, 12, reference, "relock command after the write");
    check_lock_counts(2, earlier, 1, "relock command after the write");

    // Marker error
    hold_while_locked(2, 4, "written again while locked");
    check_lock_at(2, 12, reference, "written again while locked");
    read_lock_counts(2, earlier);
    u_adc2.dropped = 10;
    waited = 0;
    while (sample_valid[2] && waited < 1000) begin
      @(negedge dsp_clk);
      waited++;
    end
    check(!sample_valid[2], "input 2 stayed valid after ten missing DCO periods");
    wait_all_valid("lock after a marker error");
    check_lock_at(2, 4, reference, "lock after a marker error");
    read_lock_counts(2, later);
    check(later.locks > earlier.locks && later.marker > earlier.marker && later.clock == earlier.clock &&
          later.refused == earlier.refused,
          $sformatf("lock after a marker error: COUNT_LOCKS, COUNT_MARKER, COUNT_CLOCK, COUNT_REFUSED %0d %0d %0d %0d, before %0d %0d %0d %0d",
                    later.locks, later.marker, later.clock, later.refused, earlier.locks, earlier.marker, earlier.clock,
                    earlier.refused));

    base_tap_write(2, 0, 1'b0, 0, "back to 0");
    relock_in_place(2, "relock at tap 0");
    check_lock_at(2, 0, reference, "relock at tap 0");
    check_placement_register("BASE_TAP written while locked");
    cases++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    power_up();
    next_case("R1 start phases");
    start_phase_case();
    next_case("R2 PPS phases");
    pps_phase_case();
    next_case("C9 PPS off phase");
    pps_off_phase_case();
    next_case("R2 lock orders");
    lock_order_case('{3, 2, 1, 0});
    lock_order_case('{1, 3, 0, 2});
    lock_order_case('{2, 0, 3, 1});
    next_case("D1 dropout");
    dropout_case();
    next_case("R17 long loss");
    long_loss_case();
    next_case("R17 full FIFOs");
    fifo_full_case();
    next_case("R3 marker moves");
    marker_move_case();
    next_case("control reset at its edges");
    control_reset_edges();
    next_case("capture reset of input 1 at its edges");
    capture_reset_edges();
    next_case("COMMAND refused whole while capture is not alive");
    command_not_alive_case();
    next_case("marker drift from the guard band");
    guard_drift_case();
    next_case("MEASURE limits");
    measure_limits_case();
    next_case("MEASURE refusals");
    measure_refusal_case();
    next_case("MEASURE during a lock decision");
    measure_decision_case();
    next_case("BASE_TAP limits");
    base_tap_case();
    next_case("BASE_TAP raised during a measurement");
    base_raised_case();
    next_case("BASE_TAP lowered while stepping to the old base");
    base_lowered_case();
    next_case("BASE_TAP written while locked");
    base_locked_case();
    next_case("end");

    check(pairs_checked > 100000 && markers_checked > 1000,
          $sformatf("only %0d sample pairs and %0d markers checked", pairs_checked, markers_checked));
    if (errors != 0) begin
      foreach (failed_cases[i]) $display("ERROR failed case: %s", failed_cases[i]);
      $display("FAIL capture: %0d errors in %0d checks", errors, checks);
      $fatal(1, "capture testbench failed");
    end
    $display("PASS capture: %0d cases, %0d checks, %0d sample pairs, %0d marker samples, %0d markers refused, %0.0f us simulated",
             cases, checks, pairs_checked, markers_checked, refusals.sum(), $realtime / 1000.0);
    $finish;
  end

  initial begin
    #4ms;
    $display("ERROR time limit reached");
    $display("FAIL capture: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "capture testbench timed out");
  end

endmodule
