-- Longitude-LL transmitter pipeline

const
  SLOTS: 2;
  SEQ_MOD: 4;
  VCS: 2;
  SHARED: 1;
  COUNT_MOD: 4;
  BEATS: 8;
  FIFO_BEATS: 16;
  IDLE_FREE: 16;
  HOLD_OFF: 7;
  FIRST_MIN: 2;
  FIRST_MAX: 6;
  PROTECT_STAGES: 2;

type
  seq_t: 0..SEQ_MOD-1;
  vc_t: 0..VCS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..COUNT_MOD-1;
  fifo_t: 0..FIFO_BEATS;
  pending_t: 0..4*BEATS;
  sched_t: enum { FREE, HOLD, SEND };
  partner_t: enum { NOTHING, ACK_ONE, NAK, CREDIT };

var
  -- egress arbiter
  hold_off: 0..HOLD_OFF;
  grant_valid: boolean;
  grant_vc: vc_t;

  -- crossbar grants not yet finished, oldest first, and the flit streaming
  xbar_count: 0..2;
  xbar_wait: array [0..1] of 0..FIRST_MAX;
  xbar_streaming: boolean;
  xbar_beat: beat_t;
  xbar_silent: boolean;

  -- transmitter input register
  in_valid: boolean;
  in_first: boolean;
  in_last: boolean;
  in_abort: boolean;

  -- granted flits outstanding, oldest first
  grant_count: 0..2;
  grant_queue: array [0..1] of vc_t;
  flit_active: boolean;
  flit_beat: beat_t;
  flit_fill: boolean;
  flit_seq: seq_t;

  -- scheduler for replayed and idle flits
  sched: sched_t;
  sched_replay: boolean;
  sched_beat: beat_t;
  replay_pending: boolean;
  replay_ptr: seq_t;
  replay_null: boolean;
  read_valid: boolean;

  -- sequence numbers and replay store flags
  next: seq_t;
  base: seq_t;
  slot_null: array [0..SLOTS-1] of boolean;

  -- partner credits
  sent: array [vc_t] of count_t;
  partner_freed: array [vc_t] of count_t;
  outstanding: array [vc_t] of count_t;
  vc_credit_ok: array [vc_t] of boolean;
  partner_held: array [vc_t] of 0..COUNT_MOD;
  partner_numbered: array [vc_t] of 0..COUNT_MOD;

  -- FIFO room
  grant_ok: boolean;
  pending: pending_t;
  tx_valid: boolean;
  protect: array [1..PROTECT_STAGES] of boolean;
  fifo: fifo_t;

-- helpers

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function count_distance(first: count_t; last: count_t): count_t;
begin
  return (last + COUNT_MOD - first) % COUNT_MOD;
end;

function in_flight(): 0..PROTECT_STAGES+1;
var beats: 0..PROTECT_STAGES+1;
begin
  beats := 0;
  if tx_valid then beats := beats + 1; endif;
  for s: 1..PROTECT_STAGES do
    if protect[s] then beats := beats + 1; endif;
  endfor;
  return beats;
end;

-- free beats as the transmitter counts them
function room(): -4*BEATS-PROTECT_STAGES-1..FIFO_BEATS;
begin
  return FIFO_BEATS - fifo - in_flight() - pending;
end;

function unnumbered(): 0..2;
begin
  if flit_active then
    return grant_count - 1;
  else
    return grant_count;
  endif;
end;

procedure pop_crossbar();
begin
  if xbar_count > 1 then
    xbar_wait[0] := xbar_wait[1];
  else
    undefine xbar_wait[0];
  endif;
  undefine xbar_wait[1];
  xbar_count := xbar_count - 1;
end;

procedure pop_grant();
begin
  if grant_count > 1 then
    grant_queue[0] := grant_queue[1];
  else
    undefine grant_queue[0];
  endif;
  undefine grant_queue[1];
  grant_count := grant_count - 1;
end;

