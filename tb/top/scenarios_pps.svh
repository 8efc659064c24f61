// ============================================================================
// scenarios_pps.svh : tb_top PPS edge across a DSP reset release
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// DSP reset edges
// ----------------------------------------------------------------------------
real dsp_reset_rises [$];
real dsp_reset_falls [$];

`ifndef TB_NETLIST
always @(posedge dut.dsp_rst) dsp_reset_rises.push_back($realtime);
always @(negedge dut.dsp_rst) dsp_reset_falls.push_back($realtime);
`endif

function automatic real pps_edge_ns(input longint index);
  return index * SECOND_NS + pps_offset_ns;
endfunction

// ----------------------------------------------------------------------------
// Tick phase
// ----------------------------------------------------------------------------
// Ticks of a SECONDS read less the dsp_clk cycles from the last PPS edge to
// the request. Each request leaves on the 1 us grid of the PPS, a whole
// number of periods of every bench clock, so it reaches dsp_clk with the same
// latency each time and two figures differ only when the tick phase has moved.
task automatic tick_phase(output int phase);
  logic [31:0] value;
  logic [31:0] ticks;
  longint      index;
  real         sent;

  #($ceil(($realtime - pps_offset_ns) / 1000.0) * 1000.0 + pps_offset_ns - $realtime);
  sent  = $realtime;
  index = longint'($floor((sent - pps_offset_ns) / SECOND_NS));
  host.read(TIM_SECONDS, value);
  host.read(TIM_TICKS, ticks);

  phase = (int'(ticks) - int'($rtoi((sent - pps_edge_ns(index)) / 8.0))) % TICKS_PER_SECOND;
  if (phase > TICKS_PER_SECOND / 2)   phase -= TICKS_PER_SECOND;
  if (phase < -TICKS_PER_SECOND / 2)  phase += TICKS_PER_SECOND;
  event_line($sformatf("tick phase %0d cycles (ticks %0d, request %0.0f ns after PPS %0d)", phase, ticks,
                       sent - pps_edge_ns(index), index));
endtask

// ----------------------------------------------------------------------------
// DSP reset held across a PPS edge
// ----------------------------------------------------------------------------
// A first DSP reset 30 us ahead ends the readout in progress, so the link is
// idle and the register responses that time the pair come back at once.
// Then two RESETS writes of bit 4 back to back, the first `lead` ns before
// PPS edge `index`. The first ends before the edge. The second has no
// readout left to wait for, so it lasts its 1.3 to 1.6 us and is held across
// the edge. The case is made when a reset asserted before the edge is
// released inside the 1 us high time, five cycles clear of the edge and ten
// of its end, since the reset copies and the synchronizer follow the release
// by a few cycles.
localparam real CLEAR_LEAD_NS = 30_000.0;

