// ============================================================================
// net_tx.sv : transmit arbiter, frame builder and RGMII transmit
// ============================================================================

module net_tx (
  input  logic        clk,
  input  logic        rst,

  // Settings
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [47:0] stream_mac,
  input  logic [31:0] stream_ip,
  input  logic [15:0] stream_port,
  input  logic        stream_enable,

  // ARP reply request
  input  logic        arp_valid,
  output logic        arp_ready,

  // Register service frames
  input  logic        service_valid,
  input  logic        service_answer,
  input  logic [15:0] service_length,
  output logic        service_start,
  input  logic [7:0]  service_data,
  input  logic        service_last,
  output logic        service_take,

  // Spectrum stream, UDP payload bytes
  input  logic        stream_valid,
  input  logic [7:0]  stream_data,
  input  logic        stream_last,
  input  logic [15:0] stream_length,
  output logic        stream_ready,
  output logic        stream_done,

  // Requester addresses
  output logic [1:0]  table_role,
  output logic [3:0]  table_index,
  input  logic [7:0]  table_data,

  // RGMII fabric side, bits [3:0] and tx_ctl[0] on the rising edge
  output logic [7:0]  tx_data,
  output logic [1:0]  tx_ctl,

  // Statistics
  output logic        event_arp_reply,
  output logic        event_tx_frame,
  output logic        event_stream_packet,
  output logic        event_stream_underrun,
  output logic [1:0]  in_flight
);

  import net_pkg::*;

  localparam int MIN_DATA_BYTES = 60;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] {
    T_IDLE,
    T_PREAMBLE,
    T_HEADER,
    T_PAYLOAD,
    T_PAD,
    T_FCS,
    T_GAP
  } tx_phase_t;

  typedef enum logic [1:0] {
    SOURCE_ARP,
    SOURCE_SERVICE,
    SOURCE_STREAM
  } tx_source_t;

  tx_phase_t   phase;
  tx_source_t  source;
  logic [5:0]  count;
  logic [5:0]  frame_bytes;
  logic        frame_long;

  // --------------------------------------------------------------------------
  // ARP reply slot
  // --------------------------------------------------------------------------
  logic        arp_pending;

  assign arp_ready = !arp_pending;

  // --------------------------------------------------------------------------
  // Stream packet boundaries and draining while the stream is disabled
  // --------------------------------------------------------------------------
  logic stream_first;
  logic stream_claimed;
  logic draining;
  logic stream_transfer;

  assign stream_ready    = !rst && (draining || (phase == T_PAYLOAD && source == SOURCE_STREAM));
  assign stream_transfer = stream_valid && stream_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_first <= 1'b1;
      draining     <= 1'b0;
    end else begin
      if (stream_transfer) stream_first <= stream_last;
      if (draining && stream_transfer && stream_last)
        draining <= 1'b0;
      else if (!draining && stream_first && stream_valid && !stream_enable && !stream_claimed)
        draining <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Arbitration between whole frames
  // --------------------------------------------------------------------------
  // The choice is made one cycle before the frame starts, in the gap's
  // second last byte, and every source holds its frame until it is taken.
  logic decide;
  logic control_pending;
  logic stream_pending;
  logic last_was_control;
  logic pick_control;
  logic pick_stream;
  logic start;
  logic start_control;
  logic start_arp;

  assign decide          = (phase == T_IDLE && !start) || (phase == T_GAP && count == 6'(GAP_BYTES - 2));
  assign control_pending = arp_pending || service_valid;
  assign stream_pending  = stream_valid && stream_first && stream_enable && !draining;
  assign pick_control    = decide && control_pending && (!stream_pending || !last_was_control);
  assign pick_stream     = decide && stream_pending && !pick_control;
  assign service_start   = start && start_control && !start_arp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start         <= 1'b0;
      start_control <= 1'b0;
      start_arp     <= 1'b0;
    end else begin
      start         <= pick_control || pick_stream;
      start_control <= pick_control;
      start_arp     <= pick_control && arp_pending;
    end

  // --------------------------------------------------------------------------
  // Frame fields, held for the whole frame
  // --------------------------------------------------------------------------
  logic [47:0] field_dst_mac;
  logic [31:0] field_dst_ip;
  logic [15:0] field_dst_port;
  logic        answer;
  logic [47:0] field_src_mac;
  logic [31:0] field_src_ip;
  logic [15:0] field_payload_length;
  logic [15:0] field_total_length;
  logic [15:0] field_udp_length;
  logic [15:0] field_id;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum_operand;
  logic [15:0] checksum_operand_q;
  logic [15:0] field_checksum;
  logic        is_arp;
  logic        poisoned;

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------
  logic [7:0] service_byte;
  logic       service_final;
  logic       source_valid;
  logic [7:0] source_data;
  logic       source_last;
  logic       payload_transfer;
  logic       frame_done;

  always_comb
    case (source)
      SOURCE_SERVICE: begin source_valid = 1'b1;         source_data = service_byte; source_last = service_final; end
      SOURCE_STREAM:  begin source_valid = stream_valid; source_data = stream_data;  source_last = stream_last;  end
      default:        begin source_valid = 1'b1;         source_data = 8'h00;        source_last = 1'b1;         end
    endcase

  assign payload_transfer = (phase == T_PAYLOAD) && source_valid;

  // Register service bytes are taken one slot early into a register, so the
  // service's byte mux does not lie in the slot path.
  // The first take, at header byte 41, is flagged a cycle ahead.
  logic header_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) header_take <= 1'b0;
    else     header_take <= phase == T_HEADER && count == 6'd40;

  assign service_take = (source == SOURCE_SERVICE)
                     && (header_take || (phase == T_PAYLOAD && !service_final));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      service_byte  <= '0;
      service_final <= 1'b0;
    end else if (service_take) begin
      service_byte  <= service_data;
      service_final <= service_last;
    end
  assign frame_done       = (phase == T_FCS) && (count == 6'd3);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase                <= T_IDLE;
      source               <= SOURCE_ARP;
      count                <= '0;
      frame_bytes          <= '0;
      frame_long           <= 1'b0;
      last_was_control     <= 1'b0;
      stream_claimed       <= 1'b0;
      arp_pending          <= 1'b0;
      answer               <= 1'b0;
      is_arp               <= 1'b0;
      poisoned             <= 1'b0;
      field_dst_mac        <= '0;
      field_dst_ip         <= '0;
      field_dst_port       <= '0;
      field_src_mac        <= '0;
      field_src_ip         <= '0;
      field_payload_length <= '0;
      field_total_length   <= '0;
      field_udp_length     <= '0;
      field_id             <= '0;
      checksum_sum         <= '0;
      checksum_fold        <= '0;
      checksum_operand_q   <= '0;
      field_checksum       <= '0;
    end else begin

      if (arp_valid && arp_ready) arp_pending <= 1'b1;
      if (pick_stream)            stream_claimed <= 1'b1;

      if (start) begin
        phase            <= T_PREAMBLE;
        count            <= '0;
        frame_bytes      <= '0;
        frame_long       <= 1'b0;
        poisoned         <= 1'b0;
        last_was_control <= start_control;
        field_src_mac    <= device_mac;
        field_src_ip     <= device_ip;
        if (start_arp) begin
          source <= SOURCE_ARP;
          is_arp <= 1'b1;
        end else if (start_control) begin
          source               <= SOURCE_SERVICE;
          is_arp               <= 1'b0;
          answer               <= service_answer;
          field_payload_length <= service_length;
        end else begin
          source               <= SOURCE_STREAM;
          is_arp               <= 1'b0;
          field_dst_mac        <= stream_mac;
          field_dst_ip         <= stream_ip;
          field_dst_port       <= stream_port;
          field_payload_length <= stream_length;
        end
      end else begin
        case (phase)
          T_IDLE: ;

          T_PREAMBLE: begin
            count <= count + 1'b1;
            if (count == 6'd7) begin
              phase <= T_HEADER;
              count <= '0;
            end
          end

          T_HEADER: begin
            count       <= count + 1'b1;
            frame_bytes <= frame_bytes + 1'b1;
            if (count == 6'd41) begin
              count <= '0;
              phase <= is_arp ? T_PAD : T_PAYLOAD;
            end
          end

          T_PAYLOAD:
            if (payload_transfer) begin
              // frame_long marks that the minimum length has been reached
              if (!frame_long) frame_bytes <= frame_bytes + 1'b1;
              if (frame_bytes == 6'(MIN_DATA_BYTES - 1)) frame_long <= 1'b1;
              if (source_last) begin
                phase          <= (frame_long || frame_bytes == 6'(MIN_DATA_BYTES - 1)) ? T_FCS : T_PAD;
                stream_claimed <= 1'b0;
              end
            end else begin
              poisoned <= 1'b1;
            end

          T_PAD: begin
            frame_bytes <= frame_bytes + 1'b1;
            if (frame_bytes == 6'(MIN_DATA_BYTES - 1)) phase <= T_FCS;
          end

          T_FCS: begin
            count <= count + 1'b1;
            if (count == 6'd3) begin
              count <= '0;
              phase <= T_GAP;
            end
          end

          T_GAP: begin
            count <= count + 1'b1;
            if (count == 6'(GAP_BYTES - 1)) phase <= T_IDLE;
          end

          default:
            phase <= T_IDLE;
        endcase
      end

      // IP header checksum, one registered operand a cycle from preamble
      // byte 1 to header byte 0, folded in the next header cycles
      if (phase == T_PREAMBLE || (phase == T_HEADER && count == 6'd0))
        checksum_operand_q <= checksum_operand;
      if (phase == T_PREAMBLE && count == 6'd0) begin
        field_total_length <= field_payload_length + 16'd28;
        field_udp_length   <= field_payload_length + 16'd8;
      end
      if (phase == T_PREAMBLE && count == 6'd1)
        checksum_sum <= 20'h0C511;
      else if ((phase == T_PREAMBLE && count[2:1] != 2'b00) || (phase == T_HEADER && count[5:1] == '0))
        checksum_sum <= checksum_sum + 20'(checksum_operand_q);
      if (phase == T_HEADER && count == 6'd2) checksum_fold  <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
      if (phase == T_HEADER && count == 6'd3) field_checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));

      if (frame_done && is_arp)
        arp_pending <= 1'b0;
      if (frame_done && !is_arp)
        field_id <= field_id + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Destination bytes, from the address table or the stream settings
  // --------------------------------------------------------------------------
  logic [7:0] stream_byte;
  logic [7:0] dst_byte;

  assign table_role = (source == SOURCE_ARP) ? 2'd0 : answer ? 2'd1 : 2'd2;

  // The table index runs two slots ahead of the byte that uses it, one for
  // the address register and one for the registered destination byte.
  logic [3:0] next_index;

  always_comb begin
    next_index = 4'd0;
    if (phase == T_PREAMBLE)
      case (count)
        6'd0:    next_index = 4'd7;
        6'd1:    next_index = 4'd8;
        6'd2:    next_index = 4'd9;
        6'd7:    next_index = 4'd1;
        default: next_index = 4'd0;
      endcase
    else if (is_arp)
      case (count)
        6'd0:    next_index = 4'd2;
        6'd1:    next_index = 4'd3;
        6'd2:    next_index = 4'd4;
        6'd3:    next_index = 4'd5;
        6'd31:   next_index = 4'd1;
        6'd32:   next_index = 4'd2;
        6'd33:   next_index = 4'd3;
        6'd34:   next_index = 4'd4;
        6'd35:   next_index = 4'd5;
        6'd36:   next_index = 4'd6;
        6'd37:   next_index = 4'd7;
        6'd38:   next_index = 4'd8;
        6'd39:   next_index = 4'd9;
        default: next_index = 4'd0;
      endcase
    else
      case (count)
        6'd0:    next_index = 4'd2;
        6'd1:    next_index = 4'd3;
        6'd2:    next_index = 4'd4;
        6'd3:    next_index = 4'd5;
        6'd28:   next_index = 4'd6;
        6'd29:   next_index = 4'd7;
        6'd30:   next_index = 4'd8;
        6'd31:   next_index = 4'd9;
        6'd34:   next_index = 4'd10;
        6'd35:   next_index = 4'd11;
        default: next_index = 4'd0;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)        table_index <= '0;
    else if (start) table_index <= 4'd6;
    else            table_index <= next_index;

  always_comb
    case (table_index)
      4'd0:    stream_byte = field_dst_mac[47:40];
      4'd1:    stream_byte = field_dst_mac[39:32];
      4'd2:    stream_byte = field_dst_mac[31:24];
      4'd3:    stream_byte = field_dst_mac[23:16];
      4'd4:    stream_byte = field_dst_mac[15:8];
      4'd5:    stream_byte = field_dst_mac[7:0];
      4'd6:    stream_byte = field_dst_ip[31:24];
      4'd7:    stream_byte = field_dst_ip[23:16];
      4'd8:    stream_byte = field_dst_ip[15:8];
      4'd9:    stream_byte = field_dst_ip[7:0];
      4'd10:   stream_byte = field_dst_port[15:8];
      default: stream_byte = field_dst_port[7:0];
    endcase

  // Both candidates are registered and chosen after the registers, so the
  // table read and its slot choice have the whole cycle.
  logic [7:0] stream_byte_q;
  logic [7:0] table_byte_q;
  logic       stream_byte_use;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_byte_q   <= '0;
      table_byte_q    <= '0;
      stream_byte_use <= 1'b0;
    end else begin
      stream_byte_q   <= stream_byte;
      table_byte_q    <= table_data;
      stream_byte_use <= source == SOURCE_STREAM;
    end

  assign dst_byte = stream_byte_use ? stream_byte_q : table_byte_q;

  // Destination IP bytes first, then the fields computed at preamble byte 0
  always_comb
    if (phase != T_PREAMBLE)
      checksum_operand = field_src_ip[15:0];
    else
      case (count[2:0])
        3'd1, 3'd3: checksum_operand = {dst_byte, 8'h00};
        3'd2, 3'd4: checksum_operand = {8'h00, dst_byte};
        3'd5:       checksum_operand = field_total_length;
        3'd6:       checksum_operand = field_id;
        default:    checksum_operand = field_src_ip[31:16];
      endcase

  // --------------------------------------------------------------------------
  // Byte of the current slot
  // --------------------------------------------------------------------------
  logic [7:0] header_byte;
  logic [7:0] slot_byte;
  logic       slot_enable;
  logic       slot_error;
  logic       slot_crc;
  logic       slot_crc_init;
  logic       slot_fcs;

  // The header byte is looked up in two registered steps, eight bytes by the
  // low position bits two slots ahead, then one of those groups a slot ahead.
  // Destination bytes are registered on their own path and chosen in the
  // slot itself. header_position trails header_ahead by one cycle.
  logic [5:0]      header_ahead;
  logic [5:0]      header_position;
  logic [0:5][7:0] header_group;
  logic [7:0]      header_static;
  logic            header_dst;
  logic [7:0]      header_q;
  logic            header_dst_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_ahead    <= '0;
      header_position <= '0;
      header_q        <= '0;
      header_dst_q    <= 1'b0;
    end else begin
      header_position <= header_ahead;
      header_q        <= header_static;
      header_dst_q    <= header_dst;
      if (phase == T_PREAMBLE && count == 6'd5)
        header_ahead <= 6'd0;
      else if ((phase == T_PREAMBLE && count[5:1] == 5'd3) || phase == T_HEADER)
        header_ahead <= header_ahead + 1'b1;
    end

  assign header_byte = header_dst_q ? dst_byte : header_q;

  // Header bytes in wire order, destination bytes left as zeros
  logic [0:41][7:0] udp_header;
  logic [0:41][7:0] arp_header;

  assign udp_header = {48'd0, field_src_mac, ETHERTYPE_IPV4,
                       16'h4500, field_total_length, field_id, 16'h4000, 16'h4011, field_checksum,
                       field_src_ip, 32'd0,
                       8'h53, (source == SOURCE_STREAM) ? STREAM_UDP_PORT[7:0] : REG_UDP_PORT[7:0],
                       16'd0, field_udp_length, 16'h0000};
  assign arp_header = {48'd0, field_src_mac, ETHERTYPE_ARP,
                       16'h0001, ETHERTYPE_IPV4, 16'h0604, 16'h0002,
                       field_src_mac, field_src_ip, 48'd0, 32'd0};

  // Positions past byte 41 read as zero
  always_ff @(posedge clk or posedge rst)
    if (rst)
      header_group <= '0;
    else
      for (int group = 0; group < 6; group++) begin
        int position;
        position = 8 * group + int'(header_ahead[2:0]);
        if (position > 41)  header_group[group] <= 8'd0;
        else if (is_arp)    header_group[group] <= arp_header[position];
        else                header_group[group] <= udp_header[position];
      end

  assign header_static = header_position[5:3] < 3'd6 ? header_group[header_position[5:3]] : 8'd0;

  always_comb
    case (header_position)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:      header_dst = 1'b1;
      6'd32, 6'd33, 6'd36, 6'd37:               header_dst = 1'b1;
      6'd30, 6'd31:                             header_dst = !is_arp;
      6'd34, 6'd35, 6'd38, 6'd39, 6'd40, 6'd41: header_dst = is_arp;
      default:                                   header_dst = 1'b0;
    endcase

  always_comb begin
    slot_byte     = 8'h00;
    slot_enable   = 1'b1;
    slot_error    = 1'b0;
    slot_crc      = 1'b0;
    slot_crc_init = 1'b0;
    slot_fcs      = 1'b0;
    case (phase)
      T_PREAMBLE: begin
        slot_byte     = (count == 6'd7) ? 8'hD5 : 8'h55;
        slot_crc_init = 1'b1;
      end
      T_HEADER: begin
        slot_byte = header_byte;
        slot_crc  = 1'b1;
      end
      T_PAYLOAD: begin
        slot_byte  = source_data;
        slot_crc   = source_valid;
        slot_error = !source_valid;
      end
      T_PAD:
        slot_crc = 1'b1;
      T_FCS:
        slot_fcs = 1'b1;
      default:
        slot_enable = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // CRC and RGMII output
  // --------------------------------------------------------------------------
  logic [7:0]  stage_byte;
  logic        stage_stream_end;
  logic        stream_drained;
  logic        stage_enable;
  logic        stage_error;
  logic        stage_crc;
  logic        stage_crc_init;
  logic        stage_fcs;
  logic [1:0]  stage_fcs_index;
  logic [31:0] crc;
  logic [7:0]  fcs_byte;

  always_comb
    case (stage_fcs_index)
      2'd0:    fcs_byte = ~crc[7:0];
      2'd1:    fcs_byte = ~crc[15:8];
      2'd2:    fcs_byte = ~crc[23:16];
      default: fcs_byte = ~crc[31:24];
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_byte      <= '0;
      stage_enable    <= 1'b0;
      stage_error     <= 1'b0;
      stage_crc       <= 1'b0;
      stage_crc_init  <= 1'b0;
      stage_fcs       <= 1'b0;
      stage_fcs_index <= '0;
      stage_stream_end <= 1'b0;
      stream_drained  <= 1'b0;
      stream_done     <= 1'b0;
      crc             <= '1;
      tx_data         <= '0;
      tx_ctl          <= '0;
    end else begin
      stage_byte      <= slot_byte;
      stage_enable    <= slot_enable;
      stage_error     <= slot_error;
      stage_crc       <= slot_crc;
      stage_crc_init  <= slot_crc_init;
      stage_fcs       <= slot_fcs;
      stage_fcs_index <= count[1:0];

      if (stage_crc_init) crc <= '1;
      else if (stage_crc) crc <= crc32_byte(crc, stage_byte);

      tx_data <= stage_fcs ? fcs_byte : stage_byte;
      tx_ctl  <= {stage_enable ^ stage_error, stage_enable};

      // A stream packet is done when its last FCS byte is on tx_data, or
      // when it has been discarded whole while the stream is disabled. The
      // pulse shares the reset of tx_data, so a packet cut by a reset is
      // never reported as done.
      stage_stream_end <= frame_done && source == SOURCE_STREAM;
      stream_drained   <= draining && stream_transfer && stream_last;
      stream_done      <= stage_stream_end || stream_drained;
    end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_arp_reply       <= 1'b0;
      event_tx_frame        <= 1'b0;
      event_stream_packet   <= 1'b0;
      event_stream_underrun <= 1'b0;
    end else begin
      event_arp_reply       <= frame_done && (source == SOURCE_ARP);
      event_tx_frame        <= frame_done;
      event_stream_packet   <= frame_done && (source == SOURCE_STREAM);
      event_stream_underrun <= frame_done && poisoned;
    end

  // ARP replies and register service frames are held by their slots until
  // their last byte, so only stream packets count here while on the wire
  assign in_flight = {arp_pending, phase != T_IDLE && phase != T_GAP && source == SOURCE_STREAM};

endmodule
