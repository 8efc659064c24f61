// ============================================================================
// tb_boot.sv : golden and production images switched on PROGRAMN
// ============================================================================

`timescale 1ns / 1ps

// Both images sit on one board and one flash. Only the image that the
// configuration model has loaded gets clocks and drives pins; the other is
// held with its clocks stopped. Loading an image restarts its power-on
// reset, but memories and registers that no reset reaches keep what they
// held, where a real load would initialize them from the bitstream.
module tb_boot;

  parameter int          LOG2_BINS        = 6;
  parameter int          N_MIN_FRAMES     = 4;
  parameter int          TICKS_PER_SECOND = 12_500;
  parameter int          POR_LOG2         = 10;
  parameter int          LOG2_PPS_WAIT    = 17;
  parameter logic [31:0] WATCHDOG_CYCLES  = 32'd15_000;
  parameter int          DELAY_CYCLES     = 5_000;
  parameter int          KEEPALIVE_UNIT   = 500;

  localparam logic [15:0] GOLDEN_MAJOR  = 16'd1;
  localparam logic [15:0] GOLDEN_MINOR  = 16'd0;
  localparam logic [15:0] PRIMARY_MAJOR = 16'd1;
  localparam logic [15:0] PRIMARY_MINOR = 16'd1;

  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP  = 32'hC0_A8_01_01;

  localparam int DESIGN_NONE    = 0;
  localparam int DESIGN_GOLDEN  = 1;
  localparam int DESIGN_PRIMARY = 2;

  // ==========================================================================
  // Board
  // ==========================================================================
  logic osc_50m = 1'b0;
  logic ref_10m = 1'b0;
  bit   ref_on  = 1'b1;

  initial begin
    #1.3;
    forever #10.0 osc_50m = ~osc_50m;
  end

  initial forever #50.0 ref_10m = ref_on ? ~ref_10m : 1'b0;

  // The transmit lines start low, so that the host sees no edge at time 0
  wire        rgmii_rxc;
  wire  [3:0] rgmii_rxd;
  wire        rgmii_rx_ctl;
  logic       rgmii_txc    = 1'b0;
  logic [3:0] rgmii_txd    = 4'h0;
  logic       rgmii_tx_ctl = 1'b0;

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

  logic flash_clock;
  logic flash_cs_n;
  logic flash_mosi;
  wire  flash_miso;

  spi_flash_model flash (
    .clock  (flash_clock),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (1'b1),
    .hold_n (1'b1)
  );

  // ==========================================================================
  // Clock gates of the two images
  // ==========================================================================
  // A stopped input leaves the PLL models running until their next CLKI
  // edge, so a stop ends with one late edge that unlocks them.
  int  running = DESIGN_NONE;
  bit  golden_on   = 1'b0;
  bit  primary_on  = 1'b0;
  bit  golden_kick  = 1'b0;
  bit  primary_kick = 1'b0;

  wire golden_osc  = golden_on  ? osc_50m : golden_kick;
  wire golden_ref  = golden_on  ? ref_10m : golden_kick;
  wire golden_rxc  = golden_on  ? rgmii_rxc : 1'b0;
  wire primary_osc = primary_on ? osc_50m : primary_kick;
  wire primary_ref = primary_on ? ref_10m : primary_kick;
  wire primary_rxc = primary_on ? rgmii_rxc : 1'b0;

  // ==========================================================================
  // Golden image
  // ==========================================================================
  wire        golden_txc;
  wire  [3:0] golden_txd;
  wire        golden_tx_ctl;
  wire        golden_mdc;
  wire        golden_mdio;
  wire        golden_phy_reset_n;
  wire        golden_cs_n;
  wire        golden_mosi;
  wire        golden_wp_n;
  wire        golden_hold_n;
  wire        golden_programn;
  wire  [3:0] golden_led;
  wire        golden_syn_sclk;
  wire        golden_syn_mosi;
  wire        golden_syn_cs_n;

  pullup (golden_mdio);
  pullup (golden_programn);

  ssb_golden_top #(
    .VERSION_MAJOR (GOLDEN_MAJOR),
    .VERSION_MINOR (GOLDEN_MINOR),
    .POR_LOG2      (POR_LOG2),
    .DELAY_CYCLES  (DELAY_CYCLES)
  ) golden (
    .adc_dco      (4'b0),
    .adc_data     (24'd0),
    .adc_mark     (4'b0),
    .ref_10m      (golden_ref),
    .pps_in       (1'b0),
    .syn_sclk     (golden_syn_sclk),
    .syn_mosi     (golden_syn_mosi),
    .syn_miso     (1'b1),
    .syn_cs_n     (golden_syn_cs_n),
    .syn_lock     (1'b1),
    .osc_50m      (golden_osc),
    .rgmii_txc    (golden_txc),
    .rgmii_txd    (golden_txd),
    .rgmii_tx_ctl (golden_tx_ctl),
    .rgmii_rxc    (golden_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .phy_mdc      (golden_mdc),
    .phy_mdio     (golden_mdio),
    .phy_reset_n  (golden_phy_reset_n),
    .flash_cs_n   (golden_cs_n),
    .flash_mosi   (golden_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (golden_wp_n),
    .flash_hold_n (golden_hold_n),
    .programn_out (golden_programn),
    .led          (golden_led)
  );

  // ==========================================================================
  // Production image
  // ==========================================================================
  wire        primary_txc;
  wire  [3:0] primary_txd;
  wire        primary_tx_ctl;
  wire        primary_mdc;
  wire        primary_mdio;
  wire        primary_phy_reset_n;
  wire        primary_cs_n;
  wire        primary_mosi;
  wire        primary_wp_n;
  wire        primary_hold_n;
  wire        primary_programn;
  wire  [3:0] primary_led;
  wire        primary_syn_sclk;
  wire        primary_syn_mosi;
  wire        primary_syn_cs_n;

  pullup (primary_mdio);
  pullup (primary_programn);

  // The ADCs are left without clocks, so the capture domains stay in reset.
  // The reference runs unless +reference_absent is given.
  ssb_top #(
    .LOG2_BINS        (LOG2_BINS),
    .N_MIN_FRAMES     (N_MIN_FRAMES),
    .TICKS_PER_SECOND (TICKS_PER_SECOND),
    .POR_LOG2         (POR_LOG2),
    .LOG2_PPS_WAIT    (LOG2_PPS_WAIT),
    .VERSION_MAJOR    (PRIMARY_MAJOR),
    .VERSION_MINOR    (PRIMARY_MINOR),
    .WATCHDOG_CYCLES  (WATCHDOG_CYCLES),
    .DELAY_CYCLES     (DELAY_CYCLES),
    .KEEPALIVE_UNIT   (KEEPALIVE_UNIT)
  ) primary (
    .adc_dco      (4'b0),
    .adc_data     (24'd0),
    .adc_mark     (4'b0),
    .ref_10m      (primary_ref),
    .pps_in       (1'b0),
    .syn_sclk     (primary_syn_sclk),
    .syn_mosi     (primary_syn_mosi),
    .syn_miso     (1'b1),
    .syn_cs_n     (primary_syn_cs_n),
    .syn_lock     (1'b1),
    .osc_50m      (primary_osc),
    .rgmii_txc    (primary_txc),
    .rgmii_txd    (primary_txd),
    .rgmii_tx_ctl (primary_tx_ctl),
    .rgmii_rxc    (primary_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .phy_mdc      (primary_mdc),
    .phy_mdio     (primary_mdio),
    .phy_reset_n  (primary_phy_reset_n),
    .flash_cs_n   (primary_cs_n),
    .flash_mosi   (primary_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (primary_wp_n),
    .flash_hold_n (primary_hold_n),
    .programn_out (primary_programn),
    .led          (primary_led)
  );

  // ==========================================================================
  // Pins of the loaded image
  // ==========================================================================
  // An unconfigured device leaves every user pin floating: the transmit
  // lines stay idle, the flash is deselected by its pull-up and PROGRAMN is
  // held high by the board.
  logic       programn;
  logic [3:0] led;

  always_comb begin
    rgmii_txc    = 1'b0;
    rgmii_txd    = 4'h0;
    rgmii_tx_ctl = 1'b0;
    flash_clock  = 1'b0;
    flash_cs_n   = 1'b1;
    flash_mosi   = 1'b0;
    programn     = 1'b1;
    led          = 4'h0;
    if (running == DESIGN_GOLDEN) begin
      rgmii_txc    = golden_txc;
      rgmii_txd    = golden_txd;
      rgmii_tx_ctl = golden_tx_ctl;
      flash_clock  = golden.flash_clock.CCLK;
      flash_cs_n   = golden_cs_n;
      flash_mosi   = golden_mosi;
      programn     = golden_programn;
      led          = golden_led;
    end else if (running == DESIGN_PRIMARY) begin
      rgmii_txc    = primary_txc;
      rgmii_txd    = primary_txd;
      rgmii_tx_ctl = primary_tx_ctl;
      flash_clock  = primary.u_flash_clock.CCLK;
      flash_cs_n   = primary_cs_n;
      flash_mosi   = primary_mosi;
      programn     = primary_programn;
      led          = primary_led;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  scenario;
  string  images_dir;
  longint timeout_us;

  // +stop_at_error ends the run at the first failed check, for the planted fault
  bit stop_at_error = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      host.fail(message);
      if (stop_at_error) finish();
    end
  endtask

  task automatic event_line(input string message);
    $display("%10.3f us: %s", $realtime / 1000.0, message);
    host.note(message);
  endtask

  task automatic finish();
    event_line($sformatf("end errors=%0d", host.errors));
    report_configurations();
    $display("tb_boot: scenario %s finished at %0.1f us, %0d errors", scenario, $realtime / 1000.0,
             host.errors);
    if (host.capture != 0) $fclose(host.capture);
    if (host.errors != 0) $fatal(1, "tb_boot: scenario %s failed", scenario);
    $finish;
  endtask

  initial begin : time_limit
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
    #(timeout_us * 1000.0);
    host.fail($sformatf("time-out after %0d us", timeout_us));
    finish();
  end

  `include "configuration.svh"
  `include "boot_scenarios.svh"
`ifdef TB_BRIDGE
  `include "vdev_boot.svh"
`endif

  initial begin : main
    string capture_path;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "power_up";
    if (!$value$plusargs("images=%s", images_dir)) $fatal(1, "tb_boot: +images=DIR is required");
    if ($value$plusargs("capture=%s", capture_path)) host.open_capture(capture_path);
    ref_on        = !$test$plusargs("reference_absent");
    stop_at_error = $test$plusargs("stop_at_error");
    load_images();
    event_line($sformatf("config scenario=%s watchdog_cycles=%0d delay_cycles=%0d keepalive_unit=%0d por_log2=%0d fallback_jump=%0d plant_crc_ignored=%0d reference=%0d",
                         scenario, WATCHDOG_CYCLES, DELAY_CYCLES, KEEPALIVE_UNIT, POR_LOG2, fallback_jump,
                         plant_crc_ignored, ref_on));
    start_scenario(scenario);
    #1.0;
    if (!known_scenario(scenario)) begin
      host.fail($sformatf("unknown scenario %s", scenario));
      finish();
    end
  end

endmodule
