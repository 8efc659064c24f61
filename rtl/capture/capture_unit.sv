// ============================================================================
// capture_unit.sv : ADC capture, aligner and register block 0x0300
// ============================================================================

module capture_unit
  import ssb_pkg::reg_request_t;
  import ssb_pkg::reg_response_t;
  import ssb_pkg::REG_BASE_ADC;
  import capture_pkg::*;
#(
  parameter int INPUTS         = ssb_pkg::INPUTS,
  parameter int LOG2_DEPTH     = 6,
  parameter int PPS_DELAY      = 1,
  parameter int LOG2_PPS_WAIT  = 27,
  parameter int SETTLE_CYCLES  = 512,
  parameter int FRESH_CYCLES   = 64
) (
  input  logic                ctrl_clk,
  input  logic                ctrl_rst,
  input  logic                power_rst,
  input  logic                dsp_clk,
  input  logic                dsp_rst,
  input  logic [INPUTS-1:0]   capture_reset,

  // I/O cells, one set per input
  input  logic [INPUTS-1:0]   cap_clk,
  output logic [INPUTS-1:0]   gear_reset,
  output logic [INPUTS-1:0]   align_word,
  output logic [INPUTS-1:0]   delay_load_n,
  output logic [INPUTS-1:0]   delay_move,
  output logic [INPUTS-1:0]   delay_direction,
  input  logic [INPUTS-1:0]   delay_cflag,
  input  logic [23:0]         data_bits [INPUTS],
  input  logic [3:0]          mark_bits [INPUTS],

  // Aligned samples, dsp_clk
  input  logic                pps,
  output logic [11:0]         sample_even [INPUTS],
  output logic [11:0]         sample_odd  [INPUTS],
  output logic [INPUTS-1:0]   sample_valid,
  output logic [INPUTS-1:0]   sample_outside,
  output logic [4:0]          sample_phase,
  output logic [4:0]          placement_phase,
  output logic [INPUTS-1:0]   alignment_lost,
  output logic [INPUTS-1:0]   placement_refused,
  output logic [7:0]          input_delay [INPUTS],

  // Register block, ctrl_clk
  input  reg_request_t        reg_request,
  output reg_response_t       reg_response
);

  // ==========================================================================
  // Aligner settings and status crossings
  // ==========================================================================
  localparam int STATUS_W = 1 + INPUTS * $bits(aligner_input_status_t) + $bits(aligner_status_t);
  localparam int INDEX_W  = INPUTS > 1 ? $clog2(INPUTS) : 1;

  aligner_settings_t     aligner_settings;
  aligner_settings_t     dsp_settings;
  logic                  dsp_settings_strobe;
  logic                  dsp_settings_valid;
  aligner_input_status_t input_status [INPUTS];
  aligner_status_t       dsp_status;
  logic [STATUS_W-1:0]   dsp_status_word;
  logic                  dsp_first_pending;
  logic                  dsp_status_ready;
  logic [STATUS_W-1:0]   status_word;
  logic                  status_strobe;
  logic                  status_update;
  logic                  status_first;
  aligner_input_status_t aligner_input [INPUTS];
  aligner_status_t       aligner_status;

  // Settings are cleared only at power-up, so a control reset cannot move the
  // placement phase under the aligner.
  cdc_word #(.WIDTH($bits(aligner_settings_t))) u_settings_crossing (
    .src_clk    (ctrl_clk),
    .src_rst    (power_rst),
    .src_load   (1'b1),
    .src_data   (aligner_settings),
    .src_ready  (),
    .dst_clk    (dsp_clk),
    .dst_rst    (dsp_rst),
    .dst_strobe (dsp_settings_strobe),
    .dst_data   (dsp_settings)
  );

  // dst_data takes a word in the cycle after dst_strobe
  logic dsp_settings_update;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      dsp_settings_update <= 1'b0;
      dsp_settings_valid  <= 1'b0;
    end else begin
      dsp_settings_update <= dsp_settings_strobe;
      if (dsp_settings_update)
        dsp_settings_valid <= 1'b1;
    end

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst)               dsp_first_pending <= 1'b1;
    else if (dsp_status_ready) dsp_first_pending <= 1'b0;

  always_comb begin
    dsp_status_word = STATUS_W'(dsp_status);
    for (int i = 0; i < INPUTS; i++)
      dsp_status_word[$bits(aligner_status_t) + i * $bits(aligner_input_status_t) +: $bits(aligner_input_status_t)] = input_status[i];
    dsp_status_word[STATUS_W-1] = dsp_first_pending;
  end

  cdc_word #(.WIDTH(STATUS_W)) u_status_crossing (
    .src_clk    (dsp_clk),
    .src_rst    (dsp_rst),
    .src_load   (1'b1),
    .src_data   (dsp_status_word),
    .src_ready  (dsp_status_ready),
    .dst_clk    (ctrl_clk),
    .dst_rst    (ctrl_rst),
    .dst_strobe (status_strobe),
    .dst_data   (status_word)
  );

  always_comb begin
    aligner_status = status_word[$bits(aligner_status_t)-1:0];
    for (int i = 0; i < INPUTS; i++)
      aligner_input[i] = status_word[$bits(aligner_status_t) + i * $bits(aligner_input_status_t) +: $bits(aligner_input_status_t)];
    status_first = status_word[STATUS_W-1];
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) status_update <= 1'b0;
    else          status_update <= status_strobe;

  // The DSP domain is alive while its words keep arriving and its reset,
  // seen through a synchronizer, is low.
  localparam int FRESH_W = $clog2(FRESH_CYCLES + 1);

  logic               dsp_rst_seen;
  logic [FRESH_W-1:0] status_age;
  logic               aligner_alive;

  sync_bit #(.RESET_VALUE(1'b1)) u_dsp_reset_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(dsp_rst), .q(dsp_rst_seen));

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)                                  status_age <= FRESH_W'(FRESH_CYCLES);
    else if (dsp_rst_seen)                         status_age <= FRESH_W'(FRESH_CYCLES);
    else if (status_update)                        status_age <= '0;
    else if (status_age != FRESH_W'(FRESH_CYCLES)) status_age <= status_age + 1'b1;

  assign aligner_alive = status_age != FRESH_W'(FRESH_CYCLES) && !dsp_rst_seen;

  // ==========================================================================
  // Inputs
  // ==========================================================================
  logic [INPUTS-1:0]   fifo_flush;
  logic [INPUTS-1:0]   head_acquire;
  logic [INPUTS-1:0]   head_stall;
  logic [INPUTS-1:0]   head_discard;
  logic                at_placement;
  capture_entry_t      head            [INPUTS];
  logic [INPUTS-1:0]   head_valid;
  logic [LOG2_DEPTH:0] head_level      [INPUTS];
  logic [4:0]          head_level_clip [INPUTS];
  logic [4:0]          head_level_clip_next [INPUTS];
  logic [INPUTS-1:0]   head_level_high;
  logic [INPUTS-1:0]   channel_access;
  logic [31:0]         channel_rdata [INPUTS];
  logic [INPUTS-1:0]   channel_error;

  logic [INPUTS-1:0]   decide_request;
  logic [INPUTS-1:0]   measure_failed;
  logic [1:0]          measure_first_bit [INPUTS];
  logic [6:0]          measure_crossing  [INPUTS];
  logic [INPUTS-1:0]   stored_valid;
  logic [7:0]          stored_position   [INPUTS];
  logic [1:0]          stored_label      [INPUTS];
  logic [6:0]          base_tap          [INPUTS];
  logic [INPUTS-1:0]   decide_grant;
  lock_decision_t      decision;
  logic [5:0][2:0]     counter_pending [INPUTS];
  logic [5:0]          counter_taken   [INPUTS];
  logic [INPUTS-1:0]   counter_clear;
  logic [7:0]          sample_taps;

  logic [1:0]          request_input;
  logic [INDEX_W-1:0]  request_index_input;
  logic [3:0]          request_index;
  logic                request_in_block;
  logic                request_shared;
  logic                request_counter;

  // The settings behind this port are cleared at power-up only, so a
  // request in a control reset is kept from them here. ctrl_rst is released
  // by a synchronizer on ctrl_clk, so it can serve as data.
  logic bus_live;

  // verilator lint_off SYNCASYNCNET
  assign bus_live = !ctrl_rst;
  // verilator lint_on SYNCASYNCNET

  assign request_input       = reg_request.addr[7:6];
  assign request_index_input = INDEX_W'(request_input);
  assign request_index    = reg_request.addr[5:2];
  assign request_in_block = reg_request.addr[15:8] == REG_BASE_ADC[15:8] && reg_request.addr[1:0] == 2'b00 &&
                            32'(request_input) < INPUTS;
  assign request_shared   = request_input == 2'd0 && request_index >= 4'd12 && request_index <= 4'd14;
  assign request_counter  = request_index >= 4'd6 && request_index <= 4'd11;

  for (genvar i = 0; i < INPUTS; i++) begin : g_channel
    assign channel_access[i] = reg_request.req && bus_live && request_in_block && !request_shared && !request_counter &&
                               request_input == 2'(i);

    capture_channel #(
      .LOG2_DEPTH     (LOG2_DEPTH),
      .FRESH_CYCLES   (FRESH_CYCLES),
      .SETTLE_CYCLES  (SETTLE_CYCLES)
    ) u_channel (
      .ctrl_clk        (ctrl_clk),
      .ctrl_rst        (ctrl_rst),
      .power_rst       (power_rst),
      .reset_request   (capture_reset[i]),
      .cap_clk         (cap_clk[i]),
      .gear_reset      (gear_reset[i]),
      .align_word      (align_word[i]),
      .delay_load_n    (delay_load_n[i]),
      .delay_move      (delay_move[i]),
      .delay_direction (delay_direction[i]),
      .delay_cflag     (delay_cflag[i]),
      .data_bits       (data_bits[i]),
      .mark_bits       (mark_bits[i]),
      .dsp_clk         (dsp_clk),
      .dsp_rst         (dsp_rst),
      .fifo_flush      (fifo_flush[i]),
      .head_acquire    (head_acquire[i]),
      .head_stall      (head_stall[i]),
      .head_discard    (head_discard[i]),
      .at_placement    (at_placement),
      .head            (head[i]),
      .head_valid      (head_valid[i]),
      .head_level      (head_level[i]),
      .head_level_clip (head_level_clip[i]),
      .head_level_clip_next (head_level_clip_next[i]),
      .head_level_high (head_level_high[i]),
      .aligner_strobe  (status_update),
      .aligner_first   (status_first),
      .aligner_alive   (aligner_alive),
      .aligner_status  (aligner_input[i]),
      .decide_request    (decide_request[i]),
      .measure_failed    (measure_failed[i]),
      .measure_first_bit (measure_first_bit[i]),
      .measure_crossing  (measure_crossing[i]),
      .stored_valid      (stored_valid[i]),
      .stored_position   (stored_position[i]),
      .stored_label      (stored_label[i]),
      .base_tap          (base_tap[i]),
      .decide_grant      (decide_grant[i]),
      .decision          (decision),
      .counter_pending   (counter_pending[i]),
      .counter_taken     (counter_taken[i]),
      .counter_clear     (counter_clear[i]),
      .sample_taps     (sample_taps),
      .reg_access      (channel_access[i]),
      .reg_write       (reg_request.we),
      .reg_index       (request_index),
      .reg_wdata       (reg_request.wdata),
      .reg_rdata       (channel_rdata[i]),
      .reg_error       (channel_error[i])
    );
  end

  // ==========================================================================
  // Event counters, shared by every input
  // ==========================================================================
  // The counters sit in one LUT RAM, eight slots an input of which six are
  // used. A sweep visits one slot a cycle and adds the channel's pending
  // count. A register read of a counter takes the read port for its cycle
  // and the sweep waits.
  localparam int SLOTS  = 8 * INPUTS;
  localparam int SLOT_W = $clog2(SLOTS);

  logic [15:0]       counts [SLOTS];
  logic [SLOT_W-1:0] sweep;
  logic [SLOT_W-1:0] count_address;
  logic [15:0]       count_value;
  logic              count_read;
  logic [INPUTS-1:0] clearing;
  logic [INDEX_W-1:0] sweep_input;
  logic [2:0]        sweep_counter;
  logic [2:0]        sweep_pending;

  assign count_read    = reg_request.req && request_in_block && !request_shared && request_counter;
  assign count_address = count_read ? SLOT_W'({request_input, 3'(request_index - 4'd6)}) : sweep;
  assign count_value   = counts[count_address];
  assign sweep_input   = INDEX_W'(sweep >> 3);
  assign sweep_counter = sweep[2:0];
  assign sweep_pending = sweep_counter < 3'd6 ? counter_pending[sweep_input][sweep_counter] : 3'd0;

  always_ff @(posedge ctrl_clk)
    if (!count_read)
      counts[sweep] <= clearing[sweep_input] ? 16'd0 : count_value + 16'(sweep_pending);

  // A clear, and the reset, end when the sweep leaves the last slot of a
  // pass over the input that began at its first slot. A clear can arrive
  // with the sweep inside the input's slots, and the slots already passed
  // must not keep their counts.
  logic [INPUTS-1:0] clear_entered;
  logic [INPUTS-1:0] entering;
  logic [INPUTS-1:0] cleared;

  always_comb begin
    entering = '0;
    cleared  = '0;
    if (!count_read && sweep_counter == 3'd0)
      entering[sweep_input] = 1'b1;
    if (!count_read && sweep_counter == 3'd7)
      cleared[sweep_input] = clear_entered[sweep_input];
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      sweep         <= '0;
      clearing      <= '1;
      clear_entered <= '0;
    end else begin
      if (!count_read)
        sweep <= sweep + 1'b1;
      clearing      <= (clearing & ~cleared) | counter_clear;
      clear_entered <= (clear_entered | (clearing & entering)) & ~cleared;
    end

  always_comb
    for (int i = 0; i < INPUTS; i++)
      counter_taken[i] = (!count_read && sweep_input == INDEX_W'(i)) ? 6'(1 << sweep_counter) : 6'd0;

  // ==========================================================================
  // Lock decision, shared by every input
  // ==========================================================================
  // Positions are taps from the last sample boundary, where a boundary is a
  // falling-edge sampling instant: an edge first seen in a rising-edge bit
  // lies bit_time - crossing after it, one first seen in a falling-edge bit
  // 2 * bit_time - crossing. Requests are taken one at a time, lowest input
  // first, registered, decided over two cycles and granted. A channel whose
  // request has gone by the grant ignores it.
  typedef enum logic [1:0] {IDLE, TAKEN, HALF, DECIDED} engine_t;

  measure_settings_t measure;
  engine_t           engine;
  logic [INDEX_W-1:0] chosen;
  logic [INDEX_W-1:0] engine_input;
  logic              engine_failed;
  logic              engine_falling;
  logic [6:0]        engine_crossing;
  logic              engine_valid;
  logic [7:0]        engine_position;
  logic [1:0]        engine_label;
  lock_decision_t    engine_decision;

  always_comb begin
    chosen = '0;
    for (int i = INPUTS - 1; i >= 0; i--)
      if (decide_request[i])
        chosen = INDEX_W'(i);
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      engine       <= IDLE;
      engine_input <= '0;
    end else begin
      unique case (engine)
        IDLE:
          if (|decide_request) begin
            engine_input <= chosen;
            engine       <= TAKEN;
          end
        TAKEN:   engine <= HALF;
        HALF:    engine <= DECIDED;
        default: engine <= IDLE;
      endcase
    end

  always_ff @(posedge ctrl_clk) begin
    if (engine == IDLE) begin
      engine_failed   <= measure_failed[chosen];
      engine_falling  <= measure_first_bit[chosen][0];
      engine_crossing <= measure_crossing[chosen];
      engine_valid    <= stored_valid[chosen];
      engine_position <= stored_position[chosen];
      engine_label    <= stored_label[chosen];
    end
    if (engine == HALF)
      decision <= engine_decision;
  end

  lock_decide u_decide (
    .clk             (ctrl_clk),
    .measure         (measure),
    .failed          (engine_failed),
    .falling_bit     (engine_falling),
    .crossing        (engine_crossing),
    .stored_valid    (engine_valid),
    .stored_position (engine_position),
    .stored_label    (engine_label),
    .decision        (engine_decision)
  );

  always_comb begin
    decide_grant = '0;
    decide_grant[engine_input] = engine == DECIDED;
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================
  input_aligner #(
    .INPUTS        (INPUTS),
    .LOG2_DEPTH    (LOG2_DEPTH),
    .PPS_DELAY     (PPS_DELAY),
    .LOG2_PPS_WAIT (LOG2_PPS_WAIT)
  ) u_aligner (
    .clk               (dsp_clk),
    .rst               (dsp_rst),
    .pps               (pps),
    .settings_valid    (dsp_settings_valid),
    .settings          (dsp_settings),
    .fifo_flush        (fifo_flush),
    .head_acquire      (head_acquire),
    .head_stall        (head_stall),
    .head_discard      (head_discard),
    .at_placement      (at_placement),
    .head              (head),
    .head_valid        (head_valid),
    .level             (head_level),
    .level_clip        (head_level_clip),
    .level_clip_next   (head_level_clip_next),
    .level_high        (head_level_high),
    .sample_even       (sample_even),
    .sample_odd        (sample_odd),
    .sample_valid      (sample_valid),
    .sample_outside    (sample_outside),
    .sample_phase      (sample_phase),
    .alignment_lost    (alignment_lost),
    .placement_refused (placement_refused),
    .input_delay       (input_delay),
    .input_status      (input_status),
    .status            (dsp_status)
  );

  assign placement_phase = dsp_status.placement_phase;

  // ==========================================================================
  // Register slave
  // ==========================================================================
  // Every register is answered from ctrl_clk storage or a streamed copy, so
  // the response comes in the cycle after the request.
  logic [31:0] shared_rdata;
  logic        shared_error;

  logic shared_write;
  logic phase_refused;
  logic measure_refused;
  logic position_outside;
  logic base_beyond;

  // MEASURE must leave a lock window, a guard band of 1 tap or more and
  // below the bit time, keep every stored position inside the new sample
  // and leave every input a bit time of DELAYF taps above its base tap. A
  // write during a lock decision is refused, since the decision would mix
  // the old and new settings.
  always_comb begin
    position_outside = 1'b0;
    base_beyond      = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      if (stored_valid[i] && stored_position[i] >= {reg_request.wdata[14:8], 1'b0})
        position_outside = 1'b1;
      if ({1'b0, base_tap[i]} + {1'b0, reg_request.wdata[14:8]} > 8'd127)
        base_beyond = 1'b1;
    end
  end

  assign phase_refused   = request_index == 4'd12 && reg_request.wdata[4:0] >= 5'(MARKER_CYCLES);
  assign measure_refused = request_index == 4'd14 &&
                           (reg_request.wdata[5:0] == '0 || {1'b0, reg_request.wdata[5:0]} >= reg_request.wdata[14:8] ||
                            position_outside || base_beyond || engine != IDLE);
  assign shared_write    = reg_request.req && bus_live && request_in_block && request_shared && reg_request.we &&
                           !phase_refused && !measure_refused;

  always_ff @(posedge ctrl_clk or posedge power_rst)
    if (power_rst) begin
      aligner_settings      <= '0;
      measure.guard_taps    <= 6'd19;
      measure.bit_time_taps <= 7'd80;
    end else if (shared_write && request_index == 4'd12) begin
      aligner_settings.phase         <= reg_request.wdata[4:0];
      aligner_settings.from_register <= reg_request.wdata[8];
    end else if (shared_write && request_index == 4'd14) begin
      measure.guard_taps    <= reg_request.wdata[5:0];
      measure.bit_time_taps <= reg_request.wdata[14:8];
    end

  assign sample_taps = {measure.bit_time_taps, 1'b0};

  always_comb begin
    shared_rdata = '0;
    shared_error = 1'b0;
    if (request_index == 4'd12) begin
      shared_rdata[4:0] = aligner_settings.phase;
      shared_rdata[8]   = aligner_settings.from_register;
      shared_error      = reg_request.we && phase_refused;
    end else if (request_index == 4'd14) begin
      shared_rdata[5:0]  = measure.guard_taps;
      shared_rdata[14:8] = measure.bit_time_taps;
      shared_error       = reg_request.we && measure_refused;
    end else begin
      shared_rdata[4:0] = aligner_status.placement_phase;
      shared_rdata[8]   = aligner_status.placement_set;
      shared_rdata[9]   = aligner_status.counter_running;
      shared_rdata[10]  = aligner_status.counter_free;
      shared_rdata[11]  = aligner_status.pps_off_phase;
      shared_error      = reg_request.we || !aligner_alive;
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      reg_response <= '0;
    end else begin
      reg_response <= '0;
      if (reg_request.req) begin
        reg_response.ack <= 1'b1;
        if (!request_in_block) begin
          reg_response.err <= 1'b1;
        end else if (request_shared) begin
          reg_response.err   <= shared_error;
          reg_response.rdata <= shared_error ? '0 : shared_rdata;
        end else if (request_counter) begin
          reg_response.err   <= reg_request.we;
          reg_response.rdata <= (reg_request.we || clearing[request_index_input]) ? '0 : 32'(count_value);
        end else begin
          reg_response.err   <= channel_error[request_index_input];
          reg_response.rdata <= channel_error[request_index_input] ? '0 : channel_rdata[request_index_input];
        end
      end
    end

endmodule
