// ============================================================================
// boot_scenarios.svh : tb_boot host procedures and boot scenarios
// ============================================================================

// ----------------------------------------------------------------------------
// Register map and keys
// ----------------------------------------------------------------------------
localparam int SYS_DEVICE_ID  = 'h0000;
localparam int SYS_VERSION    = 'h0004;
localparam int SYS_IMAGE      = 'h0008;
localparam int SYS_STATUS     = 'h000C;
localparam int SYS_SCRATCH    = 'h0010;
localparam int SYS_RESETS     = 'h0014;
localparam int SYS_REBOOT     = 'h0018;
localparam int SYS_WATCHDOG   = 'h001C;
localparam int SYS_KEEPALIVE  = 'h0020;
localparam int SYS_ALIVE_LEFT = 'h0024;
localparam int NET_REQUESTS   = 'h0130;
localparam int FLASH_ADDRESS  = 'h0600;
localparam int FLASH_COMMAND  = 'h0604;
localparam int FLASH_STATUS   = 'h0608;
localparam int FLASH_ID       = 'h060C;
localparam int FLASH_CHECK    = 'h0610;
localparam int FLASH_CRC      = 'h0614;
localparam int FLASH_BUFFER   = 'h0680;

localparam logic [31:0] DEVICE_ID   = 32'h5353_4231;
localparam logic [31:0] REBOOT_KEY  = 32'h5245_424F;
localparam logic [31:0] CONFIRM_KEY = 32'h434F_4E46;

localparam int COMMAND_READ    = 1;
localparam int COMMAND_PROGRAM = 2;
localparam int COMMAND_ERASE   = 3;
localparam int COMMAND_CHECK   = 5;

localparam int FLASH_PRIMARY   = 'h30_0000;
localparam int FLASH_RECORD    = 'h5F_0000;
localparam int FLASH_USER_DATA = 'h60_0000;
localparam int SECTOR_BYTES    = 65536;
localparam int CHUNK_BYTES     = 128;

localparam logic [31:0] RECORD_MAGIC = 32'h5353_4255;
localparam int          CHECK_VALID  = 1;
localparam int          CHECK_NO_RECORD   = 2;
localparam int          CHECK_UNSUPPORTED = 5;

// ----------------------------------------------------------------------------
// Images
// ----------------------------------------------------------------------------
byte unsigned golden_image   [$];
byte unsigned primary_image  [$];
byte unsigned new_image      [$];
byte unsigned bad_crc_image  [$];
byte unsigned wrong_id_image [$];
byte unsigned jump_image     [$];

task automatic read_hex(input string name, ref byte unsigned data [$]);
  int file;
  int length;
  int value;
  int code;
  file = $fopen({images_dir, "/", name, ".hex"}, "r");
  if (file == 0) $fatal(1, "tb_boot: cannot open %s/%s.hex", images_dir, name);
  code = $fscanf(file, "%d\n", length);
  if (code != 1 || length <= 0) $fatal(1, "tb_boot: %s.hex has no length line", name);
  data.delete();
  for (int index = 0; index < length; index++) begin
    code = $fscanf(file, "%h\n", value);
    if (code != 1) $fatal(1, "tb_boot: %s.hex ends after %0d of %0d bytes", name, index, length);
    data.push_back(8'(value));
  end
  $fclose(file);
endtask

task automatic load_images();
  read_hex("golden", golden_image);
  read_hex("primary", primary_image);
  read_hex("primary_new", new_image);
  read_hex("primary_bad_crc", bad_crc_image);
  read_hex("primary_wrong_id", wrong_id_image);
  read_hex("jump", jump_image);
endtask

// Contents written at commissioning through JTAG, before the first power-up.
// A part smaller than the flash map holds them at its wrapped addresses.
task automatic place(input int address, ref byte unsigned data [$]);
  foreach (data[index]) flash.memory[int'(flash.wrap(24'(address + index)))] = data[index];
endtask

// Texts are chosen with if statements here and below, because the
// simulator pads the shorter string of a ?: to the longer one's length
task automatic commission(input bit with_primary, input bit bad_primary);
  string        contents;
  byte unsigned record [$];
  place(FLASH_GOLDEN, golden_image);
  place(FLASH_JUMP_COMMAND, jump_image);
  contents = "";
  if (with_primary && bad_primary) begin
    place(FLASH_PRIMARY, bad_crc_image);
    record_of(bad_crc_image, record);
    place(FLASH_RECORD, record);
    contents = ", bad-CRC primary at 300000 with its record";
  end else if (with_primary) begin
    place(FLASH_PRIMARY, primary_image);
    record_of(primary_image, record);
    place(FLASH_RECORD, record);
    contents = ", primary at 300000 with its record";
  end
  event_line($sformatf("flash commissioned: golden at %06x, jump at %06x%s", FLASH_GOLDEN, FLASH_JUMP_COMMAND,
                       contents));
endtask

