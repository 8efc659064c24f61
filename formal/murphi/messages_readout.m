-- ============================================================================
-- messages_readout.m : science accumulator banks, readout and headers
-- ============================================================================

-- Sizes
const
  FRAMES  : 2;   -- frames per integration
  PIPE    : 2;   -- frames between aligner tag and last write, at most FRAMES
  PACKETS : 2;   -- data packets per integration
  DEPTH   : 2;   -- readout FIFO records
  SEQ     : 16;  -- integration sequence numbers, modulo
  LAG     : 4;   -- open integrations beyond which no reset is applied
  SLOTS   : 4;   -- count table slots, sequence number modulo SLOTS

type
  seq_t    : 0..SEQ-1;
  bank_t   : 0..1;
  packet_t : 0..PACKETS-1;
  slot_t   : 0..SLOTS-1;
  ending_t : enum { COMPLETE, OVERRUN, ABORTED };

  frame_t : record
    seq   : seq_t;
    first : boolean;
    last  : boolean;
  end;

  -- Readout FIFO record (dsp_clk to sys_clk)
  record_t : record
    kind   : enum { DATA, CLOSE };
    seq    : seq_t;
    packet : packet_t;
    ending : ending_t;
  end;

var
  -- Sequencer, kept through a DSP reset
  opened     : seq_t;

  -- Sequencer and accumulator pipeline (dsp_clk)
  position   : 0..FRAMES-1;
  current    : seq_t;
  pipe       : array[0..PIPE-1] of frame_t;
  pipe_len   : 0..PIPE;

  -- Accumulator bank contents: integration and frames summed
  bank_seq    : array[bank_t] of seq_t;
  bank_frames : array[bank_t] of 0..FRAMES;

  -- Count table and its mirror, written together: integration and frames
  -- added, by slot
  slot_seq    : array[slot_t] of seq_t;
  slot_frames : array[slot_t] of 0..FRAMES;

  -- Count pass of the frame that ended last, run in the power-up domain
  pass_busy   : boolean;
  pass_seq    : seq_t;
  pass_first  : boolean;
  pass_last   : boolean;

  -- Closed bits of the readout's records of the last two integrations
  -- opened, kept through a DSP reset
  record_last : boolean;
  record_prev : boolean;

  -- DSP reset held until the records of the reset have been walked
  held        : boolean;
  limit_wait  : boolean;
  last_closed : boolean;
  prev_closed : boolean;

  -- Read engine (dsp_clk)
  read_seq     : seq_t;
  read_next    : 0..PACKETS;
  read_ending  : ending_t;
  queued_seq   : seq_t;
  queued_ended : boolean;

  -- Readout FIFO
  fifo     : array[0..DEPTH-1] of record_t;
  fifo_len : 0..DEPTH;

  -- Packetizer (sys_clk), cleared only at power-up
  closed      : seq_t;
  sent        : 0..PACKETS;
  abort_until : seq_t;

  -- Host view and checker state
  host_next    : seq_t;
  host_packets : 0..PACKETS;
  quiet        : boolean;
  seen_r12     : boolean;
  seen_second  : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ;
end;

function lag() : seq_t;
begin
  return (opened + SEQ - next_seq(closed)) % SEQ;
end;

function slot(s : seq_t) : slot_t;
begin
  return s % SLOTS;
end;

function parity(s : seq_t) : bank_t;
begin
  return s % 2;
end;

procedure push_data(s : seq_t; p : packet_t);
begin
  assert fifo_len < DEPTH "readout FIFO overflow";
  fifo[fifo_len].kind := DATA;
  fifo[fifo_len].seq := s;
  fifo[fifo_len].packet := p;
  fifo_len := fifo_len + 1;
end;

procedure push_close(s : seq_t; e : ending_t);
begin
  assert fifo_len < DEPTH "readout FIFO overflow";
  fifo[fifo_len].kind := CLOSE;
  fifo[fifo_len].seq := s;
  fifo[fifo_len].ending := e;
  fifo_len := fifo_len + 1;
end;

procedure pop();
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < fifo_len then fifo[i] := fifo[i+1]; end;
  end;
  undefine fifo[fifo_len - 1];
  fifo_len := fifo_len - 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_len := 0;
end;

procedure idle_engine();
begin
  undefine read_seq;
  undefine read_next;
  undefine read_ending;
end;

-- The descriptor's count words are read from the table when the engine
-- takes the integration.
procedure start_engine(s : seq_t; ended : boolean);
begin
  assert slot_seq[slot(s)] = s & slot_frames[slot(s)] = FRAMES
    "count words read before the last pass or after the slot was reused";
  read_seq := s;
  read_next := 0;
  if ended then
    read_ending := OVERRUN;
  else
    undefine read_ending;
  end;
end;

-- Host side: headers must arrive in sequence, once each, after their data.
procedure host_data(s : seq_t; p : packet_t);
begin
  assert s = host_next "data packet outside its integration";
  assert p = host_packets "data packet lost, repeated or out of order";
  host_packets := host_packets + 1;
