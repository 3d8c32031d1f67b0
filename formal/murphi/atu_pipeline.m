-- ATU pipeline model, one transition per clk edge

-- Slots start on even edges. A request accepted at edge 0 sits at position p
-- after edge p: S0 at 0, S1 at 1, bank read at edge 2, bank write at edge 5,
-- response at edge 7. Two lines share one set of one way. A request names one
-- line and a mask over its two words and adds one to each enabled word.
-- Requests carry at most two words, and the park buffer drains one word a
-- slot, which keeps the real ratio of four words parked to two drained.
const
  NLINE: 2;
  NWORD: 2;
  MAXW: 2;
  NREQ: 4;
  NVAL: 4;
  QSIZE: 4;
  PSIZE: 4;
  NPOS: 7;
  NWB: 2;

  -- Select a broken rule to see the checks fail (0 keeps every rule)
  --   1: S0 does not compare with the request one slot ahead
  --   2: the victim is read at the invalidation edge, before the last write
  --   3: admission does not reserve park and queue space
  --   4: the tag is written valid in the fill slot before the fill data
  --   5: any parked request with its line present may retry, not only the oldest
  --   6: the fill is requested before the victim's write-back is done
  --   7: a retry compares with younger parked entries as well
  BUG: 0;

type
  line_t: 0..NLINE-1;
  word_t: 0..NWORD-1;
  val_t: 0..NVAL-1;
  req_t: 0..NREQ-1;
  nreq_t: 0..NREQ;
  mask_t: 0..3;
  pos_t: 0..NPOS-1;
  wb_t: 0..NWB-1;
  nwb_t: 0..NWB;
  input_t: 0..6;
  rows_t: 0..MAXW;

  kind_t: enum { K_NONE, K_NEW, K_RETRY, K_INV, K_VREAD, K_FILL };
  owner_t: enum { O_NONE, O_NEW, O_RETRY, O_ENGINE };
  engine_t: enum { E_IDLE, E_INV, E_VREAD, E_READ, E_WAIT, E_FILL, E_FLIGHT };
  retry_t: enum { T_IDLE, T_LOAD, T_READY, T_FLIGHT };
  state_t: enum { R_FREE, R_ACTIVE, R_DONE };

  token_t: record
    kind: kind_t;
    id: req_t;
    hit: boolean;
    overlap: boolean;
  end;

  request_t: record
    st: state_t;
    line: line_t;
    mask: mask_t;
    expect: array [word_t] of val_t;
    parked: boolean;
    read: boolean;
  end;

  wb_rec: record
    line: line_t;
    data: array [word_t] of val_t;
  end;

var
  odd: boolean;
  owner: owner_t;
  pipe: array [pos_t] of token_t;
  rq: array [req_t] of request_t;
  accepted: nreq_t;

  -- queue in age order, with the words of each entry still in the park buffer
  queue: array [req_t] of req_t;
  queue_count: nreq_t;
  in_park: array [req_t] of rows_t;

  retry: retry_t;
  retry_id: req_t;
  retry_rows: rows_t;

  tag_valid: boolean;
  tag_dirty: boolean;
  tag_line: line_t;
  bank: array [word_t] of val_t;
  bank_line: line_t;

  engine: engine_t;
  engine_line: line_t;
  victim_line: line_t;
  victim_dirty: boolean;
  fill_data: array [word_t] of val_t;

  mem: array [line_t] of array [word_t] of val_t;
  wb_queue: array [wb_t] of wb_rec;
  wb_count: nwb_t;

-- helpers
function has_word(m: mask_t; w: word_t): boolean;
begin
  return (m / (1 << w)) % 2 = 1;
end;

function words(m: mask_t): rows_t;
begin
  return (m % 2) + (m / 2);
end;

function overlaps(a: req_t; b: req_t): boolean;
begin
  return rq[a].line = rq[b].line
    & exists w: word_t do has_word(rq[a].mask, w) & has_word(rq[b].mask, w) endexists;
end;

function queue_words(): 0..QSIZE * 2;
var n: 0..QSIZE * 2;
begin
  n := 0;
  for i: req_t do
    if i < queue_count then n := n + words(rq[queue[i]].mask); endif;
  endfor;
  return n;
end;

function park_words(): 0..PSIZE * 2;
var n: 0..PSIZE * 2;
begin
  n := 0;
  for i: req_t do
    if i < queue_count then n := n + in_park[queue[i]]; endif;
  endfor;
  return n;
