-- Line log index messages: register port handshake and top-to-shard commands

const
  -- register port
  REG_PERIOD: 4;
  CORE_RESET_MIN: 8;
  REG_RESET_MIN: 2;
  REQUEST_IDS: 3;

  -- False is the specification as written, and cfg_rdata then changes
  -- while cfg_ack is high.
  FRONT_END_READ_CAPTURE: true;

  -- top and shards
  SHARDS: 2;
  RING: 3;
  LINES: 2;
  CREDITS: 2;
  READY_CREDITS: 2;

  -- False is the specification as written, and an early retirement request
  -- can then wait forever.
  RETIRE_CLEARS_SAME_CYCLE: true;

type
  request_id: 0..REQUEST_IDS;
  master_state: enum { M_IDLE, M_REQUEST, M_RELEASE };
  front_end_state: enum { FE_IDLE, FE_WAIT, FE_ACKED, FE_RELEASE };

  access: record
    id: request_id;
    write: boolean;
  end;

  read_data: record
    id: request_id;
    in_reset: boolean;
  end;

  shard: scalarset(SHARDS);
  position: 0..RING-1;
  line_count: 0..LINES;
  credit_count: 0..CREDITS;
  window_count: 0..CREDITS;

  ring_command: record
    valid: boolean;
    open: boolean;
    pos: position;
  end;

  insert_bus: record
    valid: boolean;
    target: shard;
    pos: position;
  end;

  shard_state: record
    window: window_count;
    indexed: array[position] of boolean;
    open_pos: position;
    clear_busy: array[position] of boolean;
    evict_wait: boolean;
    credit_out: boolean;
    evict_out: boolean;
    busy_out: array[position] of boolean;
  end;

var
  part: 1..2;

  -- clocks and resets
  reg_phase: 0..REG_PERIOD;
  core_reset: boolean;
  core_reset_edges: 0..CORE_RESET_MIN;
  reg_reset: boolean;
  reg_reset_edges: 0..REG_RESET_MIN;
  settled: boolean;

  -- master
  master: master_state;
  master_access: access;
  master_fresh: boolean;

  -- front end, reg_clk
  front_end: front_end_state;
  front_request: boolean;
  cfg_ack: boolean;
  hold: access;
  ack_sync1: boolean;
  ack_sync2: boolean;
  front_rdata: read_data;

  -- register block, core_clk
  request_sync1: boolean;
  request_sync2: boolean;
  core_ack: boolean;
  core_ack_changed: boolean;
  core_rdata: read_data;
  rdata_loaded: boolean;
  performed: boolean;

  -- top
  ready: boolean;
  second_beat: boolean;
  line_valid: boolean;
  line_target: shard;
  line_pos: position;
  insert_launch: insert_bus;
  insert_pin: insert_bus;
  ring_launch: ring_command;
  ring_pin: ring_command;
  credits: array[shard] of credit_count;
  top_open: position;
  top_indexed: array[position] of boolean;
  lines: line_count;
  retire_due: boolean;
  retire_pos: position;
  early_due: boolean;
  line_accepted: boolean;

  shards: array[shard] of shard_state;

-- register port helpers

function master_sends(): boolean;
begin
  return master = M_REQUEST;
end;

procedure clear_register_port();
begin
  undefine reg_phase; undefine core_reset; undefine core_reset_edges;
  undefine reg_reset; undefine reg_reset_edges; undefine settled;
  undefine master; undefine master_access; undefine master_fresh;
  undefine front_end; undefine front_request; undefine cfg_ack; undefine hold;
  undefine ack_sync1; undefine ack_sync2; undefine front_rdata;
  undefine request_sync1; undefine request_sync2; undefine core_ack;
  undefine core_ack_changed; undefine core_rdata; undefine rdata_loaded;
  undefine performed;
end;

procedure clear_ring_part();
begin
  undefine ready; undefine second_beat; undefine line_valid; undefine line_target;
  undefine line_pos; undefine insert_launch; undefine insert_pin;
  undefine ring_launch; undefine ring_pin; undefine credits; undefine top_open;
  undefine top_indexed; undefine lines; undefine retire_due; undefine retire_pos;
  undefine early_due; undefine line_accepted; undefine shards;
end;

-- register port start: both resets asserted, every flop with a reset at an
-- arbitrary value, flops without reset holding data nobody sent (id 0)

ruleset request_high: boolean; front_high: boolean; acked: boolean;
        sync_high: boolean; core_high: boolean; state: front_end_state do
