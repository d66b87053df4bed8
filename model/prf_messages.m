-- Navigatrix-PRF message model: rename, the block, issue and the execution unit

-- Allocation and the datapath (reads, writebacks, credits) share no state,
-- so each run checks one of them and the other stays idle.
const
  CHECK_ALLOCATION: true;
  CHECK_DATAPATH: true;

-- Sizes
const
  NUM_THREADS: 2;
  NUM_BANKS: 2;
  ROWS_PER_BANK: 2;
  NUM_REGS: 4;
  NUM_SLOTS: 2;
  NUM_CKPTS: 2;
  CKPT_THREADS: 1;
  WINDOW: 2;
  AHEAD: 2;
  GROUP_QUEUE: 1;
  RESPONSE_QUEUE: 3;
  NUM_READS: 3;
  READS_PER_BANK: 2;
  WB_DEPTH: 1;
  CAP: 1;

-- Design choices, false in a variant that must fail
const
  STICKY_REFUSAL: true;
  CREATE_AT_SLOT: true;
  HOLD_ON_RELEASE: true;
  FINAL_HOLD: true;

type
  thread_t: 0..NUM_THREADS-1;
  thread_sel: 0..NUM_THREADS;
  bank_t: 0..NUM_BANKS-1;
  row_t: 0..ROWS_PER_BANK-1;
  tag_t: 0..NUM_REGS-1;
  slot_t: 0..NUM_SLOTS-1;
  slot_pos: 0..NUM_SLOTS;
  ckpt_t: 0..NUM_CKPTS-1;
  ckpt_count: 0..NUM_CKPTS;
  window_t: 0..WINDOW-1;
  window_count: 0..WINDOW;
  port_t: 0..NUM_READS-1;
  credit_t: 0..WB_DEPTH+1;
  vector: array [tag_t] of boolean;

  -- Rename's program per thread, oldest first
  kind_t: enum { K_REQUEST, K_CREATE };
  state_t: enum { S_NEW, S_SENT, S_DOOMED, S_DONE, S_RETIRING };
  entry_t: record
    kind: kind_t;
    state: state_t;
    retry: boolean;
    granted: boolean;
    tag: tag_t;
    id: ckpt_t;
  end;
  program_t: record
    head: window_t;
    count: window_count;
    entries: array [window_t] of entry_t;
  end;

  -- Rename to block, one port cycle
  slot_msg: record
    valid: boolean;
    thread: thread_t;
    retry: boolean;
    entry: window_t;
  end;
  group_t: record
    slots: array [slot_t] of slot_msg;
    create_valid: boolean;
    create_thread: thread_t;
    create_slot: slot_pos;
    create_id: ckpt_t;
    create_entry: window_t;
    release_valid: boolean;
    release_thread: thread_t;
    release_tag: tag_t;
    free_valid: boolean;
    free_thread: thread_t;
    flush_valid: boolean;
    flush_thread: thread_t;
    flush_id: ckpt_t;
    flush_entry: window_t;
  end;

  -- Block to rename, one port cycle or the end of a walk
  answer_t: enum { A_NONE, A_GRANT, A_REFUSED };
  response_t: record
    walk_done: boolean;
    walk_thread: thread_t;
    answers: array [slot_t] of answer_t;
    threads: array [slot_t] of thread_t;
    entries: array [slot_t] of window_t;
    tags: array [slot_t] of tag_t;
    create_valid: boolean;
    create_dropped: boolean;
    create_thread: thread_t;
    create_entry: window_t;
  end;

  -- Issue
  read_state: enum { R_IDLE, R_SENT, R_REPLAY };
  read_answer: enum { RA_NONE, RA_OPERAND, RA_REPLAY };
  read_port: record
    state: read_state;
    bank: bank_t;
  end;

