-- SIZES

const
  CELLS: 3;
  QUEUES: 2;                    -- two destinations of one class
  CREDITS: 2;
  SEQUENCES: 2;                 -- cell tags per queue, counted modulo
  LINK_DESTINATIONS: 1;         -- destinations the link monitor takes down
  LAUNCHED: 1;                  -- cells launched and not yet sent
  HISTORY: 8;                   -- tags the reference holds per queue

type
  cell_t: scalarset (CELLS);
  queue_t: 0..QUEUES - 1;
  count_t: 0..CELLS;
  credit_t: 0..CREDITS;
  sequence_t: 0..SEQUENCES - 1;
  beat_t: enum { BEAT0, LAST };

  cell_tag_t: record
    queue: queue_t;
    sequence: sequence_t;
  end;

  beat_message_t: record
    full: boolean;
    beat: beat_t;
    tag: cell_tag_t;
  end;

  link_message_t: record
    full: boolean;
    up: boolean;
    destination: queue_t;
  end;

  grant_message_t: record
    full: boolean;
    queue: queue_t;
  end;

  ingress_t: enum { WAIT_BEAT0, WAIT_LAST };

var
  -- SEGMENTER
  segmenter_busy: boolean;
  segmenter_tag: cell_tag_t;
  segmenter_next: array [queue_t] of sequence_t;
  segment_channel: beat_message_t;

  -- SCHEDULER, LINK MONITOR, FRAMER
  grant_channel: grant_message_t;
  link_channel: link_message_t;
  monitor_down: array [queue_t] of boolean;
  monitor_replay: array [queue_t] of boolean;
  egress_channel: beat_message_t;
  framer_held: credit_t;
  framer_partial: boolean;
  framer_tag: cell_tag_t;
  credit_pulses: credit_t;

  -- SLICE
  in_reset: boolean;
  ingress: ingress_t;
  ingress_tag: cell_tag_t;
  ingress_drop: boolean;
  reserved_valid: boolean;
  reserved: cell_t;
  never_used: array [cell_t] of boolean;
  free: array [cell_t] of boolean;
  queue_cells: array [queue_t] of array [0..CELLS - 1] of cell_t;
  queue_count: array [queue_t] of count_t;
  cell_tag: array [cell_t] of cell_tag_t;
  launched: array [0..LAUNCHED - 1] of cell_tag_t;
  launched_count: 0..LAUNCHED;
  egress_last_due: boolean;
  credits: credit_t;
  credits_loaded: boolean;
  down: array [queue_t] of boolean;
  flush_pending: array [queue_t] of boolean;

  -- REFERENCE
  expected: array [queue_t] of array [0..HISTORY - 1] of sequence_t;
  expected_count: array [queue_t] of 0..HISTORY;
  segment_cut: boolean;
  egress_cut: boolean;
  reset_left: boolean;

-- FUNCTIONS

procedure ExpectPush(tag: cell_tag_t);
begin
  assert expected_count[tag.queue] < HISTORY "reference history too short";
  expected[tag.queue][expected_count[tag.queue]] := tag.sequence;
  expected_count[tag.queue] := expected_count[tag.queue] + 1;
end;

procedure ExpectPop(queue: queue_t);
begin
  for index := 0 to HISTORY - 2 do
    if index + 1 < expected_count[queue] then
      expected[queue][index] := expected[queue][index + 1];
    else
      undefine expected[queue][index];
    endif;
  end;
  undefine expected[queue][HISTORY - 1];
  expected_count[queue] := expected_count[queue] - 1;
end;

-- Drops the newest tags of a queue, for cells lost to a flush or a reset.
procedure ExpectDrop(queue: queue_t; count: 0..HISTORY);
begin
  assert expected_count[queue] >= count "reference lost track of a queue";
  for index := 0 to HISTORY - 1 do
    if index >= expected_count[queue] - count then
      undefine expected[queue][index];
    endif;
  end;
  expected_count[queue] := expected_count[queue] - count;
end;

procedure FreeCell(cell: cell_t);
begin
  free[cell] := true;
end;

procedure FlushQueue(queue: queue_t);
begin
  ExpectDrop(queue, queue_count[queue]);
  for index := 0 to CELLS - 1 do
    if index < queue_count[queue] then
      FreeCell(queue_cells[queue][index]);
      undefine cell_tag[queue_cells[queue][index]];
    endif;
  end;
  undefine queue_cells[queue];
  queue_count[queue] := 0;
