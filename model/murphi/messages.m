-- Software and the match engine exchanging posts, lookups, results and host records.
-- The engine commits each operation at once, in any order with software's own steps,
-- so this model explores the order of messages and leaves timing to the pipeline model.
-- A reference matcher, which sees each receive when software first posts it and each
-- message when its lookup commits, checks every match that software learns of.

const
  RECEIVES: 3;
  MESSAGES: 2;
  GEN_SIZE: 8;
  ACK_LIMIT: 3;
  HISTORY: 1;
  POST_DEPTH: 3;
  RECORD_DEPTH: 6;
  RESULT_DEPTH: 2;
  FAULTS: 1;
  RESETS: 1;
  NUMBERS: RESETS + 1;

type
  Receive: 0..RECEIVES-1;
  Message: 0..MESSAGES-1;
  Gen: 0..GEN_SIZE-1;
  SetId: 0..1;
  Number: 0..NUMBERS-1;
  Key: enum { KeyA, KeyB };
  Pattern: enum { ExactA, ExactB, AnyKey };
  RecordKind: enum { MissRecord, RejectRecord, ResyncRecord, FenceRecord };
  SoftState: enum { Fresh, Sent, Fenced, Redo, Done };
  MessageState: enum { Unsent, HitPending, MissPending, Unexpected, Matched, Lost };

  HostRecord: record
    kind: RecordKind;
    gen: Gen;
    msg: Message;
    recv: Receive;
    room: boolean;
    number: Number;
  end;

  Result: record
    msg: Message;
    recv: Receive;
  end;

  PostOp: record
    config: boolean;
    resume: boolean;
    fence: boolean;
    gen: Gen;
    number: Number;
    recv: Receive;
  end;

  HistoryEntry: record
    any_post: boolean;
    set_id: SetId;
  end;

var
  -- traffic
  pattern: array[Receive] of Pattern;
  key: array[Message] of Key;
  b_set: SetId;

  -- ports
  post_queue: array[0..POST_DEPTH-1] of PostOp;
  post_count: 0..POST_DEPTH;
  arrived: 0..MESSAGES;
  records: array[0..RECORD_DEPTH-1] of HostRecord;
  record_count: 0..RECORD_DEPTH;
  results: array[0..RESULT_DEPTH-1] of Result;
  result_count: 0..RESULT_DEPTH;

  -- engine
  stored: array[0..RECEIVES-1] of Receive;
  stored_count: 0..RECEIVES;
  gen_count: Gen;
  ack: Gen;
  history: array[0..HISTORY-1] of HistoryEntry;
  history_count: 0..HISTORY;
  last_reject: Gen;
  reject_open: boolean;
  resync_number: Number;
  resumed: boolean;
  in_reset: boolean;
  ecc_fatal: boolean;
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;

  -- software
  soft: array[Receive] of SoftState;
  read_count: Gen;
  acked: Gen;
  number: Number;
  restarting: boolean;
  need_resume: boolean;
  fence_due: boolean;
  fencing: boolean;

  -- reference matcher and checks
  state: array[Message] of MessageState;
  issued: array[Receive] of boolean;
  paired_recv: array[Receive] of boolean;
  pair_of_recv: array[Receive] of Message;
  paired_msg: array[Message] of boolean;
  pair_of_msg: array[Message] of Receive;
  ack_lead: -GEN_SIZE..GEN_SIZE;


-- keys and patterns

function fits(r: Receive; m: Message): boolean;
begin
  if pattern[r] = AnyKey then return true; end;
  if pattern[r] = ExactA then return key[m] = KeyA; end;
  return key[m] = KeyB;
end;

function overlap(a: Receive; b: Receive): boolean;
begin
  return pattern[a] = AnyKey | pattern[b] = AnyKey | pattern[a] = pattern[b];
end;

function key_set(k: Key): SetId;
begin
  if k = KeyA then return 0; end;
  return b_set;
end;

function pattern_set(p: Pattern): SetId;
begin
  if p = ExactA then return 0; end;
  return b_set;
end;

function distance(newer: Gen; older: Gen): Gen;
begin
  return (newer + GEN_SIZE - older) % GEN_SIZE;
end;


-- reference matcher

function arrived_unpaired(m: Message): boolean;
begin
  return state[m] != Unsent & state[m] != Lost & !paired_msg[m];
end;

procedure pair(r: Receive; m: Message);
begin
  paired_recv[r] := true;
  pair_of_recv[r] := m;
  paired_msg[m] := true;
  pair_of_msg[m] := r;
end;

