// ============================================================================
// scenarios_clear.svh : tb_top ADC counter clear at every sweep slot
// ============================================================================

`ifndef TB_GOLDEN
// ----------------------------------------------------------------------------
// Sweep slot at each clear
// ----------------------------------------------------------------------------
// The six counters of the four inputs sit in one LUT RAM of 32 slots, eight
// an input, which the counter sweep visits one slot a ctrl_clk cycle. The
// probe takes the sweep slot in the cycle in which a COMMAND write with bit 2
// reaches the capture unit. Sampled on the falling edge, so that the request
// and the slot belong to the same cycle.
localparam int SWEEP_SLOTS = 32;

int clear_slot    [4] = '{default: -1};
int clear_arrived [4] = '{default: 0};

`ifndef TB_NETLIST
always @(negedge dut.u_capture.ctrl_clk)
  for (int adc = 0; adc < 4; adc++)
    if (dut.u_capture.counter_clear[adc]) begin
      clear_slot[adc] = int'(dut.u_capture.sweep);
      clear_arrived[adc]++;
    end
`endif

function automatic string counter_name(input int index);
  case (index)
    0:       return "COUNT_LOCKS";
    1:       return "COUNT_CLOCK";
    2:       return "COUNT_MARKER";
    3:       return "COUNT_EMPTY";
    4:       return "COUNT_FULL";
    default: return "COUNT_REFUSED";
  endcase
endfunction

function automatic string slot_list(input logic [SWEEP_SLOTS-1:0] slots);
  string text;
  text = "";
  for (int slot = 0; slot < SWEEP_SLOTS; slot++)
    if (slots[slot]) text = {text, $sformatf(" %0d", slot)};
  return text == "" ? " none" : text;
endfunction

// STATUS and the six counters of one input in one request of 12 words,
// which passes COMMAND, read as zero
task automatic read_block(input int adc, output logic [31:0] status, output int counts [6]);
  logic [31:0] words [64];
  logic [31:0] data  [64];
  int          result;
  int          done;
  host.access(1, adc_register(adc, ADC_STATUS), 12, words, result, done, data);
  check(result == 0 && done == 12, $sformatf("read of the registers of input %0d: status %0d, %0d words", adc,
                                             result, done));
  status = result == 0 ? data[0] : '0;
  foreach (counts[index]) counts[index] = result == 0 ? int'(data[6 + index][15:0]) : -1;
endtask

function automatic bit locked_and_placed(input logic [31:0] status);
  return status[3] && status[9];
endfunction

// ----------------------------------------------------------------------------
// One clear at a chosen sweep slot
// ----------------------------------------------------------------------------
// Waits until the input is locked and placed again, then sends the write on
// the falling edge at which the sweep stands `lead` slots before the target.
// The lead is the path from the host to the capture unit, measured at the
// previous clear.
task automatic clear_at_slot(input int adc, input int target, inout int lead, output int slot,
                             output logic [5:0] kept);
  logic [31:0] status;
  int          previous [6];
  int          current  [6];
  int          launch;
  int          arrived;
  real         deadline;

  deadline = $realtime + 200000.0;
  read_block(adc, status, previous);
  while (!locked_and_placed(status) && $realtime < deadline) begin
    #2000.0;
    read_block(adc, status, previous);
  end
  check(locked_and_placed(status), $sformatf("input %0d: STATUS %08x, not locked and placed within 200 us", adc,
                                             status));
  check(previous[0] > 0, $sformatf("input %0d: COUNT_LOCKS reads %0d before the clear", adc, previous[0]));

`ifdef TB_NETLIST
  $fatal(1, "tb_top: the counter sweep probe needs the RTL hierarchy, not a netlist");
`else
  launch = (target - lead + SWEEP_SLOTS) % SWEEP_SLOTS;
  do @(negedge dut.u_capture.ctrl_clk); while (int'(dut.u_capture.sweep) != launch);
  arrived = clear_arrived[adc];
  host.write(adc_register(adc, ADC_COMMAND), 32'd4);
  check(clear_arrived[adc] == arrived + 1, $sformatf("input %0d: %0d clears reached the capture unit for one write",
                                                     adc, clear_arrived[adc] - arrived));
  slot = clear_slot[adc];
  lead = (slot - launch + SWEEP_SLOTS) % SWEEP_SLOTS;
`endif

  // every counter zero once the clear has ended, the input still placed
  #2000.0;
  read_block(adc, status, current);
  check(locked_and_placed(status), $sformatf("input %0d: STATUS %08x, not locked and placed after the clear", adc,
                                             status));
  kept = '0;
  foreach (current[index]) begin
    kept[index] = current[index] != 0;
    check(current[index] == 0,
          $sformatf("input %0d: %s reads %0d 2 us after a clear at sweep slot %0d (slot %0d of the input), %0d before",
                    adc, counter_name(index), current[index], slot, (slot - 8 * adc + SWEEP_SLOTS) % SWEEP_SLOTS,
                    previous[index]));
  end
  event_line($sformatf("clear input %0d target %0d slot %0d counts %0d %0d %0d %0d %0d %0d then %0d %0d %0d %0d %0d %0d",
                       adc, target, slot, previous[0], previous[1], previous[2], previous[3], previous[4],
                       previous[5], current[0], current[1], current[2], current[3], current[4], current[5]));
