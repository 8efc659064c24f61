// ============================================================================
// mdio_phy_model.sv : clause 22 PHY management interface for testbenches
// ============================================================================

// Decodes every frame on the bus, answers reads at its own address after
// output_delay, keeps 32 registers and logs each frame with the time of its
// first MDC rising edge. It also measures the MDC high and low times and the
// MDIO setup and hold around every rising edge at which the station drives.
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd3
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n,
  input  logic station_drives
);

  typedef struct {
    bit          write;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
    int          preamble;
    realtime     first_rise;
    bit          in_reset;
  } frame_t;

  // Set by the bench
  bit      silent       = 1'b0;
  realtime output_delay = 5.0;

  // Seen by the bench
  logic [15:0] registers [32];
  frame_t      frames [$];
  int          protocol_errors = 0;
  realtime     shortest_high   = 1.0e9;
  realtime     shortest_low    = 1.0e9;
  realtime     shortest_setup  = 1.0e9;
  realtime     shortest_hold   = 1.0e9;

  logic drive       = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  // --------------------------------------------------------------------------
  // Registers at their reset values
  // --------------------------------------------------------------------------
  task automatic clear_registers();
    for (int index = 0; index < 32; index++) registers[index] = '0;
    registers[0]  = 16'h1140;
    registers[1]  = 16'h7949;
    registers[2]  = 16'h0141;
    registers[3]  = 16'h0DD1;
    registers[4]  = 16'h01E1;
    registers[9]  = 16'h0300;
  endtask

  initial clear_registers();

  always @(negedge reset_n) clear_registers();

  // --------------------------------------------------------------------------
  // Clock and data timing
  // --------------------------------------------------------------------------
  realtime rise_time  = 0.0;
  realtime fall_time  = 0.0;
  realtime data_time  = 0.0;
  bit      hold_open  = 1'b0;
  bit      seen_rise  = 1'b0;

  always @(posedge mdc) begin
    if (seen_rise && $realtime - fall_time < shortest_low) shortest_low = $realtime - fall_time;
    rise_time = $realtime;
    seen_rise = 1'b1;
    if (station_drives) begin
      if ($realtime - data_time < shortest_setup) shortest_setup = $realtime - data_time;
      hold_open = 1'b1;
    end
  end

  always @(negedge mdc) begin
    if ($realtime - rise_time < shortest_high) shortest_high = $realtime - rise_time;
    fall_time = $realtime;
  end

  // A release ends the hold as a change does
  always @(mdio or station_drives) begin
    if (hold_open && $realtime - rise_time < shortest_hold) shortest_hold = $realtime - rise_time;
    hold_open = 1'b0;
    data_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------
  int          ones = 0;
  realtime     ones_start;
  int          position = -1;
  logic [12:0] header;
  logic [15:0] data;
  frame_t      frame;
  bit          answering;

  task automatic drive_after(input logic value, input bit enable);
    fork
      begin
        #(output_delay);
        drive_value = value;
        drive       = enable;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;

    if (position < 0) begin
      // Preamble, then the 0 of ST
      if (sample === 1'b1) begin
        if (ones == 0) ones_start = $realtime;
        ones++;
      end else if (ones >= 32 && sample === 1'b0) begin
        position         = 1;
        frame.preamble   = ones;
        frame.first_rise = ones_start;
        frame.in_reset   = !reset_n;
        ones             = 0;
      end else begin
        if (ones != 0) protocol_errors++;
        ones = 0;
      end
    end else begin
      position++;

      if (position >= 2 && position <= 14) header = {header[11:0], sample};

      // ST, OP, PHYAD and REGAD are in, and a read at this address is answered
      if (position == 14) begin
        frame.write    = header[11:10] == 2'b01;
        frame.phy      = header[9:5];
        frame.register = header[4:0];
        if (header[12] !== 1'b1 || !(header[11:10] inside {2'b01, 2'b10})) protocol_errors++;
        answering = !frame.write && frame.phy == ADDRESS && reset_n && !silent;
        if (answering) data = registers[frame.register];
      end

      // Turnaround: the station's 1 and 0 in a write, and our 0 in a read
      if (position == 15 && frame.write && sample !== 1'b1) protocol_errors++;
      if (position == 16 && frame.write && sample !== 1'b0) protocol_errors++;
      if (position == 15 && answering) drive_after(1'b0, 1'b1);

      // Each read bit is driven after the rising edge before the one that takes it
      if (position >= 16 && position <= 32) begin
        if (position >= 17 && frame.write) frame.data = {frame.data[14:0], sample};
        if (answering && position < 32)    drive_after(data[31 - position], 1'b1);
        if (answering && position == 32)   drive_after(1'b1, 1'b0);
      end

      if (position == 32) begin
        if (!frame.write) frame.data = answering ? data : 16'hFFFF;
        if (frame.write && frame.phy == ADDRESS && reset_n) registers[frame.register] = frame.data;
        frames.push_back(frame);
        position = -1;
      end
    end
  end

endmodule
