-- AXI read return path

const
  STREAMS: 2;
  DEPTH: 4;
  BURST: 2;
  FRAME_BEATS: 4;
  SEQUENCE_MODULUS: 32;

  -- Drain length and fabric bound after reset, in clock ticks of the model
  QUIET: 3;
  LATENCY: 2;

  -- Resets the checker may insert, so that liveness cannot be met by a reset alone
  RESETS: 2;

  -- Range of the offsets below, exceeded only by a faulty configuration
  SPAN: 12;

  -- A flush takes reserved after the reads granted on its own edge
  FLUSH_AFTER_READ: true;

type
  stream_t: scalarset(STREAMS);
  slot_t: 0..DEPTH - 1;
  offset_t: -SPAN..SPAN;
  wide_t: -2 * SPAN..2 * SPAN;
  distance_t: 0..SEQUENCE_MODULUS - 1;
  position_t: 0..FRAME_BEATS;

  -- Every counter is kept as an offset from released, and phase holds released mod DEPTH.
  -- The hardware compares counters only through differences modulo SEQUENCE_MODULUS and
  -- picks a slot by the sequence mod DEPTH, so this form loses nothing and keeps the
  -- state space free of the absolute counter values. A slot holds the sequence of its
  -- beat from the write until the beat is consumed, and fetch_base is where the frame
  -- that the fetch works on begins. Both exist for the checks only.
  stream_state: record
    phase: slot_t;
    reserved: offset_t;
    arrived: offset_t;
    consumed: offset_t;
    slot: array[slot_t] of offset_t;
    new_beats: 0..2 * DEPTH;
    old_beats: 0..2 * DEPTH;
    fetch_position: position_t;
    fetch_base: offset_t;
    read_position: position_t;
  end;

var
  stream: array[stream_t] of stream_state;
  ar_valid: boolean;
  ar_stream: stream_t;
  pending: boolean;
  displaying: boolean;
  draining: boolean;
  quiet: 0..QUIET;
  since_reset: 0..LATENCY;
  resets_left: 0..RESETS;

-- Modular comparison as the RTL does it
function distance(a: wide_t; b: wide_t): distance_t;
begin
  return ((b - a) % SEQUENCE_MODULUS + SEQUENCE_MODULUS) % SEQUENCE_MODULUS;
end;

function before(a: wide_t; b: wide_t): boolean;
var
  d: distance_t;
begin
  d := distance(a, b);
  return d != 0 & d < SEQUENCE_MODULUS / 2;
end;

function slot_of(s: stream_t; sequence: wide_t): slot_t;
begin
  return ((stream[s].phase + sequence) % DEPTH + DEPTH) % DEPTH;
end;

function burst_pending(s: stream_t): 0..BURST;
begin
  if ar_valid then
    if ar_stream = s then
      return BURST;
    endif;
  endif;
  return 0;
end;

function credit(s: stream_t): boolean;
begin
  return distance(0, stream[s].reserved + BURST) <= DEPTH;
end;

function can_issue(s: stream_t): boolean;
begin
  return !draining & !ar_valid & stream[s].fetch_position < FRAME_BEATS & credit(s);
end;

function beats_in_flight(s: stream_t): 0..4 * DEPTH;
begin
  return stream[s].old_beats + stream[s].new_beats;
end;

function old_beats_anywhere(): boolean;
begin
  return exists s: stream_t do stream[s].old_beats > 0 endexists;
end;

function fetch_done(): boolean;
begin
  return forall s: stream_t do stream[s].fetch_position = FRAME_BEATS endforall;
end;

function display_done(): boolean;
begin
  return forall s: stream_t do stream[s].read_position = FRAME_BEATS endforall;
end;

-- Move the offsets to the new released
procedure normalize(s: stream_t);
var
  shift: wide_t;
begin
  alias t: stream[s] do
    if before(t.arrived, t.consumed) then
      shift := t.arrived;
    else
      shift := t.consumed;
    endif;

    t.phase := ((t.phase + shift) % DEPTH + DEPTH) % DEPTH;
    t.reserved := t.reserved - shift;
    t.arrived := t.arrived - shift;
    t.consumed := t.consumed - shift;
    t.fetch_base := t.fetch_base - shift;
    for i: slot_t do
      if !isundefined(t.slot[i]) then
        t.slot[i] := t.slot[i] - shift;
      endif;
    endfor;
  endalias;
