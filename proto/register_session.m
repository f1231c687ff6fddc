-- Register service session and replay rule

const
  HOSTS: 2;
  REQUESTS: 2;
  SLOTS: 3;

  -- Weaken the rule, which must then fail
  OLD_RULE: false;
  REUSE_SESSION_NUMBERS: false;
  OPEN_OK_ECHOES_NONCE: true;

  -- Count executions per host write across sessions, which the rule does not promise
  TICKET_PER_WRITE: false;

  -- Allow a host to restart with a request outstanding
  HOST_RESTARTS: true;

  -- Make a host open a new session when its request is refused for its session
  HOST_REOPENS: true;

  -- Allow the sys domain reset at any time
  IMAGE_RESETS: true;

  -- Check that every host can still finish, which is slow on the largest configuration
  CHECK_PROGRESS: false;

type
  Host: scalarset(HOSTS);
  Slot: scalarset(SLOTS);

  -- Each pool holds one more name than can be in use when a new one is taken
  Nonce: scalarset(HOSTS + SLOTS);
  Session: scalarset(HOSTS + SLOTS + 1);
  Ticket: scalarset(HOSTS + SLOTS);

  Seq: 1..REQUESTS;
  Count: 0..REQUESTS;

  -- Body 0 reads the target, body d + 1 writes d to it
  Body: 0..2;
  Data: 0..1;

  Kind: enum { Empty, Open, Request, OpenOk, Response, BadSession, BadSequence };
  Phase: enum { Closed, Opening, Busy, Done };

  Message: record
    kind: Kind;
    host: Host;
    nonce: Nonce;
    session: Session;
    seq: Seq;
    body: Body;
    data: Data;
    ticket: Ticket;
  end;

  HostState: record
    phase: Phase;
    completed: Count;
    nonce: Nonce;
    session: Session;
    seq: Seq;
    ticket: Ticket;
  end;

  Entry: record
    open: boolean;
    host: Host;
    nonce: Nonce;
    session: Session;
    last: Count;
    reply_data: Data;
    reply_ticket: Ticket;
    key_host: Host;
    key_seq: Seq;
    key_body: Body;
  end;

var
  net: array[Slot] of Message;
  hosts: array[Host] of HostState;
  entry: Entry;
  target: Data;

  -- Ghost state of every request issued, kept while anything names it
  executions: array[Ticket] of 0..1;
  results: array[Ticket] of Data;

-- Network helpers

function has_free_slot(): boolean;
begin
  return exists i: Slot do net[i].kind = Empty endexists;
end;

function free_slot(): Slot;
begin
  for i: Slot do
    if net[i].kind = Empty then
      return i;
    end;
  end;
  error "no free slot";
end;

procedure clear_slot(i: Slot);
begin
  undefine net[i];
  net[i].kind := Empty;
end;

-- Name pools

function nonce_in_use(n: Nonce): boolean;
begin
  if entry.open & entry.nonce = n then
    return true;
  end;
  for h: Host do
    if !isundefined(hosts[h].nonce) & hosts[h].nonce = n then
      return true;
    end;
  end;
  for i: Slot do
    if !isundefined(net[i].nonce) & net[i].nonce = n then
      return true;
    end;
  end;
  return false;
end;

function session_in_use(s: Session): boolean;
begin
  if entry.open & entry.session = s then
    return true;
  end;
  for h: Host do
    if !isundefined(hosts[h].session) & hosts[h].session = s then
      return true;
    end;
  end;
  for i: Slot do
    if !isundefined(net[i].session) & net[i].session = s then
      return true;
    end;
  end;
  return false;
end;

function ticket_in_use(t: Ticket): boolean;
begin
  if !isundefined(entry.reply_ticket) & entry.reply_ticket = t then
    return true;
  end;
  for h: Host do
    if !isundefined(hosts[h].ticket) & hosts[h].ticket = t then
      return true;
    end;
  end;
  for i: Slot do
    if !isundefined(net[i].ticket) & net[i].ticket = t then
      return true;
    end;
  end;
  return false;
end;

function fresh_nonce(): Nonce;
begin
  for n: Nonce do
    if !nonce_in_use(n) then
      return n;
    end;
  end;
  error "nonce pool exhausted";
end;

function fresh_session(): Session;
begin
  for s: Session do
    if !session_in_use(s) then
      return s;
    end;
  end;
  error "session pool exhausted";
end;

function fresh_ticket(): Ticket;
begin
  for t: Ticket do
    if !ticket_in_use(t) then
      return t;
    end;
  end;
  error "ticket pool exhausted";
