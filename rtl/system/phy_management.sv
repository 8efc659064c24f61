// ============================================================================
// phy_management.sv : PHY management block, start-up, poll and reset
// ============================================================================

// Every register here is cleared at power-up only, so neither a control
// reset nor any other domain reset cuts a frame, a request or a PHY reset
// pulse short.
module phy_management
  import ssb_pkg::*;
  import system_pkg::*;
#(
  parameter int RESET_CYCLES = 500_000,
  parameter int WAIT_CYCLES  = 2_500_000,
  parameter int POLL_CYCLES  = 50_000
) (
  input  logic          clk,
  input  logic          rst,

  input  reg_request_t  reg_request,
  output reg_response_t reg_response,

  output logic          phy_reset_n,
  output logic          mdc,
  output logic          mdio_out,
  output logic          mdio_oe,
  input  logic          mdio_in
);

  initial begin
    if (RESET_CYCLES < 1 || WAIT_CYCLES < 1 || POLL_CYCLES < 1)
      $fatal(1, "phy_management: every time must be at least one cycle");
  end

  // ==========================================================================
  // Frame engine
  // ==========================================================================
  typedef enum logic [1:0] {
    OWNER_HOST,
    OWNER_STARTUP,
    OWNER_POLL
  } owner_t;

  logic        start;
  logic        start_write;
  logic [4:0]  start_phy;
  logic [4:0]  start_register;
  logic [15:0] start_data;
  owner_t      start_owner;
  logic        running;
  logic        done;
  logic        answered;
  logic [15:0] frame_data;

  mdio_master u_mdio (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .write       (start_write),
    .phy_address (start_phy),
    .register    (start_register),
    .wdata       (start_data),
    .running     (running),
    .done        (done),
    .answered    (answered),
    .rdata       (frame_data),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in)
  );

  // ==========================================================================
  // Register decode
  // ==========================================================================
  logic [5:0]  offset;
  logic [31:0] wdata;
  logic        access;
  logic        write;
  logic        busy;
  logic        in_pulse;
  logic        command_accept;
  logic        reset_accept;

  assign offset = reg_request.addr[7:2];
  assign wdata  = reg_request.wdata;
  assign write  = reg_request.we;
  assign access = reg_request.req && reg_request.addr[1:0] == 2'b00;

  assign command_accept = access && write && offset == MDIO_COMMAND && !busy;
  assign reset_accept   = access && write && offset == PHY_RESET && wdata == PHY_RESET_KEY && !in_pulse;

  // ==========================================================================
  // PHY reset pulse and wait
  // ==========================================================================
  // Power-up starts in the pulse, so phy_reset_n is low from configuration
  // until RESET_CYCLES after the power-on reset.
  localparam int LONGEST = RESET_CYCLES > WAIT_CYCLES ? RESET_CYCLES : WAIT_CYCLES;
  localparam int COUNT_W = $clog2(LONGEST + 1);

  logic               in_wait;
  logic [COUNT_W-1:0] reset_count;
  logic [15:0]        phy_resets;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_pulse    <= 1'b1;
      in_wait     <= 1'b0;
      reset_count <= COUNT_W'(RESET_CYCLES - 1);
      phy_reset_n <= 1'b0;
      phy_resets  <= '0;
    end else if (reset_accept) begin
      in_pulse    <= 1'b1;
      in_wait     <= 1'b0;
      reset_count <= COUNT_W'(RESET_CYCLES - 1);
      phy_reset_n <= 1'b0;
      if (phy_resets != '1) phy_resets <= phy_resets + 1'b1;
    end else if (in_pulse || in_wait) begin
      if (reset_count != 0) begin
        reset_count <= reset_count - 1'b1;
      end else if (in_pulse) begin
        in_pulse    <= 1'b0;
        in_wait     <= 1'b1;
        reset_count <= COUNT_W'(WAIT_CYCLES - 1);
        phy_reset_n <= 1'b1;
      end else begin
        in_wait <= 1'b0;
      end
    end

  // ==========================================================================
  // Start-up writes, poll and arbitration
  // ==========================================================================
  // A waiting host request goes first whenever the engine is free. The
  // steps count frames started, and a PHY reset sets them back and marks the
  // block's frame on the wire, whose result is then dropped.
  localparam int POLL_W = $clog2(POLL_CYCLES + 1);

  logic              host_pending;
  logic              host_write;
  logic [4:0]        host_phy;
  logic [4:0]        host_register;
  logic [15:0]       host_data;
  logic [4:0]        phy_address;
  logic [1:0]        startup_step;
  logic              startup_done;
  logic              startup_due;
  logic [1:0]        poll_step;
  logic              poll_due;
  logic              poll_wanted;
  logic [POLL_W-1:0] poll_timer;
  owner_t            frame_owner;
  logic [4:0]        frame_register;
  logic              frame_dropped;

  assign startup_due = !in_pulse && !in_wait && startup_step != 2'd3;
  assign poll_wanted = startup_done && (poll_due || poll_step != 2'd0);

  always_comb begin
    start          = !running && (host_pending || startup_due || poll_wanted);
    start_owner    = host_pending ? OWNER_HOST : startup_due ? OWNER_STARTUP : OWNER_POLL;
    start_write    = 1'b0;
    start_phy      = phy_address;
    start_register = MII_STATUS;
    start_data     = '0;

    unique case (start_owner)
      OWNER_HOST: begin
        start_write    = host_write;
        start_phy      = host_phy;
        start_register = host_register;
        start_data     = host_data;
      end

      OWNER_STARTUP: begin
        start_write = 1'b1;
        unique case (startup_step)
          2'd0:    {start_register, start_data} = {MII_ADVERTISE, STARTUP_ADVERTISE};
          2'd1:    {start_register, start_data} = {MII_GIGABIT_CONTROL, STARTUP_GIGABIT};
          default: {start_register, start_data} = {MII_CONTROL, STARTUP_CONTROL};
        endcase
      end

      default:
        unique case (poll_step)
          2'd0:    start_register = MII_STATUS;
          2'd1:    start_register = MII_PARTNER;
          default: start_register = MII_GIGABIT_STATUS;
        endcase
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      startup_step   <= '0;
      startup_done   <= 1'b0;
      poll_step      <= '0;
      poll_due       <= 1'b0;
      poll_timer     <= '0;
      frame_owner    <= OWNER_HOST;
      frame_register <= '0;
      frame_dropped  <= 1'b0;
    end else begin
      if (start) begin
        frame_owner    <= start_owner;
        frame_register <= start_register;
        frame_dropped  <= 1'b0;
        if (start_owner == OWNER_STARTUP) startup_step <= startup_step + 1'b1;
        if (start_owner == OWNER_POLL) begin
          poll_step <= poll_step == 2'd2 ? 2'd0 : poll_step + 1'b1;
          if (poll_step == 2'd0) poll_due <= 1'b0;
        end
      end

      // Poll timer, from the end of the start-up writes
      if (startup_done) begin
        if (poll_timer == 0) begin
          poll_timer <= POLL_W'(POLL_CYCLES - 1);
          poll_due   <= 1'b1;
        end else begin
          poll_timer <= poll_timer - 1'b1;
        end
      end

      if (done && frame_owner == OWNER_STARTUP && frame_register == MII_CONTROL && !frame_dropped) begin
        startup_done <= 1'b1;
        poll_due     <= 1'b1;
        poll_timer   <= POLL_W'(POLL_CYCLES - 1);
      end

      if (reset_accept) begin
        startup_step  <= '0;
        startup_done  <= 1'b0;
        poll_step     <= '0;
        poll_due      <= 1'b0;
        frame_dropped <= 1'b1;
      end
    end

  // ==========================================================================
  // Host request
  // ==========================================================================
  logic [1:0]  outcome;
  logic        waited;
  logic [15:0] result_data;
  logic        host_done;

  assign host_done = done && frame_owner == OWNER_HOST;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      host_pending  <= 1'b0;
      host_write    <= 1'b0;
      host_phy      <= '0;
      host_register <= '0;
      host_data     <= '0;
      outcome       <= MDIO_NONE;
      waited        <= 1'b0;
      result_data   <= '0;
    end else begin
      if (command_accept) begin
        busy          <= 1'b1;
        host_pending  <= 1'b1;
        host_write    <= wdata[26];
        host_phy      <= wdata[25:21];
        host_register <= wdata[20:16];
        host_data     <= wdata[15:0];
        outcome       <= MDIO_NONE;
        waited        <= 1'b0;
      end

      if (host_pending && running) waited       <= 1'b1;
      if (start && start_owner == OWNER_HOST) host_pending <= 1'b0;

      if (host_done) begin
        busy    <= 1'b0;
        outcome <= answered ? MDIO_DONE : MDIO_NO_ANSWER;
        if (!host_write) result_data <= frame_data;
      end
    end

  // ==========================================================================
  // Link status
  // ==========================================================================
  // The advertisement follows every write to registers 4 and 9 of the PHY at
  // PHY_ADDRESS, the start-up's and the host's, so the resolved speed is the
  // one the PHY negotiates. A read without an answer makes the whole poll
  // read as link down with no speed, since the pull-up reads as all ones.
  logic [9:5]  advertise;
  logic [9:8]  advertise_gigabit;
  logic        status_link;
  logic        status_complete;
  logic [1:0]  status_speed;
  logic        status_duplex;
  logic        status_silent;
  logic [2:0]  poll_basic;
  logic [9:5]  poll_partner;
  logic [15:0] link_losses;
  logic        poll_done;
  logic        advertise_write;
  logic        write_phy_match;
  logic [4:0]  written_register;
  logic [15:0] written_data;
  logic        poll_link;
  logic        poll_complete;
  logic        poll_silent;
  logic [1:0]  resolved_speed;
  logic        resolved_duplex;

  assign poll_done = done && frame_owner == OWNER_POLL && !frame_dropped;

  // Writes that reach the PHY at PHY_ADDRESS
  assign write_phy_match  = frame_owner == OWNER_STARTUP || host_phy == phy_address;
  assign advertise_write  = done && !frame_dropped && write_phy_match
                         && (frame_owner == OWNER_STARTUP || (frame_owner == OWNER_HOST && host_write));
  assign written_register = frame_register;
  assign written_data     = frame_owner == OWNER_HOST ? host_data
                          : frame_register == MII_ADVERTISE ? STARTUP_ADVERTISE : STARTUP_GIGABIT;

  // Result of the poll ending with this register 10 read
  assign poll_silent   = poll_basic[2] || !answered;
  assign poll_link     = !poll_silent && poll_basic[0];
  assign poll_complete = !poll_silent && poll_basic[1];

  // Highest common mode of IEEE 802.3 annex 28B.3, 100BASE-T2 left out
  always_comb begin
    logic [9:5] common;
    logic [9:8] common_gigabit;
    common         = advertise & poll_partner;
    common_gigabit = advertise_gigabit & frame_data[11:10];
    {resolved_speed, resolved_duplex} = {SPEED_NONE, 1'b0};
    if (!poll_complete)         {resolved_speed, resolved_duplex} = {SPEED_NONE, 1'b0};
    else if (common_gigabit[9]) {resolved_speed, resolved_duplex} = {SPEED_1000, 1'b1};
    else if (common_gigabit[8]) {resolved_speed, resolved_duplex} = {SPEED_1000, 1'b0};
    else if (common[8])         {resolved_speed, resolved_duplex} = {SPEED_100, 1'b1};
    else if (common[9])         {resolved_speed, resolved_duplex} = {SPEED_100, 1'b0};
    else if (common[7])         {resolved_speed, resolved_duplex} = {SPEED_100, 1'b0};
    else if (common[6])         {resolved_speed, resolved_duplex} = {SPEED_10, 1'b1};
    else if (common[5])         {resolved_speed, resolved_duplex} = {SPEED_10, 1'b0};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advertise         <= STARTUP_ADVERTISE[9:5];
      advertise_gigabit <= STARTUP_GIGABIT[9:8];
      poll_basic        <= '0;
      poll_partner      <= '0;
      status_link       <= 1'b0;
      status_complete   <= 1'b0;
      status_speed      <= SPEED_NONE;
      status_duplex     <= 1'b0;
      status_silent     <= 1'b0;
      link_losses       <= '0;
    end else begin
      if (advertise_write && written_register == MII_ADVERTISE)       advertise         <= written_data[9:5];
      if (advertise_write && written_register == MII_GIGABIT_CONTROL) advertise_gigabit <= written_data[9:8];

      if (poll_done)
        unique case (frame_register)
          MII_STATUS:  poll_basic   <= {!answered, frame_data[5], frame_data[2]};
          MII_PARTNER: begin
            poll_partner  <= frame_data[9:5];
            poll_basic[2] <= poll_basic[2] || !answered;
          end
          default: begin
            status_link     <= poll_link;
            status_complete <= poll_complete;
            status_speed    <= resolved_speed;
            status_duplex   <= resolved_duplex;
            status_silent   <= poll_silent;
            if (status_link && !poll_link && link_losses != '1) link_losses <= link_losses + 1'b1;
          end
        endcase
    end

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [31:0] status_word;
  logic        status_usable;

  assign status_usable = status_link && status_speed == SPEED_1000 && status_duplex;
  assign status_word   = {23'd0, status_silent, in_pulse || in_wait, startup_done, status_usable, status_duplex,
                          status_speed, status_complete, status_link};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_response <= '0;
      phy_address  <= '0;
    end else begin
      reg_response <= '0;

      if (reg_request.req) begin
        reg_response.ack <= 1'b1;

        if (!access) begin
          reg_response.err <= 1'b1;
        end else begin
          unique case (offset)
            PHY_STATUS: begin
              reg_response.err   <= write;
              reg_response.rdata <= status_word;
            end

            PHY_ADDRESS: begin
              reg_response.rdata <= {27'd0, phy_address};
              if (write) phy_address <= wdata[4:0];
            end

            MDIO_COMMAND:
              reg_response.err <= write && busy;

            MDIO_RESULT: begin
              reg_response.err   <= write;
              reg_response.rdata <= {busy, waited, outcome, 12'd0, result_data};
            end

            PHY_RESET:
              reg_response.err <= write && !reset_accept;

            PHY_COUNTS: begin
              reg_response.err   <= write;
              reg_response.rdata <= {phy_resets, link_losses};
            end

            default:
              reg_response.err <= 1'b1;
          endcase
        end
      end
    end

endmodule
