// ============================================================================
// input_aligner.sv : marker placement of all inputs on one cycle phase
// ============================================================================

module input_aligner
  import capture_pkg::*;
#(
  parameter int INPUTS        = 4,
  parameter int LOG2_DEPTH    = 6,
  parameter int PPS_DELAY     = 1,
  parameter int LOG2_PPS_WAIT = 27
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  pps,
  input  logic                  settings_valid,
  input  aligner_settings_t     settings,

  // Heads, held beside each FIFO
  output logic [INPUTS-1:0]     fifo_flush,
  output logic [INPUTS-1:0]     head_acquire,
  output logic [INPUTS-1:0]     head_stall,
  output logic [INPUTS-1:0]     head_discard,
  output logic                  at_placement,
  input  capture_entry_t        head       [INPUTS],
  input  logic [INPUTS-1:0]     head_valid,
  input  logic [LOG2_DEPTH:0]   level      [INPUTS],
  input  logic [4:0]            level_clip [INPUTS],
  input  logic [4:0]            level_clip_next [INPUTS],
  input  logic [INPUTS-1:0]     level_high,

  output logic [11:0]           sample_even    [INPUTS],
  output logic [11:0]           sample_odd     [INPUTS],
  output logic [INPUTS-1:0]     sample_valid,
  output logic [INPUTS-1:0]     sample_outside,
  output logic [4:0]            sample_phase,
  output logic [INPUTS-1:0]     alignment_lost,
  output logic [INPUTS-1:0]     placement_refused,
  output logic [7:0]            input_delay    [INPUTS],

  output aligner_input_status_t input_status   [INPUTS],
  output aligner_status_t       status
);

  // Range tests written on the bits, which is cheaper than two comparisons.
  // The first asks whether value + 1 is within three, so value in [-4, +2].
  function automatic logic within_three_after(input logic signed [5:0] value);
    return (value[5:2] == 4'b0000 && value[1:0] != 2'b11) || value[5:2] == 4'b1111;
  endfunction

  function automatic logic within_one(input logic [LOG2_DEPTH:0] value);
    return value[LOG2_DEPTH:1] == '0 || value == '1;
  endfunction

  function automatic logic [4:0] wrap_add(input logic [4:0] value, input logic [4:0] step);
    logic [5:0] sum;
    sum = 6'(value) + 6'(step);
    return sum >= 6'(MARKER_CYCLES) ? 5'(sum - 6'(MARKER_CYCLES)) : sum[4:0];
  endfunction

  // --------------------------------------------------------------------------
  // Cycle counter, mod 25, started from the PPS
  // --------------------------------------------------------------------------
  // dsp_clk is locked to the reference and 125,000,000 is a multiple of 25,
  // so every PPS edge should find the counter at the same phase. Without a
  // PPS the counter starts free after 2^LOG2_PPS_WAIT cycles, so the inputs
  // still align with each other.
  localparam logic [4:0] PPS_PHASE = 5'((MARKER_CYCLES + 1 - (PPS_DELAY % MARKER_CYCLES)) % MARKER_CYCLES);

  logic [4:0]               phase;
  logic [4:0]               phase_next;
  logic [4:0]               phase_ahead;
  logic [4:0]               phase_eleven;
  logic                     running;
  logic                     free_running;
  logic                     pps_off_phase;
  logic                     free_start;
  logic                     waited;
  logic [LOG2_PPS_WAIT-1:0] pps_wait;

  assign free_start = !running && waited && !pps;

  always_comb
    if (pps && !running) phase_next = PPS_PHASE;
    else if (free_start) phase_next = '0;
    else if (running)    phase_next = wrap_add(phase, 5'd1);
    else                 phase_next = phase;

  always_ff @(posedge clk)
    if (rst || running) begin
      pps_wait <= '0;
      waited   <= 1'b0;
    end else begin
      pps_wait <= pps_wait + 1'b1;
      waited   <= &pps_wait;
    end

  // phase + 1 and phase + 11 kept in counters of their own, so the placement
  // match and the first placement below start from flip-flops
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_ahead  <= 5'd1;
      phase_eleven <= 5'd11;
    end else if (pps && !running) begin
      phase_ahead  <= wrap_add(PPS_PHASE, 5'd1);
      phase_eleven <= wrap_add(PPS_PHASE, 5'd11);
    end else if (free_start) begin
      phase_ahead  <= 5'd1;
      phase_eleven <= 5'd11;
    end else if (running) begin
      phase_ahead  <= wrap_add(phase_ahead, 5'd1);
      phase_eleven <= wrap_add(phase_eleven, 5'd1);
    end

`ifndef SYNTHESIS
  // Checked only after a reset has been seen, as the registers start random
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen)
      assert (phase_ahead == wrap_add(phase, 5'd1) && phase_eleven == wrap_add(phase, 5'd11))
        else $error("input_aligner: phase counters out of step with phase");
  // verilator lint_on PROCASSINIT
  // verilator lint_on SYNCASYNCNET
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= '0;
      running       <= 1'b0;
      free_running  <= 1'b0;
      pps_off_phase <= 1'b0;
    end else begin
      phase <= phase_next;
      if (pps || free_start)
        running <= 1'b1;
      if (free_start)
        free_running <= 1'b1;
      // The time base takes a PPS edge one cycle either way, so does this
      if (pps && running && phase_ahead != PPS_PHASE && phase_ahead != wrap_add(PPS_PHASE, 5'd1) &&
          phase_ahead != wrap_add(PPS_PHASE, 5'(MARKER_CYCLES - 1)))
        pps_off_phase <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Placement phase
  // --------------------------------------------------------------------------
  // Set half a period after the first marker to lock, or taken from the
  // register. The placement match is registered a cycle ahead from the
  // running phase, which the PPS moves only before any input can lock. The
  // distances below take four cycles from phase and placement, so no marker
  // is taken until they have settled after either one jumps.
  logic [4:0]        placement;
  logic              placement_set;
  logic [4:0]        placement_next;
  logic              placement_set_next;
  logic              placement_changed;
  logic [4:0]        bias;
  logic [2:0]        settling;
  logic              first_lock;
  logic [4:0]        first_placement;
  logic [4:0]        accepted_level;
  logic              placing;
  logic signed [6:0] first_sum;

  // The first placement is set two cycles after the accept. Its stall is at
  // least four cycles, as room is kept for it below.
  always_comb begin
    placement_next     = placement;
    placement_set_next = placement_set;
    if (settings_valid && settings.from_register) begin
      placement_next     = settings.phase;
      placement_set_next = 1'b1;
    end else if (first_lock && !placement_set) begin
      placement_next     = first_placement;
      placement_set_next = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      placement         <= '0;
      placement_set     <= 1'b0;
      placement_changed <= 1'b0;
      bias              <= '0;
      settling          <= '1;
      at_placement      <= 1'b0;
    end else begin
      placement         <= placement_next;
      placement_set     <= placement_set_next;
      placement_changed <= placement_set && settings_valid && settings.from_register && settings.phase != placement;
      bias              <= placement <= 5'd1 ? 5'd1 - placement : 5'd26 - placement;
      at_placement      <= placement_set_next && phase_ahead == placement_next;
      if ((first_lock && !placement_set) || (settings_valid && settings.from_register && settings.phase != placement) ||
          (pps && !running) || free_start)
        settling <= '1;
      else if (settling != '0)
        settling <= settling - 1'b1;
    end

  // --------------------------------------------------------------------------
  // Head of each FIFO
  // --------------------------------------------------------------------------
  // One entry is read ahead into a register beside each FIFO, so the checks
  // below start from flip-flops rather than from the FIFO's LUT RAM and
  // level arithmetic. The head takes its read request from the state,
  // discard and placement registers below.
  logic [INPUTS-1:0] consume;

  // --------------------------------------------------------------------------
  // Lock, refusal and checks
  // --------------------------------------------------------------------------
  // A marker at the head is timed by the phase at which it was written,
  // phase - level, since the FIFO may hold a backlog. Its distance is that
  // phase against placement - 12, (phase - level - placement + 24) mod 25,
  // in [0, 24], and its offset is distance - 12. The marker is held at the
  // head until the placement phase, a stall of 24 - distance - level
  // cycles, which takes the instance nearest the placement. A marker whose
  // backlog leaves no room for that stall is refused, as the next instance
  // would be a whole period late.
  //
  // The phase against the placement is registered once for every input,
  // two cycles ahead, so each distance is exact for its cycle. A level of 25
  // or more never has room.
  typedef enum logic [1:0] {ACQUIRE, STALL, RUN} state_t;

  state_t            state        [INPUTS];
  logic [4:0]        offset       [INPUTS];
  logic [4:0]        distance     [INPUTS];
  logic [4:0]        ahead;
  logic [INPUTS-1:0] attempt;
  logic [INPUTS-1:0] accept;
  logic [INPUTS-1:0] conflict;
  logic [INPUTS-1:0] lose;
  logic [INPUTS-1:0] deliver;
  logic [INPUTS-1:0] placed;
  loss_cause_t       cause        [INPUTS];
  logic [INPUTS-1:0] level_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) ahead <= '0;
    else     ahead <= wrap_add(phase, bias);

  for (genvar i = 0; i < INPUTS; i++) begin : g_arrival
    logic signed [5:0] behind;

    assign behind = signed'({1'b0, ahead}) - signed'({1'b0, level_clip[i]});

    always_ff @(posedge clk or posedge rst)
      if (rst)                distance[i] <= 5'(HALF_PERIOD);
      else if (!placement_set) distance[i] <= 5'(HALF_PERIOD);
      else                    distance[i] <= behind[5] ? 5'(behind + 6'sd25) : 5'(behind);
  end

  // The conflict test is registered, so it works on the distance of the
  // next cycle, one higher, and keeps room for a stall of three cycles, or
  // four for the first marker, whose placement comes two cycles late. No
  // marker is taken in the cycle after an accept, whose offset the test has
  // not yet seen.
  logic              accepted_last;
  logic [INPUTS-1:0] accepted;
  logic [INPUTS-1:0] crowded;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      conflict      <= '1;
      crowded       <= '1;
      accepted      <= '0;
      accepted_last <= 1'b0;
    end else begin
      accepted      <= accept;
      accepted_last <= |accept;
      for (int i = 0; i < INPUTS; i++) begin
        logic no_room;
        no_room     = level_high[i] || 6'(distance[i]) + 6'(level_clip[i]) > 6'd20;
        crowded[i]  <= no_room;
        conflict[i] <= no_room;
        for (int j = 0; j < INPUTS; j++)
          if (j != i && state[j] != ACQUIRE && !within_three_after(signed'(6'(distance[i])) - signed'(6'(offset[j]))))
            conflict[i] <= 1'b1;
      end
    end

  // Input i may be accepted only in its own slot of a rotating count, so at
  // most one is accepted a cycle. A marker at the head in ACQUIRE is held
  // until its slot unless it is at the placement phase, so the FIFO read
  // does not wait for the accept, and one not taken in its slot is dropped
  // in the next cycle. A slot comes round at a new phase of the 25-cycle
  // period each time, since 25 and four share no factor.
  localparam int SLOT_W = INPUTS > 1 ? $clog2(INPUTS) : 1;

  logic [SLOT_W-1:0] slot;
  logic [INPUTS-1:0] marker_head;
  logic [INPUTS-1:0] in_slot;
  logic [INPUTS-1:0] discard;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot    <= '0;
      discard <= '0;
    end else begin
      slot    <= (32'(slot) == INPUTS - 1) ? '0 : slot + 1'b1;
      discard <= marker_head & in_slot & ~accept & ~consume;
    end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_slot[i]     = 32'(slot) == i;
      marker_head[i] = state[i] == ACQUIRE && head_valid[i] && head[i].valid && head[i].marker && !discard[i];
      attempt[i]     = marker_head[i] && in_slot[i] && running && settling == '0 && !placement_changed && !accepted_last &&
                       !placing;
    end

    accept = attempt & ~conflict;
  end

  // First placement, half a period after the write phase of the accepted
  // marker, phase(t) - level. The level is taken a cycle after the accept and
  // the placement a cycle later still, when the phase has moved on by two.
  // No marker is taken while it is pending.
  // An input is accepted only in its slot, so the level of the input
  // accepted in the cycle before is that of the slot before, which is
  // registered here for every slot in turn.
  always_ff @(posedge clk or posedge rst)
    if (rst) accepted_level <= '0;
    else     accepted_level <= level_clip_next[slot];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int i = 0; i < INPUTS; i++)
      if (!rst && reset_seen && accepted[i])
        assert (accepted_level == level_clip[i])
          else $error("input_aligner: slot level differs from the accepted input's level");
`endif

  // The sum is formed in the cycle the level is taken, from the phase of that
  // cycle plus 11, one more than half a period less one, since the placement
  // is set in the next cycle: the counter is running once a marker has been
  // accepted and then only steps by one. So it is registered, and no carry
  // chain sits in front of the placement match.
  assign first_sum = signed'(7'(phase_eleven)) - signed'(7'(accepted_level));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      placing         <= 1'b0;
      first_placement <= '0;
      first_lock      <= 1'b0;
    end else begin
      first_lock      <= accepted_last && !placement_set;
      first_placement <= first_sum < 0 ? 5'(first_sum + 7'sd25) : 5'(first_sum);
      if (|accept && !placement_set) placing <= 1'b1;
      else if (placement_set)        placing <= 1'b0;
    end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      unique case (state[i])
        ACQUIRE: consume[i] = head_valid[i] && (!marker_head[i] || at_placement);
        STALL:   consume[i] = head_valid[i] && at_placement;
        default: consume[i] = head_valid[i];
      endcase

      placed[i] = (state[i] == ACQUIRE && accept[i] && at_placement) || (state[i] == STALL && consume[i]);

      lose[i]  = 1'b0;
      cause[i] = LOSS_NONE;
      if (state[i] != ACQUIRE && placement_changed) begin
        lose[i]  = 1'b1;
        cause[i] = LOSS_PLACEMENT;
      end else if (state[i] == RUN) begin
        if (!head_valid[i]) begin
          lose[i]  = 1'b1;
          cause[i] = LOSS_EMPTY;
        end else if (!head[i].valid) begin
          lose[i]  = 1'b1;
          cause[i] = LOSS_CAPTURE;
        end else if (head[i].marker != at_placement) begin
          lose[i]  = 1'b1;
          cause[i] = LOSS_MARKER;
        end else if (level_step[i]) begin
          lose[i]  = 1'b1;
          cause[i] = LOSS_LEVEL;
        end
      end

      deliver[i] = consume[i] && !lose[i] && (state[i] != ACQUIRE || accept[i]);

      head_acquire[i] = state[i] == ACQUIRE;
      head_stall[i]   = state[i] == STALL;
    end
  end

  assign head_discard = discard;

  // --------------------------------------------------------------------------
  // Output delay
  // --------------------------------------------------------------------------
  // The mask marks the delay line positions read since the last placement
  // match, the checked marker word included, as a loss that starts at its
  // second sample leaves the marker in place. Position k holds the word read
  // k + 1 cycles ago.
  localparam int DELAY      = MARKER_CYCLES - 1;
  localparam int LATE_DEPTH = DELAY - 17;

  typedef struct packed {
    logic [11:0] even;
    logic [11:0] odd;
  } capture_pair_t;

  logic             placement_seen;
  logic [DELAY-1:0] read_since_check;
  logic [3:0]       early_address;
  logic [2:0]       late_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      placement_seen   <= 1'b0;
      read_since_check <= '1;
      early_address    <= '0;
      late_address     <= '0;
    end else begin
      placement_seen   <= at_placement;
      read_since_check <= placement_seen ? DELAY'(1) : {read_since_check[DELAY-2:0], 1'b1};
      early_address    <= early_address + 1'b1;
      late_address     <= 32'(late_address) == LATE_DEPTH - 1 ? '0 : late_address + 1'b1;
    end

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    logic                refused;
    logic                lost_now;
    logic                refused_now;
    logic                level_armed;
    logic [LOG2_DEPTH:0] level_ref;
    logic [1:0]          marker_losses;
    logic [1:0]          empties;
    logic [1:0]          refusals;
    loss_cause_t         last_cause;

    // A lost input, or a marker without room, empties its FIFO. Reads and
    // writes run at one rate, so a backlog would otherwise never drain. The
    // FIFO is reset as a whole through its read side.
    always_ff @(posedge clk or posedge rst)
      if (rst) fifo_flush[i] <= 1'b0;
      else     fifo_flush[i] <= lose[i] || (attempt[i] && crowded[i]);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        state[i]             <= ACQUIRE;
        offset[i]            <= '0;
        refused              <= 1'b0;
        level_armed          <= 1'b0;
        level_ref            <= '0;
        input_delay[i]       <= '0;
        marker_losses        <= '0;
        empties              <= '0;
        refusals             <= '0;
        last_cause           <= LOSS_NONE;
        lost_now             <= 1'b0;
        refused_now          <= 1'b0;
        alignment_lost[i]    <= 1'b0;
        placement_refused[i] <= 1'b0;
      end else begin
        lost_now             <= lose[i];
        alignment_lost[i]    <= lost_now;
        refused_now          <= 1'b0;
        placement_refused[i] <= refused_now;

        if (lose[i]) begin
          state[i]    <= ACQUIRE;
          level_armed <= 1'b0;
          last_cause  <= cause[i];
          if (cause[i] == LOSS_EMPTY)
            empties <= empties + 1'b1;
          if (cause[i] == LOSS_MARKER || cause[i] == LOSS_LEVEL)
            marker_losses <= marker_losses + 1'b1;
        end else if (placed[i]) begin
          state[i]       <= RUN;
          level_ref      <= level[i];
          input_delay[i] <= 8'(level[i]);
        end else if (state[i] == ACQUIRE && accept[i]) begin
          state[i] <= STALL;
        end else if (state[i] == RUN && at_placement) begin
          level_armed <= 1'b1;
        end

        // A marker without room is not counted, as its flush is routine
        if (accept[i]) begin
          offset[i] <= distance[i];
          refused   <= 1'b0;
        end else if (attempt[i] && !crowded[i]) begin
          if (!refused) begin
            refusals    <= refusals + 1'b1;
            refused_now <= 1'b1;
          end
          refused <= 1'b1;
        end
      end

    // Read and write run at one rate, so the level only moves by one, as the
    // clock phase wanders across the pointer synchronizer's sampling point,
    // unless words were lost. A loss of two words or more is seen here within
    // a few cycles, a single word only by the marker check. The test is armed
    // from the first marker after the lock.
    always_ff @(posedge clk or posedge rst)
      if (rst) level_step[i] <= 1'b0;
      else     level_step[i] <= level_armed && !within_one(level[i] - level_ref);

    // Output delay, the same for every input
    // A lost word is seen at the next marker check at the latest, 25 cycles
    // after the last good one, so every word is held 24 cycles longer than
    // the checks need and the words read since the last good check are
    // withdrawn on a loss. A placement changed by the host loses nothing.
    logic              purge;
    logic [DELAY:0]    delayed_valid;
    logic [DELAY:0]    delayed_outside;
    logic              leaving;
    capture_pair_t     early_pair;
    capture_pair_t     late_pair;

    always_ff @(posedge clk or posedge rst)
      if (rst) purge <= 1'b0;
      else     purge <= lose[i] && cause[i] != LOSS_PLACEMENT;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        delayed_valid   <= '0;
        delayed_outside <= '0;
      end else begin
        delayed_valid[0]   <= deliver[i];
        delayed_outside[0] <= deliver[i] && head[i].outside;
        delayed_valid[1]   <= delayed_valid[0];
        delayed_outside[1] <= delayed_outside[0];
        for (int k = 1; k < DELAY; k++) begin
          delayed_valid[k + 1]   <= delayed_valid[k] && !(purge && read_since_check[k - 1]);
          delayed_outside[k + 1] <= delayed_outside[k];
        end
      end

    assign leaving = delayed_valid[DELAY] && !(purge && read_since_check[DELAY - 1]);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        sample_valid[i]   <= 1'b0;
        sample_outside[i] <= 1'b0;
      end else begin
        sample_valid[i]   <= leaving;
        sample_outside[i] <= leaving && delayed_outside[DELAY];
      end

    // Sample pairs in LUT RAM, 16 cycles then 7, each read registered. The
    // RAM is never reset, which the valid gate at the output covers.
    (* ram_style = "distributed" *) capture_pair_t early_line [16];
    (* ram_style = "distributed" *) capture_pair_t late_line  [LATE_DEPTH];

    always_ff @(posedge clk) begin
      early_line[early_address] <= '{even: head[i].even, odd: head[i].odd};
      early_pair                <= early_line[early_address];
      late_line[late_address]   <= early_pair;
      late_pair                 <= late_line[late_address];
    end

    always_ff @(posedge clk)
      if (!leaving) begin
        sample_even[i] <= '0;
        sample_odd[i]  <= '0;
      end else begin
        sample_even[i] <= late_pair.even;
        sample_odd[i]  <= late_pair.odd;
      end

    assign input_status[i] = {state[i] == RUN, refused, offset[i] - 5'd12, input_delay[i], last_cause,
                              marker_losses, empties, refusals};
  end

  // Phase of each read, delayed with the samples
  logic [4:0] phase_line [DELAY + 1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_line   <= '{default: '0};
      sample_phase <= '0;
    end else begin
      phase_line[0] <= phase;
      for (int k = 0; k < DELAY; k++)
        phase_line[k + 1] <= phase_line[k];
      sample_phase <= phase_line[DELAY];
    end

  always_comb begin
    status.placement_phase = placement;
    status.placement_set   = placement_set;
    status.counter_running = running;
    status.counter_free    = free_running;
    status.pps_off_phase   = pps_off_phase;
  end

endmodule
