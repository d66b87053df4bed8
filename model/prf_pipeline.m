-- Navigatrix-PRF pipeline model, one rule a clock cycle

-- The flush walk and the write path share no state, so each run checks one
-- of them and the other stays in its reset state.
const
  CHECK_WALK: true;
  CHECK_WRITES: true;

-- Walk sizes: one thread, one request slot
const
  NUM_REGS: 4;
  NUM_CKPTS: 2;
  WINDOW: 3;

-- Write path sizes: one bank. A row has one write in flight at most, so a
-- stale value is one version behind and two values tell them apart.
const
  ROWS: 3;
  NUM_WB: 2;
  WB_DEPTH: 2;
  VALUES: 2;

-- Design choices; a variant changes one and must fail
const
  ROW_C_LAST: true;
  FINAL_HOLD: true;
  CREDITS: WB_DEPTH + 1;
  NO_RELOAD_AT_DRAIN: true;

type
  tag_t: 0..NUM_REGS-1;
  vector: array [tag_t] of boolean;
  ckpt_t: 0..NUM_CKPTS-1;
  ckpt_count: 0..NUM_CKPTS;
  window_t: 0..WINDOW-1;
  window_count: 0..WINDOW;

  kind_t: enum { K_REQUEST, K_CREATE };
  entry_t: record
    kind: kind_t;
    tag: tag_t;
    id: ckpt_t;
  end;

  row_t: 0..ROWS-1;
  bus_t: 0..NUM_WB-1;
  buffer_t: 0..WB_DEPTH-1;
  value_t: 0..VALUES-1;
  credit_t: 0..CREDITS + NUM_WB;
  write_t: record
    valid: boolean;
    row: row_t;
    value: value_t;
  end;
  entry_slot: record
    valid: boolean;
    row: row_t;
    value: value_t;
  end;
  source_t: enum { FROM_MEMORY, FROM_BUFFER, FROM_BYPASS };
  read_t: record
    valid: boolean;
    row: row_t;
    expected: value_t;
    written: boolean;
    source: source_t;
    entry: buffer_t;
    bus: bus_t;
    word: value_t;
  end;

var
  -- Walk: the thread's program, oldest first
  program: array [window_t] of entry_t;
  program_count: window_count;

  -- Walk: block state
  alloc: vector;
  held: vector;
  grant_tag: tag_t;
  grant_valid: boolean;
  rows: array [ckpt_t] of vector;
  row_write_valid: boolean;
  row_write_id: ckpt_t;
  row_write_data: vector;
  oldest: ckpt_t;
  youngest: ckpt_t;
  live: ckpt_count;
  busy: boolean;
  walk_target: ckpt_t;
  walk_address: ckpt_t;
  walk_reading: boolean;
  walk_last: boolean;
  walk_data: vector;
  walk_data_valid: boolean;
  walk_data_last: boolean;
  walk_cycles: 0..NUM_CKPTS + 8;
  last_row: vector;

  -- Writes: port, second data and bypass registers
  port: array [bus_t] of write_t;
  second: array [bus_t] of write_t;
  bypass: array [bus_t] of write_t;
  delayed: array [bus_t] of write_t;

  -- Writes: schedule (top) and lane state
  plan: array [buffer_t] of boolean;
  plan_row: array [buffer_t] of row_t;
  plan_order: array [buffer_t] of buffer_t;
  plan_count: 0..WB_DEPTH;
  commit_valid: boolean;
  commit_from_entry: boolean;
  commit_index: 0..NUM_WB + WB_DEPTH;
  commit_row: row_t;
  load_valid: array [bus_t] of boolean;
  load_entry: array [bus_t] of buffer_t;
  lane_entry: array [buffer_t] of entry_slot;
  memory: array [row_t] of value_t;

  -- Writes: credits
  counter: credit_t;
  credit_out: boolean;
  core_credits: credit_t;

  -- Writes: reads at n, n+1, n+2 and n+3
  stage: array [0..3] of read_t;

  -- Reference
  version: array [row_t] of value_t;
  ever_written: array [row_t] of boolean;
  in_flight: array [row_t] of boolean;


function empty_vector(): vector;
var v: vector;
begin
  for i: tag_t do
    v[i] := false;
  end;
  return v;
