// ============================================================================
// net_link.sv : host link, RGMII MAC to register bus
// ============================================================================

module net_link #(
  parameter logic [47:0] DEFAULT_MAC    = 48'h02_53_53_42_00_01,
  parameter logic [31:0] DEFAULT_IP     = 32'hC0_A8_01_0A,
  parameter int          TIMEOUT_CYCLES = ssb_pkg::REG_TIMEOUT_CYCLES
) (
  // Cleared at configuration only, asynchronous
  input  logic                   power_on_rst,

  // rgmii_rxc
  input  logic                   rx_clk,
  input  logic                   rx_rst,
  input  logic [7:0]             rx_data,
  input  logic [1:0]             rx_ctl,

  // sys_clk
  input  logic                   sys_clk,
  input  logic                   sys_rst,
  output logic [7:0]             tx_data,
  output logic [1:0]             tx_ctl,

  input  logic                   stream_valid,
  input  logic [7:0]             stream_data,
  input  logic                   stream_last,
  input  logic [15:0]            stream_length,
  output logic                   stream_ready,
  output logic                   stream_done,

  // Readout events for the network block counters, one-cycle pulses
  input  logic                   readout_packet_sent,
  input  logic                   readout_overrun,
  input  logic                   readout_aborted,
  input  logic                   readout_dropped,

  // ctrl_clk
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst,
  output ssb_pkg::reg_request_t  reg_request  [net_pkg::REG_TARGETS],
  input  ssb_pkg::reg_response_t reg_response [net_pkg::REG_TARGETS]
);

  import net_pkg::*;

  // --------------------------------------------------------------------------
  // Power-up resets
  // --------------------------------------------------------------------------
  logic rx_power_rst;
  logic sys_power_rst;

  reset_sync u_rx_power_reset  (.clk(rx_clk),  .rst_in(power_on_rst), .rst_out(rx_power_rst));
  reset_sync u_sys_power_reset (.clk(sys_clk), .rst_in(power_on_rst), .rst_out(sys_power_rst));

  // --------------------------------------------------------------------------
  // Receive MAC and frame FIFO
  // --------------------------------------------------------------------------
  logic       fifo_write;
  logic [7:0] fifo_data;
  logic       fifo_last;
  logic       fifo_commit;
  logic       fifo_discard;
  logic       fifo_full;
  logic       fifo_rd_in_reset;
  logic       frame_good;
  logic       frame_crc_error;
  logic       frame_dropped;

  logic       rx_valid;
  logic [7:0] rx_byte;
  logic       rx_last;
  logic       rx_ready;

  // The MAC takes the receive reset alone and counts the frames that reset
  // cuts or skips. While the FIFO's write side is held by a sys reset,
  // fifo_full refuses the bytes and drops the frame they belong to, so a
  // frame whose bytes all come after the hold is kept whole.
  net_rgmii_rx u_rx (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .power_rst       (rx_power_rst),
    .rx_data         (rx_data),
    .rx_ctl          (rx_ctl),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_commit     (fifo_commit),
    .fifo_discard    (fifo_discard),
    .fifo_full       (fifo_full),
    .frame_good      (frame_good),
    .frame_crc_error (frame_crc_error),
    .frame_dropped   (frame_dropped)
  );

  net_rx_fifo u_rx_fifo (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_rst),
    .wr_en       (fifo_write),
    .wr_data     (fifo_data),
    .wr_last     (fifo_last),
    .wr_commit   (fifo_commit),
    .wr_discard  (fifo_discard),
    .wr_full     (fifo_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_in_reset (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk      (sys_clk),
    .rd_rst      (sys_rst),
    .rd_valid    (rx_valid),
    .rd_data     (rx_byte),
    .rd_last     (rx_last),
    .rd_ready    (rx_ready),
    .rd_in_reset (fifo_rd_in_reset)
  );

  // --------------------------------------------------------------------------
  // Receive events, counted in gray code and carried to sys_clk
  // --------------------------------------------------------------------------
  logic [2:0]           rx_events;
  logic [2:0][2:0]      rx_event_count;
  logic [2:0][2:0]      rx_event_gray;
  logic [2:0][2:0]      rx_gray_sync;
  logic [2:0][2:0]      rx_count_at_sys;
  logic [2:0][2:0]      rx_count_seen;
  logic [2:0][2:0]      rx_increments;

  always_ff @(posedge rx_clk or posedge rx_power_rst)
    if (rx_power_rst) begin
      rx_events      <= '0;
      rx_event_count <= '0;
      rx_event_gray  <= '0;
    end else begin
      rx_events <= {frame_dropped, frame_crc_error, frame_good};
      for (int index = 0; index < 3; index++)
        if (rx_events[index]) begin
          rx_event_count[index] <= rx_event_count[index] + 1'b1;
          rx_event_gray[index]  <= (rx_event_count[index] + 1'b1) ^ ((rx_event_count[index] + 1'b1) >> 1);
        end
    end

  (* async_reg = "true" *) logic [8:0] rx_gray_chain_meta;
  (* async_reg = "true" *) logic [8:0] rx_gray_chain_sync;

  assign rx_gray_sync = rx_gray_chain_sync;

  always_ff @(posedge sys_clk or posedge sys_power_rst)
    if (sys_power_rst) begin
      rx_gray_chain_meta <= '0;
      rx_gray_chain_sync <= '0;
      rx_count_seen      <= '0;
    end else begin
      rx_gray_chain_meta <= rx_event_gray;
      rx_gray_chain_sync <= rx_gray_chain_meta;
      rx_count_seen      <= rx_count_at_sys;
    end

  always_comb
    for (int index = 0; index < 3; index++) begin
      rx_count_at_sys[index][2] = rx_gray_sync[index][2];
      rx_count_at_sys[index][1] = rx_gray_sync[index][2] ^ rx_gray_sync[index][1];
      rx_count_at_sys[index][0] = rx_gray_sync[index][2] ^ rx_gray_sync[index][1] ^ rx_gray_sync[index][0];
      rx_increments[index]      = rx_count_at_sys[index] - rx_count_seen[index];
    end

  // --------------------------------------------------------------------------
  // Frames lost in the receive FIFO and the parser
  // --------------------------------------------------------------------------
  // Every frame counted in RX_FRAMES is held until the parser is done with
  // it. A reset of the FIFO's read side empties the FIFO and the parser, so
  // the frames held then, and those whose count arrives during the reset,
  // are lost. Their counts arrive within a few cycles of the reset's
  // assertion, and a frame's count arrives more than 50 cycles before its
  // last byte can leave the FIFO, so the held count never goes below zero.
  logic             parse_rst;
  logic             parse_done;
  logic             parse_finished;
  logic             parse_reset_seen;
  logic             lost_window;
  logic [2:0]       arrived;
  logic signed [3:0] held_change;
  logic [5:0]       frames_held;
  logic [7:0]       frames_lost;
  logic [2:0]       lost_phase;
  logic             lost_drain;
  logic             lost_drop;

  sync_bit u_parse_reset (.clk(sys_clk), .rst(sys_power_rst), .d(parse_rst), .q(parse_reset_seen));

  // Lost frames are added after the reset, one every 8 cycles, because a
  // counter's pending count holds 15 between two of its visits
  assign lost_drain = !lost_window && (frames_lost != '0) && (lost_phase == '0);

  // parse_done can fall between two sys_clk edges as the parser's reset
  // asserts, so it is registered once before it enters the held count
  always_ff @(posedge sys_clk or posedge sys_power_rst)
    if (sys_power_rst) begin
      lost_window    <= 1'b0;
      parse_finished <= 1'b0;
      arrived        <= '0;
      held_change    <= '0;
      frames_held    <= '0;
      frames_lost    <= '0;
      lost_phase     <= '0;
      lost_drop      <= 1'b0;
    end else begin
      lost_window    <= parse_reset_seen;
      parse_finished <= parse_done;
      arrived        <= rx_increments[0];
      held_change    <= 4'(rx_increments[0]) - 4'(parse_finished);
      lost_phase     <= lost_phase + 1'b1;
      lost_drop      <= lost_drain;

      if (lost_window) begin
        frames_held <= 6'(arrived);
        frames_lost <= frames_lost + 8'(frames_held);
      end else begin
        frames_held <= frames_held + 6'(held_change);
        frames_lost <= frames_lost - 8'(lost_drain);
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge sys_clk)
    if (!sys_power_rst && !lost_window)
      assert (7'(frames_held) + 7'(held_change) < 7'd64)
        else $error("net_link: a frame left the parser before its RX_FRAMES count arrived");
`endif

  // --------------------------------------------------------------------------
  // Receive parser
  // --------------------------------------------------------------------------
  logic [47:0] device_mac;
  logic [31:0] device_ip;
  logic [47:0] stream_mac;
  logic [31:0] stream_ip;
  logic [15:0] stream_port;
  logic        stream_enable;

  logic        arp_valid;
  logic        arp_ready;

  logic        request_valid;
  logic [15:0] request_seq;
  logic [7:0]  request_op;
  logic [6:0]  request_count;
  logic [31:0] request_addr;
  logic        request_malformed;
  logic        request_stored;
  logic        request_answer;
  logic        request_ready;
  logic        service_idle;
  logic        store_en;
  logic [5:0]  store_index;
  logic [31:0] store_data;

  logic        table_write;
  logic [3:0]  table_write_index;
  logic        take_arp;
  logic        take_answer;
  logic        take_response;
  logic [1:0]  table_role;
  logic [3:0]  table_read_index;
  logic [7:0]  table_data;

  assign parse_rst = sys_rst | fifo_rd_in_reset;

  net_rx_parse u_parse (
    .clk               (sys_clk),
    .rst               (parse_rst),
    .in_valid          (rx_valid),
    .in_data           (rx_byte),
    .in_last           (rx_last),
    .in_ready          (rx_ready),
    .device_mac        (device_mac),
    .device_ip         (device_ip),
    .arp_valid         (arp_valid),
    .arp_ready         (arp_ready),
    .request_valid     (request_valid),
    .request_seq       (request_seq),
    .request_op        (request_op),
    .request_count     (request_count),
    .request_addr      (request_addr),
    .request_malformed (request_malformed),
    .request_stored    (request_stored),
    .request_answer    (request_answer),
    .request_ready     (request_ready),
    .service_idle      (service_idle),
    .frame_done        (parse_done),
    .store_en          (store_en),
    .store_index       (store_index),
    .store_data        (store_data),
    .table_write       (table_write),
    .table_index       (table_write_index),
    .take_arp          (take_arp),
    .take_answer       (take_answer),
    .take_response     (take_response)
  );

  // The table follows the transmitter, not the parser, so a receive reset
  // cannot move a slot under a frame being sent.
  net_dest_table u_table (
    .clk           (sys_clk),
    .rst           (sys_rst),
    .write_en      (table_write),
    .write_index   (table_write_index),
    .write_data    (rx_byte),
    .take_arp      (take_arp),
    .take_answer   (take_answer),
    .take_response (take_response),
    .read_role     (table_role),
    .read_index    (table_read_index),
    .read_data     (table_data)
  );

  // --------------------------------------------------------------------------
  // Register service
  // --------------------------------------------------------------------------
  logic        bus_valid;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_done;
  logic [1:0]  bus_result;
  logic [31:0] bus_rdata;

  logic        local_en;
  logic        local_we;
  logic [7:0]  local_offset;
  logic [31:0] local_wdata;
  logic        local_done;
  logic [31:0] local_rdata;
  logic        local_error;

  logic        service_valid;
  logic        service_answer;
  logic [15:0] service_length;
  logic        service_start;
  logic [7:0]  service_data;
  logic        service_last;
  logic        service_take;

  logic        event_request;
  logic        event_replay;
  logic        event_busy;
  logic        event_malformed;
  logic        event_bus_error;
  logic        event_stale;
  logic [1:0]  service_in_flight;
  logic        service_rst;

  // The service and the bus master take the sys reset only between requests
  net_reg_service u_service (
    .clk               (sys_clk),
    .rst               (sys_rst),
    .keep_rst          (sys_power_rst),
    .exec_rst          (service_rst),
    .request_valid     (request_valid),
    .request_seq       (request_seq),
    .request_op        (request_op),
    .request_count     (request_count),
    .request_addr      (request_addr),
    .request_malformed (request_malformed),
    .request_stored    (request_stored),
    .request_answer    (request_answer),
    .request_ready     (request_ready),
    .service_idle      (service_idle),
    .store_en          (store_en),
    .store_index       (store_index),
    .store_data        (store_data),
    .bus_valid         (bus_valid),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ready         (bus_ready),
    .bus_done          (bus_done),
    .bus_result        (bus_result),
    .bus_rdata         (bus_rdata),
    .local_en          (local_en),
    .local_we          (local_we),
    .local_offset      (local_offset),
    .local_wdata       (local_wdata),
    .local_done        (local_done),
    .local_rdata       (local_rdata),
    .local_error       (local_error),
    .frame_valid       (service_valid),
    .frame_answer      (service_answer),
    .frame_length      (service_length),
    .frame_start       (service_start),
    .payload_data      (service_data),
    .payload_last      (service_last),
    .payload_take      (service_take),
    .event_request     (event_request),
    .event_replay      (event_replay),
    .event_busy        (event_busy),
    .event_malformed   (event_malformed),
    .event_bus_error   (event_bus_error),
    .event_stale       (event_stale),
    .in_flight         (service_in_flight)
  );

  net_reg_master #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_master (
    .sys_clk       (sys_clk),
    .sys_rst       (service_rst),
    .access_valid  (bus_valid),
    .access_we     (bus_we),
    .access_addr   (bus_addr),
    .access_wdata  (bus_wdata),
    .access_ready  (bus_ready),
    .access_done   (bus_done),
    .access_result (bus_result),
    .access_rdata  (bus_rdata),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst      (ctrl_rst),
    .reg_request   (reg_request),
    .reg_response  (reg_response)
  );

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------
  logic       event_arp_reply;
  logic       event_tx_frame;
  logic       event_stream_packet;
  logic       event_stream_underrun;
  logic [1:0] tx_in_flight;
  logic [2:0] tx_drops;

  net_tx u_tx (
    .clk                   (sys_clk),
    .rst                   (sys_rst),
    .device_mac            (device_mac),
    .device_ip             (device_ip),
    .stream_mac            (stream_mac),
    .stream_ip             (stream_ip),
    .stream_port           (stream_port),
    .stream_enable         (stream_enable),
    .arp_valid             (arp_valid),
    .arp_ready             (arp_ready),
    .service_valid         (service_valid),
    .service_answer        (service_answer),
    .service_length        (service_length),
    .service_start         (service_start),
    .service_data          (service_data),
    .service_last          (service_last),
    .service_take          (service_take),
    .stream_valid          (stream_valid),
    .stream_data           (stream_data),
    .stream_last           (stream_last),
    .stream_length         (stream_length),
    .stream_ready          (stream_ready),
    .stream_done           (stream_done),
    .table_role            (table_role),
    .table_index           (table_read_index),
    .table_data            (table_data),
    .tx_data               (tx_data),
    .tx_ctl                (tx_ctl),
    .event_arp_reply       (event_arp_reply),
    .event_tx_frame        (event_tx_frame),
    .event_stream_packet   (event_stream_packet),
    .event_stream_underrun (event_stream_underrun),
    .in_flight             (tx_in_flight)
  );

  net_reset_drops #(.FLAGS(4)) u_tx_reset_drops (
    .clk        (sys_clk),
    .rst        (sys_power_rst),
    .domain_rst (sys_rst),
    .in_flight  ({tx_in_flight, service_in_flight}),
    .drops      (tx_drops)
  );

  // --------------------------------------------------------------------------
  // Network register block
  // --------------------------------------------------------------------------
  localparam int COUNTERS = 18;

  logic [COUNTERS-1:0][2:0] increments;

  assign increments = {
    3'(event_stale),
    3'(readout_dropped),
    3'(readout_aborted),
    3'(readout_overrun),
    3'(readout_packet_sent),
    tx_drops,
    3'(event_stream_underrun),
    3'(event_stream_packet),
    3'(event_tx_frame),
    3'(event_bus_error),
    3'(event_malformed),
    3'(event_busy),
    3'(event_replay),
    3'(event_request),
    3'(event_arp_reply),
    3'(rx_increments[2] + 3'(lost_drop)),
    rx_increments[1],
    rx_increments[0]
  };

  net_registers #(
    .DEFAULT_MAC (DEFAULT_MAC),
    .DEFAULT_IP  (DEFAULT_IP),
    .COUNTERS    (COUNTERS),
    .WIDE        (18'b00_0001_0000_0000_0111)
  ) u_registers (
    .clk           (sys_clk),
    .rst           (sys_power_rst),
    .access_en     (local_en),
    .access_we     (local_we),
    .access_offset (local_offset),
    .access_wdata  (local_wdata),
    .access_done   (local_done),
    .access_rdata  (local_rdata),
    .access_error  (local_error),
    .device_mac    (device_mac),
    .device_ip     (device_ip),
    .stream_mac    (stream_mac),
    .stream_ip     (stream_ip),
    .stream_port   (stream_port),
    .stream_enable (stream_enable),
    .increments    (increments)
  );

endmodule
