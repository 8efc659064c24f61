// ============================================================================
// rgmii_bridge.sv : RGMII pins of a virtual device on UDP sockets
// ============================================================================

`timescale 1ns / 1ps

// Plays the PHY for udp_bridge.c, which holds the sockets and builds and
// parses the frames. Receive data leads each rgmii_rxc edge by a quarter
// period, as from a PHY with internal receive delay.
module rgmii_bridge (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  import "DPI-C" function int  bridge_open(input int port, input int control_port, input string log_path);
  import "DPI-C" function int  bridge_line(input real time_ns);
  import "DPI-C" function void bridge_take(input int value);
  import "DPI-C" function void bridge_take_end(input int error, input real time_ns);

  bit quit = 1'b0;

  // --------------------------------------------------------------------------
  // Sockets
  // --------------------------------------------------------------------------
  initial begin : open
    int    port;
    int    control_port;
    string log_path;
    if (!$value$plusargs("bridge_port=%d", port)) $fatal(1, "rgmii_bridge: +bridge_port=N is required");
    if (!$value$plusargs("bridge_control=%d", control_port)) control_port = port + 1;
    if (!$value$plusargs("bridge_log=%s", log_path)) log_path = "";
    if (bridge_open(port, control_port, log_path) != 0) $fatal(1, "rgmii_bridge: sockets not opened");
    $display("rgmii_bridge: device on 127.0.0.1 port %0d, control port %0d", port, control_port);
  end

  // --------------------------------------------------------------------------
  // Receive pins
  // --------------------------------------------------------------------------
  initial begin : receive
    int entry;
    rgmii_rxc    = 1'b0;
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
    #3.0;
    forever begin
      entry = bridge_line($realtime);
      if (entry[9]) quit = 1'b1;
      rgmii_rxd    = entry[3:0];
      rgmii_rx_ctl = entry[8];
      #2.0 rgmii_rxc = 1'b1;
      #2.0 rgmii_rxd = entry[7:4];
      #2.0 rgmii_rxc = 1'b0;
      #2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Transmit pins
  // --------------------------------------------------------------------------
  // TX_CTL carries the enable at the rising edge and enable XOR error at the
  // falling edge
  logic [3:0] low_nibble;
  logic       enable = 1'b0;
  bit         in_frame = 1'b0;
  bit         error;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    enable     <= rgmii_tx_ctl;
    if (!rgmii_tx_ctl && in_frame) begin
      in_frame <= 1'b0;
      bridge_take_end(int'(error), $realtime);
    end
  end

  always @(negedge rgmii_txc)
    if (enable) begin
      if (!in_frame) begin
        error = 1'b0;
        in_frame <= 1'b1;
      end
      bridge_take(int'({rgmii_txd, low_nibble}));
      if (rgmii_tx_ctl ^ enable) error = 1'b1;
    end

endmodule
