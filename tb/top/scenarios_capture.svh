// ============================================================================
// scenarios_capture.svh : tb_top lost capture words
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Integration boundaries at the pins
// ----------------------------------------------------------------------------
// A closing header's stamp names the pin sample of its integration's first
// sample (Spectrometer Specification, section 4.3), and the boundaries after
// it follow every N frames while N and the tick phase stay put. Only a header
// with the time verified will do, since before that its seconds count from
// another base. The PPS edges lie on whole seconds of the reference, so the
// marker sample of the edge nearest second s is s x 2 TPS plus the marker's
// own offset.
longint boundary_base   = -1;
longint boundary_length = 0;

function automatic longint marker_slot();
  return longint'($floor((g_adc[0].driver.marker_ps / 1000.0 + 1.0) / 4.0));
endfunction

task automatic take_boundaries();
  int seen;
  do begin
    seen = host.closing_headers;
    wait (host.closing_headers != seen);
  end while (host.closing_kind != 1 || host.closing_flags[3:0] == 4'hF || host.closing_flags[9]);
  boundary_base   = 2 * (longint'(TICKS_PER_SECOND) * longint'(host.closing_seconds) + longint'(host.closing_ticks))
                    + marker_slot();
  boundary_length = 2 * longint'(host.closing_frames) * BINS;
  event_line($sformatf("boundaries from seq %0d: slot %0d, every %0d slots", host.closing_seq, boundary_base,
                       boundary_length));
endtask

// ----------------------------------------------------------------------------
// Dropout at a pin slot
// ----------------------------------------------------------------------------
// Drops the DCO periods of `samples` samples of one ADC from slot first on,
// once the driver has been seen short of that slot.
task automatic drop_samples_at(input int adc, input longint first, input int samples, input string what,
                               input string place);
  longint reached;

  #(first * 4.0 - 40.0 - $realtime);
  case (adc)
    0: reached = g_adc[0].driver.slot;
    1: reached = g_adc[1].driver.slot;
    2: reached = g_adc[2].driver.slot;
    default: reached = g_adc[3].driver.slot;
  endcase
  check(reached < first, $sformatf("ADC %0d already at slot %0d for a loss at %0d", adc, reached, first));
  event_line($sformatf("disturb 0x%03x %s on input %0d, %s", 11'h400 | (1 << adc), what, adc, place));
  event_line($sformatf("loss %0d %0d %0d %s", adc, first, samples, place));
  case (adc)
    0: g_adc[0].driver.dropout_at(first, samples);
    1: g_adc[1].driver.dropout_at(first, samples);
    2: g_adc[2].driver.dropout_at(first, samples);
    default: g_adc[3].driver.dropout_at(first, samples);
  endcase
endtask

// ----------------------------------------------------------------------------
// One lost word
// ----------------------------------------------------------------------------
// Two missing DCO periods drop exactly one capture word and keep the word
// pairing, so only the aligner's marker check at the next marker finds the
// loss. Each case takes the next boundary, at least two integrations after
// the previous case, at which the marker lies where the case needs it:
//   last    the word that ends at the boundary, or with spread the first
//           word after the last marker before it, the marker check then
//           falling in the next integration
//   across  the last sample before the boundary and the first after it
//   first   the first word after the boundary
task automatic lose_word(input int adc, input string place, input bit spread, inout longint index);
  longint boundary;
  longint residue;
  longint first;
  bit     fits;
  logic [31:0] count;
  logic [31:0] value;

  host.read(adc_register(adc, 'h320), count);
  do begin
    index++;
    boundary = boundary_base + index * boundary_length;
    residue  = (boundary - marker_slot()) % 50;
    case (place)
      "last":   fits = spread ? residue >= 20 : residue >= 4;
      "across": fits = residue != 0;
      default:  fits = 1'b1;
    endcase
  end while (!fits || boundary * 4.0 < $realtime + 4000.0);

  case (place)
    "last":   first = spread ? boundary - residue + 2 : boundary - 2;
    "across": first = boundary - 1;
    default:  first = boundary;
  endcase

  drop_samples_at(adc, first, 2, "one word lost", place);

  // the loss must be seen, and the input placed again
  #2000.0;
  wait_placed(4'(1 << adc));
  host.read(adc_register(adc, 'h320), value);
  check(value[15:0] != count[15:0], $sformatf("COUNT_MARKER of ADC %0d did not move for a lost word (%s)", adc,
                                               place));
endtask

task automatic scenario_word_loss();
  longint index;
  event_line("expect matched 4");
  bring_up(ci_frames);
  take_boundaries();
  index = 0;
  for (int adc = 0; adc < 4; adc++) begin
    lose_word(adc, "last", adc % 2 == 1, index);
    index++;
    lose_word(adc, "across", 1'b0, index);
    index++;
    lose_word(adc, "first", 1'b0, index);
    index++;
  end
  event_line("quiet 0x07FF");
  wait_clean(1);
endtask

// ----------------------------------------------------------------------------
// Whole marker periods lost
// ----------------------------------------------------------------------------
// Fifty missing DCO periods drop 25 words, one marker period, so every later
// marker still sits at the placement phase and only the aligner's level check
// can find the loss. A gap of 100 periods also outlasts the clock monitor's
// window, so that input locks again from the edge measurement. Two inputs
// lose words in each round, at these places of one integration:
//   middle  the gap centred in the middle frame of the integration
//   across  half the gap before its first sample and half after it
//   first   the gap from its first sample
// Each round leaves the integration that starts after both relocks
// undisturbed, and a gap at or across a boundary comes one integration later
// still, because its alignment-lost flag falls in the integration before.
task automatic lose_periods(input int adc, input int words, input string place, input longint boundary);
  longint first;

  case (place)
    "middle": first = boundary + boundary_length / (4 * BINS) * 2 * BINS + BINS - words;
    "across": first = boundary - words;
    default:  first = boundary;
  endcase

  drop_samples_at(adc, first, 2 * words, $sformatf("%0d words lost", words), place);
endtask

// The loss counted and its cause a level step
task automatic expect_level_loss(input int adc, input int words, input logic [31:0] previous);
  logic [31:0] status;
  logic [31:0] count;
  logic [31:0] clock;
  host.read(adc_register(adc, ADC_STATUS), status);
  host.read(adc_register(adc, 'h320), count);
  host.read(adc_register(adc, 'h31C), clock);
  event_line($sformatf("loss_seen %0d cause %0d count_marker %0d to %0d count_clock %0d", adc, status[14:12],
                       previous[15:0], count[15:0], clock[15:0]));
  check(status[14:12] == 3'd3, $sformatf("ADC %0d STATUS %08x: last loss cause %0d after %0d lost words, %s", adc,
                                         status, status[14:12], words, "expected 3, a level step"));
  check(count[15:0] != previous[15:0], $sformatf("COUNT_MARKER of ADC %0d did not move for %0d lost words", adc,
                                               words));
endtask

task automatic lose_two(input int adc_a, input int words_a, input string place_a, input int adc_b,
                        input int words_b, input string place_b, inout longint index);
  longint      boundary;
  logic [31:0] count_a;
  logic [31:0] count_b;

  host.read(adc_register(adc_a, 'h320), count_a);
  host.read(adc_register(adc_b, 'h320), count_b);
  if (place_a != "middle" || place_b != "middle") index++;
  do begin
    index++;
    boundary = boundary_base + index * boundary_length;
  end while ((boundary - 100) * 4.0 < $realtime + 4000.0);

  fork
    lose_periods(adc_a, words_a, place_a, boundary);
    lose_periods(adc_b, words_b, place_b, boundary);
  join

  // found by the level check, counted, and both inputs placed again
  #2000.0;
  wait_placed(4'(1 << adc_a | 1 << adc_b));
  expect_level_loss(adc_a, words_a, count_a);
  expect_level_loss(adc_b, words_b, count_b);
  event_line("quiet 0x07FF");
  index = longint'($floor(($realtime / 4.0 - boundary_base) / boundary_length)) + 1;
endtask

task automatic scenario_word_loss_25();
  longint index;
  event_line("expect matched 6");
  bring_up(ci_frames);
  take_boundaries();
  index = 0;
  lose_two(2, 25, "first", 3, 50, "middle", index);
  lose_two(0, 25, "middle", 1, 50, "first", index);
  lose_two(1, 25, "across", 0, 50, "across", index);
  wait_clean(1);
endtask
`endif
