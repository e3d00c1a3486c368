-- Transmit sequencer, replay buffer and framer source of one port, cycle by cycle.

const
  SEQ_SPACE: 8;       -- sequence numbers modulo 8 (1024 in the design)
  WINDOW: 2;          -- replay slots and SRAM words per row (256 in the design)
  REPLAY_TIMEOUT: 3;  -- core cycles without progress before a timer replay

type
  seq_t: 0..SEQ_SPACE - 1;
  address_t: 0..WINDOW - 1;
  kind_t: enum { NONE, NULL_FLIT, NEW_FLIT, REPLAY_FLIT };
  -- a row's one outstanding read: decided, executing in the macro, captured
  read_t: enum { IDLE, COMMAND, OUTPUT, FULL };

  row_t: record
    word: array [address_t] of seq_t;    -- tag of the flit stored in each word
    enable: boolean;                     -- command registers
    write: boolean;
    address: address_t;
    output: seq_t;                       -- macro output, valid one cycle
    output_valid: boolean;
    capture: seq_t;                      -- read data register
    state: read_t;
    pointer: seq_t;                      -- next flit to read
  end;

var
  next_seq: seq_t;
  oldest: seq_t;
  replay_active: boolean;
  issue_pointer: seq_t;
  write_seq: seq_t;
  timer: 0..REPLAY_TIMEOUT;
  row: array [0..1] of row_t;
  store_tag: seq_t;                      -- H stage: tag of the half just issued
  half_one: boolean;                     -- the source owes half 1 of kind current
  current: kind_t;
  current_seq: seq_t;
  -- far end
  far_expected: seq_t;
  far_nak_armed: boolean;
  far_nak_pending: boolean;
  control_full: boolean;                 -- one ack or NAK in flight back
  control_ack: seq_t;
  control_nak: boolean;

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_t; b: seq_t): 0..SEQ_SPACE - 1;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

-- FAR END RECEIVER

procedure far_receive(s: seq_t; good: boolean);
begin
  if good & s = far_expected then
    far_expected := seq_add(far_expected, 1);
    far_nak_armed := true;
    far_nak_pending := false;
  elsif !good | seq_diff(s, far_expected) < SEQ_SPACE / 2 then
    if far_nak_armed then
      far_nak_armed := false;
      far_nak_pending := true;
    end;
  end;
end;

-- ONE CORE CYCLE

procedure cycle(advance: boolean; offered: boolean; deliver: boolean; load: boolean;
                corrupt: boolean; nak_timeout: boolean);
var
  control_valid: boolean;
  ack: seq_t;
  nak: boolean;
  window_ok: boolean;
  rollback: boolean;
  rollback_to: seq_t;
  hold: boolean;
  timer_fire: boolean;
  issue_new0: boolean;
  issue_new1: boolean;
  issue_replay0: boolean;
  issue_replay1: boolean;
  issue_null: boolean;
  mid_replay: boolean;
  take: array [0..1] of boolean;
  command_write: array [0..1] of boolean;
  command_read: array [0..1] of boolean;
  command_address: array [0..1] of address_t;
  next_state: array [0..1] of read_t;
