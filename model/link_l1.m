-- Longitude-LL L1 entry and exit

const
  L1_RULE: 1;
  TIMER_STOPPED: false;
  SEQ_MOD: 8;
  WINDOW: 2;
  NAK_MOD: 4;
  CHANNEL: 2;
  PRODUCER: 0;

type
  end_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  window_t: 0..WINDOW-1;
  nak_t: 0..NAK_MOD-1;
  data_t: 0..2;
  kind_t: enum { IDLE, PAYLOAD };
  power_t: enum { RUN, DRAIN, L1 };

  flit_t: record
    bad: boolean;
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    nak: nak_t;
    data: data_t;
  end;

  port_t: record
    -- power state
    request: boolean;
    power: power_t;
    idle_sent: boolean;
    timed_out: boolean;
    -- transmitter
    next: seq_t;
    base: seq_t;
    replaying: boolean;
    replay_ptr: seq_t;
    store: array [window_t] of data_t;
    partner_nak: nak_t;
    sent_mark: data_t;
    -- receiver
    expected: seq_t;
    nak_count: nak_t;
    naked: boolean;
    owed: boolean;
    got_mark: data_t;
  end;

  channel_t: record
    count: 0..CHANNEL;
    flit: array [0..CHANNEL-1] of flit_t;
  end;

var
  port: array [end_t] of port_t;
  -- flits on their way from each end
  channel: array [end_t] of channel_t;

-- helpers

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

-- Rule 0 is that of releases 1.1.1 and 1.2.1. Under rule 1 an end whose
-- replay timer expired during the request stays settled with its flits held
-- for replay, because the partner may owe their Acks until its L1 exit.
-- With the timer stopped nothing else would end the wait, so rule 1 settles
-- the end at once.
function settled(p: port_t): boolean;
begin
  if L1_RULE = 0 then
    return p.base = p.next;
  elsif TIMER_STOPPED then
    return true;
  else
    return p.base = p.next | p.timed_out;
  endif;
end;

function idle_allowed(p: port_t): boolean;
begin
  switch p.power
    case RUN:
      return true;
    case DRAIN:
      return !settled(p) | p.owed & !p.idle_sent;
  else
    return false;
  endswitch;
end;

procedure push(e: end_t; f: flit_t);
begin
  assert port[e].power != L1 "flit sent in L1";
  assert channel[e].count < CHANNEL "channel overflow";
  port[e].owed := false;
  channel[e].flit[channel[e].count] := f;
  channel[e].count := channel[e].count + 1;
end;

procedure pop(e: end_t);
begin
  for i: 0..CHANNEL-1 do
    if i < CHANNEL - 1 then
      channel[e].flit[i] := channel[e].flit[i + 1];
    endif;
  endfor;
  undefine channel[e].flit[CHANNEL-1];
  channel[e].count := channel[e].count - 1;
end;

-- fill the running counts of a header
procedure stamp(e: end_t; var f: flit_t);
begin
  f.ack := port[e].expected;
  f.nak := port[e].nak_count;
end;

-- only the accepting end sees numbered flits, so only its Naks are counted
procedure nak_once(e: end_t);
begin
  if e != PRODUCER & !port[e].naked then
    port[e].nak_count := (port[e].nak_count + 1) % NAK_MOD;
    port[e].naked := true;
  endif;
end;

procedure start_replay(e: end_t);
begin
  alias p: port[e] do
    if p.base != p.next then
      p.replaying := true;
      p.replay_ptr := p.base;
    else
      p.replaying := false;
      undefine p.replay_ptr;
    endif;
  endalias;
end;

-- apply the partner's Ack and Nak from a good header
procedure take_counts(e: end_t; f: flit_t);
begin
  alias p: port[e] do
    -- ack
    assert distance(p.base, f.ack) <= distance(p.base, p.next) "Ack of a flit never sent";
    while p.base != f.ack do
      undefine p.store[p.base % WINDOW];
      p.base := (p.base + 1) % SEQ_MOD;
    endwhile;
    if p.replaying then
      if distance(p.base, p.replay_ptr) > distance(p.base, p.next) then
        p.replay_ptr := p.base;
      endif;
      if p.replay_ptr = p.next then
        p.replaying := false;
        undefine p.replay_ptr;
      endif;
    endif;

    -- nak, answered after L1 exit when it comes in L1
    if f.nak != p.partner_nak then
      p.partner_nak := f.nak;
      start_replay(e);
    endif;
  endalias;
end;

-- accept a payload flit or answer it
procedure take_payload(e: end_t; f: flit_t);
var gap: seq_t;
begin
  alias p: port[e] do
    p.owed := true;
    gap := distance(p.expected, f.seq);
    if gap = 0 then
      p.expected := (p.expected + 1) % SEQ_MOD;
      p.naked := false;

      -- check data and order
      if f.data = 1 then
        assert p.got_mark = 0 "marked flit duplicated or out of order";
        p.got_mark := 1;
      elsif f.data = 2 then
        assert p.got_mark != 2 "marked flit duplicated";
        assert p.got_mark = 1 "marked flit lost";
        p.got_mark := 2;
      endif;
    elsif gap < SEQ_MOD / 2 then
      assert gap < WINDOW "sequence number beyond the replay window";
      nak_once(e);
    endif;
  endalias;
