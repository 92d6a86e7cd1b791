-- Histogram update loop, cycle by cycle

const
  WORDS: 2;
  COUNT_MODULUS: 4;
  GENERATOR_GAP: 4;
  FORWARD_DEPTH: 2;
  FORWARD_BY_WORD: true;
  FORWARD_BEFORE_RECORD: true;
  FRAME_START_CANCELS: true;

type
  word_t: 0..WORDS - 1;
  half_t: 0..1;
  count_t: 0..COUNT_MODULUS - 1;

  -- COUNT_MODULUS stands for UNDEF, the read of a word written on the same edge
  value_t: 0..COUNT_MODULUS;
  data_t: array[half_t] of value_t;

  -- Pixel input of one cycle, where the last value means no valid pixel
  input_t: 0..2 * WORDS;

  -- counted marks a pixel that entered since the last frame start
  stage_t: record
    valid: boolean;
    counted: boolean;
    word: word_t;
    half: half_t;
    written: boolean;
    data: data_t;
  end;

  -- half is kept only to forward by bin
  write_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    data: data_t;
  end;

var
  -- Loop registers: index (cycle 0), macro output (cycle 1), update (cycle 2)
  index_stage: stage_t;
  read_stage: stage_t;
  update_stage: stage_t;
  last_write: write_t;
  earlier_write: write_t;
  macro: array[word_t] of data_t;
  written_words: array[word_t] of boolean;
  idle_cycles: 0..GENERATOR_GAP;

  -- Reference counts of the valid pixels since the frame start whose update has completed
  expected: array[word_t] of array[half_t] of count_t;

function undef(): value_t;
begin
  return COUNT_MODULUS;
end;

function zero_word(): data_t;
var
  d: data_t;
begin
  for h: half_t do
    d[h] := 0;
  endfor;
  return d;
end;

function undef_word(): data_t;
var
  d: data_t;
begin
  for h: half_t do
    d[h] := undef();
  endfor;
  return d;
end;

function forward_hit(w: write_t; s: stage_t): boolean;
begin
  if !w.valid then
    return false;
  endif;
  if FORWARD_BY_WORD then
    return w.word = s.word;
  endif;
  return w.word = s.word & w.half = s.half;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.counted;
  undefine s.word;
  undefine s.half;
  undefine s.written;
  undefine s.data;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.word;
  undefine w.half;
  undefine w.data;
end;

procedure clear_expected();
begin
  for w: word_t do
    for h: half_t do
      expected[w][h] := 0;
    endfor;
  endfor;
end;

-- Power-up leaves any value in the macro, UNDEF included
ruleset w0h0: value_t; w0h1: value_t; w1h0: value_t; w1h1: value_t do
  startstate "power-up"
  begin
    macro[0][0] := w0h0;
    macro[0][1] := w0h1;
    macro[1][0] := w1h0;
    macro[1][1] := w1h1;
    clear_stage(index_stage);
    clear_stage(read_stage);
    clear_stage(update_stage);
    clear_write(last_write);
    clear_write(earlier_write);
    for w: word_t do
      written_words[w] := false;
    endfor;
    idle_cycles := GENERATOR_GAP;
    clear_expected();
  end;
end;

procedure cancel_in_flight();
begin
  for w: word_t do
    written_words[w] := false;
  endfor;
  clear_expected();
  clear_stage(read_stage);
  clear_stage(update_stage);
  clear_write(last_write);
  clear_write(earlier_write);
end;

-- One clock edge
procedure clock(pixel: input_t; frame_start: boolean);
var
  base: data_t;
  result: data_t;
  write: write_t;
  next_read: stage_t;
