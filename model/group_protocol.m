-- Page request group protocol of one tracker entry

const
  STREAMS: 1;
  INDICES: 2;
  GROUP_MAX: 2;
  GUESTS: 2;
  RING_SIZE: 1;
  SEQ_MOD: 4;
  RP_CREDITS: 2;
  PIPE_DEPTH: 2;
  RING_QUEUE: 1;
  FW_QUEUE: 1;
  CLOSE_QUEUE: 1;
  CQ_DEPTH: 1;
  HOLD_DEPTH: 1;
  ANSWER_DEPTH: 1;
  STARVE_LIMIT: 1;
  ROGUE_BUDGET: 1;
  GENERATIONS: 2;

  TAGS: STREAMS * INDICES;

type
  tag_t: 0..TAGS - 1;
  stream_t: 0..STREAMS - 1;
  guest_t: 1..GUESTS;
  map_t: 0..GUESTS;
  seq_t: 0..SEQ_MOD - 1;
  gen_t: 0..GENERATIONS - 1;

  device_state_t: enum { idle, issuing, waiting };
  entry_state_t: enum { free, open, last_received };
  reason_t: enum { guest_answer, ring_full, unmapped, refused };

  -- gen is a model-only label of the group instance
  request_t: record
    tag: tag_t;
    last: boolean;
    gen: gen_t;
    guest: guest_t;
    seq: seq_t;
    post: boolean;
  end;

  close_t: record
    tag: tag_t;
    seq: seq_t;
    gen: gen_t;
  end;

  answer_t: record
    guest: guest_t;
    tag: tag_t;
  end;

  -- seq and gen are filled in when the response is held
  response_t: record
    guest: guest_t;
    tag: tag_t;
    seq: seq_t;
    gen: gen_t;
  end;

  root_t: record
    tag: tag_t;
    gen: gen_t;
    reason: reason_t;
  end;

  descriptor_t: record
    tag: tag_t;
    last: boolean;
  end;

var
  -- device
  device: array [tag_t] of record
    state: device_state_t;
    sent: 0..GROUP_MAX;
    gen: gen_t;
  end;
  map: array [stream_t] of map_t;

  -- block
  pipe: array [0..PIPE_DEPTH - 1] of request_t;
  pipe_count: 0..PIPE_DEPTH;
  entry: record
    state: entry_state_t;
    tag: tag_t;
    guest: guest_t;
    seq: seq_t;
    gen: gen_t;
  end;
  next_seq: seq_t;
  in_flight: array [seq_t] of boolean;
  ring_queue: array [0..RING_QUEUE - 1] of request_t;
  ring_count: 0..RING_QUEUE;
  fw_queue: array [0..FW_QUEUE - 1] of request_t;
  fw_count: 0..FW_QUEUE;
  closes: array [0..CLOSE_QUEUE - 1] of close_t;
  close_count: 0..CLOSE_QUEUE;
  hold: array [0..HOLD_DEPTH - 1] of response_t;
  hold_count: 0..HOLD_DEPTH;
  close_passed: 0..STARVE_LIMIT;
  response_passed: 0..STARVE_LIMIT;
  rp_queue: array [0..RP_CREDITS - 1] of root_t;
  rp_count: 0..RP_CREDITS;

  -- guest rings and guest
  ring_used: array [guest_t] of 0..RING_SIZE;
  posted: array [guest_t] of array [0..RING_SIZE - 1] of descriptor_t;
  posted_count: array [guest_t] of 0..RING_SIZE;
  answers: array [0..ANSWER_DEPTH - 1] of answer_t;
  answer_count: 0..ANSWER_DEPTH;
  cq: array [0..CQ_DEPTH - 1] of response_t;
  cq_count: 0..CQ_DEPTH;
  rogue_left: 0..ROGUE_BUDGET;

function stream_of(tag: tag_t): stream_t;
begin
  return tag / INDICES;
end;

-- Window and sequence numbers

function window_length(): 0..SEQ_MOD;
var length: 0..SEQ_MOD;
begin
  length := 0;
  for d := 1 to SEQ_MOD - 1 do
    if in_flight[(next_seq + SEQ_MOD - d) % SEQ_MOD] then
      length := d;
    end;
  end;
  return length;
end;

function outside_window(seq: seq_t): boolean;
var distance: 0..SEQ_MOD - 1;
begin
  distance := (next_seq + SEQ_MOD - seq) % SEQ_MOD;
  return distance = 0 | distance > window_length();
end;