end;

-- SLICE RESET

procedure ClearSlice();
begin
  ingress := WAIT_BEAT0;
  undefine ingress_tag;
  undefine ingress_drop;
  reserved_valid := false;
  undefine reserved;
  for cell: cell_t do
    never_used[cell] := true;
    free[cell] := false;
  end;
  undefine queue_cells;
  undefine cell_tag;
  undefine launched;
  launched_count := 0;
  egress_last_due := false;
  credits := 0;
  credits_loaded := false;
  for queue: queue_t do
    queue_count[queue] := 0;
    down[queue] := false;
    flush_pending[queue] := false;
  end;
end;

startstate "power on"
begin
  undefine segmenter_tag;
  segmenter_busy := false;
  segment_channel.full := false;
  undefine segment_channel.beat;
  undefine segment_channel.tag;
  grant_channel.full := false;
  undefine grant_channel.queue;
  link_channel.full := false;
  undefine link_channel.up;
  undefine link_channel.destination;
  egress_channel.full := false;
  undefine egress_channel.beat;
  undefine egress_channel.tag;
  framer_held := 0;
  framer_partial := false;
  undefine framer_tag;
  credit_pulses := 0;
  in_reset := false;
  ClearSlice();
  for queue: queue_t do
    segmenter_next[queue] := 0;
    monitor_down[queue] := false;
    monitor_replay[queue] := false;
    expected_count[queue] := 0;
  end;
  undefine expected;
  segment_cut := false;
  egress_cut := false;
  reset_left := true;
end;

-- SEGMENTER

ruleset queue: queue_t do
  rule "segmenter offers beat 0"
    !segmenter_busy & !segment_channel.full
  ==>
  begin
    segmenter_busy := true;
    segmenter_tag.queue := queue;
    segmenter_tag.sequence := segmenter_next[queue];
    segmenter_next[queue] := (segmenter_next[queue] + 1) % SEQUENCES;
    segment_channel.full := true;
    segment_channel.beat := BEAT0;
    segment_channel.tag := segmenter_tag;
  end;
end;

rule "segmenter offers the last beat"
  segmenter_busy & !segment_channel.full
==>
begin
  segment_channel.full := true;
  segment_channel.beat := LAST;
  segment_channel.tag := segmenter_tag;
  segmenter_busy := false;
  undefine segmenter_tag;
end;

-- SCHEDULER

-- Its view of the queues lags, so a grant can still find its queue empty
-- after it waited in the channel or the skid buffer.
ruleset queue: queue_t do
  rule "scheduler grants"
    !grant_channel.full & queue_count[queue] > 0
  ==>
  begin
    grant_channel.full := true;
    grant_channel.queue := queue;
  end;
end;

-- LINK MONITOR

ruleset destination: queue_t do
  rule "link changes"
    destination < LINK_DESTINATIONS & !link_channel.full & !monitor_replay[destination]
  ==>
  begin
    monitor_down[destination] := !monitor_down[destination];
    link_channel.full := true;
    link_channel.up := !monitor_down[destination];
    link_channel.destination := destination;
  end;

  -- Once lnk_ready rises after a reset of the slice, every down destination
  -- is reported again.
  rule "monitor reports a down destination again"
    !link_channel.full & monitor_replay[destination] & !in_reset
  ==>
  begin
    monitor_replay[destination] := false;
    link_channel.full := true;
    link_channel.up := false;
    link_channel.destination := destination;
  end;
end;

-- FRAMER

rule "framer takes a beat"
  egress_channel.full
==>
begin
  if egress_channel.beat = BEAT0 then
    if framer_partial then
      -- A cell cut by a reset of the slice is dropped and its place reused.
      assert egress_cut "beat 0 inside a cell";
      cover "framer drops a cell cut by the reset" true;
      egress_cut := false;
    else
      assert framer_held < CREDITS "framer overflow";
    endif;
    framer_partial := true;
    framer_tag := egress_channel.tag;
  else
    assert framer_partial "last beat without beat 0";
    assert framer_tag = egress_channel.tag "beats of two cells mixed";
    assert expected_count[framer_tag.queue] > 0 "cell the slice never accepted";
    assert expected[framer_tag.queue][0] = framer_tag.sequence "cell out of order or with another cell's sideband";
    ExpectPop(framer_tag.queue);
    framer_partial := false;
    undefine framer_tag;
    framer_held := framer_held + 1;
  endif;
  egress_channel.full := false;
  undefine egress_channel.beat;
  undefine egress_channel.tag;
