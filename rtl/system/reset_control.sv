// ============================================================================
// reset_control.sv : power-on reset and per-domain resets
// ============================================================================

module reset_control
  import system_pkg::*;
#(
  parameter int POR_LOG2       = 20,
  parameter int STRETCH_TICKS  = 5
) (
  input  logic                         ctrl_clk,

  // Domain clocks and PLL locks, asynchronous
  input  logic                         dsp_clk,
  input  logic                         solver_clk,
  input  logic                         sys_clk,
  input  logic                         rx_clk,
  input  logic [ssb_pkg::INPUTS-1:0]   cap_clk,
  input  logic                         ref_locked,
  input  logic                         sys_locked,

  // Readout's hold of the DSP reset, dsp_clk register
  input  logic                         records_hold,

  // Commands, ctrl_clk pulses in the bit order of RESETS
  input  logic [DOMAINS-1:0]           command,

  // Resets, each released in its own clock
  output logic                         power_on_rst,
  output logic                         ctrl_rst,
  output logic                         dsp_rst,
  output logic                         solver_rst,
  output logic                         sys_rst,
  output logic                         rx_rst,
  output logic [ssb_pkg::INPUTS-1:0]   cap_rst,
  output logic [ssb_pkg::INPUTS-1:0]   capture_request,

  // Domain state seen in ctrl_clk, and the 16-cycle window of the monitors
  output logic                         window_end,
  output logic [DOMAINS-1:0]           in_reset,
  output logic [DOMAINS-1:0]           clock_present
);

  localparam int INPUTS = ssb_pkg::INPUTS;

  // ==========================================================================
  // Power-on reset
  // ==========================================================================
  // Both registers take their value from the bitstream, so the reset is
  // asserted from the first cycle after configuration. 2^20 cycles (21 ms)
  // also covers the reset time of the PHY, which is held by the same reset.
  logic [POR_LOG2:0] por_count;
  logic              por_hold;

  initial begin
    por_count = '0;
    por_hold  = 1'b1;
  end

  always_ff @(posedge ctrl_clk) begin
    if (!por_count[POR_LOG2]) por_count <= por_count + 1'b1;
    por_hold <= !por_count[POR_LOG2];
  end

  assign power_on_rst = por_hold;

  // ==========================================================================
  // Commanded resets, stretched
  // ==========================================================================
  // A command holds its domain for STRETCH_TICKS - 1 to STRETCH_TICKS ticks
  // of 16 ctrl_clk cycles, 64 to 80 cycles at the default. That holds the
  // slowest domain (solver_clk) in reset for at least 80 of its cycles and
  // outlasts the 2-flop view of every reset.
  localparam int STRETCH_W = $clog2(STRETCH_TICKS + 1);

  logic [3:0]                        tick_count;
  logic                              tick;
  logic [DOMAINS-1:0][STRETCH_W-1:0] stretch_count;
  logic [DOMAINS-1:0]                hold;

  assign tick       = &tick_count;
  assign window_end = tick;

  always_ff @(posedge ctrl_clk or posedge power_on_rst)
    if (power_on_rst) begin
      tick_count    <= '0;
      stretch_count <= '0;
      hold          <= '1;
    end else begin
      tick_count <= tick_count + 1'b1;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (command[domain])                         stretch_count[domain] <= STRETCH_W'(STRETCH_TICKS);
        else if (tick && stretch_count[domain] != 0) stretch_count[domain] <= stretch_count[domain] - 1'b1;
        hold[domain] <= command[domain] || stretch_count[domain] != 0;
      end
    end

  assign capture_request = hold[DOMAIN_CAPTURE +: INPUTS];

  // ==========================================================================
  // Clock presence
  // ==========================================================================
  clock_activity #(.DIVIDE_LOG2(3)) u_dsp_activity (
    .clk(ctrl_clk), .rst(power_on_rst), .window_end(tick), .monitored_clk(dsp_clk),
    .present(clock_present[DOMAIN_DSP])
  );
  clock_activity #(.DIVIDE_LOG2(2)) u_solver_activity (
    .clk(ctrl_clk), .rst(power_on_rst), .window_end(tick), .monitored_clk(solver_clk),
    .present(clock_present[DOMAIN_SOLVER])
  );
  clock_activity #(.DIVIDE_LOG2(3)) u_sys_activity (
    .clk(ctrl_clk), .rst(power_on_rst), .window_end(tick), .monitored_clk(sys_clk),
    .present(clock_present[DOMAIN_SYS])
  );
  clock_activity #(.DIVIDE_LOG2(3)) u_rx_activity (
    .clk(ctrl_clk), .rst(power_on_rst), .window_end(tick), .monitored_clk(rx_clk),
    .present(clock_present[DOMAIN_RECEIVE])
  );

  for (genvar adc = 0; adc < INPUTS; adc++) begin : g_cap_activity
    clock_activity #(.DIVIDE_LOG2(3)) u_activity (
      .clk(ctrl_clk), .rst(power_on_rst), .window_end(tick), .monitored_clk(cap_clk[adc]),
      .present(clock_present[DOMAIN_CAPTURE + adc])
    );
  end

  assign clock_present[DOMAIN_CONTROL] = 1'b1;

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // Each source is a register or a PLL lock output, so the OR in front of a
  // synchronizer cannot glitch high. The receive domain is also held while
  // rgmii_rxc is absent, and released once the clock runs again.
  logic rx_absent;

  always_ff @(posedge ctrl_clk or posedge power_on_rst)
    if (power_on_rst) rx_absent <= 1'b1;
    else              rx_absent <= !clock_present[DOMAIN_RECEIVE];

  reset_sync u_ctrl_reset (
    .clk(ctrl_clk), .rst_in(hold[DOMAIN_CONTROL]), .rst_out(ctrl_rst)
  );
  // The readout sets records_hold three or four cycles after the DSP reset
  // asserts, so five stages keep the reset asserted without a gap however
  // short its other sources were.
  reset_sync #(.STAGES(5)) u_dsp_reset (
    .clk(dsp_clk), .rst_in(hold[DOMAIN_DSP] | !ref_locked | records_hold), .rst_out(dsp_rst)
  );
  reset_sync u_solver_reset (
    .clk(solver_clk), .rst_in(hold[DOMAIN_SOLVER] | !ref_locked | dsp_rst), .rst_out(solver_rst)
  );
  reset_sync u_sys_reset (
    .clk(sys_clk), .rst_in(hold[DOMAIN_SYS] | !sys_locked), .rst_out(sys_rst)
  );
  reset_sync u_rx_reset (
    .clk(rx_clk), .rst_in(hold[DOMAIN_RECEIVE] | rx_absent), .rst_out(rx_rst)
  );

  // A capture reset is asserted without its clock and stays asserted until
  // the ADC clock returns and gives the synchronizer three edges.
  for (genvar adc = 0; adc < INPUTS; adc++) begin : g_cap_reset
    reset_sync u_reset (
      .clk(cap_clk[adc]), .rst_in(hold[DOMAIN_CAPTURE + adc]), .rst_out(cap_rst[adc])
    );
  end

  // ==========================================================================
  // Domain state in ctrl_clk
  // ==========================================================================
  // A domain counts as in reset while its command is held, while its own
  // reset is seen, and while its clock is absent, because a target without
  // a clock cannot answer either.
  logic [DOMAINS-1:0] domain_rst;
  logic [DOMAINS-1:0] rst_seen;

  assign domain_rst[DOMAIN_CAPTURE +: INPUTS] = cap_rst;
  assign domain_rst[DOMAIN_DSP]               = dsp_rst;
  assign domain_rst[DOMAIN_SOLVER]            = solver_rst;
  assign domain_rst[DOMAIN_SYS]               = sys_rst;
  assign domain_rst[DOMAIN_RECEIVE]           = rx_rst;
  assign domain_rst[DOMAIN_CONTROL]           = ctrl_rst;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_seen
    if (domain == DOMAIN_CONTROL) begin : g_own
      assign rst_seen[domain] = domain_rst[domain];
    end else begin : g_sync
      sync_bit #(.RESET_VALUE(1'b1)) u_sync (
        .clk(ctrl_clk), .rst(power_on_rst), .d(domain_rst[domain]), .q(rst_seen[domain])
      );
    end
  end

  assign in_reset = hold | rst_seen | ~clock_present;

endmodule
