// ============================================================================
// aligner_head.sv : crossing FIFO head register and read request
// ============================================================================

// Kept in the capture channel beside its FIFO, so the loop from the head
// through the read request into the FIFO's pointers stays local. Every
// input from the aligner is one of its registers.
module aligner_head
  import capture_pkg::*;
#(
  parameter int LOG2_DEPTH = 6
) (
  input  logic                clk,
  input  logic                rst,

  output logic                fifo_read,
  input  capture_entry_t      fifo_data,
  input  logic                fifo_empty,
  input  logic [LOG2_DEPTH:0] fifo_level,

  input  logic                flush,
  input  logic                acquire,
  input  logic                stall,
  input  logic                discard,
  input  logic                at_placement,

  output capture_entry_t      head,
  output logic                head_valid,
  output logic [LOG2_DEPTH:0] level,
  output logic [4:0]          level_clip,
  output logic [4:0]          level_clip_next,
  output logic                level_high
);

  // A level of 24 or more is clipped to 24, which no stall can absorb
  assign level_clip_next = level >= (LOG2_DEPTH + 1)'(MARKER_CYCLES - 1) ? 5'(MARKER_CYCLES - 1) : 5'(level);

  // Consumption, as the aligner forms it
  logic marker_head;
  logic consume;
  logic want;

  assign marker_head = acquire && head_valid && head.valid && head.marker && !discard;

  always_comb
    if (acquire)    consume = head_valid && (!marker_head || at_placement);
    else if (stall) consume = head_valid && at_placement;
    else            consume = head_valid;

  // The head register is loaded whenever a read is asked for, so only its
  // valid flag waits for the FIFO's empty flag.
  assign want      = !head_valid || consume;
  assign fifo_read = want && !fifo_empty;

  // The gate on the valid bit keeps synthesis from folding this register
  // into the FIFO's read port, which would turn its LUT RAM into an EBR.
  capture_entry_t entry;

  always_comb begin
    entry       = fifo_data;
    entry.valid = entry.valid && !flush;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)       head <= '0;
    else if (want) head <= entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      level      <= '0;
      level_clip <= '0;
      level_high <= 1'b0;
    end else begin
      head_valid <= !flush && (fifo_read || (head_valid && !consume));
      level      <= fifo_level;
      level_clip <= level_clip_next;
      level_high <= level >= (LOG2_DEPTH + 1)'(MARKER_CYCLES);
    end

endmodule
