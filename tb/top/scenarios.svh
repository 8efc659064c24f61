// ============================================================================
// scenarios.svh : tb_top register helpers and scenarios
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
localparam int SYS_DEVICE_ID   = 'h0000;
localparam int SYS_STATUS      = 'h000C;
localparam int SYS_SCRATCH     = 'h0010;
localparam int SYS_RESETS      = 'h0014;
localparam int NET_STREAM_MAC_HIGH = 'h010C;
localparam int NET_STREAM_MAC_LOW  = 'h0110;
localparam int NET_STREAM_IP       = 'h0114;
localparam int NET_STREAM_PORT     = 'h0118;
localparam int NET_STREAM_ENABLE   = 'h011C;
localparam int NET_RX_FRAMES       = 'h0120;
localparam int NET_RX_CRC_ERRORS   = 'h0124;
localparam int NET_RX_DROPPED      = 'h0128;
localparam int NET_ARP_REPLIES     = 'h012C;
localparam int NET_REQUESTS        = 'h0130;
localparam int NET_REPLAYS         = 'h0134;
localparam int NET_BUSY            = 'h0138;
localparam int NET_MALFORMED       = 'h013C;
localparam int NET_BUS_ERRORS      = 'h0140;
localparam int NET_STREAM_PACKETS  = 'h0148;
localparam int NET_READOUT_PACKETS = 'h0154;
localparam int NET_READOUT_OVERRUNS = 'h0158;
localparam int NET_READOUT_ABORTED = 'h015C;
localparam int NET_STALE_REQUESTS  = 'h0164;
localparam int TIM_FRAMES       = 'h0200;
localparam int TIM_SECONDS      = 'h0204;
localparam int TIM_TICKS        = 'h0208;
localparam int TIM_STATUS       = 'h020C;
localparam int TIM_STICKY       = 'h0210;
localparam int TIM_PPS_COUNTS   = 'h0214;
localparam int TIM_PPS_OFFSET   = 'h0218;
localparam int TIM_SEQUENCE     = 'h021C;
localparam int ADC_STATUS       = 'h0300;
localparam int ADC_ALIGN_STATE  = 'h0304;
localparam int ADC_EDGE         = 'h0308;
localparam int ADC_COMMAND      = 'h0310;
localparam int ADC_ALIGNER      = 'h0314;
localparam int ADC_PLACEMENT_SETTING = 'h0330;
localparam int ADC_PLACEMENT_STATUS  = 'h0334;
localparam int COEF_BANK_STATE  = 'h0400;
localparam int COEF_SET_IDS     = 'h0404;
localparam int COEF_CONTROL     = 'h0408;
localparam int COEF_LOAD_SET_ID = 'h040C;
localparam int COEF_POINTER     = 'h0410;
localparam int COEF_DATA        = 'h0480;
localparam int CAL_SWEEP_CONTROL = 'h0500;
localparam int CAL_POINTS        = 'h0504;
localparam int CAL_ACCUMULATE    = 'h0508;
localparam int CAL_SETTLE        = 'h050C;
localparam int CAL_TABLE_ADDRESS = 'h0510;
localparam int CAL_TABLE_DATA    = 'h0514;
localparam int CAL_TONE_OFF_WORD = 'h0518;
localparam int CAL_POINT_PREFIX  = 'h051C;
localparam int CAL_SPI_WORD      = 'h0524;
localparam int CAL_SWEEP_COUNTS  = 'h0528;
localparam int FLASH_ADDRESS    = 'h0600;
localparam int FLASH_COMMAND    = 'h0604;
localparam int FLASH_STATUS     = 'h0608;
localparam int FLASH_ID         = 'h060C;
localparam int FLASH_BUFFER     = 'h0680;

function automatic int adc_register(input int adc, input int offset);
  return offset + 'h40 * adc;
endfunction

// ----------------------------------------------------------------------------
// Set-up
// ----------------------------------------------------------------------------
task automatic load_adc(input int adc);
  string path;
  path = $sformatf("%s/adc%0d.hex", stimulus_dir, adc);
  case (adc)
    0: g_adc[0].driver.load(path, stimulus_length);
    1: g_adc[1].driver.load(path, stimulus_length);
    2: g_adc[2].driver.load(path, stimulus_length);
    default: g_adc[3].driver.load(path, stimulus_length);
  endcase
endtask

task automatic set_skews(input int skew0, input int skew1, input int skew2, input int skew3);
  g_adc[0].driver.skew = skew0;
  g_adc[1].driver.skew = skew1;
  g_adc[2].driver.skew = skew2;
  g_adc[3].driver.skew = skew3;
  event_line($sformatf("skew %0d %0d %0d %0d", skew0, skew1, skew2, skew3));
endtask

