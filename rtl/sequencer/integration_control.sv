// ============================================================================
// integration_control.sv : integration boundaries, time stamps and flags
// ============================================================================

module integration_control
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS        = 10,
  parameter int N_MIN_FRAMES     = 122,
  parameter int N_MAX_FRAMES     = 1_220_703,
  parameter int TICKS_PER_SECOND = 125_000_000,
  localparam int N_W             = $clog2(N_MAX_FRAMES + 1)
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              frame_end,
  input  logic              frame_start,
  input  logic [INPUTS-1:0] sample_valid,
  input  logic [2*INPUTS-1:0] sample_saturated,

  input  logic [N_W-1:0]    n_request,

  input  logic              ref_unlocked,
  input  logic              pps_missing,
  input  logic              pps_off,
  input  logic              tone_active,
  input  logic              relock_outside,
  input  logic              time_unverified,
  input  logic              alignment_fault,

  input  logic [31:0]       seconds,
  input  logic [31:0]       seconds_next,
  input  logic [31:0]       ticks,
  input  logic [4:0]        tick_residue,
  input  logic [4:0]        sample_phase,
  input  logic [4:0]        placement_phase,
  input  logic signed [4:0] pps_offset,
  input  logic [15:0]       active_set_id,
  input  logic [31:0]       input_delays,

  output logic              next_first,
  output logic              next_last,
  output logic              next_acc_bank,
  output logic              boundary,

  output logic              integration_open,
  output logic [31:0]       open_sequence,
  output logic [31:0]       open_seconds,
  output logic [31:0]       open_ticks,
  output logic [15:0]       open_set_id,
  output logic [31:0]       open_delays,
  output logic              open_acc_bank,

  output logic              integration_close,
  output logic [31:0]       close_sequence,
  output logic [31:0]       close_frames,
  output logic [15:0]       close_flags,

  input  logic [8:0]        count_read_address,
  output logic [31:0]       count_read_data,
  output logic              count_read_valid,
  output logic              mirror_write,
  output logic [8:0]        mirror_address,
  output logic [31:0]       mirror_data,
  output logic              pass_busy,

  output logic              integrating,
  output logic [31:0]       current_sequence,
  output logic [31:0]       next_sequence
);

  if (N_MIN_FRAMES < 2 || N_MIN_FRAMES > N_MAX_FRAMES) begin : g_frames_check
    $error("N_MIN_FRAMES must lie in 2..N_MAX_FRAMES");
  end

  // Sequence number
  // Only power-up clears the next sequence number, so the readout can see
  // the integrations that a DSP reset cut off. A number is used up only by
  // an opening record that leaves, so a DSP reset between a boundary and
  // its opening record leaves the number to the next integration.
  // An opening record counts only after the first reset, because before it
  // the strobe holds its configuration value, which a simulation starts at
  // random.
  logic [31:0] sequence_next = '0;
  logic        reset_done    = 1'b0;

  always_ff @(posedge clk)
    if (rst) reset_done <= 1'b1;

  always_ff @(posedge clk)
    if (integration_open && reset_done) sequence_next <= sequence_next + 1'b1;

  assign next_sequence = sequence_next;

  // Frame position
  logic [N_W-1:0] current_frames;
  logic [N_W-1:0] frames_left;
  logic           left_is_one;
  logic           current_first;
  logic           current_last;

  assign next_first    = !integrating || current_last;
  assign next_last     = !next_first && left_is_one;
  assign next_acc_bank = next_first ? sequence_next[0] : current_sequence[0];
  assign boundary      = frame_end && next_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      integrating      <= 1'b0;
      current_first    <= 1'b0;
      current_last     <= 1'b0;
      current_sequence <= '0;
      current_frames   <= '0;
      frames_left      <= '0;
    end else if (frame_end) begin
      integrating   <= 1'b1;
      current_first <= next_first;
      current_last  <= next_last;
      if (next_first) begin
        current_sequence <= sequence_next;
        current_frames   <= n_request;
        frames_left      <= n_request - 1'b1;
      end else begin
        frames_left      <= frames_left - 1'b1;
      end
    end

  // frames_left changes only at a frame end, so the registered compare is
  // current long before the next one.
  always_ff @(posedge clk or posedge rst)
    if (rst) left_is_one <= 1'b0;
    else     left_is_one <= frames_left == N_W'(1);

  // Flags
  logic [INPUTS-1:0] valid_run;
  logic [15:0]       cycle_flags;
  logic [15:0]       frame_flags;
  logic [15:0]       flag_run;

  always_comb begin
    cycle_flags                       = '0;
    cycle_flags[FLAG_REF_UNLOCKED]    = ref_unlocked;
    cycle_flags[FLAG_PPS_MISSING]     = pps_missing;
    cycle_flags[FLAG_PPS_OFF]         = pps_off;
    cycle_flags[FLAG_TONE]            = tone_active;
    cycle_flags[FLAG_RELOCK_OUTSIDE]  = relock_outside;
    cycle_flags[FLAG_TIME_UNVERIFIED] = time_unverified;
    cycle_flags[FLAG_ALIGNMENT_LOST]  = alignment_fault;

    frame_flags = cycle_flags;
    frame_flags[FLAG_INPUT_INVALID +: INPUTS] = ~(valid_run & sample_valid);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)              valid_run <= '1;
    else if (frame_start) valid_run <= sample_valid;
    else                  valid_run <= valid_run & sample_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)             flag_run <= '0;
    else if (boundary)   flag_run <= '0;
    else if (frame_end)  flag_run <= flag_run | frame_flags;
    else                 flag_run <= flag_run | cycle_flags;

  // Counts
  logic counts_done;

  integration_counts #(
    .LOG2_BINS    (LOG2_BINS),
    .N_MAX_FRAMES (N_MAX_FRAMES)
  ) u_counts (
    .clk                (clk),
    .rst                (rst),
    .frame_end          (frame_end),
    .frame_start        (frame_start),
    .frame_counted      (integrating),
    .frame_first        (current_first),
    .frame_slot         (current_sequence[4:0]),
    .cycle_flags        (cycle_flags[10:0]),
    .frame_flags        (frame_flags[10:0]),
    .sample_saturated   (sample_saturated),
    .count_read_address (count_read_address),
    .count_read_data    (count_read_data),
    .count_read_valid   (count_read_valid),
    .mirror_write       (mirror_write),
    .mirror_address     (mirror_address),
    .mirror_data        (mirror_data),
    .pass_busy          (pass_busy),
    .counts_done        (counts_done)
  );

  // Records of a boundary
  // The closing record follows its last count word, and the opening record
  // follows the closing record. Record fields carry no reset, so a DSP reset
  // can only withhold a record, never change one at the readout.
  logic close_due;
  logic open_due;
  logic open_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_due         <= 1'b0;
      open_due          <= 1'b0;
      open_ready        <= 1'b0;
      integration_close <= 1'b0;
      integration_open  <= 1'b0;
    end else begin
      if (boundary) begin
        close_due <= integrating;
        open_due  <= 1'b1;
      end else if (counts_done) begin
        close_due <= 1'b0;
        open_due  <= 1'b0;
      end
      integration_close <= counts_done && close_due;
      open_ready        <= counts_done && open_due;
      integration_open  <= open_ready;
    end

  always_ff @(posedge clk)
    if (boundary) begin
      close_sequence <= current_sequence;
      close_frames   <= 32'(current_frames);
      close_flags    <= flag_run | frame_flags;
    end

  // Opening record
  // The stamp is the time of the frame's first sample at the ADC pins. The
  // ticks less the capture latency and the input delay give that time to
  // within a few cycles, and the marker phase of the sample gives it exactly
  // modulo 25 cycles, so the stamp is the value of that residue nearest the
  // estimate. Every field is taken on the first sample of the first frame,
  // after the bank state has committed any swap for this integration. The
  // stamp is complete in the eighth cycle after, and the record then waits
  // for the closing record of the integration before.
  localparam int MARKER_CYCLES   = 25;
  localparam int CAPTURE_LATENCY = 30;
  localparam int DEFAULT_DELAY   = 12;
  localparam int TICK_W          = $clog2(TICKS_PER_SECOND);
  localparam int SUM_W           = TICK_W + 2 > 12 ? TICK_W + 2 : 12;

  logic       open_take;
  logic [8:0] input_latency [INPUTS];
  logic [8:0] latency_now;
  logic [5:0] phase_difference;
  logic [4:0] phase_now;

  assign open_take = frame_start && current_first;

  // The latency of each input is registered here from its delay, so the
  // choice at the first sample is a multiplexer of local flip-flops. The
  // aligner sets a delay only in the cycle after its input is placed, and the
  // input's samples turn valid a cycle later at the earliest, so at a first
  // sample the registered latency of every valid input is that of its live
  // delay (asserted below, in every testbench that holds this unit).
  always_ff @(posedge clk)
    for (int i = 0; i < INPUTS; i++)
      input_latency[i] <= 9'(CAPTURE_LATENCY) + 9'(input_delays[8 * i +: 8]);

  always_comb begin
    latency_now = 9'(CAPTURE_LATENCY + DEFAULT_DELAY);
    for (int i = INPUTS - 1; i >= 0; i--)
      if (sample_valid[i]) latency_now = input_latency[i];
  end