end;

procedure clear_stream(s: stream_t);
begin
  alias t: stream[s] do
    t.phase := 0;
    t.reserved := 0;
    t.arrived := 0;
    t.consumed := 0;
    for i: slot_t do
      undefine t.slot[i];
    endfor;
    t.new_beats := 0;
    t.fetch_position := FRAME_BEATS;
    t.fetch_base := 0;
    t.read_position := FRAME_BEATS;
  endalias;
end;

-- Power-up is a core reset with nothing in flight
startstate "power-up"
begin
  for s: stream_t do
    clear_stream(s);
    stream[s].old_beats := 0;
  endfor;
  ar_valid := false;
  undefine ar_stream;
  pending := false;
  displaying := false;
  draining := true;
  quiet := 0;
  since_reset := 0;
  resets_left := RESETS;
end;

-- Fetch
procedure issue(s: stream_t);
begin
  ar_valid := true;
  ar_stream := s;
  stream[s].reserved := stream[s].reserved + BURST;
  stream[s].fetch_position := stream[s].fetch_position + BURST;
end;

ruleset s: stream_t do
  rule "fetch grants a read"
    can_issue(s)
  ==>
  begin
    issue(s);
  end;
end;

-- Snapshot once every stream has issued its frame and the display has started it
rule "fetch starts the next frame"
  fetch_done() & !pending
==>
begin
  pending := true;
  for s: stream_t do
    stream[s].fetch_position := 0;
    stream[s].fetch_base := stream[s].reserved;
  endfor;
end;

-- Fabric
rule "fabric accepts the read"
  ar_valid
==>
begin
  stream[ar_stream].new_beats := stream[ar_stream].new_beats + BURST;
  ar_valid := false;
  undefine ar_stream;
end;

ruleset s: stream_t do
  rule "fabric returns a beat"
    beats_in_flight(s) > 0
  ==>
  var
    from_before_reset: boolean;
    sequence: wide_t;
    index: slot_t;
  begin
    alias t: stream[s] do
      -- Take the oldest beat of this ID
      from_before_reset := t.old_beats > 0;
      if from_before_reset then
        t.old_beats := t.old_beats - 1;
      else
        sequence := t.reserved - burst_pending(s) - t.new_beats;
        t.new_beats := t.new_beats - 1;
      endif;

      -- Drop every beat until the fabric has been quiet
      if draining then
        quiet := 0;
      else
        assert distance(t.arrived, t.reserved) != 0 "beat without an outstanding read";

        if !before(t.arrived, t.consumed) then
          assert !from_before_reset "beat from before reset written";
          assert sequence = t.arrived "beat written under another sequence number";
          assert t.arrived >= t.consumed "late beat written";
          index := slot_of(s, t.arrived);
          assert isundefined(t.slot[index]) "slot overwritten before it was consumed";
          t.slot[index] := sequence;
        endif;

        t.arrived := t.arrived + 1;
        normalize(s);
      endif;
    endalias;
  end;
end;

-- Reader
ruleset s: stream_t; ahead: 0..FRAME_BEATS - 1 do
  rule "schedule reads a beat of the frame"
    displaying & stream[s].read_position + ahead < FRAME_BEATS
  ==>
  var
    sequence: wide_t;
    index: slot_t;
  begin
    alias t: stream[s] do
      sequence := t.consumed + ahead;
      index := slot_of(s, sequence);
      if before(sequence, t.arrived) then
        assert !isundefined(t.slot[index]) "valid read of a free slot";
        assert t.slot[index] = sequence "valid read returned another beat";
      else
        assert sequence >= t.arrived "arrived beat read as an underrun";
      endif;
    endalias;
  end;
end;

ruleset s: stream_t do
  rule "schedule consumes a beat"
    displaying & stream[s].read_position < FRAME_BEATS
  ==>
  var
    index: slot_t;
  begin
    alias t: stream[s] do
      index := slot_of(s, t.consumed);
      if t.consumed < t.arrived then
        undefine t.slot[index];
      endif;
      t.consumed := t.consumed + 1;
      t.read_position := t.read_position + 1;
      normalize(s);
    endalias;
  end;
