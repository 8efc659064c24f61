// ============================================================================
// net_rx_parse.sv : Ethernet, ARP, IPv4 and UDP receive parser
// ============================================================================

module net_rx_parse (
  input  logic        clk,
  input  logic        rst,

  // Received frames, FCS removed
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  output logic        in_ready,

  // Device address
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,

  // ARP request for the device address
  output logic        arp_valid,
  input  logic        arp_ready,

  // Register request
  output logic        request_valid,
  output logic [15:0] request_seq,
  output logic [7:0]  request_op,
  output logic [6:0]  request_count,
  output logic [31:0] request_addr,
  output logic        request_malformed,
  output logic        request_stored,
  output logic        request_answer,
  input  logic        request_ready,
  input  logic        service_idle,
  output logic        frame_done,

  // Write data into the service buffer
  output logic        store_en,
  output logic [5:0]  store_index,
  output logic [31:0] store_data,

  // Sender address into the address table
  output logic        table_write,
  output logic [3:0]  table_index,
  output logic        take_arp,
  output logic        take_answer,
  output logic        take_response
);

  import net_pkg::*;

  typedef enum logic [1:0] {
    RECEIVE,
    FINISH,
    EVENT
  } parse_state_t;

  parse_state_t state;
  logic         take;

  assign in_ready   = (state == RECEIVE);
  assign take       = in_valid && in_ready;
  assign frame_done = (state == EVENT)
                   && ((arp_valid && arp_ready) || (request_valid && request_ready) || (!arp_valid && !request_valid));

  // --------------------------------------------------------------------------
  // Byte position and recent bytes
  // --------------------------------------------------------------------------
  // Every field sits in the first 54 bytes, so the position saturates at 63.
  logic [5:0]  position;
  logic [39:0] recent;
  logic [15:0] word16;
  logic [31:0] word32;
  logic [47:0] word48;

  assign word16 = {recent[7:0], in_data};
  assign word32 = {recent[23:0], in_data};
  assign word48 = {recent[39:0], in_data};

  // The upper three bytes of an address are compared a byte ahead, so the
  // match in the byte itself needs one 8-bit comparison.
  logic ip_match;
  logic ip_high_match;

  always_ff @(posedge clk or posedge rst)
    if (rst)       ip_high_match <= 1'b0;
    else if (take) ip_high_match <= ({recent[15:0], in_data} == device_ip[31:8]);

  assign ip_match = ip_high_match && (in_data == device_ip[7:0]);

  // --------------------------------------------------------------------------
  // Header fields and checks
  // --------------------------------------------------------------------------
  logic        dst_unicast;
  logic        dst_broadcast;
  logic        is_arp;
  logic        is_ipv4;
  logic        arp_fields_ok;
  logic        arp_target_match;
  logic        ip_fields_ok;
  logic        ip_dst_match;
  logic [16:0] ip_sum;
  logic [15:0] ip_total_length;
  logic        lengths_match;
  logic        udp_port_match;
  logic [15:0] udp_length;
  logic [15:0] udp_remaining;
  logic        payload_byte;
  logic        accepting;
  logic [15:0] magic;
  logic [7:0]  count_byte;
  logic [1:0]  data_phase;
  logic [6:0]  data_words;

  // Regions of the frame, each set by the byte before it
  logic in_ip_header;
  logic after_udp_length;
  logic in_payload;
  logic in_words;
  logic udp_left;

  // The UDP byte count is loaded with the UDP length at byte 39 and counts
  // down from byte 40, so a payload byte sees a count above 6.
  assign udp_left     = (udp_remaining[15:3] != '0) || (udp_remaining[2:0] == 3'd7);
  assign payload_byte = in_payload && udp_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= RECEIVE;
      position         <= '0;
      recent           <= '0;
      dst_unicast      <= 1'b0;
      dst_broadcast    <= 1'b0;
      is_arp           <= 1'b0;
      is_ipv4          <= 1'b0;
      arp_fields_ok    <= 1'b0;
      arp_target_match <= 1'b0;
      ip_fields_ok     <= 1'b0;
      ip_dst_match     <= 1'b0;
      ip_sum           <= '0;
      ip_total_length  <= '0;
      lengths_match    <= 1'b0;
      udp_port_match   <= 1'b0;
      udp_length       <= '0;
      udp_remaining    <= '0;
      accepting        <= 1'b0;
      magic            <= '0;
      data_phase       <= '0;
      data_words       <= '0;
      in_ip_header     <= 1'b0;
      after_udp_length <= 1'b0;
      in_payload       <= 1'b0;
      in_words         <= 1'b0;
      request_seq      <= '0;
      request_op       <= '0;
      count_byte    <= '0;
      request_addr     <= '0;
    end else begin
      case (state)
        RECEIVE:
          if (take) begin
            recent <= word48[39:0];
            if (position != '1) position <= position + 1'b1;
            if (position == 6'd13) in_ip_header     <= 1'b1;
            if (position == 6'd33) in_ip_header     <= 1'b0;
            if (position == 6'd39) after_udp_length <= 1'b1;
            if (position == 6'd41) in_payload       <= 1'b1;
            if (position == 6'd53) in_words         <= 1'b1;

            // Ethernet
            if (position == 6'd5) begin
              dst_unicast   <= (word48 == device_mac);
              dst_broadcast <= (word48 == '1);
            end
            if (position == 6'd13) begin
              is_arp  <= (word16 == ETHERTYPE_ARP);
              is_ipv4 <= (word16 == ETHERTYPE_IPV4);
            end

            // ARP
            if (position == 6'd15) arp_fields_ok <= (word16 == 16'h0001);
            if (position == 6'd17) arp_fields_ok <= arp_fields_ok && (word16 == ETHERTYPE_IPV4);
            if (position == 6'd19) arp_fields_ok <= arp_fields_ok && (word16 == 16'h0604);
            if (position == 6'd21) arp_fields_ok <= arp_fields_ok && (word16 == 16'h0001);
            if (position == 6'd41) arp_target_match <= ip_match;

            // IPv4, no options, no fragments, UDP
            if (position == 6'd14) ip_fields_ok <= (in_data == 8'h45);
            if (position == 6'd17) ip_total_length <= word16;
            if (position == 6'd21) ip_fields_ok <= ip_fields_ok && (word16[13:0] == '0);
            if (position == 6'd23) ip_fields_ok <= ip_fields_ok && (in_data == 8'd17);
            if (position == 6'd33) ip_dst_match <= ip_match;
            if (in_ip_header && position[0])
              ip_sum <= 17'(ip_sum[15:0]) + 17'(ip_sum[16]) + 17'(word16);

            // UDP
            if (position == 6'd37) udp_port_match <= (word16 == REG_UDP_PORT);
            if (position == 6'd39) begin
              udp_length    <= word16;
              udp_remaining <= word16;
              lengths_match <= (ip_total_length == word16 + 16'd20);
            end else if (after_udp_length && udp_remaining != '0) begin
              udp_remaining <= udp_remaining - 1'b1;
            end
            if (position == 6'd41) accepting <= service_idle;

            // Register request. Every frame is at least 60 bytes long, so these
            // fields are always written and a short payload leaves padding in
            // them, which the length check then rejects.
            if (position == 6'd43) magic         <= word16;
            if (position == 6'd45) request_seq   <= word16;
            if (position == 6'd46) request_op    <= in_data;
            if (position == 6'd47) count_byte <= in_data;
            if (position == 6'd53) request_addr  <= word32;
            if (payload_byte && in_words) begin
              data_phase <= data_phase + 1'b1;
              if (data_phase == 2'd3 && !data_words[6]) data_words <= data_words + 1'b1;
            end

            if (in_last) state <= FINISH;
          end

        FINISH:
          state <= EVENT;

        EVENT:
          if (frame_done) begin
            state         <= RECEIVE;
            position         <= '0;
            ip_sum           <= '0;
            data_phase       <= '0;
            data_words       <= '0;
            after_udp_length <= 1'b0;
            in_payload       <= 1'b0;
            in_words         <= 1'b0;
          end

        default:
          state <= RECEIVE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Write data words into the service buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_en    <= 1'b0;
      store_index <= '0;
      store_data  <= '0;
    end else begin
      store_en    <= take && accepting && payload_byte && in_words && data_phase == 2'd3 && !data_words[6];
      store_index <= data_words[5:0];
      store_data  <= word32;
    end

  // --------------------------------------------------------------------------
  // Sender address: Ethernet source, then ARP sender or IPv4 source and UDP port
  // --------------------------------------------------------------------------
  always_comb begin
    table_write = 1'b0;
    table_index = 4'd0;
    case (position)
      6'd6: begin table_write = 1'b1;    table_index = 4'd0; end
      6'd7: begin table_write = 1'b1;    table_index = 4'd1; end
      6'd8: begin table_write = 1'b1;    table_index = 4'd2; end
      6'd9: begin table_write = 1'b1;    table_index = 4'd3; end
      6'd10: begin table_write = 1'b1;    table_index = 4'd4; end
      6'd11: begin table_write = 1'b1;    table_index = 4'd5; end
      6'd22: begin table_write = is_arp;  table_index = 4'd0; end
      6'd23: begin table_write = is_arp;  table_index = 4'd1; end
      6'd24: begin table_write = is_arp;  table_index = 4'd2; end
      6'd25: begin table_write = is_arp;  table_index = 4'd3; end
      6'd26: begin table_write = is_arp || is_ipv4; table_index = is_arp ? 4'd4 : 4'd6; end
      6'd27: begin table_write = is_arp || is_ipv4; table_index = is_arp ? 4'd5 : 4'd7; end
      6'd28: begin table_write = is_arp || is_ipv4; table_index = is_arp ? 4'd6 : 4'd8; end
      6'd29: begin table_write = is_arp || is_ipv4; table_index = is_arp ? 4'd7 : 4'd9; end
      6'd30: begin table_write = is_arp;  table_index = 4'd8; end
      6'd31: begin table_write = is_arp;  table_index = 4'd9; end
      6'd34: begin table_write = is_ipv4; table_index = 4'd10; end
      6'd35: begin table_write = is_ipv4; table_index = 4'd11; end
      default: ;
    endcase
    table_write = table_write && take;
  end

  assign take_arp      = arp_valid && arp_ready;
  assign take_answer   = request_valid && request_ready && request_answer;
  assign take_response = request_valid && request_ready && !request_answer;

  // --------------------------------------------------------------------------
  // Frame decision
  // --------------------------------------------------------------------------
  logic        frame_arp;
  logic        frame_request;
  logic        ip_sum_ok;
  logic [15:0] expected_length;
  logic        count_ok;
  logic        request_sync;

  assign request_sync = (request_op == OP_SYNC);

  // The running sum carries its end-around bit, so all ones is 0x0FFFF or 0x1FFFE
  assign ip_sum_ok = (ip_sum == 17'h0FFFF) || (ip_sum == 17'h1FFFE);

  // A datagram shorter than its UDP length is ignored, not answered. The
  // request is decoded here, a cycle before it is offered, so the service's
  // accept and the parser's return to RECEIVE see registered fields only.
  logic malformed;

  assign malformed = (magic != REG_MAGIC) || !(request_op == OP_READ || request_op == OP_WRITE || request_op == OP_SYNC)
                     || !count_ok || (request_sync && count_byte != 8'd1) || (udp_length != expected_length);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_arp         <= 1'b0;
      frame_request     <= 1'b0;
      request_malformed <= 1'b0;
      request_answer    <= 1'b0;
    end else if (state == FINISH) begin
      request_malformed <= malformed;
      request_answer    <= malformed || !accepting || request_sync;
      frame_arp     <= is_arp && (dst_unicast || dst_broadcast) && arp_fields_ok && arp_target_match;
      frame_request <= is_ipv4 && dst_unicast && ip_fields_ok && ip_sum_ok && ip_dst_match && udp_port_match
                       && lengths_match && udp_length[15:3] != '0 && !udp_left;
    end

  assign count_ok        = (count_byte != 8'd0) && (count_byte[7:6] == 2'd0 || count_byte == 8'(MAX_REQUEST_WORDS));
  assign expected_length = (request_op == OP_WRITE) ? 16'd20 + {6'd0, count_byte, 2'b00} : 16'd20;

  assign arp_valid         = (state == EVENT) && frame_arp;
  assign request_valid     = (state == EVENT) && frame_request;
  assign request_stored    = accepting;
  assign request_count     = count_byte[6:0];

endmodule
