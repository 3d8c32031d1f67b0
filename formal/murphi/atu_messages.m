-- ATU message protocol model

-- Two lines share one set. A line has two words, and each L2 beat carries
-- one word, so a line moves as two beats. Every request adds one to one word.
const
  NLINE: 2;
  NWORD: 2;
  NWAY: 1;
  NREQ: 3;
  NVAL: 4;
  NCHAN: 4;
  NPEND: 2;

  -- Select a broken rule to see the checks fail (0 keeps every rule)
  --   1: read a line again before its write-back is done
  --   2: resume admission after a core reset without waiting for l2_idle,
  --      keeping only the address and beat filter on fill beats
  --   4: as 2, with the ownership checks on reads and fills left out, to reach the data error
  --   3: clear the flush busy bit before every write-back is done
  BUG: 0;

type
  line_t: 0..NLINE-1;
  word_t: 0..NWORD-1;
  way_t: 0..NWAY-1;
  val_t: 0..NVAL-1;
  req_t: 0..NREQ-1;
  nreq_t: 0..NREQ;
  chan_t: 0..NCHAN-1;
  nchan_t: 0..NCHAN;
  pend_t: 0..NPEND-1;
  npend_t: 0..NPEND;
  budget_t: 0..1;

  phase_t: enum { RUN, RESTART };
  engine_t: enum { E_IDLE, E_WRITEBACK, E_READ, E_FILL };
  state_t: enum { R_FREE, R_PENDING, R_RESPONSE, R_DONE };

  request_t: record
    st: state_t;
    line: line_t;
    word: word_t;
  end;

  way_rec: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: array [word_t] of val_t;
  end;

  beat_t: record
    line: line_t;
    beat: word_t;
    data: val_t;
  end;

var
  -- unit
  phase: phase_t;
  busy: boolean;
  rq: array [req_t] of request_t;
  accepted: nreq_t;
  store: array [way_t] of way_rec;
  victim_next: way_t;
  engine: engine_t;
  fill_line: line_t;
  fill_way: way_t;
  fill_beat: word_t;
  wb_line: line_t;
  wb_beat: word_t;
  wb_flush: boolean;
  wait_done: array [pend_t] of line_t;
  wait_done_count: npend_t;

  -- L2
  mem: array [line_t] of array [word_t] of val_t;
  wb_chan: array [chan_t] of beat_t;
  wb_count: nchan_t;
  rd_chan: array [pend_t] of line_t;
  rd_count: npend_t;
  fill_chan: array [chan_t] of beat_t;
  fill_count: nchan_t;
  done_chan: array [pend_t] of line_t;
  done_count: npend_t;

  -- serial reference and event budgets
  ref: array [line_t] of array [word_t] of val_t;
  resets_left: budget_t;
  flushes_left: budget_t;
  writes_left: budget_t;

-- helpers
function held(l: line_t): boolean;
begin
  for v: way_t do
    if store[v].valid & store[v].line = l then return true; endif;
  endfor;
  return false;
end;

function awaiting_done(l: line_t): boolean;
begin
  for i: pend_t do
    if i < wait_done_count & wait_done[i] = l then return true; endif;
  endfor;
  return false;
end;

function in_wb_chan(l: line_t): boolean;
begin
  for i: chan_t do
    if i < wb_count & wb_chan[i].line = l then return true; endif;
  endfor;
  return false;
end;

function in_fill_chan(l: line_t): boolean;
begin
  for i: chan_t do
    if i < fill_count & fill_chan[i].line = l then return true; endif;
  endfor;
  return false;
end;

function in_rd_chan(l: line_t): boolean;
begin
  for i: pend_t do
    if i < rd_count & rd_chan[i] = l then return true; endif;
  endfor;
  return false;
end;

function l2_idle(): boolean;
begin
  return wb_count = 0 & rd_count = 0 & fill_count = 0 & done_count = 0;
end;

