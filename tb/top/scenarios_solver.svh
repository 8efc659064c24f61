// ============================================================================
// scenarios_solver.svh : refused sweep points, top-level scenarios
// ============================================================================

localparam int COEF_MIN_POWER     = 'h0414;
localparam int COEF_SOLVER_STATUS = 'h0418;

// Active set ID from BANK_STATE and SET_IDS
task automatic active_set(output logic [15:0] set_id);
  logic [31:0] state;
  logic [31:0] ids;
  host.read(COEF_BANK_STATE, state);
  host.read(COEF_SET_IDS, ids);
  set_id = state[0] ? ids[31:16] : ids[15:0];
endtask

// Waits for the solver to finish a sweep, then checks that it was refused
task automatic refused_status(output logic [31:0] value);
  int  status;
  real deadline;
  deadline = $realtime + 200000.0;
  host.try_read(COEF_SOLVER_STATUS, value, status);
  while (status == 0 && (value[24] || value[25]) && $realtime < deadline) begin
    #1000.0;
    host.try_read(COEF_SOLVER_STATUS, value, status);
  end
  event_line($sformatf("solver_status %0d %08x", status, value));
  check(status == 0, $sformatf("SOLVER_STATUS read answered %0d", status));
  check(!value[24] && !value[25], $sformatf("SOLVER_STATUS %08x: solver still busy after the sweep", value));
  check(value[29:28] == 2'd2, $sformatf("SOLVER_STATUS %08x: outcome %0d, expected 2 (refused)", value,
                                         value[29:28]));
endtask

task automatic expect_refused(input logic [1:0] reason, input logic [1:0] reason_mask, input int index,
                              input bit sideband, input int min_count);
  logic [31:0] value;
  refused_status(value);
  check(int'(value[9:0]) >= min_count, $sformatf("SOLVER_STATUS %08x: %0d points refused, expected at least %0d",
                                                  value, value[9:0], min_count));
  check((value[11:10] & reason_mask) == reason,
        $sformatf("SOLVER_STATUS %08x: reason bits %b, expected %b under mask %b", value, value[11:10], reason,
                  reason_mask));
  check(value[18:12] == 7'(index) && value[19] == sideband && value[20] == 1'b0,
        $sformatf("SOLVER_STATUS %08x: first refused point %0d sideband %0d pol %0d, expected %0d sideband %0d pol 0",
                  value, value[18:12], value[19], value[20], index, sideband));
endtask

// A refused sweep leaves the bank state alone, the integrations keep the old
// set, and the next good sweep swaps to the next solver ID in sequence
task automatic refused_then_good(input logic [31:0] state, input logic [31:0] ids, input int done);
  logic [15:0] old_set;
  int          set_id;
  expect_read(COEF_BANK_STATE, state, 32'h0000_0303);
  expect_read(COEF_SET_IDS, ids);
  expect_counts(done, 0);
  active_set(old_set);
  event_line($sformatf("expect set %0d 3", old_set));
  wait_closed(3);
  active_set(old_set);
  check(old_set == (state[0] ? ids[31:16] : ids[15:0]), $sformatf("set %04x active after a refused sweep", old_set));

  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  cal_wait_idle(500);
  check(set_id == 16'h8001, $sformatf("first solver set carries ID %04x, expected 8001", set_id));
  expect_read(COEF_SOLVER_STATUS, 32'h1000_0000, 32'h333F_FFFF);
  expect_counts(done + 1, 0);
  event_line($sformatf("expect set %0d 2", set_id));
  wait_clean(2);
endtask

// A table entry one bin above its tone: USB point 1 names bin 25 while its
// word puts the tone in bin 24, so both polarizations see the peak off bin
task automatic scenario_cal_wrong_bin();
  logic [31:0] state;
  logic [31:0] ids;
  logic [31:0] wrong;
  event_line("expect matched 4");
  cal_bring_up();
  cal_configure();
  expect_read(COEF_MIN_POWER, 32'd8);
  host.read(COEF_BANK_STATE, state);
  host.read(COEF_SET_IDS, ids);

  wrong = cal_entry_data[1] + 32'h0001_0000;
  host.write(CAL_TABLE_ADDRESS, cal_entry_address[1]);
  host.write(CAL_TABLE_DATA, wrong);
  event_line($sformatf("table_entry %02x %08x", cal_entry_address[1], wrong));
  cal_tone_on();
  cal_start(0);
  cal_wait_idle(500);
  expect_refused(2'b10, 2'b11, 1, 1'b0, 2);
  refused_then_good_prepare();
  refused_then_good(state, ids, 1);
endtask

// Restores the tone table before the good sweep
task automatic refused_then_good_prepare();
  host.write(CAL_TABLE_ADDRESS, cal_entry_address[1]);
  host.write(CAL_TABLE_DATA, cal_entry_data[1]);
  event_line($sformatf("table_entry %02x %08x", cal_entry_address[1], cal_entry_data[1]));
endtask

// The synthesizer loses lock after point 0 and regains it once the sweep
// has reached point 2, so point 1 is measured on noise
task automatic scenario_cal_lock_loss();
  logic [31:0] state;
  logic [31:0] ids;
  event_line("expect matched 4");
  cal_bring_up();
  cal_configure();
  host.read(COEF_BANK_STATE, state);
  host.read(COEF_SET_IDS, ids);

  cal_tone_on();
  cal_start(0);
  cal_wait_point(1'b0, 1);
  event_line("synthesizer_unlock");
  synthesizer.lose_lock();
  cal_wait_point(1'b0, 2);
  event_line("synthesizer_relock");
  synthesizer.regain_lock();
  cal_wait_idle(500);
  expect_refused(2'b01, 2'b01, 1, 1'b0, 2);
  refused_then_good(state, ids, 1);
endtask

`ifdef TB_NETLIST
task automatic scenario_cal_window_overlap();
  $fatal(1, "tb_top: cal_window_overlap forces a net of the RTL hierarchy, not of a netlist");
endtask
`else
// An accumulation while the solver reads a window. The hand-off never starts
// one, so the bench forces the correlators' accumulating net high for four
// dsp_clk cycles once the read engine has read the first bin of USB point 1's
// first window. The sums stay those of the point, so only the overlap can
// refuse the sweep, and the set in use must stay.
task automatic scenario_cal_window_overlap();
  logic [31:0] state;
  logic [31:0] ids;
  logic [31:0] value;
  event_line("expect matched 4");
  cal_bring_up();
  cal_configure();
  host.read(COEF_BANK_STATE, state);
  host.read(COEF_SET_IDS, ids);

  cal_tone_on();
  cal_start(0);
  do @(probe_point); while (dut.cal_point[11:0] != 12'h001 && dut.cal_point[11:0] != 12'h401);
  @(probe_window);
  @(posedge dut.dsp_clk iff dut.window_read_en != 2'b00);
  @(posedge dut.dsp_clk iff dut.u_window_reader.started);
  event_line("window_overlap accumulating forced for 4 dsp_clk cycles");
  force dut.accumulating = 2'b11;
  repeat (4) @(posedge dut.dsp_clk);
  release dut.accumulating;

  cal_wait_idle(500);
  refused_status(value);
  check((value & 32'h003F_FFFF) == 32'h0020_0000,
        $sformatf("SOLVER_STATUS %08x: expected bit 21 alone of bits 21 to 0 (no point refused)", value));
  refused_then_good(state, ids, 1);
endtask
`endif
