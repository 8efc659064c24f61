// ============================================================================
// capture_channel.sv : one ADC input, its crossings and registers
// ============================================================================

module capture_channel
  import capture_pkg::*;
#(
  parameter int LOG2_DEPTH     = 6,
  parameter int FRESH_CYCLES   = 64,
  parameter int SETTLE_CYCLES  = 512
) (
  input  logic                  ctrl_clk,
  input  logic                  ctrl_rst,
  input  logic                  power_rst,
  input  logic                  reset_request,

  input  logic                  cap_clk,
  output logic                  gear_reset,
  output logic                  align_word,
  output logic                  delay_load_n,
  output logic                  delay_move,
  output logic                  delay_direction,
  input  logic                  delay_cflag,
  input  logic [23:0]           data_bits,
  input  logic [3:0]            mark_bits,

  input  logic                  dsp_clk,
  input  logic                  dsp_rst,
  input  logic                  fifo_flush,
  input  logic                  head_acquire,
  input  logic                  head_stall,
  input  logic                  head_discard,
  input  logic                  at_placement,
  output capture_entry_t        head,
  output logic                  head_valid,
  output logic [LOG2_DEPTH:0]   head_level,
  output logic [4:0]            head_level_clip,
  output logic [4:0]            head_level_clip_next,
  output logic                  head_level_high,

  input  logic                  aligner_strobe,
  input  logic                  aligner_first,
  input  logic                  aligner_alive,
  input  aligner_input_status_t aligner_status,

  output logic                  decide_request,
  output logic                  measure_failed,
  output logic [1:0]            measure_first_bit,
  output logic [6:0]            measure_crossing,
  output logic                  stored_valid,
  output logic [7:0]            stored_position,
  output logic [1:0]            stored_label,
  output logic [6:0]            base_tap,
  input  logic                  decide_grant,
  input  lock_decision_t        decision,

  output logic [5:0][2:0]       counter_pending,
  input  logic [5:0]            counter_taken,
  output logic                  counter_clear,

  input  logic [7:0]            sample_taps,
  input  logic                  reg_access,
  input  logic                  reg_write,
  input  logic [3:0]            reg_index,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error
);

  // ==========================================================================
  // Clock monitor and capture reset
  // ==========================================================================
  // The monitor, the settings and the settings crossing are cleared only at
  // power-up, so a control reset leaves the capture domain and its lock
  // untouched.
  logic capture_hold;
  logic clock_present;
  logic clock_loss;
  logic gear_command;
  logic cap_rst;

  clock_monitor #(.SETTLE_CYCLES(SETTLE_CYCLES)) u_monitor (
    .clk                (ctrl_clk),
    .rst                (power_rst),
    .cap_clk            (cap_clk),
    .reset_request      (reset_request),
    .gear_reset_command (gear_command),
    .gear_reset         (gear_reset),
    .capture_hold       (capture_hold),
    .clock_present      (clock_present),
    .loss               (clock_loss)
  );

  reset_sync u_cap_reset (.clk(cap_clk), .rst_in(capture_hold), .rst_out(cap_rst));

  // ==========================================================================
  // Settings to the capture domain
  // ==========================================================================
  capture_settings_t settings;
  capture_settings_t cap_settings;
  logic              cap_settings_strobe;
  logic              cap_settings_valid;
  logic              relock_seen;
  logic              relock;

  cdc_word #(.WIDTH($bits(capture_settings_t))) u_settings_crossing (
    .src_clk    (ctrl_clk),
    .src_rst    (power_rst),
    .src_load   (1'b1),
    .src_data   (settings),
    .src_ready  (),
    .dst_clk    (cap_clk),
    .dst_rst    (cap_rst),
    .dst_strobe (cap_settings_strobe),
    .dst_data   (cap_settings)
  );

  // dst_data takes a word in the cycle after dst_strobe, so the strobe is
  // delayed once to mark the new word. The first word after a reset only
  // sets the relock reference.
  logic cap_settings_update;

  always_ff @(posedge cap_clk or posedge cap_rst)
    if (cap_rst) begin
      cap_settings_update <= 1'b0;
      cap_settings_valid  <= 1'b0;
      relock_seen         <= 1'b0;
    end else begin
      cap_settings_update <= cap_settings_strobe;
      if (cap_settings_update) begin
        cap_settings_valid <= 1'b1;
        relock_seen        <= cap_settings.relock_toggle;
      end
    end

  assign relock = cap_settings_update && cap_settings_valid && cap_settings.relock_toggle != relock_seen;

  // ==========================================================================
  // Capture, crossing FIFO and aligner head
  // ==========================================================================
  capture_entry_t      write_data;
  logic                write;
  logic                fifo_full;
  logic                fifo_write_reset;
  capture_status_t     cap_status;
  logic                fifo_read;
  capture_entry_t      fifo_data;
  logic                fifo_empty;
  logic [LOG2_DEPTH:0] fifo_level;

  adc_capture u_capture (
    .clk             (cap_clk),
    .rst             (cap_rst),
    .data_bits       (data_bits),
    .mark_bits       (mark_bits),
    .align_word      (align_word),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .settings_valid  (cap_settings_valid),
    .settings_strobe (cap_settings_update),
    .settings        (cap_settings),
    .relock          (relock),
    .fifo_write      (write),
    .fifo_data       (write_data),
    .fifo_full       (fifo_full),
    .fifo_in_reset   (fifo_write_reset),
    .status          (cap_status)
  );

  async_fifo #(.WIDTH(ENTRY_W), .LOG2_DEPTH(LOG2_DEPTH)) u_fifo (
    .wr_clk      (cap_clk),
    .wr_rst      (cap_rst),
    .wr_en       (write),
    .wr_data     (write_data),
    .wr_full     (fifo_full),
    .wr_level    (),
    .wr_in_reset (fifo_write_reset),
    .rd_clk      (dsp_clk),
    .rd_rst      (dsp_rst | fifo_flush),
    .rd_en       (fifo_read),
    .rd_data     (fifo_data),
    .rd_empty    (fifo_empty),
    .rd_level    (fifo_level),
    .rd_in_reset ()
  );

  aligner_head #(.LOG2_DEPTH(LOG2_DEPTH)) u_head (
    .clk             (dsp_clk),
    .rst             (dsp_rst),
    .fifo_read       (fifo_read),
    .fifo_data       (fifo_data),
    .fifo_empty      (fifo_empty),
    .fifo_level      (fifo_level),
    .flush           (fifo_flush),
    .acquire         (head_acquire),
    .stall           (head_stall),
    .discard         (head_discard),
    .at_placement    (at_placement),
    .head            (head),
    .head_valid      (head_valid),
    .level           (head_level),
    .level_clip      (head_level_clip),
    .level_clip_next (head_level_clip_next),
    .level_high      (head_level_high)
  );

  // ==========================================================================
  // Capture status to ctrl_clk
  // ==========================================================================
  logic            first_pending;
  logic            status_ready;
  logic            status_strobe;
  logic            status_update;
  logic            status_first;
  capture_status_t status;

  always_ff @(posedge cap_clk or posedge cap_rst)
    if (cap_rst)           first_pending <= 1'b1;
    else if (status_ready) first_pending <= 1'b0;

  cdc_word #(.WIDTH(1 + $bits(capture_status_t))) u_status_crossing (
    .src_clk    (cap_clk),
    .src_rst    (cap_rst),
    .src_load   (1'b1),
    .src_data   ({first_pending, cap_status}),
    .src_ready  (status_ready),
    .dst_clk    (ctrl_clk),
    .dst_rst    (ctrl_rst),
    .dst_strobe (status_strobe),
    .dst_data   ({status_first, status})
  );

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) status_update <= 1'b0;
    else          status_update <= status_strobe;

  // Words arrive every few cycles while the capture domain runs
  localparam int FRESH_W = $clog2(FRESH_CYCLES + 1);

  logic [FRESH_W-1:0] status_age;
  logic               capture_alive;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)                                   status_age <= FRESH_W'(FRESH_CYCLES);
    else if (capture_hold)                          status_age <= FRESH_W'(FRESH_CYCLES);
    else if (status_update)                         status_age <= '0;
    else if (status_age != FRESH_W'(FRESH_CYCLES))  status_age <= status_age + 1'b1;

  assign capture_alive = status_age != FRESH_W'(FRESH_CYCLES) && !capture_hold;

  // ==========================================================================
  // Lock decision
  // ==========================================================================
  // A request is pending while the capture shows a request toggle that has
  // not been answered. The first word after a capture reset only takes the
  // toggle over, so a reset never produces a decision.
  logic [7:0]     measured_position;
  logic           granted;
  logic           accepted;
  logic           refused;
  logic           status_aligned;

  assign decide_request    = status_aligned && capture_alive && status.request_toggle != settings.decision_toggle;
  assign measure_failed    = status.failed;
  assign measure_first_bit = status.first_bit;
  assign measure_crossing  = status.crossing_taps;
  assign granted           = decide_grant && decide_request;
  assign accepted          = granted && !decision.refuse;
  assign refused           = granted && decision.refuse;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)           status_aligned <= 1'b0;
    else if (capture_hold)  status_aligned <= 1'b0;
    else if (status_update) status_aligned <= 1'b1;

  // ==========================================================================
  // Event counts
  // ==========================================================================
  // The counters are kept in the unit. Here each holds a small pending count
  // until the unit's sweep takes it. Each domain sends 2-bit running counts,
  // and the first word after a reset of that domain counts from zero.
  // After a control reset the first word of each domain only sets the
  // reference, because that domain's running counts did not restart.
  function automatic logic [2:0] count_step(input logic strobe, input logic first, input logic resync,
                                            input logic [1:0] now, input logic [1:0] earlier);
    return (!strobe || resync) ? 3'd0 : first ? 3'(now) : 3'(now - earlier);
  endfunction

  logic status_resync;
  logic aligner_resync;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      status_resync  <= 1'b1;
      aligner_resync <= 1'b1;
    end else begin
      if (status_update)  status_resync  <= 1'b0;
      if (aligner_strobe) aligner_resync <= 1'b0;
    end

  logic [1:0] seen_marker_errors;
  logic [1:0] seen_overflows;
  logic [1:0] seen_marker_losses;
  logic [1:0] seen_empties;
  logic [1:0] seen_refusals;
  logic [2:0] steps [6];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      seen_marker_errors <= '0;
      seen_overflows     <= '0;
      seen_marker_losses <= '0;
      seen_empties       <= '0;
      seen_refusals      <= '0;
    end else begin
      if (status_update) begin
        seen_marker_errors <= status.marker_errors;
        seen_overflows     <= status.overflows;
      end
      if (aligner_strobe) begin
        seen_marker_losses <= aligner_status.marker_losses;
        seen_empties       <= aligner_status.empties;
        seen_refusals      <= aligner_status.refusals;
      end
    end

  always_comb begin
    steps[0] = 3'(accepted);
    steps[1] = 3'(clock_loss);
    steps[2] = count_step(status_update, status_first, status_resync, status.marker_errors, seen_marker_errors) +
               count_step(aligner_strobe, aligner_first, aligner_resync, aligner_status.marker_losses,
                          seen_marker_losses);
    steps[3] = count_step(aligner_strobe, aligner_first, aligner_resync, aligner_status.empties, seen_empties);
    steps[4] = count_step(status_update, status_first, status_resync, status.overflows, seen_overflows);
    steps[5] = count_step(aligner_strobe, aligner_first, aligner_resync, aligner_status.refusals, seen_refusals) +
               3'(refused);
  end

  for (genvar k = 0; k < 6; k++) begin : g_pending
    logic [3:0] total;
    assign total = 4'(counter_taken[k] ? 3'd0 : counter_pending[k]) + 4'(steps[k]);

    always_ff @(posedge ctrl_clk or posedge ctrl_rst)
      if (ctrl_rst) counter_pending[k] <= '0;
      else          counter_pending[k] <= total[3] ? 3'd7 : total[2:0];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [3:0] INDEX_STATUS        = 4'd0;
  localparam logic [3:0] INDEX_ALIGN_STATE   = 4'd1;
  localparam logic [3:0] INDEX_EDGE          = 4'd2;
  localparam logic [3:0] INDEX_BASE_TAP      = 4'd3;
  localparam logic [3:0] INDEX_COMMAND       = 4'd4;
  localparam logic [3:0] INDEX_ALIGNER       = 4'd5;

  logic write_state;
  logic write_base;
  logic write_command;
  logic command_refused;
  logic state_refused;
  logic base_refused;

  // A valid stored position outside the sample would let a relock move the
  // label without the edge having crossed a sample boundary.
  assign state_refused   = reg_wdata[31] && reg_wdata[7:0] >= sample_taps;

  // The measurement may step one bit time above the base tap, and the
  // DELAYF ends at tap 127
  assign base_refused    = {1'b0, reg_wdata[6:0]} + {1'b0, sample_taps[7:1]} > 8'd127;

  // A COMMAND write refused for its relock bit does nothing at all
  assign write_state     = reg_access && reg_write && reg_index == INDEX_ALIGN_STATE && !state_refused;
  assign write_base      = reg_access && reg_write && reg_index == INDEX_BASE_TAP && !base_refused;
  assign command_refused = reg_wdata[0] && !capture_alive;
  assign write_command   = reg_access && reg_write && reg_index == INDEX_COMMAND && !command_refused;
  assign counter_clear   = write_command && reg_wdata[2];
  assign gear_command    = write_command && reg_wdata[1];

  // Alignment state follows every accepted lock, and a host write replaces
  // it. The suspect flag stays until the host writes the state.
  always_ff @(posedge ctrl_clk or posedge power_rst)
    if (power_rst) begin
      stored_valid              <= 1'b0;
      stored_position           <= '0;
      stored_label              <= '0;
      measured_position         <= '0;
      settings.suspect          <= 1'b0;
      settings.base_tap         <= '0;
      settings.relock_toggle    <= 1'b0;
      settings.decision_toggle  <= 1'b0;
      settings.refuse           <= 1'b1;
      settings.label            <= '0;
      settings.outside          <= 1'b0;
    end else begin
      if (status_update && status_first)
        settings.decision_toggle <= status.request_toggle;

      if (granted) begin
        settings.decision_toggle <= status.request_toggle;
        settings.refuse          <= decision.refuse;
        settings.label           <= decision.label;
        settings.outside         <= decision.outside;
        measured_position        <= decision.position;
      end
      if (accepted) begin
        stored_valid    <= 1'b1;
        stored_position <= decision.position;
        stored_label    <= decision.label;
        if (decision.outside)
          settings.suspect <= 1'b1;
      end

      if (write_state) begin
        stored_valid     <= reg_wdata[31];
        stored_position  <= reg_wdata[7:0];
        stored_label     <= reg_wdata[9:8];
        settings.suspect <= 1'b0;
      end
      if (write_base)
        settings.base_tap <= reg_wdata[6:0];
      if (write_command && reg_wdata[0])
        settings.relock_toggle <= ~settings.relock_toggle;
    end

  assign base_tap = settings.base_tap;

  always_comb begin
    reg_rdata = '0;
    reg_error = reg_write;

    unique case (reg_index)
      INDEX_STATUS: begin
        reg_rdata[0]     = clock_present;
        reg_rdata[1]     = capture_hold;
        reg_rdata[2]     = capture_alive;
        reg_rdata[3]     = capture_alive && status.locked;
        reg_rdata[4]     = capture_alive && status.measuring;
        reg_rdata[5]     = capture_alive && status.refused;
        reg_rdata[6]     = settings.suspect;
        reg_rdata[8]     = aligner_alive;
        reg_rdata[9]     = aligner_alive && aligner_status.locked;
        reg_rdata[10]    = aligner_alive && aligner_status.refused;
        reg_rdata[14:12] = aligner_alive ? aligner_status.loss_cause : LOSS_NONE;
      end

      INDEX_ALIGN_STATE: begin
        reg_rdata[7:0] = stored_position;
        reg_rdata[9:8] = stored_label;
        reg_rdata[31]  = stored_valid;
        reg_error      = reg_write && state_refused;
      end

      INDEX_EDGE: begin
        reg_rdata[7:0]   = measured_position;
        reg_rdata[9:8]   = status.label;
        reg_rdata[10]    = status.first_bit[1];
        reg_rdata[11]    = status.slip;
        reg_rdata[12]    = status.outside;
        reg_rdata[13]    = status.cflag;
        reg_rdata[22:16] = status.crossing_taps;
        reg_rdata[30:24] = status.tap;
        reg_error        = reg_write || !capture_alive;
      end

      INDEX_BASE_TAP: begin
        reg_rdata[6:0] = settings.base_tap;
        reg_error      = reg_write && base_refused;
      end

      INDEX_COMMAND:
        reg_error = reg_write && command_refused;

      INDEX_ALIGNER: begin
        reg_rdata[0]     = aligner_status.locked;
        reg_rdata[1]     = aligner_status.refused;
        reg_rdata[12:8]  = aligner_status.offset;
        reg_rdata[23:16] = aligner_status.delay;
        reg_rdata[26:24] = aligner_status.loss_cause;
        reg_error        = reg_write || !aligner_alive;
      end

      default:
        reg_error = 1'b1;
    endcase
  end

endmodule
