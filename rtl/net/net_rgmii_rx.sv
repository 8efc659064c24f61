// ============================================================================
// net_rgmii_rx.sv : RGMII receive MAC with CRC and length checks
// ============================================================================

module net_rgmii_rx (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic       power_rst,

  // RGMII fabric side, bits [3:0] and rx_ctl[0] from the rising edge
  input  logic [7:0] rx_data,
  input  logic [1:0] rx_ctl,

  // Frame FIFO write side
  output logic       fifo_write,
  output logic [7:0] fifo_data,
  output logic       fifo_last,
  output logic       fifo_commit,
  output logic       fifo_discard,
  input  logic       fifo_full,

  // Frame events
  output logic       frame_good,
  output logic       frame_crc_error,
  output logic       frame_dropped
);

  import net_pkg::*;

  // --------------------------------------------------------------------------
  // Receive reset
  // --------------------------------------------------------------------------
  // The frame state takes the receive reset through a two-stage synchronizer
  // and resets synchronously, so the event registers below, which only
  // power-up clears, never see it change between two rgmii_rxc edges.
  localparam int RESET_STAGES = 2;

  logic frame_rst;

  sync_bit #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) u_reset_sync (
    .clk (rx_clk),
    .rst (power_rst),
    .d   (rx_rst),
    .q   (frame_rst)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // No reset here, on purpose. The line is delayed by the synchronizer's
  // stages, so in the first cycle after the frame state's release dv_in
  // holds rx_ctl of the receive reset's release edge. WAIT_IDLE then skips
  // a frame that began in reset and takes one whose first symbol follows
  // the release.
  logic [7:0] byte_in;
  logic       dv_in;
  logic       er_in;
  logic [9:0] line [RESET_STAGES];

  always_ff @(posedge rx_clk) begin
    line[0] <= {rx_data, rx_ctl};
    for (int stage = 1; stage < RESET_STAGES; stage++) line[stage] <= line[stage-1];
    byte_in <= line[RESET_STAGES-1][9:2];
    dv_in   <= line[RESET_STAGES-1][0];
    er_in   <= line[RESET_STAGES-1][0] ^ line[RESET_STAGES-1][1];
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD
  } rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        reached_min;
  logic        over_max;
  logic        error;
  logic        overflow;
  logic [7:0]  delay [4];
  logic [2:0]  delay_fill;
  logic [7:0]  pending;
  logic        pending_valid;

  logic frame_end;
  logic closing;
  logic crc_ok;
  logic frame_ok;
  logic length_ok;
  logic push_pending;

  // A frame closes in the cycle after its last symbol, with the FCS compare
  // registered, so the compare stays off the FIFO's write enable. The frame
  // state is cleared only at the end of that cycle.
  assign frame_end    = (state == DATA) && !dv_in;
  assign length_ok    = reached_min && !over_max;
  assign frame_ok     = !error && !overflow && length_ok && crc_ok && pending_valid && !fifo_full;
  assign push_pending = (state == DATA) && dv_in && (delay_fill == 3'd4) && pending_valid && !overflow;

  always_ff @(posedge rx_clk)
    if (frame_rst) begin
      state         <= WAIT_IDLE;
      crc           <= '1;
      length        <= '0;
      reached_min   <= 1'b0;
      over_max      <= 1'b0;
      error         <= 1'b0;
      overflow      <= 1'b0;
      delay         <= '{default: '0};
      delay_fill    <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      closing       <= 1'b0;
      crc_ok        <= 1'b0;
    end else begin
      closing <= frame_end;
      crc_ok  <= (crc == CRC_RESIDUE);

      case (state)
        WAIT_IDLE:
          if (!dv_in) state <= IDLE;

        IDLE:
          if (dv_in) begin
            if (er_in)                 state <= DISCARD;
            else if (byte_in == 8'h55) state <= PREAMBLE;
            else if (byte_in == 8'hD5) state <= DATA;
            else                       state <= DISCARD;
          end

        PREAMBLE:
          if (!dv_in)                     state <= IDLE;
          else if (er_in)                 state <= DISCARD;
          else if (byte_in == 8'hD5)      state <= DATA;
          else if (byte_in != 8'h55)      state <= DISCARD;

        DATA:
          if (dv_in) begin
            crc    <= crc32_byte(crc, byte_in);
            length      <= length + 1'b1;
            reached_min <= reached_min || (length == 11'(MIN_FRAME_BYTES - 1));
            over_max    <= over_max || (length == 11'(MAX_FRAME_BYTES));
            error  <= error | er_in;
            delay  <= '{byte_in, delay[0], delay[1], delay[2]};
            if (delay_fill != 3'd4) begin
              delay_fill <= delay_fill + 1'b1;
            end else begin
              pending       <= delay[3];
              pending_valid <= 1'b1;
              if (pending_valid && fifo_full) overflow <= 1'b1;
            end
          end else begin
            state <= IDLE;
          end

        DISCARD:
          if (!dv_in) state <= IDLE;

        default:
          state <= WAIT_IDLE;
      endcase

      // Fresh frame state at the start of every frame
      if (state != DATA) begin
        crc           <= '1;
        length        <= '0;
        reached_min   <= 1'b0;
        over_max      <= 1'b0;
        error         <= 1'b0;
        overflow      <= 1'b0;
        delay_fill    <= '0;
        pending_valid <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // FIFO write, four bytes behind the wire so the FCS is never stored
  // --------------------------------------------------------------------------
  assign fifo_write   = push_pending || (closing && frame_ok);
  assign fifo_data    = pending;
  assign fifo_last    = closing;
  assign fifo_commit  = closing && frame_ok;
  assign fifo_discard = closing && !frame_ok;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // Every frame gives exactly one event, also across a receive reset, so the
  // event registers take the power-up reset only. A frame is a run of RX_DV
  // high. One that the MAC has taken and not closed when the frame state
  // enters reset is counted as dropped, and so is one whose RX_DV rises while
  // the frame state is held in reset or waits for the line to go idle after
  // it.
  //
  // fifo_full rises between clock edges when a reset of either side of the
  // FIFO asserts, so a closing frame's outcome is registered once in
  // closed_ok and the events are judged from that register a cycle later.
  logic preamble_fault;
  logic frame_taken;
  logic frame_owed;
  logic dv_previous;
  logic frame_cut;
  logic frame_skipped;
  logic closed;
  logic closed_ok;
  logic closed_crc_error;
  logic closed_dropped;
  logic [1:0] drop_backlog;
  logic [2:0] drop_total;

  assign preamble_fault = ((state == IDLE) && dv_in && (er_in || (byte_in != 8'h55 && byte_in != 8'hD5)))
                       || ((state == PREAMBLE) && !dv_in)
                       || ((state == PREAMBLE) && dv_in && (er_in || (byte_in != 8'h55 && byte_in != 8'hD5)));

  // WAIT_IDLE follows a reset only, so an owed frame found there was cut
  assign frame_taken    = (state == IDLE) && dv_in && !preamble_fault;
  assign frame_cut      = frame_owed && (state == WAIT_IDLE);
  assign frame_skipped  = dv_in && !dv_previous && (state == WAIT_IDLE);
  assign closed_dropped = closed && !closed_ok && !closed_crc_error;
  assign drop_total     = 3'(drop_backlog) + 3'(closed_dropped) + 3'(preamble_fault) + 3'(frame_cut)
                        + 3'(frame_skipped);

  // Drops leave one a cycle for the gray-coded count. Two sources meet in
  // one cycle only around a reset or on a line that breaks frames up, and
  // two bits of backlog cover both.
  always_ff @(posedge rx_clk or posedge power_rst)
    if (power_rst) begin
      closed           <= 1'b0;
      closed_ok        <= 1'b0;
      closed_crc_error <= 1'b0;
      frame_good       <= 1'b0;
      frame_crc_error  <= 1'b0;
      frame_dropped    <= 1'b0;
      frame_owed       <= 1'b0;
      dv_previous      <= 1'b1;
      drop_backlog     <= '0;
    end else begin
      closed           <= closing;
      closed_ok        <= frame_ok;
      closed_crc_error <= !error && length_ok && !crc_ok;

      frame_good      <= closed && closed_ok;
      frame_crc_error <= closed && closed_crc_error;
      frame_dropped   <= drop_total != '0;
      dv_previous     <= dv_in;
      drop_backlog    <= (drop_total == '0) ? 2'd0 : (drop_total > 3'd3) ? 2'd3 : 2'(drop_total - 1'b1);

      if (frame_taken)
        frame_owed <= 1'b1;
      else if (closing || frame_cut || (state == PREAMBLE && preamble_fault))
        frame_owed <= 1'b0;
    end

endmodule
