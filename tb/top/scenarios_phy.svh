// ============================================================================
// scenarios_phy.svh : PHY management block against a clause 22 PHY
// ============================================================================

`ifndef TB_GOLDEN
`ifndef TB_NETLIST
// ----------------------------------------------------------------------------
// PHY
// ----------------------------------------------------------------------------
localparam int PHY_STATUS   = 'h0700;
localparam int PHY_RESET    = 'h0710;
localparam int PHY_COUNTS   = 'h0714;

localparam logic [31:0] PHY_RESET_KEY = 32'h5048_5952;
localparam real         CTRL_NS       = 20.0;
localparam real         MDIO_FRAME_NS = 65 * 24 * CTRL_NS;

// Start-up writes and poll reads in their order
localparam logic [4:0]  STARTUP_REGISTERS [3] = '{5'd4, 5'd9, 5'd0};
localparam logic [15:0] STARTUP_VALUES    [3] = '{16'h0001, 16'h0200, 16'h1340};
localparam logic [4:0]  POLL_REGISTERS    [3] = '{5'd1, 5'd5, 5'd10};

// Basic status with and without link and negotiation, the partner's abilities
// in registers 5 (10 and 100 Mb/s, both duplexes) and 10 (1000 Mb/s, both)
localparam logic [15:0] BASIC_UP   = 16'h796D;
localparam logic [15:0] BASIC_DOWN = 16'h7949;
localparam logic [15:0] PARTNER    = 16'h41E1;
localparam logic [15:0] PARTNER_GB = 16'h0C00;

// The model answers only in the phy scenario, so every other scenario sees
// the pull-up alone as before.
mdio_phy_model #(.ADDRESS(5'd0)) phy (
  .mdc            (phy_mdc),
  .mdio           (phy_mdio),
  .reset_n        (phy_reset_n),
  .station_drives (dut.mdio_oe)
);

// A scenario clears it 1 ns in, after this has run
initial phy.silent = 1'b1;

// Link state that the model takes at the end of each PHY reset
bit  phy_link_up      = 1'b1;
int  phy_reset_falls  = 0;
real phy_reset_fall_ns = 0.0;
real phy_reset_rise_ns = 0.0;

always @(negedge phy_reset_n) begin
  phy_reset_falls++;
  phy_reset_fall_ns = $realtime;
end

always @(posedge phy_reset_n) begin
  phy_reset_rise_ns = $realtime;
  if (!phy.silent) begin
    phy.registers[1]  = phy_link_up ? BASIC_UP : BASIC_DOWN;
    phy.registers[5]  = PARTNER;
    phy.registers[10] = PARTNER_GB;
  end
end

task automatic phy_set_link(input bit up);
  phy_link_up = up;
  phy.registers[1] = up ? BASIC_UP : BASIC_DOWN;
  event_line($sformatf("phy link %0d", up));
endtask

function automatic bit near(input real value, input real expected);
  return value > expected - 0.01 && value < expected + 0.01;
endfunction