startstate "register port, both resets from a random start"
begin
  clear_ring_part();
  part := 1;
  reg_phase := 0;
  core_reset := true;
  core_reset_edges := 0;
  reg_reset := true;
  reg_reset_edges := 0;
  settled := false;

  if request_high then master := M_REQUEST; else master := M_IDLE; end;
  master_access.id := 0;
  master_access.write := true;
  master_fresh := false;

  front_end := state;
  front_request := front_high;
  cfg_ack := acked;
  hold.id := 0;
  hold.write := true;
  ack_sync1 := sync_high;
  ack_sync2 := sync_high;
  front_rdata.id := 0;
  front_rdata.in_reset := false;

  request_sync1 := sync_high;
  request_sync2 := sync_high;
  core_ack := core_high;
  core_ack_changed := false;
  core_rdata.id := 0;
  core_rdata.in_reset := false;
  rdata_loaded := false;
  performed := false;
end;
end;

-- core_clk edge
-- A late capture stands for a synchronizer flop that went metastable on a
-- front end change at the reg_clk edge just before and resolved to the old value.

ruleset late: boolean; toggle_reset: boolean do
rule "core_clk edge"
  part = 1 & reg_phase < REG_PERIOD
  & (!late | reg_phase = 0)
  & (!toggle_reset | !core_reset | core_reset_edges = CORE_RESET_MIN)
  & (!toggle_reset | core_reset | !settled)
==>
var
  perform: boolean;
  ack_before: boolean;
begin
  ack_before := core_ack;
  perform := request_sync2 & !core_ack;
  rdata_loaded := false;

  -- read data register has no reset, its load enable sees pre-edge flops
  if perform & !hold.write then
    assert !cfg_ack | FRONT_END_READ_CAPTURE
      "cfg_rdata changes while cfg_ack is high";
    core_rdata.id := hold.id;
    core_rdata.in_reset := core_reset & core_reset_edges > 0;
    rdata_loaded := true;
  end;

  if core_reset then
    request_sync1 := false;
    request_sync2 := false;
    core_ack := false;
    if core_reset_edges < CORE_RESET_MIN then
      core_reset_edges := core_reset_edges + 1;
    end;
  else
    if perform then
      assert hold.id != 0 & hold.id = master_access.id
        "register access performed that the master did not send";
      if hold.write then
        assert !performed "write performed twice";
        if cfg_ack then
          cover "acknowledged write performed again after a core reset" true;
        end;
      end;
      performed := true;
      core_ack := true;
    elsif !request_sync2 & core_ack then
      core_ack := false;
    end;
    request_sync2 := request_sync1;
    if !late then
      request_sync1 := front_request;
    end;
  end;
  core_ack_changed := core_ack != ack_before;

  if toggle_reset then
    core_reset := !core_reset;
    if core_reset then
      core_reset_edges := 0;
      performed := false;
    else
      undefine core_reset_edges;
    end;
  end;
  reg_phase := reg_phase + 1;
end;
end;

-- reg_clk edge, every REG_PERIOD or REG_PERIOD + 1 core cycles

ruleset late: boolean; toggle_reset: boolean; start: boolean; write: boolean;
        hold_request: boolean do
rule "reg_clk edge"
  part = 1 & reg_phase >= REG_PERIOD - 1
  & (!late | core_ack_changed)
  & (!toggle_reset | !reg_reset | reg_reset_edges = REG_RESET_MIN)
  & (!toggle_reset | reg_reset | !settled)
  & (!start | (master = M_IDLE & !reg_reset & !cfg_ack))
  & (!write | start)
  & (!hold_request | (master = M_REQUEST & cfg_ack))
==>
var
  request_before: boolean;
  ack_before: boolean;
  sync2_before: boolean;
