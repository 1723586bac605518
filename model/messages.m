-- Maltese-C2C link messages

const
  REQUESTERS : 2;
  TXNS : 2;
  TAGS : 2;
  LINES : 2;
  TYPES : 2;
  LINK_DEPTH : 2;
  PACKER_DEPTH : 2;

  -- Set by the broken target to show that each check can fail.
  FAULT_EARLY_ORDERED_DBID : false;
  FAULT_FREE_BEFORE_RECEIPT : false;
  FAULT_NO_MARKER_WAIT : false;
  FAULT_SENT_AT_STORE_READ : false;

  -- Set to let a core reset start while the bridge still waits for its marker.
  RESET_WHILE_WAITING : false;

type
  requester_t : scalarset(REQUESTERS);
  txn_t : scalarset(TXNS);
  tag_t : 0..TAGS-1;
  line_t : 0..LINES-1;
  ctype_t : scalarset(TYPES);
  beats_t : 0..2;
  size_t : 1..2;
  count_t : 0..TAGS;
  kind_t : enum { READ, WRITE };

  ident_t : record
    requester : requester_t;
    txn : txn_t;
    stale : boolean;
  end;

  -- requester side of the mesh
  transaction_t : record
    active : boolean;
    kind : kind_t;
    ordered : boolean;
    beats : size_t;
    accepted : boolean;
    behind : boolean;
    dbid : boolean;
    dbid_tag : tag_t;
    sent : beats_t;
    comp : boolean;
    receipt : boolean;
    got : beats_t;
  end;

  -- bridge tracker entry
  phase_t : enum { ISSUED, WAITING, REISSUED, ACCEPTED };
  entry_t : record
    busy : boolean;
    owner : ident_t;
    kind : kind_t;
    ordered : boolean;
    beats : size_t;
    line : line_t;
    phase : phase_t;
    ctype : ctype_t;
    far_dbid : boolean;
    beats_in : beats_t;
    beats_read : beats_t;
    beats_sent : beats_t;
    comp : boolean;
    receipt : boolean;
    beats_fwd : beats_t;
  end;

  link_t : enum { LINK_RUN, LINK_WAIT };

  -- link chunks, one message each
  op_t : enum { REQ, WDATA, MARKER,
                RETRY_ACK, PCRD_GRANT, DBID_RESP, COMP, COMP_DATA, READ_RECEIPT, MARKER_RETURN };
  message_t : record
    op : op_t;
    tag : tag_t;
    allow_retry : boolean;
    ctype : ctype_t;
    kind : kind_t;
    ordered : boolean;
    beats : size_t;
    ident : ident_t;
  end;
  queue_t : record
    count : 0..LINK_DEPTH;
    slot : array [0..LINK_DEPTH-1] of message_t;
  end;

  -- Write beats read from the store wait here until the adapter takes them.
  -- Requests go onto the link directly and can pass them, as the request
  -- slot can pass the packer's data queue.
  packer_t : record
    count : 0..PACKER_DEPTH;
    slot : array [0..PACKER_DEPTH-1] of message_t;
  end;

  -- far link agent, one retry domain
  far_state_t : enum { F_IDLE, F_RETRY_OWED, F_RETRIED, F_ACCEPTED };
  far_entry_t : record
    state : far_state_t;
    ctype : ctype_t;
    kind : kind_t;
    ordered : boolean;
    beats : size_t;
    ident : ident_t;
    dbid : boolean;
    comp : boolean;
    receipt : boolean;
    sent : beats_t;
    got : beats_t;
  end;

var
  txn : array [requester_t] of array [txn_t] of transaction_t;
  entry : array [tag_t] of entry_t;
  line_busy : array [line_t] of boolean;
  bank : array [ctype_t] of count_t;
  link : link_t;
  marker_pending : boolean;
  to_far : queue_t;
  packer : packer_t;
  to_bridge : queue_t;
  far : array [tag_t] of far_entry_t;
  owed : array [ctype_t] of count_t;
  granted : array [ctype_t] of count_t;
  draining : boolean;

-- queue helpers
procedure push(var q : queue_t; m : message_t);
begin
  assert q.count < LINK_DEPTH "link queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function room(q : queue_t) : boolean;
begin
  return q.count < LINK_DEPTH;
end;

