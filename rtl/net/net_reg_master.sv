// ============================================================================
// net_reg_master.sv : register bus master with crossing and timeout
// ============================================================================

module net_reg_master #(
  parameter int TIMEOUT_CYCLES = ssb_pkg::REG_TIMEOUT_CYCLES,
  parameter int GUARD_LOG2     = 16
) (
  // sys_clk side, one access outstanding
  input  logic                  sys_clk,
  input  logic                  sys_rst,
  input  logic                  access_valid,
  input  logic                  access_we,
  input  logic [15:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_ready,
  output logic                  access_done,
  output logic [1:0]            access_result,
  output logic [31:0]           access_rdata,

  // ctrl_clk side
  input  logic                  ctrl_clk,
  input  logic                  ctrl_rst,
  output ssb_pkg::reg_request_t reg_request  [net_pkg::REG_TARGETS],
  input  ssb_pkg::reg_response_t reg_response [net_pkg::REG_TARGETS]
);

  import ssb_pkg::*;
  import net_pkg::*;

  localparam int REQUEST_W  = 2 + 1 + 16 + 32;
  localparam int RESPONSE_W = 2 + 2 + 32;
  localparam int TIMER_W    = $clog2(TIMEOUT_CYCLES) + 1;

  // --------------------------------------------------------------------------
  // Crossings, each reset as a whole
  // --------------------------------------------------------------------------
  logic                  request_load;
  logic [REQUEST_W-1:0]  request_word;
  logic                  request_ready;
  logic                  request_strobe;
  logic [REQUEST_W-1:0]  request_at_ctrl;

  logic                  response_load;
  logic [RESPONSE_W-1:0] response_word;
  logic                  response_ready;
  logic                  response_strobe;
  logic [RESPONSE_W-1:0] response_at_sys;

  cdc_word #(.WIDTH(REQUEST_W)) u_request (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_load   (request_load),
    .src_data   (request_word),
    .src_ready  (request_ready),
    .dst_clk    (ctrl_clk),
    .dst_rst    (ctrl_rst),
    .dst_strobe (request_strobe),
    .dst_data   (request_at_ctrl)
  );

  cdc_word #(.WIDTH(RESPONSE_W)) u_response (
    .src_clk    (ctrl_clk),
    .src_rst    (ctrl_rst),
    .src_load   (response_load),
    .src_data   (response_word),
    .src_ready  (response_ready),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_rst),
    .dst_strobe (response_strobe),
    .dst_data   (response_at_sys)
  );

  // Reset of the far side, stretched and then synchronized to a clean level
  logic ctrl_reset_async;
  logic ctrl_reset_seen;
  logic sys_reset_async;
  logic sys_reset_seen;

  reset_sync u_ctrl_reset_stretch (.clk(sys_clk), .rst_in(ctrl_rst), .rst_out(ctrl_reset_async));
  sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_reset_level (
    .clk(sys_clk), .rst(sys_rst), .d(ctrl_reset_async), .q(ctrl_reset_seen)
  );

  // The level synchronizer is left out of the control reset, so a sys reset
  // that begins in the first cycle after the release is still an edge
  reset_sync u_sys_reset_stretch (.clk(ctrl_clk), .rst_in(sys_rst), .rst_out(sys_reset_async));
  sync_bit u_sys_reset_level (
    .clk(ctrl_clk), .rst(1'b0), .d(sys_reset_async), .q(sys_reset_seen)
  );

  // --------------------------------------------------------------------------
  // sys_clk side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    A_IDLE,
    A_SEND,
    A_WAIT
  } access_state_t;

  access_state_t         access_state;
  logic [1:0]            tag;
  logic [GUARD_LOG2-1:0] guard;
  logic                  guard_expired;

  // guard_expired is registered and equals &guard (asserted below): it is
  // set as guard steps to all ones, so the request load is formed from
  // flip-flops only.
  localparam logic [GUARD_LOG2-1:0] GUARD_NEXT_LAST = {{(GUARD_LOG2-1){1'b1}}, 1'b0};
  logic                  response_seen;
  logic                  response_match;

  assign access_ready   = (access_state == A_IDLE);
  assign request_load   = (access_state == A_SEND) && request_ready && !ctrl_reset_seen && !guard_expired;

  // The crossing updates dst_data as it raises dst_strobe, so the response
  // word is read one cycle after the strobe.
  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) response_seen <= 1'b0;
    else         response_seen <= response_strobe;

  assign response_match = response_seen && (response_at_sys[RESPONSE_W-1 -: 2] == tag);

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      access_state  <= A_IDLE;
      tag           <= '0;
      guard         <= '0;
      guard_expired <= 1'b0;
      request_word  <= '0;
      access_done   <= 1'b0;
      access_result <= BUS_OK;
      access_rdata  <= '0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        // The word is taken in every idle cycle, which keeps access_valid
        // off the enable of its flip-flops
        A_IDLE: begin
          request_word  <= {tag + 1'b1, access_we, access_addr, access_wdata};
          guard         <= '0;
          guard_expired <= 1'b0;
          if (access_valid) begin
            tag          <= tag + 1'b1;
            access_state <= A_SEND;
          end
        end

        A_SEND: begin
          guard         <= guard + 1'b1;
          guard_expired <= guard == GUARD_NEXT_LAST;
          if (ctrl_reset_seen || guard_expired) begin
            access_done   <= 1'b1;
            access_result <= BUS_LOST;
            access_state  <= A_IDLE;
          end else if (request_ready) begin
            access_state <= A_WAIT;
          end
        end

        A_WAIT: begin
          guard         <= guard + 1'b1;
          guard_expired <= guard == GUARD_NEXT_LAST;
          if (response_match) begin
            access_done   <= 1'b1;
            access_result <= response_at_sys[RESPONSE_W-3 -: 2];
            access_rdata  <= response_at_sys[31:0];
            access_state  <= A_IDLE;
          end else if (ctrl_reset_seen || guard_expired) begin
            access_done   <= 1'b1;
            access_result <= BUS_LOST;
            access_state  <= A_IDLE;
          end
        end

        default:
          access_state <= A_IDLE;
      endcase
    end

`ifndef SYNTHESIS
  // Checked only after a reset has been seen, as the registers start random
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic sys_reset_checked = 1'b0;

  always_ff @(posedge sys_clk)
    if (sys_rst) sys_reset_checked <= 1'b1;

  always_ff @(posedge sys_clk)
    if (!sys_rst && sys_reset_checked)
      assert (guard_expired == &guard)
        else $error("net_reg_master: registered guard expiry out of step");
  // verilator lint_on PROCASSINIT
  // verilator lint_on SYNCASYNCNET
`endif

  // --------------------------------------------------------------------------
  // ctrl_clk side
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    C_IDLE,
    C_DRAIN,
    C_ISSUE,
    C_WAIT,
    C_RESPOND
  } bus_state_t;

  bus_state_t             bus_state;
  logic                   strobe_seen;
  logic                   pending;
  logic [REQUEST_W-1:0]   pending_word;
  logic [1:0]             bus_tag;
  logic                   bus_we;
  logic [15:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic [2:0]             target;
  logic [REG_TARGETS-1:0] late;
  logic [TIMER_W-1:0]     timer;
  logic [1:0]             result;
  logic [31:0]            rdata;
  logic                   abandoned;
  logic                   sys_reset_previous;
  logic                   target_ack;
  logic                   target_err;
  logic [31:0]            target_rdata;
  logic                   timer_expired;

  always_comb begin
    target_ack   = 1'b0;
    target_err   = 1'b0;
    target_rdata = '0;
    case (target)
      3'd0: {target_ack, target_err, target_rdata} = {reg_response[0].ack, reg_response[0].err, reg_response[0].rdata};
      3'd1: {target_ack, target_err, target_rdata} = {reg_response[1].ack, reg_response[1].err, reg_response[1].rdata};
      3'd2: {target_ack, target_err, target_rdata} = {reg_response[2].ack, reg_response[2].err, reg_response[2].rdata};
      3'd3: {target_ack, target_err, target_rdata} = {reg_response[3].ack, reg_response[3].err, reg_response[3].rdata};
      3'd4: {target_ack, target_err, target_rdata} = {reg_response[4].ack, reg_response[4].err, reg_response[4].rdata};
      3'd5: {target_ack, target_err, target_rdata} = {reg_response[5].ack, reg_response[5].err, reg_response[5].rdata};
      3'd6: {target_ack, target_err, target_rdata} = {reg_response[6].ack, reg_response[6].err, reg_response[6].rdata};
      default: ;
    endcase
  end

  assign timer_expired = (timer == TIMER_W'(TIMEOUT_CYCLES - 1));
  assign response_load = (bus_state == C_RESPOND) && !abandoned && response_ready;
  assign response_word = {bus_tag, result, rdata};

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) strobe_seen <= 1'b0;
    else          strobe_seen <= request_strobe;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      bus_state    <= C_IDLE;
      pending      <= 1'b0;
      pending_word <= '0;
      bus_tag      <= '0;
      bus_we       <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
      target       <= 3'(REG_TARGETS);
      late         <= '0;
      timer        <= '0;
      result       <= BUS_OK;
      rdata        <= '0;
      abandoned    <= 1'b0;
      sys_reset_previous <= 1'b1;
    end else begin
      sys_reset_previous <= sys_reset_seen;

      // A new request while one runs only follows a sys reset, and the
      // running access is then abandoned.
      if (strobe_seen) begin
        pending      <= 1'b1;
        pending_word <= request_at_ctrl;
        if (bus_state != C_IDLE) abandoned <= 1'b1;
      end
      if (sys_reset_seen && bus_state != C_IDLE) abandoned <= 1'b1;
      if (sys_reset_seen && !sys_reset_previous && !strobe_seen) pending <= 1'b0;

      // Late answers of timed-out accesses are dropped
      for (int index = 0; index < REG_TARGETS; index++)
        if (late[index] && reg_response[index].ack) late[index] <= 1'b0;

      case (bus_state)
        C_IDLE:
          if (pending && !strobe_seen && !sys_reset_seen) begin
            pending   <= 1'b0;
            abandoned <= 1'b0;
            {bus_tag, bus_we, bus_addr, bus_wdata} <= pending_word;
            target    <= target_of(pending_word[47:40]);
            timer     <= '0;
            bus_state <= C_DRAIN;
          end

        C_DRAIN:
          if (target == 3'(REG_TARGETS)) begin
            result    <= BUS_ERROR;
            bus_state <= C_RESPOND;
          end else if (!late[target] || timer_expired) begin
            late[target] <= 1'b0;
            timer        <= '0;
            bus_state    <= C_ISSUE;
          end else begin
            timer <= timer + 1'b1;
          end

        C_ISSUE:
          bus_state <= C_WAIT;

        C_WAIT:
          if (target_ack) begin
            result    <= target_err ? BUS_ERROR : BUS_OK;
            rdata     <= target_rdata;
            bus_state <= C_RESPOND;
          end else if (timer_expired) begin
            late[target] <= 1'b1;
            result       <= BUS_TIMEOUT;
            bus_state    <= C_RESPOND;
          end else begin
            timer <= timer + 1'b1;
          end

        C_RESPOND:
          if (abandoned || response_ready) bus_state <= C_IDLE;

        default:
          bus_state <= C_IDLE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Target ports
  // --------------------------------------------------------------------------
  always_comb
    for (int index = 0; index < REG_TARGETS; index++) begin
      reg_request[index].req   = (bus_state == C_ISSUE) && (target == 3'(index));
      reg_request[index].we    = bus_we;
      reg_request[index].addr  = bus_addr;
      reg_request[index].wdata = bus_wdata;
    end

endmodule