end;

function queue_position(r: req_t): nreq_t;
begin
  for i: req_t do
    if i < queue_count & queue[i] = r then return i; endif;
  endfor;
  return NREQ;
end;

function wb_pending(l: line_t): boolean;
begin
  for i: wb_t do
    if i < wb_count & wb_queue[i].line = l then return true; endif;
  endfor;
  return false;
end;

function retry_candidate(): nreq_t;
begin
  if queue_count = 0 then return NREQ; endif;
  if BUG = 5 then
    for j: req_t do
      if NREQ - 1 - j < queue_count then
        if in_park[queue[NREQ - 1 - j]] = 0 & tag_valid & tag_line = rq[queue[NREQ - 1 - j]].line then
          return queue[NREQ - 1 - j];
        endif;
      endif;
    endfor;
    return NREQ;
  endif;
  if in_park[queue[0]] = 0 & tag_valid & tag_line = rq[queue[0]].line then
    return queue[0];
  endif;
  return NREQ;
end;

-- S0: compare with the parked entries older than the request and with the request one slot ahead
function s0_overlap(r: req_t): boolean;
var p: nreq_t;
begin
  p := queue_position(r);
  for i: req_t do
    if i < queue_count & queue[i] != r then
      if (i < p | (BUG = 7 & p < NREQ)) & overlaps(queue[i], r) then return true; endif;
    endif;
  endfor;
  if BUG != 1 & (pipe[2].kind = K_NEW | pipe[2].kind = K_RETRY) then
    if overlaps(pipe[2].id, r) then return true; endif;
  endif;
  return false;
end;

function requests_on(l: line_t; w: word_t): nreq_t;
var n: nreq_t;
begin
  n := 0;
  for r: req_t do
    if rq[r].st != R_FREE then
      if rq[r].line = l & has_word(rq[r].mask, w) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function retry_valid(): boolean;
begin
  return queue_position(retry_id) < NREQ & tag_valid & tag_line = rq[retry_id].line;
end;

function pipe_holds_retry(): boolean;
begin
  return exists p: pos_t do pipe[p].kind = K_RETRY endexists;
end;

procedure clear_token(var t: token_t);
begin
  t.kind := K_NONE;
  undefine t.id;
  undefine t.hit;
  undefine t.overlap;
end;

procedure remove_from_queue(r: req_t);
var p: nreq_t;
begin
  p := queue_position(r);
  assert p < NREQ "retried request not in the queue";
  for i: req_t do
    if i >= p & i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure write_back_victim();
begin
  assert wb_count < NWB "write-back queue overflow";
  assert bank_line = victim_line "victim read finds another line in the banks";
  wb_queue[wb_count].line := victim_line;
  wb_queue[wb_count].data := bank;
  wb_count := wb_count + 1;
end;

-- bank read of a request at edge 2 of its slot
procedure request_read(r: req_t);
begin
  assert !isundefined(bank_line) & bank_line = rq[r].line "bank read finds another line";
  for o: req_t do
    if o < r & rq[o].st != R_FREE & overlaps(o, r) then
      assert rq[o].read "request passed an older overlapping request";
    endif;
  endfor;
  for w: word_t do
    if has_word(rq[r].mask, w) then
      assert bank[w] = rq[r].expect[w] "lost update: read value differs from serial execution";
    endif;
  endfor;
  rq[r].read := true;
end;

startstate "power-up"
  odd := true;
  owner := O_NONE;
  for p: pos_t do clear_token(pipe[p]); endfor;
  for r: req_t do
    rq[r].st := R_FREE;
    undefine rq[r].line;
    undefine rq[r].mask;
    undefine rq[r].expect;
    rq[r].parked := false;
    rq[r].read := false;
    in_park[r] := 0;
  endfor;
  accepted := 0;
  undefine queue;
  queue_count := 0;
  retry := T_IDLE;
  undefine retry_id;
  retry_rows := 0;
  tag_valid := false;
  tag_dirty := false;
  undefine tag_line;
  undefine bank;
  undefine bank_line;
  engine := E_IDLE;
  undefine engine_line;
  undefine victim_line;
  victim_dirty := false;
  undefine fill_data;
  for l: line_t do for w: word_t do mem[l][w] := 0; endfor; endfor;
  undefine wb_queue;
  wb_count := 0;