-- request onto the link
procedure send_request(t : tag_t; first : boolean);
var m : message_t;
begin
  undefine m;
  m.op := REQ;
  m.tag := t;
  m.allow_retry := first;
  if !first then
    m.ctype := entry[t].ctype;
  end;
  m.kind := entry[t].kind;
  m.ordered := entry[t].ordered;
  m.beats := entry[t].beats;
  m.ident := entry[t].owner;
  push(to_far, m);
end;

-- response to the far side's link queue
procedure far_send(op : op_t; t : tag_t);
var m : message_t;
begin
  undefine m;
  m.op := op;
  m.tag := t;
  m.ident := far[t].ident;
  push(to_bridge, m);
end;

-- tag still owed a forwarded response
function expects_response(t : tag_t) : boolean;
begin
  if entry[t].kind = WRITE then
    return !entry[t].comp;
  else
    return entry[t].beats_fwd < entry[t].beats | entry[t].ordered & !entry[t].receipt;
  end;
end;

-- tag release once every count is met
procedure try_free(t : tag_t);
var done : boolean;
begin
  if entry[t].kind = WRITE & FAULT_SENT_AT_STORE_READ then
    done := entry[t].comp & entry[t].beats_read = entry[t].beats;
  elsif entry[t].kind = WRITE then
    done := entry[t].comp & entry[t].beats_sent = entry[t].beats;
  elsif entry[t].ordered & !FAULT_FREE_BEFORE_RECEIPT then
    done := entry[t].receipt & entry[t].beats_fwd = entry[t].beats;
  else
    done := entry[t].beats_fwd = entry[t].beats;
  end;
  if done then
    if !isundefined(entry[t].line) then
      line_busy[entry[t].line] := false;
    end;
    undefine entry[t];
    entry[t].busy := false;
  end;
end;

-- requester slot release
procedure clear_transaction(r : requester_t; x : txn_t);
begin
  undefine txn[r][x];
  txn[r][x].active := false;
end;

-- requester transaction completion
procedure try_retire(r : requester_t; x : txn_t);
var done : boolean;
begin
  if txn[r][x].kind = WRITE then
    done := txn[r][x].comp & txn[r][x].sent = txn[r][x].beats;
  else
    done := txn[r][x].got = txn[r][x].beats & (!txn[r][x].ordered | txn[r][x].receipt);
  end;
  if done then
    for y : txn_t do
      if y != x & txn[r][y].active then
        txn[r][y].behind := false;
      end;
    end;
    clear_transaction(r, x);
  end;
end;

-- response delivered on the mesh
procedure deliver(t : tag_t; m : message_t);
var r : requester_t;
var x : txn_t;
begin
  assert !m.ident.stale "response from before the core reset forwarded";
  assert m.ident = entry[t].owner "response forwarded to a requester that does not own the tag";
  r := m.ident.requester;
  x := m.ident.txn;
  assert txn[r][x].active "response for a finished transaction";
  switch m.op
  case DBID_RESP:
    assert txn[r][x].kind = WRITE & !txn[r][x].dbid "unexpected DBIDResp at requester";
    txn[r][x].dbid := true;
    txn[r][x].dbid_tag := t;
  case COMP:
    assert txn[r][x].kind = WRITE & txn[r][x].dbid & !txn[r][x].comp "unexpected Comp at requester";
    txn[r][x].comp := true;
  case COMP_DATA:
    assert txn[r][x].kind = READ & txn[r][x].got < txn[r][x].beats "unexpected CompData at requester";
    txn[r][x].got := txn[r][x].got + 1;
  case READ_RECEIPT:
    assert txn[r][x].kind = READ & txn[r][x].ordered & !txn[r][x].receipt "unexpected ReadReceipt at requester";
    txn[r][x].receipt := true;
  else
    error "bad forwarded opcode";
  end;
  try_retire(r, x);
end;

-- endpoint order check
procedure far_accept(t : tag_t);
var r : requester_t;
var x : txn_t;
begin
  far[t].state := F_ACCEPTED;
  far[t].dbid := false;
  far[t].comp := false;
  far[t].receipt := false;
  far[t].sent := 0;
  far[t].got := 0;
  r := far[t].ident.requester;
  x := far[t].ident.txn;
  if !far[t].ident.stale & txn[r][x].active then
    assert !(txn[r][x].ordered & txn[r][x].behind) "ordered request reached the endpoint ahead of an older one";
    txn[r][x].accepted := true;
    for y : txn_t do
      if y != x & txn[r][y].active then
        txn[r][y].behind := false;
      end;
    end;
  end;
