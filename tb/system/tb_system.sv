// ============================================================================
// tb_system.sv : system block, domain resets, watchdog and flash updater
// ============================================================================

module tb_system;
  import ssb_pkg::*;
  import system_pkg::*;

  parameter int WATCHDOG_CYCLES = 6000;
  parameter int DELAY_CYCLES    = 200;
  parameter int PROGRAMN_CYCLES = 256;
  parameter int POR_LOG2        = 6;
  parameter int KEEPALIVE_UNIT  = 100;

  localparam int PRIMARY    = 0;
  localparam int UNCONFIRMED = 1;
  localparam int GOLDEN     = 2;
  localparam int FLASH      = 3;
  localparam int TARGETS    = 4;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Every clock has its own period or phase, so no two domains share edges.
  logic              ctrl_clk   = 1'b0;
  logic              dsp_clk    = 1'b0;
  logic              solver_clk = 1'b0;
  logic              sys_clk    = 1'b0;
  logic              rx_clk     = 1'b0;
  logic [INPUTS-1:0] cap_clk    = '0;
  logic [INPUTS-1:0] cap_run    = '1;
  logic              ref_locked = 1'b1;
  logic              sys_locked = 1'b1;
  logic              records_hold = 1'b0;

  always #10.000 ctrl_clk   = ~ctrl_clk;
  always #4.000  dsp_clk    = ~dsp_clk;
  always #8.000  solver_clk = ~solver_clk;
  always #3.997  sys_clk    = ~sys_clk;
  always #4.013  rx_clk     = ~rx_clk;

  for (genvar i = 0; i < INPUTS; i++) begin : g_cap_clock
    initial begin
      #(1.3 * i + 0.7);
      forever begin
        #4.000;
        if (cap_run[i]) cap_clk[i] = ~cap_clk[i];
        else            cap_clk[i] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------
  logic [DOMAINS-1:0] reset_command;
  logic               power_on_rst;
  logic               ctrl_rst;
  logic               dsp_rst;
  logic               solver_rst;
  logic               sys_rst;
  logic               rx_rst;
  logic [INPUTS-1:0]  cap_rst;
  logic [INPUTS-1:0]  capture_request;
  logic               window_end;
  logic [DOMAINS-1:0] in_reset;
  logic [DOMAINS-1:0] clock_present;

  logic [TARGETS-1:0] programn_low;
  logic [TARGETS-1:0] image_confirmed;
  logic [TARGETS-1:0] watchdog_running;
  logic               flash_busy;

  reg_bus_driver primary_bus     (.clk(ctrl_clk));
  reg_bus_driver unconfirmed_bus (.clk(ctrl_clk));
  reg_bus_driver golden_bus      (.clk(ctrl_clk));
  reg_bus_driver flash_bus       (.clk(ctrl_clk));

  reset_control #(.POR_LOG2(POR_LOG2)) u_resets (
    .ctrl_clk        (ctrl_clk),
    .dsp_clk         (dsp_clk),
    .solver_clk      (solver_clk),
    .sys_clk         (sys_clk),
    .rx_clk          (rx_clk),
    .cap_clk         (cap_clk),
    .ref_locked      (ref_locked),
    .sys_locked      (sys_locked),
    .records_hold    (records_hold),
    .command         (reset_command),
    .power_on_rst    (power_on_rst),
    .ctrl_rst        (ctrl_rst),
    .dsp_rst         (dsp_rst),
    .solver_rst      (solver_rst),
    .sys_rst         (sys_rst),
    .rx_rst          (rx_rst),
    .cap_rst         (cap_rst),
    .capture_request (capture_request),
    .window_end      (window_end),
    .in_reset        (in_reset),
    .clock_present   (clock_present)
  );

  // Primary image, wired to the reset controller as in the top level
  system_registers #(
    .GOLDEN          (1'b0),
    .VERSION_MAJOR   (16'd3),
    .VERSION_MINOR   (16'd7),
    .WATCHDOG_CYCLES (32'(WATCHDOG_CYCLES)),
    .DELAY_CYCLES    (DELAY_CYCLES),
    .PROGRAMN_CYCLES (PROGRAMN_CYCLES),
    .KEEPALIVE_UNIT  (KEEPALIVE_UNIT)
  ) u_primary (
    .clk              (ctrl_clk),
    .rst              (ctrl_rst),
    .power_on_rst     (power_on_rst),
    .reg_request      (primary_bus.request),
    .reg_response     (primary_bus.response),
    .bus_request      (primary_bus.request.req || flash_bus.request.req),
    .ref_locked       (ref_locked),
    .sys_locked       (sys_locked),
    .ref_present      (clock_present[DOMAIN_DSP]),
    .capture_present  (clock_present[DOMAIN_CAPTURE +: INPUTS]),
    .capture_placed   (4'b0101),
    .syn_lock         (1'b1),
    .time_unverified  (1'b1),
    .in_reset         (in_reset),
    .clock_present    (clock_present),
    .flash_busy       (flash_busy),
    .primary_valid    (1'b0),
    .reset_command    (reset_command),
    .programn_low     (programn_low[PRIMARY]),
    .image_confirmed  (image_confirmed[PRIMARY]),
    .watchdog_running (watchdog_running[PRIMARY])
  );

  // A second primary image with its own power-up, control reset and flash
  // busy level, left unconfirmed so that its watchdog expires
  logic unconfirmed_power_rst  = 1'b1;
  logic unconfirmed_rst        = 1'b1;
  logic unconfirmed_flash_busy = 1'b0;
  logic [DOMAINS-1:0] unconfirmed_command;

  system_registers #(
    .GOLDEN          (1'b0),
    .WATCHDOG_CYCLES (32'(WATCHDOG_CYCLES)),
    .DELAY_CYCLES    (DELAY_CYCLES),
    .PROGRAMN_CYCLES (PROGRAMN_CYCLES),
    .KEEPALIVE_UNIT  (KEEPALIVE_UNIT)
  ) u_unconfirmed (
    .clk              (ctrl_clk),
    .rst              (unconfirmed_rst),
    .power_on_rst     (unconfirmed_power_rst),
    .reg_request      (unconfirmed_bus.request),
    .reg_response     (unconfirmed_bus.response),
    .bus_request      (unconfirmed_bus.request.req),
    .ref_locked       (1'b1),
    .sys_locked       (1'b1),
    .ref_present      (1'b1),
    .capture_present  ('1),
    .capture_placed   ('1),
    .syn_lock         (1'b1),
    .time_unverified  (1'b0),
    .in_reset         ('0),
    .clock_present    ('1),
    .flash_busy       (unconfirmed_flash_busy),
    .primary_valid    (1'b0),
    .reset_command    (unconfirmed_command),
    .programn_low     (programn_low[UNCONFIRMED]),
    .image_confirmed  (image_confirmed[UNCONFIRMED]),
    .watchdog_running (watchdog_running[UNCONFIRMED])
  );

  logic [DOMAINS-1:0] golden_command;

  system_registers #(
    .GOLDEN          (1'b1),
    .WATCHDOG_CYCLES (32'(WATCHDOG_CYCLES)),
    .DELAY_CYCLES    (DELAY_CYCLES),
    .PROGRAMN_CYCLES (PROGRAMN_CYCLES)
  ) u_golden (
    .clk              (ctrl_clk),
    .rst              (ctrl_rst),
    .power_on_rst     (power_on_rst),
    .reg_request      (golden_bus.request),
    .reg_response     (golden_bus.response),
    .bus_request      (golden_bus.request.req),
    .ref_locked       (1'b1),
    .sys_locked       (1'b1),
    .ref_present      (1'b1),
    .capture_present  ('1),
    .capture_placed   ('1),
    .syn_lock         (1'b1),
    .time_unverified  (1'b1),
    .in_reset         ('1),
    .clock_present    ('1),
    .flash_busy       (flash_busy),
    .primary_valid    (primary_valid),
    .reset_command    (golden_command),
    .programn_low     (programn_low[GOLDEN]),
    .image_confirmed  (image_confirmed[GOLDEN]),
    .watchdog_running (watchdog_running[GOLDEN])
  );

  assign programn_low[FLASH] = 1'b0;

  logic flash_clk;
  logic flash_cs_n;
  logic flash_mosi;
  logic flash_miso;
  logic flash_wp_n;
  logic flash_hold_n;

  logic primary_valid;

  flash_updater u_flash (
    .clk           (ctrl_clk),
    .rst           (ctrl_rst),
    .reg_request   (flash_bus.request),
    .reg_response  (flash_bus.response),
    .busy          (flash_busy),
    .primary_valid (primary_valid),
    .flash_clk     (flash_clk),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  flash_model u_chip (
    .sclk (flash_clk),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // --------------------------------------------------------------------------
  // Checks and counts
  // --------------------------------------------------------------------------
  int errors;
  int checks;
  int cycle;
  int cases;

  always @(posedge ctrl_clk) cycle++;

  task automatic error(string message);
    errors++;
    if (errors <= 1000) $display("ERROR ctrl cycle %0d: %s", cycle, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endtask

  // One line per case, with the errors it added
  int case_errors;

  task automatic case_end(string name);
    cases++;
    $display("%s case %s (%0d errors)", errors == case_errors ? "PASS" : "FAIL", name, errors - case_errors);
    case_errors = errors;
  endtask

  // Reset outputs in the bit order of RESETS, with ctrl_rst last
  logic [DOMAINS-1:0] resets;
  logic [DOMAINS-1:0] reset_seen;

  assign resets = {ctrl_rst, rx_rst, sys_rst, solver_rst, dsp_rst, cap_rst};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset_watch
    always @(posedge resets[d]) reset_seen[d] = 1'b1;
  end

  // PROGRAMN pulses, with the ctrl cycle at which each began and its length
  int programn_start  [TARGETS];
  int programn_length [TARGETS];
  int programn_pulses [TARGETS];

  initial for (int t = 0; t < TARGETS; t++) begin
    programn_pulses[t] = 0;
    programn_length[t] = 0;
  end

  always @(posedge ctrl_clk)
    for (int t = 0; t < TARGETS; t++) begin
      if (programn_low[t] && programn_length[t] == 0) begin
        programn_start[t] = cycle;
        programn_pulses[t]++;
      end
      programn_length[t] = programn_low[t] ? programn_length[t] + 1 : 0;
      if (programn_length[t] == PROGRAMN_CYCLES + 1)
        error($sformatf("target %0d: PROGRAMN held low over %0d cycles", t, PROGRAMN_CYCLES));
    end

  // Watchdog stops, delayed sys commands and every command of the
  // unconfirmed image, for the expiry and REBOOT cases
  int                 running_fell;
  int                 flash_idle_cycle;
  int                 sys_command_cycle [TARGETS];
  logic [DOMAINS-1:0] unconfirmed_commanded;
  logic [TARGETS-1:0] control_commanded;
  int                 busy_programn;

  always @(negedge watchdog_running[UNCONFIRMED]) running_fell = cycle;
  always @(negedge flash_busy) flash_idle_cycle = cycle;

  always @(posedge ctrl_clk) begin
    if (reset_command[DOMAIN_SYS] === 1'b1)  sys_command_cycle[PRIMARY] = cycle;
    if (golden_command[DOMAIN_SYS] === 1'b1) sys_command_cycle[GOLDEN]  = cycle;
    unconfirmed_commanded |= unconfirmed_command;
    if (reset_command[DOMAIN_CONTROL] === 1'b1)  control_commanded[PRIMARY] = 1'b1;
    if (golden_command[DOMAIN_CONTROL] === 1'b1) control_commanded[GOLDEN]  = 1'b1;
    if (programn_low[UNCONFIRMED] === 1'b1 && unconfirmed_flash_busy) busy_programn++;
  end

  // A reboot never starts while a flash command runs
  logic [TARGETS-1:0] programn_was_low = '0;

  always @(posedge ctrl_clk) begin
    if (programn_low[PRIMARY] === 1'b1 && !programn_was_low[PRIMARY] && flash_busy === 1'b1)
      error("primary PROGRAMN fell while the flash updater was busy");
    if (programn_low[GOLDEN] === 1'b1 && !programn_was_low[GOLDEN] && flash_busy === 1'b1)
      error("golden PROGRAMN fell while the flash updater was busy");
    programn_was_low = programn_low;
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  // The ack cycle is returned, so delays can be measured from it
  task automatic access(int target, bit write, logic [15:0] address, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit failed, output int ack_cycle);
    reg_bus_pkg::result_t result;
    bit                   held;
    case (target)
      PRIMARY:     primary_bus.access(write, address, wdata, 64, result);
      UNCONFIRMED: unconfirmed_bus.access(write, address, wdata, 64, result);
      GOLDEN:      golden_bus.access(write, address, wdata, 64, result);
      default:     flash_bus.access(write, address, wdata, 64, result);
    endcase
    failed = result.failed;
    if (!result.answered) begin
      error($sformatf("target %0d address %04h: no acknowledge", target, address));
      return;
    end
    rdata     = result.rdata;
    ack_cycle = cycle;
    @(negedge ctrl_clk);
    case (target)
      PRIMARY:     held = primary_bus.response.ack;
      UNCONFIRMED: held = unconfirmed_bus.response.ack;
      GOLDEN:      held = golden_bus.response.ack;
      default:     held = flash_bus.response.ack;
    endcase
    if (held) error($sformatf("target %0d address %04h: acknowledge held two cycles", target, address));
  endtask

  task automatic read_ok(int target, logic [15:0] address, output logic [31:0] rdata);
    bit failed;
    int ack_cycle;
    access(target, 1'b0, address, '0, rdata, failed, ack_cycle);
    check(!failed, $sformatf("target %0d read %04h answered err", target, address));
  endtask

  task automatic write_expect(int target, logic [15:0] address, logic [31:0] wdata, bit expect_err, string what);
    logic [31:0] rdata;
    bit          failed;
    int          ack_cycle;
    access(target, 1'b1, address, wdata, rdata, failed, ack_cycle);
    check(failed == expect_err, $sformatf("%s: err %0b, expected %0b", what, failed, expect_err));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge ctrl_clk);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================
  task automatic power_up();
    logic [31:0] value;
    check(power_on_rst === 1'b1, "power-on reset not asserted at configuration");
    wait (power_on_rst === 1'b0);
    check(cycle >= (1 << POR_LOG2) && cycle <= (1 << POR_LOG2) + 4,
          $sformatf("power-on reset released at cycle %0d, expected %0d", cycle, 1 << POR_LOG2));
    wait_cycles(40);
    check(resets === '0, $sformatf("domain resets %b still asserted after power-up", resets));

    read_ok(PRIMARY, 16'h0000, value);
    check(value == DEVICE_ID, $sformatf("DEVICE_ID %08h", value));
    read_ok(PRIMARY, 16'h0004, value);
    check(value == 32'h0003_0007, $sformatf("VERSION %08h", value));
    write_expect(PRIMARY, 16'h0000, 32'h0, 1'b1, "write to DEVICE_ID");
    write_expect(PRIMARY, 16'h0010, 32'hA5C3_0F96, 1'b0, "write to SCRATCH");
    read_ok(PRIMARY, 16'h0010, value);
    check(value == 32'hA5C3_0F96, $sformatf("SCRATCH %08h", value));
    write_expect(PRIMARY, 16'h0028, 32'h0, 1'b1, "write to offset 0x28");
    write_expect(PRIMARY, 16'h0012, 32'h0, 1'b1, "misaligned write");
    read_ok(PRIMARY, 16'h000C, value);
    check(value[5:2] == 4'b1111 && value[6] && !value[7] && !value[8] && value[1:0] == 2'b11,
          $sformatf("STATUS %08h with every clock running", value));
    case_end("power-up");
  endtask

  // ==========================================================================
  // Watchdog confirmed in time
  // ==========================================================================
  task automatic watchdog_confirmed();
    logic [31:0] value;
    logic [31:0] later;
    read_ok(PRIMARY, 16'h0008, value);
    check(value[2:0] == 3'b100, $sformatf("IMAGE %03b before CONFIRM, expected primary, running", value[2:0]));
    read_ok(PRIMARY, 16'h001C, value);
    wait_cycles(100);
    read_ok(PRIMARY, 16'h001C, later);
    check(value > 0 && value < WATCHDOG_CYCLES && value - later >= 100 && value - later <= 110,
          $sformatf("WATCHDOG %0d then %0d over 100 cycles", value, later));

    write_expect(PRIMARY, 16'h001C, CONFIRM_KEY ^ 32'h1, 1'b1, "WATCHDOG write of another value");
    write_expect(PRIMARY, 16'h0018, CONFIRM_KEY, 1'b1, "REBOOT write of the confirm key");
    write_expect(PRIMARY, 16'h001C, CONFIRM_KEY, 1'b0, "CONFIRM in time");
    read_ok(PRIMARY, 16'h0008, value);
    check(value[2:0] == 3'b010, $sformatf("IMAGE %03b after CONFIRM, expected confirmed, stopped", value[2:0]));
    read_ok(PRIMARY, 16'h001C, value);
    check(value == 0, $sformatf("WATCHDOG %0d after CONFIRM", value));
    case_end("watchdog confirmed in time");
  endtask

  // ==========================================================================
  // Watchdog left to expire
  // ==========================================================================
  // The image is powered up here, its control reset is pulsed half way so
  // that a control reset is seen not to restart the count, and the expiry
  // must come WATCHDOG_CYCLES after the power-on reset. From the expiry every
  // request is refused and changes nothing, and PROGRAMN follows the expiry
  // by the reboot delay. The REBOOT key among the refused writes must not
  // restart that delay.
  task automatic watchdog_expired();
    logic [31:0] value;
    int          released;
    int          expiry;
    unconfirmed_power_rst = 1'b1;
    unconfirmed_rst       = 1'b1;
    wait_cycles(5);
    @(posedge ctrl_clk);
    #1 unconfirmed_power_rst = 1'b0;
    unconfirmed_rst = 1'b0;
    released = cycle;

    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[2:0] == 3'b100, $sformatf("unconfirmed IMAGE %03b", value[2:0]));

    wait_cycles(WATCHDOG_CYCLES / 2);
    unconfirmed_rst = 1'b1;
    wait_cycles(8);
    unconfirmed_rst = 1'b0;
    read_ok(UNCONFIRMED, 16'h001C, value);
    check(int'(value) <= WATCHDOG_CYCLES - (cycle - released) + 4 &&
          int'(value) >= WATCHDOG_CYCLES - (cycle - released) - 4,
          $sformatf("WATCHDOG %0d after %0d cycles and a control reset", value, cycle - released));

    write_expect(UNCONFIRMED, 16'h001C, 32'h0000_0001, 1'b1, "WATCHDOG write of another value");
    check(programn_pulses[UNCONFIRMED] == 0, "PROGRAMN before the watchdog expired");

    while (watchdog_running[UNCONFIRMED] !== 1'b0 && cycle - released < WATCHDOG_CYCLES + 100) @(negedge ctrl_clk);
    expiry = running_fell;
    unconfirmed_commanded = '0;
    check(expiry - released >= WATCHDOG_CYCLES && expiry - released <= WATCHDOG_CYCLES + 4,
          $sformatf("watchdog stopped %0d cycles after power-up, watchdog %0d", expiry - released, WATCHDOG_CYCLES));
    check(!image_confirmed[UNCONFIRMED], "image confirmed by the expiry");

    expect_all_refused("after the expiry");
    check(programn_pulses[UNCONFIRMED] == 0,
          $sformatf("PROGRAMN %0d cycles after the expiry, before the reboot delay", cycle - expiry));

    while (programn_low[UNCONFIRMED] !== 1'b1 && cycle - expiry < 2 * DELAY_CYCLES) @(negedge ctrl_clk);
    wait_cycles(2);
    check(programn_start[UNCONFIRMED] - expiry >= DELAY_CYCLES &&
          programn_start[UNCONFIRMED] - expiry <= DELAY_CYCLES + 4,
          $sformatf("PROGRAMN low %0d cycles after the expiry, expected the reboot delay of %0d",
                    programn_start[UNCONFIRMED] - expiry, DELAY_CYCLES));
    while (programn_low[UNCONFIRMED] === 1'b1) @(negedge ctrl_clk);
    check(programn_pulses[UNCONFIRMED] == 1, $sformatf("%0d PROGRAMN pulses", programn_pulses[UNCONFIRMED]));
    check(cycle - programn_start[UNCONFIRMED] >= PROGRAMN_CYCLES - 1 &&
          cycle - programn_start[UNCONFIRMED] <= PROGRAMN_CYCLES + 1,
          $sformatf("PROGRAMN low for %0d cycles", cycle - programn_start[UNCONFIRMED]));

    expect_all_refused("after the expiry's PROGRAMN");
    wait_cycles(DELAY_CYCLES + 2 * PROGRAMN_CYCLES);
    check(programn_pulses[UNCONFIRMED] == 1, "PROGRAMN pulsed again after the refused writes");
    check(unconfirmed_commanded === '0,
          $sformatf("refused RESETS writes after the expiry commanded resets %b", unconfirmed_commanded));
    check(!image_confirmed[UNCONFIRMED] && !watchdog_running[UNCONFIRMED],
          $sformatf("image_confirmed %0b, watchdog_running %0b after the expiry", image_confirmed[UNCONFIRMED],
                    watchdog_running[UNCONFIRMED]));
    case_end("watchdog expiry");
  endtask

  // Each register of the unconfirmed image, read and written with a value
  // that it would otherwise take, must be answered with status 2
  task automatic expect_all_refused(string when);
    logic [31:0] rdata;
    bit          failed;
    int          at;
    logic [15:0] readable [7] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h001C};
    logic [15:0] written  [5] = '{16'h0010, 16'h0014, 16'h0014, 16'h0018, 16'h001C};
    logic [31:0] values   [5] = '{32'h0BAD_F00D, 32'(1) << DOMAIN_SYS, 32'h0000_0001, REBOOT_KEY, CONFIRM_KEY};
    foreach (readable[i]) begin
      access(UNCONFIRMED, 1'b0, readable[i], '0, rdata, failed, at);
      check(failed, $sformatf("%s: read of %04h answered status 0 (%08h)", when, readable[i], rdata));
    end
    foreach (written[i]) begin
      access(UNCONFIRMED, 1'b1, written[i], values[i], rdata, failed, at);
      check(failed, $sformatf("%s: write of %08h to %04h answered status 0", when, values[i], written[i]));
    end
  endtask

  // ==========================================================================
  // Reboot key
  // ==========================================================================
  task automatic reboot(int target, string image);
    logic [31:0] rdata;
    bit          failed;
    int          ack_cycle;
    int          pulses;
    pulses = programn_pulses[target];
    write_expect(target, 16'h0018, REBOOT_KEY + 1, 1'b1, {image, " REBOOT of another value"});
    write_expect(target, 16'h0018, 32'h0, 1'b1, {image, " REBOOT of zero"});
    wait_cycles(DELAY_CYCLES + 50);
    check(programn_pulses[target] == pulses, {image, " PROGRAMN after a refused REBOOT"});

    access(target, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, ack_cycle);
    check(!failed, {image, " REBOOT key answered err"});
    while (programn_low[target] !== 1'b1 && cycle - ack_cycle < 2 * DELAY_CYCLES) @(negedge ctrl_clk);
    check(cycle - ack_cycle >= DELAY_CYCLES && cycle - ack_cycle <= DELAY_CYCLES + 4,
          $sformatf("%s PROGRAMN %0d cycles after the REBOOT acknowledge, expected %0d", image, cycle - ack_cycle,
                    DELAY_CYCLES));
    while (programn_low[target] === 1'b1) @(negedge ctrl_clk);
    check(cycle - programn_start[target] >= PROGRAMN_CYCLES - 1 && cycle - programn_start[target] <= PROGRAMN_CYCLES + 1,
          $sformatf("%s PROGRAMN low for %0d cycles", image, cycle - programn_start[target]));
    check(programn_pulses[target] == pulses + 1, {image, " REBOOT gave more than one pulse"});
    case_end({image, " REBOOT"});
  endtask

  // ==========================================================================
  // Golden image
  // ==========================================================================
  task automatic golden_image();
    logic [31:0] value;
    read_ok(GOLDEN, 16'h0008, value);
    check(value[2:0] == 3'b001, $sformatf("golden IMAGE %03b", value[2:0]));
    read_ok(GOLDEN, 16'h001C, value);
    check(value == 0, $sformatf("golden WATCHDOG %0d", value));
    read_ok(GOLDEN, 16'h000C, value);
    check((value & STATUS_PRIMARY_ONLY) == 0, $sformatf("golden STATUS %08h shows DSP or capture bits", value));
    read_ok(GOLDEN, 16'h0014, value);
    check(value[5:0] == 0, $sformatf("golden RESETS %08h shows DSP or capture bits", value));
    write_expect(GOLDEN, 16'h0014, 32'h10, 1'b1, "golden RESETS write of the DSP bit");
    write_expect(GOLDEN, 16'h0014, 32'h01, 1'b1, "golden RESETS write of a capture bit");

    // The confirm key is refused and changes nothing
    write_expect(GOLDEN, 16'h001C, CONFIRM_KEY, 1'b1, "golden WATCHDOG write of the confirm key");
    read_ok(GOLDEN, 16'h0008, value);
    check(value[2:0] == 3'b001, $sformatf("golden IMAGE %03b after the confirm key", value[2:0]));
    read_ok(GOLDEN, 16'h001C, value);
    check(value == 0, $sformatf("golden WATCHDOG %0d after the confirm key", value));
    check(!image_confirmed[GOLDEN] && !watchdog_running[GOLDEN],
          $sformatf("golden image_confirmed %0b, watchdog_running %0b after the confirm key",
                    image_confirmed[GOLDEN], watchdog_running[GOLDEN]));
    write_expect(GOLDEN, 16'h001C, CONFIRM_KEY, 1'b1, "second golden WATCHDOG write of the confirm key");
    write_expect(GOLDEN, 16'h001C, 32'h0, 1'b1, "golden WATCHDOG write of zero");

    wait_cycles(WATCHDOG_CYCLES + 100);
    check(programn_pulses[GOLDEN] == 0, "golden image pulled PROGRAMN by itself");
    check(!image_confirmed[GOLDEN], "golden image_confirmed set");
    case_end("golden image");
  endtask

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // A write of one RESETS bit must assert that domain's reset and no other,
  // except that a DSP reset also resets the solver.
  function automatic string domain_name(int d);
    string names [DOMAINS] = '{"capture 0", "capture 1", "capture 2", "capture 3", "dsp", "solver", "sys",
                               "receive", "control"};
    return names[d];
  endfunction

  task automatic domain_reset(int domain);
    logic [DOMAINS-1:0] expected;
    logic [31:0]        rdata;
    logic [31:0]        value;
    bit                 failed;
    int                 ack_cycle;
    int                 wait_limit;
    expected         = DOMAINS'(1) << domain;
    if (domain == DOMAIN_DSP) expected[DOMAIN_SOLVER] = 1'b1;
    check(resets === '0, $sformatf("%s reset: resets %b before the command", domain_name(domain), resets));
    reset_seen = '0;

    access(PRIMARY, 1'b1, 16'h0014, 32'(1) << domain, rdata, failed, ack_cycle);
    check(!failed, $sformatf("%s reset command answered err", domain_name(domain)));
    if (domain == DOMAIN_SYS) begin
      wait_cycles(DELAY_CYCLES - 8);
      check(!reset_seen[DOMAIN_SYS], $sformatf("sys reset %0d cycles after the acknowledge, before the delay",
                                               cycle - ack_cycle));
    end else begin
      read_ok(PRIMARY, 16'h0014, value);
      check(value[domain], $sformatf("RESETS %02h does not show the %s reset", value[7:0], domain_name(domain)));
    end

    wait_limit = 400;
    while (resets !== '0 || !reset_seen[domain]) begin
      if (--wait_limit == 0) break;
      @(negedge ctrl_clk);
    end
    check(reset_seen === expected, $sformatf("%s reset command asserted resets %b, expected %b",
                                             domain_name(domain), reset_seen, expected));
    check(resets === '0, $sformatf("%s reset not released (%b)", domain_name(domain), resets));
    wait_cycles(8);
    read_ok(PRIMARY, 16'h0014, value);
    check(value[7:0] == 0, $sformatf("RESETS %02h after the %s reset", value[7:0], domain_name(domain)));
    case_end({domain_name(domain), " reset"});
  endtask

  // A capture reset must be asserted while its clock is stopped, hold until
  // the clock returns, and leave every other domain alone.
  task automatic capture_reset_without_clock(int input_index);
    logic [31:0] value;
    cap_run[input_index] = 1'b0;
    wait_cycles(80);
    read_ok(PRIMARY, 16'h000C, value);
    check(value[2 + input_index] == 1'b0, $sformatf("STATUS %08h shows a stopped ADC %0d clock", value, input_index));
    read_ok(PRIMARY, 16'h0014, value);
    check(value[input_index], $sformatf("RESETS %02h does not show capture %0d without its clock", value[7:0],
                                        input_index));
    check(cap_rst[input_index] === 1'b0, "capture reset asserted before the command");
    reset_seen = '0;

    write_expect(PRIMARY, 16'h0014, 32'(1) << input_index, 1'b0, "capture reset command without clock");
    wait_cycles(4);
    check(cap_rst[input_index] === 1'b1, $sformatf("capture %0d reset not asserted without its clock", input_index));
    wait_cycles(300);
    check(cap_rst[input_index] === 1'b1, $sformatf("capture %0d reset released without its clock", input_index));
    check(reset_seen === DOMAINS'(1) << input_index,
          $sformatf("capture %0d reset without clock asserted resets %b", input_index, reset_seen));

    cap_run[input_index] = 1'b1;
    wait_cycles(10);
    check(cap_rst[input_index] === 1'b0, $sformatf("capture %0d reset held after its clock returned", input_index));
    wait_cycles(80);
    read_ok(PRIMARY, 16'h000C, value);
    check(value[2 + input_index] == 1'b1, $sformatf("STATUS %08h after ADC %0d clock returned", value, input_index));
    check(reset_seen === DOMAINS'(1) << input_index,
          $sformatf("capture %0d reset without clock asserted resets %b", input_index, reset_seen));
    case_end($sformatf("capture %0d reset without its clock", input_index));
  endtask

  // A reference unlock resets the DSP and solver domains only
  task automatic reference_unlock();
    check(resets === '0, "resets asserted before the reference unlock");
    reset_seen = '0;
    ref_locked = 1'b0;
    wait_cycles(20);
    check(dsp_rst === 1'b1 && solver_rst === 1'b1, "reference unlock did not reset the DSP and solver domains");
    ref_locked = 1'b1;
    wait_cycles(20);
    check(resets === '0, $sformatf("resets %b after the reference relocked", resets));
    check(reset_seen === (DOMAINS'(1) << DOMAIN_DSP | DOMAINS'(1) << DOMAIN_SOLVER),
          $sformatf("reference unlock asserted resets %b", reset_seen));
    case_end("reference unlock");
  endtask

  // The readout holds the DSP reset with records_hold, set on the fourth
  // dsp_clk edge after the reset asserts at the latest. A one-cycle reference unlock must give one
  // unbroken reset until the hold clears, and the reset ends five dsp_clk
  // cycles after it.
  bit watch_dsp_reset = 1'b0;
  int dsp_reset_drops;

  always @(negedge dsp_rst) if (watch_dsp_reset) dsp_reset_drops++;

  task automatic records_hold_case();
    int release_cycles;
    check(resets === '0, "resets asserted before the held DSP reset");
    dsp_reset_drops = 0;
    @(negedge dsp_clk);
    watch_dsp_reset = 1'b1;
    ref_locked      = 1'b0;
    @(negedge dsp_clk);
    ref_locked = 1'b1;
    repeat (3) @(posedge dsp_clk);
    #0.5 records_hold = 1'b1;
    repeat (200) @(posedge dsp_clk);
    watch_dsp_reset = 1'b0;
    check(dsp_reset_drops == 0, $sformatf("DSP reset fell %0d times before the readout released it", dsp_reset_drops));
    check(dsp_rst === 1'b1, "DSP reset low while the readout held it");
    @(posedge dsp_clk);
    #0.5 records_hold = 1'b0;
    release_cycles = 0;
    while (dsp_rst === 1'b1 && release_cycles < 20) begin
      @(posedge dsp_clk);
      #0.1 release_cycles++;
    end
    check(release_cycles == 5, $sformatf("DSP reset released %0d dsp_clk cycles after the hold, not 5",
                                         release_cycles));
    wait_cycles(20);
    check(resets === '0, $sformatf("resets %b after the held DSP reset", resets));
    case_end("DSP reset held by the readout");
  endtask

  // ==========================================================================
  // Flash updater
  // ==========================================================================
  task automatic flash_command(logic [23:0] address, logic [2:0] code, bit expect_err, string what);
    write_expect(FLASH, 16'h0600, 32'(address), 1'b0, {what, ": FLASH_ADDRESS write"});
    write_expect(FLASH, 16'h0604, 32'(code), expect_err, what);
  endtask

  task automatic flash_wait(string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      wait_cycles(50);
      read_ok(FLASH, 16'h0608, status);
      if (++polls > 400) begin
        error({what, ": command never finished"});
        break;
      end
    end while (status[0]);
  endtask

  task automatic flash_refused(logic [23:0] address, logic [2:0] code, string what);
    logic [31:0] status;
    int          enables;
    int          writes;
    enables = u_chip.enables;
    writes  = u_chip.written_addresses.size();
    flash_command(address, code, 1'b1, what);
    wait_cycles(4);
    read_ok(FLASH, 16'h0608, status);
    check(!status[0], {what, ": refused command left the updater busy"});
    wait_cycles(200);
    check(u_chip.enables == enables && u_chip.written_addresses.size() == writes,
          {what, ": refused command reached the flash"});
  endtask

  task automatic flash_tests();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] pattern [FLASH_BUFFER_WORDS];
    int          writes;
    bit          refused;

    // Start-up ID read, then the JEDEC ID command
    read_ok(FLASH, 16'h060C, value);
    check(value == 32'h00EF_4018, $sformatf("FLASH_ID %08h after the start-up read", value));
    read_ok(FLASH, 16'h0610, value);
    check(value == 32'h0000_0200, $sformatf("FLASH_CHECK %08h after start-up, expected supported only", value));
    flash_command(24'h0, COMMAND_JEDEC, 1'b0, "JEDEC ID command");
    flash_wait("JEDEC ID", status);
    read_ok(FLASH, 16'h060C, value);
    check(value == 32'h00EF_4018, $sformatf("FLASH_ID %08h", value));
    check(!status[1], "JEDEC ID ended with an error");

    // Refused: golden region, jump sector, alignment and codes
    flash_refused(24'h00_0000, COMMAND_ERASE,   "erase of golden sector 0x000000");
    flash_refused(24'h2F_0000, COMMAND_ERASE,   "erase of golden sector 0x2F0000");
    flash_refused(24'hFF_0000, COMMAND_ERASE,   "erase of the jump sector");
    flash_refused(24'h00_0000, COMMAND_PROGRAM, "program of golden page 0x000000");
    flash_refused(24'h2F_FF80, COMMAND_PROGRAM, "program of golden page 0x2FFF80");
    flash_refused(24'hFF_FF00, COMMAND_PROGRAM, "program of jump page 0xFFFF00");
    flash_refused(24'h30_0040, COMMAND_PROGRAM, "program at an address not a multiple of 128");
    flash_refused(24'h31_0080, COMMAND_ERASE,   "erase at an address not a multiple of 65,536");
    flash_refused(24'h30_0000, 3'd6,            "command code 6");
    flash_refused(24'h30_0000, 3'd7,            "command code 7");
    flash_refused(24'h30_0000, COMMAND_ERASE,   "erase of an image sector before the record erase");
    flash_refused(24'h5E_FF80, COMMAND_PROGRAM, "program of an image page before the record erase");

    // The record sector first, which opens the image sectors
    flash_command(24'h5F_0000, COMMAND_ERASE, 1'b0, "erase of the record sector 0x5F0000");
    flash_wait("erase of the record sector", status);
    read_ok(FLASH, 16'h0610, value);
    check(value[8], $sformatf("FLASH_CHECK %08h after the record erase", value));
    flash_refused(24'h30_0000, 3'd0,            "command code 0");

    // Erase the first primary sector and program one page
    flash_command(24'h30_0000, COMMAND_ERASE, 1'b0, "erase of primary sector 0x300000");
    wait_cycles(4);
    read_ok(FLASH, 16'h0608, status);
    check(status[0], "FLASH_STATUS not busy during an erase");
    flash_command(24'h30_0000, COMMAND_READ, 1'b1, "read command while an erase runs");
    write_expect(FLASH, 16'h0680, 32'h1234_5678, 1'b1, "buffer write while an erase runs");
    flash_wait("erase", status);
    check(!status[1], $sformatf("erase ended with an error, FLASH_STATUS %08h", status));
    check(u_chip.erases == 2, $sformatf("%0d erases reached the flash, expected the record and 0x300000",
                                        u_chip.erases));

    for (int k = 0; k < FLASH_BUFFER_WORDS; k++) begin
      pattern[k] = {8'(4 * k + 8'h11), 8'(4 * k + 8'h22), 8'(8'hC0 ^ k), 8'(8'h0F + 3 * k)};
      write_expect(FLASH, 16'(16'h0680 + 4 * k), pattern[k], 1'b0, "buffer write");
    end
    flash_command(24'h30_0080, COMMAND_PROGRAM, 1'b0, "program of primary page 0x300080");
    wait_cycles(4);
    flash_command(24'h30_0100, COMMAND_PROGRAM, 1'b1, "second program command while busy");
    write_expect(FLASH, 16'h0604, 32'(COMMAND_JEDEC), 1'b1, "JEDEC command while busy");
    access(FLASH, 1'b0, 16'h0684, '0, value, refused, writes);
    check(refused, "buffer read while a program runs not refused");
    flash_wait("program", status);
    check(!status[1], $sformatf("program ended with an error, FLASH_STATUS %08h", status));
    check(u_chip.programs == 1, $sformatf("%0d programs reached the flash", u_chip.programs));
    for (int k = 0; k < FLASH_BUFFER_WORDS; k++)
      for (int b = 0; b < 4; b++)
        check(u_chip.peek(32'h30_0080 + 4 * k + b) == pattern[k][31 - 8 * b -: 8],
              $sformatf("flash byte %06h is %02h, buffer word %0d byte %0d", 32'h30_0080 + 4 * k + b,
                        u_chip.peek(32'h30_0080 + 4 * k + b), k, b));
    check(u_chip.peek(32'h30_007F) == 8'hFF && u_chip.peek(32'h30_0100) == 8'hFF,
          "program wrote outside its 128 bytes");

    // Read back through a cleared buffer
    for (int k = 0; k < FLASH_BUFFER_WORDS; k++)
      write_expect(FLASH, 16'(16'h0680 + 4 * k), 32'h0, 1'b0, "buffer clear");
    flash_command(24'h30_0080, COMMAND_READ, 1'b0, "read of primary page 0x300080");
    flash_wait("read", status);
    for (int k = 0; k < FLASH_BUFFER_WORDS; k++) begin
      read_ok(FLASH, 16'(16'h0680 + 4 * k), value);
      check(value == pattern[k], $sformatf("read back word %0d: %08h, programmed %08h", k, value, pattern[k]));
    end

    // The edges of the writable range are accepted
    flash_command(24'h5E_FF80, COMMAND_PROGRAM, 1'b0, "program of the last image page 0x5EFF80");
    flash_wait("program 0x5EFF80", status);
    flash_command(24'h5F_FF80, COMMAND_PROGRAM, 1'b0, "program of the last primary page 0x5FFF80");
    flash_wait("program 0x5FFF80", status);
    read_ok(FLASH, 16'h0610, value);
    check(!value[8], $sformatf("FLASH_CHECK %08h after a program in the record sector", value));
    flash_refused(24'h31_0000, COMMAND_ERASE, "erase of an image sector after a record program");
    flash_command(24'hFE_0000, COMMAND_ERASE, 1'b0, "erase of the last user sector 0xFE0000");
    flash_wait("erase 0xFE0000", status);
    check(!status[1], "erase of 0xFE0000 ended with an error");

    foreach (u_chip.written_addresses[i]) begin
      logic [23:0] written;
      written = 24'(u_chip.written_addresses[i]);
      check(written >= 24'h30_0000 && written < 24'hFF_0000,
            $sformatf("the flash was written at %06h, a protected address", written));
    end
    check(u_chip.faults == 0, $sformatf("%0d flash protocol faults", u_chip.faults));
    check(flash_wp_n === 1'b1 && flash_hold_n === 1'b1, "flash WP or HOLD not driven high");
    case_end("flash updater");
  endtask

  // ==========================================================================
  // Control reset at its edges
  // ==========================================================================
  // A control reset commanded through RESETS bit 8 cuts off an erase in
  // progress. Requests held on the system and flash ports through the whole
  // reset get no answer and change nothing, and a read sampled in the first
  // cycle after the release is answered at once with the reset value.
  task automatic control_reset_edges();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          ack_cycle;
    int          acks_in_reset;
    int          reset_start;
    int          reset_cycles;
    int          cs_delay;

    write_expect(PRIMARY, 16'h0010, 32'h1357_9BDF, 1'b0, "SCRATCH write before the control reset");
    write_expect(FLASH, 16'h0600, 32'h0030_0000, 1'b0, "FLASH_ADDRESS before the control reset");
    reset_seen = '0;
    access(PRIMARY, 1'b1, 16'h0014, 32'(1) << DOMAIN_CONTROL, rdata, failed, ack_cycle);
    check(!failed, "control reset command answered err");
    wait_cycles(DELAY_CYCLES - 40);
    flash_command(24'h60_0000, COMMAND_ERASE, 1'b0, "erase started before the control reset");
    check(ctrl_rst === 1'b0, "control reset applied before its delay");

    // Requests offered in every cycle of the reset
    u_chip.allow_cut_off = 1'b1;
    wait (ctrl_rst === 1'b1);
    reset_start = cycle;
    cs_delay    = 0;
    while (flash_cs_n !== 1'b1 && cs_delay < 4) begin
      @(posedge ctrl_clk);
      cs_delay++;
    end
    check(cs_delay <= 1, $sformatf("flash chip select raised %0d cycles into the control reset", cs_delay));
    @(negedge ctrl_clk);
    primary_bus.request = '{req: 1'b1, we: 1'b1, addr: 16'h0010, wdata: 32'hDEAD_0001};
    flash_bus.request   = '{req: 1'b1, we: 1'b1, addr: 16'h0600, wdata: 32'h00DE_AD00};
    acks_in_reset = 0;
    fork
      begin : watch_reset
        forever begin
          @(posedge ctrl_clk);
          if (primary_bus.response.ack || flash_bus.response.ack) acks_in_reset++;
          if (flash_cs_n !== 1'b1) error("flash chip select low during the control reset");
        end
      end
    join_none
    @(negedge ctrl_rst);
    disable watch_reset;
    primary_bus.request  = '0;
    flash_bus.request    = '0;
    u_chip.allow_cut_off = 1'b0;
    reset_cycles = cycle - reset_start;
    check(acks_in_reset == 0, $sformatf("%0d answers on the system and flash ports during the control reset",
                                        acks_in_reset));
    check(reset_cycles >= 64 && reset_cycles <= 84, $sformatf("control reset held %0d cycles", reset_cycles));

    // First cycle after the release, on both ports at once
    fork
      begin
        logic [31:0] data;
        bit          refused;
        int          at;
        access(PRIMARY, 1'b0, 16'h0010, '0, data, refused, at);
        check(!refused && at - reset_start - reset_cycles <= 2 && data == 0,
              $sformatf("SCRATCH read in the first cycle after the control reset: err %0b, %08h, answered %0d cycles after the release",
                        refused, data, at - reset_start - reset_cycles));
      end
      begin
        logic [31:0] data;
        bit          refused;
        int          at;
        access(FLASH, 1'b0, 16'h0600, '0, data, refused, at);
        check(!refused && at - reset_start - reset_cycles <= 3 && data == 0,
              $sformatf("FLASH_ADDRESS read in the first cycle after the control reset: err %0b, %08h, answered %0d cycles after the release",
                        refused, data, at - reset_start - reset_cycles));
      end
    join
    write_expect(PRIMARY, 16'h0010, 32'h2468_ACE0, 1'b0, "SCRATCH write after the control reset");
    write_expect(FLASH, 16'h0600, 32'h0031_0000, 1'b0, "FLASH_ADDRESS write after the control reset");
    read_ok(PRIMARY, 16'h0010, value);
    check(value == 32'h2468_ACE0, $sformatf("SCRATCH %08h after the write at the release", value));
    read_ok(FLASH, 16'h0600, value);
    check(value == 32'h0031_0000, $sformatf("FLASH_ADDRESS %08h after the write at the release", value));
    read_ok(FLASH, 16'h0608, status);
    check(status[0], "FLASH_STATUS idle while the start-up after a control reset runs");

    // The start-up polls the flash and reads the ID, then a command runs
    flash_wait("start-up after the control reset", status);
    write_expect(FLASH, 16'h0604, 32'(COMMAND_JEDEC), 1'b0, "JEDEC ID command after the control reset");
    flash_wait("JEDEC ID after the control reset", status);
    read_ok(FLASH, 16'h060C, value);
    check(value == 32'h00EF_4018 && !status[1], $sformatf("FLASH_ID %08h after the control reset", value));
    check(u_chip.faults == 0 && u_chip.cut_offs <= 1,
          $sformatf("%0d flash protocol faults and %0d frames cut off after the control reset", u_chip.faults,
                    u_chip.cut_offs));
    check(reset_seen === DOMAINS'(1) << DOMAIN_CONTROL,
          $sformatf("control reset command asserted resets %b", reset_seen));
    case_end("control reset edges");
  endtask

  // Power-up of the second primary image alone
  task automatic power_up_unconfirmed();
    @(negedge ctrl_clk);
    unconfirmed_power_rst = 1'b1;
    unconfirmed_rst       = 1'b1;
    wait_cycles(5);
    unconfirmed_power_rst = 1'b0;
    unconfirmed_rst       = 1'b0;
  endtask

  // ==========================================================================
  // Confirm key in the last cycles before the expiry
  // ==========================================================================
  // The unconfirmed image is powered up again for each try, and the key is
  // timed from a WATCHDOG read so that it is sampled with cycles_left on the
  // count. With 2 or more left it confirms and is answered 0. With 1 or 0
  // left it is refused with status 2, so is the next request, and PROGRAMN
  // follows the expiry by the reboot delay, long after that answer.
  task automatic confirm_at_expiry(int cycles_left);
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    logic [31:0]          rdata;
    bit                   failed;
    int                   at;
    int                   key_cycle;
    int                   pulses;
    int                   lead;
    bit                   confirms;
    string                what;
    what     = $sformatf("CONFIRM with %0d cycles left", cycles_left);
    confirms = cycles_left >= 2;

    power_up_unconfirmed();
    wait (programn_low[UNCONFIRMED] === 1'b0);
    pulses = programn_pulses[UNCONFIRMED];

    // The read is sampled at the edge that counts request_cycle and returns
    // the count of that cycle
    wait_cycles(WATCHDOG_CYCLES - 200);
    unconfirmed_bus.access(1'b0, 16'h001C, '0, 64, result);
    check(result.answered && !result.failed, {what, ": WATCHDOG read not answered"});
    key_cycle = result.request_cycle + int'(result.rdata) - cycles_left;
    while (unconfirmed_bus.cycle < key_cycle - 1) @(negedge ctrl_clk);
    check(programn_pulses[UNCONFIRMED] == pulses, {what, ": PROGRAMN before the key"});
    unconfirmed_bus.access_now(1'b1, 16'h001C, CONFIRM_KEY, 64, result);
    check(result.request_cycle == key_cycle, $sformatf("%s: key sampled at cycle %0d, planned %0d", what,
                                                       result.request_cycle, key_cycle));
    check(result.answered && result.failed == !confirms,
          $sformatf("%s: answered %0b with status %0d, expected status %0d", what, result.answered,
                    result.failed ? 2 : 0, confirms ? 0 : 2));

    access(UNCONFIRMED, 1'b0, 16'h0000, '0, rdata, failed, at);
    check(failed == !confirms, $sformatf("%s: DEVICE_ID read after the key answered status %0d, expected %0d",
                                         what, failed ? 2 : 0, confirms ? 0 : 2));

    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);
    check(programn_pulses[UNCONFIRMED] == pulses + (confirms ? 0 : 1),
          $sformatf("%s: %0d PROGRAMN pulses, expected %0d", what, programn_pulses[UNCONFIRMED] - pulses,
                    confirms ? 0 : 1));
    if (confirms) begin
      read_ok(UNCONFIRMED, 16'h0008, value);
      check(value[2:1] == 2'b01, $sformatf("%s: IMAGE confirmed %0b running %0b", what, value[1], value[2]));
      read_ok(UNCONFIRMED, 16'h001C, value);
      check(value == 0, $sformatf("%s: WATCHDOG %0d afterwards", what, value));
    end else if (programn_pulses[UNCONFIRMED] > pulses) begin
      lead = programn_start[UNCONFIRMED] - result.ack_cycle;
      check(lead >= DELAY_CYCLES - 4, $sformatf("%s: answer %0d cycles before PROGRAMN, expected at least %0d",
                                                what, lead, DELAY_CYCLES - 4));
      check(programn_start[UNCONFIRMED] - running_fell >= DELAY_CYCLES &&
            programn_start[UNCONFIRMED] - running_fell <= DELAY_CYCLES + 4,
            $sformatf("%s: PROGRAMN %0d cycles after the expiry, expected the reboot delay of %0d", what,
                      programn_start[UNCONFIRMED] - running_fell, DELAY_CYCLES));
    end
    check(image_confirmed[UNCONFIRMED] == confirms && !watchdog_running[UNCONFIRMED],
          $sformatf("%s: image_confirmed %0b, watchdog_running %0b", what, image_confirmed[UNCONFIRMED],
                    watchdog_running[UNCONFIRMED]));
    case_end(what);
  endtask

  // A read sampled with cycles_left on the count, timed as the confirm key
  // above. From the expiry edge, where 1 cycle is left, it is refused.
  task automatic read_at_expiry(int cycles_left);
    reg_bus_pkg::result_t result;
    int                   request_cycle;
    string                what;
    what = $sformatf("DEVICE_ID read with %0d cycles left", cycles_left);

    power_up_unconfirmed();

    wait_cycles(WATCHDOG_CYCLES - 200);
    unconfirmed_bus.access(1'b0, 16'h001C, '0, 64, result);
    check(result.answered && !result.failed, {what, ": WATCHDOG read not answered"});
    request_cycle = result.request_cycle + int'(result.rdata) - cycles_left;
    while (unconfirmed_bus.cycle < request_cycle - 1) @(negedge ctrl_clk);
    unconfirmed_bus.access_now(1'b0, 16'h0000, '0, 64, result);
    check(result.request_cycle == request_cycle, $sformatf("%s: sampled at cycle %0d, planned %0d", what,
                                                           result.request_cycle, request_cycle));
    check(result.answered && result.failed == (cycles_left <= 1),
          $sformatf("%s: answered %0b with status %0d, expected status %0d", what, result.answered,
                    result.failed ? 2 : 0, cycles_left <= 1 ? 2 : 0));
    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);
    case_end(what);
  endtask

  // ==========================================================================
  // Watchdog expiry while the flash updater is busy
  // ==========================================================================
  // The busy level of the unconfirmed image is driven here, from busy_from
  // to busy_until cycles after the expected expiry. PROGRAMN must wait for
  // the reboot delay and for the end of busy, and must never fall while
  // busy. A REBOOT written while busy is refused.
  task automatic expiry_while_busy(int busy_from, int busy_until);
    logic [31:0] rdata;
    bit          failed;
    int          at;
    int          released;
    int          expiry;
    int          idle;
    int          expected;
    int          pulses;
    string       what;
    what = $sformatf("expiry with the updater busy from cycle %0d to %0d of the expiry", busy_from, busy_until);

    @(negedge ctrl_clk);
    unconfirmed_power_rst  = 1'b1;
    unconfirmed_rst        = 1'b1;
    unconfirmed_flash_busy = 1'b0;
    wait_cycles(5);
    unconfirmed_power_rst = 1'b0;
    unconfirmed_rst       = 1'b0;
    released      = cycle;
    pulses        = programn_pulses[UNCONFIRMED];
    busy_programn = 0;

    while (cycle < released + WATCHDOG_CYCLES + busy_from) @(negedge ctrl_clk);
    unconfirmed_flash_busy = 1'b1;
    access(UNCONFIRMED, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, at);
    check(failed, {what, ": REBOOT while busy answered status 0"});

    while (watchdog_running[UNCONFIRMED] !== 1'b0 && cycle - released < WATCHDOG_CYCLES + 100) @(negedge ctrl_clk);
    expiry = running_fell;
    check(expiry - released >= WATCHDOG_CYCLES && expiry - released <= WATCHDOG_CYCLES + 4,
          $sformatf("%s: watchdog stopped %0d cycles after power-up", what, expiry - released));
    access(UNCONFIRMED, 1'b0, 16'h0000, '0, rdata, failed, at);
    check(failed, {what, ": DEVICE_ID read after the expiry answered status 0"});

    while (cycle < expiry + busy_until) @(negedge ctrl_clk);
    unconfirmed_flash_busy = 1'b0;
    idle = cycle;
    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);

    expected = expiry + DELAY_CYCLES > idle ? expiry + DELAY_CYCLES : idle;
    check(busy_programn == 0, $sformatf("%s: PROGRAMN low in %0d cycles of busy", what, busy_programn));
    check(programn_pulses[UNCONFIRMED] == pulses + 1,
          $sformatf("%s: %0d PROGRAMN pulses", what, programn_pulses[UNCONFIRMED] - pulses));
    if (programn_pulses[UNCONFIRMED] > pulses)
      check(programn_start[UNCONFIRMED] >= expected && programn_start[UNCONFIRMED] <= expected + 4,
            $sformatf("%s: PROGRAMN %0d cycles after the expiry and %0d after idle, expected %0d after the expiry",
                      what, programn_start[UNCONFIRMED] - expiry, programn_start[UNCONFIRMED] - idle,
                      expected - expiry));
    case_end(what);
  endtask

  // ==========================================================================
  // Flash command started while an accepted REBOOT waits its delay
  // ==========================================================================
  // A control reset and a REBOOT are written with the updater idle, and an
  // erase of user data is started before their delay ends. PROGRAMN must go
  // low 2 cycles after FLASH_STATUS bit 0 clears, and the control reset,
  // which would cut the erase off, must not be applied.
  task automatic command_after_reboot(int target, string image);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          ack_cycle;
    int          pulses;
    string       what;
    what   = {image, " REBOOT followed by a flash command"};
    pulses = programn_pulses[target];
    control_commanded[target] = 1'b0;

    access(target, 1'b1, 16'h0014, 32'(1) << DOMAIN_CONTROL, rdata, failed, ack_cycle);
    check(!failed, {what, ": control reset command answered err"});
    access(target, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, ack_cycle);
    check(!failed, {what, ": REBOOT with the updater idle answered err"});
    wait_cycles(DELAY_CYCLES / 2);
    flash_command(24'h60_0000, COMMAND_ERASE, 1'b0, {what, ": erase of user data at 0x600000"});
    flash_idle_cycle = -1;
    wait_cycles(DELAY_CYCLES);
    check(programn_pulses[target] == pulses, $sformatf("%s: PROGRAMN while the erase runs", what));
    flash_wait({what, ": erase"}, status);
    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);

    check(programn_pulses[target] == pulses + 1,
          $sformatf("%s: %0d PROGRAMN pulses", what, programn_pulses[target] - pulses));
    if (programn_pulses[target] > pulses && flash_idle_cycle >= 0)
      check(programn_start[target] - flash_idle_cycle >= 1 && programn_start[target] - flash_idle_cycle <= 4,
            $sformatf("%s: PROGRAMN %0d cycles after FLASH_STATUS bit 0 cleared, expected 2", what,
                      programn_start[target] - flash_idle_cycle));
    check(flash_idle_cycle >= 0, {what, ": the erase never ended"});
    check(!control_commanded[target], {what, ": the control reset due with the waiting reboot was applied"});
    case_end(what);
  endtask

  // ==========================================================================
  // REBOOT while the flash updater is busy
  // ==========================================================================
  // The key is written while an erase, a program and a read of the user data
  // region run, at the start of each and during the status polls. Each is
  // refused and leaves no trace, so no PROGRAMN follows, and the sys reset
  // written just before still fires when its own delay ends. Once the
  // updater is idle the key is taken.
  task automatic reboot_while_busy(int target, string image);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          sys_ack;
    int          ack_cycle;
    int          pulses;
    int          erases;
    logic [2:0]  codes [3] = '{COMMAND_ERASE, COMMAND_PROGRAM, COMMAND_READ};
    string       names [3] = '{"an erase", "a program", "a read"};
    pulses = programn_pulses[target];
    erases = u_chip.erases;

    sys_command_cycle[target] = -1;
    access(target, 1'b1, 16'h0014, 32'(1) << DOMAIN_SYS, rdata, failed, sys_ack);
    check(!failed, {image, ": sys reset command answered err"});

    foreach (codes[c]) begin
      flash_command(24'h60_0000, codes[c], 1'b0, {image, ": ", names[c], " of user data at 0x600000"});
      access(target, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, ack_cycle);
      check(failed, $sformatf("%s: REBOOT at the start of %s answered status 0", image, names[c]));
      read_ok(FLASH, 16'h0608, status);
      check(status[0], $sformatf("%s: %s ended before the REBOOT was answered", image, names[c]));
      wait_cycles(DELAY_CYCLES / 2);
      access(target, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, ack_cycle);
      check(failed, $sformatf("%s: REBOOT %0d cycles into %s answered status 0", image, DELAY_CYCLES / 2,
                              names[c]));
      read_ok(FLASH, 16'h0608, status);
      check(status[0], $sformatf("%s: %s ended before the second REBOOT was answered", image, names[c]));
      if (c == 0) begin
        wait_cycles(sys_ack + DELAY_CYCLES + 10 - cycle);
        check(sys_command_cycle[target] - sys_ack >= DELAY_CYCLES &&
              sys_command_cycle[target] - sys_ack <= DELAY_CYCLES + 4,
              $sformatf("%s: sys reset commanded %0d cycles after its acknowledge (-1 for none), expected %0d",
                        image, sys_command_cycle[target] < 0 ? -1 : sys_command_cycle[target] - sys_ack,
                        DELAY_CYCLES));
      end
      flash_wait({image, ": ", names[c], " of user data"}, status);
      check(!status[1], $sformatf("%s: %s of user data ended with an error", image, names[c]));
    end
    check(u_chip.erases == erases + 1, $sformatf("%s: %0d erases reached the flash", image, u_chip.erases - erases));

    wait_cycles(DELAY_CYCLES + 50);
    check(programn_pulses[target] == pulses, $sformatf("%s: %0d PROGRAMN pulses after REBOOTs refused while busy",
                                                      image, programn_pulses[target] - pulses));

    access(target, 1'b1, 16'h0018, REBOOT_KEY, rdata, failed, ack_cycle);
    check(!failed, {image, ": REBOOT with the updater idle answered err"});
    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);
    check(programn_pulses[target] == pulses + 1,
          $sformatf("%s: %0d PROGRAMN pulses after a REBOOT with the updater idle", image,
                    programn_pulses[target] - pulses));
    if (programn_pulses[target] > pulses)
      check(programn_start[target] - ack_cycle >= DELAY_CYCLES && programn_start[target] - ack_cycle <= DELAY_CYCLES + 4,
            $sformatf("%s: PROGRAMN %0d cycles after the REBOOT with the updater idle, expected %0d", image,
                      programn_start[target] - ack_cycle, DELAY_CYCLES));
    case_end({image, " REBOOT while the flash updater is busy"});
  endtask

  // ==========================================================================
  // Check of the primary image against its update record
  // ==========================================================================
  // The reference CRC is computed MSB first with the unreflected polynomial
  // and reflected bytes, a different form from the updater's.
  function automatic logic [7:0] reflect8(logic [7:0] value);
    for (int b = 0; b < 8; b++) reflect8[b] = value[7 - b];
  endfunction

  function automatic logic [31:0] crc32(byte unsigned data [$]);
    logic [31:0] value;
    logic [31:0] result;
    value = '1;
    foreach (data[i]) begin
      value ^= {reflect8(data[i]), 24'd0};
      for (int b = 0; b < 8; b++) value = value[31] ? (value << 1) ^ 32'h04C1_1DB7 : value << 1;
    end
    for (int b = 0; b < 32; b++) result[b] = value[31 - b];
    return ~result;
  endfunction

  // Loads 128 bytes from address into the flash through the buffer
  task automatic program_bytes(logic [23:0] address, byte unsigned data [$], string what);
    logic [31:0] status;
    logic [31:0] word;
    for (int k = 0; k < FLASH_BUFFER_WORDS; k++) begin
      for (int b = 0; b < 4; b++) word[31 - 8 * b -: 8] = 4 * k + b < data.size() ? data[4 * k + b] : 8'hFF;
      write_expect(FLASH, 16'(16'h0680 + 4 * k), word, 1'b0, {what, ": buffer write"});
    end
    flash_command(address, COMMAND_PROGRAM, 1'b0, what);
    flash_wait(what, status);
    check(!status[1], {what, ": ended with an error"});
  endtask

  task automatic write_record(logic [31:0] magic, logic [31:0] length, logic [31:0] crc, logic [31:0] seal,
                              string what);
    logic [31:0] status;
    byte unsigned record [$];
    flash_command(24'h5F_0000, COMMAND_ERASE, 1'b0, {what, ": record erase"});
    flash_wait({what, ": record erase"}, status);
    for (int b = 3; b >= 0; b--) record.push_back(magic[8 * b +: 8]);
    for (int b = 3; b >= 0; b--) record.push_back(length[8 * b +: 8]);
    for (int b = 3; b >= 0; b--) record.push_back(crc[8 * b +: 8]);
    for (int b = 3; b >= 0; b--) record.push_back(seal[8 * b +: 8]);
    program_bytes(24'h5F_0000, record, {what, ": record program"});
  endtask

  task automatic run_check(logic [2:0] expected, logic [31:0] expected_crc, string what);
    logic [31:0] status;
    logic [31:0] value;
    flash_command(24'h0, COMMAND_CHECK, 1'b0, what);
    read_ok(FLASH, 16'h0610, value);
    check(value[2:0] == CHECK_NONE, $sformatf("%s: FLASH_CHECK result %0d while the check runs", what, value[2:0]));
    flash_wait(what, status);
    check(!status[1], {what, ": ended with an error"});
    read_ok(FLASH, 16'h0610, value);
    check(value[2:0] == expected, $sformatf("%s: FLASH_CHECK result %0d, expected %0d", what, value[2:0], expected));
    check(primary_valid == (expected == CHECK_VALID), $sformatf("%s: primary_valid %0b", what, primary_valid));
    read_ok(FLASH, 16'h0614, value);
    check(value == expected_crc, $sformatf("%s: FLASH_CRC %08h, expected %08h", what, value, expected_crc));
  endtask

  byte unsigned image [$];
  logic [31:0]  image_crc;

  task automatic primary_check();
    logic [31:0]  status;
    logic [31:0]  value;
    logic [31:0]  length;
    byte unsigned chunk [$];
    byte unsigned check_text [$] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};

    check(crc32(check_text) == 32'hCBF4_3926, $sformatf("reference CRC-32 check value %08h", crc32(check_text)));

    // An image of 301 bytes over three pages, written after the record erase
    image.delete();
    for (int i = 0; i < 301; i++) image.push_back(8'(i * 37 + 11));
    image_crc = crc32(image);
    length    = 32'(image.size());
    flash_command(24'h5F_0000, COMMAND_ERASE, 1'b0, "record erase before the update");
    flash_wait("record erase before the update", status);
    run_check(CHECK_NO_RECORD, 32'h0, "check with the record erased");
    flash_command(24'h30_0000, COMMAND_ERASE, 1'b0, "image sector erase");
    flash_wait("image sector erase", status);
    for (int offset = 0; offset < image.size(); offset += 128) begin
      chunk = image[offset : offset + 127 < image.size() ? offset + 127 : image.size() - 1];
      program_bytes(24'(24'h30_0000 + offset), chunk, "image page");
    end

    // Records that must be refused, then the good one
    write_record(RECORD_MAGIC ^ 32'h1, length, image_crc, ~(length ^ image_crc), "wrong magic");
    run_check(CHECK_NO_RECORD, 32'h0, "check with a wrong magic");
    write_record(RECORD_MAGIC, length, image_crc, length ^ image_crc, "wrong seal");
    run_check(CHECK_NO_RECORD, 32'h0, "check with a wrong seal");
    write_record(RECORD_MAGIC, 32'h0, image_crc, ~image_crc, "zero length");
    run_check(CHECK_LENGTH, 32'h0, "check with a zero length");
    write_record(RECORD_MAGIC, 32'h2F_0001, image_crc, ~(32'h2F_0001 ^ image_crc), "length over the region");
    run_check(CHECK_LENGTH, 32'h0, "check with a length over the region");
    write_record(RECORD_MAGIC, length - 1, image_crc, ~((length - 1) ^ image_crc), "short length");
    image.pop_back();
    run_check(CHECK_MISMATCH, crc32(image), "check with a length one byte short");
    image.push_back(8'(300 * 37 + 11));
    write_record(RECORD_MAGIC, length, image_crc, ~(length ^ image_crc), "good record");
    run_check(CHECK_VALID, image_crc, "check of the good record");

    // Any write in the primary region voids the result
    flash_refused(24'h30_0000, COMMAND_ERASE, "image sector erase with a record written");
    read_ok(FLASH, 16'h0610, value);
    check(value[2:0] == CHECK_VALID, $sformatf("FLASH_CHECK result %0d after a refused erase", value[2:0]));
    flash_command(24'h5F_FF00, COMMAND_PROGRAM, 1'b0, "program at the top of the record sector");
    read_ok(FLASH, 16'h0610, value);
    check(value[2:0] == CHECK_NONE && !primary_valid,
          $sformatf("FLASH_CHECK result %0d after a program in the record sector", value[2:0]));
    flash_wait("program at the top of the record sector", status);
    run_check(CHECK_VALID, image_crc, "check after the program beside the record");

    // One cleared bit in the image
    flash_command(24'h5F_0000, COMMAND_ERASE, 1'b0, "record erase before a change");
    flash_wait("record erase before a change", status);
    chunk.delete();
    for (int i = 0; i < 128; i++) chunk.push_back(i == 77 ? image[128 + i] & 8'h7F : 8'hFF);
    program_bytes(24'h30_0080, chunk, "one bit cleared");
    write_record(RECORD_MAGIC, length, image_crc, ~(length ^ image_crc), "record of the old image");
    image[128 + 77] &= 8'h7F;
    run_check(CHECK_MISMATCH, crc32(image), "check of a changed image");
    image_crc = crc32(image);
    write_record(RECORD_MAGIC, length, image_crc, ~(length ^ image_crc), "record of the changed image");
    run_check(CHECK_VALID, image_crc, "check of the changed image's record");
    check(u_chip.faults == 0, $sformatf("%0d flash protocol faults", u_chip.faults));
    case_end("primary image check");
  endtask

  // ==========================================================================
  // Control reset while the flash erases
  // ==========================================================================
  // The erase is accepted by the flash before the control reset. FLASH_STATUS
  // bit 0 must stay set from the release until the flash is idle, and the
  // check result, lost with the reset, comes back with a check command.
  task automatic control_reset_in_erase();
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          ack_cycle;
    int          erases;
    realtime     flash_done;
    realtime     released;

    erases = u_chip.erases;
    flash_command(24'h61_0000, COMMAND_ERASE, 1'b0, "erase of user data at 0x610000");
    wait (u_chip.erases == erases + 1);
    flash_done = u_chip.busy_until;
    access(PRIMARY, 1'b1, 16'h0014, 32'(1) << DOMAIN_CONTROL, rdata, failed, ack_cycle);
    check(!failed, "control reset command answered err");
    u_chip.allow_cut_off = 1'b1;
    wait (ctrl_rst === 1'b1);
    check(u_chip.busy(), "the erase ended before the control reset");
    @(negedge ctrl_rst);
    released = $realtime;
    u_chip.allow_cut_off = 1'b0;
    check(flash_busy === 1'b1, "FLASH_STATUS bit 0 clear at the release of the control reset");
    read_ok(FLASH, 16'h0608, status);
    check(status[0], "FLASH_STATUS bit 0 clear after a control reset during an erase");
    wait (flash_busy === 1'b0);
    check($realtime >= flash_done && !u_chip.busy(),
          $sformatf("FLASH_STATUS bit 0 cleared at %0t, the erase ends at %0t", $realtime, flash_done));
    read_ok(FLASH, 16'h0608, status);
    check(!status[1], $sformatf("FLASH_STATUS %08h after the start-up", status));
    read_ok(FLASH, 16'h0610, rdata);
    check(rdata == 32'h0000_0200, $sformatf("FLASH_CHECK %08h after the control reset", rdata));
    run_check(CHECK_VALID, image_crc, "check after the control reset");
    check(u_chip.faults == 0, $sformatf("%0d flash protocol faults", u_chip.faults));
    case_end("control reset during an erase");
  endtask

  // ==========================================================================
  // Golden REBOOT against the check
  // ==========================================================================
  task automatic golden_reboot_refused();
    logic [31:0] status;
    int          pulses;
    pulses = programn_pulses[GOLDEN];
    flash_command(24'h5F_0000, COMMAND_ERASE, 1'b0, "record erase");
    flash_wait("record erase", status);
    check(!primary_valid, "primary_valid after the record erase");
    write_expect(GOLDEN, 16'h0018, REBOOT_KEY, 1'b1, "golden REBOOT with no record");
    wait_cycles(DELAY_CYCLES + 20);
    check(programn_pulses[GOLDEN] == pulses, "golden PROGRAMN after a REBOOT with no record");
    write_record(RECORD_MAGIC, 32'(image.size()), image_crc, ~(32'(image.size()) ^ image_crc), "record again");
    write_expect(GOLDEN, 16'h0018, REBOOT_KEY, 1'b1, "golden REBOOT before the check");
    run_check(CHECK_VALID, image_crc, "check of the record written again");
    wait_cycles(DELAY_CYCLES + 20);
    check(programn_pulses[GOLDEN] == pulses, "golden PROGRAMN after a refused REBOOT");
    case_end("golden REBOOT refused without a checked primary image");
  endtask

  // ==========================================================================
  // Keep-alive
  // ==========================================================================
  // Reads at 9 units keep the image, a read sampled in the last cycle of the
  // time still reloads it, and with no request it expires after exactly
  // 10 units, the shortest time accepted. From then on every request is
  // refused and PROGRAMN follows by the reboot delay.
  task automatic keepalive();
    reg_bus_pkg::result_t result;
    logic [31:0]          value;
    int                   last;
    int                   expiry;
    int                   pulses;
    localparam int        TIME = 10;

    power_up_unconfirmed();
    pulses = programn_pulses[UNCONFIRMED];

    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[3:0] == 4'b0100, $sformatf("IMAGE %04b before the keep-alive", value[3:0]));
    read_ok(UNCONFIRMED, 16'h0020, value);
    check(value == 0, $sformatf("KEEPALIVE %08h after power-up", value));
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0000, 1'b1, "keep-alive enabled with time 0");
    write_expect(UNCONFIRMED, 16'h0024, 32'h0, 1'b1, "write to ALIVE_LEFT");
    write_expect(UNCONFIRMED, 16'h001C, CONFIRM_KEY, 1'b0, "CONFIRM");
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0000 | TIME, 1'b0, "keep-alive enabled");
    read_ok(UNCONFIRMED, 16'h0020, value);
    check(value == (32'h0001_0000 | TIME), $sformatf("KEEPALIVE %08h", value));
    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[3:0] == 4'b1010, $sformatf("IMAGE %04b with the keep-alive running", value[3:0]));

    // ALIVE_LEFT returns the units left in the cycle before the read
    unconfirmed_bus.access(1'b0, 16'h0024, '0, 64, result);
    last = result.request_cycle;
    for (int step = 0; step < 3; step++) begin
      wait_cycles((TIME - 1) * KEEPALIVE_UNIT - 10);
      unconfirmed_bus.access(1'b0, 16'h0024, '0, 64, result);
      check(result.answered && !result.failed && result.rdata == TIME - (result.request_cycle - last - 1) / KEEPALIVE_UNIT,
            $sformatf("ALIVE_LEFT %0d, %0d cycles after the last request", result.rdata,
                      result.request_cycle - last));
      last = result.request_cycle;
    end

    // A read sampled at the last edge of the time reloads it
    while (unconfirmed_bus.cycle < last + TIME * KEEPALIVE_UNIT - 1) @(negedge ctrl_clk);
    unconfirmed_bus.access_now(1'b0, 16'h0024, '0, 64, result);
    check(result.request_cycle == last + TIME * KEEPALIVE_UNIT && result.answered && !result.failed &&
          result.rdata == 1, $sformatf("read in the last cycle of the keep-alive: cycle %0d of %0d, err %0b, left %0d",
                                       result.request_cycle - last, TIME * KEEPALIVE_UNIT, result.failed, result.rdata));
    last = result.request_cycle;

    // No request: the next request, one edge after the time, is refused
    while (unconfirmed_bus.cycle < last + TIME * KEEPALIVE_UNIT) @(negedge ctrl_clk);
    unconfirmed_bus.access_now(1'b0, 16'h0008, '0, 64, result);
    expiry = last + TIME * KEEPALIVE_UNIT;
    check(result.request_cycle == expiry + 1 && result.answered && result.failed,
          $sformatf("IMAGE read %0d cycles after the keep-alive time: err %0b", result.request_cycle - last,
                    result.failed));
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0100, 1'b1, "KEEPALIVE write after the expiry");
    wait_cycles(DELAY_CYCLES + PROGRAMN_CYCLES + 20);
    check(programn_pulses[UNCONFIRMED] == pulses + 1,
          $sformatf("%0d PROGRAMN pulses after the keep-alive expiry", programn_pulses[UNCONFIRMED] - pulses));
    if (programn_pulses[UNCONFIRMED] > pulses)
      check(programn_start[UNCONFIRMED] - expiry >= DELAY_CYCLES && programn_start[UNCONFIRMED] - expiry <= DELAY_CYCLES + 4,
            $sformatf("PROGRAMN %0d cycles after the keep-alive expiry, expected %0d", programn_start[UNCONFIRMED] - expiry,
                      DELAY_CYCLES + 2));
    check(image_confirmed[UNCONFIRMED], "the keep-alive expiry cleared the confirm");
    case_end("keep-alive");
  endtask

  // ==========================================================================
  // JEDEC capacity rule
  // ==========================================================================
  // The flash answers with another ID from the next control reset on. Only
  // a manufacturer other than 0x00 and 0xFF with capacity byte 0x18 (16 MiB)
  // is accepted. Under any other ID program and erase are refused without
  // reaching the flash, and a check ends as "flash not supported".
  task automatic restart_with_id(logic [23:0] id, string what);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          ack_cycle;
    flash_wait({what, ": idle before the control reset"}, status);
    u_chip.jedec_id = id;
    access(PRIMARY, 1'b1, 16'h0014, 32'(1) << DOMAIN_CONTROL, rdata, failed, ack_cycle);
    check(!failed, {what, ": control reset command answered err"});
    wait (ctrl_rst === 1'b1);
    @(negedge ctrl_rst);
    wait_cycles(2);
    flash_wait({what, ": start-up"}, status);
  endtask

  // A program or erase that must be refused. One that is taken anyway is
  // run to its end, so that the next case starts with the updater idle.
  task automatic flash_write_refused(logic [23:0] address, logic [2:0] code, string what);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          failed;
    int          ack_cycle;
    int          writes;
    writes = u_chip.written_addresses.size();
    write_expect(FLASH, 16'h0600, 32'(address), 1'b0, {what, ": FLASH_ADDRESS write"});
    access(FLASH, 1'b1, 16'h0604, 32'(code), rdata, failed, ack_cycle);
    check(failed, {what, ": answered status 0, expected a refusal"});
    flash_wait(what, status);
    check(u_chip.written_addresses.size() == writes, {what, ": reached the flash"});
  endtask

  task automatic flash_write_taken(logic [23:0] address, logic [2:0] code, string what);
    logic [31:0] status;
    int          writes;
    writes = u_chip.written_addresses.size();
    flash_command(address, code, 1'b0, what);
    flash_wait(what, status);
    check(!status[1], {what, ": ended with an error"});
    check(u_chip.written_addresses.size() == writes + 1, {what, ": did not reach the flash"});
  endtask

  task automatic capacity_rule(logic [23:0] id, bit accepted, string part);
    logic [31:0] value;
    logic [31:0] status;
    string       what;
    if (accepted) what = $sformatf("JEDEC ID %06h (%s) accepted", id, part);
    else          what = $sformatf("JEDEC ID %06h (%s) refused", id, part);
    restart_with_id(id, what);
    read_ok(FLASH, 16'h060C, value);
    check(value == {8'h00, id}, $sformatf("%s: FLASH_ID %08h after start-up", what, value));
    read_ok(FLASH, 16'h0610, value);
    check(value[9] == accepted, $sformatf("%s: FLASH_CHECK %08h, bit 9 expected %0b", what, value, accepted));
    if (accepted) begin
      flash_write_taken(24'h62_0000, COMMAND_ERASE, {what, ": erase of user data at 0x620000"});
    end else begin
      flash_write_refused(24'h62_0000, COMMAND_ERASE, {what, ": erase of user data at 0x620000"});
      flash_write_refused(24'h62_0000, COMMAND_PROGRAM, {what, ": program of user data at 0x620000"});
      flash_write_refused(24'h5F_0000, COMMAND_ERASE, {what, ": erase of the record sector"});
      flash_command(24'h0, COMMAND_CHECK, 1'b0, {what, ": check"});
      flash_wait({what, ": check"}, status);
      read_ok(FLASH, 16'h0610, value);
      check(value[2:0] == CHECK_UNSUPPORTED && !primary_valid,
            $sformatf("%s: FLASH_CHECK %08h after a check, expected result 5", what, value));
      read_ok(FLASH, 16'h0614, value);
      check(value == 0, $sformatf("%s: FLASH_CRC %08h after a check, expected 0", what, value));
    end
    check(u_chip.faults == 0, $sformatf("%s: %0d flash protocol faults", what, u_chip.faults));
    case_end(what);
  endtask

  // Start-up with one ID, then command 4 with the flash answering another
  task automatic id_read_by_command(logic [23:0] start_id, logic [23:0] read_id, string what);
    logic [31:0] value;
    logic [31:0] status;
    restart_with_id(start_id, what);
    u_chip.jedec_id = read_id;
    flash_command(24'h0, COMMAND_JEDEC, 1'b0, {what, ": command 4"});
    flash_wait({what, ": command 4"}, status);
    read_ok(FLASH, 16'h060C, value);
    check(value == {8'h00, read_id}, $sformatf("%s: FLASH_ID %08h after command 4 read %06h", what, value, read_id));
    u_chip.jedec_id = 24'hEF_4018;
  endtask

  // Command 4 reads and shows the ID, but the rule stays as the start-up
  // decided it: a glitched read (all ones) refuses nothing, and a good read
  // after an unsupported start-up opens nothing
  task automatic capacity_rule_at_start_only();
    string what;

    what = "JEDEC ID read by command 4 after a supported start-up";
    id_read_by_command(24'hEF_4018, 24'hFF_FFFF, what);
    flash_write_taken(24'h62_0000, COMMAND_ERASE, {what, ": erase of user data at 0x620000"});
    flash_write_taken(24'h62_0000, COMMAND_PROGRAM, {what, ": program of user data at 0x620000"});
    case_end(what);

    what = "JEDEC ID read by command 4 after an unsupported start-up";
    id_read_by_command(24'hEF_4017, 24'hEF_4018, what);
    flash_write_refused(24'h62_0000, COMMAND_ERASE, {what, ": erase of user data at 0x620000"});
    case_end(what);

    restart_with_id(24'hEF_4018, "JEDEC ID of the 16 MiB part again");
    check(u_chip.faults == 0, $sformatf("%0d flash protocol faults after the capacity cases", u_chip.faults));
  endtask

  // ==========================================================================
  // Keep-alive lower limit
  // ==========================================================================
  // With the enable bit set, a time below 10 ms is refused with status 2 and
  // changes nothing, whether the keep-alive is stopped or running. 10 ms
  // and 65,535 ms are taken, and a stop is always taken.
  task automatic keepalive_limit();
    logic [31:0] value;
    string       what;
    what = "keep-alive times below 10 ms refused";

    power_up_unconfirmed();
    write_expect(UNCONFIRMED, 16'h001C, CONFIRM_KEY, 1'b0, {what, ": CONFIRM"});

    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0001, 1'b1, {what, ": 1 ms while stopped"});
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0009, 1'b1, {what, ": 9 ms while stopped"});
    read_ok(UNCONFIRMED, 16'h0020, value);
    check(value == 0, $sformatf("%s: KEEPALIVE %08h after refused writes", what, value));
    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[3:0] == 4'b0010, $sformatf("%s: IMAGE %04b after refused writes", what, value[3:0]));

    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_000A, 1'b0, {what, ": 10 ms"});
    read_ok(UNCONFIRMED, 16'h0020, value);
    check(value == 32'h0001_000A, $sformatf("%s: KEEPALIVE %08h after 10 ms was written", what, value));
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_0009, 1'b1, {what, ": 9 ms while running"});
    read_ok(UNCONFIRMED, 16'h0020, value);
    check(value == 32'h0001_000A, $sformatf("%s: KEEPALIVE %08h after 9 ms was refused", what, value));
    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[3:0] == 4'b1010, $sformatf("%s: IMAGE %04b with the keep-alive running", what, value[3:0]));
    write_expect(UNCONFIRMED, 16'h0020, 32'h0001_FFFF, 1'b0, {what, ": 65,535 ms"});
    write_expect(UNCONFIRMED, 16'h0020, 32'h0000_0000, 1'b0, {what, ": stop"});
    read_ok(UNCONFIRMED, 16'h0008, value);
    check(value[3:0] == 4'b0010, $sformatf("%s: IMAGE %04b after the stop", what, value[3:0]));
    case_end(what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    power_up();
    watchdog_confirmed();
    watchdog_expired();

    for (int d = 0; d < INPUTS; d++) domain_reset(DOMAIN_CAPTURE + d);
    domain_reset(DOMAIN_DSP);
    domain_reset(DOMAIN_SOLVER);
    domain_reset(DOMAIN_SYS);
    domain_reset(DOMAIN_RECEIVE);
    capture_reset_without_clock(2);
    reference_unlock();
    records_hold_case();

    flash_tests();
    primary_check();
    control_reset_edges();
    control_reset_in_erase();
    golden_reboot_refused();
    golden_image();
    reboot(GOLDEN, "golden");

    wait_cycles(WATCHDOG_CYCLES);
    check(programn_pulses[PRIMARY] == 0, "confirmed primary image pulled PROGRAMN");
    reboot(PRIMARY, "primary");

    reboot_while_busy(PRIMARY, "primary");
    reboot_while_busy(GOLDEN, "golden");
    command_after_reboot(PRIMARY, "primary");
    command_after_reboot(GOLDEN, "golden");

    for (int left = 0; left < 4; left++) confirm_at_expiry(left);
    expiry_while_busy(-100, 100);
    expiry_while_busy(-100, DELAY_CYCLES + 300);
    expiry_while_busy(-3, 3 * DELAY_CYCLES);
    expiry_while_busy(DELAY_CYCLES / 2, DELAY_CYCLES + 300);
    for (int left = 1; left < 3; left++) read_at_expiry(left);
    keepalive();

    capacity_rule(24'hEF_4018, 1'b1, "16 MiB");
    capacity_rule(24'hC2_2018, 1'b1, "16 MiB, another maker");
    capacity_rule(24'hEF_4017, 1'b0, "8 MiB");
    capacity_rule(24'hEF_4019, 1'b0, "32 MiB");
    capacity_rule(24'hEF_4020, 1'b0, "4 GiB");
    capacity_rule(24'hFF_4018, 1'b0, "maker 0xFF");
    capacity_rule(24'h00_4018, 1'b0, "maker 0x00");
    capacity_rule_at_start_only();
    keepalive_limit();

    if (errors != 0) begin
      $display("FAIL system: %0d errors in %0d checks", errors, checks);
      $fatal(1, "system testbench failed");
    end
    $display("PASS system: %0d cases, %0d checks, %0d flash frames programmed or erased, %0d ctrl_clk cycles",
             cases, checks, u_chip.written_addresses.size(), cycle);
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR time limit reached");
    $display("FAIL system: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "system testbench timed out");
  end

endmodule
