-- Tail-state pipeline, cycle by cycle

const
  LANES: 2;
  BANKS: 2;
  QUEUES: 3;
  ENTRIES: 1;
  SKID_DEPTH: 2;
  WINDOW_SIZE: 4;
  REFILL_SIZE: 2;
  BLOCKS: 10;
  BLOCK_CELLS: 2;
  COUNT_LIMIT: 4;
  SEQUENCE_LIMIT: 10;
  WAIT_LIMIT: 5;
  STALL_LIMIT: 6;
  PAUSE_CYCLES: 2;
  ARRIVAL_CHOICES: 16;
  START_CHOICES: 27;
  ARRIVALS: 5;

  -- Select the rule set: 0 as specified, 1 tail forwarded from TS,
  -- 2 two-cycle pause instead of stopping the oldest entry's queue,
  -- 3 heads blocked by older cycles only, 4 stop released when its entry
  -- is freed, 5 a held group's lookup counts as a hit
  VARIANT: 0;

type
  lane_t: 0..LANES-1;
  queue_t: 0..QUEUES-1;
  arrival_t: 0..QUEUES;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  block_t: scalarset(BLOCKS);
  fill_t: 0..BLOCK_CELLS-1;
  count_t: 0..COUNT_LIMIT-1;
  sequence_t: 0..SEQUENCE_LIMIT-1;
  age_t: 0..LANES*SKID_DEPTH-1;
  wait_t: 0..WAIT_LIMIT;
  position_t: 0..BLOCK_CELLS+LANES;
  new_blocks_t: 0..2;
  list_index_t: 0..2;
  window_index_t: 0..WINDOW_SIZE-1;
  window_level_t: 0..WINDOW_SIZE;
  pool_index_t: 0..BLOCKS-1;
  pool_level_t: 0..BLOCKS;
  refill_index_t: 0..REFILL_SIZE-1;

  tail_state_t: record
    tail: block_t;
    head: block_t;
    fill: fill_t;
    count: count_t;
    open: boolean;
  end;

  cell_t: record
    queue: queue_t;
    sequence: sequence_t;
    age: age_t;
  end;

  lane_state_t: record
    cells: array[0..SKID_DEPTH-1] of cell_t;
    depth: 0..SKID_DEPTH;
    held: boolean;
    wait: wait_t;
  end;

  group_t: record
    queue: queue_t;
    member: array[lane_t] of boolean;
    sequence: array[lane_t] of sequence_t;
    size: 1..LANES;
    read: boolean;
  end;

  ts_stage_t: record
    group: group_t;
    base: tail_state_t;
    pointer_bypass: boolean;
  end;

  al_stage_t: record
    group: group_t;
    start: position_t;
    was_open: boolean;
    new_blocks: new_blocks_t;
    result: tail_state_t;
    pointer_bypass: boolean;
  end;

  al_last_t: record
    valid: boolean;
    queue: queue_t;
    tail: block_t;
    head: block_t;
  end;

  entry_status_t: enum { FREE, RESERVED, WRITTEN };

  entry_state_t: record
    status: entry_status_t;
    queue: queue_t;
    data: tail_state_t;
    age: entry_t;
  end;

  write_register_t: record
    valid: boolean;
    entry: entry_t;
    queue: queue_t;
    data: tail_state_t;
  end;

  stop_t: record
    valid: boolean;
    queue: queue_t;
    entry: entry_t;
    freed: boolean;
  end;

  fetch_t: record
    valid: boolean;
    pointer: array[refill_index_t] of block_t;
  end;

  block_list_t: array[list_index_t] of block_t;

var
  remaining: 0..ARRIVALS;
  arriving: boolean;
  ready: array[lane_t] of boolean;
  stall: 0..STALL_LIMIT;
  lanes: array[lane_t] of lane_state_t;

  rd_valid: array[lane_t] of boolean;
  rd: array[lane_t] of group_t;
  ts_valid: array[lane_t] of boolean;
  ts: array[lane_t] of ts_stage_t;
  al_valid: array[lane_t] of boolean;
  al: array[lane_t] of al_stage_t;
  al_last: array[lane_t] of al_last_t;

  memory: array[queue_t] of tail_state_t;
  read_data: array[bank_t] of tail_state_t;
  entries: array[bank_t] of array[entry_t] of entry_state_t;
  write_register: array[bank_t] of write_register_t;
  stop: array[bank_t] of stop_t;
  pause: array[bank_t] of 0..PAUSE_CYCLES;

  window: array[window_index_t] of block_t;
  window_level: window_level_t;
  fetch: array[0..1] of fetch_t;
  pool: array[pool_index_t] of block_t;
  pool_level: pool_level_t;

  reference: array[queue_t] of tail_state_t;

