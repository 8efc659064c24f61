// ============================================================================
// scenarios_lamps.svh : lamp hold times, refused settings, unlisted bits
// ============================================================================

`ifndef TB_GOLDEN
`ifndef TB_NETLIST
// ----------------------------------------------------------------------------
// Lamp monitors
// ----------------------------------------------------------------------------
// Each lamp is checked at every edge of its clock against the history of its
// condition. The reference lamp sees PLL A lock 3 ctrl_clk cycles late, the
// data lamp sees the valid bits 1 dsp_clk cycle late, and each must stay dark
// until its condition held for H edges. Two edges of slack are allowed
// before a lamp that should have returned is called late.
localparam int REF_LAMP_HOLD  = 16;
localparam int DATA_LAMP_HOLD = REF_LAMP_HOLD * 5 / 2;

bit          lamp_watch      = 1'b0;
logic [63:0] lock_history    = '0;
logic [63:0] valid_history   = '0;
int          ref_lamp_errors  = 0;
int          data_lamp_errors = 0;
int          ref_lamp_returns  = 0;
int          data_lamp_returns = 0;
int          ref_lamp_shows    = 0;
int          data_lamp_shows   = 0;
logic        ref_lamp_last  = 1'b0;
logic        data_lamp_last = 1'b0;

function automatic bit held(input logic [63:0] history, input int first, input int count);
  for (int edge_index = first; edge_index < first + count; edge_index++)
    if (!history[edge_index]) return 1'b0;
  return 1'b1;
endfunction

always @(posedge dut.ctrl_clk) begin
  if (lamp_watch) begin
    if (led[0] && !held(lock_history, 2, REF_LAMP_HOLD)) begin
      ref_lamp_errors++;
      if (ref_lamp_errors <= 4)
        check(1'b0, $sformatf("led[0] lit with PLL A lock held %0d of the %0d ctrl_clk edges ending 3 before",
                              $countones(lock_history[2 +: REF_LAMP_HOLD]), REF_LAMP_HOLD));
    end
    if (!led[0] && held(lock_history, 0, REF_LAMP_HOLD + 4)) begin
      ref_lamp_errors++;
      if (ref_lamp_errors <= 4)
        check(1'b0, $sformatf("led[0] dark with PLL A locked for the last %0d ctrl_clk edges",
                              REF_LAMP_HOLD + 4));
    end
    if (led[0] && !ref_lamp_last) ref_lamp_returns++;
    if (!led[0] && ref_lamp_last) ref_lamp_shows++;
  end
  ref_lamp_last = led[0];
  lock_history  = {lock_history[62:0], dut.ref_locked};
end

always @(posedge dut.dsp_clk) begin
  if (lamp_watch) begin
    if (led[2] && !held(valid_history, 0, DATA_LAMP_HOLD)) begin
      data_lamp_errors++;
      if (data_lamp_errors <= 4)
        check(1'b0, $sformatf("led[2] lit with every input valid at %0d of the last %0d dsp_clk edges",
                              $countones(valid_history[0 +: DATA_LAMP_HOLD]), DATA_LAMP_HOLD));
    end
    if (!led[2] && !dut.dsp_rst && held(valid_history, 0, DATA_LAMP_HOLD + 2)) begin
      data_lamp_errors++;
      if (data_lamp_errors <= 4)
        check(1'b0, $sformatf("led[2] dark with every input valid for the last %0d dsp_clk edges",
                              DATA_LAMP_HOLD + 2));
    end
    if (led[2] && !data_lamp_last) data_lamp_returns++;
    if (!led[2] && data_lamp_last) data_lamp_shows++;
  end
  data_lamp_last = led[2];
  valid_history  = {valid_history[62:0], &dut.sample_valid && !dut.dsp_rst};
end

// Dark time of a lamp after the end of its fault, for the record
task automatic lamp_dark_time(input int lamp, input string fault);
  real restored;
  if (lamp == 0) wait (!dut.ref_locked);
  else           wait (!(&dut.sample_valid));
  if (lamp == 0) wait (dut.ref_locked);
  else           wait (&dut.sample_valid);
  restored = $realtime;
  if (lamp == 0) wait (led[0]);
  else           wait (led[2]);
  event_line($sformatf("led[%0d] returned %0.0f ns after the %s ended", lamp, $realtime - restored, fault));