endtask

// The sequence number of the integration at the aligner output is kept, so
// that the scenario can wait for the closing header that shows the relock.
longint relock_sequence = 0;

task automatic relock_for_clear(input int adc);
  event_line($sformatf("disturb 0x%03x relock of input %0d for its next clear", 11'h400 | (1 << adc), adc));
`ifndef TB_NETLIST
  relock_sequence = longint'(dut.u_sequencer.current_sequence);
`endif
  host.write(adc_register(adc, ADC_COMMAND), 32'd1);
endtask

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
// Interface Specification, section 5.4: COMMAND bit 2 clears all six
// counters of its input, whatever the cycle in which it arrives. A clear
// leaves nothing to clear again, so every input is relocked by COMMAND bit 0
// after each of its clears, which sets its COUNT_LOCKS to 1 by the next
// round, and the lock after power-up serves the first. An input relocks
// while the other three are cleared.
//
// Each input is cleared once a round, at the first offset from its own first
// slot in its clear_offset order that none of its clears has reached: its
// own eight slots, the slot on each side, then six of the other 22 offsets,
// a different six on each input. The scenario fails unless every input was
// cleared at all 16 of its offsets, which between the four inputs covers
// every offset from an input's first slot and every slot of the sweep. The
// first round runs before any relock, so the integration it spans must stay
// clean.
localparam int CLEAR_OFFSETS = 16;
localparam int CLEAR_ROUNDS  = CLEAR_OFFSETS + 4;

function automatic int clear_offset(input int adc, input int index);
  if (index < 8) return index;
  if (index == 8) return 8;
  if (index == 9) return SWEEP_SLOTS - 1;
  return 9 + (6 * adc + index - 10) % 22;
endfunction

task automatic scenario_counter_clear();
  logic [SWEEP_SLOTS-1:0] wanted [4];
  logic [SWEEP_SLOTS-1:0] hit    [4];
  logic [SWEEP_SLOTS-1:0] left   [4];
  logic [SWEEP_SLOTS-1:0] every;
  logic [5:0]             kept;
  int                     lead;
  int                     index;
  int                     slot;
  int                     rounds;
  real                    clean_end;
  real                    deadline;
  bit                     more;

  foreach (wanted[adc]) begin
    wanted[adc] = '0;
    for (index = 0; index < CLEAR_OFFSETS; index++) wanted[adc][clear_offset(adc, index)] = 1'b1;
    hit[adc]  = '0;
    left[adc] = '0;
  end
  lead   = 0;
  rounds = 0;
  more   = 1'b1;

  bring_up(ci_frames);
  event_line("expect clean 1");
  clean_end = $realtime + 2.0 * ci_frames * FRAME_NS + 5000.0;

  while (rounds < CLEAR_ROUNDS && more) begin
    rounds++;
    for (int adc = 0; adc < 4; adc++) begin
      // first wanted offset not reached
      index = 0;
      while (index < CLEAR_OFFSETS && hit[adc][clear_offset(adc, index)]) index++;
      if (index == CLEAR_OFFSETS) continue;

      clear_at_slot(adc, (8 * adc + clear_offset(adc, index)) % SWEEP_SLOTS, lead, slot, kept);
      slot = (slot - 8 * adc + SWEEP_SLOTS) % SWEEP_SLOTS;
      hit[adc][slot] = 1'b1;
      if (kept != '0) left[adc][slot] = 1'b1;
      if (rounds > 1 && (hit[adc] & wanted[adc]) != wanted[adc]) relock_for_clear(adc);
    end

    // the first integration after the quiet point ended before any relock,
    // and longer integrations from then on keep the link mostly idle
    if (rounds == 1) begin
      set_frames(300);
      if ($realtime < clean_end) #(clean_end - $realtime);
      for (int adc = 0; adc < 4; adc++)
        if ((hit[adc] & wanted[adc]) != wanted[adc]) relock_for_clear(adc);
    end

    more = 1'b0;
    foreach (hit[adc]) if ((hit[adc] & wanted[adc]) != wanted[adc]) more = 1'b1;
  end

  // every wanted offset reached on every input
  every = '0;
  for (int adc = 0; adc < 4; adc++) begin
    event_line($sformatf("clear input %0d: offsets reached%s, counts left at offsets%s", adc, slot_list(hit[adc]),
                         slot_list(left[adc])));
    check((hit[adc] & wanted[adc]) == wanted[adc],
          $sformatf("input %0d: no clear arrived at offsets%s within %0d rounds", adc,
                    slot_list(wanted[adc] & ~hit[adc]), CLEAR_ROUNDS));
    every |= hit[adc];
  end
  check(every == '1, $sformatf("no input was cleared at offsets%s", slot_list(~every)));

  // the integration of the last relock closed
  deadline = $realtime + 1000000.0;
  while (longint'(host.closing_seq) < relock_sequence && $realtime < deadline) #1000.0;
  check(longint'(host.closing_seq) >= relock_sequence,
        $sformatf("integration %0d of the last relock not closed within 1 ms", relock_sequence));
endtask
`endif
