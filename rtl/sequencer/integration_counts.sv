// ============================================================================
// integration_counts.sv : saturation and frame flag counts
// ============================================================================

module integration_counts
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS    = 10,
  parameter int N_MAX_FRAMES = 1_220_703,
  localparam int FIELDS      = INPUTS + 11,
  localparam int SATURATED_W = LOG2_BINS + 2
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                frame_end,
  input  logic                frame_start,
  input  logic                frame_counted,
  input  logic                frame_first,
  input  logic                frame_closes,
  input  logic [10:0]         cycle_flags,
  input  logic [10:0]         frame_flags,
  input  logic [2*INPUTS-1:0] sample_saturated,

  output logic                count_valid,
  output logic [3:0]          count_index,
  output logic [31:0]         count,
  output logic                counts_done
);

  // The pass over the totals takes the 17 cycles after a frame end, and the
  // records of a boundary leave in the two cycles after it.
  if (LOG2_BINS < 5) begin : g_frame_check
    $error("integration_counts needs frames of at least 32 cycles (LOG2_BINS 5)");
  end

  if (longint'(2) ** (LOG2_BINS + 1) * longint'(N_MAX_FRAMES) >= longint'(2) ** 32) begin : g_total_check
    $error("the saturation count of the longest integration does not fit 32 bits");
  end

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------
  // sample_saturated describes the samples of the cycle before, so a frame's
  // saturations arrive from the cycle after its frame_start to the frame_start
  // of the next frame, where they are taken.
  logic [SATURATED_W-1:0] saturated_run   [INPUTS];
  logic [SATURATED_W-1:0] saturated_total [INPUTS];
  logic [SATURATED_W-1:0] saturated_held  [INPUTS-1];
  logic [10:0]            flag_run;
  logic [10:0]            flags_held;

  always_comb
    for (int i = 0; i < INPUTS; i++)
      saturated_total[i] = saturated_run[i] + SATURATED_W'(sample_saturated[2*i])
                                            + SATURATED_W'(sample_saturated[2*i+1]);

  always_ff @(posedge clk)
    for (int i = 0; i < INPUTS; i++)
      saturated_run[i] <= frame_start ? '0 : saturated_total[i];

  // The input bits of frame_flags hold for the whole frame only at its
  // frame_end, so they join the frame's vector there and nowhere else.
  always_ff @(posedge clk)
    if (frame_start) flag_run <= cycle_flags;
    else             flag_run <= flag_run | cycle_flags;

  // --------------------------------------------------------------------------
  // Pass over the totals
  // --------------------------------------------------------------------------
  // Every frame inside an integration adds its 15 fields to the totals, one
  // a cycle: read, add, write back. The first frame of an integration reads
  // zero, and its last sends the sums as the count words.
  logic [31:0]            totals [FIELDS];
  logic                   pass_counted;
  logic                   pass_first;
  logic                   pass_closes;
  logic                   read_active;
  logic [3:0]             read_index;
  logic                   add_active;
  logic [3:0]             add_index;
  logic                   write_active;
  logic [31:0]            total_read;
  logic [SATURATED_W-1:0] addend;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pass_counted <= 1'b0;
      pass_first   <= 1'b0;
      pass_closes  <= 1'b0;
      read_active  <= 1'b0;
      read_index   <= '0;
      add_active   <= 1'b0;
      write_active <= 1'b0;
      count_valid  <= 1'b0;
    end else begin
      if (frame_end) begin
        pass_counted <= frame_counted;
        pass_first   <= frame_first;
        pass_closes  <= frame_closes;
        read_active  <= 1'b1;
        read_index   <= '0;
      end else if (read_active) begin
        read_active  <= read_index != 4'(FIELDS - 1);
        read_index   <= read_index + 1'b1;
      end
      add_active   <= read_active;
      write_active <= add_active;
      count_valid  <= add_active && pass_counted && pass_closes;
    end

  // Field order: saturations of inputs 0 to 3, then frame flags 0 to 10
  always_ff @(posedge clk) begin
    if (frame_end)
      flags_held <= flag_run | frame_flags;
    else if (read_active && read_index >= 4'(INPUTS))
      flags_held <= flags_held >> 1;

    if (frame_start) begin
      addend <= saturated_total[0];
      for (int i = 1; i < INPUTS; i++) saturated_held[i-1] <= saturated_total[i];
    end else if (read_index < 4'(INPUTS)) begin
      addend <= saturated_held[0];
      for (int i = 1; i < INPUTS - 1; i++) saturated_held[i-1] <= saturated_held[i];
    end else begin
      addend <= SATURATED_W'(flags_held[0]);
    end
  end

  always_ff @(posedge clk) begin
    total_read  <= pass_first ? '0 : totals[read_index];
    add_index   <= read_index;
    count       <= total_read + 32'(addend);
    count_index <= add_index;
  end

  always_ff @(posedge clk)
    if (write_active && pass_counted) totals[count_index] <= count;

  assign counts_done = write_active && count_index == 4'(FIELDS - 1);

endmodule