end;

function live_at(c: ckpt_t): boolean;
begin
  return live > 0 & (c + NUM_CKPTS - oldest) % NUM_CKPTS < live;
end;

-- Index in the program of the create with id c
function create_index(c: ckpt_t): window_count;
begin
  for k: window_t do
    if k < program_count & program[k].kind = K_CREATE & program[k].id = c then
      return k;
    end;
  end;
  return WINDOW;
end;

function owns(tag: tag_t): boolean;
begin
  for k: window_t do
    if k < program_count & program[k].kind = K_REQUEST & program[k].tag = tag then
      return true;
    end;
  end;
  return false;
end;

procedure pop_program();
begin
  for k: 0..WINDOW-2 do
    program[k] := program[k + 1];
  end;
  undefine program[WINDOW - 1];
  program_count := program_count - 1;
end;


-- Flush walk, a clock cycle. Inputs of the port cycle: request (r), create
-- after the request (c = 2) or before it (c = 1), retire of the oldest
-- entry (x), flush to f (f = NUM_CKPTS none).

ruleset r: boolean; c: 0..2; x: boolean; f: 0..NUM_CKPTS do
  rule "walk cycle"
    CHECK_WALK &
    (f = NUM_CKPTS | (!r & c = 0 & live_at(f) & create_index(f) < WINDOW)) &
    (!busy | (!r & c = 0 & f = NUM_CKPTS)) &
    (!x | (program_count > 0 &
           (program[0].kind = K_REQUEST | (!busy & f = NUM_CKPTS)))) &
    (c = 0 | live < NUM_CKPTS) &
    program_count + (r ? 1 : 0) + (c != 0 ? 1 : 0) <= WINDOW + (x ? 1 : 0)
  ==>
  var start: vector;
  var released: vector;
  var row: vector;
  var found: boolean;
  var tag: tag_t;
  var free_ckpt: boolean;
  var sram_write: boolean;
  var sram_read: boolean;
  var k: window_count;
  begin
    start := alloc;
    released := empty_vector();
    free_ckpt := false;

    -- retire the oldest entry: release a register or free a checkpoint
    if x then
      if program[0].kind = K_REQUEST then
        assert alloc[program[0].tag] "release of a tag that is not allocated";
        released[program[0].tag] := true;
      else
        free_ckpt := true;
      end;
      pop_program();
    end;

    -- checkpoint SRAM: create row written a cycle after its port cycle
    sram_write := row_write_valid;
    if row_write_valid then
      rows[row_write_id] := row_write_data;
      row_write_valid := false;
      undefine row_write_id;
      undefine row_write_data;
    end;

    -- create before the request
    if c = 1 & program_count < WINDOW then
      for j: tag_t do
        row[j] := start[j] & !released[j];
      end;
      row_write_valid := true;
      row_write_id := (youngest + 1) % NUM_CKPTS;
      row_write_data := row;
      program[program_count].kind := K_CREATE;
      program[program_count].id := (youngest + 1) % NUM_CKPTS;
      program_count := program_count + 1;
    end;

    -- request: lowest free tag, unless the window is full
    grant_valid := false;
    undefine grant_tag;
    if r & program_count < WINDOW then
      found := false;
      for j: tag_t do
        if !found & !start[j] & !held[j] then
          found := true;
          tag := j;
        end;
      end;
      if found then
        assert !owns(tag) "tag granted while an instruction holds it";
        grant_valid := true;
        grant_tag := tag;
        program[program_count].kind := K_REQUEST;
        program[program_count].tag := tag;
        program_count := program_count + 1;
      end;
    end;

    -- create after the request
    if c = 2 & program_count < WINDOW then
      for j: tag_t do
        row[j] := start[j] & !released[j];
      end;
      if grant_valid then
        row[grant_tag] := true;
      end;
      row_write_valid := true;
      row_write_id := (youngest + 1) % NUM_CKPTS;
      row_write_data := row;
      program[program_count].kind := K_CREATE;
      program[program_count].id := (youngest + 1) % NUM_CKPTS;
      program_count := program_count + 1;
    end;

    -- walk: data of the row read last cycle is applied at the end of this one
    sram_read := walk_reading;
    assert !(sram_read & sram_write) "checkpoint SRAM read and written in one cycle";
    if walk_data_valid then
      for j: tag_t do
        alloc[j] := alloc[j] & walk_data[j];
      end;
    end;

    -- vector update at the end of the cycle
    for j: tag_t do
      alloc[j] := alloc[j] & !released[j];
    end;
    if grant_valid then
      alloc[grant_tag] := true;
    end;

    -- held-back tags and live count
    for j: tag_t do
      if live > 0 then
        held[j] := held[j] | released[j];
      end;
    end;
    if c != 0 & row_write_valid then
      youngest := row_write_id;
      live := live + 1;
      held := empty_vector();
    end;
    if free_ckpt then
      rows[oldest] := empty_vector();
      oldest := (oldest + 1) % NUM_CKPTS;
      live := live - 1;
    end;
    if live = 0 then
      held := empty_vector();
    end;

    -- end of the walk: hold back what row c had and the walk freed
    if walk_data_valid & walk_data_last then
      if FINAL_HOLD then
        for j: tag_t do
          held[j] := held[j] | (last_row[j] & !alloc[j]);
        end;
      end;
      youngest := walk_target;
      live := (walk_target + NUM_CKPTS - oldest) % NUM_CKPTS + 1;
      busy := false;
      for d: ckpt_t do
        if !live_at(d) then
          rows[d] := empty_vector();
        end;
      end;
      for j: tag_t do
        assert alloc[j] = owns(j) "flush leaves the pool different from the instructions' tags";
      end;
      undefine walk_target;
      walk_cycles := 0;
    end;

    -- SRAM output register for the row read this cycle
    if walk_reading then
      walk_data := rows[walk_address];
      walk_data_valid := true;
      walk_data_last := walk_last;
      if walk_last then
        last_row := rows[walk_address];
      end;
      -- next address: c+1 .. youngest, then c; or c first in the variant
      if walk_last then
        walk_reading := false;
        undefine walk_address;
        walk_last := false;
      elsif ROW_C_LAST & walk_address = youngest then
        walk_address := walk_target;
        walk_last := true;
      else
        walk_address := (walk_address + 1) % NUM_CKPTS;
        walk_last := ROW_C_LAST ? false : walk_address = youngest;
      end;
    else
      undefine walk_data;
      walk_data_valid := false;
      walk_data_last := false;
    end;
    if busy then
      walk_cycles := walk_cycles + 1;
      assert walk_cycles <= (youngest + NUM_CKPTS - walk_target) % NUM_CKPTS + 1 + 6 "walk longer than W+6 cycles";
    end;

    -- flush: busy from the next cycle, first read in the next cycle
    if f != NUM_CKPTS then
      busy := true;
      walk_cycles := 0;
      walk_target := f;
      walk_reading := true;
      if ROW_C_LAST then
        if f = youngest then
          walk_address := f;
          walk_last := true;
        else
          walk_address := (f + 1) % NUM_CKPTS;
          walk_last := false;
        end;
      else
        walk_address := f;
        walk_last := f = youngest;
      end;
      -- reference: drop the wrong path
      k := create_index(f);
      while program_count > k + 1 do
        undefine program[program_count - 1];
        program_count := program_count - 1;
      end;
      -- rows younger than c are discarded at the end of the walk
    end;
    if !busy then
      undefine last_row;
    end;
  end;
