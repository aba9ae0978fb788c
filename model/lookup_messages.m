-- Troyes-MJE lookup ordering as messages, one message a rule

-- One return bus a lane serves both rows. With slot mod 2 every entry would
-- have a bus of its own and no two results would ever meet on one.
const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  GROUPS: 1;
  QUEUE_DEPTH: 2;
  MAP_OUT_DEPTH: 2;
  RESULT_DEPTH: 2;
  OUTPUTS: 4;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  code_t: 0..4;
  choice_t: 0..2;
  build_t: 0..3;
  payload_t: 0..4;
  order_t: 0..OUTPUTS-1;
  count_t: 0..LANES;
  queue_count_t: 0..QUEUE_DEPTH;
  map_out_count_t: 0..MAP_OUT_DEPTH;
  result_count_t: 0..RESULT_DEPTH;

  request_t: record
    row: row_t;
    lane: lane_t;
    code: code_t;
  end;

  map_result_t: record
    row: row_t;
    lane: lane_t;
    match: boolean;
    build: build_t;
  end;

  payload_request_t: record
    row: row_t;
    lane: lane_t;
    build: build_t;
  end;

  map_queue_t: record
    count: queue_count_t;
    item: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  map_result_fifo_t: record
    count: map_out_count_t;
    item: array [0..MAP_OUT_DEPTH-1] of map_result_t;
  end;

  payload_queue_t: record
    count: queue_count_t;
    item: array [0..QUEUE_DEPTH-1] of payload_request_t;
  end;

  payload_read_t: record
    valid: boolean;
    request: payload_request_t;
  end;

  result_buffer_t: record
    count: result_count_t;
    item: array [0..RESULT_DEPTH-1] of payload_request_t;
  end;

  rob_entry_t: record
    done: boolean;
    present: boolean;
    payload: payload_t;
  end;

  -- The codes are kept only for the data check. An item that will give a
  -- beat carries its place among the beats still to leave, so the next beat
  -- out must carry 0 and every place steps down when it leaves.
  rob_row_t: record
    used: boolean;
    order: order_t;
    code: array [lane_t] of code_t;
    entry: array [lane_t] of rob_entry_t;
  end;

  beat_t: record
    full: boolean;
    order: order_t;
  end;

  item_kind_t: enum { PROBE, READ, ANSWERING };
  input_t: record
    full: boolean;
    kind: item_kind_t;
    order: order_t;
    code: array [lane_t] of code_t;
  end;

var
  input: input_t;
  beats_to_leave: 0..OUTPUTS;

  map_queue: array [bank_t] of map_queue_t;
  map_read: array [bank_t] of map_result_fifo_t;
  map_out: array [bank_t] of map_result_fifo_t;
  credit: array [bank_t] of map_out_count_t;
  credit_return: array [bank_t] of map_out_count_t;
  payload_queue: array [bank_t] of payload_queue_t;
  payload_read: array [bank_t] of payload_read_t;
  result_buffer: array [bank_t] of result_buffer_t;

  rob: array [row_t] of rob_row_t;
  rob_head: row_t;
  rob_used: 0..ROWS;

  answer: beat_t;
  port: beat_t;

-- code table

function in_range(code: code_t): boolean;
begin
  return code != 4;
end;

function map_bank(code: code_t): bank_t;
begin
  return (code = 1 | code = 3) ? 1 : 0;
end;

function map_match(code: code_t): boolean;
begin
  return code != 3;
end;

function map_build(code: code_t): build_t;
begin
  switch code
    case 0: return 0;
    case 1: return 2;
  else
    return 1;
  end;
end;

function payload_bank(build: build_t): bank_t;
begin
  return build % 2;
end;

function present(build: build_t): boolean;
begin
  return build != 1;
end;

function lane_code(lane: lane_t; choice: choice_t): code_t;
begin
  if lane = 0 then
    return choice = 0 ? 0 : choice + 2;
  end;
  return choice;
