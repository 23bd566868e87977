const
  ENTRIES: 2;
  HISTORY: 5;
  CAP: 4;
  FLOOR: -2;
  FRAME: 2;
  RATES: 3;
  AGE_MAX: 10;
  COUNTS: 8;
  MAX_LENGTH: 2;
  MAX_OPS: 3;
  MAX_POSTS: 2;

  -- design switches
  WHOLE_WORD: 1;
  READ_FORWARDS: 0;
  MERGE_TO_D3: 1;

type
  entry_t: scalarset(ENTRIES);
  tokens_t: FLOOR..CAP;
  rate_t: 0..RATES-1;
  age_t: 0..AGE_MAX;
  count_t: 0..COUNTS-1;
  length_t: 0..MAX_LENGTH;
  refill_t: 0..(RATES-1)*AGE_MAX;
  distance_t: 0..HISTORY;
  seq_t: 0..MAX_OPS;
  sum_t: FLOOR-MAX_LENGTH..CAP+(RATES-1)*AGE_MAX;
  kind_t: enum { DEBIT, MAINT, READ };
  owner_t: enum { QUEUE, LANE, CFG };

  -- the timestamp is held as its age, cycles since the stamp, which
  -- saturates; writer names the operation whose result the word is
  word_t: record
    tokens: tokens_t;
    ok: boolean;
    rate: rate_t;
    age: age_t;
    count: count_t;
    writer: seq_t;
  end;

  -- before is the word of the sequential rule at D1, for the checks only
  op_t: record
    valid: boolean;
    kind: kind_t;
    owner: owner_t;
    entry: entry_t;
    length: length_t;
    set_rate: boolean;
    new_rate: rate_t;
    lane_merge: boolean;
    merge_rate: rate_t;
    source: distance_t;
    macro_word: word_t;
    undefined_word: boolean;
    rate_in: rate_t;
    rate_out: rate_t;
    refill: refill_t;
    seq: seq_t;
    before: word_t;
  end;

  result_t: record
    valid: boolean;
    writes: boolean;
    forwards: boolean;
    entry: entry_t;
    word: word_t;
  end;

var
  issued: seq_t;
  posts: 0..MAX_POSTS;
  stage: array [2..5] of op_t;
  history: array [1..HISTORY] of result_t;
  macro: array [entry_t] of word_t;
  reference: array [entry_t] of word_t;
  pending: array [entry_t] of boolean;
  target: array [entry_t] of rate_t;
  dirty: array [entry_t] of boolean;
  issued_count: array [entry_t] of count_t;
  captured_count: array [entry_t] of count_t;

function lesser(a: sum_t; b: sum_t): sum_t;
begin
  if a < b then return a; else return b; endif;
end;

function greater(a: sum_t; b: sum_t): sum_t;
begin
  if a > b then return a; else return b; endif;
end;

function older(age: age_t; cycles: 0..AGE_MAX): age_t;
begin
  if age + cycles > AGE_MAX then return AGE_MAX; else return age + cycles; endif;
end;

function updated_ok(was_ok: boolean; tokens: tokens_t): boolean;
begin
  if was_ok & tokens < 0 then return false; endif;
  if !was_ok & tokens >= FRAME then return true; endif;
  return was_ok;
end;

function debit_length(op: op_t): length_t;
begin
  if op.kind = DEBIT then return op.length; else return 0; endif;
end;

function debit_tokens(tokens: tokens_t; refill: refill_t; length: length_t): tokens_t;
begin
  return greater(lesser(tokens + (refill - length), CAP - length), FLOOR);
end;

-- the sequential rule: one operation at a time, in D1 order
function applied(w: word_t; op: op_t): word_t;
var
  r: word_t;
begin
  r := w;
  if op.kind != READ then
    r.tokens := debit_tokens(w.tokens, w.rate * w.age, debit_length(op));
    r.ok := updated_ok(w.ok, r.tokens);
    r.count := (w.count + debit_length(op)) % COUNTS;
    r.age := 0;
    if op.kind = MAINT & op.set_rate then
      r.rate := op.new_rate;
    elsif op.kind = DEBIT & op.lane_merge then
      r.rate := op.merge_rate;
    endif;
    r.writer := op.seq;
  endif;
  return r;
end;

function is_source(op: op_t): boolean;
begin
  return op.valid & (op.kind != READ | READ_FORWARDS = 1);
end;

function entry_busy(e: entry_t): boolean;
begin
  for k: 2..5 do
    if stage[k].valid then
      if stage[k].entry = e & stage[k].kind != READ then
        return true;
      endif;
    endif;
  endfor;
  if history[1].valid then
    return history[1].writes & history[1].entry = e;
  endif;
  return false;
end;

-- D1: compare against D2 to D6, read the macro at the closing edge
procedure d1(var op: op_t);
var
  candidate: op_t;
