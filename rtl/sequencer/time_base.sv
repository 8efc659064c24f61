// ============================================================================
// time_base.sv : seconds and ticks, checked against the PPS
// ============================================================================

module time_base #(
  parameter int TICKS_PER_SECOND = 125_000_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pps,

  input  logic        seconds_set,
  input  logic [31:0] seconds_set_value,

  output logic [31:0] seconds,
  output logic [31:0] ticks,
  output logic [4:0]  tick_residue,
  output logic        phased,
  output logic        time_unverified,
  output logic        seconds_set_pending,
  output logic [31:0] seconds_next,

  output logic        pps_missing,
  output logic        pps_off,
  output logic [15:0] pps_good_count,
  output logic [7:0]  pps_missing_count,
  output logic [7:0]  pps_off_count
);

  localparam int TICK_W = $clog2(TICKS_PER_SECOND);

  localparam int MARKER_CYCLES = 25;

  if (TICKS_PER_SECOND < 8 || TICKS_PER_SECOND % MARKER_CYCLES != 0) begin : g_ticks_check
    $error("TICKS_PER_SECOND must be at least 8 and a multiple of 25");
  end

  // PPS edge
  logic pps_sync;
  logic pps_sync_last;
  logic pps_edge;

  // The synchronizer is left out of the reset so that a PPS rising in the
  // first cycle after the release is seen. A PPS already high at the
  // release is no edge, because the last level resets to high.
  sync_bit u_pps_sync (.clk(clk), .rst(1'b0), .d(pps), .q(pps_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) pps_sync_last <= 1'b1;
    else     pps_sync_last <= pps_sync;

  assign pps_edge = pps_sync && !pps_sync_last;

  // Tick counter
  // The first PPS edge after reset sets the tick phase, so its detection
  // cycle is tick 0. Every later edge is only checked against the count.
  logic [TICK_W-1:0] tick_count;
  logic              tick_last;
  logic              tick_zero;
  logic              tick_one;
  logic              tick_two;
  logic              phase_now;

  assign phase_now = pps_edge && !phased;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      tick_last  <= 1'b0;
      tick_zero  <= 1'b1;
      tick_one   <= 1'b0;
      tick_two   <= 1'b0;
      phased     <= 1'b0;
    end else if (phase_now) begin
      tick_count <= TICK_W'(1);
      tick_last  <= 1'b0;
      tick_zero  <= 1'b0;
      tick_one   <= 1'b1;
      tick_two   <= 1'b0;
      phased     <= 1'b1;
    end else begin
      tick_count <= tick_last ? '0 : tick_count + 1'b1;
      tick_last  <= tick_count == TICK_W'(TICKS_PER_SECOND - 2);
      tick_zero  <= tick_last;
      tick_one   <= tick_zero;
      tick_two   <= tick_one;
    end

  assign ticks = 32'(tick_count);

  // Ticks modulo 25
  // A second is a whole number of marker periods, so the residue needs no
  // wrap of its own at the end of a second.
  always_ff @(posedge clk or posedge rst)
    if (rst)                                        tick_residue <= '0;
    else if (phase_now)                             tick_residue <= 5'd1;
    else if (tick_residue == 5'(MARKER_CYCLES - 1)) tick_residue <= '0;
    else                                            tick_residue <= tick_residue + 1'b1;

  // Seconds
  logic [31:0] set_value;

  // Number the next second will carry, also while a written value waits
  assign seconds_next = seconds_set_pending ? set_value : seconds + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seconds             <= '0;
      set_value           <= '0;
      seconds_set_pending <= 1'b0;
      time_unverified     <= 1'b1;
    end else begin
      if (tick_last && !phase_now) begin
        seconds <= seconds_set_pending ? set_value : seconds + 1'b1;
        if (seconds_set_pending && phased) time_unverified <= 1'b0;
      end

      if (seconds_set) begin
        set_value           <= seconds_set_value;
        seconds_set_pending <= 1'b1;
      end else if (tick_last && !phase_now) begin
        seconds_set_pending <= 1'b0;
      end
    end

  // PPS check
  // An edge on tick T-1, 0 or 1 is on time. An edge anywhere else is early
  // or late, and a second whose window held no edge is missing. The first
  // window after reset is not checked, since no second has elapsed yet.
  logic window_seen;
  logic in_window;
  logic pps_good;

  assign in_window = tick_last || tick_zero || tick_one;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_seen <= 1'b1;
      pps_good    <= 1'b0;
      pps_off     <= 1'b0;
      pps_missing <= 1'b0;
    end else begin
      pps_good    <= pps_edge && (phase_now || in_window);
      pps_off     <= pps_edge && phased && !in_window;
      pps_missing <= tick_two && !window_seen && !phase_now;

      if (phase_now || (pps_edge && in_window)) window_seen <= 1'b1;
      else if (tick_two)                        window_seen <= 1'b0;
    end

  // Counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pps_good_count    <= '0;
      pps_missing_count <= '0;
      pps_off_count     <= '0;
    end else begin
      if (pps_good)    pps_good_count    <= pps_good_count + 1'b1;
      if (pps_missing) pps_missing_count <= pps_missing_count + 1'b1;
      if (pps_off)     pps_off_count     <= pps_off_count + 1'b1;
    end

endmodule
