// ============================================================================
// probes_counts.svh : tb_top frame records for the count fields
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Frames at the aligner output
// ----------------------------------------------------------------------------
// One Q record a frame of the sequencer, from its first cycle to its last:
// the sequence number and integration state at the first cycle, the valid
// full-scale samples of each input counted here from the sample codes, and
// the frame's flag vector. Bits 0 to 3 come from the valid bits; bits 4 to 10
// are the sequencer's per-cycle flags, OR-ed over the frame. A frame cut by a
// DSP reset leaves no record, and the reset leaves a QR record. Sampled on
// the falling edge, like the calibration probes.
bit          count_frame_open = 1'b0;
real         count_frame_time;
longint      count_frame_sequence;
bit          count_frame_inside;
bit          count_frame_first;
int          count_saturated [4];
logic [10:0] count_vector;

function automatic int full_scale(input logic [11:0] code);
  return int'(code == 12'h7FF || code == 12'h800);
endfunction

initial begin
  wait (host.capture != 0);
  event_line("count_probe frames");
end

always @(negedge dut.dsp_clk) if (host.capture != 0) begin
  if (dut.u_sequencer.dsp_rst) begin
    count_frame_open = 1'b0;
  end else begin
    if (dut.u_sequencer.frame_start) begin
      count_frame_open     = 1'b1;
      count_frame_time     = $realtime;
      count_frame_sequence = longint'(dut.u_sequencer.current_sequence);
      count_frame_inside   = dut.u_sequencer.integrating;
      count_frame_first    = dut.in_tag.first;
      count_vector         = '0;
      foreach (count_saturated[i]) count_saturated[i] = 0;
    end

    if (count_frame_open) begin
      for (int i = 0; i < 4; i++)
        if (dut.sample_valid[i])
          count_saturated[i] += full_scale(dut.sample_even[i]) + full_scale(dut.sample_odd[i]);
        else
          count_vector[i] = 1'b1;
      count_vector[10:4] |= dut.u_sequencer.u_integration.cycle_flags[10:4];
    end

    if (count_frame_open && dut.u_sequencer.frame_end) begin
      $fdisplay(host.capture, "Q %0.3f %0d %0d %0d %0d %0d %0d %0d %03x", count_frame_time, count_frame_sequence,
                count_frame_inside, count_frame_first, count_saturated[0], count_saturated[1], count_saturated[2],
                count_saturated[3], count_vector);
      count_frame_open = 1'b0;
    end
  end
end

always @(posedge dut.u_sequencer.dsp_rst) if (host.capture != 0)
  $fdisplay(host.capture, "QR %0.3f", $realtime);
`endif
