-- Retry protocol and link start between two ports, at message level.

const
  SEQ_SPACE: 4;     -- sequence numbers modulo 4 (1024 in the design)
  WINDOW: 1;        -- replay slots (256 in the design)
  CAPACITY: 1;      -- flits in flight each way
  ID_SPACE: 4;      -- payload tags checked at the receiver
  EPOCH_SPACE: 4;   -- link epoch, 2 bits as in the design
  RESETS: 3;        -- core resets or restarts per port
  COLD_STARTS: 0;   -- core and cfg resets together, per port
  COLD_PORT: 2;     -- port that may cold start, 2 for both
  BOUNDED: true;    -- false allows any number of both kinds of start
  EPOCH_1_1: true;  -- release 1.1 epoch rules, false for release 1.0
  RELATIVE: false;  -- epochs kept relative to the own epoch
  COLD_DRAIN: true; -- quiet time after a cold start, release 1.1

type
  seq_t: 0..SEQ_SPACE - 1;
  id_t: 0..ID_SPACE - 1;
  port_t: 0..1;
  epoch_t: 0..EPOCH_SPACE - 1;
  link_t: enum { INIT, INIT_ACK, RUN };

  flit_t: record
    good: boolean;
    data: boolean;
    seq: seq_t;
    ack: seq_t;
    nak: boolean;
    init: boolean;
    init_ack: boolean;
    epoch: epoch_t;
    echo: epoch_t;
    id: id_t;
  end;

  slot_t: record
    seq: seq_t;
    id: id_t;
  end;

  state_t: record
    link: link_t;
    next: seq_t;
    oldest: seq_t;
    expected: seq_t;
    replaying: boolean;
    replay: seq_t;
    nak_armed: boolean;
    nak_pending: boolean;
    nak_timer: boolean;
    slot: array [0..WINDOW - 1] of slot_t;
    epoch: epoch_t;
    far: epoch_t;       -- far epoch, undefined in INIT until learned
    starts: 0..RESETS;  -- counts, undefined when not BOUNDED
    cold_starts: 0..COLD_STARTS;
    -- ghost state for the checks
    sent_id: id_t;
    want_id: id_t;
    loss_allowed: boolean;
  end;

  channel_t: record
    count: 0..CAPACITY;
    flit: array [0..CAPACITY - 1] of flit_t;
  end;

var
  port: array [port_t] of state_t;
  line: array [port_t] of channel_t;   -- line[p] carries flits towards port p
  quiet: boolean;                      -- ghost, no more resets of either kind

-- ARITHMETIC

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_t; b: seq_t): 0..SEQ_SPACE - 1;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function id_add(a: id_t): id_t;
begin
  return (a + 1) % ID_SPACE;
end;

-- A value a is a valid ack or NAK when it lies in [oldest - 1, next - 1].
function in_window(p: port_t; a: seq_t): boolean;
begin
  return seq_diff(a, seq_add(port[p].oldest, SEQ_SPACE - 1)) <= seq_diff(port[p].next, port[p].oldest);
end;

-- EPOCHS

-- Epochs are only copied, compared and stepped, so with RELATIVE the own
-- epoch is subtracted from every value that stands for it (the far end's
-- learned epoch, EPOCH of flits sent, ECHO of flits received). This merges up
-- to four states into one. Only the cold value 0 is absolute, so a cold start
-- then takes any value.
procedure set_epoch(p: port_t; e: epoch_t);
var
  shift: epoch_t;
begin
  port[p].epoch := e;
  if RELATIVE then
    shift := (EPOCH_SPACE - e) % EPOCH_SPACE;
    port[p].epoch := 0;
    if !isundefined(port[1 - p].far) then
      port[1 - p].far := (port[1 - p].far + shift) % EPOCH_SPACE;
    end;
    for i: 0..CAPACITY - 1 do
      if !isundefined(line[1 - p].flit[i].epoch) then
        line[1 - p].flit[i].epoch := (line[1 - p].flit[i].epoch + shift) % EPOCH_SPACE;
      end;
      if !isundefined(line[p].flit[i].echo) then
        line[p].flit[i].echo := (line[p].flit[i].echo + shift) % EPOCH_SPACE;
      end;
    end;
  end;
