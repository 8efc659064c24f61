// ============================================================================
// science_correlator.sv : XX, YY, XY per sideband into A/B accumulators
// ============================================================================

module science_correlator
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic                   dsp_clk,
  input  logic                   dsp_rst,

  input  logic                   in_valid,
  input  bin_tag_t               in_tag,
  input  logic signed [15:0]     in_usb_a_re,
  input  logic signed [15:0]     in_usb_a_im,
  input  logic signed [15:0]     in_usb_b_re,
  input  logic signed [15:0]     in_usb_b_im,
  input  logic signed [15:0]     in_lsb_a_re,
  input  logic signed [15:0]     in_lsb_a_im,
  input  logic signed [15:0]     in_lsb_b_re,
  input  logic signed [15:0]     in_lsb_b_im,

  output logic                   bank_retired,
  output logic                   bank_retired_bank,
  output logic                   bank_write_start,
  output logic                   bank_write_start_bank,

  input  logic                   read_en,
  input  logic                   read_bank,
  input  logic [2:0]             read_spectrum,
  input  logic [BIN_W-1:0]       read_bin,
  output logic [ACC_W-1:0]       read_data,
  output logic                   read_valid
);

  localparam int READ_LATENCY = 8;
  localparam int WRITE_STAGE  = 8;
  localparam int PRODUCT_W    = 34;

  // --------------------------------------------------------------------------
  // Valid and tag pipeline
  // --------------------------------------------------------------------------
  logic     [WRITE_STAGE:1] valid;
  bin_tag_t                 tag [WRITE_STAGE:1];

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) valid <= '0;
    else         valid <= {valid[WRITE_STAGE-1:1], in_valid};

  always_ff @(posedge dsp_clk) begin
    tag[1] <= in_tag;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) tag[stage] <= tag[stage-1];
  end

  // --------------------------------------------------------------------------
  // Products per sideband, 0 USB and 1 LSB
  // --------------------------------------------------------------------------
  // A B* with three multipliers: k1 = Br (Ar + Ai), k2 = Ar (Br + Bi),
  // k3 = Ai (Br - Bi), re = k1 - k3, im = k1 - k2.
  logic signed [15:0]             a_re_in [2];
  logic signed [15:0]             a_im_in [2];
  logic signed [15:0]             b_re_in [2];
  logic signed [15:0]             b_im_in [2];
  logic [7:0][PRODUCT_W-1:0]      product_4;

  assign a_re_in = '{in_usb_a_re, in_lsb_a_re};
  assign a_im_in = '{in_usb_a_im, in_lsb_a_im};
  assign b_re_in = '{in_usb_b_re, in_lsb_b_re};
  assign b_im_in = '{in_usb_b_im, in_lsb_b_im};

  for (genvar sideband = 0; sideband < 2; sideband++) begin : side
    logic signed [15:0]          a_re_1, a_im_1, b_re_1, b_im_1;
    logic signed [16:0]          a_sum_1, b_sum_1, b_diff_1;
    logic signed [31:0]          a_re_sq_3, a_im_sq_3, b_re_sq_3, b_im_sq_3;
    logic signed [32:0]          k1_3, k2_3, k3_3;
    logic signed [PRODUCT_W-1:0] xx_4, yy_4, xy_re_4, xy_im_4;

    always_ff @(posedge dsp_clk) begin
      a_re_1 <= a_re_in[sideband];
      a_im_1 <= a_im_in[sideband];
      b_re_1 <= b_re_in[sideband];
      b_im_1 <= b_im_in[sideband];
    end

    assign a_sum_1  = a_re_1 + a_im_1;
    assign b_sum_1  = b_re_1 + b_im_1;
    assign b_diff_1 = b_re_1 - b_im_1;

    // operands registered in the multipliers at stage 2, products at stage 3
    pipelined_multiplier #(.A_W(16), .B_W(16)) u_a_re (.clk(dsp_clk), .a(a_re_1), .b(a_re_1),   .product(a_re_sq_3));
    pipelined_multiplier #(.A_W(16), .B_W(16)) u_a_im (.clk(dsp_clk), .a(a_im_1), .b(a_im_1),   .product(a_im_sq_3));
    pipelined_multiplier #(.A_W(16), .B_W(16)) u_b_re (.clk(dsp_clk), .a(b_re_1), .b(b_re_1),   .product(b_re_sq_3));
    pipelined_multiplier #(.A_W(16), .B_W(16)) u_b_im (.clk(dsp_clk), .a(b_im_1), .b(b_im_1),   .product(b_im_sq_3));
    pipelined_multiplier #(.A_W(16), .B_W(17)) u_k1   (.clk(dsp_clk), .a(b_re_1), .b(a_sum_1),  .product(k1_3));
    pipelined_multiplier #(.A_W(16), .B_W(17)) u_k2   (.clk(dsp_clk), .a(a_re_1), .b(b_sum_1),  .product(k2_3));
    pipelined_multiplier #(.A_W(16), .B_W(17)) u_k3   (.clk(dsp_clk), .a(a_im_1), .b(b_diff_1), .product(k3_3));

    always_ff @(posedge dsp_clk) begin
      xx_4    <= PRODUCT_W'(a_re_sq_3) + PRODUCT_W'(a_im_sq_3);
      yy_4    <= PRODUCT_W'(b_re_sq_3) + PRODUCT_W'(b_im_sq_3);
      xy_re_4 <= PRODUCT_W'(k1_3) - PRODUCT_W'(k3_3);
      xy_im_4 <= PRODUCT_W'(k1_3) - PRODUCT_W'(k2_3);
    end

    assign product_4[4*sideband + 0] = xx_4;
    assign product_4[4*sideband + 1] = yy_4;
    assign product_4[4*sideband + 2] = xy_re_4;
    assign product_4[4*sideband + 3] = xy_im_4;
  end

  // --------------------------------------------------------------------------
  // Readout request registers
  // --------------------------------------------------------------------------
  logic                 read_en_1;
  logic                 read_bank_1;
  logic [2:0]           read_spectrum_1;
  logic [LOG2_BINS-1:0] read_bin_1;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) read_en_1 <= 1'b0;
    else         read_en_1 <= read_en;

  always_ff @(posedge dsp_clk) begin
    read_bank_1     <= read_bank;
    read_spectrum_1 <= read_spectrum;
    read_bin_1      <= read_bin[LOG2_BINS-1:0];
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic                        held_valid;
  logic [1:0][7:0][ACC_W-1:0]  held;

  spectrum_accumulator #(
    .LOG2_BINS (LOG2_BINS),
    .SPECTRA   (8),
    .BANKS     (2),
    .PRODUCT_W (PRODUCT_W),
    .ACC_W     (ACC_W)
  ) u_accumulator (
    .clk         (dsp_clk),
    .rst         (dsp_rst),
    .acc_valid   (valid[1]),
    .acc_first   (tag[1].first),
    .acc_bank    (tag[1].acc_bank),
    .acc_bin     (tag[1].bin[LOG2_BINS-1:0]),
    .acc_product (product_4),
    .read_en     (read_en_1),
    .read_bin    (read_bin_1),
    .read_valid  (held_valid),
    .read_data   (held)
  );

  // --------------------------------------------------------------------------
  // Bank events
  // --------------------------------------------------------------------------
  // The first write of an integration reaches its EBR at the end of stage
  // WRITE_STAGE, and a read presented at the read port samples the EBR three
  // cycles later. The readout registers both events once on arrival, so they
  // leave here one stage early: bank_write_start five cycles before the cycle
  // at whose end the first write reaches the EBR, and bank_retired in the
  // cycle at whose end the last write does. At the readout's register every
  // read presented up to the pulse cycle then samples the EBR before that
  // write edge, so a readout that stops issuing at the pulse never meets the
  // new sum.
  localparam int START_STAGE  = WRITE_STAGE - 6;
  localparam int RETIRE_STAGE = WRITE_STAGE - 1;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      bank_write_start <= 1'b0;
      bank_retired     <= 1'b0;
    end else begin
      bank_write_start <= valid[START_STAGE] && tag[START_STAGE].first && tag[START_STAGE].sof;
      bank_retired     <= valid[RETIRE_STAGE] && tag[RETIRE_STAGE].last && tag[RETIRE_STAGE].eof;
    end

  always_ff @(posedge dsp_clk) begin
    bank_write_start_bank <= tag[START_STAGE].acc_bank;
    bank_retired_bank     <= tag[RETIRE_STAGE].acc_bank;
  end

  // --------------------------------------------------------------------------
  // Readout multiplexer, two stages
  // --------------------------------------------------------------------------
  logic [6:2]            read_bank_pipe;
  logic [2:0]            read_spectrum_pipe [7:2];
  logic [1:0][ACC_W-1:0] half_7;
  logic                  read_valid_7;

  always_ff @(posedge dsp_clk) begin
    read_bank_pipe        <= {read_bank_pipe[5:2], read_bank_1};
    read_spectrum_pipe[2] <= read_spectrum_1;
    for (int stage = 3; stage <= 7; stage++) read_spectrum_pipe[stage] <= read_spectrum_pipe[stage-1];

    for (int half = 0; half < 2; half++)
      half_7[half] <= held[read_bank_pipe[6]][{half[0], read_spectrum_pipe[6][1:0]}];

    read_data <= half_7[read_spectrum_pipe[7][2]];
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      read_valid_7 <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_valid_7 <= held_valid;
      read_valid   <= read_valid_7;
    end

endmodule
