-- SIZES

const
  CELLS: 4;
  QUEUES: 2;
  LINKS_PER_WORD: 4;
  FLUSH_WAIT: 3;                -- edges from the down event to the flush read
  LINGER: 2;                    -- edges an entry outlives its last write
  INGRESS_LATE: 3;              -- latest I2 after the down edge, I0 on that edge
  AGE_LIMIT: 4;                 -- at least FLUSH_WAIT and INGRESS_LATE
  LINK_QUEUES: 1;               -- destinations the link monitor takes down
  SECOND_QUEUE_CELLS: 1;        -- cells the other queue may hold
  LAST_DEQUEUE_STAGE: 6;        -- G1 to G7
  LAST_ENQUEUE_STAGE: 2;        -- I2 to I4
  TABLE_ENTRIES: 5;             -- entries of the in-flight table
  LIFE_ENQUEUE: 2;              -- edges a table entry lives from I3
  LIFE_DEQUEUE: 6;              -- edges a table entry lives from G2
  UNKNOWN_POINTER: CELLS;
  NONE: QUEUES;

type
  cell_t: 0..CELLS - 1;
  pointer_t: 0..CELLS;
  queue_t: 0..QUEUES - 1;
  choice_t: 0..QUEUES;
  event_t: 0..2 * QUEUES;
  count_t: 0..CELLS;
  age_t: 0..7;
  down_age_t: 0..AGE_LIMIT;
  dequeue_stage_t: 0..LAST_DEQUEUE_STAGE;
  enqueue_stage_t: 0..LAST_ENQUEUE_STAGE;
  owner_t: enum { NEVER_USED, FREE, RESERVED, QUEUED, DEQUEUED, FLUSHED };
  table_count_t: 0..LAST_DEQUEUE_STAGE + LAST_ENQUEUE_STAGE + 2;

  word_t: record
    head: pointer_t;
    tail: pointer_t;
    count: count_t;
    descriptor: pointer_t;      -- head stamp, length and tag, as the cell they came with
  end;

  entry_t: record
    valid: boolean;
    word: word_t;
    head_owner: age_t;          -- stage of the dequeue whose next pointer is due
    descriptor_owner: age_t;    -- stage of the dequeue whose descriptor read is due
    since_write: 0..LINGER;
  end;

  dequeue_t: record
    valid: boolean;
    flush: boolean;
    queue: queue_t;
    collided: boolean;          -- read on the edge that wrote the word
    took: boolean;
    left: boolean;
    cell: pointer_t;
    next: pointer_t;
    tail: pointer_t;            -- flush only
    count: count_t;             -- flush only
    sideband: pointer_t;
    sideband_wait: boolean;
    cancel: boolean;
    expected: pointer_t;          -- reference head
    expected_left: boolean;
  end;

  enqueue_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    collided: boolean;
    linked: boolean;
    old_tail: pointer_t;
  end;

  design_t: record
    write_phase: boolean;
    dequeue: array [dequeue_stage_t] of dequeue_t;
    enqueue: array [enqueue_stage_t] of enqueue_t;
    entry: array [queue_t] of entry_t;
    state_word: array [queue_t] of word_t;
    nonempty: array [queue_t] of boolean;
    link: array [cell_t] of pointer_t;
    descriptor: array [cell_t] of pointer_t;
    link_out: pointer_t;
    descriptor_out: pointer_t;
    free_head: pointer_t;
    free_tail: pointer_t;
    free_count: count_t;
    pop_pending: boolean;
    never_used: count_t;
    reserved: pointer_t;
    age_head: array [queue_t] of pointer_t;
    down: array [queue_t] of boolean;
    down_age: array [queue_t] of down_age_t;
    flush_pending: boolean;
    flush_queue: queue_t;
    flushed: array [queue_t] of boolean;
  end;

  reference_t: record
    owner: array [cell_t] of owner_t;
    owner_queue: array [cell_t] of queue_t;
    fifo: array [queue_t] of array [0..CELLS - 1] of pointer_t;
    fifo_count: array [queue_t] of count_t;
  end;

var
  design: design_t;
  reference: reference_t;

-- FUNCTIONS

function EmptyWord(): word_t;
var
  word: word_t;
begin
  word.head := UNKNOWN_POINTER;
  word.tail := UNKNOWN_POINTER;
  word.count := 0;
  word.descriptor := UNKNOWN_POINTER;
  return word;
end;

function StepOf(op: dequeue_t; queue: queue_t): boolean;
begin
  return op.valid & op.queue = queue;
end;

