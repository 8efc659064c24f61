// ============================================================================
// ssb_top_shell.sv : synthesized netlist under the production top's name
// ============================================================================

`timescale 1ns / 1ps

// The netlist has its parameters built in. The shell takes the ones tb_top
// sets and stops if they differ from those the netlist was synthesized with.
module ssb_top #(
  parameter int LOG2_BINS        = `NETLIST_LOG2_BINS,
  parameter int N_MIN_FRAMES     = `NETLIST_N_MIN_FRAMES,
  parameter int TICKS_PER_SECOND = `NETLIST_TICKS_PER_SECOND,
  parameter int POR_LOG2         = `NETLIST_POR_LOG2,
  parameter int LOG2_PPS_WAIT    = `NETLIST_LOG2_PPS_WAIT,
  parameter int LAMP_HOLD_CYCLES = `NETLIST_LAMP_HOLD_CYCLES,
  parameter int PHY_RESET_CYCLES = `NETLIST_PHY_RESET_CYCLES,
  parameter int PHY_WAIT_CYCLES  = `NETLIST_PHY_WAIT_CYCLES,
  parameter int PHY_POLL_CYCLES  = `NETLIST_PHY_POLL_CYCLES
) (
  input  logic [3:0]  adc_dco,
  input  logic [23:0] adc_data,
  input  logic [3:0]  adc_mark,
  input  logic        ref_10m,
  input  logic        pps_in,
  output logic        syn_sclk,
  output logic        syn_mosi,
  input  logic        syn_miso,
  output logic        syn_cs_n,
  input  logic        syn_lock,
  input  logic        osc_50m,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output wire         programn_out,
  output logic [3:0]  led
);

  initial
    if (LOG2_BINS != `NETLIST_LOG2_BINS || N_MIN_FRAMES != `NETLIST_N_MIN_FRAMES ||
        TICKS_PER_SECOND != `NETLIST_TICKS_PER_SECOND || POR_LOG2 != `NETLIST_POR_LOG2 ||
        LOG2_PPS_WAIT != `NETLIST_LOG2_PPS_WAIT || LAMP_HOLD_CYCLES != `NETLIST_LAMP_HOLD_CYCLES ||
        PHY_RESET_CYCLES != `NETLIST_PHY_RESET_CYCLES || PHY_WAIT_CYCLES != `NETLIST_PHY_WAIT_CYCLES ||
        PHY_POLL_CYCLES != `NETLIST_PHY_POLL_CYCLES)
      $fatal(1, "ssb_top_shell: tb_top parameters differ from those of the synthesized netlist");

  ssb_top_netlist u_netlist (.*);

endmodule