end;


-- Write path, a clock cycle. Inputs: the row of each bus for the next port
-- cycle (ROWS = none) and the row of a read (ROWS = none).

ruleset w0: 0..ROWS; w1: 0..ROWS; rd: 0..ROWS do
  rule "write cycle"
    CHECK_WRITES &
    (w0 = ROWS | !in_flight[w0]) &
    (w1 = ROWS | (!in_flight[w1] & w1 != w0)) &
    (w0 = ROWS ? 0 : 1) + (w1 = ROWS ? 0 : 1) <= core_credits + (credit_out ? 1 : 0)
  ==>
  var choice: array [bus_t] of 0..ROWS;
  var oldest_entry: buffer_t;
  var drained: boolean;
  var direct: boolean;
  var direct_bus: bus_t;
  var taken: array [buffer_t] of boolean;
  var free_found: boolean;
  var next_commit_valid: boolean;
  var next_commit_from_entry: boolean;
  var next_commit_index: 0..NUM_WB + WB_DEPTH;
  var next_commit_row: row_t;
  var next_load_valid: array [bus_t] of boolean;
  var next_load_entry: array [bus_t] of buffer_t;
  var committed: boolean;
  var read: read_t;
  var spent: 0..NUM_WB;
  begin
    choice[0] := w0;
    choice[1] := w1;

    -- core counts the credit visible this cycle
    if credit_out then
      core_credits := core_credits + 1;
    end;

    -- schedule of port cycle m, carried out in m+1
    next_commit_valid := false;
    undefine next_commit_index;
    undefine next_commit_row;
    next_commit_from_entry := false;
    for j: bus_t do
      next_load_valid[j] := false;
      undefine next_load_entry[j];
    end;
    drained := false;
    direct := false;
    for e: buffer_t do
      taken[e] := plan[e];
    end;
    if plan_count > 0 then
      oldest_entry := plan_order[0];
      next_commit_valid := true;
      next_commit_from_entry := true;
      next_commit_index := oldest_entry;
      next_commit_row := plan_row[oldest_entry];
      drained := true;
      if !NO_RELOAD_AT_DRAIN then
        taken[oldest_entry] := false;
      end;
    end;
    for j: bus_t do
      if port[j].valid then
        if !next_commit_valid then
          next_commit_valid := true;
          next_commit_index := j;
          next_commit_row := port[j].row;
          direct := true;
          direct_bus := j;
        else
          free_found := false;
          for e: buffer_t do
            if !free_found & !taken[e] then
              free_found := true;
              taken[e] := true;
              next_load_valid[j] := true;
              next_load_entry[j] := e;
            end;
          end;
          assert free_found "write buffer overflow";
        end;
      end;
    end;

    -- plan state after the schedule
    if drained then
      plan[oldest_entry] := false;
      undefine plan_row[oldest_entry];
      for i: buffer_t do
        if i + 1 < plan_count then
          plan_order[i] := plan_order[(i + 1) % WB_DEPTH];
        else
          undefine plan_order[i];
        end;
      end;
      plan_count := plan_count - 1;
    end;
    for j: bus_t do
      if next_load_valid[j] then
        plan[next_load_entry[j]] := true;
        plan_row[next_load_entry[j]] := port[j].row;
        plan_order[plan_count] := next_load_entry[j];
        plan_count := plan_count + 1;
      end;
    end;

    -- credit counter: one back for each scheduled commit, one out a cycle
    committed := next_commit_valid;
    credit_out := counter > 0;
    if counter > 0 then
      counter := counter - 1;
    end;
    if committed then
      counter := counter + 1;
    end;

    -- reads: n+3 selects the operand and checks it
    if stage[3].valid then
      alias s: stage[3] do
        switch s.source
        case FROM_MEMORY:
          if s.written then
            assert !isundefined(s.word) & s.word = s.expected "operand from memory is stale";
          end;
        case FROM_BUFFER:
          assert lane_entry[s.entry].row = s.row & lane_entry[s.entry].value = s.expected "operand from the write buffer is stale";
        case FROM_BYPASS:
          assert bypass[s.bus].valid & bypass[s.bus].row = s.row & bypass[s.bus].value = s.expected "operand from the bypass is stale";
        end;
      end;
    end;

    -- n+2: forwarding compare, memory read at the end of the cycle
    read := stage[2];
    if read.valid then
      read.source := FROM_MEMORY;
      for e: buffer_t do
        if lane_entry[e].valid & lane_entry[e].row = read.row then
          read.source := FROM_BUFFER;
          read.entry := e;
        end;
      end;
      for j: bus_t do
        if delayed[j].valid & delayed[j].row = read.row then
          read.source := FROM_BYPASS;
          read.bus := j;
          undefine read.entry;
        end;
      end;
      if read.source = FROM_MEMORY & !isundefined(memory[read.row]) then
        read.word := memory[read.row];
      end;
    end;

    -- n+1: the value a read must return
    if stage[1].valid then
      stage[1].written := ever_written[stage[1].row];
      if ever_written[stage[1].row] then
        stage[1].expected := version[stage[1].row];
      end;
    end;

    stage[3] := read;
    stage[2] := stage[1];
    stage[1] := stage[0];
    undefine stage[0];
    stage[0].valid := rd != ROWS;
    if rd != ROWS then
      stage[0].row := rd;
    end;

    -- lane, cycle m+1: commit and loads at the end of the cycle
    if commit_valid then
      if commit_from_entry then
        memory[commit_row] := lane_entry[commit_index].value;
        assert lane_entry[commit_index].valid & lane_entry[commit_index].row = commit_row "commit of an empty entry";
        lane_entry[commit_index].valid := false;
      else
        memory[commit_row] := second[commit_index].value;
      end;
      in_flight[commit_row] := false;
    end;
    for j: bus_t do
      if load_valid[j] then
        lane_entry[load_entry[j]].valid := true;
        lane_entry[load_entry[j]].row := second[j].row;
        lane_entry[load_entry[j]].value := second[j].value;
      end;
    end;
    -- a drained entry keeps its data for a read that selected it
    for e: buffer_t do
      if !lane_entry[e].valid & !(read.valid & read.source = FROM_BUFFER & read.entry = e) then
        undefine lane_entry[e];
        lane_entry[e].valid := false;
      end;
    end;

    -- registers along the write path
    bypass := second;
    second := port;
    delayed := port;
    commit_valid := next_commit_valid;
    commit_from_entry := next_commit_from_entry;
    if next_commit_valid then
      commit_index := next_commit_index;
      commit_row := next_commit_row;
    else
      undefine commit_index;
      undefine commit_row;
    end;
    for j: bus_t do
      load_valid[j] := next_load_valid[j];
      if next_load_valid[j] then
        load_entry[j] := next_load_entry[j];
      else
        undefine load_entry[j];
      end;
    end;

    -- new writebacks, each spending a credit
    spent := 0;
    for j: bus_t do
      undefine port[j];
      port[j].valid := choice[j] != ROWS;
      if choice[j] != ROWS then
        port[j].row := choice[j];
        version[choice[j]] := (version[choice[j]] + 1) % VALUES;
        port[j].value := version[choice[j]];
        ever_written[choice[j]] := true;
        in_flight[choice[j]] := true;
        spent := spent + 1;
      end;
    end;
    assert core_credits >= spent "core spent a credit it did not hold";
    core_credits := core_credits - spent;
  end;
