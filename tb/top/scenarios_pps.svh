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

task automatic dsp_reset_write();
  event_line("dsp_reset");
  event_line("disturb 0x200 DSP reset held across a PPS edge");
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
`endif
