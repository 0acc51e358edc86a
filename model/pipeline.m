const
  QP_COUNT : 3;
  SLOT_COUNT : 4;
  STAGES : 5;
  CONTEXT_QUEUE : 4;
  BANK_QUEUE : 3;
  FAULT_LIMIT : 1;
  REGISTER_LIMIT : 1;
  TRAFFIC : true;
  MGMT : false;
  MGMT_RESET_LIMIT : 1;
  MGMT_GAP : 3;
  DRAIN_CYCLES : 40;
  DRAIN_CHECK : true;
  -- 0 checks the specified rules, other values a rejected rule
  VARIANT : 0;

type
  qp_t : 0..QP_COUNT-1;
  slot_t : 0..SLOT_COUNT-1;
  stage_t : 1..STAGES;
  item_t : 0..2;
  position_t : 0..3;
  psn_t : 0..2;
  bank_t : 0..1;
  lane_t : 0..1;
  tag_t : 0..QP_COUNT;
  count_t : 0..SLOT_COUNT;
  context_index_t : 0..CONTEXT_QUEUE-1;
  context_count_t : 0..CONTEXT_QUEUE;
  bank_index_t : 0..BANK_QUEUE-1;
  bank_count_t : 0..BANK_QUEUE;
  reserve_t : 0..STAGES+1;
  gap_t : 0..MGMT_GAP;

  write_kind_t : enum { COMMIT, FAILURE, RING, RESET };
  slot_state_t : enum { FREE, FILLING, PARKED, VERIFIED, ISSUED };
  merge_state_t : enum { IDLE, READ, WRITE };
  writeout_state_t : enum { NO_WRITE, WAIT_RESPONSE };
  source_t : 0..QP_COUNT;
  fault_t : enum { NO_FAULT, BAD_ICRC, DMA_ERROR };
  register_kind_t : enum { QP_RING, QP_PSN };
  mgmt_state_t : enum { MGMT_IDLE, MGMT_REQUEST, MGMT_RELEASE, MGMT_RESET };
  core_reg_state_t : enum { CORE_IDLE, CORE_WAIT, CORE_ACK };

  context_t : record
    psn : psn_t;
    failed : boolean;
    parked : boolean;
    parked_slot : slot_t;
    page : 0..1;
  end;

  context_write_t : record
    qp : qp_t;
    kind : write_kind_t;
    value : context_t;
  end;

  item_record_t : record
    valid : boolean;
    qp : qp_t;
    item : item_t;
    bad : boolean;
    copy : context_t;
  end;

  entry_t : record
    valid : boolean;
    slot : slot_t;
  end;

  word_t : record
    state : slot_state_t;
    qp : qp_t;
    parts : array [item_t] of boolean;
  end;

  bank_write_t : record
    slot : slot_t;
    item : item_t;
    tag : tag_t;
    merge : boolean;
  end;

  staging_write_t : record
    valid : boolean;
    slot : slot_t;
    item : item_t;
    qp : qp_t;
    merge : boolean;
  end;

  bank_record_t : record
    data : array [slot_t] of array [lane_t] of tag_t;
    queue : array [bank_index_t] of bank_write_t;
    count : bank_count_t;
    merge : merge_state_t;
    merge_write : bank_write_t;
    merge_data : array [lane_t] of tag_t;
  end;

  packet_record_t : record
    active : boolean;
    qp : qp_t;
    accept : boolean;
    copy : context_t;
  end;

  writeout_t : record
    state : writeout_state_t;
    slot : slot_t;
    qp : qp_t;
    eligible : boolean;
    read : array [bank_t] of boolean;
  end;

  request_t : record
    valid : boolean;
    kind : register_kind_t;
    qp : qp_t;
  end;

  mgmt_t : record
    state : mgmt_state_t;
    request : boolean;
    held : request_t;
    held_id : 0..2;
    ack_sync : array [0..1] of boolean;
    issued : 0..2;
    gap : gap_t;
    resets : 0..MGMT_RESET_LIMIT;
    executed : array [1..2] of boolean;
  end;

  core_reg_t : record
    state : core_reg_state_t;
    request_sync : array [0..1] of boolean;
    ack : boolean;
  end;

  ghost_t : record
    page : 0..1;
    failed : boolean;
    psn : psn_t;
  end;

  model_t : record
    context : array [qp_t] of context_t;
    queue : array [context_index_t] of context_write_t;
    queue_count : context_count_t;
    context_reserved : reserve_t;
    stage : array [stage_t] of item_record_t;
    position : array [qp_t] of position_t;
    source_busy : boolean;
    source_qp : qp_t;
    source_bad : boolean;
    ready : boolean;
    packet : packet_record_t;
    entry : array [qp_t] of entry_t;
    staging : staging_write_t;
    word : array [slot_t] of word_t;
    failed : array [qp_t] of boolean;
    bank : array [bank_t] of bank_record_t;
    writeout : writeout_t;
    dma_error : boolean;
    dma_qp : qp_t;
    core_request : request_t;
    registers : 0..REGISTER_LIMIT;
    faults : 0..FAULT_LIMIT;
    mgmt : mgmt_t;
    core : core_reg_t;
    ghost : array [qp_t] of ghost_t;
  end;

