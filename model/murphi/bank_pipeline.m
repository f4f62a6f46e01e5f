const
  ARRIVE_NONE: 0;
  ARRIVE_TOKEN: 4;
  REQUEST_NONE: 0;
  WORD_COUNT: 2;
  VALUE_LIMIT: 3;
  SLOT_COUNT: 2;
  TURNAROUND_LIMIT: 3;
  RETURN_EARLIEST: 3;
  RETURN_LATEST: 5;

type
  word_t: 0..WORD_COUNT - 1;
  half_t: 0..1;
  record_t: 0..2 * WORD_COUNT - 1;
  value_t: 0..VALUE_LIMIT;
  age_t: 0..7;

  -- records 0 and 1 share word 0, record 2 is half 0 of word 1, record 3 gets no traffic
  arrival_t: 0..4;
  request_t: 0..3;

  slot_state_t: record
    valid: boolean;
    address: record_t;
    ahead_of_token: boolean;
    behind_clock: age_t;
  end;

  operation_t: record
    valid: boolean;
    read_clear: boolean;
    address: record_t;
    old_record: value_t;
    other_half: value_t;
    after: value_t;
    other_after: value_t;
    request_age: age_t;
    behind_clock: age_t;
  end;

var
  memory: array [word_t] of array [half_t] of value_t;
  read_data: array [half_t] of value_t;
  slot: array [0..SLOT_COUNT - 1] of slot_state_t;
  request: operation_t;
  fetch: operation_t;
  update: operation_t;
  token_waiting: boolean;
  token_applied: boolean;

  -- ghost values
  expected: array [record_t] of value_t;
  accumulated: array [record_t] of value_t;
  floor: array [record_t] of value_t;
  token_seen: boolean;

function word_of(address: record_t): word_t;
begin
  return address / 2;
end;

function half_of(address: record_t): half_t;
begin
  return address % 2;
end;

function other_of(address: record_t): record_t;
begin
  return address + 1 - 2 * (address % 2);
end;

function empty_operation(): operation_t;
var
  operation: operation_t;
begin
  undefine operation;
  operation.valid := false;
  return operation;
end;

function new_record(operation: operation_t): value_t;
begin
  if operation.read_clear then
    return 0;
  end;
  assert operation.old_record < VALUE_LIMIT "record beyond the value limit";
  return operation.old_record + 1;
end;

function waiting(address: record_t): 0..SLOT_COUNT;
var
  count: 0..SLOT_COUNT;
begin
  count := 0;
  for i: 0..SLOT_COUNT - 1 do
    if slot[i].valid then
      if slot[i].address = address then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function clear_in_flight(address: record_t): value_t;
begin
  if request.valid then
    if request.address = address then
      return 0;
    end;
  end;
  if fetch.valid & fetch.read_clear then
    if fetch.address = address then
      return fetch.after;
    end;
  end;
  if update.valid & update.read_clear then
    if update.address = address then
      return update.after;
    end;
  end;
  return 0;
end;

-- the value a record will hold once the pipeline has drained
function drained(address: record_t): 0..VALUE_LIMIT + 1;
var
  value: 0..VALUE_LIMIT + 1;
begin
  value := memory[word_of(address)][half_of(address)];
  if update.valid then
    if update.address = address then
      value := new_record(update);
    elsif word_of(update.address) = word_of(address) then
      value := update.other_half;
    end;
  end;
  if fetch.valid then
    if fetch.address = address then
      if fetch.read_clear then
        value := 0;
      else
        value := value + 1;
      end;
    end;
  end;
  return value;
end;

function slots_used(): 0..SLOT_COUNT;
var
  count: 0..SLOT_COUNT;
