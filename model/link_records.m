-- Link and bank write records at the dequeue side

const
  QUEUES: 2;
  BLOCKS: 4;
  BLOCK_CELLS: 2;
  GROUP_LIMIT: 2;
  COUNT_LIMIT: 4;
  RECORD_DEPTH: 3;
  SEQUENCE_LIMIT: 8;

  -- Select the dequeue rules: 0 as specified, 1 a drained tail block is
  -- returned before its successor is named, 2 a cell is read once
  -- lw_count covers it, without waiting for its bank write
  VARIANT: 0;

type
  queue_t: 0..QUEUES-1;
  block_t: scalarset(BLOCKS);
  slot_t: 0..BLOCK_CELLS-1;
  fill_t: 0..BLOCK_CELLS-1;
  read_slot_t: 0..BLOCK_CELLS;
  count_t: 0..COUNT_LIMIT-1;
  size_t: 1..GROUP_LIMIT;
  sequence_t: 0..SEQUENCE_LIMIT-1;
  pool_index_t: 0..BLOCKS-1;
  pool_level_t: 0..BLOCKS;
  record_index_t: 0..RECORD_DEPTH-1;
  chain_index_t: 0..BLOCKS-1;

  cell_status_t: enum { EMPTY, SENT, WRITTEN };

  cell_t: record
    status: cell_status_t;
    queue: queue_t;
    sequence: sequence_t;
  end;

  link_record_t: record
    queue: queue_t;
    previous: block_t;
    next: block_t;
    count: count_t;
  end;

  writer_t: record
    open: boolean;
    tail: block_t;
    fill: fill_t;
    count: count_t;
  end;

  reader_t: record
    open: boolean;
    current: block_t;
    slot: read_slot_t;
    chain: array[chain_index_t] of block_t;
    chain_length: 0..BLOCKS;
    tail: block_t;
    named: 0..COUNT_LIMIT-1;
    enqueued: count_t;
    taken: count_t;
  end;

var
  writer: array[queue_t] of writer_t;
  reader: array[queue_t] of reader_t;
  buffer: array[block_t] of array[slot_t] of cell_t;
  records: array[record_index_t] of link_record_t;
  record_level: 0..RECORD_DEPTH;
  pool: array[pool_index_t] of block_t;
  pool_level: pool_level_t;

-- Functions

function in_pool(x: block_t): boolean;
begin
  for k: pool_index_t do
    if k < pool_level then
      if pool[k] = x then return true; endif;
    endif;
  end;
  return false;
end;

function held(x: block_t): boolean;
begin
  for q: queue_t do
    if writer[q].open then
      if writer[q].tail = x then return true; endif;
    endif;
    if reader[q].open then
      if reader[q].current = x then return true; endif;
      for k: chain_index_t do
        if k < reader[q].chain_length then
          if reader[q].chain[k] = x then return true; endif;
        endif;
      end;
    endif;
  end;
  for k: record_index_t do
    if k < record_level then
      if records[k].next = x then return true; endif;
    endif;
  end;
  return false;
end;

function unread(q: queue_t): 0..SEQUENCE_LIMIT;
var total: 0..SEQUENCE_LIMIT;
begin
  total := 0;
  for x: block_t do
    for s: slot_t do
      if buffer[x][s].status != EMPTY then
        if buffer[x][s].queue = q then total := total + 1; endif;
      endif;
    end;
  end;
  return total;
end;

procedure push_pool(x: block_t);
begin
  assert !in_pool(x) "ownership: block returned twice";
  for s: slot_t do
    assert buffer[x][s].status = EMPTY "ownership: block returned with a cell not read";
  end;
  pool[pool_level] := x;
  pool_level := pool_level + 1;
end;

function pop_pool(): block_t;
var x: block_t;
begin
  x := pool[0];
  for k: pool_index_t do
    if k + 1 < pool_level then
      pool[k] := pool[k + 1];
    else
      undefine pool[k];
    endif;
  end;
  pool_level := pool_level - 1;
  return x;
