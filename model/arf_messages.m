const
  PARTITIONS: 2;
  LOCAL_TILES: 2;

  -- half-row requests per tile, eight in the design
  PIECES: 2;

  -- messages in flight towards the scoreboard and towards the partitions
  SIDEBAND_DEPTH: 1;
  DOWNSTREAM_DEPTH: 2;

  QUEUE_DEPTH: 2;

type
  partition_t: scalarset(PARTITIONS);
  local_t: scalarset(LOCAL_TILES);
  piece_t: 0..PIECES - 1;
  progress_t: 0..PIECES;
  sideband_count_t: 0..SIDEBAND_DEPTH;
  downstream_count_t: 0..DOWNSTREAM_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;

  tile_state_t: enum { TILE_FREE, TILE_OWNED, TILE_DRAINING, TILE_LOADING };
  request_t: enum { REQUEST_NONE, REQUEST_TILE, REQUEST_OUT_OF_RANGE };
  operation_t: enum { DRAIN, LOAD };
  configuration_t: enum { ONE_TILE_EACH, ONE_PARTITION, RULES_KEPT };

  sideband_kind_t: enum { ACQUIRE, ACQUIRE_OUT_OF_RANGE, LOWER, RELEASE, RELEASE_OUT_OF_RANGE };
  sideband_t: record
    partition: partition_t;
    kind: sideband_kind_t;
    tile: local_t;

    -- checker-only fields
    stray: boolean;
    early: boolean;
  end;

  downstream_kind_t: enum { GRANT, FREED, COLLECTOR_READ, COLLECTOR_WRITE };
  downstream_t: record
    partition: partition_t;
    kind: downstream_kind_t;
    tile: local_t;
    piece: piece_t;
  end;

  core_t: record
    request: request_t;
    tile: local_t;

    -- checker-only fields
    holds: array [local_t] of boolean;
    early: array [local_t] of boolean;
    tainted: array [local_t] of boolean;
  end;

  partition_state_t: record
    owned: array [local_t] of boolean;
    progress: array [local_t] of progress_t;
    operation: array [local_t] of operation_t;
  end;

  scoreboard_t: record
    state: array [partition_t] of array [local_t] of tile_state_t;
    request: array [partition_t] of request_t;
    tile: array [partition_t] of local_t;
  end;

  command_t: record
    valid: boolean;
    operation: operation_t;
    in_range: boolean;
    partition: partition_t;
    tile: local_t;
  end;

  entry_t: record
    in_range: boolean;
    partition: partition_t;
    tile: local_t;
    piece: piece_t;
  end;

  queue_t: record
    entry: array [0..QUEUE_DEPTH - 1] of entry_t;
    count: queue_count_t;
  end;

var
  configuration: configuration_t;
  reset_enabled: boolean;
  rule_breaks: boolean;
  in_use: array [partition_t] of array [local_t] of boolean;
  core: array [partition_t] of core_t;
  partition: array [partition_t] of partition_state_t;
  scoreboard: scoreboard_t;
  command: command_t;
  drain: queue_t;
  load: queue_t;
  sideband: array [0..SIDEBAND_DEPTH - 1] of sideband_t;
  sideband_count: sideband_count_t;
  downstream: array [0..DOWNSTREAM_DEPTH - 1] of downstream_t;
  downstream_count: downstream_count_t;

-- channels

procedure send_sideband(message: sideband_t);
begin
  assert sideband_count < SIDEBAND_DEPTH "sideband overflow";
  sideband[sideband_count] := message;
  sideband_count := sideband_count + 1;
end;

procedure send_downstream(message: downstream_t);
begin
  assert downstream_count < DOWNSTREAM_DEPTH "downstream overflow";
  downstream[downstream_count] := message;
  downstream_count := downstream_count + 1;
end;

procedure pop_sideband();
begin
  for i: 0..SIDEBAND_DEPTH - 1 do
    if i + 1 < SIDEBAND_DEPTH then
      sideband[i] := sideband[i + 1];
    end;
  end;
  undefine sideband[SIDEBAND_DEPTH - 1];
  sideband_count := sideband_count - 1;
end;