end;

-- STATE CLEARING

procedure clear_slots(p: port_t);
begin
  for i: 0..WINDOW - 1 do
    undefine port[p].slot[i];
  end;
end;

procedure clear_state(p: port_t);
begin
  port[p].next := 0;
  port[p].oldest := 0;
  port[p].expected := 0;
  port[p].replaying := false;
  undefine port[p].replay;
  port[p].nak_armed := true;
  port[p].nak_pending := false;
  port[p].nak_timer := false;
  clear_slots(p);
  -- unacknowledged flits are dropped and counted, so the far end may skip them
  port[1 - p].loss_allowed := true;
  port[p].loss_allowed := true;
end;

procedure flush_line(p: port_t);
begin
  line[p].count := 0;
  for i: 0..CAPACITY - 1 do
    undefine line[p].flit[i];
  end;
end;

procedure pop_flit(p: port_t);
begin
  for i: 0..CAPACITY - 1 do
    if i + 1 < CAPACITY then
      line[p].flit[i] := line[p].flit[i + 1];
    end;
  end;
  undefine line[p].flit[CAPACITY - 1];
  line[p].count := line[p].count - 1;
end;

-- SENDING

procedure push_flit(p: port_t; f: flit_t);
var
  q: port_t;
begin
  q := 1 - p;
  assert line[q].count < CAPACITY "push on a full line";
  line[q].flit[line[q].count] := f;
  line[q].count := line[q].count + 1;
end;

procedure fill_header(p: port_t; var f: flit_t);
begin
  f.good := true;
  f.init := port[p].link = INIT;
  f.init_ack := port[p].link = INIT_ACK;
  -- ack and NAK of INIT and INIT_ACK flits are never read
  if port[p].link = RUN then
    f.ack := seq_add(port[p].expected, SEQ_SPACE - 1);
    f.nak := port[p].nak_pending;
  else
    f.epoch := port[p].epoch;
  end;
  if port[p].link != INIT then
    f.echo := port[p].far;
  end;
  if port[p].nak_pending then
    port[p].nak_pending := false;
    port[p].nak_timer := true;
  end;
end;

-- RECEIVING

procedure schedule_nak(p: port_t);
begin
  if port[p].nak_armed then
    port[p].nak_armed := false;
    port[p].nak_pending := true;
  end;
end;

procedure take_ack(p: port_t; f: flit_t);
begin
  if in_window(p, f.ack) then
    port[p].oldest := seq_add(f.ack, 1);
    if f.nak then
      port[p].replay := port[p].oldest;
      port[p].replaying := port[p].oldest != port[p].next;
      if !port[p].replaying then
        undefine port[p].replay;
      end;
    end;
  end;
end;

procedure take_data(p: port_t; f: flit_t; room: boolean);
var
  d: 0..SEQ_SPACE - 1;
begin
  d := seq_diff(f.seq, port[p].expected);
  if d = 0 then
    if room then
      if f.id != port[p].want_id then
        -- a skip is allowed only over flits dropped at a link restart
        assert port[p].loss_allowed "flit lost or reordered";
        assert seq_diff(port[1 - p].sent_id, f.id) >= 1 & seq_diff(port[1 - p].sent_id, f.id) <= 2 * WINDOW
          "stale flit delivered";
        port[p].loss_allowed := false;
      end;
      port[p].want_id := id_add(f.id);
      port[p].expected := seq_add(port[p].expected, 1);
      port[p].nak_armed := true;
      port[p].nak_pending := false;
      port[p].nak_timer := false;
    else
      schedule_nak(p);
    end;
  elsif d < SEQ_SPACE / 2 then
    schedule_nak(p);
  end;