end;

procedure send_record(q: queue_t; previous: block_t; next: block_t);
begin
  assert record_level < RECORD_DEPTH "record channel overflow";
  records[record_level].queue := q;
  records[record_level].previous := previous;
  records[record_level].next := next;
  undefine records[record_level].count;
  record_level := record_level + 1;
end;

procedure release(q: queue_t);
begin
  push_pool(reader[q].current);
  if reader[q].chain_length > 0 then
    reader[q].current := reader[q].chain[0];
    for k: chain_index_t do
      if k + 1 < reader[q].chain_length then
        reader[q].chain[k] := reader[q].chain[k + 1];
      else
        undefine reader[q].chain[k];
      endif;
    end;
    reader[q].chain_length := reader[q].chain_length - 1;
    reader[q].slot := 0;
  else
    reader[q].open := false;
    undefine reader[q].current;
    undefine reader[q].slot;
  endif;
end;

-- Writer: one group of one queue, with the slots and link records that
-- the tail state gives it

ruleset q: queue_t; size: size_t do
rule "issue group"
  pool_level >= (writer[q].open ? (writer[q].fill + size) / BLOCK_CELLS : (size + BLOCK_CELLS - 1) / BLOCK_CELLS)
  & record_level + (writer[q].open ? (writer[q].fill + size) / BLOCK_CELLS : (size + BLOCK_CELLS - 1) / BLOCK_CELLS)
    <= RECORD_DEPTH
  & unread(q) + size <= SEQUENCE_LIMIT
==>
var
  position: 0..2*BLOCK_CELLS;
  sequence: 0..SEQUENCE_LIMIT;
  block: block_t;
  first: boolean;
  start: 0..RECORD_DEPTH;
  sent: 0..RECORD_DEPTH;
begin
  sequence := unread(q);
  start := record_level;
  if writer[q].open then position := writer[q].fill + 1; else position := 0; endif;
  for r: 0..GROUP_LIMIT-1 do
    if r < size then
      -- Take a new block at a boundary or for a closed queue
      if !writer[q].open | position = BLOCK_CELLS then
        block := pop_pool();
        assert !held(block) "ownership: block taken while held";
        if writer[q].open then
          send_record(q, writer[q].tail, block);
        else
          send_record(q, block, block);
        endif;
        writer[q].open := true;
        writer[q].tail := block;
        position := 0;
      endif;

      assert buffer[writer[q].tail][position].status = EMPTY "data: cell written over an unread cell";
      buffer[writer[q].tail][position].status := SENT;
      buffer[writer[q].tail][position].queue := q;
      buffer[writer[q].tail][position].sequence := sequence;
      writer[q].fill := position;
      sequence := sequence + 1;
      position := position + 1;
    endif;
  end;
  writer[q].count := (writer[q].count + size) % COUNT_LIMIT;

  -- Every record of the group carries the count after the group
  for k: record_index_t do
    if k >= start & k < record_level then
      records[k].count := writer[q].count;
    endif;
  end;
end;
endruleset;

-- Router: bank writes leave in any order

ruleset x: block_t; s: slot_t do
rule "bank write"
  buffer[x][s].status = SENT
==>
begin
  buffer[x][s].status := WRITTEN;
end;
endruleset;

-- Dequeue side

rule "link record"
  record_level > 0
==>
var
  head: link_record_t;
  q: queue_t;
  gap: 0..COUNT_LIMIT-1;
