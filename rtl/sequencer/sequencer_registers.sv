// ============================================================================
// sequencer_registers.sv : timing and calibration register blocks
// ============================================================================

// Configuration registers are initialized at power-up only, so the host's
// settings survive a DSP reset like the bank state does.
module sequencer_registers #(
  parameter int N_MIN_FRAMES = 122,
  parameter int N_MAX_FRAMES = 1_220_703,
  parameter int SPI_BITS     = 24,
  parameter int POINT_BITS   = 16,
  parameter int BIN_BITS     = 10,
  parameter int SPI_HALF_MIN = 4,
  localparam int N_W         = $clog2(N_MAX_FRAMES + 1),
  localparam int PREFIX_BITS = SPI_BITS - POINT_BITS,
  localparam int ENTRY_BITS  = POINT_BITS + BIN_BITS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   request_strobe,
  input  logic                   request_write,
  input  logic                   request_block,
  input  logic [5:0]             request_offset,
  input  logic [31:0]            request_data,
  output logic                   response_valid,
  output logic                   response_error,
  output logic [31:0]            response_data,

  output logic [N_W-1:0]         n_request,
  input  logic                   integrating,
  input  logic [31:0]            current_sequence,
  input  logic                   integration_close,
  input  logic [10:0]            close_flags,

  output logic                   seconds_set,
  output logic [31:0]            seconds_set_value,
  output logic signed [4:0]      pps_offset,
  input  logic [31:0]            seconds,
  input  logic [31:0]            ticks,
  input  logic                   phased,
  input  logic                   time_unverified,
  input  logic                   seconds_set_pending,
  input  logic                   ref_locked,
  input  logic [15:0]            pps_good_count,
  input  logic [7:0]             pps_missing_count,
  input  logic [7:0]             pps_off_count,

  input  logic                   active_bank,
  input  logic                   swap_pending,
  input  logic                   bank_protocol_error,

  output logic [7:0]             points,
  output logic [15:0]            accumulate_frames,
  output logic [15:0]            settle_frames,
  output logic [SPI_BITS-1:0]    tone_off_word,
  output logic [PREFIX_BITS-1:0] point_prefix,
  output logic [7:0]             spi_half_period,
  output logic                   sweep_start,
  output logic                   sweep_abort,
  output logic                   raw_send,
  output logic [SPI_BITS-1:0]    raw_word,
  output logic                   table_write,
  output logic [7:0]             table_write_address,
  output logic [7:0]             table_address,
  output logic [ENTRY_BITS-1:0]  table_write_data,
  input  logic [ENTRY_BITS-1:0]  table_read_data,

  output logic                   check_start,
  input  logic                   check_done,
  input  logic                   check_refused,
  input  logic                   check_range,
  input  logic                   check_order,
  input  logic [7:0]             check_entry,

  input  logic [2:0]             sweep_state,
  input  logic                   sweep_idle,
  input  logic                   tone_active,
  input  logic                   synth_locked,
  input  logic                   solver_busy,
  input  logic                   spi_busy,
  input  logic                   point_sideband,
  input  logic [6:0]             point_index,
  input  logic [SPI_BITS-1:0]    spi_read_word,
  input  logic [7:0]             sweeps_done,
  input  logic [7:0]             sweeps_aborted
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  typedef enum int {
    INTEGRATION_FRAMES,
    SECONDS,
    TICKS,
    TIMING_STATUS,
    STICKY_FLAGS,
    PPS_COUNTS,
    PPS_OFFSET,
    SEQUENCE,
    SWEEP_CONTROL,
    POINTS,
    ACCUMULATE_FRAMES,
    SETTLE_FRAMES,
    TABLE_ADDRESS,
    TABLE_DATA,
    TONE_OFF_WORD,
    POINT_PREFIX,
    SPI_HALF_PERIOD,
    SPI_WORD,
    SWEEP_COUNTS,
    REGISTERS
  } register_t;

  // Block 0x0200 holds offsets 0x00 to 0x1C, block 0x0500 offsets 0x00 to
  // 0x28, in the order above.
  localparam int TIMING_COUNT = SWEEP_CONTROL;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  // The request word is stable from the strobe until the next request, so
  // the one-hot decode and the range checks are registered and used one
  // cycle after the strobe.
  logic [REGISTERS-1:0] select;
  logic                 strobe;
  logic                 frames_ok;
  logic                 points_ok;
  logic                 short_ok;
  logic                 half_ok;
  logic                 offset_ok;

  // Written bit by bit, so a compare with a constant folds into a few LUTs
  // rather than a carry chain.
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 32; i++)
      if (a[i] != b[i]) result = b[i];
    return result;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select     <= '0;
      strobe     <= 1'b0;
      frames_ok  <= 1'b0;
      points_ok  <= 1'b0;
      short_ok   <= 1'b0;
      half_ok    <= 1'b0;
      offset_ok  <= 1'b0;
    end else begin
      for (int i = 0; i < REGISTERS; i++)
        select[i] <= i < TIMING_COUNT ? !request_block && request_offset == 6'(i)
                                      :  request_block && request_offset == 6'(i - TIMING_COUNT);
      strobe     <= request_strobe;

      // Range checks look at the listed field alone, as unlisted bits are
      // ignored on a write.
      frames_ok  <= !below(32'(request_data[20:0]), N_MIN_FRAMES) &&
                    !below(N_MAX_FRAMES, 32'(request_data[20:0]));
      points_ok  <= request_data[7:0] > 8'd1 && !(request_data[7] && request_data[6:0] != '0);
      short_ok   <= request_data[15:0] != '0;
      // A half period below SPI_HALF_MIN is shorter than the MISO round trip
      half_ok    <= !below(32'(request_data[7:0]), SPI_HALF_MIN);
      offset_ok  <= request_data[31:4] == '0 && !below(12, 32'(request_data[3:0])) ||
                    request_data[31:4] == '1 && request_data[3:2] != 2'b00;
    end

  // Calibration settings change only while the sweep engine is idle, and a
  // refused access changes nothing.
  logic        refused;
  logic        write_refused;
  logic        busy_refused;
  logic        write_now;
  logic        read_now;
  logic [31:0] data;

  assign data = request_data;

  assign write_refused = select[INTEGRATION_FRAMES] && !frames_ok ||
                         select[PPS_OFFSET]         && !offset_ok ||
                         select[SWEEP_CONTROL]      && data[0] && !sweep_idle ||
                         select[POINTS]             && !points_ok ||
                         select[ACCUMULATE_FRAMES]  && !short_ok ||
                         select[SPI_HALF_PERIOD]    && !half_ok ||
                         select[TICKS] || select[TIMING_STATUS] || select[PPS_COUNTS] ||
                         select[SEQUENCE] || select[SWEEP_COUNTS];
  assign busy_refused  = select[POINTS] || select[ACCUMULATE_FRAMES] || select[SETTLE_FRAMES] ||
                         select[TABLE_ADDRESS] || select[TONE_OFF_WORD] ||
                         select[POINT_PREFIX] || select[SPI_HALF_PERIOD] || select[SPI_WORD];
  assign refused       = !(|select) || select[TABLE_DATA] && !sweep_idle ||
                         request_write && (write_refused || busy_refused && !sweep_idle);

  // The decision is registered once more before it acts, which keeps the
  // decode and the refusal terms off the paths into every setting.
  logic decided;
  logic decided_refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decided         <= 1'b0;
      decided_refused <= 1'b0;
    end else begin
      decided         <= strobe;
      decided_refused <= refused;
    end

  assign write_now = decided && request_write && !decided_refused;
  assign read_now  = decided && !request_write && !decided_refused;

  // --------------------------------------------------------------------------
  // Configuration, cleared at power-up only
  // --------------------------------------------------------------------------
  logic [N_W-1:0]         frames_setting   = N_W'(N_MIN_FRAMES);
  logic signed [4:0]      offset_setting   = '0;
  logic [7:0]             points_setting   = 8'd64;
  logic [15:0]            frames_per_point = 16'd1;
  logic [15:0]            settle_setting   = 16'd1;
  logic [SPI_BITS-1:0]    off_setting      = '0;
  logic [PREFIX_BITS-1:0] prefix_setting   = '0;
  logic [7:0]             half_setting     = 8'd6;
  logic [7:0]             address_setting  = '0;
  logic [17:0]            sticky           = '0;

  assign n_request         = frames_setting;
  assign pps_offset        = offset_setting;
  assign points            = points_setting;
  assign accumulate_frames = frames_per_point;
  assign settle_frames     = settle_setting;
  assign tone_off_word     = off_setting;
  assign point_prefix      = prefix_setting;
  assign spi_half_period   = half_setting;
  assign table_address     = address_setting;

  always_ff @(posedge clk)
    if (write_now) begin
      if (select[INTEGRATION_FRAMES]) frames_setting   <= N_W'(data);
      if (select[PPS_OFFSET])         offset_setting   <= data[4:0];
      if (select[POINTS])             points_setting   <= data[7:0];
      if (select[ACCUMULATE_FRAMES])  frames_per_point <= data[15:0];
      if (select[SETTLE_FRAMES])      settle_setting   <= data[15:0];
      if (select[TONE_OFF_WORD])      off_setting      <= data[SPI_BITS-1:0];
      if (select[POINT_PREFIX])       prefix_setting   <= data[SPI_BITS-1:POINT_BITS];
      if (select[SPI_HALF_PERIOD])    half_setting     <= data[7:0];
    end

  // Table pointer
  // Every TABLE_DATA access moves the pointer on, so the table loads and
  // reads back as one block.
  always_ff @(posedge clk)
    if (write_now && select[TABLE_ADDRESS])
      address_setting <= data[7:0];
    else if ((write_now || read_now) && select[TABLE_DATA])
      address_setting <= address_setting + 1'b1;

  // Sticky flags
  // Bits 0 to 10 gather the flags of every closed integration, bit 16 a
  // ready from the bank manager while a swap was pending and bit 17 a DSP
  // reset. Writing a one clears a bit.
  logic        after_reset;
  logic [17:0] sticky_set;
  logic [17:0] sticky_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) after_reset <= 1'b1;
    else     after_reset <= 1'b0;

  assign sticky_set   = {after_reset, bank_protocol_error, 5'd0,
                         integration_close ? close_flags : 11'd0};
  assign sticky_clear = write_now && select[STICKY_FLAGS] ? data[17:0] : '0;

  always_ff @(posedge clk)
    sticky <= (sticky & ~sticky_clear) | sticky_set;

  // Sweep start
  // A start is answered only once the tone table check has run, and only a
  // start that passes it reaches the sweep engine. A write of 3 is an abort
  // and is not checked.
  logic start_request;
  logic start_waiting;

  assign start_request = write_now && select[SWEEP_CONTROL] && data[0] && !data[1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_start   <= 1'b0;
      start_waiting <= 1'b0;
    end else begin
      check_start <= start_request;
      if (start_request)   start_waiting <= 1'b1;
      else if (check_done) start_waiting <= 1'b0;
    end

  // Commands
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seconds_set         <= 1'b0;
      sweep_start         <= 1'b0;
      sweep_abort         <= 1'b0;
      raw_send            <= 1'b0;
      table_write         <= 1'b0;
      table_write_address <= '0;
      seconds_set_value   <= '0;
      raw_word            <= '0;
      table_write_data    <= '0;
    end else begin
      seconds_set <= write_now && select[SECONDS];
      sweep_start <= start_waiting && check_done && !check_refused;
      sweep_abort <= write_now && select[SWEEP_CONTROL] && data[1];
      raw_send    <= write_now && select[SPI_WORD];
      table_write <= write_now && select[TABLE_DATA];
      if (write_now) begin
        table_write_address <= address_setting;
        seconds_set_value   <= data;
        raw_word            <= data[SPI_BITS-1:0];
        table_write_data    <= data[ENTRY_BITS-1:0];
      end
    end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  logic [31:0] ticks_snapshot;
  logic [31:0] value [REGISTERS];
  logic [31:0] read_value;

  always_comb begin
    value[INTEGRATION_FRAMES] = 32'(frames_setting);
    value[SECONDS]            = seconds;
    value[TICKS]              = ticks_snapshot;
    value[TIMING_STATUS]      = {25'd0, swap_pending, active_bank, ref_locked, integrating,
                                 seconds_set_pending, phased, time_unverified};
    value[STICKY_FLAGS]       = 32'(sticky);
    value[PPS_COUNTS]         = {pps_off_count, pps_missing_count, pps_good_count};
    value[PPS_OFFSET]         = 32'(offset_setting);
    value[SEQUENCE]           = current_sequence;
    value[SWEEP_CONTROL]      = {check_entry, point_sideband, point_index, 5'd0, check_order,
                                 check_range, check_refused, spi_busy, solver_busy, synth_locked,
                                 tone_active, sweep_idle, sweep_state};
    value[POINTS]             = 32'(points_setting);
    value[ACCUMULATE_FRAMES]  = 32'(frames_per_point);
    value[SETTLE_FRAMES]      = 32'(settle_setting);
    value[TABLE_ADDRESS]      = 32'(address_setting);
    value[TABLE_DATA]         = 32'(table_read_data);
    value[TONE_OFF_WORD]      = '0;
    value[POINT_PREFIX]       = '0;
    value[SPI_HALF_PERIOD]    = 32'(half_setting);
    value[SPI_WORD]           = 32'(spi_read_word);
    value[SWEEP_COUNTS]       = {16'd0, sweeps_aborted, sweeps_done};
  end

  one_hot_select #(.WIDTH(32), .COUNT(REGISTERS)) u_select (
    .select (select),
    .value  (value),
    .result (read_value)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
      ticks_snapshot <= '0;
    end else begin
      response_valid <= decided && !start_request || start_waiting && check_done;
      response_error <= start_waiting ? check_refused : decided_refused;
      response_data  <= read_value;
      if (read_now && select[SECONDS]) ticks_snapshot <= ticks;
    end

endmodule
