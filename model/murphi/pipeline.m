-- Match bank and merge pipeline, cycle by cycle, for one bank with one set of two ways.
-- Each firing of the clock rule is one edge: every register from the arbiter (E1) to
-- the handle SRAM (E8) is computed from the previous cycle's values, and the same rule
-- picks what arrives at the pins and what software does in that cycle.
-- A reference of the posted receives checks each commit as it happens.

const
  RECEIVES: 3;
  WAYS: 2;
  LIST: 2;
  SLOTS: 4;
  WBUF: 2;
  SEQ_SIZE: 16;
  GEN_SIZE: 8;
  ACK_LIMIT: 3;
  RESULT_CREDITS: 2;
  RECORD_CREDITS: 3;
  REMOVAL: 2;
  REMOVAL_HOLD: 4;
  LOOKUPS: 2;
  CREDIT_LOOKUPS: 4;
  POSTS: 3;

type
  Receive: 0..RECEIVES-1;
  Phase: 0..1;
  Way: 0..WAYS-1;
  ListIndex: 0..LIST-1;
  HandleSlot: 0..SLOTS-1;
  Seq: 0..SEQ_SIZE-1;
  Quarter: 0..3;
  Gen: 0..GEN_SIZE-1;
  Stage: 1..6;
  -- Exact receives all carry key A, so a lookup of key B fits only wildcards.
  -- KeyOther is a lookup of another context, which no receive fits.
  Key: enum { KeyA, KeyB, KeyOther };
  Pattern: enum { ExactA, AnyKey };
  RecordKind: enum { MissRecord, RejectRecord };
  SoftState: enum { Free, Sent, Redo };
  Arrival: enum { NoLookup, LookupA, LookupB, LookupOther };
  Action: enum { Idle, NewExact, NewAny, Repost, Acknowledge };

  Handle: record
    recv: Receive;
    phase: Phase;
  end;

  BankWord: record
    key: Key;
    seq: Seq;
    handle: Handle;
  end;

  ListEntry: record
    pattern: Pattern;
    seq: Seq;
    slot: HandleSlot;
    wild: boolean;
    owner: Handle;
  end;

  Candidate: record
    way: Way;
    seq: Seq;
    handle: Handle;
  end;

  -- One cycle's operations: a lookup slot and a post slot.
  Op: record
    lkp: boolean;
    key: Key;
    pst: boolean;
    config: boolean;
    handle: Handle;
    pattern: Pattern;
    credit: boolean;
    gen: Gen;
    seq: Seq;
    seen: array[Way] of boolean;
    word: array[Way] of BankWord;
    hits: 0..WAYS;
    cand: array[Way] of Candidate;
    way: 0..WAYS;
    early: array[ListIndex] of boolean;
  end;

  Outcome: record
    lkp: boolean;
    hit: boolean;
    from_list: boolean;
    slot: HandleSlot;
    handle: Handle;
    write: boolean;
    write_slot: HandleSlot;
    write_handle: Handle;
  end;

  Removal: record
    seq: Seq;
    hold: 0..REMOVAL_HOLD;
  end;

  Write: record
    slot: HandleSlot;
    handle: Handle;
  end;

  Result: record
    hit: boolean;
    handle: Handle;
  end;

  HostRecord: record
    kind: RecordKind;
    gen: Gen;
    handle: Handle;
  end;

  Hardware: record
    -- pins, arbiter and credits
    lkp_pin: boolean;
    lkp_key: Key;
    pst_pin: boolean;
    pst_op: Op;
    next_seq: Seq;
    result_credit: 0..RESULT_CREDITS;
    record_credit: 0..RECORD_CREDITS;
    ack_credit: -2..ACK_LIMIT;
    wbuf_credit: 0..WBUF;
    list_credit: 0..LIST;

    -- E1 to E6
    stage: array[Stage] of Op;

    -- bank
    valid: array[Way] of boolean;
    sram: array[Way] of BankWord;
    clr_in: array[Way] of boolean;

    -- merge
    list: array[ListIndex] of ListEntry;
    list_count: 0..LIST;
    list_removed: 0..LIST;
    list_appended: boolean;
    removal: array[0..REMOVAL-1] of Removal;
    live: array[Quarter] of 0..WAYS+LIST;
    gen_count: Gen;
    ack: Gen;
    last_reject: Gen;
    reject_open: boolean;
    clr_out: array[Way] of boolean;
    done: Outcome;

    -- handle SRAM
    free: array[HandleSlot] of boolean;
    handles: array[HandleSlot] of Handle;
    wbuf: array[0..WBUF-1] of Write;
    wbuf_count: 0..WBUF;

    -- outputs
    results: array[0..RESULT_CREDITS-1] of Result;
    result_count: 0..RESULT_CREDITS;
    records: array[0..RECORD_CREDITS-1] of HostRecord;
    record_count: 0..RECORD_CREDITS;

    -- credit returns, registered in the merge
    ret_record: 0..2;
    ret_lookup: 0..1;
    ret_ack: 0..GEN_SIZE-1;
    ret_debit: 0..1;
    ret_wbuf: 0..1;
    ret_wbuf_commit: 0..1;
    ret_list: 0..2;
  end;

  GhostRecord: record
    miss: boolean;
    key: Key;
  end;

