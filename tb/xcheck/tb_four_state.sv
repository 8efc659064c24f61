// ============================================================================
// tb_four_state.sv : no unknown control output of ssb_top after reset
// ============================================================================

`timescale 1ns / 1ps

// Runs in Icarus on the Verilog that Yosys writes from the elaborated design.
// A register without a reset or power-up value stays x there, so an output
// still x or z after the resets points at one. Clocks run, the ADCs deliver
// data and a marker, the PPS comes each 100 us, and the host sends one ARP
// request so that the transmit path runs.
module tb_four_state;

  reg  [3:0]  adc_dco   = 4'h0;
  reg  [23:0] adc_data  = 24'h5A5A5A;
  reg  [3:0]  adc_mark  = 4'h0;
  reg         ref_10m   = 1'b0;
  reg         pps_in    = 1'b0;
  reg         osc_50m   = 1'b0;
  reg         rgmii_rxc = 1'b0;
  reg  [3:0]  rgmii_rxd = 4'h0;
  reg         rgmii_rx_ctl = 1'b0;
  wire        syn_sclk, syn_mosi, syn_cs_n;
  wire        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio, phy_reset_n;
  wire [3:0]  rgmii_txd;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_out;
  wire [3:0]  led;

  // No pull-ups: a pulled net would hide an x driven by the device
  ssb_top dut (
    .adc_dco (adc_dco), .adc_data (adc_data), .adc_mark (adc_mark),
    .ref_10m (ref_10m), .pps_in (pps_in),
    .syn_sclk (syn_sclk), .syn_mosi (syn_mosi), .syn_miso (1'b1), .syn_cs_n (syn_cs_n), .syn_lock (1'b1),
    .osc_50m (osc_50m),
    .rgmii_txc (rgmii_txc), .rgmii_txd (rgmii_txd), .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc (rgmii_rxc), .rgmii_rxd (rgmii_rxd), .rgmii_rx_ctl (rgmii_rx_ctl),
    .phy_mdc (phy_mdc), .phy_mdio (phy_mdio), .phy_reset_n (phy_reset_n),
    .flash_cs_n (flash_cs_n), .flash_mosi (flash_mosi), .flash_miso (1'b1), .flash_wp_n (flash_wp_n),
    .flash_hold_n (flash_hold_n), .programn_out (programn_out), .led (led)
  );

  // ==========================================================================
  // Board
  // ==========================================================================
  always #50.0 ref_10m = ~ref_10m;
  initial begin
    #1.3;
    forever #10.0 osc_50m = ~osc_50m;
  end
  always #2.0 adc_dco = ~adc_dco;
  always @(adc_dco[0]) adc_data <= {adc_data[22:0], adc_data[23] ^ adc_data[17] ^ adc_dco[0]};
  initial begin
    #1.0;
    forever begin
      #100.0 adc_mark = 4'hF;
      #100.0 adc_mark = 4'h0;
    end
  end
  initial begin
    #30003.0;
    forever begin
      pps_in = 1'b1;
      #1000.0 pps_in = 1'b0;
      #99000.0;
    end
  end

  // RGMII receive, data a quarter period ahead of each edge
  reg [9:0] line_queue [0:255];
  integer   line_count = 0;
  integer   line_next  = 0;

  initial begin : phy_receive
    reg [9:0] entry;
    #3.0;
    forever begin
      entry = line_next < line_count ? line_queue[line_next] : 10'h000;
      if (line_next < line_count) line_next = line_next + 1;
      rgmii_rxd    = entry[3:0];
      rgmii_rx_ctl = entry[9];
      #2.0 rgmii_rxc = 1'b1;
      #2.0;
      rgmii_rxd    = entry[7:4];
      rgmii_rx_ctl = entry[9] ^ entry[8];
      #2.0 rgmii_rxc = 1'b0;
      #2.0;
    end
  end

  function [31:0] crc_step(input [31:0] crc, input [7:0] value);
    integer index;
    begin
      crc_step = crc;
      for (index = 0; index < 8; index = index + 1)
        crc_step = (crc_step[0] ^ value[index]) ? ((crc_step >> 1) ^ 32'hEDB88320) : (crc_step >> 1);
    end
  endfunction

  // ARP request from 02:00:00:00:00:01 (192.168.1.1) for the device's address
  task send_arp_request;
    reg [7:0]  frame [0:59];
    reg [31:0] crc;
    integer    index;
    begin
      for (index = 0; index < 60; index = index + 1) frame[index] = 8'h00;
      for (index = 0; index < 6; index = index + 1) frame[index] = 8'hFF;
      {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = 48'h02_00_00_00_00_01;
      {frame[12], frame[13], frame[14], frame[15], frame[16], frame[17]} = 48'h0806_0001_0800;
      {frame[18], frame[19], frame[20], frame[21]} = 32'h0604_0001;
      {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} = 48'h02_00_00_00_00_01;
      {frame[28], frame[29], frame[30], frame[31]} = 32'hC0_A8_01_01;
      {frame[38], frame[39], frame[40], frame[41]} = 32'hC0_A8_01_0A;
      line_count = 0;
      line_next  = 0;
      for (index = 0; index < 7; index = index + 1) line_queue[index] = {2'b10, 8'h55};
      line_queue[7] = {2'b10, 8'hD5};
      crc = 32'hFFFFFFFF;
      for (index = 0; index < 60; index = index + 1) begin
        line_queue[8 + index] = {2'b10, frame[index]};
        crc = crc_step(crc, frame[index]);
      end
      crc = ~crc;
      for (index = 0; index < 4; index = index + 1) line_queue[68 + index] = {2'b10, crc[8 * index +: 8]};
      line_count = 72;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  real    check_from_ns;
  real    check_to_ns;
  integer failures    = 0;
  integer samples     = 0;
  integer tx_samples  = 0;
  integer syn_samples = 0;
  integer flash_samples = 0;

  // Flash clock: the USRMCLK primitive drives the configuration clock pin
  wire flash_cclk = dut.u_flash_clock.CCLK;

  task expect_known(input [8 * 16:1] name, input value, input high_z_allowed);
    if (value === 1'bx || (value === 1'bz && !high_z_allowed)) begin
      if (failures < 40) $display("tb_four_state: FAIL %0s is unknown (%b) at %0.1f ns", name, value, $realtime);
      failures = failures + 1;
    end
  endtask

  task expect_bit(input [8 * 16:1] name, input integer index, input value);
    if (value === 1'bx || value === 1'bz) begin
      if (failures < 40)
        $display("tb_four_state: FAIL %0s[%0d] is unknown (%b) at %0.1f ns", name, index, value, $realtime);
      failures = failures + 1;
    end
  endtask

  task check_outputs;
    integer index;
    begin
      samples = samples + 1;
      // control outputs
      expect_known("syn_sclk", syn_sclk, 1'b0);
      expect_known("syn_cs_n", syn_cs_n, 1'b0);
      expect_known("rgmii_txc", rgmii_txc, 1'b0);
      expect_known("rgmii_tx_ctl", rgmii_tx_ctl, 1'b0);
      expect_known("phy_mdc", phy_mdc, 1'b0);
      expect_known("phy_reset_n", phy_reset_n, 1'b0);
      expect_known("phy_mdio", phy_mdio, 1'b1);
      expect_known("flash_cs_n", flash_cs_n, 1'b0);
      expect_known("flash_cclk", flash_cclk, 1'b0);
      expect_known("flash_wp_n", flash_wp_n, 1'b0);
      expect_known("flash_hold_n", flash_hold_n, 1'b0);
      expect_known("programn_out", programn_out, 1'b1);
      for (index = 0; index < 4; index = index + 1) expect_bit("led", index, led[index]);

      // data outputs, only while their valid is asserted
      if (rgmii_tx_ctl === 1'b1) begin
        tx_samples = tx_samples + 1;
        for (index = 0; index < 4; index = index + 1) expect_bit("rgmii_txd", index, rgmii_txd[index]);
      end
      if (syn_cs_n === 1'b0) begin
        syn_samples = syn_samples + 1;
        expect_known("syn_mosi", syn_mosi, 1'b0);
      end
      if (flash_cs_n === 1'b0) begin
        flash_samples = flash_samples + 1;
        expect_known("flash_mosi", flash_mosi, 1'b0);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("from_us=%f", check_from_ns)) check_from_ns = 40.0;
    if (!$value$plusargs("to_us=%f", check_to_ns)) check_to_ns = 240.0;
    check_from_ns = check_from_ns * 1000.0;
    check_to_ns   = check_to_ns * 1000.0;

    // the power-on reset and the PHY reset pulse after it must end first,
    // seen at phy_reset_n
    while (phy_reset_n !== 1'b1 && $realtime < check_from_ns) #10.0;
    if (phy_reset_n === 1'b1) begin
      $display("tb_four_state: note phy_reset_n rose at %0.1f ns", $realtime);
      #(check_from_ns - $realtime);
    end else begin
      $display("tb_four_state: FAIL phy_reset_n is %b when the check window opens: the power-on reset is unknown or still on",
               phy_reset_n);
      failures = failures + 1;
    end
    send_arp_request;

    // every 1.1 ns, so that every phase of every clock is sampled
    while ($realtime < check_to_ns) begin
      #1.1;
      check_outputs;
    end

    $display("tb_four_state: note %0d samples, rgmii_txd checked in %0d (transmit enabled), syn_mosi in %0d, flash_mosi in %0d",
             samples, tx_samples, syn_samples, flash_samples);
    if (tx_samples == 0) begin
      $display("tb_four_state: FAIL no transmit frame in the window, so rgmii_txd was never checked");
      failures = failures + 1;
    end
    if (failures != 0) begin
      $fatal(1, "tb_four_state: FAIL %0d unknown output samples", failures);
    end
    $display("tb_four_state: PASS every control output known from %0.0f us to %0.0f us after power-up (%0d samples), data outputs known while valid",
             check_from_ns / 1000.0, check_to_ns / 1000.0, samples);
    $finish;
  end

endmodule
