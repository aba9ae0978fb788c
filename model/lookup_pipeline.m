-- Troyes-MJE lookup pipeline, one rule firing a clock edge

-- One return bus a lane serves both rows. With slot mod 2 every entry would
-- have a bus of its own and no two results would ever meet on one.
const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  GROUPS: 1;
  QUEUE_DEPTH: 2;
  MAP_OUT_DEPTH: 3;
  RESULT_DEPTH: 2;
  INPUT_SLOTS: 2;
  OUTPUTS: 5;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  code_t: 0..4;
  build_t: 0..3;
  payload_t: 0..4;
  order_t: 0..OUTPUTS-1;
  offer_t: 0..8;
  push_t: 1..BANKS;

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

  result_t: record
    row: row_t;
    lane: lane_t;
    present: boolean;
    payload: payload_t;
  end;

  map_queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  map_macro_t: record
    valid: boolean;
    request: request_t;
  end;

  map_out_t: record
    count: 0..MAP_OUT_DEPTH;
    item: array [0..MAP_OUT_DEPTH-1] of map_result_t;
  end;

  payload_queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of payload_request_t;
  end;

  payload_macro_t: record
    valid: boolean;
    request: payload_request_t;
  end;

  result_buffer_t: record
    count: 0..RESULT_DEPTH;
    item: array [0..RESULT_DEPTH-1] of result_t;
  end;

  rob_entry_t: record
    done: boolean;
    present: boolean;
    payload: payload_t;
  end;

  -- Codes and the join kind at dispatch are kept only for the data check.
  -- An item that will give a beat carries its place among the beats still to
  -- leave, so the next beat out must carry 0 and every place steps down.
  row_state_t: record
    full: boolean;
    order: order_t;
    code: array [lane_t] of code_t;
    semi: boolean;
    entry: array [lane_t] of rob_entry_t;
  end;

  lane_stage_t: record
    full: boolean;
    row: row_t;
    code: array [lane_t] of code_t;
  end;

  item_kind_t: enum { PROBE, READ, ANSWERING, WRITE_JOIN_KIND };
  input_item_t: record
    kind: item_kind_t;
    order: order_t;
    code: array [lane_t] of code_t;
  end;

  beat_t: record
    full: boolean;
    order: order_t;
  end;

var
  input: record
    count: 0..INPUT_SLOTS;
    item: array [0..INPUT_SLOTS-1] of input_item_t;
  end;
  semi_join: boolean;
  lane_stage: lane_stage_t;

  map_queue: array [bank_t] of map_queue_t;
  map_macro: array [bank_t] of map_macro_t;
  map_out: array [bank_t] of map_out_t;
  payload_queue: array [bank_t] of payload_queue_t;
  payload_macro: array [bank_t] of payload_macro_t;
  result_buffer: array [bank_t] of result_buffer_t;

  rob: array [row_t] of row_state_t;
  rob_head: row_t;
  rob_used: 0..ROWS;

  answer: beat_t;
  port: beat_t;
  beats_to_leave: 0..OUTPUTS;
  push_limit: push_t;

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

function gives_result(code: code_t): boolean;
begin
  return in_range(code) & map_match(code) & present(map_build(code));
end;

function offer_code(offer: offer_t; lane: lane_t): code_t;
begin
  if lane = 0 then
    return (offer - 1) / 3 = 0 ? 0 : 3;
  end;
  return (offer - 1) % 3;
end;

-- order places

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

procedure beat_leaves();
begin
  beats_to_leave := beats_to_leave - 1;
  for i: 0..INPUT_SLOTS-1 do
    if i < input.count then step_down(input.item[i].order); end;
  end;
  for r: row_t do
    if rob[r].full then step_down(rob[r].order); end;
  end;
  if answer.full then step_down(answer.order); end;
end;

-- small FIFO helpers

procedure pop_input();
begin
  for i: 0..INPUT_SLOTS-2 do
    if i + 1 < input.count then input.item[i] := input.item[i + 1]; end;
  end;
  undefine input.item[input.count - 1];
  input.count := input.count - 1;