endtask

// Faults of one clock cycle on the sources of the held lamps: an input's
// valid bit at the aligner output for led[2], PLL A lock for led[0]. Neither
// can be made that short at the pins, so the bench forces the net across
// one rising edge of the lamp's clock. The lamp must go dark within its
// latency, stay dark for exactly its hold time and light again.
task automatic force_valid_low(input int adc);
  unique case (adc)
    0: force dut.sample_valid = 4'b1110;
    1: force dut.sample_valid = 4'b1101;
    2: force dut.sample_valid = 4'b1011;
    default: force dut.sample_valid = 4'b0111;
  endcase
endtask

task automatic data_lamp_pulse(input int adc);
  string name;
  int    dark;
  int    others;
  name = $sformatf("input %0d not valid for one dsp_clk cycle", adc);
  @(negedge dut.dsp_clk);
  check(&dut.sample_valid && led[2], $sformatf("%s: valid bits %b, led[2] %b before the fault", name,
                                               dut.sample_valid, led[2]));
  event_line($sformatf("disturb 0x%03x %s", 1 << adc, name));
  force_valid_low(adc);
  @(negedge dut.dsp_clk);
  dark = int'(!led[2]);

  // The valid bits are registers, and a released register keeps the forced
  // value until its next clock edge. They are held valid over that edge.
  force dut.sample_valid = 4'b1111;
  @(negedge dut.dsp_clk);
  release dut.sample_valid;

  // dark from the cycle after the fault, for the hold time
  dark  += int'(!led[2]);
  others = 0;
  while (!led[2] && dark <= DATA_LAMP_HOLD + 8) begin
    if (!(&dut.sample_valid) || dut.dsp_rst) others++;
    @(negedge dut.dsp_clk);
    dark += int'(!led[2]);
  end
  check(others == 0, $sformatf("%s: %0d other fault cycles while led[2] was dark", name, others));
  check(dark == DATA_LAMP_HOLD, $sformatf("%s: led[2] dark for %0d dsp_clk cycles, expected %0d", name, dark,
                                          DATA_LAMP_HOLD));
  event_line($sformatf("led[2] dark for %0d dsp_clk cycles after %s", dark, name));
endtask

task automatic ref_lamp_pulse();
  string name;
  int    waited;
  int    dark;
  name = "PLL A unlocked for one ctrl_clk cycle";
  @(negedge dut.ctrl_clk);
  check(dut.ref_locked && led[0], $sformatf("%s: lock %b, led[0] %b before the fault", name, dut.ref_locked,
                                            led[0]));
  event_line("dsp_reset");
  event_line($sformatf("disturb 0x200 %s", name));
  force dut.ref_locked = 1'b0;
  @(negedge dut.ctrl_clk);
  release dut.ref_locked;

  // the lock is seen through two flops, so the lamp follows within 3 edges
  waited = 1;
  while (led[0] && waited < 3) begin
    waited++;
    @(negedge dut.ctrl_clk);
  end
  check(!led[0], $sformatf("%s: led[0] still lit %0d ctrl_clk cycles after the fault", name, waited));
  dark = 0;
  while (!led[0] && dark <= REF_LAMP_HOLD + 8) begin
    dark++;
    check(dut.ref_locked, $sformatf("%s: PLL A unlocked again while led[0] was dark", name));
    @(negedge dut.ctrl_clk);
  end
  check(dark == REF_LAMP_HOLD, $sformatf("%s: led[0] dark for %0d ctrl_clk cycles, expected %0d", name, dark,
                                         REF_LAMP_HOLD));
  event_line($sformatf("led[0] dark for %0d ctrl_clk cycles after %s, from %0d cycles after it", dark, name,
                       waited));