end;

procedure receive(p: port_t; room: boolean);
var
  f: flit_t;
begin
  f := line[p].flit[0];
  pop_flit(p);

  if !f.good then
    if port[p].link != INIT then
      schedule_nak(p);
    end;
    return;
  end;

  if f.data & (f.init | f.init_ack) then
    error "data flit flagged init";
  end;

  switch port[p].link
  case INIT:
    if f.init then
      port[p].far := f.epoch;
      port[p].link := INIT_ACK;
    elsif f.init_ack & f.echo = port[p].epoch then
      port[p].far := f.epoch;
      port[p].link := INIT_ACK;
    end;
  case INIT_ACK:
    if f.init | f.init_ack then
      -- a new epoch means the far end restarted again
      if f.epoch != port[p].far then
        clear_state(p);
        port[p].far := f.epoch;
      elsif f.init_ack & f.echo = port[p].epoch then
        port[p].link := RUN;
      end;
    elsif f.echo = port[p].epoch then
      port[p].link := RUN;
      take_ack(p, f);
      if f.data then
        take_data(p, f, room);
      end;
    end;
  case RUN:
    if f.init | (f.init_ack & f.epoch != port[p].far) then
      clear_state(p);
      port[p].far := f.epoch;
      port[p].link := INIT_ACK;
    elsif f.init_ack then
      -- answers of the far end's current epoch are ignored
    else
      take_ack(p, f);
      if f.data then
        take_data(p, f, room);
      end;
    end;
  else
    error "unexpected link state";
  end;
end;

-- RULES

-- Data flits flow from port 0 to port 1 only. Port 1 sends null flits, so
-- acks, NAKs and link start still go both ways.