function automatic bit flash_holds(input int address, ref byte unsigned data [$]);
  foreach (data[index]) if (flash.read_byte(24'(address + index)) != data[index]) return 1'b0;
  return 1'b1;
endfunction

// Update record of an image (Spectrometer Specification, section 8.2):
// magic, length, CRC-32 and the complement of length ^ CRC, big-endian
function automatic logic [31:0] crc32(ref byte unsigned data [$]);
  logic [31:0] value;
  value = '1;
  foreach (data[index]) begin
    value ^= 32'(data[index]);
    for (int bit_number = 0; bit_number < 8; bit_number++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
  end
  return ~value;
endfunction

function automatic void record_of(ref byte unsigned data [$], output byte unsigned record [$]);
  logic [31:0] words [4];
  words[0] = RECORD_MAGIC;
  words[1] = 32'(data.size());
  words[2] = crc32(data);
  words[3] = ~(words[1] ^ words[2]);
  record.delete();
  foreach (words[word]) for (int shift = 24; shift >= 0; shift -= 8) record.push_back(words[word][shift +: 8]);
endfunction

// ----------------------------------------------------------------------------
// Register access
// ----------------------------------------------------------------------------
// Requests go to the host's client process. Verilator inlines every call of
// the host's own access tasks with a wait trigger of its own, which is then
// evaluated in every time step; waiting on the completion count keeps one
// trigger for all of them.
task automatic bus(input int op, input int address, input int count, input logic [31:0] wdata [64],
                   output int status, output logic [31:0] rdata [64]);
  tb_top_pkg::command_t command;
  int                   ticket;
  command.op      = op;
  command.address = address;
  command.count   = count;
  command.data    = wdata;
  host.commands.push_back(command);
  host.issued++;
  ticket = host.issued;
  while (host.completed < ticket) @(host.completed);
  status = host.result_status;
  rdata  = host.result_data;
endtask

task automatic try_read(input int address, output logic [31:0] value, output int status);
  logic [31:0] words [64];
  logic [31:0] rdata [64];
  bus(1, address, 1, words, status, rdata);
  value = rdata[0];
endtask

task automatic try_write(input int address, input logic [31:0] value, output int status);
  logic [31:0] words [64];
  logic [31:0] rdata [64];
  words[0] = value;
  bus(2, address, 1, words, status, rdata);
endtask

task automatic read(input int address, output logic [31:0] value);
  int status;
  try_read(address, value, status);
  check(status == 0, $sformatf("read at %04x: status %0d", address, status));
endtask

task automatic write(input int address, input logic [31:0] value);
  int status;
  try_write(address, value, status);
  check(status == 0, $sformatf("write of %08x at %04x: status %0d", value, address, status));
endtask

// ----------------------------------------------------------------------------
// Host procedures
// ----------------------------------------------------------------------------
// Polls IMAGE with short time-outs until the device answers
task automatic wait_answer(input real limit_us, output bit answered);
  logic [31:0] value;
  int          status;
  real         deadline;
  host.response_wait   = 20000;
  host.retry_limit     = 0;
  host.silence_allowed = 1'b1;
  deadline = $realtime + limit_us * 1000.0;
  answered = 1'b0;
  while (!answered && $realtime < deadline) begin
    try_read(SYS_IMAGE, value, status);
    answered = status == 0;
  end
  host.response_wait   = 250000;
  host.retry_limit     = 4;
  host.silence_allowed = 1'b0;
endtask

// Polls IMAGE every 20 us until a request goes unanswered. An answer with
// status 2 counts as an answer.
task automatic wait_silence(input real limit_us, output bit silent);
  logic [31:0] value;
  int          status;
  real         deadline;
  host.response_wait   = 20000;
  host.retry_limit     = 0;
  host.silence_allowed = 1'b1;
  deadline = $realtime + limit_us * 1000.0;
  silent = 1'b0;
  while (!silent && $realtime < deadline) begin
    try_read(SYS_IMAGE, value, status);
    silent = status < 0;
    if (!silent) #20000.0;
  end
  host.response_wait   = 250000;
  host.retry_limit     = 4;
  host.silence_allowed = 1'b0;
endtask

task automatic expect_read(input int address, input logic [31:0] expected, input string what);
  logic [31:0] value;
  read(address, value);
  check(value == expected, $sformatf("%s: register %04x reads %08x, expected %08x", what, address, value, expected));
endtask

// STATUS bits 2 to 5, 7, 8 and 11 to 14 read 0 in the golden image, and
// bit 15 reads 1
task automatic expect_golden(input string what);
  logic [31:0] value;
  expect_read(SYS_DEVICE_ID, DEVICE_ID, what);
  read(SYS_STATUS, value);
  check((value & 32'h0000_F9BC) == 32'h0000_8000, $sformatf("%s: golden STATUS %08x", what, value));
  expect_read(SYS_VERSION, {GOLDEN_MAJOR, GOLDEN_MINOR}, {what, ", golden VERSION"});
  expect_read(SYS_IMAGE, 32'h0000_0001, {what, ", IMAGE of the golden image"});
  expect_read(SYS_WATCHDOG, 32'd0, {what, ", golden WATCHDOG"});
  check(led[2:1] == 2'b00 && led[3], $sformatf("%s: lamps %04b in the golden image", what, led));
  event_line($sformatf("%s: the golden image answers", what));
endtask

task automatic expect_primary(input bit confirmed, input string what);
  logic [31:0] value;
  logic [31:0] later;
  string       state;
  if (confirmed) state = "confirmed";
  else           state = "on its watchdog";
  expect_read(SYS_DEVICE_ID, DEVICE_ID, what);
  expect_read(SYS_VERSION, {PRIMARY_MAJOR, PRIMARY_MINOR}, {what, ", primary VERSION"});
  expect_read(SYS_IMAGE, confirmed ? 32'h0000_0002 : 32'h0000_0004, {what, ", IMAGE of a primary ", state});
  read(SYS_WATCHDOG, value);
  if (confirmed) begin
    check(value == 0, $sformatf("%s: WATCHDOG reads %0d once confirmed", what, value));
  end else begin
    read(SYS_WATCHDOG, later);
    check(value != 0 && value <= WATCHDOG_CYCLES && later < value,
          $sformatf("%s: WATCHDOG reads %0d then %0d, expected a count down from %0d", what, value, later,
                    WATCHDOG_CYCLES));
  end
  check(led[1] == confirmed, $sformatf("%s: lamp 1 is %0d, primary confirmed %0d", what, led[1], confirmed));
  event_line($sformatf("%s: the primary image answers, %s", what, state));
endtask

// REBOOT, then the old image must go silent and an image answer again.
// PROGRAMN follows the acknowledge by DELAY_CYCLES ctrl_clk cycles, less
// the response's few microseconds on its way to the host.
task automatic reboot(input string what);
  bit  done;
  real acknowledged;
  real delay;
  write(SYS_REBOOT, REBOOT_KEY);
  acknowledged = $realtime;
  event_line($sformatf("%s: REBOOT acknowledged", what));
  wait_silence(3000.0, done);
  check(done, $sformatf("%s: the device still answers 3 ms after REBOOT", what));
  delay = programn_fell_at - acknowledged;
  check(delay > 20.0 * DELAY_CYCLES - 20000.0 && delay < 20.0 * DELAY_CYCLES + 1000.0,
        $sformatf("%s: PROGRAMN %0.1f us after the acknowledge reached the host, expected %0.1f us", what,
                  delay / 1000.0, 20.0 * DELAY_CYCLES / 1000.0));
  wait_answer(3000.0, done);
  check(done, $sformatf("%s: no answer within 3 ms of the reconfiguration", what));
endtask

task automatic flash_wait(output logic [31:0] status_word);
  for (int poll = 0; poll < 1000; poll++) begin
    read(FLASH_STATUS, status_word);
    if (!status_word[0]) return;
  end
  host.fail("FLASH_STATUS stays busy");
endtask

task automatic flash_command(input int address, input int code, input int expect_status, input string what);
  logic [31:0] status_word;
  int          status;
  write(FLASH_ADDRESS, 32'(address));
  try_write(FLASH_COMMAND, 32'(code), status);
  check(status == expect_status, $sformatf("%s: FLASH_COMMAND %0d at %06x answered %0d, expected %0d", what, code,
                                           address, status, expect_status));
  if (status == 0) begin
    flash_wait(status_word);
    check(!status_word[1], $sformatf("%s: flash command %0d at %06x ended with an error", what, code, address));
  end
endtask

// Record erase first, then the image sectors (specification section 8.2)
task automatic erase_for_update(input int length, input string what);
  logic [31:0] status_word;
  flash_wait(status_word);
  flash_command(FLASH_RECORD, COMMAND_ERASE, 0, what);
  for (int address = 0; address < length; address += SECTOR_BYTES)
    flash_command(FLASH_PRIMARY + address, COMMAND_ERASE, 0, what);
endtask

// Buffer load of 128 bytes of data from offset, erased past its end
task automatic load_buffer(ref byte unsigned data [$], input int offset, input string what);
  logic [31:0] words [64];
  logic [31:0] rdata [64];
  int          status;
  for (int index = 0; index < CHUNK_BYTES; index++)
    words[index / 4][8 * (3 - index % 4) +: 8] = offset + index < data.size() ? data[offset + index] : 8'hFF;
  bus(2, FLASH_BUFFER, 32, words, status, rdata);
  check(status == 0, $sformatf("%s: FLASH_BUFFER write answered %0d", what, status));
endtask

task automatic program_pages(ref byte unsigned data [$], input int first, input int last, input string what);
  for (int offset = first; offset < last; offset += CHUNK_BYTES) begin
    load_buffer(data, offset, what);
    flash_command(FLASH_PRIMARY + offset, COMMAND_PROGRAM, 0, what);
  end
endtask

task automatic read_back(ref byte unsigned data [$], input string what, output int differences);
  logic [31:0]  words [64];
  logic [31:0]  rdata [64];
  int           status;
  byte unsigned got;
  differences = 0;
  for (int offset = 0; offset < data.size(); offset += CHUNK_BYTES) begin
    flash_command(FLASH_PRIMARY + offset, COMMAND_READ, 0, what);
    bus(1, FLASH_BUFFER, 32, words, status, rdata);
    check(status == 0, $sformatf("%s: FLASH_BUFFER read answered %0d", what, status));
    for (int index = 0; index < CHUNK_BYTES && offset + index < data.size(); index++) begin
      got = rdata[index / 4][8 * (3 - index % 4) +: 8];
      if (got != data[offset + index]) differences++;
    end
  end
endtask

// Record erase, image erase, program of the first `written` bytes, then a
// read-back of the whole image that counts the bytes that differ. Only an
// image read back whole gets its record and the check (specification
// section 8.4, step 2).
task automatic update_primary(ref byte unsigned data [$], input int written, input string what,
                              output int differences);
  erase_for_update(data.size(), what);
  program_pages(data, 0, written, what);
  read_back(data, what, differences);
  event_line($sformatf("%s: %0d of %0d bytes written, read back with %0d bytes different", what, written,
                       data.size(), differences));
  if (differences == 0) write_record(data, CHECK_VALID, what);
endtask

// Record of data into the buffer, the rest of the page erased
task automatic load_record(ref byte unsigned data [$], input string what);
  byte unsigned record [$];
  record_of(data, record);
  load_buffer(record, 0, {what, ", record"});
endtask

// Program the record of data, run the check and expect its result
task automatic write_record(ref byte unsigned data [$], input int expected, input string what);
  logic [31:0] value;
  load_record(data, what);
  flash_command(FLASH_RECORD, COMMAND_PROGRAM, 0, what);
  flash_command(0, COMMAND_CHECK, 0, what);
  read(FLASH_CHECK, value);
  check(value[2:0] == expected, $sformatf("%s: FLASH_CHECK %08x, expected result %0d", what, value, expected));
  event_line($sformatf("%s: record written, check result %0d", what, value[2:0]));
endtask

// The golden image checks the primary image at start, with FLASH_STATUS
// bit 0 set, and the host waits for the end before any flash command
task automatic power_up_golden(input string what);
  bit          answered;
  logic [31:0] value;
  fork power_up(); join_none
  wait_answer(2000.0, answered);
  check(answered, $sformatf("%s: no answer within 2 ms of power-up", what));
  flash_wait(value);
  expect_golden(what);
endtask

function automatic bit loads_are(input int first, input int second = -1, input int third = -1,
                                 input int fourth = -1);
  int expected [$];
  expected.push_back(first);
  if (second >= 0) expected.push_back(second);
  if (third >= 0) expected.push_back(third);
  if (fourth >= 0) expected.push_back(fourth);
  if (expected.size() != loads.size()) return 1'b0;
  foreach (expected[index]) if (expected[index] != loads[index]) return 1'b0;
  return 1'b1;
endfunction

function automatic string load_list();
  string text;
  text = "";
  foreach (loads[index]) begin
    if (index != 0) text = {text, " "};
    text = {text, design_name(loads[index])};
  end
  return text;
endfunction

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
// Power-up into golden, refusal of golden and jump sector writes, and a
// REBOOT with an erased primary region
task automatic scenario_power_up();
  int          programs;
  int          erases;
  logic [31:0] words [64];
  logic [31:0] rdata [64];
  int          status;
  int          differences;
  logic [31:0] value;

  commission(1'b0, 1'b0);
  power_up_golden("power-up");
  check(loads_are(DESIGN_GOLDEN) && programn_pulses == 0, $sformatf("loads after power-up: %s", load_list()));

  // The golden image refuses the confirm key and any REBOOT value but the
  // key, and neither changes anything
  try_write(SYS_WATCHDOG, CONFIRM_KEY, status);
  check(status == 2, $sformatf("confirm key written to the golden image answered %0d, expected 2", status));
  try_write(SYS_REBOOT, 32'h1234_5678, status);
  check(status == 2, $sformatf("REBOOT of another value answered %0d", status));
  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  check(programn_pulses == 0, "PROGRAMN after the confirm key or a wrong REBOOT value");
  expect_golden("after the confirm key and a wrong REBOOT value");

  // Program and erase in the golden region and the jump sector
  programs = flash.programs;
  erases   = flash.erases;
  flash_command('h00_0000, COMMAND_ERASE, 2, "golden region");
  flash_command('h2F_0000, COMMAND_ERASE, 2, "golden region");
  flash_command('h00_0000, COMMAND_PROGRAM, 2, "golden region");
  flash_command('h2F_FF80, COMMAND_PROGRAM, 2, "golden region");
  flash_command('hFF_0000, COMMAND_ERASE, 2, "jump sector");
  flash_command('hFF_FF00, COMMAND_PROGRAM, 2, "jump sector");
  check(flash.programs == programs && flash.erases == erases,
        $sformatf("refused writes reached the flash: %0d programs, %0d erases", flash.programs - programs,
                  flash.erases - erases));
  check(flash_holds(FLASH_GOLDEN, golden_image) && flash_holds(FLASH_JUMP_COMMAND, jump_image),
        "golden image or jump command changed in the flash");

  // The host reads the golden image's first 128 bytes back unchanged
  flash_command(FLASH_GOLDEN, COMMAND_READ, 0, "golden read-back");
  bus(1, FLASH_BUFFER, 32, words, status, rdata);
  differences = 0;
  for (int index = 0; index < CHUNK_BYTES; index++)
    if (rdata[index / 4][8 * (3 - index % 4) +: 8] != golden_image[index]) differences++;
  check(status == 0 && differences == 0, $sformatf("golden read-back: status %0d, %0d bytes differ", status,
                                                   differences));
  event_line("golden region and jump sector refused program and erase");

  // The first primary sector is refused until the record sector is erased
  flash_command(FLASH_PRIMARY, COMMAND_ERASE, 2, "primary region before the record erase");
  flash_command(FLASH_RECORD, COMMAND_ERASE, 0, "record sector");
  flash_command(FLASH_PRIMARY, COMMAND_ERASE, 0, "primary region");
  check(flash.erases == erases + 2, "erase of the record and the primary region did not reach the flash");

  // REBOOT with nothing in the primary region is refused
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT with an erased primary region answered %0d, expected 2", status));
  read(FLASH_CHECK, value);
  check(value[2:0] == 0, $sformatf("FLASH_CHECK %08x after the erases, expected result 0", value));
  flash_command(0, COMMAND_CHECK, 0, "check with the record erased");
  read(FLASH_CHECK, value);
  check(value[2:0] == 2, $sformatf("FLASH_CHECK %08x with the record erased, expected result 2", value));
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT after the check found no record answered %0d, expected 2", status));
  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  expect_golden("erased primary");
  check(loads_are(DESIGN_GOLDEN) && programn_pulses == 0,
        $sformatf("erased primary: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));
endtask

// Update with a good image, REBOOT into it, and the watchdog's return to
// golden without CONFIRM
task automatic scenario_update();
  logic [31:0] value;
  int          status;
  int          differences;
  bit          silent;
  bit          answered;
  real         primary_at;
  real         refused_at;
  real         deadline;
  real         expiry_ns;
  real         earliest;
  real         latest;

  commission(1'b0, 1'b0);
  power_up_golden("power-up");
  update_primary(primary_image, primary_image.size(), "update", differences);
  check(differences == 0, $sformatf("update: %0d bytes differ on read-back", differences));

  reboot("REBOOT into the update");
  expect_primary(1'b0, "REBOOT into the update");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY), $sformatf("loads after REBOOT: %s", load_list()));
  primary_at = load_times[1];

  // A value other than the key is refused and leaves the watchdog running
  try_write(SYS_WATCHDOG, CONFIRM_KEY ^ 32'h1, status);
  check(status == 2, $sformatf("WATCHDOG write of another value answered %0d", status));
  expect_primary(1'b0, "after a wrong WATCHDOG value");

  // No CONFIRM: the host polls IMAGE every 20 us. From the expiry every
  // request is answered with status 2, the confirm key and REBOOT included,
  // and those answers reach the host before PROGRAMN.
  deadline = $realtime + 2.0 * 20.0 * real'(WATCHDOG_CYCLES);
  status   = 0;
  value    = 32'h0000_0004;
  while (status == 0 && value == 32'h0000_0004 && $realtime < deadline) begin
    try_read(SYS_IMAGE, value, status);
    if (status == 0) #20000.0;
  end
  refused_at = $realtime;
  check(status == 2, $sformatf("IMAGE polled past the watchdog time: status %0d and IMAGE %08x, expected status 2 from the expiry",
                               status, value));
  event_line($sformatf("the unconfirmed primary answers IMAGE with status %0d", status));
  try_write(SYS_WATCHDOG, CONFIRM_KEY, status);
  check(status == 2, $sformatf("confirm key after the expiry answered %0d, expected 2", status));
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT after the expiry answered %0d, expected 2", status));
  try_read(SYS_DEVICE_ID, value, status);
  check(status == 2, $sformatf("DEVICE_ID after the expiry answered %0d, expected 2", status));
  check(programn_fell_at < primary_at, "PROGRAMN fell before the answers to the requests after the expiry");
  event_line("confirm key, REBOOT and DEVICE_ID after the expiry answered status 2");

  wait_silence(3000.0, silent);
  check(silent, "the expired primary still answers 3 ms after its expiry");
  event_line("the unconfirmed primary stopped answering");
  wait_answer(3000.0, answered);
  check(answered, "no answer after the watchdog's reconfiguration");
  expect_golden("watchdog expired");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY, DESIGN_GOLDEN) && programn_pulses == 2 && failed_loads == 0,
        $sformatf("loads after the watchdog: %s, %0d PROGRAMN pulses", load_list(), programn_pulses));

  // The count runs from the end of the power-on reset, 2^POR_LOG2 cycles
  // after the load, and PROGRAMN follows the expiry by the reboot delay,
  // which the refused REBOOT must not have restarted
  expiry_ns = programn_fell_at - primary_at;
  earliest  = 20.0 * (real'(WATCHDOG_CYCLES) + real'(DELAY_CYCLES));
  latest    = 20.0 * (real'(WATCHDOG_CYCLES) + real'(DELAY_CYCLES) + real'(1 << POR_LOG2) + 64.0);
  check(expiry_ns >= earliest && expiry_ns <= latest,
        $sformatf("watchdog PROGRAMN %0.1f us after the load, expected %0.1f to %0.1f us", expiry_ns / 1000.0,
                  earliest / 1000.0, latest / 1000.0));
  check(programn_fell_at - refused_at <= 20.0 * real'(DELAY_CYCLES),
        $sformatf("PROGRAMN %0.1f us after the host's first status 2, longer than the reboot delay",
                  (programn_fell_at - refused_at) / 1000.0));
  event_line($sformatf("watchdog PROGRAMN %0.1f us after the primary was loaded, %0.1f us after the first status 2",
                       expiry_ns / 1000.0, (programn_fell_at - refused_at) / 1000.0));
endtask

// CONFIRM in time keeps the primary past its watchdog time and through a
// control reset, and a REBOOT from the primary returns to golden
task automatic scenario_confirm();
  real primary_at;
  real hold_until;

  commission(1'b1, 1'b0);
  power_up_golden("power-up");
  reboot("REBOOT into the primary");
  expect_primary(1'b0, "REBOOT into the primary");
  primary_at = load_times[$];

  write(SYS_WATCHDOG, CONFIRM_KEY);
  event_line("CONFIRM acknowledged");
  expect_primary(1'b1, "after CONFIRM");

  // A control reset must neither restart nor stop the watchdog, so the
  // image stays confirmed through it and past its watchdog time. SCRATCH
  // shows that the reset took place. The host waits the reboot delay and
  // 100 us more before its next request, and past the watchdog time.
  write(SYS_SCRATCH, 32'h5EED_0001);
  write(SYS_RESETS, 32'h0000_0100);
  event_line("control reset requested");
  hold_until = $realtime + 20.0 * real'(DELAY_CYCLES) + 100000.0;
  if (hold_until < primary_at + 20.0 * (real'(WATCHDOG_CYCLES) + real'(1 << POR_LOG2)) + 20000.0)
    hold_until = primary_at + 20.0 * (real'(WATCHDOG_CYCLES) + real'(1 << POR_LOG2)) + 20000.0;
  #(hold_until - $realtime);
  check($realtime > primary_at + 20.0 * (real'(WATCHDOG_CYCLES) + real'(1 << POR_LOG2)),
        "the hold ended before the watchdog time");
  expect_read(SYS_SCRATCH, 32'd0, "SCRATCH after the control reset");
  expect_primary(1'b1, "past the watchdog time and after a control reset");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY) && programn_pulses == 1,
        $sformatf("confirmed primary: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));

  // A second key is accepted and changes nothing
  write(SYS_WATCHDOG, CONFIRM_KEY);
  expect_primary(1'b1, "second CONFIRM");

  reboot("REBOOT from the confirmed primary");
  expect_golden("REBOOT from the confirmed primary");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY, DESIGN_GOLDEN) && programn_pulses == 2,
        $sformatf("after REBOOT from the primary: loads %s", load_list()));
endtask

// A REBOOT written while the flash updater erases a user data sector is
// refused and has no effect, even once the erase has ended. The erase is
// given 200 us in the flash, long enough for the host's round trips, and a
// REBOOT after it starts the primary.
task automatic scenario_reboot_busy();
  logic [31:0] value;
  int          status;
  int          erases;
  real         busy_ns;

  commission(1'b1, 1'b0);
  flash.memory[FLASH_USER_DATA] = 8'h5A;
  power_up_golden("power-up");

  busy_ns       = flash.busy_ns;
  flash.busy_ns = 200000.0;
  erases        = flash.erases;
  write(FLASH_ADDRESS, 32'(FLASH_USER_DATA));
  write(FLASH_COMMAND, 32'(COMMAND_ERASE));
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT during an erase of user data answered %0d, expected 2", status));
  read(FLASH_STATUS, value);
  check(value[0], "the erase ended before the REBOOT was answered");
  event_line($sformatf("REBOOT during the erase at %06x answered status %0d", FLASH_USER_DATA, status));

  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  check(programn_pulses == 0 && loads_are(DESIGN_GOLDEN),
        $sformatf("refused REBOOT: %0d PROGRAMN pulses, loads %s", programn_pulses, load_list()));
  expect_golden("a reboot delay after the refused REBOOT");
  flash_wait(value);
  check(!value[1], "the erase of user data ended with an error");
  check(flash.erases == erases + 1 && flash.read_byte(24'(FLASH_USER_DATA)) == 8'hFF,
        $sformatf("erase of user data: %0d erases reached the flash, first byte %02x", flash.erases - erases,
                  flash.read_byte(24'(FLASH_USER_DATA))));
  event_line("the erase of user data ended");
  flash.busy_ns = busy_ns;

  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  check(programn_pulses == 0, "PROGRAMN after the erase ended, from the refused REBOOT");
  expect_golden("after the erase");

  reboot("REBOOT after the erase");
  expect_primary(1'b0, "REBOOT after the erase");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY) && programn_pulses == 1 && failed_loads == 0,
        $sformatf("after the REBOOT that followed the erase: loads %s, %0d PROGRAMN pulses", load_list(),
                  programn_pulses));
endtask

// Images that must not configure. The updater writes what it is given and
// the read-back matches, so only the configuration logic can refuse them.
task automatic scenario_bad_image();
  int differences;
  int failed;

  commission(1'b0, 1'b0);
  power_up_golden("power-up");

  update_primary(bad_crc_image, bad_crc_image.size(), "bad-CRC image", differences);
  check(differences == 0, $sformatf("bad-CRC image: %0d bytes differ on read-back", differences));
  failed = failed_loads;
  reboot("REBOOT into the bad-CRC image");
  expect_golden("REBOOT into the bad-CRC image");
  check(failed_loads == failed + 1 && fallbacks == 1 && loads_are(DESIGN_GOLDEN, DESIGN_GOLDEN),
        $sformatf("bad-CRC image: loads %s, %0d failed", load_list(), failed_loads));

  update_primary(wrong_id_image, wrong_id_image.size(), "wrong-ID image", differences);
  check(differences == 0, $sformatf("wrong-ID image: %0d bytes differ on read-back", differences));
  failed = failed_loads;
  reboot("REBOOT into the wrong-ID image");
  expect_golden("REBOOT into the wrong-ID image");
  check(failed_loads == failed + 1 && fallbacks == 2 && loads_are(DESIGN_GOLDEN, DESIGN_GOLDEN, DESIGN_GOLDEN),
        $sformatf("wrong-ID image: loads %s, %0d failed", load_list(), failed_loads));
endtask

// An update cut off after its first page: the host's read-back finds the
// difference and writes no record, so REBOOT is refused. A record of the
// whole image written anyway fails the check, and REBOOT is still refused.
task automatic scenario_truncated();
  int differences;
  int status;

  commission(1'b0, 1'b0);
  power_up_golden("power-up");
  update_primary(primary_image, CHUNK_BYTES, "truncated image", differences);
  check(differences > 0, "truncated image: the read-back found no difference");
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT into the truncated image without a record answered %0d", status));
  write_record(primary_image, 4, "record of the whole image over the truncated one");
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("REBOOT into the truncated image with a record answered %0d", status));
  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  expect_golden("REBOOT into the truncated image");
  check(failed_loads == 0 && programn_pulses == 0 && loads_are(DESIGN_GOLDEN),
        $sformatf("truncated image: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));
endtask

// The other branch of the boot assumptions: no fallback, so the device
// stays unconfigured until a power cycle brings the golden image back
task automatic scenario_no_jump();
  bit done;

  if (fallback_jump) host.fail("no_jump needs +fallback=none");
  commission(1'b1, 1'b1);
  power_up_golden("power-up");
  write(SYS_REBOOT, REBOOT_KEY);
  event_line("REBOOT into the bad-CRC image acknowledged");
  wait_silence(3000.0, done);
  check(done, "the golden image still answers 3 ms after REBOOT");
  wait_answer(400.0, done);
  check(!done, "an image answers after a failed configuration without fallback");
  check(running == DESIGN_NONE && failed_loads == 1, "device not left unconfigured");
  event_line("no answer for 400 us after the device went silent");
  power_up_golden("power cycle");
  check(loads_are(DESIGN_GOLDEN, DESIGN_GOLDEN) && power_ups == 2,
        $sformatf("after the power cycle: loads %s", load_list()));
endtask

// ----------------------------------------------------------------------------
// Power cut, keep-alive, small flash and control reset
// ----------------------------------------------------------------------------
// Power is removed once a program has reached the flash: the page keeps its
// first `kept` bytes, the flash comes back idle and the image is gone
task automatic power_cut(input int page, input int programs, input int kept, input string what);
  bit reached;
  reached = 1'b0;
  for (int step = 0; step < 5000 && !reached; step++) begin
    #100.0;
    reached = flash.programs > programs && flash.busy;
  end
  check(reached, $sformatf("%s: the program at %06x never reached the flash", what, page));
  for (int index = kept; index < CHUNK_BYTES; index++) flash.memory.delete(page + index);
  flash.busy          = 1'b0;
  flash.write_enabled = 1'b0;
  clear("power cut");
  event_line($sformatf("%s: power removed while the flash programmed %06x, %0d bytes of the page kept", what, page,
                       kept));
  #20000.0;
endtask

// Start a program of the buffer at address and return once it is accepted
task automatic start_program(input int address, input string what);
  int status;
  write(FLASH_ADDRESS, 32'(address));
  try_write(FLASH_COMMAND, 32'(COMMAND_PROGRAM), status);
  check(status == 0, $sformatf("%s: program at %06x answered %0d", what, address, status));
endtask

// After power returns, the golden image finds no record, and REBOOT is
// refused and pulls no PROGRAMN
task automatic expect_no_record(input string what);
  logic [31:0] value;
  int          status;
  int          pulses;
  pulses = programn_pulses;
  read(FLASH_CHECK, value);
  check(value[2:0] == CHECK_NO_RECORD && !value[8],
        $sformatf("%s: FLASH_CHECK %08x, expected result 2 (no record) and bit 8 clear", what, value));
  expect_read(FLASH_CRC, 32'd0, {what, ", FLASH_CRC"});
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("%s: REBOOT answered %0d, expected 2", what, status));
  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  check(programn_pulses == pulses, $sformatf("%s: PROGRAMN after a refused REBOOT", what));
  expect_golden({what, ", a reboot delay after the refused REBOOT"});
endtask

// An update of a new primary over a valid one, cut by power loss while an
// image page programs and again while the record programs. The golden
// image comes back each time, refuses REBOOT, and the next complete update
// starts the new primary.
task automatic scenario_power_cut();
  logic [31:0] value;
  int          differences;
  int          status;
  int          programs;

  commission(1'b1, 1'b0);
  power_up_golden("power-up");
  read(FLASH_CHECK, value);
  check(value[2:0] == CHECK_VALID, $sformatf("power-up: FLASH_CHECK %08x with the first primary", value));

  // Cut in the third of five image pages
  erase_for_update(new_image.size(), "update cut in an image page");
  program_pages(new_image, 0, 2 * CHUNK_BYTES, "update cut in an image page");
  load_buffer(new_image, 2 * CHUNK_BYTES, "update cut in an image page");
  programs = flash.programs;
  start_program(FLASH_PRIMARY + 2 * CHUNK_BYTES, "update cut in an image page");
  power_cut(FLASH_PRIMARY + 2 * CHUNK_BYTES, programs, 64, "update cut in an image page");
  power_up_golden("power restored after the cut in an image page");
  check(loads_are(DESIGN_GOLDEN, DESIGN_GOLDEN) && programn_pulses == 0 && power_ups == 2,
        $sformatf("after the cut in an image page: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));
  expect_no_record("after the cut in an image page");

  // The update does not resume where it stopped: the image sectors stay
  // closed until the record sector is erased again
  programs = flash.programs;
  load_buffer(new_image, 2 * CHUNK_BYTES, "resumed update");
  flash_command(FLASH_PRIMARY + 2 * CHUNK_BYTES, COMMAND_PROGRAM, 2, "program resumed after the power cut");
  check(flash.programs == programs, "a program of the image without a record erase reached the flash");

  // Cut in the record program, magic and length kept. The host's read-back
  // before the record is left out here, since it changes nothing in the flash.
  erase_for_update(new_image.size(), "update cut in the record");
  program_pages(new_image, 0, new_image.size(), "update cut in the record");
  load_record(new_image, "update cut in the record");
  programs = flash.programs;
  start_program(FLASH_RECORD, "update cut in the record");
  power_cut(FLASH_RECORD, programs, 8, "update cut in the record");
  power_up_golden("power restored after the cut in the record");
  expect_no_record("after the cut in the record");

  // A complete update, then REBOOT into it
  update_primary(new_image, new_image.size(), "complete update", differences);
  check(differences == 0, $sformatf("complete update: %0d bytes differ on read-back", differences));
  expect_read(FLASH_CRC, crc32(new_image), "complete update, FLASH_CRC");
  check(flash_holds(FLASH_PRIMARY, new_image), "the new primary is not in the flash at 300000");
  reboot("REBOOT into the new primary");
  expect_primary(1'b0, "REBOOT into the new primary");
  check(loads_are(DESIGN_GOLDEN, DESIGN_GOLDEN, DESIGN_GOLDEN, DESIGN_PRIMARY) && programn_pulses == 1 &&
        failed_loads == 0 && running_bootaddr == FLASH_GOLDEN,
        $sformatf("after the complete update: loads %s, %0d PROGRAMN pulses, %0d failed", load_list(),
                  programn_pulses, failed_loads));
endtask

// Keep-alive: off after configuration, held by requests to the system and
// flash blocks, and expired by a host that only reaches the network block.
// The expiry returns the confirmed primary to the golden image.
localparam int  ALIVE_UNITS = 10;
localparam real UNIT_NS     = 20.0 * real'(KEEPALIVE_UNIT);
localparam real ALIVE_NS    = real'(ALIVE_UNITS) * UNIT_NS;

task automatic scenario_keepalive();
  logic [31:0] value;
  int          status;
  real         sent;
  real         answered;
  real         previous_sent;
  real         previous_answered;
  real         deadline;
  real         earliest;
  real         latest;
  int          fewest;
  int          most;
  int          polls;
  int          lowest;
  bit          silent;
  bit          ready;

  commission(1'b1, 1'b0);
  power_up_golden("power-up");
  expect_read(SYS_KEEPALIVE, 32'd0, "golden KEEPALIVE");
  expect_read(SYS_ALIVE_LEFT, 32'd0, "golden ALIVE_LEFT");
  try_write(SYS_KEEPALIVE, 32'h0001_0000 | ALIVE_UNITS, status);
  check(status == 2, $sformatf("KEEPALIVE write in the golden image answered %0d, expected 2", status));
  expect_read(SYS_KEEPALIVE, 32'd0, "golden KEEPALIVE after the refused write");

  reboot("REBOOT into the primary");
  write(SYS_WATCHDOG, CONFIRM_KEY);
  expect_primary(1'b1, "after CONFIRM");
  expect_read(SYS_KEEPALIVE, 32'd0, "KEEPALIVE after configuration");
  expect_read(SYS_ALIVE_LEFT, 32'd0, "ALIVE_LEFT with the keep-alive off");

  // Off by default: silence for twice the time used below changes nothing
  #(2.0 * ALIVE_NS);
  expect_primary(1'b1, "silent for two keep-alive times with the keep-alive off");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY) && programn_pulses == 1,
        $sformatf("keep-alive off: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));

  write(SYS_KEEPALIVE, 32'h0001_0000 | ALIVE_UNITS);
  expect_read(SYS_KEEPALIVE, 32'h0001_0000 | ALIVE_UNITS, "KEEPALIVE once enabled");
  previous_sent = $realtime;
  expect_read(SYS_IMAGE, 32'h0000_000A, "IMAGE with the keep-alive running");
  previous_answered = $realtime;

  // Requests 0.6 of the time apart, alternately to the flash and system
  // blocks, for five times the time. Each ALIVE_LEFT read returns the time
  // less the whole units since the word before it, which the host brackets
  // by the send and answer times of the two requests.
  deadline = $realtime + 5.0 * ALIVE_NS;
  polls    = 0;
  lowest   = ALIVE_UNITS;
  while ($realtime < deadline) begin
    #(0.6 * ALIVE_NS);
    sent = $realtime;
    if (polls % 2 == 0) try_read(FLASH_STATUS, value, status);
    else                try_read(SYS_ALIVE_LEFT, value, status);
    answered = $realtime;
    check(status == 0, $sformatf("keep-alive running: request %0d answered %0d", polls, status));
    if (polls % 2 == 1) begin
      fewest = ALIVE_UNITS - int'($floor((answered - previous_sent) / UNIT_NS));
      most   = ALIVE_UNITS - int'($floor((sent - previous_answered) / UNIT_NS));
      check(int'(value) >= fewest && int'(value) <= most,
            $sformatf("ALIVE_LEFT %0d, expected %0d to %0d after %0.1f us", value, fewest, most,
                      (sent - previous_answered) / 1000.0));
      if (int'(value) < lowest) lowest = int'(value);
    end
    previous_sent     = sent;
    previous_answered = answered;
    polls++;
  end
  expect_read(SYS_VERSION, {PRIMARY_MAJOR, PRIMARY_MINOR}, "five keep-alive times with requests, primary VERSION");
  expect_read(SYS_IMAGE, 32'h0000_000A, "five keep-alive times with requests, IMAGE");
  check(programn_pulses == 1, $sformatf("%0d PROGRAMN pulses while requests kept coming", programn_pulses));
  event_line($sformatf("keep-alive held by %0d requests over %0.1f us, ALIVE_LEFT down to %0d of %0d", polls,
                       5.0 * ALIVE_NS / 1000.0, lowest, ALIVE_UNITS));

  // Network block only after a last SCRATCH write. The system block refuses
  // from the expiry, and PROGRAMN follows the reboot delay later.
  previous_sent = $realtime;
  write(SYS_SCRATCH, 32'h00C0_FFEE);
  previous_answered = $realtime;
  host.response_wait   = 20000;
  host.retry_limit     = 0;
  host.silence_allowed = 1'b1;
  silent = 1'b0;
  ready  = 1'b0;
  deadline = previous_answered + ALIVE_NS + 20.0 * real'(DELAY_CYCLES) + 200000.0;
  while (!silent && $realtime < deadline) begin
    #20000.0;
    if (!ready && $realtime > previous_answered + ALIVE_NS + 10000.0 &&
        $realtime < previous_answered + ALIVE_NS + 20.0 * real'(DELAY_CYCLES) - 30000.0) begin
      try_read(SYS_DEVICE_ID, value, status);
      check(status == 2, $sformatf("DEVICE_ID read after the keep-alive time answered %0d, expected 2", status));
      ready = 1'b1;
    end
    try_read(NET_REQUESTS, value, status);
    silent = status < 0;
  end
  host.response_wait   = 250000;
  host.retry_limit     = 4;
  host.silence_allowed = 1'b0;
  check(silent && ready, $sformatf("keep-alive expiry: device silent %0d, system block read after the time %0d",
                                   silent, ready));
  wait_answer(3000.0, silent);
  check(silent, "no answer after the keep-alive's reconfiguration");
  expect_golden("keep-alive expired");
  check(loads_are(DESIGN_GOLDEN, DESIGN_PRIMARY, DESIGN_GOLDEN) && programn_pulses == 2 && failed_loads == 0,
        $sformatf("after the keep-alive expiry: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));

  // The SCRATCH write is sampled between its send and its answer, and
  // PROGRAMN falls the time, the reboot delay and 2 cycles after that edge
  earliest = previous_sent + ALIVE_NS + 20.0 * real'(DELAY_CYCLES + 2);
  latest   = previous_answered + ALIVE_NS + 20.0 * real'(DELAY_CYCLES + 2) + 40.0;
  check(programn_fell_at >= earliest && programn_fell_at <= latest,
        $sformatf("keep-alive PROGRAMN at %0.3f us, expected %0.3f to %0.3f us", programn_fell_at / 1000.0,
                  earliest / 1000.0, latest / 1000.0));
  event_line($sformatf("keep-alive PROGRAMN %0.3f us after the last system block word was answered",
                       (programn_fell_at - previous_answered) / 1000.0));
endtask

// An 8 MiB part (JEDEC capacity byte 0x17) under a golden image and a
// primary with a valid record: the check ends as "flash not supported",
// every program and erase is refused and nothing reaches the flash, so the
// wrapped writes never land in the golden image, and REBOOT is refused
task automatic scenario_small_flash();
  logic [31:0] value;
  int          status;
  int          programs;
  int          erases;
  int          pulses;

  flash.jedec_id      = 24'hEF_4017;
  flash.capacity_log2 = 23;
  commission(1'b1, 1'b0);
  power_up_golden("power-up on an 8 MiB flash");
  expect_read(FLASH_ID, 32'h00EF_4017, "FLASH_ID of the 8 MiB part");
  read(FLASH_CHECK, value);
  check(value[2:0] == CHECK_UNSUPPORTED && !value[8] && !value[9],
        $sformatf("8 MiB part: FLASH_CHECK %08x, expected result 5 (flash not supported), bits 8 and 9 clear", value));
  expect_read(FLASH_CRC, 32'd0, "8 MiB part, FLASH_CRC");

  programs = flash.programs;
  erases   = flash.erases;
  load_buffer(new_image, 0, "8 MiB part");
  flash_command(FLASH_RECORD, COMMAND_ERASE, 2, "record erase on the 8 MiB part");
  flash_command(FLASH_PRIMARY, COMMAND_ERASE, 2, "image erase on the 8 MiB part");
  flash_command(FLASH_PRIMARY, COMMAND_PROGRAM, 2, "image program on the 8 MiB part");
  flash_command(FLASH_RECORD, COMMAND_PROGRAM, 2, "record program on the 8 MiB part");
  flash_command(FLASH_USER_DATA, COMMAND_ERASE, 2, "user data erase on the 8 MiB part");
  flash_command('h80_0000, COMMAND_ERASE, 2, "erase at 800000, 000000 on the 8 MiB part");
  flash_command('h80_0000, COMMAND_PROGRAM, 2, "program at 800000, 000000 on the 8 MiB part");
  check(flash.programs == programs && flash.erases == erases,
        $sformatf("8 MiB part: %0d programs and %0d erases reached the flash", flash.programs - programs,
                  flash.erases - erases));
  check(flash_holds(FLASH_GOLDEN, golden_image) && flash_holds(FLASH_PRIMARY, primary_image),
        "8 MiB part: the golden or primary image changed in the flash");

  flash_command(0, COMMAND_CHECK, 0, "check on the 8 MiB part");
  read(FLASH_CHECK, value);
  check(value[2:0] == CHECK_UNSUPPORTED, $sformatf("8 MiB part: FLASH_CHECK %08x after a check command", value));

  pulses = programn_pulses;
  try_write(SYS_REBOOT, REBOOT_KEY, status);
  check(status == 2, $sformatf("8 MiB part: REBOOT answered %0d, expected 2", status));
  #(20.0 * real'(DELAY_CYCLES) + 20000.0);
  check(programn_pulses == pulses && loads_are(DESIGN_GOLDEN),
        $sformatf("8 MiB part: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));
  expect_golden("8 MiB part, after the refused REBOOT");
endtask

// A control reset while the flash erases a user data sector: FLASH_STATUS
// bit 0 reads 1 until the flash is idle, and the erase completes. A poll
// that reads bit 0 clear while the flash is still busy at its answer was
// sampled while the flash was busy.
task automatic scenario_control_reset_busy();
  logic [31:0] value;
  int          status;
  int          erases;
  int          busy_polls;
  real         busy_ns;
  real         acknowledged;
  real         released;
  bit          idle;

  commission(1'b0, 1'b0);
  flash.memory[FLASH_USER_DATA] = 8'h5A;
  power_up_golden("power-up");

  busy_ns       = flash.busy_ns;
  flash.busy_ns = 20.0 * real'(DELAY_CYCLES) + 100000.0;
  erases        = flash.erases;
  write(FLASH_ADDRESS, 32'(FLASH_USER_DATA));
  write(FLASH_COMMAND, 32'(COMMAND_ERASE));
  write(SYS_RESETS, 32'h0000_0100);
  acknowledged = $realtime;
  event_line("control reset requested during an erase of user data");

  @(negedge golden.ctrl_rst);
  released = $realtime;
  check(flash.erases == erases + 1 && flash.busy,
        $sformatf("the erase was not running in the flash at the control reset's release at %0.1f us",
                  released / 1000.0));
  #(acknowledged + 22.0 * real'(DELAY_CYCLES) - $realtime);

  busy_polls = 0;
  idle       = 1'b0;
  for (int poll = 0; poll < 200 && !idle; poll++) begin
    read(FLASH_STATUS, value);
    idle = !value[0];
    if (value[0] && flash.busy) busy_polls++;
    check(value[0] || !flash.busy, "FLASH_STATUS bit 0 clear after a control reset while the flash erases");
    if (!idle) #5000.0;
  end
  check(idle, "FLASH_STATUS bit 0 still set 200 polls after the control reset");
  check(busy_polls > 0, "no FLASH_STATUS poll fell while the flash was still busy after the control reset");
  check(!value[1], $sformatf("FLASH_STATUS %08x after the start-up", value));
  check(flash.erases == erases + 1 && flash.read_byte(24'(FLASH_USER_DATA)) == 8'hFF,
        $sformatf("erase cut by the control reset: %0d erases, first byte %02x", flash.erases - erases,
                  flash.read_byte(24'(FLASH_USER_DATA))));
  read(FLASH_CHECK, value);
  check(value[2:0] == CHECK_NO_RECORD, $sformatf("FLASH_CHECK %08x after the start-up", value));
  event_line($sformatf("FLASH_STATUS bit 0 read set in %0d polls while the flash erased after the control reset",
                       busy_polls));
  flash.busy_ns = busy_ns;
  expect_golden("after the control reset");
  check(loads_are(DESIGN_GOLDEN) && programn_pulses == 0,
        $sformatf("control reset: loads %s, %0d PROGRAMN pulses", load_list(), programn_pulses));
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
bit started = 1'b0;

`define BOOT_SCENARIO(label, body) \
  initial begin \
    wait (started); \
    if (scenario == label) begin \
      body; \
      finish(); \
    end \
  end

task automatic start_scenario(input string name);
  started = 1'b1;
endtask

`BOOT_SCENARIO("power_up", scenario_power_up())
`BOOT_SCENARIO("update",   scenario_update())
`BOOT_SCENARIO("confirm",  scenario_confirm())
`BOOT_SCENARIO("bad_image", scenario_bad_image())
`BOOT_SCENARIO("truncated", scenario_truncated())
`BOOT_SCENARIO("no_jump",  scenario_no_jump())
`BOOT_SCENARIO("reboot_busy", scenario_reboot_busy())
`BOOT_SCENARIO("power_cut", scenario_power_cut())
`BOOT_SCENARIO("keepalive", scenario_keepalive())
`BOOT_SCENARIO("small_flash", scenario_small_flash())
`BOOT_SCENARIO("control_reset_busy", scenario_control_reset_busy())

function automatic bit known_scenario(input string name);
`ifdef TB_BRIDGE
  if (name == "serve") return 1'b1;
`endif
  return name inside {"power_up", "update", "confirm", "bad_image", "truncated", "no_jump", "reboot_busy",
                      "power_cut", "keepalive", "small_flash", "control_reset_busy"};
endfunction
