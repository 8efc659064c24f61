// ============================================================================
// tb_net_link.sv : host link, register service and bus time-out
// ============================================================================

module tb_net_link;
  import ssb_pkg::*;
  import net_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02_53_53_42_00_01;
  localparam logic [31:0] DEVICE_IP  = 32'hC0_A8_01_0A;
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_99;
  localparam logic [31:0] HOST_IP    = 32'hC0_A8_01_63;
  localparam logic [15:0] HOST_PORT  = 16'd50123;

  typedef byte unsigned bytes_t [$];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic rx_clk       = 1'b0;
  logic sys_clk      = 1'b0;
  logic ctrl_clk     = 1'b0;
  logic power_on_rst = 1'b1;
  logic rx_rst       = 1'b1;
  logic sys_rst      = 1'b1;
  logic ctrl_rst     = 1'b1;

  always #4.000  rx_clk  = ~rx_clk;
  always #3.996  sys_clk = ~sys_clk;
  initial begin
    #3.1;
    forever #10.000 ctrl_clk = ~ctrl_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [7:0]    rx_data = '0;
  logic [1:0]    rx_ctl  = '0;
  logic [7:0]    tx_data;
  logic [1:0]    tx_ctl;
  logic          stream_ready;
  reg_request_t  reg_request  [REG_TARGETS];
  reg_response_t reg_response [REG_TARGETS];

  net_link u_dut (
    .power_on_rst        (power_on_rst),
    .rx_clk              (rx_clk),
    .rx_rst              (rx_rst),
    .rx_data             (rx_data),
    .rx_ctl              (rx_ctl),
    .sys_clk             (sys_clk),
    .sys_rst             (sys_rst),
    .tx_data             (tx_data),
    .tx_ctl              (tx_ctl),
    .stream_valid        (1'b0),
    .stream_data         (8'd0),
    .stream_last         (1'b0),
    .stream_length       (16'd0),
    .stream_ready        (stream_ready),
    .readout_packet_sent (1'b0),
    .readout_overrun     (1'b0),
    .readout_aborted     (1'b0),
    .readout_dropped     (1'b0),
    .ctrl_clk            (ctrl_clk),
    .ctrl_rst            (ctrl_rst),
    .reg_request         (reg_request),
    .reg_response        (reg_response)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors;
  int checks;
  int cases;
  int ctrl_cycle;

  always @(posedge ctrl_clk) ctrl_cycle++;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  // ==========================================================================
  // Register bus targets
  // ==========================================================================
  // Each target holds 64 words. A target in normal mode answers one to
  // three cycles after its request, one in error mode answers err, and a
  // silent target never answers.
  typedef enum int {TARGET_NORMAL, TARGET_SILENT, TARGET_ERROR} target_mode_t;

  target_mode_t mode      [REG_TARGETS];
  logic [31:0]  memory    [REG_TARGETS][64];
  int           delay     [REG_TARGETS];
  int           requests  [REG_TARGETS];
  int           writes    [int];
  int           last_request_cycle [REG_TARGETS];
  logic [31:0]  stray_rdata = 32'hDEAD_BEEF;
  bit           stray_ack [REG_TARGETS];

  initial
    for (int t = 0; t < REG_TARGETS; t++) begin
      mode[t]      = TARGET_NORMAL;
      stray_ack[t] = 1'b0;
      delay[t]    = 0;
      requests[t] = 0;
      for (int w = 0; w < 64; w++) memory[t][w] = {8'(t), 8'hA0, 16'(w * 257)};
    end

  for (genvar t = 0; t < REG_TARGETS; t++) begin : g_target
    logic        pending = 1'b0;
    logic        pending_we;
    logic [15:0] pending_addr;
    logic [31:0] pending_wdata;
    int          wait_cycles;

    always @(posedge ctrl_clk) begin
      reg_response[t] <= '0;
      if (stray_ack[t]) begin
        reg_response[t] <= '{ack: 1'b1, err: 1'b0, rdata: stray_rdata};
        stray_ack[t] = 1'b0;
      end

      if (reg_request[t].req) begin
        if (pending) error($sformatf("target %0d: a second request while one is outstanding", t));
        if (target_of(reg_request[t].addr[15:8]) != 3'(t))
          error($sformatf("target %0d: request for address %04h", t, reg_request[t].addr));
        requests[t]++;
        last_request_cycle[t] = ctrl_cycle;
        pending       = mode[t] != TARGET_SILENT;
        pending_we    = reg_request[t].we;
        pending_addr  = reg_request[t].addr;
        pending_wdata = reg_request[t].wdata;
        wait_cycles   = delay[t];
        delay[t]      = (delay[t] + 1) % 3;
      end else if (pending) begin
        if (wait_cycles == 0) begin
          pending = 1'b0;
          if (mode[t] == TARGET_ERROR) begin
            reg_response[t] <= '{ack: 1'b1, err: 1'b1, rdata: 32'h0};
          end else if (pending_we) begin
            memory[t][pending_addr[7:2]] = pending_wdata;
            writes[int'(pending_addr)] = writes.exists(int'(pending_addr)) ? writes[int'(pending_addr)] + 1 : 1;
            reg_response[t] <= '{ack: 1'b1, err: 1'b0, rdata: 32'h0};
          end else begin
            reg_response[t] <= '{ack: 1'b1, err: 1'b0, rdata: memory[t][pending_addr[7:2]]};
          end
        end else begin
          wait_cycles--;
        end
      end
    end
  end

  function automatic int writes_to(logic [15:0] address);
    return writes.exists(int'(address)) ? writes[int'(address)] : 0;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(bytes_t header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2) sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [15:0] get16(bytes_t data, int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [47:0] get48(bytes_t data, int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  int ip_identification;

  function automatic bytes_t udp_frame(bytes_t payload, logic [31:0] destination_ip = DEVICE_IP,
                                       logic [15:0] destination_port = REG_UDP_PORT);
    bytes_t frame;
    bytes_t header;
    put48(frame, DEVICE_MAC);
    put48(frame, HOST_MAC);
    put16(frame, ETHERTYPE_IPV4);
    put16(header, 16'h4500);
    put16(header, 16'(28 + payload.size()));
    put16(header, 16'(ip_identification++));
    put16(header, 16'h4000);
    put16(header, 16'h4011);
    put16(header, 16'h0000);
    put32(header, HOST_IP);
    put32(header, destination_ip);
    {header[10], header[11]} = ip_checksum(header);
    foreach (header[i]) frame.push_back(header[i]);
    put16(frame, HOST_PORT);
    put16(frame, destination_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t request_payload(logic [15:0] seq, logic [7:0] op, logic [7:0] count,
                                             logic [31:0] address, logic [31:0] data [$] = {});
    bytes_t payload;
    put16(payload, REG_MAGIC);
    put16(payload, seq);
    payload.push_back(op);
    payload.push_back(count);
    put16(payload, 16'h0000);
    put32(payload, address);
    foreach (data[i]) put32(payload, data[i]);
    return payload;
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target_ip);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, ETHERTYPE_ARP);
    put16(frame, 16'h0001);
    put16(frame, ETHERTYPE_IPV4);
    put16(frame, 16'h0604);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Receive side of the device, driven on rx_clk
  // --------------------------------------------------------------------------
  // The FCS is appended here, and a corrupt FCS or an error code mid-frame
  // can be asked for.
  semaphore line = new(1);

  task automatic send(bytes_t frame, bit corrupt_fcs = 1'b0, int error_at = -1);
    bytes_t      symbols;
    logic [31:0] fcs;
    line.get(1);
    fcs = crc32(frame);
    if (corrupt_fcs) fcs ^= 32'h0000_0100;
    repeat (7) symbols.push_back(8'h55);
    symbols.push_back(8'hD5);
    foreach (frame[i]) symbols.push_back(frame[i]);
    for (int b = 0; b < 4; b++) symbols.push_back(fcs[8 * b +: 8]);
    foreach (symbols[i]) begin
      @(negedge rx_clk);
      rx_data = symbols[i];
      rx_ctl  = (i == error_at) ? 2'b01 : 2'b11;
    end
    @(negedge rx_clk);
    rx_ctl  = 2'b00;
    rx_data = 8'h00;
    repeat (12) @(negedge rx_clk);
    line.put(1);
  endtask

  // --------------------------------------------------------------------------
  // Transmit side of the device, taken on sys_clk
  // --------------------------------------------------------------------------
  typedef struct {
    realtime start;
    bytes_t  data;
  } frame_t;

  frame_t received [$];
  bytes_t current;
  bit     in_frame;
  realtime frame_start;
  int     frames_received;

  // The transmit registers take their reset at the first sys_clk edge, so
  // the line is watched only after power-up.
  always @(posedge sys_clk)
    if (power_on_rst) begin
      in_frame = 1'b0;
      current.delete();
    end else begin
      if (tx_ctl[0] !== tx_ctl[1]) error("transmit error code on the line");
      if (tx_ctl[0]) begin
        if (!in_frame) frame_start = $realtime;
        in_frame = 1'b1;
        current.push_back(tx_data);
      end else if (in_frame) begin
        in_frame = 1'b0;
        check_wire_frame(current);
        current.delete();
      end
    end

  // A frame that a sys reset is expected to cut off is counted here when it
  // ends short or with a wrong FCS, and checked as usual otherwise
  bit cut_expected = 1'b0;
  int frames_cut   = 0;

  function automatic bit wire_frame_whole(bytes_t symbols);
    bytes_t      frame;
    logic [31:0] fcs;
    if (symbols.size() < 8 + 64) return 1'b0;
    for (int i = 8; i < symbols.size() - 4; i++) frame.push_back(symbols[i]);
    fcs = {symbols[symbols.size() - 1], symbols[symbols.size() - 2], symbols[symbols.size() - 3],
           symbols[symbols.size() - 4]};
    return fcs == crc32(frame);
  endfunction

  task automatic check_wire_frame(bytes_t symbols);
    bytes_t frame;
    logic [31:0] fcs;
    if (cut_expected) begin
      cut_expected = 1'b0;
      if (!wire_frame_whole(symbols)) begin
        frames_cut++;
        return;
      end
    end
    frames_received++;
    for (int i = 0; i < 7; i++)
      if (symbols[i] != 8'h55) begin
        error("transmitted preamble is wrong");
        return;
      end
    if (symbols[7] != 8'hD5) begin
      error("transmitted start delimiter is wrong");
      return;
    end
    for (int i = 8; i < symbols.size() - 4; i++) frame.push_back(symbols[i]);
    fcs = {symbols[symbols.size() - 1], symbols[symbols.size() - 2], symbols[symbols.size() - 3], symbols[symbols.size() - 4]};
    check(fcs == crc32(frame), "transmitted FCS is wrong");
    check(frame.size() >= 60, $sformatf("transmitted frame of %0d bytes before the FCS", frame.size()));
    received.push_back('{start: frame_start, data: frame});
  endtask

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  typedef struct {
    bit          valid;
    realtime     start;
    logic [15:0] seq;
    logic [7:0]  op;
    logic [7:0]  status;
    logic [7:0]  count;
    logic [31:0] address;
    logic [31:0] data [$];
    bytes_t      payload;
  } response_t;

  function automatic response_t parse_response(frame_t frame);
    response_t   response;
    bytes_t      header;
    bytes_t      data;
    int          udp_length;
    data = frame.data;
    response.valid = 1'b0;
    if (get16(data, 12) != ETHERTYPE_IPV4) begin
      error("a frame other than IPv4 where a response was expected");
      return response;
    end
    for (int i = 14; i < 34; i++) header.push_back(data[i]);
    if (ip_checksum(header) != 16'h0000) error("response IPv4 header checksum is wrong");
    if (get48(data, 0) != HOST_MAC || get48(data, 6) != DEVICE_MAC) error("response MAC addresses are wrong");
    if (get32(data, 26) != DEVICE_IP || get32(data, 30) != HOST_IP) error("response IP addresses are wrong");
    if (data[14] != 8'h45 || data[23] != 8'd17 || get16(data, 20) != 16'h4000 || data[22] != 8'd64)
      error("response IPv4 header fields are wrong");
    if (get16(data, 34) != REG_UDP_PORT || get16(data, 36) != HOST_PORT) error("response UDP ports are wrong");
    udp_length = get16(data, 38);
    if (get16(data, 16) != 16'(udp_length + 20)) error("response IP and UDP lengths disagree");
    for (int i = 42; i < 34 + udp_length; i++) response.payload.push_back(data[i]);
    if (response.payload.size() < 12) begin
      error("response payload shorter than 12 bytes");
      return response;
    end
    if (get16(response.payload, 0) != REG_MAGIC) error("response magic is wrong");
    response.valid   = 1'b1;
    response.start   = frame.start;
    response.seq     = get16(response.payload, 2);
    response.op      = response.payload[4];
    response.status  = response.payload[5];
    response.count   = response.payload[6];
    response.address = get32(response.payload, 8);
    for (int at = 12; at + 3 < response.payload.size(); at += 4) response.data.push_back(get32(response.payload, at));
    if (response.payload[7] != 0) error("response reserved byte is not zero");
    return response;
  endfunction

  task automatic wait_frame(realtime limit, output bit found, output frame_t frame);
    realtime deadline;
    deadline = $realtime + limit;
    while (received.size() == 0 && $realtime < deadline) @(posedge sys_clk);
    found = received.size() != 0;
    if (found) frame = received.pop_front();
  endtask

  // A request and the one response it must get
  task automatic transact(bytes_t payload, output response_t response, input realtime limit = 20us);
    bit     found;
    frame_t frame;
    send(udp_frame(payload));
    wait_frame(limit, found, frame);
    response.valid = 1'b0;
    if (!found) begin
      error($sformatf("no response to seq %0d", get16(payload, 2)));
      return;
    end
    response = parse_response(frame);
  endtask

  task automatic expect_silence(realtime span, string what);
    bit     found;
    frame_t frame;
    wait_frame(span, found, frame);
    check(!found, {what, ": a frame was sent"});
  endtask

  task automatic expect_response(response_t response, logic [15:0] seq, logic [7:0] op, logic [7:0] status,
                                 int count, logic [31:0] address, string what);
    check(response.valid, {what, ": no valid response"});
    if (!response.valid) return;
    check(response.seq == seq && response.op == op && response.status == status && response.count == count &&
          response.address == address,
          $sformatf("%s: response seq %0d op %0d status %0d count %0d addr %08h, expected %0d %0d %0d %0d %08h",
                    what, response.seq, response.op, response.status, response.count, response.address,
                    seq, op, status, count, address));
  endtask

  // Expected counts, kept alongside the device's counters
  int expect_rx_frames;
  int expect_crc_errors;
  int expect_dropped;
  int expect_arp;
  int expect_requests;
  int expect_replays;
  int expect_busy;
  int expect_malformed;
  int expect_bus_errors;
  int expect_stale;

  function automatic logic [31:0] word_list_value(int k);
    return 32'h5100_0000 + 32'(k * 3);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic arp_cases();
    bit     found;
    frame_t frame;
    bytes_t data;
    send(arp_request(DEVICE_IP));
    expect_rx_frames++;
    expect_arp++;
    wait_frame(10us, found, frame);
    check(found, "no ARP reply");
    if (found) begin
      data = frame.data;
      check(get48(data, 0) == HOST_MAC && get48(data, 6) == DEVICE_MAC && get16(data, 12) == ETHERTYPE_ARP,
            "ARP reply Ethernet header is wrong");
      check(get16(data, 14) == 16'h0001 && get16(data, 16) == ETHERTYPE_IPV4 && get16(data, 18) == 16'h0604 &&
            get16(data, 20) == 16'h0002, "ARP reply fixed fields are wrong");
      check(get48(data, 22) == DEVICE_MAC && get32(data, 28) == DEVICE_IP, "ARP reply sender is wrong");
      check(get48(data, 32) == HOST_MAC && get32(data, 38) == HOST_IP, "ARP reply target is wrong");
    end
    send(arp_request(DEVICE_IP + 1));
    expect_rx_frames++;
    expect_silence(5us, "ARP request for another address");
    cases++;
  endtask

  // SYNC reports the kept seq and is never executed or kept
  localparam logic [7:0] OP_SYNC_REQUEST = 8'd3;

  task automatic expect_sync(logic [15:0] request_seq, bit kept, logic [15:0] kept_seq, string what);
    response_t response;
    transact(request_payload(request_seq, OP_SYNC_REQUEST, 1, 32'hA5A5_0004), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, request_seq, OP_SYNC_REQUEST, STATUS_OK, 1, 32'hA5A5_0004, what);
    check(response.payload.size() == 16 && response.data.size() == 1, {what, ": SYNC answer is not 16 bytes"});
    if (response.data.size() == 1)
      check(response.data[0] == {15'd0, kept, kept ? kept_seq : 16'h0000},
            $sformatf("%s: SYNC word %08h, expected kept %0b seq %0d", what, response.data[0], kept, kept_seq));
  endtask

  task automatic sync_cases(logic [15:0] kept_seq);
    response_t   response;
    response_t   kept_response;
    int          earlier;
    logic [31:0] data [$];
    data.push_back(32'h0000_0001);

    // The kept response is untouched by a SYNC of any seq, the kept one too
    expect_sync(16'hBEEF, 1'b1, kept_seq, "SYNC with an unrelated seq");
    expect_sync(kept_seq, 1'b1, kept_seq, "SYNC with the kept seq");
    expect_sync(kept_seq + 16'd1, 1'b1, kept_seq, "SYNC with the next seq");
    earlier = writes.num();
    transact(request_payload(kept_seq, OP_READ, 1, 32'h0000_0600), kept_response);
    expect_rx_frames++;
    expect_requests++;
    expect_replays++;
    expect_response(kept_response, kept_seq, OP_READ, STATUS_OK, 3, 32'h0000_0300,
                    "kept response after SYNC requests");

    // Malformed SYNC requests
    transact(request_payload(16'h0101, OP_SYNC_REQUEST, 2, 32'h0), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, 16'h0101, OP_SYNC_REQUEST, STATUS_MALFORMED, 0, 32'h0, "SYNC with count 2");
    transact(request_payload(16'h0102, OP_SYNC_REQUEST, 1, 32'h0, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, 16'h0102, OP_SYNC_REQUEST, STATUS_MALFORMED, 0, 32'h0, "SYNC with a data word");
    check(writes.num() == earlier, "a SYNC reached a target");
    cases++;
  endtask

  // Plain write and read
  logic [15:0] seq;

  task automatic basic_cases();
    response_t   response;
    logic [31:0] data [$];
    for (int k = 0; k < 3; k++) data.push_back(word_list_value(k));

    transact(request_payload(seq, OP_WRITE, 3, 32'h0000_0010, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_WRITE, STATUS_OK, 3, 32'h0000_0010, "write of 3 words");
    check(response.payload.size() == 12, "write response carries data");
    for (int k = 0; k < 3; k++)
      check(writes_to(16'h0010 + 16'(4 * k)) == 1 && memory[TARGET_SYSTEM][4 + k] == data[k],
            $sformatf("write word %0d not executed exactly once", k));
    seq++;

    transact(request_payload(seq, OP_READ, 4, 32'h0000_0010), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_READ, STATUS_OK, 4, 32'h0000_0010, "read of 4 words");
    check(response.data.size() == 4, $sformatf("read response with %0d words", response.data.size()));
    if (response.data.size() == 4)
      for (int k = 0; k < 4; k++)
        check(response.data[k] == memory[TARGET_SYSTEM][4 + k], $sformatf("read word %0d is %08h", k,
                                                                         response.data[k]));
    seq++;

    // Addresses the service refuses itself, and a target's error
    transact(request_payload(seq, OP_READ, 1, 32'h0000_0800), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_READ, STATUS_BAD_ADDRESS, 0, 32'h0000_0800, "read of block 0x0800");
    seq++;
    transact(request_payload(seq, OP_READ, 1, 32'h0000_0202), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_READ, STATUS_BAD_ADDRESS, 0, 32'h0000_0202, "misaligned read");
    seq++;
    mode[TARGET_COEF] = TARGET_ERROR;
    transact(request_payload(seq, OP_READ, 2, 32'h0000_0400), response);
    mode[TARGET_COEF] = TARGET_NORMAL;
    expect_rx_frames++;
    expect_requests++;
    expect_bus_errors++;
    expect_response(response, seq, OP_READ, STATUS_UNAVAILABLE, 0, 32'h0000_0400, "read of a target answering err");
    seq++;
    cases++;
  endtask

  task automatic malformed_cases();
    response_t   response;
    bytes_t      payload;
    logic [31:0] data [$];
    int          earlier;
    data.push_back(32'h1111_2222);

    payload = request_payload(seq, OP_WRITE, 1, 32'h0000_0014, data);
    payload[0] = 8'h00;
    earlier = writes_to(16'h0014);
    transact(payload, response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, seq, OP_WRITE, STATUS_MALFORMED, 0, 32'h0000_0014, "bad magic");

    transact(request_payload(seq, OP_READ, 0, 32'h0000_0014), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, seq, OP_READ, STATUS_MALFORMED, 0, 32'h0000_0014, "count 0");

    transact(request_payload(seq, OP_READ, 65, 32'h0000_0014), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, seq, OP_READ, STATUS_MALFORMED, 0, 32'h0000_0014, "count 65");

    transact(request_payload(seq, OP_WRITE, 2, 32'h0000_0014, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, seq, OP_WRITE, STATUS_MALFORMED, 0, 32'h0000_0014, "write one word short");

    transact(request_payload(seq, 8'd7, 1, 32'h0000_0014), response);
    expect_rx_frames++;
    expect_requests++;
    expect_malformed++;
    expect_response(response, seq, 8'd7, STATUS_MALFORMED, 0, 32'h0000_0014, "op 7");
    check(writes_to(16'h0014) == earlier, "a malformed request was executed");

    // The same seq then executes, so nothing was kept
    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0014, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'h0000_0014, "write after malformed copies");
    check(writes_to(16'h0014) == earlier + 1, "write after malformed copies not executed once");
    seq++;
    cases++;
  endtask

  // Replay rule: the kept seq is answered from the kept response, a late
  // copy of an older one is dropped, and seq + 1 executes
  task automatic replay_cases();
    response_t   first;
    response_t   again;
    logic [31:0] data [$];
    logic [31:0] other [$];
    int          earlier;
    data.push_back(32'hCAFE_0001);
    other.push_back(32'h0BAD_0002);

    earlier = writes_to(16'h0018);
    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0018, data), first);
    expect_rx_frames++;
    expect_requests++;
    expect_response(first, seq, OP_WRITE, STATUS_OK, 1, 32'h0000_0018, "write to be replayed");

    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0018, other), again);
    expect_rx_frames++;
    expect_requests++;
    expect_replays++;
    check(again.valid && again.payload == first.payload, "repeated write not answered with the kept response");
    check(writes_to(16'h0018) == earlier + 1 && memory[TARGET_SYSTEM][6] == data[0],
          "repeated write executed again");

    transact(request_payload(seq, OP_READ, 2, 32'h0000_0200), again);
    expect_rx_frames++;
    expect_requests++;
    expect_replays++;
    check(again.valid && again.payload == first.payload,
          "repeat with another op and address not answered with the kept response");
    check(requests[TARGET_TIMING] == 0, "repeat with another op reached its target");
    seq++;

    // A read is kept with its data
    transact(request_payload(seq, OP_READ, 3, 32'h0000_0300), first);
    expect_rx_frames++;
    expect_requests++;
    expect_response(first, seq, OP_READ, STATUS_OK, 3, 32'h0000_0300, "read to be replayed");
    earlier = requests[TARGET_ADC];
    memory[TARGET_ADC][0] = 32'h7777_7777;
    transact(request_payload(seq, OP_READ, 3, 32'h0000_0300), again);
    expect_rx_frames++;
    expect_requests++;
    expect_replays++;
    check(again.valid && again.payload == first.payload && requests[TARGET_ADC] == earlier,
          "repeated read executed again or its kept data changed");

    // Late copies of older requests are dropped without an answer
    earlier = writes_to(16'h0018);
    send(udp_frame(request_payload(seq - 1, OP_WRITE, 1, 32'h0000_0018, other)));
    expect_rx_frames++;
    expect_requests++;
    expect_stale++;
    expect_silence(6us, "late copy of seq - 1");
    send(udp_frame(request_payload(seq + 5, OP_WRITE, 1, 32'h0000_0018, other)));
    expect_rx_frames++;
    expect_requests++;
    expect_stale++;
    expect_silence(6us, "request of seq + 5");
    check(writes_to(16'h0018) == earlier, "a late copy was executed");
    seq++;
    cases++;
  endtask

  // A silent target, a busy answer while it runs, the time-out, and the
  // next request to another target
  task automatic timeout_cases();
    response_t   response;
    bit          found;
    frame_t      frame;
    logic [31:0] data [$];
    int          request_cycle;
    int          answer_cycles;
    int          system_before;
    data.push_back(32'h0000_00A5);

    mode[TARGET_TIMING] = TARGET_SILENT;
    send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_0204, data)));
    expect_rx_frames++;
    expect_requests++;
    expect_bus_errors++;
    wait (requests[TARGET_TIMING] == 1);
    request_cycle = last_request_cycle[TARGET_TIMING];

    // Busy while it runs: a new request and a copy of the running one
    system_before = requests[TARGET_SYSTEM];
    transact(request_payload(seq + 1, OP_READ, 1, 32'h0000_0010), response);
    expect_rx_frames++;
    expect_requests++;
    expect_busy++;
    expect_response(response, seq + 1, OP_READ, STATUS_BUSY, 0, 32'h0000_0010, "request while another executes");
    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0204, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_busy++;
    expect_response(response, seq, OP_WRITE, STATUS_BUSY, 0, 32'h0000_0204, "copy of the executing request");
    transact(request_payload(16'h7777, OP_SYNC_REQUEST, 1, 32'h0), response);
    expect_rx_frames++;
    expect_requests++;
    expect_busy++;
    expect_response(response, 16'h7777, OP_SYNC_REQUEST, STATUS_BUSY, 0, 32'h0, "SYNC while a request executes");
    check(requests[TARGET_SYSTEM] == system_before && requests[TARGET_TIMING] == 1,
          "a busy request reached a target");

    wait_frame(120us, found, frame);
    check(found, "no answer from a target that never acknowledges");
    if (found) begin
      response = parse_response(frame);
      expect_response(response, seq, OP_WRITE, STATUS_UNAVAILABLE, 0, 32'h0000_0204, "silent target");
      answer_cycles = int'((response.start - $realtime) / 20.0) + ctrl_cycle - request_cycle;
      check(answer_cycles >= REG_TIMEOUT_CYCLES && answer_cycles <= REG_TIMEOUT_CYCLES + 64,
            $sformatf("silent target answered %0d ctrl_clk cycles after its request, expected %0d plus transport",
                      answer_cycles, REG_TIMEOUT_CYCLES));
      $display("silent target: response frame %0d ctrl_clk cycles after the request", answer_cycles);
    end
    check(requests[TARGET_TIMING] == 1, "the silent target was asked again");
    seq++;

    // The next request to another target works at once
    transact(request_payload(seq, OP_READ, 1, 32'h0000_0010), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_READ, STATUS_OK, 1, 32'h0000_0010, "next request to the system block");
    check(response.data.size() == 1 && response.data[0] == memory[TARGET_SYSTEM][4],
          "next request to the system block returned wrong data");
    seq++;

    // The silent target's late acknowledge is not taken for a new request
    mode[TARGET_TIMING] = TARGET_NORMAL;
    stray_ack[TARGET_TIMING] = 1'b1;
    repeat (50) @(posedge ctrl_clk);
    transact(request_payload(seq, OP_READ, 1, 32'h0000_0208), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_READ, STATUS_OK, 1, 32'h0000_0208, "silent target back after a late ack");
    check(response.data.size() == 1 && response.data[0] == memory[TARGET_TIMING][2],
          $sformatf("read after a late acknowledge returned %08h", response.data.size() ? response.data[0] : 0));
    seq++;
    cases++;
  endtask

  // Frames that the receive MAC drops
  task automatic dropped_frame_cases();
    logic [31:0] data [$];
    bytes_t      runt;
    bytes_t      giant;
    response_t   response;
    int          earlier;
    data.push_back(32'h0000_5A5A);
    earlier = writes_to(16'h001C);

    send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data)), 1'b1);
    expect_crc_errors++;
    expect_silence(6us, "request with a bad FCS");

    runt = udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data));
    runt = runt[0:43];
    send(runt);
    expect_dropped++;
    expect_silence(6us, "runt frame of 48 bytes");

    send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data)), 1'b0, 40);
    expect_dropped++;
    expect_silence(6us, "frame with a receive error code");

    giant = udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data));
    while (giant.size() < 1530) giant.push_back(8'h00);
    send(giant);
    expect_dropped++;
    expect_silence(6us, "frame of 1,534 bytes");

    send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data), DEVICE_IP ^ 32'h1));
    expect_rx_frames++;
    expect_silence(6us, "request to another IP address");
    check(writes_to(16'h001C) == earlier, "a dropped frame was executed");

    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_001C, data), response);
    expect_rx_frames++;
    expect_requests++;
    expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'h0000_001C, "write after the dropped copies");
    check(writes_to(16'h001C) == earlier + 1, "write after the dropped copies not executed once");
    seq++;
    cases++;
  endtask

  // The kept response survives a sys reset
  task automatic sys_reset_case();
    response_t   first;
    response_t   again;
    logic [31:0] data [$];
    int          earlier;
    data.push_back(32'h0123_4567);
    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0608, data), first);
    expect_rx_frames++;
    expect_requests++;
    expect_response(first, seq, OP_WRITE, STATUS_OK, 1, 32'h0000_0608, "flash block write before a sys reset");
    earlier = writes_to(16'h0608);

    @(negedge sys_clk);
    sys_rst = 1'b1;
    repeat (20) @(negedge sys_clk);
    sys_rst = 1'b0;
    repeat (200) @(negedge sys_clk);

    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0608, data), again);
    expect_rx_frames++;
    expect_requests++;
    expect_replays++;
    check(again.valid && again.payload == first.payload, "kept response lost by a sys reset");
    check(writes_to(16'h0608) == earlier, "retried write executed again after a sys reset");
    expect_sync(16'h0042, 1'b1, seq, "SYNC after a sys reset");
    seq++;
    cases++;
  endtask

  // Link counters, read as one request once every earlier event has settled
  task automatic counter_case();
    response_t response;
    int        expected [18];
    string     names [18] = '{"RX_FRAMES", "RX_CRC_ERRORS", "RX_DROPPED", "ARP_REPLIES", "REQUESTS", "REPLAYS",
                              "BUSY", "MALFORMED", "BUS_ERRORS", "TX_FRAMES", "STREAM_PACKETS",
                              "STREAM_UNDERRUNS", "TX_DROPPED", "READOUT_PACKETS", "READOUT_OVERRUNS",
                              "READOUT_ABORTED", "READOUT_DROPPED", "STALE_REQUESTS"};
    repeat (200) @(posedge sys_clk);
    expected = '{expect_rx_frames, expect_crc_errors, expect_dropped, expect_arp, expect_requests, expect_replays,
                 expect_busy, expect_malformed, expect_bus_errors, frames_received, 0, 0, 0, 0, 0, 0, 0,
                 expect_stale};
    transact(request_payload(seq, OP_READ, 18, 32'h0000_0120), response);
    expect_response(response, seq, OP_READ, STATUS_OK, 18, 32'h0000_0120, "counter read");
    if (response.data.size() == 18)
      for (int k = 0; k < 18; k++) begin
        // The counter read itself may already be in RX_FRAMES and REQUESTS
        bit agrees;
        agrees = response.data[k] == expected[k] ||
                  ((k == 0 || k == 4) && response.data[k] == expected[k] + 1);
        check(agrees, $sformatf("%s is %0d, expected %0d", names[k], response.data[k], expected[k]));
      end
    seq++;
    cases++;
  endtask

  // ==========================================================================
  // Receive and sys resets at their edges
  // ==========================================================================
  // The stream port takes nothing while the sys domain is in reset
  always @(posedge sys_clk)
    if (sys_rst && !power_on_rst) check(!stream_ready, "stream port ready while the sys reset is asserted");

  task automatic pulse_reset(bit receive, int hold);
    if (receive) begin
      @(posedge rx_clk);
      #1.1 rx_rst = 1'b1;
      repeat (hold) @(posedge rx_clk);
      #0.1 rx_rst = 1'b0;
    end else begin
      @(posedge sys_clk);
      #1.1 sys_rst = 1'b1;
      repeat (hold) @(posedge sys_clk);
      #0.1 sys_rst = 1'b0;
    end
  endtask

  // A request cut by the reset is dropped without an answer and never
  // executed. One whose first symbol is sampled in the first rgmii_rxc cycle
  // after the release is executed once and answered.
  task automatic reset_edges_case(bit receive, logic [15:0] address);
    string       name;
    response_t   response;
    bit          found;
    frame_t      frame;
    logic [31:0] data [$];
    int          earlier;
    name = receive ? "receive reset" : "sys reset";
    data.push_back(32'h00C0_0000 + 32'(address));
    earlier = writes_to(address);

    fork
      send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'(address), data)));
      begin
        repeat (30) @(posedge rx_clk);
        pulse_reset(receive, 40);
      end
    join
    wait_frame(8us, found, frame);
    check(!found, $sformatf("%s: a request cut by the reset was answered", name));
    check(writes_to(address) == earlier, $sformatf("%s: a request cut by the reset was executed", name));

    if (receive) begin
      pulse_reset(1'b1, 20);
      transact(request_payload(seq, OP_WRITE, 1, 32'(address), data), response);
    end else begin
      fork
        pulse_reset(1'b0, 20);
        begin
          wait (sys_rst === 1'b1);
          wait (sys_rst === 1'b0);
          transact(request_payload(seq, OP_WRITE, 1, 32'(address), data), response);
        end
      join
    end
    expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'(address),
                    $sformatf("request starting in the first cycle after the %s", name));
    check(writes_to(address) == earlier + 1, $sformatf("%s: request after the release not executed once", name));

    // A lost request is retried with the same seq, as the host does, so the
    // later cases start from a known kept seq
    if (!response.valid) begin
      transact(request_payload(seq, OP_WRITE, 1, 32'(address), data), response);
      expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'(address), $sformatf("retry after the %s", name));
    end
    seq++;
    cases++;
  endtask

  // Frames cut by the resets are counted as dropped
  task automatic reset_drop_counts(int dropped_before);
    response_t response;
    repeat (200) @(posedge sys_clk);
    transact(request_payload(seq, OP_READ, 1, 32'h0000_0128), response);
    expect_response(response, seq, OP_READ, STATUS_OK, 1, 32'h0000_0128, "RX_DROPPED read");
    if (response.data.size() == 1)
      check(int'(response.data[0]) >= dropped_before + 2,
            $sformatf("RX_DROPPED %0d after two requests cut by resets, %0d before", response.data[0],
                      dropped_before));
    seq++;
  endtask

  // ==========================================================================
  // Exactly-once writes across a sys reset
  // ==========================================================================
  // The service and the bus master take a sys reset only between requests,
  // so a request that executes when the reset asserts runs to its last word
  // and is kept, its response is not sent, and its retry is answered from
  // the kept response.
  int expect_reset_replays;
  int expect_reset_tx_drops;

  function automatic logic [31:0] cut_word_value(logic [15:0] address);
    return 32'h3C00_0000 ^ {address, ~address};
  endfunction

  // Sends a write of count words from base and pulses the sys reset when
  // the bus request of word cut_at reaches its target, or, with cut_at -1,
  // once the response frame has been on the line for 24 cycles. The reset
  // is pulsed by a process of its own, armed here.
  bit cut_armed = 1'b0;
  int cut_target;
  int cut_requests;
  bit cut_on_frame;

  initial forever begin
    wait (cut_armed);
    if (cut_on_frame) begin
      wait (in_frame);
      repeat (24) @(posedge sys_clk);
      cut_expected = 1'b1;
    end else begin
      wait (requests[cut_target] == cut_requests);
    end
    pulse_reset(1'b0, 20);
    cut_armed = 1'b0;
  end

  task automatic write_across_reset(logic [15:0] base, int count, int cut_at);
    logic [31:0] data [$];
    for (int k = 0; k < count; k++) data.push_back(cut_word_value(base + 16'(4 * k)));
    cut_target   = int'(target_of(base[15:8]));
    cut_requests = requests[cut_target] + cut_at + 1;
    cut_on_frame = cut_at < 0;
    cut_armed    = 1'b1;
    send(udp_frame(request_payload(seq, OP_WRITE, 8'(count), 32'(base), data)));
    wait (!cut_armed);
  endtask

  // Every word in [base, base + 4 done) written once with its value, and
  // the words from there to base + 4 count not written at all
  task automatic expect_written_once(logic [15:0] base, int done, int count, int earlier [64], string what);
    logic [15:0] address;
    for (int k = 0; k < count; k++) begin
      address = base + 16'(4 * k);
      if (k < done)
        check(writes_to(address) == earlier[k] + 1 &&
              memory[int'(target_of(address[15:8]))][address[7:2]] == cut_word_value(address),
              $sformatf("%s: word %0d at %04h written %0d times, expected once", what, k, address,
                        writes_to(address) - earlier[k]));
      else
        check(writes_to(address) == earlier[k],
              $sformatf("%s: word %0d at %04h, past the word that failed, was written", what, k, address));
    end
  endtask

  task automatic wait_writes(logic [15:0] base, int done, int earlier [64], realtime limit);
    realtime deadline;
    int      total;
    deadline = $realtime + limit;
    do begin
      @(posedge ctrl_clk);
      total = 0;
      for (int k = 0; k < done; k++) total += writes_to(base + 16'(4 * k)) - earlier[k];
    end while (total < done && $realtime < deadline);
  endtask

  // One case: the write, the reset, the silence, the retry answered from the
  // kept response, and a read-back with the next seq
  task automatic reset_write_case(logic [15:0] base, int count, int cut_at, bit retry_at_once, int done,
                                  logic [7:0] status, string what, int settle_cycles = 0);
    response_t   response;
    logic [31:0] data [$];
    int          earlier [64];
    int          cut_before;
    for (int k = 0; k < count; k++) begin
      earlier[k] = writes_to(base + 16'(4 * k));
      data.push_back(cut_word_value(base + 16'(4 * k)));
    end
    cut_before = frames_cut;

    write_across_reset(base, count, cut_at);
    expect_reset_tx_drops++;
    if (cut_at < 0) check(frames_cut == cut_before + 1, {what, ": the response frame was not cut by the reset"});

    // A retry sent at once arrives while the service still finishes the
    // request, and is held until the service has taken the reset
    if (!retry_at_once) begin
      wait_writes(base, done, earlier, 20us);
      repeat (settle_cycles) @(posedge ctrl_clk);
      expect_silence(6us, {what, ": response of the request cut by the reset"});
    end
    transact(request_payload(seq, OP_WRITE, 8'(count), 32'(base), data), response, 150us);
    expect_response(response, seq, OP_WRITE, status, done, 32'(base), {what, ": retry"});

    // A busy answer is retried as a host would, so the later checks still run
    if (response.valid && response.status == STATUS_BUSY) begin
      wait_writes(base, done, earlier, 20us);
      repeat (settle_cycles) @(posedge ctrl_clk);
      repeat (200) @(posedge sys_clk);
      transact(request_payload(seq, OP_WRITE, 8'(count), 32'(base), data), response, 150us);
      expect_response(response, seq, OP_WRITE, status, done, 32'(base), {what, ": retry after a busy answer"});
    end
    expect_reset_replays++;
    expect_silence(6us, {what, ": a second frame after the retry"});
    expect_written_once(base, done, count, earlier, what);
    seq++;

    transact(request_payload(seq, OP_READ, 8'(done), 32'(base)), response);
    expect_response(response, seq, OP_READ, STATUS_OK, done, 32'(base), {what, ": read-back with the next seq"});
    if (response.data.size() == done)
      for (int k = 0; k < done; k++)
        check(response.data[k] == cut_word_value(base + 16'(4 * k)),
              $sformatf("%s: read-back word %0d is %08h", what, k, response.data[k]));
    seq++;
    cases++;
  endtask

  task automatic reset_counters(output logic [31:0] replays, output logic [31:0] tx_drops);
    response_t response;
    transact(request_payload(seq, OP_READ, 8, 32'h0000_0134), response);
    expect_response(response, seq, OP_READ, STATUS_OK, 8, 32'h0000_0134, "REPLAYS to TX_DROPPED read");
    replays  = response.data.size() == 8 ? response.data[0] : '0;
    tx_drops = response.data.size() == 8 ? response.data[7] : '0;
    seq++;
  endtask

  task automatic exactly_once_cases();
    logic [31:0] replays_before, drops_before, replays_after, drops_after;
    response_t   response;
    logic [31:0] data [$];
    int          earlier;
    repeat (200) @(posedge sys_clk);
    reset_counters(replays_before, drops_before);
    expect_reset_replays  = 0;
    expect_reset_tx_drops = 0;

    reset_write_case(16'h0500, 16, 0,  1'b1, 16, STATUS_OK, "sys reset at the first of 16 words, retry at once");
    reset_write_case(16'h0540, 16, 0,  1'b0, 16, STATUS_OK, "sys reset at the first of 16 words");
    reset_write_case(16'h0580, 16, 8,  1'b0, 16, STATUS_OK, "sys reset at word 8 of 16");
    reset_write_case(16'h05C0, 16, 15, 1'b0, 16, STATUS_OK, "sys reset at the last of 16 words");
    reset_write_case(16'h0380, 16, -1, 1'b0, 16, STATUS_OK, "sys reset while the response of 16 words is sent");
    reset_write_case(16'h07F8, 4,  0,  1'b0, 2,  STATUS_BAD_ADDRESS,
                     "sys reset at the first of 4 words, the third without a target");

    // A word that times out keeps the request running for 4,096 cycles
    mode[TARGET_CALIBRATION] = TARGET_SILENT;
    earlier = requests[TARGET_CALIBRATION];
    reset_write_case(16'h04F8, 3, 0, 1'b0, 2, STATUS_UNAVAILABLE,
                     "sys reset at the first of 3 words, the third timing out", 4500);
    mode[TARGET_CALIBRATION] = TARGET_NORMAL;
    check(requests[TARGET_CALIBRATION] == earlier + 1, "the target that timed out was asked again by the retry");
    expect_bus_errors++;

    // Its late acknowledge, so the next access to the block is not held
    stray_ack[TARGET_CALIBRATION] = 1'b1;
    repeat (50) @(posedge ctrl_clk);

    // No request outstanding: the kept response and the next seq are unchanged
    pulse_reset(1'b0, 20);
    repeat (50) @(posedge sys_clk);
    expect_sync(16'h0077, 1'b1, seq - 16'd1, "SYNC after a sys reset with no request outstanding");
    transact(request_payload(seq - 16'd1, OP_WRITE, 1, 32'h0000_0500, '{32'h0BAD_0BAD}), response);
    expect_reset_replays++;
    expect_response(response, seq - 16'd1, OP_READ, STATUS_OK, 2, 32'h0000_04F8,
                    "retry of the last read after a sys reset with no request outstanding");
    earlier = writes_to(16'h0500);
    data.push_back(32'h600D_0500);
    transact(request_payload(seq, OP_WRITE, 1, 32'h0000_0500, data), response);
    expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'h0000_0500,
                    "next seq after a sys reset with no request outstanding");
    check(writes_to(16'h0500) == earlier + 1 && memory[TARGET_CALIBRATION][0] == data[0],
          "next seq after a sys reset with no request outstanding not written once");
    seq++;
    cases++;

    repeat (200) @(posedge sys_clk);
    reset_counters(replays_after, drops_after);
    check(replays_after - replays_before == 32'(expect_reset_replays),
          $sformatf("REPLAYS rose by %0d over the sys reset cases, expected %0d", replays_after - replays_before,
                    expect_reset_replays));
    check(drops_after - drops_before == 32'(expect_reset_tx_drops),
          $sformatf("TX_DROPPED rose by %0d over the sys reset cases, expected %0d", drops_after - drops_before,
                    expect_reset_tx_drops));
  endtask

  // ==========================================================================
  // Receive counters across receive and sys resets
  // ==========================================================================
  // Every frame is counted in RX_FRAMES, RX_CRC_ERRORS or RX_DROPPED, and a
  // frame that a reset takes from the parser after RX_FRAMES has counted it
  // is counted again in RX_DROPPED within 3 us of the release.
  task automatic read_rx_counts(output int counts [3], input string what);
    response_t response;
    transact(request_payload(seq, OP_READ, 3, 32'h0000_0120), response);
    expect_response(response, seq, OP_READ, STATUS_OK, 3, 32'h0000_0120, what);
    for (int k = 0; k < 3; k++)
      counts[k] = (response.valid && response.data.size() == 3) ? int'(response.data[k]) : -1;
    seq++;
  endtask

  task automatic rx_accounting_cases();
    int          start [3];
    int          finish [3];
    int          rises [3];
    int          sent;
    int          earlier;
    bit          found;
    frame_t      frame;
    logic [31:0] data [$];
    realtime     released;
    data.push_back(32'h0000_0C5A);
    repeat (400) @(posedge sys_clk);
    read_rx_counts(start, "receive counters before the reset cases");
    rises = '{0, 0, 0};
    sent = 0;

    // Whole in the receive FIFO when a sys reset asserts
    earlier = writes_to(16'h0030);
    send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_0030, data)));
    sent++;
    pulse_reset(1'b0, 20);
    wait_frame(8us, found, frame);
    rises[0]++;
    if (writes_to(16'h0030) == earlier) rises[2]++;
    $display("frame whole in the receive FIFO at a sys reset: %s",
             writes_to(16'h0030) == earlier ? "dropped by the parser" : "executed before the reset");
    if (writes_to(16'h0030) != earlier) seq++;

    // First symbol sampled while the receive reset is asserted, released
    // mid-frame and after the frame
    for (int late = 0; late < 2; late++) begin
      earlier = writes_to(16'h0034);
      @(posedge rx_clk);
      #1.1 rx_rst = 1'b1;
      fork
        send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'h0000_0034, data)));
        begin
          repeat (late ? 200 : 30) @(posedge rx_clk);
          #0.1 rx_rst = 1'b0;
        end
      join
      sent++;
      rises[2]++;
      wait_frame(8us, found, frame);
      check(!found, $sformatf("frame begun in a receive reset (release %s) was answered", late ? "after it" : "mid-frame"));
      check(writes_to(16'h0034) == earlier,
            $sformatf("frame begun in a receive reset (release %s) was executed", late ? "after it" : "mid-frame"));
    end
    released = $realtime;

    // Read 3 us after the last release, the read itself in RX_FRAMES
    while ($realtime < released + 3us) @(posedge sys_clk);
    read_rx_counts(finish, "receive counters 3 us after the last release");
    rises[0]++;
    sent++;
    check(finish[0] - start[0] == rises[0],
          $sformatf("RX_FRAMES rose by %0d across the reset cases, expected %0d", finish[0] - start[0], rises[0]));
    check(finish[1] - start[1] == rises[1],
          $sformatf("RX_CRC_ERRORS rose by %0d across the reset cases, expected %0d", finish[1] - start[1],
                    rises[1]));
    check(finish[2] - start[2] == rises[2],
          $sformatf("RX_DROPPED rose by %0d across the reset cases, expected %0d", finish[2] - start[2], rises[2]));
    check((finish[0] + finish[1] + finish[2]) - (start[0] + start[1] + start[2]) >= sent,
          $sformatf("receive counters rose by %0d in all for %0d frames sent",
                    (finish[0] + finish[1] + finish[2]) - (start[0] + start[1] + start[2]), sent));
    cases++;
  endtask

  // ==========================================================================
  // Receive reset around the cycle in which a frame closes
  // ==========================================================================
  // Edge 0 is the second rgmii_rxc rising edge after the last FCS symbol,
  // one cycle after the first edge that samples RX_DV low. The receive reset
  // asserts at edge k, in the same time step or 1.1 ns after it, and is held
  // for 20 cycles. A request that is executed must be in RX_FRAMES alone. One
  // that is not must be in RX_DROPPED once, and in RX_FRAMES as well only if
  // the MAC had judged it good before the reset took it from the FIFO.
  localparam int CLOSE_FIRST = -4;
  localparam int CLOSE_LAST  = 6;

  int close_failures;

  task automatic reset_at_close(int edge_offset, bit at_edge);
    int          start [3];
    int          finish [3];
    int          frames;
    int          crc_errors;
    int          dropped;
    int          earlier;
    int          symbols;
    bit          executed;
    bit          found;
    bit          counted_once;
    frame_t      frame;
    response_t   response;
    bytes_t      request;
    logic [15:0] address;
    logic [31:0] data [$];
    string       name;

    name = $sformatf("receive reset at edge %0d%s", edge_offset, at_edge ? "" : " + 1.1 ns");
    address = 16'h0040 + 16'(4 * (edge_offset - CLOSE_FIRST));
    data.push_back(32'h00C1_0000 | 32'(edge_offset & 16'hFFFF));
    request = udp_frame(request_payload(seq, OP_WRITE, 1, 32'(address), data));
    symbols = 8 + request.size() + 4;

    repeat (400) @(posedge sys_clk);
    read_rx_counts(start, {name, ": counters before"});
    earlier = writes_to(address);
    fork
      send(request);
      begin
        @(posedge rx_ctl[0]);
        repeat (symbols + 2 + edge_offset) @(posedge rx_clk);
        if (!at_edge) #1.1;
        rx_rst = 1'b1;
        repeat (20) @(posedge rx_clk);
        #0.1 rx_rst = 1'b0;
      end
    join

    repeat (400) @(posedge sys_clk);
    executed = writes_to(address) != earlier;
    wait_frame(executed ? 8us : 3us, found, frame);
    if (found) response = parse_response(frame);
    if (executed) begin
      check(found, {name, ": executed request not answered"});
      if (found)
        expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'(address), {name, ": answer"});
      seq++;
    end else begin
      check(!found, {name, ": a request that was not executed was answered"});
    end
    check(writes_to(address) - earlier <= 1, {name, ": request executed twice"});

    read_rx_counts(finish, {name, ": counters after"});
    frames     = finish[0] - start[0] - 1;
    crc_errors = finish[1] - start[1];
    dropped    = finish[2] - start[2];
    counted_once = crc_errors == 0 &&
                   (executed ? (frames == 1 && dropped == 0) : (dropped == 1 && frames inside {0, 1}));
    $display("%s: %s, RX_FRAMES +%0d, RX_CRC_ERRORS +%0d, RX_DROPPED +%0d%s", name,
             executed ? "executed" : "not executed", frames, crc_errors, dropped, counted_once ? "" : "  FAIL");
    if (!counted_once) close_failures++;
    check(counted_once, $sformatf("%s: request %s, RX_FRAMES +%0d, RX_CRC_ERRORS +%0d, RX_DROPPED +%0d", name,
                                  executed ? "executed" : "not executed", frames, crc_errors, dropped));
    cases++;
  endtask

  task automatic reset_at_close_cases();
    close_failures = 0;
    for (int edge_offset = CLOSE_FIRST; edge_offset <= CLOSE_LAST; edge_offset++) begin
      reset_at_close(edge_offset, 1'b1);
      reset_at_close(edge_offset, 1'b0);
    end
    $display("receive reset at a frame's close: %0d of %0d placements counted as the rule says",
             2 * (CLOSE_LAST - CLOSE_FIRST + 1) - close_failures, 2 * (CLOSE_LAST - CLOSE_FIRST + 1));
  endtask

  // ==========================================================================
  // sys reset at the release of a control reset
  // ==========================================================================
  // The bus master drops a request waiting in ctrl_clk at the rising edge
  // of its ctrl_clk copy of the sys reset. The service holds a sys reset
  // back while a request executes, so no request can wait there when the
  // reset reaches the master and no port shows that edge. It is watched
  // here instead: a sys reset that reaches the master after a control
  // reset has ended must be seen as an edge within four ctrl_clk cycles.
  int      master_reset_wait = -1;
  realtime master_reset_rise;

  always @(posedge u_dut.u_master.sys_rst) begin
    master_reset_rise = $realtime;
    if (!ctrl_rst && !power_on_rst) master_reset_wait = 0;
  end

  always @(posedge ctrl_clk)
    if (ctrl_rst) begin
      master_reset_wait = -1;
    end else if (u_dut.u_master.sys_reset_seen && !u_dut.u_master.sys_reset_previous) begin
      master_reset_wait = -1;
    end else if (master_reset_wait >= 0) begin
      master_reset_wait++;
      if (master_reset_wait > 4) begin
        error("a sys reset of the bus master was not seen as an edge in ctrl_clk");
        master_reset_wait = -1;
      end
    end

  // The sys reset is moved in sys_clk steps across the end of a control
  // reset, so that it reaches the master from about two ctrl_clk cycles
  // before the release to two after it, with a write frame on the line.
  // The frame is cut by the sys reset and never executed, and its retry
  // after both resets is executed once and answered.
  task automatic control_release_case();
    localparam logic [15:0] ADDRESS = 16'h0038;
    response_t response;
    bit        found;
    frame_t    frame;
    string     rises;
    int        first_cycle;
    rises       = "";
    first_cycle = 0;
    for (int step = -8; step <= 2; step++) begin
      logic [31:0] data [$];
      int          earlier;
      realtime     release_at;
      data.push_back(32'h00D0_0000 + 32'(step + 8));
      earlier = writes_to(ADDRESS);

      @(posedge ctrl_clk);
      release_at = $realtime + 12 * 20.0 + 0.1;
      fork
        begin
          #1.0 ctrl_rst = 1'b1;
          repeat (12) @(posedge ctrl_clk);
          #0.1 ctrl_rst = 1'b0;
        end
        begin
          repeat (4) @(posedge rx_clk);
          send(udp_frame(request_payload(seq, OP_WRITE, 1, 32'(ADDRESS), data)));
        end
        begin
          #176.1;
          repeat (step + 8) #8.0;
          sys_rst = 1'b1;
          repeat (20) @(posedge sys_clk);
          #0.1 sys_rst = 1'b0;
        end
      join
      rises = {rises, $sformatf(" %0.0f", master_reset_rise - release_at)};
      if (master_reset_rise > release_at && master_reset_rise < release_at + 20.0) first_cycle++;
      wait_frame(8us, found, frame);
      check(!found, $sformatf("sys reset %0d ns from a control reset release: the cut request was answered",
                              8 * step));
      check(writes_to(ADDRESS) == earlier,
            $sformatf("sys reset %0d ns from a control reset release: the cut request was executed", 8 * step));

      transact(request_payload(seq, OP_WRITE, 1, 32'(ADDRESS), data), response);
      expect_response(response, seq, OP_WRITE, STATUS_OK, 1, 32'(ADDRESS),
                      $sformatf("retry after a sys reset %0d ns from a control reset release", 8 * step));
      check(writes_to(ADDRESS) == earlier + 1 && memory[0][ADDRESS[7:2]] == data[0],
            $sformatf("sys reset %0d ns from a control reset release: retry not written once", 8 * step));
      seq++;
    end
    check(first_cycle > 0, "no sys reset reached the bus master in the first ctrl_clk cycle after the release");
    $display("control reset release: the bus master's sys reset rose at%s ns from it", rises);
    cases++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +cases=reset_at_close runs that sweep alone, from power-up
  initial begin
    string selected;
    if (!$value$plusargs("cases=%s", selected)) selected = "all";
    #100;
    power_on_rst = 1'b0;
    @(negedge rx_clk) rx_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    @(negedge ctrl_clk) ctrl_rst = 1'b0;
    repeat (300) @(posedge sys_clk);

    seq = 16'd40;
    if (selected == "reset_at_close") begin
      reset_at_close_cases();
    end else begin
      arp_cases();
      expect_sync(16'h1234, 1'b0, 16'h0, "SYNC before any request executed");
      basic_cases();
      malformed_cases();
      replay_cases();
      sync_cases(seq - 16'd1);
      timeout_cases();
      dropped_frame_cases();
      sys_reset_case();
      counter_case();
      reset_edges_case(1'b1, 16'h0028);
      reset_edges_case(1'b0, 16'h002C);
      reset_drop_counts(expect_dropped);
      exactly_once_cases();
      rx_accounting_cases();
      control_release_case();
    end

    if (errors != 0) begin
      $display("FAIL net_link: %0d errors in %0d checks", errors, checks);
      $fatal(1, "net_link testbench failed");
    end
    $display("PASS net_link: %0d cases, %0d checks, %0d frames received, %0d requests", cases, checks,
             frames_received, expect_requests);
    $finish;
  end

  initial begin
    #3ms;
    $display("ERROR time limit reached");
    $display("FAIL net_link: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "net_link testbench timed out");
  end

endmodule