function pending_any(): boolean;
begin
  for r: req_t do
    if rq[r].st = R_PENDING then return true; endif;
  endfor;
  return false;
end;

function pending_miss(l: line_t): boolean;
begin
  for r: req_t do
    if rq[r].st = R_PENDING & rq[r].line = l & !held(l) then return true; endif;
  endfor;
  return false;
end;

function older_same_word(r: req_t): boolean;
begin
  for o: req_t do
    if o < r & rq[o].st = R_PENDING & rq[o].line = rq[r].line & rq[o].word = rq[r].word then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_wb(l: line_t; b: word_t; d: val_t);
begin
  assert wb_count < NCHAN "write-back channel overflow";
  wb_chan[wb_count].line := l;
  wb_chan[wb_count].beat := b;
  wb_chan[wb_count].data := d;
  wb_count := wb_count + 1;
end;

procedure pop_wb();
begin
  for i: chan_t do
    if i + 1 < wb_count then wb_chan[i] := wb_chan[i + 1]; endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb_chan[wb_count];
end;

procedure pop_fill();
begin
  for i: chan_t do
    if i + 1 < fill_count then fill_chan[i] := fill_chan[i + 1]; endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_chan[fill_count];
end;

procedure pop_rd();
begin
  for i: pend_t do
    if i + 1 < rd_count then rd_chan[i] := rd_chan[i + 1]; endif;
  endfor;
  rd_count := rd_count - 1;
  undefine rd_chan[rd_count];
end;

procedure pop_done();
begin
  for i: pend_t do
    if i + 1 < done_count then done_chan[i] := done_chan[i + 1]; endif;
  endfor;
  done_count := done_count - 1;
  undefine done_chan[done_count];
end;

procedure pop_wait_done();
begin
  for i: pend_t do
    if i + 1 < wait_done_count then wait_done[i] := wait_done[i + 1]; endif;
  endfor;
  wait_done_count := wait_done_count - 1;
  undefine wait_done[wait_done_count];
end;

procedure engine_clear();
begin
  engine := E_IDLE;
  undefine fill_line;
  undefine fill_way;
  undefine fill_beat;
  undefine wb_line;
  undefine wb_beat;
  wb_flush := false;
end;

-- initial state, with each event budget chosen freely
ruleset resets: budget_t; flushes: budget_t; writes: budget_t do
startstate "power-up"
  phase := RUN;
  busy := false;
  for r: req_t do
    rq[r].st := R_FREE;
    undefine rq[r].line;
    undefine rq[r].word;
  endfor;
  accepted := 0;
  for v: way_t do
    store[v].valid := false;
    store[v].dirty := false;
    undefine store[v].line;
    undefine store[v].data;
  endfor;
  victim_next := 0;
  engine_clear();
  undefine wait_done;
  wait_done_count := 0;
  for l: line_t do
    for w: word_t do
      mem[l][w] := 0;
      ref[l][w] := 0;
    endfor;
  endfor;
  undefine wb_chan;
  wb_count := 0;
  undefine rd_chan;
  rd_count := 0;
  undefine fill_chan;
  fill_count := 0;
  undefine done_chan;
  done_count := 0;
  resets_left := resets;
  flushes_left := flushes;
  writes_left := writes;
end;
endruleset;

-- crossbar
ruleset l: line_t; w: word_t do
rule "crossbar sends a request"
  phase = RUN & !busy & accepted < NREQ
==>
begin
  rq[accepted].st := R_PENDING;
  rq[accepted].line := l;
  rq[accepted].word := w;
  accepted := accepted + 1;
end;
endruleset;

ruleset r: req_t do
rule "crossbar takes a response"
  rq[r].st = R_RESPONSE
==>
begin
  rq[r].st := R_DONE;
  undefine rq[r].line;
  undefine rq[r].word;
end;
endruleset;

-- unit executes a hit, never ahead of an older request to the same word
ruleset r: req_t; v: way_t do
rule "unit executes a hit"
  phase = RUN & rq[r].st = R_PENDING & store[v].valid & store[v].line = rq[r].line
  & !older_same_word(r)
