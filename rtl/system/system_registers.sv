// ============================================================================
// system_registers.sv : system register block, reboot and watchdog
// ============================================================================

module system_registers
  import ssb_pkg::*;
  import system_pkg::*;
#(
  parameter bit          GOLDEN          = 1'b0,
  parameter logic [15:0] VERSION_MAJOR   = 16'd1,
  parameter logic [15:0] VERSION_MINOR   = 16'd0,
  parameter logic [31:0] WATCHDOG_CYCLES = 32'd3_000_000_000,
  parameter int          DELAY_CYCLES    = 50_000,
  parameter int          PROGRAMN_CYCLES = 256,
  parameter int          KEEPALIVE_UNIT  = 50_000
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 power_on_rst,

  input  reg_request_t         reg_request,
  output reg_response_t        reg_response,
  input  logic                 bus_request,

  // Status levels from any domain
  input  logic                 ref_locked,
  input  logic                 sys_locked,
  input  logic                 ref_present,
  input  logic [INPUTS-1:0]    capture_present,
  input  logic [INPUTS-1:0]    capture_placed,
  input  logic                 syn_lock,
  input  logic                 time_unverified,

  // Reset controller
  input  logic [DOMAINS-1:0]   in_reset,
  input  logic [DOMAINS-1:0]   clock_present,
  output logic [DOMAINS-1:0]   reset_command,

  // Reboot, held off while FLASH_STATUS bit 0 is set, and in the golden
  // image until the primary image has passed its check
  input  logic                 flash_busy,
  input  logic                 primary_valid,
  output logic                 programn_low,
  output logic                 image_confirmed,
  output logic                 watchdog_running
);

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================
  localparam int STATUS_IN = 4 + 2 * INPUTS + 1;

  logic [STATUS_IN-1:0] status_async;
  logic [STATUS_IN-1:0] status_sync;

  assign status_async = {time_unverified, syn_lock, ref_present, capture_placed, capture_present,
                         sys_locked, ref_locked};

  for (genvar index = 0; index < STATUS_IN; index++) begin : g_status_sync
    sync_bit u_sync (.clk(clk), .rst(rst), .d(status_async[index]), .q(status_sync[index]));
  end

  logic              ref_locked_s;
  logic              sys_locked_s;
  logic [INPUTS-1:0] capture_present_s;
  logic [INPUTS-1:0] capture_placed_s;
  logic              ref_present_s;
  logic              syn_lock_s;
  logic              time_unverified_s;

  assign {time_unverified_s, syn_lock_s, ref_present_s, capture_placed_s, capture_present_s,
          sys_locked_s, ref_locked_s} = status_sync;

  logic [31:0] status_word;
  logic [31:0] status_mask;

  assign status_mask = GOLDEN ? ~STATUS_PRIMARY_ONLY : '1;
  assign status_word = status_mask & {16'd0,
                                      time_unverified_s,
                                      capture_placed_s,
                                      ref_present_s,
                                      syn_lock_s,
                                      in_reset[DOMAIN_SOLVER],
                                      in_reset[DOMAIN_DSP],
                                      clock_present[DOMAIN_RECEIVE],
                                      capture_present_s,
                                      sys_locked_s,
                                      ref_locked_s};

  logic [DOMAINS-1:0] domain_mask;

  assign domain_mask = GOLDEN ? ~PRIMARY_ONLY : '1;

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [5:0]  offset;
  logic [31:0] wdata;
  logic        write;
  logic        misaligned;
  logic [31:0] scratch;
  logic [31:0] remaining;
  logic        expired;
  logic        expiring;
  logic        closed;
  logic        confirm_request;
  logic        delayed_request;
  logic        reboot_request;
  logic        reboot_allowed;
  logic        keepalive_running;
  logic        keepalive_request;
  logic [15:0] keepalive_time;
  logic [15:0] keepalive_left;
  logic [16:0] keepalive_setting;
  logic        sys_request;
  logic        control_request;
  logic [DOMAINS-1:0] bus_command;

  assign offset     = reg_request.addr[7:2];
  assign wdata      = reg_request.wdata;
  assign write      = reg_request.we;
  assign misaligned = reg_request.addr[1:0] != 2'b00;

  assign reboot_allowed = !flash_busy && (primary_valid || !GOLDEN);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_response    <= '0;
      scratch         <= '0;
      bus_command     <= '0;
      confirm_request <= 1'b0;
      keepalive_request <= 1'b0;
      keepalive_setting <= '0;
      reboot_request  <= 1'b0;
      sys_request     <= 1'b0;
      control_request <= 1'b0;
    end else begin
      reg_response    <= '0;
      bus_command     <= '0;
      confirm_request <= 1'b0;
      keepalive_request <= 1'b0;
      reboot_request  <= 1'b0;
      sys_request     <= 1'b0;
      control_request <= 1'b0;

      // From the expiry on every request is refused, so that a host
      // retrying a lost confirm learns that the image is going.
      if (reg_request.req) begin
        reg_response.ack <= 1'b1;

        if (misaligned || closed) begin
          reg_response.err <= 1'b1;
        end else begin
          unique case (offset)
            SYS_DEVICE_ID: begin
              reg_response.err   <= write;
              reg_response.rdata <= DEVICE_ID;
            end

            SYS_VERSION: begin
              reg_response.err   <= write;
              reg_response.rdata <= {VERSION_MAJOR, VERSION_MINOR};
            end

            SYS_IMAGE: begin
              reg_response.err   <= write;
              reg_response.rdata <= {28'd0, keepalive_running, watchdog_running, image_confirmed, GOLDEN};
            end

            SYS_STATUS: begin
              reg_response.err   <= write;
              reg_response.rdata <= status_word;
            end

            SYS_SCRATCH: begin
              reg_response.rdata <= scratch;
              if (write) scratch <= wdata;
            end

            // The sys and control resets wait for the delay so that the
            // answer to this write leaves the device first.
            SYS_RESETS: begin
              reg_response.rdata <= 32'(in_reset & domain_mask);
              if (write) begin
                if (|(wdata[DOMAINS-1:0] & ~domain_mask)) begin
                  reg_response.err <= 1'b1;
                end else begin
                  bus_command     <= wdata[DOMAINS-1:0] & ~(DOMAINS'(1) << DOMAIN_SYS)
                                                        & ~(DOMAINS'(1) << DOMAIN_CONTROL);
                  sys_request     <= wdata[DOMAIN_SYS];
                  control_request <= wdata[DOMAIN_CONTROL];
                end
              end
            end

            // A reboot during a flash command would configure from a busy
            // flash, so it is refused until the command has ended.
            SYS_REBOOT: begin
              if (write) begin
                if (wdata == REBOOT_KEY && reboot_allowed) reboot_request   <= 1'b1;
                else                                       reg_response.err <= 1'b1;
              end
            end

            // The golden image refuses the key, so that a retry sent after a
            // reboot into it cannot read back as a confirm.
            SYS_WATCHDOG: begin
              reg_response.rdata <= remaining;
              if (write) begin
                if (wdata == CONFIRM_KEY && !GOLDEN) confirm_request  <= 1'b1;
                else                                 reg_response.err <= 1'b1;
              end
            end

            // The setting takes effect in the next cycle, with this
            // request's own reload.
            SYS_KEEPALIVE: begin
              reg_response.rdata <= GOLDEN ? '0 : {15'd0, keepalive_running, keepalive_time};
              if (write) begin
                if (GOLDEN || (wdata[16] && wdata[15:0] < KEEPALIVE_MIN)) reg_response.err  <= 1'b1;
                else                                                      keepalive_request <= 1'b1;
                keepalive_setting <= wdata[16:0];
              end
            end

            SYS_ALIVE_LEFT: begin
              reg_response.err   <= write;
              reg_response.rdata <= GOLDEN ? '0 : {16'd0, keepalive_left};
            end

            default:
              reg_response.err <= 1'b1;
          endcase
        end
      end
    end

  // The confirm reaches the watchdog a cycle after it is sampled, so the
  // block closes with the last cycle of the count, not after it.
  logic keepalive_expired;

  assign expiring = watchdog_running && remaining <= 32'd1;
  assign closed   = expired || expiring || keepalive_expired;

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // Cleared only at power-up, so that no domain reset, the control reset
  // included, can restart or stop it.
  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      remaining        <= GOLDEN ? '0 : WATCHDOG_CYCLES;
      watchdog_running <= !GOLDEN;
      image_confirmed  <= 1'b0;
      expired          <= 1'b0;
    end else if (watchdog_running) begin
      if (confirm_request) begin
        remaining        <= '0;
        watchdog_running <= 1'b0;
        image_confirmed  <= 1'b1;
      end else if (remaining <= 32'd1) begin
        remaining        <= '0;
        watchdog_running <= 1'b0;
        expired          <= 1'b1;
      end else begin
        remaining <= remaining - 1'b1;
      end
    end

  // ==========================================================================
  // Keep-alive
  // ==========================================================================
  // Every word on the register bus reloads it. It counts whole units of
  // KEEPALIVE_UNIT cycles (1 ms) and expires when the last unit of its time
  // ends with no word, taking the watchdog's path back to the golden image.
  // Like the watchdog it is cleared only at power-up.
  localparam int UNIT_W = $clog2(KEEPALIVE_UNIT);

  logic [UNIT_W-1:0] unit_count;
  logic              unit_end;

  assign unit_end = unit_count == '0;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      keepalive_time    <= '0;
      keepalive_running <= 1'b0;
      keepalive_left    <= '0;
      keepalive_expired <= 1'b0;
      unit_count        <= '0;
    end else if (!GOLDEN) begin
      if (keepalive_request) begin
        keepalive_time    <= keepalive_setting[15:0];
        keepalive_running <= keepalive_setting[16];
      end

      if (bus_request || keepalive_request) begin
        keepalive_left <= keepalive_request ? keepalive_setting[15:0] : keepalive_time;
        unit_count     <= UNIT_W'(KEEPALIVE_UNIT - 1);
      end else if (keepalive_running && !keepalive_expired) begin
        unit_count <= unit_end ? UNIT_W'(KEEPALIVE_UNIT - 1) : unit_count - 1'b1;
        if (unit_end) keepalive_left <= keepalive_left - 1'b1;
        if (unit_end && keepalive_left == 16'd1) begin
          keepalive_running <= 1'b0;
          keepalive_expired <= 1'b1;
        end
      end
    end

  logic expire_pulse;
  logic expired_seen;
  logic any_expired;

  assign any_expired = expired || keepalive_expired;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) expired_seen <= 1'b0;
    else              expired_seen <= any_expired;

  assign expire_pulse    = any_expired && !expired_seen;
  assign delayed_request = reboot_request | sys_request | control_request | expire_pulse;

  // ==========================================================================
  // Delayed actions and PROGRAMN
  // ==========================================================================
  // Every delayed request restarts the delay, so each action follows its own
  // acknowledge by at least DELAY_CYCLES. The expiry is one of them.
  localparam int DELAY_W    = $clog2(DELAY_CYCLES + 1);
  localparam int PROGRAMN_W = $clog2(PROGRAMN_CYCLES + 1);

  logic [DELAY_W-1:0]    delay;
  logic                  reboot_pending;
  logic                  sys_pending;
  logic                  control_pending;
  logic                  fire;
  logic                  reboot_due;
  logic                  reboot_waiting;
  logic [PROGRAMN_W-1:0] programn_count;

  assign fire       = delay == DELAY_W'(1) && !delayed_request;
  assign reboot_due = (fire && reboot_pending) || reboot_waiting;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      delay           <= '0;
      reboot_pending  <= 1'b0;
      sys_pending     <= 1'b0;
      control_pending <= 1'b0;
      reboot_waiting  <= 1'b0;
      programn_count  <= '0;
      programn_low    <= 1'b0;
    end else begin
      if (delayed_request) delay <= DELAY_W'(DELAY_CYCLES);
      else if (delay != 0) delay <= delay - 1'b1;

      if (reboot_request || expire_pulse) reboot_pending  <= 1'b1;
      else if (fire)                      reboot_pending  <= 1'b0;
      if (sys_request)                    sys_pending     <= 1'b1;
      else if (fire)                      sys_pending     <= 1'b0;
      if (control_request)                control_pending <= 1'b1;
      else if (fire)                      control_pending <= 1'b0;

      // A due reboot waits for the flash command in progress to end
      reboot_waiting <= reboot_due && flash_busy;

      if (reboot_due && !flash_busy) programn_count <= PROGRAMN_W'(PROGRAMN_CYCLES);
      else if (programn_count != 0)  programn_count <= programn_count - 1'b1;

      programn_low <= programn_count != 0;
    end

  // Reset commands
  // The delayed commands come from registers that only power-up clears, so
  // a control reset cannot cancel its own command. A control reset due with
  // a reboot is dropped, since it would cut off the flash command that the
  // reboot waits for and leave the flash busy under PROGRAMN.
  always_comb begin
    reset_command                 = bus_command;
    reset_command[DOMAIN_SYS]     = fire && sys_pending;
    reset_command[DOMAIN_CONTROL] = fire && control_pending && !reboot_pending && !reboot_waiting;
  end

endmodule