-- Functions

function bank_of(q: queue_t): bank_t;
begin
  return q % BANKS;
end;

function in_pipeline(q: queue_t): boolean;
begin
  for g: lane_t do
    if rd_valid[g] & rd[g].queue = q then return true; endif;
    if ts_valid[g] & ts[g].group.queue = q then return true; endif;
    if al_valid[g] & al[g].group.queue = q then return true; endif;
  end;
  return false;
end;

-- A held group of the queue, which counts as a hit in variant 5
function waiting(q: queue_t): boolean;
begin
  if VARIANT != 5 then return false; endif;
  for l: lane_t do
    if lanes[l].held & lanes[l].depth > 0 then
      if lanes[l].cells[0].queue = q then return true; endif;
    endif;
  end;
  return false;
end;

-- An entry is freed at the edge that writes it, unless its queue has
-- a group in RD, TS or AL.
function freeing(b: bank_t): boolean;
begin
  return write_register[b].valid & !in_pipeline(write_register[b].queue)
    & !waiting(write_register[b].queue);
end;

function entry_of(q: queue_t; skip_freeing: boolean): boolean;
var b: bank_t;
begin
  b := bank_of(q);
  for e: entry_t do
    if entries[b][e].status != FREE & entries[b][e].queue = q then
      if !(skip_freeing & freeing(b) & write_register[b].entry = e) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function worst_blocks(size: 1..LANES): new_blocks_t;
begin
  return (size + BLOCK_CELLS - 1) / BLOCK_CELLS;
end;

function reserved_blocks(): 0..3*LANES*2;
var total: 0..3*LANES*2;
begin
  total := 0;
  for g: lane_t do
    if rd_valid[g] then total := total + worst_blocks(rd[g].size); endif;
    if ts_valid[g] then total := total + worst_blocks(ts[g].group.size); endif;
    if al_valid[g] then total := total + worst_blocks(al[g].group.size); endif;
  end;
  return total;
end;

function owned(x: block_t): boolean;
begin
  for q: queue_t do
    if reference[q].open & (reference[q].tail = x | reference[q].head = x) then return true; endif;
  end;
  return false;
end;

function owned_count(): 0..2*QUEUES;
var total: 0..2*QUEUES;
begin
  total := 0;
  for q: queue_t do
    if reference[q].open then
      total := total + 1;
      if reference[q].tail != reference[q].head then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function free_listed(x: block_t): boolean;
begin
  for k: pool_index_t do
    if k < pool_level then
      if pool[k] = x then return true; endif;
    endif;
  end;
  for k: window_index_t do
    if k < window_level then
      if window[k] = x then return true; endif;
    endif;
  end;
  for k: 0..1 do
    if fetch[k].valid then
      for r: refill_index_t do
        if fetch[k].pointer[r] = x then return true; endif;
      end;
    endif;
  end;
  return false;
end;

procedure push_pool(x: block_t);
begin
  assert pool_level < BLOCKS "pool overflow";
  assert !free_listed(x) "ownership: block freed twice";
  pool[pool_level] := x;
  pool_level := pool_level + 1;
end;

procedure pop_pool(count: pool_level_t);
begin
  assert pool_level >= count "pool underflow";
  for k: pool_index_t do
    if k + count < pool_level then
      pool[k] := pool[k + count];
    else
      undefine pool[k];
    endif;
  end;
  pool_level := pool_level - count;
end;

-- Renumber arrival ages densely from 0, oldest first
procedure compact_ages();
var
  used: array[age_t] of boolean;
  rank: array[age_t] of age_t;
  next: age_t;
begin
  for a: age_t do used[a] := false; end;
  for l: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < lanes[l].depth then used[lanes[l].cells[i].age] := true; endif;
    end;
  end;
  next := 0;
  for a: age_t do
    if used[a] then
      rank[a] := next;
      if next < LANES*SKID_DEPTH-1 then next := next + 1; endif;
    else
      undefine rank[a];
    endif;
  end;
  for l: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < lanes[l].depth then
        lanes[l].cells[i].age := rank[lanes[l].cells[i].age];
      endif;
    end;
  end;
end;