var
  hw: Hardware;

  -- software
  soft: array[Receive] of SoftState;
  phase: array[Receive] of Phase;
  pattern: array[Receive] of Pattern;
  order: array[0..RECEIVES-1] of Receive;
  order_count: 0..RECEIVES;
  read_count: Gen;
  acked: Gen;
  lookups_left: 0..CREDIT_LOOKUPS;
  posts_left: 0..POSTS;
  jump_left: boolean;
  credit_run: boolean;

  -- reference
  kept: array[0..RECEIVES-1] of Receive;
  kept_count: 0..RECEIVES;
  taken: array[Receive] of boolean;
  made: array[Gen] of GhostRecord;
  expected: Handle;


-- keys, sequences and generations

function fits(p: Pattern; k: Key): boolean;
begin
  return k != KeyOther & (p = AnyKey | k = KeyA);
end;

function overlap(a: Pattern; b: Pattern): boolean;
begin
  return a = AnyKey | b = AnyKey | a = b;
end;

function older(a: Seq; b: Seq): boolean;
begin
  return a != b & (b + SEQ_SIZE - a) % SEQ_SIZE < SEQ_SIZE / 2;
end;

function quarter(s: Seq): Quarter;
begin
  return s / (SEQ_SIZE / 4);
end;

function distance(newer: Gen; older_gen: Gen): Gen;
begin
  return (newer + GEN_SIZE - older_gen) % GEN_SIZE;
end;

function same(a: Handle; b: Handle): boolean;
begin
  return a.recv = b.recv & a.phase = b.phase;
end;

procedure empty_op(var op: Op);
begin
  undefine op;
  op.lkp := false;
  op.pst := false;
  op.config := false;
end;

function is_empty(op: Op): boolean;
begin
  return !op.lkp & !op.pst;
end;


-- reference

function kept_index(r: Receive): 0..RECEIVES;
begin
  for i: 0..RECEIVES-1 do
    if i < kept_count then
      if kept[i] = r then return i; end;
    end;
  end;
  return RECEIVES;
end;

function oldest_kept(k: Key): 0..RECEIVES;
begin
  for i: 0..RECEIVES-1 do
    if i < kept_count then
      if fits(pattern[kept[i]], k) then return kept[i]; end;
    end;
  end;
  return RECEIVES;
end;

procedure unkeep(r: Receive);
var i: 0..RECEIVES;
begin
  i := kept_index(r);
  assert i < RECEIVES "consumed a receive that is not posted";
  for j: 0..RECEIVES-2 do
    if j >= i & j + 1 < kept_count then
      kept[j] := kept[j+1];
    end;
  end;
  kept_count := kept_count - 1;
  undefine kept[kept_count];
  taken[r] := true;
end;

procedure keep(h: Handle; g: Gen; gen_now: Gen);
var r: Receive;
    passed: boolean;
begin
  r := h.recv;
  assert soft[r] = Sent & phase[r] = h.phase "stored a post that software does not hold";
  assert kept_index(r) = RECEIVES "receive stored twice";

  passed := false;
  for i: 0..RECEIVES-1 do
    if i < order_count then
      if order[i] = r then
        passed := true;
      elsif !passed & overlap(pattern[order[i]], pattern[r]) then
        assert kept_index(order[i]) < RECEIVES | taken[order[i]] "younger post overtook an older one";
      end;
    end;
  end;

  for d: 0..GEN_SIZE-1 do
    if d < distance(gen_now, g) then
      if made[(g + d) % GEN_SIZE].miss then
        assert !fits(pattern[r], made[(g + d) % GEN_SIZE].key) "post stored over a miss software had not read";
      end;
    end;
  end;

  kept[kept_count] := r;
  kept_count := kept_count + 1;
end;


-- handle SRAM and write buffer

function buffered(var now: Hardware; slot: HandleSlot): 0..WBUF;
var found: 0..WBUF;
begin
  found := WBUF;
  for i: 0..WBUF-1 do
    if i < now.wbuf_count then
      if now.wbuf[i].slot = slot then found := i; end;
    end;
  end;
  return found;
end;

-- A read takes the youngest buffered write to its slot. An older write to the
-- same slot can still be waiting, because a slot is freed by a read that the
-- buffer served and may be taken again before that write drains.
function read_handle(var now: Hardware; slot: HandleSlot): Handle;
var i: 0..WBUF;
begin
  i := buffered(now, slot);
  if i < WBUF then return now.wbuf[i].handle; end;
  return now.handles[slot];
end;

function slot_holds(slot: HandleSlot; owner: Handle): boolean;
var h: Handle;
begin
  if hw.done.write then
    if hw.done.write_slot = slot then
      return same(hw.done.write_handle, owner);
    end;
  end;
  h := read_handle(hw, slot);
  return same(h, owner);
end;

procedure handle_stage(var now: Hardware);
var reading: boolean;
    h: Handle;
    count: 0..WBUF;