begin
  request_before := master_sends();
  ack_before := cfg_ack;
  sync2_before := ack_sync2;

  if reg_reset then
    -- the master shares reg_rst_n and abandons its access
    master := M_IDLE;
    front_end := FE_IDLE;
    front_request := false;
    cfg_ack := false;
    ack_sync1 := false;
    ack_sync2 := false;
    if reg_reset_edges < REG_RESET_MIN then
      reg_reset_edges := reg_reset_edges + 1;
    end;
  else
    -- master
    switch master
    case M_IDLE:
      if start then
        master := M_REQUEST;
        master_access.id := master_access.id % REQUEST_IDS + 1;
        master_access.write := write;
        master_fresh := settled;
        performed := false;
      end;
    case M_REQUEST:
      if ack_before & !hold_request then
        if !master_access.write then
          if FRONT_END_READ_CAPTURE then
            assert front_rdata.id = master_access.id & !front_rdata.in_reset
              "acknowledged read carries wrong data";
          else
            assert core_rdata.id = master_access.id & !core_rdata.in_reset
              "acknowledged read carries wrong data";
          end;
        end;
        master := M_RELEASE;
      end;
    case M_RELEASE:
      if !ack_before then
        master := M_IDLE;
      end;
    end;

    -- front end
    switch front_end
    case FE_IDLE:
      if request_before & !sync2_before then
        hold := master_access;
        front_request := true;
        front_end := FE_WAIT;
      end;
    case FE_WAIT:
      if sync2_before then
        if FRONT_END_READ_CAPTURE then
          assert !rdata_loaded "front end captures changing read data";
          front_rdata := core_rdata;
        end;
        cfg_ack := true;
        front_end := FE_ACKED;
      end;
    case FE_ACKED:
      if !request_before then
        front_request := false;
        front_end := FE_RELEASE;
      end;
    case FE_RELEASE:
      if !sync2_before then
        cfg_ack := false;
        front_end := FE_IDLE;
      end;
    end;

    ack_sync2 := ack_sync1;
    if !late then
      ack_sync1 := core_ack;
    end;
  end;

  if toggle_reset then
    reg_reset := !reg_reset;
    if reg_reset then
      reg_reset_edges := 0;
    else
      undefine reg_reset_edges;
    end;
  end;
  core_ack_changed := false;
  reg_phase := 0;
end;
end;

rule "resets stop"
  part = 1 & !settled & !core_reset & !reg_reset
==>
begin
  settled := true;
end;

-- top and shard helpers

function oldest_indexed(): position;
var p: position;
begin
  for step: 1..RING-1 do
    p := (top_open + step) % RING;
    if top_indexed[p] then return p; end;
  end;
  return top_open;
end;

function shard_has_old(s: shard): boolean;
begin
  return exists p: position do
    shards[s].indexed[p] & p != shards[s].open_pos
  end;
end;

startstate "top and shards after initialization"
begin
  clear_register_port();
  part := 2;
  ready := true;
  second_beat := false;
  line_valid := false;
  undefine line_target;
  undefine line_pos;
  insert_launch.valid := false;
  undefine insert_launch.target;
  undefine insert_launch.pos;
  insert_pin := insert_launch;
  ring_launch.valid := false;
  undefine ring_launch.open;
  undefine ring_launch.pos;
  ring_pin := ring_launch;
  for s: shard do credits[s] := CREDITS; end;
  top_open := 0;
  for p: position do top_indexed[p] := p = 0; end;
  lines := 0;
  retire_due := false;
  undefine retire_pos;
  early_due := false;
  line_accepted := false;
  for s: shard do
    shards[s].window := 0;
    for p: position do
      shards[s].indexed[p] := p = 0;
      shards[s].clear_busy[p] := false;
      shards[s].busy_out[p] := false;
    end;
    shards[s].open_pos := 0;
    shards[s].evict_wait := false;
    shards[s].credit_out := false;
    shards[s].evict_out := false;
  end;
end;

-- core_clk edge at the top and both shards
-- Every shard event is a free choice: an insert leaves the window, the stash
-- fills so the engine needs an early retirement, a bloom clear pass ends.

ruleset beat: boolean; target: shard;
        leave_a: boolean; stuck_a: boolean; cleared_a: boolean;
        leave_b: boolean; stuck_b: boolean; cleared_b: boolean do
rule "top and shard edge"
  part = 2
==>
var
  next_shards: array[shard] of shard_state;
  next_credits: array[shard] of credit_count;
  command: ring_command;
  leave: boolean;
  stuck: boolean;
  cleared: boolean;
  q: position;
  evict_seen: boolean;
  ready_credits: boolean;