ruleset p: port_t do

  rule "send new data flit"
    p = 0 & port[p].link = RUN & !port[p].replaying
    & seq_diff(port[p].next, port[p].oldest) < WINDOW
    & line[1 - p].count < CAPACITY
  ==>
  var
    f: flit_t;
    s: 0..WINDOW - 1;
  begin
    s := port[p].next % WINDOW;
    if !isundefined(port[p].slot[s].seq) then
      assert seq_diff(port[p].slot[s].seq, port[p].oldest) >= seq_diff(port[p].next, port[p].oldest)
        "slot overwritten while unacknowledged";
    end;
    port[p].slot[s].seq := port[p].next;
    port[p].slot[s].id := port[p].sent_id;
    undefine f;
    fill_header(p, f);
    f.data := true;
    f.seq := port[p].next;
    f.id := port[p].sent_id;
    push_flit(p, f);
    port[p].sent_id := id_add(port[p].sent_id);
    port[p].next := seq_add(port[p].next, 1);
  end;

  rule "send replayed flit"
    port[p].link = RUN & port[p].replaying & line[1 - p].count < CAPACITY
  ==>
  var
    f: flit_t;
    s: 0..WINDOW - 1;
  begin
    s := port[p].replay % WINDOW;
    assert port[p].slot[s].seq = port[p].replay "replay slot holds another flit";
    undefine f;
    fill_header(p, f);
    f.data := true;
    f.seq := port[p].replay;
    f.id := port[p].slot[s].id;
    push_flit(p, f);
    port[p].replay := seq_add(port[p].replay, 1);
    if port[p].replay = port[p].next then
      port[p].replaying := false;
      undefine port[p].replay;
    end;
  end;

  rule "send null flit"
    !(port[p].link = RUN & port[p].replaying) & line[1 - p].count < CAPACITY
  ==>
  var
    f: flit_t;
  begin
    undefine f;
    fill_header(p, f);
    f.data := false;
    push_flit(p, f);
  end;

  rule "receive flit"
    line[p].count > 0
  ==>
  begin
    receive(p, true);
  end;

  rule "receive flit without room"
    line[p].count > 0
  ==>
  begin
    receive(p, false);
  end;

  rule "replay timer expires"
    port[p].link = RUN & port[p].oldest != port[p].next
  ==>
  begin
    port[p].replaying := true;
    port[p].replay := port[p].oldest;
  end;

  rule "NAK timer expires"
    port[p].nak_timer
  ==>
  begin
    port[p].nak_timer := false;
    port[p].nak_armed := true;
  end;

  -- Covers a core reset and LINK_RESTART alike. The flush of the receive
  -- side at a core reset is covered by the lossy line.
  rule "reset or restart"
    !quiet & (!BOUNDED | port[p].starts < RESETS)
  ==>
  begin
    -- INIT is entered only here and at a cold start, so a port that has
    -- left INIT in the current epoch is exactly one that is not in INIT now.
    if !EPOCH_1_1 | port[p].link != INIT then
      set_epoch(p, (port[p].epoch + 1) % EPOCH_SPACE);
    end;
    clear_state(p);
    port[p].link := INIT;
    if BOUNDED then
      port[p].starts := port[p].starts + 1;
    end;
    undefine port[p].far;
  end;

  -- With COLD_DRAIN (the quiet time of release 1.1, longer than the line's
  -- round trip) the far end has taken or lost the port's last flit from
  -- before the cold start, and every flit that it sent until then is lost.
  ruleset cold_value: epoch_t do
    rule "cold start"
      !quiet & (COLD_PORT = 2 | p = COLD_PORT)
      & COLD_STARTS > 0 & (!BOUNDED | port[p].cold_starts < COLD_STARTS)
      & (RELATIVE | cold_value = 0)
      & (!COLD_DRAIN | line[1 - p].count = 0)
    ==>
    begin
      if COLD_DRAIN then
        flush_line(p);
      end;
      clear_state(p);
      port[p].link := INIT;
      set_epoch(p, cold_value);
      if BOUNDED then
        port[p].cold_starts := port[p].cold_starts + 1;
      end;
      undefine port[p].far;
    end;
  end;

  rule "lose flit"
    line[p].count > 0
  ==>
  begin
    pop_flit(p);
  end;

  ruleset i: 0..CAPACITY - 1 do
    rule "corrupt flit"
      i < line[p].count & line[p].flit[i].good
    ==>
    var
      f: flit_t;
    begin
      undefine f;
      f.good := false;
      line[p].flit[i] := f;
    end;
  end;

end;

-- Without a bound on resets, every deadlock could be left by one more reset.
-- Setting quiet ends the resets, so that the liveness check still applies.
rule "resets end"
  !BOUNDED & !quiet
==>
begin
  quiet := true;
end;

-- START

startstate
begin
  for p: port_t do
    undefine port[p];
    clear_state(p);
    port[p].link := INIT;
    port[p].sent_id := 0;
    port[p].want_id := 0;
    port[p].loss_allowed := false;
    -- power-on is a cold start
    port[p].epoch := 0;
    if BOUNDED then
      port[p].starts := 0;
      port[p].cold_starts := 0;
    end;
    flush_line(p);
  end;
  quiet := false;
end;

-- PROPERTIES

invariant "window never exceeds the replay slots"
  forall p: port_t do
    seq_diff(port[p].next, port[p].oldest) <= WINDOW
  end;

invariant "unacknowledged slots hold their own flits"
  forall p: port_t do
    forall i: 0..WINDOW - 1 do
      seq_diff(seq_add(port[p].oldest, i), port[p].oldest) < seq_diff(port[p].next, port[p].oldest)
      -> port[p].slot[seq_add(port[p].oldest, i) % WINDOW].seq = seq_add(port[p].oldest, i)
    end
  end;

invariant "replay point behind the next flit"
  forall p: port_t do
    port[p].replaying ->
      seq_diff(port[p].next, port[p].replay) >= 1 & seq_diff(port[p].next, port[p].replay) <= WINDOW
  end;

liveness "every flit sent is acknowledged"
  forall p: port_t do
    port[p].link = RUN & port[p].oldest = port[p].next
  end;