begin
  reading := now.done.lkp & now.done.hit & now.done.from_list;
  hw.ret_wbuf := 0;

  if now.done.lkp then
    if now.done.hit then
      if reading then
        cover "handle read served from the write buffer" buffered(now, now.done.slot) < WBUF;
        h := read_handle(now, now.done.slot);
        hw.free[now.done.slot] := true;
        undefine hw.handles[now.done.slot];
      else
        h := now.done.handle;
      end;
      assert same(h, expected) "result carries the wrong handle";
    end;
    assert hw.result_count < RESULT_CREDITS "result FIFO overflow";
    hw.results[hw.result_count].hit := now.done.hit;
    if now.done.hit then
      hw.results[hw.result_count].handle := h;
    end;
    hw.result_count := hw.result_count + 1;
  end;

  -- drain one write when no read has the port
  count := now.wbuf_count;
  hw.wbuf := now.wbuf;
  if !reading & count > 0 then
    -- A write left behind for a slot that has since been freed stores nothing
    -- that is ever read, so the model drops its data.
    if hw.free[now.wbuf[0].slot] then
      undefine hw.handles[now.wbuf[0].slot];
    else
      hw.handles[now.wbuf[0].slot] := now.wbuf[0].handle;
    end;
    for i: 0..WBUF-2 do
      if i + 1 < count then
        hw.wbuf[i] := now.wbuf[i+1];
      end;
    end;
    count := count - 1;
    undefine hw.wbuf[count];
    hw.ret_wbuf := 1;
  end;

  if now.done.write then
    assert count < WBUF "write buffer overflow";
    hw.wbuf[count].slot := now.done.write_slot;
    hw.wbuf[count].handle := now.done.write_handle;
    count := count + 1;
  end;
  hw.wbuf_count := count;
end;


-- merge commit

function removed(var now: Hardware; s: Seq): boolean;
begin
  return exists i: 0..REMOVAL-1 do now.removal[i].hold > 0 & now.removal[i].seq = s end;
end;

procedure add_removal(s: Seq);
var placed: boolean;
begin
  placed := false;
  for i: 0..REMOVAL-1 do
    if !placed & hw.removal[i].hold = 0 then
      hw.removal[i].seq := s;
      hw.removal[i].hold := REMOVAL_HOLD;
      placed := true;
    end;
  end;
  assert placed "removal table overflow";
end;

procedure record_miss(k: Key);
begin
  assert hw.record_count < RECORD_CREDITS "record FIFO overflow";
  hw.records[hw.record_count].kind := MissRecord;
  hw.records[hw.record_count].gen := hw.gen_count;
  made[hw.gen_count].miss := true;
  made[hw.gen_count].key := k;
  hw.record_count := hw.record_count + 1;
  hw.gen_count := (hw.gen_count + 1) % GEN_SIZE;
end;

procedure record_reject(h: Handle);
begin
  assert hw.record_count < RECORD_CREDITS "record FIFO overflow";
  hw.records[hw.record_count].kind := RejectRecord;
  hw.records[hw.record_count].gen := hw.gen_count;
  hw.records[hw.record_count].handle := h;
  made[hw.gen_count].miss := false;
  hw.last_reject := hw.gen_count;
  hw.reject_open := true;
  hw.record_count := hw.record_count + 1;
  hw.gen_count := (hw.gen_count + 1) % GEN_SIZE;
end;

procedure acknowledge(g: Gen);
var d: Gen;
begin
  d := distance(g, hw.ack);
  if d <= distance(hw.gen_count, hw.ack) then
    for i: 0..GEN_SIZE-1 do
      if i < d then
        undefine made[(hw.ack + i) % GEN_SIZE];
      end;
    end;
    hw.ret_ack := d;
    hw.ack := g;
    if hw.reject_open & distance(hw.gen_count, hw.ack) < distance(hw.gen_count, hw.last_reject) then
      hw.reject_open := false;
      undefine hw.last_reject;
    end;
  end;
end;

procedure commit(var now: Hardware);
var op: Op;
    vec: array[ListIndex] of boolean;
    list_win: 0..LIST;
    bank_win: 0..WAYS;
    from_list: boolean;
    ref: 0..RECEIVES;
    winner: Handle;
    slot: 0..SLOTS;
    loud: boolean;
    dropped: boolean;
    q: Quarter;