begin
  head := records[0];
  for k: record_index_t do
    if k + 1 < record_level then
      records[k] := records[k + 1];
    else
      undefine records[k];
    endif;
  end;
  record_level := record_level - 1;

  q := head.queue;
  for p: queue_t do
    if reader[p].open then
      assert reader[p].current != head.next "ownership: successor is a block in use";
      for k: chain_index_t do
        if k < reader[p].chain_length then
          assert reader[p].chain[k] != head.next "ownership: successor is a block in use";
        endif;
      end;
    endif;
  end;

  if reader[q].open then
    assert head.previous = reader[q].tail "unexpected link record: previous is not the queue's tail";
    assert reader[q].chain_length < BLOCKS "chain overflow";
    reader[q].chain[reader[q].chain_length] := head.next;
    reader[q].chain_length := reader[q].chain_length + 1;
  else
    assert head.previous = head.next "unexpected link record: queue has no block";
    assert reader[q].named = 0 "unexpected link record: first block named twice";
    reader[q].open := true;
    reader[q].current := head.next;
    reader[q].slot := 0;
  endif;
  reader[q].tail := head.next;

  -- The count covers the cells before this block and 1 to GROUP_LIMIT more
  gap := (head.count + COUNT_LIMIT - (reader[q].named * BLOCK_CELLS) % COUNT_LIMIT) % COUNT_LIMIT;
  assert gap >= 1 & gap <= GROUP_LIMIT "unexpected link record: count";
  reader[q].named := (reader[q].named + 1) % (COUNT_LIMIT / BLOCK_CELLS);
  if VARIANT != 0 then
    reader[q].enqueued := head.count;
  endif;
end;

ruleset q: queue_t do
rule "read cell"
  reader[q].open & reader[q].slot < BLOCK_CELLS
  & (buffer[reader[q].current][reader[q].slot].status = WRITTEN
     | (VARIANT = 2 & reader[q].taken != reader[q].enqueued))
==>
var
  cell: cell_t;
begin
  cell := buffer[reader[q].current][reader[q].slot];
  assert cell.status = WRITTEN "data: cell read before its bank write";
  assert cell.queue = q "data: cell of another queue";
  assert cell.sequence = 0 "order: cell read out of arrival order";
  undefine buffer[reader[q].current][reader[q].slot];
  buffer[reader[q].current][reader[q].slot].status := EMPTY;
  reader[q].slot := reader[q].slot + 1;
  if VARIANT != 0 then
    reader[q].taken := (reader[q].taken + 1) % COUNT_LIMIT;
  endif;

  -- Renumber the queue's other cells
  for x: block_t do
    for s: slot_t do
      if buffer[x][s].status != EMPTY then
        if buffer[x][s].queue = q then
          buffer[x][s].sequence := buffer[x][s].sequence - 1;
        endif;
      endif;
    end;
  end;
end;

-- Keep the tail block until a link record names its successor
rule "next block"
  reader[q].open & reader[q].slot = BLOCK_CELLS & reader[q].chain_length > 0
==>
begin
  release(q);
end;

rule "return drained tail"
  VARIANT = 1 & reader[q].open & reader[q].chain_length = 0
  & reader[q].taken = reader[q].enqueued & reader[q].slot > 0
==>
begin
  release(q);
end;
endruleset;

startstate "reset"
begin
  for q: queue_t do
    undefine writer[q];
    writer[q].open := false;
    writer[q].fill := 0;
    writer[q].count := 0;
    undefine reader[q];
    reader[q].open := false;
    reader[q].chain_length := 0;
    reader[q].named := 0;
    if VARIANT != 0 then
      reader[q].enqueued := 0;
      reader[q].taken := 0;
    endif;
  end;
  for x: block_t do
    for s: slot_t do
      undefine buffer[x][s];
      buffer[x][s].status := EMPTY;
    end;
  end;
  undefine records;
  record_level := 0;
  undefine pool;
  pool_level := 0;
  for x: block_t do push_pool(x); end;
end;

invariant "ownership: every block free or held, never both"
  forall x: block_t do in_pool(x) != held(x) endforall;

invariant "ownership: a free block holds no cell"
  forall x: block_t do
    !in_pool(x) | forall s: slot_t do buffer[x][s].status = EMPTY endforall
  endforall;

liveness "progress: every cell can be read"
  record_level = 0 &
  forall x: block_t do forall s: slot_t do buffer[x][s].status = EMPTY endforall endforall;