==>
var old: val_t;
begin
  old := store[v].data[rq[r].word];
  assert old = ref[rq[r].line][rq[r].word] "returned value differs from serial execution";
  store[v].data[rq[r].word] := (old + 1) % NVAL;
  ref[rq[r].line][rq[r].word] := (old + 1) % NVAL;
  store[v].dirty := true;
  rq[r].st := R_RESPONSE;
end;
endruleset;

-- line engine
ruleset l: line_t do
rule "engine starts a fill for a missing line"
  phase = RUN & engine = E_IDLE & pending_miss(l)
==>
var v: way_t;
var found: boolean;
begin
  found := false;
  v := victim_next;
  for i: way_t do
    if !found & !store[i].valid then v := i; found := true; endif;
  endfor;
  if !found then
    victim_next := (victim_next + 1) % NWAY;
  endif;
  fill_line := l;
  fill_way := v;
  wb_flush := false;
  if store[v].valid & store[v].dirty then
    wb_line := store[v].line;
    wb_beat := 0;
    engine := E_WRITEBACK;
  else
    engine := E_READ;
    undefine store[v].data;
  endif;
  store[v].valid := false;
  store[v].dirty := false;
  undefine store[v].line;
end;
endruleset;

rule "engine sends a write-back beat"
  phase = RUN & engine = E_WRITEBACK
==>
var v: way_t;
begin
  v := fill_way;
  push_wb(wb_line, wb_beat, store[v].data[wb_beat]);
  if wb_beat = NWORD - 1 then
    assert wait_done_count < NPEND "too many write-backs awaiting done";
    wait_done[wait_done_count] := wb_line;
    wait_done_count := wait_done_count + 1;
    undefine store[v].data;
    if wb_flush then
      engine_clear();
    else
      engine := E_READ;
      undefine wb_line;
      undefine wb_beat;
    endif;
  else
    wb_beat := wb_beat + 1;
  endif;
end;

rule "engine requests the fill"
  phase = RUN & engine = E_READ & (BUG = 1 | !awaiting_done(fill_line))
==>
begin
  assert rd_count < NPEND "read channel overflow";
  rd_chan[rd_count] := fill_line;
  rd_count := rd_count + 1;
  fill_beat := 0;
  engine := E_FILL;
end;

rule "unit takes a fill beat"
  fill_count > 0
==>
var b: beat_t;
begin
  b := fill_chan[0];
  pop_fill();
  -- With rule 2 broken, model the address and beat filter alone
  if phase = RUN & (BUG = 2 | BUG = 4) & !(engine = E_FILL & b.line = fill_line & b.beat = fill_beat) then
    return;
  endif;
  if phase = RUN then
    assert engine = E_FILL & b.line = fill_line & b.beat = fill_beat "unexpected fill beat";
    store[fill_way].data[b.beat] := b.data;
    if fill_beat = NWORD - 1 then
      store[fill_way].valid := true;
      store[fill_way].dirty := false;
      store[fill_way].line := fill_line;
      engine_clear();
    else
      fill_beat := fill_beat + 1;
    endif;
  endif;
end;

rule "unit takes l2_wb_done"
  done_count > 0
==>
var l: line_t;
begin
  l := done_chan[0];
  pop_done();
  if phase = RUN then
    assert wait_done_count > 0 "unexpected l2_wb_done";
    assert wait_done[0] = l "l2_wb_done out of order";
    pop_wait_done();
  endif;
end;

-- flush
rule "AXI writes FLUSH"
  phase = RUN & !busy & flushes_left > 0
==>
begin
  busy := true;
  flushes_left := flushes_left - 1;
end;

ruleset v: way_t do
rule "flush evicts a line"
  phase = RUN & busy & !pending_any() & engine = E_IDLE & store[v].valid
