// ============================================================================
// adc_driver.sv : LVDS ADC model, six lanes and marker
// ============================================================================

`timescale 1ns / 1ps

// Sample slot n starts at n x 4 ns plus the clock phase. The DCO rises 1 ns
// into the slot and falls 1 ns before its end, so each edge sits in the middle
// of its bit. Slot n carries stimulus sample n - skew, so a positive skew
// delays this ADC's data against the marker, as a longer trace would. The
// marker is the 10 MHz reference divided by two, with its rising edges at
// m x 200 ns plus marker_ps, independent of the ADC clock phase.
module adc_driver #(
  parameter int INDEX         = 0,
  parameter int SAMPLE_LIMIT  = 1 << 21,
  parameter int SEGMENT_LIMIT = 1 << 20
) (
  output logic       dco,
  output logic [5:0] data,
  output logic       mark
);

  // --------------------------------------------------------------------------
  // Settings, changed by the scenario through the tasks below
  // --------------------------------------------------------------------------
  int     skew          = 0;
  real    phase_ps      = 0.0;
  real    drift_ps      = 0.0;
  real    drift_rate    = 0.0;
  real    drift_limit   = 0.0;
  real    marker_ps     = 1000.0;
  bit     marker_on     = 1'b1;
  longint gap_first     = -1;
  longint gap_last      = -1;
  longint slot          = 0;
  int     length        = 0;

  // Full-scale codes every `saturate_period` stimulus samples, +2047 at one
  // residue and -2048 at another; a period of zero leaves the stimulus alone
  int     saturate_period = 0;
  int     saturate_high   = 0;
  int     saturate_low    = 0;

  // Every sample from clip_first to clip_last at full scale, the stimulus
  // sign kept, as an overdriven input clips
  longint clip_first = -1;
  longint clip_last  = -2;

  logic [11:0] samples [SAMPLE_LIMIT];

  // Looping segments, switched at a stimulus sample index
  bit          segment_mode   = 1'b0;
  int          segment_offset = 0;
  int          segment_length = 0;
  longint      switch_index  [$];
  int          switch_offset [$];
  int          switch_length [$];
  logic [11:0] segment_samples [SEGMENT_LIMIT];

  initial begin
    dco  = 1'b0;
    data = 6'd0;
    mark = 1'b0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, samples, 0, count - 1);
    length = count;
  endtask

  task automatic load_segments(input string path, input int count, input int first_length);
    $readmemh(path, segment_samples, 0, count - 1);
    segment_mode   = 1'b1;
    segment_offset = 0;
    segment_length = first_length;
    length         = count;
  endtask

  // Samples from `index` on come from the segment at `offset`
  task automatic switch_segment(input longint index, input int offset, input int count);
    switch_index.push_back(index);
    switch_offset.push_back(offset);
    switch_length.push_back(count);
  endtask

  function automatic logic [11:0] sample_at(input longint index);
    longint      residue;
    logic [11:0] value;
    if (index >= clip_first && index <= clip_last) begin
      value = stimulus_at(index);
      return value[11] ? 12'h800 : 12'h7FF;
    end
    if (saturate_period > 0) begin
      residue = index % saturate_period;
      if (residue < 0) residue += saturate_period;
      if (residue == saturate_high) return 12'h7FF;
      if (residue == saturate_low) return 12'h800;
    end
    return stimulus_at(index);
  endfunction

  function automatic logic [11:0] stimulus_at(input longint index);
    longint wrapped;
    if (segment_mode) begin
      while (switch_index.size() > 0 && index >= switch_index[0]) begin
        void'(switch_index.pop_front());
        segment_offset = switch_offset.pop_front();
        segment_length = switch_length.pop_front();
      end
      wrapped = index % segment_length;
      if (wrapped < 0) wrapped += segment_length;
      return segment_samples[segment_offset + int'(wrapped)];
    end
    wrapped = index % length;
    if (wrapped < 0) wrapped += length;
    return samples[wrapped];
  endfunction

  // Missing DCO periods, counted from the next slot
  task automatic dropout(input longint periods);
    gap_first = slot + 1;
    gap_last  = slot + periods;
  endtask

  // Missing DCO periods from a given slot on
  task automatic dropout_at(input longint first, input longint periods);
    gap_first = first;
    gap_last  = first + periods - 1;
  endtask

  function automatic bit in_gap(input longint index);
    return index >= gap_first && index <= gap_last;
  endfunction

  // Sub-sample drift as a triangle wave of the given amplitude
  task automatic drift(input real rate_ps_per_us, input real limit_ps);
    drift_rate  = rate_ps_per_us;
    drift_limit = limit_ps;
  endtask

  // --------------------------------------------------------------------------
  // Clock and data lanes
  // --------------------------------------------------------------------------
  initial begin : lanes
    real        start_ns;
    real        now_ns;
    logic [11:0] value;

    wait (length > 0);
    slot = longint'($realtime / 4.0) + 2;
    forever begin
      start_ns = slot * 4.0 + (phase_ps + drift_ps) / 1000.0;
      now_ns   = $realtime;
      if (start_ns > now_ns) #(start_ns - now_ns);

      if (!in_gap(slot)) begin
        value = sample_at(slot - skew);
        for (int lane = 0; lane < 6; lane++) data[lane] = value[2 * lane];
        #1.0 dco = 1'b1;
        #1.0;
        for (int lane = 0; lane < 6; lane++) data[lane] = value[2 * lane + 1];
        #1.0 dco = 1'b0;
      end

      // drift step per slot
      if (drift_rate != 0.0) begin
        drift_ps += drift_rate * 0.004;
        if (drift_ps > drift_limit || drift_ps < -drift_limit) begin
          drift_rate = -drift_rate;
          drift_ps  += 2.0 * drift_rate * 0.004;
        end
      end
      slot++;
    end
  end

  // --------------------------------------------------------------------------
  // Marker
  // --------------------------------------------------------------------------
  initial begin : marker
    longint period;
    real    edge_ns;
    real    now_ns;

    period = 1;
    forever begin
      edge_ns = period * 200.0 + marker_ps / 1000.0;
      now_ns  = $realtime;
      if (edge_ns > now_ns) #(edge_ns - now_ns);
      mark = marker_on;
      #100.0 mark = 1'b0;
      period++;
    end
  end

endmodule
