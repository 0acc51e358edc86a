const
  QP_COUNT : 2;
  PSN_COUNT : 3;
  BLOCK_COUNT : 2;
  SLOT_COUNT : 5;
  TRACKER_ENTRIES : 2;
  PARK_PLACES : 1;
  WORST_BLOCKS : 2;
  WRITE_DEPTH : 2;
  FAULT_LIMIT : 1;
  PACKET_FAULTS : true;
  RESET_LIMIT : 0;
  DRAIN_ROUNDS : 12;
  DRAIN_CHECK : true;
  -- 0 checks the specified rules, other values a rejected rule
  VARIANT : 0;

type
  qp_t : scalarset(QP_COUNT);
  slot_t : scalarset(SLOT_COUNT);
  psn_t : 0..PSN_COUNT-1;
  expect_t : 0..PSN_COUNT;
  block_t : 0..BLOCK_COUNT-1;
  unit_t : 0..2*BLOCK_COUNT-1;
  bound_t : 0..2*BLOCK_COUNT;
  half_t : 0..1;
  epoch_t : 0..RESET_LIMIT;
  count_t : 0..SLOT_COUNT;
  write_index_t : 0..WRITE_DEPTH-1;
  write_count_t : 0..WRITE_DEPTH;

  opcode_t : enum { FIRST, MIDDLE, LAST };
  qp_state_t : enum { ACTIVE, FAILED };
  cause_t : enum { NO_CAUSE, ICRC, GUARD, PSN, OVERFLOW, DMA };
  slot_state_t : enum { FREE, FILLING, PARKED, VERIFIED, ISSUED };
  send_state_t : enum { UNSENT, SENT, RESEND };
  send_kind_t : enum { CLEAN, BAD_ICRC, BAD_GUARD, DUPLICATE };
  phase_t : enum { HEAD, BODY };
  response_t : enum { OKAY, SLVERR };
  record_kind_t : enum { BLOCK_RECORD, ERROR_RECORD, RESEND_RECORD };

  data_t : record
    qp : qp_t;
    block : block_t;
    epoch : epoch_t;
    good : boolean;
  end;

  slot_record_t : record
    state : slot_state_t;
    qp : qp_t;
    block : block_t;
    epoch : epoch_t;
    data : array [half_t] of data_t;
    touched : boolean;
    doomed : boolean;
  end;

  context_t : record
    expect : expect_t;
    bitmap : array [psn_t] of boolean;
    state : qp_state_t;
    cause : cause_t;
    parked : boolean;
    parked_slot : slot_t;
    resend_wait : boolean;
  end;

  packet_t : record
    valid : boolean;
    qp : qp_t;
    psn : psn_t;
    phase : phase_t;
    accept : boolean;
    distance : psn_t;
    corrupt : boolean;
    bad_guard : boolean;
    reserved : boolean;
  end;

  write_t : record
    slot : slot_t;
    qp : qp_t;
    block : block_t;
    sent : boolean;
    issued_qp : qp_t;
    issued_block : block_t;
    issued_epoch : epoch_t;
  end;

  record_t : record
    valid : boolean;
    kind : record_kind_t;
    qp : qp_t;
    block : block_t;
    epoch : epoch_t;
    cause : cause_t;
    psn : expect_t;
  end;

  ghost_t : record
    allowed : array [cause_t] of boolean;
    error_open : boolean;
    error_reported : boolean;
    written : array [block_t] of array [half_t] of boolean;
    recorded : array [block_t] of boolean;
  end;

  register_t : record
    busy : boolean;
    qp : qp_t;
    wait : array [slot_t] of boolean;
  end;

  model_t : record
    slots : array [slot_t] of slot_record_t;
    context : array [qp_t] of context_t;
    packet : packet_t;
    writes : array [write_index_t] of write_t;
    write_count : write_count_t;
    link : record_t;
    pending_error : array [qp_t] of boolean;
    pending_resend : array [qp_t] of boolean;
    sent : array [qp_t] of array [psn_t] of send_state_t;
    epoch : array [qp_t] of epoch_t;
    ghost : array [qp_t] of ghost_t;
    reg : register_t;
    faults : 0..FAULT_LIMIT;
    resets : 0..RESET_LIMIT;
    disorder : boolean;
  end;

