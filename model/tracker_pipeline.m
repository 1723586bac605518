-- Maltese-C2C tracker pipeline

const
  ENTRIES : 3;
  TYPES : 2;
  QUEUE_DEPTH : 3;
  REISSUE_BOUND : 7;

  -- Drop a RetryAck that comes after a response of its issue. Set it false
  -- for release 1.0's tracker, whose far side then sends no beat and no
  -- late RetryAck.
  LATE_RETRY_CHECK : true;

  -- Only this tag takes a CompData beat ahead of its completion, which keeps
  -- the run within its time limit.
  BEAT_TAG : 0;

  -- Set by the broken target to show that each check can fail.
  FAULT_LATE_CLEAR : false;
  FAULT_FREE_WINS : false;
  FAULT_NO_LATE_CHECK : false;
  FAULT_NO_BYPASS : false;

type
  entry_t : 0..ENTRIES-1;
  ctype_t : scalarset(TYPES);
  count_t : 0..ENTRIES;
  edge_t : 0..REISSUE_BOUND+1;
  op_t : enum { RETRY_ACK, PCRD_GRANT, COMP };
  decision_t : enum { ACCEPT, RETRY };

  -- response slot register
  response_t : record
    valid : boolean;
    op : op_t;
    tag : entry_t;
    ctype : ctype_t;
    late : boolean;
  end;

  -- data slot register
  beat_t : record
    valid : boolean;
    tag : entry_t;
  end;

  stage_t : record
    valid : boolean;
    tag : entry_t;
    reissue : boolean;
  end;

  far_state_t : enum { F_IDLE, F_ACCEPTED, F_ANSWERED, F_RETRY_OWED, F_RETRIED,
                       F_REISSUED };

