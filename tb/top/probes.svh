// ============================================================================
// probes.svh : tb_top traces of internal streams
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Calibration path, written to the capture in calibration scenarios
// ----------------------------------------------------------------------------
// Every frame at the aligner output with its tag and the tone flag seen in
// any of its cycles, the solver's window input and coefficient write port,
// its point messages, releases, grant and bank-ready, and the bank each
// combiner reads. Sampled on the falling edge, where every register of the
// rising edge has settled.
int     frame_count = 0;
bit     frame_open  = 1'b0;
real    frame_time;
longint frame_sequence;
bit     frame_first;
bit     frame_cal_acc;
bit     frame_cal_first;
bit     frame_tone;

task automatic frame_record(input bit cut);
  $fdisplay(host.capture, "F %0.3f %0d %0d %0d %0d %0d %0d %0d", frame_time, frame_count, frame_sequence,
            frame_first, frame_cal_acc, frame_cal_first, frame_tone, cut);
endtask

// Frames count only once the DSP domain has been in reset, because before
// it the aligner's strobes hold their random initial values.
bit frame_reset_seen = 1'b0;

always @(negedge dut.dsp_clk) if (cal_mode && host.capture != 0) begin
  if (dut.dsp_rst) begin
    if (frame_open) frame_record(1'b1);
    frame_open       = 1'b0;
    frame_reset_seen = 1'b1;
  end else if (frame_reset_seen) begin
    if (dut.in_sof) begin
      if (frame_open) frame_record(1'b0);
      frame_open      = 1'b1;
      frame_count++;
      frame_time      = $realtime;
      frame_sequence  = longint'(dut.u_sequencer.current_sequence);
      frame_first     = dut.in_tag.first;
      frame_cal_acc   = dut.in_tag.cal_acc;
      frame_cal_first = dut.in_tag.cal_first;
      frame_tone      = 1'b0;
      if (dut.in_tag.cal_first) begin
        probe_cal_first_time = $realtime;
        -> probe_cal_first;
      end
    end
    if (dut.u_sequencer.tone_active) frame_tone = 1'b1;
  end
end

always @(posedge dut.dsp_rst) if (cal_mode && host.capture != 0)
  $fdisplay(host.capture, "RS %0.3f dsp", $realtime);

always @(posedge dut.solver_rst) if (cal_mode && host.capture != 0) begin
  $fdisplay(host.capture, "RS %0.3f solver", $realtime);
  probe_solver_reset_time = $realtime;
end

logic [1:0] reading_seen  = 2'b00;
logic [1:0] reading_valid_seen = 2'b00;

always @(negedge dut.dsp_clk) if (cal_mode && host.capture != 0) begin
  if (dut.reading_bank != reading_seen || dut.reading_valid != reading_valid_seen)
    $fdisplay(host.capture, "RB %0.3f %b %b", $realtime, dut.reading_bank, dut.reading_valid);
  reading_seen       = dut.reading_bank;
  reading_valid_seen = dut.reading_valid;
end

bit grant_seen = 1'b0;
bit done_seen  = 1'b0;

always @(negedge dut.solver_clk) if (cal_mode && host.capture != 0) begin
  if (dut.cal_point_strobe) begin
    $fdisplay(host.capture, "PM %0.3f %03x", $realtime, dut.cal_point);
    probe_point_time = $realtime;
    -> probe_point;
  end
  if (dut.cal_release && dut.cal_release_accept)
    $fdisplay(host.capture, "PR %0.3f %03x", $realtime, dut.cal_release_point);
  if (dut.window_request && dut.window_ready) begin
    $fdisplay(host.capture, "WR %0.3f %0d %0d", $realtime, dut.window_polarization, dut.window_start_bin);
    probe_window_time = $realtime;
    -> probe_window;
  end
  if (dut.window_pop)
    $fdisplay(host.capture, "WD %0.3f %0d %014x", $realtime, dut.window_spectrum, dut.window_data);
  if (dut.solver_write_valid && dut.solver_write_ready) begin
    $fdisplay(host.capture, "K %0.3f %0d %0d %0d %09x", $realtime, dut.solver_write_combiner,
              dut.solver_write_sideband, dut.solver_write_bin, dut.solver_write_data);
    -> probe_write;
  end
  if (dut.solver_grant != grant_seen)
    $fdisplay(host.capture, "G %0.3f %0d %0d", $realtime, dut.solver_grant, dut.u_bank_manager.solver_grant_bank);
  grant_seen = dut.solver_grant;
  if (dut.solver_done && !done_seen)
    event_line($sformatf("bank_ready %0d %0.3f", dut.solver_set_id, $realtime));
  done_seen = dut.solver_done;
end
`endif

`ifdef TB_PROBE
// ----------------------------------------------------------------------------
// Diagnostic traces, built only with +define+TB_PROBE
// ----------------------------------------------------------------------------
// Writes the aligner output, FFT output and combiner output of the DSP domain
// to probe.txt for comparison with the model.
int probe_file = 0;
int probe_frames = 0;

initial probe_file = $fopen("probe.txt", "w");

always @(posedge dut.dsp_clk) begin
  if (dut.in_sof) probe_frames <= probe_frames + 1;
  if (probe_frames >= 2000 && probe_frames < 2006) begin
    $fdisplay(probe_file, "A %0d %0d %b %03x %03x %03x %03x %03x %03x %03x %03x %b", dut.in_tag.frame, dut.in_sof,
              dut.sample_valid, dut.sample_even[0], dut.sample_odd[0], dut.sample_even[1], dut.sample_odd[1],
              dut.sample_even[2], dut.sample_odd[2], dut.sample_even[3], dut.sample_odd[3], dut.sample_phase);
    if (dut.fft_valid[0])
      $fdisplay(probe_file, "F %0d %0d %04x %04x %04x %04x %04x %04x %04x %04x", dut.fft_tag[0].frame, dut.fft_tag[0].bin,
                dut.fft_re[0], dut.fft_im[0], dut.fft_re[1], dut.fft_im[1], dut.fft_re[2], dut.fft_im[2],
                dut.fft_re[3], dut.fft_im[3]);
  end
  if (probe_frames >= 1500 && probe_frames < 1800) begin
    if (dut.combined_valid[0])
      $fdisplay(probe_file, "C %0d %0d %0d %0d %0d %04x %04x %04x %04x %04x %04x %04x %04x %0d", dut.combined_tag[0].frame,
                dut.combined_tag[0].bin, dut.combined_tag[0].coef_bank, dut.combined_tag[0].first,
                dut.combined_tag[0].last, dut.usb_re[0], dut.usb_im[0], dut.usb_re[1],
                dut.usb_im[1], dut.lsb_re[0], dut.lsb_im[0], dut.lsb_re[1], dut.lsb_im[1], dut.combined_valid[1]);
  end
end
`endif
