// ============================================================================
// readout_pkg.sv : readout FIFO records and stream packet constants
// ============================================================================

package readout_pkg;

  // --------------------------------------------------------------------------
  // FIFO entries: class, closing type, 32-bit payload
  // --------------------------------------------------------------------------
  localparam int ENTRY_W         = 36;
  localparam int FIFO_LOG2_DEPTH = 9;

  localparam logic [1:0] CLASS_DATA       = 2'd0;
  localparam logic [1:0] CLASS_DESCRIPTOR = 2'd1;
  localparam logic [1:0] CLASS_CLOSE      = 2'd2;

  // Closing types, as sent in the header type field
  localparam logic [1:0] ENDING_NONE     = 2'd0;
  localparam logic [1:0] ENDING_COMPLETE = 2'd1;
  localparam logic [1:0] ENDING_ABORTED  = 2'd2;
  localparam logic [1:0] ENDING_OVERRUN  = 2'd3;

  // Descriptor words, in the order they are pushed. Word 4 holds the set ID
  // in its upper half and the flags in its lower half. Words 6 to 20 hold
  // the saturation and frame flag counts, count k in word WORD_COUNT_0 + k.
  localparam int WORD_SEQUENCE    = 0;
  localparam int WORD_SECONDS     = 1;
  localparam int WORD_TICKS       = 2;
  localparam int WORD_FRAMES      = 3;
  localparam int WORD_SET_FLAGS   = 4;
  localparam int WORD_DELAYS      = 5;
  localparam int WORD_COUNT_0     = 6;
  localparam int COUNTS           = 15;
  localparam int DESCRIPTOR_WORDS = WORD_COUNT_0 + COUNTS;

  localparam int COUNT_ADDRESS_W  = 4;

  // Record of an integration kept in the power-up domain for the aborted
  // closing headers of a DSP reset. Frames and flags are known only once the
  // integration has closed.
  typedef struct packed {
    logic        valid;
    logic [31:0] seconds;
    logic [31:0] ticks;
    logic [15:0] set_id;
    logic [31:0] delays;
    logic        closed;
    logic [31:0] frames;
    logic [15:0] flags;
  } reset_record_t;

  // Last integration opened before a DSP reset, the one opened before it
  // (valid only when its number is one less), and the limit with its valid
  // bit on top
  typedef struct packed {
    reset_record_t previous;
    reset_record_t last;
    logic          limit_valid;
    logic [31:0]   limit;
  } limit_word_t;

  localparam int LIMIT_W = $bits(limit_word_t);

  // --------------------------------------------------------------------------
  // Stream packets
  // --------------------------------------------------------------------------
  localparam logic [15:0] STREAM_MAGIC = 16'h5353;
  localparam int          HEADER_BYTES = 32;
  localparam int          CLOSE_BYTES  = HEADER_BYTES + 4 * COUNTS;
  localparam int          MAX_PACKET_BINS = 128;

  function automatic int packet_bins(input int log2_bins);
    return (1 << log2_bins) < MAX_PACKET_BINS ? (1 << log2_bins) : MAX_PACKET_BINS;
  endfunction

  function automatic int packets_per_integration(input int log2_bins);
    return ssb_pkg::SPECTRA * ((1 << log2_bins) / packet_bins(log2_bins));
  endfunction

endpackage