// Polls DEVICE_ID until the device answers, through its power-on reset
task automatic wait_device();
  logic [31:0] value;
  int          status;
  int          saved;
  saved = host.response_wait;
  host.response_wait   = 20000;
  host.retry_limit     = 0;
  host.silence_allowed = 1'b1;
  status = -1;
  for (int attempt = 0; attempt < 200 && status != 0; attempt++) host.try_read(SYS_DEVICE_ID, value, status);
  host.response_wait   = saved;
  host.retry_limit     = 4;
  host.silence_allowed = 1'b0;
  check(status == 0 && value == 32'h5353_4231, $sformatf("DEVICE_ID reads %08x, status %0d", value, status));
  event_line("device answers");
endtask

task automatic setup_stream();
  host.write(NET_STREAM_MAC_HIGH, {16'd0, HOST_MAC[47:32]});
  host.write(NET_STREAM_MAC_LOW, HOST_MAC[31:0]);
  host.write(NET_STREAM_IP, HOST_IP);
  host.write(NET_STREAM_PORT, 32'h5353);
  host.write(NET_STREAM_ENABLE, 32'd1);
endtask

task automatic expect_read(input int address, input logic [31:0] expected, input logic [31:0] mask = '1);
  logic [31:0] value;
  host.read(address, value);
  check((value & mask) == (expected & mask),
        $sformatf("register %04x reads %08x, expected %08x under mask %08x", address, value, expected, mask));
endtask

task automatic read_counter(input int address, output int value);
  logic [31:0] word;
  host.read(address, word);
  value = int'(word);
endtask

// ----------------------------------------------------------------------------
// Host link cases that need only the system, network and flash blocks
// ----------------------------------------------------------------------------
task automatic link_cases();
  logic [31:0]  value;
  logic [31:0]  words [64];
  byte unsigned payload [$];
  int           before_crc;
  int           before_dropped;
  int           before_malformed;
  int           before_replays;
  int           before_stale;
  int           before_busy;
  int           count;
  int           arp_before;
  logic [15:0]  seq;
  tb_top_pkg::response_t response;
  bit           found;

  // ARP
  arp_before = host.arp_replies;
  host.send_arp_request(host.device_ip);
  host.send_arp_request(32'hC0_A8_01_63);
  #20000.0;
  check(host.arp_replies == arp_before + 1, $sformatf("%0d ARP replies to one request for the device",
                                                      host.arp_replies - arp_before));

  // Plain access, bad address
  host.write(SYS_SCRATCH, 32'hA5A5_0001);
  expect_read(SYS_SCRATCH, 32'hA5A5_0001);
  host.read('h0800, value, 1);
  host.read('h0102, value, 1);
  expect_read(SYS_DEVICE_ID, 32'h5353_4231);

  // Frames with a bad FCS and runts are dropped and counted
  read_counter(NET_RX_CRC_ERRORS, before_crc);
  read_counter(NET_RX_DROPPED, before_dropped);
  words[0] = 32'hDEAD_0001;
  host.request_payload(payload, host.next_seq, 2, SYS_SCRATCH, 1, words);
  host.send_payload(payload, 1'b1);
  host.send_runt(40);
  host.send_runt(59);
  begin
    byte unsigned frame [$];
    host.udp_frame(frame, payload, 16'h4000, 16'h5352, host.device_mac, host.device_ip);
    host.send_frame(frame, 1'b0, 30);
  end
  #20000.0;
  check(host.responses.size() == 0, "a frame with a bad FCS or a receive error was answered");
  expect_read(SYS_SCRATCH, 32'hA5A5_0001);
  read_counter(NET_RX_CRC_ERRORS, count);
  check(count == before_crc + 1, $sformatf("RX_CRC_ERRORS moved by %0d for one bad frame", count - before_crc));
  read_counter(NET_RX_DROPPED, count);
  check(count == before_dropped + 3, $sformatf("RX_DROPPED moved by %0d for two runts and a receive error",
                                               count - before_dropped));

  // Malformed requests: status 3, neither executed nor kept
  read_counter(NET_MALFORMED, before_malformed);
  seq = host.next_seq;
  payload = '{8'h53, 8'h53, 8'(seq >> 8), 8'(seq), 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'h00, 8'h10};
  host.send_payload(payload);
  host.wait_response(seq, 20000, found, response);
  check(found && response.status == 3, "wrong magic not answered malformed");
  payload = '{8'h53, 8'h52, 8'(seq >> 8), 8'(seq), 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h00, 8'h10};
  host.send_payload(payload);
  host.wait_response(seq, 20000, found, response);
  check(found && response.status == 3, "count 0 not answered malformed");
  payload = '{8'h53, 8'h52, 8'(seq >> 8), 8'(seq), 8'd2, 8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'h00, 8'h10,
              8'd0, 8'd0, 8'd0, 8'd1};
  host.send_payload(payload);
  host.wait_response(seq, 20000, found, response);
  check(found && response.status == 3, "short write not answered malformed");
  expect_read(SYS_SCRATCH, 32'hA5A5_0001);
  read_counter(NET_MALFORMED, count);
  check(count == before_malformed + 3, $sformatf("MALFORMED moved by %0d for three", count - before_malformed));

  // Replay: the same seq returns the kept response and runs once (TB-8)
  read_counter(NET_REPLAYS, before_replays);
  read_counter(NET_STALE_REQUESTS, before_stale);
  seq = host.next_seq;
  words[0] = 32'h0000_0111;
  host.send_request(seq, 2, SYS_SCRATCH, 1, words);
  host.wait_response(seq, 20000, found, response);
  check(found && response.status == 0, "first copy of a write not answered ok");
  host.send_request(seq, 2, SYS_SCRATCH, 1, words);
  host.wait_response(seq, 20000, found, response);
  check(found && response.status == 0, "retried write not answered with the kept response");
  host.next_seq = seq + 1;
  host.write(SYS_SCRATCH, 32'h0000_0222);
  words[0] = 32'h0000_0333;
  host.send_request(seq, 2, SYS_SCRATCH, 1, words);
  host.wait_response(seq, 20000, found, response);
  check(!found, "a late copy of an older request was answered");
  expect_read(SYS_SCRATCH, 32'h0000_0222);
  read_counter(NET_REPLAYS, count);
  check(count == before_replays + 1, $sformatf("REPLAYS moved by %0d for one replay", count - before_replays));
  read_counter(NET_STALE_REQUESTS, count);
  check(count == before_stale + 1, $sformatf("STALE_REQUESTS moved by %0d for one late copy", count - before_stale));

  // Busy: a request that arrives while a 64-word read executes. The read
  // stops at 0x0168, the first network offset without a register.
  read_counter(NET_BUSY, before_busy);
  seq = host.next_seq;
  host.send_request(seq, 1, 'h0100, 64, words);
  host.send_request(seq + 16'd1, 1, SYS_DEVICE_ID, 1, words);
  host.wait_response(seq, 40000, found, response);
  check(found && response.status == 1 && response.count == 26,
        $sformatf("64-word read from 0x0100 answered with status %0d after %0d words",
                  found ? response.status : -1, found ? response.count : -1));
  host.wait_response(seq + 16'd1, 40000, found, response);
  check(found && response.status == 4, $sformatf("request during execution answered with status %0d",
                                                 found ? response.status : -1));
  host.next_seq = seq + 1;
  expect_read(SYS_DEVICE_ID, 32'h5353_4231);
  read_counter(NET_BUSY, count);
  check(count == before_busy + 1, $sformatf("BUSY moved by %0d for one", count - before_busy));
endtask

// Flash program that runs once however it is retried. Without the glitch
// this is TB-8 on the flash (a late copy after a newer request); with it,
// TB-9 (the response lost, a sys reset, the retry). The sys reset comes from
// a PLL B unlock, because a RESETS write would take the next seq and make
// the retry a late copy.
task automatic flash_write_once(input bit with_sys_reset);
  logic [31:0] words [64];
  logic [15:0] seq;
  logic [31:0] value;
  int          programs;
  tb_top_pkg::response_t response;
  bit          found;

  for (int index = 0; index < 32; index++) words[index] = 32'h1000_0000 + index + (with_sys_reset << 8);
  host.write_words(FLASH_BUFFER, 32, words);
  host.write(FLASH_ADDRESS, with_sys_reset ? 32'h0060_0100 : 32'h0060_0080);
  programs = flash.programs;

  seq = host.next_seq;
  words[0] = 32'd2;
  host.drop_next_response = 1'b1;
  host.send_request(seq, 2, FLASH_COMMAND, 1, words);
  #20000.0;
  check(!host.drop_next_response, "flash command not answered");
  if (with_sys_reset) begin
    event_line("sys reset by a PLL B unlock between the write and its retry");
    oscillator_glitch(400.0);
  end
  host.send_request(seq, 2, FLASH_COMMAND, 1, words);
  host.wait_response(seq, 40000, found, response);
  check(found && response.status == 0, "retried flash command not answered with the kept response");
  host.next_seq = seq + 1;
  for (int poll = 0; poll < 100; poll++) begin
    host.read(FLASH_STATUS, value);
    if (!value[0]) break;
  end
  check(flash.programs == programs + 1, $sformatf("flash programmed %0d times for one command",
                                                  flash.programs - programs));
  check(flash.read_byte(with_sys_reset ? 24'h600100 : 24'h600080) == 8'h10
        && flash.read_byte(with_sys_reset ? 24'h60017C : 24'h6000FC) == 8'h10, "flash page content wrong");

  // a late copy after a newer request is dropped and never runs
  host.send_request(seq, 2, FLASH_COMMAND, 1, words);
  host.wait_response(seq, 20000, found, response);
  check(!found, "late copy of the flash command answered");
  check(flash.programs == programs + 1, "late copy of the flash command ran");
endtask

// The oscillator stops, so PLL B unlocks and resets the sys domain
task automatic oscillator_glitch(input real stop_ns);
  host.cut_allowed = 1'b1;
  osc_stop = 1'b1;
  #(stop_ns);
  osc_stop = 1'b0;
  host.ip_id_expected = -1;
  #5000.0;
  host.cut_allowed = 1'b0;
endtask

// A frame in flight when the sys domain resets arrives cut
task automatic sys_reset_command();
  event_line("sys_reset");
  host.write(SYS_RESETS, 32'h40);
  #((`SYS_RESET_DELAY_NS) - 20000.0);
  host.cut_allowed = 1'b1;
  #40000.0;
  host.ip_id_expected = -1;
  host.cut_allowed = 1'b0;
  event_line("sys reset applied");
endtask

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Spectrometer flows
// ----------------------------------------------------------------------------
int ci_frames = N_MIN_FRAMES > 96 ? N_MIN_FRAMES : 96;

task automatic set_frames(input int frames);
  real sent;
  sent = $realtime;
  host.write(TIM_FRAMES, frames);
  event_line($sformatf("frames %0d %0.3f", frames, sent));
endtask

task automatic wait_placed(input logic [3:0] inputs, input int limit_us = 2000);
  logic [31:0] value;
  logic [3:0]  placed;
  real         deadline;
  deadline = $realtime + limit_us * 1000.0;
  placed = '0;
  while ((placed & inputs) != inputs && $realtime < deadline) begin
    for (int adc = 0; adc < 4; adc++)
      if (inputs[adc] && !placed[adc]) begin
        int status;
        host.try_read(adc_register(adc, ADC_STATUS), value, status);
        if (status == 0 && value[9]) placed[adc] = 1'b1;
      end
    if ((placed & inputs) != inputs) #5000.0;
  end
  check((placed & inputs) == inputs, $sformatf("inputs %b not placed within %0d us", inputs & ~placed, limit_us));
  event_line($sformatf("placed %b", placed));
endtask

// Writes the seconds of the next PPS edge and waits until the time is verified
task automatic set_time(input int limit_us = 1000);
  logic [31:0] value;
  real         deadline;
  deadline = $realtime + limit_us * 1000.0;
  value = '0;
  while (!value[1] && $realtime < deadline) begin
    host.read(TIM_STATUS, value);
    if (!value[1]) #10000.0;
  end
  check(value[1], "tick phase never set by a PPS edge");
  @(posedge pps_in);
  #2000.0;
  host.write(TIM_SECONDS, 32'(pps_last + 1));
  event_line($sformatf("seconds %0d", pps_last + 1));
  @(posedge pps_in);
  #2000.0;
  host.read(TIM_STATUS, value);
  check(!value[0], $sformatf("time still unverified after the SECONDS write (TIMING_STATUS %08x)", value));
  host.read(TIM_SECONDS, value);
  check(value == 32'(pps_last), $sformatf("SECONDS reads %0d after PPS %0d", value, pps_last));
endtask

task automatic wait_closed(input int count, input int limit_us = 0);
  int  target;
  real deadline;
  // an integration and its readout per header, with room for a slow start
  if (limit_us == 0) limit_us = (count + 3) * ci_frames * FRAME_NS / 1000 + 500;
  target   = host.closing_headers + count;
  deadline = $realtime + limit_us * 1000.0;
  while (host.closing_headers < target && $realtime < deadline) #1000.0;
  check(host.closing_headers >= target, $sformatf("%0d of %0d closing headers within %0d us",
                                                  count - (target - host.closing_headers), count, limit_us));
endtask

// Waits until `count` integrations that start after now have closed, and
// asks the checker to find them unflagged and equal to the model
task automatic wait_clean(input int count);
  event_line($sformatf("expect clean %0d", count));
  wait_closed(count + 2);
endtask

// Host load of a stored set into the idle bank, then bank-ready
logic [16:0] coefficient_table [4 * 2 * 1024];

task automatic load_set(input int set_id, input int expect_take = 0, input bit ready = 1'b1);
  string       path;
  logic [31:0] words [64];
  logic [31:0] value;
  int          status;
  real         sent;

  path = $sformatf("%s/coef_%04x.hex", stimulus_dir, set_id);
  $readmemh(path, coefficient_table, 0, 8 * BINS - 1);
  event_line($sformatf("coef %0d", set_id));

  host.try_write(COEF_CONTROL, 32'd1, status);
  check(status == expect_take, $sformatf("take of the idle bank answered %0d, expected %0d", status, expect_take));
  if (status != 0) return;
  host.read(COEF_BANK_STATE, value);
  check(value[9:8] == 2'd1, $sformatf("BANK_STATE %08x after the host's take", value));

  // one run of 2B parts per combiner and sideband, 32 words a request
  for (int run = 0; run < 4; run++) begin
    host.write(COEF_POINTER, (run / 2) << 12 | (run % 2) << 11);
    for (int first = 0; first < 2 * BINS; first += 32) begin
      for (int word = 0; word < 32; word++) begin
        logic [16:0] part;
        part = coefficient_table[2 * (run * BINS) + first + word];
        words[word] = {{15{part[16]}}, part};
      end
      host.write_words(COEF_DATA, 32, words);
    end
  end

  if (!ready) return;
  host.write(COEF_LOAD_SET_ID, set_id);
  sent = $realtime;
  host.write(COEF_CONTROL, 32'd2);
  event_line($sformatf("bank_ready %0d %0.3f", set_id, sent));
endtask

task automatic bring_up(input int frames);
  wait_device();
  setup_stream();
  set_frames(frames);
  wait_placed(4'hF);
  event_line("quiet 0x05FF");
  set_time();
  event_line("quiet 0x07FF");
endtask

// Capture domain reset or relock of some inputs, and their return
task automatic relock_inputs(input logic [3:0] inputs, input bit gear_reset, input string name);
  event_line($sformatf("disturb 0x%03x %s", 11'h400 | inputs, name));
  for (int adc = 0; adc < 4; adc++)
    if (inputs[adc]) host.write(adc_register(adc, ADC_COMMAND), gear_reset ? 32'd2 : 32'd1);
  #20000.0;
  wait_placed(inputs);
endtask

function automatic void set_start_phase(input int adc, input int phase);
`ifdef TB_NETLIST
  $fatal(1, "tb_top: CLKDIVF start phases need the RTL hierarchy, not a netlist");
`else
  case (adc)
    0: `ADC_IO(0).word_divider.start_phase = phase;
    1: `ADC_IO(1).word_divider.start_phase = phase;
    2: `ADC_IO(2).word_divider.start_phase = phase;
    default: `ADC_IO(3).word_divider.start_phase = phase;
  endcase
`endif
endfunction

task automatic set_marker(input int adc, input real position_ps);
  // position from the preceding marker-sample boundary (the DCO falling edge)
  case (adc)
    0: g_adc[0].driver.marker_ps = g_adc[0].driver.phase_ps + position_ps - 1000.0;
    1: g_adc[1].driver.marker_ps = g_adc[1].driver.phase_ps + position_ps - 1000.0;
    2: g_adc[2].driver.marker_ps = g_adc[2].driver.phase_ps + position_ps - 1000.0;
    default: g_adc[3].driver.marker_ps = g_adc[3].driver.phase_ps + position_ps - 1000.0;
  endcase
endtask

task automatic set_marker_on(input int adc, input bit on);
  case (adc)
    0: g_adc[0].driver.marker_on = on;
    1: g_adc[1].driver.marker_on = on;
    2: g_adc[2].driver.marker_on = on;
    default: g_adc[3].driver.marker_on = on;
  endcase
endtask

task automatic dropout(input int adc, input longint periods);
  case (adc)
    0: g_adc[0].driver.dropout(periods);
    1: g_adc[1].driver.dropout(periods);
    2: g_adc[2].driver.dropout(periods);
    default: g_adc[3].driver.dropout(periods);
  endcase
endtask

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
// Status lamps against the Interface's lamp table. The heartbeat lamp stays
// dark for 2^25 ctrl_clk cycles, longer than any scenario here.
task automatic check_lamps(input logic ref_lock, input logic confirmed, input logic all_valid, input string where);
  check(led === {1'b0, all_valid, confirmed, ref_lock},
        $sformatf("lamps %04b %s, expected %04b", led, where, {1'b0, all_valid, confirmed, ref_lock}));
endtask

// Two host loads, each swapped in at a boundary
task automatic basic_swaps();
  logic [31:0] value;
  load_set(257);
  wait_closed(2);
  host.read(COEF_BANK_STATE, value);
  check(value[0] == 1'b1 && value[1] == 1'b0, $sformatf("BANK_STATE %08x after the first swap", value));
  expect_read(COEF_SET_IDS, 32'h0101_0000, 32'hFFFF_0000);
  load_set(258);
  wait_closed(3);
  host.read(COEF_BANK_STATE, value);
  check(value[0] == 1'b0 && value[1] == 1'b0, $sformatf("BANK_STATE %08x after the second swap", value));
  expect_read(COEF_SET_IDS, 32'h0101_0102);
endtask

task automatic scenario_basic();
  event_line("expect matched 5");
  bring_up(ci_frames);
  check_lamps(1'b1, 1'b0, 1'b1, "with every input placed");
  wait_closed(2);
  basic_swaps();
endtask

task automatic scenario_link();
  int count_before;
  int count;
  event_line("expect matched 3");
  bring_up(ci_frames);
  wait_closed(1);
  link_cases();

  // The host stops reading for longer than an integration. RGMII has no
  // flow control, so the device goes on sending and the host sees the loss
  // in the closing headers' packet counts.
  event_line("stall_begin");
  host.stall = 1'b1;
  #(1.5 * ci_frames * FRAME_NS);
  host.stall = 1'b0;
  event_line("stall_end");
  wait_closed(2);

  // A link too slow for the integration length: overrun (TB-5)
  read_counter(NET_READOUT_OVERRUNS, count_before);
  event_line("expect overrun 1");
  set_frames(N_MIN_FRAMES);
  #(30.0 * N_MIN_FRAMES * FRAME_NS + 20000.0);
  set_frames(ci_frames);
  wait_closed(3);
  read_counter(NET_READOUT_OVERRUNS, count);
  check(count > count_before, "READOUT_OVERRUNS did not move in the overrun case");
  event_line("expect matched 1");
  wait_closed(2);

  flash_write_once(1'b0);
  event_line("sys_reset");
  flash_write_once(1'b1);
  wait_closed(2);
endtask

task automatic scenario_dropout();
  event_line("expect matched 4");
  bring_up(ci_frames);
  wait_closed(1);
  // ten DCO periods missing on one input (R17, D1)
  event_line("disturb 0x402 dropout of 10 DCO periods on input 1");
  dropout(1, 10);
  #5000.0;
  wait_placed(4'b0010);
  event_line("quiet 0x07FF");
  wait_clean(1);
  event_line("disturb 0x408 dropout of 1 DCO period on input 3");
  dropout(3, 1);
  #5000.0;
  wait_placed(4'b1000);
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask

task automatic scenario_clock_loss();
  logic [31:0] value;
  event_line("expect matched 3");
  bring_up(ci_frames);
  wait_closed(1);
  event_line("disturb 0x404 ADC 2 clock lost for 30 us");
  dropout(2, 7500);
  #10000.0;
  host.read(adc_register(2, ADC_STATUS), value);
  check(!value[0] && value[1], $sformatf("ADC 2 STATUS %08x while its clock is absent", value));
  check_lamps(1'b1, 1'b0, 1'b0, "with the clock of ADC 2 absent");
  #25000.0;
  wait_placed(4'b0100);
  check_lamps(1'b1, 1'b0, 1'b1, "after ADC 2 relocked");
  event_line("quiet 0x07FF");
  host.read(adc_register(2, 'h31C), value);
  check(value[15:0] >= 1, "COUNT_CLOCK of ADC 2 did not count the loss");
  wait_clean(1);
endtask

task automatic scenario_drift();
  event_line("expect matched 5");
  osc_ppm = 80.0;
  host.rx_ppm = -60.0;
  g_adc[0].driver.drift(40.0, 300.0);
  g_adc[1].driver.drift(-25.0, 300.0);
  g_adc[2].driver.drift(15.0, 250.0);
  g_adc[3].driver.drift(-45.0, 300.0);
  bring_up(ci_frames);
  wait_closed(6);
endtask

task automatic scenario_r1();
  int combos [6] = '{4'b0000, 4'b1111, 4'b0101, 4'b1010, 4'b0011, 4'b1001};
  event_line("expect matched 6");
  bring_up(ci_frames);
  wait_closed(1);
  foreach (combos[index]) begin
    for (int adc = 0; adc < 4; adc++) set_start_phase(adc, combos[index][adc]);
    event_line($sformatf("start_phase %b", combos[index]));
    relock_inputs(4'hF, 1'b1, $sformatf("gearing reset with start phases %b", combos[index]));
    event_line("quiet 0x07FF");
    wait_clean(1);
  end
endtask

// PPS_OFFSET enters the time stamp only (Spectrometer Specification, 4.3)
task automatic write_pps_offset(input int offset);
  real sent;
  sent = $realtime;
  host.write(TIM_PPS_OFFSET, 32'(offset));
  expect_read(TIM_PPS_OFFSET, 32'(offset));
  event_line($sformatf("pps_offset %0d %0.3f", offset, sent));
endtask

task automatic dsp_reset_command(input string name);
  event_line("dsp_reset");
  event_line($sformatf("disturb 0x200 %s", name));
  host.write(SYS_RESETS, 32'h10);
  #3000.0;
endtask

// PPS_OFFSET values across its range, each with a DSP reset and the inputs
// returning in another order; the stamps follow PPS_OFFSET alone
task automatic scenario_r2();
  int offsets [4] = '{0, 7, -5, 12};
  event_line("expect matched 6");
  bring_up(ci_frames);
  wait_closed(1);
  foreach (offsets[index]) begin
    write_pps_offset(offsets[index]);
    // the inputs come back in a different order each time
    for (int adc = 0; adc < 4; adc++) set_marker_on(adc, 1'b0);
    dsp_reset_command($sformatf("DSP reset with PPS_OFFSET %0d", offsets[index]));
    for (int step = 0; step < 4; step++) begin
      int adc;
      adc = (index + 3 * step) % 4;
      set_marker_on(adc, 1'b1);
      event_line($sformatf("marker on %0d", adc));
      #(index == 0 ? 0.0 : 3000.0 * step);
    end
    wait_placed(4'hF);
    set_time();
    event_line("quiet 0x07FF");
    wait_clean(1);
  end
endtask

// Marker edge of input 1 stepped later by 800 ps between relocks. Each step
// moves less than one bit time, so the label must follow the edge across
// the sample boundary and keep the input on the same sample, until the
// label would leave -1..+1 and the lock is flagged outside instead.
task automatic scenario_r3();
  real         positions [7] = '{2800.0, 3600.0, 4400.0, 5200.0, 6000.0, 6800.0, 7600.0};
  logic [31:0] value;
  event_line("expect matched 6");
  set_marker(1, 2000.0);
  bring_up(ci_frames);
  // guard of 12 taps, as the 800 ps steps land at 16 and 144 taps
  host.write('h0338, {17'd0, 7'd80, 2'd0, 6'd12});
  wait_closed(1);
  host.read(adc_register(1, ADC_ALIGN_STATE), value);
  check(value[31], $sformatf("ALIGN_STATE %08x not valid after the first lock", value));
  foreach (positions[index]) begin
    set_marker(1, positions[index]);
    event_line($sformatf("marker 1 at %0.0f ps", positions[index]));
    relock_inputs(4'b0010, 1'b0, $sformatf("relock with the marker at %0.0f ps", positions[index]));
    host.read(adc_register(1, ADC_EDGE), value);
    event_line($sformatf("edge 1 %08x", value));
    event_line("quiet 0x07FF");
    wait_clean(1);
  end
  // one step further: label -2 is outside the range
  set_marker(1, 8400.0);
  event_line("marker 1 at 8400 ps");
  relock_inputs(4'b0010, 1'b0, "relock with the marker at 8400 ps");
  event_line("disturb 0x100 relock outside the stored alignment");
  event_line("expect outside 1");
  host.read(adc_register(1, ADC_STATUS), value);
  check(value[6], $sformatf("ADC 1 STATUS %08x: suspect bit not set by an outside lock", value));
  wait_closed(2);
endtask

// PPS pulses missing, early and late; the seconds never step (R8)
task automatic scenario_r8();
  longint next;
  event_line("expect matched 5");
  bring_up(ci_frames);
  wait_closed(1);
  next = pps_last + 1;
  pps_skip.push_back(next);
  pps_skip.push_back(next + 1);
  event_line($sformatf("disturb 0x020 PPS %0d and %0d missing", next, next + 1));
  #((next + 2 - $realtime / SECOND_NS) * SECOND_NS + 5000.0);
  event_line("quiet 0x07FF");
  wait_clean(1);
  @(posedge pps_in);
  #(SECOND_NS / 2);
  event_line("disturb 0x040 extra PPS in mid-second");
  extra_pps($realtime + 10.0);
  @(posedge pps_in);
  #5000.0;
  event_line("quiet 0x07FF");
  wait_clean(1);
  // a PPS 3 cycles late is both late and missing from its window
  @(posedge pps_in);
  pps_offset_ns = 27.0;
  event_line("disturb 0x060 PPS 24 ns late");
  @(posedge pps_in);
  pps_offset_ns = 3.0;
  @(posedge pps_in);
  #5000.0;
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask

// The 10 MHz reference stops: the DSP domain and the solver are held in
// reset, and the register bus must still answer every request (D4, TB-10)
task automatic scenario_ref_absent();
  logic [31:0] value;
  int          status;
  int          offset_status;
  real         start;
  event_line("expect matched 3");
  bring_up(ci_frames);
  wait_closed(1);
  host.read(TIM_PPS_OFFSET, value);

  // a write to a dsp_clk register with the clock stopping under it
  event_line("dsp_reset");
  event_line("disturb 0x200 reference absent");
  start = $realtime;
  fork
    host.try_write(TIM_PPS_OFFSET, 32'd5, offset_status);
    begin
      #1500.0;
      ref_on = 1'b0;
    end
  join
  event_line($sformatf("write with the reference stopping answered %0d", offset_status));
  if (offset_status == 0) event_line($sformatf("pps_offset 5 %0.3f", start));

  start = $realtime;
  host.try_read(COEF_BANK_STATE, value, status);
  check(status == 2, $sformatf("coefficient read without reference answered %0d, expected 2", status));
  check($realtime - start < 100000.0, $sformatf("coefficient read without reference took %0.1f us",
                                                 ($realtime - start) / 1000.0));
  host.try_read(TIM_STATUS, value, status);
  check(status == 2, $sformatf("timing read without reference answered %0d, expected 2", status));
  host.read(SYS_STATUS, value);
  check(!value[0] && value[1], $sformatf("system STATUS %08x without reference", value));
  check_lamps(1'b0, 1'b0, 1'b0, "without reference");
  expect_read(SYS_DEVICE_ID, 32'h5353_4231);
  host.try_write(COEF_CONTROL, 32'd1, status);
  check(status == 2, $sformatf("take of the idle bank without reference answered %0d", status));
  #50000.0;

  ref_on = 1'b1;
  wait_placed(4'hF);
  host.read(TIM_PPS_OFFSET, value);
  // status 2 on a timing setting may come with the write done (interface 3.2)
  check(offset_status == 0 ? value == 5 : value inside {0, 5},
        $sformatf("PPS_OFFSET reads %0d after a write answered %0d", value, offset_status));
  event_line($sformatf("write answered %0d took effect: %0d", offset_status, value == 5));
  // an answer of 2 leaves open when the write took effect
  if (offset_status != 0) event_line($sformatf("pps_offset %0d %0.3f", value, start));
  write_pps_offset(0);
  expect_read(TIM_PPS_OFFSET, 32'd0);
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask

// Each domain reset alone in the middle of the stream
task automatic scenario_resets();
  logic [31:0] value;
  int          status;
  event_line("expect matched 5");
  bring_up(ci_frames);
  wait_closed(1);

  // capture 0 and 3
  for (int adc = 0; adc < 4; adc += 3) begin
    event_line($sformatf("disturb 0x%03x capture %0d reset", 11'h400 | (1 << adc), adc));
    host.write(SYS_RESETS, 32'(1 << adc));
    first_access(adc_register(adc, ADC_STATUS));
    wait_placed(4'(1 << adc));
    event_line("quiet 0x07FF");
    wait_clean(1);
  end

  // solver: the stream runs on untouched
  host.write(SYS_RESETS, 32'h20);
  first_access(COEF_BANK_STATE);
  wait_closed(1);

  // receive: frames in flight are dropped, the link answers after
  host.write(SYS_RESETS, 32'h80);
  host.send_arp_request(host.device_ip);
  first_access(SYS_SCRATCH);
  wait_closed(1);

  // sys
  sys_reset_command();
  first_access(NET_STREAM_ENABLE);
  wait_closed(2);

  // dsp
  dsp_reset_command("DSP reset command");
  first_access(TIM_STATUS);
  wait_placed(4'hF);
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(1);

  // control (RESETS bit 8): the register bus restarts and the data path
  // runs on unflagged
  event_line("control reset");
  host.write(SYS_RESETS, 32'h100);
  #((`SYS_RESET_DELAY_NS) + 20000.0);
  first_access(SYS_DEVICE_ID);
  for (int adc = 0; adc < 4; adc++) begin
    host.read(adc_register(adc, ADC_STATUS), value);
    check(value[9], $sformatf("input %0d not placed after the control reset (STATUS %08x)", adc, value));
  end
  wait_closed(2);
endtask

// A read sent every 200 ns while the block answers 2 for a reset that is
// just ending
task automatic read_answered(input int address, input int attempts, input string reset_name,
                             output logic [31:0] value);
  int status;
  status = -1;
  for (int attempt = 0; attempt < attempts && status != 0; attempt++) begin
    host.try_read(address, value, status);
    if (status != 0) #200.0;
  end
  check(status == 0, $sformatf("register %04x still refused after the %s", address, reset_name));
endtask

// A request as soon as the domain has left reset; the probe reports how many
// cycles after the release it reached the domain
task automatic first_access(input int address);
  logic [31:0] value;
  read_answered(address, 400, "reset", value);
  event_line($sformatf("first access %04x after reset answered", address));
endtask

// A sys reset (PLL B unlock) just after the first data packet of an
// integration, then two in a row (TB-6)
task automatic scenario_tb6();
  int packets;
  event_line("expect matched 2");
  bring_up(ci_frames);
  wait_clean(1);
  event_line("sys_reset");
  for (int round = 0; round < 2; round++) begin
    packets = host.first_packets;
    wait (host.first_packets > packets);
    #300.0;
    event_line($sformatf("sys reset after the first data packet of an integration, round %0d", round));
    event_line("expect aborted 1");
    oscillator_glitch(400.0);
    if (round == 1) oscillator_glitch(400.0);
    wait_closed(2);
  end
  event_line("expect complete 2");
  wait_closed(3);
endtask

// The reference stops so that the DSP reset lands a few cycles after an
// integration boundary, predicted from the last closing header (TB-7, R12)
task automatic scenario_tb7();
  real boundary;
  real second;
  event_line("expect matched 2");
  bring_up(ci_frames);
  wait_clean(1);
  // The next boundary at the aligner is the stamp plus N frames plus the
  // capture latency of 30 cycles and the input delay, since the stamp is the
  // time at the ADC pins counted from the PPS edge. PLL A
  // drops its lock two reference periods after the last reference edge, so
  // the last edge is placed 0 to 100 ns after the boundary and the reset
  // comes 31 to 43 cycles after it, while the FFT still holds the last frame.
  // The closing record leaves 18 cycles after the boundary, once the last
  // count pass has written its last field, and the next opening record a
  // cycle or two later, so both integrations are open when the reset comes.
  second   = host.closing_seconds * SECOND_NS;
  boundary = second + 8.0 * (host.closing_ticks + 30 + host.closing_delay_0 + host.closing_frames * BINS);
  while (boundary < $realtime + 5000.0) boundary += 8.0 * ci_frames * BINS;
  #($ceil((boundary + 50.0) / 100.0) * 100.0 + 1.0 - $realtime);
  event_line("dsp_reset");
  event_line("disturb 0x200 reference stopped at a boundary");
  event_line("expect aborted 2");
  ref_on = 1'b0;
  #30000.0;
  ref_on = 1'b1;
  wait_placed(4'hF);
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(2);
endtask

// The host's ownership of the idle bank withdrawn by a DSP reset: the bank
// state survives, and the host's next write is refused and changes nothing
// (TB-2 with a host load, TB-4 without the solver)
task automatic scenario_banks();
  logic [31:0] value;
  logic [31:0] state_before;
  int          status;
  event_line("expect matched 3");
  bring_up(ci_frames);
  load_set(257);
  wait_clean(1);
  host.read(COEF_BANK_STATE, state_before);
  check(state_before[0] == 1'b1 && !state_before[1], $sformatf("BANK_STATE %08x after the swap to set 257", state_before));

  // host takes bank 0 and writes part of it
  host.write(COEF_CONTROL, 32'd1);
  host.write(COEF_POINTER, 32'd0);
  host.write(COEF_DATA, 32'h0000_1234);
  host.write(COEF_DATA, 32'h0000_4321);
  dsp_reset_command("DSP reset with the host holding the idle bank");
  first_access(COEF_BANK_STATE);
  host.read(COEF_BANK_STATE, value);
  check(value[0] == 1'b1 && !value[1] && value[9:8] == 2'd0,
        $sformatf("BANK_STATE %08x after the DSP reset, expected bank 1 active, nothing pending, no owner", value));
  expect_read(COEF_SET_IDS, 32'h0101_0000, 32'hFFFF_0000);
  host.try_write(COEF_DATA, 32'h0000_5555, status);
  check(status == 2, $sformatf("host DATA write after its ownership was withdrawn answered %0d", status));
  host.try_write(COEF_CONTROL, 32'd2, status);
  check(status == 2, $sformatf("bank-ready from a withdrawn owner answered %0d", status));
  wait_placed(4'hF);
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(1);

  // the bank can be taken and loaded again, and the next set swaps in
  load_set(258);
  wait_clean(2);
  expect_read(COEF_SET_IDS, 32'h0101_0102);
endtask

// ----------------------------------------------------------------------------
// Calibration
// ----------------------------------------------------------------------------
int          cal_points;
int          cal_accumulate;
int          cal_settle;
int          cal_total;
real         cal_settle_ns;
logic [23:0] cal_prefix;
logic [23:0] cal_tone_off;
logic [23:0] cal_raw_words [$];
int          cal_entry_address [$];
logic [31:0] cal_entry_data [$];
int          segment_offsets [$];
int          segment_lengths [$];
int          cal_comb [2];

// Raised by the calibration probes, which time resets against them
event        probe_cal_first;
event        probe_point;
event        probe_window;
event        probe_write;
real         probe_cal_first_time    = 0.0;
real         probe_point_time        = 0.0;
real         probe_window_time       = 0.0;
real         probe_solver_reset_time = 0.0;

// Plan and ADC segments written by tb/top/tone_segments.py
task automatic load_cal_plan(input string folder);
  int          file;
  int          code;
  string       key;
  int          number;
  int          offset;
  int          count;
  logic [31:0] value;
  file = $fopen({folder, "/plan.txt"}, "r");
  if (file == 0) $fatal(1, "tb_top: cannot open %s/plan.txt", folder);
  forever begin
    code = $fscanf(file, "%s", key);
    if (code != 1 || key == "end") break;
    case (key)
      "points":     code = $fscanf(file, "%d", cal_points);
      "accumulate": code = $fscanf(file, "%d", cal_accumulate);
      "settle":     code = $fscanf(file, "%d", cal_settle);
      "settle_ns":  code = $fscanf(file, "%f", cal_settle_ns);
      "total":      code = $fscanf(file, "%d", cal_total);
      "prefix":     begin code = $fscanf(file, "%h", value); cal_prefix = 24'(value); end
      "tone_off":   begin code = $fscanf(file, "%h", value); cal_tone_off = 24'(value); end
      "raw":        begin code = $fscanf(file, "%h", value); cal_raw_words.push_back(24'(value)); end
      "entry": begin
        code = $fscanf(file, "%h %h", number, value);
        cal_entry_address.push_back(number);
        cal_entry_data.push_back(value);
      end
      "segment": begin
        code = $fscanf(file, "%d %d %d %h", number, offset, count, value);
        segment_offsets.push_back(offset);
        segment_lengths.push_back(count);
        if (value != 32'h1FFFF) synthesizer.segment_of[int'(value)] = number;
      end
      "comb": begin
        code = $fscanf(file, "%d %d", offset, number);
        cal_comb[offset] = number;
      end
      default: $fatal(1, "tb_top: unknown plan line '%s'", key);
    endcase
    if (code != 1 && code != 2 && code != 4) $fatal(1, "tb_top: plan line '%s' not parsed", key);
  end
  $fclose(file);
  synthesizer.settle_ns = cal_settle_ns;
  g_adc[0].driver.load_segments({folder, "/segments_adc0.hex"}, cal_total, segment_lengths[0]);
  g_adc[1].driver.load_segments({folder, "/segments_adc1.hex"}, cal_total, segment_lengths[0]);
  g_adc[2].driver.load_segments({folder, "/segments_adc2.hex"}, cal_total, segment_lengths[0]);
  g_adc[3].driver.load_segments({folder, "/segments_adc3.hex"}, cal_total, segment_lengths[0]);
  cal_mode = 1'b1;
endtask

// The ADC models follow the synthesizer's settled output. The switch takes
// effect a few samples ahead, so no driver has played that sample yet, and
// every input switches at the same stimulus index.
always @(synthesizer.segment) if (cal_mode) play_segment(synthesizer.segment);

task automatic play_segment(input int segment);
  longint index;
  index = longint'($realtime / 4.0) + 8;
  g_adc[0].driver.switch_segment(index, segment_offsets[segment], segment_lengths[segment]);
  g_adc[1].driver.switch_segment(index, segment_offsets[segment], segment_lengths[segment]);
  g_adc[2].driver.switch_segment(index, segment_offsets[segment], segment_lengths[segment]);
  g_adc[3].driver.switch_segment(index, segment_offsets[segment], segment_lengths[segment]);
  if (host.capture != 0) $fdisplay(host.capture, "C %0.3f %0d %0d", $realtime, index, segment);
endtask

task automatic read_sweep(output logic [31:0] value);
  host.read(CAL_SWEEP_CONTROL, value);
endtask

// Settings and tone table, read back before use
task automatic cal_configure();
  logic [31:0] value;
  host.write(CAL_POINTS, cal_points);
  host.write(CAL_ACCUMULATE, cal_accumulate);
  host.write(CAL_SETTLE, cal_settle);
  host.write(CAL_TONE_OFF_WORD, cal_tone_off);
  host.write(CAL_POINT_PREFIX, cal_prefix << 16);
  foreach (cal_entry_data[entry]) begin
    if (entry == 0 || cal_entry_address[entry] != cal_entry_address[entry - 1] + 1)
      host.write(CAL_TABLE_ADDRESS, cal_entry_address[entry]);
    host.write(CAL_TABLE_DATA, cal_entry_data[entry]);
  end
  foreach (cal_entry_data[entry]) begin
    if (entry == 0 || cal_entry_address[entry] != cal_entry_address[entry - 1] + 1)
      host.write(CAL_TABLE_ADDRESS, cal_entry_address[entry]);
    host.read(CAL_TABLE_DATA, value);
    check(value == (cal_entry_data[entry] & table_mask),
          $sformatf("tone table entry %02x reads %08x, written %08x", cal_entry_address[entry], value,
                    cal_entry_data[entry]));
  end
  expect_read(CAL_POINTS, cal_points, 32'hFF);
  event_line($sformatf("cal_configured points=%0d accumulate=%0d settle=%0d", cal_points, cal_accumulate,
                       cal_settle));
endtask

// TABLE_DATA width as read back: the bin field reads back once the RTL has it
logic [31:0] table_mask = 32'h03FF_FFFF;

// Waits until the sweep engine is idle with no SPI word in progress
task automatic cal_wait_idle(input int limit_us);
  logic [31:0] value;
  real         deadline;
  deadline = $realtime + limit_us * 1000.0;
  read_sweep(value);
  while (!(value[3] && !value[7]) && $realtime < deadline) begin
    #(4.0 * FRAME_NS);
    read_sweep(value);
  end
  check(value[3] && !value[7], $sformatf("sweep engine not idle within %0d us (SWEEP_CONTROL %08x)", limit_us,
                                         value));
endtask

task automatic cal_tone_on();
  foreach (cal_raw_words[index]) begin
    cal_wait_idle(200);
    host.write(CAL_SPI_WORD, cal_raw_words[index]);
    event_line($sformatf("raw_word %06x", cal_raw_words[index]));
  end
  cal_wait_idle(200);
endtask

task automatic cal_start(input int expected_status);
  int status;
  host.try_write(CAL_SWEEP_CONTROL, 32'd1, status);
  check(status == expected_status, $sformatf("sweep start answered %0d, expected %0d", status, expected_status));
  event_line($sformatf("sweep_start %0d", status));
endtask

// Polls until the sweep reaches the point {sideband, index} or leaves the
// sweep states
task automatic cal_wait_point(input bit sideband, input int index);
  logic [31:0] value;
  real         deadline;
  deadline = $realtime + (cal_points * 2 * (cal_settle + cal_accumulate + 30) * FRAME_NS + 200000.0);
  read_sweep(value);
  while (value[2:0] inside {3'd3, 3'd4, 3'd5} && {value[23], value[22:16]} < {sideband, 7'(index)} &&
         $realtime < deadline) begin
    #1000.0;
    read_sweep(value);
  end
  check({value[23], value[22:16]} >= {sideband, 7'(index)},
        $sformatf("sweep did not reach point %0d of sideband %0d (SWEEP_CONTROL %08x)", index, sideband, value));
  event_line($sformatf("sweep_at %0d %0d", value[23], value[22:16]));
endtask

// Waits for a solver set to become active at a boundary and returns its ID
task automatic cal_wait_swap(output int set_id);
  logic [31:0] state;
  logic [31:0] ids;
  logic [15:0] active_id;
  real         deadline;
  deadline = $realtime + (cal_points * 2 * (cal_settle + cal_accumulate + 30) + 3 * ci_frames) * FRAME_NS
             + 400000.0;
  active_id = '0;
  while ($realtime < deadline) begin
    host.read(COEF_BANK_STATE, state);
    host.read(COEF_SET_IDS, ids);
    active_id = state[0] ? ids[31:16] : ids[15:0];
    if (active_id[15] && active_id != last_solver_set && !state[1]) break;
    #(16.0 * FRAME_NS);
  end
  check(active_id[15] && active_id != last_solver_set,
        $sformatf("no new solver set active (BANK_STATE %08x, SET_IDS %08x)", state, ids));
  set_id = active_id;
  last_solver_set = active_id;
  event_line($sformatf("solver_set %0d", set_id));
endtask

logic [15:0] last_solver_set = '0;

task automatic expect_counts(input int done, input int aborted);
  expect_read(CAL_SWEEP_COUNTS, {16'd0, 8'(aborted), 8'(done)}, 32'h0000_FFFF);
endtask

task automatic cal_bring_up();
  bring_up(ci_frames);
  event_line("quiet 0x077F");
  wait_closed(1);
endtask

// Short sweep. Before it the host takes the idle bank and a solver reset
// withdraws it, and while the solver writes that bank the host's DATA
// write is refused (TB-4).
task automatic scenario_cal();
  logic [31:0] value;
  int          status;
  int          set_id;
  real         deadline;
  event_line("expect matched 4");
  cal_bring_up();
  cal_configure();

  host.write(COEF_CONTROL, 32'd1);
  host.read(COEF_BANK_STATE, value);
  check(value[9:8] == 2'd1, $sformatf("BANK_STATE %08x after the host's take", value));
  event_line("solver_reset");
  host.write(SYS_RESETS, 32'h20);
  first_access(COEF_BANK_STATE);
  host.read(COEF_BANK_STATE, value);
  check(value[9:8] == 2'd0, $sformatf("BANK_STATE %08x: the solver reset left the host as owner", value));

  cal_tone_on();
  cal_start(0);
  deadline = $realtime + (cal_points * 2 * (cal_settle + cal_accumulate + 30) * FRAME_NS + 200000.0);
  value = '0;
  while (value[9:8] != 2'd2 && $realtime < deadline) begin
    host.read(COEF_BANK_STATE, value);
    if (value[9:8] != 2'd2) #1000.0;
  end
  check(value[9:8] == 2'd2, $sformatf("the solver never owned the idle bank (BANK_STATE %08x)", value));
  event_line("host_write_during_solver");
  host.try_write(COEF_DATA, 32'h0000_1234, status);
  check(status == 2, $sformatf("host DATA write while the solver writes answered %0d", status));
  host.try_write(COEF_CONTROL, 32'd1, status);
  check(status == 2, $sformatf("host take while the solver owns the bank answered %0d", status));

  cal_wait_swap(set_id);
  cal_wait_idle(500);
  expect_counts(1, 0);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
endtask

// A start the tone table check refuses: status 2, no word sent, and
// SWEEP_CONTROL naming the rules broken and the first entry that breaks them
task automatic cal_start_refused(input logic [1:0] rules, input logic [7:0] address);
  logic [31:0] value;
  int          words;
  words = synthesizer.words.size();
  cal_start(2);
  read_sweep(value);
  check(value[3] && value[8] && value[10:9] == rules && value[31:24] == address,
        $sformatf("SWEEP_CONTROL %08x after a refused start, expected bit 8, rules %b and entry %02x", value, rules,
                  address));
  #5000.0;
  check(synthesizer.words.size() == words, "a refused start sent an SPI word");
endtask

// Largest sweep the tone table allows at this size, after starts refused
// for an empty table, for a bin outside 2 to B - 3 and for two bins closer
// than 5
task automatic scenario_cal_max();
  int          set_id;
  int          last;
  logic [31:0] value;
  event_line("expect matched 3");
  cal_bring_up();
  host.write(CAL_POINTS, cal_points);
  cal_start_refused(2'b01, 8'h00);

  cal_configure();
  last = cal_entry_data.size() / 2 - 1;
  host.write(CAL_POINTS, cal_points + 1);
  host.write(CAL_TABLE_ADDRESS, last + 1);
  host.write(CAL_TABLE_DATA, (BINS - 2) << 16);
  cal_start_refused(2'b01, 8'(last + 1));
  host.write(CAL_POINTS, cal_points);
  host.write(CAL_TABLE_ADDRESS, 8'h80 | 8'(last));
  host.write(CAL_TABLE_DATA, cal_entry_data[2 * last + 1] - 32'h0001_0000);
  cal_start_refused(2'b10, 8'h80 | 8'(last));
  host.write(CAL_TABLE_ADDRESS, 8'h80 | 8'(last));
  host.write(CAL_TABLE_DATA, cal_entry_data[2 * last + 1]);
  host.write(CAL_TABLE_ADDRESS, 8'h80 | 8'(last));
  host.read(CAL_TABLE_DATA, value);
  check(value == cal_entry_data[2 * last + 1], $sformatf("restored entry reads %08x", value));

  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  cal_wait_idle(500);
  expect_counts(1, 0);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
endtask

// Full sweep, the swap to its set, then the rejection combs of both
// sidebands played through the new set
task automatic scenario_cal_full();
  int set_id;
  event_line("expect matched 3");
  cal_bring_up();
  cal_configure();
  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  cal_wait_idle(5000);
  expect_counts(1, 0);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
  for (int sideband = 0; sideband < 2; sideband++) begin
    play_segment(cal_comb[sideband]);
    event_line($sformatf("comb %0d %0d", sideband, cal_comb[sideband]));
    event_line($sformatf("expect set %0d 2", set_id));
    wait_closed(4);
  end
  play_segment(0);
  event_line("comb_end");
  wait_closed(1);
endtask

// Sweeps cut off by a solver reset and by a DSP reset (D2, R13), each also
// timed to land inside a window read (TB-14), then one that completes
real solver_reset_latency = 0.0;

task automatic solver_reset_command();
  real sent;
  sent = $realtime;
  event_line("solver_reset");
  host.write(SYS_RESETS, 32'h20);
  if (probe_solver_reset_time > sent) solver_reset_latency = probe_solver_reset_time - sent;
  event_line($sformatf("solver reset %0.0f ns after its write began", solver_reset_latency));
endtask

task automatic after_dsp_reset();
  first_access(TIM_STATUS);
  wait_placed(4'hF);
  set_time();
  event_line("quiet 0x077F");
  cal_wait_idle(500);
endtask

task automatic expect_tone_clear();
  logic [31:0] value;
  read_sweep(value);
  check(!value[4], $sformatf("tone flag still set after the tone-off word settled (SWEEP_CONTROL %08x)", value));
endtask

task automatic scenario_cal_abort();
  int  set_id;
  real point_delay;
  real target;
  event_line("expect matched 4");
  cal_bring_up();
  cal_configure();

  // solver reset in mid-sweep
  cal_tone_on();
  cal_start(0);
  cal_wait_point(1'b1, 1);
  event_line("sweep_cut solver reset");
  solver_reset_command();
  cal_wait_idle(500);
  expect_tone_clear();
  expect_counts(0, 1);

  // DSP reset in mid-sweep
  cal_tone_on();
  cal_start(0);
  cal_wait_point(1'b0, 2);
  event_line("sweep_cut DSP reset");
  dsp_reset_command("DSP reset in mid-sweep");
  after_dsp_reset();
  expect_tone_clear();

  // solver reset inside the first window of USB point 1. The point message
  // follows its first accumulated frame by a fixed time, measured on point 0,
  // and the reset follows its write by the latency measured above.
  cal_tone_on();
  cal_start(0);
  @(probe_cal_first);
  @(probe_point);
  point_delay = probe_point_time - probe_cal_first_time;
  @(probe_cal_first);
  target = probe_cal_first_time + point_delay + 600.0 - solver_reset_latency;
  if (target > $realtime) #(target - $realtime);
  event_line("sweep_cut solver reset in a window");
  event_line("expect window_cut solver");
  solver_reset_command();
  cal_wait_idle(500);
  expect_tone_clear();

  // reference stopped inside a window, which resets the DSP domain and the
  // solver a few reference periods later
  cal_tone_on();
  cal_start(0);
  @(probe_window);
  #300.0;
  event_line("dsp_reset");
  event_line("disturb 0x200 reference stopped in a window");
  event_line("sweep_cut DSP reset in a window");
  event_line("expect window_cut dsp");
  ref_on = 1'b0;
  #30000.0;
  ref_on = 1'b1;
  after_dsp_reset();
  expect_tone_clear();

  // a complete sweep after all of them
  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  cal_wait_idle(500);
  expect_counts(1, 0);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
endtask

// Bank ownership with the solver (TB-1, TB-2). Two points a sideband keep
// each sweep short against the 200-frame integrations.
task automatic wait_boundary();
`ifdef TB_NETLIST
  $fatal(1, "tb_top: the boundary probe needs the RTL hierarchy, not a netlist");
`else
  @(negedge dut.dsp_clk iff dut.in_sof && dut.in_tag.first);
`endif
endtask

task automatic scenario_cal_banks();
  logic [31:0] value;
  int          set_id;
  event_line("expect matched 4");
  cal_bring_up();
  cal_points = 2;
  cal_configure();
  set_frames(200);
  wait_closed(3);

  // TB-1: the host's set waits for the boundary, and the solver that ends
  // its sweep meanwhile is refused until the swap
  load_set(257, 0, 1'b0);
  wait_boundary();
  #2000.0;
  host.write(COEF_LOAD_SET_ID, 257);
  host.write(COEF_CONTROL, 32'd2);
  event_line($sformatf("bank_ready 257 %0.3f", $realtime));
  cal_tone_on();
  cal_start(0);
  cal_wait_idle(500);
  host.read(COEF_BANK_STATE, value);
  check(value[1] && value[9:8] == 2'd0,
        $sformatf("BANK_STATE %08x: expected the host's swap pending and no owner while the solver waits", value));
  event_line("expect set 257 1");
  cal_wait_swap(set_id);
  event_line($sformatf("expect set %0d 1", set_id));
  wait_closed(2);

  // TB-2: a DSP reset by command in mid-interpolation
  cal_tone_on();
  cal_start(0);
  @(probe_write);
  event_line("interpolation_cut DSP reset");
  dsp_reset_command("DSP reset in mid-interpolation");
  host.read(COEF_BANK_STATE, value);
  check(value[0] == 1'b0 && !value[1] && value[9:8] == 2'd0,
        $sformatf("BANK_STATE %08x after the DSP reset, expected bank 0 active, nothing pending, no owner", value));
  expect_read(COEF_SET_IDS, {16'd257, 16'(set_id)});
  event_line("expect aborted 1");
  after_dsp_reset();

  // TB-2: a PLL A unlock in mid-interpolation
  cal_tone_on();
  cal_start(0);
  @(probe_write);
  #2000.0;
  event_line("dsp_reset");
  event_line("disturb 0x200 reference stopped in mid-interpolation");
  event_line("interpolation_cut PLL A unlock");
  ref_on = 1'b0;
  #30000.0;
  ref_on = 1'b1;
  after_dsp_reset();
  host.read(COEF_BANK_STATE, value);
  check(value[0] == 1'b0 && !value[1] && value[9:8] == 2'd0,
        $sformatf("BANK_STATE %08x after the PLL A unlock, expected bank 0 active, nothing pending, no owner", value));
  expect_read(COEF_SET_IDS, {16'd257, 16'(set_id)});

  // a new sweep becomes active one boundary after its bank-ready
  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
endtask

`include "scenarios_solver.svh"

`endif

`include "scenarios_lamps.svh"
`include "scenarios_capture.svh"
`include "scenarios_counts.svh"
`include "scenarios_pps.svh"
`include "scenarios_flash.svh"
`include "scenarios_clear.svh"

// ----------------------------------------------------------------------------
// Scenario dispatch
// ----------------------------------------------------------------------------
// Each scenario has its own process, so that Verilator builds each as a
// function of its own and compiles them in parallel.
bit started = 1'b0;

`define SCENARIO(label, body) \
  initial begin \
    wait (started); \
    if (scenario == label) begin \
      body; \
      finish(); \
    end \
  end

task automatic start_scenario(input string name);
  set_skews(0, 0, 1, 1);
`ifdef TB_GOLDEN
  wait_device();
`endif
  started = 1'b1;
endtask

`ifdef TB_GOLDEN
`SCENARIO("link", begin link_cases(); flash_write_once(1'b0); flash_write_once(1'b1); end)
`else
`SCENARIO("basic",      scenario_basic())
`SCENARIO("link",       scenario_link())
`SCENARIO("dropout",    scenario_dropout())
`SCENARIO("clock_loss", scenario_clock_loss())
`SCENARIO("drift",      scenario_drift())
`SCENARIO("r1",         scenario_r1())
`SCENARIO("r2",         scenario_r2())
`SCENARIO("r3",         scenario_r3())
`SCENARIO("r8",         scenario_r8())
`SCENARIO("ref_absent", scenario_ref_absent())
`SCENARIO("resets",     scenario_resets())
`SCENARIO("tb6",        scenario_tb6())
`SCENARIO("tb7",        scenario_tb7())
`SCENARIO("banks",      scenario_banks())
`SCENARIO("cal",        scenario_cal())
`SCENARIO("cal_max",    scenario_cal_max())
`SCENARIO("cal_abort",  scenario_cal_abort())
`SCENARIO("cal_full",   scenario_cal_full())
`SCENARIO("cal_banks",  scenario_cal_banks())
`SCENARIO("lamps",      scenario_lamps())
`SCENARIO("limits",     scenario_limits())
`SCENARIO("cal_wrong_bin",  scenario_cal_wrong_bin())
`SCENARIO("cal_lock_loss",  scenario_cal_lock_loss())
`SCENARIO("cal_window_overlap", scenario_cal_window_overlap())
`SCENARIO("word_loss",  scenario_word_loss())
`SCENARIO("word_loss_25", scenario_word_loss_25())
`SCENARIO("counts",     scenario_counts())
`SCENARIO("counts_cal", scenario_counts_cal())
`SCENARIO("counts_clock_loss", scenario_counts_clock_loss())
`SCENARIO("counts_p3",  scenario_counts_p3())
`SCENARIO("counts_p4",  scenario_counts_p4())
`SCENARIO("counts_saturated", scenario_counts_saturated())
`SCENARIO("pps_at_reset_release", scenario_pps_at_reset_release())
`SCENARIO("pps_after_reset_release", scenario_pps_after_reset_release())
`SCENARIO("unlisted_bits", scenario_unlisted_bits())
`SCENARIO("flash_check", scenario_flash_check())
`SCENARIO("flash_unsupported", scenario_flash_unsupported())
`SCENARIO("counter_clear", scenario_counter_clear())
`endif

`include "scenarios_phy.svh"

function automatic bit known_scenario(input string name);
`ifdef TB_BRIDGE
  if (name == "serve") return 1'b1;
`endif
`ifdef TB_GOLDEN
  return name == "link";
`else
  return name inside {"basic", "link", "dropout", "clock_loss", "drift", "r1", "r2", "r3", "r8", "ref_absent",
                      "resets", "tb6", "tb7", "banks", "cal", "cal_max", "cal_abort",
                      "cal_full", "cal_banks", "lamps", "limits",
                      "cal_wrong_bin", "cal_lock_loss", "cal_window_overlap", "word_loss", "word_loss_25", "counts", "counts_cal",
                      "counts_clock_loss", "counts_p3", "counts_p4", "counts_saturated", "pps_at_reset_release",
                      "pps_after_reset_release",
                      "unlisted_bits", "phy", "flash_check", "flash_unsupported", "counter_clear"};
`endif
endfunction
