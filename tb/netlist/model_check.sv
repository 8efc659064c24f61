// ============================================================================
// model_check.sv : block RAM and multiplier models against RTL
// ============================================================================

`timescale 1ns / 1ps

// Memories of the three shapes Yosys maps the design's RAMs to, written
// plainly, and below them memories with a register behind the read port.
// Yosys maps them to DP16KD, and the bench compares the mapped copy
// (model_memories_net), simulated with tb/netlist/DP16KD.v, to this one.
module model_memories (
  input  logic        clk_w,
  input  logic        clk_r,
  input  logic        rst,
  input  logic        we36,
  input  logic [8:0]  wa36,
  input  logic [35:0] wd36,
  input  logic [8:0]  ra36,
  output logic [35:0] rd36,
  input  logic        we18,
  input  logic [9:0]  a18,
  input  logic [17:0] d18,
  output logic [17:0] q18,
  input  logic        we9,
  input  logic [10:0] a9,
  input  logic [8:0]  d9,
  output logic [8:0]  q9,
  input  logic        enable,
  input  logic        clear,
  input  logic        we_dual,
  input  logic [9:0]  wa_dual,
  input  logic [17:0] wd_dual,
  input  logic [9:0]  ra_dual,
  output logic [17:0] q_dual,
  output logic [17:0] q_read_enable,
  output logic [17:0] q_both_write,
  output logic [17:0] q_both_read,
  output logic [17:0] q_enable,
  output logic [17:0] q_tapped,
  output logic [17:0] tap,
  output logic [17:0] q_parity,
  output logic        parity,
  output logic [17:0] q_crossed,
  output logic [17:0] q_cleared,
  output logic [17:0] q_preset,
  output logic [17:0] q_ram_reset,
  output logic [17:0] q_falling,
  output logic [35:0] q_wide,
  output logic [35:0] q_wide_cleared,
  input  logic        we_narrow,
  input  logic [10:0] wa_narrow,
  input  logic [8:0]  wd_narrow,
  input  logic [10:0] ra_narrow,
  output logic [8:0]  q_narrow
);

  // Pseudo dual port, 512 x 36, initial contents, output reset
  logic [35:0] wide [512];
  initial for (int i = 0; i < 512; i++) wide[i] = {4'(i), 32'(i * 32'h9E3779B1)};
  always_ff @(posedge clk_w) if (we36) wide[wa36] <= wd36;
  always_ff @(posedge clk_r or posedge rst)
    if (rst) rd36 <= '0;
    else     rd36 <= wide[ra36];

  // Pseudo dual port, 512 x 36, read register cleared synchronously (RSTB)
  logic [35:0] wide_cleared [512];
  initial for (int i = 0; i < 512; i++) wide_cleared[i] = {4'(i + 7), 32'(i * 32'h7F4A7C15)};
  always_ff @(posedge clk_w) if (we36) wide_cleared[wa36] <= ~wd36;
  always_ff @(posedge clk_r)
    if (clear) q_wide_cleared <= '0;
    else       q_wide_cleared <= wide_cleared[ra36];

  // One port, 1,024 x 18, read before write
  logic [17:0] middle [1024];
  initial for (int i = 0; i < 1024; i++) middle[i] = 18'(i * 7919);
  always_ff @(posedge clk_w) begin
    if (we18) middle[a18] <= d18;
    q18 <= middle[a18];
  end

  // One port, 2,048 x 9, read before write
  logic [8:0] narrow [2048];
  initial for (int i = 0; i < 2048; i++) narrow[i] = 9'(i * 37);
  always_ff @(posedge clk_r) begin
    if (we9) narrow[a9] <= d9;
    q9 <= narrow[a9];
  end

  // ==========================================================================
  // Read data registered once more
  // ==========================================================================
  // Each memory below has one fabric register behind its read port. The
  // register of the first four must move into the DP16KD output register.
  // Each of the others breaks one condition of that move and must keep its
  // flip-flops.

  // Write on clk_w, read on clk_r, 1,024 x 18
  logic [17:0] dual_clock [1024];
  logic [17:0] dual_clock_read;
  initial for (int i = 0; i < 1024; i++) dual_clock[i] = 18'(i * 40503);
  always_ff @(posedge clk_w) if (we_dual) dual_clock[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) dual_clock_read <= dual_clock[ra_dual];
  always_ff @(posedge clk_r) q_dual <= dual_clock_read;

  // Write on clk_r, read on clk_w, 2,048 x 9
  logic [8:0] dual_narrow [2048];
  logic [8:0] dual_narrow_read;
  initial for (int i = 0; i < 2048; i++) dual_narrow[i] = 9'(i * 229 + 5);
  always_ff @(posedge clk_r) if (we_narrow) dual_narrow[wa_narrow] <= wd_narrow;
  always_ff @(posedge clk_w) dual_narrow_read <= dual_narrow[ra_narrow];
  always_ff @(posedge clk_w) q_narrow <= dual_narrow_read;

  // Both ports read, port A read before write on clk_w
  logic [17:0] both_ports [1024];
  logic [17:0] both_ports_write, both_ports_read;
  initial for (int i = 0; i < 1024; i++) both_ports[i] = 18'(i * 3001 + 17);
  always_ff @(posedge clk_w) begin
    if (we_dual) both_ports[wa_dual] <= wd_dual;
    both_ports_write <= both_ports[wa_dual];
  end
  always_ff @(posedge clk_r) both_ports_read <= both_ports[ra_dual];
  always_ff @(posedge clk_w) q_both_write <= both_ports_write;
  always_ff @(posedge clk_r) q_both_read <= both_ports_read;

  // Read enable on the block RAM port, which holds DO while it is low
  logic [17:0] read_enabled [1024];
  logic [17:0] read_enabled_read;
  initial for (int i = 0; i < 1024; i++) read_enabled[i] = 18'(i * 1009 + 3);
  always_ff @(posedge clk_w) if (we_dual) read_enabled[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) if (enable) read_enabled_read <= read_enabled[ra_dual];
  always_ff @(posedge clk_r) q_read_enable <= read_enabled_read;

  // Kept: enable on the extra register
  logic [17:0] held [1024];
  logic [17:0] held_read;
  initial for (int i = 0; i < 1024; i++) held[i] = 18'(i * 613 + 1);
  always_ff @(posedge clk_w) if (we_dual) held[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) held_read <= held[ra_dual];
  always_ff @(posedge clk_r) if (enable) q_enable <= held_read;

  // Kept: read data also on an output port
  logic [17:0] tapped [1024];
  initial for (int i = 0; i < 1024; i++) tapped[i] = 18'(i * 877 + 9);
  always_ff @(posedge clk_w) if (we_dual) tapped[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) tap <= tapped[ra_dual];
  always_ff @(posedge clk_r) q_tapped <= tap;

  // Kept: read data also into logic
  logic [17:0] checked [1024];
  logic [17:0] checked_read;
  initial for (int i = 0; i < 1024; i++) checked[i] = 18'(i * 1291 + 2);
  always_ff @(posedge clk_w) if (we_dual) checked[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) checked_read <= checked[ra_dual];
  always_ff @(posedge clk_r) q_parity <= checked_read;
  assign parity = ^checked_read;

  // Kept: extra register on the other clock
  logic [17:0] crossed [1024];
  logic [17:0] crossed_read;
  initial for (int i = 0; i < 1024; i++) crossed[i] = 18'(i * 2089 + 4);
  always_ff @(posedge clk_w) if (we_dual) crossed[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) crossed_read <= crossed[ra_dual];
  always_ff @(posedge clk_w) q_crossed <= crossed_read;

  // Kept: synchronous clear on the extra register
  logic [17:0] cleared [1024];
  logic [17:0] cleared_read;
  initial for (int i = 0; i < 1024; i++) cleared[i] = 18'(i * 353 + 6);
  always_ff @(posedge clk_w) if (we_dual) cleared[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) cleared_read <= cleared[ra_dual];
  always_ff @(posedge clk_r)
    if (clear) q_cleared <= '0;
    else       q_cleared <= cleared_read;

  // Kept: extra register starting at ones (REGSET SET)
  logic [17:0] preset [1024];
  logic [17:0] preset_read;
  initial for (int i = 0; i < 1024; i++) preset[i] = 18'(i * 4099 + 8);
  initial q_preset = '1;
  always_ff @(posedge clk_w) if (we_dual) preset[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r) preset_read <= preset[ra_dual];
  always_ff @(posedge clk_r) q_preset <= preset_read;

  // Kept: reset on the block RAM port
  logic [17:0] ram_reset [1024];
  logic [17:0] ram_reset_read;
  initial for (int i = 0; i < 1024; i++) ram_reset[i] = 18'(i * 521 + 10);
  always_ff @(posedge clk_w) if (we_dual) ram_reset[wa_dual] <= wd_dual;
  always_ff @(posedge clk_r or posedge clear)
    if (clear) ram_reset_read <= '0;
    else       ram_reset_read <= ram_reset[ra_dual];
  always_ff @(posedge clk_r) q_ram_reset <= ram_reset_read;

  // Kept: read port and extra register on the falling edge
  logic [17:0] falling [1024];
  logic [17:0] falling_read;
  initial for (int i = 0; i < 1024; i++) falling[i] = 18'(i * 769 + 12);
  always_ff @(posedge clk_w) if (we_dual) falling[wa_dual] <= wd_dual;
  always_ff @(negedge clk_r) falling_read <= falling[ra_dual];
  always_ff @(negedge clk_r) q_falling <= falling_read;

  // Kept: pseudo dual port, 512 x 36
  logic [35:0] wide_registered [512];
  logic [35:0] wide_registered_read;
  initial for (int i = 0; i < 512; i++) wide_registered[i] = {4'(i + 3), 32'(i * 32'h61C88647)};
  always_ff @(posedge clk_w) if (we_dual) wide_registered[wa_dual[8:0]] <= {wd_dual, ~wd_dual};
  always_ff @(posedge clk_r) wide_registered_read <= wide_registered[ra_dual[8:0]];
  always_ff @(posedge clk_r) q_wide <= wide_registered_read;

endmodule

// The design's multiplier at full and reduced width
module model_multipliers (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  input  logic signed [16:0] c,
  output logic signed [35:0] p18,
  output logic signed [34:0] p17
);

  pipelined_multiplier #(.A_W(18), .B_W(18)) u_full    (.clk(clk), .a(a), .b(b), .product(p18));
  pipelined_multiplier #(.A_W(17), .B_W(18)) u_reduced (.clk(clk), .a(c), .b(b), .product(p17));

endmodule

module tb_models;

  logic               clk_w = 1'b0;
  logic               clk_r = 1'b0;
  logic               rst   = 1'b1;
  logic               we36 = 1'b0, we18 = 1'b0, we9 = 1'b0;
  logic [8:0]         wa36 = '0, ra36 = '0;
  logic [35:0]        wd36 = '0;
  logic [9:0]         a18  = '0;
  logic [17:0]        d18  = '0;
  logic [10:0]        a9   = '0;
  logic [8:0]         d9   = '0;
  logic signed [17:0] a = '0, b = '0;
  logic signed [16:0] c = '0;
  wire  [35:0]        rd36_rtl, rd36_net;
  wire  [17:0]        q18_rtl, q18_net;
  wire  [8:0]         q9_rtl, q9_net;
  wire  signed [35:0] p18_rtl, p18_net;
  wire  signed [34:0] p17_rtl, p17_net;
  logic               enable = 1'b0, clear = 1'b0;
  logic               we_dual = 1'b0, we_narrow = 1'b0;
  logic [9:0]         wa_dual = '0, ra_dual = '0;
  logic [17:0]        wd_dual = '0;
  logic [10:0]        wa_narrow = '0, ra_narrow = '0;
  logic [8:0]         wd_narrow = '0;
  wire  [17:0]        q_dual_rtl, q_dual_net, q_read_enable_rtl, q_read_enable_net;
  wire  [17:0]        q_both_write_rtl, q_both_write_net, q_both_read_rtl, q_both_read_net;
  wire  [17:0]        q_enable_rtl, q_enable_net, q_tapped_rtl, q_tapped_net, tap_rtl, tap_net;
  wire  [17:0]        q_parity_rtl, q_parity_net, q_crossed_rtl, q_crossed_net;
  wire                parity_rtl, parity_net;
  wire  [17:0]        q_cleared_rtl, q_cleared_net, q_preset_rtl, q_preset_net;
  wire  [17:0]        q_ram_reset_rtl, q_ram_reset_net, q_falling_rtl, q_falling_net;
  wire  [35:0]        q_wide_rtl, q_wide_net, q_wide_cleared_rtl, q_wide_cleared_net;
  wire  [8:0]         q_narrow_rtl, q_narrow_net;

  model_memories rtl_memories (.clk_w, .clk_r, .rst, .we36, .wa36, .wd36, .ra36, .rd36(rd36_rtl),
                               .we18, .a18, .d18, .q18(q18_rtl), .we9, .a9, .d9, .q9(q9_rtl),
                               .enable, .clear, .we_dual, .wa_dual, .wd_dual, .ra_dual,
                               .q_dual(q_dual_rtl), .q_read_enable(q_read_enable_rtl),
                               .q_both_write(q_both_write_rtl), .q_both_read(q_both_read_rtl),
                               .q_enable(q_enable_rtl), .q_tapped(q_tapped_rtl), .tap(tap_rtl),
                               .q_parity(q_parity_rtl), .parity(parity_rtl), .q_crossed(q_crossed_rtl),
                               .q_cleared(q_cleared_rtl), .q_preset(q_preset_rtl),
                               .q_ram_reset(q_ram_reset_rtl), .q_falling(q_falling_rtl), .q_wide(q_wide_rtl),
                               .q_wide_cleared(q_wide_cleared_rtl),
                               .we_narrow, .wa_narrow, .wd_narrow, .ra_narrow, .q_narrow(q_narrow_rtl));
  model_memories_net net_memories (.clk_w, .clk_r, .rst, .we36, .wa36, .wd36, .ra36, .rd36(rd36_net),
                                   .we18, .a18, .d18, .q18(q18_net), .we9, .a9, .d9, .q9(q9_net),
                                   .enable, .clear, .we_dual, .wa_dual, .wd_dual, .ra_dual,
                                   .q_dual(q_dual_net), .q_read_enable(q_read_enable_net),
                                   .q_both_write(q_both_write_net), .q_both_read(q_both_read_net),
                                   .q_enable(q_enable_net), .q_tapped(q_tapped_net), .tap(tap_net),
                                   .q_parity(q_parity_net), .parity(parity_net), .q_crossed(q_crossed_net),
                                   .q_cleared(q_cleared_net), .q_preset(q_preset_net),
                                   .q_ram_reset(q_ram_reset_net), .q_falling(q_falling_net), .q_wide(q_wide_net),
                                   .q_wide_cleared(q_wide_cleared_net),
                                   .we_narrow, .wa_narrow, .wd_narrow, .ra_narrow, .q_narrow(q_narrow_net));
  model_multipliers rtl_multipliers (.clk(clk_w), .a, .b, .c, .p18(p18_rtl), .p17(p17_rtl));
  model_multipliers_net net_multipliers (.clk(clk_w), .a, .b, .c, .p18(p18_net), .p17(p17_net));

  always #4.0 clk_w = ~clk_w;
  always #5.0 clk_r = ~clk_r;

  int compared = 0;
  int errors   = 0;

  task automatic compare(input string name, input logic [35:0] expected, input logic [35:0] actual);
    compared++;
    if (expected !== actual) begin
      if (errors < 10) $display("tb_models: FAIL %s is %h, the RTL gives %h at %0t", name, actual, expected, $time);
      errors++;
    end
  endtask

  always @(negedge clk_r) if (!rst) begin
    compare("36-bit read", rd36_rtl, rd36_net);
    compare("36-bit read, cleared", q_wide_cleared_rtl, q_wide_cleared_net);
    compare("9-bit read", 36'(q9_rtl), 36'(q9_net));
  end

  always @(negedge clk_w) if (!rst) begin
    compare("18-bit read", 36'(q18_rtl), 36'(q18_net));
    compare("18 x 18 product", p18_rtl, p18_net);
    compare("17 x 18 product", 36'(p17_rtl), 36'(p17_net));
  end

  // Registered reads
  always @(negedge clk_r) if (!rst) begin
    compare("registered read", 36'(q_dual_rtl), 36'(q_dual_net));
    compare("registered read, read enable", 36'(q_read_enable_rtl), 36'(q_read_enable_net));
    compare("registered read, port B of two", 36'(q_both_read_rtl), 36'(q_both_read_net));
    compare("registered read, register enable", 36'(q_enable_rtl), 36'(q_enable_net));
    compare("registered read, tapped", 36'(q_tapped_rtl), 36'(q_tapped_net));
    compare("tap", 36'(tap_rtl), 36'(tap_net));
    compare("registered read, parity load", 36'(q_parity_rtl), 36'(q_parity_net));
    compare("parity", 36'(parity_rtl), 36'(parity_net));
    compare("registered read, cleared", 36'(q_cleared_rtl), 36'(q_cleared_net));
    compare("registered read, preset", 36'(q_preset_rtl), 36'(q_preset_net));
    compare("registered read, block RAM reset", 36'(q_ram_reset_rtl), 36'(q_ram_reset_net));
    compare("registered 36-bit read", q_wide_rtl, q_wide_net);
  end

  always @(negedge clk_w) if (!rst) begin
    compare("registered 9-bit read", 36'(q_narrow_rtl), 36'(q_narrow_net));
    compare("registered read, port A of two", 36'(q_both_write_rtl), 36'(q_both_write_net));
    compare("registered read, other clock", 36'(q_crossed_rtl), 36'(q_crossed_net));
  end

  always @(posedge clk_r) if (!rst) compare("registered read, falling edge", 36'(q_falling_rtl), 36'(q_falling_net));

  // Registered reads, random accesses
  // These draw from their own xorshift generator to leave the $urandom
  // sequence of the accesses below as it was. They change 0.5 ns after the
  // falling edge of clk_w, because both clocks fall together every 40 ns and
  // the falling-edge read and the asynchronous clear would race them there.
  // The read address is moved off the written word where the rising edge of
  // clk_w meets the falling edge of clk_r, as that pair collides in the RAM.
  int unsigned draw_state = 32'h2545F491;
  bit          edges_meet;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  initial begin
    @(negedge rst);
    forever begin
      @(negedge clk_w);
      edges_meet = $time % 40 == 16;
      #0.5;
      enable    = draw() % 2 == 0;
      clear     = draw() % 32 == 0;
      we_dual   = draw() % 3 == 0;
      wa_dual   = 10'(draw());
      wd_dual   = 18'(draw());
      ra_dual   = 10'(draw());
      we_narrow = draw() % 3 == 0;
      wa_narrow = 11'(draw());
      wd_narrow = 9'(draw());
      ra_narrow = 11'(draw());
      if (edges_meet && ra_dual[8:0] == wa_dual[8:0]) ra_dual[0] = !ra_dual[0];
    end
  end

  // Random accesses, with the extreme operands one time in eight
  initial begin
    #23.0 rst = 1'b0;
    repeat (20000) begin
      @(negedge clk_w);
      we36 = $urandom % 4 == 0;
      wa36 = 9'($urandom);
      wd36 = {4'($urandom), 32'($urandom)};
      ra36 = 9'($urandom);
      we18 = $urandom % 3 == 0;
      a18  = 10'($urandom);
      d18  = 18'($urandom);
      we9  = $urandom % 3 == 0;
      a9   = 11'($urandom);
      d9   = 9'($urandom);
      a    = 18'($urandom);
      b    = 18'($urandom);
      c    = 17'($urandom);
      if ($urandom % 8 == 0) begin
        a = 18'sh20000;
        b = 18'sh20000;
        c = 17'sh10000;
      end
    end
    if (errors != 0) $fatal(1, "tb_models: FAIL %0d of %0d comparisons differ", errors, compared);
    $display("tb_models: PASS %0d comparisons of the mapped block RAMs and multipliers equal the RTL", compared);
    $finish;
  end

endmodule
