// ============================================================================
// ssb_top.sv : sideband-separating spectrometer, production image
// ============================================================================

module ssb_top
  import ssb_pkg::*;
#(
  parameter int          LOG2_BINS        = 10,
  parameter int          N_MIN_FRAMES     = 122,
  parameter int          TICKS_PER_SECOND = 125_000_000,
  parameter int          HANDOFF_FRAMES   = 4,
  parameter int          POR_LOG2         = 20,
  parameter int          LOG2_PPS_WAIT    = 27,
  parameter logic [15:0] VERSION_MAJOR    = 16'd1,
  parameter logic [15:0] VERSION_MINOR    = 16'd0,
  parameter logic [31:0] WATCHDOG_CYCLES  = 32'd3_000_000_000,
  parameter int          DELAY_CYCLES     = 50_000,
  parameter int          LAMP_HOLD_CYCLES = 5_000_000,
  parameter int          KEEPALIVE_UNIT   = 50_000,
  parameter int          PHY_RESET_CYCLES = 500_000,
  parameter int          PHY_WAIT_CYCLES  = 2_500_000,
  parameter int          PHY_POLL_CYCLES  = 50_000
) (
  input  logic [3:0]  adc_dco,
  input  logic [23:0] adc_data,
  input  logic [3:0]  adc_mark,

  input  logic        ref_10m,
  input  logic        pps_in,
  output logic        syn_sclk,
  output logic        syn_mosi,
  input  logic        syn_miso,
  output logic        syn_cs_n,
  input  logic        syn_lock,

  input  logic        osc_50m,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output wire         programn_out,
  output logic [3:0]  led
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic dsp_clk;
  logic solver_clk;
  logic ref_locked;
  logic sys_clk;
  logic tx_clk_90;
  logic sys_locked;
  logic ctrl_clk;
  logic rx_clk;

  logic [INPUTS-1:0] cap_clk;

  ssb_clocks u_clocks (
    .ref_10m    (ref_10m),
    .osc_50m    (osc_50m),
    .dsp_clk    (dsp_clk),
    .solver_clk (solver_clk),
    .ref_locked (ref_locked),
    .sys_clk    (sys_clk),
    .tx_clk_90  (tx_clk_90),
    .sys_locked (sys_locked),
    .ctrl_clk   (ctrl_clk)
  );

  logic                            power_on_rst;
  logic                            ctrl_rst;
  logic                            dsp_rst;
  logic                            solver_rst;
  logic                            sys_rst;
  logic                            rx_rst;
  logic [INPUTS-1:0]               cap_rst;
  logic [INPUTS-1:0]               capture_request;
  logic                            window_end;
  logic [system_pkg::DOMAINS-1:0]  in_reset;
  logic [system_pkg::DOMAINS-1:0]  clock_present;
  logic [system_pkg::DOMAINS-1:0]  reset_command;
  logic                            records_hold;

  reset_control #(
    .POR_LOG2 (POR_LOG2)
  ) u_resets (
    .ctrl_clk        (ctrl_clk),
    .dsp_clk         (dsp_clk),
    .solver_clk      (solver_clk),
    .sys_clk         (sys_clk),
    .rx_clk          (rx_clk),
    .cap_clk         (cap_clk),
    .ref_locked      (ref_locked),
    .sys_locked      (sys_locked),
    .records_hold    (records_hold),
    .command         (reset_command),
    .power_on_rst    (power_on_rst),
    .ctrl_rst        (ctrl_rst),
    .dsp_rst         (dsp_rst),
    .solver_rst      (solver_rst),
    .sys_rst         (sys_rst),
    .rx_rst          (rx_rst),
    .cap_rst         (cap_rst),
    .capture_request (capture_request),
    .window_end      (window_end),
    .in_reset        (in_reset),
    .clock_present   (clock_present)
  );

  // Local reset copies
  // Every unit takes its reset from its own register, so the domain reset nets
  // drive a few flip-flops each rather than the whole die. Every copy adds the
  // same one cycle, so the units of a domain leave reset together.
  localparam int DSP_UNITS    = 15;
  localparam int SOLVER_UNITS = 4;
  localparam int SYS_UNITS    = 3;

  localparam int DSP_TOP        = 0;
  localparam int DSP_CAPTURE    = 1;
  localparam int DSP_SEQUENCER  = 2;
  localparam int DSP_FFT        = 3;   // 3 to 6
  localparam int DSP_COMBINER   = 7;   // 7 and 8
  localparam int DSP_BANKS      = 9;
  localparam int DSP_SCIENCE    = 10;
  localparam int DSP_READOUT    = 11;
  localparam int DSP_CAL        = 12;  // 12 and 13
  localparam int DSP_WINDOW     = 14;

  localparam int SOLVER_SEQUENCER = 0;
  localparam int SOLVER_BANKS     = 1;
  localparam int SOLVER_WINDOW    = 2;
  localparam int SOLVER_SOLVER    = 3;

  localparam int SYS_READOUT = 0;
  localparam int SYS_SLICE   = 1;
  localparam int SYS_NET     = 2;

  logic [DSP_UNITS-1:0]    dsp_rst_local;
  logic [SOLVER_UNITS-1:0] solver_rst_local;
  logic [SYS_UNITS-1:0]    sys_rst_local;

  for (genvar u = 0; u < DSP_UNITS; u++) begin : g_dsp_rst
    reset_copy u_copy (.clk(dsp_clk), .rst_in(dsp_rst), .rst(dsp_rst_local[u]));
  end

  for (genvar u = 0; u < SOLVER_UNITS; u++) begin : g_solver_rst
    reset_copy u_copy (.clk(solver_clk), .rst_in(solver_rst), .rst(solver_rst_local[u]));
  end

  for (genvar u = 0; u < SYS_UNITS; u++) begin : g_sys_rst
    reset_copy u_copy (.clk(sys_clk), .rst_in(sys_rst), .rst(sys_rst_local[u]));
  end

  // PPS into dsp_clk, one pulse a rising edge
  logic pps_level;
  logic pps_seen;
  logic pps_pulse;

  // The synchronizer is left out of the DSP reset, so it holds the pin's
  // level at the release and an edge in the next cycle is seen. The last
  // level resets to high, so a PPS already high at the release is no edge.
  sync_bit u_pps_sync (
    .clk (dsp_clk),
    .rst (1'b0),
    .d   (pps_in),
    .q   (pps_level)
  );

  always_ff @(posedge dsp_clk or posedge dsp_rst_local[DSP_TOP])
    if (dsp_rst_local[DSP_TOP]) pps_seen <= 1'b1;
    else                        pps_seen <= pps_level;

  assign pps_pulse = pps_level && !pps_seen;

  // ==========================================================================
  // Register bus
  // ==========================================================================
  reg_request_t  reg_request  [net_pkg::REG_TARGETS];
  reg_response_t reg_response [net_pkg::REG_TARGETS];

  // Timing and calibration share the sequencer's slave. One request is
  // outstanding at a time, so the two request ports never drive together.
  reg_request_t  sequencer_request;
  reg_response_t sequencer_response;

  assign sequencer_request = reg_request[net_pkg::TARGET_TIMING] | reg_request[net_pkg::TARGET_CALIBRATION];
  assign reg_response[net_pkg::TARGET_TIMING]      = sequencer_response;
  assign reg_response[net_pkg::TARGET_CALIBRATION] = sequencer_response;

  // ==========================================================================
  // ADC capture and alignment
  // ==========================================================================
  logic [INPUTS-1:0] gear_reset;
  logic [INPUTS-1:0] align_word;
  logic [INPUTS-1:0] delay_load_n;
  logic [INPUTS-1:0] delay_move;
  logic [INPUTS-1:0] delay_direction;
  logic [INPUTS-1:0] delay_cflag;
  logic [23:0]       data_bits [INPUTS];
  logic [3:0]        mark_bits [INPUTS];

  for (genvar i = 0; i < INPUTS; i++) begin : g_adc
    adc_io u_io (
      .adc_dco         (adc_dco[i]),
      .adc_data        (adc_data[6*i +: 6]),
      .adc_mark        (adc_mark[i]),
      .gear_reset      (gear_reset[i]),
      .align_word      (align_word[i]),
      .delay_load_n    (delay_load_n[i]),
      .delay_move      (delay_move[i]),
      .delay_direction (delay_direction[i]),
      .delay_cflag     (delay_cflag[i]),
      .cap_clk         (cap_clk[i]),
      .data_bits       (data_bits[i]),
      .mark_bits       (mark_bits[i])
    );
  end

  logic [11:0]       sample_even [INPUTS];
  logic [11:0]       sample_odd  [INPUTS];
  logic [INPUTS-1:0] sample_valid;
  logic [INPUTS-1:0] sample_outside;
  logic [4:0]        sample_phase;
  logic [4:0]        placement_phase;
  logic [INPUTS-1:0] alignment_lost;
  logic [INPUTS-1:0] placement_refused;
  logic [7:0]        input_delay [INPUTS];

  capture_unit #(
    .LOG2_PPS_WAIT (LOG2_PPS_WAIT)
  ) u_capture (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .power_rst         (power_on_rst),
    .dsp_clk           (dsp_clk),
    .dsp_rst           (dsp_rst_local[DSP_CAPTURE]),
    .capture_reset     (capture_request),
    .cap_clk           (cap_clk),
    .gear_reset        (gear_reset),
    .align_word        (align_word),
    .delay_load_n      (delay_load_n),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .delay_cflag       (delay_cflag),
    .data_bits         (data_bits),
    .mark_bits         (mark_bits),
    .pps               (pps_pulse),
    .sample_even       (sample_even),
    .sample_odd        (sample_odd),
    .sample_valid      (sample_valid),
    .sample_outside    (sample_outside),
    .sample_phase      (sample_phase),
    .placement_phase   (placement_phase),
    .alignment_lost    (alignment_lost),
    .placement_refused (placement_refused),
    .input_delay       (input_delay),
    .reg_request       (reg_request[net_pkg::TARGET_ADC]),
    .reg_response      (reg_response[net_pkg::TARGET_ADC])
  );

  // Saturated samples
  // A valid sample at +2047 or -2048, registered once beside the aligner.
  // The sequencer takes them one cycle after sample_valid. Each sample is
  // tested in four groups of four inputs that share bit 10, and the groups
  // are kept apart so that each maps to one LUT4.
  logic [2*INPUTS-1:0] sample_saturated;

  for (genvar s = 0; s < 2 * INPUTS; s++) begin : g_saturated
    logic [SAMPLE_W-1:0] code;
    (* keep *) logic top_bits;
    (* keep *) logic upper_bits;
    (* keep *) logic lower_bits;
    (* keep *) logic bottom_bits;

    assign code        = s[0] ? sample_odd[s/2] : sample_even[s/2];
    assign top_bits    = (code[11] ^ code[10]) && code[10] == code[9] && code[10] == code[8];
    assign upper_bits  = code[10] == code[7] && code[10] == code[6] && code[10] == code[5];
    assign lower_bits  = code[10] == code[4] && code[10] == code[3] && code[10] == code[2];
    assign bottom_bits = sample_valid[s/2] && code[10] == code[1] && code[10] == code[0];

    always_ff @(posedge dsp_clk) sample_saturated[s] <= top_bits && upper_bits && lower_bits && bottom_bits;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        in_sof;
  bin_tag_t    in_tag;
  logic        time_phased;
  logic        time_unverified;

  logic        bank_ready;
  logic        bank_ready_bank;
  logic [15:0] bank_ready_set_id;
  logic        coef_active_bank;
  logic        coef_swap_pending;
  logic [15:0] coef_set_id_0;
  logic [15:0] coef_set_id_1;

  logic        integration_open;
  logic [31:0] open_sequence;
  logic [31:0] open_seconds;
  logic [31:0] open_ticks;
  logic [15:0] open_set_id;
  logic [31:0] open_delays;
  logic        open_acc_bank;
  logic        integration_close;
  logic [31:0] close_sequence;
  logic [31:0] close_frames;
  logic [15:0] close_flags;
  logic [8:0]  count_read_address;
  logic [31:0] count_read_data;
  logic        count_read_valid;
  logic        mirror_write;
  logic [8:0]  mirror_address;
  logic [31:0] mirror_data;
  logic        pass_busy;
  logic [31:0] next_sequence;

  logic        cal_point_strobe;
  logic [BIN_W+27:0] cal_point;
  logic        cal_release;
  logic [8:0]  cal_release_point;
  logic        cal_release_accept;

  sequencer #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND),
    .TABLE_IN_EBR     (1'b1),
    .HANDOFF_FRAMES   (HANDOFF_FRAMES)
  ) u_sequencer (
    .dsp_clk                 (dsp_clk),
    .dsp_rst                 (dsp_rst_local[DSP_SEQUENCER]),
    .sample_valid            (sample_valid),
    .sample_saturated        (sample_saturated),
    .input_delays            ({input_delay[3], input_delay[2], input_delay[1], input_delay[0]}),
    .relock_outside          (sample_outside),
    .alignment_fault         (|alignment_lost),
    .sample_phase            (sample_phase),
    .placement_phase         (placement_phase),
    .ref_pll_locked          (ref_locked),
    .pps                     (pps_pulse),
    .time_phased             (time_phased),
    .in_sof                  (in_sof),
    .in_tag                  (in_tag),
    .bank_ready              (bank_ready),
    .bank_ready_bank         (bank_ready_bank),
    .bank_ready_set_id       (bank_ready_set_id),
    .coef_active_bank        (coef_active_bank),
    .coef_swap_pending       (coef_swap_pending),
    .coef_set_id_0           (coef_set_id_0),
    .coef_set_id_1           (coef_set_id_1),
    .integration_open        (integration_open),
    .open_sequence           (open_sequence),
    .open_seconds            (open_seconds),
    .open_ticks              (open_ticks),
    .open_set_id             (open_set_id),
    .open_delays             (open_delays),
    .open_acc_bank           (open_acc_bank),
    .integration_close       (integration_close),
    .close_sequence          (close_sequence),
    .close_frames            (close_frames),
    .close_flags             (close_flags),
    .count_read_address      (count_read_address),
    .count_read_data         (count_read_data),
    .count_read_valid        (count_read_valid),
    .mirror_write            (mirror_write),
    .mirror_address          (mirror_address),
    .mirror_data             (mirror_data),
    .pass_busy               (pass_busy),
    .time_unverified         (time_unverified),
    .next_sequence           (next_sequence),
    .syn_sclk                (syn_sclk),
    .syn_mosi                (syn_mosi),
    .syn_cs_n                (syn_cs_n),
    .syn_miso                (syn_miso),
    .syn_lock                (syn_lock),
    .solver_clk              (solver_clk),
    .solver_rst              (solver_rst_local[SOLVER_SEQUENCER]),
    .cal_point_strobe        (cal_point_strobe),
    .cal_point               (cal_point),
    .cal_release             (cal_release),
    .cal_release_point       (cal_release_point),
    .cal_release_accept      (cal_release_accept),
    .ctrl_clk                (ctrl_clk),
    .ctrl_rst                (ctrl_rst),
    .reg_request             (sequencer_request),
    .reg_response            (sequencer_response)
  );

  // ==========================================================================
  // FFTs
  // ==========================================================================
  logic                  fft_valid       [INPUTS];
  bin_tag_t              fft_tag         [INPUTS];
  logic [BIN_DATA_W-1:0] fft_re          [INPUTS];
  logic [BIN_DATA_W-1:0] fft_im          [INPUTS];
  logic [INPUTS-1:0]     fft_input_valid;

  for (genvar i = 0; i < INPUTS; i++) begin : g_fft
    fft_real #(
      .LOG2_BINS (LOG2_BINS)
    ) u_fft (
      .clk             (dsp_clk),
      .rst             (dsp_rst_local[DSP_FFT + i]),
      .in_valid        (1'b1),
      .in_sof          (in_sof),
      .in_even         (sample_even[i]),
      .in_odd          (sample_odd[i]),
      .in_sample_valid (sample_valid[i]),
      .in_tag          (in_tag),
      .out_valid       (fft_valid[i]),
      .out_tag         (fft_tag[i]),
      .out_re          (fft_re[i]),
      .out_im          (fft_im[i]),
      .out_input_valid (fft_input_valid[i])
    );
  end

  // The four FFTs run in lockstep, so one tag serves all of them
  bin_tag_t bin_tag;

  always_comb begin
    bin_tag          = fft_tag[0];
    bin_tag.in_valid = fft_input_valid;
  end

  // ==========================================================================
  // Sideband combiners and coefficient banks
  // ==========================================================================
  logic                  combined_valid [2];
  bin_tag_t              combined_tag   [2];
  logic signed [15:0]    usb_re [2];
  logic signed [15:0]    usb_im [2];
  logic signed [15:0]    lsb_re [2];
  logic signed [15:0]    lsb_im [2];
  logic [1:0]            reading_bank;
  logic [1:0]            reading_valid;

  logic [1:0]            coef_wr_en;
  logic [1:0]            coef_rd_en;
  logic                  coef_bank;
  logic [BIN_W-1:0]      coef_bin;
  logic                  coef_sideband;
  logic [2*COEF_W-1:0]   coef_wr_data;
  logic [1:0][2*COEF_W-1:0] coef_rd_data;
  logic [1:0]            coef_rd_valid;

  for (genvar p = 0; p < 2; p++) begin : g_combiner
    sideband_combiner #(
      .LOG2_BINS (LOG2_BINS)
    ) u_combiner (
      .dsp_clk                 (dsp_clk),
      .dsp_rst                 (dsp_rst_local[DSP_COMBINER + p]),
      .in_valid                (fft_valid[2*p]),
      .in_tag                  (bin_tag),
      .in_i_re                 (fft_re[2*p]),
      .in_i_im                 (fft_im[2*p]),
      .in_q_re                 (fft_re[2*p+1]),
      .in_q_im                 (fft_im[2*p+1]),
      .out_valid               (combined_valid[p]),
      .out_tag                 (combined_tag[p]),
      .out_usb_re              (usb_re[p]),
      .out_usb_im              (usb_im[p]),
      .out_lsb_re              (lsb_re[p]),
      .out_lsb_im              (lsb_im[p]),
      .coef_bank_reading       (reading_bank[p]),
      .coef_bank_reading_valid (reading_valid[p]),
      .solver_clk              (solver_clk),
      .coef_wr_en              (coef_wr_en[p]),
      .coef_rd_en              (coef_rd_en[p]),
      .coef_bank               (coef_bank),
      .coef_bin                (coef_bin),
      .coef_sideband           (coef_sideband),
      .coef_wr_data            (coef_wr_data),
      .coef_rd_data            (coef_rd_data[p]),
      .coef_rd_valid           (coef_rd_valid[p])
    );
  end

  logic                solver_request;
  logic                solver_grant;
  logic                solver_write_valid;
  logic                solver_write_ready;
  logic                solver_write_combiner;
  logic                solver_write_sideband;
  logic [BIN_W-1:0]    solver_write_bin;
  logic [2*COEF_W-1:0] solver_write_data;
  logic                solver_done;
  logic [15:0]         solver_set_id;
  logic [31:0]         solver_min_power;
  logic [31:0]         solver_status;

  coef_bank_manager #(
    .LOG2_BINS (LOG2_BINS)
  ) u_bank_manager (
    .solver_clk            (solver_clk),
    .solver_rst            (solver_rst_local[SOLVER_BANKS]),
    .dsp_rst               (dsp_rst_local[DSP_BANKS]),
    .ref_unlocked          (!ref_locked),
    .dsp_clk               (dsp_clk),
    .dsp_active_bank       (coef_active_bank),
    .dsp_swap_pending      (coef_swap_pending),
    .dsp_tag_bank          (in_tag.coef_bank),
    .dsp_set_id_0          (coef_set_id_0),
    .dsp_set_id_1          (coef_set_id_1),
    .dsp_reading_bank      (reading_bank),
    .dsp_reading_valid     (reading_valid),
    .dsp_bank_ready        (bank_ready),
    .dsp_bank_ready_bank   (bank_ready_bank),
    .dsp_bank_ready_set_id (bank_ready_set_id),
    .coef_wr_en            (coef_wr_en),
    .coef_rd_en            (coef_rd_en),
    .coef_bank             (coef_bank),
    .coef_bin              (coef_bin),
    .coef_sideband         (coef_sideband),
    .coef_wr_data          (coef_wr_data),
    .coef_rd_data          (coef_rd_data),
    .coef_rd_valid         (coef_rd_valid),
    .solver_request        (solver_request),
    .solver_grant          (solver_grant),
    .solver_grant_bank     (),
    .solver_write_valid    (solver_write_valid),
    .solver_write_ready    (solver_write_ready),
    .solver_write_combiner (solver_write_combiner),
    .solver_write_sideband (solver_write_sideband),
    .solver_write_bin      (solver_write_bin),
    .solver_write_data     (solver_write_data),
    .solver_done           (solver_done),
    .solver_set_id         (solver_set_id),
    .solver_min_power      (solver_min_power),
    .solver_status         (solver_status),
    .ctrl_clk              (ctrl_clk),
    .ctrl_rst              (ctrl_rst),
    .reg_request           (reg_request[net_pkg::TARGET_COEF]),
    .reg_response          (reg_response[net_pkg::TARGET_COEF])
  );

  // ==========================================================================
  // Science correlator and readout
  // ==========================================================================
  logic               bank_retired;
  logic               bank_retired_bank;
  logic               bank_write_start;
  logic               bank_write_start_bank;
  logic               read_en;
  logic               read_bank;
  logic [2:0]         read_spectrum;
  logic [BIN_W-1:0]   read_bin;
  logic [ACC_W-1:0]   read_data;
  logic               read_valid;

  science_correlator #(
    .LOG2_BINS (LOG2_BINS)
  ) u_science (
    .dsp_clk               (dsp_clk),
    .dsp_rst               (dsp_rst_local[DSP_SCIENCE]),
    .in_valid              (combined_valid[0]),
    .in_tag                (combined_tag[0]),
    .in_usb_a_re           (usb_re[0]),
    .in_usb_a_im           (usb_im[0]),
    .in_usb_b_re           (usb_re[1]),
    .in_usb_b_im           (usb_im[1]),
    .in_lsb_a_re           (lsb_re[0]),
    .in_lsb_a_im           (lsb_im[0]),
    .in_lsb_b_re           (lsb_re[1]),
    .in_lsb_b_im           (lsb_im[1]),
    .bank_retired          (bank_retired),
    .bank_retired_bank     (bank_retired_bank),
    .bank_write_start      (bank_write_start),
    .bank_write_start_bank (bank_write_start_bank),
    .read_en               (read_en),
    .read_bank             (read_bank),
    .read_spectrum         (read_spectrum),
    .read_bin              (read_bin),
    .read_data             (read_data),
    .read_valid            (read_valid)
  );

  logic        readout_valid;
  logic [7:0]  readout_data;
  logic        readout_last;
  logic [15:0] readout_length;
  logic        readout_ready;
  logic        event_packet_sent;
  logic        event_overrun;
  logic        event_aborted;
  logic        event_dropped;
  logic        stream_done;

  readout_unit #(
    .LOG2_BINS (LOG2_BINS)
  ) u_readout (
    .power_on_rst          (power_on_rst),
    .dsp_clk               (dsp_clk),
    .dsp_rst               (dsp_rst_local[DSP_READOUT]),
    .integration_open      (integration_open),
    .open_sequence         (open_sequence),
    .open_seconds          (open_seconds),
    .open_ticks            (open_ticks),
    .open_set_id           (open_set_id),
    .open_delays           (open_delays),
    .integration_close     (integration_close),
    .close_sequence        (close_sequence),
    .close_frames          (close_frames),
    .close_flags           (close_flags),
    .count_read_address    (count_read_address),
    .count_read_data       (count_read_data),
    .count_read_valid      (count_read_valid),
    .mirror_write          (mirror_write),
    .mirror_address        (mirror_address),
    .mirror_data           (mirror_data),
    .pass_busy             (pass_busy),
    .records_hold          (records_hold),
    .bank_retired          (bank_retired),
    .bank_retired_bank     (bank_retired_bank),
    .bank_write_start      (bank_write_start),
    .bank_write_start_bank (bank_write_start_bank),
    .read_en               (read_en),
    .read_bank             (read_bank),
    .read_spectrum         (read_spectrum),
    .read_bin              (read_bin),
    .read_data             (read_data),
    .read_valid            (read_valid),
    .sys_clk               (sys_clk),
    .sys_rst               (sys_rst_local[SYS_READOUT]),
    .stream_valid          (readout_valid),
    .stream_data           (readout_data),
    .stream_last           (readout_last),
    .stream_length         (readout_length),
    .stream_ready          (readout_ready),
    .stream_done           (stream_done),
    .event_packet_sent     (event_packet_sent),
    .event_overrun         (event_overrun),
    .event_aborted         (event_aborted),
    .event_dropped         (event_dropped)
  );

  // The readout sits beside the accumulators and the MAC beside its pins, so
  // the stream between them is registered in both directions, twice, so that
  // one slice can sit by each end.
  logic        middle_valid;
  logic [7:0]  middle_data;
  logic        middle_last;
  logic [15:0] middle_length;
  logic        middle_ready;
  logic        stream_valid;
  logic [7:0]  stream_data;
  logic        stream_last;
  logic [15:0] stream_length;
  logic        stream_ready;

  stream_slice #(
    .WIDTH (25)
  ) u_stream_slice_readout (
    .clk       (sys_clk),
    .rst       (sys_rst_local[SYS_SLICE]),
    .in_valid  (readout_valid),
    .in_data   ({readout_last, readout_length, readout_data}),
    .in_ready  (readout_ready),
    .out_valid (middle_valid),
    .out_data  ({middle_last, middle_length, middle_data}),
    .out_ready (middle_ready)
  );

  stream_slice #(
    .WIDTH (25)
  ) u_stream_slice (
    .clk       (sys_clk),
    .rst       (sys_rst_local[SYS_SLICE]),
    .in_valid  (middle_valid),
    .in_data   ({middle_last, middle_length, middle_data}),
    .in_ready  (middle_ready),
    .out_valid (stream_valid),
    .out_data  ({stream_last, stream_length, stream_data}),
    .out_ready (stream_ready)
  );

  // ==========================================================================
  // Calibration correlators, window reader and solver
  // ==========================================================================
  logic [1:0]                 accumulating;
  logic [1:0]                 window_read_en;
  logic [BIN_W-1:0]           window_read_bin;
  logic [1:0]                 window_read_valid;
  logic [1:0][3:0][ACC_W-1:0] window_read_sums;

  for (genvar p = 0; p < 2; p++) begin : g_calibration
    calibration_correlator #(
      .LOG2_BINS (LOG2_BINS)
    ) u_calibration (
      .dsp_clk      (dsp_clk),
      .dsp_rst      (dsp_rst_local[DSP_CAL + p]),
      .in_valid     (fft_valid[2*p]),
      .in_tag       (bin_tag),
      .in_i_re      (fft_re[2*p]),
      .in_i_im      (fft_im[2*p]),
      .in_q_re      (fft_re[2*p+1]),
      .in_q_im      (fft_im[2*p+1]),
      .accumulating (accumulating[p]),
      .read_en      (window_read_en[p]),
      .read_bin     (window_read_bin),
      .read_valid   (window_read_valid[p]),
      .read_ii      (window_read_sums[p][0]),
      .read_qq      (window_read_sums[p][1]),
      .read_iq_re   (window_read_sums[p][2]),
      .read_iq_im   (window_read_sums[p][3])
    );
  end

  logic               window_request;
  logic [BIN_W-1:0]   window_start_bin;
  logic [BIN_W:0]     window_count;
  logic               window_polarization;
  logic               window_ready;
  logic               window_cancelled;
  logic               window_valid;
  logic [ACC_W-1:0]   window_data;
  logic [1:0]         window_spectrum;
  logic               window_last;
  logic               window_overlap;
  logic               window_pop;

  calibration_window_reader #(
    .LOG2_BINS (LOG2_BINS)
  ) u_window_reader (
    .solver_clk          (solver_clk),
    .solver_rst          (solver_rst_local[SOLVER_WINDOW]),
    .window_request      (window_request),
    .window_start_bin    (window_start_bin),
    .window_count        (window_count),
    .window_polarization (window_polarization),
    .window_ready        (window_ready),
    .window_cancelled    (window_cancelled),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_spectrum     (window_spectrum),
    .window_bin          (),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (window_pop),
    .dsp_clk             (dsp_clk),
    .dsp_rst             (dsp_rst_local[DSP_WINDOW]),
    .accumulating        (accumulating),
    .read_en             (window_read_en),
    .read_bin            (window_read_bin),
    .read_valid          (window_read_valid),
    .read_sums           (window_read_sums)
  );

  // The expected tone bins come with the point messages from the tone table.
  coefficient_solver #(
    .LOG2_BINS (LOG2_BINS)
  ) u_solver (
    .solver_clk          (solver_clk),
    .solver_rst          (solver_rst_local[SOLVER_SOLVER]),
    .min_power           (solver_min_power),
    .cal_point_strobe    (cal_point_strobe),
    .cal_point           (cal_point),
    .cal_release         (cal_release),
    .cal_release_point   (cal_release_point),
    .cal_release_accept  (cal_release_accept),
    .window_request      (window_request),
    .window_start_bin    (window_start_bin),
    .window_count        (window_count),
    .window_polarization (window_polarization),
    .window_ready        (window_ready),
    .window_cancelled    (window_cancelled),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_spectrum     (window_spectrum),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (window_pop),
    .bank_request        (solver_request),
    .bank_grant          (solver_grant),
    .write_valid         (solver_write_valid),
    .write_ready         (solver_write_ready),
    .write_combiner      (solver_write_combiner),
    .write_sideband      (solver_write_sideband),
    .write_bin           (solver_write_bin),
    .write_data          (solver_write_data),
    .bank_done           (solver_done),
    .bank_set_id         (solver_set_id),
    .status              (solver_status)
  );

  // ==========================================================================
  // Host link
  // ==========================================================================
  logic [7:0] rx_data;
  logic [1:0] rx_ctl;
  logic [7:0] tx_data;
  logic [1:0] tx_ctl;

  rgmii_io u_rgmii_io (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .tx_clk       (sys_clk),
    .tx_clk_90    (tx_clk_90),
    .tx_data      (tx_data),
    .tx_ctl       (tx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rx_clk       (rx_clk),
    .rx_data      (rx_data),
    .rx_ctl       (rx_ctl)
  );

  net_link u_net (
    .power_on_rst        (power_on_rst),
    .rx_clk              (rx_clk),
    .rx_rst              (rx_rst),
    .rx_data             (rx_data),
    .rx_ctl              (rx_ctl),
    .sys_clk             (sys_clk),
    .sys_rst             (sys_rst_local[SYS_NET]),
    .tx_data             (tx_data),
    .tx_ctl              (tx_ctl),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_last         (stream_last),
    .stream_length       (stream_length),
    .stream_ready        (stream_ready),
    .stream_done         (stream_done),
    .readout_packet_sent (event_packet_sent),
    .readout_overrun     (event_overrun),
    .readout_aborted     (event_aborted),
    .readout_dropped     (event_dropped),
    .ctrl_clk            (ctrl_clk),
    .ctrl_rst            (ctrl_rst),
    .reg_request         (reg_request),
    .reg_response        (reg_response)
  );

  // ==========================================================================
  // PHY management
  // ==========================================================================
  // Cleared at power-up only, and it resets nothing but the PHY
  logic mdio_out;
  logic mdio_oe;

  phy_management #(
    .RESET_CYCLES (PHY_RESET_CYCLES),
    .WAIT_CYCLES  (PHY_WAIT_CYCLES),
    .POLL_CYCLES  (PHY_POLL_CYCLES)
  ) u_phy (
    .clk          (ctrl_clk),
    .rst          (power_on_rst),
    .reg_request  (reg_request[net_pkg::TARGET_PHY]),
    .reg_response (reg_response[net_pkg::TARGET_PHY]),
    .phy_reset_n  (phy_reset_n),
    .mdc          (phy_mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (phy_mdio)
  );

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  // ==========================================================================
  // System block, flash and reboot
  // ==========================================================================
  logic programn_low;
  logic image_confirmed;
  logic watchdog_running;
  logic flash_clk;
  logic flash_busy;
  logic primary_valid;

  // Any word on the register bus reloads the keep-alive
  logic bus_request;

  always_comb begin
    bus_request = 1'b0;
    for (int target = 0; target < net_pkg::REG_TARGETS; target++)
      bus_request |= reg_request[target].req;
  end

  system_registers #(
    .GOLDEN          (1'b0),
    .VERSION_MAJOR   (VERSION_MAJOR),
    .VERSION_MINOR   (VERSION_MINOR),
    .WATCHDOG_CYCLES (WATCHDOG_CYCLES),
    .DELAY_CYCLES    (DELAY_CYCLES),
    .KEEPALIVE_UNIT  (KEEPALIVE_UNIT)
  ) u_system (
    .clk              (ctrl_clk),
    .rst              (ctrl_rst),
    .power_on_rst     (power_on_rst),
    .reg_request      (reg_request[net_pkg::TARGET_SYSTEM]),
    .reg_response     (reg_response[net_pkg::TARGET_SYSTEM]),
    .bus_request      (bus_request),
    .ref_locked       (ref_locked),
    .sys_locked       (sys_locked),
    .ref_present      (clock_present[system_pkg::DOMAIN_DSP]),
    .capture_present  (clock_present[system_pkg::DOMAIN_CAPTURE +: INPUTS]),
    .capture_placed   (sample_valid),
    .syn_lock         (syn_lock),
    .time_unverified  (time_unverified),
    .in_reset         (in_reset),
    .clock_present    (clock_present),
    .reset_command    (reset_command),
    .flash_busy       (flash_busy),
    .primary_valid    (primary_valid),
    .programn_low     (programn_low),
    .image_confirmed  (image_confirmed),
    .watchdog_running (watchdog_running)
  );

  flash_updater u_flash (
    .clk           (ctrl_clk),
    .rst           (ctrl_rst),
    .reg_request   (reg_request[net_pkg::TARGET_FLASH]),
    .reg_response  (reg_response[net_pkg::TARGET_FLASH]),
    .busy          (flash_busy),
    .primary_valid (primary_valid),
    .flash_clk     (flash_clk),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_clk),
    .USRMCLKTS (1'b0)
  );

  // PROGRAMN is driven low only for a reboot, open drain otherwise
  assign programn_out = programn_low ? 1'b0 : 1'bz;

  // ==========================================================================
  // Status lamps
  // ==========================================================================
  // The reference lamp counts on ctrl_clk, which runs without the
  // reference. The data lamp counts on dsp_clk, and while that clock is
  // absent the DSP reset holds the lamp dark.
  logic [25:0] heartbeat;
  logic        ref_locked_ctrl;
  logic        ref_lamp;
  logic        data_lamp;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;

  sync_bit u_ref_lamp_sync (.clk(ctrl_clk), .rst(power_on_rst), .d(ref_locked), .q(ref_locked_ctrl));

  lamp_stretch #(.HOLD_CYCLES(LAMP_HOLD_CYCLES)) u_ref_lamp (
    .clk  (ctrl_clk),
    .rst  (power_on_rst),
    .good (ref_locked_ctrl),
    .lamp (ref_lamp)
  );

  lamp_stretch #(.HOLD_CYCLES(LAMP_HOLD_CYCLES * 5 / 2)) u_data_lamp (
    .clk  (dsp_clk),
    .rst  (dsp_rst_local[DSP_TOP]),
    .good (&sample_valid),
    .lamp (data_lamp)
  );

  assign led = {heartbeat[25], data_lamp, image_confirmed, ref_lamp};

endmodule