end;

rule "framer drains a cell and returns its credit"
  framer_held > 0 & credit_pulses < CREDITS
==>
begin
  framer_held := framer_held - 1;
  credit_pulses := credit_pulses + 1;
end;

-- SOFTWARE

-- The count is loaded only when the framer holds no cell and owes no credit.
rule "software loads the credit count"
  !in_reset & !credits_loaded & framer_held = 0 & credit_pulses = 0 & !egress_channel.full
==>
begin
  credits := CREDITS;
  credits_loaded := true;
end;

-- SLICE PORTS

rule "slice takes a beat"
  !in_reset & segment_channel.full & (segment_channel.beat = LAST | reserved_valid)
==>
begin
  if segment_channel.beat = BEAT0 then
    assert ingress = WAIT_BEAT0 "beat 0 inside a cell";
    ingress := WAIT_LAST;
    ingress_tag := segment_channel.tag;
    ingress_drop := down[ingress_tag.queue];
  elsif ingress = WAIT_BEAT0 then
    -- A cell cut by a reset of the slice ends here as a framing error.
    assert segment_cut "last beat without beat 0";
    cover "last beat of a cell cut by the reset dropped" true;
    segment_cut := false;
  else
    assert ingress_tag = segment_channel.tag "beats of two cells mixed";
    cover "cell dropped at its last beat" !ingress_drop & down[ingress_tag.queue];
    if !ingress_drop & !down[ingress_tag.queue] then
      alias queue: ingress_tag.queue do
        queue_cells[queue][queue_count[queue]] := reserved;
        queue_count[queue] := queue_count[queue] + 1;
        cell_tag[reserved] := ingress_tag;
        ExpectPush(ingress_tag);
      end;
      reserved_valid := false;
      undefine reserved;
    endif;
    ingress := WAIT_BEAT0;
    undefine ingress_tag;
    undefine ingress_drop;
  endif;
  segment_channel.full := false;
  undefine segment_channel.beat;
  undefine segment_channel.tag;
end;

-- Never-used cells go first. The order of the free list is left to the
-- pipeline model.
ruleset cell: cell_t do
  rule "slice reserves a cell"
    !in_reset & !reserved_valid
    & (never_used[cell] | (free[cell] & !exists other: cell_t do never_used[other] end))
  ==>
  begin
    never_used[cell] := false;
    free[cell] := false;
    reserved_valid := true;
    reserved := cell;
  end;
end;

-- The grant channel stands for the skid buffer too. A launch reserves a
-- credit, and a grant whose queue is empty is dropped and gives it back.
rule "slice launches a grant"
  !in_reset & grant_channel.full & credits > 0 & launched_count < LAUNCHED
==>
var
  cell: cell_t;
begin
  alias queue: grant_channel.queue do
    if queue_count[queue] > 0 then
      cell := queue_cells[queue][0];
      for index := 0 to CELLS - 2 do
        if index + 1 < queue_count[queue] then
          queue_cells[queue][index] := queue_cells[queue][index + 1];
        else
          undefine queue_cells[queue][index];
        endif;
      end;
      undefine queue_cells[queue][CELLS - 1];
      queue_count[queue] := queue_count[queue] - 1;
      launched[launched_count] := cell_tag[cell];
      launched_count := launched_count + 1;
      undefine cell_tag[cell];
      FreeCell(cell);
      credits := credits - 1;
    else
      cover "grant finds its queue empty" true;
    endif;
  end;
  grant_channel.full := false;
  undefine grant_channel.queue;
end;

rule "slice sends beat 0"
  !in_reset & launched_count > 0 & !egress_last_due & !egress_channel.full
==>
begin
  egress_channel.full := true;
  egress_channel.beat := BEAT0;
  egress_channel.tag := launched[0];
  egress_last_due := true;
end;

rule "slice sends the last beat"
  !in_reset & egress_last_due & !egress_channel.full