begin
  op.source := 0;
  for d: 1..4 do
    if op.source = 0 & d <= HISTORY then
      candidate := stage[d + 1];
      if is_source(candidate) then
        if candidate.entry = op.entry then
          op.source := d;
        endif;
      endif;
    endif;
  endfor;
  if op.source = 0 & HISTORY >= 5 & history[1].valid then
    if history[1].forwards & history[1].entry = op.entry then
      op.source := 5;
    endif;
  endif;

  -- a read at the edge that writes the entry gives an undefined word
  op.undefined_word := false;
  op.macro_word := macro[op.entry];
  if history[1].valid then
    if history[1].writes & history[1].entry = op.entry then
      op.undefined_word := true;
      undefine op.macro_word;
    endif;
  endif;

  op.before := reference[op.entry];
  reference[op.entry] := applied(op.before, op);
end;

-- D3: rate select and elapsed time, refill multiply
function d3(incoming: op_t): op_t;
var
  op: op_t;
  elapsed: age_t;
  d: distance_t;
begin
  op := incoming;
  d := op.source;
  if d > 0 then
    elapsed := d;
  else
    assert !op.undefined_word "D3 uses the word read at the edge of its write";
    elapsed := op.macro_word.age;
  endif;
  if WHOLE_WORD = 1 & d > 0 then
    if d = 1 then
      assert stage[4].valid & stage[4].entry = op.entry "rates forwarded from another entry";
      if MERGE_TO_D3 = 1 & stage[4].lane_merge then
        op.rate_in := stage[4].merge_rate;
      else
        op.rate_in := stage[4].rate_out;
      endif;
    elsif d = 2 then
      assert stage[5].valid & stage[5].entry = op.entry "rates forwarded from another entry";
      op.rate_in := stage[5].rate_out;
    else
      assert history[d - 2].valid & history[d - 2].entry = op.entry "rates forwarded from another entry";
      op.rate_in := history[d - 2].word.rate;
    endif;
  else
    assert !op.undefined_word "D3 uses the word read at the edge of its write";
    op.rate_in := op.macro_word.rate;
  endif;
  if op.kind != READ then
    assert op.rate_in = op.before.rate "refill rate";
    assert elapsed = op.before.age "elapsed time";
  endif;
  if op.kind = MAINT & op.set_rate then
    op.rate_out := op.new_rate;
  else
    op.rate_out := op.rate_in;
  endif;
  op.refill := op.rate_in * elapsed;
  return op;
end;

-- D5: forwarding select, add, floor and ok bit
procedure d5(op: op_t; var result: result_t);
var
  selected: word_t;
  word: word_t;
  expected: word_t;
begin
  undefine result;
  result.valid := false;
  if op.valid then
    if op.source = 0 then
      assert !op.undefined_word "D5 uses the word read at the edge of its write";
      selected := op.macro_word;
    else
      assert history[op.source].valid & history[op.source].entry = op.entry "word forwarded from another entry";
      selected := history[op.source].word;
      -- history ages run four cycles ahead of D1
      selected.age := selected.age - 4;
    endif;

    -- tokens only: rates and byte count from the macro word
    if WHOLE_WORD = 0 then
      assert !op.undefined_word "D5 uses the word read at the edge of its write";
      word := op.macro_word;
      word.tokens := selected.tokens;
      word.ok := selected.ok;
      word.writer := selected.writer;
      selected := word;
    endif;

    word := selected;
    if op.kind != READ then
      word.tokens := debit_tokens(selected.tokens, op.refill, debit_length(op));
      word.ok := updated_ok(selected.ok, word.tokens);
      word.count := (selected.count + debit_length(op)) % COUNTS;
      word.age := 0;
      word.rate := op.rate_out;
      word.writer := op.seq;
    endif;

    cover "five cycles after another operation on the entry" op.source = 5;
    cover "debit forwarded from the previous cycle" op.source = 1 & op.kind = DEBIT;
    cover "read between two writers" op.kind = READ & op.source > 0;

    assert selected.writer = op.before.writer "operations on one entry take effect in issue order";
    expected := applied(op.before, op);
    assert word.rate = expected.rate "rates";
    assert word.count = expected.count "byte count";
    assert word.age = expected.age "timestamp";
    assert word.tokens = expected.tokens "tokens";
    assert word.ok = expected.ok "ok bit";

    result.valid := true;
    result.writes := op.kind != READ;
    result.forwards := is_source(op);
    result.entry := op.entry;
    result.word := word;
    result.word.age := older(word.age, 4);
  endif;
end;

procedure clock(incoming: op_t);
var
  result: result_t;
  next: array [2..5] of op_t;