end;

-- far entry retirement
procedure far_try_retire(t : tag_t);
var done : boolean;
begin
  if far[t].kind = WRITE then
    done := far[t].dbid & far[t].comp & far[t].got = far[t].beats;
  else
    done := far[t].sent = far[t].beats & (far[t].receipt | !far[t].ordered);
  end;
  if done then
    undefine far[t];
    far[t].state := F_IDLE;
  end;
end;

startstate
begin
  for r : requester_t do
    for x : txn_t do
      undefine txn[r][x];
      txn[r][x].active := false;
    end;
  end;
  for t : tag_t do
    undefine entry[t];
    entry[t].busy := false;
    undefine far[t];
    far[t].state := F_IDLE;
  end;
  for l : line_t do
    line_busy[l] := false;
  end;
  for c : ctype_t do
    bank[c] := 0;
    owed[c] := 0;
    granted[c] := 0;
  end;
  link := LINK_RUN;
  marker_pending := false;
  undefine to_far;
  to_far.count := 0;
  undefine packer;
  packer.count := 0;
  undefine to_bridge;
  to_bridge.count := 0;
  draining := false;
end;

-- requester issues a request
ruleset r : requester_t; x : txn_t; k : kind_t; o : boolean; b : size_t do
  rule "requester issues"
    link = LINK_RUN & !txn[r][x].active & room(to_far)
    & exists t : tag_t do !entry[t].busy end
    & (k = READ & !o | exists l : line_t do !line_busy[l] end)
    & !(o & exists y : txn_t do
          y != x & txn[r][y].active & txn[r][y].ordered
          & (txn[r][y].kind = WRITE & !txn[r][y].dbid | txn[r][y].kind = READ & !txn[r][y].receipt)
        end)
  ==>
  var t : tag_t;
  var found : boolean;
  var ahead : boolean;
  begin
    -- remember an older ordered request that the endpoint has not taken
    ahead := false;
    for y : txn_t do
      if y != x & txn[r][y].active & txn[r][y].ordered & !txn[r][y].accepted then
        ahead := true;
      end;
    end;

    txn[r][x].active := true;
    txn[r][x].kind := k;
    txn[r][x].ordered := o;
    txn[r][x].beats := b;
    txn[r][x].accepted := false;
    txn[r][x].behind := o & ahead;
    if k = WRITE then
      txn[r][x].dbid := false;
      txn[r][x].sent := 0;
      txn[r][x].comp := false;
    else
      txn[r][x].got := 0;
      if o then
        txn[r][x].receipt := false;
      end;
    end;

    -- allocate the lowest free tag and line
    found := false;
    for i : tag_t do
      if !found & !entry[i].busy then
        t := i;
        found := true;
      end;
    end;
    for e : tag_t do
      if entry[e].busy then
        assert !(entry[e].owner.requester = r & entry[e].owner.txn = x & expects_response(e))
          "two tags for one transaction";
      end;
    end;
    entry[t].busy := true;
    entry[t].owner.requester := r;
    entry[t].owner.txn := x;
    entry[t].owner.stale := false;
    entry[t].kind := k;
    entry[t].ordered := o;
    entry[t].beats := b;
    entry[t].phase := ISSUED;
    if k = WRITE | o then
      found := false;
      for l : line_t do
        if !found & !line_busy[l] then
          entry[t].line := l;
          line_busy[l] := true;
          found := true;
        end;
      end;
    end;
    if k = WRITE then
      entry[t].far_dbid := false;
      entry[t].beats_in := 0;
      entry[t].beats_read := 0;
      entry[t].beats_sent := 0;
      entry[t].comp := false;
    else
      entry[t].beats_fwd := 0;
      if o then
        entry[t].receipt := false;
      end;
    end;

    -- answer an unordered write at once
    if k = WRITE & (!o | FAULT_EARLY_ORDERED_DBID) then
      txn[r][x].dbid := true;
      txn[r][x].dbid_tag := t;
    end;

    send_request(t, true);
  end;
end;

