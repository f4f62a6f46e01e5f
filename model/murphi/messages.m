const
  PIXEL_COUNT: 3;
  ENTRY_COUNT: 2;
  ENTRY_LIMIT: 2;
  EVENT_LIMIT: 4;
  FIFO_DEPTH: 2;
  CREDIT_COUNT: 1;
  TAG_COUNT: 2;

type
  pixel_t: 0..PIXEL_COUNT - 1;
  bank_t: 0..1;
  entry_t: 0..ENTRY_COUNT - 1;
  events_t: 0..EVENT_LIMIT;
  slot_t: 0..PIXEL_COUNT - 1;
  credits_t: 0..CREDIT_COUNT;

  message_t: record
    token: boolean;
    read_clear: boolean;
    pixel: pixel_t;
    count: events_t;
    slot: slot_t;
  end;

  fifo_t: record
    length: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH - 1] of message_t;
  end;

  operation_t: enum { NONE, EVENT, FLUSH_ENTRY, FLUSH_TOKEN };

  stage_t: record
    operation: operation_t;
    pixel: pixel_t;
    hit: boolean;
    entry: entry_t;
  end;

  entry_state_t: record
    valid: boolean;
    pixel: pixel_t;
    count: 1..ENTRY_LIMIT;
  end;

  flush_state_t: enum { FLUSH_IDLE, FLUSH_WALK, FLUSH_DONE };

  sequencer_state_t: enum { SEQUENCER_IDLE, SEQUENCER_FLUSH, SEQUENCER_SWEEP };

  bank_state_t: record
    awake: boolean;
    buffer: fifo_t;
  end;

var
  -- partition
  partition_awake: boolean;
  ingest: stage_t;
  lookup: stage_t;
  update: stage_t;
  entry: array [entry_t] of entry_state_t;
  next_victim: entry_t;
  queue: array [bank_t] of fifo_t;
  credits: array [bank_t] of credits_t;
  flush_seen: boolean;
  flush_state: flush_state_t;
  walk_index: 0..ENTRY_COUNT;
  flushed: boolean;

  -- ports
  evict_port: array [bank_t] of fifo_t;
  credit_port: array [bank_t] of credits_t;
  clear_port: array [bank_t] of fifo_t;

  -- banks
  bank: array [bank_t] of bank_state_t;
  memory: array [pixel_t] of events_t;

  -- sequencer
  sequencer_awake: boolean;
  command_pending: boolean;
  sequencer_state: sequencer_state_t;
  flush: boolean;
  flushed_seen: boolean;
  token_seen: array [bank_t] of boolean;
  next_issue: 0..PIXEL_COUNT;
  next_handoff: 0..PIXEL_COUNT;
  reorder: array [slot_t] of events_t;

  -- ghost counters
  outstanding: array [pixel_t] of events_t;
  owed_to_frame: array [pixel_t] of events_t;

-- pixels 0 and 1 share word 0 of bank 0, pixel 2 is in bank 1
function bank_of(pixel: pixel_t): bank_t;
begin
  if pixel = 2 then
    return 1;
  end;
  return 0;
end;

-- raster order crosses the banks: column 0, column 1, column 4
function sweep_pixel(slot: slot_t): pixel_t;
begin
  if slot = 1 then
    return 2;
  elsif slot = 2 then
    return 1;
  end;
  return 0;
end;

-- fifo procedures
procedure push(var fifo: fifo_t; message: message_t);
begin
  assert fifo.length < FIFO_DEPTH "fifo overrun";
  fifo.item[fifo.length] := message;
  fifo.length := fifo.length + 1;
end;

procedure pop(var fifo: fifo_t);
begin
  for i: 0..FIFO_DEPTH - 2 do
    if i + 1 < fifo.length then
      fifo.item[i] := fifo.item[i + 1];
    end;
  end;
  fifo.length := fifo.length - 1;
  undefine fifo.item[fifo.length];
end;

procedure clear_fifo(var fifo: fifo_t);
begin
  fifo.length := 0;
  undefine fifo.item;
end;

function record_message(pixel: pixel_t; count: events_t): message_t;
var
  message: message_t;
begin
  undefine message;
  message.token := false;
  message.read_clear := false;
  message.pixel := pixel;
  message.count := count;
  return message;
