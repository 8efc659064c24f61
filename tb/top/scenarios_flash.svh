// ============================================================================
// scenarios_flash.svh : image check, flash rules and keep-alive
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Flash commands
// ----------------------------------------------------------------------------
// The register names of the image check and the keep-alive are local to the
// tasks that use them, so that other scenario files can define their own.
localparam logic [23:0] RECORD_SECTOR = 24'h5F_0000;
localparam logic [23:0] IMAGE_START   = 24'h30_0000;
localparam int          IMAGE_LENGTH  = 100;
localparam logic [31:0] RECORD_MAGIC  = 32'h5353_4255;
localparam int          LENGTH_LIMIT  = 3_080_192;

function automatic logic [7:0] image_byte(input int index);
  return 8'(index * 73 + 29) ^ 8'(index >> 3);
endfunction

// CRC-32 as zlib computes it: reflected, initial value and final XOR all ones
function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
  logic [31:0] crc;
  crc = '1;
  foreach (bytes[index])
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = (crc[0] ^ bytes[index][bit_index]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
  return ~crc;
endfunction

task automatic flash_wait_idle(input string what);
  logic [31:0] value;
  int          polls;
  value = 32'd1;
  for (polls = 0; polls < 400 && value[0]; polls++) host.read(FLASH_STATUS, value);
  check(!value[0], $sformatf("%s: FLASH_STATUS %08x after %0d polls", what, value, polls));
  check(value[1] == 1'b0 && value[15:8] == 8'h00,
        $sformatf("%s: FLASH_STATUS %08x, expected no error and an idle flash", what, value));
endtask

task automatic flash_command(input int code, input logic [23:0] address, input string what,
                             input int expect_status = 0);
  host.write(FLASH_ADDRESS, 32'(address));
  host.write(FLASH_COMMAND, 32'(code), expect_status);
  if (expect_status == 0) flash_wait_idle(what);
endtask

// A command that the rules refuse must not reach the flash
task automatic flash_refused(input int code, input logic [23:0] address, input string what);
  int erases;
  int programs;
  erases   = flash.erases;
  programs = flash.programs;
  flash_command(code, address, what, 2);
  check(flash.erases == erases && flash.programs == programs,
        $sformatf("%s: refused command reached the flash", what));
endtask

task automatic flash_program(input logic [23:0] address, input logic [31:0] words [64], input string what);
  int programs;
  host.write_words(FLASH_BUFFER, 32, words);
  programs = flash.programs;
  flash_command(2, address, what);
  check(flash.programs == programs + 1, $sformatf("%s: %0d page programs", what, flash.programs - programs));
endtask

task automatic flash_erase(input logic [23:0] address, input string what);
  int erases;
  erases = flash.erases;
  flash_command(3, address, what);
  check(flash.erases == erases + 1, $sformatf("%s: %0d sector erases", what, flash.erases - erases));
endtask

task automatic flash_expect_check(input logic [31:0] expected, input logic [31:0] crc, input string what);
  localparam int FLASH_CHECK = 'h0610;
  localparam int FLASH_CRC   = 'h0614;
  expect_read(FLASH_CHECK, expected);
  expect_read(FLASH_CRC, crc);
  event_line($sformatf("flash %s: FLASH_CHECK %08x FLASH_CRC %08x expected", what, expected, crc));
endtask

// The record sector is erased first, since a program can only clear bits
task automatic flash_record(input logic [31:0] length, input logic [31:0] crc, input logic [31:0] seal,
                            input string what);
  logic [31:0] words [64];
  foreach (words[index]) words[index] = '1;
  words[0] = RECORD_MAGIC;
  words[1] = length;
  words[2] = crc;
  words[3] = seal;
  flash_erase(RECORD_SECTOR, {what, ", record erase"});
  flash_program(RECORD_SECTOR, words, {what, ", record program"});
endtask

task automatic flash_run_check(input logic [31:0] result, input logic [31:0] crc, input string what);
  logic [31:0] value;
  host.write(FLASH_COMMAND, 32'd5);
  host.read(FLASH_STATUS, value);
  if (value[0]) flash_expect_check(32'h200, 32'h0, {what, " while it runs"});
  flash_wait_idle({what, " check"});
  flash_expect_check(32'h200 | result, crc, what);
endtask

// ----------------------------------------------------------------------------
// Update records and the image check
// ----------------------------------------------------------------------------
task automatic flash_records();
  localparam int FLASH_CHECK = 'h0610;
  localparam int FLASH_CRC   = 'h0614;
  logic [7:0]  image [$];
  logic [7:0]  stored [$];
  logic [7:0]  reference [$];
  logic [31:0] words [64];
  logic [31:0] rdata [64];
  logic [31:0] crc;

  // CRC of the bench against the usual check value
  reference = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
  check(crc32(reference) == 32'hCBF4_3926, $sformatf("bench CRC-32 of \"123456789\" is %08x", crc32(reference)));
  for (int index = 0; index < IMAGE_LENGTH; index++) image.push_back(image_byte(index));
  crc = crc32(image);

  // State after the start-up sequence of the primary image
  flash_wait_idle("start-up");
  expect_read(FLASH_ID, 32'h00EF_4018);
  flash_expect_check(32'h200, 32'h0, "after start-up");
  expect_read(FLASH_COMMAND, 32'h0);

  // Read-only registers and offsets without a register
  host.write(FLASH_STATUS, 32'hFFFF_FFFF, 2);
  host.write(FLASH_ID, 32'h0012_3456, 2);
  host.write(FLASH_CHECK, 32'h0000_0101, 2);
  host.write(FLASH_CRC, 32'h1234_5678, 2);
  host.read('h0618, rdata[0], 2);
  host.write('h067C, 32'h0, 2);
  expect_read(FLASH_ID, 32'h00EF_4018);
  flash_expect_check(32'h200, 32'h0, "after refused writes");

  // Refused commands
  flash_refused(3, IMAGE_START, "image sector erase before the record erase");
  flash_refused(2, IMAGE_START, "image page program before the record erase");
  flash_refused(3, 24'h00_0000, "golden region erase");
  flash_refused(3, 24'hFF_0000, "jump sector erase");
  flash_refused(3, 24'h60_0080, "unaligned erase");
  flash_refused(2, 24'h60_0040, "unaligned program");
  flash_refused(0, 24'h60_0000, "command code 0");
  flash_refused(6, 24'h60_0000, "command code 6");

  // No record in an erased flash
  flash_run_check(32'd2, 32'h0, "no record");

  // The record erase opens the image sectors and clears the result
  flash_erase(RECORD_SECTOR, "record erase");
  flash_expect_check(32'h300, 32'h0, "after the record erase");
  flash_erase(IMAGE_START, "image sector erase");
  foreach (words[index]) begin
    words[index] = '1;
    for (int offset = 0; offset < 4; offset++)
      if (4 * index + offset < IMAGE_LENGTH) words[index][31 - 8 * offset -: 8] = image[4 * index + offset];
  end
  flash_program(IMAGE_START, words, "image page");
  for (int index = 0; index < IMAGE_LENGTH; index++) stored.push_back(flash.read_byte(IMAGE_START + 24'(index)));
  check(crc32(stored) == crc, "image in the flash model differs from the image programmed");

  // A valid record. The record program closes the image sectors.
  flash_record(IMAGE_LENGTH, crc, ~(IMAGE_LENGTH ^ crc), "valid record");
  flash_expect_check(32'h200, 32'h0, "after the record program");
  flash_refused(3, IMAGE_START, "image sector erase after the record program");
  flash_run_check(32'd1, crc, "valid record");

  flash_record(LENGTH_LIMIT + 1, crc, ~((LENGTH_LIMIT + 1) ^ crc), "length above the range");
  flash_run_check(32'd3, 32'h0, "length above the range");

  flash_record(IMAGE_LENGTH, crc ^ 32'h8000_0000, ~(IMAGE_LENGTH ^ crc ^ 32'h8000_0000), "CRC wrong");
  flash_run_check(32'd4, crc, "CRC wrong");
endtask

// ----------------------------------------------------------------------------
// Keep-alive
// ----------------------------------------------------------------------------
// Every word reloads the keep-alive, so ALIVE_LEFT is read here just after
// one and shows the whole time. It is stopped again before the waits below.
task automatic keepalive_settings();
  localparam int SYS_IMAGE      = 'h0008;
  localparam int SYS_KEEPALIVE  = 'h0020;
  localparam int SYS_ALIVE_LEFT = 'h0024;

  // Off after power-up
  expect_read(SYS_KEEPALIVE, 32'h0);
  expect_read(SYS_ALIVE_LEFT, 32'h0);
  expect_read(SYS_IMAGE, 32'h4, 32'hF);

  // Refused writes
  host.write(SYS_ALIVE_LEFT, 32'd100, 2);
  host.write(SYS_KEEPALIVE, 32'h0001_0009, 2);
  host.write(SYS_KEEPALIVE, 32'h0001_0000, 2);
  expect_read(SYS_KEEPALIVE, 32'h0);

  // Time set while stopped, enabled at the shortest time, stopped again
  host.write(SYS_KEEPALIVE, 32'h0000_0014);
  expect_read(SYS_KEEPALIVE, 32'h0000_0014);
  expect_read(SYS_ALIVE_LEFT, 32'd20);
  expect_read(SYS_IMAGE, 32'h4, 32'hF);
  host.write(SYS_KEEPALIVE, 32'h0001_000A);
  expect_read(SYS_KEEPALIVE, 32'h0001_000A);
  expect_read(SYS_ALIVE_LEFT, 32'd10);
  expect_read(SYS_IMAGE, 32'hC, 32'hF);
  host.write(SYS_KEEPALIVE, 32'h0000_000A);
  expect_read(SYS_KEEPALIVE, 32'h0000_000A);
  expect_read(SYS_ALIVE_LEFT, 32'd10);
  expect_read(SYS_IMAGE, 32'h4, 32'hF);
endtask

// The flash work runs beside the bring-up, whose waits leave the register
// service mostly idle. The stream is set up first, as in the other flows.
task automatic scenario_flash_check();
  event_line("expect matched 5");
  wait_device();
  setup_stream();
  set_frames(ci_frames);
  fork
    bring_up(ci_frames);
    flash_records();
  join
  keepalive_settings();
  wait_closed(1);
endtask

// ----------------------------------------------------------------------------
// A part that fails the capacity rule
// ----------------------------------------------------------------------------
// An 8 MiB part answers from power-up, so the start-up ID read refuses it.
// Putting the 16 MiB part back later changes nothing before the next reset.
task automatic unsupported_flash();
  localparam int FLASH_CHECK = 'h0610;
  flash_wait_idle("start-up with the 8 MiB part");
  expect_read(FLASH_ID, 32'h00EF_4017);
  flash_expect_check(32'h000, 32'h0, "after the start-up with the 8 MiB part");

  flash_refused(3, RECORD_SECTOR, "record erase on the 8 MiB part");
  flash_refused(3, 24'h60_0000, "user data erase on the 8 MiB part");
  flash_refused(2, 24'h60_0000, "user data program on the 8 MiB part");
  host.write(FLASH_COMMAND, 32'd5);
  flash_wait_idle("check on the 8 MiB part");
  flash_expect_check(32'h005, 32'h0, "check on the 8 MiB part");

  flash.jedec_id      = 24'hEF_4018;
  flash.capacity_log2 = 24;
  flash_command(4, 24'h0, "JEDEC ID read of the 16 MiB part");
  expect_read(FLASH_ID, 32'h00EF_4018);
  expect_read(FLASH_CHECK, 32'h005);
  flash_refused(3, RECORD_SECTOR, "record erase after the ID read");
endtask

task automatic scenario_flash_unsupported();
  flash.jedec_id      = 24'hEF_4017;
  flash.capacity_log2 = 23;
  event_line("expect matched 2");
  wait_device();
  setup_stream();
  set_frames(ci_frames);
  fork
    bring_up(ci_frames);
    unsupported_flash();
  join
  wait_closed(2);
endtask
`endif
