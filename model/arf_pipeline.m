const
  LOCAL_TILES: 2;
  NONE: LOCAL_TILES;

  -- half-row requests per tile, eight in the design
  PIECES: 2;

  IGNORE_CYCLES: 3;
  GRANT_LATENCY: 3;

type
  tile_t: 0..LOCAL_TILES - 1;
  choice_t: 0..LOCAL_TILES;
  piece_t: 0..PIECES - 1;
  left_t: 0..PIECES;
  age_t: 0..GRANT_LATENCY;
  ignore_t: 0..IGNORE_CYCLES;

  tile_state_t: enum { TILE_FREE, TILE_OWNED, TILE_DRAINING, TILE_LOADING };
  order_t: enum { ORDER_NONE, ORDER_DRAIN, ORDER_LOAD };
  operation_t: enum { DRAIN, LOAD };

  sideband_t: record
    valid: boolean;
    tile: tile_t;
  end;

  command_t: record
    valid: boolean;
    operation: operation_t;
    tile: tile_t;
  end;

  slot_t: record
    valid: boolean;
    tile: tile_t;
    left: left_t;
  end;

  half_row_t: record
    valid: boolean;
    tile: tile_t;
    piece: piece_t;
  end;

  path_t: record
    current: slot_t;
    next: slot_t;
    issue: half_row_t;
    spine: half_row_t;
    input: half_row_t;
  end;

  tile_ghost_t: record
    started: boolean;
    last_load: boolean;
    check_load: boolean;
    loaded: array [piece_t] of boolean;
  end;

var
  -- tensor core
  core_request: boolean;
  core_tile: tile_t;
  core_age: age_t;

  -- partition
  acquire_seen: sideband_t;
  release_seen: sideband_t;
  grant_port: boolean;
  owned_port: array [tile_t] of boolean;

  -- scoreboard
  state: array [tile_t] of tile_state_t;
  grant_out: boolean;
  owned_out: array [tile_t] of boolean;
  ignore: ignore_t;
  command: command_t;

  -- collector
  drain: path_t;
  load: path_t;

  -- checker-only state
  ghost: array [tile_t] of tile_ghost_t;

-- path queries

function busy(path: path_t): boolean;
begin
  return path.current.valid | path.next.valid;
end;

function quiet(path: path_t): boolean;
begin
  return !busy(path) & !path.issue.valid & !path.spine.valid & !path.input.valid;
end;

function completes(path: path_t; j: tile_t): boolean;
begin
  return path.issue.valid & path.issue.tile = j & path.issue.piece = PIECES - 1;
end;

function performs_last(path: path_t; j: tile_t): boolean;
begin
  return path.input.valid & path.input.tile = j & path.input.piece = PIECES - 1;
end;

function issues(path: path_t; j: tile_t): boolean;
begin
  return path.issue.valid & path.issue.tile = j;
end;

procedure set_half_row(var target: half_row_t; source: half_row_t);
begin
  if source.valid then
    target := source;
  else
    undefine target;
    target.valid := false;
  end;
end;

-- the taken tile enters the current slot when it is empty, so its first request issues in the next cycle
procedure step_path(var path: path_t; take: boolean; tile: tile_t; stall: boolean);
var current: slot_t;
    next: slot_t;
begin
  current := path.current;
  next := path.next;
  if take then
    if !current.valid then
      current.valid := true;
      current.tile := tile;
      current.left := PIECES;
    else
      assert !next.valid "sequencer overflow";
      next.valid := true;
      next.tile := tile;
    end;
  end;

  set_half_row(path.input, path.spine);
  set_half_row(path.spine, path.issue);

  undefine path.issue;
  path.issue.valid := false;
  if current.valid & !stall then
    path.issue.valid := true;
    path.issue.tile := current.tile;
    path.issue.piece := PIECES - current.left;
    current.left := current.left - 1;
    if current.left = 0 then
      if next.valid then
        current.tile := next.tile;
        current.left := PIECES;
        undefine next;
        next.valid := false;
      else
        undefine current;
        current.valid := false;
      end;
    end;
  end;

  path.current := current;
  path.next := next;
