-- Longitude-LL link messages

const
  SEQ_MOD: 8;
  WINDOW: 2;
  VCS: 1;
  SHARED: 1;
  SLOTS: 2;
  COUNT_MOD: 4;
  NAK_MOD: 4;
  CHANNEL: 2;
  PRODUCER: 0;

type
  end_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  window_t: 0..WINDOW-1;
  vc_t: scalarset(VCS);
  count_t: 0..COUNT_MOD-1;
  nak_t: 0..NAK_MOD-1;
  data_t: 0..2;
  held_t: 0..SLOTS+1;
  kind_t: enum { IDLE, PAYLOAD, INIT, NULLFLIT };
  link_t: enum { RESET, ACK, ACTIVE };

  flit_t: record
    bad: boolean;
    kind: kind_t;
    done: boolean;
    seq: seq_t;
    ack: seq_t;
    nak: nak_t;
    vc: vc_t;
    freed: array [vc_t] of count_t;
    data: data_t;
  end;

  slot_t: record
    vc: vc_t;
    nullflit: boolean;
    data: data_t;
  end;

  port_t: record
    state: link_t;
    -- transmitter
    next: seq_t;
    base: seq_t;
    replaying: boolean;
    replay_ptr: seq_t;
    store: array [window_t] of slot_t;
    sent: array [vc_t] of count_t;
    partner_freed: array [vc_t] of count_t;
    partner_nak: nak_t;
    -- receiver
    expected: seq_t;
    nak_count: nak_t;
    naked: boolean;
    held: array [vc_t] of held_t;
    fresh: boolean;
    stale: held_t;
    freed: array [vc_t] of count_t;
  end;

  channel_t: record
    count: 0..CHANNEL;
    flit: array [0..CHANNEL-1] of flit_t;
  end;

var
  port: array [end_t] of port_t;
  channel: array [end_t] of channel_t;
  -- marked flits sent and accepted, and whether the first may be lost
  -- Payload data is 0 except for one flit marked 1 and a later one marked 2,
  -- which is enough to show loss, duplication and reordering of any flit.
  sent_mark: 0..2;
  got_mark: 0..2;
  first_lossable: boolean;

-- helpers

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function count_distance(first: count_t; last: count_t): count_t;
begin
  return (last + COUNT_MOD - first) % COUNT_MOD;
end;

function held_total(p: port_t): 0..2*SLOTS+2;
var total: 0..2*SLOTS+2;
begin
  total := p.stale;
  for v: vc_t do
    total := total + p.held[v];
  endfor;
  return total;
end;

function credit_ok(p: port_t; v: vc_t): boolean;
var shared_use: 0..VCS*COUNT_MOD;
var outstanding: count_t;
begin
  shared_use := 0;
  for u: vc_t do
    outstanding := count_distance(p.partner_freed[u], p.sent[u]);
    if outstanding > 1 then
      shared_use := shared_use + outstanding - 1;
    endif;
  endfor;
  return count_distance(p.partner_freed[v], p.sent[v]) = 0 | shared_use < SHARED;
end;

-- a flit sent before a reset may be lost
procedure allow_loss();
begin
  if sent_mark >= 1 & got_mark = 0 then
    first_lossable := true;
  endif;
end;

procedure clear_link(e: end_t);
begin
  alias p: port[e] do
    p.next := 0;
    p.base := 0;
    p.replaying := false;
    undefine p.replay_ptr;
    undefine p.store;
    p.partner_nak := 0;
    p.expected := 0;
    p.nak_count := 0;
    p.naked := false;
    p.fresh := p.state = ACTIVE;
    for v: vc_t do
      p.sent[v] := 0;
      p.partner_freed[v] := 0;
      p.stale := p.stale + p.held[v];
      p.held[v] := 0;
      p.freed[v] := 0;
    endfor;
  endalias;
  if e = PRODUCER then
    allow_loss();
  endif;
end;

procedure go_active(e: end_t);
begin
  assert port[e].stale = 0 "link active while the ingress buffer holds flits of an earlier link state";
  port[e].state := ACTIVE;