end;

-- one clk edge; the crossbar, the L2 fill and the L2 write-back completion are free inputs
ruleset input: input_t; fill_arrives: boolean; wb_completes: boolean do
rule "clk edge"
  (input = 0 | (odd & owner = O_NEW & accepted < NREQ))
  & (!fill_arrives | engine = E_WAIT)
  & (!wb_completes | wb_count > 0)
==>
var edge_even: boolean;
var t: token_t;
var r: req_t;
var c: nreq_t;
var parkable: 0..1;
var admit: boolean;
var engine_wants: boolean;
var tag_writes: 0..2;
begin
  edge_even := odd;
  odd := !odd;
  tag_writes := 0;

  -- L2 completes the oldest write-back and pulses l2_wb_done
  if wb_completes then
    mem[wb_queue[0].line] := wb_queue[0].data;
    for i: wb_t do
      if i + 1 < wb_count then wb_queue[i] := wb_queue[i + 1]; endif;
    endfor;
    wb_count := wb_count - 1;
    undefine wb_queue[wb_count];
  endif;

  -- L2 returns the fill
  if fill_arrives then
    assert BUG = 6 | !wb_pending(engine_line) "L2 read while a write-back of the line is not done";
    fill_data := mem[engine_line];
    engine := E_FILL;
  endif;

  -- response leaves at edge 7
  t := pipe[NPOS - 1];
  if t.kind = K_NEW | t.kind = K_RETRY then
    rq[t.id].st := R_DONE;
  endif;

  -- S0 result and tag read for the slot at position 0, registered at this odd edge
  t := pipe[0];
  if !edge_even & (t.kind = K_NEW | t.kind = K_RETRY) then
    pipe[0].hit := tag_valid & tag_line = rq[t.id].line;
    pipe[0].overlap := s0_overlap(t.id);
  endif;
  if !edge_even & t.kind = K_INV then
    victim_dirty := tag_dirty;
    victim_line := tag_line;
  endif;

  -- shift the pipeline by one position
  for j: pos_t do
    if j < NPOS - 1 then
      pipe[NPOS - 1 - j] := pipe[NPOS - 2 - j];
    endif;
  endfor;
  clear_token(pipe[0]);

  if edge_even then
    -- fill slot: tag valid one edge after the data write
    t := pipe[6];
    if t.kind = K_FILL & BUG != 4 then
      tag_valid := true;
      tag_dirty := false;
      tag_line := engine_line;
      tag_writes := tag_writes + 1;
      engine := E_IDLE;
      undefine engine_line;
      undefine fill_data;
    endif;

    -- edge 2 of a slot: S1 result, park or bank read, tag writes
    t := pipe[2];
    switch t.kind
    case K_NEW, K_RETRY:
      r := t.id;
      if t.overlap | !t.hit then
        if t.kind = K_NEW then
          assert queue_words() + words(rq[r].mask) <= QSIZE "queue overflow";
          assert park_words() + words(rq[r].mask) <= PSIZE "park buffer overflow";
          queue[queue_count] := r;
          queue_count := queue_count + 1;
          in_park[r] := words(rq[r].mask);
          rq[r].parked := true;
        else
          retry := T_IDLE;
          undefine retry_id;
          retry_rows := 0;
        endif;
        clear_token(pipe[2]);
      else
        request_read(r);
        tag_dirty := true;
        tag_writes := tag_writes + 1;
        if t.kind = K_RETRY then
          remove_from_queue(r);
          retry := T_IDLE;
          undefine retry_id;
          retry_rows := 0;
        endif;
      endif;
    case K_INV:
      tag_valid := false;
      tag_writes := tag_writes + 1;
      if BUG = 2 & victim_dirty then
        write_back_victim();
        engine := E_READ;
      elsif victim_dirty then
        engine := E_VREAD;
      else
        engine := E_READ;
      endif;
    case K_VREAD:
      write_back_victim();
      engine := E_READ;
    case K_FILL:
      if BUG = 4 then
        tag_valid := true;
        tag_dirty := false;
        tag_line := engine_line;
        tag_writes := tag_writes + 1;
      endif;
    else
    endswitch;
    assert tag_writes <= 1 "two tag writes at one edge";

    -- slot start
    switch owner
    case O_ENGINE:
      pipe[0].kind := engine = E_INV ? K_INV : (engine = E_VREAD ? K_VREAD : K_FILL);
      engine := E_FLIGHT;
    case O_RETRY:
      if retry_valid() then
        pipe[0].kind := K_RETRY;
        pipe[0].id := retry_id;
        retry := T_FLIGHT;
      else
        retry := T_IDLE;
        undefine retry_id;
        retry_rows := 0;
      endif;
    case O_NEW:
      if input != 0 then
        r := accepted;
        accepted := accepted + 1;
        rq[r].st := R_ACTIVE;
        rq[r].line := (input - 1) / 3;
        rq[r].mask := (input - 1) % 3 + 1;
        for w: word_t do
          if has_word(rq[r].mask, w) then
            c := 0;
            for o: req_t do
              if o < r & rq[o].st != R_FREE then
                if rq[o].line = rq[r].line & has_word(rq[o].mask, w) then c := c + 1; endif;
              endif;
            endfor;
            rq[r].expect[w] := c;
          endif;
        endfor;
        pipe[0].kind := K_NEW;
        pipe[0].id := r;
      endif;
    else
    endswitch;
    owner := O_NONE;

  else
    -- edge 5 of a slot: bank write
    t := pipe[5];
    switch t.kind
    case K_NEW, K_RETRY:
      assert !isundefined(bank_line) & bank_line = rq[t.id].line "bank write to another line";
      for w: word_t do
        if has_word(rq[t.id].mask, w) then
          bank[w] := (rq[t.id].expect[w] + 1) % NVAL;
        endif;
      endfor;
    case K_FILL:
      bank := fill_data;
      bank_line := engine_line;
    else
    endswitch;

    -- choose the owner of the next slot from registered state
    engine_wants := engine = E_INV | engine = E_VREAD | engine = E_FILL;
    parkable := pipe[1].kind = K_NEW ? 1 : 0;
    admit := BUG = 3
      | (queue_words() + MAXW * (parkable + 1) <= QSIZE
         & park_words() + MAXW * (parkable + 1) <= PSIZE);
    if queue_count = 0 then
      assert admit "admission blocked with an empty queue";
    endif;
    if engine_wants then
      owner := O_ENGINE;
    elsif retry = T_READY & retry_valid() then
      owner := O_RETRY;
    elsif admit then
      owner := O_NEW;
    else
      owner := O_NONE;
    endif;

    -- park buffer writes one word into the queue macros
    c := NREQ;
    for i: req_t do
      if c = NREQ & i < queue_count then
        if in_park[queue[i]] > 0 then c := i; endif;
      endif;
    endfor;
    if c < NREQ then in_park[queue[c]] := in_park[queue[c]] - 1; endif;

    -- retry buffer reads one word from the queue macros
    if retry = T_LOAD then
      if !retry_valid() then
        retry := T_IDLE;
        undefine retry_id;
        retry_rows := 0;
      else
        retry_rows := retry_rows + 1;
        if retry_rows = words(rq[retry_id].mask) then retry := T_READY; endif;
      endif;
    endif;
  endif;

  -- line engine: start for the oldest parked request whose line is missing
  if engine = E_IDLE & queue_count > 0 then
    if !(tag_valid & tag_line = rq[queue[0]].line) then
      engine_line := rq[queue[0]].line;
      engine := tag_valid ? E_INV : E_READ;
    endif;
  endif;

  -- line engine: request the fill once the line has no write-back awaiting done
  if engine = E_READ & (BUG = 6 | !wb_pending(engine_line)) then
    engine := E_WAIT;
  endif;

  -- retry buffer: load the oldest parked request whose line is present
  if retry = T_IDLE & !pipe_holds_retry() & retry_candidate() < NREQ then
    retry := T_LOAD;
    retry_id := retry_candidate();
    retry_rows := 0;
  endif;
end;
endruleset;

-- every word ends with one increment per request
invariant "final value equals the serial result"
  (accepted = NREQ & queue_count = 0 & engine = E_IDLE & wb_count = 0
   & forall r: req_t do rq[r].st = R_DONE endforall)
  ->
  forall l: line_t do forall w: word_t do
    ((tag_valid & tag_line = l) ? bank[w] : mem[l][w]) = requests_on(l, w) % NVAL
  endforall endforall;

liveness "every accepted request is answered"
  forall r: req_t do rq[r].st != R_ACTIVE endforall;