begin
  next_shards := shards;
  next_credits := credits;
  line_accepted := false;

  -- shards
  for s: shard do
    if s = target then
      leave := leave_a; stuck := stuck_a; cleared := cleared_a;
    else
      leave := leave_b; stuck := stuck_b; cleared := cleared_b;
    end;
    alias sh: next_shards[s] do
      sh.credit_out := false;
      sh.evict_out := false;

      if insert_pin.valid & insert_pin.target = s then
        assert sh.window < CREDITS "insert arrives at a full window";
        assert shards[s].indexed[insert_pin.pos] & !shards[s].clear_busy[insert_pin.pos]
          "insert arrives for a position that is not indexed";
        sh.window := sh.window + 1;
      end;

      if ring_pin.valid then
        if ring_pin.open then
          assert !shards[s].indexed[ring_pin.pos] & !shards[s].clear_busy[ring_pin.pos]
            "open command for a position in use";
          sh.indexed[ring_pin.pos] := true;
          sh.open_pos := ring_pin.pos;
        else
          assert shards[s].indexed[ring_pin.pos] & ring_pin.pos != shards[s].open_pos
            "retire command for a position that is not a sealed indexed one";
          sh.indexed[ring_pin.pos] := false;
          sh.clear_busy[ring_pin.pos] := true;
          sh.evict_wait := false;
        end;
      end;

      if cleared then
        for p: position do sh.clear_busy[p] := false; end;
      end;

      -- A retire arriving in the cycle of the request must satisfy it. The
      -- top may have sent it before the request and then has nothing left.
      if stuck & shards[s].window > 0 & !shards[s].evict_wait then
        if shard_has_old(s) then
          sh.evict_out := true;
          sh.evict_wait := !(RETIRE_CLEARS_SAME_CYCLE & ring_pin.valid & !ring_pin.open);
        end;
      elsif leave & shards[s].window > 0 & !shards[s].evict_wait then
        sh.window := sh.window - 1;
        sh.credit_out := true;
      end;

      for p: position do sh.busy_out[p] := sh.clear_busy[p]; end;
    end;
  end;

  -- credits come back one edge after st_credit
  for s: shard do
    if shards[s].credit_out then
      assert credits[s] < CREDITS "credit returned to a full counter";
      next_credits[s] := next_credits[s] + 1;
    end;
  end;

  -- shard pins take the launch registers
  insert_pin := insert_launch;
  ring_pin := ring_launch;

  -- insert launch, one edge after the second beat
  insert_launch.valid := line_valid;
  if line_valid then
    assert credits[line_target] > 0 "insert launched without a credit";
    next_credits[line_target] := next_credits[line_target] - 1;
    insert_launch.target := line_target;
    insert_launch.pos := line_pos;
  else
    undefine insert_launch.target;
    undefine insert_launch.pos;
  end;
  line_valid := false;
  undefine line_target;
  undefine line_pos;

  -- append port
  if ready & beat then
    if second_beat then
      line_valid := true;
      line_target := target;
      line_pos := top_open;
      lines := lines + 1;
      line_accepted := true;
    end;
    second_beat := !second_beat;
  end;

  -- segment controller, one ring command an edge
  evict_seen := exists s: shard do shards[s].evict_out end;
  if evict_seen then early_due := true; end;
  command.valid := false;
  undefine command.open;
  undefine command.pos;
  if retire_due then
    command.valid := true;
    command.open := false;
    command.pos := retire_pos;
    top_indexed[retire_pos] := false;
    retire_due := false;
    undefine retire_pos;
  elsif lines = LINES
        & !(exists s: shard do shards[s].busy_out[(top_open + 1) % RING] end) then
    q := (top_open + 1) % RING;
    command.valid := true;
    command.open := true;
    command.pos := q;
    top_indexed[q] := true;
    top_open := q;
    lines := 0;
    if top_indexed[(q + 1) % RING] then
      retire_due := true;
      retire_pos := (q + 1) % RING;
    end;
  elsif early_due then
    early_due := false;
    q := oldest_indexed();
    if q != top_open then
      command.valid := true;
      command.open := false;
      command.pos := q;
      top_indexed[q] := false;
    end;
  end;
  ring_launch := command;

  -- req_wr_ready register
  ready_credits := forall s: shard do credits[s] >= READY_CREDITS end;
  ready := ready_credits & lines < LINES;

  credits := next_credits;
  shards := next_shards;
end;
end;

-- ownership and data of the register port

invariant "cfg_rdata stable while acknowledged"
  part != 1 | !FRONT_END_READ_CAPTURE | !cfg_ack | master != M_REQUEST
  | master_access.write | front_rdata.id = master_access.id;

-- deadlock: after resets stop, a new request always completes

liveness "register access completes after resets"
  part != 1 | settled & master_fresh & master = M_RELEASE;

liveness "appends keep flowing"
  part != 2 | line_accepted;

-- scenarios that must be reached

cover "DR-9 core leaves reset while the front end still requests"
  part = 1 & !core_reset & reg_reset & front_request;

cover "read acknowledged across a core reset"
  part = 1 & core_reset & cfg_ack & master = M_REQUEST & !master_access.write;

cover "register reset abandons an access the core performed"
  part = 1 & reg_reset & core_ack & master = M_IDLE;

cover "early retirement asked while a retire is in flight"
  part = 2 & ring_pin.valid & !ring_pin.open
  & exists s: shard do shards[s].evict_out end;

cover "two shards ask for early retirement together"
  part = 2 & forall s: shard do shards[s].evict_wait end;

cover "window full with the credit counter empty"
  part = 2 & exists s: shard do shards[s].window = CREDITS & credits[s] = 0 end;

cover "open waits for a bloom clear"
  part = 2 & lines = LINES & exists s: shard do shards[s].busy_out[(top_open + 1) % RING] end;