==>
begin
  if store[v].dirty then
    wb_line := store[v].line;
    wb_beat := 0;
    fill_way := v;
    wb_flush := true;
    engine := E_WRITEBACK;
  else
    undefine store[v].data;
  endif;
  store[v].valid := false;
  store[v].dirty := false;
  undefine store[v].line;
end;
endruleset;

rule "flush completes"
  phase = RUN & busy & !pending_any() & engine = E_IDLE
  & forall v: way_t do !store[v].valid endforall
  & (BUG = 3 | wait_done_count = 0)
==>
begin
  busy := false;
  for l: line_t do
    for w: word_t do
      assert mem[l][w] = ref[l][w] "flush ended with L2 behind the serial value";
    endfor;
  endfor;
end;

-- core reset, restart after the tag sweep
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := RESTART;
  busy := false;
  for r: req_t do
    if rq[r].st = R_PENDING | rq[r].st = R_RESPONSE then
      rq[r].st := R_DONE;
      undefine rq[r].line;
      undefine rq[r].word;
    endif;
  endfor;
  for v: way_t do
    store[v].valid := false;
    store[v].dirty := false;
    undefine store[v].line;
    undefine store[v].data;
  endfor;
  victim_next := 0;
  engine_clear();
  undefine wait_done;
  wait_done_count := 0;
  undefine ref;
end;

rule "unit resumes admission"
  phase = RESTART & (BUG = 2 | BUG = 4 | l2_idle())
==>
begin
  phase := RUN;
  ref := mem;
end;

ruleset l: line_t do
rule "another agent writes L2"
  phase = RESTART & writes_left > 0
==>
begin
  writes_left := writes_left - 1;
  mem[l][0] := (mem[l][0] + 2) % NVAL;
end;
endruleset;

-- L2
rule "L2 writes a write-back beat"
  wb_count > 0
==>
var b: beat_t;
begin
  b := wb_chan[0];
  pop_wb();
  mem[b.line][b.beat] := b.data;
  if b.beat = NWORD - 1 then
    assert done_count < NPEND "done channel overflow";
    done_chan[done_count] := b.line;
    done_count := done_count + 1;
  endif;
end;

rule "L2 serves a read"
  rd_count > 0
==>
var l: line_t;
begin
  l := rd_chan[0];
  pop_rd();
  assert !in_wb_chan(l) "L2 read while a write-back of the line is not done";
  assert BUG = 4 | !(phase = RUN & held(l)) "L2 read while the unit holds the line";
  for b: word_t do
    assert fill_count < NCHAN "fill channel overflow";
    fill_chan[fill_count].line := l;
    fill_chan[fill_count].beat := b;
    fill_chan[fill_count].data := mem[l][b];
    fill_count := fill_count + 1;
  endfor;
end;

-- nothing left to do
rule "quiescent"
  phase = RUN & !busy & engine = E_IDLE & l2_idle() & wait_done_count = 0
  & forall r: req_t do rq[r].st != R_PENDING & rq[r].st != R_RESPONSE endforall
==>
begin
end;

-- ownership
invariant "at most one valid copy of a line"
  forall v: way_t do forall u: way_t do
    (u != v & store[u].valid & store[v].valid) -> store[u].line != store[v].line
  endforall endforall;

invariant "a valid line has no read or fill in flight"
  (phase = RUN & BUG != 4) ->
  forall l: line_t do
    held(l) -> (!in_rd_chan(l) & !in_fill_chan(l))
  endforall;

-- data: a line that the unit does not hold and is not writing back is current in L2
invariant "L2 holds the serial value of every line not held in the unit"
  phase = RUN ->
  forall l: line_t do
    (!held(l) & !(engine = E_WRITEBACK & wb_line = l) & !in_wb_chan(l))
    -> forall w: word_t do mem[l][w] = ref[l][w] endforall
  endforall;

liveness "every accepted request is answered"
  forall r: req_t do rq[r].st != R_PENDING & rq[r].st != R_RESPONSE endforall;