end;

procedure host_close(s : seq_t; e : ending_t; count : 0..PACKETS);
begin
  assert s != opened "closing header for an integration not yet opened";
  assert s = host_next "closing header missing, repeated or out of order";
  assert count = host_packets "closing header miscounts its data packets";
  if e = COMPLETE then
    assert host_packets = PACKETS "complete header after partial data";
  end;
  host_next := next_seq(host_next);
  host_packets := 0;
end;

-- Close the oldest open integration as aborted. In the walk after a DSP
-- reset the two records of the reset that had closed take their counts
-- from the mirror.
procedure close_aborted();
begin
  if !isundefined(abort_until) then
    alias s : next_seq(closed) do
      if (s = (abort_until + SEQ - 1) % SEQ & last_closed)
         | (s = (abort_until + SEQ - 2) % SEQ & prev_closed) then
        assert slot_seq[slot(s)] = s & slot_frames[slot(s)] = FRAMES
          "reset record counts are not those of its own integration";
      end;
    end;
  end;
  host_close(next_seq(closed), ABORTED, sent);
  closed := next_seq(closed);
  sent := 0;
end;

-- ============================================================================
-- Power-up
-- ============================================================================

startstate "power-up"
  opened := 0;
  position := 0;
  undefine current;
  undefine pipe;
  pipe_len := 0;
  undefine bank_seq;
  bank_frames[0] := 0;
  bank_frames[1] := 0;
  undefine slot_seq;
  for i : slot_t do slot_frames[i] := 0; end;
  pass_busy := false;
  undefine pass_seq;
  undefine pass_first;
  undefine pass_last;
  record_last := false;
  record_prev := false;
  held := false;
  limit_wait := false;
  undefine last_closed;
  undefine prev_closed;
  idle_engine();
  undefine queued_seq;
  queued_ended := false;
  clear_fifo();
  closed := SEQ - 1;
  sent := 0;
  undefine abort_until;
  host_next := 0;
  host_packets := 0;
  quiet := false;
  seen_r12 := false;
  seen_second := false;
end;

-- ============================================================================
-- Sequencer and accumulator (dsp_clk)
-- ============================================================================

-- At a boundary the integration two back shares the new integration's bank,
-- so a readout of it that has not finished is ended as an overrun here,
-- one pipeline latency ahead of the first write. The packetizer sends at
-- link pace without back-pressure, so a closing record waits a few packet
-- times, far less than the half integration that a frame stands for here.
-- A frame passes the aligner whole in this step, and its count pass starts
-- at its end. A pass takes under a frame, so the next frame ends after it.
rule "tag frame"
  pipe_len < PIPE & isundefined(read_ending) & !held & !pass_busy
==>
begin
  if position = 0 then
    current := opened;
    opened := next_seq(opened);
    record_prev := record_last;
    record_last := false;
    if !isundefined(read_seq) then
      if parity(read_seq) = parity(current) & isundefined(read_ending) then
        read_ending := OVERRUN;
      end;
    end;
    if !isundefined(queued_seq) then
      if parity(queued_seq) = parity(current) then
        queued_ended := true;
      end;
    end;
  end;
  pipe[pipe_len].seq := current;
  pipe[pipe_len].first := position = 0;
  pipe[pipe_len].last := position = FRAMES - 1;
  pipe_len := pipe_len + 1;
  pass_busy := true;
  pass_seq := current;
  pass_first := position = 0;
  pass_last := position = FRAMES - 1;
  position := (position + 1) % FRAMES;
end;

-- The pass writes the frame's fields into its integration's slot, the first
-- frame writing instead of adding. It runs whole through a DSP reset, but
-- the closing record after the last frame's pass leaves only while the
-- sequencer runs.
rule "count pass ends"
  pass_busy
==>
begin
  if pass_first then
    slot_seq[slot(pass_seq)] := pass_seq;
    slot_frames[slot(pass_seq)] := 1;
  else
    assert slot_seq[slot(pass_seq)] = pass_seq "count pass adds into another integration's slot";
    slot_frames[slot(pass_seq)] := slot_frames[slot(pass_seq)] + 1;
  end;
  if pass_last & !held then
    record_last := true;
  end;
  pass_busy := false;
  undefine pass_first;
  undefine pass_last;
end;

rule "last write of frame retires"
  pipe_len > 0 & !(pass_busy & pass_last & pass_seq = pipe[0].seq)
==>
begin
  alias frame : pipe[0]; bank : parity(pipe[0].seq) do
    if frame.first then
      if !isundefined(read_seq) then
        assert !(parity(read_seq) = bank & isundefined(read_ending))
          "first-frame write into a bank being read";
      end;
      bank_seq[bank] := frame.seq;
      bank_frames[bank] := 1;
    else
      assert bank_seq[bank] = frame.seq "frame summed into another integration";
      bank_frames[bank] := bank_frames[bank] + 1;
    end;
    if frame.last then
      if isundefined(read_seq) then
        start_engine(frame.seq, false);
      else
        assert isundefined(queued_seq) "two finished integrations wait for the readout";
        queued_seq := frame.seq;
        queued_ended := false;
      end;
    end;
  end;
  for i := 0 to PIPE-2 do
    if i + 1 < pipe_len then pipe[i] := pipe[i+1]; end;
  end;
  undefine pipe[pipe_len - 1];
  pipe_len := pipe_len - 1;