procedure pop_downstream();
begin
  for i: 0..DOWNSTREAM_DEPTH - 1 do
    if i + 1 < DOWNSTREAM_DEPTH then
      downstream[i] := downstream[i + 1];
    end;
  end;
  undefine downstream[DOWNSTREAM_DEPTH - 1];
  downstream_count := downstream_count - 1;
end;

procedure pop_queue(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

function in_flight(p: partition_t; j: local_t; kind: downstream_kind_t): boolean;
begin
  for i: 0..DOWNSTREAM_DEPTH - 1 do
    if i < downstream_count then
      if downstream[i].partition = p & downstream[i].tile = j & downstream[i].kind = kind then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a collector request that would reach the partition while it still lets the core access the tile
function collector_meets_owner(p: partition_t; j: local_t): boolean;
var owned: boolean;
begin
  owned := partition[p].owned[j];
  for i: 0..DOWNSTREAM_DEPTH - 1 do
    if i < downstream_count then
      if downstream[i].partition = p & downstream[i].tile = j then
        switch downstream[i].kind
        case GRANT:
          owned := true;
        case FREED:
          owned := false;
        else
          if owned then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- the command in the register would be taken now
function command_takes(p: partition_t; j: local_t): boolean;
begin
  if !command.valid | !command.in_range then
    return false;
  end;
  if command.partition != p | command.tile != j then
    return false;
  end;
  if scoreboard.state[p][j] != TILE_FREE then
    return false;
  end;
  if command.operation = DRAIN then
    return drain.count < QUEUE_DEPTH;
  end;
  return load.count < QUEUE_DEPTH;
end;

procedure check_order(p: partition_t; j: local_t; operation: operation_t; piece: piece_t);
begin
  if partition[p].progress[j] = 0 then
    assert piece = 0 "collector request starts a tile part way";
    partition[p].operation[j] := operation;
  else
    assert partition[p].operation[j] = operation "collector requests of two commands interleave on one tile";
    assert piece = partition[p].progress[j] "collector requests out of order";
  end;
  if piece = PIECES - 1 then
    partition[p].progress[j] := 0;
    undefine partition[p].operation[j];
  else
    partition[p].progress[j] := piece + 1;
  end;
end;

procedure clear_all();
begin
  for p: partition_t do
    core[p].request := REQUEST_NONE;
    undefine core[p].tile;
    scoreboard.request[p] := REQUEST_NONE;
    undefine scoreboard.tile[p];
    for j: local_t do
      core[p].holds[j] := false;
      core[p].early[j] := false;
      core[p].tainted[j] := false;
      partition[p].owned[j] := false;
      partition[p].progress[j] := 0;
      undefine partition[p].operation[j];
      scoreboard.state[p][j] := TILE_FREE;
    end;
  end;
  undefine command;
  command.valid := false;
  undefine drain;
  drain.count := 0;
  undefine load;
  load.count := 0;
  undefine sideband;
  sideband_count := 0;
  undefine downstream;
  downstream_count := 0;
end;

function partition_in_use(p: partition_t): boolean;
begin
  return exists j: local_t do in_use[p][j] end;
end;

-- start

-- the full size with rule breaks and resets runs for hours, so the start state picks one of three cuts.
-- a cut with core reset also runs without it, because a reset would reach every liveness goal.
ruleset chosen: configuration_t; with_reset: boolean do
  startstate "start"
  var first_partition: boolean;
      first_tile: boolean;
  begin
    configuration := chosen;
    rule_breaks := chosen != RULES_KEPT;
    reset_enabled := with_reset & rule_breaks;
    first_partition := true;
    for p: partition_t do
      first_tile := true;
      for j: local_t do
        switch chosen
        case ONE_TILE_EACH:
          in_use[p][j] := first_tile;
        case ONE_PARTITION:
          in_use[p][j] := first_partition;
        case RULES_KEPT:
          in_use[p][j] := true;
        end;
        first_tile := false;
      end;
      first_partition := false;
    end;
    clear_all();
  end;
end;

-- tensor cores

ruleset p: partition_t; j: local_t do

  rule "core acquires"
    in_use[p][j] & core[p].request = REQUEST_NONE & sideband_count < SIDEBAND_DEPTH
  ==>
  var message: sideband_t;
  begin
    core[p].request := REQUEST_TILE;
    core[p].tile := j;
    undefine message;
    message.partition := p;
    message.kind := ACQUIRE;
    message.tile := j;
    message.stray := false;
    message.early := false;
    send_sideband(message);
  end;

  -- a release of a tile the core does not hold is a rule break and is driven on purpose
  rule "core releases"
    in_use[p][j] & (core[p].holds[j] | rule_breaks) & sideband_count < SIDEBAND_DEPTH
  ==>
  var message: sideband_t;
  begin
    undefine message;
    message.partition := p;
    message.kind := RELEASE;
    message.tile := j;
    message.stray := !core[p].holds[j];
    message.early := core[p].request = REQUEST_TILE & core[p].tile = j
                     & (!core[p].holds[j] | core[p].tainted[j]);
    core[p].holds[j] := false;
    core[p].tainted[j] := false;
    send_sideband(message);
  end;

end;

ruleset p: partition_t do

  rule "core acquires out of range"
    rule_breaks & partition_in_use(p) & core[p].request = REQUEST_NONE & sideband_count < SIDEBAND_DEPTH
  ==>
  var message: sideband_t;
  begin
    core[p].request := REQUEST_OUT_OF_RANGE;
    undefine message;
    message.partition := p;
    message.kind := ACQUIRE_OUT_OF_RANGE;
    message.stray := true;
    message.early := false;
    send_sideband(message);
  end;

  rule "core lowers out of range acquire"
    core[p].request = REQUEST_OUT_OF_RANGE & sideband_count < SIDEBAND_DEPTH
  ==>
  var message: sideband_t;
  begin
    core[p].request := REQUEST_NONE;
    undefine message;
    message.partition := p;
    message.kind := LOWER;
    message.stray := false;
    message.early := false;
    send_sideband(message);
  end;

  rule "core releases out of range"
    rule_breaks & partition_in_use(p) & sideband_count < SIDEBAND_DEPTH
  ==>
  var message: sideband_t;
  begin
    undefine message;
    message.partition := p;
    message.kind := RELEASE_OUT_OF_RANGE;
    message.stray := true;
    message.early := false;
    send_sideband(message);
  end;

end;

-- command port

ruleset operation: operation_t; p: partition_t; j: local_t do
  rule "command"
    in_use[p][j] & !command.valid
  ==>
  begin
    command.valid := true;
    command.operation := operation;
    command.in_range := true;
    command.partition := p;
    command.tile := j;
  end;
end;

ruleset operation: operation_t do
  rule "command out of range"
    rule_breaks & !command.valid
  ==>
  begin
    command.valid := true;
    command.operation := operation;
    command.in_range := false;
  end;
end;

-- scoreboard

rule "scoreboard takes sideband"
  sideband_count > 0 & (sideband[0].kind != RELEASE | downstream_count < DOWNSTREAM_DEPTH)
==>
var message: sideband_t;
    freed: downstream_t;
    p: partition_t;
    j: local_t;
    flagged: boolean;
begin
  message := sideband[0];
  pop_sideband();
  p := message.partition;
  flagged := false;
  switch message.kind
  case ACQUIRE:
    assert scoreboard.request[p] = REQUEST_NONE "second acquire outstanding";
    scoreboard.request[p] := REQUEST_TILE;
    scoreboard.tile[p] := message.tile;
  case ACQUIRE_OUT_OF_RANGE:
    assert scoreboard.request[p] = REQUEST_NONE "second acquire outstanding";
    scoreboard.request[p] := REQUEST_OUT_OF_RANGE;
    flagged := true;
  case LOWER:
    assert scoreboard.request[p] = REQUEST_OUT_OF_RANGE "acquire lowered before its grant";
    scoreboard.request[p] := REQUEST_NONE;
  case RELEASE:
    j := message.tile;
    if scoreboard.state[p][j] = TILE_OWNED then
      -- a release sent before the grant reached the core frees the new grant
      if message.early then
        if in_flight(p, j, GRANT) then
          core[p].early[j] := true;
        else
          core[p].tainted[j] := core[p].holds[j];
        end;
      end;
      scoreboard.state[p][j] := TILE_FREE;
      undefine freed;
      freed.partition := p;
      freed.kind := FREED;
      freed.tile := j;
      send_downstream(freed);
    else
      flagged := true;
    end;
  case RELEASE_OUT_OF_RANGE:
    flagged := true;
  end;
  if message.kind = RELEASE & message.stray & !message.early then
    assert flagged "release of a tile the core does not hold is not flagged";
  end;
end;

ruleset p: partition_t do
  rule "scoreboard grants"
    scoreboard.request[p] = REQUEST_TILE
    & scoreboard.state[p][scoreboard.tile[p]] = TILE_FREE
    & !command_takes(p, scoreboard.tile[p])
    & downstream_count < DOWNSTREAM_DEPTH
  ==>
  var grant: downstream_t;
  begin
    scoreboard.state[p][scoreboard.tile[p]] := TILE_OWNED;
    undefine grant;
    grant.partition := p;
    grant.kind := GRANT;
    grant.tile := scoreboard.tile[p];
    send_downstream(grant);
    scoreboard.request[p] := REQUEST_NONE;
    undefine scoreboard.tile[p];
  end;
end;

rule "scoreboard takes command"
  command.valid
  & (command.in_range -> scoreboard.state[command.partition][command.tile] = TILE_FREE)
  & (command.operation = DRAIN & (!command.in_range | drain.count < QUEUE_DEPTH)
     | command.operation = LOAD & load.count < QUEUE_DEPTH)
==>
var slot: 0..QUEUE_DEPTH - 1;
begin
  if command.in_range then
    if command.operation = DRAIN then
      scoreboard.state[command.partition][command.tile] := TILE_DRAINING;
      slot := drain.count;
      drain.entry[slot].in_range := true;
      drain.entry[slot].partition := command.partition;
      drain.entry[slot].tile := command.tile;
      drain.entry[slot].piece := 0;
      drain.count := drain.count + 1;
    else
      scoreboard.state[command.partition][command.tile] := TILE_LOADING;
      slot := load.count;
      load.entry[slot].in_range := true;
      load.entry[slot].partition := command.partition;
      load.entry[slot].tile := command.tile;
      load.entry[slot].piece := 0;
      load.count := load.count + 1;
    end;
  elsif command.operation = LOAD then
    -- an out of range load keeps its place in the load path to take and discard its words
    slot := load.count;
    load.entry[slot].in_range := false;
    load.count := load.count + 1;
  end;
  undefine command;
  command.valid := false;
end;

-- collector

rule "drain issues"
  drain.count > 0 & downstream_count < DOWNSTREAM_DEPTH
==>
var request: downstream_t;
    p: partition_t;
    j: local_t;
begin
  p := drain.entry[0].partition;
  j := drain.entry[0].tile;
  undefine request;
  request.partition := p;
  request.kind := COLLECTOR_READ;
  request.tile := j;
  request.piece := drain.entry[0].piece;
  send_downstream(request);
  if request.piece = PIECES - 1 then
    assert scoreboard.state[p][j] = TILE_DRAINING "drain completes on a tile that is not draining";
    scoreboard.state[p][j] := TILE_FREE;
    pop_queue(drain);
  else
    drain.entry[0].piece := request.piece + 1;
  end;
end;

rule "load issues"
  load.count > 0 & load.entry[0].in_range & downstream_count < DOWNSTREAM_DEPTH
==>
var request: downstream_t;
    p: partition_t;
    j: local_t;
begin
  p := load.entry[0].partition;
  j := load.entry[0].tile;
  undefine request;
  request.partition := p;
  request.kind := COLLECTOR_WRITE;
  request.tile := j;
  request.piece := load.entry[0].piece;
  send_downstream(request);
  if request.piece = PIECES - 1 then
    assert scoreboard.state[p][j] = TILE_LOADING "load completes on a tile that is not loading";
    scoreboard.state[p][j] := TILE_FREE;
    pop_queue(load);
  else
    load.entry[0].piece := request.piece + 1;
  end;
end;

rule "load discards out of range words"
  load.count > 0 & !load.entry[0].in_range
==>
begin
  pop_queue(load);
end;

-- partitions

rule "partition takes downstream"
  downstream_count > 0
==>
var message: downstream_t;
    p: partition_t;
    j: local_t;
begin
  message := downstream[0];
  pop_downstream();
  p := message.partition;
  j := message.tile;
  switch message.kind
  case GRANT:
    assert !partition[p].owned[j] "grant of a tile the partition already owns";
    partition[p].owned[j] := true;
    assert core[p].request = REQUEST_TILE & core[p].tile = j "grant to a core that did not ask for the tile";
    core[p].request := REQUEST_NONE;
    undefine core[p].tile;
    core[p].holds[j] := true;
    core[p].tainted[j] := core[p].early[j];
    core[p].early[j] := false;
  case FREED:
    assert partition[p].owned[j] "freed tile not owned by the partition";
    partition[p].owned[j] := false;
  case COLLECTOR_READ:
    assert !partition[p].owned[j] "collector reads a tile the core owns";
    check_order(p, j, DRAIN, message.piece);
  case COLLECTOR_WRITE:
    assert !partition[p].owned[j] "collector writes a tile the core owns";
    check_order(p, j, LOAD, message.piece);
  end;
end;

-- core reset clears every tile and abandons the messages in flight, the array keeps its data

rule "core reset"
  reset_enabled
==>
begin
  clear_all();
end;

-- ownership

invariant "a held tile is owned"
  forall p: partition_t do forall j: local_t do
    core[p].holds[j] & !core[p].tainted[j]
    -> scoreboard.state[p][j] = TILE_OWNED & partition[p].owned[j]
  end end;

invariant "a queued drain holds its tile"
  forall i: 0..QUEUE_DEPTH - 1 do
    i < drain.count -> scoreboard.state[drain.entry[i].partition][drain.entry[i].tile] = TILE_DRAINING
  end;

invariant "a queued load holds its tile"
  forall i: 0..QUEUE_DEPTH - 1 do
    i < load.count & load.entry[i].in_range
    -> scoreboard.state[load.entry[i].partition][load.entry[i].tile] = TILE_LOADING
  end;

-- data

invariant "an access the partition allows never meets a collector request"
  forall p: partition_t do forall j: local_t do
    !collector_meets_owner(p, j)
  end end;

invariant "an access the partition allows never falls inside a drain or load"
  forall p: partition_t do forall j: local_t do
    partition[p].owned[j] -> partition[p].progress[j] = 0
  end end;

-- deadlock

liveness "every acquire is granted"
  reset_enabled | forall p: partition_t do core[p].request != REQUEST_TILE end;

liveness "every command is taken"
  reset_enabled | !command.valid;

liveness "the collector finishes"
  reset_enabled | drain.count = 0 & load.count = 0;

-- reachability

cover "an acquire waits on a drain"
  exists p: partition_t do
    core[p].request = REQUEST_TILE & scoreboard.state[p][core[p].tile] = TILE_DRAINING
  end;

cover "a command waits on an owned tile"
  command.valid & command.in_range
  & scoreboard.state[command.partition][command.tile] = TILE_OWNED;

cover "a release is in flight during a drain"
  exists p: partition_t do exists j: local_t do
    scoreboard.state[p][j] = TILE_DRAINING
    & exists i: 0..SIDEBAND_DEPTH - 1 do
        i < sideband_count & sideband[i].partition = p & sideband[i].kind = RELEASE & sideband[i].tile = j
      end
  end end;

cover "a held tile after an early release"
  exists p: partition_t do exists j: local_t do core[p].holds[j] & core[p].tainted[j] end end;

cover "drains of both partitions queued"
  drain.count = QUEUE_DEPTH & drain.entry[0].partition != drain.entry[1].partition;

cover "one core holds a tile and waits for its other tile"
  exists p: partition_t do exists j: local_t do
    core[p].holds[j] & core[p].request = REQUEST_TILE & core[p].tile != j
  end end;

cover "two loads queued"
  load.count = QUEUE_DEPTH;
