// ============================================================================
// tb_top.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

// Paths into the device for what has no pin: the flash clock leaves through
// USRMCLK, and the sys reset is applied a fixed time after its write.
`ifdef TB_GOLDEN
`define FLASH_CCLK dut.flash_clock.CCLK
`elsif TB_NETLIST
// A synthesized netlist has no such names, and its flash clock is left idle
`define FLASH_CCLK 1'b0
`else
`define FLASH_CCLK dut.u_flash_clock.CCLK
`define ADC_IO(index) dut.g_adc[index].u_io
`endif
`ifndef SYS_RESET_DELAY_NS
`define SYS_RESET_DELAY_NS 1_000_000.0
`endif

module tb_top;

  parameter int LOG2_BINS        = 6;
  parameter int N_MIN_FRAMES     = 4;
  parameter int TICKS_PER_SECOND = 12_500;
  parameter int POR_LOG2         = 10;
  parameter int LOG2_PPS_WAIT    = 17;
  parameter int SEGMENT_LIMIT    = 1 << 20;
  parameter int LAMP_HOLD_CYCLES = 16;
  parameter int PHY_RESET_CYCLES = 256;
  parameter int PHY_WAIT_CYCLES  = 512;
  parameter int PHY_POLL_CYCLES  = 8192;

  localparam int BINS       = 1 << LOG2_BINS;
  localparam int FRAME_NS   = 8 * BINS;
  localparam real SECOND_NS = 8.0 * TICKS_PER_SECOND;

  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP  = 32'hC0_A8_01_01;

  // ==========================================================================
  // Board
  // ==========================================================================
  logic [3:0]  adc_dco;
  logic [23:0] adc_data;
  logic [3:0]  adc_mark;
  logic        ref_10m = 1'b0;
  logic        pps_in  = 1'b0;
  logic        osc_50m = 1'b0;
  wire         syn_sclk;
  wire         syn_mosi;
  wire         syn_cs_n;
  logic        syn_miso = 1'b1;
  wire         syn_lock;
  wire         rgmii_rxc;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_rx_ctl;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         flash_hold_n;
  wire         programn_out;
  wire  [3:0]  led;

  pullup (phy_mdio);
  pullup (programn_out);

  for (genvar adc = 0; adc < 4; adc++) begin : g_adc
    adc_driver #(.INDEX(adc), .SEGMENT_LIMIT(SEGMENT_LIMIT)) driver (
      .dco  (adc_dco[adc]),
      .data (adc_data[6 * adc +: 6]),
      .mark (adc_mark[adc])
    );
  end

`ifdef TB_BRIDGE
  // Virtual device: the bridge takes the pins and the host model idles
  rgmii_host host (
    .rgmii_rxc    (),
    .rgmii_rxd    (),
    .rgmii_rx_ctl (),
    .rgmii_txc    (1'b0),
    .rgmii_txd    (4'h0),
    .rgmii_tx_ctl (1'b0)
  );

  rgmii_bridge bridge (
`else
  rgmii_host #(
    .HOST_MAC (HOST_MAC),
    .HOST_IP  (HOST_IP)
  ) host (
`endif
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  spi_flash_model flash (
    .clock  (`FLASH_CCLK),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  synthesizer_model synthesizer (
    .sclk (syn_sclk),
    .mosi (syn_mosi),
    .cs_n (syn_cs_n),
    .lock (syn_lock)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
`ifdef TB_GOLDEN
  ssb_golden_top dut (.*);

  // The golden image has no shorter power-on reset for simulation
  initial #5.0 dut.resets.por_count = 21'h0F_FF00;
`else
  ssb_top #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND),
    .POR_LOG2         (POR_LOG2),
    .LOG2_PPS_WAIT    (LOG2_PPS_WAIT),
    .LAMP_HOLD_CYCLES (LAMP_HOLD_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES),
    .PHY_POLL_CYCLES  (PHY_POLL_CYCLES)
  ) dut (.*);
`endif

  // ==========================================================================
  // Reference, PPS and oscillator
  // ==========================================================================
  // Reference rising edges fall on multiples of 100 ns, which is also the time
  // base of the ADC drivers and the marker.
  bit     ref_on  = 1'b1;
  real    osc_ppm = 0.0;
  bit     osc_stop = 1'b0;
  bit     pps_on  = 1'b1;
  longint pps_skip [$];
  longint pps_index = 0;
  longint pps_last  = 0;
  real    pps_offset_ns = 3.0;

  initial forever begin
    #50.0 ref_10m = ref_on ? ~ref_10m : 1'b0;
  end

  initial begin
    #1.3;
    forever #(10.0 * (1.0 + osc_ppm * 1.0e-6)) osc_50m = osc_stop ? 1'b0 : ~osc_50m;
  end

  // PPS at k seconds plus a few ns, one microsecond wide
  initial forever begin : pps
    real edge_ns;
    bit  skipped;
    pps_index++;
    edge_ns = pps_index * SECOND_NS + pps_offset_ns;
    #(edge_ns - $realtime);
    skipped = !pps_on;
    foreach (pps_skip[index]) if (pps_skip[index] == pps_index) skipped = 1'b1;
    pps_last = pps_index;
    if (!skipped) begin
      pps_in = 1'b1;
      if (host.capture != 0) $fdisplay(host.capture, "P %0d %0.3f", pps_index, $realtime);
      #1000.0 pps_in = 1'b0;
    end else if (host.capture != 0) $fdisplay(host.capture, "P %0d %0.3f missing", pps_index, $realtime);
  end

  task automatic extra_pps(input real at_ns);
    #(at_ns - $realtime);
    pps_in = 1'b1;
    if (host.capture != 0) $fdisplay(host.capture, "P -1 %0.3f extra", $realtime);
    #1000.0 pps_in = 1'b0;
  endtask

  // ==========================================================================
  // Scenario control
  // ==========================================================================
  string  scenario;
  string  stimulus_dir;
  int     stimulus_length;
  longint timeout_us;
  int     failures = 0;
  string  cal_folder = "";
  bit     cal_mode   = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      host.fail(message);
    end
  endtask

  task automatic event_line(input string message);
    host.note(message);
  endtask

  task automatic finish();
    event_line($sformatf("end errors=%0d", host.errors));
    $display("tb_top: scenario %s finished at %0.1f us, %0d errors", scenario, $realtime / 1000.0,
             host.errors);
    if (host.capture != 0) $fclose(host.capture);
    if (host.errors != 0) $fatal(1, "tb_top: scenario %s failed", scenario);
    $finish;
  endtask

  initial begin : watchdog
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 5000;
    #(timeout_us * 1000.0);
    host.fail($sformatf("time-out after %0d us", timeout_us));
    finish();
  end

  `include "scenarios.svh"
`ifdef TB_BRIDGE
  `include "vdev_serve.svh"
`endif
`ifndef TB_NETLIST
  `include "probes.svh"
  `include "probes_counts.svh"
`else
  // A netlist has no frame probe, so its count fields are checked without one
  initial begin
    wait (host.capture != 0);
    event_line("count_probe none");
  end
`endif

`ifndef TB_GOLDEN
`ifndef TB_NETLIST
  // --------------------------------------------------------------------------
  // Reset release to first access, measured inside for the record only
  // --------------------------------------------------------------------------
  real released [6];
  bit  waiting  [6];

  task automatic released_at(input int domain);
    released[domain] = $realtime;
    waiting[domain]  = 1'b1;
  endtask

  task automatic accessed(input int domain, input string name);
    if (waiting[domain]) begin
      waiting[domain] = 1'b0;
      event_line($sformatf("first_access %s %0.0f ns after its reset ended", name, $realtime - released[domain]));
    end
  endtask

  always @(negedge dut.dsp_rst)    released_at(0);
  always @(negedge dut.solver_rst) released_at(1);
  always @(negedge dut.sys_rst)    released_at(2);
  always @(negedge dut.rx_rst)     released_at(3);
  always @(negedge dut.cap_rst[0]) released_at(4);
  always @(negedge dut.ctrl_rst)   released_at(5);
  always @(posedge dut.sequencer_request.req) accessed(0, "dsp (timing block request)");
  always @(posedge dut.reg_request[3].req)    accessed(1, "solver (coefficient block request)");
  always @(posedge dut.sys_clk) if (dut.u_net.rx_valid) accessed(2, "sys (received frame)");
  always @(posedge dut.rgmii_rxc) if (dut.rx_ctl[0]) accessed(3, "receive (frame)");
  always @(posedge dut.reg_request[2].req)    accessed(4, "capture 0 (ADC block request)");
  always @(posedge dut.reg_request[0].req)    accessed(5, "control (system block request)");
`endif
`endif

  initial begin : main
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) $fatal(1, "tb_top: +stimulus=DIR is required");
    if (!$value$plusargs("samples=%d", stimulus_length)) stimulus_length = 1 << 18;
    begin
      string capture_path;
      if (!$value$plusargs("capture=%s", capture_path)) $fatal(1, "tb_top: +capture=FILE is required");
      host.open_capture(capture_path);
      synthesizer.capture = host.capture;
    end
    for (int adc = 0; adc < 4; adc++) load_adc(adc);
`ifndef TB_GOLDEN
    if ($value$plusargs("cal_plan=%s", cal_folder)) load_cal_plan(cal_folder);
`endif
    event_line($sformatf("config scenario=%s log2_bins=%0d tps=%0d n_min=%0d marker_ps=%0.0f%s", scenario,
                         LOG2_BINS, TICKS_PER_SECOND, N_MIN_FRAMES, g_adc[0].driver.marker_ps,
                         cal_mode ? {" cal=", cal_folder} : ""));
    start_scenario(scenario);
    #1.0;
    if (!known_scenario(scenario)) begin
      host.fail($sformatf("unknown scenario %s", scenario));
      finish();
    end
  end

endmodule