end;

-- ============================================================================
-- Read engine (dsp_clk)
-- ============================================================================

rule "read engine reads packet"
  !isundefined(read_seq) & isundefined(read_ending) & fifo_len < DEPTH
==>
begin
  alias bank : parity(read_seq) do
    assert bank_seq[bank] = read_seq & bank_frames[bank] = FRAMES
      "readout reads a bank before its last write or after it was reused";
  end;
  push_data(read_seq, read_next);
  if read_next = PACKETS - 1 then
    read_ending := COMPLETE;
  end;
  read_next := read_next + 1;
end;

rule "read engine closes integration"
  !isundefined(read_ending) & fifo_len < DEPTH
==>
begin
  push_close(read_seq, read_ending);
  if isundefined(queued_seq) then
    idle_engine();
  else
    start_engine(queued_seq, queued_ended);
    undefine queued_seq;
    queued_ended := false;
  end;
end;

-- ============================================================================
-- Packetizer (sys_clk)
-- ============================================================================

-- After a DSP reset every integration the sequencer had opened is closed.
rule "packetizer closes aborted after DSP reset"
  !isundefined(abort_until)
==>
begin
  if next_seq(closed) = abort_until then
    undefine abort_until;
    undefine last_closed;
    undefine prev_closed;
  else
    close_aborted();
  end;
end;

-- A record of a later integration means the records of the oldest open one
-- were lost with a FIFO reset, so that one is closed as aborted first.
rule "packetizer handles record"
  isundefined(abort_until) & fifo_len > 0
==>
begin
  if fifo[0].seq != next_seq(closed) then
    close_aborted();
  else
    switch fifo[0].kind
    case DATA:
      assert fifo[0].packet = sent "readout record out of order";
      host_data(fifo[0].seq, fifo[0].packet);
      sent := sent + 1;
    case CLOSE:
      host_close(fifo[0].seq, fifo[0].ending, sent);
      closed := fifo[0].seq;
      sent := 0;
    end;
    pop();
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- The sequence counter and the packetizer's closing state are kept, and the
-- readout FIFO is reset as a whole.
rule "DSP reset"
  !quiet & lag() <= LAG
==>
begin
  for i := 0 to PIPE-1 do
    if i < pipe_len then
      if pipe[i].last & !isundefined(current) then
        if pipe[i].seq != current then seen_r12 := true; end;
      end;
    end;
  end;
  position := 0;
  undefine current;
  undefine pipe;
  pipe_len := 0;
  undefine bank_seq;
  bank_frames[0] := 0;
  bank_frames[1] := 0;
  idle_engine();
  undefine queued_seq;
  queued_ended := false;
  clear_fifo();
  if held then
    seen_second := true;
  else
    held := true;
    limit_wait := true;
  end;
end;

-- The limit and the records cross once no pass is in flight, so a record
-- counts as closed only with its last word written. They cannot change
-- while the reset is held.
rule "limit taken"
  held & limit_wait & !pass_busy
==>
begin
  abort_until := opened;
  last_closed := record_last;
  prev_closed := record_prev;
  limit_wait := false;
end;

-- The walk's acknowledgement releases the DSP reset.
rule "DSP reset released"
  held & !limit_wait & isundefined(abort_until)
==>
begin
  held := false;
end;

-- The records of the integration being sent went with the FIFO, so the read
-- engine stops it and closes it with an aborted record.
rule "sys reset"
  !quiet & lag() <= LAG
==>
begin
  clear_fifo();
  if !isundefined(read_seq) then
    read_ending := ABORTED;
  end;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "sequence numbers within the modulus"
  lag() <= SEQ - 2;

invariant "packetizer and host agree"
  host_next = next_seq(closed) & host_packets = sent;

liveness "every finished integration is closed"
  quiet & !isundefined(current) & host_next = current;

cover "overrun header" exists i : 0..DEPTH-1 do
  i < fifo_len & fifo[i].kind = CLOSE & fifo[i].ending = OVERRUN end;
cover "integrations closed after a DSP reset inside the pipeline latency"
  seen_r12 & isundefined(abort_until) & !isundefined(current);
cover "integration closed after a sys reset" fifo_len > 0 & fifo[0].seq != next_seq(closed);
cover "DSP reset with a count pass in flight" held & limit_wait & pass_busy;
cover "second DSP reset while the first is held" seen_second & held;
cover "reset record closed with counts from the mirror"
  !isundefined(abort_until) & !isundefined(last_closed) & last_closed
  & next_seq(closed) = (abort_until + SEQ - 1) % SEQ;
