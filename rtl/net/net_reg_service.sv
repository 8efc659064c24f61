// ============================================================================
// net_reg_service.sv : register requests, replay cache and responses
// ============================================================================

// The buffer holds two pages of 64 words. The cache page keeps the response
// of the last executed request for replay, and the work page takes the write
// data of a new request and the read data of its execution. The pages swap
// when an execution finishes, so a malformed, busy or SYNC request never
// touches the kept response. The kept sequence number, header and page select
// are cleared by keep_rst (power-up) only and survive a sys reset.
module net_reg_service (
  input  logic        clk,
  input  logic        rst,
  input  logic        keep_rst,
  output logic        exec_rst,

  // Request from the parser
  input  logic        request_valid,
  input  logic [15:0] request_seq,
  input  logic [7:0]  request_op,
  input  logic [6:0]  request_count,
  input  logic [31:0] request_addr,
  input  logic        request_malformed,
  input  logic        request_stored,
  input  logic        request_answer,
  output logic        request_ready,
  output logic        service_idle,

  input  logic        store_en,
  input  logic [5:0]  store_index,
  input  logic [31:0] store_data,

  // Register bus master, sys_clk side
  output logic        bus_valid,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_done,
  input  logic [1:0]  bus_result,
  input  logic [31:0] bus_rdata,

  // Network register block
  output logic        local_en,
  output logic        local_we,
  output logic [7:0]  local_offset,
  output logic [31:0] local_wdata,
  input  logic        local_done,
  input  logic [31:0] local_rdata,
  input  logic        local_error,

  // UDP frame toward the transmitter
  output logic        frame_valid,
  output logic        frame_answer,
  output logic [15:0] frame_length,
  input  logic        frame_start,
  output logic [7:0]  payload_data,
  output logic        payload_last,
  input  logic        payload_take,

  // Statistics
  output logic        event_request,
  output logic        event_replay,
  output logic        event_busy,
  output logic        event_malformed,
  output logic        event_bus_error,
  output logic        event_stale,
  output logic [1:0]  in_flight
);

  import ssb_pkg::*;
  import net_pkg::*;

  // --------------------------------------------------------------------------
  // Buffer, two pages of 64 words
  // --------------------------------------------------------------------------
  // A read never meets a write on one address (asserted below), so the
  // read-during-write bypass is left out and the read data leaves the EBR
  // into one plain register before it fans out.
  (* ram_style = "block", no_rw_check *) logic [31:0] buffer [128];

  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [31:0] ram_write_data;
  logic [6:0]  ram_read_address;
  logic [31:0] ram_q;
  logic [31:0] ram_word;

  always_ff @(posedge clk) begin
    if (ram_write) buffer[ram_write_address] <= ram_write_data;
    ram_q <= buffer[ram_read_address];
  end

  always_ff @(posedge clk)
    ram_word <= ram_q;

  // --------------------------------------------------------------------------
  // sys reset, taken between requests
  // --------------------------------------------------------------------------
  // A request that has begun to execute runs to its last word and commits
  // its kept response before the service takes a sys reset, so a write is
  // never left partly done and its retry is answered from the kept response.
  // The reset is sampled here and applied as a registered reset, so no
  // register changes on the asynchronous edge of the domain reset.
  logic reset_seen;
  logic reset_owed;
  logic executing;
  logic reset_pending;

  sync_bit u_reset_seen (.clk(clk), .rst(keep_rst), .d(rst), .q(reset_seen));

  assign reset_pending = reset_seen || reset_owed;

  always_ff @(posedge clk or posedge keep_rst)
    if (keep_rst) begin
      reset_owed <= 1'b0;
      exec_rst   <= 1'b1;
    end else begin
      if (!executing)      reset_owed <= 1'b0;
      else if (reset_seen) reset_owed <= 1'b1;
      exec_rst <= reset_pending && !executing;
    end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_IDLE,
    S_WORD,
    S_ISSUE,
    S_LOCAL,
    S_BUS,
    S_FINISH,
    S_RESPOND
  } service_state_t;

  service_state_t state;
  logic           word_loaded;

  logic        cache_page;
  logic        cache_valid;
  logic [15:0] cache_seq;
  logic [15:0] cache_next;
  logic [7:0]  cache_op;
  logic [7:0]  cache_status;
  logic [6:0]  cache_count;
  logic [31:0] cache_addr;

  logic [15:0] exec_seq;
  logic [7:0]  exec_op;
  logic [6:0]  exec_count;
  logic [31:0] exec_addr;
  logic [15:0] address;
  logic        address_over;
  logic [6:0]  word;
  logic [7:0]  status;
  logic        address_local;
  logic        address_bad;

  logic        answer_valid;
  logic        answer_sync;
  logic [15:0] answer_seq;
  logic [7:0]  answer_op;
  logic [7:0]  answer_status;
  logic [31:0] answer_addr;

  logic        needs_answer;
  logic        accept;
  logic        replay;
  logic        next_request;
  logic        sending;
  logic        sending_answer;
  logic        payload_done;

  // A request waits while an answer is pending, so no request executes
  // between a SYNC and its answer, which reads the kept state as it goes out.
  // The sequence comparisons are registered a cycle ahead of the accept.
  // The parser holds a request's fields until it is taken, and compared is
  // low in the cycle after the kept state changes, so the registered result
  // always belongs to the request and kept state of the accept cycle.
  // The service's own readiness is registered too. Its registers change only
  // through an accept or a reset, and compared is low after an accept.
  logic compared;
  logic service_free;
  logic answer_free;

  assign needs_answer  = request_answer;
  assign request_ready = compared && (needs_answer ? answer_free : service_free);
  assign accept        = request_valid && request_ready;
  // A service that owes a sys reset counts as idle, so a request arriving
  // then waits for the reset instead of being answered busy
  assign service_idle  = (state == S_IDLE) || reset_owed;
  assign executing     = state != S_IDLE && state != S_RESPOND;

  assign address_local = (address[15:8] == REG_BASE_NETWORK[15:8]);
  assign address_bad   = address_over || (address[1:0] != 2'b00)
                      || (!address_local && target_of(address[15:8]) == 3'(REG_TARGETS));

  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) begin
      state         <= S_IDLE;
      exec_seq      <= '0;
      exec_op       <= '0;
      exec_count    <= '0;
      exec_addr     <= '0;
      address       <= '0;
      address_over  <= 1'b0;
      word          <= '0;
      status        <= '0;
      answer_valid  <= 1'b0;
      answer_sync   <= 1'b0;
      answer_seq    <= '0;
      answer_op     <= '0;
      answer_status <= '0;
      answer_addr   <= '0;
    end else begin

      // Busy, malformed and SYNC answers are neither executed nor kept
      if (accept && needs_answer) begin
        answer_valid  <= 1'b1;
        answer_sync   <= !request_malformed && request_stored;
        answer_seq    <= request_seq;
        answer_op     <= request_op;
        answer_status <= request_malformed ? STATUS_MALFORMED : request_stored ? STATUS_OK : STATUS_BUSY;
        answer_addr   <= request_addr;
      end else if (payload_done && sending_answer) begin
        answer_valid  <= 1'b0;
      end

      case (state)
        S_IDLE:
          if (accept && !needs_answer) begin
            // Any other sequence number is a late copy and gets no answer
            if (replay) begin
              state <= S_RESPOND;
            end else if (next_request) begin
              exec_seq     <= request_seq;
              exec_op      <= request_op;
              exec_count   <= request_count;
              exec_addr    <= request_addr;
              address      <= request_addr[15:0];
              address_over <= (request_addr[31:16] != '0);
              word         <= '0;
              status       <= STATUS_OK;
              state        <= S_WORD;
            end
          end

        S_WORD:
          if (word == exec_count) begin
            state <= S_FINISH;
          end else if (address_bad) begin
            status <= STATUS_BAD_ADDRESS;
            state  <= S_FINISH;
          end else begin
            state <= S_ISSUE;
          end

        S_ISSUE:
          if (word_loaded)
            if (address_local)  state <= S_LOCAL;
            else if (bus_ready) state <= S_BUS;

        S_LOCAL:
          if (local_done) begin
            if (local_error) begin
              status <= STATUS_BAD_ADDRESS;
              state  <= S_FINISH;
            end else begin
              word         <= word + 1'b1;
              address      <= address + 16'd4;
              address_over <= address_over || (address[15:2] == '1);
              state        <= S_WORD;
            end
          end

        S_BUS:
          if (bus_done) begin
            if (bus_result != BUS_OK) begin
              status <= STATUS_UNAVAILABLE;
              state  <= S_FINISH;
            end else begin
              word         <= word + 1'b1;
              address      <= address + 16'd4;
              address_over <= address_over || (address[15:2] == '1);
              state        <= S_WORD;
            end
          end

        S_FINISH:
          state <= S_RESPOND;

        S_RESPOND:
          if (payload_done && !sending_answer) state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end

  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) begin
      compared     <= 1'b0;
      replay       <= 1'b0;
      next_request <= 1'b0;
      service_free <= 1'b0;
      answer_free  <= 1'b0;
    end else begin
      compared     <= request_valid && !accept && state != S_FINISH;
      service_free <= state == S_IDLE && !answer_valid && !reset_pending;
      answer_free  <= !answer_valid && !reset_pending;
      replay       <= cache_valid && (request_seq == cache_seq);
      next_request <= !cache_valid || (request_seq == cache_next);
    end

  // Kept response
  always_ff @(posedge clk or posedge keep_rst)
    if (keep_rst) begin
      cache_page   <= 1'b0;
      cache_valid  <= 1'b0;
      cache_seq    <= '0;
      cache_next   <= '0;
      cache_op     <= '0;
      cache_status <= '0;
      cache_count  <= '0;
      cache_addr   <= '0;
    end else if (state == S_FINISH) begin
      cache_page   <= !cache_page;
      cache_valid  <= 1'b1;
      cache_seq    <= exec_seq;
      cache_next   <= exec_seq + 1'b1;
      cache_op     <= exec_op;
      cache_status <= status;
      cache_count  <= word;
      cache_addr   <= exec_addr;
    end

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------
  logic read_data_write;

  // The word read in S_WORD reaches ram_word in the second S_ISSUE cycle
  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) word_loaded <= 1'b0;
    else          word_loaded <= (state == S_ISSUE);

  assign read_data_write = (exec_op == OP_READ)
                        && ((state == S_LOCAL && local_done && !local_error) || (state == S_BUS && bus_done && bus_result == BUS_OK));

  assign local_en     = (state == S_ISSUE) && word_loaded && address_local;
  assign local_we     = (exec_op == OP_WRITE);
  assign local_offset = address[7:0];
  assign local_wdata  = ram_word;

  assign bus_valid = (state == S_ISSUE) && word_loaded && !address_local && bus_ready;
  assign bus_we    = (exec_op == OP_WRITE);
  assign bus_addr  = address;
  assign bus_wdata = ram_word;

  // --------------------------------------------------------------------------
  // Transmit presentation and payload bytes
  // --------------------------------------------------------------------------
  logic [8:0]  out_position;
  logic [8:0]  out_final;
  logic        out_data;
  logic [1:0]  out_byte;
  logic [15:0] out_seq;
  logic [7:0]  out_op;
  logic [7:0]  out_status;
  logic [7:0]  out_count;
  logic [31:0] out_addr;
  logic [31:0] current_word;
  logic [5:0]  fetch_word;
  logic        fetch_zero;
  logic        fetch_first;
  logic        fetch_second;
  logic        present_answer;
  logic [8:0]  response_length;

  assign present_answer  = answer_valid;
  assign response_length = (cache_op == OP_READ) ? 9'd12 + {cache_count, 2'b00} : 9'd12;

  assign frame_valid  = !sending && !reset_pending && (answer_valid || state == S_RESPOND);
  assign frame_answer = present_answer;
  assign frame_length = present_answer ? (answer_sync ? 16'd16 : 16'd12) : 16'(response_length);

  assign out_seq    = sending_answer ? answer_seq           : cache_seq;
  assign out_op     = sending_answer ? answer_op            : cache_op;
  assign out_status = sending_answer ? answer_status        : cache_status;
  assign out_count  = sending_answer ? {7'd0, answer_sync}  : {1'b0, cache_count};
  assign out_addr   = sending_answer ? answer_addr          : cache_addr;

  assign payload_done  = sending && payload_take && payload_last;

  // out_data is set exactly when out_position passes 11, so the header byte
  // is chosen by the low four bits and the last byte flag is registered, to
  // keep the byte path to the transmitter short (both asserted below).
  always_comb
    if (!out_data)
      case (out_position[3:0])
        4'd0:    payload_data = REG_MAGIC[15:8];
        4'd1:    payload_data = REG_MAGIC[7:0];
        4'd2:    payload_data = out_seq[15:8];
        4'd3:    payload_data = out_seq[7:0];
        4'd4:    payload_data = out_op;
        4'd5:    payload_data = out_status;
        4'd6:    payload_data = out_count;
        4'd7:    payload_data = 8'd0;
        4'd8:    payload_data = out_addr[31:24];
        4'd9:    payload_data = out_addr[23:16];
        4'd10:   payload_data = out_addr[15:8];
        default: payload_data = out_addr[7:0];
      endcase
    else
      // Only a SYNC answer among the answers carries a data word
      case (out_byte)
        2'd0:    payload_data = sending_answer ? 8'd0                : current_word[31:24];
        2'd1:    payload_data = sending_answer ? {7'd0, cache_valid} : current_word[23:16];
        2'd2:    payload_data = sending_answer ? cache_seq[15:8]     : current_word[15:8];
        default: payload_data = sending_answer ? cache_seq[7:0]      : current_word[7:0];
      endcase

  logic word_boundary;

  assign word_boundary = sending && !sending_answer && payload_take
                      && out_data && out_byte == 2'd3;

  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) begin
      sending        <= 1'b0;
      sending_answer <= 1'b0;
      out_position   <= '0;
      out_final      <= '0;
      payload_last   <= 1'b1;
      out_data       <= 1'b0;
      out_byte       <= '0;
      current_word   <= '0;
      fetch_word     <= '0;
      fetch_zero     <= 1'b0;
      fetch_first    <= 1'b0;
      fetch_second   <= 1'b0;
    end else begin
      fetch_zero   <= 1'b0;
      fetch_first  <= fetch_zero;
      fetch_second <= fetch_first;

      if (frame_start && !sending) begin
        sending        <= 1'b1;
        sending_answer <= present_answer;
        out_position   <= '0;
        out_final      <= present_answer ? (answer_sync ? 9'd15 : 9'd11) : response_length - 1'b1;
        payload_last   <= 1'b0;
        out_data       <= 1'b0;
        out_byte       <= '0;
        fetch_word     <= 6'd0;
        fetch_zero     <= !present_answer;
      end else if (sending && payload_take) begin
        out_position <= out_position + 1'b1;
        payload_last <= out_position + 1'b1 == out_final;
        if (out_position == 9'd11) out_data <= 1'b1;
        if (out_data)              out_byte <= out_byte + 1'b1;
        if (payload_last)          sending  <= 1'b0;
      end

      if (fetch_second || word_boundary) begin
        current_word <= ram_word;
        fetch_word   <= fetch_word + 1'b1;
      end
    end

`ifndef SYNTHESIS
  // Checked only after a reset has been seen, as the registers start random
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic exec_reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (exec_rst) exec_reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!exec_rst && exec_reset_seen)
      assert (payload_last == (out_position == out_final) && out_data == (out_position >= 9'd12))
        else $error("net_reg_service: registered byte position flags out of step");
  // verilator lint_on PROCASSINIT
  // verilator lint_on SYNCASYNCNET
`endif

  // --------------------------------------------------------------------------
  // Buffer ports
  // --------------------------------------------------------------------------
  // Read data is written back one cycle after its word completes. The
  // parser only stores while the service is idle, so the two never meet.
  // Both write into the work page. The read port stays on the cache page
  // while idle and responding, and in the work page it reads the word after
  // the one being written back, so no read meets a write.
  logic        writeback;
  logic [6:0]  writeback_address;
  logic [31:0] writeback_data;

  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) begin
      writeback         <= 1'b0;
      writeback_address <= '0;
      writeback_data    <= '0;
    end else begin
      writeback         <= read_data_write;
      writeback_address <= {!cache_page, word[5:0]};
      writeback_data    <= (state == S_LOCAL) ? local_rdata : bus_rdata;
    end

  always_comb begin
    ram_write         = writeback || (store_en && state == S_IDLE);
    ram_write_address = writeback ? writeback_address : {!cache_page, store_index};
    ram_write_data    = writeback ? writeback_data : store_data;

    // A response reads its page on every cycle and the word boundaries move
    // the address on, so no read depends on the byte being taken.
    if (state == S_RESPOND || state == S_IDLE) ram_read_address = {cache_page, fetch_word};
    else                                       ram_read_address = {!cache_page, word[5:0]};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (exec_reset_seen)
      assert (!(ram_write && ram_write_address == ram_read_address))
        else $error("net_reg_service: buffer read and write on one address");
`endif

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge exec_rst)
    if (exec_rst) begin
      event_request   <= 1'b0;
      event_replay    <= 1'b0;
      event_busy      <= 1'b0;
      event_malformed <= 1'b0;
      event_bus_error <= 1'b0;
      event_stale     <= 1'b0;
    end else begin
      event_request   <= accept;
      event_replay    <= accept && !needs_answer && replay;
      event_busy      <= accept && !request_malformed && !request_stored;
      event_malformed <= accept && request_malformed;
      event_bus_error <= (state == S_BUS) && bus_done && (bus_result != BUS_OK);
      event_stale     <= accept && !needs_answer && !replay && !next_request;
    end

  assign in_flight = {answer_valid, state != S_IDLE};

endmodule