begin
  -- control from the far end, CRC-qualified
  control_valid := deliver & control_full;
  undefine ack;
  undefine nak;
  nak := false;
  if control_valid then
    ack := control_ack;
    nak := control_nak;
  end;

  timer_fire := timer = REPLAY_TIMEOUT;
  hold := (control_valid & nak) | timer_fire;

  -- window check on the ack value
  window_ok := false;
  if control_valid then
    window_ok := seq_diff(ack, seq_add(oldest, SEQ_SPACE - 1)) <= seq_diff(next_seq, oldest);
  end;

  -- framer source
  issue_new0 := false;
  issue_new1 := false;
  issue_replay0 := false;
  issue_replay1 := false;
  issue_null := false;
  mid_replay := half_one & current = REPLAY_FLIT;
  if advance then
    if half_one then
      switch current
      case NEW_FLIT:
        issue_new1 := true;
      case REPLAY_FLIT:
        -- every slot writes a half, so half 1 must be held when its slot comes
        assert row[1].state = FULL "half 1 of a replayed flit not held in its slot";
        issue_replay1 := true;
      case NULL_FLIT:
        issue_null := true;
      else
        error "half 1 of no flit";
      end;
    elsif hold then
      issue_null := true;
    elsif replay_active then
      if row[0].state = FULL & row[1].state = FULL then
        issue_replay0 := true;
      else
        issue_null := true;
      end;
    elsif offered & seq_diff(next_seq, oldest) < WINDOW then
      issue_new0 := true;
    else
      issue_null := true;
    end;
  end;

  -- data and ownership checks at issue
  if issue_replay0 then
    assert row[0].capture = issue_pointer "row 0 capture holds another flit";
  end;
  if issue_replay1 then
    assert row[1].capture = current_seq "row 1 capture holds another flit";
  end;

  -- rollback on a valid NAK or the timer
  rollback := false;
  if control_valid & window_ok & nak then
    rollback := true;
    rollback_to := seq_add(ack, 1);
  elsif timer_fire then
    rollback := true;
    rollback_to := oldest;
  end;

  -- row commands
  take[0] := issue_replay0;
  take[1] := issue_replay1;
  for r: 0..1 do
    command_write[r] := false;
    command_read[r] := false;
    undefine command_address[r];
    next_state[r] := row[r].state;
    if take[r] then
      next_state[r] := IDLE;
    end;
  end;

  if issue_new0 then
    command_write[0] := true;
    command_address[0] := next_seq % WINDOW;
  end;
  if issue_new1 then
    command_write[1] := true;
    command_address[1] := write_seq % WINDOW;
  end;

  if rollback then
    row[0].pointer := rollback_to;
    next_state[0] := IDLE;
    row[1].pointer := rollback_to;
    if !mid_replay | issue_replay1 then
      next_state[1] := IDLE;
    end;
  end;

  -- each row reads only while its capture is free and never in a write cycle;
  -- row 1 also waits for the half 1 that the flit in flight still owes it
  for r: 0..1 do
    if !command_write[r] & next_state[r] = IDLE & !(r = 1 & half_one & current = NEW_FLIT)
       & (rollback | replay_active) & row[r].pointer != next_seq then
      command_read[r] := true;
      command_address[r] := row[r].pointer % WINDOW;
      row[r].pointer := seq_add(row[r].pointer, 1);
      next_state[r] := COMMAND;
    end;
  end;

  -- far end sees each data flit once both halves are out
  if issue_new1 then
    far_receive(write_seq, !corrupt);
  end;
  if issue_replay1 then
    far_receive(current_seq, !corrupt);
  end;

  -- control channel back
  if control_valid then
    control_full := false;
    undefine control_ack;
    undefine control_nak;
  end;
  if load & !control_full then
    control_full := true;
    control_ack := seq_add(far_expected, SEQ_SPACE - 1);
    control_nak := far_nak_pending;
    far_nak_pending := false;
  end;
  if nak_timeout & !far_nak_armed & !far_nak_pending then
    far_nak_armed := true;
  end;

  -- SRAM macros and capture registers (state of the next cycle)
  for r: 0..1 do
    if row[r].output_valid then
      row[r].capture := row[r].output;
    end;
    row[r].output_valid := false;
    undefine row[r].output;
    if row[r].enable then
      if row[r].write then
        row[r].word[row[r].address] := store_tag;
      else
        row[r].output := row[r].word[row[r].address];
        row[r].output_valid := true;
      end;
    end;
    -- the live read moves along; a cancelled one still lands in the capture
    switch next_state[r]
    case COMMAND:
      if !command_read[r] then
        next_state[r] := OUTPUT;
      end;
    case OUTPUT:
      next_state[r] := FULL;
    else
    end;
    row[r].state := next_state[r];
    row[r].enable := command_read[r] | command_write[r];
    row[r].write := command_write[r];
    undefine row[r].address;
    if row[r].enable then
      row[r].address := command_address[r];
    end;
  end;

  -- H stage
  undefine store_tag;
  if issue_new0 then
    store_tag := next_seq;
  end;
  if issue_new1 then
    store_tag := write_seq;
  end;

  -- sequencer tables
  if control_valid & window_ok then
    oldest := seq_add(ack, 1);
  end;
  if issue_new0 then
    write_seq := next_seq;
    next_seq := seq_add(next_seq, 1);
  end;
  if issue_replay0 then
    current_seq := issue_pointer;
    issue_pointer := seq_add(issue_pointer, 1);
    if issue_pointer = next_seq then
      replay_active := false;
    end;
  end;
  if rollback then
    issue_pointer := rollback_to;
    replay_active := rollback_to != next_seq;
  end;
  if !replay_active then
    undefine issue_pointer;
  end;

  -- replay timer
  if oldest = next_seq | rollback | (control_valid & window_ok & ack != seq_add(oldest, SEQ_SPACE - 1)) then
    timer := 0;
  elsif timer < REPLAY_TIMEOUT then
    timer := timer + 1;
  end;

  -- source state
  if issue_new0 | issue_replay0 | (issue_null & !half_one) then
    half_one := true;
    if issue_new0 then
      current := NEW_FLIT;
    elsif issue_replay0 then
      current := REPLAY_FLIT;
    else
      current := NULL_FLIT;
    end;
  elsif issue_new1 | issue_replay1 | issue_null then
    half_one := false;
    current := NONE;
    undefine current_seq;
  end;
  if current != REPLAY_FLIT then
    undefine current_seq;
  end;
  if current != NEW_FLIT & !issue_new1 then
    undefine write_seq;
  end;
