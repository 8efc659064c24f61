// ============================================================================
// scenarios_counts.svh : tb_top saturation and flag count scenarios
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Full-scale codes
// ----------------------------------------------------------------------------
// Every input plays +2047 once and -2048 once in each period of its own
// length, counted in stimulus samples from sample 0, so the checker's model
// plays the same codes. Set before the first sample leaves the ADC models.
task automatic saturate_input(input int adc, input int period);
  case (adc)
    0: begin
      g_adc[0].driver.saturate_high   = 0;
      g_adc[0].driver.saturate_low    = period / 2;
      g_adc[0].driver.saturate_period = period;
    end
    1: begin
      g_adc[1].driver.saturate_high   = 0;
      g_adc[1].driver.saturate_low    = period / 2;
      g_adc[1].driver.saturate_period = period;
    end
    2: begin
      g_adc[2].driver.saturate_high   = 0;
      g_adc[2].driver.saturate_low    = period / 2;
      g_adc[2].driver.saturate_period = period;
    end
    default: begin
      g_adc[3].driver.saturate_high   = 0;
      g_adc[3].driver.saturate_low    = period / 2;
      g_adc[3].driver.saturate_period = period;
    end
  endcase
  event_line($sformatf("saturate %0d %0d 0 %0d", adc, period, period / 2));
endtask

// Several codes a frame on input 0, about one an integration of N = 4 on
// input 3, so counts differ from one integration to the next
task automatic saturate_dense();
  saturate_input(0, 29);
  saturate_input(1, 61);
  saturate_input(2, 211);
  saturate_input(3, 1031);
endtask

// Sparse enough that the calibration tone stays far above the codes
task automatic saturate_sparse();
  saturate_input(0, 331);
  saturate_input(1, 401);
  saturate_input(2, 503);
  saturate_input(3, 613);
endtask

// Rates a thousand to one apart at full size, from about 8,200 codes an
// integration of 122 frames on input 0 to about 15 on input 3
task automatic saturate_rates();
  saturate_input(0, 61);
  saturate_input(1, 509);
  saturate_input(2, 4093);
  saturate_input(3, 32749);
endtask

// Every sample of one input at full scale for `count` stimulus samples, from
// two frames after the sample now at its pins
task automatic clip_input(input int adc, input longint count);
  longint first;
  case (adc)
    0: begin
      first = g_adc[0].driver.slot - g_adc[0].driver.skew + 4 * BINS;
      g_adc[0].driver.clip_last  = first + count - 1;
      g_adc[0].driver.clip_first = first;
    end
    1: begin
      first = g_adc[1].driver.slot - g_adc[1].driver.skew + 4 * BINS;
      g_adc[1].driver.clip_last  = first + count - 1;
      g_adc[1].driver.clip_first = first;
    end
    2: begin
      first = g_adc[2].driver.slot - g_adc[2].driver.skew + 4 * BINS;
      g_adc[2].driver.clip_last  = first + count - 1;
      g_adc[2].driver.clip_first = first;
    end
    default: begin
      first = g_adc[3].driver.slot - g_adc[3].driver.skew + 4 * BINS;
      g_adc[3].driver.clip_last  = first + count - 1;
      g_adc[3].driver.clip_first = first;
    end
  endcase
  event_line($sformatf("clip %0d %0d %0d", adc, first, first + count - 1));
