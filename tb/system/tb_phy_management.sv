// ============================================================================
// tb_phy_management.sv : PHY management block against a clause 22 PHY
// ============================================================================

module tb_phy_management;
  import ssb_pkg::*;
  import system_pkg::*;
  import reg_bus_pkg::result_t;

  parameter int      RESET_CYCLES = 200;
  parameter int      WAIT_CYCLES  = 300;
  parameter int      POLL_CYCLES  = 8000;

  // A frame is 64 bits and an idle bit, 24 cycles each
  localparam logic [4:0] PHY      = 5'd3;
  localparam int         FRAME    = 65 * 24;
  localparam realtime    PERIOD   = 20.0;
  localparam logic [15:0] BASE    = REG_BASE_PHY;

  // --------------------------------------------------------------------------
  // Clock, device and PHY
  // --------------------------------------------------------------------------
  logic ctrl_clk = 1'b0;
  logic rst      = 1'b1;

  always #10.0 ctrl_clk = ~ctrl_clk;

  reg_bus_driver bus (.clk(ctrl_clk));

  logic phy_reset_n;
  logic mdc;
  logic mdio_out;
  logic mdio_oe;
  wire  mdio;

  pullup (mdio);

  phy_management #(
    .RESET_CYCLES (RESET_CYCLES),
    .WAIT_CYCLES  (WAIT_CYCLES),
    .POLL_CYCLES  (POLL_CYCLES)
  ) dut (
    .clk          (ctrl_clk),
    .rst          (rst),
    .reg_request  (bus.request),
    .reg_response (bus.response),
    .phy_reset_n  (phy_reset_n),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  mdio_phy_model #(.ADDRESS(PHY)) phy (
    .mdc            (mdc),
    .mdio           (mdio),
    .reset_n        (phy_reset_n),
    .station_drives (mdio_oe)
  );

  // --------------------------------------------------------------------------
  // Checks and counts
  // --------------------------------------------------------------------------
  int errors;
  int checks;
  int cases;
  int case_errors;

  task automatic error(string message);
    errors++;
    if (errors <= 200) $display("ERROR at %0t ns: %s", $realtime, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endtask

  task automatic case_end(string name);
    cases++;
    $display("%s case %s (%0d errors)", errors == case_errors ? "PASS" : "FAIL", name, errors - case_errors);
    case_errors = errors;
  endtask

  // Both ends never drive the bus at once
  always @(posedge ctrl_clk)
    if (mdio_oe && phy.drive) error("station and PHY drive MDIO together");

  // Rising clock edges, in ctrl_clk cycles from the first
  function automatic int cycles(realtime span);
    return int'(span / PERIOD);
  endfunction

  // Times of the PHY reset pulses and the edge that sampled the last write
  realtime reset_fell;
  realtime reset_rose;
  realtime write_sampled;
  realtime command_sampled;

  always @(negedge phy_reset_n) reset_fell = $realtime;
  always @(posedge phy_reset_n) reset_rose = $realtime;

  always @(posedge ctrl_clk)
    if (bus.request.req && bus.request.we) begin
      write_sampled = $realtime;
      if (bus.request.addr == BASE + 16'h08 && !dut.busy) command_sampled = $realtime;
    end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output result_t result);
    bus.access(write, address, data, 4, result);
    if (!result.answered) error($sformatf("no answer from 0x%04h", address));
    else if (result.ack_cycle != result.request_cycle)
      error($sformatf("answer from 0x%04h %0d cycles late", address, result.ack_cycle - result.request_cycle));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    result_t result;
    access(1'b0, address, '0, result);
    check(!result.failed, $sformatf("%s: read of 0x%04h refused", what, address));
    check((result.rdata & mask) == (value & mask),
          $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, result.rdata,
                    value, mask));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input bit refused,
                              input string what);
    result_t result;
    access(1'b1, address, value, result);
    check(result.failed == refused, $sformatf("%s: write of 0x%08h to 0x%04h %s", what, value, address,
                                              result.failed ? "refused" : "accepted"));
  endtask

  function automatic logic [31:0] command(bit write, logic [4:0] address, logic [4:0] register, logic [15:0] data);
    return {5'd0, write, address, register, data};
  endfunction

  task automatic read_result(output logic [31:0] value);
    result_t result;
    access(1'b0, BASE + 16'h0C, '0, result);
    value = result.rdata;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      repeat (64) @(posedge ctrl_clk);
      read_result(value);
      polls++;
    end while (value[31] && polls < 200);
    check(!value[31], $sformatf("%s: still busy", what));
  endtask

  // Frames logged by the PHY from a given count on
  task automatic expect_frame(input int index, input bit write, input logic [4:0] address,
                              input logic [4:0] register, input logic [15:0] data, input string what);
    if (index >= phy.frames.size()) begin
      error($sformatf("%s: frame %0d never seen", what, index));
      return;
    end
    check(phy.frames[index].write == write && phy.frames[index].phy == address
          && phy.frames[index].register == register && (!write || phy.frames[index].data == data),
          $sformatf("%s: frame %0d is %s of %0d.%0d (0x%04h), expected %s of %0d.%0d (0x%04h)", what, index,
                    phy.frames[index].write ? "write" : "read", phy.frames[index].phy, phy.frames[index].register,
                    phy.frames[index].data, write ? "write" : "read", address, register, data));
    check(phy.frames[index].preamble == 32, $sformatf("%s: preamble of %0d", what, phy.frames[index].preamble));
  endtask

  task automatic wait_frames(input int count);
    int waited;
    waited = 0;
    while (phy.frames.size() < count && waited < 40 * POLL_CYCLES) begin
      @(posedge ctrl_clk);
      waited++;
    end
  endtask

  // Waits for a whole poll that starts after the call
  task automatic wait_poll();
    realtime called;
    int      first;
    called = $realtime;
    first  = phy.frames.size();
    forever begin
      wait_frames(first + 1);
      if (first >= phy.frames.size()) return;
      if (!phy.frames[first].write && phy.frames[first].register == MII_STATUS
          && phy.frames[first].first_rise > called) break;
      first++;
    end
    wait_frames(first + 3);
    wait_engine();
  endtask

  // The PHY logs a frame at its last rising edge, and the block ends it
  // after the idle bit
  task automatic wait_engine();
    wait (!dut.running);
    repeat (4) @(posedge ctrl_clk);
  endtask

  task automatic set_link(input bit link, input bit complete, input logic [15:0] partner,
                          input logic [15:0] gigabit);
    phy.registers[MII_STATUS][2]  = link;
    phy.registers[MII_STATUS][5]  = complete;
    phy.registers[MII_PARTNER]    = partner;
    phy.registers[MII_GIGABIT_STATUS] = gigabit;
  endtask

  // PHY_STATUS values
  function automatic logic [31:0] status(bit link, bit complete, logic [1:0] speed, bit duplex, bit started,
                                         bit in_reset, bit silent);
    return {23'd0, silent, in_reset, started, link && speed == SPEED_1000 && duplex, duplex, speed, complete, link};
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  task automatic case_power_up();
    realtime released;
    int      first;
    logic [31:0] value;

    check(phy_reset_n === 1'b0, "phy_reset_n not low in the power-on reset");
    @(negedge ctrl_clk);
    rst = 1'b0;
    released = $realtime;

    // The pulse runs RESET_CYCLES edges from the release
    @(posedge phy_reset_n);
    check(cycles($realtime - released + 10.0) == RESET_CYCLES,
          $sformatf("power-up pulse ends %0d edges after the release, expected %0d",
                    cycles($realtime - released + 10.0), RESET_CYCLES));
    expect_read(BASE, status(0, 0, SPEED_NONE, 0, 0, 1, 0), '1, "status in the wait");
    check(phy.frames.size() == 0 && !phy.seen_rise, "MDC ran before the wait ended");

    // Start-up writes to address 0, then the first poll, unanswered
    wait_frames(6);
    check(cycles(phy.frames[0].first_rise - reset_rose) == WAIT_CYCLES + 13,
          $sformatf("first MDC rise %0d cycles after phy_reset_n rose, expected %0d",
                    cycles(phy.frames[0].first_rise - reset_rose), WAIT_CYCLES + 13));
    expect_frame(0, 1, 0, MII_ADVERTISE, 16'h0001, "start-up");
    expect_frame(1, 1, 0, MII_GIGABIT_CONTROL, 16'h0200, "start-up");
    expect_frame(2, 1, 0, MII_CONTROL, 16'h1340, "start-up");
    expect_frame(3, 0, 0, MII_STATUS, '0, "first poll");
    expect_frame(4, 0, 0, MII_PARTNER, '0, "first poll");
    expect_frame(5, 0, 0, MII_GIGABIT_STATUS, '0, "first poll");
    // The first poll waits a cycle more, for the end of the start-up
    for (int index = 1; index < 6; index++)
      check(cycles(phy.frames[index].first_rise - phy.frames[index - 1].first_rise) == FRAME + 1 + (index == 3),
            $sformatf("frame %0d starts %0d cycles after the one before, expected %0d", index,
                      cycles(phy.frames[index].first_rise - phy.frames[index - 1].first_rise),
                      FRAME + 1 + (index == 3)));
    wait_engine();
    expect_read(BASE, status(0, 0, SPEED_NONE, 0, 1, 0, 1), '1, "status after an unanswered poll");

    // Polls every POLL_CYCLES
    first = 3;
    wait_frames(first + 6);
    check(cycles(phy.frames[first + 3].first_rise - phy.frames[first].first_rise) == POLL_CYCLES,
          $sformatf("polls %0d cycles apart, expected %0d",
                    cycles(phy.frames[first + 3].first_rise - phy.frames[first].first_rise), POLL_CYCLES));
    expect_read(BASE + 16'h14, '0, '1, "counts after power-up");
    read_result(value);
    check(value == '0, $sformatf("MDIO_RESULT 0x%08h after power-up", value));

    // Pin timing over every frame so far
    check(phy.shortest_high >= 240.0 - 0.01 && phy.shortest_low >= 240.0 - 0.01,
          $sformatf("MDC high %0.1f ns, low %0.1f ns", phy.shortest_high, phy.shortest_low));
    check(phy.shortest_setup >= 220.0 - 0.01 && phy.shortest_hold >= 240.0 - 0.01,
          $sformatf("MDIO setup %0.1f ns, hold %0.1f ns", phy.shortest_setup, phy.shortest_hold));
    check(phy.protocol_errors == 0, $sformatf("%0d protocol errors", phy.protocol_errors));
    case_end("power-up: pulse, wait, start-up writes and unanswered polls");
  endtask

  task automatic case_registers();
    result_t result;
    expect_read(BASE + 16'h04, '0, '1, "PHY_ADDRESS at power-up");
    expect_write(BASE + 16'h04, 32'hFFFF_FFE3, 0, "PHY_ADDRESS");
    expect_read(BASE + 16'h04, 32'h0000_0003, '1, "PHY_ADDRESS keeps bits 4:0");
    expect_write(BASE + 16'h00, 32'h1, 1, "PHY_STATUS is read only");
    expect_write(BASE + 16'h0C, 32'h1, 1, "MDIO_RESULT is read only");
    expect_write(BASE + 16'h14, 32'h1, 1, "PHY_COUNTS is read only");
    expect_read(BASE + 16'h08, '0, '1, "MDIO_COMMAND reads zero");
    expect_read(BASE + 16'h10, '0, '1, "PHY_RESET reads zero");
    for (int offset = 16'h18; offset < 16'h100; offset += 4) begin
      access(1'b0, BASE + 16'(offset), '0, result);
      check(result.failed, $sformatf("read of hole 0x%04h answered", BASE + offset));
      access(1'b1, BASE + 16'(offset), '1, result);
      check(result.failed, $sformatf("write of hole 0x%04h answered", BASE + offset));
    end
    access(1'b0, BASE + 16'h02, '0, result);
    check(result.failed, "misaligned read answered");
    expect_write(BASE + 16'h10, PHY_RESET_KEY ^ 32'h1, 1, "wrong reset key");
    expect_read(BASE + 16'h14, '0, '1, "counts after a wrong key");
    case_end("registers: access types, holes and a wrong key");
  endtask

  task automatic case_phy_reset();
    int mark;
    mark = phy.frames.size();

    expect_write(BASE + 16'h10, PHY_RESET_KEY, 0, "reset key");
    check(reset_fell == write_sampled, "phy_reset_n did not fall at the edge that sampled the key");
    expect_read(BASE + 16'h14, 32'h0001_0000, '1, "counts after a key");
    expect_read(BASE, 32'h0000_0080, 32'h0000_00C0, "status in the pulse");
    expect_write(BASE + 16'h10, PHY_RESET_KEY, 1, "key during the pulse");
    expect_read(BASE + 16'h14, 32'h0001_0000, '1, "counts after a refused key");

    @(posedge phy_reset_n);
    check(cycles($realtime - reset_fell) == RESET_CYCLES,
          $sformatf("pulse of %0d cycles, expected %0d", cycles($realtime - reset_fell), RESET_CYCLES));

    // Start-up again, now at PHY_ADDRESS 3, and the PHY keeps the writes
    wait_poll();
    for (int index = mark; index < phy.frames.size(); index++)
      if (phy.frames[index].first_rise > reset_rose) begin
        check(cycles(phy.frames[index].first_rise - reset_rose) == WAIT_CYCLES + 13,
              $sformatf("first MDC rise %0d cycles after the pulse, expected %0d",
                        cycles(phy.frames[index].first_rise - reset_rose), WAIT_CYCLES + 13));
        expect_frame(index, 1, PHY, MII_ADVERTISE, 16'h0001, "start-up after a key");
        expect_frame(index + 1, 1, PHY, MII_GIGABIT_CONTROL, 16'h0200, "start-up after a key");
        expect_frame(index + 2, 1, PHY, MII_CONTROL, 16'h1340, "start-up after a key");
        expect_frame(index + 3, 0, PHY, MII_STATUS, '0, "poll after a key");
        break;
      end
    check(phy.registers[MII_ADVERTISE] == 16'h0001 && phy.registers[MII_GIGABIT_CONTROL] == 16'h0200
          && phy.registers[MII_CONTROL] == 16'h1340, "PHY registers not set by the start-up");
    expect_read(BASE, status(0, 0, SPEED_NONE, 0, 1, 0, 0), '1, "status with the link down");
    case_end("PHY reset: key, pulse, refusals and start-up at PHY_ADDRESS");
  endtask

  // A host write that runs to its end
  task automatic host_write(input logic [4:0] address, input logic [4:0] register, input logic [15:0] data,
                            input string what);
    expect_write(BASE + 16'h08, command(1, address, register, data), 0, what);
    wait_idle(what);
  endtask

  // PHY_STATUS after a poll of the given PHY registers
  task automatic expect_poll(input bit link, input bit complete, input logic [15:0] partner,
                             input logic [15:0] gigabit, input logic [31:0] expected, input string what);
    set_link(link, complete, partner, gigabit);
    wait_poll();
    expect_read(BASE, expected, '1, what);
  endtask

  task automatic case_link();
    logic [31:0] value;
    int          losses;

    expect_poll(1, 1, 16'h0000, 16'h0800, status(1, 1, SPEED_1000, 1, 1, 0, 0), "1000 full duplex partner");
    expect_poll(1, 1, 16'h01E0, 16'h0400, status(1, 1, SPEED_NONE, 0, 1, 0, 0), "partner without 1000 full duplex");
    expect_poll(1, 0, 16'h0000, 16'h0C00, status(1, 0, SPEED_NONE, 0, 1, 0, 0), "negotiation not complete");

    // The advertisement follows the host's writes
    host_write(PHY, MII_GIGABIT_CONTROL, 16'h0300, "advertise 1000 half duplex");
    expect_poll(1, 1, 16'h0000, 16'h0400, status(1, 1, SPEED_1000, 0, 1, 0, 0), "1000 half duplex");
    host_write(PHY, MII_GIGABIT_CONTROL, 16'h0000, "advertise no 1000");
    host_write(PHY, MII_ADVERTISE, 16'h01E1, "advertise 10 and 100");
    expect_poll(1, 1, 16'h0061, 16'h0C00, status(1, 1, SPEED_10, 1, 1, 0, 0), "10 full duplex");
    expect_poll(1, 1, 16'h0181, 16'h0C00, status(1, 1, SPEED_100, 1, 1, 0, 0), "100 full duplex");

    // A write to another PHY address leaves the advertisement
    host_write(PHY + 1'b1, MII_ADVERTISE, 16'h0001, "write to another address");
    expect_poll(1, 1, 16'h0181, 16'h0C00, status(1, 1, SPEED_100, 1, 1, 0, 0), "write to another address");
    host_write(PHY, MII_ADVERTISE, 16'h0001, "advertise back");
    host_write(PHY, MII_GIGABIT_CONTROL, 16'h0200, "advertise back");

    // Link losses: only a poll that sees the link down after one that saw it up
    access_counts(losses);
    expect_poll(1, 1, 16'h0000, 16'h0800, status(1, 1, SPEED_1000, 1, 1, 0, 0), "link up");
    expect_poll(0, 1, 16'h0000, 16'h0800, status(0, 1, SPEED_1000, 1, 1, 0, 0), "link down");
    wait_poll();
    access_counts(value);
    check(value == losses + 1, $sformatf("%0d link losses counted for one", value - losses));

    // An unanswered poll reads as link down and counts a loss
    expect_poll(1, 1, 16'h0000, 16'h0800, status(1, 1, SPEED_1000, 1, 1, 0, 0), "link up");
    phy.silent = 1'b1;
    wait_poll();
    expect_read(BASE, status(0, 0, SPEED_NONE, 0, 1, 0, 1), '1, "unanswered poll");
    access_counts(value);
    check(value == losses + 2, $sformatf("%0d link losses counted for two", value - losses));
    phy.silent = 1'b0;
    wait_poll();
    expect_read(BASE, status(1, 1, SPEED_1000, 1, 1, 0, 0), '1, "answered again");
    case_end("link status: resolution, advertisement, losses and silence");
  endtask

  task automatic access_counts(output int losses);
    result_t result;
    access(1'b0, BASE + 16'h14, '0, result);
    losses = int'(result.rdata[15:0]);
  endtask

  task automatic case_host();
    logic [31:0] value;
    int          mark;
    realtime     rise;

    // Read at once when the engine is free, after a poll
    wait_poll();
    repeat (100) @(posedge ctrl_clk);
    phy.registers[17] = 16'hA55A;
    mark = phy.frames.size();
    expect_write(BASE + 16'h08, command(0, PHY, 5'd17, 16'hFFFF), 0, "host read");
    read_result(value);
    check(value[31] && value[29:28] == MDIO_NONE, $sformatf("MDIO_RESULT 0x%08h while the read runs", value));
    expect_write(BASE + 16'h08, command(0, PHY, 5'd17, 0), 1, "command while busy");
    wait_frames(mark + 1);
    rise = phy.frames[mark].first_rise;
    check(cycles(rise - command_sampled) == 13,
          $sformatf("host frame's first MDC rise %0d cycles after the sample, expected 13",
                    cycles(rise - command_sampled)));
    wait (!dut.busy);
    check(cycles($realtime - command_sampled) == FRAME + 2,
          $sformatf("busy for %0d cycles, expected %0d", cycles($realtime - command_sampled), FRAME + 2));
    read_result(value);
    check(value == {1'b0, 1'b0, MDIO_DONE, 12'd0, 16'hA55A}, $sformatf("MDIO_RESULT 0x%08h after a read", value));
    expect_frame(mark, 0, PHY, 5'd17, '0, "host read");

    // Write, then a read of an address where nobody answers
    host_write(PHY, 5'd18, 16'hBEEF, "host write");
    read_result(value);
    check(value[31:28] == {2'b00, MDIO_DONE} && value[15:0] == 16'hA55A,
          $sformatf("MDIO_RESULT 0x%08h after a write", value));
    check(phy.registers[18] == 16'hBEEF, "host write did not reach the PHY");
    expect_write(BASE + 16'h08, command(0, 5'd9, 5'd2, 0), 0, "read of an empty address");
    wait_idle("read of an empty address");
    read_result(value);
    check(value == {2'b00, MDIO_NO_ANSWER, 12'd0, 16'hFFFF}, $sformatf("MDIO_RESULT 0x%08h with no answer", value));

    // A request that meets a poll frame goes before the next one
    wait_frames(phy.frames.size() + 1);
    while (phy.frames[phy.frames.size() - 1].register != MII_GIGABIT_STATUS) wait_frames(phy.frames.size() + 1);
    mark = phy.frames.size();
    wait (!dut.running);
    wait (dut.running);
    repeat (200) @(posedge ctrl_clk);
    expect_write(BASE + 16'h08, command(0, PHY, 5'd2, 0), 0, "read during a poll");
    wait_idle("read during a poll");
    read_result(value);
    check(value == {2'b01, MDIO_DONE, 12'd0, 16'h0141}, $sformatf("MDIO_RESULT 0x%08h after a wait", value));
    wait_frames(mark + 3);
    expect_frame(mark, 0, PHY, MII_STATUS, '0, "poll before the request");
    expect_frame(mark + 1, 0, PHY, 5'd2, '0, "request between poll frames");
    expect_frame(mark + 2, 0, PHY, MII_PARTNER, '0, "poll after the request");
    check(cycles(phy.frames[mark + 1].first_rise - phy.frames[mark].first_rise) == FRAME + 1,
          "request did not follow the poll frame at once");
    case_end("host requests: read, write, no answer, busy and a wait for a poll");
  endtask

  task automatic case_reset_in_frames();
    result_t     result;
    logic [31:0] value;
    logic [31:0] counts;
    int          mark;

    // A key during the partner ability read drops that poll
    set_link(1, 1, 16'h0000, 16'h0800);
    wait_poll();
    expect_read(BASE, status(1, 1, SPEED_1000, 1, 1, 0, 0), '1, "link up before the key");
    access(1'b0, BASE + 16'h14, '0, result);
    counts = result.rdata;
    set_link(0, 0, 16'h0000, 16'h0000);
    wait_frames(phy.frames.size() + 1);
    while (phy.frames[phy.frames.size() - 1].register != MII_STATUS) wait_frames(phy.frames.size() + 1);
    mark = phy.frames.size();
    repeat (700) @(posedge ctrl_clk);
    expect_write(BASE + 16'h10, PHY_RESET_KEY, 0, "key in a poll frame");

    // A request in the pulse waits for the dropped frame and goes before
    // the start-up writes
    @(posedge phy_reset_n);
    expect_write(BASE + 16'h08, command(0, PHY, 5'd2, 0), 0, "read in the wait");
    wait_idle("read in the wait");
    read_result(value);
    check(value == {2'b01, MDIO_DONE, 12'd0, 16'h0141}, $sformatf("MDIO_RESULT 0x%08h after a read in the wait", value));
    wait_frames(mark + 5);
    expect_frame(mark, 0, PHY, MII_PARTNER, '0, "dropped poll frame");
    expect_frame(mark + 1, 0, PHY, 5'd2, '0, "request in the wait");
    expect_frame(mark + 2, 1, PHY, MII_ADVERTISE, 16'h0001, "start-up after the request");
    expect_frame(mark + 4, 1, PHY, MII_CONTROL, 16'h1340, "start-up after the request");
    check(phy.frames[mark].in_reset, "dropped poll frame not in the pulse");

    // The last whole poll holds until the first poll after the start-up
    repeat (100) @(posedge ctrl_clk);
    expect_read(BASE, status(1, 1, SPEED_1000, 1, 1, 0, 0), '1, "last poll kept through the reset");
    wait_poll();
    expect_read(BASE, status(0, 0, SPEED_NONE, 0, 1, 0, 0), '1, "first poll after the reset");
    expect_read(BASE + 16'h14, counts + 32'h0001_0001, '1, "a reset and the loss it caused");
    case_end("PHY reset in a poll frame, request in the wait");
  endtask

  task automatic case_saturation();
    logic [31:0] value;
    @(negedge ctrl_clk);
    dut.phy_resets  = 16'hFFFE;
    dut.link_losses = 16'hFFFF;
    wait (!dut.in_pulse && !dut.in_wait);
    repeat (2) begin
      expect_write(BASE + 16'h10, PHY_RESET_KEY, 0, "key near the limit");
      wait (!dut.in_pulse);
    end
    set_link(1, 1, 16'h0000, 16'h0800);
    wait_poll();
    wait_poll();
    set_link(0, 1, 16'h0000, 16'h0800);
    wait_poll();
    expect_read(BASE + 16'h14, 32'hFFFF_FFFF, '1, "both counts held at their limit");
    case_end("counts saturate");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // PHY clock to output delay, 0 to 300 ns in clause 22
  int phy_delay_ns;

  initial begin
    if (!$value$plusargs("phy_delay_ns=%d", phy_delay_ns)) phy_delay_ns = 5;
    phy.output_delay = realtime'(phy_delay_ns);
    repeat (5) @(posedge ctrl_clk);

    case_power_up();
    case_registers();
    case_phy_reset();
    case_link();
    case_host();
    case_reset_in_frames();
    case_saturation();

    check(phy.protocol_errors == 0, $sformatf("%0d protocol errors", phy.protocol_errors));
    check(phy.shortest_setup >= 220.0 - 0.01 && phy.shortest_hold >= 240.0 - 0.01,
          $sformatf("MDIO setup %0.1f ns, hold %0.1f ns", phy.shortest_setup, phy.shortest_hold));
    if (errors != 0) begin
      $display("FAIL phy_management: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
    $display("PASS phy_management: %0d cases, %0d checks, %0d frames, PHY output delay %0d ns",
             cases, checks, phy.frames.size(), phy_delay_ns);
    $finish;
  end

  initial begin
    #(400.0 * POLL_CYCLES * PERIOD);
    $display("FAIL phy_management: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1);
  end

endmodule
