-- Tracker bank arbitration and the ingest bubble, one rule per cycle

const
  WAIT_LIMIT: 8;
  INGEST_DELAY: 3;
  BANK_BOUND: 16;
  CLOSE_QUEUE: 2;

type
  wait_t: 0..BANK_BOUND;
  slot_t: enum { empty, present, bubble };

var
  ingest: array [1..INGEST_DELAY] of slot_t;
  close_count: 0..CLOSE_QUEUE;
  close_wait: wait_t;
  response_pending: boolean;
  response_wait: wait_t;

startstate
begin
  for k: 1..INGEST_DELAY do
    ingest[k] := empty;
  end;
  close_count := 0;
  close_wait := 0;
  response_pending := false;
  response_wait := 0;
end;

-- Free inputs: a request at ingest, a close or a guest response arriving,
-- and a response taken this cycle coming back from the hold queue.
ruleset arrive: boolean; close_arrive: boolean; response_arrive: boolean; held: boolean do
  rule "cycle"
    (!close_arrive | close_count < CLOSE_QUEUE)
    & (!response_arrive | !response_pending)
  ==>
  var starved: 0..2;
      bubbles: 0..INGEST_DELAY;
      close_turn: boolean;
      requeue: boolean;
  begin
    -- Bank arbitration: a request first, else the client that has waited longest
    requeue := false;
    if ingest[INGEST_DELAY] != present & (close_count > 0 | response_pending) then
      close_turn := close_count > 0 & (!response_pending | close_wait >= response_wait);
      if close_turn then
        close_count := close_count - 1;
        close_wait := 0;
      else
        response_pending := false;
        response_wait := 0;
        requeue := held;
      end;
    end;

    -- Waiting clients
    if close_count > 0 then
      assert close_wait < BANK_BOUND "close waits too long for its bank";
      close_wait := close_wait + 1;
    end;
    if response_pending then
      assert response_wait < BANK_BOUND "response waits too long for its bank";
      response_wait := response_wait + 1;
    end;
    if close_arrive then
      close_count := close_count + 1;
    end;
    if (response_arrive | requeue) & !response_pending then
      response_pending := true;
      response_wait := 0;
    end;

    -- Ingest holds back one request for every client past the wait limit
    starved := 0;
    if close_count > 0 & close_wait >= WAIT_LIMIT then
      starved := starved + 1;
    end;
    if response_pending & response_wait >= WAIT_LIMIT then
      starved := starved + 1;
    end;
    bubbles := 0;
    for k := 1 to INGEST_DELAY - 1 do
      if ingest[k] = bubble then
        bubbles := bubbles + 1;
      end;
    end;
    for k := INGEST_DELAY to 2 by -1 do
      ingest[k] := ingest[k - 1];
    end;
    if starved > bubbles then
      ingest[1] := bubble;
    elsif arrive then
      ingest[1] := present;
    else
      ingest[1] := empty;
    end;
  end;
end;

liveness "clients served"
  close_count = 0 & !response_pending;