end;

function token_message(): message_t;
var
  message: message_t;
begin
  undefine message;
  message.token := true;
  message.read_clear := false;
  return message;
end;

function clear_message(slot: slot_t): message_t;
var
  message: message_t;
begin
  undefine message;
  message.token := false;
  message.read_clear := true;
  message.pixel := sweep_pixel(slot);
  message.slot := slot;
  return message;
end;

function fifo_events(fifo: fifo_t; pixel: pixel_t): events_t;
var
  sum: 0..EVENT_LIMIT * FIFO_DEPTH;
begin
  sum := 0;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo.length then
      if !fifo.item[i].token & !fifo.item[i].read_clear & fifo.item[i].pixel = pixel then
        sum := sum + fifo.item[i].count;
      end;
    end;
  end;
  return sum;
end;

function empty_stage(): stage_t;
var
  stage: stage_t;
begin
  undefine stage;
  stage.operation := NONE;
  return stage;
end;

function event_stage(pixel: pixel_t): stage_t;
var
  stage: stage_t;
begin
  undefine stage;
  stage.operation := EVENT;
  stage.pixel := pixel;
  return stage;
end;

-- wake requests
function pipeline_busy(): boolean;
begin
  return ingest.operation != NONE | lookup.operation != NONE | update.operation != NONE;
end;

function partition_wake(): boolean;
begin
  return pipeline_busy()
       | queue[0].length > 0 | queue[1].length > 0
       | credits[0] < CREDIT_COUNT | credits[1] < CREDIT_COUNT
       | flush_seen | flush_state != FLUSH_IDLE;
end;

function sequencer_busy(): boolean;
begin
  return sequencer_state != SEQUENCER_IDLE;
end;

function bank_busy(b: bank_t): boolean;
begin
  return bank[b].buffer.length > 0 | clear_port[b].length > 0;
end;

function bank_enable(b: bank_t): boolean;
begin
  return partition_wake() | bank_busy(b) | sequencer_busy();
end;

function sequencer_enable(): boolean;
begin
  return sequencer_busy() | command_pending;
end;

-- a message is sent to a region only once every wake request that is high
-- has opened the region's gate. the wake path is three cycles and the first
-- eviction comes six cycles after the first event, so the model assumes it.
function partition_woken(): boolean;
begin
  return !partition_wake() | partition_awake;
end;

function bank_woken(b: bank_t): boolean;
begin
  return !bank_enable(b) | bank[b].awake;
end;

function sequencer_woken(): boolean;
begin
  return !sequencer_enable() | sequencer_awake;
end;

-- combining buffer
function looked_up(pixel: pixel_t): stage_t;
var
  stage: stage_t;
begin
  stage := event_stage(pixel);
  stage.hit := false;
  for e: entry_t do
    if entry[e].valid then
      if entry[e].pixel = pixel then
        stage.hit := true;
        stage.entry := e;
      end;
    end;
  end;
  return stage;
end;

-- queue that the update stage pushes into, 2 for both, 3 for none
function update_push(): 0..2;
begin
  switch update.operation
  case EVENT:
    if update.hit then
      if entry[update.entry].valid then
        if entry[update.entry].count = ENTRY_LIMIT then
          return bank_of(update.pixel);
        end;
      end;
    elsif entry[next_victim].valid then
      return bank_of(entry[next_victim].pixel);
    end;
  case FLUSH_ENTRY:
    return bank_of(entry[update.entry].pixel);
  case FLUSH_TOKEN:
    return 2;
  end;
  return 3;
end;

function update_stalled(): boolean;
var
  target: 0..3;
begin
  target := update_push();
  if target = 2 then
    return queue[0].length = FIFO_DEPTH | queue[1].length = FIFO_DEPTH;
  elsif target < 2 then
    return queue[target].length = FIFO_DEPTH;
  end;
  return false;
end;

function pipeline_events(pixel: pixel_t): events_t;
var
  sum: events_t;
begin
  sum := 0;
  if ingest.operation = EVENT then
    if ingest.pixel = pixel then
      sum := sum + 1;
    end;
  end;
  if lookup.operation = EVENT then
    if lookup.pixel = pixel then
      sum := sum + 1;
    end;
  end;
  if update.operation = EVENT then
    if update.pixel = pixel then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