var
  -- Rename
  program: array [thread_t] of program_t;
  flushing: array [thread_t] of boolean;
  next_id: array [thread_t] of ckpt_t;

  -- Channels
  groups: array [0..GROUP_QUEUE-1] of group_t;
  group_count: 0..GROUP_QUEUE;
  responses: array [0..RESPONSE_QUEUE-1] of response_t;
  response_count: 0..RESPONSE_QUEUE;

  -- Block
  alloc: array [thread_t] of vector;
  held: array [thread_t] of vector;
  pending: array [thread_t] of boolean;
  rotation: bank_t;
  rows: array [thread_t] of array [ckpt_t] of vector;
  oldest: array [thread_t] of ckpt_t;
  youngest: array [thread_t] of ckpt_t;
  live: array [thread_t] of ckpt_count;
  walking: array [thread_t] of boolean;
  walk_row: array [thread_t] of ckpt_t;
  walk_target: array [thread_t] of ckpt_t;
  pending_buffer: array [bank_t] of credit_t;

  -- Execution unit
  credits: array [bank_t] of credit_t;

  -- Issue
  ports: array [port_t] of read_port;
  read_response: array [port_t] of read_answer;
  read_response_valid: boolean;

  -- Reference: instruction holding each tag
  owner: array [tag_t] of thread_sel;


-- Helpers

function bank_of(tag: tag_t): bank_t;
begin
  return tag % NUM_BANKS;
end;

function tag_of(bank: bank_t; row: row_t): tag_t;
begin
  return row * NUM_BANKS + bank;
end;