end;

-- Drop ghost state that nothing names any more, so equal states compare equal
procedure release_tickets();
begin
  for t: Ticket do
    if !ticket_in_use(t) then
      undefine executions[t];
      undefine results[t];
    end;
  end;
end;

-- Image side

function repeated_open(i: Slot): boolean;
begin
  return entry.open & entry.host = net[i].host & entry.nonce = net[i].nonce;
end;

function session_allowed(i: Slot; s: Session): boolean;
begin
  if repeated_open(i) then
    return s = entry.session;
  end;

  -- Let the first OPEN after a reset take any number, as a restarted counter can
  if REUSE_SESSION_NUMBERS & !entry.open then
    return true;
  end;

  return s = fresh_session();
end;

procedure execute(i: Slot);
var
  t: Ticket;
begin
  t := net[i].ticket;
  assert executions[t] = 0 "request executed at most once";
  executions[t] := 1;

  if net[i].body != 0 then
    target := net[i].body - 1;
  end;

  results[t] := target;
  entry.reply_data := target;
  entry.reply_ticket := t;
end;

procedure answer(i: Slot; kind: Kind);
begin
  net[i].kind := kind;
  undefine net[i].body;
  undefine net[i].data;
  undefine net[i].ticket;
end;

procedure answer_stored(i: Slot);
begin
  answer(i, Response);
  net[i].data := entry.reply_data;
  net[i].ticket := entry.reply_ticket;
end;

procedure session_rule(i: Slot);
begin
  if !entry.open | entry.host != net[i].host | entry.session != net[i].session then
    cover "request refused for its session" true;
    answer(i, BadSession);
  elsif net[i].seq = entry.last + 1 then
    execute(i);
    entry.last := net[i].seq;
    answer_stored(i);
  elsif net[i].seq = entry.last then
    cover "retry answered from the stored reply" true;
    answer_stored(i);
  else
    cover "stale request refused for its sequence number" true;
    answer(i, BadSequence);
  end;
end;

-- Match on source, sequence number and body only, as before sessions
procedure old_rule(i: Slot);
begin
  if !isundefined(entry.key_host)
     & entry.key_host = net[i].host
     & entry.key_seq = net[i].seq
     & entry.key_body = net[i].body then
    answer_stored(i);
  else
    execute(i);
    entry.key_host := net[i].host;
    entry.key_seq := net[i].seq;
    entry.key_body := net[i].body;
    answer_stored(i);
  end;
end;

-- Host side

-- Write 1, then read it back, then write 0
function script(k: Seq): Body;
begin
  if k = 1 then
    return 2;
  elsif k = 2 then
    return 0;
  else
    return 1;
  end;
end;

procedure send_open(h: Host; i: Slot);
begin
  hosts[h].phase := Opening;
  undefine hosts[h].nonce;
  undefine hosts[h].session;
  undefine hosts[h].seq;

  clear_slot(i);
  hosts[h].nonce := fresh_nonce();
  net[i].kind := Open;
  net[i].host := h;
  net[i].nonce := hosts[h].nonce;
end;

procedure send_request(h: Host; i: Slot);
begin
  clear_slot(i);
  net[i].kind := Request;
  net[i].host := h;
  net[i].session := hosts[h].session;
  net[i].seq := hosts[h].seq;
  net[i].body := script(hosts[h].completed + 1);
  net[i].ticket := hosts[h].ticket;
end;

procedure issue_request(h: Host; i: Slot);
begin
  if isundefined(hosts[h].ticket) then
    hosts[h].ticket := fresh_ticket();
    executions[hosts[h].ticket] := 0;
    undefine results[hosts[h].ticket];
  end;
  send_request(h, i);
end;

function in_flight(h: Host; i: Slot): boolean;
begin
  return hosts[h].phase = Busy
         & net[i].session = hosts[h].session
         & net[i].seq = hosts[h].seq;
end;

procedure accept_reply(h: Host; i: Slot);
var
  t: Ticket;
begin
  t := hosts[h].ticket;
  assert executions[t] = 1 "acknowledged request executed exactly once";
  assert net[i].ticket = t "reply belongs to its request";
  assert net[i].data = results[t] "reply carries the result of its execution";

  hosts[h].completed := hosts[h].completed + 1;
  undefine hosts[h].ticket;
  clear_slot(i);

  if hosts[h].completed = REQUESTS then
    hosts[h].phase := Done;
    undefine hosts[h].nonce;
    undefine hosts[h].session;
    undefine hosts[h].seq;
  else
    hosts[h].seq := hosts[h].seq + 1;
    issue_request(h, i);
  end;