endtask

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
// The basic flow with full-scale codes on every input, and input 2 clipped
// for two integrations and two frames, which hold one whole integration
// wherever the boundaries fall. make release-rate runs it at full size.
task automatic scenario_counts_saturated();
  event_line("expect matched 5");
  saturate_rates();
  bring_up(ci_frames);
  wait_closed(1);
  clip_input(2, longint'(2 * ci_frames + 2) * 2 * BINS);
  wait_closed(1);
  basic_swaps();
endtask

// Flags raised in part of an integration: an input relocked by command, a
// short dropout, a missing PPS
task automatic scenario_counts();
  longint next;
  event_line("expect matched 3");
  saturate_dense();
  bring_up(ci_frames);
  wait_closed(1);

  relock_inputs(4'b0010, 1'b0, "relock of input 1 by command");
  event_line("quiet 0x07FF");
  wait_closed(1);

  event_line("disturb 0x408 dropout of 10 DCO periods on input 3");
  dropout(3, 10);
  #5000.0;
  wait_placed(4'b1000);
  event_line("quiet 0x07FF");
  wait_closed(1);

  next = pps_last + 1;
  pps_skip.push_back(next);
  event_line($sformatf("disturb 0x020 PPS %0d missing", next));
  #((next + 1 - $realtime / SECOND_NS) * SECOND_NS + 5000.0);
  event_line("quiet 0x07FF");
  wait_clean(2);
endtask

// A short sweep: flag 7 on the sweep's frames and their settling
task automatic scenario_counts_cal();
  int set_id;
  event_line("expect matched 2");
  saturate_sparse();
  cal_bring_up();
  cal_configure();
  cal_tone_on();
  cal_start(0);
  cal_wait_swap(set_id);
  cal_wait_idle(500);
  event_line($sformatf("expect set %0d 1", set_id));
  wait_clean(1);
endtask

// ADC 2 loses its clock, and ADC 0 loses its own while ADC 2 is still away
task automatic scenario_counts_clock_loss();
  event_line("expect matched 3");
  saturate_dense();
  bring_up(ci_frames);
  wait_closed(1);
  event_line("disturb 0x404 ADC 2 clock lost for 30 us");
  dropout(2, 7500);
  #10000.0;
  event_line("disturb 0x401 ADC 0 clock lost for 12 us");
  dropout(0, 3000);
  #30000.0;
  wait_placed(4'b0101);
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask

`ifdef TB_NETLIST
task automatic scenario_counts_p3();
  $fatal(1, "tb_top: counts_p3 times its resets by the RTL hierarchy, not a netlist");
endtask
`else
// DSP reset in the first frame after a boundary (P3). The DSP reset follows
// the last reference edge by a fixed time, about 200 ns, measured again on
// every case. The reference edges lie 100 ns apart, so each case lands within
// 13 cycles before its target cycle.
real count_reset_time    = 0.0;
real count_ref_edge_time = 0.0;
real count_reset_latency = 201.0;

always @(posedge dut.u_sequencer.dsp_rst) count_reset_time = $realtime;
always @(posedge ref_10m) count_ref_edge_time = $realtime;

task automatic reset_in_first_frame(input int target_cycle, input bit last_case);
  real boundary;
  real wanted;
  real last_edge;
  real stop;
  int  cycle;

  wait_boundary();
  // rising edge of the next integration's first cycle
  boundary = $realtime - 4.0 + 8.0 * ci_frames * BINS;
  wanted   = boundary + 8.0 * target_cycle - count_reset_latency;
  // a reference stop can move the edges by half a period, so the grid is
  // taken from the last edge seen
  last_edge = count_ref_edge_time + $floor((wanted - count_ref_edge_time) / 100.0) * 100.0;
  stop      = last_edge + 1.0;
  check(stop > $realtime + 1000.0, $sformatf("reference stop at %0.1f ns is already past", stop));
  #(stop - $realtime);
  event_line("dsp_reset");
  event_line($sformatf("disturb 0x200 reference stopped for a reset near cycle %0d of an integration",
                       target_cycle));
  ref_on = 1'b0;
  #5000.0;
  count_reset_latency = count_reset_time - count_ref_edge_time;
  cycle = int'($floor((count_reset_time - boundary) / 8.0));
  event_line($sformatf("count_reset cycle %0d of the integration (target %0d), %0.1f ns after the last edge",
                       cycle, target_cycle, count_reset_latency));
  check(cycle >= 0 && cycle < BINS, $sformatf("DSP reset in cycle %0d after the boundary, outside its first frame",
                                              cycle));
  #25000.0;
  ref_on = 1'b1;
  wait_placed(4'hF);
  // the time stays unverified until the last case, which saves two seconds
  // of PPS a case and leaves flag 9 in the counts
  if (last_case) begin
    set_time();
    event_line("quiet 0x07FF");
    wait_clean(1);
  end else begin
    wait_closed(2);
  end
endtask

task automatic scenario_counts_p3();
  event_line("expect matched 3");
  event_line("expect aborted 3");
  saturate_dense();
  bring_up(ci_frames);
  wait_clean(1);
  // after the count words of the closing record, during them, and late in the frame
  reset_in_first_frame(36, 1'b0);
  reset_in_first_frame(14, 1'b0);
  reset_in_first_frame(62, 1'b1);
endtask
`endif

// Overrun at the shortest N (P4). Each readout is overrun by the integration
// two later, and the host stops reading for three integrations, while input
// 2 relocks, so the counts of neighbouring integrations differ.
task automatic scenario_counts_p4();
  event_line("expect matched 2");
  saturate_dense();
  bring_up(ci_frames);
  wait_closed(1);

  event_line("expect overrun 6");
  set_frames(N_MIN_FRAMES);
  #(12.0 * N_MIN_FRAMES * FRAME_NS);
  event_line("stall_begin");
  host.stall = 1'b1;
  #(3.0 * N_MIN_FRAMES * FRAME_NS);
  host.stall = 1'b0;
  event_line("stall_end");
  relock_inputs(4'b0100, 1'b0, "relock of input 2 by command during overruns");
  #(12.0 * N_MIN_FRAMES * FRAME_NS);
  set_frames(ci_frames);
  // the overrun headers still queued go out first
  do wait_closed(1); while (host.closing_kind != 1 || host.closing_frames != ci_frames);
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask
`endif