end;

procedure load_port(order: order_t);
begin
  if port.full then error "port register loaded while full"; end;
  port.full := true;
  port.order := order;
end;

procedure pop_map_out(bank: bank_t);
begin
  for i: 0..MAP_OUT_DEPTH-2 do
    if i + 1 < map_out[bank].count then map_out[bank].item[i] := map_out[bank].item[i + 1]; end;
  end;
  undefine map_out[bank].item[map_out[bank].count - 1];
  map_out[bank].count := map_out[bank].count - 1;
end;

procedure pop_result(bank: bank_t);
begin
  for i: 0..RESULT_DEPTH-2 do
    if i + 1 < result_buffer[bank].count then result_buffer[bank].item[i] := result_buffer[bank].item[i + 1]; end;
  end;
  undefine result_buffer[bank].item[result_buffer[bank].count - 1];
  result_buffer[bank].count := result_buffer[bank].count - 1;
end;

procedure write_rob(row: row_t; lane: lane_t; has_payload: boolean; payload: payload_t);
begin
  if !rob[row].full then error "write to a free reorder row"; end;
  if rob[row].entry[lane].done then error "second write to a reorder entry"; end;
  rob[row].entry[lane].done := true;
  rob[row].entry[lane].present := has_payload;
  if has_payload then rob[row].entry[lane].payload := payload; end;
end;

function lookup_idle(): boolean;
begin
  return !lane_stage.full & rob_used = 0;
end;

function same_bus(first: result_t; second: result_t): boolean;
begin
  return first.lane = second.lane & first.row % GROUPS = second.row % GROUPS;
end;

-- one rising edge
-- The stages update from the port back to the input, so each stage reads the
-- one in front of it as it was before the edge. Room and ready signals going
-- the other way are read from the values saved at the top of the rule.

