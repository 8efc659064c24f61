// ============================================================================
// integration_counts.sv : saturation and frame flag totals in block RAM
// ============================================================================

module integration_counts
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS    = 10,
  parameter int N_MAX_FRAMES = 1_220_703,
  localparam int FIELDS      = INPUTS + 11
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                frame_end,
  input  logic                frame_start,
  input  logic                frame_counted,
  input  logic                frame_first,
  input  logic [4:0]          frame_slot,
  input  logic [10:0]         cycle_flags,
  input  logic [10:0]         frame_flags,
  input  logic [2*INPUTS-1:0] sample_saturated,

  input  logic [8:0]          count_read_address,
  output logic [31:0]         count_read_data,
  output logic                count_read_valid,

  output logic                mirror_write,
  output logic [8:0]          mirror_address,
  output logic [31:0]         mirror_data,

  output logic                pass_busy,
  output logic                counts_done
);

  localparam int WINDOW      = 16;
  localparam int WINDOW_W    = 6;
  localparam int FRAME_PASS  = FIELDS - 1;
  localparam int WINDOW_PASS = INPUTS - 1;

  if (LOG2_BINS < 6) begin : g_frame_check
    $error("integration_counts needs frames of at least 64 cycles (LOG2_BINS 6)");
  end

  if (FIELDS > WINDOW) begin : g_pass_check
    $error("the read steps of a frame pass do not fit one saturation window");
  end

  if (2 * WINDOW >= 2 ** WINDOW_W) begin : g_window_check
    $error("the saturations of one window do not fit the window total");
  end

  if (longint'(2) ** (LOG2_BINS + 1) * longint'(N_MAX_FRAMES) >= longint'(2) ** 32) begin : g_total_check
    $error("the saturation count of the longest integration does not fit 32 bits");
  end

  // --------------------------------------------------------------------------
  // Saturation windows
  // --------------------------------------------------------------------------
  // Windows of 16 cycles are aligned to frame_start, and every frame is a
  // multiple of 16 cycles, so the last window of a frame ends at the next
  // frame_start. sample_saturated describes the samples of the cycle before,
  // so that window holds the frame's last samples.
  logic [3:0]          window_phase;
  logic                window_end;
  logic                pass_start;
  logic [WINDOW_W-1:0] window_run   [INPUTS];
  logic [WINDOW_W-1:0] window_total [INPUTS];
  logic [WINDOW_W-1:0] window_held  [INPUTS];

  always_ff @(posedge clk or posedge rst)
    if (rst)              window_phase <= 4'd1;
    else if (frame_start) window_phase <= 4'd1;
    else                  window_phase <= window_phase + 1'b1;

  assign window_end = window_phase == 4'd0;
  assign pass_start = window_end || frame_start;

  always_comb
    for (int i = 0; i < INPUTS; i++)
      window_total[i] = window_run[i] + WINDOW_W'(sample_saturated[2*i]) + WINDOW_W'(sample_saturated[2*i+1]);

  // Each total is held for the pass and the counter restarts through its
  // flip-flops' synchronous reset. The held totals shift down one place for
  // each saturation field written.
  logic operand_shift;

  always_ff @(posedge clk)
    for (int i = 0; i < INPUTS; i++)
      window_run[i] <= pass_start ? '0 : window_total[i];

  always_ff @(posedge clk)
    if (pass_start) begin
      window_held <= window_total;
    end else if (operand_shift) begin
      for (int i = 0; i < INPUTS - 1; i++) window_held[i] <= window_held[i + 1];
      window_held[INPUTS - 1] <= '0;
    end

  // --------------------------------------------------------------------------
  // Frame flag vector
  // --------------------------------------------------------------------------
  // The input bits of frame_flags hold for the whole frame only at its
  // frame_end, so they join the frame's vector there and nowhere else.
  logic [10:0] flag_run;
  logic [10:0] flags_held;
  logic        flags_shift;

  always_ff @(posedge clk) begin
    flag_run <= frame_end ? '0 : flag_run | cycle_flags;
    if (frame_end)        flags_held <= flag_run | frame_flags;
    else if (flags_shift) flags_held <= flags_held >> 1;
  end

  // --------------------------------------------------------------------------
  // Pass
  // --------------------------------------------------------------------------
  // A pass reads, adds and writes one field a cycle: fields 0 to 3 at every
  // window end, and fields 4 to 14 too at the end of a frame, each flag
  // through the adder's carry-in. The pass of a frame's last window takes
  // the frame's slot and bits at its frame_end, as the sequencer moves on to
  // the next frame at frame_start. Every pass register is cleared only at
  // power-up, so a pass that has started finishes through a DSP reset.
  logic       pass_load;
  logic       pass_reading = 1'b0;
  logic       pass_frame   = 1'b0;
  logic [3:0] read_field   = '0;
  logic [4:0] pass_slot    = '0;
  logic       pass_counted = 1'b0;
  logic       saturated_first = 1'b0;
  logic       flags_first  = 1'b0;
  logic       first_window;
  logic       read_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)              first_window <= 1'b0;
    else if (frame_start) first_window <= 1'b1;
    else if (window_end)  first_window <= 1'b0;

  assign pass_load = frame_end || (window_end && !frame_start);
  assign read_last = read_field == 4'(pass_frame ? FRAME_PASS : WINDOW_PASS);

  always_ff @(posedge clk) begin
    if (pass_load) begin
      pass_slot       <= frame_slot;
      pass_counted    <= frame_counted;
      saturated_first <= frame_first && first_window;
      flags_first     <= frame_first;
    end

    if (pass_start) begin
      pass_reading <= 1'b1;
      pass_frame   <= frame_start;
      read_field   <= '0;
    end else if (pass_reading) begin
      pass_reading <= !read_last;
      read_field   <= read_field + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Totals table
  // --------------------------------------------------------------------------
  // One block RAM of 32 slots of 16 words, read and written on dsp_clk. The
  // read register's synchronous reset gives zero for the first window and
  // the first frame of an integration, so those fields are written, not
  // added. The read port is the engine's whenever no pass reads.
  (* ram_style = "block", no_rw_check *) logic [31:0] totals [512];

  logic [8:0]  read_address;
  logic        read_clear;
  logic [31:0] total_read;
  logic [31:0] total_held;
  logic        engine_read;
  logic        engine_read_held;

  assign read_address = pass_reading ? {pass_slot, read_field} : count_read_address;
  assign read_clear   = pass_reading && (read_field < 4'(INPUTS) ? saturated_first : flags_first);

  always_ff @(posedge clk)
    if (read_clear) total_read <= '0;
    else            total_read <= totals[read_address];

  always_ff @(posedge clk) begin
    total_held       <= total_read;
    engine_read      <= !pass_reading;
    engine_read_held <= engine_read;
  end

  assign count_read_data  = total_held;
  assign count_read_valid = engine_read_held;

  // Write two cycles after the read
  logic [8:0]  write_address [2];
  logic [1:0]  write_pending = '0;
  logic [1:0]  write_counted = '0;
  logic [3:0]  write_field;
  logic [5:0]  operand;
  logic        carry;
  logic [31:0] write_data;
  logic        write_enable;

  always_ff @(posedge clk) begin
    write_address[0] <= {pass_slot, read_field};
    write_address[1] <= write_address[0];
    write_pending    <= {write_pending[0], pass_reading};
    write_counted    <= {write_counted[0], pass_reading && pass_counted};
  end

  assign write_field  = write_address[1][3:0];
  assign write_enable = write_counted[1];

  // The operand and the carry are registered from the stage before the
  // write, and their synchronous resets give zero outside their fields.
  logic [3:0] next_field;
  logic       next_saturation;
  logic       next_flag;

  assign next_field      = write_address[0][3:0];
  assign next_saturation = write_pending[0] && next_field < 4'(INPUTS);
  assign next_flag       = write_pending[0] && next_field >= 4'(INPUTS);
  assign operand_shift   = next_saturation;
  assign flags_shift     = next_flag;

  always_ff @(posedge clk) begin
    operand <= next_saturation ? window_held[0] : '0;
    carry   <= next_flag && flags_held[0];
  end

  assign write_data = total_held + 32'(operand) + 32'(carry);

  always_ff @(posedge clk)
    if (write_enable) totals[write_address[1]] <= write_data;

  assign mirror_write   = write_enable;
  assign mirror_address = write_address[1];
  assign mirror_data    = write_data;

  assign pass_busy   = pass_reading || write_pending != '0;
  assign counts_done = write_pending[1] && write_field == 4'(FRAME_PASS);

`ifndef SYNTHESIS
  // A pass never starts while another reads, and a DSP reset ends only once
  // the pass in flight has written its last field. The readout's hold of the
  // DSP reset gives both.
  // verilator lint_off SYNCASYNCNET
  logic rst_previous = 1'b0;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    assert (!(pass_start && pass_reading && !rst))
      else $error("integration_counts: a pass starts while another reads");
    assert (!(rst_previous && !rst && pass_busy))
      else $error("integration_counts: DSP reset ended while a pass was in flight");
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