var
  m : model_t;

-- stream layout of one queue pair: packet 0 ends inside block 0, packet 1 inside block 1
function packet_start(psn : expect_t) : bound_t;
begin
  switch psn
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  else return 2 * BLOCK_COUNT;
  endswitch;
end;

function opcode(psn : psn_t) : opcode_t;
begin
  if psn = 0 then return FIRST; endif;
  if psn = PSN_COUNT - 1 then return LAST; endif;
  return MIDDLE;
end;

function filling_count(var m : model_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if m.slots[s].state = FILLING then n := n + 1; endif;
  end;
  return n;
end;

function free_count(var m : model_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if m.slots[s].state = FREE then n := n + 1; endif;
  end;
  return n;
end;

function places_used(var m : model_t) : count_t;
var n : count_t;
begin
  n := 0;
  for q : qp_t do
    if m.context[q].parked then n := n + 1; endif;
  end;
  if m.packet.valid then
    if m.packet.reserved then n := n + 1; endif;
  endif;
  return n;
end;

function complete(var m : model_t; s : slot_t) : boolean;
begin
  return !isundefined(m.slots[s].data[0].good) & !isundefined(m.slots[s].data[1].good);
end;

function matches(var m : model_t; s : slot_t; q : qp_t; k : block_t) : boolean;
begin
  return m.slots[s].state = FILLING & m.slots[s].qp = q & m.slots[s].block = k;
end;

function outstanding(var m : model_t; q : qp_t) : boolean;
begin
  return exists s : slot_t do
    (m.slots[s].state = VERIFIED | m.slots[s].state = ISSUED) & m.slots[s].qp = q
  end;
end;

-- a resend record of the queue pair is on its way, from its loading to its delivery,
-- and no QP_PSN write has come since it was loaded
function resend_on_link(var m : model_t; q : qp_t) : boolean;
begin
  if m.link.valid then
    if m.link.kind = RESEND_RECORD then
      return m.link.qp = q & m.link.epoch = m.epoch[q];
    endif;
  endif;
  return false;
end;

function in_flight(var m : model_t; q : qp_t) : boolean;
begin
  if m.packet.valid then
    return m.packet.qp = q;
  endif;
  return false;
end;

procedure release(var m : model_t; s : slot_t);
begin
  m.slots[s].state := FREE;
  undefine m.slots[s].qp;
  undefine m.slots[s].block;
  undefine m.slots[s].epoch;
  undefine m.slots[s].data;
  undefine m.slots[s].touched;
  undefine m.slots[s].doomed;
  if m.reg.busy then
    m.reg.wait[s] := false;
  endif;
end;

procedure purge(var m : model_t; q : qp_t; doom : boolean);
begin
  for s : slot_t do
    if m.slots[s].state != FREE then
      if m.slots[s].qp = q then
        if m.slots[s].state = FILLING | m.slots[s].state = PARKED
           | (VARIANT = 6 & m.slots[s].state = ISSUED) then
          release(m, s);
        elsif doom then
          m.slots[s].doomed := true;
        endif;
      endif;
    endif;
  end;
  m.context[q].parked := false;
  undefine m.context[q].parked_slot;
  if m.packet.valid then
    if m.packet.qp = q then
      m.packet.reserved := false;
    endif;
  endif;
end;

procedure fail(var m : model_t; q : qp_t; cause : cause_t);
begin
  if m.context[q].state = FAILED then
    return;
  endif;
  if !(m.ghost[q].allowed[cause] | (cause = OVERFLOW & m.disorder)) then
    error "queue pair put in error without a fault that explains it";
  endif;
  m.context[q].state := FAILED;
  m.context[q].cause := cause;
  m.pending_error[q] := true;
  m.ghost[q].error_open := true;
  purge(m, q, true);
end;

-- transport engine sends a packet, ingress admits its first beat
function can_send(var m : model_t; q : qp_t; p : psn_t; kind : send_kind_t) : boolean;
begin
  if m.packet.valid then
    return false;
  endif;
  switch kind
  case CLEAN:
    if m.sent[q][p] = SENT then return false; endif;
    if m.epoch[q] > 0 & m.sent[q][p] = UNSENT then
      if exists r : psn_t do r < p & m.sent[q][r] = UNSENT end then return false; endif;
    endif;
  case DUPLICATE:
    if !PACKET_FAULTS | m.sent[q][p] != SENT | m.faults = FAULT_LIMIT then return false; endif;
  else
    if !PACKET_FAULTS | m.sent[q][p] != UNSENT | m.faults = FAULT_LIMIT then return false; endif;
  endswitch;
  return free_count(m) >= WORST_BLOCKS;
end;

procedure send(var m : model_t; q : qp_t; p : psn_t; kind : send_kind_t);
begin
  if exists r : psn_t do r < p & m.sent[q][r] = UNSENT end then
    m.disorder := true;
  endif;
  switch kind
  case BAD_ICRC:
    m.faults := m.faults + 1;
    m.ghost[q].allowed[ICRC] := true;
  case BAD_GUARD:
    m.faults := m.faults + 1;
    m.ghost[q].allowed[GUARD] := true;
  case DUPLICATE:
    m.faults := m.faults + 1;
    m.ghost[q].allowed[PSN] := true;
  else
  endswitch;
  m.sent[q][p] := SENT;
  m.packet.valid := true;
  m.packet.qp := q;
  m.packet.psn := p;
  m.packet.phase := HEAD;
  m.packet.accept := true;
  m.packet.distance := 0;
  m.packet.corrupt := kind = BAD_ICRC;
  m.packet.bad_guard := kind = BAD_GUARD;
  m.packet.reserved := false;
end;

-- first item: psn check, parking place, reload of the parked block
procedure head(var m : model_t);
var q : qp_t;
    d : psn_t;
    may_park : boolean;
    s : slot_t;
begin
  q := m.packet.qp;
  m.packet.phase := BODY;
  if m.context[q].state = FAILED then
    m.packet.accept := false;
  elsif resend_on_link(m, q) then
    m.packet.accept := false;
  elsif m.packet.psn < m.context[q].expect | m.context[q].bitmap[m.packet.psn] then
    m.packet.accept := false;
    if VARIANT = 4 then
      fail(m, q, PSN);
    endif;
  elsif m.context[q].resend_wait & m.packet.psn != m.context[q].expect then
    m.packet.accept := false;
    m.pending_resend[q] := true;
  else
    d := m.packet.psn - m.context[q].expect;
    m.packet.distance := d;
    may_park := d = 0 & opcode(m.packet.psn) != LAST & !m.context[q].parked;
    if VARIANT = 2 then
      may_park := false;
    endif;
    if may_park then
      if places_used(m) < PARK_PLACES then
        m.packet.reserved := true;
      else
        m.packet.accept := false;
        m.pending_resend[q] := true;
        if VARIANT != 4 then
          m.context[q].resend_wait := true;
        endif;
      endif;
    endif;
    if m.packet.accept & d = 0 then
      m.context[q].resend_wait := false;
      if m.context[q].parked then
        s := m.context[q].parked_slot;
        if m.slots[s].state != PARKED | m.slots[s].qp != q then
          error "reload of a slot that holds no parked block of the queue pair";
        endif;
        if filling_count(m) >= TRACKER_ENTRIES then
          m.packet.accept := false;
          fail(m, q, OVERFLOW);
        else
          m.slots[s].state := FILLING;
          m.context[q].parked := false;
          undefine m.context[q].parked_slot;
          if VARIANT != 2 then
            m.packet.reserved := true;
          endif;
        endif;
      endif;
    endif;
  endif;
end;

-- last item: commit or fail
procedure tail(var m : model_t);
var q : qp_t;
    d : psn_t;
    run : boolean;
    guard_ok : boolean;
    last_block : block_t;
begin
  q := m.packet.qp;
  d := m.packet.distance;
  last_block := (packet_start(m.packet.psn + 1) - 1) / 2;
  if m.packet.accept & m.context[q].state = ACTIVE then
    if m.packet.corrupt then
      fail(m, q, ICRC);
    else
      if d = 0 then
        m.context[q].expect := m.context[q].expect + 1;
        run := true;
        while run & m.context[q].expect < PSN_COUNT do
          if m.context[q].bitmap[m.context[q].expect] then
            m.context[q].bitmap[m.context[q].expect] := false;
            m.context[q].expect := m.context[q].expect + 1;
          else
            run := false;
          endif;
        end;
      else
        m.context[q].bitmap[m.packet.psn] := true;
      endif;

      guard_ok := true;
      for s : slot_t do
        if m.slots[s].state = FILLING then
          if m.slots[s].touched & complete(m, s) then
            if !(m.slots[s].data[0].good & m.slots[s].data[1].good) then
              guard_ok := false;
            endif;
          endif;
        endif;
      end;

      if !guard_ok then
        fail(m, q, GUARD);
      else
        for s : slot_t do
          if m.slots[s].state = FILLING then
            if m.slots[s].touched then
              if complete(m, s) then
                m.slots[s].state := VERIFIED;
              elsif d = 0 then
                if opcode(m.packet.psn) = LAST | m.slots[s].block != last_block then
                  error "in-order packet left an open block that is not its last";
                endif;
                if VARIANT = 2 then
                  if places_used(m) < PARK_PLACES then
                    m.slots[s].state := PARKED;
                    m.context[q].parked := true;
                    m.context[q].parked_slot := s;
                  else
                    fail(m, q, OVERFLOW);
                  endif;
                else
                  if !m.packet.reserved then
                    error "open block to park without a reserved place";
                  endif;
                  m.packet.reserved := false;
                  m.slots[s].state := PARKED;
                  m.context[q].parked := true;
                  m.context[q].parked_slot := s;
                endif;
              endif;
            endif;
          endif;
        end;
      endif;
    endif;
  elsif VARIANT = 5 & m.packet.accept then
    for s : slot_t do
      if m.slots[s].state = FILLING then
        if m.slots[s].touched & complete(m, s) then
          m.slots[s].state := VERIFIED;
        endif;
      endif;
    end;
  endif;
  for s : slot_t do
    if m.slots[s].state != FREE then
      m.slots[s].touched := false;
    endif;
  end;
  undefine m.packet;
  m.packet.valid := false;
end;

-- data items: match a tracker entry or allocate one with a free slot
procedure body(var m : model_t; first : slot_t; second : slot_t);
var q : qp_t;
    s : slot_t;
    found : boolean;
    h : half_t;
    fresh : 0..2;
begin
  fresh := 0;
  q := m.packet.qp;
  for u : unit_t do
    if u >= packet_start(m.packet.psn) & u < packet_start(m.packet.psn + 1)
       & m.packet.accept & (m.context[q].state = ACTIVE | VARIANT = 5) then
      found := false;
      for t : slot_t do
        if !found & matches(m, t, q, u / 2) then
          s := t;
          found := true;
        endif;
      end;
      if !found then
        if filling_count(m) >= TRACKER_ENTRIES then
          m.packet.accept := false;
          fail(m, q, OVERFLOW);
        else
          if fresh = 0 then
            s := first;
          else
            s := second;
          endif;
          fresh := fresh + 1;
          if m.slots[s].state != FREE then
            error "no free slot for an admitted packet";
          endif;
          found := true;
          m.slots[s].state := FILLING;
          m.slots[s].qp := q;
          m.slots[s].block := u / 2;
          m.slots[s].epoch := m.epoch[q];
          m.slots[s].touched := false;
          m.slots[s].doomed := false;
        endif;
      endif;
      if found then
        h := u % 2;
        if !isundefined(m.slots[s].data[h].good) then
          error "staging unit written twice";
        endif;
        m.slots[s].data[h].qp := q;
        m.slots[s].data[h].block := u / 2;
        m.slots[s].data[h].epoch := m.epoch[q];
        m.slots[s].data[h].good := !(m.packet.corrupt | m.packet.bad_guard);
        m.slots[s].touched := true;
      endif;
    endif;
  end;
  tail(m);
end;

procedure step_packet(var m : model_t);
var first : slot_t;
    second : slot_t;
    n : 0..2;
begin
  if m.packet.phase = HEAD then
    head(m);
  else
    n := 0;
    for s : slot_t do
      if m.slots[s].state = FREE & n < 2 then
        if n = 0 then first := s; else second := s; endif;
        n := n + 1;
      endif;
    end;
    body(m, first, second);
  endif;
end;

-- write scheduler: discard or issue a verified block
function can_schedule(var m : model_t; s : slot_t) : boolean;
begin
  if m.slots[s].state != VERIFIED then
    return false;
  endif;
  return m.write_count < WRITE_DEPTH | m.context[m.slots[s].qp].state = FAILED;
end;

procedure schedule(var m : model_t; s : slot_t);
var n : write_index_t;
begin
  if m.context[m.slots[s].qp].state = FAILED then
    release(m, s);
  else
    n := m.write_count;
    m.slots[s].state := ISSUED;
    m.writes[n].slot := s;
    m.writes[n].qp := m.slots[s].qp;
    m.writes[n].block := m.slots[s].block;
    m.writes[n].sent := false;
    m.writes[n].issued_qp := m.slots[s].qp;
    m.writes[n].issued_block := m.slots[s].block;
    m.writes[n].issued_epoch := m.slots[s].epoch;
    m.write_count := m.write_count + 1;
  endif;
end;

-- W beats of the oldest unsent burst
function next_burst(var m : model_t) : write_count_t;
begin
  for i : write_index_t do
    if i < m.write_count then
      if !m.writes[i].sent then
        return i;
      endif;
    endif;
  end;
  return m.write_count;
end;

procedure burst(var m : model_t);
var i : write_index_t;
    s : slot_t;
    q : qp_t;
    strobe : boolean;
begin
  i := next_burst(m);
  s := m.writes[i].slot;
  q := m.writes[i].issued_qp;
  if m.slots[s].state != ISSUED & VARIANT != 6 then
    error "W beat read from a slot that holds no issued block";
  endif;
  strobe := m.context[m.writes[i].qp].state = ACTIVE;
  for h : half_t do
    if isundefined(m.slots[s].data[h].good) then
      error "W beat read from an unwritten staging unit";
    endif;
    if m.slots[s].data[h].qp != q then
      error "W beat carries another queue pair's data";
    endif;
    if strobe then
      if m.slots[s].doomed then
        error "block of a failed queue pair written with strobes";
      endif;
      if !(m.slots[s].data[h].good
           & m.slots[s].data[h].block = m.writes[i].issued_block
           & m.slots[s].data[h].epoch = m.epoch[q]
           & m.writes[i].issued_epoch = m.epoch[q]) then
        error "written data differs from the data sent";
      endif;
      m.ghost[q].written[m.writes[i].issued_block][h] := true;
    endif;
  end;
  m.writes[i].sent := true;
  if VARIANT = 1 then
    release(m, s);
  endif;
end;

-- B response of the oldest burst
function can_respond(var m : model_t; response : response_t) : boolean;
begin
  if m.write_count = 0 then
    return false;
  endif;
  if !m.writes[0].sent then
    return false;
  endif;
  if response = SLVERR then
    return m.faults < FAULT_LIMIT;
  endif;
  return !(m.context[m.writes[0].qp].state = ACTIVE & m.link.valid);
end;

procedure respond(var m : model_t; response : response_t);
var s : slot_t;
    q : qp_t;
    k : block_t;
begin
  s := m.writes[0].slot;
  if VARIANT = 1 then
    -- owner read from the tracker word of the slot
    if m.slots[s].state = FREE then
      q := m.writes[0].issued_qp;
      k := m.writes[0].issued_block;
    else
      q := m.slots[s].qp;
      k := m.slots[s].block;
    endif;
  else
    q := m.writes[0].qp;
    k := m.writes[0].block;
    if m.slots[s].state != ISSUED then
      error "write response for a slot that is not issued";
    endif;
    release(m, s);
  endif;
  if q != m.writes[0].issued_qp | k != m.writes[0].issued_block then
    error "write response charged to another block";
  endif;
  for i : write_index_t do
    if i + 1 < m.write_count then
      m.writes[i] := m.writes[i + 1];
    endif;
  end;
  m.write_count := m.write_count - 1;
  undefine m.writes[m.write_count];
  if response = SLVERR then
    m.faults := m.faults + 1;
    m.ghost[q].allowed[DMA] := true;
    fail(m, q, DMA);
  elsif m.context[q].state = ACTIVE then
    if !(m.ghost[q].written[k][0] & m.ghost[q].written[k][1]) then
      error "block record for a block not fully written";
    endif;
    m.link.valid := true;
    m.link.kind := BLOCK_RECORD;
    m.link.qp := q;
    m.link.block := k;
    m.link.epoch := m.epoch[q];
  endif;
end;

-- completion link
procedure load_error(var m : model_t; q : qp_t);
begin
  m.pending_error[q] := false;
  m.link.valid := true;
  m.link.kind := ERROR_RECORD;
  m.link.qp := q;
  m.link.epoch := m.epoch[q];
  m.link.cause := m.context[q].cause;
  m.link.psn := m.context[q].expect;
end;

procedure load_resend(var m : model_t; q : qp_t);
begin
  m.pending_resend[q] := false;
  m.link.valid := true;
  m.link.kind := RESEND_RECORD;
  m.link.qp := q;
  m.link.epoch := m.epoch[q];
  m.link.psn := m.context[q].expect;
end;

procedure deliver(var m : model_t);
var q : qp_t;
begin
  q := m.link.qp;
  switch m.link.kind
  case BLOCK_RECORD:
    if m.link.epoch = m.epoch[q] then
      if m.ghost[q].recorded[m.link.block] then
        error "block recorded twice";
      endif;
      if m.ghost[q].error_reported then
        error "block record after the error record of its queue pair";
      endif;
      m.ghost[q].recorded[m.link.block] := true;
    endif;
  case ERROR_RECORD:
    if m.link.epoch = m.epoch[q] then
      if !m.ghost[q].error_open | m.link.cause = NO_CAUSE then
        error "error record without an error";
      endif;
      m.ghost[q].error_open := false;
      m.ghost[q].error_reported := true;
    endif;
  case RESEND_RECORD:
    -- go-back-N, or the rejected selective resend
    for p : psn_t do
      if m.sent[q][p] = SENT & (p = m.link.psn | (p > m.link.psn & VARIANT != 4)) then
        m.sent[q][p] := RESEND;
      endif;
    end;
  endswitch;
  undefine m.link;
  m.link.valid := false;
end;

-- QP_PSN register write: reset of a queue pair, after which its stream starts again.
-- The write waits until its queue pair has no packet in flight and no block queued
-- or issued, so its arrival has no effect until it executes. The rejected rule
-- waits only for the blocks outstanding when it arrived.
procedure reg_arrive(var m : model_t; q : qp_t);
begin
  m.reg.busy := true;
  m.reg.qp := q;
  for s : slot_t do
    m.reg.wait[s] := m.slots[s].state = VERIFIED | m.slots[s].state = ISSUED;
  end;
end;

function can_reg_execute(var m : model_t) : boolean;
begin
  if !m.reg.busy then
    return false;
  endif;
  if in_flight(m, m.reg.qp) then
    return false;
  endif;
  if exists s : slot_t do m.reg.wait[s] end then
    return false;
  endif;
  return VARIANT = 3 | !outstanding(m, m.reg.qp);
end;

procedure reg_execute(var m : model_t);
var q : qp_t;
begin
  q := m.reg.qp;
  purge(m, q, false);
  m.context[q].expect := 0;
  for p : psn_t do
    m.context[q].bitmap[p] := false;
    m.sent[q][p] := UNSENT;
  end;
  m.context[q].state := ACTIVE;
  m.context[q].cause := NO_CAUSE;
  m.context[q].resend_wait := false;
  m.pending_error[q] := false;
  if VARIANT != 4 then
    m.pending_resend[q] := false;
  endif;
  m.ghost[q].error_open := false;
  m.ghost[q].error_reported := false;
  m.resets := m.resets + 1;
  m.epoch[q] := m.epoch[q] + 1;
  for k : block_t do
    m.ghost[q].recorded[k] := false;
    for h : half_t do
      m.ghost[q].written[k][h] := false;
    end;
  end;
  undefine m.reg;
  m.reg.busy := false;
end;

-- end state of a run
function quiet(var m : model_t) : boolean;
begin
  return !m.packet.valid & m.write_count = 0 & !m.link.valid & !m.reg.busy
    & forall s : slot_t do m.slots[s].state = FREE end
    & forall q : qp_t do
        !m.pending_error[q] & !m.pending_resend[q] & !m.ghost[q].error_open
        & (m.context[q].state = FAILED
           | (m.context[q].expect = PSN_COUNT
              & forall k : block_t do m.ghost[q].recorded[k] end))
      end;
end;

-- one action that needs no new packet, false when none is possible
function settle_step(var m : model_t) : boolean;
begin
  if m.link.valid then
    deliver(m);
    return true;
  endif;
  for q : qp_t do
    if m.pending_error[q] then
      load_error(m, q);
      return true;
    endif;
    if m.pending_resend[q] then
      load_resend(m, q);
      return true;
    endif;
  end;
  if m.packet.valid then
    step_packet(m);
    return true;
  endif;
  if can_respond(m, OKAY) then
    respond(m, OKAY);
    return true;
  endif;
  if next_burst(m) < m.write_count then
    burst(m);
    return true;
  endif;
  for s : slot_t do
    if can_schedule(m, s) then
      schedule(m, s);
      return true;
    endif;
  end;
  if can_reg_execute(m) then
    reg_execute(m);
    return true;
  endif;
  return false;
end;

-- a fault-free schedule from the given state: each round settles and sends one
-- clean packet per queue pair, lowest psn first
function drains(start : model_t) : boolean;
var m : model_t;
    steps : 0..200;
    moved : boolean;
    done : boolean;
begin
  m := start;
  for round := 1 to DRAIN_ROUNDS do
    if quiet(m) then
      return true;
    endif;
    for q : qp_t do
      steps := 0;
      moved := true;
      while moved do
        moved := settle_step(m);
        if steps = 200 then
          error "settling does not end";
        endif;
        steps := steps + 1;
      end;
      if m.context[q].state = ACTIVE then
        done := false;
        for p : psn_t do
          if !done & can_send(m, q, p, CLEAN) then
            send(m, q, p, CLEAN);
            done := true;
          endif;
        end;
      endif;
    end;
  end;
  return quiet(m);
end;

startstate "reset"
begin
  undefine m;
  for s : slot_t do
    m.slots[s].state := FREE;
  end;
  for q : qp_t do
    m.context[q].expect := 0;
    for p : psn_t do
      m.context[q].bitmap[p] := false;
      m.sent[q][p] := UNSENT;
    end;
    m.context[q].state := ACTIVE;
    m.context[q].cause := NO_CAUSE;
    m.context[q].parked := false;
    m.context[q].resend_wait := false;
    m.pending_error[q] := false;
    m.pending_resend[q] := false;
    m.epoch[q] := 0;
    for c : cause_t do
      m.ghost[q].allowed[c] := false;
    end;
    m.ghost[q].error_open := false;
    m.ghost[q].error_reported := false;
    for k : block_t do
      m.ghost[q].recorded[k] := false;
      for h : half_t do
        m.ghost[q].written[k][h] := false;
      end;
    end;
  end;
  m.packet.valid := false;
  m.write_count := 0;
  m.link.valid := false;
  m.reg.busy := false;
  m.faults := 0;
  m.resets := 0;
  m.disorder := false;
end;

ruleset q : qp_t; p : psn_t; kind : send_kind_t do
  rule "send packet"
    can_send(m, q, p, kind)
  ==>
  begin
    send(m, q, p, kind);
  end;
end;

rule "packet head"
  m.packet.valid & m.packet.phase = HEAD
==>
begin
  head(m);
end;

-- free slots hold nothing, so taking the first two keeps the symmetry of slots
rule "packet body"
  m.packet.valid & m.packet.phase = BODY
==>
begin
  step_packet(m);
end;

ruleset s : slot_t do
  rule "schedule block"
    can_schedule(m, s)
  ==>
  begin
    schedule(m, s);
  end;
end;

rule "write burst"
  next_burst(m) < m.write_count
==>
begin
  burst(m);
end;

ruleset response : response_t do
  rule "write response"
    can_respond(m, response)
  ==>
  begin
    respond(m, response);
  end;
end;

ruleset q : qp_t do
  rule "load error record"
    !m.link.valid & m.pending_error[q]
  ==>
  begin
    load_error(m, q);
  end;

  rule "load resend record"
    !m.link.valid & m.pending_resend[q]
  ==>
  begin
    load_resend(m, q);
  end;

  rule "QP_PSN write arrives"
    !m.reg.busy & m.resets < RESET_LIMIT
    & (VARIANT = 3 | (!in_flight(m, q) & !outstanding(m, q)))
  ==>
  begin
    reg_arrive(m, q);
    if VARIANT != 3 then
      reg_execute(m);
    endif;
  end;
end;

rule "deliver record"
  m.link.valid
==>
begin
  deliver(m);
end;

rule "QP_PSN write executes"
  can_reg_execute(m)
==>
begin
  reg_execute(m);
end;

rule "quiet"
  quiet(m)
==>
begin
end;

invariant "tracker entries"
  filling_count(m) <= TRACKER_ENTRIES;

invariant "parking places"
  places_used(m) <= PARK_PLACES;

invariant "one live slot per block"
  forall s : slot_t do forall t : slot_t do
    (s != t & (m.slots[s].state = FILLING | m.slots[s].state = PARKED)
            & (m.slots[t].state = FILLING | m.slots[t].state = PARKED))
    -> !(m.slots[s].qp = m.slots[t].qp & m.slots[s].block = m.slots[t].block)
  end end;

invariant "parked slots and contexts agree"
  (forall s : slot_t do
     m.slots[s].state = PARKED
     -> exists q : qp_t do
          m.context[q].parked & m.context[q].parked_slot = s & m.slots[s].qp = q
        end
   end)
  & (forall q : qp_t do
       m.context[q].parked
       -> (m.slots[m.context[q].parked_slot].state = PARKED
           & m.slots[m.context[q].parked_slot].qp = q)
     end);

invariant "staging holds the owner's data"
  forall s : slot_t do forall h : half_t do
    (m.slots[s].state != FREE & !isundefined(m.slots[s].data[h].good))
    -> (m.slots[s].data[h].qp = m.slots[s].qp & m.slots[s].data[h].block = m.slots[s].block)
  end end;

invariant "issued writes own their slots"
  VARIANT = 1 | VARIANT = 6 |
  forall i : write_index_t do
    i < m.write_count
    -> (m.slots[m.writes[i].slot].state = ISSUED
        & m.slots[m.writes[i].slot].qp = m.writes[i].qp)
  end;

-- checked where no packet, record or write is under way: every other state
-- reaches such a state by finishing those, so the check covers it
invariant "every run can drain"
  !DRAIN_CHECK | m.packet.valid | m.link.valid | m.write_count > 0 | drains(m);