-- Credits reserved for automatic responses

function reserved(): 0..PIPE_DEPTH + RING_QUEUE + CLOSE_QUEUE;
var count: 0..PIPE_DEPTH + RING_QUEUE + CLOSE_QUEUE;
begin
  count := pipe_count + close_count;
  for i := 0 to RING_QUEUE - 1 do
    if i < ring_count then
      if ring_queue[i].last & ring_queue[i].post then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credit_free(): boolean;
begin
  return rp_count + reserved() < RP_CREDITS;
end;

-- Model-only view of the last request of a group before it is posted

function last_pending(tag: tag_t; gen: gen_t): boolean;
begin
  return (exists i: 0..PIPE_DEPTH - 1 do
            i < pipe_count & pipe[i].tag = tag & pipe[i].gen = gen & pipe[i].last
          endexists)
       | (exists i: 0..RING_QUEUE - 1 do
            i < ring_count & ring_queue[i].tag = tag & ring_queue[i].gen = gen & ring_queue[i].last
              & ring_queue[i].post
          endexists)
       | (exists i: 0..FW_QUEUE - 1 do
            i < fw_count & fw_queue[i].tag = tag & fw_queue[i].gen = gen & fw_queue[i].last
          endexists)
       | (exists i: 0..CLOSE_QUEUE - 1 do
            i < close_count & closes[i].tag = tag & closes[i].gen = gen
          endexists);
end;

-- Starvation of closes and guest responses

function response_waiting(): boolean;
begin
  return hold_count > 0 | cq_count > 0;
end;

function response_ready(): boolean;
begin
  return credit_free() & (hold_count > 0 | (cq_count > 0 & hold_count < HOLD_DEPTH));
end;

function ingest_allowed(): boolean;
begin
  return (close_passed < STARVE_LIMIT | close_count = 0)
       & (response_passed < STARVE_LIMIT | !response_waiting());
end;

-- A response that is starved and has no credit lets the bank drain the
-- requests that hold the credits.
function bank_allowed(): boolean;
begin
  return (close_passed < STARVE_LIMIT | close_count = 0)
       & (response_passed < STARVE_LIMIT | !response_ready());
end;

-- Entry and root port

procedure free_entry();
begin
  entry.state := free;
  undefine entry.tag;
  undefine entry.guest;
  undefine entry.seq;
  undefine entry.gen;
end;

procedure send_root(tag: tag_t; gen: gen_t; reason: reason_t);
begin
  assert rp_count < RP_CREDITS "root-port queue overflow";
  rp_queue[rp_count].tag := tag;
  rp_queue[rp_count].gen := gen;
  rp_queue[rp_count].reason := reason;
  rp_count := rp_count + 1;
end;

procedure retire(seq: seq_t);
begin
  assert in_flight[seq] "retired twice";
  in_flight[seq] := false;
end;

-- Guest response at the bank

procedure answer_response(response: response_t; retried: boolean);
begin
  if entry.state = last_received & entry.tag = response.tag & entry.guest = response.guest then
    if retried & response.seq != entry.seq then
      -- The entry closed and reopened while the response was held.
      return;
    end;
    if outside_window(entry.seq) then
      assert !last_pending(entry.tag, entry.gen) "response before its last request was posted";
      if retried then
        assert response.gen = entry.gen "held response closes another group";
      end;
      send_root(entry.tag, entry.gen, guest_answer);
      free_entry();
    else
      assert hold_count < HOLD_DEPTH "hold queue overflow";
      hold[hold_count] := response;
      hold[hold_count].seq := entry.seq;
      hold[hold_count].gen := entry.gen;
      hold_count := hold_count + 1;
    end;
  end;
end;

startstate
begin
  for t: tag_t do
    device[t].state := idle;
    undefine device[t].sent;
    device[t].gen := 0;
  end;
  for s: stream_t do
    map[s] := 1;
  end;

  undefine pipe;
  pipe_count := 0;
  free_entry();
  next_seq := 0;
  for s: seq_t do
    in_flight[s] := false;
  end;
  undefine ring_queue;
  ring_count := 0;
  undefine fw_queue;
  fw_count := 0;
  undefine closes;
  close_count := 0;
  undefine hold;
  hold_count := 0;
  close_passed := 0;
  response_passed := 0;
  undefine rp_queue;
  rp_count := 0;

  for g: guest_t do
    ring_used[g] := 0;
    undefine posted[g];
    posted_count[g] := 0;
  end;
  undefine answers;
  answer_count := 0;
  undefine cq;
  cq_count := 0;
  rogue_left := ROGUE_BUDGET;