-- requester sends a write beat to DBID = tag
ruleset r : requester_t; x : txn_t do
  rule "requester sends write beat"
    txn[r][x].active & txn[r][x].kind = WRITE & txn[r][x].dbid & txn[r][x].sent < txn[r][x].beats
  ==>
  var t : tag_t;
  begin
    t := txn[r][x].dbid_tag;
    assert entry[t].busy "write beat for a tag that is not held";
    assert entry[t].owner.requester = r & entry[t].owner.txn = x
      "write beat for a tag of another transaction";
    assert entry[t].kind = WRITE & entry[t].beats_in < entry[t].beats "write beat not expected";
    entry[t].beats_in := entry[t].beats_in + 1;
    txn[r][x].sent := txn[r][x].sent + 1;
    try_retire(r, x);
  end;
end;

-- link read of released write data into the packer
ruleset t : tag_t do
  rule "bridge reads write beat"
    link = LINK_RUN & entry[t].busy & packer.count < PACKER_DEPTH
    & entry[t].kind = WRITE & entry[t].far_dbid
    & entry[t].beats_in = entry[t].beats & entry[t].beats_read < entry[t].beats
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := WDATA;
    m.tag := t;
    m.ident := entry[t].owner;
    packer.slot[packer.count] := m;
    packer.count := packer.count + 1;
    entry[t].beats_read := entry[t].beats_read + 1;
    try_free(t);
  end;
end;

-- adapter takes the chunk that carries the oldest beat
rule "bridge sends write beat"
  packer.count > 0 & room(to_far)
==>
var t : tag_t;
begin
  t := packer.slot[0].tag;
  push(to_far, packer.slot[0]);
  for i : 0..PACKER_DEPTH-2 do
    if i + 1 < packer.count then
      packer.slot[i] := packer.slot[i + 1];
    end;
  end;
  packer.count := packer.count - 1;
  undefine packer.slot[packer.count];
  if !FAULT_SENT_AT_STORE_READ then
    entry[t].beats_sent := entry[t].beats_sent + 1;
    try_free(t);
  end;
end;

-- bridge sends its reset marker
rule "bridge sends marker"
  marker_pending & room(to_far)
==>
var m : message_t;
begin
  undefine m;
  m.op := MARKER;
  push(to_far, m);
  marker_pending := false;
end;

-- core reset of the bridge
rule "core reset"
  link = LINK_RUN | RESET_WHILE_WAITING
==>
begin
  for t : tag_t do
    undefine entry[t];
    entry[t].busy := false;
  end;
  for l : line_t do
    line_busy[l] := false;
  end;
  undefine packer;
  packer.count := 0;
  for c : ctype_t do
    bank[c] := 0;
  end;
  for r : requester_t do
    for x : txn_t do
      clear_transaction(r, x);
    end;
  end;
  -- mark traffic from before the reset
  for i : 0..LINK_DEPTH-1 do
    if i < to_far.count & !isundefined(to_far.slot[i].ident.requester) then
      to_far.slot[i].ident.stale := true;
    end;
    if i < to_bridge.count & !isundefined(to_bridge.slot[i].ident.requester) then
      to_bridge.slot[i].ident.stale := true;
    end;
  end;
  for t : tag_t do
    if far[t].state != F_IDLE then
      far[t].ident.stale := true;
    end;
  end;

  if FAULT_NO_MARKER_WAIT then
    link := LINK_RUN;
  else
    link := LINK_WAIT;
    marker_pending := true;
  end;
end;

-- bridge drops chunks until the marker returns
rule "bridge drops while waiting"
  link = LINK_WAIT & to_bridge.count > 0
==>
begin
  if to_bridge.slot[0].op = MARKER_RETURN & !marker_pending then
    link := LINK_RUN;
  end;
  pop(to_bridge);
end;

-- bridge takes a grant
ruleset t : tag_t do
  rule "grant picks waiting entry"
    link = LINK_RUN & to_bridge.count > 0 & to_bridge.slot[0].op = PCRD_GRANT
    & entry[t].busy & entry[t].phase = WAITING & entry[t].ctype = to_bridge.slot[0].ctype
    & room(to_far)
  ==>
  begin
    entry[t].phase := REISSUED;
    send_request(t, false);
    pop(to_bridge);
  end;
end;

rule "grant is banked"
  link = LINK_RUN & to_bridge.count > 0 & to_bridge.slot[0].op = PCRD_GRANT
  & !exists t : tag_t do
      entry[t].busy & entry[t].phase = WAITING & entry[t].ctype = to_bridge.slot[0].ctype
    end
==>
begin
  assert bank[to_bridge.slot[0].ctype] < TAGS "banked credit count overflow";
  bank[to_bridge.slot[0].ctype] := bank[to_bridge.slot[0].ctype] + 1;
  pop(to_bridge);
