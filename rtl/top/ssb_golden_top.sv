// ============================================================================
// ssb_golden_top.sv : golden image, host link and flash update only
// ============================================================================

module ssb_golden_top
    import ssb_pkg::*;
    import system_pkg::*;
#(
    parameter logic [15:0] VERSION_MAJOR = 16'd1,
    parameter logic [15:0] VERSION_MINOR = 16'd0,
    parameter int          POR_LOG2      = 20,
    parameter int          DELAY_CYCLES  = 50_000,
    parameter int          LAMP_HOLD_CYCLES = 5_000_000,
    parameter int          PHY_RESET_CYCLES = 500_000,
    parameter int          PHY_WAIT_CYCLES  = 2_500_000,
    parameter int          PHY_POLL_CYCLES  = 50_000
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

    // ========================================================================
    // Clocks
    // ========================================================================
    // PLL A is kept only for its lock, which tells the host that the
    // reference is good before it starts the primary image.
    logic dsp_clk;
    logic solver_clk;
    logic ref_locked;
    logic sys_clk;
    logic tx_clk_90;
    logic sys_locked;
    logic ctrl_clk;

    ssb_clocks clocks (
        .ref_10m    (ref_10m),
        .osc_50m    (osc_50m),
        .dsp_clk    (dsp_clk),
        .solver_clk (solver_clk),
        .ref_locked (ref_locked),
        .sys_clk    (sys_clk),
        .tx_clk_90  (tx_clk_90),
        .sys_locked (sys_locked),
        .ctrl_clk   (ctrl_clk)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    // The DSP, solver and capture domains do not exist here, so their clock
    // inputs are tied off and their resets left open.
    logic               power_on_rst;
    logic               ctrl_rst;
    logic               sys_rst;
    logic               rx_rst;
    logic               rx_clk;
    logic               window_end;
    logic [DOMAINS-1:0] reset_command;
    logic [DOMAINS-1:0] in_reset;
    logic [DOMAINS-1:0] clock_present;

    reset_control #(
        .POR_LOG2 (POR_LOG2)
    ) resets (
        .ctrl_clk        (ctrl_clk),
        .dsp_clk         (1'b0),
        .solver_clk      (1'b0),
        .sys_clk         (sys_clk),
        .rx_clk          (rx_clk),
        .cap_clk         ('0),
        .ref_locked      (1'b1),
        .sys_locked      (sys_locked),
        .records_hold    (1'b0),
        .command         (reset_command),
        .power_on_rst    (power_on_rst),
        .ctrl_rst        (ctrl_rst),
        .dsp_rst         (),
        .solver_rst      (),
        .sys_rst         (sys_rst),
        .rx_rst          (rx_rst),
        .cap_rst         (),
        .capture_request (),
        .window_end      (window_end),
        .in_reset        (in_reset),
        .clock_present   (clock_present)
    );

    // ========================================================================
    // Host link
    // ========================================================================
    logic [7:0] rx_data;
    logic [1:0] rx_ctl;
    logic [7:0] tx_data;
    logic [1:0] tx_ctl;

    rgmii_io rgmii_pins (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rx_clk       (rx_clk),
        .rx_data      (rx_data),
        .rx_ctl       (rx_ctl),
        .tx_clk       (sys_clk),
        .tx_clk_90    (tx_clk_90),
        .tx_data      (tx_data),
        .tx_ctl       (tx_ctl)
    );

    reg_request_t  reg_request  [net_pkg::REG_TARGETS];
    reg_response_t reg_response [net_pkg::REG_TARGETS];

    net_link link (
        .power_on_rst        (power_on_rst),
        .rx_clk              (rx_clk),
        .rx_rst              (rx_rst),
        .rx_data             (rx_data),
        .rx_ctl              (rx_ctl),
        .sys_clk             (sys_clk),
        .sys_rst             (sys_rst),
        .tx_data             (tx_data),
        .tx_ctl              (tx_ctl),
        .stream_valid        (1'b0),
        .stream_data         (8'd0),
        .stream_last         (1'b0),
        .stream_length       (16'd0),
        .stream_ready        (),
        .stream_done         (),
        .readout_packet_sent (1'b0),
        .readout_overrun     (1'b0),
        .readout_aborted     (1'b0),
        .readout_dropped     (1'b0),
        .ctrl_clk            (ctrl_clk),
        .ctrl_rst            (ctrl_rst),
        .reg_request         (reg_request),
        .reg_response        (reg_response)
    );

    // Blocks of the primary image answer with an error at once
    logic [net_pkg::REG_TARGETS-1:0] absent_ack;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst) absent_ack <= '0;
        else
            for (int target = 0; target < net_pkg::REG_TARGETS; target++)
                absent_ack[target] <= reg_request[target].req;

    // ========================================================================
    // System block and flash updater
    // ========================================================================
    logic ref_present;
    logic programn_low;
    logic flash_clk;
    logic flash_busy;
    logic primary_valid;

    clock_activity #(.DIVIDE_LOG2(1)) reference_activity (
        .clk           (ctrl_clk),
        .rst           (power_on_rst),
        .window_end    (window_end),
        .monitored_clk (ref_10m),
        .present       (ref_present)
    );

    system_registers #(
        .GOLDEN        (1'b1),
        .VERSION_MAJOR (VERSION_MAJOR),
        .VERSION_MINOR (VERSION_MINOR),
        .DELAY_CYCLES  (DELAY_CYCLES)
    ) system_block (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .power_on_rst     (power_on_rst),
        .reg_request      (reg_request[net_pkg::TARGET_SYSTEM]),
        .reg_response     (reg_response[net_pkg::TARGET_SYSTEM]),
        .bus_request      (1'b0),
        .ref_locked       (ref_locked),
        .sys_locked       (sys_locked),
        .ref_present      (ref_present),
        .capture_present  ('0),
        .capture_placed   ('0),
        .syn_lock         (syn_lock),
        .time_unverified  (1'b1),
        .in_reset         (in_reset),
        .clock_present    (clock_present),
        .reset_command    (reset_command),
        .flash_busy       (flash_busy),
        .primary_valid    (primary_valid),
        .programn_low     (programn_low),
        .image_confirmed  (),
        .watchdog_running ()
    );

    // The golden image checks the primary image at every start, so that a
    // REBOOT after a power-up is refused when an update was cut off.
    flash_updater #(
        .CHECK_AT_START (1'b1)
    ) flash_block (
        .clk           (ctrl_clk),
        .rst           (ctrl_rst),
        .reg_request   (reg_request[net_pkg::TARGET_FLASH]),
        .reg_response  (reg_response[net_pkg::TARGET_FLASH]),
        .busy          (flash_busy),
        .primary_valid (primary_valid),
        .flash_clk     (flash_clk),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n)
    );

    // ========================================================================
    // PHY management
    // ========================================================================
    logic mdio_out;
    logic mdio_oe;

    phy_management #(
        .RESET_CYCLES (PHY_RESET_CYCLES),
        .WAIT_CYCLES  (PHY_WAIT_CYCLES),
        .POLL_CYCLES  (PHY_POLL_CYCLES)
    ) phy_block (
        .clk          (ctrl_clk),
        .rst          (power_on_rst),
        .reg_request  (reg_request[net_pkg::TARGET_PHY]),
        .reg_response (reg_response[net_pkg::TARGET_PHY]),
        .phy_reset_n  (phy_reset_n),
        .mdc          (phy_mdc),
        .mdio_out     (mdio_out),
        .mdio_oe      (mdio_oe),
        .mdio_in      (phy_mdio)
    );

    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

    for (genvar target = 0; target < net_pkg::REG_TARGETS; target++) begin : g_absent
        if (target != net_pkg::TARGET_SYSTEM && target != net_pkg::TARGET_FLASH
            && target != net_pkg::TARGET_PHY) begin : g_error
            assign reg_response[target] = '{ack: absent_ack[target], err: 1'b1, rdata: 32'd0};
        end
    end

    USRMCLK flash_clock (
        .USRMCLKI  (flash_clk),
        .USRMCLKTS (1'b0)
    );

    // PROGRAMN is only pulled low or released, so the board pull-up holds it
    // high while the device reconfigures.
    assign programn_out = programn_low ? 1'b0 : 1'bz;

    // ========================================================================
    // Idle interfaces and lamps
    // ========================================================================
    assign syn_sclk = 1'b0;
    assign syn_mosi = 1'b0;
    assign syn_cs_n = 1'b1;

    logic ref_locked_ctrl;
    logic ref_lamp;

    sync_bit ref_lamp_sync (.clk(ctrl_clk), .rst(power_on_rst), .d(ref_locked), .q(ref_locked_ctrl));

    lamp_stretch #(.HOLD_CYCLES(LAMP_HOLD_CYCLES)) ref_lamp_hold (
        .clk  (ctrl_clk),
        .rst  (power_on_rst),
        .good (ref_locked_ctrl),
        .lamp (ref_lamp)
    );

    assign led = {1'b1, 1'b0, 1'b0, ref_lamp};

endmodule