ruleset offer: offer_t; result_ready: boolean do
  rule "clock edge"
    (offer = 0 | input.count < INPUT_SLOTS) & (!result_ready | port.full)
  ==>
  var port_free: boolean;
  var input_room: boolean;
  var rob_room: boolean;
  var idle: boolean;
  var head: row_t;
  var tail: row_t;
  var head_complete: boolean;
  var row_offered: boolean;
  var taken: array [bank_t] of boolean;
  var room: array [bank_t] of boolean;
  var credit_free: array [bank_t] of boolean;
  var map_queue_room: array [bank_t] of 0..QUEUE_DEPTH;
  var payload_queue_room: array [bank_t] of 0..QUEUE_DEPTH;
  var offers: array [bank_t] of array [bank_t] of boolean;
  var first: bank_t;
  var second: bank_t;
  var target: bank_t;
  var accepts: 0..BANKS;
  var need: array [bank_t] of 0..LANES;
  var moves: boolean;
  var handed: boolean;
  var wanted: payload_t;
  begin
    -- registered state seen by this edge
    port_free := !port.full | result_ready;
    input_room := input.count < INPUT_SLOTS;
    rob_room := rob_used < ROWS;
    idle := lookup_idle();
    head := rob_head;
    tail := (rob_head + rob_used) % ROWS;
    head_complete := rob_used > 0 & forall l: lane_t do rob[head].entry[l].done end;
    row_offered := head_complete & exists l: lane_t do rob[head].entry[l].present end;
    for b: bank_t do
      credit_free[b] := (map_macro[b].valid ? 1 : 0) + map_out[b].count < MAP_OUT_DEPTH;
      map_queue_room[b] := QUEUE_DEPTH - map_queue[b].count;
      if map_queue[b].count > 0 & credit_free[b] then map_queue_room[b] := map_queue_room[b] + 1; end;
      payload_queue_room[b] := QUEUE_DEPTH - payload_queue[b].count;
    end;

    -- return buses, oldest head first
    -- Heads on one bus share the lane and differ in row, so two ages never tie.
    for b: bank_t do
      taken[b] := result_buffer[b].count > 0;
      for other: bank_t do
        if other != b & taken[b] & result_buffer[other].count > 0 then
          if same_bus(result_buffer[other].item[0], result_buffer[b].item[0])
             & (result_buffer[other].item[0].row + ROWS - head) % ROWS
               < (result_buffer[b].item[0].row + ROWS - head) % ROWS then
            taken[b] := false;
          end;
        end;
      end;
      if result_buffer[b].count > 0 & !taken[b] & result_buffer[b].item[0].row = head then
        error "result of the oldest row held back";
      end;
    end;

    -- result port
    if port.full & result_ready then
      if port.order != 0 then error "beat out of stream order"; end;
      undefine port;
      port.full := false;
      beat_leaves();
    end;

    -- reorder head through the compactor, or an answer, into the port register
    if head_complete & (!row_offered | port_free) then
      for l: lane_t do
        if rob[head].entry[l].present != gives_result(rob[head].code[l]) then
          error "result present for a code without one, or missing";
        end;
        if rob[head].entry[l].present then
          wanted := rob[head].semi ? 0 : map_build(rob[head].code[l]) + 1;
          if rob[head].entry[l].payload != wanted then error "result carries the wrong payload"; end;
        end;
      end;
      if row_offered then
        if isundefined(rob[head].order) then error "beat that no probe item asked for"; end;
        load_port(rob[head].order);
      end;
      undefine rob[head];
      rob[head].full := false;
      rob_head := (head + 1) % ROWS;
      rob_used := rob_used - 1;
    end;
    if answer.full & row_offered then error "answer and a row race for the port register"; end;
    if answer.full & port_free & !row_offered then
      load_port(answer.order);
      undefine answer;
      answer.full := false;
      if input.count = 0 then error "answer without its read packet"; end;
      if input.item[0].kind != ANSWERING then error "answer without its read packet"; end;
      pop_input();
    end;

    -- bus writes into the reorder buffer
    for b: bank_t do
      for other: bank_t do
        if other < b & taken[other] & taken[b] then
          if same_bus(result_buffer[other].item[0], result_buffer[b].item[0]) then
            error "two results on one return bus";
          end;
        end;
      end;
    end;
    for b: bank_t do
      if taken[b] then
        write_rob(result_buffer[b].item[0].row, result_buffer[b].item[0].lane,
                  result_buffer[b].item[0].present, result_buffer[b].item[0].payload);
        pop_result(b);
      end;
    end;

    -- payload reads land, and a bank grants only if count - taken + in_flight <= 1
    for b: bank_t do
      room[b] := result_buffer[b].count + (payload_macro[b].valid ? 1 : 0) <= 1;
      if payload_macro[b].valid then
        if result_buffer[b].count = RESULT_DEPTH then error "payload result buffer overrun"; end;
        result_buffer[b].item[result_buffer[b].count].row := payload_macro[b].request.row;
        result_buffer[b].item[result_buffer[b].count].lane := payload_macro[b].request.lane;
        result_buffer[b].item[result_buffer[b].count].present := present(payload_macro[b].request.build);
        result_buffer[b].item[result_buffer[b].count].payload :=
          semi_join ? 0 : payload_macro[b].request.build + 1;
        result_buffer[b].count := result_buffer[b].count + 1;
      end;
      undefine payload_macro[b];
      payload_macro[b].valid := false;
    end;

    -- crossbar 2 and done-only writes, oldest offer first
    for t: bank_t do
      for b: bank_t do
        offers[t][b] := false;
      end;
    end;
    for b: bank_t do
      if map_out[b].count > 0 then
        if !map_out[b].item[0].match then
          write_rob(map_out[b].item[0].row, map_out[b].item[0].lane, false, 0);
          pop_map_out(b);
        else
          offers[payload_bank(map_out[b].item[0].build)][b] := true;
        end;
      end;
    end;
    for t: bank_t do
      first := 0;
      second := 1;
      if offers[t][0] & offers[t][1] then
        if (map_out[1].item[0].row + ROWS - head) % ROWS < (map_out[0].item[0].row + ROWS - head) % ROWS
           | (map_out[1].item[0].row = map_out[0].item[0].row & map_out[1].item[0].lane < map_out[0].item[0].lane) then
          first := 1;
          second := 0;
        end;
      elsif offers[t][1] then
        first := 1;
        second := 0;
      end;

      -- Only the oldest offers that fit the stored room and the push limit
      -- are taken, and the others stay at the head of their map output buffers.
      accepts := 0;
      for pick: 0..1 do
        target := pick = 0 ? first : second;
        if offers[t][target] then
          if accepts < payload_queue_room[t] & accepts < push_limit then
            accepts := accepts + 1;
          else
            offers[t][target] := false;
          end;
        end;
      end;

      if room[t] then
        if payload_queue[t].count > 0 then
          payload_macro[t].valid := true;
          payload_macro[t].request := payload_queue[t].item[0];
          for i: 0..QUEUE_DEPTH-2 do
            if i + 1 < payload_queue[t].count then payload_queue[t].item[i] := payload_queue[t].item[i + 1]; end;
          end;
          undefine payload_queue[t].item[payload_queue[t].count - 1];
          payload_queue[t].count := payload_queue[t].count - 1;
        elsif offers[t][first] then
          payload_macro[t].valid := true;
          payload_macro[t].request.row := map_out[first].item[0].row;
          payload_macro[t].request.lane := map_out[first].item[0].lane;
          payload_macro[t].request.build := map_out[first].item[0].build;
          pop_map_out(first);
          offers[t][first] := false;
        end;
      end;
      for pick: 0..1 do
        target := pick = 0 ? first : second;
        if offers[t][target] then
          payload_queue[t].item[payload_queue[t].count].row := map_out[target].item[0].row;
          payload_queue[t].item[payload_queue[t].count].lane := map_out[target].item[0].lane;
          payload_queue[t].item[payload_queue[t].count].build := map_out[target].item[0].build;
          payload_queue[t].count := payload_queue[t].count + 1;
          pop_map_out(target);
        end;
      end;
    end;

    -- map read data into the output buffers
    for b: bank_t do
      if map_macro[b].valid then
        if map_out[b].count = MAP_OUT_DEPTH then error "map output buffer overrun"; end;
        map_out[b].item[map_out[b].count].row := map_macro[b].request.row;
        map_out[b].item[map_out[b].count].lane := map_macro[b].request.lane;
        map_out[b].item[map_out[b].count].match := map_match(map_macro[b].request.code);
        if map_match(map_macro[b].request.code) then
          map_out[b].item[map_out[b].count].build := map_build(map_macro[b].request.code);
        end;
        map_out[b].count := map_out[b].count + 1;
      end;
      undefine map_macro[b];
      map_macro[b].valid := false;
    end;

    -- crossbar 1, whole rows only
    moves := lane_stage.full;
    if lane_stage.full then
      for b: bank_t do
        need[b] := 0;
        for l: lane_t do
          if in_range(lane_stage.code[l]) & map_bank(lane_stage.code[l]) = b then need[b] := need[b] + 1; end;
        end;
        if need[b] > map_queue_room[b] then moves := false; end;
      end;
    end;
    for b: bank_t do
      if credit_free[b] then
        if map_queue[b].count > 0 then
          map_macro[b].valid := true;
          map_macro[b].request := map_queue[b].item[0];
          for i: 0..QUEUE_DEPTH-2 do
            if i + 1 < map_queue[b].count then map_queue[b].item[i] := map_queue[b].item[i + 1]; end;
          end;
          undefine map_queue[b].item[map_queue[b].count - 1];
          map_queue[b].count := map_queue[b].count - 1;
        elsif moves & need[b] > 0 then
          for l: lane_t do
            if !map_macro[b].valid & in_range(lane_stage.code[l]) & map_bank(lane_stage.code[l]) = b then
              map_macro[b].valid := true;
              map_macro[b].request.row := lane_stage.row;
              map_macro[b].request.lane := l;
              map_macro[b].request.code := lane_stage.code[l];
            end;
          end;
        end;
      end;
    end;
    if moves then
      for l: lane_t do
        if in_range(lane_stage.code[l]) then
          target := map_bank(lane_stage.code[l]);
          if !(map_macro[target].valid & map_macro[target].request.row = lane_stage.row
               & map_macro[target].request.lane = l) then
            map_queue[target].item[map_queue[target].count].row := lane_stage.row;
            map_queue[target].item[map_queue[target].count].lane := l;
            map_queue[target].item[map_queue[target].count].code := lane_stage.code[l];
            map_queue[target].count := map_queue[target].count + 1;
          end;
        end;
      end;
      undefine lane_stage;
      lane_stage.full := false;
    end;

    -- lane stage takes a beat and a reorder row
    handed := false;
    if !lane_stage.full & input.count > 0 & rob_room then
      if input.item[0].kind = PROBE then
        if rob[tail].full then error "reorder row allocated twice"; end;
        rob[tail].full := true;
        if !isundefined(input.item[0].order) then rob[tail].order := input.item[0].order; end;
        rob[tail].semi := semi_join;
        rob_used := rob_used + 1;
        lane_stage.full := true;
        lane_stage.row := tail;
        for l: lane_t do
          rob[tail].code[l] := input.item[0].code[l];
          lane_stage.code[l] := input.item[0].code[l];
          rob[tail].entry[l].done := !in_range(input.item[0].code[l]);
          if !in_range(input.item[0].code[l]) then rob[tail].entry[l].present := false; end;
        end;
        pop_input();
        handed := true;
      end;
    end;

    -- configuration barrier
    -- The read keeps its input slot until the answer is in the port
    -- register, because a beat behind it could otherwise retire while
    -- result_ready is low and take the port first.
    if input.count > 0 & idle & !handed then
      if input.item[0].kind = READ then
        if answer.full then error "second answer while one waits"; end;
        answer.full := true;
        answer.order := input.item[0].order;
        input.item[0].kind := ANSWERING;
        undefine input.item[0].order;
      elsif input.item[0].kind = WRITE_JOIN_KIND then
        semi_join := !semi_join;
        pop_input();
      end;
    end;

    -- probe port, ready while the input register has room
    if input_room & offer > 0 then
      if offer <= 6 then
        input.item[input.count].kind := PROBE;
        input.item[input.count].code[0] := offer_code(offer, 0);
        input.item[input.count].code[1] := offer_code(offer, 1);
        if gives_result(offer_code(offer, 0)) | gives_result(offer_code(offer, 1)) then
          take_place(input.item[input.count].order);
        end;
      elsif offer = 7 then
        input.item[input.count].kind := READ;
        take_place(input.item[input.count].order);
      else
        input.item[input.count].kind := WRITE_JOIN_KIND;
      end;
      input.count := input.count + 1;
    end;
  end;
end;

-- The push limit is fixed at reset. One push a cycle binds the way three of
-- eight do in the block, and two let a payload queue store an entry, which at
-- this size happens only when two offers meet in one cycle.
ruleset pushes: push_t do
  startstate "reset"
  begin
    push_limit := pushes;
    undefine input;
    input.count := 0;
    semi_join := false;
    undefine lane_stage;
    lane_stage.full := false;
    for b: bank_t do
      undefine map_queue[b];
      map_queue[b].count := 0;
      undefine map_macro[b];
      map_macro[b].valid := false;
      undefine map_out[b];
      map_out[b].count := 0;
      undefine payload_queue[b];
      payload_queue[b].count := 0;
      undefine payload_macro[b];
      payload_macro[b].valid := false;
      undefine result_buffer[b];
      result_buffer[b].count := 0;
    end;
    for r: row_t do
      undefine rob[r];
      rob[r].full := false;
    end;
    rob_head := 0;
    rob_used := 0;
    undefine answer;
    answer.full := false;
    undefine port;
    port.full := false;
    beats_to_leave := 0;
  end;
end;