endtask
`endif

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
// Each held lamp against faults of one cycle on its sources and against the
// shortest faults at the pins: one missing DCO period on input 3 for led[2],
// and the reference stopped for 300 ns, which unlocks PLL A, for led[0] and
// again led[2] through the DSP reset.
task automatic scenario_lamps();
  int data_shows;
  int data_returns;
  int ref_shows;
  event_line("expect matched 2");
  bring_up(ci_frames);
  wait_closed(1);
`ifndef TB_NETLIST
  lamp_watch = 1'b1;
  #2000.0;
  check_lamps(1'b1, 1'b0, 1'b1, "before the faults");

  for (int adc = 0; adc < 4; adc++) begin
    data_shows   = data_lamp_shows;
    data_returns = data_lamp_returns;
    data_lamp_pulse(adc);
    #1000.0;
    check(data_lamp_shows == data_shows + 1 && data_lamp_returns == data_returns + 1,
          $sformatf("input %0d: led[2] went dark %0d and lit %0d times for one fault", adc,
                    data_lamp_shows - data_shows, data_lamp_returns - data_returns));
  end

  event_line("disturb 0x408 dropout of 1 DCO period on input 3");
  data_shows = data_lamp_shows;
  dropout(3, 1);
  fork
    lamp_dark_time(2, "input loss");
  join_none
  #5000.0;
  wait_placed(4'b1000);
  #2000.0;
  check(data_lamp_shows > data_shows, "led[2] never went dark for the input loss");
  check_lamps(1'b1, 1'b0, 1'b1, "after input 3 was placed again");
  event_line("quiet 0x07FF");
  wait_clean(1);

  ref_shows  = ref_lamp_shows;
  data_shows = data_lamp_shows;
  ref_lamp_pulse();
  check(ref_lamp_shows == ref_shows + 1, $sformatf("led[0] went dark %0d times for one fault",
                                                   ref_lamp_shows - ref_shows));

  event_line("dsp_reset");
  event_line("disturb 0x200 reference stopped for 300 ns");
  ref_shows = ref_lamp_shows;
  ref_on = 1'b0;
  #300.0;
  ref_on = 1'b1;
  fork
    lamp_dark_time(0, "PLL A unlock");
  join_none
  #20000.0;
  wait_placed(4'hF);
  #2000.0;
  check(ref_lamp_shows > ref_shows, "led[0] never went dark for the PLL A unlock");
  check(data_lamp_shows > data_shows, "led[2] never went dark for the DSP reset");
  check_lamps(1'b1, 1'b0, 1'b1, "after the reference returned");
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(1);

  check(ref_lamp_returns >= 2 && data_lamp_returns >= 6,
        $sformatf("lamps relit %0d (led[0]) and %0d (led[2]) times, expected at least 2 and 6",
                  ref_lamp_returns, data_lamp_returns));
  event_line($sformatf("lamp errors %0d (led[0]) %0d (led[2])", ref_lamp_errors, data_lamp_errors));
  lamp_watch = 1'b0;
`endif
endtask

// A refused write must answer 2 and leave the register as it was, and a
// write at the limit must answer 0 and read back
task automatic expect_write_refused(input int address, input logic [31:0] value, input logic [31:0] mask,
                              input string name);
  logic [31:0] previous;
  logic [31:0] current;
  int          status;
  host.read(address, previous);
  host.try_write(address, value, status);
  host.read(address, current);
  check(status == 2, $sformatf("%s write %08x answered %0d, expected 2", name, value, status));
  check((current & mask) == (previous & mask),
        $sformatf("%s reads %08x after a refused write of %08x, %08x before", name, current, value, previous));
endtask

task automatic expect_write_accepted(input int address, input logic [31:0] value, input logic [31:0] mask,
                               input string name);
  logic [31:0] current;
  int          status;
  host.try_write(address, value, status);
  host.read(address, current);
  check(status == 0, $sformatf("%s write %08x answered %0d, expected 0", name, value, status));
  check((current & mask) == (value & mask), $sformatf("%s reads %08x after a write of %08x", name, current, value));
endtask

localparam int CAL_SPI_HALF_PERIOD = 'h0520;
localparam int ADC_MEASURE         = 'h0338;

task automatic scenario_limits();
  logic [31:0] measure;
  int          bit_time;
  event_line("expect matched 1");
  bring_up(ci_frames);
  wait_clean(1);

  // synthesizer half period, 4 to 255
  expect_write_accepted(CAL_SPI_HALF_PERIOD, 32'd255, 32'hFF, "SPI_HALF_PERIOD");
  expect_write_accepted(CAL_SPI_HALF_PERIOD, 32'd4, 32'hFF, "SPI_HALF_PERIOD");
  for (int value = 0; value <= 3; value++)
    expect_write_refused(CAL_SPI_HALF_PERIOD, value, 32'hFF, "SPI_HALF_PERIOD");
  expect_write_accepted(CAL_SPI_HALF_PERIOD, 32'd6, 32'hFF, "SPI_HALF_PERIOD");

  // placement phase, 0 to 24, with and without the host setting in use
  expect_write_accepted(ADC_PLACEMENT_SETTING, 32'd24, 32'h11F, "PLACEMENT_SETTING");
  expect_write_refused(ADC_PLACEMENT_SETTING, 32'd25, 32'h11F, "PLACEMENT_SETTING");
  expect_write_refused(ADC_PLACEMENT_SETTING, 32'h119, 32'h11F, "PLACEMENT_SETTING");
  expect_write_refused(ADC_PLACEMENT_SETTING, 32'h11F, 32'h11F, "PLACEMENT_SETTING");
  expect_write_accepted(ADC_PLACEMENT_SETTING, 32'd0, 32'h11F, "PLACEMENT_SETTING");

  // stored edge position below two bit times, checked only with bit 31 set
  host.read(ADC_MEASURE, measure);
  bit_time = measure[14:8];
  event_line($sformatf("bit time %0d taps", bit_time));
  for (int adc = 0; adc < 4; adc++) begin
    string name;
    name = $sformatf("ALIGN_STATE of input %0d", adc);
    expect_write_accepted(adc_register(adc, ADC_ALIGN_STATE), 32'h8000_0000 | (2 * bit_time - 1), 32'h8000_03FF, name);
    expect_write_refused(adc_register(adc, ADC_ALIGN_STATE), 32'h8000_0000 | (2 * bit_time), 32'h8000_03FF, name);
    expect_write_refused(adc_register(adc, ADC_ALIGN_STATE), 32'h8000_01FF, 32'h8000_03FF, name);
    expect_write_accepted(adc_register(adc, ADC_ALIGN_STATE), 2 * bit_time, 32'h8000_03FF, name);
  end

  // the limit follows the bit time in force
  host.write(ADC_MEASURE, {measure[31:15], 7'd60, measure[7:0]});
  expect_write_refused(ADC_ALIGN_STATE, 32'h8000_0078, 32'h8000_03FF, "ALIGN_STATE at a bit time of 60");
  expect_write_accepted(ADC_ALIGN_STATE, 32'h8000_0077, 32'h8000_03FF, "ALIGN_STATE at a bit time of 60");
  host.write(ADC_MEASURE, measure);
endtask

// ----------------------------------------------------------------------------
// Unlisted bits
// ----------------------------------------------------------------------------
localparam int SYS_KEEPALIVE       = 'h0020;
localparam int NET_DEVICE_MAC_HIGH = 'h0100;
localparam int ADC_BASE_TAP        = 'h030C;
localparam int ADC_COUNT_LOCKS     = 'h0318;
localparam int PHY_ADDRESS         = 'h0704;
localparam int MDIO_COMMAND        = 'h0708;
localparam int MDIO_RESULT         = 'h070C;

// Answered 0, and read back as the listed bits alone
task automatic expect_listed_taken(input int address, input logic [31:0] value, input logic [31:0] listed,
                                   input string name);
  logic [31:0] current;
  int          status;
  host.try_write(address, value, status);
  host.read(address, current);
  check(status == 0, $sformatf("%s write %08x answered %0d, expected 0", name, value, status));
  check(current == (value & listed), $sformatf("%s reads %08x after a write of %08x, expected %08x", name, current,
                                               value, value & listed));
endtask

// Answered 2, and the register still reads `kept`
task automatic expect_refused_keeps(input int address, input logic [31:0] value, input logic [31:0] kept,
                                    input string name);
  logic [31:0] current;
  int          status;
  host.try_write(address, value, status);
  host.read(address, current);
  check(status == 2, $sformatf("%s write %08x answered %0d, expected 2", name, value, status));
  check(current == kept, $sformatf("%s reads %08x after a refused write of %08x, expected %08x", name, current,
                                   value, kept));
endtask

task automatic expect_command_taken(input int address, input logic [31:0] value, input string name,
                                    input int expected = 0);
  int status;
  host.try_write(address, value, status);
  check(status == expected, $sformatf("%s write %08x answered %0d, expected %0d", name, value, status, expected));
endtask

// Waits for the synthesizer to latch one more word and compares it
task automatic expect_synthesizer_word(input int latched, input logic [23:0] expected, input string name);
  real deadline;
  deadline = $realtime + 20000.0;
  while (synthesizer.words.size() <= latched && $realtime < deadline) #500.0;
  check(synthesizer.words.size() == latched + 1 && synthesizer.words[latched] == expected,
        $sformatf("%s: the synthesizer latched %0d words, the last %06x, expected one more, %06x", name,
                  synthesizer.words.size() - latched, synthesizer.words.size() > 0 ? synthesizer.words[$] : 24'h0,
                  expected));
endtask

// Interface Specification, section 4: bits not listed in a register's table
// read as zero and are ignored when written. Every writable register that
// has unlisted bits is written with them set, the range checks included, in
// every block of the primary image. Writes that act are kept harmless: a
// JEDEC ID read, an MDIO read of the absent PHY, a raw synthesizer word and
// the tone-off word, the idle bank taken and released, and a solver reset,
// which the stream does not see. Integrations of N = 300 keep the link
// mostly idle, so responses seldom wait behind a data packet.
task automatic scenario_unlisted_bits();
  logic [31:0] value;
  logic [31:0] saved;
  logic        idle_bank;
  int          words;
  real         deadline;
  real         sent;

  event_line("expect matched 1");
  wait_device();
  setup_stream();

  // timing block
  sent = $realtime;
  expect_listed_taken(TIM_FRAMES, 32'h8000_012C, 32'h001F_FFFF, "INTEGRATION_FRAMES");
  event_line($sformatf("frames 300 %0.3f", sent));
  expect_refused_keeps(TIM_FRAMES, 32'h8000_0000, 32'd300, "INTEGRATION_FRAMES");
  expect_refused_keeps(TIM_FRAMES, 32'hFFFF_FFFF, 32'd300, "INTEGRATION_FRAMES");
  host.read(TIM_STICKY, saved);
  expect_command_taken(TIM_STICKY, 32'hFFFC_F800, "STICKY_FLAGS");
  host.read(TIM_STICKY, value);
  check((saved & ~value) == 0 && (value & 32'hFFFC_F800) == 0,
        $sformatf("STICKY_FLAGS reads %08x after a write of its unlisted bits, %08x before", value, saved));

  // calibration block settings
  expect_command_taken(CAL_SWEEP_CONTROL, 32'hFFFF_FFFC, "SWEEP_CONTROL");
  host.read(CAL_SWEEP_CONTROL, value);
  check(value[3] && value[2:0] == 3'd1 && value[15:11] == '0,
        $sformatf("SWEEP_CONTROL %08x after a write of its unlisted bits", value));
  expect_listed_taken(CAL_POINTS, 32'hFFFF_FF0C, 32'h0000_00FF, "POINTS");
  expect_refused_keeps(CAL_POINTS, 32'hFFFF_FF01, 32'h0000_000C, "POINTS");
  expect_listed_taken(CAL_ACCUMULATE, 32'hFFFF_0309, 32'h0000_FFFF, "ACCUMULATE_FRAMES");
  expect_refused_keeps(CAL_ACCUMULATE, 32'hFFFF_0000, 32'h0000_0309, "ACCUMULATE_FRAMES");
  expect_listed_taken(CAL_SETTLE, 32'hFFFF_0000, 32'h0000_FFFF, "SETTLE_FRAMES");
  expect_listed_taken(CAL_SPI_HALF_PERIOD, 32'hFFFF_FF09, 32'h0000_00FF, "SPI_HALF_PERIOD");
  expect_refused_keeps(CAL_SPI_HALF_PERIOD, 32'hFFFF_FF03, 32'h0000_0009, "SPI_HALF_PERIOD");
  expect_listed_taken(CAL_TABLE_ADDRESS, 32'hFFFF_FF85, 32'h0000_00FF, "TABLE_ADDRESS");
  expect_command_taken(CAL_TABLE_DATA, 32'hFC0C_BEEF, "TABLE_DATA");
  host.write(CAL_TABLE_ADDRESS, 32'h85);
  expect_read(CAL_TABLE_DATA, 32'h000C_BEEF);
  expect_command_taken(CAL_POINT_PREFIX, 32'hFF01_FFFF, "POINT_PREFIX");
  expect_command_taken(CAL_TONE_OFF_WORD, 32'hFF02_0000, "TONE_OFF_WORD");

  // system block, the keep-alive started and stopped
  expect_listed_taken(SYS_KEEPALIVE, 32'hFFFF_0064, 32'h0001_FFFF, "KEEPALIVE");
  expect_refused_keeps(SYS_KEEPALIVE, 32'hFFFF_0005, 32'h0001_0064, "KEEPALIVE");
  expect_listed_taken(SYS_KEEPALIVE, 32'hFFFE_0064, 32'h0001_FFFF, "KEEPALIVE");

  // network block
  expect_listed_taken(NET_DEVICE_MAC_HIGH, {16'hFFFF, host.device_mac[47:32]}, 32'h0000_FFFF, "DEVICE_MAC_HIGH");
  expect_listed_taken(NET_STREAM_MAC_HIGH, {16'hFFFF, HOST_MAC[47:32]}, 32'h0000_FFFF, "STREAM_MAC_HIGH");
  expect_listed_taken(NET_STREAM_PORT, 32'hFFFF_5353, 32'h0000_FFFF, "STREAM_PORT");
  expect_listed_taken(NET_STREAM_ENABLE, 32'hFFFF_FFFF, 32'h0000_0001, "STREAM_ENABLE");

  // coefficient block, a part of each sign written into the idle bank
  expect_listed_taken(COEF_LOAD_SET_ID, 32'hFFFF_0123, 32'h0000_FFFF, "LOAD_SET_ID");
  expect_listed_taken(COEF_POINTER, 32'hFFFF_F80B, 32'h0001_1FFF, "POINTER");
  expect_command_taken(COEF_CONTROL, 32'hFFFF_FFF8, "CONTROL");
  expect_command_taken(COEF_CONTROL, 32'hFFFF_FFFB, "CONTROL", 2);
  host.read(COEF_BANK_STATE, value);
  check(value[11] && value[9:8] == 2'd0, $sformatf("BANK_STATE %08x: idle bank not free before the take", value));
  idle_bank = !value[0];
  expect_command_taken(COEF_CONTROL, 32'hFFFF_FFF9, "CONTROL");
  host.write(COEF_POINTER, 32'(idle_bank) << 16);
  expect_command_taken(COEF_DATA, 32'hFFFE_0005, "DATA");
  expect_command_taken(COEF_DATA, 32'h0001_FFFB, "DATA");
  host.write(COEF_POINTER, 32'(idle_bank) << 16);
  expect_read(COEF_DATA, 32'h0000_0005);
  expect_read(COEF_DATA, 32'hFFFF_FFFB);
  expect_command_taken(COEF_CONTROL, 32'hFFFF_FFFC, "CONTROL");
  host.read(COEF_BANK_STATE, value);
  check(value[9:8] == 2'd0, $sformatf("BANK_STATE %08x after the take and release with the unlisted bits set", value));

  // flash block, a JEDEC ID read
  expect_listed_taken(FLASH_ADDRESS, 32'hFF00_0080, 32'h00FF_FFFF, "FLASH_ADDRESS");
  host.read(FLASH_ID, saved);
  expect_command_taken(FLASH_COMMAND, 32'hFFFF_FFF8, "FLASH_COMMAND", 2);
  expect_command_taken(FLASH_COMMAND, 32'hFFFF_FFFC, "FLASH_COMMAND");
  deadline = $realtime + 50000.0;
  do begin
    #2000.0;
    host.read(FLASH_STATUS, value);
  end while (value[0] && $realtime < deadline);
  check(value[1:0] == 2'b00, $sformatf("FLASH_STATUS %08x after a JEDEC ID read with the unlisted bits set", value));
  expect_read(FLASH_ID, saved);

  // PHY management block, a read of register 2 of the absent PHY, which can
  // wait one frame of the poll
  host.read(PHY_ADDRESS, saved);
  expect_listed_taken(PHY_ADDRESS, 32'hFFFF_FFE5, 32'h0000_001F, "PHY_ADDRESS");
  expect_listed_taken(PHY_ADDRESS, saved | 32'hFFFF_FFE0, 32'h0000_001F, "PHY_ADDRESS");
  expect_command_taken(MDIO_COMMAND, 32'hF802_0000 | 32'(saved[4:0]) << 21, "MDIO_COMMAND");
  #30000.0;
  deadline = $realtime + 70000.0;
  do begin
    #4000.0;
    host.read(MDIO_RESULT, value);
  end while (value[31] && $realtime < deadline);
  check(value inside {32'h2000_FFFF, 32'h6000_FFFF},
        $sformatf("MDIO_RESULT %08x after a read with the unlisted bits set, expected no answer", value));

  // calibration block, the raw word and the tone-off word at the
  // synthesizer. The tone flag must fall in an integration that began after
  // the first PPS edge set the tick phase, or the checker cannot place it.
  while ($realtime < SECOND_NS + 300.0 * FRAME_NS + 10000.0) #1000.0;
  event_line("disturb 0x080 raw synthesizer word");
  words = synthesizer.words.size();
  expect_command_taken(CAL_SPI_WORD, 32'hFF03_ABCD, "SPI_WORD");
  expect_synthesizer_word(words, 24'h03_ABCD, "SPI_WORD");
  cal_wait_idle(200);
  host.read(CAL_SPI_WORD, value);
  check(value[31:24] == '0, $sformatf("SPI_WORD reads %08x", value));
  expect_command_taken(CAL_SWEEP_CONTROL, 32'hFFFF_FFFE, "SWEEP_CONTROL");
  expect_synthesizer_word(words + 1, 24'h02_0000, "tone-off word");

  // ADC block, the first and last input, then the shared registers
  wait_placed(4'hF);
  event_line("quiet 0x05FF");
  for (int adc = 0; adc < 4; adc += 3) begin
    host.read(adc_register(adc, ADC_ALIGN_STATE), saved);
    expect_listed_taken(adc_register(adc, ADC_ALIGN_STATE), saved | 32'h7FFF_FC00, 32'h8000_03FF,
                        $sformatf("ALIGN_STATE of input %0d", adc));
    host.read(adc_register(adc, ADC_BASE_TAP), saved);
    expect_listed_taken(adc_register(adc, ADC_BASE_TAP), saved | 32'hFFFF_FF80, 32'h0000_007F,
                        $sformatf("BASE_TAP of input %0d", adc));
    expect_refused_keeps(adc_register(adc, ADC_BASE_TAP), 32'hFFFF_FFFF, saved,
                         $sformatf("BASE_TAP of input %0d", adc));
    host.read(adc_register(adc, ADC_COUNT_LOCKS), saved);
    expect_command_taken(adc_register(adc, ADC_COMMAND), 32'hFFFF_FFF8, $sformatf("COMMAND of input %0d", adc));
    #2000.0;
    expect_read(adc_register(adc, ADC_COUNT_LOCKS), saved);
    host.read(adc_register(adc, ADC_STATUS), value);
    check(value[9], $sformatf("input %0d not placed after a COMMAND write of the unlisted bits (STATUS %08x)", adc,
                              value));
  end
  expect_listed_taken(ADC_PLACEMENT_SETTING, 32'hFFFF_FEF8, 32'h0000_011F, "PLACEMENT_SETTING");
  expect_refused_keeps(ADC_PLACEMENT_SETTING, 32'hFFFF_FEF9, 32'h0000_0018, "PLACEMENT_SETTING");
  expect_listed_taken(ADC_PLACEMENT_SETTING, 32'hFFFF_FEE0, 32'h0000_011F, "PLACEMENT_SETTING");
  host.read(ADC_MEASURE, saved);
  expect_listed_taken(ADC_MEASURE, saved | 32'hFFFF_80C0, 32'h0000_7F3F, "MEASURE");
  expect_refused_keeps(ADC_MEASURE, saved & ~32'h3F | 32'hFFFF_80C0, saved, "MEASURE");

  // system block, a solver reset, which returns POINTER and LOAD_SET_ID to 0
  expect_command_taken(SYS_RESETS, 32'hFFFF_FE20, "RESETS");
  host.read(SYS_RESETS, value);
  check(value[31:9] == '0, $sformatf("RESETS reads %08x", value));
  first_access(COEF_POINTER);
  expect_read(COEF_POINTER, 32'd0);
  expect_read(COEF_LOAD_SET_ID, 32'd0);
  wait_closed(1);
endtask
`endif