end;

ruleset advance: boolean; offered: boolean; deliver: boolean; load: boolean;
        corrupt: boolean; nak_timeout: boolean do
  rule "core cycle" true
  ==>
  begin
    cycle(advance, offered, deliver, load, corrupt, nak_timeout);
  end;
end;

startstate
begin
  undefine row;
  next_seq := 0;
  oldest := 0;
  replay_active := false;
  undefine issue_pointer;
  undefine write_seq;
  timer := 0;
  for r: 0..1 do
    row[r].enable := false;
    row[r].write := false;
    row[r].output_valid := false;
    row[r].state := IDLE;
    row[r].pointer := 0;
    for a: address_t do
      row[r].word[a] := a;
    end;
  end;
  undefine store_tag;
  half_one := false;
  current := NONE;
  undefine current_seq;
  far_expected := 0;
  far_nak_armed := true;
  far_nak_pending := false;
  control_full := false;
  undefine control_ack;
  undefine control_nak;
end;

invariant "window never exceeds the replay slots"
  seq_diff(next_seq, oldest) <= WINDOW;

invariant "far end never runs ahead of the sender"
  seq_diff(next_seq, far_expected) <= WINDOW & seq_diff(far_expected, oldest) <= WINDOW;

-- A word may be waiting for its write: half 0 in the command register, half 1
-- in the input buffer until it is issued.
function word_holds(r: 0..1; s: seq_t): boolean;
begin
  return row[r].word[s % WINDOW] = s
    | (row[r].enable & row[r].write & row[r].address = s % WINDOW & store_tag = s)
    | (r = 1 & current = NEW_FLIT & write_seq = s);
end;

invariant "unacknowledged words hold their own flits"
  forall i: 0..WINDOW - 1 do
    i < seq_diff(next_seq, oldest) -> word_holds(0, seq_add(oldest, i)) & word_holds(1, seq_add(oldest, i))
  end;

liveness "every flit is delivered and acknowledged"
  oldest = next_seq & far_expected = next_seq & !replay_active;