function cells_in_system(q: queue_t): 0..SEQUENCE_LIMIT;
var total: 0..SEQUENCE_LIMIT;
begin
  total := 0;
  for l: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < lanes[l].depth & lanes[l].cells[i].queue = q then total := total + 1; endif;
    end;
  end;
  for g: lane_t do
    if rd_valid[g] & rd[g].queue = q then total := total + rd[g].size; endif;
    if ts_valid[g] & ts[g].group.queue = q then total := total + ts[g].group.size; endif;
    if al_valid[g] & al[g].group.queue = q then total := total + al[g].group.size; endif;
  end;
  return total;
end;

function arrival_of(choice: 0..ARRIVAL_CHOICES-1; l: lane_t): arrival_t;
var rest: 0..ARRIVAL_CHOICES-1;
begin
  rest := choice;
  for m: lane_t do
    if m < l then rest := rest / (QUEUES + 1); endif;
  end;
  return rest % (QUEUES + 1);
end;

function arrival_count(choice: 0..ARRIVAL_CHOICES-1): 0..LANES;
var total: 0..LANES;
begin
  total := 0;
  for l: lane_t do
    if arrival_of(choice, l) != QUEUES then total := total + 1; endif;
  end;
  return total;
end;

procedure renumber_group(var group: group_t; gone: sequence_t);
begin
  for l: lane_t do
    if group.member[l] then
      assert group.sequence[l] >= gone "order: a younger cell left first";
      group.sequence[l] := group.sequence[l] - gone;
    endif;
  end;
end;

-- One clock cycle, then the arrivals of that cycle

rule "cycle"
  !arriving
==>
var
  al_list: array[lane_t] of block_list_t;
  al_result: array[lane_t] of tail_state_t;
  taken: 0..2*LANES;
  gone: array[queue_t] of sequence_t;
  recycle_valid: array[lane_t] of boolean;
  recycle: array[lane_t] of block_t;

  ts_out: array[lane_t] of al_stage_t;
  base: tail_state_t;
  last: position_t;

  copy: array[lane_t] of ts_stage_t;
  found: boolean;

  head_valid: array[lane_t] of boolean;
  blocked: array[lane_t] of boolean;
  group_valid: array[lane_t] of boolean;
  group: array[lane_t] of group_t;
  order: array[lane_t] of lane_t;
  order_size: 0..LANES;
  issue: array[lane_t] of boolean;
  take: array[lane_t] of boolean;
  waits: array[lane_t] of boolean;
  starved: array[lane_t] of boolean;
  entry_short: array[lane_t] of boolean;
  reserve_valid: array[lane_t] of boolean;
  reserve_entry: array[lane_t] of entry_t;
  read_taken: array[bank_t] of boolean;
  entry_claimed: array[bank_t] of array[entry_t] of boolean;
  entry_wait: array[bank_t] of boolean;
  entry_held: array[bank_t] of boolean;
  window_ok: boolean;
  in_flight: boolean;
  stopped: boolean;
  have_entry: boolean;
  rank: 0..LANES;
  leader: lane_t;

  select_valid: array[bank_t] of boolean;
  select_entry: array[bank_t] of entry_t;
  refill: boolean;
  pending: 0..2*REFILL_SIZE;

  expect: tail_state_t;
  record_index: new_blocks_t;
  block: block_t;
  position: position_t;
  slot: fill_t;
  list_index: list_index_t;
  q: queue_t;
  b: bank_t;
  oldest_valid: boolean;
  oldest: entry_t;
  occupied: 0..ENTRIES;
  new_level: window_level_t;
  shifted: array[window_index_t] of block_t;