end;

function gives_result(code: code_t): boolean;
begin
  return in_range(code) & map_match(code) & present(map_build(code));
end;

-- helpers

procedure pop_map_result(var fifo: map_result_fifo_t);
begin
  for i: 0..MAP_OUT_DEPTH-2 do
    if i + 1 < fifo.count then fifo.item[i] := fifo.item[i + 1]; end;
  end;
  undefine fifo.item[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure pop_result(var buffer: result_buffer_t);
begin
  for i: 0..RESULT_DEPTH-2 do
    if i + 1 < buffer.count then buffer.item[i] := buffer.item[i + 1]; end;
  end;
  undefine buffer.item[buffer.count - 1];
  buffer.count := buffer.count - 1;
end;

procedure take_place(var order: order_t);
begin
  if beats_to_leave = OUTPUTS then error "more beats in flight than the model counts"; end;
  order := beats_to_leave;
  beats_to_leave := beats_to_leave + 1;
end;

procedure step_down(var order: order_t);
begin
  if !isundefined(order) then
    if order = 0 then error "two beats hold the first place"; end;
    order := order - 1;
  end;
end;

procedure write_rob(row: row_t; lane: lane_t; has_payload: boolean; payload: payload_t);
begin
  if !rob[row].used then error "message for a free reorder row"; end;
  if rob[row].entry[lane].done then error "message for a finished reorder entry"; end;
  rob[row].entry[lane].done := true;
  rob[row].entry[lane].present := has_payload;
  if has_payload then rob[row].entry[lane].payload := payload; end;
end;

function lanes_on(bank: bank_t): count_t;
var count: count_t;
begin
  count := 0;
  for l: lane_t do
    if in_range(input.code[l]) & map_bank(input.code[l]) = bank then count := count + 1; end;
  end;
  return count;
end;

function age(row: row_t): row_t;
begin
  return (row + ROWS - rob_head) % ROWS;
end;

-- Heads on one bus share the lane and differ in row, so two ages never tie.
function older_on_bus(bank: bank_t): boolean;
var mine: payload_request_t;
var other: payload_request_t;
begin
  mine := result_buffer[bank].item[0];
  for b: bank_t do
    if b != bank & result_buffer[b].count > 0 then
      other := result_buffer[b].item[0];
      if other.lane = mine.lane & other.row % GROUPS = mine.row % GROUPS
         & age(other.row) < age(mine.row) then
        return true;
      end;
    end;
  end;
  return false;
end;

function complete(row: row_t): boolean;
begin
  return rob[row].used & forall l: lane_t do rob[row].entry[l].done end;
end;

function has_results(row: row_t): boolean;
begin
  return exists l: lane_t do rob[row].entry[l].present end;
end;

-- probe stream

ruleset first: choice_t; second: choice_t do
  rule "probe beat arrives"
    !input.full
  ==>
  begin
    input.full := true;
    input.kind := PROBE;
    input.code[0] := lane_code(0, first);
    input.code[1] := lane_code(1, second);
    if gives_result(input.code[0]) | gives_result(input.code[1]) then take_place(input.order); end;
  end;
end;

rule "register read arrives"
  !input.full
==>
begin
  input.full := true;
  input.kind := READ;
  take_place(input.order);
end;

-- lane stage, one whole row into the map queues

rule "lane stage dispatches a row"
  input.full & input.kind = PROBE & rob_used < ROWS
  & forall b: bank_t do map_queue[b].count + lanes_on(b) <= QUEUE_DEPTH end
==>
var row: row_t;
var bank: bank_t;
begin
  row := (rob_head + rob_used) % ROWS;
  if rob[row].used then error "reorder row allocated twice"; end;
  rob[row].used := true;
  if !isundefined(input.order) then rob[row].order := input.order; end;
  rob_used := rob_used + 1;

  for l: lane_t do
    rob[row].code[l] := input.code[l];
    rob[row].entry[l].done := false;
    if in_range(input.code[l]) then
      bank := map_bank(input.code[l]);
      map_queue[bank].item[map_queue[bank].count].row := row;
      map_queue[bank].item[map_queue[bank].count].lane := l;
      map_queue[bank].item[map_queue[bank].count].code := input.code[l];
      map_queue[bank].count := map_queue[bank].count + 1;
    else
      write_rob(row, l, false, 0);
    end;
  end;
  undefine input;
  input.full := false;
end;

-- configuration barrier
-- The read keeps the input register until its answer is in the port
-- register. Otherwise a beat behind it can retire while result_ready is low
-- and take the port ahead of the answer.

rule "read packet acts"
  input.full & input.kind = READ & rob_used = 0
==>
begin
  if answer.full then error "second answer while one waits"; end;
  answer.full := true;
  answer.order := input.order;
  input.kind := ANSWERING;
  undefine input.order;
end;

-- map and payload banks

ruleset bank: bank_t do
  rule "map bank reads"
    map_queue[bank].count > 0 & credit[bank] > 0
  ==>
  var request: request_t;
  var slot: map_out_count_t;
  begin
    request := map_queue[bank].item[0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < map_queue[bank].count then map_queue[bank].item[i] := map_queue[bank].item[i + 1]; end;
    end;
    undefine map_queue[bank].item[map_queue[bank].count - 1];
    map_queue[bank].count := map_queue[bank].count - 1;
    credit[bank] := credit[bank] - 1;

    if map_read[bank].count = MAP_OUT_DEPTH then error "map read data has nowhere to go"; end;
    slot := map_read[bank].count;
    map_read[bank].item[slot].row := request.row;
    map_read[bank].item[slot].lane := request.lane;
    map_read[bank].item[slot].match := map_match(request.code);
    if map_match(request.code) then map_read[bank].item[slot].build := map_build(request.code); end;
    map_read[bank].count := slot + 1;
  end;

  rule "map read data lands in the output buffer"
    map_read[bank].count > 0
  ==>
  begin
    if map_out[bank].count = MAP_OUT_DEPTH then error "map output buffer overrun"; end;
    map_out[bank].item[map_out[bank].count] := map_read[bank].item[0];
    map_out[bank].count := map_out[bank].count + 1;
    pop_map_result(map_read[bank]);
  end;

  rule "map result ends as done-only"
    map_out[bank].count > 0 & !map_out[bank].item[0].match
  ==>
  begin
    write_rob(map_out[bank].item[0].row, map_out[bank].item[0].lane, false, 0);
    pop_map_result(map_out[bank]);
    credit_return[bank] := credit_return[bank] + 1;
  end;

  rule "map result enters its payload queue"
    map_out[bank].count > 0 & map_out[bank].item[0].match
    & payload_queue[payload_bank(map_out[bank].item[0].build)].count < QUEUE_DEPTH
  ==>
  var target: bank_t;
  begin
    target := payload_bank(map_out[bank].item[0].build);
    payload_queue[target].item[payload_queue[target].count].row := map_out[bank].item[0].row;
    payload_queue[target].item[payload_queue[target].count].lane := map_out[bank].item[0].lane;
    payload_queue[target].item[payload_queue[target].count].build := map_out[bank].item[0].build;
    payload_queue[target].count := payload_queue[target].count + 1;
    pop_map_result(map_out[bank]);
    credit_return[bank] := credit_return[bank] + 1;
  end;

  rule "credit returns to crossbar 1"
    credit_return[bank] > 0
  ==>
  begin
    credit_return[bank] := credit_return[bank] - 1;
    if credit[bank] = MAP_OUT_DEPTH then error "credit returned twice"; end;
    credit[bank] := credit[bank] + 1;
  end;

  -- A read lands before the bank can grant again, so count - taken +
  -- in_flight <= 1 comes down to a buffer of at most one here.
  rule "payload bank reads"
    payload_queue[bank].count > 0 & !payload_read[bank].valid
    & result_buffer[bank].count <= 1
  ==>
  begin
    payload_read[bank].valid := true;
    payload_read[bank].request := payload_queue[bank].item[0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < payload_queue[bank].count then payload_queue[bank].item[i] := payload_queue[bank].item[i + 1]; end;
    end;
    undefine payload_queue[bank].item[payload_queue[bank].count - 1];
    payload_queue[bank].count := payload_queue[bank].count - 1;
  end;

  rule "payload read lands in the result buffer"
    payload_read[bank].valid
  ==>
  begin
    if result_buffer[bank].count = RESULT_DEPTH then error "payload result buffer overrun"; end;
    result_buffer[bank].item[result_buffer[bank].count] := payload_read[bank].request;
    result_buffer[bank].count := result_buffer[bank].count + 1;
    undefine payload_read[bank];
    payload_read[bank].valid := false;
  end;

  rule "return bus takes a result"
    result_buffer[bank].count > 0 & !older_on_bus(bank)
  ==>
  var result: payload_request_t;
  begin
    result := result_buffer[bank].item[0];
    write_rob(result.row, result.lane, present(result.build), result.build + 1);
    pop_result(result_buffer[bank]);
  end;
end;

-- in-order retire through the compactor

rule "head row retires"
  complete(rob_head) & (!has_results(rob_head) | !port.full)
==>
begin
  for l: lane_t do
    if rob[rob_head].entry[l].present != gives_result(rob[rob_head].code[l]) then
      error "result present for a code without one, or missing";
    end;
    if rob[rob_head].entry[l].present then
      if rob[rob_head].entry[l].payload != map_build(rob[rob_head].code[l]) + 1 then
        error "result carries another code's payload";
      end;
    end;
  end;

  if has_results(rob_head) then
    if port.full then error "port register loaded while full"; end;
    port.full := true;
    if !isundefined(rob[rob_head].order) then port.order := rob[rob_head].order; end;
  end;

  undefine rob[rob_head];
  rob[rob_head].used := false;
  rob_head := (rob_head + 1) % ROWS;
  rob_used := rob_used - 1;
end;

-- port register

rule "answer enters the port register"
  answer.full & !port.full & !(complete(rob_head) & has_results(rob_head))
==>
begin
  port := answer;
  undefine answer;
  answer.full := false;
  if input.kind != ANSWERING then error "answer without its read packet"; end;
  undefine input;
  input.full := false;
end;

rule "aggregator takes a beat"
  port.full
==>
begin
  if isundefined(port.order) then error "beat that no probe item asked for"; end;
  if port.order != 0 then error "beat out of stream order"; end;
  undefine port;
  port.full := false;

  beats_to_leave := beats_to_leave - 1;
  if input.full then step_down(input.order); end;
  for r: row_t do
    if rob[r].used then step_down(rob[r].order); end;
  end;
  if answer.full then step_down(answer.order); end;
end;

startstate
begin
  undefine input;
  input.full := false;
  beats_to_leave := 0;
  for b: bank_t do
    undefine map_queue[b];
    map_queue[b].count := 0;
    undefine map_read[b];
    map_read[b].count := 0;
    undefine map_out[b];
    map_out[b].count := 0;
    credit[b] := MAP_OUT_DEPTH;
    credit_return[b] := 0;
    undefine payload_queue[b];
    payload_queue[b].count := 0;
    undefine payload_read[b];
    payload_read[b].valid := false;
    undefine result_buffer[b];
    result_buffer[b].count := 0;
  end;
  for r: row_t do
    undefine rob[r];
    rob[r].used := false;
  end;
  rob_head := 0;
  rob_used := 0;
  undefine answer;
  answer.full := false;
  undefine port;
  port.full := false;
end;