begin
  -- Pick the forwarded word, the read word or zero
  clear_write(write);
  if update_stage.valid then
    if !FORWARD_BEFORE_RECORD & !update_stage.written then
      base := zero_word();
    elsif forward_hit(last_write, update_stage) then
      base := last_write.data;
    elsif FORWARD_DEPTH = 2 & forward_hit(earlier_write, update_stage) then
      base := earlier_write.data;
    elsif update_stage.written then
      base := update_stage.data;
    else
      base := zero_word();
    endif;

    -- Increment the selected bin
    result := base;
    if result[update_stage.half] != undef() then
      result[update_stage.half] := (result[update_stage.half] + 1) % COUNT_MODULUS;
    endif;
    for h: half_t do
      assert result[h] != undef() "UNDEF written to a bin";
    endfor;

    write.valid := true;
    write.word := update_stage.word;
    if !FORWARD_BY_WORD then
      write.half := update_stage.half;
    endif;
    write.data := result;
  endif;

  -- Read the macro for the index stage, UNDEF where the same word is written on this edge
  clear_stage(next_read);
  if index_stage.valid then
    next_read := index_stage;
    next_read.written := written_words[index_stage.word];
    if write.valid & write.word = index_stage.word then
      next_read.data := undef_word();
    else
      next_read.data := macro[index_stage.word];
    endif;
  endif;

  -- Write the whole word and mark it written in this frame
  if write.valid then
    macro[write.word] := write.data;
    written_words[write.word] := true;
    if update_stage.counted then
      expected[write.word][update_stage.half] := (expected[write.word][update_stage.half] + 1) % COUNT_MODULUS;
    endif;
  endif;

  -- Advance the loop
  update_stage := read_stage;
  read_stage := next_read;
  earlier_write := last_write;
  last_write := write;
  clear_stage(index_stage);

  -- Clear the record at a frame start and drop the updates in flight
  if frame_start then
    if FRAME_START_CANCELS then
      cancel_in_flight();
    else
      for w: word_t do
        written_words[w] := false;
      endfor;
      clear_expected();
      if read_stage.valid then
        read_stage.counted := false;
      endif;
      if update_stage.valid then
        update_stage.counted := false;
      endif;
    endif;
  endif;

  -- Register the incoming pixel
  if pixel < 2 * WORDS then
    index_stage.valid := true;
    index_stage.counted := true;
    index_stage.word := pixel / 2;
    index_stage.half := pixel % 2;
    idle_cycles := 0;
  elsif idle_cycles < GENERATOR_GAP then
    idle_cycles := idle_cycles + 1;
  endif;
end;

ruleset pixel: input_t; frame_start: boolean do
  rule "clock edge"
  begin
    clock(pixel, frame_start);
  end;
end;

-- Core reset, where the write of the update stage still lands on the reset edge
rule "core reset"
begin
  clock(2 * WORDS, true);
  cancel_in_flight();
end;

-- Generator read in blanking, checked against every pixel that has entered the loop
ruleset w: word_t do
  rule "generator reads a word"
    !index_stage.valid & idle_cycles + 1 >= GENERATOR_GAP
  ==>
  var
    value: data_t;
    want: array[half_t] of count_t;
  begin
    if !written_words[w] then
      value := zero_word();
    elsif update_stage.valid & update_stage.word = w then
      value := undef_word();
    else
      value := macro[w];
    endif;

    for h: half_t do
      want[h] := expected[w][h];
    endfor;
    if read_stage.valid & read_stage.word = w & read_stage.counted then
      want[read_stage.half] := (want[read_stage.half] + 1) % COUNT_MODULUS;
    endif;
    if update_stage.valid & update_stage.word = w & update_stage.counted then
      want[update_stage.half] := (want[update_stage.half] + 1) % COUNT_MODULUS;
    endif;

    for h: half_t do
      assert value[h] != undef() "generator read UNDEF";
      assert value[h] = want[h] "generator read a stale word";
    endfor;
  end;
end;

-- Properties
invariant "every written word holds the counts of this frame"
  forall w: word_t do
    forall h: half_t do
      written_words[w] ? macro[w][h] = expected[w][h] : expected[w][h] = 0
    endforall
  endforall;

cover "a read meets a write of its word on one edge"
  index_stage.valid & update_stage.valid & index_stage.word = update_stage.word;

cover "three pixels of one word in the loop"
  update_stage.valid & last_write.valid & earlier_write.valid
  & update_stage.word = last_write.word & update_stage.word = earlier_write.word;