begin
  -- Sample the registered arrival ready
  for l: lane_t do
    ready[l] := lanes[l].depth < SKID_DEPTH;
  end;

  -- AL stage
  taken := 0;
  for g: lane_t do
    recycle_valid[g] := false;
    undefine recycle[g];
    undefine al_list[g];
    undefine al_result[g];
    if al_valid[g] then
      q := al[g].group.queue;
      base := al[g].result;

      -- Take tail and head from the previous AL result
      if al[g].pointer_bypass then
        found := false;
        for h: lane_t do
          if al_last[h].valid & al_last[h].queue = q then
            base.tail := al_last[h].tail;
            base.head := al_last[h].head;
            found := true;
          endif;
        end;
        assert found "AL bypass finds no result of the previous cycle";
      endif;

      -- Take a contiguous range of the window
      for k: list_index_t do
        if k < al[g].new_blocks then
          assert taken < window_level "pointer window underflow";
          if al[g].was_open then
            al_list[g][k + 1] := window[taken];
          else
            al_list[g][k] := window[taken];
          endif;
          taken := taken + 1;
        endif;
      end;
      if al[g].was_open then
        assert !isundefined(base.tail) "data: AL has no tail for an open queue";
        al_list[g][0] := base.tail;
      endif;

      -- Form the final state
      al_result[g] := al[g].result;
      if al[g].was_open then
        al_result[g].head := base.head;
        al_result[g].tail := al_list[g][al[g].new_blocks];
      else
        al_result[g].head := al_list[g][0];
        al_result[g].tail := al_list[g][al[g].new_blocks - 1];
      endif;
    endif;
  end;

  -- TS stage
  for g: lane_t do
    undefine ts_out[g];
    if ts_valid[g] then
      q := ts[g].group.queue;
      if ts[g].group.read then
        assert !isundefined(read_data[bank_of(q)].open) "TS uses read data of no read";
        base := read_data[bank_of(q)];
      else
        base := ts[g].base;
      endif;
      ts_out[g].group := ts[g].group;
      ts_out[g].was_open := base.open;
      if base.open then
        ts_out[g].start := base.fill + 1;
      else
        ts_out[g].start := 0;
      endif;
      last := ts_out[g].start + ts[g].group.size - 1;
      if base.open then
        ts_out[g].new_blocks := last / BLOCK_CELLS;
      else
        ts_out[g].new_blocks := last / BLOCK_CELLS + 1;
      endif;
      ts_out[g].result := base;
      ts_out[g].result.fill := last % BLOCK_CELLS;
      ts_out[g].result.count := (base.count + ts[g].group.size) % COUNT_LIMIT;
      ts_out[g].result.open := true;
      ts_out[g].pointer_bypass := !ts[g].group.read & ts[g].pointer_bypass;
      if ts_out[g].pointer_bypass | !base.open then
        undefine ts_out[g].result.tail;
        undefine ts_out[g].result.head;
      endif;
    endif;
  end;

  -- RD stage: a hit copies the newest in-flight state into the TS input
  -- register
  for g: lane_t do
    undefine copy[g];
    if rd_valid[g] then
      copy[g].group := rd[g];
      copy[g].pointer_bypass := false;
      if !rd[g].read then
        q := rd[g].queue;
        found := false;
        for h: lane_t do
          if !found & ts_valid[h] & ts[h].group.queue = q then
            copy[g].base := ts_out[h].result;
            if VARIANT != 1 then
              undefine copy[g].base.tail;
              undefine copy[g].base.head;
              copy[g].pointer_bypass := true;
            endif;
            found := true;
          endif;
        end;
        for h: lane_t do
          if !found & al_valid[h] & al[h].group.queue = q then
            copy[g].base := al_result[h];
            found := true;
          endif;
        end;
        for e: entry_t do
          if !found & entries[bank_of(q)][e].queue = q & entries[bank_of(q)][e].status = WRITTEN then
            copy[g].base := entries[bank_of(q)][e].data;
            found := true;
          endif;
        end;
        assert found "hit without a forwarding source";
      endif;
    endif;
  end;

  -- GM stage: find heads and blocking
  for l: lane_t do
    head_valid[l] := lanes[l].depth > 0;
    blocked[l] := false;
    if head_valid[l] then
      for m: lane_t do
        if m != l then
          for i: 0..SKID_DEPTH-1 do
            if i < lanes[m].depth then
              if lanes[m].cells[i].queue = lanes[l].cells[0].queue then
                if lanes[m].cells[i].age < lanes[l].cells[0].age then
                  blocked[l] := true;
                endif;

                -- A cell of the same cycle on a lower lane is older too,
                -- unless it is a head and joins the group
                if VARIANT != 3 & lanes[m].cells[i].age = lanes[l].cells[0].age
                   & m < l & i > 0 then
                  blocked[l] := true;
                endif;
              endif;
            endif;
          end;
        endif;
      end;
    endif;
  end;

  -- Form groups, each led by its lowest lane
  for l: lane_t do
    group_valid[l] := false;
    undefine group[l];
  end;
  for l: lane_t do
    if head_valid[l] & !blocked[l] then
      leader := l;
      for m: lane_t do
        if m < leader & head_valid[m] & !blocked[m]
           & lanes[m].cells[0].queue = lanes[l].cells[0].queue then
          leader := m;
        endif;
      end;
      if leader = l then
        group_valid[l] := true;
        group[l].queue := lanes[l].cells[0].queue;
        for m: lane_t do group[l].member[m] := false; end;
        group[l].size := 1;
        group[l].read := false;
      else
        assert lanes[leader].cells[0].age = lanes[l].cells[0].age "group of cells from different cycles";
        group[leader].size := group[leader].size + 1;
      endif;
      group[leader].member[l] := true;
      group[leader].sequence[l] := lanes[l].cells[0].sequence;
    endif;
  end;

  -- Held groups first, then new ones, each oldest first
  order_size := 0;
  for pass: 0..1 do
    for a: age_t do
      for l: lane_t do
        if group_valid[l] & (lanes[l].held = (pass = 0)) & lanes[l].cells[0].age = a then
          order[order_size] := l;
          order_size := order_size + 1;
        endif;
      end;
    end;
  end;

  for b2: bank_t do
    read_taken[b2] := false;
    entry_wait[b2] := false;
    entry_held[b2] := false;
    for e: entry_t do entry_claimed[b2][e] := false; end;
  end;
  window_ok := window_level >= reserved_blocks() + LANES;

  for l: lane_t do
    issue[l] := false;
    entry_short[l] := false;
    reserve_valid[l] := false;
    undefine reserve_entry[l];
  end;
  for i: lane_t do
    if i < order_size then
      leader := order[i];
      q := group[leader].queue;
      b := bank_of(q);
      in_flight := in_pipeline(q) | entry_of(q, true);

      -- Stop rule
      stopped := false;
      if VARIANT = 2 then
        if pause[b] > 0 & entry_of(q, false) then stopped := true; endif;
      else
        if stop[b].valid then
          if stop[b].queue = q then stopped := true; endif;
        endif;
      endif;

      -- Find a free entry, counting the one freed at this edge
      have_entry := true;
      if !in_flight then
        have_entry := false;
        for e: entry_t do
          if !have_entry & !entry_claimed[b][e]
             & (entries[b][e].status = FREE | (freeing(b) & write_register[b].entry = e)) then
            have_entry := true;
            reserve_entry[leader] := e;
          endif;
        end;
        if !have_entry then
          entry_wait[b] := true;
          entry_short[leader] := true;
        endif;
      endif;

      if window_ok & !stopped & have_entry & !(!in_flight & read_taken[b]) then
        issue[leader] := true;
        group[leader].read := !in_flight;
        if !in_flight then
          read_taken[b] := true;
          reserve_valid[leader] := true;
          entry_claimed[b][reserve_entry[leader]] := true;
        endif;
      else
        undefine reserve_entry[leader];
        if !in_flight & !stopped then entry_held[b] := true; endif;
      endif;
    endif;
  end;

  for l: lane_t do
    take[l] := false;
    waits[l] := false;
    starved[l] := false;
  end;
  for g: lane_t do
    if group_valid[g] then
      for m: lane_t do
        if group[g].member[m] then
          if issue[g] then take[m] := true; else waits[m] := true; endif;
          starved[m] := entry_short[g];
        endif;
      end;
    endif;
  end;

  -- Select the oldest written entry whose queue has no group in RD, TS or AL
  for b2: bank_t do
    select_valid[b2] := false;
    undefine select_entry[b2];
    for e: entry_t do
      if entries[b2][e].status = WRITTEN & !in_pipeline(entries[b2][e].queue)
         & !waiting(entries[b2][e].queue)
         & !(freeing(b2) & write_register[b2].entry = e) then
        if !select_valid[b2] then
          select_valid[b2] := true;
          select_entry[b2] := e;
        elsif entries[b2][e].age < entries[b2][select_entry[b2]].age then
          select_entry[b2] := e;
        endif;
      endif;
    end;
  end;

  -- Window refill
  pending := 0;
  for k: 0..1 do
    if fetch[k].valid then pending := pending + REFILL_SIZE; endif;
  end;
  refill := WINDOW_SIZE - window_level - pending >= REFILL_SIZE & pool_level >= REFILL_SIZE;

  -- Check each leaving cell against the reference queue state
  for q2: queue_t do gone[q2] := 0; end;
  for g: lane_t do
    if al_valid[g] then
      q := al[g].group.queue;
      expect := reference[q];
      assert al[g].was_open = expect.open "state: open bit before the group";
      record_index := 0;
      rank := 0;
      for m: lane_t do
        if al[g].group.member[m] then
          assert al[g].group.sequence[m] = rank "order: cell leaves AL out of arrival order";
          position := al[g].start + rank;
          list_index := position / BLOCK_CELLS;
          block := al_list[g][list_index];
          slot := position % BLOCK_CELLS;
          if !expect.open | expect.fill = BLOCK_CELLS - 1 then
            assert slot = 0 "data: first cell of a new block not in slot 0";
            assert record_index < al[g].new_blocks "ownership: cell needs a block that AL did not take";
            if al[g].was_open then
              assert al_list[g][record_index + 1] = block "data: cell not in the new block";
              assert al_list[g][record_index] = expect.tail "link: previous tail is not the queue's tail";
            else
              assert al_list[g][record_index] = block "data: cell not in the new block";
              if record_index > 0 then
                assert al_list[g][record_index - 1] = expect.tail "link: previous tail is not the queue's tail";
              endif;
            endif;
            assert !owned(block) "ownership: block already owned by a queue";
            if expect.open then
              if expect.tail != expect.head then
                recycle_valid[g] := true;
                recycle[g] := expect.tail;
              endif;
            else
              expect.head := block;
            endif;
            expect.tail := block;
            expect.fill := 0;
            expect.open := true;
            record_index := record_index + 1;
          else
            assert block = expect.tail "data: cell written to a block other than the tail";
            assert slot = expect.fill + 1 "data: cell in the wrong slot";
            expect.fill := expect.fill + 1;
          endif;
          expect.count := (expect.count + 1) % COUNT_LIMIT;
          rank := rank + 1;
        endif;
      end;
      assert record_index = al[g].new_blocks "ownership: AL took a block that no cell uses";
      assert al_result[g].tail = expect.tail "state: tail after the group";
      assert al_result[g].head = expect.head "state: head after the group";
      assert al_result[g].fill = expect.fill "state: fill after the group";
      assert al_result[g].count = expect.count "state: count after the group";
      reference[q] := expect;
      gone[q] := al[g].group.size;
    endif;
  end;

  -- Capture bank read data before the write of the same edge
  for b2: bank_t do undefine read_data[b2]; end;
  for g: lane_t do
    if rd_valid[g] & rd[g].read then
      b := bank_of(rd[g].queue);
      assert !(write_register[b].valid & write_register[b].queue = rd[g].queue)
        "read and write of one address on the same edge";
      read_data[b] := memory[rd[g].queue];
    endif;
  end;
  for b2: bank_t do
    if write_register[b2].valid then
      memory[write_register[b2].queue] := write_register[b2].data;
    endif;
  end;

  -- Write-back buffer
  for b2: bank_t do
    -- Free the entry written at this edge
    if freeing(b2) then
      q := write_register[b2].queue;
      assert memory[q].open = reference[q].open & memory[q].fill = reference[q].fill
        & memory[q].count = reference[q].count & memory[q].tail = reference[q].tail
        & memory[q].head = reference[q].head "state: bank word written back differs from the queue's cells";
      for e: entry_t do
        if entries[b2][e].status != FREE & entries[b2][e].age > entries[b2][write_register[b2].entry].age then
          entries[b2][e].age := entries[b2][e].age - 1;
        endif;
      end;
      if stop[b2].valid & !stop[b2].freed then
        if stop[b2].entry = write_register[b2].entry then
          stop[b2].freed := true;
          undefine stop[b2].entry;
        endif;
      endif;
      undefine entries[b2][write_register[b2].entry];
      entries[b2][write_register[b2].entry].status := FREE;
    endif;
  end;

  -- Take AL results
  for g: lane_t do
    if al_valid[g] then
      q := al[g].group.queue;
      found := false;
      for e: entry_t do
        if entries[bank_of(q)][e].status != FREE & entries[bank_of(q)][e].queue = q then
          entries[bank_of(q)][e].status := WRITTEN;
          entries[bank_of(q)][e].data := al_result[g];
          found := true;

          -- The bank word is stale until the entry is written back
          undefine memory[q];
        endif;
      end;
      assert found "AL result has no write-back entry";
    endif;
  end;

  -- Reserve entries for issued groups
  for g: lane_t do
    if reserve_valid[g] then
      b := bank_of(group[g].queue);
      occupied := 0;
      for e: entry_t do
        if entries[b][e].status != FREE then occupied := occupied + 1; endif;
      end;
      assert entries[b][reserve_entry[g]].status = FREE "entry reserved twice";
      entries[b][reserve_entry[g]].status := RESERVED;
      entries[b][reserve_entry[g]].queue := group[g].queue;
      entries[b][reserve_entry[g]].age := occupied;
    endif;
  end;

  -- Stop the queue of the oldest entry while a group waits
  for b2: bank_t do
    if VARIANT = 2 then
      if pause[b2] > 0 then
        pause[b2] := pause[b2] - 1;
      elsif entry_wait[b2] then
        pause[b2] := PAUSE_CYCLES;
      endif;
    else
      -- Release the stop once its entry is freed and no other group that
      -- needs an entry of the bank was held
      if stop[b2].valid & stop[b2].freed & (!entry_held[b2] | VARIANT = 4) then
        undefine stop[b2];
        stop[b2].valid := false;
      endif;
    endif;
    if VARIANT != 2 & entry_wait[b2] & !stop[b2].valid then
      oldest_valid := false;
      for e: entry_t do
        if entries[b2][e].status != FREE & entries[b2][e].age = 0 then
          oldest_valid := true;
          oldest := e;
        endif;
      end;
      if oldest_valid then
        stop[b2].valid := true;
        stop[b2].queue := entries[b2][oldest].queue;
        stop[b2].entry := oldest;
        stop[b2].freed := false;
      endif;
    endif;
  end;

  -- Load the write register for the next cycle
  for b2: bank_t do
    if select_valid[b2] then
      write_register[b2].valid := true;
      write_register[b2].entry := select_entry[b2];
      write_register[b2].queue := entries[b2][select_entry[b2]].queue;
      write_register[b2].data := entries[b2][select_entry[b2]].data;
    else
      undefine write_register[b2];
      write_register[b2].valid := false;
    endif;
  end;

  -- Stage registers
  for g: lane_t do
    -- Keep an AL result only for a bypass in the next cycle
    found := false;
    for h: lane_t do
      if al_valid[g] & ts_valid[h] then
        if ts_out[h].pointer_bypass & ts_out[h].group.queue = al[g].group.queue then
          found := true;
        endif;
      endif;
    end;
    if found then
      al_last[g].valid := true;
      al_last[g].queue := al[g].group.queue;
      al_last[g].tail := al_result[g].tail;
      al_last[g].head := al_result[g].head;
    else
      undefine al_last[g];
      al_last[g].valid := false;
    endif;

  end;
  for g: lane_t do
    al_valid[g] := ts_valid[g];
    al[g] := ts_out[g];

    ts_valid[g] := rd_valid[g];
    ts[g] := copy[g];

    rd_valid[g] := issue[g];
    if issue[g] then
      rd[g] := group[g];
    else
      undefine rd[g];
    endif;
  end;

  -- Pointer window
  new_level := window_level - taken;
  for k: window_index_t do
    if k < new_level then
      shifted[k] := window[k + taken];
    else
      undefine shifted[k];
    endif;
  end;
  if fetch[1].valid then
    for k: refill_index_t do
      assert new_level < WINDOW_SIZE "pointer window overflow";
      shifted[new_level] := fetch[1].pointer[k];
      new_level := new_level + 1;
    end;
  endif;
  window := shifted;
  window_level := new_level;

  fetch[1] := fetch[0];
  undefine fetch[0];
  fetch[0].valid := refill;
  if refill then
    for k: refill_index_t do
      fetch[0].pointer[k] := pool[k];
    end;
    pop_pool(REFILL_SIZE);
  endif;

  -- Return replaced tail blocks, as the dequeue side does once the
  -- successor is named. Head blocks stay out of circulation, so that the
  -- head field never holds a reused pointer.
  for g: lane_t do
    if recycle_valid[g] then push_pool(recycle[g]); endif;
  end;

  -- Count the cycles in which groups wait and none issues
  found := false;
  rank := 0;
  for g: lane_t do
    if group_valid[g] then rank := rank + 1; endif;
    if issue[g] then found := true; endif;
  end;
  if rank > 0 & !found then
    assert stall < STALL_LIMIT "progress: no group issues";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  for l: lane_t do
    if take[l] then
      for i: 0..SKID_DEPTH-2 do
        lanes[l].cells[i] := lanes[l].cells[i + 1];
      end;
      undefine lanes[l].cells[SKID_DEPTH - 1];
      lanes[l].depth := lanes[l].depth - 1;
    endif;
    lanes[l].held := waits[l];

    -- Count the cycles a group waits for a write-back entry
    if starved[l] then
      assert lanes[l].wait < WAIT_LIMIT "progress: a group waits too long for a write-back entry";
      lanes[l].wait := lanes[l].wait + 1;
    elsif !waits[l] then
      lanes[l].wait := 0;
    endif;
  end;

  -- Renumber sequences after the cells that left
  for q2: queue_t do
    if gone[q2] > 0 then
      for l: lane_t do
        for i: 0..SKID_DEPTH-1 do
          if i < lanes[l].depth & lanes[l].cells[i].queue = q2 then
            assert lanes[l].cells[i].sequence >= gone[q2] "order: a younger cell left first";
            lanes[l].cells[i].sequence := lanes[l].cells[i].sequence - gone[q2];
          endif;
        end;
      end;
      for g: lane_t do
        if rd_valid[g] & rd[g].queue = q2 then renumber_group(rd[g], gone[q2]); endif;
        if ts_valid[g] & ts[g].group.queue = q2 then renumber_group(ts[g].group, gone[q2]); endif;
        if al_valid[g] & al[g].group.queue = q2 then renumber_group(al[g].group, gone[q2]); endif;
      end;
    endif;
  end;

  arriving := true;