end;

procedure push(e: end_t; f: flit_t);
begin
  port[e].fresh := false;
  assert channel[e].count < CHANNEL "channel overflow";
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
  for v: vc_t do
    f.freed[v] := port[e].freed[v];
  endfor;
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

-- apply the partner's Ack, Nak and freed counts from a good header
procedure take_counts(e: end_t; f: flit_t);
var old_base: seq_t;
begin
  alias p: port[e] do
    -- ack
    if distance(p.base, f.ack) <= distance(p.base, p.next) then
      old_base := p.base;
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
    else
      -- a stale Ack lies behind base, never ahead of next
      assert distance(f.ack, p.base) <= WINDOW + CHANNEL "Ack of a flit never sent";
    endif;

    -- nak
    if f.nak != p.partner_nak then
      p.partner_nak := f.nak;
      start_replay(e);
    endif;

    -- freed counts
    for v: vc_t do
      assert count_distance(f.freed[v], p.sent[v]) <= 1 + SHARED "partner freed more slots than it was sent";
      assert count_distance(p.partner_freed[v], f.freed[v]) <= 1 + SHARED "freed count went backwards";
      p.partner_freed[v] := f.freed[v];
    endfor;
  endalias;
end;

-- accept a numbered flit or answer it
procedure take_numbered(e: end_t; f: flit_t);
var gap: seq_t;
begin
  alias p: port[e] do
    gap := distance(p.expected, f.seq);
    if gap = 0 then
      p.expected := (p.expected + 1) % SEQ_MOD;
      p.naked := false;
      if f.kind = PAYLOAD then
        -- check data and order
        if f.data = 1 then
          assert got_mark = 0 "marked flit duplicated or out of order";
          got_mark := 1;
        elsif f.data = 2 then
          assert got_mark != 2 "marked flit duplicated";
          assert got_mark = 1 | first_lossable "marked flit lost";
          got_mark := 2;
        endif;
        p.held[f.vc] := p.held[f.vc] + 1;
        assert held_total(p) <= SLOTS "ingress buffer overflow";
        assert p.held[f.vc] <= 1 + SHARED "VC holds more slots than its credits";
      else
        -- a null flit frees its slot at once
        p.freed[f.vc] := (p.freed[f.vc] + 1) % COUNT_MOD;
      endif;
    elsif gap < SEQ_MOD / 2 then
      assert gap < WINDOW "sequence number beyond the replay window";
      nak_once(e);
    endif;
  endalias;
end;

procedure receive(e: end_t; f: flit_t);
begin
  alias p: port[e] do
    p.fresh := false;
    if f.bad then
      if p.state = ACTIVE then
        nak_once(e);
      endif;
    elsif f.kind = INIT then
      if !f.done then
        -- partner has cleared its link state
        clear_link(e);
        p.state := ACK;
      elsif p.state = RESET then
        go_active(e);
      elsif p.state = ACK & held_total(p) = 0 then
        go_active(e);
      endif;
    elsif p.state != RESET then
      if p.state = ACK then
        go_active(e);
      endif;
      take_counts(e, f);
      if f.kind != IDLE then
        take_numbered(e, f);
      endif;
    endif;
  endalias;
end;

-- start state

startstate "reset"
begin
  sent_mark := 0;
  got_mark := 0;
  first_lossable := false;
  for e: end_t do
    undefine port[e];
    port[e].state := RESET;
    port[e].stale := 0;
    for v: vc_t do
      port[e].held[v] := 0;
    endfor;
    clear_link(e);
    channel[e].count := 0;
    undefine channel[e].flit;
  endfor;
end;

-- rules of each end