end;

-- Frame start, with a flush where the displayed frame is incomplete
procedure start_frame(flush_to: array[stream_t] of offset_t);
begin
  if displaying & (!display_done() | !pending) then
    for s: stream_t do
      alias t: stream[s] do
        t.consumed := flush_to[s];
        for i: slot_t do
          if !isundefined(t.slot[i]) then
            if t.slot[i] < t.consumed then
              undefine t.slot[i];
            endif;
          endif;
        endfor;
        t.fetch_position := 0;
        t.fetch_base := t.reserved;
        t.read_position := 0;
      endalias;
      normalize(s);
    endfor;
    pending := false;
  elsif pending then
    for s: stream_t do
      stream[s].read_position := 0;
    endfor;
    pending := false;
    displaying := true;
  else
    for s: stream_t do
      stream[s].read_position := FRAME_BEATS;
    endfor;
    displaying := false;
  endif;
end;

rule "frame start"
var
  flush_to: array[stream_t] of offset_t;
begin
  for s: stream_t do
    flush_to[s] := stream[s].reserved;
  endfor;
  start_frame(flush_to);
end;

ruleset s: stream_t do
  rule "frame start on the edge of a read grant"
    can_issue(s)
  ==>
  var
    flush_to: array[stream_t] of offset_t;
  begin
    for r: stream_t do
      flush_to[r] := stream[r].reserved;
    endfor;
    issue(s);
    if FLUSH_AFTER_READ then
      flush_to[s] := stream[s].reserved;
    endif;
    start_frame(flush_to);
  end;
end;

-- Core reset, with or without the pending read taken by the fabric on the last edge
ruleset taken: boolean do
  rule "core reset"
    resets_left > 0 & (taken -> ar_valid)
  ==>
  begin
    for s: stream_t do
      stream[s].old_beats := stream[s].old_beats + stream[s].new_beats;
      if taken & ar_stream = s then
        stream[s].old_beats := stream[s].old_beats + BURST;
      endif;
      clear_stream(s);
    endfor;
    ar_valid := false;
    undefine ar_stream;
    pending := false;
    displaying := false;
    draining := true;
    quiet := 0;
    since_reset := 0;
    resets_left := resets_left - 1;
  end;
end;

-- Time counts only for the drain and the fabric bound after reset
rule "clock cycles pass"
  (draining | old_beats_anywhere())
  & !(since_reset = LATENCY & old_beats_anywhere())
==>
begin
  if draining then
    if quiet + 1 = QUIET then
      draining := false;
      undefine quiet;
    else
      quiet := quiet + 1;
    endif;
  endif;

  if since_reset < LATENCY then
    since_reset := since_reset + 1;
  endif;
  if !draining & !old_beats_anywhere() then
    undefine since_reset;
  endif;
end;

-- Properties
ruleset s: stream_t do
  liveness "every stream reads valid data again"
    resets_left > 0
    | (displaying & stream[s].read_position < FRAME_BEATS & stream[s].consumed < stream[s].arrived);

  liveness "every fetch issues again"
    resets_left > 0 | can_issue(s);
end;

invariant "credit bounds the outstanding beats"
  forall s: stream_t do
    stream[s].reserved <= DEPTH & stream[s].new_beats + burst_pending(s) <= DEPTH
  endforall;

invariant "schedule and fetch agree on where the displayed frame starts"
  displaying ->
  forall s: stream_t do
    stream[s].consumed - stream[s].read_position
      = stream[s].fetch_base - (pending ? FRAME_BEATS : 0)
  endforall;

cover "both streams have beats in flight"
  forall s: stream_t do stream[s].new_beats > 0 endforall;

cover "schedule has passed the buffer with beats in flight"
  exists s: stream_t do
    stream[s].new_beats > 0 & stream[s].consumed >= stream[s].reserved & stream[s].read_position < FRAME_BEATS
  endexists;

cover "drain with beats from before reset"
  draining & old_beats_anywhere();