end;

-- bridge takes every other response
rule "bridge takes response"
  link = LINK_RUN & to_bridge.count > 0 & to_bridge.slot[0].op != PCRD_GRANT
  & (to_bridge.slot[0].op != RETRY_ACK | room(to_far))
==>
var m : message_t;
var t : tag_t;
begin
  m := to_bridge.slot[0];
  if m.op = MARKER_RETURN then
    error "marker returned while the link is up";
  end;
  t := m.tag;
  if !entry[t].busy then
    error "response to a free tag";
  end;

  switch m.op
  case RETRY_ACK:
    if entry[t].phase != ISSUED then
      error "RetryAck to a request that cannot be retried";
    end;
    if bank[m.ctype] > 0 then
      bank[m.ctype] := bank[m.ctype] - 1;
      entry[t].phase := REISSUED;
      entry[t].ctype := m.ctype;
      send_request(t, false);
    else
      entry[t].phase := WAITING;
      entry[t].ctype := m.ctype;
    end;

  case DBID_RESP:
    if entry[t].kind != WRITE | entry[t].far_dbid | entry[t].phase = WAITING then
      error "DBIDResp not expected";
    end;
    entry[t].phase := ACCEPTED;
    entry[t].far_dbid := true;
    if entry[t].ordered & !FAULT_EARLY_ORDERED_DBID then
      deliver(t, m);
    end;

  case COMP:
    if entry[t].kind != WRITE | !entry[t].far_dbid | entry[t].comp then
      error "Comp not expected";
    end;
    deliver(t, m);
    entry[t].comp := true;
    try_free(t);

  case COMP_DATA:
    if entry[t].kind != READ | entry[t].phase = WAITING | entry[t].beats_fwd = entry[t].beats then
      error "CompData not expected";
    end;
    entry[t].phase := ACCEPTED;
    deliver(t, m);
    entry[t].beats_fwd := entry[t].beats_fwd + 1;
    try_free(t);

  case READ_RECEIPT:
    if entry[t].kind != READ | !entry[t].ordered | entry[t].phase = WAITING | entry[t].receipt then
      error "ReadReceipt not expected";
    end;
    entry[t].phase := ACCEPTED;
    deliver(t, m);
    entry[t].receipt := true;
    try_free(t);

  else
    error "unknown response";
  end;
  pop(to_bridge);
end;

-- far agent takes a first issue
ruleset c : ctype_t do
  rule "far retries request"
    !draining & to_far.count > 0 & to_far.slot[0].op = REQ & to_far.slot[0].allow_retry
  ==>
  var t : tag_t;
  begin
    t := to_far.slot[0].tag;
    if far[t].state != F_IDLE then
      error "tag reused while the far side holds it";
    end;
    far[t].state := F_RETRY_OWED;
    far[t].ctype := c;
    far[t].kind := to_far.slot[0].kind;
    far[t].ordered := to_far.slot[0].ordered;
    far[t].beats := to_far.slot[0].beats;
    far[t].ident := to_far.slot[0].ident;
    owed[c] := owed[c] + 1;
    pop(to_far);
  end;
end;

rule "far accepts request"
  !draining & to_far.count > 0 & to_far.slot[0].op = REQ
==>
var t : tag_t;
begin
  t := to_far.slot[0].tag;
  if to_far.slot[0].allow_retry then
    if far[t].state != F_IDLE then
      error "tag reused while the far side holds it";
    end;
    far[t].kind := to_far.slot[0].kind;
    far[t].ordered := to_far.slot[0].ordered;
    far[t].beats := to_far.slot[0].beats;
    far[t].ident := to_far.slot[0].ident;
  else
    if far[t].state != F_RETRIED then
      error "reissue of a request that was not retried";
    end;
    if far[t].ctype != to_far.slot[0].ctype | granted[far[t].ctype] = 0 then
      error "reissue without a granted credit of its type";
    end;
    assert far[t].ident = to_far.slot[0].ident "reissue carries another request";
    granted[far[t].ctype] := granted[far[t].ctype] - 1;
  end;
  undefine far[t].ctype;
  far_accept(t);
  pop(to_far);
end;

-- far agent takes write data and markers
rule "far takes data or marker"
  !draining & to_far.count > 0 & to_far.slot[0].op != REQ