// Waits for the end of the next poll (its read of register 10) that began
// after `after_ns`, and then for PHY_STATUS to take it
task automatic phy_wait_poll(input logic [4:0] address = 5'd0, input real after_ns = 0.0);
  int  seen;
  real deadline;
  seen     = phy.frames.size();
  deadline = $realtime + 2.0 * PHY_POLL_CYCLES * CTRL_NS + 100000.0;
  forever begin
    while (phy.frames.size() == seen && $realtime < deadline) #100.0;
    if (phy.frames.size() == seen) break;
    seen = phy.frames.size();
    if (!phy.frames[seen - 1].write && phy.frames[seen - 1].register == 5'd10 &&
        phy.frames[seen - 1].phy == address && phy.frames[seen - 1].first_rise > after_ns) break;
  end
  check($realtime < deadline, $sformatf("no poll of PHY %0d within %0.0f ns", address,
                                        2.0 * PHY_POLL_CYCLES * CTRL_NS + 100000.0));
  #(2.0 * 24 * CTRL_NS);
endtask

task automatic phy_expect_status(input logic [8:0] expected, input string where);
  logic [31:0] value;
  host.read(PHY_STATUS, value);
  check(value == {23'd0, expected}, $sformatf("PHY_STATUS %08x %s, expected %03x", value, where, expected));
  event_line($sformatf("phy_status %03x %s", value[8:0], where));
endtask

task automatic phy_expect_counts(input int losses, input int resets, input string where);
  logic [31:0] value;
  host.read(PHY_COUNTS, value);
  check(value == {16'(resets), 16'(losses)},
        $sformatf("PHY_COUNTS %08x %s, expected %0d resets and %0d link losses", value, where, resets, losses));
endtask

// Index of the first frame at or after `first` whose first phy_mdc rise
// follows `after_ns`
function automatic int phy_frame_after(input real after_ns, input int first = 0);
  for (int index = first; index < phy.frames.size(); index++)
    if (phy.frames[index].first_rise > after_ns) return index;
  return -1;
endfunction

// The three start-up writes after a reset rise, then the first poll
task automatic phy_check_startup(input real rise_ns, input string where);
  int  first;
  real expected_ns;
  first = phy_frame_after(rise_ns);
  check(first >= 0 && phy.frames.size() >= first + 6,
        $sformatf("%0d frames after the PHY reset %s, expected the start-up writes and a poll",
                  first < 0 ? 0 : phy.frames.size() - first, where));
  if (first < 0 || phy.frames.size() < first + 6) return;

  for (int step = 0; step < 6; step++) begin
    int          index;
    bit          write;
    logic [4:0]  register;
    logic [15:0] data;
    index    = first + step;
    write    = step < 3;
    register = write ? STARTUP_REGISTERS[step] : POLL_REGISTERS[step - 3];
    data     = write ? STARTUP_VALUES[step] : phy.frames[index].data;
    check(phy.frames[index].write == write && phy.frames[index].phy == 5'd0 &&
          phy.frames[index].register == register && phy.frames[index].data == data,
          $sformatf("frame %0d %s: %s of PHY %0d register %0d data %04x, expected a %s of register %0d%s", step,
                    where, phy.frames[index].write ? "write" : "read", phy.frames[index].phy,
                    phy.frames[index].register, phy.frames[index].data, write ? "write" : "read", register,
                    write ? $sformatf(" with %04x", data) : ""));
  end

  // first phy_mdc rise, and frames back to back with one idle bit
  expected_ns = rise_ns + (PHY_WAIT_CYCLES + 13) * CTRL_NS;
  check(near(phy.frames[first].first_rise, expected_ns),
        $sformatf("first start-up rise of phy_mdc %0.1f ns after phy_reset_n rises %s, expected %0.1f",
                  phy.frames[first].first_rise - rise_ns, where, expected_ns - rise_ns));
  for (int step = 1; step < 6; step++) begin
    real gap;
    gap = phy.frames[first + step].first_rise - phy.frames[first + step - 1].first_rise;
    check(gap > MDIO_FRAME_NS - 0.01 && gap < MDIO_FRAME_NS + 4 * CTRL_NS + 0.01,
          $sformatf("frame %0d %s begins %0.1f ns after the one before, expected 1,560 to 1,564 cycles",
                    step, where, gap));
  end
  event_line($sformatf("phy_startup %s first rise %0.1f ns after reset", where, phy.frames[first].first_rise - rise_ns));
endtask

// Host frame through MDIO_COMMAND, busy seen at once and the outcome at its end
task automatic phy_host_frame(input bit write, input logic [4:0] address, input logic [4:0] register,
                              input logic [15:0] data, input logic [1:0] outcome, input logic [15:0] read_data,
                              output bit waited);
  logic [31:0] value;
  int          status;
  real         deadline;
  host.write(MDIO_COMMAND, {5'd0, write, address, register, data});
  host.read(MDIO_RESULT, value);
  check(value[31] && value[29:28] == 2'd0,
        $sformatf("MDIO_RESULT %08x just after a command, expected busy and outcome 0", value));

  // a second command while busy is refused
  host.try_write(MDIO_COMMAND, {5'd0, 1'b0, address, 5'd2, 16'd0}, status);
  check(status == 2, $sformatf("MDIO_COMMAND while busy answered status %0d, expected 2", status));

  deadline = $realtime + 4.0 * MDIO_FRAME_NS + 100000.0;
  while (value[31] && $realtime < deadline) host.read(MDIO_RESULT, value);
  check(!value[31], $sformatf("MDIO_RESULT %08x still busy", value));
  check(value[29:28] == outcome, $sformatf("MDIO_RESULT %08x, expected outcome %0d", value, outcome));
  if (!write) check(value[15:0] == read_data, $sformatf("MDIO_RESULT %08x, expected read data %04x", value,
                                                        read_data));
  waited = value[30];
  event_line($sformatf("phy_host %s %0d.%0d result %08x", write ? "write" : "read", address, register, value));
endtask

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
task automatic scenario_phy();
  logic [31:0] value;
  int          status;
  bit          waited;
  int          first;
  int          polls;
  int          falls;
  real         sent;

  #1.0 phy.silent = 1'b0;
  event_line("expect matched 12");
  bring_up(ci_frames);

  // Power-up start-up and the first polls: 1000 Mb/s full duplex
  phy_check_startup(phy_reset_rise_ns, "at power-up");
  falls = phy_reset_falls;

  // Poll period, from two polls with no host frame between
  first = phy.frames.size();
  phy_wait_poll();
  phy_wait_poll();
  polls = 0;
  for (int index = first; index < phy.frames.size(); index++)
    if (phy.frames[index].register == 5'd1) polls++;
  begin
    int older;
    int newer;
    older = -1;
    newer = -1;
    for (int index = first; index < phy.frames.size(); index++)
      if (phy.frames[index].register == 5'd1) begin
        older = newer;
        newer = index;
      end
    check(polls == 2 && older >= 0 &&
          near(phy.frames[newer].first_rise - phy.frames[older].first_rise, PHY_POLL_CYCLES * CTRL_NS),
          $sformatf("%0d polls, %0.1f ns apart, expected 2 polls %0.1f ns apart", polls,
                    older >= 0 ? phy.frames[newer].first_rise - phy.frames[older].first_rise : 0.0,
                    PHY_POLL_CYCLES * CTRL_NS));
  end
  phy_expect_status(9'h07B, "with the link up");
  phy_expect_counts(0, 0, "after power-up");
  expect_read(PHY_ADDRESS, 32'd0);

  // Host read with the bus idle
  phy_host_frame(1'b0, 5'd0, 5'd2, 16'd0, 2'd1, 16'h0141, waited);
  check(!waited, "MDIO_RESULT bit 30 set for a read sent between polls");

  // Host read sent while a poll runs: it waits, and the poll goes on after it
  @(posedge phy_mdc);
  first = phy.frames.size();
  phy_host_frame(1'b0, 5'd0, 5'd3, 16'd0, 2'd1, 16'h0DD1, waited);
  check(waited, "MDIO_RESULT bit 30 clear for a read sent during a poll");
  phy_wait_poll();
  begin
    string order;
    order = "";
    for (int index = first; index < phy.frames.size(); index++)
      order = {order, $sformatf(" %0d", phy.frames[index].register)};
    check(order == " 1 3 5 10" || order == " 1 5 3 10",
          $sformatf("registers in order%s, expected the host read between two reads of one poll", order));
  end
  phy_expect_status(9'h07B, "after the host reads");

  // Link loss and return
  phy_set_link(1'b0);
  phy_wait_poll();
  phy_expect_status(9'h04C, "with the link down");
  phy_expect_counts(1, 0, "after a link loss");
  phy_set_link(1'b1);
  phy_wait_poll();
  phy_expect_status(9'h07B, "with the link back");
  phy_expect_counts(1, 0, "after the link returned");

  // No PHY at the address: no answer, a loss, and a host read that sees the pull-up
  host.write(PHY_ADDRESS, 32'd7);
  expect_read(PHY_ADDRESS, 32'd7);
  phy_wait_poll(5'd7);
  phy_expect_status(9'h14C, "with no PHY at address 7");
  phy_expect_counts(2, 0, "after a poll with no answer");
  phy_host_frame(1'b0, 5'd7, 5'd2, 16'd0, 2'd2, 16'hFFFF, waited);
  // the poll running at the write may mix both addresses
  host.write(PHY_ADDRESS, 32'd0);
  phy_wait_poll();
  phy_wait_poll();
  phy_expect_status(9'h07B, "with the PHY address back to 0");

  // Host advertisement of 100 Mb/s full duplex alone
  phy_host_frame(1'b1, 5'd0, 5'd4, 16'h0101, 2'd1, 16'd0, waited);
  phy_host_frame(1'b1, 5'd0, 5'd9, 16'h0000, 2'd1, 16'd0, waited);
  check(phy.registers[4] == 16'h0101 && phy.registers[9] == 16'h0000,
        $sformatf("PHY registers 4 and 9 read %04x and %04x after the host writes", phy.registers[4],
                  phy.registers[9]));
  phy_wait_poll();
  phy_expect_status(9'h057, "with 100 Mb/s advertised");
  phy_expect_counts(2, 0, "with 100 Mb/s advertised");

  // Refused accesses
  host.write(PHY_RESET, 32'h5048_5953, 2);
  host.write(PHY_STATUS, 32'd0, 2);
  host.write(MDIO_RESULT, 32'd0, 2);
  host.write(PHY_COUNTS, 32'd0, 2);
  host.read(16'h0718, value, 2);
  host.read(16'h07FC, value, 2);
  expect_read(MDIO_COMMAND, 32'd0);
  expect_read(PHY_RESET, 32'd0);
  phy_expect_counts(2, 0, "after a wrong key");
  check(phy_reset_falls == falls, $sformatf("phy_reset_n fell %0d times with no key", phy_reset_falls - falls));

  // PHY reset by its key, with the link down when the PHY starts again.
  // Nothing else in the device stops, so the integrations that follow are clean.
  event_line("expect clean 4");
  phy_link_up = 1'b0;
  sent = $realtime;
  host.write(PHY_RESET, PHY_RESET_KEY);
  check(phy_reset_falls == falls + 1 && phy_reset_fall_ns > sent, "phy_reset_n did not fall once after the key");
  phy_expect_status(9'h097, "in the PHY reset");
  phy_expect_counts(2, 1, "after the key");
  wait (phy_reset_n === 1'b1);
  #1.0;
  check(near(phy_reset_rise_ns - phy_reset_fall_ns, PHY_RESET_CYCLES * CTRL_NS),
        $sformatf("phy_reset_n low for %0.1f ns after the key, expected %0.1f", phy_reset_rise_ns - phy_reset_fall_ns,
                  PHY_RESET_CYCLES * CTRL_NS));
  phy_wait_poll(5'd0, phy_reset_rise_ns);
  phy_check_startup(phy_reset_rise_ns, "after the key");
  phy_expect_status(9'h04C, "after the PHY reset with the link down");
  phy_expect_counts(3, 1, "after the PHY reset with the link down");
  phy_set_link(1'b1);
  phy_wait_poll();
  phy_expect_status(9'h07B, "after the PHY reset with the link up");
  phy_expect_counts(3, 1, "at the end");

  // Bus timing seen at the PHY, and a clean protocol
  check(phy.protocol_errors == 0, $sformatf("%0d clause 22 protocol errors", phy.protocol_errors));
  check(phy.shortest_high > 12 * CTRL_NS - 0.01 && phy.shortest_low > 12 * CTRL_NS - 0.01,
        $sformatf("phy_mdc high for %0.1f ns and low for %0.1f ns at the shortest, expected 240", phy.shortest_high,
                  phy.shortest_low));
  check(phy.shortest_setup > 11 * CTRL_NS - 0.01 && phy.shortest_hold > 13 * CTRL_NS - 0.01,
        $sformatf("phy_mdio setup %0.1f ns and hold %0.1f ns at the shortest, expected 220 and 260",
                  phy.shortest_setup, phy.shortest_hold));
  event_line($sformatf("phy_frames %0d", phy.frames.size()));
  wait_clean(2);
endtask

`SCENARIO("phy", scenario_phy())
`endif
`endif
