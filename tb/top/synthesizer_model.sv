// ============================================================================
// synthesizer_model.sv : tone synthesizer with SPI words and settling
// ============================================================================

`timescale 1ns / 1ps

// Mode 0, MSB first, 24 bits a word, latched when chip select rises. Register
// 0x01 holds the tone's offset from the LO (two's complement, 250 MHz / 65,536
// a step, negative for the lower sideband) and register 0x02 bit 0 turns the
// output on. Any other register is accepted and has no effect. After every
// latched word the output keeps its previous state for settle_ns and then
// takes the new one, with lock low in between. The output is reported as the
// segment of ADC samples that carries it: 0 without tone, otherwise the
// segment that segment_of gives for the offset word. While lose_lock holds,
// lock stays low and the output carries no tone, and regain_lock restores the
// settled state.
module synthesizer_model (
  input  logic sclk,
  input  logic mosi,
  input  logic cs_n,
  output logic lock
);

  logic [23:0] shift;
  int          bits;
  logic [23:0] words [$];
  int          capture = 0;
  real         select_time = 0.0;

  real         settle_ns = 0.0;
  int          segment_of [int];
  logic [15:0] frequency = '0;
  bit          output_on = 1'b0;
  int          segment = 0;
  int          settling = 0;
  int          unknown_words = 0;
  bit          unlocked = 1'b0;
  int          settled_segment = 0;

  initial lock = 1'b1;

  always @(negedge cs_n) begin
    bits = 0;
    select_time = $realtime;
  end

  always @(posedge sclk) if (!cs_n) begin
    shift = {shift[22:0], mosi};
    bits++;
  end

  always @(posedge cs_n) begin
    if (capture != 0) $fdisplay(capture, "S %0.3f %06x %0d %0.3f", $realtime, shift, bits, select_time);
    if (bits == 24) begin
      words.push_back(shift);
      latch(shift);
    end
  end

  task automatic latch(input logic [23:0] word);
    int target;
    case (word[23:16])
      8'h01:   frequency = word[15:0];
      8'h02:   output_on = word[0];
      default: ;
    endcase
    target = 0;
    if (output_on) begin
      if (segment_of.exists(int'(frequency))) target = segment_of[int'(frequency)];
      else unknown_words++;
    end
    settling++;
    lock = 1'b0;
    fork
      begin
        #(settle_ns);
        settling--;
        if (settling == 0 && !unlocked) lock = 1'b1;
        settled_segment = target;
        if (!unlocked) segment = target;
      end
    join_none
  endtask

  // Loss of lock
  task automatic lose_lock();
    unlocked = 1'b1;
    lock = 1'b0;
    segment = 0;
  endtask

  task automatic regain_lock();
    unlocked = 1'b0;
    if (settling == 0) lock = 1'b1;
    segment = settled_segment;
  endtask

endmodule
