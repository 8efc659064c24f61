// ============================================================================
// adc_capture.sv : sample assembly, marker lock and edge measurement
// ============================================================================

module adc_capture
  import capture_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [23:0]       data_bits,
  input  logic [3:0]        mark_bits,
  output logic              align_word,
  output logic              delay_load_n,
  output logic              delay_move,
  output logic              delay_direction,
  input  logic              delay_cflag,

  input  logic              settings_valid,
  input  logic              settings_strobe,
  input  capture_settings_t settings,
  input  logic              relock,

  output logic              fifo_write,
  output capture_entry_t    fifo_data,
  input  logic              fifo_full,
  input  logic              fifo_in_reset,

  output capture_status_t   status
);

  // Slip is done by re-pairing samples in the fabric, so cap_clk never gets
  // the stretched cycle that CLKDIVF ALIGNWD would give it.
  assign align_word      = 1'b0;
  assign delay_direction = 1'b0;

  // --------------------------------------------------------------------------
  // Input words
  // --------------------------------------------------------------------------
  logic [23:0] data_word;
  logic [3:0]  mark_word;
  logic        mark_last;
  logic        cflag;

  always_ff @(posedge clk) begin
    data_word <= data_bits;
    mark_word <= mark_bits;
    mark_last <= mark_word[3];
    cflag     <= delay_cflag;
  end

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    LOAD, STEP, ACQUIRE, MOVE, OBSERVE, CONFIRM, VERIFY, DECIDE, LOCKED, REFUSED
  } state_t;

  state_t     state;
  logic       returning;
  logic       crossed;
  logic       good_edge;
  logic [6:0] tap;
  logic [6:0] crossing;
  logic [1:0] first_bit;
  logic       request;
  logic       failed;
  logic [1:0] label;
  logic       slip;
  logic       marker_late;
  logic       outside;
  logic [6:0] retry;
  logic [1:0] marker_errors;
  logic       marker_error;

  logic signed [2:0] slot_sum;

  assign slot_sum = signed'({2'b0, first_bit[1]}) + signed'({settings.label[1], settings.label});

  // --------------------------------------------------------------------------
  // Marker edge
  // --------------------------------------------------------------------------
  // The edge is found in the input word and registered, with the samples
  // delayed to match.
  logic [3:0]  rising;
  logic [1:0]  rising_bit;
  logic        edge_found;
  logic [1:0]  edge_bit;
  logic [23:0] data_edge;

  assign rising = mark_word & ~{mark_word[2:0], mark_last};

  always_comb begin
    rising_bit = 2'd3;
    for (int i = 3; i >= 0; i--)
      if (rising[i]) rising_bit = 2'(i);
  end

  always_ff @(posedge clk) begin
    edge_found <= |rising;
    edge_bit   <= rising_bit;
    data_edge  <= data_word;
  end

  // Cycles since the last edge, and the bit it was seen in. The tests of
  // the next edge against them are registered with the edge itself.
  logic [4:0] since;
  logic [1:0] last_bit;
  logic       same_position;
  logic       next_position;
  logic       missing;
  logic       slot_other;
  logic       period_other;
  logic [4:0] since_next;
  logic [1:0] last_bit_next;
  logic       one_period;
  logic       one_period_late;
  logic       overdue;

  assign since_next    = edge_found ? 5'd1 : (since != '1) ? since + 1'b1 : since;
  assign last_bit_next = edge_found ? edge_bit : last_bit;

  // since_next of 25, 26 and 27, decoded from since, so no carry chain lies
  // in front of the edge tests
  assign one_period      = !edge_found && since == 5'd24;
  assign one_period_late = !edge_found && since == 5'd25;
  assign overdue         = !edge_found && since == 5'd26;

  // Counters take the reset synchronously, which leaves the flip-flops' own
  // reset input free for their clear or load.
  always_ff @(posedge clk)
    if (rst) begin
      since         <= '1;
      same_position <= 1'b0;
      next_position <= 1'b0;
      missing       <= 1'b0;
      period_other  <= 1'b0;
      slot_other    <= 1'b0;
    end else begin
      since         <= since_next;
      same_position <= |rising && one_period && rising_bit == last_bit;
      next_position <= |rising && ((one_period && last_bit != 2'd3 && rising_bit == last_bit + 1'b1) ||
                                   (one_period_late && last_bit == 2'd3 && rising_bit == 2'd0));
      missing       <= !(|rising) && overdue;
      period_other  <= |rising && !one_period;
      slot_other    <= |rising && rising_bit[1] != first_bit[1];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) last_bit <= '0;
    else     last_bit <= last_bit_next;

  // --------------------------------------------------------------------------
  // Lock sequence
  // --------------------------------------------------------------------------
  // From the base tap the marker delay is raised one tap a period until the
  // edge moves into the next bit. The tap count is sent up for the lock
  // decision, and the delay goes back to the base tap. The first edge after
  // the return is not judged.
  //
  // The base tap is taken when a sequence starts and held through the
  // return, because a host write that arrived mid-sequence would measure the
  // crossing from one tap and lock at another, or leave the tap count above
  // its target to wrap past the end of the delay line.
  logic [6:0] base_tap;

  always_ff @(posedge clk)
    if (state == LOAD && settings_valid && !returning)
      base_tap <= settings.base_tap;

  always_comb
    unique case (state)
      OBSERVE: marker_error = missing || (edge_found && !same_position && !next_position);
      CONFIRM: marker_error = missing || (edge_found && !same_position);
      VERIFY:  marker_error = missing || (edge_found && good_edge && !same_position);
      LOCKED:  marker_error = missing || period_other || slot_other;
      default: marker_error = 1'b0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= LOAD;
      returning     <= 1'b0;
      crossed       <= 1'b0;
      good_edge     <= 1'b0;
      first_bit     <= '0;
      request       <= 1'b0;
      failed        <= 1'b0;
      label         <= '0;
      slip          <= 1'b0;
      marker_late   <= 1'b0;
      outside       <= 1'b0;
      delay_load_n  <= 1'b1;
      delay_move    <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      delay_move   <= 1'b0;

      if (relock || marker_error) begin
        returning <= 1'b0;
        state     <= LOAD;
      end else begin
        unique case (state)
          LOAD:
            if (settings_valid) begin
              delay_load_n <= 1'b0;
              outside      <= 1'b0;
              state        <= STEP;
            end

          // One MOVE pulse every other cycle up to the base tap
          STEP:
            if (tap == base_tap && !delay_move) begin
              good_edge <= 1'b0;
              if (returning) state <= VERIFY;
              else           state <= ACQUIRE;
            end else if (!delay_move) begin
              delay_move <= 1'b1;
            end

          // Two whole periods at one position before measuring
          ACQUIRE:
            if (edge_found) begin
              good_edge <= same_position;
              if (same_position && good_edge) begin
                first_bit <= edge_bit;
                failed    <= 1'b0;
                state     <= MOVE;
              end
            end

          MOVE:
            if (tap == 7'd127 || cflag) begin
              failed  <= 1'b1;
              request <= ~request;
              state   <= DECIDE;
            end else begin
              delay_move <= 1'b1;
              state      <= OBSERVE;
            end

          // The period after a step may show the crossing, the next must not move
          OBSERVE:
            if (edge_found) begin
              crossed <= next_position;
              state   <= CONFIRM;
            end

          CONFIRM:
            if (edge_found) begin
              returning <= crossed;
              if (crossed) state <= LOAD;
              else         state <= MOVE;
            end

          // Back at the base tap the edge must sit in its first bit again
          VERIFY:
            if (edge_found) begin
              good_edge <= 1'b1;
              if (good_edge) begin
                returning <= 1'b0;
                if (edge_bit == first_bit) begin
                  request <= ~request;
                  state   <= DECIDE;
                end else begin
                  state <= LOAD;
                end
              end
            end

          DECIDE:
            if (settings_strobe && settings.decision_toggle == request) begin
              label       <= settings.label;
              outside     <= settings.outside;
              slip        <= slot_sum[0];
              marker_late <= slot_sum == 3'sd1 || slot_sum == 3'sd2;
              if (settings.refuse) state <= REFUSED;
              else                 state <= LOCKED;
            end

          LOCKED: ;

          // Wait 128 marker periods before measuring again
          REFUSED:
            if (edge_found && &retry)
              state <= LOAD;

          default:
            state <= LOAD;
        endcase
      end
    end

  // Tap, crossing and retry counts
  always_ff @(posedge clk)
    if (rst || (state == LOAD && settings_valid)) tap <= '0;
    else if (delay_move)                          tap <= tap + 1'b1;

  always_ff @(posedge clk)
    if (rst || state == ACQUIRE)             crossing <= '0;
    else if (state == OBSERVE && delay_move) crossing <= crossing + 1'b1;

  always_ff @(posedge clk)
    if (rst || state != REFUSED) retry <= '0;
    else if (edge_found)         retry <= retry + 1'b1;

  always_ff @(posedge clk)
    if (rst)               marker_errors <= '0;
    else if (marker_error) marker_errors <= marker_errors + 1'b1;

  // --------------------------------------------------------------------------
  // Sample pairing
  // --------------------------------------------------------------------------
  logic [11:0] sample_first;
  logic [11:0] sample_second;
  logic [11:0] held_second;
  logic        marker_now;
  logic        marker_held;

  // Lane L carries sample bit 2L on the rising edge and 2L+1 on the falling
  always_comb
    for (int lane = 0; lane < 6; lane++) begin
      sample_first[2*lane]    = data_edge[4*lane];
      sample_first[2*lane+1]  = data_edge[4*lane+1];
      sample_second[2*lane]   = data_edge[4*lane+2];
      sample_second[2*lane+1] = data_edge[4*lane+3];
    end

  // The marker bit follows the edge actually seen, not the expected cycle,
  // so a lost word moves it and the aligner sees the marker off its phase.
  assign marker_now = edge_found && edge_bit[1] == first_bit[1];

  always_ff @(posedge clk) begin
    held_second <= sample_second;
    marker_held <= marker_now;
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  capture_entry_t formed;
  logic           gap;
  logic [1:0]     overflows;

  always_ff @(posedge clk) begin
    formed.valid   <= state == LOCKED;
    formed.outside <= settings.suspect;
    formed.marker  <= marker_late ? marker_held : marker_now;
    formed.even    <= slip ? held_second : sample_first;
    formed.odd     <= slip ? sample_first : sample_second;
  end

  // An entry after a dropped write carries valid low, so the aligner never
  // joins samples across the gap.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_write <= 1'b0;
      gap        <= 1'b1;
      overflows  <= '0;
    end else begin
      fifo_write <= 1'b1;
      if (fifo_write && fifo_full) begin
        gap <= 1'b1;
        if (!gap && !fifo_in_reset)
          overflows <= overflows + 1'b1;
      end else if (fifo_write) begin
        gap <= 1'b0;
      end
    end

  always_comb begin
    fifo_data       = formed;
    fifo_data.valid = formed.valid && !gap;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_comb begin
    status.locked         = state == LOCKED;
    status.measuring      = state == MOVE || state == OBSERVE || state == CONFIRM || state == VERIFY ||
                            state == DECIDE || returning;
    status.refused        = state == REFUSED;
    status.request_toggle = request;
    status.failed         = failed;
    status.first_bit      = first_bit;
    status.crossing_taps  = crossing;
    status.tap            = tap;
    status.cflag          = cflag;
    status.label          = label;
    status.slip           = slip;
    status.outside        = outside;
    status.marker_errors  = marker_errors;
    status.overflows      = overflows;
  end

endmodule
