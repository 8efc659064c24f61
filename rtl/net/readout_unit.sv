// ============================================================================
// readout_unit.sv : science readout from accumulator bank to UDP stream
// ============================================================================

module readout_unit
  import ssb_pkg::*;
  import readout_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  // Cleared at configuration only, asynchronous
  input  logic               power_on_rst,

  // dsp_clk
  input  logic               dsp_clk,
  input  logic               dsp_rst,

  input  logic               integration_open,
  input  logic [31:0]        open_sequence,
  input  logic [31:0]        open_seconds,
  input  logic [31:0]        open_ticks,
  input  logic [15:0]        open_set_id,
  input  logic [31:0]        open_delays,
  input  logic               integration_close,
  input  logic [31:0]        close_sequence,
  input  logic [31:0]        close_frames,
  input  logic [15:0]        close_flags,

  output logic [8:0]         count_read_address,
  input  logic [31:0]        count_read_data,
  input  logic               count_read_valid,
  input  logic               mirror_write,
  input  logic [8:0]         mirror_address,
  input  logic [31:0]        mirror_data,
  input  logic               pass_busy,
  output logic               records_hold,

  input  logic               bank_retired,
  input  logic               bank_retired_bank,
  input  logic               bank_write_start,
  input  logic               bank_write_start_bank,
  output logic               read_en,
  output logic               read_bank,
  output logic [2:0]         read_spectrum,
  output logic [BIN_W-1:0]   read_bin,
  input  logic [ACC_W-1:0]   read_data,
  input  logic               read_valid,

  // sys_clk
  input  logic               sys_clk,
  input  logic               sys_rst,

  output logic               stream_valid,
  output logic [7:0]         stream_data,
  output logic               stream_last,
  output logic [15:0]        stream_length,
  input  logic               stream_ready,
  input  logic               stream_done,

  output logic               event_packet_sent,
  output logic               event_overrun,
  output logic               event_aborted,
  output logic               event_dropped
);

  // --------------------------------------------------------------------------
  // Power-up resets
  // --------------------------------------------------------------------------
  logic dsp_power_rst;
  logic sys_power_rst;

  reset_sync u_dsp_power_reset (.clk(dsp_clk), .rst_in(power_on_rst), .rst_out(dsp_power_rst));
  reset_sync u_sys_power_reset (.clk(sys_clk), .rst_in(power_on_rst), .rst_out(sys_power_rst));

  // --------------------------------------------------------------------------
  // Read engine
  // --------------------------------------------------------------------------
  logic                     fifo_write;
  logic [ENTRY_W-1:0]       fifo_write_data;
  logic                     fifo_commit;
  logic                     fifo_discard;
  logic [FIFO_LOG2_DEPTH:0] fifo_free;
  logic                     fifo_wr_in_reset;
  logic                     limit_load;
  limit_word_t              limit_value;
  logic                     limit_ready;
  logic                     mirror_pending;
  logic                     walk_done;

  readout_engine #(.LOG2_BINS(LOG2_BINS)) u_engine (
    .dsp_clk               (dsp_clk),
    .dsp_rst               (dsp_rst),
    .power_rst             (dsp_power_rst),
    .integration_open_in   (integration_open),
    .open_sequence_in      (open_sequence),
    .open_seconds_in       (open_seconds),
    .open_ticks_in         (open_ticks),
    .open_set_id_in        (open_set_id),
    .open_delays_in        (open_delays),
    .integration_close_in  (integration_close),
    .close_sequence_in     (close_sequence),
    .close_frames_in       (close_frames),
    .close_flags_in        (close_flags),
    .count_read_address    (count_read_address),
    .count_read_data_in    (count_read_data),
    .count_read_valid_in   (count_read_valid),
    .pass_busy_in          (pass_busy),
    .mirror_pending        (mirror_pending),
    .bank_retired_in       (bank_retired),
    .bank_retired_bank_in  (bank_retired_bank),
    .bank_write_start_in   (bank_write_start),
    .bank_write_start_bank_in (bank_write_start_bank),
    .read_en               (read_en),
    .read_bank             (read_bank),
    .read_spectrum         (read_spectrum),
    .read_bin              (read_bin),
    .read_data             (read_data),
    .read_valid            (read_valid),
    .fifo_write            (fifo_write),
    .fifo_data             (fifo_write_data),
    .fifo_commit           (fifo_commit),
    .fifo_discard          (fifo_discard),
    .fifo_free             (fifo_free),
    .fifo_in_reset         (fifo_wr_in_reset),
    .limit_load            (limit_load),
    .limit_value           (limit_value),
    .limit_ready           (limit_ready),
    .records_hold          (records_hold),
    .walk_done             (walk_done)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic                     fifo_read;
  logic                     fifo_hold;
  logic [ENTRY_W-1:0]       fifo_read_data;
  logic [FIFO_LOG2_DEPTH:0] fifo_level;
  logic                     fifo_reset_pending;
  logic                     limit_strobe;
  limit_word_t              limit_data;

  readout_fifo #(
    .WIDTH      (ENTRY_W),
    .LOG2_DEPTH (FIFO_LOG2_DEPTH)
  ) u_fifo (
    .wr_clk           (dsp_clk),
    .wr_rst           (dsp_rst),
    .wr_en            (fifo_write),
    .wr_data          (fifo_write_data),
    .wr_commit        (fifo_commit),
    .wr_discard       (fifo_discard),
    .wr_free          (fifo_free),
    .wr_in_reset      (fifo_wr_in_reset),
    .rd_clk           (sys_clk),
    .rd_rst           (sys_rst),
    .rd_hold          (fifo_hold),
    .rd_en            (fifo_read),
    .rd_data          (fifo_read_data),
    .rd_level         (fifo_level),
    .rd_reset_pending (fifo_reset_pending)
  );

  // The abort limit crosses in the power-up domains, so a DSP reset does not
  // cut it off.
  cdc_word #(.WIDTH(LIMIT_W)) u_limit (
    .src_clk    (dsp_clk),
    .src_rst    (dsp_power_rst),
    .src_load   (limit_load),
    .src_data   (limit_value),
    .src_ready  (limit_ready),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_power_rst),
    .dst_strobe (limit_strobe),
    .dst_data   (limit_data)
  );

  // --------------------------------------------------------------------------
  // Count mirror
  // --------------------------------------------------------------------------
  // A copy of the sequencer's totals table, written with every totals write
  // and read by the packetizer only for the counts of the reset records. It
  // reads only while walking a limit, and the DSP domain is then held in
  // reset with no pass in flight, so no write meets a read.
  (* ram_style = "block", no_rw_check *) logic [31:0] mirror [512];

  logic        mirror_write_held;
  logic [8:0]  mirror_address_held;
  logic [31:0] mirror_data_held;
  logic        mirror_read;
  logic [8:0]  mirror_read_address;
  logic [31:0] mirror_read_data;

  // Registered once on arrival, as the sequencer sits apart from the readout
  always_ff @(posedge dsp_clk) begin
    mirror_write_held   <= mirror_write;
    mirror_address_held <= mirror_address;
    mirror_data_held    <= mirror_data;
  end

  always_ff @(posedge dsp_clk)
    if (mirror_write_held) mirror[mirror_address_held] <= mirror_data_held;

  always_ff @(posedge sys_clk)
    if (!mirror_read) mirror_read_data <= '0;
    else              mirror_read_data <= mirror[mirror_read_address];

  assign mirror_pending = mirror_write_held;