end;

-- Device issues a request

ruleset t: tag_t; last: boolean do
  rule "device request"
    device[t].state != waiting
    & pipe_count < PIPE_DEPTH
    & credit_free()
    & ingest_allowed()
    & (last | device[t].state = idle | device[t].sent < GROUP_MAX - 1)
  ==>
  begin
    pipe[pipe_count].tag := t;
    pipe[pipe_count].last := last;
    pipe[pipe_count].gen := device[t].gen;
    pipe_count := pipe_count + 1;

    if last then
      device[t].state := waiting;
      undefine device[t].sent;
    elsif device[t].state = idle then
      device[t].state := issuing;
      device[t].sent := 1;
    else
      device[t].sent := device[t].sent + 1;
    end;
  end;
end;

-- Map write under traffic

ruleset s: stream_t; m: map_t do
  rule "map write"
    map[s] != m
  ==>
  begin
    map[s] := m;
  end;
end;

-- Request at the bank

rule "bank request"
  pipe_count > 0 & ring_count < RING_QUEUE & bank_allowed()
==>
var request: request_t;
    guest: map_t;
    close_waiting: boolean;
    response_waits: boolean;
begin
  close_waiting := close_count > 0;
  response_waits := response_waiting();
  request := pipe[0];
  for i: 0..PIPE_DEPTH - 1 do
    if i + 1 < PIPE_DEPTH then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;

  if close_waiting then
    close_passed := close_passed + 1;
  else
    close_passed := 0;
  end;
  if response_waits then
    if response_passed < STARVE_LIMIT then
      response_passed := response_passed + 1;
    end;
  else
    response_passed := 0;
  end;

  request.seq := next_seq;
  in_flight[next_seq] := true;
  next_seq := (next_seq + 1) % SEQ_MOD;
  assert !in_flight[next_seq] "sequence window wrapped";

  guest := map[stream_of(request.tag)];
  if guest = 0 then
    if request.last then
      if entry.state != free & entry.tag = request.tag then
        free_entry();
      end;
      send_root(request.tag, request.gen, unmapped);
    end;
    request.post := false;

  elsif entry.state = free | entry.tag = request.tag then
    assert entry.state != last_received "request after its group's last";
    if entry.state = free then
      entry.state := open;
      entry.tag := request.tag;
      entry.gen := request.gen;
    end;
    entry.guest := guest;
    if request.last then
      entry.state := last_received;
      entry.seq := request.seq;
    end;
    request.guest := guest;
    request.post := true;

  else
    if request.last then
      send_root(request.tag, request.gen, refused);
    end;
    request.post := false;
  end;

  -- Refused and unmapped requests keep their place to the ring stage, so
  -- the bank never runs ahead of a stalled fw_ and the window stays short.
  ring_queue[ring_count] := request;
  ring_count := ring_count + 1;
end;

-- Ring stage

rule "ring stage"
  ring_count > 0 & fw_count < FW_QUEUE
==>
var request: request_t;
begin
  request := ring_queue[0];
  for i: 0..RING_QUEUE - 1 do
    if i + 1 < RING_QUEUE then
      ring_queue[i] := ring_queue[i + 1];
    end;
  end;
  undefine ring_queue[RING_QUEUE - 1];
  ring_count := ring_count - 1;

  if !request.post then
    retire(request.seq);
  elsif ring_used[request.guest] = RING_SIZE then
    if request.last then
      assert close_count < CLOSE_QUEUE "close queue overflow";
      closes[close_count].tag := request.tag;
      closes[close_count].seq := request.seq;
      closes[close_count].gen := request.gen;
      close_count := close_count + 1;
    else
      retire(request.seq);
    end;
  else
    ring_used[request.guest] := ring_used[request.guest] + 1;
    fw_queue[fw_count] := request;
    fw_count := fw_count + 1;
  end;
end;

-- Descriptor write on fw_

rule "fw handshake"
  fw_count > 0
==>
var request: request_t;
    g: guest_t;
begin
  request := fw_queue[0];
  for i: 0..FW_QUEUE - 1 do
    if i + 1 < FW_QUEUE then
      fw_queue[i] := fw_queue[i + 1];
    end;
  end;
  undefine fw_queue[FW_QUEUE - 1];
  fw_count := fw_count - 1;

  g := request.guest;
  assert posted_count[g] < RING_SIZE "ring overrun";
  posted[g][posted_count[g]].tag := request.tag;
  posted[g][posted_count[g]].last := request.last;
  posted_count[g] := posted_count[g] + 1;
  retire(request.seq);