end;

procedure clear_path(var path: path_t);
begin
  undefine path;
  path.current.valid := false;
  path.next.valid := false;
  path.issue.valid := false;
  path.spine.valid := false;
  path.input.valid := false;
end;

-- start

startstate "reset"
begin
  core_request := false;
  undefine core_tile;
  undefine core_age;
  undefine acquire_seen;
  acquire_seen.valid := false;
  undefine release_seen;
  release_seen.valid := false;
  grant_port := false;
  grant_out := false;
  ignore := 0;
  undefine command;
  command.valid := false;
  clear_path(drain);
  clear_path(load);
  for j: tile_t do
    owned_port[j] := false;
    state[j] := TILE_FREE;
    owned_out[j] := false;
    ghost[j].started := false;
    ghost[j].last_load := false;
    ghost[j].check_load := false;
    for k: piece_t do
      ghost[j].loaded[k] := false;
    end;
  end;
end;

-- one rule is one clk edge with the inputs of that cycle chosen within the port rules. an access changes
-- no ownership state, so every cycle checks a read and a write of each tile in the access stage instead.

ruleset raise: choice_t; release: choice_t; order: order_t; order_tile: choice_t;
        drain_stall: boolean; load_stall: boolean do
rule "clock"
  (core_request -> raise = NONE)
  & ((order = ORDER_NONE) = (order_tile = NONE))
  & (order != ORDER_NONE -> !command.valid)
  & (drain_stall -> busy(drain))
  & (load_stall -> busy(load))
==>
var acquire_valid: boolean;
    acquire_tile: tile_t;
    age: age_t;
    next_state: array [tile_t] of tile_state_t;
    take: boolean;
    take_tile: tile_t;
    granted: boolean;
    grant_seen: boolean;