procedure unpair(m: Message);
begin
  paired_recv[pair_of_msg[m]] := false;
  undefine pair_of_recv[pair_of_msg[m]];
  paired_msg[m] := false;
  undefine pair_of_msg[m];
end;

procedure reference_lookup(m: Message);
var found: boolean;
begin
  found := false;
  for r: Receive do
    if !found & issued[r] & !paired_recv[r] & fits(r, m) then
      pair(r, m);
      found := true;
    end;
  end;
end;

procedure reference_post(r: Receive);
var found: boolean;
begin
  found := false;
  for m: Message do
    if !found & arrived_unpaired(m) & fits(r, m) then
      pair(r, m);
      found := true;
    end;
  end;
end;

-- After a reset, software reposts every open receive in order and each first
-- takes the oldest message it has already read, so pairs not yet seen by
-- software are redone that way.
procedure reference_reset();
begin
  for m: Message do
    if paired_msg[m] & (state[m] = Lost | state[m] = Unexpected) then
      unpair(m);
    end;
  end;
  for r: Receive do
    if issued[r] & !paired_recv[r] then
      reference_post(r);
    end;
  end;
end;


-- engine

function is_stored(r: Receive): boolean;
begin
  for i: 0..RECEIVES-1 do
    if i < stored_count then
      if stored[i] = r then return true; end;
    end;
  end;
  return false;
end;

function hit_pending(r: Receive): boolean;
begin
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count then
      if results[i].recv = r then return true; end;
    end;
  end;
  return false;
end;

procedure remember(any_post: boolean; set_id: SetId);
var i: 0..HISTORY-1;
begin
  i := HISTORY - 1;
  while i > 0 do
    if i - 1 < history_count then
      history[i] := history[i-1];
    end;
    i := i - 1;
  end;
  history[0].any_post := any_post;
  if any_post then
    undefine history[0].set_id;
  else
    history[0].set_id := set_id;
  end;
  if history_count < HISTORY then
    history_count := history_count + 1;
  end;
end;

procedure record_miss(m: Message);
begin
  records[record_count].kind := MissRecord;
  records[record_count].gen := gen_count;
  records[record_count].msg := m;
  record_count := record_count + 1;
  gen_count := (gen_count + 1) % GEN_SIZE;
  remember(false, key_set(key[m]));
end;

procedure record_reject(r: Receive; room: boolean);
begin
  records[record_count].kind := RejectRecord;
  records[record_count].gen := gen_count;
  records[record_count].recv := r;
  records[record_count].room := room;
  last_reject := gen_count;
  reject_open := true;
  record_count := record_count + 1;
  gen_count := (gen_count + 1) % GEN_SIZE;
  remember(true, 0);
end;

procedure record_resync();
begin
  records[record_count].kind := ResyncRecord;
  records[record_count].gen := gen_count;
  records[record_count].number := resync_number;
  record_count := record_count + 1;
  gen_count := (gen_count + 1) % GEN_SIZE;
  remember(true, 0);
end;

procedure record_fence();
begin
  records[record_count].kind := FenceRecord;
  records[record_count].gen := gen_count;
  last_reject := gen_count;
  reject_open := true;
  record_count := record_count + 1;
  gen_count := (gen_count + 1) % GEN_SIZE;
  remember(true, 0);
end;

-- Unread records made before a flush concern every post.
procedure flush();
begin
  stored_count := 0;
  undefine stored;
  for i: 0..HISTORY-1 do
    if i < history_count then
      history[i].any_post := true;
      undefine history[i].set_id;
    end;
  end;
  ecc_fatal := false;
end;

procedure acknowledge(g: Gen);
begin
  if distance(g, ack) <= distance(gen_count, ack) then
    ack_lead := ack_lead + distance(g, ack);
    ack := g;
    if reject_open & distance(gen_count, ack) < distance(gen_count, last_reject) then
      reject_open := false;
    end;
  end;
end;

-- Unread records for a post of generation g: an exact post is stale when one of
-- them is for its set or is not a miss, a wildcard post when there is any.
function stale(r: Receive; g: Gen): boolean;
var unread: Gen;
begin
  unread := distance(gen_count, g);
  if unread > HISTORY then return true; end;
  if unread > 0 & pattern[r] = AnyKey then return true; end;
  for i: 0..HISTORY-1 do
    if i < unread & i < history_count then
      if history[i].any_post then return true; end;
      if history[i].set_id = pattern_set(pattern[r]) then return true; end;
    end;
  end;
  return false;
end;

-- A post made before software read the last reject or fence record is dropped
-- without a record of its own. Software reposts it anyway when it reads that record.
function behind_reject(g: Gen): boolean;
begin
  return reject_open & distance(gen_count, g) >= distance(gen_count, last_reject);