`ifndef SYNTHESIS
  // A mirror read only while the DSP reset is held and no write is pending
  always_ff @(posedge sys_clk)
    if (!sys_power_rst && mirror_read)
      assert (records_hold && !mirror_write_held)
        else $error("readout_unit: mirror read while the DSP domain runs or a mirror write is pending");
`endif

  // --------------------------------------------------------------------------
  // Packetizer
  // --------------------------------------------------------------------------
  readout_packetizer #(.LOG2_BINS(LOG2_BINS)) u_packetizer (
    .sys_clk            (sys_clk),
    .power_rst          (sys_power_rst),
    .sys_rst            (sys_rst),
    .fifo_read          (fifo_read),
    .fifo_hold          (fifo_hold),
    .fifo_data          (fifo_read_data),
    .fifo_level         (fifo_level),
    .fifo_reset_pending (fifo_reset_pending),
    .limit_strobe       (limit_strobe),
    .limit_value        (limit_data),
    .mirror_read        (mirror_read),
    .mirror_read_address (mirror_read_address),
    .mirror_read_data   (mirror_read_data),
    .walk_done          (walk_done),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_last        (stream_last),
    .stream_length      (stream_length),
    .stream_ready       (stream_ready),
    .stream_done        (stream_done),
    .event_packet_sent  (event_packet_sent),
    .event_overrun      (event_overrun),
    .event_aborted      (event_aborted),
    .event_dropped      (event_dropped)
  );

endmodule