begin
  op := now.stage[6];

  -- age the removal table
  for i: 0..REMOVAL-1 do
    if now.removal[i].hold > 1 then
      hw.removal[i].hold := now.removal[i].hold - 1;
    else
      undefine hw.removal[i];
      hw.removal[i].hold := 0;
    end;
  end;

  for w: Way do
    hw.clr_out[w] := false;
  end;
  hw.list_removed := LIST;
  hw.list_appended := false;
  hw.ret_record := 0;
  hw.ret_lookup := 0;
  hw.ret_ack := 0;
  hw.ret_debit := 0;
  hw.ret_wbuf_commit := 0;
  hw.ret_list := 0;
  undefine hw.done;
  hw.done.lkp := false;
  hw.done.write := false;
  undefine expected;

  -- lookup first
  if op.lkp then
    -- The list changed once since the early compare: drop the entry the last
    -- commit removed and compare its appended entry now.
    vec := op.early;
    if now.list_removed < LIST then
      cover "early compare corrected for a removal" true;
      for i: ListIndex do
        if i >= now.list_removed & i + 1 < LIST then
          vec[i] := vec[i+1];
        end;
      end;
      vec[LIST-1] := false;
    end;
    if now.list_appended then
      cover "early compare corrected for an append" true;
      vec[now.list_count-1] := fits(now.list[now.list_count-1].pattern, op.key);
    end;
    for i: ListIndex do
      assert vec[i] = (i < now.list_count & fits(now.list[i].pattern, op.key)) "early list compare out of step";
    end;

    list_win := LIST;
    for i: ListIndex do
      if list_win = LIST & vec[i] then list_win := i; end;
    end;
    bank_win := WAYS;
    for i: Way do
      if bank_win = WAYS & i < op.hits then
        if !removed(now, op.cand[i].seq) then
          bank_win := i;
        else
          cover "removal table drops a stale candidate" true;
        end;
      end;
    end;
    if list_win < LIST & bank_win < WAYS then
      from_list := older(now.list[list_win].seq, op.cand[bank_win].seq);
      cover "list and bank candidates compete" true;
    else
      from_list := list_win < LIST;
    end;

    ref := oldest_kept(op.key);
    hw.done.lkp := true;
    hw.done.hit := list_win < LIST | bank_win < WAYS;
    if hw.done.hit then
      if from_list then
        winner := now.list[list_win].owner;
      else
        winner := op.cand[bank_win].handle;
      end;
      assert ref < RECEIVES "lookup hit a receive that is not posted";
      assert winner.recv = ref & winner.phase = phase[ref] "lookup did not take the oldest receive that fits";
      unkeep(ref);
      expected := winner;
      hw.done.from_list := from_list;
      hw.ret_record := hw.ret_record + 1;
      hw.ret_lookup := 1;

      if from_list then
        hw.done.slot := now.list[list_win].slot;
        hw.live[quarter(now.list[list_win].seq)] := hw.live[quarter(now.list[list_win].seq)] - 1;
        if now.list[list_win].wild then
          hw.ret_list := hw.ret_list + 1;
        end;
        for i: ListIndex do
          if i >= list_win & i + 1 < hw.list_count then
            hw.list[i] := hw.list[i+1];
          end;
        end;
        hw.list_count := hw.list_count - 1;
        undefine hw.list[hw.list_count];
        hw.list_removed := list_win;
      else
        hw.done.handle := op.cand[bank_win].handle;
        hw.clr_out[op.cand[bank_win].way] := true;
        add_removal(op.cand[bank_win].seq);
        hw.live[quarter(op.cand[bank_win].seq)] := hw.live[quarter(op.cand[bank_win].seq)] - 1;
      end;
    else
      assert ref = RECEIVES "lookup missed a posted receive";
      record_miss(op.key);
    end;
  end;

  cover "lookup and post commit in one cycle" op.lkp & op.pst & !op.config;

  -- then the post
  if op.pst & op.config then
    acknowledge(op.gen);

  elsif op.pst then
    acknowledge(op.gen);
    loud := false;
    dropped := false;
    q := quarter(op.seq);

    if hw.reject_open & distance(hw.gen_count, op.gen) >= distance(hw.gen_count, hw.last_reject) then
      -- Software reposts this one when it reads the open reject, so it makes no record.
      dropped := true;
      cover "post dropped behind a reject" true;
    elsif distance(hw.gen_count, op.gen) > 0 then
      loud := true;
      cover "post stale through a miss of the same cycle" op.lkp & !hw.done.hit & distance(hw.gen_count, op.gen) = 1;
    elsif hw.live[(q + 1) % 4] > 0 | hw.live[(q + 2) % 4] > 0 then
      loud := true;
      cover "post rejected by the sequence window" true;
    elsif op.pattern = AnyKey & !op.credit then
      loud := true;
      cover "wildcard post rejected without a list credit" true;
    elsif op.pattern != AnyKey & op.way < WAYS then
      keep(op.handle, op.gen, hw.gen_count);
      hw.live[q] := hw.live[q] + 1;
    elsif hw.list_count < LIST then
      slot := SLOTS;
      for s: HandleSlot do
        if slot = SLOTS & now.free[s] then slot := s; end;
      end;
      assert slot < SLOTS "no free handle slot";
      cover "freed slot taken again while an older write waits" buffered(now, slot) < WBUF;
      cover "full set spills to the list" op.pattern != AnyKey;
      keep(op.handle, op.gen, hw.gen_count);
      hw.free[slot] := false;
      hw.list[hw.list_count].pattern := op.pattern;
      hw.list[hw.list_count].seq := op.seq;
      hw.list[hw.list_count].slot := slot;
      hw.list[hw.list_count].wild := op.pattern = AnyKey;
      hw.list[hw.list_count].owner := op.handle;
      hw.list_count := hw.list_count + 1;
      hw.list_appended := true;
      hw.live[q] := hw.live[q] + 1;
      hw.done.write := true;
      hw.done.write_slot := slot;
      hw.done.write_handle := op.handle;
    else
      loud := true;
    end;

    if loud then
      record_reject(op.handle);
      hw.ret_debit := 1;
    else
      hw.ret_record := hw.ret_record + 1;
    end;
    if !hw.done.write then
      hw.ret_wbuf_commit := 1;
    end;
    if (loud | dropped) & op.pattern = AnyKey then
      if op.credit then
        hw.ret_list := hw.ret_list + 1;
      end;
    end;

    -- A post the bank stored and the merge turned away is cleared like a consumed entry.
    if (loud | dropped) & op.pattern != AnyKey & op.way < WAYS then
      hw.clr_out[op.way] := true;
      add_removal(op.seq);
    end;
  end;