end;

procedure pop_post();
begin
  for i := 0 to POST_DEPTH-2 do
    if i + 1 < post_count then
      post_queue[i] := post_queue[i+1];
    end;
  end;
  post_count := post_count - 1;
  undefine post_queue[post_count];
end;

procedure pop_record();
begin
  for i := 0 to RECORD_DEPTH-2 do
    if i + 1 < record_count then
      records[i] := records[i+1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

procedure pop_result();
begin
  for i := 0 to RESULT_DEPTH-2 do
    if i + 1 < result_count then
      results[i] := results[i+1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

procedure store(r: Receive);
begin
  assert !is_stored(r) "receive stored twice";
  assert !hit_pending(r) "receive matched twice";
  for older: Receive do
    if older < r & issued[older] & overlap(older, r) then
      assert is_stored(older) | hit_pending(older) | soft[older] = Done
        "younger post overtook an older one";
    end;
  end;
  stored[stored_count] := r;
  stored_count := stored_count + 1;
end;

procedure drop_stored(i: 0..RECEIVES-1);
begin
  for j := 0 to RECEIVES-2 do
    if j >= i & j + 1 < stored_count then
      stored[j] := stored[j+1];
    end;
  end;
  stored_count := stored_count - 1;
  undefine stored[stored_count];
end;

procedure lose_undelivered(drop_results: boolean);
begin
  for i: 0..RECORD_DEPTH-1 do
    if i < record_count then
      if records[i].kind = MissRecord then
        state[records[i].msg] := Lost;
      end;
    end;
  end;
  record_count := 0;
  undefine records;
  if drop_results then
    for i: 0..RESULT_DEPTH-1 do
      if i < result_count then
        state[results[i].msg] := Lost;
      end;
    end;
    result_count := 0;
    undefine results;
  end;
  reference_reset();
end;


-- software

function next_receive(): Receive;
begin
  for r: Receive do
    if soft[r] = Fresh | soft[r] = Redo then return r; end;
  end;
  error "no receive to post";
  return 0;
end;

function has_work(): boolean;
begin
  return exists r: Receive do soft[r] = Fresh | soft[r] = Redo end;
end;

function read_message_for(r: Receive): 0..MESSAGES;
begin
  for m: Message do
    if state[m] = Unexpected & fits(r, m) then return m; end;
  end;
  return MESSAGES;
end;

-- A read message that fits this receive may belong to an older receive that
-- software still counts as posted. Either a lookup has taken that receive or its
-- post will come back rejected, so software waits for the result or the reject.
function held(r: Receive; m: Message): boolean;
begin
  return exists older: Receive do older < r & soft[older] = Sent & fits(older, m) end;
end;

function waiting(): boolean;
var r: Receive;
    m: 0..MESSAGES;
begin
  if !has_work() then return false; end;
  r := next_receive();
  m := read_message_for(r);
  return m < MESSAGES & held(r, m);
end;

procedure send_post(config: boolean; resume: boolean; fence: boolean; r: Receive);
begin
  post_queue[post_count].config := config;
  post_queue[post_count].resume := resume;
  post_queue[post_count].fence := fence;
  post_queue[post_count].gen := read_count;
  if config then
    post_queue[post_count].number := number;
  else
    post_queue[post_count].recv := r;
  end;
  post_count := post_count + 1;
  acked := read_count;
end;

-- After a room reject or sts_ecc_fatal, software holds every receive it has
-- posted until the fence record, and then posts again those that no result consumed.
procedure start_fence();
begin
  for r: Receive do
    if soft[r] = Sent | soft[r] = Redo then
      soft[r] := Fenced;
    end;
  end;
  fencing := true;
  fence_due := true;
end;

function quiet(): boolean;
begin
  return arrived = MESSAGES & post_count = 0 & record_count = 0 & result_count = 0
    & !in_reset & !need_resume & !has_work() & !fencing & !ecc_fatal;
end;


-- Message 0 always carries key A, which loses nothing by symmetry.
ruleset p0: Pattern; p1: Pattern; p2: Pattern; k1: Key; same_set: boolean do
  startstate "traffic"
  begin
    undefine post_queue;
    undefine records;
    undefine results;
    undefine stored;
    undefine history;
    undefine last_reject;
    undefine pair_of_recv;
    undefine pair_of_msg;
    pattern[0] := p0;
    pattern[1] := p1;
    pattern[2] := p2;
    key[0] := KeyA;
    key[1] := k1;
    if same_set then b_set := 0; else b_set := 1; end;
    post_count := 0;
    arrived := 0;
    record_count := 0;
    result_count := 0;
    stored_count := 0;
    gen_count := 0;
    ack := 0;
    history_count := 0;
    reject_open := false;
    resync_number := 0;
    resumed := true;
    in_reset := false;
    ecc_fatal := false;
    faults_left := FAULTS;
    resets_left := RESETS;
    read_count := 0;
    acked := 0;
    number := 0;
    restarting := false;
    need_resume := false;
    fence_due := false;
    fencing := false;
    ack_lead := 0;
    for r: Receive do
      soft[r] := Fresh;
      issued[r] := false;
      paired_recv[r] := false;
    end;
    for m: Message do
      state[m] := Unsent;
      paired_msg[m] := false;
    end;
  end;
end;


-- software

rule "software posts the next receive"
  !restarting & !need_resume & !fencing & post_count < POST_DEPTH & has_work() & !waiting()
==>
var r: Receive;
    m: 0..MESSAGES;
begin
  r := next_receive();
  if soft[r] = Fresh then
    issued[r] := true;
    reference_post(r);
  end;
  m := read_message_for(r);
  if m < MESSAGES then
    cover "software matches a read message" true;
    assert !hit_pending(r) "receive matched twice";
    assert paired_recv[r] & pair_of_recv[r] = m "software matched the wrong message";
    soft[r] := Done;
    state[m] := Matched;
  else
    send_post(false, false, false, r);
    soft[r] := Sent;
  end;
end;

rule "software resumes after a resync"
  need_resume & post_count < POST_DEPTH
==>
begin
  send_post(true, true, false, 0);
  need_resume := false;
end;

rule "software writes flush and fence"
  !restarting & fence_due & post_count < POST_DEPTH
==>
begin
  send_post(true, false, true, 0);
  fence_due := false;
end;

rule "software sees sts_ecc_fatal"
  ecc_fatal & !fencing
==>
begin
  start_fence();
end;

rule "software acknowledges what it read"
  !restarting & !need_resume & (!has_work() | waiting()) & post_count < POST_DEPTH & acked != read_count
==>
begin
  send_post(true, false, false, 0);
end;

rule "software reads a record"
  record_count > 0
==>
begin
  alias head: records[0] do
    switch head.kind
    case ResyncRecord:
      assert head.gen = 0 "resync record out of order";
      read_count := 1;
      number := head.number;
      restarting := false;
      for r: Receive do
        if soft[r] = Sent | soft[r] = Fenced | soft[r] = Redo then
          soft[r] := Redo;
        end;
      end;
      need_resume := true;
      fencing := false;
      fence_due := false;

    case MissRecord:
      assert head.gen = read_count "record out of order";
      assert state[head.msg] = MissPending "miss record for a message that did not miss";
      state[head.msg] := Unexpected;
      read_count := (read_count + 1) % GEN_SIZE;

    case RejectRecord:
      assert head.gen = read_count "record out of order";
      assert soft[head.recv] = Sent | soft[head.recv] = Fenced "reject for a receive that is not posted";
      if fencing then
        -- A fence write sent before this reject makes no record, so software
        -- writes the fence again.
        cover "reject ahead of the fence record" !fence_due;
        fence_due := true;
      elsif head.room then
        start_fence();
      else
        for r: Receive do
          if r >= head.recv & soft[r] = Sent then
            soft[r] := Redo;
          end;
        end;
      end;
      read_count := (read_count + 1) % GEN_SIZE;

    case FenceRecord:
      assert head.gen = read_count "record out of order";
      assert fencing "fence record that software did not wait for";
      for r: Receive do
        if soft[r] = Fenced then
          soft[r] := Redo;
        end;
      end;
      fencing := false;
      read_count := (read_count + 1) % GEN_SIZE;
    end;
  end;
  ack_lead := ack_lead - 1;
  pop_record();
end;

rule "software takes a result"
  result_count > 0
==>
begin
  alias head: results[0] do
    assert soft[head.recv] = Sent | soft[head.recv] = Fenced "result for a receive that is not posted";
    cover "receive consumed ahead of the fence" soft[head.recv] = Fenced;
    soft[head.recv] := Done;
    state[head.msg] := Matched;
  end;
  pop_result();
end;


-- engine

-- Only lookups take the acknowledge credit.
rule "engine takes a lookup"
  !in_reset & arrived < MESSAGES
  & record_count < RECORD_DEPTH & result_count < RESULT_DEPTH
  & distance(gen_count, ack) < ACK_LIMIT
==>
var m: Message;
    hit: boolean;
begin
  m := arrived;
  arrived := arrived + 1;
  reference_lookup(m);

  hit := false;
  for i: 0..RECEIVES-1 do
    if !hit & i < stored_count then
      if fits(stored[i], m) then
        hit := true;
        assert soft[stored[i]] != Done & !hit_pending(stored[i]) "receive matched twice";
        assert paired_msg[m] & pair_of_msg[m] = stored[i] "lookup matched out of order";
        results[result_count].msg := m;
        results[result_count].recv := stored[i];
        result_count := result_count + 1;
        drop_stored(i);
      end;
    end;
  end;

  if hit then
    state[m] := HitPending;
  else
    state[m] := MissPending;
    record_miss(m);
  end;
end;

-- A squeezed post, which would otherwise be stored, is rejected for a full list
-- or the sequence window. The pipeline model decides those from its tables.
-- A fence write waits until every result has been taken.
ruleset squeeze: boolean do
  rule "engine takes a post"
    !in_reset & post_count > 0 & record_count < RECORD_DEPTH
    & (!squeeze | (faults_left > 0 & !post_queue[0].config))
    & (!post_queue[0].fence | result_count = 0)
  ==>
  begin
    alias head: post_queue[0] do
      -- A write made for an earlier resync counts records from before the reset,
      -- so it still flushes but neither acknowledges, resumes nor fences.
      if head.config then
        if head.number = resync_number then
          acknowledge(head.gen);
        end;
        if head.fence then
          flush();
        end;
        if head.resume & head.number = resync_number then
          resumed := true;
        end;
        if head.fence then
          if head.number != resync_number then
            cover "fence write of an earlier resync" true;
          elsif behind_reject(head.gen) then
            cover "fence write makes no record" true;
          else
            record_fence();
          end;
        end;

      elsif !resumed then
        cover "post dropped before resume" true;

      else
        acknowledge(head.gen);
        if behind_reject(head.gen) then
          cover "post dropped behind a reject" true;
        elsif stale(head.recv, head.gen) then
          cover "wildcard post stale" pattern[head.recv] = AnyKey;
          cover "post stale past the history" distance(gen_count, head.gen) > HISTORY;
          record_reject(head.recv, false);
        elsif squeeze then
          faults_left := faults_left - 1;
          record_reject(head.recv, true);
        else
          store(head.recv);
        end;
      end;
    end;
    pop_post();
  end;
end;

-- The post source is reset with the core, and software writes nothing more until it
-- has read the resync record. A write made for the old numbering would carry resync
-- number 0, which the new resync also has.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  post_count := 0;
  undefine post_queue;
  restarting := true;
  stored_count := 0;
  undefine stored;
  ecc_fatal := false;
  resync_number := 0;
  in_reset := true;
  lose_undelivered(true);
end;

rule "host reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  resync_number := (resync_number + 1) % NUMBERS;
  in_reset := true;
  lose_undelivered(false);
end;

-- An uncorrectable word that held no live receive, such as that of an exact
-- post the bank stored and the merge rejected, still raises sts_ecc_fatal.
rule "engine raises sts_ecc_fatal"
  faults_left > 0 & resumed & !in_reset
==>
begin
  faults_left := faults_left - 1;
  ecc_fatal := true;
end;

-- Results of lookups accepted before a host reset still leave the result port,
-- so the resync waits for them.
rule "engine resyncs"
  in_reset & result_count = 0
==>
begin
  stored_count := 0;
  undefine stored;
  gen_count := 0;
  ack := 0;
  ack_lead := 0;
  history_count := 0;
  undefine history;
  reject_open := false;
  undefine last_reject;
  resumed := false;
  in_reset := false;
  ecc_fatal := false;
  record_resync();
end;

rule "idle"
  quiet()
==>
begin
end;


invariant "stored receives are posted"
  forall i: 0..RECEIVES-1 do
    i < stored_count -> (soft[stored[i]] = Sent | soft[stored[i]] = Fenced)
  end;

invariant "acknowledge never passes software"
  ack_lead <= 0;

-- The acknowledge credit holds lookups to ACK_LIMIT, and at most one reject
-- record can stand on top of that.
invariant "unacknowledged records stay within half the generation range"
  record_count - ack_lead <= GEN_SIZE / 2;

invariant "every message settles"
  quiet() ->
    forall m: Message do
      state[m] = Lost | state[m] = Matched | (state[m] = Unexpected & !paired_msg[m])
    end;

invariant "every posted receive is held"
  quiet() ->
    forall r: Receive do
      soft[r] = Sent -> (is_stored(r) & !paired_recv[r])
    end;

liveness "traffic settles"
  quiet();

cover "software waits for an older receive"
  waiting();

cover "reset loses a message"
  exists m: Message do state[m] = Lost end;