function LeftCells(op: dequeue_t; queue: queue_t): boolean;
begin
  if !op.valid then
    return false;
  endif;
  if op.flush | op.queue != queue then
    return false;
  endif;
  return op.took & op.left;
end;

function InFlight(queue: queue_t): boolean;
begin
  for stage: dequeue_stage_t do
    if StepOf(design.dequeue[stage], queue) then
      return true;
    endif;
  end;
  for stage: enqueue_stage_t do
    if design.enqueue[stage].valid then
      if design.enqueue[stage].queue = queue then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function CountOwned(owner: owner_t; queue: queue_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for cell: cell_t do
    if reference.owner[cell] = owner then
      if reference.owner_queue[cell] = queue then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

-- Older dequeues of the queue whose reload is still due lose it.
procedure CancelReloads(queue: queue_t);
begin
  for stage: dequeue_stage_t do
    if stage > 0 & stage < 5 & StepOf(design.dequeue[stage], queue) then
      if !design.dequeue[stage].flush then
        cover "age reload cancelled" design.dequeue[stage].took & design.dequeue[stage].left;
        design.dequeue[stage].cancel := true;
      endif;
    endif;
  end;
end;

-- Written bits of a link word read on the edge that writes them are unknown.
function LinkRead(before: design_t; address: cell_t; write_address: pointer_t): pointer_t;
begin
  if write_address != UNKNOWN_POINTER then
    if address = write_address then
      return UNKNOWN_POINTER;
    endif;
  endif;
  return before.link[address];
end;

function SameWord(address: cell_t; write_address: pointer_t): boolean;
begin
  if write_address = UNKNOWN_POINTER then
    return false;
  endif;
  return address / LINKS_PER_WORD = write_address / LINKS_PER_WORD;
end;

-- Queue-state word seen at the take edge, from the entry or the macro.
function QueueWord(before: design_t; queue: queue_t; collided: boolean): word_t;
begin
  if before.entry[queue].valid then
    cover "read on the edge that writes the word, taken from the entry" collided;
    return before.entry[queue].word;
  endif;
  assert !collided "queue-state word used from a read on the edge that wrote it";
  if before.nonempty[queue] then
    return before.state_word[queue];
  endif;
  return EmptyWord();
end;

procedure OpenEntry(before: design_t; queue: queue_t; word: word_t);
begin
  if !before.entry[queue].valid then
    undefine design.entry[queue];
    design.entry[queue].valid := true;
    design.entry[queue].word := word;
  endif;
end;

-- RESET

-- A reset of the slice at any edge leaves the registers below and every
-- macro word unknown, which is the start state.
procedure Reset();
begin
  undefine design;
  undefine reference;
  design.write_phase := true;
  for stage: dequeue_stage_t do
    design.dequeue[stage].valid := false;
  end;
  for stage: enqueue_stage_t do
    design.enqueue[stage].valid := false;
  end;
  for queue: queue_t do
    design.entry[queue].valid := false;
    design.nonempty[queue] := false;
    design.age_head[queue] := UNKNOWN_POINTER;
    design.down[queue] := false;
    design.flushed[queue] := false;
    reference.fifo_count[queue] := 0;
  end;
  for cell: cell_t do
    design.link[cell] := UNKNOWN_POINTER;
    design.descriptor[cell] := UNKNOWN_POINTER;
    reference.owner[cell] := NEVER_USED;
  end;
  design.free_head := UNKNOWN_POINTER;
  design.free_tail := UNKNOWN_POINTER;
  design.free_count := 0;
  design.pop_pending := false;
  design.never_used := 0;
  design.reserved := UNKNOWN_POINTER;
  design.flush_pending := false;
end;

-- EDGE START

procedure Advance();
begin
  for k := 1 to LAST_DEQUEUE_STAGE do
    design.dequeue[LAST_DEQUEUE_STAGE + 1 - k] := design.dequeue[LAST_DEQUEUE_STAGE - k];
  end;
  undefine design.dequeue[0];
  design.dequeue[0].valid := false;

  for k := 1 to LAST_ENQUEUE_STAGE do
    design.enqueue[LAST_ENQUEUE_STAGE + 1 - k] := design.enqueue[LAST_ENQUEUE_STAGE - k];
  end;
  undefine design.enqueue[0];
  design.enqueue[0].valid := false;

  for queue: queue_t do
    alias entry: design.entry[queue] do
      if entry.valid then
        if !isundefined(entry.head_owner) then
          entry.head_owner := entry.head_owner + 1;
        endif;
        if !isundefined(entry.descriptor_owner) then
          entry.descriptor_owner := entry.descriptor_owner + 1;
        endif;
        if !isundefined(entry.since_write) then
          if entry.since_write < LINGER then
            entry.since_write := entry.since_write + 1;
          endif;
        endif;
      endif;
    end;
    if design.down[queue] then
      if design.down_age[queue] < AGE_LIMIT then
        design.down_age[queue] := design.down_age[queue] + 1;
      endif;
    endif;
  end;
end;

-- LINK MONITOR

procedure ApplyEvent(event: event_t);
var
  queue: queue_t;
begin
  if event = 0 then
    return;
  endif;
  if event <= QUEUES then
    queue := event - 1;
    design.down[queue] := true;
    design.down_age[queue] := 0;
    design.flush_pending := true;
    design.flush_queue := queue;
  else
    queue := event - QUEUES - 1;
    design.down[queue] := false;
    undefine design.down_age[queue];
    design.flushed[queue] := false;
  endif;
end;

-- W EDGE

-- G6: new head's descriptor into the entry, age reload, beat 0 with its sideband
procedure DescriptorReturn(before: design_t);
var
  queue: queue_t;
begin
  alias op: design.dequeue[5] do
    if op.valid then
      if !op.flush & op.took then
        queue := op.queue;
        if op.left then
          if !isundefined(design.entry[queue].descriptor_owner) then
            if design.entry[queue].descriptor_owner = 5 then
              design.entry[queue].word.descriptor := before.descriptor_out;
              undefine design.entry[queue].descriptor_owner;
            endif;
          endif;
          cover "late descriptor kept out of the entry" !isundefined(design.entry[queue].descriptor_owner);
          if !op.cancel then
            assert before.descriptor_out != UNKNOWN_POINTER "age reload from an unknown stamp";
            design.age_head[queue] := before.descriptor_out;
          endif;
          alias younger: design.dequeue[3] do
            if younger.valid then
              if younger.queue = queue & !younger.flush then
                if younger.took then
                  if younger.sideband_wait then
                    younger.sideband := before.descriptor_out;
                    younger.sideband_wait := false;
                  endif;
                endif;
              endif;
            endif;
          end;
        endif;

        assert !op.sideband_wait "beat 0 leaves before its sideband is known";
        assert op.sideband = op.expected "cell leaves with another cell's stamp, length and tag";
      endif;
    endif;
  end;
end;

-- G4: next pointer from the link macro output
procedure NextPointer(before: design_t);
var
  queue: queue_t;
begin
  alias op: design.dequeue[3] do
    if op.valid then
      if !op.flush & op.took & op.left then
        queue := op.queue;
        op.next := before.link_out;
        if !isundefined(design.entry[queue].head_owner) then
          if design.entry[queue].head_owner = 3 then
            design.entry[queue].word.head := before.link_out;
            undefine design.entry[queue].head_owner;
          endif;
        endif;
      endif;
    endif;
  end;
end;

-- G2: head, count and sideband of a dequeue, or the whole list of a flush
procedure Take(before: design_t);
var
  queue: queue_t;
  word: word_t;
  forward: boolean;
begin
  alias op: design.dequeue[1] do
    if !op.valid then
      return;
    endif;
    queue := op.queue;
    word := QueueWord(before, queue, op.collided);

    -- A grant that finds its queue empty is dropped here and writes nothing.
    if !op.flush & word.count = 0 then
      assert op.expected = UNKNOWN_POINTER "grant dropped while its queue holds cells";
      undefine op;
      op.valid := false;
      return;
    endif;
    if !op.flush then
      OpenEntry(before, queue, word);
    endif;

    -- Only a dequeue of this queue in the previous R phase that left cells
    -- behind has its next pointer on the link output now.
    forward := LeftCells(design.dequeue[3], queue);

    if op.flush then
      assert word.count = CountOwned(FLUSHED, queue) "flush sees another count than the queue holds";
      if word.count = 0 then
        op.took := false;
      else
        op.took := true;
        if forward then
          op.cell := before.link_out;
        else
          op.cell := word.head;
        endif;
        op.tail := word.tail;
        op.count := word.count;
        cover "flush takes its head from the link output" forward;
      endif;
      -- A flush empties an entry it finds and opens none, and writes no queue state.
      if before.entry[queue].valid then
        design.entry[queue].word := EmptyWord();
        undefine design.entry[queue].head_owner;
        undefine design.entry[queue].descriptor_owner;
      endif;
      design.nonempty[queue] := false;
      design.age_head[queue] := UNKNOWN_POINTER;
      CancelReloads(queue);
      return;
    endif;

    op.took := true;
    if forward then
      op.cell := before.link_out;
    else
      op.cell := word.head;
    endif;
    cover "head taken from the link output" forward;
    assert op.cell != UNKNOWN_POINTER "head taken from an unknown value";
    assert op.expected != UNKNOWN_POINTER "dequeue of an empty queue took a cell";
    assert op.cell = op.expected "dequeue took a cell other than the queue head";
    op.left := word.count > 1;
    assert op.left = op.expected_left "dequeue sees another count than the queue holds";
    op.cancel := false;

    -- SIDEBAND
    if forward then
      op.sideband_wait := true;
      cover "sideband waits for the preceding descriptor read" true;
    elsif LeftCells(design.dequeue[5], queue) & !design.dequeue[5].cancel & !StepOf(design.dequeue[3], queue) then
      op.sideband := before.descriptor_out;
      op.sideband_wait := false;
      cover "sideband taken from the returning descriptor read" true;
    else
      op.sideband := word.descriptor;
      op.sideband_wait := false;
      assert op.sideband != UNKNOWN_POINTER "sideband from an unknown descriptor";
    endif;

    -- ENTRY
    design.entry[queue].word.count := word.count - 1;
    if op.left then
      design.entry[queue].word.head := UNKNOWN_POINTER;
      design.entry[queue].head_owner := 1;
      design.entry[queue].word.descriptor := UNKNOWN_POINTER;
      design.entry[queue].descriptor_owner := 1;
    else
      design.entry[queue].word := EmptyWord();
      undefine design.entry[queue].head_owner;
      undefine design.entry[queue].descriptor_owner;
      design.nonempty[queue] := false;
    endif;
  end;
end;

-- I2: a cell that passed the ingress checks
procedure Arrive(before: design_t; queue: queue_t);
var
  cell: cell_t;
begin
  assert before.reserved != UNKNOWN_POINTER "arrival without a reserved cell";
  assert !(design.down[queue] & design.flushed[queue]) "cell committed to a queue after its flush";
  cell := before.reserved;
  design.descriptor[cell] := cell;
  design.reserved := UNKNOWN_POINTER;

  alias op: design.enqueue[0] do
    op.valid := true;
    op.queue := queue;
    op.cell := cell;
    if design.enqueue[2].valid then
      op.collided := design.enqueue[2].queue = queue;
    else
      op.collided := false;
    endif;
  end;

  assert reference.owner[cell] = RESERVED "arriving cell was not reserved";
  reference.owner[cell] := QUEUED;
  reference.owner_queue[cell] := queue;
  reference.fifo[queue][reference.fifo_count[queue]] := cell;
  reference.fifo_count[queue] := reference.fifo_count[queue] + 1;
end;

procedure WriteEdge(before: design_t; arrival: choice_t);
var
  write_address: pointer_t;
  write_data: pointer_t;
  popped: pointer_t;
begin
  -- LINK WRITE OF I4
  write_address := UNKNOWN_POINTER;
  popped := UNKNOWN_POINTER;
  alias op: design.enqueue[2] do
    if op.valid then
      if op.linked then
        write_address := op.old_tail;
        write_data := op.cell;
      endif;
    endif;
  end;

  -- DEQUEUE STAGES, OLDEST FIRST
  DescriptorReturn(before);
  NextPointer(before);
  Take(before);

  -- I4: QUEUE-STATE WRITE
  alias op: design.enqueue[2] do
    if op.valid then
      assert before.entry[op.queue].valid "queue-state write without an entry";
      design.state_word[op.queue] := before.entry[op.queue].word;
      design.entry[op.queue].since_write := 0;
    endif;
  end;

  -- I2
  if arrival != NONE then
    Arrive(before, arrival);
  endif;

  -- ALLOCATION
  undefine design.link_out;
  undefine design.descriptor_out;
  if design.reserved = UNKNOWN_POINTER then
    if before.never_used < CELLS then
      design.reserved := before.never_used;
      design.never_used := before.never_used + 1;
      assert reference.owner[before.never_used] = NEVER_USED "never-used cell already handed out";
      reference.owner[before.never_used] := RESERVED;
    elsif before.free_count > 0 then
      popped := before.free_head;
      assert popped != UNKNOWN_POINTER "pop of an unknown free-list head";
      design.link_out := LinkRead(before, popped, write_address);
      cover "pop reads a link word the enqueue writes" SameWord(popped, write_address);
      design.pop_pending := true;
      design.reserved := popped;
      assert reference.owner[popped] = FREE "popped cell was not free";
      reference.owner[popped] := RESERVED;
    endif;
  endif;

  -- LINK MACRO
  if write_address != UNKNOWN_POINTER then
    design.link[write_address] := write_data;
  endif;
  if popped != UNKNOWN_POINTER & popped != write_address then
    design.link[popped] := UNKNOWN_POINTER;
  endif;
end;

-- R EDGE

-- I3: old tail and count, new tail, head when the queue was empty
procedure EnqueueTake(before: design_t);
var
  queue: queue_t;
  word: word_t;
begin
  alias op: design.enqueue[1] do
    if !op.valid then
      return;
    endif;
    queue := op.queue;
    word := QueueWord(before, queue, op.collided);
    OpenEntry(before, queue, word);
    op.linked := word.count > 0;
    if op.linked then
      assert word.tail != UNKNOWN_POINTER "enqueue links behind an unknown tail";
      op.old_tail := word.tail;
    endif;
    design.entry[queue].word.tail := op.cell;
    design.entry[queue].word.count := word.count + 1;
    if !op.linked then
      design.entry[queue].word.head := op.cell;
      design.entry[queue].word.descriptor := op.cell;
      undefine design.entry[queue].head_owner;
      undefine design.entry[queue].descriptor_owner;
      design.age_head[queue] := op.cell;
      CancelReloads(queue);
    endif;
    design.nonempty[queue] := true;
  end;
end;

-- F3: the flushed list must be exactly the cells the queue held
procedure SpliceCheck(before: design_t; head: pointer_t; tail: pointer_t; count: count_t; queue: queue_t);
var
  cell: pointer_t;
  left: count_t;
begin
  cell := head;
  left := count;
  for k: cell_t do
    if left > 0 then
      assert cell != UNKNOWN_POINTER "splice walks into an unknown link";
      assert reference.owner[cell] = FLUSHED "splice frees a cell the queue did not hold";
      assert reference.owner_queue[cell] = queue "splice frees another queue's cell";
      reference.owner[cell] := FREE;
      undefine reference.owner_queue[cell];
      design.descriptor[cell] := UNKNOWN_POINTER;
      if left = 1 then
        assert cell = tail "spliced list ends away from the queue tail";
      else
        cell := before.link[cell];
      endif;
      left := left - 1;
    endif;
  end;
  assert CountOwned(FLUSHED, queue) = 0 "splice leaves cells of the queue behind";
end;

procedure Launch(grant: choice_t);
var
  queue: queue_t;
begin
  alias op: design.dequeue[0] do
    if design.flush_pending & design.down_age[design.flush_queue] >= FLUSH_WAIT then
      queue := design.flush_queue;
      op.valid := true;
      op.flush := true;
      op.queue := queue;
      op.collided := StepOf(design.dequeue[6], queue);
      design.flush_pending := false;
      undefine design.flush_queue;
      design.flushed[queue] := true;
      for cell: cell_t do
        if reference.owner[cell] = QUEUED then
          if reference.owner_queue[cell] = queue then
            reference.owner[cell] := FLUSHED;
          endif;
        endif;
      end;
      undefine reference.fifo[queue];
      reference.fifo_count[queue] := 0;
      return;
    endif;

    if grant = NONE then
      return;
    endif;
    queue := grant;
    op.valid := true;
    op.flush := false;
    op.queue := queue;
    op.collided := StepOf(design.dequeue[6], queue);
    if reference.fifo_count[queue] = 0 then
      op.expected := UNKNOWN_POINTER;
      op.expected_left := false;
      return;
    endif;
    op.expected := reference.fifo[queue][0];
    assert reference.owner[op.expected] = QUEUED "reference head not queued";
    reference.owner[op.expected] := DEQUEUED;
    undefine reference.owner_queue[op.expected];
    for index := 0 to CELLS - 2 do
      if index + 1 < reference.fifo_count[queue] then
        reference.fifo[queue][index] := reference.fifo[queue][index + 1];
      else
        undefine reference.fifo[queue][index];
      endif;
    end;
    undefine reference.fifo[queue][CELLS - 1];
    reference.fifo_count[queue] := reference.fifo_count[queue] - 1;
    op.expected_left := reference.fifo_count[queue] > 0;
  end;
end;

procedure ReadEdge(before: design_t; grant: choice_t);
var
  append: boolean;
  append_head: pointer_t;
  append_tail: pointer_t;
  append_count: count_t;
  base_count: count_t;
  base_head: pointer_t;
  write_address: pointer_t;
  write_data: pointer_t;
begin
  -- APPEND OR SPLICE OF G3
  append := false;
  alias op: design.dequeue[2] do
    if op.valid then
      if op.took then
        append := true;
        append_head := op.cell;
        if op.flush then
          append_tail := op.tail;
          append_count := op.count;
        else
          append_tail := op.cell;
          append_count := 1;
        endif;
      endif;
    endif;
  end;

  -- POP AGAINST APPEND OR SPLICE
  base_count := before.free_count;
  base_head := before.free_head;
  if before.pop_pending then
    base_count := base_count - 1;
    base_head := before.link_out;
  endif;
  write_address := UNKNOWN_POINTER;
  if append & base_count > 0 then
    assert before.free_tail != UNKNOWN_POINTER "append behind an unknown free-list tail";
    write_address := before.free_tail;
    write_data := append_head;
  endif;
  if append then
    cover "pop of the last free cell against an append" before.pop_pending & before.free_count = 1 & !design.dequeue[2].flush;
    cover "pop of the last free cell against a splice" before.pop_pending & before.free_count = 1 & design.dequeue[2].flush;
  endif;

  -- G7: QUEUE-STATE WRITE OF THE MERGED ENTRY
  alias op: design.dequeue[6] do
    if op.valid & !op.flush then
      assert before.entry[op.queue].valid "queue-state write without an entry";
      design.state_word[op.queue] := before.entry[op.queue].word;
      design.entry[op.queue].since_write := 0;
    endif;
  end;

  -- G5: NEW HEAD'S DESCRIPTOR
  undefine design.descriptor_out;
  alias op: design.dequeue[4] do
    if op.valid then
      if !op.flush & op.took & op.left then
        assert op.next != UNKNOWN_POINTER "descriptor read at an unknown next pointer";
        design.descriptor_out := before.descriptor[op.next];
      endif;
    endif;
  end;

  -- I3
  EnqueueTake(before);

  -- G3: CELL READ, NEXT POINTER READ, FREE
  undefine design.link_out;
  alias op: design.dequeue[2] do
    if op.valid then
      if op.took then
        if op.flush then
          SpliceCheck(before, op.cell, op.tail, op.count, op.queue);
          cover "splice while an older dequeue of the queue is in flight" LeftCells(design.dequeue[4], op.queue);
        else
          design.link_out := LinkRead(before, op.cell, write_address);
          cover "next pointer read from a link word the free list writes" SameWord(op.cell, write_address) & op.left;
          assert before.descriptor[op.cell] = op.expected "cell overwritten before it was read";
          assert reference.owner[op.cell] = DEQUEUED "cell freed twice";
          reference.owner[op.cell] := FREE;
          design.descriptor[op.cell] := UNKNOWN_POINTER;
        endif;
      endif;
    endif;
  end;

  -- FREE-LIST REGISTERS
  if append then
    if base_count > 0 then
      assert base_head != UNKNOWN_POINTER "free-list head from an unknown link";
      design.free_head := base_head;
    else
      design.free_head := append_head;
    endif;
    design.free_tail := append_tail;
    design.free_count := base_count + append_count;
  else
    design.free_count := base_count;
    if base_count > 0 then
      assert base_head != UNKNOWN_POINTER "free-list head from an unknown link";
      design.free_head := base_head;
    else
      design.free_head := UNKNOWN_POINTER;
      design.free_tail := UNKNOWN_POINTER;
    endif;
  endif;
  design.pop_pending := false;

  -- LINK MACRO
  if write_address != UNKNOWN_POINTER then
    design.link[write_address] := write_data;
  endif;
  if append & !design.dequeue[2].flush then
    if append_head != write_address then
      design.link[append_head] := UNKNOWN_POINTER;
    endif;
  endif;

  -- G1
  Launch(grant);
end;

-- EDGE END

-- Fields no later stage reads are dropped, so states differ only in what matters.
procedure Retire();
begin
  for stage: dequeue_stage_t do
    alias op: design.dequeue[stage] do
      if op.valid then
        if stage >= 1 then
          undefine op.collided;
        endif;
        if stage >= 2 then
          undefine op.cell;
          undefine op.tail;
          undefine op.count;
          if op.flush then
            undefine op;
            op.valid := false;
          endif;
        endif;
        if stage >= 4 then
          undefine op.next;
        endif;
        if stage >= 5 then
          undefine op.took;
          undefine op.left;
          undefine op.sideband;
          undefine op.sideband_wait;
          undefine op.cancel;
          undefine op.expected;
          undefine op.expected_left;
        endif;
      endif;
    end;
  end;
  for stage: enqueue_stage_t do
    alias op: design.enqueue[stage] do
      if op.valid then
        if stage >= 1 then
          undefine op.collided;
        endif;
        if stage >= 2 then
          undefine op.cell;
          undefine op.linked;
          undefine op.old_tail;
        endif;
      endif;
    end;
  end;
end;

procedure ReleaseEntries();
begin
  for queue: queue_t do
    if !InFlight(queue) & !design.nonempty[queue] then
      design.age_head[queue] := UNKNOWN_POINTER;
    endif;
    alias entry: design.entry[queue] do
      if entry.valid & !InFlight(queue) then
        assert !isundefined(entry.since_write) "entry never written";
        if entry.since_write >= LINGER then
          undefine entry;
          entry.valid := false;
        endif;
      endif;
    end;
  end;
end;

procedure Edge(arrival: choice_t; grant: choice_t; event: event_t);
var
  before: design_t;
begin
  before := design;
  Advance();
  ApplyEvent(event);
  if before.write_phase then
    WriteEdge(before, arrival);
  else
    ReadEdge(before, grant);
  endif;
  Retire();
  ReleaseEntries();
  design.write_phase := !before.write_phase;
end;

-- ENVIRONMENT

-- A cell passes when its last beat came no later than the down edge.
function Passes(queue: queue_t; event: event_t): boolean;
begin
  if event = queue + 1 then
    return true;
  endif;
  if !design.down[queue] then
    return true;
  endif;
  return design.down_age[queue] + 1 <= INGRESS_LATE;
end;

function Allowed(arrival: choice_t; grant: choice_t; event: event_t): boolean;
begin
  if event != 0 then
    if design.flush_pending then
      return false;
    endif;
    if event <= QUEUES then
      if event > LINK_QUEUES then
        return false;
      endif;
      if design.down[event - 1] then
        return false;
      endif;
    else
      if event - QUEUES > LINK_QUEUES then
        return false;
      endif;
      if !design.down[event - QUEUES - 1] then
        return false;
      endif;
    endif;
  endif;
  if design.write_phase then
    if grant != NONE then
      return false;
    endif;
    if arrival != NONE then
      if design.reserved = UNKNOWN_POINTER then
        return false;
      endif;
      if !Passes(arrival, event) then
        return false;
      endif;
      if arrival > 0 & reference.fifo_count[arrival] >= SECOND_QUEUE_CELLS then
        return false;
      endif;
    endif;
  else
    if arrival != NONE then
      return false;
    endif;
    -- The scheduler's view lags, so a grant may still reach a queue that a
    -- step in flight is emptying.
    if grant != NONE then
      if !design.nonempty[grant] & !InFlight(grant) then
        return false;
      endif;
    endif;
    if grant != NONE & design.flush_pending then
      if design.down_age[design.flush_queue] + 1 >= FLUSH_WAIT then
        return false;
      endif;
    endif;
  endif;
  return true;
end;

startstate "reset"
begin
  Reset();
end;

ruleset arrival: choice_t; event: event_t do
  rule "W edge"
    design.write_phase & Allowed(arrival, NONE, event)
  ==>
  begin
    Edge(arrival, NONE, event);
  end;
end;

ruleset grant: choice_t; event: event_t do
  rule "R edge"
    !design.write_phase & Allowed(NONE, grant, event)
  ==>
  begin
    Edge(NONE, grant, event);
  end;
end;

-- OWNERSHIP

function FreeListMatches(): boolean;
var
  cell: pointer_t;
  left: count_t;
  seen: count_t;
begin
  left := design.free_count;
  cell := design.free_head;
  if design.pop_pending then
    if left = 0 then
      return false;
    endif;
    left := left - 1;
    cell := design.link_out;
  endif;
  seen := 0;
  for k: cell_t do
    if left > 0 then
      if cell = UNKNOWN_POINTER then
        return false;
      endif;
      if reference.owner[cell] != FREE then
        return false;
      endif;
      seen := seen + 1;
      if left = 1 then
        if cell != design.free_tail then
          return false;
        endif;
      else
        cell := design.link[cell];
      endif;
      left := left - 1;
    endif;
  end;
  for k: cell_t do
    if reference.owner[k] = FREE then
      if seen = 0 then
        return false;
      endif;
      seen := seen - 1;
    endif;
  end;
  return seen = 0;
end;

function HeldInFlight(cell: cell_t): boolean;
begin
  for stage := 0 to 1 do
    alias op: design.dequeue[stage] do
      if op.valid then
        if !op.flush & op.expected != UNKNOWN_POINTER then
          if op.expected = cell then
            return true;
          endif;
        endif;
      endif;
    end;
  end;
  return false;
end;

function FlushInFlight(queue: queue_t): boolean;
begin
  for stage := 0 to 1 do
    if StepOf(design.dequeue[stage], queue) then
      if design.dequeue[stage].flush then
        return true;
      endif;
    endif;
  end;
  return false;
end;

invariant "every cell in exactly one place"
  FreeListMatches()
  & forall cell: cell_t do
      (cell >= design.never_used) = (reference.owner[cell] = NEVER_USED)
      & (reference.owner[cell] = RESERVED) = (design.reserved = cell)
      & (reference.owner[cell] = DEQUEUED) = HeldInFlight(cell)
      & (reference.owner[cell] = FLUSHED -> FlushInFlight(reference.owner_queue[cell]))
    end
  & forall queue: queue_t do
      CountOwned(QUEUED, queue) = reference.fifo_count[queue]
      & forall index: cell_t do
          index < reference.fifo_count[queue]
          -> (reference.owner[reference.fifo[queue][index]] = QUEUED
              & reference.owner_queue[reference.fifo[queue][index]] = queue
              & design.descriptor[reference.fifo[queue][index]] = reference.fifo[queue][index])
        end
    end;

-- ORDER AND DATA AT REST

function QueueMatches(queue: queue_t): boolean;
var
  word: word_t;
  cell: pointer_t;
begin
  if InFlight(queue) then
    return true;
  endif;
  if design.entry[queue].valid then
    word := design.entry[queue].word;
    if design.nonempty[queue] != (word.count > 0) then
      return false;
    endif;
    if word.count > 0 & design.state_word[queue] != word then
      return false;
    endif;
  elsif design.nonempty[queue] then
    word := design.state_word[queue];
  else
    word := EmptyWord();
  endif;
  if word.count != reference.fifo_count[queue] then
    return false;
  endif;
  if word.count = 0 then
    return true;
  endif;
  if word.descriptor != reference.fifo[queue][0] then
    return false;
  endif;
  if design.age_head[queue] != reference.fifo[queue][0] then
    return false;
  endif;
  cell := word.head;
  for index: cell_t do
    if index < word.count then
      if cell = UNKNOWN_POINTER then
        return false;
      endif;
      if cell != reference.fifo[queue][index] then
        return false;
      endif;
      if index = word.count - 1 then
        if cell != word.tail then
          return false;
        endif;
      else
        cell := design.link[cell];
      endif;
    endif;
  end;
  return true;
end;

invariant "each queue at rest holds its cells in arrival order"
  forall queue: queue_t do
    QueueMatches(queue)
  end;

-- AGE

-- The age follows the cell taken by the oldest dequeue whose reload is
-- still due, else the queue head.
function AgeMatches(queue: queue_t): boolean;
begin
  if design.enqueue[0].valid then
    if design.enqueue[0].queue = queue then
      return true;
    endif;
  endif;
  for k := 0 to 4 do
    alias op: design.dequeue[4 - k] do
      if StepOf(op, queue) then
        if !op.flush & op.expected_left then
          if isundefined(op.cancel) then
            return design.age_head[queue] = op.expected;
          elsif !op.cancel then
            return design.age_head[queue] = op.expected;
          endif;
        endif;
      endif;
    end;
  end;
  if reference.fifo_count[queue] = 0 then
    return true;
  endif;
  return design.age_head[queue] = reference.fifo[queue][0];
end;

invariant "age follows the head in dequeue order"
  forall queue: queue_t do
    AgeMatches(queue)
  end;

-- IN-FLIGHT TABLE

-- Table entries held in the cycle after the edge, counted as if each step had a
-- queue of its own, because a step that finds its queue's entry takes no other.
-- A step at stage 0 merges on the next edge and takes an entry that is free now,
-- since an entry that expires on that edge is not yet free.
function TableEntries(): table_count_t;
var
  total: table_count_t;
begin
  total := 0;
  for stage := 0 to LIFE_DEQUEUE do
    alias op: design.dequeue[stage] do
      if op.valid & !op.flush then
        if stage > 0 then
          total := total + 1;
        elsif op.expected != UNKNOWN_POINTER then
          total := total + 1;
        endif;
      endif;
    end;
  end;
  for stage := 0 to LIFE_ENQUEUE do
    if design.enqueue[stage].valid then
      total := total + 1;
    endif;
  end;
  return total;
end;

invariant "every merge finds a free table entry"
  TableEntries() <= TABLE_ENTRIES;

cover "every table entry taken"
  TableEntries() = TABLE_ENTRIES;

-- DEADLOCK

function Drained(): boolean;
begin
  if design.flush_pending then
    return false;
  endif;
  for queue: queue_t do
    if InFlight(queue) | reference.fifo_count[queue] > 0 then
      return false;
    endif;
  end;
  return true;
end;

liveness "every queued cell can leave"
  Drained();
