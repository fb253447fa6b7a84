-- Tracker bank pipeline, one rule per core_clk cycle

const
  ENTRIES: 2;
  TAGS: 2;
  COUNT_MAX: 1;
  SEQ_MOD: 2;
  BYPASS_DEPTH: 3;

type
  index_t: 0..ENTRIES - 1;
  tag_t: 0..TAGS - 1;
  count_t: 1..COUNT_MAX;
  seq_t: 0..SEQ_MOD - 1;

  entry_state_t: enum { free, open, last_received };
  kind_t: enum { request, response, close };

  word_t: record
    state: entry_state_t;
    tag: tag_t;
    count: count_t;
    seq: seq_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    tag: tag_t;
    last: boolean;
    seq: seq_t;
  end;

  -- Read data and the bypass matches travel with the operation
  stage_t: record
    op: operation_t;
    read: word_t;
    match: array [1..BYPASS_DEPTH] of boolean;
  end;

  result_t: record
    valid: boolean;
    index: index_t;
    word: word_t;
  end;

var
  memory: array [index_t] of word_t;
  golden: array [index_t] of word_t;

  stage_b: stage_t;
  stage_c: stage_t;
  results: array [1..BYPASS_DEPTH] of result_t;

  next_seq: seq_t;

-- Entry words

procedure clear_word(var word: word_t);
begin
  word.state := free;
  undefine word.tag;
  undefine word.count;
  undefine word.seq;
end;

-- The update of one operation, shared by the engine and the golden state.
-- Posted is the window compare for the entry's sequence number, taken in
-- the engine cycle. Returns whether the word is written.
function update(var word: word_t; op: operation_t; posted: boolean): boolean;
begin
  switch op.kind
  case request:
    if word.state = free then
      word.tag := op.tag;
      word.count := 1;
      if op.last then
        word.state := last_received;
        word.seq := op.seq;
      else
        word.state := open;
      end;
      return true;
    elsif word.state = open & word.tag = op.tag then
      if word.count < COUNT_MAX then
        word.count := word.count + 1;
      end;
      if op.last then
        word.state := last_received;
        word.seq := op.seq;
      end;
      return true;
    end;
    return false;

  case response:
    if word.state = last_received & word.tag = op.tag & posted then
      clear_word(word);
      return true;
    end;
    return false;

  case close:
    if word.state = last_received & word.tag = op.tag & word.seq = op.seq then
      clear_word(word);
      return true;
    end;
    return false;
  end;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.op.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

startstate
begin
  for i: index_t do
    clear_word(memory[i]);
    clear_word(golden[i]);
  end;
  clear_stage(stage_b);
  clear_stage(stage_c);
  for k: 1..BYPASS_DEPTH do
    clear_result(results[k]);
  end;
  next_seq := 0;
end;

-- One cycle. The bank may take any operation or none in every cycle, so
-- every gap between two operations on one entry is covered. Posted is the
-- window compare taken in the engine cycle.
ruleset take: boolean; kind: kind_t; index: index_t; tag: tag_t; last: boolean; seq: seq_t;
        posted: boolean do
  rule "cycle"
    (take | (kind = request & index = 0 & tag = 0 & !last & seq = 0))
    & (kind = request | !last)
    & (kind = close | seq = 0)
    & (!posted | (stage_c.op.valid & stage_c.op.kind = response))
  ==>
  var word: word_t;
      found: boolean;
      wrote: boolean;
      golden_wrote: boolean;
      newest: result_t;
  begin
    -- Engine stage
    clear_result(newest);
    if stage_c.op.valid then
      word := stage_c.read;
      found := false;
      for k := 1 to BYPASS_DEPTH do
        if !found & stage_c.match[k] & results[k].valid then
          word := results[k].word;
          found := true;
        end;
      end;
      assert word = golden[stage_c.op.index] "engine reads a stale word";

      if stage_c.op.kind = request then
        stage_c.op.seq := next_seq;
        next_seq := (next_seq + 1) % SEQ_MOD;
      end;

      wrote := update(word, stage_c.op, posted);
      golden_wrote := update(golden[stage_c.op.index], stage_c.op, posted);
      assert wrote = golden_wrote "engine writes when the golden state does not";
      if wrote then
        newest.valid := true;
        newest.index := stage_c.op.index;
        newest.word := word;
      end;
    end;

    -- Address of the operation taken this cycle
    clear_stage(stage_c);
    stage_c := stage_b;
    clear_stage(stage_b);
    if take then
      stage_b.op.valid := true;
      stage_b.op.kind := kind;
      stage_b.op.index := index;
      stage_b.op.tag := tag;
      if kind = request then
        stage_b.op.last := last;
      end;
      if kind = close then
        stage_b.op.seq := seq;
      end;

      -- The read is sampled at the edge that writes the result register, and
      -- the two-port macro returns the old word.
      stage_b.read := memory[index];
    end;

    -- Write port
    if results[1].valid then
      memory[results[1].index] := results[1].word;
    end;

    -- Bypass history, one place per cycle
    for k := BYPASS_DEPTH to 2 by -1 do
      results[k] := results[k - 1];
    end;
    results[1] := newest;

    -- Index compares for the next engine cycle
    for k := 1 to BYPASS_DEPTH do
      stage_c.match[k] := false;
    end;
    if stage_c.op.valid then
      for k := 1 to BYPASS_DEPTH do
        stage_c.match[k] := results[k].valid & results[k].index = stage_c.op.index;
      end;
    end;
  end;
end;

invariant "idle bank holds the golden words"
  stage_b.op.valid | stage_c.op.valid
  | (exists k: 1..BYPASS_DEPTH do results[k].valid endexists)
  | (forall i: index_t do memory[i] = golden[i] endforall);