function held_events(pixel: pixel_t): 0..EVENT_LIMIT * 16;
var
  sum: 0..EVENT_LIMIT * 16;
  b: bank_t;
begin
  sum := pipeline_events(pixel);
  for e: entry_t do
    if entry[e].valid then
      if entry[e].pixel = pixel then
        sum := sum + entry[e].count;
      end;
    end;
  end;
  b := bank_of(pixel);
  sum := sum + fifo_events(queue[b], pixel) + fifo_events(evict_port[b], pixel)
       + fifo_events(bank[b].buffer, pixel) + memory[pixel];
  for s: slot_t do
    if !isundefined(reorder[s]) & sweep_pixel(s) = pixel then
      sum := sum + reorder[s];
    end;
  end;
  return sum;
end;

function total_outstanding(): 0..EVENT_LIMIT * PIXEL_COUNT;
var
  sum: 0..EVENT_LIMIT * PIXEL_COUNT;
begin
  sum := 0;
  for p: pixel_t do
    sum := sum + outstanding[p];
  end;
  return sum;
end;

startstate "idle after memory clear"
begin
  partition_awake := false;
  ingest := empty_stage();
  lookup := empty_stage();
  update := empty_stage();
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  next_victim := 0;
  flush_seen := false;
  flush_state := FLUSH_IDLE;
  walk_index := 0;
  flushed := false;
  for b: bank_t do
    clear_fifo(queue[b]);
    credits[b] := CREDIT_COUNT;
    clear_fifo(evict_port[b]);
    credit_port[b] := 0;
    clear_fifo(clear_port[b]);
    bank[b].awake := false;
    clear_fifo(bank[b].buffer);
    token_seen[b] := false;
  end;
  sequencer_awake := false;
  command_pending := false;
  sequencer_state := SEQUENCER_IDLE;
  flush := false;
  flushed_seen := false;
  next_issue := 0;
  next_handoff := 0;
  undefine reorder;
  for p: pixel_t do
    memory[p] := 0;
    outstanding[p] := 0;
    owed_to_frame[p] := 0;
  end;
end;

-- sources
ruleset pixel: pixel_t do
  rule "event arrives"
    ingest.operation = NONE & total_outstanding() < EVENT_LIMIT
  ==>
  begin
    ingest := event_stage(pixel);
    outstanding[pixel] := outstanding[pixel] + 1;
  end;
end;

rule "frame-end command"
  !command_pending & !sequencer_busy()
==>
begin
  command_pending := true;
end;

-- regional gates
rule "partition gate follows its wake request"
  partition_awake != partition_wake()
==>
begin
  partition_awake := partition_wake();
end;

ruleset b: bank_t do
  rule "bank gate follows its enable"
    bank[b].awake != bank_enable(b)
  ==>
  begin
    bank[b].awake := bank_enable(b);
  end;
end;

rule "sequencer gate follows its enable"
  sequencer_awake != sequencer_enable()
==>
begin
  sequencer_awake := sequencer_enable();
end;

-- partition pipeline, one core cycle
rule "partition cycle"
  partition_awake & !update_stalled() & (pipeline_busy() | flush_state = FLUSH_WALK)
==>
var
  target: entry_t;
  walk_valid: boolean;
  pushed: 0..3;