end;


-- bank stages

procedure bank_access(var now: Hardware);
var op: Op;
    avail: array[Way] of boolean;
    way: 0..WAYS;
begin
  op := now.stage[2];
  for w: Way do
    avail[w] := now.valid[w] & !now.clr_in[w];
    hw.valid[w] := avail[w];
  end;

  if op.lkp then
    cover "clear forwarded into a set read" exists w: Way do now.valid[w] & now.clr_in[w] end;
    for w: Way do
      op.seen[w] := avail[w];
      if avail[w] then
        op.word[w] := now.sram[w];
      end;
    end;
  end;

  if op.pst & !op.config & op.pattern != AnyKey then
    way := WAYS;
    for w: Way do
      if way = WAYS & !avail[w] then way := w; end;
    end;
    op.way := way;
    cover "post takes a way whose clear lands" way < WAYS & now.valid[way];
    cover "full set" way = WAYS;
    if way < WAYS then
      hw.valid[way] := true;
      hw.sram[way].key := KeyA;
      hw.sram[way].seq := op.seq;
      hw.sram[way].handle := op.handle;
    end;
  end;

  for w: Way do
    if !hw.valid[w] then
      undefine hw.sram[w];
    end;
  end;
  hw.stage[3] := op;
end;

procedure bank_compare(var now: Hardware);
var op: Op;
    hit: boolean;
begin
  op := now.stage[3];
  if op.lkp then
    cover "clear forwarded into a compare" exists w: Way do op.seen[w] & now.clr_in[w] end;
    for w: Way do
      hit := op.seen[w] & !now.clr_in[w];
      if hit then
        hit := op.word[w].key = op.key;
      end;
      op.seen[w] := hit;
      if !hit then
        undefine op.word[w];
      end;
    end;
  end;
  hw.stage[4] := op;
end;

procedure bank_sort(var now: Hardware);
var op: Op;
    n: 0..WAYS;
    first: Candidate;
begin
  op := now.stage[4];
  if op.lkp then
    n := 0;
    for w: Way do
      if op.seen[w] then
        op.cand[n].way := w;
        op.cand[n].seq := op.word[w].seq;
        op.cand[n].handle := op.word[w].handle;
        n := n + 1;
      end;
    end;
    if n = 2 then
      if older(op.cand[1].seq, op.cand[0].seq) then
        first := op.cand[1];
        op.cand[1] := op.cand[0];
        op.cand[0] := first;
      end;
    end;
    op.hits := n;
    undefine op.seen;
    undefine op.word;
  end;
  hw.stage[5] := op;
end;

procedure early_compare(var now: Hardware);
var op: Op;
begin
  op := now.stage[5];
  if op.lkp then
    for i: ListIndex do
      op.early[i] := i < now.list_count;
      if op.early[i] then
        op.early[i] := fits(now.list[i].pattern, op.key);
      end;
    end;
  end;
  hw.stage[6] := op;
end;


-- arbiter

function drained(var now: Hardware): boolean;
begin
  return (forall s: Stage do is_empty(now.stage[s]) end) & !now.done.lkp & !now.done.write;
end;

function lookup_goes(var now: Hardware; record_credit: 0..RECORD_CREDITS; ack_credit: -2..ACK_LIMIT): boolean;
begin
  return now.lkp_pin & !(now.pst_pin & now.pst_op.config)
    & now.result_credit > 0 & record_credit > 0 & ack_credit > 0;
end;

-- A configuration write waits for the pipeline to drain and holds lookups meanwhile.
-- A wildcard post never waits for a list credit.
function post_goes(var now: Hardware; take_lookup: boolean; record_credit: 0..RECORD_CREDITS;
                   wbuf_credit: 0..WBUF): boolean;
begin
  if !now.pst_pin then return false; end;
  if now.pst_op.config then return drained(now); end;
  return record_credit > 0 & wbuf_credit > 0
    & !(take_lookup & now.pst_op.pattern != AnyKey);
end;

procedure arbiter(var now: Hardware);
var op: Op;
    record_credit: 0..RECORD_CREDITS;
    ack_credit: -2..ACK_LIMIT;
    wbuf_credit: 0..WBUF;
    list_credit: 0..LIST;
    take_lookup: boolean;
    take_post: boolean;