ruleset e: end_t do

  rule "send init"
    port[e].state != ACTIVE & channel[e].count < CHANNEL
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.bad := false;
    f.kind := INIT;
    f.done := port[e].state = ACK & held_total(port[e]) = 0;
    push(e, f);
  end;

  -- an idle flit only goes out on an empty channel, to bound the states
  rule "send idle"
    port[e].state = ACTIVE & !port[e].replaying & channel[e].count = 0
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.bad := false;
    f.kind := IDLE;
    stamp(e, f);
    push(e, f);
  end;

  rule "send replay"
    port[e].state = ACTIVE & port[e].replaying & channel[e].count < CHANNEL
  ==>
  var f: flit_t;
  begin
    alias p: port[e]; s: port[e].store[port[e].replay_ptr % WINDOW] do
      undefine f;
      f.bad := false;
      if s.nullflit then
        f.kind := NULLFLIT;
      else
        f.kind := PAYLOAD;
        f.data := s.data;
      endif;
      f.seq := p.replay_ptr;
      f.vc := s.vc;
      stamp(e, f);
      push(e, f);
      p.replay_ptr := (p.replay_ptr + 1) % SEQ_MOD;
      if p.replay_ptr = p.next then
        p.replaying := false;
        undefine p.replay_ptr;
      endif;
    endalias;
  end;

  ruleset v: vc_t; aborted: boolean; mark: data_t do
    rule "send payload"
      e = PRODUCER & port[e].state = ACTIVE & !port[e].replaying
      & (mark = 0 | !aborted & mark = sent_mark + 1)
      & distance(port[e].base, port[e].next) < WINDOW
      & credit_ok(port[e], v) & channel[e].count < CHANNEL
    ==>
    var f: flit_t;
    begin
      alias p: port[e]; s: port[e].store[port[e].next % WINDOW] do
        undefine f;
        f.kind := PAYLOAD;
        f.seq := p.next;
        f.vc := v;
        stamp(e, f);
        s.vc := v;
        s.nullflit := aborted;
        -- an aborted flit leaves with a bad CRC and replays as a null flit
        f.bad := aborted;
        if !aborted then
          f.data := mark;
          s.data := mark;
          if mark != 0 then
            sent_mark := mark;
          endif;
        endif;
        push(e, f);
        p.sent[v] := (p.sent[v] + 1) % COUNT_MOD;
        p.next := (p.next + 1) % SEQ_MOD;
      endalias;
    end;
  end;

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

  rule "replay timer"
    port[e].state = ACTIVE & port[e].base != port[e].next
  ==>
  begin
    start_replay(e);
  end;

  ruleset v: vc_t do
    rule "crossbar takes a flit"
      port[e].held[v] > 0
    ==>
    begin
      port[e].held[v] := port[e].held[v] - 1;
      port[e].freed[v] := (port[e].freed[v] + 1) % COUNT_MOD;
    end;
  end;

  -- End 0 accepts no payload here, but in the design its buffer may still
  -- hold flits of the other direction when its link state is cleared.
  rule "old flits held at a clear"
    e = PRODUCER & port[e].fresh
  ==>
  begin
    port[e].stale := 1;
    port[e].fresh := false;
  end;

  rule "crossbar takes an old flit"
    port[e].stale > 0
  ==>
  begin
    port[e].stale := port[e].stale - 1;
  end;

  -- A reset loses every flit in flight, because the quiet time after it
  -- outlasts them.
  rule "reset"
    true
  ==>
  begin
    undefine port[e];
    port[e].state := RESET;
    port[e].stale := 0;
    for v: vc_t do
      port[e].held[v] := 0;
    endfor;
    clear_link(e);
    for c: end_t do
      channel[c].count := 0;
      undefine channel[c].flit;
    endfor;
    allow_loss();
  end;

end;

-- properties

invariant "credits within the offered set"
  forall e: end_t do
    forall v: vc_t do
      count_distance(port[e].partner_freed[v], port[e].sent[v]) <= 1 + SHARED
    end
  end;

invariant "window within the replay store"
  forall e: end_t do
    distance(port[e].base, port[e].next) <= WINDOW
  end;

liveness "both ends active with every flit acknowledged and every credit back"
  forall e: end_t do
    port[e].state = ACTIVE & port[e].base = port[e].next & !port[e].replaying
    & channel[e].count = 0 & port[e].stale = 0
    & forall v: vc_t do
        port[e].sent[v] = port[e].partner_freed[v] & port[e].held[v] = 0
      end
  end;
