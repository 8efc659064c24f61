// ============================================================================
// ssb_pkg.sv : shared parameters, bin tag and bus types
// ============================================================================

package ssb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int BIN_W        = 10;
  localparam int SAMPLE_W     = 12;
  localparam int FFT_W        = 18;
  localparam int BIN_DATA_W   = 16;
  localparam int COEF_W       = 17;
  localparam int ACC_W        = 54;
  localparam int INPUTS       = 4;
  localparam int SPECTRA      = 8;

  // --------------------------------------------------------------------------
  // Bin tag
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [BIN_W-1:0]  bin;
    logic [7:0]        frame;
    logic              sof;
    logic              eof;
    logic              first;
    logic              last;
    logic [INPUTS-1:0] in_valid;
    logic              coef_bank;
    logic              acc_bank;
    logic              cal_acc;
    logic              cal_first;
  } bin_tag_t;

  localparam int TAG_W = $bits(bin_tag_t);

  // --------------------------------------------------------------------------
  // Register bus (ctrl_clk)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        req;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } reg_request_t;

  typedef struct packed {
    logic        ack;
    logic        err;
    logic [31:0] rdata;
  } reg_response_t;

  localparam logic [15:0] REG_BASE_SYSTEM      = 16'h0000;
  localparam logic [15:0] REG_BASE_NETWORK     = 16'h0100;
  localparam logic [15:0] REG_BASE_TIMING      = 16'h0200;
  localparam logic [15:0] REG_BASE_ADC         = 16'h0300;
  localparam logic [15:0] REG_BASE_COEF        = 16'h0400;
  localparam logic [15:0] REG_BASE_CALIBRATION = 16'h0500;
  localparam logic [15:0] REG_BASE_FLASH       = 16'h0600;
  localparam logic [15:0] REG_BASE_PHY         = 16'h0700;

  localparam int REG_TIMEOUT_CYCLES = 4096;

  // --------------------------------------------------------------------------
  // Header flags
  // --------------------------------------------------------------------------
  localparam int FLAG_INPUT_INVALID   = 0;
  localparam int FLAG_REF_UNLOCKED    = 4;
  localparam int FLAG_PPS_MISSING     = 5;
  localparam int FLAG_PPS_OFF         = 6;
  localparam int FLAG_TONE            = 7;
  localparam int FLAG_RELOCK_OUTSIDE  = 8;
  localparam int FLAG_TIME_UNVERIFIED = 9;
  localparam int FLAG_ALIGNMENT_LOST  = 10;
  localparam int FLAG_ABORTED         = 11;
  localparam int FLAG_OVERRUN         = 12;

endpackage
