// ============================================================================
// sequencer.sv : timing, integration and tone sequencer
// ============================================================================

module sequencer
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS        = 10,
  parameter int N_MIN_FRAMES     = 122,
  parameter int N_MAX_FRAMES     = 1_220_703,
  parameter int TICKS_PER_SECOND = 125_000_000,
  parameter int SPI_BITS         = 24,
  parameter int POINT_BITS       = 16,
  parameter bit TABLE_IN_EBR     = 1'b0,
  parameter int HANDOFF_FRAMES   = 4,
  localparam int MESSAGE_BITS    = 28 + BIN_W
) (
  // dsp_clk
  input  logic                dsp_clk,
  input  logic                dsp_rst,

  input  logic [INPUTS-1:0]   sample_valid,
  input  logic [2*INPUTS-1:0] sample_saturated,
  input  logic [31:0]         input_delays,
  input  logic [INPUTS-1:0]   relock_outside,
  input  logic                alignment_fault,
  input  logic [4:0]          sample_phase,
  input  logic [4:0]          placement_phase,

  input  logic                ref_pll_locked,
  input  logic                pps,
  output logic                time_phased,

  output logic                in_sof,
  output bin_tag_t            in_tag,

  input  logic                bank_ready,
  input  logic                bank_ready_bank,
  input  logic [15:0]         bank_ready_set_id,
  output logic                coef_active_bank,
  output logic                coef_swap_pending,
  output logic [15:0]         coef_set_id_0,
  output logic [15:0]         coef_set_id_1,

  output logic                integration_open,
  output logic [31:0]         open_sequence,
  output logic [31:0]         open_seconds,
  output logic [31:0]         open_ticks,
  output logic [15:0]         open_set_id,
  output logic [31:0]         open_delays,
  output logic                open_acc_bank,
  output logic                integration_close,
  output logic [31:0]         close_sequence,
  output logic [31:0]         close_frames,
  output logic [15:0]         close_flags,
  input  logic [8:0]          count_read_address,
  output logic [31:0]         count_read_data,
  output logic                count_read_valid,
  output logic                mirror_write,
  output logic [8:0]          mirror_address,
  output logic [31:0]         mirror_data,
  output logic                pass_busy,
  output logic                time_unverified,
  output logic [31:0]         next_sequence,

  output logic                syn_sclk,
  output logic                syn_mosi,
  output logic                syn_cs_n,
  input  logic                syn_miso,
  input  logic                syn_lock,

  // solver_clk
  input  logic                solver_clk,
  input  logic                solver_rst,
  output logic                cal_point_strobe,
  output logic [MESSAGE_BITS-1:0] cal_point,
  input  logic                cal_release,
  input  logic [8:0]          cal_release_point,
  output logic                cal_release_accept,

  // ctrl_clk
  input  logic                ctrl_clk,
  input  logic                ctrl_rst,
  input  reg_request_t        reg_request,
  output reg_response_t       reg_response
);

  localparam int N_W = $clog2(N_MAX_FRAMES + 1);

  // --------------------------------------------------------------------------
  // Input synchronizers
  // --------------------------------------------------------------------------
  logic ref_locked;
  logic synth_locked;

  // The lock synchronizer leaves reset high, so the cycles after a DSP reset
  // do not count as an unlocked reference.
  sync_bit #(.RESET_VALUE(1'b1)) u_ref_lock (
    .clk (dsp_clk), .rst (dsp_rst), .d (ref_pll_locked), .q (ref_locked)
  );

  sync_bit u_synth_lock (.clk(dsp_clk), .rst(dsp_rst), .d(syn_lock), .q(synth_locked));

  // --------------------------------------------------------------------------
  // Frame timing
  // --------------------------------------------------------------------------
  logic                 frame_end;
  logic                 frame_start;
  logic                 next_first;
  logic                 next_last;
  logic                 next_acc_bank;
  logic                 next_coef_bank;
  logic                 next_cal_acc;
  logic                 next_cal_first;

  frame_timing #(.LOG2_BINS(LOG2_BINS)) u_frame (
    .clk            (dsp_clk),
    .rst            (dsp_rst),
    .frame_end      (frame_end),
    .frame_start    (frame_start),
    .next_first     (next_first),
    .next_last      (next_last),
    .next_acc_bank  (next_acc_bank),
    .next_coef_bank (next_coef_bank),
    .next_cal_acc   (next_cal_acc),
    .next_cal_first (next_cal_first),
    .in_sof         (in_sof),
    .in_tag         (in_tag)
  );

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  logic        seconds_set;
  logic [31:0] seconds_set_value;
  logic signed [4:0] pps_offset;
  logic [31:0] seconds;
  logic [31:0] ticks;
  logic [4:0]  tick_residue;
  logic        seconds_set_pending;
  logic [31:0] seconds_next;
  logic        pps_missing;
  logic        pps_off;
  logic [15:0] pps_good_count;
  logic [7:0]  pps_missing_count;
  logic [7:0]  pps_off_count;

  time_base #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_time (
    .clk                 (dsp_clk),
    .rst                 (dsp_rst),
    .pps                 (pps),
    .seconds_set         (seconds_set),
    .seconds_set_value   (seconds_set_value),
    .seconds             (seconds),
    .ticks               (ticks),
    .tick_residue        (tick_residue),
    .phased              (time_phased),
    .time_unverified     (time_unverified),
    .seconds_set_pending (seconds_set_pending),
    .seconds_next        (seconds_next),
    .pps_missing         (pps_missing),
    .pps_off             (pps_off),
    .pps_good_count      (pps_good_count),
    .pps_missing_count   (pps_missing_count),
    .pps_off_count       (pps_off_count)
  );

  // --------------------------------------------------------------------------
  // Integration control
  // --------------------------------------------------------------------------
  logic [N_W-1:0] n_request;
  logic           boundary;
  logic           integrating;
  logic [31:0]    current_sequence;
  logic           tone_active;
  logic [15:0]    active_set_id;

  integration_control #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .N_MAX_FRAMES     (N_MAX_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND)
  ) u_integration (
    .clk               (dsp_clk),
    .rst               (dsp_rst),
    .frame_end         (frame_end),
    .frame_start       (frame_start),
    .sample_valid      (sample_valid),
    .sample_saturated  (sample_saturated),
    .n_request         (n_request),
    .ref_unlocked      (!ref_locked),
    .pps_missing       (pps_missing),
    .pps_off           (pps_off),
    .tone_active       (tone_active),
    .relock_outside    (|relock_outside),
    .time_unverified   (time_unverified),
    .alignment_fault   (alignment_fault),
    .seconds           (seconds),
    .seconds_next      (seconds_next),
    .ticks             (ticks),
    .tick_residue      (tick_residue),
    .sample_phase      (sample_phase),
    .placement_phase   (placement_phase),
    .pps_offset        (pps_offset),
    .active_set_id     (active_set_id),
    .input_delays      (input_delays),
    .next_first        (next_first),
    .next_last         (next_last),
    .next_acc_bank     (next_acc_bank),
    .boundary          (boundary),
    .integration_open  (integration_open),
    .open_sequence     (open_sequence),
    .open_seconds      (open_seconds),
    .open_ticks        (open_ticks),
    .open_set_id       (open_set_id),
    .open_delays       (open_delays),
    .open_acc_bank     (open_acc_bank),
    .integration_close (integration_close),
    .close_sequence    (close_sequence),
    .close_frames      (close_frames),
    .close_flags       (close_flags),
    .count_read_address (count_read_address),
    .count_read_data   (count_read_data),
    .count_read_valid  (count_read_valid),
    .mirror_write      (mirror_write),
    .mirror_address    (mirror_address),
    .mirror_data       (mirror_data),
    .pass_busy         (pass_busy),
    .integrating       (integrating),
    .current_sequence  (current_sequence),
    .next_sequence     (next_sequence)
  );

  // --------------------------------------------------------------------------
  // Coefficient bank state
  // --------------------------------------------------------------------------
  logic        active_bank;
  logic        swap_pending;
  logic        bank_protocol_error;

  coef_bank_state u_banks (
    .clk               (dsp_clk),
    .boundary          (boundary),
    .bank_ready        (bank_ready),
    .bank_ready_bank   (bank_ready_bank),
    .bank_ready_set_id (bank_ready_set_id),
    .next_coef_bank    (next_coef_bank),
    .active_bank       (active_bank),
    .swap_pending      (swap_pending),
    .set_id_0          (coef_set_id_0),
    .set_id_1          (coef_set_id_1),
    .active_set_id     (active_set_id),
    .protocol_error    (bank_protocol_error)
  );

  assign coef_active_bank  = active_bank;
  assign coef_swap_pending = swap_pending;

  // --------------------------------------------------------------------------
  // Tone sequencer and SPI master
  // --------------------------------------------------------------------------
  logic [7:0]          points;
  logic [15:0]         accumulate_frames;
  logic [15:0]         settle_frames;
  logic [SPI_BITS-1:0] tone_off_word;
  logic [SPI_BITS-POINT_BITS-1:0] point_prefix;
  logic [7:0]          spi_half_period;
  logic                sweep_start;
  logic                sweep_abort;
  logic                raw_send;
  logic [SPI_BITS-1:0] raw_word;
  logic                table_write;
  logic [7:0]          table_write_address;
  logic [7:0]          table_address;
  logic [POINT_BITS+BIN_W-1:0] table_write_data;
  logic [POINT_BITS+BIN_W-1:0] table_read_data;
  logic                table_check;
  logic                check_done;
  logic                check_refused;
  logic                check_range;
  logic                check_order;
  logic [7:0]          check_entry;
  logic                spi_start;
  logic [SPI_BITS-1:0] spi_word;
  logic                spi_busy;
  logic                spi_done;
  logic [SPI_BITS-1:0] spi_read_word;
  logic                sweep_idle;
  logic [2:0]          sweep_state;
  logic                point_sideband;
  logic [6:0]          point_index;
  logic                solver_busy;
  logic [7:0]          sweeps_done;
  logic [7:0]          sweeps_aborted;

  tone_sequencer #(
    .LOG2_BINS      (LOG2_BINS),
    .SPI_BITS       (SPI_BITS),
    .POINT_BITS     (POINT_BITS),
    .BIN_BITS       (BIN_W),
    .TABLE_IN_EBR   (TABLE_IN_EBR),
    .HANDOFF_FRAMES (HANDOFF_FRAMES)
  ) u_tone (
    .clk                (dsp_clk),
    .rst                (dsp_rst),
    .frame_end          (frame_end),
    .next_cal_acc       (next_cal_acc),
    .next_cal_first     (next_cal_first),
    .points             (points),
    .accumulate_frames  (accumulate_frames),
    .settle_frames      (settle_frames),
    .tone_off_word      (tone_off_word),
    .point_prefix       (point_prefix),
    .start              (sweep_start),
    .abort              (sweep_abort),
    .raw_send           (raw_send),
    .raw_word           (raw_word),
    .table_write        (table_write),
    .table_write_address (table_write_address),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .check_start        (table_check),
    .check_done         (check_done),
    .check_refused      (check_refused),
    .check_range        (check_range),
    .check_order        (check_order),
    .check_entry        (check_entry),
    .spi_start          (spi_start),
    .spi_word           (spi_word),
    .spi_busy           (spi_busy),
    .spi_done           (spi_done),
    .tone_active        (tone_active),
    .idle               (sweep_idle),
    .state_code         (sweep_state),
    .point_sideband     (point_sideband),
    .point_index        (point_index),
    .solver_busy        (solver_busy),
    .sweeps_done        (sweeps_done),
    .sweeps_aborted     (sweeps_aborted),
    .solver_clk         (solver_clk),
    .solver_rst         (solver_rst),
    .cal_point_strobe   (cal_point_strobe),
    .cal_point          (cal_point),
    .cal_release        (cal_release),
    .cal_release_point  (cal_release_point),
    .cal_release_accept (cal_release_accept)
  );

  spi_master #(.BITS(SPI_BITS)) u_spi (
    .clk         (dsp_clk),
    .half_period (spi_half_period),
    .start       (spi_start),
    .word        (spi_word),
    .busy        (spi_busy),
    .done        (spi_done),
    .read_word   (spi_read_word),
    .sclk        (syn_sclk),
    .mosi        (syn_mosi),
    .cs_n        (syn_cs_n),
    .miso        (syn_miso)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        request_strobe;
  logic        request_write;
  logic        request_block;
  logic [5:0]  request_offset;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  register_bridge u_bridge (
    .ctrl_clk             (ctrl_clk),
    .ctrl_rst             (ctrl_rst),
    .reg_request          (reg_request),
    .reg_response         (reg_response),
    .dsp_clk              (dsp_clk),
    .dsp_rst              (dsp_rst),
    .request_strobe       (request_strobe),
    .request_write        (request_write),
    .request_block        (request_block),
    .request_offset       (request_offset),
    .request_data         (request_data),
    .response_valid       (response_valid),
    .response_error       (response_error),
    .response_data        (response_data)
  );

  sequencer_registers #(
    .N_MIN_FRAMES (N_MIN_FRAMES),
    .N_MAX_FRAMES (N_MAX_FRAMES),
    .SPI_BITS     (SPI_BITS),
    .POINT_BITS   (POINT_BITS),
    .BIN_BITS     (BIN_W)
  ) u_registers (
    .clk                     (dsp_clk),
    .rst                     (dsp_rst),
    .request_strobe          (request_strobe),
    .request_write           (request_write),
    .request_block           (request_block),
    .request_offset          (request_offset),
    .request_data            (request_data),
    .response_valid          (response_valid),
    .response_error          (response_error),
    .response_data           (response_data),
    .n_request               (n_request),
    .integrating             (integrating),
    .current_sequence        (current_sequence),
    .integration_close       (integration_close),
    .close_flags             (close_flags[10:0]),
    .seconds_set             (seconds_set),
    .seconds_set_value       (seconds_set_value),
    .pps_offset              (pps_offset),
    .seconds                 (seconds),
    .ticks                   (ticks),
    .phased                  (time_phased),
    .time_unverified         (time_unverified),
    .seconds_set_pending     (seconds_set_pending),
    .ref_locked              (ref_locked),
    .pps_good_count          (pps_good_count),
    .pps_missing_count       (pps_missing_count),
    .pps_off_count           (pps_off_count),
    .active_bank             (active_bank),
    .swap_pending            (swap_pending),
    .bank_protocol_error     (bank_protocol_error),
    .points                  (points),
    .accumulate_frames       (accumulate_frames),
    .settle_frames           (settle_frames),
    .tone_off_word           (tone_off_word),
    .point_prefix            (point_prefix),
    .spi_half_period         (spi_half_period),
    .sweep_start             (sweep_start),
    .sweep_abort             (sweep_abort),
    .raw_send                (raw_send),
    .raw_word                (raw_word),
    .table_write             (table_write),
    .table_write_address     (table_write_address),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .table_read_data         (table_read_data),
    .check_start             (table_check),
    .check_done              (check_done),
    .check_refused           (check_refused),
    .check_range             (check_range),
    .check_order             (check_order),
    .check_entry             (check_entry),
    .sweep_state             (sweep_state),
    .sweep_idle              (sweep_idle),
    .tone_active             (tone_active),
    .synth_locked            (synth_locked),
    .solver_busy             (solver_busy),
    .spi_busy                (spi_busy),
    .point_sideband          (point_sideband),
    .point_index             (point_index),
    .spi_read_word           (spi_read_word),
    .sweeps_done             (sweeps_done),
    .sweeps_aborted          (sweeps_aborted)
  );

endmodule