begin
  record_credit := now.record_credit + now.ret_record;
  ack_credit := now.ack_credit + now.ret_lookup + now.ret_ack - now.ret_debit;
  wbuf_credit := now.wbuf_credit + now.ret_wbuf + now.ret_wbuf_commit;
  list_credit := now.list_credit + now.ret_list;
  empty_op(op);

  take_lookup := lookup_goes(now, record_credit, ack_credit);
  if take_lookup then
    op.lkp := true;
    op.key := now.lkp_key;
    hw.lkp_pin := false;
    undefine hw.lkp_key;
    hw.result_credit := now.result_credit - 1;
    record_credit := record_credit - 1;
    ack_credit := ack_credit - 1;
  end;

  take_post := post_goes(now, take_lookup, record_credit, wbuf_credit);
  if now.pst_pin & !now.pst_op.config then
    cover "lookup wins the bank over a post" take_lookup & now.pst_op.pattern != AnyKey;
  end;

  if take_post then
    op.pst := true;
    op.config := now.pst_op.config;
    op.gen := now.pst_op.gen;
    if !op.config then
      op.handle := now.pst_op.handle;
      op.pattern := now.pst_op.pattern;
      op.seq := now.next_seq;
      hw.next_seq := (now.next_seq + 1) % SEQ_SIZE;
      record_credit := record_credit - 1;
      wbuf_credit := wbuf_credit - 1;
      if op.pattern = AnyKey then
        op.credit := list_credit > 0;
        cover "wildcard post accepted without a list credit" !op.credit;
        cover "wildcard post rejected while lookups wait for an acknowledge"
          !op.credit & now.lkp_pin & !take_lookup & ack_credit <= 0;
        if op.credit then
          list_credit := list_credit - 1;
        end;
      end;
    end;
    hw.pst_pin := false;
    empty_op(hw.pst_op);
  end;

  hw.record_credit := record_credit;
  hw.ack_credit := ack_credit;
  hw.wbuf_credit := wbuf_credit;
  hw.list_credit := list_credit;
  hw.stage[1] := op;
end;


-- software

function first_redo(): 0..RECEIVES;
begin
  for i: 0..RECEIVES-1 do
    if i < order_count then
      if soft[order[i]] = Redo then return i; end;
    end;
  end;
  return RECEIVES;
end;

function free_receive(): 0..RECEIVES;
begin
  for r: Receive do
    if soft[r] = Free then return r; end;
  end;
  return RECEIVES;
end;

procedure send(r: Receive);
begin
  posts_left := posts_left - 1;
  empty_op(hw.pst_op);
  hw.pst_op.pst := true;
  hw.pst_op.handle.recv := r;
  hw.pst_op.handle.phase := phase[r];
  hw.pst_op.pattern := pattern[r];
  hw.pst_op.gen := read_count;
  hw.pst_pin := true;
  acked := read_count;
  soft[r] := Sent;
end;

function quiet(): boolean;
begin
  return !hw.lkp_pin & drained(hw) & hw.wbuf_count = 0
    & hw.result_count = 0 & hw.record_count = 0;
end;

function position(r: Receive): 0..RECEIVES;
begin
  for i: 0..RECEIVES-1 do
    if i < order_count then
      if order[i] = r then return i; end;
    end;
  end;
  return RECEIVES;
end;

-- Software will repost a receive when it reads a reject of it or of an older one.
function accounted(r: Receive): boolean;
begin
  if kept_index(r) < RECEIVES | taken[r] then return true; end;
  if hw.pst_pin & !hw.pst_op.config then
    if hw.pst_op.handle.recv = r then return true; end;
  end;
  return exists i: 0..RECORD_CREDITS-1 do
    i < hw.record_count & hw.records[i].kind = RejectRecord
    & position(hw.records[i].handle.recv) <= position(r)
  end;
end;

function wild_entries(): 0..LIST;
var n: 0..LIST;
begin
  n := 0;
  for i: ListIndex do
    if i < hw.list_count then
      if hw.list[i].wild then n := n + 1; end;
    end;
  end;
  return n;
end;


-- A credit run has only wildcard posts, and enough lookups of another context to
-- stop the lookups at the acknowledge limit while the list is full.
ruleset credit: boolean do
startstate "reset"
begin
  undefine hw;
  hw.lkp_pin := false;
  hw.pst_pin := false;
  empty_op(hw.pst_op);
  hw.next_seq := 0;
  hw.result_credit := RESULT_CREDITS;
  hw.record_credit := RECORD_CREDITS;
  hw.ack_credit := ACK_LIMIT;
  hw.wbuf_credit := WBUF;
  hw.list_credit := LIST;
  for s: Stage do
    empty_op(hw.stage[s]);
  end;
  for w: Way do
    hw.valid[w] := false;
    hw.clr_in[w] := false;
    hw.clr_out[w] := false;
  end;
  hw.list_count := 0;
  hw.list_removed := LIST;
  hw.list_appended := false;
  for i: 0..REMOVAL-1 do
    hw.removal[i].hold := 0;
  end;
  for q: Quarter do
    hw.live[q] := 0;
  end;
  hw.gen_count := 0;
  hw.ack := 0;
  hw.reject_open := false;
  hw.done.lkp := false;
  hw.done.write := false;
  for s: HandleSlot do
    hw.free[s] := true;
  end;
  hw.wbuf_count := 0;
  hw.result_count := 0;
  hw.record_count := 0;
  hw.ret_record := 0;
  hw.ret_lookup := 0;
  hw.ret_ack := 0;
  hw.ret_debit := 0;
  hw.ret_wbuf := 0;
  hw.ret_wbuf_commit := 0;
  hw.ret_list := 0;

  undefine pattern;
  undefine order;
  undefine kept;
  undefine made;
  undefine expected;
  for r: Receive do
    soft[r] := Free;
    phase[r] := 0;
    taken[r] := false;
  end;
  order_count := 0;
  kept_count := 0;
  read_count := 0;
  acked := 0;
  credit_run := credit;
  if credit then
    lookups_left := CREDIT_LOOKUPS;
  else
    lookups_left := LOOKUPS;
  end;
  posts_left := POSTS;
  jump_left := !credit;