var
  m : model_t;

-- stream of one queue pair: packet 0 carries beat 0 of the block and the low
-- lanes of beat 1, packet 1 the high lanes of beat 1, which it merges
function item_psn(i : item_t) : psn_t;
begin
  if i = 2 then return 1; endif;
  return 0;
end;

function item_first(i : item_t) : boolean;
begin
  return i != 1;
end;

function item_last(i : item_t) : boolean;
begin
  return i != 0;
end;

function item_bank(i : item_t) : bank_t;
begin
  if i = 0 then return 0; endif;
  return 1;
end;

function item_has_lane(i : item_t; l : lane_t) : boolean;
begin
  return i = 0 | (i = 1 & l = 0) | (i = 2 & l = 1);
end;

function items_in_bank(i : item_t; b : bank_t) : 0..2;
begin
  if i = 2 then
    if b = 1 then return 1; endif;
    return 0;
  endif;
  return 1;
end;

-- context word updates, each kind writes only its own fields
procedure apply(var word : context_t; w : context_write_t);
begin
  switch w.kind
  case COMMIT:
    if VARIANT = 2 then
      word := w.value;
    else
      word.psn := w.value.psn;
      word.parked := w.value.parked;
      if w.value.parked then
        word.parked_slot := w.value.parked_slot;
      else
        undefine word.parked_slot;
      endif;
    endif;
  case FAILURE:
    word.failed := true;
    word.parked := false;
    undefine word.parked_slot;
  case RING:
    word.page := w.value.page;
  case RESET:
    word.psn := 0;
    word.failed := false;
    word.parked := false;
    undefine word.parked_slot;
  endswitch;
end;

function newest(var m : model_t; q : qp_t) : context_t;
var word : context_t;
begin
  word := m.context[q];
  for i : context_index_t do
    if i < m.queue_count then
      if m.queue[i].qp = q then
        apply(word, m.queue[i]);
      endif;
    endif;
  end;
  return word;
end;

procedure push_context(var m : model_t; q : qp_t; kind : write_kind_t; value : context_t);
var w : context_write_t;
begin
  if m.queue_count = CONTEXT_QUEUE then
    error "context write path overrun";
  endif;
  w.qp := q;
  w.kind := kind;
  w.value := value;
  m.queue[m.queue_count] := w;
  m.queue_count := m.queue_count + 1;

  -- a packet between its context read and its first item sees every later write
  if VARIANT != 1 then
    for k : stage_t do
      if m.stage[k].valid then
        if m.stage[k].qp = q & item_first(m.stage[k].item)
           & !isundefined(m.stage[k].copy.psn) then
          apply(m.stage[k].copy, w);
        endif;
      endif;
    end;
  endif;
end;

function free_context_entries(var m : model_t) : 0..CONTEXT_QUEUE+STAGES+2;
begin
  if m.queue_count + m.context_reserved >= CONTEXT_QUEUE then
    return 0;
  endif;
  return CONTEXT_QUEUE - m.queue_count - m.context_reserved;
end;