task automatic dsp_reset_write(input string name = "DSP reset held across a PPS edge");
  event_line("dsp_reset");
  event_line({"disturb 0x200 ", name});
  host.write(SYS_RESETS, 32'h10);
endtask

task automatic reset_across_pps(input longint index, input real lead, output bit made, output real released);
  real   edge_ns;
  real   asserted;
  string outcome;

`ifdef TB_NETLIST
  $fatal(1, "tb_top: the DSP reset probe needs the RTL hierarchy, not a netlist");
`else
  edge_ns = pps_edge_ns(index);
  #(edge_ns - CLEAR_LEAD_NS - $realtime);
  dsp_reset_write();
  #(edge_ns - lead - $realtime);
  dsp_reset_write();
  dsp_reset_write();
  while ($realtime < edge_ns + 5000.0 || dut.dsp_rst) #100.0;

  asserted = -1.0;
  released = -1.0;
  foreach (dsp_reset_rises[rise]) if (dsp_reset_rises[rise] < edge_ns) asserted = dsp_reset_rises[rise];
  foreach (dsp_reset_falls[fall])
    if (asserted >= 0.0 && released < 0.0 && dsp_reset_falls[fall] > asserted) released = dsp_reset_falls[fall];
  made = asserted >= 0.0 && released >= edge_ns + 40.0 && released <= edge_ns + 920.0;
  outcome = made ? "made" : "not made";
  event_line($sformatf("DSP reset asserted %0.0f ns before PPS %0d and released %0.0f ns after it: case %s",
                       edge_ns - asserted, index, released - edge_ns, outcome));

  // the last release of the attempt steers the next one
  foreach (dsp_reset_falls[fall]) if (dsp_reset_falls[fall] > edge_ns - lead) released = dsp_reset_falls[fall];
`endif
endtask

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
// Spectrometer Specification, sections 3.4 and 4.3: a PPS that is already
// high when a DSP reset ends is no edge. The tick phase and the mod-25
// counter wait for the next rising edge, every later edge is on time and the
// stamps follow the marker as before the reset.
task automatic scenario_pps_at_reset_release();
  int          phase_before;
  int          phase_after;
  longint      phasing;
  bit          made;
  real         released;
  real         lead;
  logic [31:0] value;

  wait_device();
  setup_stream();
  set_frames(ci_frames);
  wait_placed(4'hF);
  event_line("quiet 0x05FF");
  tick_phase(phase_before);

  // up to three attempts, each steered by the release of the one before
  lead = 4750.0;
  made = 1'b0;
  for (int attempt = 0; attempt < 3 && !made; attempt++) begin
    phasing = pps_last + 1;
    if (pps_edge_ns(phasing) - CLEAR_LEAD_NS < $realtime + 2000.0) phasing++;
    reset_across_pps(phasing, lead, made, released);
    if (!made && released > 0.0) lead += released - pps_edge_ns(phasing) - 480.0;
  end
  check(made, "case not made: no DSP reset was released inside the PPS high time after an edge that came during it");
  if (!made) return;

  // nothing has started before the next edge
  read_answered(TIM_STATUS, 100, "DSP reset", value);
  check(!value[1], $sformatf("TIMING_STATUS %08x: tick phase set by the PPS that was high at the release", value));
  read_answered(ADC_PLACEMENT_STATUS, 100, "DSP reset", value);
  check(!value[9], $sformatf("PLACEMENT_STATUS %08x: mod-25 counter started by the PPS high at the release",
                             value));
  check($realtime < pps_edge_ns(phasing + 1), "status after the release read only after the next PPS edge");
  phasing++;
  event_line($sformatf("phasing PPS %0d", phasing));

  wait_placed(4'hF);
  host.read(TIM_STATUS, value);
  check(value[1], $sformatf("TIMING_STATUS %08x: tick phase not set by PPS %0d", value, phasing));
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(2);

  // the tick phase of the power-up reset, to the crossing's cycle
  tick_phase(phase_after);
  check(phase_after - phase_before inside {[-1:1]},
        $sformatf("tick phase moved by %0d cycles across the DSP reset", phase_after - phase_before));

  // PPS checks of every edge from the phasing one on, read in mid-second
  @(posedge pps_in);
  #(SECOND_NS / 4);
  host.read(TIM_PPS_COUNTS, value);
  check(value == 32'(pps_last - phasing + 1),
        $sformatf("PPS_COUNTS %08x, expected %0d edges on time and none missing, early or late", value,
                  pps_last - phasing + 1));
  read_answered(ADC_PLACEMENT_STATUS, 100, "DSP reset", value);
  check(value[9] && !value[10] && !value[11],
        $sformatf("PLACEMENT_STATUS %08x, expected the counter running from a PPS edge with no edge off its phase",
                  value));
  host.read(TIM_STICKY, value);
  check(value[6:5] == 2'b00, $sformatf("STICKY_FLAGS %08x: PPS flags 5 or 6 raised", value));
endtask

// ----------------------------------------------------------------------------
// Release and detection probes
// ----------------------------------------------------------------------------
// The release is taken where it resets the PPS edge detector, at the top
// level's own reset copy (dsp_rst_local[DSP_TOP]), and the detection where
// the time base sees the edge.
real top_reset_falls        [$];
real dsp_reset_commands     [$];
real dsp_hold_falls         [$];
real pps_detections         [$];
bit  pps_detection_phasing  [$];
int  pps_detection_ticks    [$];

`ifndef TB_NETLIST
always @(negedge dut.dsp_rst_local[0]) top_reset_falls.push_back($realtime);
always @(posedge dut.reset_command[system_pkg::DOMAIN_DSP]) dsp_reset_commands.push_back($realtime);
always @(negedge dut.u_resets.hold[system_pkg::DOMAIN_DSP]) dsp_hold_falls.push_back($realtime);

always @(posedge dut.u_sequencer.u_time.pps_edge) begin
  pps_detections.push_back($realtime);
  pps_detection_phasing.push_back(!dut.u_sequencer.u_time.phased);
  pps_detection_ticks.push_back(int'(dut.u_sequencer.u_time.tick_count));
end
`endif

real dsp_phase_ns = 0.0;

task automatic wait_until_ns(input real time_ns);
  if (time_ns > $realtime) #(time_ns - $realtime);
endtask

task automatic measure_dsp_phase();
`ifdef TB_NETLIST
  $fatal(1, "tb_top: the dsp_clk probe needs the RTL hierarchy, not a netlist");
`else
  @(posedge dut.dsp_clk);
  dsp_phase_ns = $realtime - 8.0 * $floor($realtime / 8.0);
  event_line($sformatf("dsp_clk rising edges at %0.3f ns modulo 8 ns", dsp_phase_ns));
`endif
endtask

function automatic real dsp_edge_after(input real time_ns);
  return dsp_phase_ns + 8.0 * ($floor((time_ns - dsp_phase_ns) / 8.0) + 1.0);
endfunction

// PPS offset in the second that puts the edge `position` ns after a dsp_clk
// edge, within 4 ns of the board's 3 ns
function automatic real pps_offset_for(input real position);
  real offset;
  offset = dsp_phase_ns + position;
  return offset - 8.0 * $floor((offset + 1.0) / 8.0);
endfunction

// First detection after `after_ns`, counted in cycles from the first dsp_clk
// edge after the pin edge at `edge_ns`, and the tick of its cycle
task automatic pps_detection(input real edge_ns, input real after_ns, output real at, output int cycles,
                             output bit phasing, output int tick);
  at      = -1.0;
  cycles  = -1;
  phasing = 1'b0;
  tick    = -1;
  foreach (pps_detections[index])
    if (at < 0.0 && pps_detections[index] > after_ns) begin
      at      = pps_detections[index];
      phasing = pps_detection_phasing[index];
      tick    = pps_detection_ticks[index];
    end
  if (at < 0.0) return;
  cycles = int'((at - dsp_edge_after(edge_ns)) / 8.0);
  if (tick > TICKS_PER_SECOND / 2) tick -= TICKS_PER_SECOND;
endtask

// ----------------------------------------------------------------------------
// DSP reset released next to a PPS edge
// ----------------------------------------------------------------------------
// A commanded DSP reset ends at a time set by the ticks of its stretch
// counter, 320 ns apart in ctrl_clk, and by the readout's hold for its reset
// records, and both stand still against dsp_clk and the PPS while the
// oscillator is exact. To bring a release to a chosen dsp_clk edge the
// oscillator runs 0.5 % fast or slow until the ticks have moved there, and
// the command is sent at the same place between two ticks every time. PLL B
// does not follow, as the model's outputs run free once locked, and 0.5 % is
// inside its lock range.
localparam real STRETCH_TICK_NS = 320.0;
localparam real CTRL_CYCLE_NS   = 20.0;
localparam real STEER_PPM       = 5000.0;

// Cycles from the first dsp_clk edge after the hold falls to the release.
// Five synchronizer stages and the local copy take six, and the records hold
// can add more, so an attempt that misses measures it for the next.
int  release_cycles  = 5;
real command_latency = 0.0;
real command_trim    = 0.0;

function automatic real stretch_error(input real tick_at, input real wanted);
  real error;
  error = tick_at + CTRL_CYCLE_NS - wanted;
  return error - STRETCH_TICK_NS * $floor(error / STRETCH_TICK_NS + 0.5);
endfunction

// Moves the stretch ticks until the hold can fall within 1 ns of `wanted`
task automatic steer_stretch(input real wanted);
`ifdef TB_NETLIST
  $fatal(1, "tb_top: the reset stretch probe needs the RTL hierarchy, not a netlist");
`else
  real error;
  real start;
  start = $realtime;
  @(negedge dut.u_resets.tick);
  error = stretch_error($realtime, wanted);
  if (error > 1.0 || error < -1.0) osc_ppm = error > 0.0 ? -STEER_PPM : STEER_PPM;
  while (error > 1.0 || error < -1.0) begin
    @(negedge dut.u_resets.tick);
    error = stretch_error($realtime, wanted);
  end
  osc_ppm = 0.0;
  event_line($sformatf("reset stretch ticks moved in %0.1f us, hold release %0.2f ns from the wanted time",
                       ($realtime - start) / 1000.0, error));
`endif
endtask

// A clear reset 30 us ahead, which also times the command path, then the
// reset whose hold falls at `wanted`, its command half a tick step ahead of
// the fifth tick before that. The case is made when the release comes
// exactly `position` ns before PPS edge `phasing`.
task automatic release_before_pps(input longint phasing, input real position, input real wanted,
                                  output bit made, output real released);
`ifdef TB_NETLIST
  $fatal(1, "tb_top: the DSP reset probe needs the RTL hierarchy, not a netlist");
`else
  real   edge_ns;
  real   sent;
  real   command;
  real   hold;
  int    cycle;
  int    taken;
  string outcome;

  edge_ns = pps_edge_ns(phasing);
  wait_until_ns(edge_ns - CLEAR_LEAD_NS);
  sent = $realtime;
  dsp_reset_write("DSP reset ahead of a release next to a PPS edge");
  command_latency = dsp_reset_commands[$] - sent;

  wait_until_ns(wanted - CTRL_CYCLE_NS - 4.5 * STRETCH_TICK_NS - command_latency - command_trim);
  dsp_reset_write("DSP reset released next to a PPS edge");
  command = dsp_reset_commands[$];
  while ($realtime < edge_ns + 1000.0 || dut.dsp_rst_local[0]) #100.0;

  released = -1.0;
  hold     = -1.0;
  foreach (top_reset_falls[fall])
    if (released < 0.0 && top_reset_falls[fall] > command) released = top_reset_falls[fall];
  foreach (dsp_hold_falls[fall])
    if (hold < 0.0 && dsp_hold_falls[fall] > command) hold = dsp_hold_falls[fall];
  made  = released > 0.0 && edge_ns - released > position - 0.01 && edge_ns - released < position + 0.01;
  cycle = int'($floor((edge_ns - released) / 8.0));
  taken = int'((released - dsp_edge_after(hold)) / 8.0);
  outcome = made ? "made" : "not made";
  event_line({$sformatf("DSP reset released %0.3f ns before PPS %0d, in dsp_clk cycle %0d after the release, ",
                        edge_ns - released, phasing, cycle + 1),
              $sformatf("%0d cycles after the hold fell: case %s", taken, outcome)});

  // the next attempt corrects what this one missed
  if (!made && released > 0.0 && hold > 0.0) begin
    release_cycles = taken;
    command_trim  += STRETCH_TICK_NS * $floor((hold - wanted) / STRETCH_TICK_NS + 0.5);
  end
`endif
endtask

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
// Spectrometer Specification, sections 3.4 and 4.3: the first PPS edge after
// a DSP reset sets the tick phase and starts the mod-25 counter, detected
// after the same fixed delay however soon after the release it comes. Edges
// 1, 4 and 7 ns into the first dsp_clk cycle after the release, and one 4 ns
// into the second, must each be detected as many cycles after the pin as an
// edge at the same place in normal running, make every later edge arrive at
// tick 0, and leave placement, PPS counts and stamps as in normal running.
localparam int PPS_PLACE_LIMIT_US = 50;

task automatic scenario_pps_after_reset_release();
  real         positions [4] = '{1.0, 4.0, 7.0, 12.0};
  longint      reference;
  longint      phasing;
  real         wanted;
  bit          made;
  real         released;
  real         edge_ns;
  real         at;
  int          cycles;
  int          normal_cycles;
  int          tick;
  int          reference_tick;
  int          phase_before;
  int          phase_after;
  bit          phasing_bit;
  logic [31:0] value;

  wait_device();
  setup_stream();
  set_frames(ci_frames);
  wait_placed(4'hF);
  event_line("quiet 0x05FF");
  measure_dsp_phase();

  @(posedge pps_in);
  pps_offset_ns = pps_offset_for(positions[0]);
  event_line($sformatf("PPS %0.3f ns into the second from PPS %0d", pps_offset_ns, pps_last + 1));

  foreach (positions[index]) begin
    made = 1'b0;
    for (int attempt = 0; attempt < 3 && !made; attempt++) begin
      if (attempt > 0) @(posedge pps_in);
      reference = pps_last + 1;
      phasing   = pps_last + 2;

      // an edge in normal running at the same place in its cycle
      wait_until_ns(pps_edge_ns(reference) + 1000.0);
      pps_detection(pps_edge_ns(reference), pps_edge_ns(reference), at, normal_cycles, phasing_bit,
                    reference_tick);
      check(at > 0.0 && !phasing_bit && reference_tick inside {[-1:1]},
            $sformatf("PPS %0d in normal running: detection at %0.3f ns, tick %0d, phasing %0d", reference, at,
                      reference_tick, phasing_bit));
      event_line($sformatf("PPS %0d in normal running detected %0d cycles after its first dsp_clk edge, tick %0d",
                           reference, normal_cycles, reference_tick));

      // the hold falls 4 ns ahead of the dsp_clk edge that starts the release
      wanted = pps_edge_ns(phasing) - positions[index] - 8.0 * release_cycles - 4.0;
      steer_stretch(wanted);
      tick_phase(phase_before);
      release_before_pps(phasing, positions[index], wanted, made, released);
    end
    check(made, $sformatf("case not made: no DSP reset released %0.3f ns before a PPS edge in three attempts",
                          positions[index]));
    if (!made) continue;
    edge_ns = pps_edge_ns(phasing);

    // the edge itself, as the phasing one, with the delay of normal running
    pps_detection(edge_ns, released, at, cycles, phasing_bit, tick);
    if (at < 0.0 || at > edge_ns + 1000.0)
      check(1'b0, $sformatf("PPS %0d, %0.3f ns after the DSP reset release, not detected within 1 us of the edge",
                            phasing, positions[index]));
    else
      check(phasing_bit && cycles == normal_cycles,
            {$sformatf("PPS %0d, %0.3f ns after the DSP reset release, detected %0d cycles after its first ",
                       phasing, positions[index], cycles),
             $sformatf("dsp_clk edge (phasing %0d), %0d in normal running", phasing_bit, normal_cycles)});

    read_answered(TIM_STATUS, 100, "DSP reset", value);
    check(value[1], $sformatf("TIMING_STATUS %08x %0.0f ns after PPS %0d: tick phase not set by the edge %0.3f ns %s",
                              value, $realtime - edge_ns, phasing, positions[index], "after the release"));
    read_answered(ADC_PLACEMENT_STATUS, 100, "DSP reset", value);
    check(value[9] && !value[10] && !value[11],
          $sformatf("PLACEMENT_STATUS %08x %0.0f ns after PPS %0d: mod-25 counter not started by the edge %0.3f ns %s",
                    value, $realtime - edge_ns, phasing, positions[index], "after the release"));
    wait_placed(4'hF, PPS_PLACE_LIMIT_US);
    event_line("quiet 0x05FF");
    event_line("expect matched 1");

    // the tick phase moves by the reference edge's tick only
    tick_phase(phase_after);
    check(phase_after == phase_before - reference_tick,
          $sformatf("tick phase %0d after PPS %0d, expected %0d from %0d before the reset, the reference at tick %0d",
                    phase_after, phasing, phase_before - reference_tick, phase_before, reference_tick));

    // the next edge at tick 0 and on time, the PPS moved for the next case
    @(posedge pps_in);
    if (index + 1 < 4) begin
      pps_offset_ns = pps_offset_for(positions[index + 1]);
      event_line($sformatf("PPS %0.3f ns into the second from PPS %0d", pps_offset_ns, pps_last + 1));
    end
    wait_until_ns(edge_ns + SECOND_NS + 1000.0);
    pps_detection(edge_ns + SECOND_NS, edge_ns + SECOND_NS, at, cycles, phasing_bit, tick);
    check(at > 0.0 && !phasing_bit && cycles == normal_cycles && tick == 0,
          $sformatf("PPS %0d after the phasing edge: detection at %0.3f ns, %0d cycles, tick %0d, phasing %0d",
                    phasing + 1, at, cycles, tick, phasing_bit));
    wait_until_ns(edge_ns + 1.25 * SECOND_NS);
    host.read(TIM_PPS_COUNTS, value);
    check(value == 32'd2, $sformatf("PPS_COUNTS %08x after PPS %0d, expected 2 on time and none missing, early or late",
                                    value, phasing + 1));
  end

  // seconds set, then every stamp and every edge since the last case
  set_time();
  event_line("quiet 0x07FF");
  wait_clean(2);
  @(posedge pps_in);
  #(SECOND_NS / 4);
  host.read(TIM_PPS_COUNTS, value);
  check(value == 32'(pps_last - phasing + 1),
        $sformatf("PPS_COUNTS %08x, expected %0d edges on time and none missing, early or late", value,
                  pps_last - phasing + 1));
  read_answered(ADC_PLACEMENT_STATUS, 100, "DSP reset", value);
  check(value[9] && !value[10] && !value[11],
        $sformatf("PLACEMENT_STATUS %08x, expected the counter running from a PPS edge with no edge off its phase",
                  value));
  host.read(TIM_STICKY, value);
  check(value[6:5] == 2'b00, $sformatf("STICKY_FLAGS %08x: PPS flags 5 or 6 raised", value));
endtask
`endif
