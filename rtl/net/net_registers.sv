// ============================================================================
// net_registers.sv : network register block and link counters
// ============================================================================

// Addresses, stream settings and counters are cleared at power-up only, so a
// sys reset keeps the device reachable at the address the host gave it.
// The counters live in distributed RAM and are brought up to date one every
// two cycles from small pending counts.
module net_registers #(
  parameter logic [47:0] DEFAULT_MAC = 48'h02_53_53_42_00_01,
  parameter logic [31:0] DEFAULT_IP  = 32'hC0_A8_01_0A,
  parameter int          COUNTERS    = 18,
  // Counters whose increment can exceed one
  parameter logic [COUNTERS-1:0] WIDE = '0
) (
  input  logic                       clk,
  input  logic                       rst,

  // Access from the register service, answered two cycles later
  input  logic                       access_en,
  input  logic                       access_we,
  input  logic [7:0]                 access_offset,
  input  logic [31:0]                access_wdata,
  output logic                       access_done,
  output logic [31:0]                access_rdata,
  output logic                       access_error,

  // Settings
  output logic [47:0]                device_mac,
  output logic [31:0]                device_ip,
  output logic [47:0]                stream_mac,
  output logic [31:0]                stream_ip,
  output logic [15:0]                stream_port,
  output logic                       stream_enable,

  // Counter increments, registered once here because their sources reset
  // on their own domain resets
  input  logic [COUNTERS-1:0][2:0]   increments
);

  // --------------------------------------------------------------------------
  // Access register
  // --------------------------------------------------------------------------
  function automatic logic is_counter(input logic [7:0] offset);
    logic result;
    result = 1'b0;
    for (int index = 0; index < COUNTERS; index++)
      if (offset == 8'(8'h20 + 4 * index)) result = 1'b1;
    return result;
  endfunction

  localparam int INDEX_W = $clog2(COUNTERS);

  logic               request_valid;
  logic               request_counter;
  logic [INDEX_W-1:0] request_index;
  logic        request_we;
  logic [7:0]  request_offset;
  logic [7:0]  request_setting;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_valid   <= 1'b0;
      request_counter <= 1'b0;
      request_index   <= '0;
      request_we      <= 1'b0;
      request_offset  <= '0;
      request_setting <= '0;
      request_wdata   <= '0;
    end else begin
      request_valid <= access_en;
      if (access_en) begin
        request_counter <= is_counter(access_offset);
        request_index   <= INDEX_W'(access_offset[7:2] - 6'd8);
        request_we      <= access_we;
        request_offset  <= access_offset;
        for (int index = 0; index < 8; index++)
          request_setting[index] <= (access_offset == 8'(4 * index));
        request_wdata   <= access_wdata;
      end
    end

  // --------------------------------------------------------------------------
  // Pending counts
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][2:0] increment_held;
  logic [COUNTERS-1:0][3:0] pending;
  logic [INDEX_W-1:0]       visit;
  logic [COUNTERS-1:0]      visit_one_hot;
  logic                     visit_last;
  logic                     clearing;
  logic                     visit_read;
  logic                     counter_read;

  assign counter_read = request_valid && request_counter;

  // A counter is visited every 2 x COUNTERS cycles (36), and a counter of
  // single events sees them at most once a frame (84 cycles or more), so one
  // pending bit is enough for it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      increment_held <= '0;
      pending        <= '0;
    end else begin
      increment_held <= increments;
      for (int index = 0; index < COUNTERS; index++) begin
        logic       visited;
        logic [4:0] sum;
        visited = visit_read && visit_one_hot[index];
        if (WIDE[index]) begin
          sum            = 5'(pending[index]) + 5'(increment_held[index]);
          pending[index] <= visited ? 4'(increment_held[index]) : sum[4] ? 4'hF : sum[3:0];
        end else begin
          pending[index] <= {3'd0, increment_held[index][0] || (pending[index][0] && !visited)};
        end
      end
    end

  // --------------------------------------------------------------------------
  // Counter RAM, a visit is a read cycle and then a write cycle
  // --------------------------------------------------------------------------
  logic [31:0]        counter_ram [COUNTERS];
  logic [INDEX_W-1:0] read_index;
  logic [31:0]        read_value;
  logic               write_phase;
  logic [31:0]        visit_value;
  logic [3:0]         visit_pending;
  logic [3:0]         pending_visited;

  // The visited count is picked by the one-hot visit, an AND-OR rather than
  // a multiplexer tree
  always_comb begin
    pending_visited = '0;
    for (int index = 0; index < COUNTERS; index++)
      pending_visited = pending_visited | (pending[index] & {4{visit_one_hot[index]}});
  end

  assign visit_last = (visit == INDEX_W'(COUNTERS - 1));
  assign visit_read = !write_phase && !counter_read && !clearing;
  assign read_index = counter_read ? request_index : visit;
  assign read_value = counter_ram[read_index];

  always_ff @(posedge clk)
    if (write_phase || clearing)
      counter_ram[visit] <= clearing ? 32'd0 : visit_value + 32'(visit_pending);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      visit         <= '0;
      visit_one_hot <= COUNTERS'(1);
      clearing      <= 1'b1;
      write_phase   <= 1'b0;
      visit_value   <= '0;
      visit_pending <= '0;
    end else if (clearing) begin
      visit         <= visit_last ? '0 : visit + 1'b1;
      visit_one_hot <= visit_last ? COUNTERS'(1) : visit_one_hot << 1;
      if (visit_last) clearing <= 1'b0;
    end else if (write_phase) begin
      write_phase   <= 1'b0;
      visit         <= visit_last ? '0 : visit + 1'b1;
      visit_one_hot <= visit_last ? COUNTERS'(1) : visit_one_hot << 1;
    end else if (!counter_read) begin
      write_phase   <= 1'b1;
      visit_value   <= read_value;
      visit_pending <= pending_visited;
    end

  // --------------------------------------------------------------------------
  // Settings and access
  // --------------------------------------------------------------------------
  logic              writable;
  logic              readable;
  logic [7:0][31:0]  settings;
  logic [31:0]       setting_value;

  // The setting is picked by the one-hot offset decoded at the access, an
  // AND-OR rather than a multiplexer on the offset
  assign settings = '{{31'd0, stream_enable}, {16'd0, stream_port}, stream_ip, stream_mac[31:0],
                      {16'd0, stream_mac[47:32]}, device_ip, device_mac[31:0], {16'd0, device_mac[47:32]}};
  assign writable = |request_setting;
  assign readable = writable || counter_read;

  always_comb begin
    setting_value = '0;
    for (int index = 0; index < 8; index++)
      setting_value = setting_value | (settings[index] & {32{request_setting[index]}});
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      device_mac    <= DEFAULT_MAC;
      device_ip     <= DEFAULT_IP;
      stream_mac    <= '0;
      stream_ip     <= '0;
      stream_port   <= net_pkg::STREAM_UDP_PORT;
      stream_enable <= 1'b0;
      access_done   <= 1'b0;
      access_rdata  <= '0;
      access_error  <= 1'b0;
    end else begin
      access_done <= request_valid;
      if (request_valid) begin
        access_rdata <= counter_read ? read_value : setting_value;
        access_error <= !readable || (request_we && !writable);
        if (request_we)
          case (request_offset)
            8'h00: device_mac[47:32] <= request_wdata[15:0];
            8'h04: device_mac[31:0]  <= request_wdata;
            8'h08: device_ip         <= request_wdata;
            8'h0C: stream_mac[47:32] <= request_wdata[15:0];
            8'h10: stream_mac[31:0]  <= request_wdata;
            8'h14: stream_ip         <= request_wdata;
            8'h18: stream_port       <= request_wdata[15:0];
            8'h1C: stream_enable     <= request_wdata[0];
            default: ;
          endcase
      end
    end

endmodule