begin
  -- D5
  d5(stage[5], result);

  -- D4: merge rates arrive three cycles after D1
  next[5] := stage[4];
  if next[5].valid then
    if next[5].kind = DEBIT & next[5].lane_merge then
      if stage[3].valid then
        cover "merged rewrite followed in the next cycle" stage[3].source = 1;
      endif;
      next[5].rate_out := next[5].merge_rate;
    endif;
  endif;

  -- D3
  if stage[3].valid then
    next[4] := d3(stage[3]);
    if stage[3].source > 0 & !stage[3].undefined_word & stage[3].kind = DEBIT then
      cover "rates forwarded from a rewrite" next[4].rate_in != stage[3].macro_word.rate;
    endif;
  else
    next[4] := stage[3];
  endif;

  -- D2
  next[3] := stage[2];

  -- D1
  next[2] := incoming;
  if incoming.valid then
    d1(next[2]);
  endif;

  -- D6: write back at the closing edge
  if history[1].valid then
    if history[1].writes then
      macro[history[1].entry] := history[1].word;
    endif;
  endif;

  for k := HISTORY to 2 by -1 do
    history[k] := history[k - 1];
  endfor;
  history[1] := result;
  for k: 2..5 do
    stage[k] := next[k];
  endfor;

  -- timestamps age by one cycle
  for e: entry_t do
    macro[e].age := older(macro[e].age, 1);
    reference[e].age := older(reference[e].age, 1);
  endfor;
  for k: 1..HISTORY do
    if history[k].valid then
      history[k].word.age := older(history[k].word.age, 1);
    endif;
  endfor;
end;

function new_op(kind: kind_t; owner: owner_t; e: entry_t): op_t;
var
  op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.owner := owner;
  op.entry := e;
  op.set_rate := false;
  op.lane_merge := false;
  op.seq := issued;
  return op;
end;

procedure initialize();
var
  idle: op_t;
begin
  issued := 0;
  posts := 0;
  undefine idle;
  idle.valid := false;
  for k: 2..5 do
    stage[k] := idle;
  endfor;
  for k: 1..HISTORY do
    undefine history[k];
    history[k].valid := false;
  endfor;
  for e: entry_t do
    macro[e].tokens := 0;
    macro[e].ok := true;
    macro[e].rate := 1;
    macro[e].age := 0;
    macro[e].count := 0;
    macro[e].writer := MAX_OPS;
    reference[e] := macro[e];
    pending[e] := false;
    target[e] := 1;
    dirty[e] := false;
    issued_count[e] := 0;
    captured_count[e] := 0;
  endfor;
end;

startstate "initialized"
begin
  initialize();
end;

function drained(): boolean;
begin
  for k: 2..5 do
    if stage[k].valid then return false; endif;
  endfor;
  for k: 1..HISTORY do
    if history[k].valid then return false; endif;
  endfor;
  return true;
end;

-- once every operation has left, the next sequence starts from reset
rule "next sequence" issued = MAX_OPS & drained() ==>
begin
  initialize();
end;

rule "idle cycle" issued < MAX_OPS | !drained() ==>
var
  idle: op_t;
begin
  undefine idle;
  idle.valid := false;
  clock(idle);
end;

ruleset e: entry_t do
  -- rewrite, capture, sweep or refresh in a free slot
  rule "lane operation" issued < MAX_OPS ==>
  var
    op: op_t;
  begin
    op := new_op(MAINT, LANE, e);
    if pending[e] then
      op.set_rate := true;
      op.new_rate := target[e];
      pending[e] := false;
    endif;
    dirty[e] := false;
    captured_count[e] := issued_count[e];
    issued := issued + 1;
    clock(op);
  end;

  rule "ring bucket read" issued < MAX_OPS ==>
  var
    op: op_t;
  begin
    op := new_op(READ, CFG, e);
    issued := issued + 1;
    clock(op);
  end;
endruleset;

-- a dequeue, into which the lane may merge a pending rewrite
ruleset e: entry_t; length: 1..MAX_LENGTH; merge: boolean do
  rule "dequeue" issued < MAX_OPS & (!merge | pending[e]) ==>
  var
    op: op_t;
  begin
    op := new_op(DEBIT, QUEUE, e);
    op.length := length;
    if merge then
      op.lane_merge := true;
      op.merge_rate := target[e];
      pending[e] := false;
    endif;
    dirty[e] := true;
    issued_count[e] := (issued_count[e] + length) % COUNTS;
    issued := issued + 1;
    clock(op);
  end;
endruleset;

ruleset e: entry_t; rate: rate_t do
  rule "rebalance posts a rewrite" posts < MAX_POSTS & rate != target[e] ==>
  begin
    pending[e] := true;
    target[e] := rate;
    posts := posts + 1;
  end;
endruleset;

ruleset e: entry_t do
  invariant "no lost debit"
    entry_busy(e) | macro[e].count = issued_count[e];

  invariant "a completed rewrite has loaded its rates"
    entry_busy(e) | pending[e] | macro[e].rate = target[e];

  invariant "the macro holds the sequential result"
    entry_busy(e) | (macro[e].tokens = reference[e].tokens & macro[e].ok = reference[e].ok
      & macro[e].rate = reference[e].rate & macro[e].age = reference[e].age
      & macro[e].count = reference[e].count);

  invariant "a clean tenant has its count captured"
    dirty[e] | captured_count[e] = issued_count[e];
endruleset;
