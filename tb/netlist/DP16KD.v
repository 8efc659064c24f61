// ============================================================================
// DP16KD.v : ECP5 block RAM, model for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */

// The DP16KD that Yosys installs for simulation holds parameters only. This
// model follows the Yosys block RAM mapping of the ECP5: 1,024 words of 18
// bits, INITVAL_rr holding words 16 rr to 16 rr + 15 at 20-bit spacing. A
// port of 18 bits addresses a word by AD[13:4] with byte enables on AD[1:0],
// a port of 9 bits a half word by AD[13:3]. Both ports at 36 bits form the
// pseudo dual-port RAM: port A writes word pairs by AD[13:5] with byte
// enables on AD[3:0] and data on DIA and DIB, port B reads them onto DOA and
// DOB. Outputs are unregistered (NOREG) or, in true dual-port mode, taken
// once more by the output register (OUTREG) at the next edge of the port's
// clock while OCE is high. The reset clears the read latch and the output
// register. Any other setting stops the simulation at time zero.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
  input  DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8,
  input  ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA,
  input  RSTA, CSA2, CSA1, CSA0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10,
  input  DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12,
  input  ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12,
  output DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam bit PSEUDO = DATA_WIDTH_A == 36;

  // Settings check
  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 9) ||
        !(DATA_WIDTH_B == 36 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 9) || (DATA_WIDTH_B == 36 && !PSEUDO))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
        (PSEUDO && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")))
      $fatal(1, "DP16KD %m: output register modes %0s and %0s are not modelled", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decoding is not modelled");
  end

  // Contents
  reg [17:0] memory [0:1023];

  task automatic load_row(input integer row, input [319:0] value);
    for (int word = 0; word < 16; word++) memory[16 * row + word] = value[20 * word +: 18];
  endtask

  initial begin
    load_row(0, INITVAL_00);
    load_row(1, INITVAL_01);
    load_row(2, INITVAL_02);
    load_row(3, INITVAL_03);
    load_row(4, INITVAL_04);
    load_row(5, INITVAL_05);
    load_row(6, INITVAL_06);
    load_row(7, INITVAL_07);
    load_row(8, INITVAL_08);
    load_row(9, INITVAL_09);
    load_row(10, INITVAL_0A);
    load_row(11, INITVAL_0B);
    load_row(12, INITVAL_0C);
    load_row(13, INITVAL_0D);
    load_row(14, INITVAL_0E);
    load_row(15, INITVAL_0F);
    load_row(16, INITVAL_10);
    load_row(17, INITVAL_11);
    load_row(18, INITVAL_12);
    load_row(19, INITVAL_13);
    load_row(20, INITVAL_14);
    load_row(21, INITVAL_15);
    load_row(22, INITVAL_16);
    load_row(23, INITVAL_17);
    load_row(24, INITVAL_18);
    load_row(25, INITVAL_19);
    load_row(26, INITVAL_1A);
    load_row(27, INITVAL_1B);
    load_row(28, INITVAL_1C);
    load_row(29, INITVAL_1D);
    load_row(30, INITVAL_1E);
    load_row(31, INITVAL_1F);
    load_row(32, INITVAL_20);
    load_row(33, INITVAL_21);
    load_row(34, INITVAL_22);
    load_row(35, INITVAL_23);
    load_row(36, INITVAL_24);
    load_row(37, INITVAL_25);
    load_row(38, INITVAL_26);
    load_row(39, INITVAL_27);
    load_row(40, INITVAL_28);
    load_row(41, INITVAL_29);
    load_row(42, INITVAL_2A);
    load_row(43, INITVAL_2B);
    load_row(44, INITVAL_2C);
    load_row(45, INITVAL_2D);
    load_row(46, INITVAL_2E);
    load_row(47, INITVAL_2F);
    load_row(48, INITVAL_30);
    load_row(49, INITVAL_31);
    load_row(50, INITVAL_32);
    load_row(51, INITVAL_33);
    load_row(52, INITVAL_34);
    load_row(53, INITVAL_35);
    load_row(54, INITVAL_36);
    load_row(55, INITVAL_37);
    load_row(56, INITVAL_38);
    load_row(57, INITVAL_39);
    load_row(58, INITVAL_3A);
    load_row(59, INITVAL_3B);
    load_row(60, INITVAL_3C);
    load_row(61, INITVAL_3D);
    load_row(62, INITVAL_3E);
    load_row(63, INITVAL_3F);
  end

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  reg [17:0] out_a        = 18'd0;
  reg [17:0] out_b        = 18'd0;
  reg [17:0] out_a_pseudo = 18'd0;

  // One access of a true dual-port side: the write and what the port reads
  task automatic access(input integer width, input [13:0] address, input [17:0] data, input write,
                        input [127:0] mode, inout [17:0] out);
    integer    word;
    reg [17:0] old;
    word = address[13:4];
    old  = memory[word];
    if (width == 18) begin
      if (write && address[0]) memory[word][8:0]  = data[8:0];
      if (write && address[1]) memory[word][17:9] = data[17:9];
      if (!write || mode == "WRITETHROUGH") out = memory[word];
      else if (mode == "READBEFOREWRITE") out = old;
    end else begin
      if (write) memory[word][9 * address[3] +: 9] = data[8:0];
      if (!write || mode == "WRITETHROUGH") out = {9'd0, memory[word][9 * address[3] +: 9]};
      else if (mode == "READBEFOREWRITE") out = {9'd0, old[9 * address[3] +: 9]};
    end
  endtask

  // A synchronous reset acts only at a clock edge, so only the asynchronous
  // mode puts the reset in the sensitivity lists.
  wire reset_async_a = RSTA && RESETMODE == "ASYNC";
  wire reset_async_b = RSTB && RESETMODE == "ASYNC";

  // Port A, the write port of the pseudo dual-port RAM
  always @(posedge clock_a or posedge reset_async_a)
    if (reset_async_a) begin
      if (!PSEUDO) out_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (PSEUDO) begin
        if (WEA) begin
          if (address_a[0]) memory[2 * address_a[13:5]][8:0]      <= data_a[8:0];
          if (address_a[1]) memory[2 * address_a[13:5]][17:9]     <= data_a[17:9];
          if (address_a[2]) memory[2 * address_a[13:5] + 1][8:0]  <= data_b[8:0];
          if (address_a[3]) memory[2 * address_a[13:5] + 1][17:9] <= data_b[17:9];
        end
      end else if (RSTA) begin
        out_a <= 18'd0;
      end else begin
        reg [17:0] value;
        value = out_a;
        access(DATA_WIDTH_A, address_a, data_a, WEA, WRITEMODE_A, value);
        out_a <= value;
      end
    end

  // Port B, the read port of the pseudo dual-port RAM
  always @(posedge clock_b or posedge reset_async_b)
    if (reset_async_b) begin
      out_a_pseudo <= 18'd0;
      out_b        <= 18'd0;
    end else if (CEB && select_b) begin
      if (RSTB) begin
        out_a_pseudo <= 18'd0;
        out_b        <= 18'd0;
      end else if (PSEUDO) begin
        out_a_pseudo <= memory[2 * address_b[13:5]];
        out_b        <= memory[2 * address_b[13:5] + 1];
      end else begin
        reg [17:0] value;
        value = out_b;
        access(DATA_WIDTH_B, address_b, data_b, WEB, WRITEMODE_B, value);
        out_b <= value;
      end
    end

  // Output registers, true dual-port mode only
  reg [17:0] registered_a = 18'd0;
  reg [17:0] registered_b = 18'd0;

  always @(posedge clock_a or posedge reset_async_a)
    if (RSTA) registered_a <= 18'd0;
    else if (OCEA) registered_a <= out_a;

  always @(posedge clock_b or posedge reset_async_b)
    if (RSTB) registered_b <= 18'd0;
    else if (OCEB) registered_b <= out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    PSEUDO ? out_a_pseudo : REGMODE_A == "OUTREG" ? registered_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    REGMODE_B == "OUTREG" ? registered_b : out_b;

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