end;

-- Automatic close at the bank

rule "bank close"
  close_count > 0
==>
var close: close_t;
begin
  close := closes[0];
  for i: 0..CLOSE_QUEUE - 1 do
    if i + 1 < CLOSE_QUEUE then
      closes[i] := closes[i + 1];
    end;
  end;
  undefine closes[CLOSE_QUEUE - 1];
  close_count := close_count - 1;
  close_passed := 0;

  assert entry.state = last_received & entry.tag = close.tag & entry.seq = close.seq
    "automatic close misses its group";
  free_entry();
  send_root(close.tag, close.gen, ring_full);
  retire(close.seq);
end;

-- Guest response at the bank

rule "bank guest response"
  cq_count > 0 & hold_count < HOLD_DEPTH & credit_free()
==>
var response: response_t;
begin
  response := cq[0];
  for i: 0..CQ_DEPTH - 1 do
    if i + 1 < CQ_DEPTH then
      cq[i] := cq[i + 1];
    end;
  end;
  undefine cq[CQ_DEPTH - 1];
  cq_count := cq_count - 1;
  response_passed := 0;

  answer_response(response, false);
end;

rule "bank held response"
  hold_count > 0 & credit_free()
==>
var response: response_t;
begin
  response := hold[0];
  for i: 0..HOLD_DEPTH - 1 do
    if i + 1 < HOLD_DEPTH then
      hold[i] := hold[i + 1];
    end;
  end;
  undefine hold[HOLD_DEPTH - 1];
  hold_count := hold_count - 1;
  response_passed := 0;

  answer_response(response, true);
end;

-- Root port

rule "root port"
  rp_count > 0
==>
var response: root_t;
begin
  response := rp_queue[0];
  for i: 0..RP_CREDITS - 1 do
    if i + 1 < RP_CREDITS then
      rp_queue[i] := rp_queue[i + 1];
    end;
  end;
  undefine rp_queue[RP_CREDITS - 1];
  rp_count := rp_count - 1;

  assert device[response.tag].state = waiting "response without an outstanding last request";
  assert device[response.tag].gen = response.gen "response for another group";
  device[response.tag].state := idle;
  device[response.tag].gen := (device[response.tag].gen + 1) % GENERATIONS;
end;

-- Guest reads its ring

ruleset g: guest_t do
  rule "guest read"
    posted_count[g] > 0 & answer_count < ANSWER_DEPTH
  ==>
  var descriptor: descriptor_t;
  begin
    descriptor := posted[g][0];
    for i: 0..RING_SIZE - 1 do
      if i + 1 < RING_SIZE then
        posted[g][i] := posted[g][i + 1];
      end;
    end;
    undefine posted[g][RING_SIZE - 1];
    posted_count[g] := posted_count[g] - 1;
    ring_used[g] := ring_used[g] - 1;

    if descriptor.last then
      answers[answer_count].guest := g;
      answers[answer_count].tag := descriptor.tag;
      answer_count := answer_count + 1;
    end;
  end;
end;

-- Guest answers a group it has seen

ruleset a: 0..ANSWER_DEPTH - 1 do
  rule "guest answer"
    a < answer_count & cq_count < CQ_DEPTH
  ==>
  begin
    cq[cq_count].guest := answers[a].guest;
    cq[cq_count].tag := answers[a].tag;
    cq_count := cq_count + 1;

    for i: 0..ANSWER_DEPTH - 1 do
      if i >= a & i + 1 < ANSWER_DEPTH then
        answers[i] := answers[i + 1];
      end;
    end;
    undefine answers[ANSWER_DEPTH - 1];
    answer_count := answer_count - 1;
  end;
end;

-- Early, duplicate or unexpected response

ruleset g: guest_t; t: tag_t do
  rule "guest stray response"
    rogue_left > 0 & cq_count < CQ_DEPTH
  ==>
  begin
    cq[cq_count].guest := g;
    cq[cq_count].tag := t;
    cq_count := cq_count + 1;
    rogue_left := rogue_left - 1;
  end;
end;

-- Properties

invariant "entry holds a live group"
  entry.state = free
  | (device[entry.tag].state != idle & device[entry.tag].gen = entry.gen);

invariant "one close per entry"
  close_count = 0 | entry.state = last_received;

liveness "every group answered"
  forall t: tag_t do device[t].state = idle endforall;