end;
end;


-- Only differences of sequences and of generations matter, and quarters of
-- sequences. Shift both so that the state space holds one copy of each.

function back(s: Seq; d: Seq): Seq;
begin
  return (s + SEQ_SIZE - d) % SEQ_SIZE;
end;

function back_gen(g: Gen; d: Gen): Gen;
begin
  return (g + GEN_SIZE - d) % GEN_SIZE;
end;

procedure normalize();
var d: Seq;
    e: Gen;
    live: array[Quarter] of 0..WAYS+LIST;
    ghost: array[Gen] of GhostRecord;
begin
  d := hw.next_seq - hw.next_seq % (SEQ_SIZE / 4);
  if d > 0 then
    hw.next_seq := back(hw.next_seq, d);
    for st: Stage do
      if hw.stage[st].pst & !hw.stage[st].config then
        hw.stage[st].seq := back(hw.stage[st].seq, d);
      end;
      if hw.stage[st].lkp then
        if st = 3 | st = 4 then
          for w: Way do
            if hw.stage[st].seen[w] then
              hw.stage[st].word[w].seq := back(hw.stage[st].word[w].seq, d);
            end;
          end;
        end;
        if st >= 5 then
          for i: Way do
            if i < hw.stage[st].hits then
              hw.stage[st].cand[i].seq := back(hw.stage[st].cand[i].seq, d);
            end;
          end;
        end;
      end;
    end;
    for w: Way do
      if hw.valid[w] then
        hw.sram[w].seq := back(hw.sram[w].seq, d);
      end;
    end;
    for i: ListIndex do
      if i < hw.list_count then
        hw.list[i].seq := back(hw.list[i].seq, d);
      end;
    end;
    for i: 0..REMOVAL-1 do
      if hw.removal[i].hold > 0 then
        hw.removal[i].seq := back(hw.removal[i].seq, d);
      end;
    end;
    for q: Quarter do
      live[q] := hw.live[(q + d / (SEQ_SIZE / 4)) % 4];
    end;
    hw.live := live;
  end;

  e := hw.ack;
  if e > 0 then
    hw.ack := 0;
    hw.gen_count := back_gen(hw.gen_count, e);
    if hw.reject_open then
      hw.last_reject := back_gen(hw.last_reject, e);
    end;
    for i: 0..RECORD_CREDITS-1 do
      if i < hw.record_count then
        hw.records[i].gen := back_gen(hw.records[i].gen, e);
      end;
    end;
    for st: Stage do
      if hw.stage[st].pst then
        hw.stage[st].gen := back_gen(hw.stage[st].gen, e);
      end;
    end;
    if hw.pst_pin then
      hw.pst_op.gen := back_gen(hw.pst_op.gen, e);
    end;
    read_count := back_gen(read_count, e);
    acked := back_gen(acked, e);
    for g: Gen do
      ghost[g] := made[(g + e) % GEN_SIZE];
    end;
    made := ghost;
  end;
end;


-- software

procedure read_record();
var marking: boolean;
begin
  alias head: hw.records[0] do
    assert head.gen = read_count "record out of order";
    if head.kind = RejectRecord then
      assert soft[head.handle.recv] = Sent & phase[head.handle.recv] = head.handle.phase
        "reject for a receive that is not posted";
      marking := false;
      for i: 0..RECEIVES-1 do
        if i < order_count then
          if order[i] = head.handle.recv then marking := true; end;
          if marking & soft[order[i]] = Sent then
            soft[order[i]] := Redo;
          end;
        end;
      end;
    end;
  end;
  read_count := (read_count + 1) % GEN_SIZE;
  for i: 0..RECORD_CREDITS-2 do
    if i + 1 < hw.record_count then
      hw.records[i] := hw.records[i+1];
    end;
  end;
  hw.record_count := hw.record_count - 1;
  undefine hw.records[hw.record_count];
  hw.record_credit := hw.record_credit + 1;
end;

procedure take_result();
var r: Receive;
    i: 0..RECEIVES;