begin
  count := 0;
  for i: 0..SLOT_COUNT - 1 do
    if slot[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function clear_pending(): boolean;
begin
  return request.valid | (fetch.valid & fetch.read_clear) | (update.valid & update.read_clear);
end;

startstate "after memory clear"
begin
  for w: word_t do
    for h: half_t do
      memory[w][h] := 0;
    end;
  end;
  undefine read_data;
  for i: 0..SLOT_COUNT - 1 do
    undefine slot[i];
    slot[i].valid := false;
  end;
  request := empty_operation();
  fetch := empty_operation();
  update := empty_operation();
  token_waiting := false;
  token_applied := false;
  for r: record_t do
    expected[r] := 0;
    accumulated[r] := 0;
    floor[r] := 0;
  end;
  token_seen := false;
end;

ruleset arrival: arrival_t; wanted: request_t do
  rule "core cycle"
    (arrival = ARRIVE_NONE
     | (arrival = ARRIVE_TOKEN & !token_waiting)
     | (arrival != ARRIVE_TOKEN & slots_used() < SLOT_COUNT
        & accumulated[arrival - 1] < VALUE_LIMIT))
    & (wanted = REQUEST_NONE | !clear_pending())
  ==>
  var
    written: boolean;
    next_fetch: operation_t;
    next_update: operation_t;
    issue: operation_t;
    oldest: 0..SLOT_COUNT;
    address: record_t;
    marks: boolean;
  begin
    -- update stage: add or zero, merge the halves, write the word
    written := false;
    if update.valid then
      written := true;
      assert update.read_clear | new_record(update) = update.after "update writes a wrong record";
      assert update.other_half = update.other_after "update changes the other half";
      memory[word_of(update.address)][half_of(update.address)] := new_record(update);
      memory[word_of(update.address)][1 - half_of(update.address)] := update.other_half;
      if update.read_clear then
        assert update.old_record = update.after "read-and-clear returns a wrong record";
        assert update.request_age >= RETURN_EARLIEST & update.request_age <= RETURN_LATEST
          "read_valid outside its window";
        accumulated[update.address] := accumulated[update.address] - update.old_record;
        if floor[update.address] > update.old_record then
          floor[update.address] := floor[update.address] - update.old_record;
        else
          floor[update.address] := 0;
        end;
      elsif !isundefined(update.behind_clock) then
        assert update.behind_clock <= TURNAROUND_LIMIT "same-word turnaround too long";
      end;
    end;

    -- fetch stage: forward from the update stage when it holds the same word
    next_update := fetch;
    if fetch.valid then
      if update.valid & word_of(update.address) = word_of(fetch.address) then
        if update.address = fetch.address then
          next_update.old_record := new_record(update);
          next_update.other_half := update.other_half;
        else
          next_update.old_record := update.other_half;
          next_update.other_half := new_record(update);
        end;
      else
        next_update.old_record := read_data[half_of(fetch.address)];
        next_update.other_half := read_data[1 - half_of(fetch.address)];
      end;
    end;

    -- issue: the port is free when the update stage does not write
    next_fetch := empty_operation();
    undefine read_data;
    if !written then
      if request.valid then
        issue := request;
        request := empty_operation();
        for i: 0..SLOT_COUNT - 1 do
          if slot[i].valid then
            undefine slot[i].behind_clock;
          end;
        end;
      else
        oldest := SLOT_COUNT;
        for i: 0..SLOT_COUNT - 1 do
          if slot[i].valid & oldest = SLOT_COUNT then
            oldest := i;
          end;
        end;
        issue := empty_operation();
        if oldest < SLOT_COUNT then
          issue.valid := true;
          issue.read_clear := false;
          issue.address := slot[oldest].address;
          if !isundefined(slot[oldest].behind_clock) then
            issue.behind_clock := slot[oldest].behind_clock;
          end;
          for i: 0..SLOT_COUNT - 2 do
            if i >= oldest then
              slot[i] := slot[i + 1];
            end;
          end;
          undefine slot[SLOT_COUNT - 1];
          slot[SLOT_COUNT - 1].valid := false;
        end;
      end;
      if issue.valid then
        address := issue.address;
        if issue.read_clear then
          if token_seen then
            assert expected[address] >= floor[address] "read-and-clear misses a record sent before the token";
          end;
          issue.after := expected[address];
          expected[address] := 0;
        else
          assert expected[address] < VALUE_LIMIT "expected value beyond the limit";
          expected[address] := expected[address] + 1;
          issue.after := expected[address];
        end;
        issue.other_after := expected[other_of(address)];
        read_data[0] := memory[word_of(address)][0];
        read_data[1] := memory[word_of(address)][1];
        next_fetch := issue;

        -- a same-word record right behind an issue with a free port next cycle
        if !fetch.valid & slot[0].valid then
          if word_of(slot[0].address) = word_of(address) & !request.valid then
            slot[0].behind_clock := 0;
          end;
        end;
      end;
    end;

    fetch := next_fetch;
    update := next_update;

    -- ages of waiting requests and records
    if request.valid & request.request_age < 7 then
      request.request_age := request.request_age + 1;
    end;
    if update.valid & update.read_clear & update.request_age < 7 then
      update.request_age := update.request_age + 1;
    end;
    if fetch.valid & fetch.read_clear & fetch.request_age < 7 then
      fetch.request_age := fetch.request_age + 1;
    end;
    for i: 0..SLOT_COUNT - 1 do
      if slot[i].valid & !isundefined(slot[i].behind_clock) then
        if slot[i].behind_clock < 7 then
          slot[i].behind_clock := slot[i].behind_clock + 1;
        end;
      end;
    end;
    if update.valid & !update.read_clear & !isundefined(update.behind_clock) then
      if update.behind_clock < 7 then
        update.behind_clock := update.behind_clock + 1;
      end;
    end;
    if fetch.valid & !fetch.read_clear & !isundefined(fetch.behind_clock) then
      if fetch.behind_clock < 7 then
        fetch.behind_clock := fetch.behind_clock + 1;
      end;
    end;

    -- frame-end token: pulse the cycle after the last marked record has issued
    token_applied := false;
    if token_waiting then
      marks := false;
      for i: 0..SLOT_COUNT - 1 do
        if slot[i].valid & slot[i].ahead_of_token then
          marks := true;
        end;
      end;
      if !marks then
        token_applied := true;
        token_seen := true;
        token_waiting := false;
      end;
    end;

    -- inputs registered at the end of the cycle
    if arrival = ARRIVE_TOKEN then
      token_waiting := true;
      token_seen := false;
      for r: record_t do
        floor[r] := accumulated[r];
      end;
      for i: 0..SLOT_COUNT - 1 do
        if slot[i].valid then
          slot[i].ahead_of_token := true;
        end;
      end;
    elsif arrival != ARRIVE_NONE then
      oldest := slots_used();
      slot[oldest].valid := true;
      slot[oldest].address := arrival - 1;
      slot[oldest].ahead_of_token := false;
      undefine slot[oldest].behind_clock;
      accumulated[arrival - 1] := accumulated[arrival - 1] + 1;
    end;
    if wanted != REQUEST_NONE then
      request.valid := true;
      request.read_clear := true;
      request.address := wanted - 1;
      request.request_age := 1;
      undefine request.behind_clock;
    end;
  end;
end;

invariant "memory and pipeline hold the issued updates"
  forall r: record_t do drained(r) = expected[r] end;

invariant "nothing lost or added"
  forall r: record_t do accumulated[r] = expected[r] + waiting(r) + clear_in_flight(r) end;

invariant "the idle record stays zero"
  memory[1][1] = 0;

cover "same word back to back"
  fetch.valid & update.valid & !fetch.read_clear & !update.read_clear
  & word_of(fetch.address) = word_of(update.address) & fetch.address != update.address;

cover "same record back to back"
  fetch.valid & update.valid & !fetch.read_clear & !update.read_clear
  & fetch.address = update.address;

cover "read-and-clear right behind an update of its record"
  fetch.valid & update.valid & fetch.read_clear & !update.read_clear
  & fetch.address = update.address;

cover "update right behind a read-and-clear of its record"
  fetch.valid & update.valid & !fetch.read_clear & update.read_clear
  & fetch.address = update.address;