begin
  -- the walk sees the valid bits from before this cycle's write
  if walk_index < ENTRY_COUNT then
    walk_valid := entry[walk_index].valid;
  end;

  -- read, update and write of the oldest operation
  pushed := update_push();
  switch update.operation
  case EVENT:
    if update.hit then
      target := update.entry;
      assert entry[target].valid & entry[target].pixel = update.pixel
        "event adds into an entry that is not its own";
      if pushed < 2 then
        push(queue[pushed], record_message(update.pixel, entry[target].count));
        entry[target].count := 1;
      else
        entry[target].count := entry[target].count + 1;
      end;
    else
      target := next_victim;
      if pushed < 2 then
        push(queue[pushed], record_message(entry[target].pixel, entry[target].count));
      end;
      entry[target].valid := true;
      entry[target].pixel := update.pixel;
      entry[target].count := 1;
      next_victim := (next_victim + 1) % ENTRY_COUNT;
    end;
  case FLUSH_ENTRY:
    target := update.entry;
    assert entry[target].valid "flush of an empty entry";
    push(queue[pushed], record_message(entry[target].pixel, entry[target].count));
    undefine entry[target];
    entry[target].valid := false;
  case FLUSH_TOKEN:
    push(queue[0], token_message());
    push(queue[1], token_message());
    flush_state := FLUSH_DONE;
    flushed := true;
  end;

  -- a walk step takes the slot of the event waiting for lookup
  if flush_state = FLUSH_WALK & walk_index = ENTRY_COUNT then
    update := empty_stage();
    update.operation := FLUSH_TOKEN;
    walk_index := 0;
  elsif flush_state = FLUSH_WALK & walk_valid then
    update := empty_stage();
    update.operation := FLUSH_ENTRY;
    update.entry := walk_index;
    walk_index := walk_index + 1;
  else
    if flush_state = FLUSH_WALK then
      walk_index := walk_index + 1;
    end;
    if lookup.operation = EVENT then
      update := looked_up(lookup.pixel);
    else
      update := empty_stage();
    end;
    lookup := ingest;
    ingest := empty_stage();
  end;
end;

rule "partition takes the flush"
  partition_awake & flush_state = FLUSH_IDLE & flush_seen & !flushed
==>
begin
  flush_state := FLUSH_WALK;
  walk_index := 0;
  for p: pixel_t do
    owed_to_frame[p] := outstanding[p] - pipeline_events(p);
  end;
end;

rule "partition releases ctl_flushed"
  partition_awake & flush_state = FLUSH_DONE & !flush_seen
==>
begin
  flushed := false;
  flush_state := FLUSH_IDLE;
end;

-- ctl_flush is registered on the ungated clock
rule "partition samples ctl_flush"
  flush_seen != flush
==>
begin
  flush_seen := flush;
end;

ruleset b: bank_t do
  rule "partition sends a record"
    partition_awake & queue[b].length > 0 & credits[b] > 0 & bank_woken(b)
  ==>
  begin
    push(evict_port[b], queue[b].item[0]);
    pop(queue[b]);
    credits[b] := credits[b] - 1;
  end;

  rule "credit reaches the partition"
    credit_port[b] > 0
  ==>
  begin
    assert partition_awake "credit reaches a sleeping partition";
    assert credits[b] < CREDIT_COUNT "credit beyond the input buffer";
    credit_port[b] := credit_port[b] - 1;
    credits[b] := credits[b] + 1;
  end;
end;

-- banks
ruleset b: bank_t do
  rule "record reaches the bank"
    evict_port[b].length > 0
  ==>
  begin
    assert bank[b].awake "record reaches a sleeping bank";
    assert bank[b].buffer.length < CREDIT_COUNT "record without a credit";
    push(bank[b].buffer, evict_port[b].item[0]);
    pop(evict_port[b]);
  end;

  -- the bank takes a read-and-clear ahead of every buffered record
  rule "bank reads and clears"
    clear_port[b].length > 0 & sequencer_woken()
  ==>
  var
    pixel: pixel_t;
    slot: slot_t;
  begin
    assert bank[b].awake "read-and-clear reaches a sleeping bank";
    pixel := clear_port[b].item[0].pixel;
    slot := clear_port[b].item[0].slot;
    assert bank_of(pixel) = b "read-and-clear in the wrong bank";
    assert sequencer_awake "read data reaches a sleeping sequencer";
    assert sequencer_state = SEQUENCER_SWEEP & slot < next_issue & slot >= next_handoff
      & isundefined(reorder[slot]) "read data not expected";
    reorder[slot] := memory[pixel];
    memory[pixel] := 0;
    pop(clear_port[b]);
  end;

  rule "bank applies a record"
    bank[b].awake & clear_port[b].length = 0 & bank[b].buffer.length > 0
    & !bank[b].buffer.item[0].token & partition_woken()
  ==>
  var
    arrival: message_t;
  begin
    arrival := bank[b].buffer.item[0];
    assert bank_of(arrival.pixel) = b "record in the wrong bank";
    assert memory[arrival.pixel] + arrival.count <= EVENT_LIMIT "record overflows";
    memory[arrival.pixel] := memory[arrival.pixel] + arrival.count;
    pop(bank[b].buffer);
    credit_port[b] := credit_port[b] + 1;
  end;

  rule "bank applies a frame-end token"
    bank[b].awake & clear_port[b].length = 0 & bank[b].buffer.length > 0
    & bank[b].buffer.item[0].token & partition_woken() & sequencer_woken()
  ==>
  begin
    for p: pixel_t do
      if bank_of(p) = b then
        assert owed_to_frame[p] <= memory[p] "token applied ahead of a record of its frame";
      end;
    end;
    assert sequencer_awake "token_applied reaches a sleeping sequencer";
    assert sequencer_state = SEQUENCER_FLUSH & !token_seen[b] "token_applied not expected";
    token_seen[b] := true;
    pop(bank[b].buffer);
    credit_port[b] := credit_port[b] + 1;
  end;
