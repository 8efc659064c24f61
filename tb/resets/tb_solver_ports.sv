// ============================================================================
// tb_solver_ports.sv : window, coefficient and register ports across resets
// ============================================================================

// The solver side of the calibration window reader and of the bank manager
// is driven in every cycle, so each reset meets traffic and a transfer is
// offered in the first cycle after every release.
module tb_solver_ports;
  import ssb_pkg::*;

  parameter int LOG2_BINS = 6;

  localparam int WINDOW_LIMIT = 12;
  localparam int GRANT_LIMIT  = 24;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic dsp_clk    = 1'b0;
  logic solver_clk = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic dsp_rst    = 1'b0;
  logic solver_rst = 1'b0;
  logic ctrl_rst   = 1'b0;

  // The resets rise just after time zero, so every asynchronous reset takes
  // effect before the first clock edge, as configuration does
  initial begin
    #0.5;
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    ctrl_rst   = 1'b1;
  end

  always #4.000 dsp_clk = ~dsp_clk;
  initial begin
    #4.0;
    forever #8.000 solver_clk = ~solver_clk;
  end
  initial begin
    #3.1;
    forever #10.000 ctrl_clk = ~ctrl_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors;
  int    checks;
  string case_name = "power-up";
  int    case_errors;
  string failed_cases [$];

  function automatic void error(string message);
    errors++;
    case_errors++;
    if (case_errors <= 8) $display("ERROR %0.1f ns, %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  function automatic void next_case(string name);
    if (case_errors != 0) failed_cases.push_back($sformatf("%s (%0d errors)", case_name, case_errors));
    case_name   = name;
    case_errors = 0;
  endfunction

  // ==========================================================================
  // Calibration window reader
  // ==========================================================================
  logic                       window_request = 1'b0;
  logic [BIN_W-1:0]           window_start_bin;
  logic [BIN_W:0]             window_count;
  logic                       window_polarization;
  logic                       window_ready;
  logic                       window_cancelled;
  logic                       window_valid;
  logic [ACC_W-1:0]           window_data;
  logic [1:0]                 window_spectrum;
  logic [BIN_W-1:0]           window_bin;
  logic                       window_last;
  logic                       window_overlap;
  logic [1:0]                 read_en;
  logic [BIN_W-1:0]           read_bin;
  logic [1:0]                 read_valid = '0;
  logic [1:0][3:0][ACC_W-1:0] read_sums;

  calibration_window_reader #(.LOG2_BINS(LOG2_BINS)) u_window (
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
    .window_bin          (window_bin),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (1'b1),
    .dsp_clk             (dsp_clk),
    .dsp_rst             (dsp_rst),
    .accumulating        (2'b00),
    .read_en             (read_en),
    .read_bin            (read_bin),
    .read_valid          (read_valid),
    .read_sums           (read_sums)
  );

  // Correlator read port: every sum names its polarization, bin and spectrum
  function automatic logic [ACC_W-1:0] sum_of(int polarization, int bin, int spectrum);
    return ACC_W'({8'h5C, 4'(polarization), 16'(bin), 4'(spectrum)});
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_rst) check(read_en == 0, "window reader reads a correlator while the dsp reset is asserted");
    read_valid <= read_en;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 4; s++) read_sums[p][s] <= sum_of(p, int'(read_bin), s);
  end

  // Solver model: a window is asked for in every cycle in which none is
  // open, and its words are popped as they come
  typedef struct {
    int polarization;
    int bin;
    int spectrum;
    bit last;
  } window_word_t;

  window_word_t window_expected [$];
  bit           window_open_model;
  int           window_number;
  int           window_since;
  bit           window_waiting;
  int           window_worst;
  int           windows_done;
  int           window_words;
  int           window_cancels;
  bit           solver_started;

  // The first edge applies the reset to registers that power up at random,
  // so the checks start at the second
  always @(posedge solver_clk) begin
    if ((solver_rst || dsp_rst) && solver_started) begin
      check(!window_ready, $sformatf("window request port ready while the %s reset is asserted",
                                     solver_rst ? "solver" : "dsp"));
      check(!window_valid, "window words offered while a reset is asserted");
      window_since   = 0;
      window_waiting = 1'b1;
    end else begin
      window_since++;
    end
    if (solver_rst) begin
      window_expected.delete();
      window_open_model = 1'b0;
    end

    if (window_cancelled) begin
      window_cancels++;
      window_expected.delete();
      window_open_model = 1'b0;
    end

    if (window_valid && solver_started) begin
      window_words++;
      if (window_expected.size() == 0) begin
        error($sformatf("window word of bin %0d spectrum %0d with no window open", window_bin, window_spectrum));
      end else begin
        window_word_t x;
        x = window_expected.pop_front();
        check(window_data == sum_of(x.polarization, x.bin, x.spectrum) && int'(window_bin) == x.bin &&
              int'(window_spectrum) == x.spectrum && window_last == x.last && !window_overlap,
              $sformatf("window word bin %0d spectrum %0d last %0b data %014h, expected bin %0d spectrum %0d last %0b",
                        window_bin, window_spectrum, window_last, window_data, x.bin, x.spectrum, x.last));
        if (window_last) begin
          window_open_model = 1'b0;
          windows_done++;
        end
      end
    end

    if (window_request && window_ready) begin
      if (window_waiting) begin
        window_waiting = 1'b0;
        if (window_since > window_worst) window_worst = window_since;
        check(window_since <= WINDOW_LIMIT, $sformatf("first window taken %0d solver cycles after the release",
                                                      window_since));
      end
      for (int b = 0; b < int'(window_count); b++)
        for (int s = 0; s < 4; s++)
          window_expected.push_back('{polarization: int'(window_polarization),
                                      bin: (int'(window_start_bin) + b) % (1 << LOG2_BINS), spectrum: s,
                                      last: b == int'(window_count) - 1 && s == 3});
      window_open_model = 1'b1;
      window_number++;
    end

    solver_started = 1'b1;
    window_request      <= !window_open_model && !(window_request && window_ready);
    window_start_bin    <= BIN_W'((window_number * 11) % (1 << LOG2_BINS));
    window_count        <= (BIN_W + 1)'(2 + window_number % 4);
    window_polarization <= window_number[0];
  end

  // ==========================================================================
  // Coefficient bank manager
  // ==========================================================================
  // The DSP side shows bank 0 active with nothing pending, so bank 1 is idle
  // and free to take.
  logic [1:0]               coef_wr_en;
  logic [1:0]               coef_rd_en;
  logic                     coef_bank;
  logic [BIN_W-1:0]         coef_bin;
  logic                     coef_sideband;
  logic [2*COEF_W-1:0]      coef_wr_data;
  logic [1:0][2*COEF_W-1:0] coef_rd_data;
  logic [1:0]               coef_rd_valid = '0;
  logic                     solver_request = 1'b0;
  logic                     solver_grant;
  logic                     solver_grant_bank;
  logic                     solver_write_valid = 1'b0;
  logic                     solver_write_ready;
  logic [BIN_W-1:0]         solver_write_bin   = '0;
  logic                     solver_write_combiner = 1'b0;
  logic                     solver_write_sideband = 1'b0;
  logic [2*COEF_W-1:0]      solver_write_data  = '0;
  logic                     dsp_bank_ready;
  logic                     dsp_bank_ready_bank;
  logic [15:0]              dsp_bank_ready_set_id;
  logic [31:0]              solver_min_power;
  logic [31:0]              solver_status = 32'h2345_6789;

  reg_bus_driver bus (.clk(ctrl_clk));

  coef_bank_manager #(.LOG2_BINS(LOG2_BINS)) u_manager (
    .solver_clk            (solver_clk),
    .solver_rst            (solver_rst),
    .dsp_rst               (dsp_rst),
    .ref_unlocked          (1'b0),
    .dsp_clk               (dsp_clk),
    .dsp_active_bank       (1'b0),
    .dsp_swap_pending      (1'b0),
    .dsp_tag_bank          (1'b0),
    .dsp_set_id_0          (16'h1111),
    .dsp_set_id_1          (16'h2222),
    .dsp_reading_bank      (2'b00),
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
    .coef_rd_data          (coef_rd_data),
    .coef_rd_valid         (coef_rd_valid),
    .solver_request        (solver_request),
    .solver_grant          (solver_grant),
    .solver_grant_bank     (solver_grant_bank),
    .solver_write_valid    (solver_write_valid),
    .solver_write_ready    (solver_write_ready),
    .solver_write_combiner (solver_write_combiner),
    .solver_write_sideband (solver_write_sideband),
    .solver_write_bin      (solver_write_bin),
    .solver_write_data     (solver_write_data),
    .solver_done           (1'b0),
    .solver_set_id         (16'h8001),
    .solver_min_power      (solver_min_power),
    .solver_status         (solver_status),
    .ctrl_clk              (ctrl_clk),
    .ctrl_rst              (ctrl_rst),
    .reg_request           (bus.request),
    .reg_response          (bus.response)
  );

  // Port B model: a read returns one cycle later
  always @(posedge solver_clk) begin
    coef_rd_valid <= coef_rd_en;
    for (int p = 0; p < 2; p++) coef_rd_data[p] <= {17'(p + 1), 5'd0, coef_bank, coef_sideband, coef_bin};
  end

  // Solver writer: asks for the bank while enabled, writes one word a cycle
  // while granted, and drops the request after 24 words
  bit                  solver_enabled;
  int                  solver_words;
  int                  solver_since;
  bit                  solver_waiting;
  int                  solver_worst;
  int                  solver_writes;
  logic [2*COEF_W-1:0] write_expected [$];
  int                  host_writes_expected;
  int                  host_writes_seen;

  always @(posedge solver_clk) begin
    if (solver_rst || dsp_rst || !solver_enabled) begin
      if (solver_rst || dsp_rst)
        check(!solver_grant && !solver_write_ready,
            $sformatf("coefficient write port open while the %s reset is asserted", solver_rst ? "solver" : "dsp"));
      solver_since   = 0;
      solver_waiting = 1'b1;
      solver_words   = 0;
    end else begin
      solver_since++;
    end
    if (solver_rst) check(coef_wr_en == 0, "coefficient RAM written while the solver reset is asserted");

    // Writes reach port B one cycle after they are taken
    if (coef_wr_en != 0) begin
      if (write_expected.size() == 0) begin
        if (host_writes_expected > host_writes_seen) host_writes_seen++;
        else error($sformatf("coefficient RAM write of bin %0d that no port took", coef_bin));
      end else begin
        check(coef_wr_data == write_expected[0] && coef_bank == 1'b1 && coef_wr_en == 2'b01,
              $sformatf("coefficient RAM write %09h to bank %0d, expected %09h to idle bank 1", coef_wr_data,
                        coef_bank, write_expected[0]));
        void'(write_expected.pop_front());
      end
    end
    if (!solver_rst && coef_wr_en == 0 && write_expected.size() != 0)
      error("a taken solver write did not reach port B");
    write_expected.delete();

    if (solver_write_valid && solver_write_ready) begin
      write_expected.push_back(solver_write_data);
      solver_writes++;
      solver_words++;
      if (solver_waiting) begin
        solver_waiting = 1'b0;
        if (solver_since > solver_worst) solver_worst = solver_since;
        check(solver_since <= GRANT_LIMIT, $sformatf("first solver write taken %0d solver cycles after the release",
                                                     solver_since));
      end
    end

    if (solver_words >= 24 && !solver_grant) solver_words = 0;
    solver_request     <= solver_enabled && solver_words < 24;
    solver_write_valid <= solver_enabled && solver_words < 24;
    solver_write_bin   <= BIN_W'(solver_words);
    solver_write_data  <= {10'h2A5, 8'(solver_writes), 16'(solver_writes * 3)};
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  localparam logic [15:0] BANK_STATE = 16'h0400;
  localparam logic [15:0] CONTROL    = 16'h0408;
  localparam logic [15:0] POINTER    = 16'h0410;
  localparam logic [15:0] MIN_POWER  = 16'h0414;
  localparam logic [15:0] STATUS     = 16'h0418;
  localparam logic [15:0] DATA       = 16'h0480;

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output reg_bus_pkg::result_t result);
    bus.access(write, address, wdata, 400, result);
  endtask

  task automatic expect_ok(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                           input string what);
    reg_bus_pkg::result_t result;
    access(write, address, wdata, result);
    check(result.answered && !result.failed, $sformatf("%s: answered %0b err %0b", what, result.answered,
                                                       result.failed));
    rdata = result.rdata;
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================
  // A DSP reset also resets the solver domain, which follows it out of reset
  // a few solver_clk cycles later, as the reset controller does.
  task automatic dsp_reset(int hold);
    @(posedge dsp_clk);
    #1.3;
    dsp_rst    = 1'b1;
    solver_rst = 1'b1;
    repeat (hold) @(posedge dsp_clk);
    #0.1;
    dsp_rst = 1'b0;
    repeat (3) @(posedge solver_clk);
    #0.1;
    solver_rst = 1'b0;
  endtask

  task automatic solver_reset(int hold);
    @(posedge solver_clk);
    #2.3;
    solver_rst = 1'b1;
    repeat (hold) @(posedge solver_clk);
    #0.1;
    solver_rst = 1'b0;
  endtask

  // Offset 0 samples the request in the first ctrl_clk cycle after the
  // release, and each step one cycle later
  task automatic release_then_access(int domain, int offset, logic [31:0] wdata,
                                     output reg_bus_pkg::result_t result);
    if (domain == 0) begin
      @(posedge ctrl_clk);
      #1.0;
      ctrl_rst = 1'b1;
      repeat (6) @(posedge ctrl_clk);
      #0.1;
      ctrl_rst = 1'b0;
    end else begin
      solver_reset(20);
    end
    repeat (offset) @(posedge ctrl_clk);
    #0.2 bus.access_now(1'b1, POINTER, wdata, 400, result);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // A word in reset is refused at once. After the release it may be refused
  // while the reset is seen in ctrl_clk, three cycles, and is then taken.
  task automatic register_port_case(int domain, string name);
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   first_taken;
    first_taken = -1;

    // In reset
    if (domain == 0) begin
      @(posedge ctrl_clk);
      #1.0;
      ctrl_rst = 1'b1;
      fork
        begin
          access(1'b1, POINTER, 32'h0000_0A0B, result);
        end
        begin
          repeat (20) @(posedge ctrl_clk);
        end
      join
      check(!result.answered, "a coefficient word was answered while the control reset was asserted");
      #0.1 ctrl_rst = 1'b0;
    end else begin
      fork
        solver_reset(40);
        begin
          repeat (3) @(posedge ctrl_clk);
          access(1'b1, POINTER, 32'h0000_0A0B, result);
          check(result.answered && result.failed && result.ack_cycle - result.request_cycle <= 3,
                $sformatf("word in the solver reset: answered %0b err %0b after %0d cycles", result.answered,
                          result.failed, result.ack_cycle - result.request_cycle));
        end
      join
      repeat (8) @(posedge ctrl_clk);
      expect_ok(1'b0, POINTER, '0, value, "POINTER read after the solver reset");
      check(value == 0, $sformatf("POINTER %08h after a solver reset, expected 0", value));
    end

    // At the release
    for (int offset = 0; offset <= 6; offset++) begin
      logic [31:0] written;
      written = 32'h0001_1001 + 32'(2 * offset);
      release_then_access(domain, offset, written, result);
      check(result.answered, $sformatf("%s: word %0d cycles after the release not answered", name, offset));
      if (result.answered && !result.failed) begin
        if (first_taken < 0) first_taken = offset;
        expect_ok(1'b0, POINTER, '0, value, "POINTER read back");
        check(value == written, $sformatf("%s: POINTER %08h after writing %08h", name, value, written));
      end
      check(!result.failed || (domain == 1 && offset <= 3),
            $sformatf("%s: word sampled %0d ctrl_clk cycles after the release answered with an error", name,
                      offset));
      repeat (10) @(posedge ctrl_clk);
    end
    $display("%s: first word taken %0d ctrl_clk cycles after the release", name, first_taken);
  endtask

  // The host takes the idle bank and writes a coefficient, a reset withdraws
  // the bank, and the next DATA write is refused and changes nothing
  task automatic withdrawn_case(bit by_dsp);
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    solver_enabled = 1'b0;
    repeat (40) @(posedge solver_clk);
    expect_ok(1'b0, BANK_STATE, '0, value, "BANK_STATE read");
    check(value[11] && value[9:8] == 0, $sformatf("BANK_STATE %03h before the host take", value[11:0]));
    expect_ok(1'b1, CONTROL, 32'h1, value, "host take");
    expect_ok(1'b1, POINTER, 32'h0, value, "POINTER write");
    host_writes_expected++;
    expect_ok(1'b1, DATA, 32'h0000_1234, value, "DATA real part");
    expect_ok(1'b1, DATA, 32'h0001_4321, value, "DATA imaginary part");
    repeat (4) @(posedge solver_clk);
    check(host_writes_seen == host_writes_expected, "host coefficient write did not reach port B");

    if (by_dsp) dsp_reset(10);
    else        solver_reset(10);
    repeat (8) @(posedge ctrl_clk);
    expect_ok(1'b0, BANK_STATE, '0, value, "BANK_STATE read after the reset");
    check(value[9:8] == 0, $sformatf("BANK_STATE owner %0d after the reset, expected none", value[9:8]));
    access(1'b1, DATA, 32'h0000_7777, result);
    check(result.answered && result.failed, "DATA write after the reset withdrew the bank not refused");
    access(1'b1, DATA, 32'h0001_7777, result);
    check(result.answered && result.failed, "DATA write after the reset withdrew the bank not refused");
    repeat (8) @(posedge solver_clk);
    check(host_writes_seen == host_writes_expected, "a refused DATA write reached port B");
    solver_enabled = 1'b1;
  endtask

  // MIN_POWER powers up at 8, refuses 0 and keeps a host value through
  // solver and DSP resets; SOLVER_STATUS shows the solver's word and refuses
  // a write
  task automatic solver_registers_case();
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    expect_ok(1'b0, MIN_POWER, '0, value, "MIN_POWER read");
    check(value == 32'd8 && solver_min_power == 32'd8,
          $sformatf("MIN_POWER %0d, solver input %0d at power-up, expected 8", value, solver_min_power));
    access(1'b1, MIN_POWER, 32'h0, result);
    check(result.answered && result.failed, "MIN_POWER write of 0 not refused");
    expect_ok(1'b0, MIN_POWER, '0, value, "MIN_POWER read after the refused write");
    check(value == 32'd8 && solver_min_power == 32'd8,
          $sformatf("MIN_POWER %0d, solver input %0d after a refused write of 0, expected 8", value, solver_min_power));
    expect_ok(1'b1, MIN_POWER, 32'hC001_0203, value, "MIN_POWER write");
    solver_reset(10);
    dsp_reset(10);
    repeat (8) @(posedge ctrl_clk);
    expect_ok(1'b0, MIN_POWER, '0, value, "MIN_POWER read after the resets");
    check(value == 32'hC001_0203 && solver_min_power == 32'hC001_0203,
          $sformatf("MIN_POWER %08h, solver input %08h after solver and dsp resets, expected c0010203", value,
                    solver_min_power));
    expect_ok(1'b0, STATUS, '0, value, "SOLVER_STATUS read");
    check(value == solver_status, $sformatf("SOLVER_STATUS %08h, the solver shows %08h", value, solver_status));
    access(1'b1, STATUS, 32'h0, result);
    check(result.answered && result.failed, "SOLVER_STATUS write not refused");
    expect_ok(1'b1, MIN_POWER, 32'd8, value, "MIN_POWER write");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    #60;
    ctrl_rst = 1'b0;
    @(posedge dsp_clk) #0.1 dsp_rst = 1'b0;
    repeat (3) @(posedge solver_clk);
    #0.1 solver_rst = 1'b0;
    solver_enabled = 1'b1;
    #3us;

    next_case("solver reset alone, in mid-traffic");
    for (int k = 0; k < 10; k++) begin
      solver_reset(2 + 3 * k);
      #(500ns + 130ns * k);
    end
    next_case("dsp reset alone, in mid-traffic");
    for (int k = 0; k < 10; k++) begin
      dsp_reset(2 + 5 * k);
      #(500ns + 130ns * k);
    end
    next_case("coefficient register port, solver reset");
    register_port_case(1, "solver reset");
    next_case("coefficient register port, control reset");
    register_port_case(0, "control reset");
    next_case("host bank withdrawn by a solver reset");
    withdrawn_case(1'b0);
    next_case("host bank withdrawn by a dsp reset");
    withdrawn_case(1'b1);
    next_case("minimum power and solver status registers");
    solver_registers_case();
    next_case("end");
    #2us;

    $display("window port: %0d windows, %0d words, %0d cancelled, first window at most %0d solver cycles after a release",
             windows_done, window_words, window_cancels, window_worst);
    $display("coefficient write port: %0d solver writes, first write at most %0d solver cycles after a release",
             solver_writes, solver_worst);
    check(windows_done > 30, $sformatf("only %0d windows done", windows_done));
    check(solver_writes > 500, "too few solver writes");
    if (errors != 0) begin
      foreach (failed_cases[i]) $display("ERROR failed case: %s", failed_cases[i]);
      $display("FAIL solver_ports: %0d errors in %0d checks", errors, checks);
      $fatal(1, "solver port testbench failed");
    end
    $display("PASS solver_ports: %0d checks, %0.0f us simulated", checks, $realtime / 1000.0);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR time limit reached");
    $display("FAIL solver_ports: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "solver port testbench timed out");
  end

endmodule
