// ============================================================================
// tone_sequencer.sv : calibration sweep, tone table and tone flag
// ============================================================================

module tone_sequencer #(
  parameter int LOG2_BINS      = 10,
  parameter int SPI_BITS       = 24,
  parameter int POINT_BITS     = 16,
  parameter int BIN_BITS       = 10,
  parameter bit TABLE_IN_EBR   = 1'b0,
  parameter int HANDOFF_FRAMES = 4,
  localparam int PREFIX_BITS   = SPI_BITS - POINT_BITS,
  localparam int ENTRY_BITS    = POINT_BITS + BIN_BITS,
  localparam int MESSAGE_BITS  = 28 + BIN_BITS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   frame_end,
  output logic                   next_cal_acc,
  output logic                   next_cal_first,

  input  logic [7:0]             points,
  input  logic [15:0]            accumulate_frames,
  input  logic [15:0]            settle_frames,
  input  logic [SPI_BITS-1:0]    tone_off_word,
  input  logic [PREFIX_BITS-1:0] point_prefix,

  input  logic                   start,
  input  logic                   abort,
  input  logic                   raw_send,
  input  logic [SPI_BITS-1:0]    raw_word,

  input  logic                   table_write,
  input  logic [7:0]             table_write_address,
  input  logic [ENTRY_BITS-1:0]  table_write_data,
  input  logic [7:0]             table_address,
  output logic [ENTRY_BITS-1:0]  table_read_data,

  input  logic                   check_start,
  output logic                   check_done,
  output logic                   check_refused,
  output logic                   check_range,
  output logic                   check_order,
  output logic [7:0]             check_entry,

  output logic                   spi_start,
  output logic [SPI_BITS-1:0]    spi_word,
  input  logic                   spi_busy,
  input  logic                   spi_done,

  output logic                   tone_active,
  output logic                   idle,
  output logic [2:0]             state_code,
  output logic                   point_sideband,
  output logic [6:0]             point_index,
  output logic                   solver_busy,
  output logic [7:0]             sweeps_done,
  output logic [7:0]             sweeps_aborted,

  input  logic                   solver_clk,
  input  logic                   solver_rst,
  output logic                   cal_point_strobe,
  output logic [MESSAGE_BITS-1:0] cal_point,
  input  logic                   cal_release,
  input  logic [8:0]             cal_release_point,
  output logic                   cal_release_accept
);

  typedef enum logic [2:0] {
    RECOVER    = 3'd0,
    IDLE       = 3'd1,
    RAW_SEND   = 3'd2,
    POINT_SEND = 3'd3,
    SETTLE     = 3'd4,
    ACCUMULATE = 3'd5,
    OFF_SEND   = 3'd6,
    OFF_SETTLE = 3'd7
  } state_t;

  if (POINT_BITS >= SPI_BITS || HANDOFF_FRAMES < 1 || HANDOFF_FRAMES > 8 ||
      LOG2_BINS < 3 || LOG2_BINS > BIN_BITS) begin : g_size_check
    $error("POINT_BITS must be below SPI_BITS, HANDOFF_FRAMES in 1..8 and LOG2_BINS in 3..BIN_BITS");
  end

  // Expected bins of a sweep lie where the solver's five-bin window needs no
  // clamping, and rise by at least the window within a sideband, so that the
  // windows never overlap and the peak bins rise strictly.
  localparam int WINDOW_BINS = 5;
  localparam int BIN_LOW     = 2;
  localparam int BIN_HIGH    = (1 << LOG2_BINS) - 3;

  state_t state;
  logic   sending;
  logic   sweep_busy;

  // Tone table
  // Entry {sideband, point} holds the expected bin above the part of the
  // point's word that changes from point to point. The host reaches it only
  // while no sweep runs, and no request can arrive while a start waits for
  // its check, so the sweep and the check own the read port meanwhile.
  logic [ENTRY_BITS-1:0] table_word;
  logic [BIN_BITS-1:0]   table_bin;
  logic [SPI_BITS-1:0]   point_word;
  logic [BIN_BITS-1:0]   point_bin;
  logic [1:0]            fetch_wait;
  logic                  checking;
  logic [7:0]            check_address;
  logic [7:0]            read_address;

  always_comb
    if (sweep_busy)    read_address = {point_sideband, point_index};
    else if (checking) read_address = check_address;
    else               read_address = table_address;

  tone_table #(
    .WIDTH     (ENTRY_BITS),
    .BLOCK_RAM (TABLE_IN_EBR)
  ) u_table (
    .clk           (clk),
    .write         (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .read_address  (read_address),
    .read_data     (table_word)
  );

  assign table_read_data = table_word;
  assign table_bin       = table_word[POINT_BITS +: BIN_BITS];
  assign point_word      = {point_prefix, table_word[POINT_BITS-1:0]};

  // K - 1, registered, since POINTS changes only while the engine is idle
  logic [7:0] points_less_one = 8'd63;

  always_ff @(posedge clk) points_less_one <= points - 1'b1;

  // Start check
  // Reads entries {0, 0..K-1} and {1, 0..K-1} one a cycle. The first entry
  // that breaks a rule is kept with the rules it breaks.
  logic [1:0]          check_in_flight;
  logic [7:0]          check_returned [2];
  logic [7:0]          check_last;
  logic [BIN_BITS:0]   order_limit;
  logic                entry_range;
  logic                entry_order;

  assign check_last  = {1'b1, points_less_one[6:0]};
  assign entry_range = table_bin < BIN_BITS'(BIN_LOW) || table_bin > BIN_BITS'(BIN_HIGH);
  assign entry_order = check_returned[1][6:0] != '0 && {1'b0, table_bin} < order_limit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      checking          <= 1'b0;
      check_address     <= '0;
      check_in_flight   <= '0;
      check_returned[0] <= '0;
      check_returned[1] <= '0;
      order_limit       <= '0;
      check_done        <= 1'b0;
      check_refused     <= 1'b0;
      check_range       <= 1'b0;
      check_order       <= 1'b0;
      check_entry       <= '0;
    end else begin
      check_in_flight   <= {check_in_flight[0], checking};
      check_returned[0] <= check_address;
      check_returned[1] <= check_returned[0];
      check_done        <= check_in_flight[1] && check_returned[1] == check_last;

      if (check_start) begin
        checking      <= 1'b1;
        check_address <= '0;
        check_refused <= 1'b0;
        check_range   <= 1'b0;
        check_order   <= 1'b0;
        check_entry   <= '0;
      end else if (checking) begin
        if (check_address == check_last)                     checking      <= 1'b0;
        else if (check_address[6:0] == points_less_one[6:0]) check_address <= 8'h80;
        else                                                  check_address <= check_address + 1'b1;
      end

      if (check_in_flight[1]) begin
        order_limit <= {1'b0, table_bin} + (BIN_BITS + 1)'(WINDOW_BINS);
        if (!check_refused && (entry_range || entry_order)) begin
          check_refused <= 1'b1;
          check_range   <= entry_range;
          check_order   <= entry_order;
          check_entry   <= check_returned[1];
        end
      end
    end

  // Solver reset and release
  logic       solver_in_reset;
  logic       release_arrived;
  logic       release_strobe;
  logic [8:0] release_point;

  sync_bit #(.RESET_VALUE(1'b1)) u_solver_reset (
    .clk (clk), .rst (rst), .d (solver_rst), .q (solver_in_reset)
  );

  cdc_word #(.WIDTH(9)) u_release (
    .src_clk    (solver_clk),
    .src_rst    (solver_rst),
    .src_load   (cal_release),
    .src_data   (cal_release_point),
    .src_ready  (cal_release_accept),
    .dst_clk    (clk),
    .dst_rst    (rst),
    .dst_strobe (release_arrived),
    .dst_data   (release_point)
  );

  assign release_strobe = release_arrived;

  // Sweep bookkeeping
  logic [15:0] settle_left;
  logic [15:0] accumulate_left;
  logic        settle_done;
  logic        accumulate_more;
  logic        last_point;
  logic        sideband_last;
  logic        first_point;
  logic        sweep_parity;
  logic        abort_pending;
  logic        abort_notify;
  logic        handoff_pending;
  logic [2:0]  handoff_wait;
  logic [8:0]  outstanding;
  logic [BIN_BITS+26:0] handoff_message;
  logic                 abort_message;
  logic                 message_ready;
  logic                 message_load;
  logic [MESSAGE_BITS-1:0] message;

  assign settle_done     = settle_left == '0;
  assign accumulate_more = accumulate_left != 16'd1;
  assign sideband_last   = {1'b0, point_index} == points_less_one;
  assign last_point      = point_sideband && sideband_last;

  // Calibration tag
  logic accumulate_start;

  assign accumulate_start = state == SETTLE && settle_done && !solver_busy &&
                            !handoff_pending && !abort_pending;
  assign next_cal_acc     = accumulate_start ||
                            (state == ACCUMULATE && accumulate_more && !abort_pending);
  assign next_cal_first   = accumulate_start;

  // SPI words
  // Start and word are registered on their way to the SPI master, which
  // keeps the shift register load off the state decode path.
  logic send_now;

  assign send_now = !sending && !spi_busy &&
                    (state == OFF_SEND || state == RAW_SEND ||
                     state == POINT_SEND && fetch_wait == '0 && !abort_pending);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      spi_start <= 1'b0;
      spi_word  <= '0;
      point_bin <= '0;
    end else begin
      spi_start <= send_now;
      if (send_now)
        spi_word <= state == OFF_SEND ? tone_off_word :
                    state == RAW_SEND ? raw_word : point_word;
      if (send_now && state == POINT_SEND)
        point_bin <= table_bin;
    end

  // Tone flag
  // No reset clears it. It rises with the first word sent to the synthesizer
  // and falls only after the tone-off word and the settling frames.
  logic tone_flag = 1'b0;
  logic tone_cleared;

  assign tone_cleared = state == OFF_SETTLE && frame_end && settle_done;

  always_ff @(posedge clk)
    if (send_now && state != OFF_SEND) tone_flag <= 1'b1;
    else if (tone_cleared)              tone_flag <= 1'b0;

  assign tone_active = tone_flag;

  // Sweep state
  logic release_match;
  logic abort_request;
  logic word_sent;

  assign sweep_busy    = state == POINT_SEND || state == SETTLE || state == ACCUMULATE;
  assign idle          = state == IDLE;
  assign release_match = release_strobe && release_point == outstanding;
  assign abort_request = abort && (sweep_busy || state == RAW_SEND) ||
                         solver_in_reset && sweep_busy;
  assign word_sent     = sending && spi_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= RECOVER;
      sending         <= 1'b0;
      point_sideband  <= 1'b0;
      point_index     <= '0;
      first_point     <= 1'b0;
      sweep_parity    <= 1'b0;
      settle_left     <= '0;
      accumulate_left <= '0;
      abort_pending   <= 1'b0;
      abort_notify    <= 1'b0;
      solver_busy     <= 1'b0;
      outstanding     <= '0;
      handoff_pending <= 1'b0;
      handoff_wait    <= '0;
      handoff_message <= '0;
      abort_message   <= 1'b0;
      sweeps_done     <= '0;
      sweeps_aborted  <= '0;
      fetch_wait      <= '0;
    end else begin
      if (send_now)      sending <= 1'b1;
      else if (spi_done) sending <= 1'b0;

      if (fetch_wait != '0) fetch_wait <= fetch_wait - 1'b1;

      // A new sweep still waits for the last point's release, so the solver
      // never reads a window that the new sweep is already overwriting.
      if (release_match || solver_in_reset) solver_busy <= 1'b0;

      // Abort requests
      // A frame already on the SPI bus is finished first, then the tone-off
      // word follows. The solver is told of an aborted sweep unless it is in
      // reset itself.
      if (state == OFF_SEND) begin
        abort_pending <= 1'b0;
        if (abort_pending) begin
          handoff_pending <= 1'b0;
          solver_busy     <= 1'b0;
          abort_message   <= abort_notify && !solver_in_reset;
        end
      end else if (abort_request && !abort_pending) begin
        abort_pending <= 1'b1;
        abort_notify  <= sweep_busy;
        if (sweep_busy) sweeps_aborted <= sweeps_aborted + 1'b1;
      end

      case (state)
        RECOVER:
          if (tone_flag) state <= OFF_SEND;
          else           state <= IDLE;

        IDLE:
          if (abort) begin
            state <= OFF_SEND;
          end else if (raw_send) begin
            state <= RAW_SEND;
          end else if (start) begin
            state          <= POINT_SEND;
            point_sideband <= 1'b0;
            point_index    <= '0;
            first_point    <= 1'b1;
            fetch_wait     <= 2'd3;
            sweep_parity   <= !sweep_parity;
          end

        POINT_SEND:
          if (word_sent) begin
            settle_left <= settle_frames;
            if (abort_pending) state <= OFF_SEND;
            else               state <= SETTLE;
          end else if (abort_pending && !sending) begin
            state <= OFF_SEND;
          end

        RAW_SEND:
          if (word_sent && abort_pending) state <= OFF_SEND;
          else if (word_sent)             state <= IDLE;

        SETTLE:
          if (abort_pending) begin
            state <= OFF_SEND;
          end else if (frame_end) begin
            if (accumulate_start) begin
              state           <= ACCUMULATE;
              accumulate_left <= accumulate_frames;
            end else if (!settle_done) begin
              settle_left <= settle_left - 1'b1;
            end
          end

        ACCUMULATE:
          if (abort_pending) begin
            state <= OFF_SEND;
          end else if (frame_end) begin
            if (accumulate_more) begin
              accumulate_left <= accumulate_left - 1'b1;
            end else begin
              handoff_pending <= 1'b1;
              handoff_wait    <= 3'(HANDOFF_FRAMES - 1);
              handoff_message <= {accumulate_frames, point_bin, sweep_parity, last_point, first_point,
                                  point_sideband, point_index};
              outstanding     <= {sweep_parity, point_sideband, point_index};
              solver_busy     <= 1'b1;
              first_point     <= 1'b0;
              if (last_point) begin
                state       <= OFF_SEND;
                sweeps_done <= sweeps_done + 1'b1;
              end else begin
                state      <= POINT_SEND;
                fetch_wait <= 2'd3;
                if (sideband_last) begin
                  point_sideband <= 1'b1;
                  point_index    <= '0;
                end else begin
                  point_index <= point_index + 1'b1;
                end
              end
            end
          end

        OFF_SEND:
          if (word_sent) begin
            state       <= OFF_SETTLE;
            settle_left <= settle_frames;
          end

        OFF_SETTLE:
          if (frame_end) begin
            if (settle_done) state       <= IDLE;
            else             settle_left <= settle_left - 1'b1;
          end

        default:
          state <= RECOVER;
      endcase

      // Hand-off to the solver
      // The point goes to the solver HANDOFF_FRAMES frames after its last
      // accumulated frame, once its bins have left both correlators.
      if (handoff_pending && frame_end && handoff_wait != '0)
        handoff_wait <= handoff_wait - 1'b1;
      if (message_load && !abort_message) handoff_pending <= 1'b0;
      if (message_load || solver_in_reset) abort_message <= 1'b0;
    end

  assign state_code = state;

  // Point messages to the solver
  logic handoff_due;
  logic point_arrived;

  assign handoff_due  = handoff_pending && handoff_wait == '0 && frame_end;
  assign message_load = message_ready && (abort_message || (handoff_due && !abort_pending));
  assign message      = abort_message ? {(BIN_BITS+16)'(0), 1'b1, sweep_parity, 10'd0}
                                      : {handoff_message[BIN_BITS+26:11], 1'b0, handoff_message[10:0]};

  cdc_word #(.WIDTH(MESSAGE_BITS)) u_point (
    .src_clk    (clk),
    .src_rst    (rst),
    .src_load   (message_load),
    .src_data   (message),
    .src_ready  (message_ready),
    .dst_clk    (solver_clk),
    .dst_rst    (solver_rst),
    .dst_strobe (point_arrived),
    .dst_data   (cal_point)
  );

  assign cal_point_strobe = point_arrived;

endmodule
