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
  input  logic               close_count_valid,
  input  logic [3:0]         close_count_index,
  input  logic [31:0]        close_count,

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
  logic                     count_load;
  count_word_t              count_value;
  logic                     count_ready;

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
    .close_count_valid_in  (close_count_valid),
    .close_count_index_in  (close_count_index),
    .close_count_in        (close_count),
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
    .count_load            (count_load),
    .count_value           (count_value),
    .count_ready           (count_ready)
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
  logic                     count_strobe;
  count_word_t              count_data;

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

  // The reset records' count words follow the limit in the same domains
  cdc_word #(.WIDTH(COUNT_WORD_W)) u_counts (
    .src_clk    (dsp_clk),
    .src_rst    (dsp_power_rst),
    .src_load   (count_load),
    .src_data   (count_value),
    .src_ready  (count_ready),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_power_rst),
    .dst_strobe (count_strobe),
    .dst_data   (count_data)
  );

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
    .count_strobe       (count_strobe),
    .count_value        (count_data),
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