begin
  -- tensor ports in this cycle
  undefine acquire_tile;
  if core_request then
    acquire_valid := true;
    acquire_tile := core_tile;
    age := core_age;
  else
    acquire_valid := raise != NONE;
    if acquire_valid then
      acquire_tile := raise;
      age := 0;
    end;
  end;

  grant_seen := grant_port;
  if grant_seen then
    assert acquire_valid "grant with no acquire held";
    assert age >= GRANT_LATENCY "second grant for one held acquire";
  end;

  -- collector reads at the partition against a write in the access stage, which lands at the next edge
  if drain.input.valid then
    assert !owned_port[drain.input.tile] "collector reads a half-row before the last tensor write lands";
  end;

  -- tensor access stage
  for i: tile_t do
    if owned_port[i] then
      assert !ghost[i].started "tensor access while a collector request to the tile is in flight";
      if ghost[i].check_load then
        for k: piece_t do
          assert ghost[i].loaded[k] "tensor read after a load misses the loaded data";
        end;
      end;
    end;
  end;

  -- releases and completions
  for i: tile_t do
    next_state[i] := state[i];
  end;
  if release_seen.valid then
    if state[release_seen.tile] = TILE_OWNED then
      next_state[release_seen.tile] := TILE_FREE;
    end;
  end;
  for i: tile_t do
    if completes(drain, i) then
      assert state[i] = TILE_DRAINING "drain completes on a tile that is not draining";
      next_state[i] := TILE_FREE;
    end;
    if completes(load, i) then
      assert state[i] = TILE_LOADING "load completes on a tile that is not loading";
      next_state[i] := TILE_FREE;
    end;
  end;

  -- command before acquire
  take := false;
  undefine take_tile;
  if command.valid then
    if state[command.tile] = TILE_FREE then
      if command.operation = DRAIN then
        take := !drain.next.valid;
      else
        take := !load.next.valid;
      end;
    end;
    if take then
      take_tile := command.tile;
      if command.operation = DRAIN then
        next_state[take_tile] := TILE_DRAINING;
      else
        next_state[take_tile] := TILE_LOADING;
      end;
    end;
  end;

  -- acquire
  granted := false;
  if acquire_seen.valid & ignore = 0 then
    if state[acquire_seen.tile] = TILE_FREE & !(take & take_tile = acquire_seen.tile) then
      granted := true;
      next_state[acquire_seen.tile] := TILE_OWNED;
    end;
  end;

  -- ghost state of each tile
  for i: tile_t do
    ghost[i].started := ghost[i].started & !performs_last(drain, i) & !performs_last(load, i)
                        | issues(drain, i) | issues(load, i);
    if load.input.valid then
      if load.input.tile = i then
        if load.input.piece = 0 then
          for k: piece_t do
            ghost[i].loaded[k] := false;
          end;
        end;
        ghost[i].loaded[load.input.piece] := true;
      end;
    end;
  end;
  if take then
    if command.operation = LOAD then
      ghost[take_tile].last_load := true;
    else
      ghost[take_tile].last_load := false;
    end;
  end;
  if granted then
    ghost[acquire_seen.tile].check_load := ghost[acquire_seen.tile].last_load;
  end;

  -- collector sequencers
  if take then
    step_path(drain, command.operation = DRAIN, take_tile, drain_stall);
    step_path(load, command.operation = LOAD, take_tile, load_stall);
  else
    step_path(drain, false, take_tile, drain_stall);
    step_path(load, false, take_tile, load_stall);
  end;

  -- command register
  if take then
    undefine command;
    command.valid := false;
  elsif order != ORDER_NONE then
    command.valid := true;
    command.tile := order_tile;
    if order = ORDER_DRAIN then
      command.operation := DRAIN;
    else
      command.operation := LOAD;
    end;
  end;

  -- scoreboard registers
  grant_port := grant_out;
  grant_out := granted;
  for i: tile_t do
    owned_port[i] := owned_out[i];
    owned_out[i] := state[i] = TILE_OWNED;
    state[i] := next_state[i];
  end;
  if granted then
    ignore := IGNORE_CYCLES;
  elsif ignore > 0 then
    ignore := ignore - 1;
  end;

  -- partition port registers
  undefine acquire_seen;
  acquire_seen.valid := acquire_valid;
  if acquire_valid then
    acquire_seen.tile := acquire_tile;
  end;
  undefine release_seen;
  release_seen.valid := release != NONE;
  if release != NONE then
    release_seen.tile := release;
  end;

  -- the core holds its acquire up to and including the cycle of its grant
  if grant_seen | !acquire_valid then
    core_request := false;
    undefine core_tile;
    undefine core_age;
  else
    core_request := true;
    core_tile := acquire_tile;
    if age < GRANT_LATENCY then
      core_age := age + 1;
    else
      core_age := GRANT_LATENCY;
    end;
  end;
end;
end;

-- deadlock

liveness "every acquire is granted"
  !core_request;

liveness "every command is taken"
  !command.valid;

liveness "the collector finishes"
  quiet(drain) & quiet(load);

-- reachability

cover "a held acquire is ignored while its tile is free"
  acquire_seen.valid & ignore > 0 & state[acquire_seen.tile] = TILE_FREE;

cover "a command and an acquire wait for one tile"
  command.valid & acquire_seen.valid & command.tile = acquire_seen.tile & state[command.tile] != TILE_FREE;

cover "the partition honours an access while the tile is draining"
  exists i: tile_t do owned_port[i] & state[i] = TILE_DRAINING end;

cover "a drain stalls between two requests of a tile"
  drain.current.valid & drain.current.left < PIECES & !drain.issue.valid;

cover "two drains in the sequencer"
  drain.next.valid;

cover "two loads in the load path"
  load.next.valid;

cover "a read after a load is checked"
  exists i: tile_t do owned_port[i] & ghost[i].check_load end;