end;

ruleset choice: 0..ARRIVAL_CHOICES-1 do
rule "arrive"
  arriving & forall l: lane_t do arrival_of(choice, l) = QUEUES | ready[l] endforall
  & arrival_count(choice) <= remaining
==>
var
  arrival: array[lane_t] of arrival_t;
  sequence: 0..SEQUENCE_LIMIT;
  age: age_t;
  youngest: 0..LANES*SKID_DEPTH;
begin
  for l: lane_t do
    arrival[l] := arrival_of(choice, l);
  end;

  -- Accept arrivals, younger than every waiting cell
  youngest := 0;
  for l: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < lanes[l].depth & lanes[l].cells[i].age + 1 > youngest then
        youngest := lanes[l].cells[i].age + 1;
      endif;
    end;
  end;
  if youngest > LANES*SKID_DEPTH-1 then age := LANES*SKID_DEPTH-1; else age := youngest; endif;
  for l: lane_t do
    if arrival[l] != QUEUES then
      sequence := cells_in_system(arrival[l]);
      assert sequence < SEQUENCE_LIMIT "sequence range";
      lanes[l].cells[lanes[l].depth].queue := arrival[l];
      lanes[l].cells[lanes[l].depth].sequence := sequence;
      lanes[l].cells[lanes[l].depth].age := age;
      lanes[l].depth := lanes[l].depth + 1;
      remaining := remaining - 1;
    endif;
  end;
  compact_ages();
  undefine ready;
  arriving := false;