==>
var t : tag_t;
begin
  if to_far.slot[0].op = MARKER then
    -- retire every tag, supplying cancelled data for writes
    draining := true;
    for c : ctype_t do
      owed[c] := 0;
      granted[c] := 0;
    end;
    for i : tag_t do
      if far[i].state = F_RETRY_OWED | far[i].state = F_RETRIED then
        undefine far[i];
        far[i].state := F_IDLE;
      elsif far[i].state = F_ACCEPTED & far[i].kind = WRITE then
        far[i].got := far[i].beats;
        far_try_retire(i);
      end;
    end;
  else
    t := to_far.slot[0].tag;
    if far[t].state != F_ACCEPTED | far[t].kind != WRITE | !far[t].dbid | far[t].got = far[t].beats then
      error "write data not expected";
    end;
    assert far[t].ident = to_far.slot[0].ident "write data of another request";
    far[t].got := far[t].got + 1;
    far_try_retire(t);
  end;
  pop(to_far);
end;

-- far agent returns the marker once every tag has retired
rule "far returns marker"
  draining & room(to_bridge) & forall t : tag_t do far[t].state = F_IDLE end
==>
var m : message_t;
begin
  undefine m;
  m.op := MARKER_RETURN;
  push(to_bridge, m);
  draining := false;
end;

-- far agent responses
ruleset t : tag_t do
  rule "far sends RetryAck"
    far[t].state = F_RETRY_OWED & room(to_bridge)
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := RETRY_ACK;
    m.tag := t;
    m.ctype := far[t].ctype;
    m.ident := far[t].ident;
    push(to_bridge, m);
    far[t].state := F_RETRIED;
  end;

  rule "far sends DBIDResp"
    far[t].state = F_ACCEPTED & far[t].kind = WRITE & !far[t].dbid & room(to_bridge)
  ==>
  begin
    far_send(DBID_RESP, t);
    far[t].dbid := true;
    far_try_retire(t);
  end;

  rule "far sends Comp"
    far[t].state = F_ACCEPTED & far[t].kind = WRITE & far[t].dbid & !far[t].comp & room(to_bridge)
  ==>
  begin
    far_send(COMP, t);
    far[t].comp := true;
    far_try_retire(t);
  end;

  rule "far sends CompData"
    far[t].state = F_ACCEPTED & far[t].kind = READ & far[t].sent < far[t].beats & room(to_bridge)
  ==>
  begin
    far_send(COMP_DATA, t);
    far[t].sent := far[t].sent + 1;
    far_try_retire(t);
  end;

  rule "far sends ReadReceipt"
    far[t].state = F_ACCEPTED & far[t].kind = READ & far[t].ordered & !far[t].receipt & room(to_bridge)
  ==>
  begin
    far_send(READ_RECEIPT, t);
    far[t].receipt := true;
    far_try_retire(t);
  end;
end;

-- grants may overtake their RetryAck
ruleset c : ctype_t do
  rule "far sends PCrdGrant"
    owed[c] > 0 & room(to_bridge)
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := PCRD_GRANT;
    m.ctype := c;
    push(to_bridge, m);
    owed[c] := owed[c] - 1;
    granted[c] := granted[c] + 1;
  end;
end;

-- ownership
invariant "a line has at most one owner"
  forall t : tag_t do forall u : tag_t do
    (t != u & entry[t].busy & entry[u].busy
     & !isundefined(entry[t].line) & !isundefined(entry[u].line))
    -> entry[t].line != entry[u].line
  end end;

invariant "a held line is marked busy"
  forall t : tag_t do
    (entry[t].busy & !isundefined(entry[t].line)) -> line_busy[entry[t].line]
  end;

-- write data
invariant "a tag is free only when no beat of its write waits to leave"
  forall i : 0..PACKER_DEPTH-1 do
    i < packer.count
    -> (entry[packer.slot[i].tag].busy & entry[packer.slot[i].tag].owner = packer.slot[i].ident)
  end;

-- deadlock
liveness "every request completes"
  link = LINK_RUN & !marker_pending & to_far.count = 0 & to_bridge.count = 0 & packer.count = 0
  & forall t : tag_t do !entry[t].busy & far[t].state = F_IDLE end
  & forall r : requester_t do forall x : txn_t do !txn[r][x].active end end
  & forall c : ctype_t do bank[c] = 0 & owed[c] = 0 & granted[c] = 0 end;