function free_slots(var m : model_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if m.word[s].state = FREE then n := n + 1; endif;
  end;
  return n;
end;

procedure release(var m : model_t; s : slot_t);
begin
  m.word[s].state := FREE;
  undefine m.word[s].qp;
  undefine m.word[s].parts;
end;

-- error or register purge: filling and parked blocks are freed at once
procedure purge(var m : model_t; q : qp_t);
begin
  if m.entry[q].valid then
    release(m, m.entry[q].slot);
  endif;
  undefine m.entry[q];
  m.entry[q].valid := false;
  for s : slot_t do
    if m.word[s].state = PARKED then
      if m.word[s].qp = q then
        release(m, s);
      endif;
    endif;
  end;
end;

procedure fail(var m : model_t; q : qp_t);
var value : context_t;
begin
  if m.failed[q] then
    return;
  endif;
  m.failed[q] := true;
  m.ghost[q].failed := true;
  undefine value;
  push_context(m, q, FAILURE, value);
  purge(m, q);
end;

function outstanding(var m : model_t; q : qp_t) : boolean;
begin
  return exists s : slot_t do
    (m.word[s].state = VERIFIED | m.word[s].state = ISSUED) & m.word[s].qp = q
  end;
end;

function in_flight(var m : model_t; q : qp_t) : boolean;
begin
  if m.source_busy then
    if m.source_qp = q then return true; endif;
  endif;
  if m.packet.active then
    if m.packet.qp = q then return true; endif;
  endif;
  return exists k : stage_t do m.stage[k].valid & m.stage[k].qp = q end;
end;

-- items that have not yet reached their bank write queue, the update stage's write included
function bank_demand(var m : model_t; b : bank_t) : 0..STAGES+4;
var n : 0..STAGES+4;
begin
  n := 0;
  if m.staging.valid then
    if item_bank(m.staging.item) = b then n := n + 1; endif;
  endif;
  for k : stage_t do
    if m.stage[k].valid then
      if item_bank(m.stage[k].item) = b then n := n + 1; endif;
    endif;
  end;
  if m.source_busy then
    if item_bank(m.position[m.source_qp]) = b then n := n + 1; endif;
  endif;
  return n;
end;

function bank_busy(var m : model_t; b : bank_t) : 0..BANK_QUEUE+1;
begin
  if m.bank[b].merge = IDLE then
    return m.bank[b].count;
  endif;
  return m.bank[b].count + 1;
end;

function slot_demand(var m : model_t) : 0..STAGES+2;
var n : 0..STAGES+2;
begin
  n := 0;
  for k : stage_t do
    if m.stage[k].valid then
      if item_first(m.stage[k].item) then n := n + 1; endif;
    endif;
  end;
  if m.source_busy then n := n + 1; endif;
  return n;
end;

-- ing_tready for the next cycle
function admit(var m : model_t) : boolean;
begin
  -- the rejected rule counts room only in the queue itself
  if VARIANT = 3 then
    if m.bank[0].count = BANK_QUEUE | m.bank[1].count = BANK_QUEUE then
      return false;
    endif;
  elsif bank_busy(m, 0) + bank_demand(m, 0) + 1 > BANK_QUEUE
        | bank_busy(m, 1) + bank_demand(m, 1) + 1 > BANK_QUEUE then
    return false;
  endif;
  if free_context_entries(m) = 0 then
    return false;
  endif;
  return free_slots(m) >= slot_demand(m) + 1;
end;

procedure push_bank(var m : model_t; b : bank_t; s : slot_t; i : item_t; q : qp_t; merge : boolean);
var n : bank_index_t;
begin
  if m.bank[b].count = BANK_QUEUE then
    error "staging bank write queue overrun";
  endif;
  n := m.bank[b].count;
  m.bank[b].queue[n].slot := s;
  m.bank[b].queue[n].item := i;
  m.bank[b].queue[n].tag := q + 1;
  m.bank[b].queue[n].merge := merge;
  m.bank[b].count := m.bank[b].count + 1;
end;

-- control stage: the item leaving the integrity pipeline this cycle
procedure control(var m : model_t);
var it : item_record_t;
    q : qp_t;
    s : slot_t;
    found : boolean;
    complete : boolean;
    merge : boolean;
    value : context_t;
begin
  it := m.stage[STAGES];
  if !it.valid then
    return;
  endif;
  q := it.qp;

  -- first item: psn check and reload of the parked block
  if item_first(it.item) then
    m.packet.active := true;
    m.packet.qp := q;
    m.packet.accept := !m.failed[q];
    m.packet.copy := it.copy;
    if m.packet.accept then
      if it.copy.psn != item_psn(it.item) then
        error "first item checked against a stale expected psn";
      endif;
      if it.copy.parked then
        s := it.copy.parked_slot;
        if m.word[s].state != PARKED then
          error "reload of a slot that holds no parked block";
        endif;
        if m.word[s].qp != q then
          error "reload of another queue pair's parked block";
        endif;
        m.word[s].state := FILLING;
        m.entry[q].valid := true;
        m.entry[q].slot := s;
      endif;
    endif;
  endif;

  -- items of a queue pair that failed meanwhile are dropped
  if m.failed[q] then
    m.packet.accept := false;
  endif;

  -- data: tracker entry match or allocation, staging write
  if m.packet.accept then
    if !m.entry[q].valid then
      found := false;
      for t : slot_t do
        if !found & m.word[t].state = FREE then
          s := t;
          found := true;
        endif;
      end;
      if !found then
        error "no free slot for an admitted packet";
      endif;
      for t : slot_t do
        if m.word[t].state != FREE then
          if m.word[t].qp = q & (m.word[t].state = FILLING | m.word[t].state = PARKED) then
            error "second live slot for the block of a queue pair";
          endif;
        endif;
      end;
      m.word[s].state := FILLING;
      m.word[s].qp := q;
      for i : item_t do
        m.word[s].parts[i] := false;
      end;
      m.entry[q].valid := true;
      m.entry[q].slot := s;
    endif;
    s := m.entry[q].slot;

    -- a part of a beat that is already partly stored merges
    merge := false;
    for i : item_t do
      if i != it.item & item_bank(i) = item_bank(it.item) & m.word[s].parts[i] then
        merge := true;
      endif;
    end;
    if m.word[s].parts[it.item] then
      error "staging part written twice";
    endif;
    m.word[s].parts[it.item] := true;

    -- the staging write leaves in the update stage, a cycle later
    m.staging.valid := true;
    m.staging.slot := s;
    m.staging.item := it.item;
    m.staging.qp := q;
    m.staging.merge := merge;
  endif;

  -- last item: commit or fail
  if item_last(it.item) then
    if m.packet.accept then
      if it.bad then
        fail(m, q);
      else
        s := m.entry[q].slot;
        complete := forall i : item_t do m.word[s].parts[i] end;
        value := newest(m, q);
        if VARIANT = 2 then
          value := m.packet.copy;
        endif;
        value.psn := item_psn(it.item) + 1;
        m.ghost[q].psn := item_psn(it.item) + 1;
        if complete then
          m.word[s].state := VERIFIED;
          value.parked := false;
          undefine value.parked_slot;
        else
          m.word[s].state := PARKED;
          value.parked := true;
          value.parked_slot := s;
        endif;
        undefine m.entry[q];
        m.entry[q].valid := false;
        push_context(m, q, COMMIT, value);
      endif;
    endif;
    m.context_reserved := m.context_reserved - 1;
    undefine m.packet;
    m.packet.active := false;
  endif;
end;

-- one staging bank: merge write-back, then the queue head, then a W read
procedure bank_cycle(var m : model_t; b : bank_t);
var w : bank_write_t;
    used : boolean;
    s : slot_t;
    grant : boolean;
begin
  used := false;
  if m.bank[b].merge = WRITE then
    w := m.bank[b].merge_write;
    m.bank[b].data[w.slot] := m.bank[b].merge_data;
    m.bank[b].merge := IDLE;
    undefine m.bank[b].merge_write;
    undefine m.bank[b].merge_data;
    used := true;
  elsif m.bank[b].merge = READ then
    m.bank[b].merge := WRITE;
  endif;

  if !used & m.bank[b].count > 0 & m.bank[b].merge = IDLE then
    w := m.bank[b].queue[0];
    if w.merge then
      m.bank[b].merge := READ;
      m.bank[b].merge_write := w;
      for l : lane_t do
        if item_has_lane(w.item, l) then
          m.bank[b].merge_data[l] := w.tag;
        else
          m.bank[b].merge_data[l] := m.bank[b].data[w.slot][l];
        endif;
      end;
    else
      for l : lane_t do
        if item_has_lane(w.item, l) then
          m.bank[b].data[w.slot][l] := w.tag;
        else
          m.bank[b].data[w.slot][l] := 0;
        endif;
      end;
    endif;
    for i : bank_index_t do
      if i + 1 < m.bank[b].count then
        m.bank[b].queue[i] := m.bank[b].queue[i + 1];
      endif;
    end;
    m.bank[b].count := m.bank[b].count - 1;
    undefine m.bank[b].queue[m.bank[b].count];
    used := true;
  endif;

  -- W read of the issued block, only after its writes have left the bank
  if !used & m.writeout.state = WAIT_RESPONSE & m.writeout.eligible then
    if !m.writeout.read[b] then
      s := m.writeout.slot;
      grant := !exists i : bank_index_t do
                 i < m.bank[b].count & m.bank[b].queue[i].slot = s
               end;
      if VARIANT != 4 & m.bank[b].merge != IDLE then
        if m.bank[b].merge_write.slot = s then
          grant := false;
        endif;
      endif;
      if grant then
        m.writeout.read[b] := true;
        for l : lane_t do
          if m.bank[b].data[s][l] != 0 & m.bank[b].data[s][l] != m.writeout.qp + 1 then
            error "W beat carries another queue pair's data";
          endif;
          if !m.failed[m.writeout.qp] & m.bank[b].data[s][l] != m.writeout.qp + 1 then
            error "W beat written with strobes lacks data of its block";
          endif;
        end;
      endif;
    endif;
  endif;
end;

-- write scheduler and response
procedure writeout_cycle(var m : model_t; choice : slot_t; respond : boolean);
begin
  switch m.writeout.state
  case NO_WRITE:
    if m.word[choice].state = VERIFIED then
      if m.failed[m.word[choice].qp] then
        release(m, choice);
      else
        m.word[choice].state := ISSUED;
        m.writeout.state := WAIT_RESPONSE;
        m.writeout.slot := choice;
        m.writeout.qp := m.word[choice].qp;
        m.writeout.eligible := false;
        m.writeout.read[0] := false;
        m.writeout.read[1] := false;
      endif;
    endif;
  case WAIT_RESPONSE:
    m.writeout.eligible := true;
    if respond & m.writeout.read[0] & m.writeout.read[1] then
      if m.word[m.writeout.slot].state != ISSUED | m.word[m.writeout.slot].qp != m.writeout.qp then
        error "write response for a slot that holds another block";
      endif;
      release(m, m.writeout.slot);
      undefine m.writeout;
      m.writeout.state := NO_WRITE;
    endif;
  endswitch;
end;

-- register write on the core side
function register_allowed(var m : model_t; r : request_t) : boolean;
begin
  if free_context_entries(m) = 0 then
    return false;
  endif;
  if (VARIANT = 2 & r.kind = QP_RING) | (VARIANT = 6 & r.kind = QP_PSN) then
    -- rejected rule: only the packet at the ingress port is waited for
    if m.source_busy then
      if m.source_qp = r.qp then return false; endif;
    endif;
  elsif in_flight(m, r.qp) then
    return false;
  endif;
  if r.kind = QP_PSN then
    return !outstanding(m, r.qp);
  endif;
  return true;
end;

procedure register_execute(var m : model_t; r : request_t);
var value : context_t;
begin
  undefine value;
  if r.kind = QP_RING then
    value.page := 1 - m.ghost[r.qp].page;
    m.ghost[r.qp].page := value.page;
    push_context(m, r.qp, RING, value);
  else
    push_context(m, r.qp, RESET, value);
    purge(m, r.qp);
    m.failed[r.qp] := false;
    m.ghost[r.qp].failed := false;
    m.ghost[r.qp].psn := 0;
    if m.source_busy then
      if m.source_qp = r.qp then
        error "register write while the source sends a packet of its queue pair";
      endif;
    endif;
    m.position[r.qp] := 0;
  endif;
end;

-- core side of the mgmt register port
procedure core_register_cycle(var m : model_t; allow : boolean);
begin
  switch m.core.state
  case CORE_IDLE:
    if m.core.request_sync[1] then
      m.core.state := CORE_WAIT;
    endif;
  case CORE_WAIT:
    if !m.core.request_sync[1] then
      m.core.state := CORE_IDLE;
    elsif allow then
      -- the held address and data are read when the access is made
      if !m.mgmt.held.valid then
        error "register access made with a cleared address and data";
      endif;
      if m.mgmt.held_id = 0 then
        error "register access made without a request";
      endif;
      if m.mgmt.executed[m.mgmt.held_id] then
        error "register access made twice";
      endif;
      m.mgmt.executed[m.mgmt.held_id] := true;
      m.core.state := CORE_ACK;
      m.core.ack := true;
    endif;
  case CORE_ACK:
    if !m.core.request_sync[1] then
      m.core.state := CORE_IDLE;
      m.core.ack := false;
    endif;
  endswitch;
  m.core.request_sync[1] := m.core.request_sync[0];
  m.core.request_sync[0] := m.mgmt.request;
  if m.mgmt.gap < MGMT_GAP then
    m.mgmt.gap := m.mgmt.gap + 1;
  endif;
end;

-- one core_clk cycle
procedure cycle(var m : model_t; source : source_t; fault : fault_t; fault_qp : qp_t; choice : slot_t;
                respond : boolean; request : boolean; request_kind : register_kind_t;
                request_qp : qp_t; allow : boolean);
var q : qp_t;
    i : item_t;
begin
  -- write-out and staging banks
  for b : bank_t do
    bank_cycle(m, b);
  end;
  writeout_cycle(m, choice, respond);

  -- staging write of the update stage
  if m.staging.valid then
    push_bank(m, item_bank(m.staging.item), m.staging.slot, m.staging.item, m.staging.qp, m.staging.merge);
    undefine m.staging;
    m.staging.valid := false;
  endif;

  -- control stage
  control(m);

  -- DMA error, taken after a commit of the same cycle
  if fault = DMA_ERROR then
    m.faults := m.faults + 1;
    m.dma_error := true;
    m.dma_qp := fault_qp;
  endif;
  if m.dma_error & free_context_entries(m) >= 1 then
    fail(m, m.dma_qp);
    m.dma_error := false;
    undefine m.dma_qp;
  endif;

  -- register write requested in the core domain
  if TRAFFIC & request then
    m.registers := m.registers + 1;
    m.core_request.valid := true;
    m.core_request.kind := request_kind;
    m.core_request.qp := request_qp;
  endif;
  if m.core_request.valid then
    if register_allowed(m, m.core_request) then
      register_execute(m, m.core_request);
      undefine m.core_request;
      m.core_request.valid := false;
    endif;
  endif;
  if MGMT then
    core_register_cycle(m, allow);
  endif;

  -- context RAM port: first-beat read, else the oldest pending write
  if m.stage[1].valid & item_first(m.stage[1].item) then
    m.stage[1].copy := newest(m, m.stage[1].qp);
  elsif m.queue_count > 0 then
    apply(m.context[m.queue[0].qp], m.queue[0]);
    for j : context_index_t do
      if j + 1 < m.queue_count then
        m.queue[j] := m.queue[j + 1];
      endif;
    end;
    m.queue_count := m.queue_count - 1;
    undefine m.queue[m.queue_count];
  endif;

  -- integrity pipeline shift and ingress register
  for k := STAGES to 2 by -1 do
    m.stage[k] := m.stage[k - 1];
  end;
  undefine m.stage[1];
  m.stage[1].valid := false;
  if m.source_busy then
    q := m.source_qp;
    i := m.position[q];
    m.stage[1].valid := true;
    m.stage[1].qp := q;
    m.stage[1].item := i;
    m.stage[1].bad := m.source_bad;
    m.position[q] := i + 1;
    m.source_busy := false;
    undefine m.source_qp;
    undefine m.source_bad;
  elsif source != QP_COUNT & m.ready then
    q := source;
    i := m.position[q];
    m.stage[1].valid := true;
    m.stage[1].qp := q;
    m.stage[1].item := i;
    m.stage[1].bad := fault = BAD_ICRC & item_last(i);
    if fault = BAD_ICRC then
      m.faults := m.faults + 1;
    endif;
    m.position[q] := i + 1;
    m.context_reserved := m.context_reserved + 1;
    if !item_last(i) then
      m.source_busy := true;
      m.source_qp := q;
      m.source_bad := fault = BAD_ICRC;
    endif;
  endif;

  m.ready := admit(m);
end;

function can_start(var m : model_t; source : source_t) : boolean;
begin
  if source = QP_COUNT then
    return true;
  endif;
  if !TRAFFIC | m.source_busy | !m.ready then
    return false;
  endif;
  return m.position[source] < 3;
end;

function quiet(var m : model_t) : boolean;
begin
  return !m.source_busy & !m.packet.active & !m.staging.valid & m.queue_count = 0 & !m.dma_error
    & !m.core_request.valid & m.writeout.state = NO_WRITE
    & (forall k : stage_t do !m.stage[k].valid end)
    & (forall b : bank_t do m.bank[b].count = 0 & m.bank[b].merge = IDLE end)
    & (forall s : slot_t do m.word[s].state = FREE end)
    & (!TRAFFIC | forall q : qp_t do m.failed[q] | m.position[q] = 3 end)
    & (!MGMT | (m.core.state = CORE_IDLE & m.mgmt.state = MGMT_IDLE & !m.mgmt.request));
end;

-- mgmt side, at most one step every MGMT_GAP core cycles
procedure mgmt_clock(var m : model_t);
begin
  switch m.mgmt.state
  case MGMT_RESET:
    m.mgmt.state := MGMT_IDLE;
  case MGMT_IDLE:
    if m.mgmt.issued < 2 & !m.mgmt.ack_sync[1] then
      m.mgmt.issued := m.mgmt.issued + 1;
      m.mgmt.held.valid := true;
      m.mgmt.held.kind := QP_RING;
      m.mgmt.held.qp := m.mgmt.issued - 1;
      m.mgmt.held_id := m.mgmt.issued;
      m.mgmt.request := true;
      m.mgmt.state := MGMT_REQUEST;
    endif;
  case MGMT_REQUEST:
    if m.mgmt.ack_sync[1] then
      if !m.mgmt.executed[m.mgmt.held_id] then
        error "register access acknowledged but never made";
      endif;
      m.mgmt.request := false;
      m.mgmt.state := MGMT_RELEASE;
    endif;
  case MGMT_RELEASE:
    if !m.mgmt.ack_sync[1] then
      m.mgmt.state := MGMT_IDLE;
    endif;
  endswitch;
  m.mgmt.ack_sync[1] := m.mgmt.ack_sync[0];
  m.mgmt.ack_sync[0] := m.core.ack;
  m.mgmt.gap := 0;
end;

-- mgmt_rst_n held for one mgmt_clk cycle and released on the next
procedure mgmt_reset(var m : model_t);
begin
  m.mgmt.state := MGMT_RESET;
  m.mgmt.request := false;
  m.mgmt.resets := m.mgmt.resets + 1;
  m.mgmt.gap := 0;
  if VARIANT = 5 then
    undefine m.mgmt.held;
    m.mgmt.held.valid := false;
    m.mgmt.held_id := 0;
  endif;
end;

-- fault-free schedule: sends what is left in stream order, DMA always responds
function drains(start : model_t) : boolean;
var m : model_t;
    source : source_t;
    choice : slot_t;
begin
  m := start;
  for n := 1 to DRAIN_CYCLES do
    if quiet(m) then
      return true;
    endif;
    source := QP_COUNT;
    if !m.core_request.valid then
      for q : qp_t do
        if source = QP_COUNT & can_start(m, q) & !m.failed[q] then
          source := q;
        endif;
      end;
    endif;
    choice := 0;
    for s : slot_t do
      if m.word[s].state = VERIFIED then
        choice := s;
      endif;
    end;
    cycle(m, source, NO_FAULT, 0, choice, true, false, QP_RING, 0, true);
    if MGMT & m.mgmt.gap = MGMT_GAP then
      mgmt_clock(m);
    endif;
  end;
  return quiet(m);
end;

startstate "reset"
begin
  undefine m;
  for q : qp_t do
    m.context[q].psn := 0;
    m.context[q].failed := false;
    m.context[q].parked := false;
    m.context[q].page := 0;
    m.position[q] := 0;
    m.entry[q].valid := false;
    m.failed[q] := false;
    m.ghost[q].page := 0;
    m.ghost[q].failed := false;
    m.ghost[q].psn := 0;
  end;
  m.queue_count := 0;
  m.context_reserved := 0;
  for k : stage_t do
    m.stage[k].valid := false;
  end;
  m.source_busy := false;
  m.staging.valid := false;
  m.ready := true;
  m.packet.active := false;
  for s : slot_t do
    m.word[s].state := FREE;
  end;
  for b : bank_t do
    for s : slot_t do
      for l : lane_t do
        m.bank[b].data[s][l] := 0;
      end;
    end;
    m.bank[b].count := 0;
    m.bank[b].merge := IDLE;
  end;
  m.writeout.state := NO_WRITE;
  m.dma_error := false;
  m.core_request.valid := false;
  m.registers := 0;
  m.faults := 0;
  m.mgmt.state := MGMT_IDLE;
  m.mgmt.request := false;
  m.mgmt.held.valid := false;
  m.mgmt.held_id := 0;
  m.mgmt.ack_sync[0] := false;
  m.mgmt.ack_sync[1] := false;
  m.mgmt.issued := 0;
  m.mgmt.gap := MGMT_GAP;
  m.mgmt.resets := 0;
  m.mgmt.executed[1] := false;
  m.mgmt.executed[2] := false;
  m.core.state := CORE_IDLE;
  m.core.request_sync[0] := false;
  m.core.request_sync[1] := false;
  m.core.ack := false;
end;

ruleset source : source_t; fault : fault_t; fault_qp : qp_t; choice : slot_t; respond : boolean do
  rule "traffic cycle"
    TRAFFIC & can_start(m, source)
    & (fault != NO_FAULT -> m.faults < FAULT_LIMIT)
    & (fault = BAD_ICRC -> source != QP_COUNT)
    & (fault != DMA_ERROR -> fault_qp = 0)
    & (m.writeout.state = NO_WRITE
       -> (m.word[choice].state = VERIFIED
           | (choice = 0 & !exists s : slot_t do m.word[s].state = VERIFIED end)))
    & (m.writeout.state != NO_WRITE -> choice = 0)
    & (respond -> m.writeout.state = WAIT_RESPONSE)
  ==>
  begin
    cycle(m, source, fault, fault_qp, choice, respond, false, QP_RING, 0, true);
  end;
end;

ruleset kind : register_kind_t; q : qp_t do
  rule "traffic cycle with a register write"
    TRAFFIC & m.registers < REGISTER_LIMIT & !m.core_request.valid
  ==>
  begin
    cycle(m, QP_COUNT, NO_FAULT, 0, 0, false, true, kind, q, true);
  end;
end;

ruleset allow : boolean do
  rule "register port cycle"
    MGMT
  ==>
  begin
    cycle(m, QP_COUNT, NO_FAULT, 0, 0, false, false, QP_RING, 0, allow);
  end;
end;

rule "mgmt clock"
  MGMT & m.mgmt.gap = MGMT_GAP
==>
begin
  mgmt_clock(m);
end;

rule "mgmt reset"
  MGMT & m.mgmt.gap = MGMT_GAP & m.mgmt.resets < MGMT_RESET_LIMIT
==>
begin
  mgmt_reset(m);
end;

function context_consistent(var m : model_t; q : qp_t) : boolean;
var word : context_t;
begin
  word := newest(m, q);
  if word.page != m.ghost[q].page then
    error "context lost a register write";
  endif;
  if m.ghost[q].failed & !word.failed then
    error "context lost an error";
  endif;
  if !m.ghost[q].failed & word.psn != m.ghost[q].psn then
    error "expected psn differs from the last commit";
  endif;
  if word.parked then
    if !(m.word[word.parked_slot].state = PARKED
         | (m.entry[q].valid & m.entry[q].slot = word.parked_slot)) then
      error "context names a slot that holds no parked block";
    endif;
  endif;
  return true;
end;

invariant "context holds the newest fields"
  forall q : qp_t do context_consistent(m, q) end;

-- idle cycles empty the pipeline from any state, so checking the states with
-- an empty pipeline covers the others
invariant "every run can drain"
  !DRAIN_CHECK | m.source_busy | (exists k : stage_t do m.stage[k].valid end) | drains(m);