end;
endruleset;

-- Start with each queue closed or open at any fill, and a full window

ruleset start: 0..START_CHOICES-1 do
startstate "start"
var
  fill: 0..BLOCK_CELLS;
  rest: 0..START_CHOICES-1;
begin
  arriving := false;
  undefine ready;
  stall := 0;
  remaining := ARRIVALS;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].depth := 0;
    lanes[l].held := false;
    lanes[l].wait := 0;
    rd_valid[l] := false;
    undefine rd[l];
    ts_valid[l] := false;
    undefine ts[l];
    al_valid[l] := false;
    undefine al[l];
    undefine al_last[l];
    al_last[l].valid := false;
  end;

  undefine window;
  window_level := 0;
  for k: 0..1 do
    undefine fetch[k];
    fetch[k].valid := false;
  end;
  undefine pool;
  pool_level := 0;
  for x: block_t do push_pool(x); end;

  rest := start;
  for q: queue_t do
    fill := rest % (BLOCK_CELLS + 1);
    rest := rest / (BLOCK_CELLS + 1);
    undefine memory[q];
    if fill = BLOCK_CELLS then
      memory[q].fill := 0;
      memory[q].count := 0;
      memory[q].open := false;
    else
      memory[q].fill := fill;
      memory[q].count := (fill + 1) % COUNT_LIMIT;
      memory[q].open := true;
      memory[q].tail := pool[0];
      memory[q].head := pool[0];
      pop_pool(1);
    endif;
    reference[q] := memory[q];
  end;

  for b: bank_t do
    undefine read_data[b];
    for e: entry_t do
      undefine entries[b][e];
      entries[b][e].status := FREE;
    end;
    undefine write_register[b];
    write_register[b].valid := false;
    undefine stop[b];
    stop[b].valid := false;
    pause[b] := 0;
  end;

  for k: window_index_t do
    window[k] := pool[0];
    pop_pool(1);
  end;
  window_level := WINDOW_SIZE;
end;
endruleset;

-- Count every block in exactly one place. Uniqueness is asserted where a
-- block moves.
invariant "ownership: no block lost or duplicated"
  pool_level + window_level
  + (fetch[0].valid ? REFILL_SIZE : 0) + (fetch[1].valid ? REFILL_SIZE : 0)
  + owned_count() = BLOCKS;

invariant "state: one write-back entry a queue"
  forall b: bank_t do forall e: entry_t do forall f: entry_t do
    e = f | entries[b][e].status = FREE | entries[b][f].status = FREE
    | entries[b][e].queue != entries[b][f].queue
  endforall endforall endforall;