var
  -- tracker tables
  used : array [entry_t] of boolean;
  waiting : array [entry_t] of boolean;
  wait_type : array [entry_t] of ctype_t;
  responded : array [entry_t] of boolean;
  bank : array [ctype_t] of count_t;
  last_winner : array [ctype_t] of entry_t;
  queue_count : 0..QUEUE_DEPTH;
  queue : array [0..QUEUE_DEPTH-1] of entry_t;
  late_clear : stage_t;

  -- pipeline registers
  rx : response_t;
  rx_beat : beat_t;
  tracker_in : response_t;
  store_address : stage_t;
  store_data : stage_t;
  transmit : stage_t;
  skid : stage_t;
  first_issue : stage_t;

  -- far side
  far : array [entry_t] of far_state_t;
  far_type : array [entry_t] of ctype_t;
  owed : array [ctype_t] of count_t;

  -- checks only
  picked : array [entry_t] of boolean;
  age : array [entry_t] of edge_t;
  clean : boolean;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_response(var s : response_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_beat(var s : beat_t);
begin
  undefine s;
  s.valid := false;
end;

-- winner joins the reissue queue
procedure join_queue(e : entry_t; edge_clean : boolean);
begin
  assert !picked[e] "grant picked an entry twice";
  assert queue_count < QUEUE_DEPTH "reissue queue overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
  picked[e] := true;
  if edge_clean then
    age[e] := 3;
  end;
end;

-- count grants held anywhere for one type
function grants_held(c : ctype_t) : count_t;
var n : count_t;
begin
  n := owed[c] + bank[c];
  if rx.valid then
    if rx.op = PCRD_GRANT then
      if rx.ctype = c then
        n := n + 1;
      end;
    end;
  end;
  if tracker_in.valid then
    if tracker_in.op = PCRD_GRANT then
      if tracker_in.ctype = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- count retried entries still owed a credit of one type
function grants_needed(c : ctype_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if (far[e] = F_RETRY_OWED | far[e] = F_RETRIED) & !picked[e] then
      if far_type[e] = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reissue_path_empty() : boolean;
begin
  return queue_count = 0 & !store_address.valid & !store_data.valid & !skid.valid
         & !(transmit.valid & transmit.reissue);
end;

-- entry still referenced anywhere
function entry_live(e : entry_t) : boolean;
begin
  return far[e] != F_IDLE | waiting[e] | picked[e]
         | (first_issue.valid & first_issue.tag = e)
         | (transmit.valid & transmit.tag = e)
         | (skid.valid & skid.tag = e);
end;

-- one clock edge with every input chosen
procedure clock_edge(arrive : boolean; op : op_t; e : entry_t; var c : ctype_t;
                     beat : boolean; allocate : boolean; ready : boolean;
                     decision : decision_t; var rc : ctype_t);
var free_tag : entry_t;
var have_free : boolean;
var free_mask : array [entry_t] of boolean;
var alloc_mask : array [entry_t] of boolean;
var queue_pop : boolean;
var head : entry_t;
var winner : entry_t;
var found : boolean;
var edge_clean : boolean;
var candidate : entry_t;
var retry_late : boolean;
begin
  edge_clean := clean & ready;

  -- judge a received RetryAck by the flags and the beat beside it
  retry_late := false;
  if rx.valid & rx.op = RETRY_ACK & LATE_RETRY_CHECK & !FAULT_NO_LATE_CHECK then
    retry_late := responded[rx.tag];
    if !FAULT_NO_BYPASS & rx_beat.valid then
      if rx_beat.tag = rx.tag then
        retry_late := true;
      end;
    end;
  end;
  if rx.valid & rx.op = RETRY_ACK then
    assert retry_late = rx.late "late RetryAck taken or timely RetryAck dropped";
  end;

  for i : entry_t do
    free_mask[i] := false;
    alloc_mask[i] := false;
  end;

  -- transmit register hands its chunk to the adapter
  if transmit.valid & ready then
    if transmit.reissue then
      assert far[transmit.tag] = F_RETRIED "reissue of an entry the far side did not retry";
      far[transmit.tag] := F_REISSUED;
      picked[transmit.tag] := false;
      undefine age[transmit.tag];
    else
      assert far[transmit.tag] = F_IDLE "first issue of a tag the far side holds";
      if decision = ACCEPT then
        far[transmit.tag] := F_ACCEPTED;
      else
        far[transmit.tag] := F_RETRY_OWED;
        far_type[transmit.tag] := rc;
        owed[rc] := owed[rc] + 1;
      end;
    end;
    clear_stage(transmit);
  end;

  -- reissue path into the request slot, skid register first
  queue_pop := false;
  if skid.valid then
    if !transmit.valid then
      transmit := skid;
      clear_stage(skid);
    end;
  else
    if store_data.valid then
      if !transmit.valid then
        transmit := store_data;
      else
        skid := store_data;
      end;
      clear_stage(store_data);
    elsif first_issue.valid & !transmit.valid then
      transmit := first_issue;
      clear_stage(first_issue);
    end;
    store_data := store_address;
    clear_stage(store_address);
    if queue_count > 0 then
      queue_pop := true;
      head := queue[0];
      store_address.valid := true;
      store_address.tag := head;
      store_address.reissue := true;
    end;
  end;
  if queue_pop then
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- check the grant-to-reissue bound at the pins
  if transmit.valid & transmit.reissue then
    if !isundefined(age[transmit.tag]) then
      assert age[transmit.tag] + 1 <= REISSUE_BOUND "reissue later than the bound";
    end;
  end;

  -- age every timed reissue in flight
  for i : entry_t do
    if !isundefined(age[i]) then
      if ready & age[i] < REISSUE_BOUND + 1 then
        age[i] := age[i] + 1;
      else
        undefine age[i];
      end;
    end;
  end;

  -- finish a waiting bit clear left from the last cycle
  if late_clear.valid then
    waiting[late_clear.tag] := false;
    undefine wait_type[late_clear.tag];
    clear_stage(late_clear);
  end;

  -- tracker takes the registered response
  if tracker_in.valid then
    switch tracker_in.op
    case RETRY_ACK:
      assert used[tracker_in.tag] & !waiting[tracker_in.tag] & !picked[tracker_in.tag] "RetryAck not expected";
      if bank[tracker_in.ctype] > 0 then
        bank[tracker_in.ctype] := bank[tracker_in.ctype] - 1;
        join_queue(tracker_in.tag, edge_clean);
      else
        waiting[tracker_in.tag] := true;
        wait_type[tracker_in.tag] := tracker_in.ctype;
      end;

    case PCRD_GRANT:
      -- pick round-robin after the last winner
      found := false;
      for k : 1..ENTRIES do
        candidate := (last_winner[tracker_in.ctype] + k) % ENTRIES;
        if !found & waiting[candidate] then
          if wait_type[candidate] = tracker_in.ctype then
            winner := candidate;
            found := true;
          end;
        end;
      end;
      if found then
        if FAULT_LATE_CLEAR then
          late_clear.valid := true;
          late_clear.tag := winner;
        else
          waiting[winner] := false;
          undefine wait_type[winner];
        end;
        last_winner[tracker_in.ctype] := winner;
        join_queue(winner, edge_clean);
      else
        assert bank[tracker_in.ctype] < ENTRIES "banked credit overflow";
        bank[tracker_in.ctype] := bank[tracker_in.ctype] + 1;
      end;

    case COMP:
      assert used[tracker_in.tag] "completion for a free tag";
      assert !waiting[tracker_in.tag] & !picked[tracker_in.tag] "completion for an entry retried";
      free_mask[tracker_in.tag] := true;
    end;
  end;

  -- allocate the lowest free tag for a first issue
  if allocate & !first_issue.valid then
    have_free := false;
    for i : entry_t do
      if !have_free & !used[i] then
        free_tag := i;
        have_free := true;
      end;
    end;
    if have_free then
      assert !entry_live(free_tag) "free list handed out a tag in use";
      alloc_mask[free_tag] := true;
      first_issue.valid := true;
      first_issue.tag := free_tag;
      first_issue.reissue := false;
    end;
  end;

  -- update the free list
  for i : entry_t do
    if FAULT_FREE_WINS & exists j : entry_t do free_mask[j] end then
      used[i] := used[i] & !free_mask[i];
    else
      used[i] := (used[i] & !free_mask[i]) | alloc_mask[i];
    end;
    if free_mask[i] then
      responded[i] := false;
    end;
  end;

  -- flag a beat taken at the receive register
  if rx_beat.valid then
    responded[rx_beat.tag] := true;
  end;

  -- shift the response registers
  if retry_late then
    clear_response(tracker_in);
  else
    tracker_in := rx;
    undefine tracker_in.late;
  end;
  clear_response(rx);
  clear_beat(rx_beat);
  if arrive then
    rx.valid := true;
    rx.op := op;
    rx.tag := e;
    switch op
    case PCRD_GRANT:
      undefine rx.tag;
      rx.ctype := c;
      owed[c] := owed[c] - 1;

    case RETRY_ACK:
      rx.late := far[e] != F_RETRY_OWED;
      if rx.late then
        rx.ctype := c;
      else
        rx.ctype := far_type[e];
        far[e] := F_RETRIED;
      end;

    case COMP:
      far[e] := F_IDLE;
      undefine far_type[e];
    end;
  end;
  if beat then
    rx_beat.valid := true;
    rx_beat.tag := BEAT_TAG;
    far[BEAT_TAG] := F_ANSWERED;
  end;

  -- restart timing once the reissue path drains
  if !ready then
    clean := false;
  elsif reissue_path_empty() then
    clean := true;
  end;
end;

startstate
begin
  for e : entry_t do
    used[e] := false;
    waiting[e] := false;
    undefine wait_type[e];
    responded[e] := false;
    far[e] := F_IDLE;
    undefine far_type[e];
    picked[e] := false;
    undefine age[e];
  end;
  for c : ctype_t do
    bank[c] := 0;
    owed[c] := 0;
    last_winner[c] := ENTRIES-1;
  end;
  queue_count := 0;
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  end;
  clear_stage(late_clear);
  clear_response(rx);
  clear_beat(rx_beat);
  clear_response(tracker_in);
  clear_stage(store_address);
  clear_stage(store_data);
  clear_stage(transmit);
  clear_stage(skid);
  clear_stage(first_issue);
  clean := true;
end;

-- check what the far side may send in one chunk
function far_may_send(arrive : boolean; op : op_t; e : entry_t; beat : boolean) : boolean;
var late_retry : boolean;
var same_beat : boolean;
begin
  if beat then
    if !LATE_RETRY_CHECK | far[BEAT_TAG] != F_ACCEPTED | arrive & op != RETRY_ACK then
      return false;
    end;
  end;
  if !arrive then
    return true;
  end;
  same_beat := beat & e = BEAT_TAG;
  late_retry := LATE_RETRY_CHECK & (far[e] = F_ANSWERED | far[e] = F_ACCEPTED & same_beat);
  switch op
  case RETRY_ACK:
    return far[e] = F_RETRY_OWED | late_retry;
  case PCRD_GRANT:
    return e = 0;
  case COMP:
    return far[e] = F_ACCEPTED | far[e] = F_ANSWERED | far[e] = F_REISSUED;
  end;
end;

function first_issue_leaving(ready : boolean) : boolean;
begin
  return transmit.valid & ready & !transmit.reissue;
end;

-- The response slot's credit type and the retried first issue's type are
-- quantified only in the rules that use them, to avoid firing the same edge
-- once for each unused type.
ruleset op : op_t; e : entry_t; arrive : boolean; beat : boolean;
        allocate : boolean; ready : boolean do
  rule "clock edge"
    (arrive | op = COMP & e = 0) & op != PCRD_GRANT
    & (!arrive | op = COMP | far[e] = F_RETRY_OWED)
    & far_may_send(arrive, op, e, beat)
  ==>
  var no_type : ctype_t;
  begin
    clock_edge(arrive, op, e, no_type, beat, allocate, ready, ACCEPT, no_type);
  end;
end;

ruleset op : op_t; e : entry_t; arrive : boolean; beat : boolean;
        allocate : boolean; ready : boolean; rc : ctype_t do
  rule "clock edge, first issue retried"
    (arrive | op = COMP & e = 0) & op != PCRD_GRANT & first_issue_leaving(ready)
    & (!arrive | op = COMP | far[e] = F_RETRY_OWED)
    & far_may_send(arrive, op, e, beat)
  ==>
  var no_type : ctype_t;
  begin
    clock_edge(arrive, op, e, no_type, beat, allocate, ready, RETRY, rc);
  end;
end;

-- PCrdGrant, or a late RetryAck with any type
ruleset op : op_t; e : entry_t; c : ctype_t; beat : boolean;
        allocate : boolean; ready : boolean do
  rule "clock edge, typed response"
    (op = PCRD_GRANT & e = 0 & owed[c] > 0 | op = RETRY_ACK & far[e] != F_RETRY_OWED)
    & far_may_send(true, op, e, beat)
  ==>
  var no_type : ctype_t;
  begin
    clock_edge(true, op, e, c, beat, allocate, ready, ACCEPT, no_type);
  end;
end;

ruleset op : op_t; e : entry_t; c : ctype_t; beat : boolean;
        allocate : boolean; ready : boolean; rc : ctype_t do
  rule "clock edge, typed response, first issue retried"
    (op = PCRD_GRANT & e = 0 & owed[c] > 0 | op = RETRY_ACK & far[e] != F_RETRY_OWED)
    & first_issue_leaving(ready) & far_may_send(true, op, e, beat)
  ==>
  var no_type : ctype_t;
  begin
    clock_edge(true, op, e, c, beat, allocate, ready, RETRY, rc);
  end;
end;

-- grants
invariant "no grant is lost"
  forall c : ctype_t do grants_held(c) = grants_needed(c) end;

invariant "a waiting entry is in use"
  forall e : entry_t do waiting[e] -> used[e] & !picked[e] end;

-- late RetryAck
invariant "an entry with a response is never retried"
  forall e : entry_t do responded[e] -> used[e] & !waiting[e] & !picked[e] end;

-- deadlock
liveness "every request completes"
  forall e : entry_t do !used[e] & far[e] = F_IDLE end
  & !first_issue.valid & !transmit.valid & queue_count = 0;