end;

procedure receive(e: end_t; f: flit_t);
begin
  if f.bad then
    nak_once(e);
  else
    take_counts(e, f);
    if f.kind = PAYLOAD then
      take_payload(e, f);
    endif;
  endif;
end;

-- start state

startstate "run"
begin
  for e: end_t do
    undefine port[e];
    alias p: port[e] do
      p.request := false;
      p.power := RUN;
      p.idle_sent := false;
      p.timed_out := false;
      p.next := 0;
      p.base := 0;
      p.replaying := false;
      p.partner_nak := 0;
      p.sent_mark := 0;
      p.expected := 0;
      p.nak_count := 0;
      p.naked := false;
      p.owed := false;
      p.got_mark := 0;
    endalias;
    channel[e].count := 0;
    undefine channel[e].flit;
  endfor;
end;

-- rules of each end

ruleset e: end_t do

  rule "request L1"
    port[e].power = RUN
  ==>
  begin
    port[e].request := true;
    port[e].power := DRAIN;
    port[e].idle_sent := false;
    port[e].timed_out := false;
  end;

  -- An Ack still owed after the one idle flit waits for L1 exit.
  rule "enter L1"
    port[e].power = DRAIN & settled(port[e]) & !port[e].replaying
    & !(port[e].owed & !port[e].idle_sent)
  ==>
  begin
    port[e].power := L1;
  end;

  -- A request is held until every requesting end is in L1.
  rule "release L1"
    port[e].power = L1
    & forall other: end_t do port[other].request -> port[other].power = L1 end
  ==>
  begin
    port[e].request := false;
    port[e].power := RUN;
    port[e].idle_sent := false;
    port[e].timed_out := false;
  end;

  -- an idle flit only goes out on an empty channel, to bound the states
  rule "send idle"
    e != PRODUCER & !port[e].replaying & idle_allowed(port[e]) & channel[e].count = 0
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.bad := false;
    f.kind := IDLE;
    stamp(e, f);
    if port[e].power = DRAIN & settled(port[e]) then
      port[e].idle_sent := true;
    endif;
    push(e, f);
  end;

  rule "send replay"
    port[e].power != L1 & port[e].replaying & channel[e].count < CHANNEL
  ==>
  var f: flit_t;
  begin
    alias p: port[e] do
      undefine f;
      f.bad := false;
      f.kind := PAYLOAD;
      f.data := p.store[p.replay_ptr % WINDOW];
      f.seq := p.replay_ptr;
      stamp(e, f);
      push(e, f);
      p.replay_ptr := (p.replay_ptr + 1) % SEQ_MOD;
      if p.replay_ptr = p.next then
        p.replaying := false;
        undefine p.replay_ptr;
      endif;
    endalias;
  end;

  ruleset mark: data_t do
    rule "send payload"
      e = PRODUCER & port[e].power = RUN & !port[e].replaying
      & (mark = 0 | mark = port[e].sent_mark + 1)
      & distance(port[e].base, port[e].next) < WINDOW
      & channel[e].count < CHANNEL
    ==>
    var f: flit_t;
    begin
      alias p: port[e] do
        undefine f;
        f.bad := false;
        f.kind := PAYLOAD;
        f.seq := p.next;
        f.data := mark;
        stamp(e, f);
        p.store[p.next % WINDOW] := mark;
        if mark != 0 then
          p.sent_mark := mark;
        endif;
        push(e, f);
        p.next := (p.next + 1) % SEQ_MOD;
      endalias;
    end;
  end;

  -- the timer holds its count in L1
  rule "replay timer"
    !TIMER_STOPPED & port[e].power != L1 & port[e].base != port[e].next
  ==>
  begin
    start_replay(e);
    if L1_RULE = 1 & port[e].request then
      port[e].timed_out := true;
    endif;
  end;

end;

-- rules of the channels

ruleset e: end_t do

  rule "receive"
    channel[1 - e].count > 0
  ==>
  begin
    receive(e, channel[1 - e].flit[0]);
    pop(1 - e);
  end;

  rule "receive corrupted"
    channel[1 - e].count > 0
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.bad := true;
    receive(e, f);
    pop(1 - e);
  end;

  rule "lose"
    channel[1 - e].count > 0
  ==>
  begin
    pop(1 - e);
  end;

end;

-- properties

invariant "window within the replay store"
  forall e: end_t do
    distance(port[e].base, port[e].next) <= WINDOW
  end;

invariant "no flit acknowledged before it was accepted"
  forall e: end_t do
    distance(port[1 - e].base, port[e].expected) <= distance(port[1 - e].base, port[1 - e].next)
  end;

-- Requests are released only once every requesting end is in L1, so no
-- release can make this true on the way.
liveness "every requesting end in L1"
  forall e: end_t do
    port[e].request -> port[e].power = L1
  end;

-- With the timer stopped a flit is sent again only on a Nak, and a receiver
-- sends one Nak for each expected number. A lost replay of that flit is then
-- never recovered, so the property holds only with the timer running.
liveness "every flit acknowledged"
  TIMER_STOPPED
  | forall e: end_t do
      port[e].base = port[e].next
    end;