end;


startstate
begin
  undefine program;
  program_count := 0;
  alloc := empty_vector();
  held := empty_vector();
  undefine grant_tag;
  grant_valid := false;
  for c: ckpt_t do
    rows[c] := empty_vector();
  end;
  row_write_valid := false;
  undefine row_write_id;
  undefine row_write_data;
  oldest := 0;
  youngest := NUM_CKPTS - 1;
  live := 0;
  busy := false;
  undefine walk_target;
  undefine walk_address;
  walk_reading := false;
  walk_last := false;
  undefine walk_data;
  walk_data_valid := false;
  walk_data_last := false;
  walk_cycles := 0;
  undefine last_row;

  for j: bus_t do
    undefine port[j];
    port[j].valid := false;
    undefine second[j];
    second[j].valid := false;
    undefine bypass[j];
    bypass[j].valid := false;
    undefine delayed[j];
    delayed[j].valid := false;
    load_valid[j] := false;
  end;
  undefine load_entry;
  for e: buffer_t do
    plan[e] := false;
    undefine lane_entry[e];
    lane_entry[e].valid := false;
  end;
  undefine plan_row;
  undefine plan_order;
  plan_count := 0;
  commit_valid := false;
  commit_from_entry := false;
  undefine commit_index;
  undefine commit_row;
  undefine memory;
  counter := CREDITS;
  credit_out := false;
  core_credits := 0;
  undefine stage;
  for i: 0..3 do
    stage[i].valid := false;
  end;
  for r: row_t do
    version[r] := 0;
    ever_written[r] := false;
    in_flight[r] := false;
  end;
end;

invariant "held-back tags are not allocated"
  forall j: tag_t do !(held[j] & alloc[j]) end;