`ifndef SYNTHESIS
  // Checked only after a reset has been seen, as the registers start random
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen && open_take)
      for (int i = 0; i < INPUTS; i++)
        assert (!sample_valid[i] || input_latency[i] == 9'(CAPTURE_LATENCY) + 9'(input_delays[8 * i +: 8]))
          else $error("integration_control: input %0d delay changed in the cycle before a first sample", i);

  // Frame strobes
  // The counts take the last saturations of a frame at frame_start and need
  // 32 cycles between frame ends. The first frame after a reset is exempt.
  logic frame_end_seen;
  int   frame_cycles;

  always_ff @(posedge clk) begin
    frame_end_seen <= frame_end && !rst;
    if (rst)            frame_cycles <= 0;
    else if (frame_end) frame_cycles <= 1;
    else if (frame_cycles != 0) frame_cycles <= frame_cycles + 1;
  end

  always_ff @(posedge clk)
    if (!rst && reset_seen) begin
      assert (frame_start == frame_end_seen)
        else $error("integration_control: frame_start is not the cycle after frame_end");
      assert (!frame_end || frame_cycles == 0 || frame_cycles >= 32)
        else $error("integration_control: frame of %0d cycles, shorter than 32", frame_cycles);
    end
  // verilator lint_on PROCASSINIT
  // verilator lint_on SYNCASYNCNET
`endif

  assign phase_difference = {1'b0, sample_phase} - {1'b0, placement_phase};
  assign phase_now        = phase_difference[5] ? 5'(phase_difference + 6'(MARKER_CYCLES)) : phase_difference[4:0];

  if (TICKS_PER_SECOND < 1000) begin : g_second_check
    $error("TICKS_PER_SECOND must be at least 1000, so a stamp moves by at most one second");
  end

  // Pipeline, one stage a cycle
  // 0  fields at the first sample pair, latency (capture latency plus delay)
  // 1  latency less 200 or 100, phase less ticks modulo 25, PPS offset
  //    modulo 25, ticks and seconds of the seconds before and after
  // 2  latency less 75, 50 or 25, now modulo 25
  // 3  phase plus PPS offset less ticks plus latency, modulo 25: the
  //    residue of the pin time less the estimate's
  // 4  correction: that residue in -12..+12, less the latency
  // 5  ticks plus correction, in this second and in the ones before and after
  // 6  choice of the second
  logic [7:0]               stamp_valid;
  logic [TICK_W-1:0]        stamp_ticks;
  logic [31:0]              stamp_seconds;
  logic [31:0]              stamp_seconds_next;
  logic [4:0]               stamp_residue;
  logic [4:0]               stamp_phase;
  logic signed [4:0]        stamp_offset;
  logic [8:0]               stamp_latency;
  logic [8:0]               latency_left;
  logic [31:0]              held_sequence;
  logic [15:0]              held_set_id;
  logic [31:0]              held_delays;
  logic                     held_acc_bank;
  logic signed [5:0]        residue_difference;
  logic [4:0]               phase_ahead;
  logic [4:0]               offset_residue;
  logic signed [10:0]       minus_latency;
  logic [6:0]               residue_sum;
  logic [4:0]               stamp_snap;
  logic signed [10:0]       stamp_correction;
  logic signed [SUM_W-1:0]  ticks_below;
  logic signed [SUM_W-1:0]  ticks_above;
  logic [31:0]              seconds_before;
  logic [31:0]              seconds_after;
  logic signed [SUM_W-1:0]  stamp_sum;
  logic signed [SUM_W-1:0]  sum_below;
  logic signed [SUM_W-1:0]  sum_above;
  logic [TICK_W-1:0]        stamp_final;
  logic [31:0]              stamp_second;

  assign residue_difference = signed'({1'b0, stamp_phase}) - signed'({1'b0, stamp_residue});
  assign residue_sum        = 7'(phase_ahead) + 7'(latency_left) + 7'(offset_residue);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stamp_valid      <= '0;
      stamp_ticks      <= '0;
      stamp_seconds    <= '0;
      stamp_seconds_next <= '0;
      stamp_residue    <= '0;
      stamp_phase      <= '0;
      stamp_offset     <= '0;
      stamp_latency    <= '0;
      latency_left     <= '0;
      phase_ahead         <= '0;
      offset_residue   <= '0;
      minus_latency    <= '0;
      stamp_snap       <= '0;
      stamp_correction <= '0;
      ticks_below      <= '0;
      ticks_above      <= '0;
      seconds_before   <= '0;
      seconds_after    <= '0;
      stamp_sum        <= '0;
      sum_below        <= '0;
      sum_above        <= '0;
      stamp_final      <= '0;
      stamp_second     <= '0;
      held_sequence    <= '0;
      held_set_id      <= '0;
      held_delays      <= '0;
      held_acc_bank    <= 1'b0;
    end else begin
      stamp_valid <= {stamp_valid[6:0], open_take};

      if (open_take) begin
        stamp_ticks   <= ticks[TICK_W-1:0];
        stamp_seconds <= seconds;
        stamp_seconds_next <= seconds_next;
        stamp_residue <= tick_residue;
        stamp_phase   <= phase_now;
        stamp_offset  <= pps_offset;
        stamp_latency <= latency_now;
        latency_left  <= latency_now;
        held_sequence <= current_sequence;
        held_set_id   <= active_set_id;
        held_delays   <= input_delays;
        held_acc_bank <= current_sequence[0];
      end

      if (stamp_valid[0]) begin
        latency_left        <= latency_left >= 9'd200 ? latency_left - 9'd200 :
                               latency_left >= 9'd100 ? latency_left - 9'd100 : latency_left;
        phase_ahead         <= residue_difference < 0 ? 5'(residue_difference + 6'(MARKER_CYCLES))
                                                      : 5'(residue_difference);
        offset_residue      <= stamp_offset < 0 ? 5'(stamp_offset + 5'sd25) : 5'(stamp_offset);
        minus_latency       <= -signed'({2'b00, stamp_latency});
        ticks_below         <= signed'(SUM_W'(stamp_ticks)) + SUM_W'(TICKS_PER_SECOND);
        ticks_above         <= signed'(SUM_W'(stamp_ticks)) - SUM_W'(TICKS_PER_SECOND);
        seconds_before      <= stamp_seconds - 1'b1;
        seconds_after       <= stamp_seconds_next;
      end
      if (stamp_valid[1])
        latency_left <= latency_left >= 9'd75 ? latency_left - 9'd75 :
                        latency_left >= 9'd50 ? latency_left - 9'd50 :
                        latency_left >= 9'd25 ? latency_left - 9'd25 : latency_left;

      if (stamp_valid[2])
        stamp_snap <= residue_sum >= 7'd50 ? 5'(residue_sum - 7'd50) :
                      residue_sum >= 7'd25 ? 5'(residue_sum - 7'd25) : residue_sum[4:0];

      if (stamp_valid[3])
        stamp_correction <= stamp_snap > 5'd12 ? minus_latency + 11'(stamp_snap) - 11'(MARKER_CYCLES)
                                               : minus_latency + 11'(stamp_snap);

      if (stamp_valid[4]) begin
        stamp_sum <= signed'(SUM_W'(stamp_ticks)) + SUM_W'(stamp_correction);
        sum_below <= ticks_below + SUM_W'(stamp_correction);
        sum_above <= ticks_above + SUM_W'(stamp_correction);
      end

      if (stamp_valid[5]) begin
        if (stamp_sum < 0) begin
          stamp_final  <= TICK_W'(sum_below);
          stamp_second <= seconds_before;
        end else if (sum_above >= 0) begin
          stamp_final  <= TICK_W'(sum_above);
          stamp_second <= seconds_after;
        end else begin
          stamp_final  <= TICK_W'(stamp_sum);
          stamp_second <= stamp_seconds;
        end
      end
    end

  always_ff @(posedge clk)
    if (stamp_valid[6]) begin
      open_sequence <= held_sequence;
      open_seconds  <= stamp_second;
      open_ticks    <= 32'(stamp_final);
      open_set_id   <= held_set_id;
      open_delays   <= held_delays;
      open_acc_bank <= held_acc_bank;
    end

endmodule