end;

-- sequencer
rule "sequencer takes the frame-end command"
  sequencer_awake & command_pending & sequencer_state = SEQUENCER_IDLE
==>
begin
  command_pending := false;
  sequencer_state := SEQUENCER_FLUSH;
  flush := true;
  token_seen[0] := false;
  token_seen[1] := false;
end;

rule "sequencer samples ctl_flushed"
  sequencer_awake & flushed_seen != flushed
==>
begin
  assert !flushed | flush | flushed_seen "ctl_flushed without ctl_flush";
  flushed_seen := flushed;
end;

rule "sequencer drops ctl_flush"
  sequencer_awake & flush & flushed_seen
==>
begin
  flush := false;
end;

rule "sweep starts"
  sequencer_awake & sequencer_state = SEQUENCER_FLUSH & token_seen[0] & token_seen[1]
==>
begin
  sequencer_state := SEQUENCER_SWEEP;
  next_issue := 0;
  next_handoff := 0;
end;

rule "sequencer issues a read-and-clear"
  sequencer_awake & sequencer_state = SEQUENCER_SWEEP & next_issue < PIXEL_COUNT
  & next_issue - next_handoff < TAG_COUNT
  & bank_woken(bank_of(sweep_pixel(next_issue)))
==>
begin
  assert token_seen[0] & token_seen[1] "sweep ahead of a token";
  push(clear_port[bank_of(sweep_pixel(next_issue))], clear_message(next_issue));
  next_issue := next_issue + 1;
end;

rule "sequencer hands a pixel to the solver"
  sequencer_awake & sequencer_state = SEQUENCER_SWEEP & next_handoff < PIXEL_COUNT
  & !isundefined(reorder[next_handoff])
==>
var
  pixel: pixel_t;
begin
  pixel := sweep_pixel(next_handoff);
  assert reorder[next_handoff] >= owed_to_frame[pixel] "event of the frame missing from its read-out";
  assert reorder[next_handoff] <= outstanding[pixel] "event read out twice";
  outstanding[pixel] := outstanding[pixel] - reorder[next_handoff];
  owed_to_frame[pixel] := 0;
  undefine reorder[next_handoff];
  next_handoff := next_handoff + 1;
end;

rule "read-out ends"
  sequencer_awake & sequencer_state = SEQUENCER_SWEEP & next_handoff = PIXEL_COUNT
  & !flush & !flushed_seen
==>
begin
  sequencer_state := SEQUENCER_IDLE;
  next_issue := 0;
  next_handoff := 0;
end;

-- properties
invariant "every event held exactly once"
  forall p: pixel_t do held_events(p) = outstanding[p] end;

invariant "one entry per pixel"
  forall e: entry_t do
    forall f: entry_t do
      e = f | !entry[e].valid | !entry[f].valid | entry[e].pixel != entry[f].pixel
    end
  end;

invariant "credits match the input buffer"
  forall b: bank_t do
    credits[b] + evict_port[b].length + bank[b].buffer.length + credit_port[b] = CREDIT_COUNT
  end;

invariant "walk only while flushing"
  flush_state = FLUSH_WALK | walk_index = 0;

liveness "the read-out can finish"
  sequencer_state = SEQUENCER_IDLE;