==>
begin
  egress_channel.full := true;
  egress_channel.beat := LAST;
  egress_channel.tag := launched[0];
  egress_last_due := false;
  for index := 0 to LAUNCHED - 1 do
    if index + 1 < launched_count then
      launched[index] := launched[index + 1];
    else
      undefine launched[index];
    endif;
  end;
  launched_count := launched_count - 1;
end;

-- frm_credit has no handshake, so a pulse that meets a reset is lost.
rule "slice counts a credit"
  credit_pulses > 0
==>
begin
  credit_pulses := credit_pulses - 1;
  cover "credit lost in reset" in_reset;
  cover "credit ignored before the count is loaded" !in_reset & !credits_loaded;
  if !in_reset & credits_loaded then
    assert credits < CREDITS "more credits returned than the framer holds";
    credits := credits + 1;
  endif;
end;

-- A repeated down report flushes again, and a repeated up report changes nothing.
rule "slice takes a link report"
  !in_reset & link_channel.full & !exists queue: queue_t do flush_pending[queue] end
==>
begin
  alias destination: link_channel.destination do
    if link_channel.up then
      down[destination] := false;
    else
      cover "repeated down report" down[destination];
      down[destination] := true;
      flush_pending[destination] := true;
    endif;
  end;
  link_channel.full := false;
  undefine link_channel.up;
  undefine link_channel.destination;
end;

ruleset queue: queue_t do
  rule "slice flushes a down destination"
    !in_reset & flush_pending[queue]
  ==>
  begin
    cover "flush frees queued cells" queue_count[queue] > 0;
    FlushQueue(queue);
    flush_pending[queue] := false;
  end;
end;

-- RESET OF THE SLICE ALONE

rule "reset of the slice"
  !in_reset & reset_left
==>
begin
  in_reset := true;
  reset_left := false;
  for queue: queue_t do
    ExpectDrop(queue, queue_count[queue]);
  end;
  for index := 0 to LAUNCHED - 1 do
    if index < launched_count then
      ExpectDrop(launched[index].queue, 1);
    endif;
  end;
  if ingress = WAIT_LAST then
    segment_cut := true;
  endif;
  if egress_last_due then
    egress_cut := true;
  endif;
  for destination: queue_t do
    monitor_replay[destination] := monitor_down[destination];
  end;
  ClearSlice();
end;

rule "reset of the slice ends"
  in_reset
==>
begin
  in_reset := false;
end;

-- OWNERSHIP

function Holders(cell: cell_t): 0..CELLS + 2;
var
  total: 0..CELLS + 2;
begin
  total := 0;
  if never_used[cell] then
    total := total + 1;
  endif;
  if free[cell] then
    total := total + 1;
  endif;
  if reserved_valid then
    if reserved = cell then
      total := total + 1;
    endif;
  endif;
  for queue: queue_t do
    for index := 0 to CELLS - 1 do
      if index < queue_count[queue] then
        if queue_cells[queue][index] = cell then
          total := total + 1;
        endif;
      endif;
    end;
  end;
  return total;
end;

invariant "every cell in exactly one place"
  in_reset | forall cell: cell_t do Holders(cell) = 1 end;

-- CREDITS

function InFramer(): credit_t;
begin
  if framer_partial & !egress_cut then
    return framer_held + 1;
  endif;
  return framer_held;
end;

invariant "credits, framer cells and returns add up"
  in_reset | !credits_loaded
  | credits + launched_count - (egress_last_due ? 1 : 0)
    + (egress_channel.full & egress_channel.beat = BEAT0 ? 1 : 0)
    + InFramer() + credit_pulses = CREDITS;

-- FLUSH

invariant "a flushed destination holds no cells"
  forall queue: queue_t do
    down[queue] & !flush_pending[queue] -> queue_count[queue] = 0
  end;

-- LINK STATE

invariant "the slice knows every down destination once reports are through"
  forall destination: queue_t do
    !in_reset & !monitor_replay[destination] & !link_channel.full
    -> down[destination] = monitor_down[destination]
  end;

-- DEADLOCK

liveness "every accepted cell reaches the framer and every credit returns"
  !in_reset & credits_loaded & credits = CREDITS
  & forall queue: queue_t do queue_count[queue] = 0 & expected_count[queue] = 0 end
  & launched_count = 0 & framer_held = 0 & !egress_channel.full;