startstate "reset"
begin
  hold_off := 0;
  grant_valid := false;
  undefine grant_vc;
  xbar_count := 0;
  undefine xbar_wait;
  xbar_streaming := false;
  undefine xbar_beat;
  xbar_silent := false;
  in_valid := false;
  in_first := false;
  in_last := false;
  in_abort := false;
  grant_count := 0;
  undefine grant_queue;
  flit_active := false;
  undefine flit_beat;
  flit_fill := false;
  undefine flit_seq;
  sched := FREE;
  sched_replay := false;
  undefine sched_beat;
  replay_pending := false;
  undefine replay_ptr;
  undefine replay_null;
  read_valid := false;
  next := 0;
  base := 0;
  undefine slot_null;
  for v: vc_t do
    sent[v] := 0;
    partner_freed[v] := 0;
    outstanding[v] := 0;
    vc_credit_ok[v] := true;
    partner_held[v] := 0;
    partner_numbered[v] := 0;
  endfor;
  grant_ok := true;
  pending := 0;
  tx_valid := false;
  for s: 1..PROTECT_STAGES do
    protect[s] := false;
  endfor;
  fifo := 0;
end;

-- One firing is one core clock cycle, with the environment's choices as
-- the parameters.
ruleset request: boolean; request_vc: vc_t; start: boolean; abort: boolean; drain: boolean;
  partner: partner_t; return_vc: vc_t do
  rule "cycle"
    -- the crossbar starts a flit only inside its window
    -- a request that cannot be granted is the same as none
    (request -> hold_off = 0 & grant_ok & vc_credit_ok[request_vc])
    & (start -> xbar_count > 0 & !xbar_streaming & xbar_wait[0] >= FIRST_MIN)
    & (xbar_count > 0 & !xbar_streaming & xbar_wait[0] = FIRST_MAX -> start)
    & (abort -> xbar_streaming & !xbar_silent | start)
    & (drain -> fifo > 0)
    & (partner = ACK_ONE -> base != (flit_active ? flit_seq : next))
    & (partner = CREDIT -> partner_numbered[return_vc] > 0)
    -- one instance for each distinct choice
    & (!request -> request_vc = 0)
    & (partner != CREDIT -> return_vc = 0)
  ==>
  var eg_valid: boolean;
  var eg_first: boolean;
  var eg_last: boolean;
  var eg_abort: boolean;
  var sram_write: boolean;
  var sram_read: boolean;
  var beat_out: boolean;
  var sources: 0..3;
  var granted_beat: boolean;
  var grant_next: boolean;
  var grant_vc_next: vc_t;
  var sched_next: sched_t;
  var shared_use: 0..VCS*COUNT_MOD;
  var new_base: seq_t;
  var vc: vc_t;
  var count_now: 0..2;
  var room_now: -4*BEATS-PROTECT_STAGES-1..FIFO_BEATS;
  var ptr_next: seq_t;
  var credit_next: array [vc_t] of boolean;
  var outstanding_next: array [vc_t] of count_t;
  begin
    -- values of this cycle's registers
    count_now := grant_count;
    room_now := room();
    shared_use := 0;
    for v: vc_t do
      if outstanding[v] > 1 then
        shared_use := shared_use + outstanding[v] - 1;
      endif;
    endfor;
    for v: vc_t do
      credit_next[v] := outstanding[v] = 0 | shared_use < SHARED;
      outstanding_next[v] := count_distance(partner_freed[v], sent[v]);
    endfor;

    -- crossbar drives eg_* for this cycle
    eg_valid := false;
    eg_first := false;
    eg_last := false;
    eg_abort := false;
    if xbar_streaming then
      if xbar_silent then
        -- the rest of an aborted flit's beat slots
      elsif abort then
        -- the rest of the flit's beat slots stay empty on eg_*
        eg_abort := true;
        xbar_silent := true;
      else
        eg_valid := true;
        eg_last := xbar_beat = BEATS - 1;
      endif;
      if xbar_streaming then
        if xbar_beat = BEATS - 1 then
          xbar_streaming := false;
          xbar_silent := false;
          undefine xbar_beat;
        else
          xbar_beat := xbar_beat + 1;
        endif;
      endif;
      if !xbar_streaming then
        -- flit done: the next grant moves to the head
        pop_crossbar();
      endif;
    elsif start then
      if abort then
        -- aborted before its first beat
        eg_abort := true;
        pop_crossbar();
      else
        eg_valid := true;
        eg_first := true;
        xbar_streaming := true;
        xbar_silent := false;
        xbar_beat := 1;
      endif;
    endif;
    for i: 0..1 do
      if i < xbar_count & !(i = 0 & xbar_streaming) then
        assert xbar_wait[i] < FIRST_MAX | start "crossbar cannot meet its first-beat window";
        if xbar_wait[i] < FIRST_MAX then
          xbar_wait[i] := xbar_wait[i] + 1;
        endif;
      endif;
    endfor;
    if grant_valid then
      assert xbar_count < 2 "more than two grants at the crossbar";
      -- the grant is visible in this cycle, so its first beat may come two later
      xbar_wait[xbar_count] := 1;
      xbar_count := xbar_count + 1;
    endif;

    -- output stage
    sram_write := false;
    sram_read := false;
    sources := 0;
    beat_out := false;
    granted_beat := false;

    if in_valid then
      sources := sources + 1;
      granted_beat := true;
      sram_write := true;
      if in_first then
        assert !flit_active "first beat inside a flit";
        assert distance(base, next) < SLOTS "replay slot overwritten while unacknowledged";
        flit_active := true;
        flit_seq := next;
        flit_beat := 0;
        slot_null[next % SLOTS] := false;
        partner_numbered[grant_queue[0]] := partner_numbered[grant_queue[0]] + 1;
        next := (next + 1) % SEQ_MOD;
      else
        assert flit_active "beat outside a flit";
        flit_beat := flit_beat + 1;
      endif;
    elsif in_abort then
      if flit_active then
        sources := sources + 1;
        granted_beat := true;
        flit_fill := true;
        slot_null[flit_seq % SLOTS] := true;
        flit_beat := flit_beat + 1;
      else
        -- cancel the grant and its reservations
        vc := grant_queue[0];
        sent[vc] := (sent[vc] + COUNT_MOD - 1) % COUNT_MOD;
        partner_held[vc] := partner_held[vc] - 1;
        pending := pending - BEATS;
        pop_grant();
      endif;
    elsif flit_fill then
      sources := sources + 1;
      granted_beat := true;
      flit_beat := flit_beat + 1;
    endif;

    if granted_beat & flit_beat = BEATS - 1 then
      flit_active := false;
      flit_fill := false;
      undefine flit_beat;
      undefine flit_seq;
      pop_grant();
    endif;

    if sched = SEND & !sched_replay then
      sources := sources + 1;
    endif;
    if read_valid then
      sources := sources + 1;
    endif;
    assert sources <= 1 "two beats for one output cycle: a granted flit would wait";
    beat_out := sources = 1;

    -- scheduler
    read_valid := false;
    sched_next := sched;
    switch sched
    case FREE:
      if count_now = 0 & !grant_valid then
        if replay_pending then
          sched_next := HOLD;
          sched_replay := true;
        elsif room_now >= IDLE_FREE then
          sched_next := HOLD;
          sched_replay := false;
        endif;
      endif;
    case HOLD:
      if grant_valid then
        sched_next := FREE;
      elsif sched_replay then
        replay_pending := false;
        if base = next then
          sched_next := FREE;
        else
          sched_next := SEND;
          replay_ptr := base;
          sched_beat := 0;
        endif;
      else
        sched_next := SEND;
        sched_beat := 0;
      endif;
    case SEND:
      -- skip flits acknowledged during the replay
      if sched_replay & sched_beat = 0 then
        if distance(base, replay_ptr) > distance(base, next) then
          replay_ptr := base;
        endif;
      endif;
      -- each flit starts only with room for all its beats
      if sched_replay & sched_beat = 0 & replay_ptr = next then
        sched_next := FREE;
        undefine replay_ptr;
        undefine sched_beat;
        undefine replay_null;
      elsif sched_beat = 0 & room_now < BEATS then
        -- wait for room
      else
        if sched_beat = 0 then
          pending := pending + BEATS;
          if sched_replay then
            replay_null := slot_null[replay_ptr % SLOTS];
          endif;
        endif;
        if sched_replay then
          if !replay_null then
            sram_read := true;
          endif;
          read_valid := true;
        endif;
        if sched_beat = BEATS - 1 then
          sched_beat := 0;
          if sched_replay then
            -- a Nak or timeout during the replay restarts it from base
            if replay_pending then
              ptr_next := base;
              replay_pending := false;
            else
              ptr_next := (replay_ptr + 1) % SEQ_MOD;
            endif;
            undefine replay_null;
            if ptr_next = next then
              sched_next := FREE;
              undefine replay_ptr;
            else
              replay_ptr := ptr_next;
            endif;
          else
            sched_next := FREE;
          endif;
          if sched_next = FREE then
            undefine sched_beat;
          endif;
        else
          sched_beat := sched_beat + 1;
        endif;
      endif;
    endswitch;
    if sched_next = FREE then
      sched_replay := false;
    endif;

    assert !(sram_write & sram_read) "replay store read and written in one cycle";

    -- protect pipeline and FIFO write
    if protect[PROTECT_STAGES] then
      assert fifo < FIFO_BEATS "transmit FIFO overflow";
      fifo := fifo + 1;
    endif;
    if drain then
      fifo := fifo - 1;
    endif;
    for s: 0..PROTECT_STAGES-2 do
      protect[PROTECT_STAGES - s] := protect[PROTECT_STAGES - s - 1];
    endfor;
    protect[1] := tx_valid;
    tx_valid := beat_out;
    if beat_out then
      pending := pending - 1;
    endif;

    -- partner Acks, Naks and credit returns
    switch partner
    case ACK_ONE:
      new_base := (base + 1) % SEQ_MOD;
      undefine slot_null[base % SLOTS];
      base := new_base;
    case NAK:
      replay_pending := true;
    case CREDIT:
      partner_held[return_vc] := partner_held[return_vc] - 1;
      partner_numbered[return_vc] := partner_numbered[return_vc] - 1;
      partner_freed[return_vc] := (partner_freed[return_vc] + 1) % COUNT_MOD;
    endswitch;

    -- arbiter grant from registered flags
    grant_next := false;
    if hold_off > 0 then
      hold_off := hold_off - 1;
    elsif request then
      grant_vc_next := request_vc;
      grant_next := true;
      hold_off := HOLD_OFF;
    endif;

    -- reserve credit, replay slot and FIFO room for this cycle's grant
    if grant_valid then
      assert grant_count < 2 "more than two grants outstanding";
      grant_queue[grant_count] := grant_vc;
      grant_count := grant_count + 1;
      sent[grant_vc] := (sent[grant_vc] + 1) % COUNT_MOD;
      partner_held[grant_vc] := partner_held[grant_vc] + 1;
      pending := pending + BEATS;
      shared_use := 0;
      for v: vc_t do
        if partner_held[v] > 1 then
          shared_use := shared_use + partner_held[v] - 1;
        endif;
      endfor;
      assert shared_use <= SHARED "partner credit overrun";
    endif;
    grant_valid := grant_next;
    if grant_next then
      grant_vc := grant_vc_next;
    else
      undefine grant_vc;
    endif;

    -- flags for the arbiter, one register stage after the counts
    for v: vc_t do
      vc_credit_ok[v] := credit_next[v];
      outstanding[v] := outstanding_next[v];
    endfor;
    grant_ok := sched_next = FREE & !replay_pending & grant_count < 2
      & distance(base, next) + unnumbered() < SLOTS & room() >= BEATS;

    sched := sched_next;

    -- input register
    in_valid := eg_valid;
    in_first := eg_first;
    in_last := eg_last;
    in_abort := eg_abort;
  end;
end;

invariant "room never negative"
  room() >= 0;
