// ============================================================================
// mdio_master.sv : clause 22 MDIO frame engine
// ============================================================================

module mdio_master (
  input  logic        clk,
  input  logic        rst,

  // One frame at a time, taken while running is low
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        running,
  output logic        done,
  output logic        answered,
  output logic [15:0] rdata,

  // Pins, each straight from a flip-flop
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // ==========================================================================
  // Bit timing
  // ==========================================================================
  // MDC is ctrl_clk / 24, low for phases 0 to 11 and high for 12 to 23. MDIO
  // changes one cycle after MDC falls. A read bit is taken by the input
  // synchronizer one cycle before the edge that raises MDC, which leaves
  // 20 ns of hold against a PHY that answers with no output delay, and is
  // used two cycles later.
  localparam int          PERIOD       = 24;
  localparam logic [4:0]  PHASE_DRIVE  = 5'd0;
  localparam logic [4:0]  PHASE_RISE   = 5'd11;
  localparam logic [4:0]  PHASE_SAMPLE = 5'd12;
  localparam logic [4:0]  PHASE_LAST   = 5'(PERIOD - 1);

  // Bit positions in the frame. An idle bit with MDIO released follows
  // bit 63, so that a PHY still driving the last read bit for its 300 ns
  // output delay never meets the next preamble.
  localparam logic [6:0]  BIT_START    = 7'd32;
  localparam logic [6:0]  BIT_RELEASE  = 7'd46;
  localparam logic [6:0]  BIT_TA_PHY   = 7'd47;
  localparam logic [6:0]  BIT_IDLE     = 7'd64;

  logic [4:0]  phase;
  logic [6:0]  bit_index;
  logic [31:0] frame_word;
  logic        frame_write;
  logic        mdio_sampled;
  logic        frame_end;

  sync_bit #(.RESET_VALUE(1'b1)) u_mdio_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sampled));

  assign frame_end = running && phase == PHASE_LAST && bit_index == BIT_IDLE;

  // ==========================================================================
  // Frame
  // ==========================================================================
  // The preamble is counted, and the shift register holds ST, OP, PHYAD,
  // REGAD, TA and the data.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running     <= 1'b0;
      done        <= 1'b0;
      phase       <= '0;
      bit_index   <= '0;
      frame_word  <= '0;
      frame_write <= 1'b0;
      answered    <= 1'b0;
      rdata       <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_oe     <= 1'b0;
    end else begin
      done <= frame_end;

      if (!running) begin
        if (start) begin
          running     <= 1'b1;
          phase       <= '0;
          bit_index   <= '0;
          frame_word  <= {2'b01, write ? 2'b01 : 2'b10, phy_address, register, 2'b10, write ? wdata : 16'd0};
          frame_write <= write;
          answered    <= write;
        end
      end else begin
        phase <= phase == PHASE_LAST ? '0 : phase + 1'b1;

        // Drive
        if (phase == PHASE_DRIVE) begin
          mdio_out <= bit_index < BIT_START || frame_word[31];
          mdio_oe  <= (frame_write && bit_index < BIT_IDLE) || bit_index < BIT_RELEASE;
          if (bit_index >= BIT_START) frame_word <= frame_word << 1;
        end

        // Clock
        if (phase == PHASE_RISE && bit_index != BIT_IDLE) mdc <= 1'b1;
        if (phase == PHASE_LAST) begin
          mdc       <= 1'b0;
          bit_index <= bit_index + 1'b1;
        end

        // Sample
        if (phase == PHASE_SAMPLE && !frame_write) begin
          if (bit_index == BIT_TA_PHY)                       answered <= !mdio_sampled;
          if (bit_index > BIT_TA_PHY && bit_index < BIT_IDLE) rdata    <= {rdata[14:0], mdio_sampled};
        end

        if (frame_end) running <= 1'b0;
      end
    end

endmodule