begin
  alias head: hw.results[0] do
    if head.hit then
      r := head.handle.recv;
      assert soft[r] = Sent & phase[r] = head.handle.phase & taken[r] "result for a receive that is not posted";
      soft[r] := Free;
      phase[r] := 1 - phase[r];
      taken[r] := false;
      undefine pattern[r];
      i := RECEIVES;
      for j: 0..RECEIVES-1 do
        if j < order_count then
          if order[j] = r then i := j; end;
        end;
      end;
      for j: 0..RECEIVES-2 do
        if j >= i & j + 1 < order_count then
          order[j] := order[j+1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    end;
  end;
  for j: 0..RESULT_CREDITS-2 do
    if j + 1 < hw.result_count then
      hw.results[j] := hw.results[j+1];
    end;
  end;
  hw.result_count := hw.result_count - 1;
  undefine hw.results[hw.result_count];
  hw.result_credit := hw.result_credit + 1;
end;

procedure software(action: Action);
var r: 0..RECEIVES;
begin
  if hw.pst_pin then return; end;
  switch action
  case NewExact, NewAny:
    r := free_receive();
    if first_redo() = RECEIVES & r < RECEIVES then
      if action = NewExact then pattern[r] := ExactA; else pattern[r] := AnyKey; end;
      order[order_count] := r;
      order_count := order_count + 1;
      send(r);
    end;
  case Repost:
    if first_redo() < RECEIVES then
      send(order[first_redo()]);
    end;
  case Acknowledge:
    if (first_redo() = RECEIVES | posts_left = 0) & acked != read_count then
      empty_op(hw.pst_op);
      hw.pst_op.pst := true;
      hw.pst_op.config := true;
      hw.pst_op.gen := read_count;
      hw.pst_pin := true;
      acked := read_count;
    end;
  else
  end;
end;


-- Software decides from what it knew before the edge.
function possible(action: Action): boolean;
begin
  switch action
  case NewExact:
    return !credit_run & posts_left > 0 & first_redo() = RECEIVES & free_receive() < RECEIVES;
  case NewAny:
    return posts_left > 0 & first_redo() = RECEIVES & free_receive() < RECEIVES;
  case Repost:
    return posts_left > 0 & first_redo() < RECEIVES;
  case Acknowledge:
    return (first_redo() = RECEIVES | posts_left = 0) & acked != read_count;
  else
    return true;
  end;
end;

-- Nothing in flight, no credit on its way back, neither pin can go in, and
-- neither software nor the lookup source can do anything.
function frozen(): boolean;
begin
  if !(drained(hw) & hw.wbuf_count = 0 & hw.result_count = 0 & hw.record_count = 0) then
    return false;
  end;
  if hw.ret_record + hw.ret_lookup + hw.ret_ack + hw.ret_debit + hw.ret_wbuf + hw.ret_wbuf_commit + hw.ret_list > 0 then
    return false;
  end;
  if exists w: Way do hw.clr_in[w] | hw.clr_out[w] end then return false; end;
  if exists i: 0..REMOVAL-1 do hw.removal[i].hold > 0 end then return false; end;
  if lookup_goes(hw, hw.record_credit, hw.ack_credit) then return false; end;
  if post_goes(hw, false, hw.record_credit, hw.wbuf_credit) then return false; end;
  if !hw.lkp_pin & lookups_left > 0 then return false; end;
  if !hw.pst_pin & exists a: Action do a != Idle & possible(a) end then return false; end;
  return true;
end;

-- One clock edge, with what arrives at the pins and what software does in that
-- cycle. Results are taken as soon as they are out. A jump stands for posts to
-- other banks made while this set is quiet, which take sequences but never
-- reach this set.
ruleset arrival: Arrival; action: Action; reading: boolean; jump: 0..SEQ_SIZE/2-1 do
  rule "clock"
    (!reading | hw.record_count > 0) & possible(action)
    & (arrival = NoLookup | (lookups_left > 0 & (credit_run ? arrival != LookupB : arrival != LookupOther)))
    & (jump = 0 | (jump_left & quiet()))
  ==>
  var now: Hardware;
  begin
    now := hw;
    handle_stage(now);
    commit(now);
    early_compare(now);
    bank_sort(now);
    bank_compare(now);
    bank_access(now);
    for w: Way do
      hw.clr_in[w] := now.clr_out[w];
    end;
    hw.stage[2] := now.stage[1];
    arbiter(now);

    if jump > 0 then
      hw.next_seq := (hw.next_seq + jump) % SEQ_SIZE;
      jump_left := false;
    end;
    if reading then read_record(); end;
    while hw.result_count > 0 do
      take_result();
    end;
    if arrival != NoLookup & !hw.lkp_pin then
      lookups_left := lookups_left - 1;
      hw.lkp_pin := true;
      switch arrival
      case LookupA: hw.lkp_key := KeyA;
      case LookupB: hw.lkp_key := KeyB;
      else hw.lkp_key := KeyOther;
      end;
    end;
    software(action);
    normalize();
  end;
end;


invariant "posted receives are held"
  forall i: 0..RECEIVES-1 do
    i < kept_count ->
      ((exists w: Way do hw.valid[w]
          & hw.sram[w].handle.recv = kept[i] & hw.sram[w].handle.phase = phase[kept[i]] end)
       | (exists j: ListIndex do j < hw.list_count & hw.list[j].owner.recv = kept[i]
          & slot_holds(hw.list[j].slot, hw.list[j].owner) end))
  end;

invariant "credits come back"
  (drained(hw) & hw.wbuf_count = 0 & hw.ret_record = 0 & hw.ret_lookup = 0 & hw.ret_ack = 0
    & hw.ret_debit = 0 & hw.ret_wbuf = 0 & hw.ret_wbuf_commit = 0 & hw.ret_list = 0) ->
  (hw.result_credit = RESULT_CREDITS - hw.result_count
    & hw.record_credit = RECORD_CREDITS - hw.record_count
    & hw.wbuf_credit = WBUF
    & hw.list_credit = LIST - wild_entries()
    & hw.ack_credit = ACK_LIMIT - distance(hw.gen_count, hw.ack));

invariant "no posted receive is lost"
  drained(hw) ->
    forall r: Receive do
      soft[r] = Sent -> accounted(r)
    end;

invariant "nothing waits forever"
  frozen() -> (!hw.lkp_pin & !hw.pst_pin);
