// ============================================================================
// sideband_combiner.sv : per-bin USB and LSB from I and Q spectra
// ============================================================================

module sideband_combiner
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic                   dsp_clk,
  input  logic                   dsp_rst,

  input  logic                   in_valid,
  input  bin_tag_t               in_tag,
  input  logic signed [15:0]     in_i_re,
  input  logic signed [15:0]     in_i_im,
  input  logic signed [15:0]     in_q_re,
  input  logic signed [15:0]     in_q_im,

  output logic                   out_valid,
  output bin_tag_t               out_tag,
  output logic signed [15:0]     out_usb_re,
  output logic signed [15:0]     out_usb_im,
  output logic signed [15:0]     out_lsb_re,
  output logic signed [15:0]     out_lsb_im,

  output logic                   coef_bank_reading,
  output logic                   coef_bank_reading_valid,

  input  logic                   solver_clk,
  input  logic                   coef_wr_en,
  input  logic                   coef_rd_en,
  input  logic                   coef_bank,
  input  logic [BIN_W-1:0]       coef_bin,
  input  logic                   coef_sideband,
  input  logic [2*COEF_W-1:0]    coef_wr_data,
  output logic [2*COEF_W-1:0]    coef_rd_data,
  output logic                   coef_rd_valid
);

  localparam int LATENCY = 8;

  // --------------------------------------------------------------------------
  // Valid and tag pipeline
  // --------------------------------------------------------------------------
  logic     [LATENCY:1] valid;
  bin_tag_t             tag [LATENCY:1];

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) valid <= '0;
    else         valid <= {valid[LATENCY-1:1], in_valid};

  always_ff @(posedge dsp_clk) begin
    tag[1] <= in_tag;
    for (int stage = 2; stage <= LATENCY; stage++) tag[stage] <= tag[stage-1];
  end

  assign out_valid = valid[LATENCY];
  assign out_tag   = tag[LATENCY];

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic signed [15:0] i_re [1:5];
  logic signed [15:0] i_im [1:5];
  logic signed [15:0] q_re [1:3];
  logic signed [15:0] q_im [1:3];

  always_ff @(posedge dsp_clk) begin
    i_re[1] <= in_i_re;
    i_im[1] <= in_i_im;
    q_re[1] <= in_q_re;
    q_im[1] <= in_q_im;
    for (int stage = 2; stage <= 5; stage++) begin
      i_re[stage] <= i_re[stage-1];
      i_im[stage] <= i_im[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      q_re[stage] <= q_re[stage-1];
      q_im[stage] <= q_im[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient RAM
  // --------------------------------------------------------------------------
  // The RAM is addressed from the input tag, a cycle ahead of the data, and
  // its read is registered twice, in the EBR output register and in fabric
  // by the multipliers. With one register the route from the RAM to the
  // pre-adders, across the die, limited dsp_clk at full size.
  logic [33:0] coef_raw [2];
  logic [33:0] port_read_usb;
  logic [33:0] port_read_lsb;

  coef_bank_ram #(.LOG2_BINS(LOG2_BINS)) u_ram (
    .read_clk        (dsp_clk),
    .read_bank       (in_tag.coef_bank),
    .read_bin        (in_tag.bin[LOG2_BINS-1:0]),
    .read_usb        (coef_raw[0]),
    .read_lsb        (coef_raw[1]),
    .port_clk        (solver_clk),
    .port_write      (coef_wr_en),
    .port_bank       (coef_bank),
    .port_bin        (coef_bin[LOG2_BINS-1:0]),
    .port_sideband   (coef_sideband),
    .port_write_data (coef_wr_data),
    .port_read_usb   (port_read_usb),
    .port_read_lsb   (port_read_lsb)
  );

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      coef_bank_reading       <= 1'b0;
      coef_bank_reading_valid <= 1'b0;
    end else if (in_valid) begin
      coef_bank_reading       <= in_tag.coef_bank;
      coef_bank_reading_valid <= 1'b1;
    end

  // Port B read-back
  logic read_pending;
  logic read_sideband;

  always_ff @(posedge solver_clk) begin
    read_pending  <= coef_rd_en && !coef_wr_en;
    read_sideband <= coef_sideband;
    coef_rd_valid <= read_pending;
    coef_rd_data  <= read_sideband ? port_read_lsb : port_read_usb;
  end

  // --------------------------------------------------------------------------
  // Data pre-add, shared by both sidebands
  // --------------------------------------------------------------------------
  logic signed [16:0] q_sum_3;
  logic signed [16:0] i_re_plus_6;
  logic signed [16:0] i_im_plus_6;

  assign q_sum_3 = q_re[3] + q_im[3];

  always_ff @(posedge dsp_clk) begin
    i_re_plus_6 <= i_re[5] + 17'sd1;
    i_im_plus_6 <= i_im[5] + 17'sd1;
  end

  // --------------------------------------------------------------------------
  // Sideband datapath, 0 USB and 1 LSB
  // --------------------------------------------------------------------------
  // C Q with three multipliers and the pre-adds on the coefficient side:
  // k1 = Cr (Qr + Qi), k2 = Qi (Cr + Ci), k3 = Qr (Ci - Cr),
  // re = k1 - k2, im = k1 + k3.
  logic signed [15:0] result_re [2];
  logic signed [15:0] result_im [2];

  for (genvar sideband = 0; sideband < 2; sideband++) begin : side
    logic        [33:0] coef_2;
    logic        [33:0] coef_3;
    logic signed [16:0] coef_re_3;
    logic signed [16:0] coef_im_3;
    logic signed [17:0] coef_sum_3;
    logic signed [17:0] coef_diff_3;
    logic signed [33:0] k1_5;
    logic signed [33:0] k2_5;
    logic signed [33:0] k3_5;
    logic signed [35:0] product_re_6;
    logic signed [35:0] product_im_6;
    logic signed [20:0] total_re_7;
    logic signed [20:0] total_im_7;

    always_ff @(posedge dsp_clk) begin
      coef_2 <= coef_raw[sideband];
      coef_3 <= coef_2;
    end

    assign coef_re_3   = coef_3[33:17];
    assign coef_im_3   = coef_3[16:0];
    assign coef_sum_3  = coef_re_3 + coef_im_3;
    assign coef_diff_3 = coef_im_3 - coef_re_3;

    // operands registered in the multiplier at stage 4, products at stage 5
    pipelined_multiplier #(.A_W(17), .B_W(17)) u_k1 (.clk(dsp_clk), .a(coef_re_3),   .b(q_sum_3), .product(k1_5));
    pipelined_multiplier #(.A_W(18), .B_W(16)) u_k2 (.clk(dsp_clk), .a(coef_sum_3),  .b(q_im[3]), .product(k2_5));
    pipelined_multiplier #(.A_W(18), .B_W(16)) u_k3 (.clk(dsp_clk), .a(coef_diff_3), .b(q_re[3]), .product(k3_5));

    always_ff @(posedge dsp_clk) begin
      product_re_6 <= 36'(k1_5) - 36'(k2_5);
      product_im_6 <= 36'(k1_5) + 36'(k3_5);

      // (I 2^15 + P + 2^15) >>> 16 equals ((P >>> 15) + I + 1) >>> 1
      total_re_7   <= $signed(product_re_6[35:15]) + 21'(i_re_plus_6);
      total_im_7   <= $signed(product_im_6[35:15]) + 21'(i_im_plus_6);

      result_re[sideband] <= saturate(total_re_7 >>> 1);
      result_im[sideband] <= saturate(total_im_7 >>> 1);
    end
  end

  assign out_usb_re = result_re[0];
  assign out_usb_im = result_im[0];
  assign out_lsb_re = result_re[1];
  assign out_lsb_im = result_im[1];

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767)  return 16'sd32767;
    if (value < -21'sd32767) return -16'sd32767;
    return value[15:0];
  endfunction

endmodule