function popcount(v: vector): 0..NUM_REGS;
var n: 0..NUM_REGS;
begin
  n := 0;
  for i: tag_t do
    if v[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function empty_vector(): vector;
var v: vector;
begin
  for i: tag_t do
    v[i] := false;
  end;
  return v;
end;

function position(t: thread_t; k: window_count): window_t;
begin
  return (program[t].head + k) % WINDOW;
end;

-- Distance of entry e from the head
function age(t: thread_t; e: window_t): window_t;
begin
  return (e + WINDOW - program[t].head) % WINDOW;
end;

function owned(t: thread_t): vector;
var v: vector;
begin
  for i: tag_t do
    v[i] := owner[i] = t + 1;
  end;
  return v;
end;

-- Tags held by granted requests older than entry e
function owned_before(t: thread_t; e: window_t): vector;
var v: vector;
begin
  v := empty_vector();
  for k: 0..WINDOW-1 do
    if k < age(t, e) then
      alias x: program[t].entries[position(t, k)] do
        if x.kind = K_REQUEST & x.granted then
          v[x.tag] := true;
        end;
      end;
    end;
  end;
  return v;
end;

function is_live(t: thread_t; c: ckpt_t): boolean;
begin
  return live[t] > 0 & (c + NUM_CKPTS - oldest[t]) % NUM_CKPTS < live[t];
end;

-- Groups sent whose answers rename has not read
function unanswered(): 0..GROUP_QUEUE+RESPONSE_QUEUE;
var n: 0..GROUP_QUEUE+RESPONSE_QUEUE;
begin
  n := group_count;
  for i: 0..RESPONSE_QUEUE-1 do
    if i < response_count & !responses[i].walk_done then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Rename builds a group from its program. Requests and a create of one
-- thread must be the thread's next unsent entries in program order, and new
-- entries are appended when rename runs past the end.

procedure place(t: thread_t; k: kind_t; var p: program_t; var next: ckpt_t;
                var ok: boolean; var e: window_t; var retry: boolean;
                var id: ckpt_t);
var i: window_count;
var creates: ckpt_count;
begin
  i := 0;
  while i < p.count & p.entries[(p.head + i) % WINDOW].state != S_NEW do
    i := i + 1;
  end;
  if i < p.count then
    e := (p.head + i) % WINDOW;
    if p.entries[e].kind != k then
      ok := false;
      return;
    end;
  else
    if p.count = WINDOW then
      ok := false;
      return;
    end;
    creates := 0;
    for j: 0..WINDOW-1 do
      if j < p.count & p.entries[(p.head + j) % WINDOW].kind = K_CREATE &
         p.entries[(p.head + j) % WINDOW].state != S_RETIRING then
        creates := creates + 1;
      end;
    end;
    if k = K_CREATE & creates = NUM_CKPTS then
      ok := false;
      return;
    end;
    e := (p.head + p.count) % WINDOW;
    p.count := p.count + 1;
    undefine p.entries[e];
    p.entries[e].kind := k;
    p.entries[e].retry := false;
    p.entries[e].granted := false;
    if k = K_CREATE then
      p.entries[e].id := next;
      next := (next + 1) % NUM_CKPTS;
    end;
  end;
  p.entries[e].state := S_SENT;
  retry := p.entries[e].retry;
  p.entries[e].retry := false;
  if k = K_CREATE then
    id := p.entries[e].id;
  end;
end;

procedure build(s0: thread_sel; s1: thread_sel; ct: thread_sel; cs: slot_pos;
                op: 0..3; ot: thread_t; oc: ckpt_t;
                var g: group_t; var p: array [thread_t] of program_t;
                var next: array [thread_t] of ckpt_t; var ok: boolean);
var sel: array [slot_t] of thread_sel;
var e: window_t;
var found: boolean;
begin
  ok := true;
  undefine g;
  sel[0] := s0;
  sel[1] := s1;
  for i: slot_t do
    g.slots[i].valid := false;
  end;
  g.create_valid := false;
  g.release_valid := false;
  g.free_valid := false;
  g.flush_valid := false;

  -- no work for a thread in a flush
  for i: slot_t do
    if sel[i] != 0 & flushing[sel[i] - 1] then
      ok := false;
    end;
  end;
  if ct != 0 & flushing[ct - 1] then
    ok := false;
  end;
  if op = 2 & flushing[ot] then
    ok := false;
  end;
  if op = 3 & flushing[ot] then
    ok := false;
  end;
  if !ok then
    return;
  end;

  -- slots and create in program order
  for i: 0..NUM_SLOTS do
    if ct != 0 & cs = i then
      g.create_valid := true;
      g.create_thread := ct - 1;
      g.create_slot := cs;
      place(ct - 1, K_CREATE, p[ct - 1], next[ct - 1], ok, g.create_entry,
            found, g.create_id);
      if !ok then
        return;
      end;
    end;
    if i < NUM_SLOTS then
      if sel[i] != 0 then
        g.slots[i].valid := true;
        g.slots[i].thread := sel[i] - 1;
        place(sel[i] - 1, K_REQUEST, p[sel[i] - 1], next[sel[i] - 1], ok,
              g.slots[i].entry, g.slots[i].retry, g.create_id);
        if !ok then
          return;
        end;
      end;
    end;
  end;
  if ct = 0 then
    undefine g.create_id;
  end;

  -- retire or free the oldest entry not yet retiring
  if op = 1 | op = 2 then
    e := p[ot].head;
    found := false;
    for k: 0..WINDOW-1 do
      if !found & k < p[ot].count & p[ot].entries[(p[ot].head + k) % WINDOW].state != S_RETIRING then
        found := true;
        e := (p[ot].head + k) % WINDOW;
      end;
    end;
    if !found then
      ok := false;
      return;
    end;
    alias x: p[ot].entries[e] do
      if x.state != S_DONE then
        ok := false;
        return;
      end;
      if op = 1 then
        if x.kind != K_REQUEST then
          ok := false;
          return;
        end;
        g.release_valid := true;
        g.release_thread := ot;
        g.release_tag := x.tag;
      else
        if x.kind != K_CREATE then
          ok := false;
          return;
        end;
        g.free_valid := true;
        g.free_thread := ot;
      end;
      x.state := S_RETIRING;
    end;
  elsif op = 3 then
    -- flush to an accepted checkpoint, never with other work of the thread
    for i: slot_t do
      if sel[i] = ot + 1 then
        ok := false;
      end;
    end;
    if ct = ot + 1 then
      ok := false;
    end;
    found := false;
    for k: 0..WINDOW-1 do
      if k < p[ot].count then
        alias x: p[ot].entries[(p[ot].head + k) % WINDOW] do
          if x.kind = K_CREATE & x.state = S_DONE & x.id = oc then
            found := true;
            g.flush_entry := (p[ot].head + k) % WINDOW;
          end;
        end;
      end;
    end;
    if !ok | !found then
      ok := false;
      return;
    end;
    g.flush_valid := true;
    g.flush_thread := ot;
    g.flush_id := oc;
  end;

  if !g.slots[0].valid & !g.slots[1].valid & !g.create_valid & op = 0 then
    ok := false;
  end;
end;

function can_send(s0: thread_sel; s1: thread_sel; ct: thread_sel; cs: slot_pos;
                  op: 0..3; ot: thread_t; oc: ckpt_t): boolean;
var g: group_t;
var p: array [thread_t] of program_t;
var next: array [thread_t] of ckpt_t;
var ok: boolean;
begin
  p := program;
  next := next_id;
  build(s0, s1, ct, cs, op, ot, oc, g, p, next, ok);
  return ok;
end;


-- Block, one port cycle

procedure push_response(r: response_t);
begin
  assert response_count < RESPONSE_QUEUE "response queue overflow";
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure pop_retiring(t: thread_t; k: kind_t);
begin
  assert program[t].count > 0 & program[t].entries[program[t].head].state = S_RETIRING &
         program[t].entries[program[t].head].kind = k "retire out of order";
  undefine program[t].entries[program[t].head];
  program[t].head := (program[t].head + 1) % WINDOW;
  program[t].count := program[t].count - 1;
end;

procedure block_cycle(g: group_t);
var start: array [thread_t] of vector;
var grants: array [thread_t] of vector;
var released: array [thread_t] of vector;
var taken: array [bank_t] of boolean;
var granted_count: array [thread_t] of 0..NUM_SLOTS;
var r: response_t;
var t: thread_t;
var b: bank_t;
var found: boolean;
var accepted: boolean;
var freed: boolean;
var flush_now: array [thread_t] of boolean;
var row: vector;
begin
  undefine r;
  r.walk_done := false;
  r.create_valid := false;
  start := alloc;
  for u: thread_t do
    grants[u] := empty_vector();
    released[u] := empty_vector();
    granted_count[u] := 0;
    flush_now[u] := g.flush_valid & g.flush_thread = u;
  end;
  for j: bank_t do
    taken[j] := false;
  end;
  accepted := false;

  -- release
  if g.release_valid then
    t := g.release_thread;
    assert alloc[t][g.release_tag] "release of a tag the thread does not hold";
    assert owner[g.release_tag] = t + 1 "release by a thread that is not the owner";
    released[t][g.release_tag] := true;
    owner[g.release_tag] := 0;
    pop_retiring(t, K_REQUEST);
  end;

  -- slots in order, the create at its slot
  for i: 0..NUM_SLOTS do
    if g.create_valid & g.create_slot = i then
      t := g.create_thread;
      r.create_valid := true;
      r.create_thread := t;
      r.create_entry := g.create_entry;
      assert !walking[t] "create for a thread in a flush walk";
      if (pending[t] & STICKY_REFUSAL) | flush_now[t] then
        r.create_dropped := true;
      else
        r.create_dropped := false;
        accepted := true;
        assert g.create_id = (youngest[t] + 1) % NUM_CKPTS "create id out of order";
        for j: tag_t do
          if CREATE_AT_SLOT then
            row[j] := (start[t][j] & !released[t][j]) | grants[t][j];
          else
            row[j] := start[t][j] & !released[t][j];
          end;
        end;
        rows[t][g.create_id] := row;
        program[t].entries[g.create_entry].granted := true;
        assert row = owned_before(t, g.create_entry) "checkpoint row differs from the older instructions' tags";
      end;
    end;
    if i < NUM_SLOTS then
      r.answers[i] := A_NONE;
      if g.slots[i].valid then
        t := g.slots[i].thread;
        r.threads[i] := t;
        r.entries[i] := g.slots[i].entry;
        assert !walking[t] & !flush_now[t] "request for a thread in a flush";
        if g.slots[i].retry then
          assert pending[t] | !STICKY_REFUSAL "retry without a pending refusal";
          pending[t] := false;
        end;
        if pending[t] & STICKY_REFUSAL then
          r.answers[i] := A_REFUSED;
        elsif popcount(start[t]) + granted_count[t] >= CAP then
          r.answers[i] := A_REFUSED;
          pending[t] := true;
        else
          found := false;
          for k: 0..NUM_BANKS-1 do
            b := (rotation + k) % NUM_BANKS;
            if !found & !taken[b] then
              for w: row_t do
                if !found & !start[0][tag_of(b, w)] & !start[1][tag_of(b, w)] &
                   !held[t][tag_of(b, w)] then
                  found := true;
                  taken[b] := true;
                  r.tags[i] := tag_of(b, w);
                end;
              end;
            end;
          end;
          if found then
            r.answers[i] := A_GRANT;
            grants[t][r.tags[i]] := true;
            granted_count[t] := granted_count[t] + 1;
            assert owner[r.tags[i]] = 0 "tag granted while an instruction holds it";
            owner[r.tags[i]] := t + 1;
            for k: 0..WINDOW-1 do
              if k < age(t, g.slots[i].entry) then
                alias x: program[t].entries[position(t, k)] do
                  assert x.kind != K_REQUEST | x.granted "request granted ahead of an older one";
                end;
              end;
            end;
            program[t].entries[g.slots[i].entry].granted := true;
            program[t].entries[g.slots[i].entry].tag := r.tags[i];
          else
            r.answers[i] := A_REFUSED;
            pending[t] := true;
          end;
        end;
      end;
    end;
  end;

  -- vectors at the end of the cycle
  for u: thread_t do
    for j: tag_t do
      alloc[u][j] := (alloc[u][j] & !released[u][j]) | grants[u][j];
    end;
  end;

  -- checkpoint count and held-back tags
  for u: thread_t do
    freed := g.free_valid & g.free_thread = u;
    if freed then
      assert live[u] > 0 "free without a live checkpoint";
      rows[u][oldest[u]] := empty_vector();
      oldest[u] := (oldest[u] + 1) % NUM_CKPTS;
      pop_retiring(u, K_CREATE);
    end;
    if HOLD_ON_RELEASE & live[u] > 0 then
      for j: tag_t do
        held[u][j] := held[u][j] | released[u][j];
      end;
    end;
    if accepted & g.create_thread = u then
      youngest[u] := g.create_id;
      live[u] := live[u] + 1 - (freed ? 1 : 0);
      held[u] := empty_vector();
    elsif freed then
      live[u] := live[u] - 1;
    end;
    assert live[u] <= NUM_CKPTS "too many live checkpoints";
    if live[u] = 0 then
      held[u] := empty_vector();
    end;
  end;

  -- flush starts the walk at c+1, or at c when c is the youngest
  if g.flush_valid then
    t := g.flush_thread;
    assert is_live(t, g.flush_id) "flush to a checkpoint that is not live";
    pending[t] := false;
    walking[t] := true;
    walk_target[t] := g.flush_id;
    if g.flush_id = youngest[t] then
      walk_row[t] := g.flush_id;
    else
      walk_row[t] := (g.flush_id + 1) % NUM_CKPTS;
    end;

    -- reference: discard the wrong path
    while (program[t].count > 0 &
           position(t, program[t].count - 1) != g.flush_entry) do
      alias x: program[t].entries[position(t, program[t].count - 1)] do
        if x.kind = K_REQUEST & x.granted then
          owner[x.tag] := 0;
        end;
        undefine x;
      end;
      program[t].count := program[t].count - 1;
    end;
  end;

  rotation := (rotation + 1) % NUM_BANKS;
  push_response(r);
end;


-- Rules

-- Rename sends a port cycle: two slots, a create of ct after slot cs, and a
-- retire of rt (0 none); or a free of thread ot; or a flush of ot to oc
procedure send(s0: thread_sel; s1: thread_sel; ct: thread_sel; cs: slot_pos;
               op: 0..3; ot: thread_t; oc: ckpt_t);
var g: group_t;
var ok: boolean;
begin
  build(s0, s1, ct, cs, op, ot, oc, g, program, next_id, ok);
  if op = 3 then
    flushing[ot] := true;
  end;
  groups[group_count] := g;
  group_count := group_count + 1;
end;

ruleset s0: thread_sel; s1: thread_sel; ct: thread_sel; cs: slot_pos; rt: thread_sel do
  rule "rename sends"
    CHECK_ALLOCATION & group_count < GROUP_QUEUE & unanswered() < AHEAD & (ct != 0 | cs = 0) &
    ct <= CKPT_THREADS &
    can_send(s0, s1, ct, cs, rt = 0 ? 0 : 1, rt = 0 ? 0 : rt - 1, 0)
  ==>
  begin
    send(s0, s1, ct, cs, rt = 0 ? 0 : 1, rt = 0 ? 0 : rt - 1, 0);
  end;
end;

ruleset ot: thread_t do
  rule "rename frees a checkpoint"
    CHECK_ALLOCATION & group_count < GROUP_QUEUE & unanswered() < AHEAD &
    ot < CKPT_THREADS &
    can_send(0, 0, 0, 0, 2, ot, 0)
  ==>
  begin
    send(0, 0, 0, 0, 2, ot, 0);
  end;
end;

ruleset ot: thread_t; oc: ckpt_t do
  rule "rename flushes"
    CHECK_ALLOCATION & group_count < GROUP_QUEUE & unanswered() < AHEAD &
    ot < CKPT_THREADS &
    can_send(0, 0, 0, 0, 3, ot, oc)
  ==>
  begin
    send(0, 0, 0, 0, 3, ot, oc);
  end;
end;

rule "block takes a port cycle"
  group_count > 0 & response_count < RESPONSE_QUEUE
==>
var i: 0..GROUP_QUEUE;
begin
  block_cycle(groups[0]);
  i := 0;
  while i + 1 < GROUP_QUEUE do
    groups[i] := groups[i + 1];
    i := i + 1;
  end;
  undefine groups[GROUP_QUEUE - 1];
  group_count := group_count - 1;
end;

-- One row of a flush walk a step, row c last
ruleset t: thread_t do
  rule "block walks a row"
    walking[t] & response_count < RESPONSE_QUEUE
  ==>
  var r: response_t;
  var target: ckpt_t;
  begin
    target := walk_target[t];
    for j: tag_t do
      alloc[t][j] := alloc[t][j] & rows[t][walk_row[t]][j];
    end;
    if walk_row[t] = target then
      if FINAL_HOLD then
        for j: tag_t do
          held[t][j] := held[t][j] | (rows[t][target][j] & !alloc[t][j]);
        end;
      end;
      live[t] := (target + NUM_CKPTS - oldest[t]) % NUM_CKPTS + 1;
      youngest[t] := target;
      walking[t] := false;
      undefine walk_row[t];
      undefine walk_target[t];
      assert alloc[t] = owned(t) "flush leaves the pool different from the instructions' tags";
      undefine r;
      r.walk_done := true;
      r.walk_thread := t;
      push_response(r);
    else
      -- rows younger than c are discarded
      rows[t][walk_row[t]] := empty_vector();
      if walk_row[t] = youngest[t] then
        walk_row[t] := target;
      else
        walk_row[t] := (walk_row[t] + 1) % NUM_CKPTS;
      end;
    end;
  end;
end;

-- Rename takes the oldest response
rule "rename takes a response"
  response_count > 0
==>
var r: response_t;
var t: thread_t;
var first: window_count;
begin
  r := responses[0];
  for i: 0..RESPONSE_QUEUE-2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[RESPONSE_QUEUE - 1];
  response_count := response_count - 1;

  if r.walk_done then
    t := r.walk_thread;
    assert flushing[t] "end of a walk that rename did not start";
    flushing[t] := false;
    next_id[t] := (youngest[t] + 1) % NUM_CKPTS;
  else
    for i: slot_t do
      if r.answers[i] != A_NONE then
        t := r.threads[i];
        if !flushing[t] | age(t, r.entries[i]) < program[t].count then
          alias x: program[t].entries[r.entries[i]] do
            if r.answers[i] = A_GRANT then
              assert x.state = S_SENT "grant that rename did not expect";
              x.state := S_DONE;
            else
              -- first refusal: resend from here with retry
              assert x.state = S_SENT | x.state = S_DOOMED "refusal that rename did not expect";
              if x.state = S_SENT then
                x.retry := true;
                first := age(t, r.entries[i]);
                for k: 0..WINDOW-1 do
                  if k > first & k < program[t].count &
                     program[t].entries[position(t, k)].state = S_SENT then
                    program[t].entries[position(t, k)].state := S_DOOMED;
                  end;
                end;
              end;
              x.state := S_NEW;
            end;
          end;
        end;
      end;
    end;
    if r.create_valid then
      t := r.create_thread;
      if !flushing[t] | age(t, r.create_entry) < program[t].count then
        alias x: program[t].entries[r.create_entry] do
          if r.create_dropped then
            assert x.state = S_SENT | x.state = S_DOOMED "drop that rename did not expect";
            x.state := S_NEW;
          else
            assert x.state = S_SENT "create accepted after a refusal";
            x.state := S_DONE;
          end;
        end;
      end;
    end;
  end;
end;

-- Execution unit sends a writeback to a bank, spending a credit
ruleset b: bank_t do
  rule "execution unit writes back"
    CHECK_DATAPATH & credits[b] > 0
  ==>
  begin
    credits[b] := credits[b] - 1;
    assert pending_buffer[b] < WB_DEPTH + 1 "write buffer overflow";
    pending_buffer[b] := pending_buffer[b] + 1;
  end;
end;

-- Block commits one write a bank and returns its credit
ruleset b: bank_t do
  rule "block commits a write"
    pending_buffer[b] > 0
  ==>
  begin
    pending_buffer[b] := pending_buffer[b] - 1;
    assert credits[b] < WB_DEPTH + 1 "credit that the execution unit did not expect";
    credits[b] := credits[b] + 1;
  end;
end;

-- Issue sends reads to banks (2 = none); a replayed read goes again. The
-- block answers two reads a bank by port number and replays the rest.
ruleset x0: 0..NUM_BANKS; x1: 0..NUM_BANKS; x2: 0..NUM_BANKS do
  rule "issue sends reads"
    CHECK_DATAPATH & !read_response_valid &
    (x0 != NUM_BANKS | x1 != NUM_BANKS | x2 != NUM_BANKS) &
    (ports[0].state != R_REPLAY | ports[0].bank = x0) &
    (ports[1].state != R_REPLAY | ports[1].bank = x1) &
    (ports[2].state != R_REPLAY | ports[2].bank = x2)
  ==>
  var sel: array [port_t] of 0..NUM_BANKS;
  var served: array [bank_t] of 0..NUM_READS;
  begin
    sel[0] := x0;
    sel[1] := x1;
    sel[2] := x2;
    for b: bank_t do
      served[b] := 0;
    end;
    for p: port_t do
      read_response[p] := RA_NONE;
      if sel[p] != NUM_BANKS then
        ports[p].state := R_SENT;
        ports[p].bank := sel[p];
        if served[sel[p]] < READS_PER_BANK then
          served[sel[p]] := served[sel[p]] + 1;
          read_response[p] := RA_OPERAND;
        else
          read_response[p] := RA_REPLAY;
        end;
      end;
    end;
    read_response_valid := true;
  end;
end;

rule "issue takes operands and replays"
  read_response_valid
==>
begin
  for p: port_t do
    if read_response[p] != RA_NONE then
      assert ports[p].state = R_SENT "operand or replay that issue did not expect";
      if read_response[p] = RA_OPERAND then
        undefine ports[p];
        ports[p].state := R_IDLE;
      else
        ports[p].state := R_REPLAY;
      end;
    else
      assert ports[p].state != R_SENT "read without an answer";
    end;
  end;
  undefine read_response;
  read_response_valid := false;
end;


startstate
begin
  undefine program;
  for t: thread_t do
    program[t].head := 0;
    program[t].count := 0;
    flushing[t] := false;
    next_id[t] := 0;
    alloc[t] := empty_vector();
    held[t] := empty_vector();
    pending[t] := false;
    for c: ckpt_t do
      rows[t][c] := empty_vector();
    end;
    oldest[t] := 0;
    youngest[t] := NUM_CKPTS - 1;
    live[t] := 0;
    walking[t] := false;
  end;
  undefine walk_row;
  undefine walk_target;
  undefine groups;
  group_count := 0;
  undefine responses;
  response_count := 0;
  rotation := 0;
  for b: bank_t do
    pending_buffer[b] := 0;
    credits[b] := WB_DEPTH + 1;
  end;
  for p: port_t do
    undefine ports[p];
    ports[p].state := R_IDLE;
  end;
  undefine read_response;
  read_response_valid := false;
  for j: tag_t do
    owner[j] := 0;
  end;
end;


-- Ownership

invariant "a tag is held by one thread at most"
  forall j: tag_t do !(alloc[0][j] & alloc[1][j]) end;

invariant "a held tag stays allocated"
  forall j: tag_t do owner[j] = 0 | alloc[owner[j] - 1][j] end;

invariant "allocation equals the instructions' tags outside a walk"
  forall t: thread_t do forall j: tag_t do
    walking[t] | alloc[t][j] = (owner[j] = t + 1)
  end end;

invariant "a held-back tag is not allocated to its own thread"
  forall t: thread_t do forall j: tag_t do !(held[t][j] & alloc[t][j]) end end;

invariant "nothing held back without a live checkpoint"
  forall t: thread_t do forall j: tag_t do live[t] > 0 | !held[t][j] end end;

invariant "credits and buffer add up"
  forall b: bank_t do credits[b] + pending_buffer[b] = WB_DEPTH + 1 end;