end;

-- Take one reply and send what it calls for into the slot it frees
procedure take_reply(i: Slot);
var
  h: Host;
begin
  h := net[i].host;
  switch net[i].kind
  case OpenOk:
    if hosts[h].phase = Opening
       & (!OPEN_OK_ECHOES_NONCE | net[i].nonce = hosts[h].nonce) then
      hosts[h].phase := Busy;
      hosts[h].session := net[i].session;
      hosts[h].seq := 1;
      issue_request(h, i);
    else
      clear_slot(i);
    end;

  case Response:
    if in_flight(h, i) then
      accept_reply(h, i);
    else
      clear_slot(i);
    end;

  case BadSession:
    -- Send the same request again as number 1 of a new session
    cover "outstanding request refused for its session" in_flight(h, i);
    if HOST_REOPENS & in_flight(h, i) then
      if !TICKET_PER_WRITE then
        undefine hosts[h].ticket;
      end;
      send_open(h, i);
    else
      clear_slot(i);
    end;

  case BadSequence:
    assert !in_flight(h, i) "outstanding request never refused as out of sequence";
    clear_slot(i);

  else
    error "host given a request";
  end;
end;

-- Start state

startstate
begin
  undefine net;
  for i: Slot do
    net[i].kind := Empty;
  end;

  undefine hosts;
  for h: Host do
    hosts[h].phase := Closed;
    hosts[h].completed := 0;
  end;

  undefine entry;
  entry.open := false;
  target := 0;

  undefine executions;
  undefine results;
end;

-- Host rules

ruleset h: Host do

  -- Start, start over when finished, or restart at any time
  rule "host opens"
    (hosts[h].phase = Closed
     | hosts[h].phase = Done
     | HOST_RESTARTS)
    & has_free_slot()
  ==>
  begin
    hosts[h].completed := 0;
    undefine hosts[h].ticket;
    send_open(h, free_slot());
    release_tickets();
  end;

  rule "host retries"
    (hosts[h].phase = Opening | hosts[h].phase = Busy) & has_free_slot()
  ==>
  var
    i: Slot;
  begin
    i := free_slot();
    if hosts[h].phase = Opening then
      net[i].kind := Open;
      net[i].host := h;
      net[i].nonce := hosts[h].nonce;
    else
      send_request(h, i);
    end;
  end;

end;

ruleset i: Slot do
  rule "host takes reply"
    net[i].kind = OpenOk | net[i].kind = Response
    | net[i].kind = BadSession | net[i].kind = BadSequence
  ==>
  begin
    take_reply(i);
    release_tickets();
  end;
end;

-- Image rules

ruleset i: Slot; s: Session do
  rule "image takes OPEN"
    net[i].kind = Open & session_allowed(i, s)
  ==>
  begin
    cover "repeated OPEN keeps its session" repeated_open(i);
    cover "OPEN replaces an open session" entry.open & !repeated_open(i);

    if !repeated_open(i) then
      entry.open := true;
      entry.host := net[i].host;
      entry.nonce := net[i].nonce;
      entry.session := s;
      entry.last := 0;
      if !OLD_RULE then
        undefine entry.reply_data;
        undefine entry.reply_ticket;
      end;
    end;

    net[i].kind := OpenOk;
    net[i].session := s;
    if !OPEN_OK_ECHOES_NONCE then
      undefine net[i].nonce;
    end;
    release_tickets();
  end;
end;

ruleset i: Slot do
  rule "image takes request"
    net[i].kind = Request
  ==>
  begin
    if OLD_RULE then
      old_rule(i);
    else
      session_rule(i);
    end;
    release_tickets();
  end;
end;

rule "image reset"
  IMAGE_RESETS & (entry.open | !isundefined(entry.key_host) | target != 0)
==>
begin
  cover "reset ends an open session" entry.open;
  undefine entry;
  entry.open := false;
  target := 0;
  release_tickets();
end;

-- Network rules

ruleset i: Slot do
  rule "network loses message"
    net[i].kind != Empty
  ==>
  begin
    clear_slot(i);
    release_tickets();
  end;

  rule "network duplicates message"
    net[i].kind != Empty & has_free_slot()
  ==>
  begin
    net[free_slot()] := net[i];
  end;
end;

-- Properties

invariant "stored reply exactly when a request ran in the session"
  !OLD_RULE & entry.open -> (entry.last = 0) = isundefined(entry.reply_ticket);

liveness "every host can finish"
  !CHECK_PROGRESS | forall h: Host do hosts[h].phase = Done endforall;
