// ============================================================================
// solver_window.sv : peak pick and block floating point of one window
// ============================================================================

// The sums of the peak bin are normalized in place, one bit a cycle, which
// takes at most 53 cycles and no barrel shifter.
module solver_window
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               clear,
  input  logic               word_valid,
  input  logic [ACC_W-1:0]   word_data,
  input  logic [1:0]         word_spectrum,

  input  logic               normalize,
  input  logic [47:0]        threshold,

  output logic [2:0]         peak_offset,
  output logic               power_valid,
  output logic               normalized,
  output logic [16:0]        mantissa,
  output logic signed [17:0] numerator_re,
  output logic signed [17:0] numerator_im,
  output logic signed [7:0]  shift
);

  localparam int TOP = ACC_W - 1;

  // A bin-centred tone's power in its bin goes with B^2, so the threshold
  // is compared at the full-size scale: QQ >>> 16 at 1,024 bins, two bits less
  // for each halving of B.
  localparam int POWER_SHIFT = 2 * LOG2_BINS - 4;
  localparam int COMPARE_W   = ACC_W - POWER_SHIFT > 48 ? ACC_W - POWER_SHIFT : 48;

  logic signed [TOP:0] power;
  logic signed [TOP:0] cross_re;
  logic signed [TOP:0] cross_im;
  logic [2:0]          offset;
  logic                take;
  logic                peak_word;
  logic                running;
  logic [5:0]          power_shifts;
  logic [5:0]          cross_shifts;
  logic                power_done;
  logic                cross_done;

  // --------------------------------------------------------------------------
  // Peak pick on QQ, lowest bin on a tie
  // --------------------------------------------------------------------------
  assign peak_word = word_valid && word_spectrum == 2'd1 &&
                     (offset == '0 || signed'(word_data) > power);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offset      <= '0;
      take        <= 1'b0;
      peak_offset <= '0;
    end else if (clear) begin
      offset <= '0;
      take   <= 1'b0;
    end else if (word_valid) begin
      if (word_spectrum == 2'd1) take <= peak_word;
      if (peak_word)             peak_offset <= offset;
      if (word_spectrum == 2'd3) offset <= offset + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------
  // QQ is shifted until its top bit is set, IQ until either part fills the
  // width. An all-zero or minus-one IQ stops at 53 shifts, which is the
  // model's shift for a leading-sign count of zero.
  assign power_done = power[TOP] || power_shifts == 6'd53;
  assign cross_done = (cross_re[TOP] ^ cross_re[TOP-1]) || (cross_im[TOP] ^ cross_im[TOP-1])
                   || cross_shifts == 6'd53;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running    <= 1'b0;
      normalized <= 1'b0;
    end else if (clear) begin
      running    <= 1'b0;
      normalized <= 1'b0;
    end else if (normalize) begin
      running    <= 1'b1;
      normalized <= 1'b0;
    end else if (running && power_done && cross_done) begin
      running    <= 1'b0;
      normalized <= 1'b1;
    end

  // Loads take priority over shifts, which keeps each bit a single LUT
  // (the reverse order costs four times the area in Yosys).
  logic power_shift;
  logic cross_shift;
  logic cross_re_load;
  logic cross_im_load;

  assign power_shift   = running && !power_done;
  assign cross_shift   = running && !cross_done;
  assign cross_re_load = word_valid && take && word_spectrum == 2'd2;
  assign cross_im_load = word_valid && take && word_spectrum == 2'd3;

  always_ff @(posedge clk) begin
    if (peak_word)        power <= word_data;
    else if (power_shift) power <= {power[TOP-1:0], 1'b0};

    if (cross_re_load)    cross_re <= word_data;
    else if (cross_shift) cross_re <= {cross_re[TOP-1:0], 1'b0};

    if (cross_im_load)    cross_im <= word_data;
    else if (cross_shift) cross_im <= {cross_im[TOP-1:0], 1'b0};
  end

  always_ff @(posedge clk)
    if (normalize) begin
      power_valid  <= power > 0 && COMPARE_W'(power[TOP:POWER_SHIFT]) >= COMPARE_W'(threshold);
      power_shifts <= '0;
      cross_shifts <= '0;
    end else begin
      if (power_shift) power_shifts <= power_shifts + 1'b1;
      if (cross_shift) cross_shifts <= cross_shifts + 1'b1;
    end

  // k = 18 + sD - sN with sD = 37 - power shifts and sN = 36 - cross shifts
  assign mantissa     = power[TOP -: 17];
  assign numerator_re = cross_re[TOP -: 18];
  assign numerator_im = cross_im[TOP -: 18];
  assign shift        = 8'sd19 + signed'({2'b00, cross_shifts}) - signed'({2'b00, power_shifts});

endmodule
