-- Line log index shard pipeline, one rule firing per core_clk edge

const
  ADDRS: 4;
  SHORT_ADDRS: 3;
  WAYS: 2;
  RING: 3;
  LINES: 5;
  SHORT_LINES: 2;
  GENERATIONS: 4;
  STASH: 1;
  WINDOW: 3;
  WINDOW_HOLD: 2;
  SCAN_BEHIND: 3;
  STARVE_LIMIT: 3;
  BUBBLE_DELAY: 2;
  EVICT_DELAY: 2;
  CLEAR_CYCLES: 2;
  WAIT_LIMIT: 8;
  INSERTS: 5;
  SHORT_INSERTS: 4;
  FLOOD_INSERTS: 3;

  -- design rules that the model can switch off
  VICTIM_CHECK: true;
  STASH_MATCH: true;
  STASH_PURGE: true;
  SCAN_CANCEL: true;

type
  address: scalarset(ADDRS);
  position: 0..RING-1;
  line_index: 0..LINES-1;
  line_count: 0..LINES;
  generation: 0..GENERATIONS-1;
  way: 0..WAYS-1;
  stash_index: 0..STASH-1;
  window_index: 0..WINDOW-2;
  window_count: 0..WINDOW-1;
  kick_count: 0..2;

  -- stale is a ghost bit, set when the entry's position retires
  entry: record
    valid: boolean;
    addr: address;
    pos: position;
    line: line_index;
    gen: generation;
    stale: boolean;
  end;

  insert_state: enum { W_PENDING, W_ENGINE, W_PLACED };

  window_entry: record
    valid: boolean;
    data: entry;
    state: insert_state;
    bloom_set: boolean;
    hold: 0..WINDOW_HOLD;
  end;

  engine_phase: enum { E_IDLE, E_DECIDE, E_WRITE, E_HOLD };
  engine_item: enum { I_INSERT, I_VICTIM, I_STASH };
  scan_state: enum { S_TODO, S_PENDING, S_DONE };
  scenario_kind: enum { ORDERING, FLOOD, FULL_SEGMENT };

var
  scenario: scenario_kind;
  flood: boolean;
  kick_limit: 1..2;
  segment_lines: line_count;
  used: array[address] of boolean;

  -- top
  open_pos: position;
  lines: line_count;
  retire_due: boolean;
  retire_pos: position;
  credits: window_count;
  credit_return: 0..WINDOW-1;
  line_gap: boolean;
  inserts_left: 0..INSERTS;
  evict_timer: 0..EVICT_DELAY;

  -- ring in the shard
  indexed: array[position] of boolean;
  gen: array[position] of generation;
  clear_busy: array[position] of boolean;
  clear_timer: 0..CLEAR_CYCLES;
  bloom: array[position] of array[address] of boolean;

  -- tables
  bank: array[way] of entry;
  stash: array[stash_index] of entry;
  window: array[window_index] of window_entry;
  victim: entry;
  victim_kicks: kick_count;

  -- displacement engine
  engine: engine_phase;
  item: engine_item;
  item_stash: stash_index;
  target: way;
  round_robin: way;
  evict_wait: boolean;

  -- scanner
  scan_todo: 0..SCAN_BEHIND + RING;
  scan_cover: 0..SCAN_BEHIND + RING;
  scanning: boolean;
  scan: array[way] of scan_state;

  -- bank starvation and the lookup bubble it asks for
  starve: 0..STARVE_LIMIT;
  engine_wait: 0..WAIT_LIMIT;
  bubble_timer: 0..BUBBLE_DELAY;

  -- tracked lookup
  lk_stage: 0..2;
  lk_addr: address;
  lk_expect: entry;
  lk_raced: boolean;
  lk_lost: boolean;
  lk_bloom: array[position] of boolean;
  lk_read_banks: boolean;

  -- ghost: newest indexed append of each address
  newest: array[address] of entry;

-- entries

procedure clear_entry(var e: entry);
begin
  e.valid := false;
  undefine e.addr; undefine e.pos; undefine e.line; undefine e.gen; undefine e.stale;
end;

function live(e: entry): boolean;
begin
  return e.valid & indexed[e.pos] & gen[e.pos] = e.gen;
end;

function same_slot(a: entry; b: entry): boolean;
begin
  return a.valid & b.valid & a.addr = b.addr & a.pos = b.pos & a.line = b.line
    & a.gen = b.gen;
end;

-- larger is newer, for slots of indexed positions
function age(e: entry): 0..RING * LINES;
begin
  return ((e.pos + RING - open_pos - 1) % RING) * LINES + e.line;
end;

function window_inserts(): window_count;
var n: window_count;
begin
  n := 0;
  for i: window_index do
    if window[i].valid then n := n + 1; end;
  end;
  return n;
end;

function newer_insert_waits(a: address; arriving: boolean; arriving_addr: address): boolean;
begin
  return (arriving & arriving_addr = a)
    | exists i: window_index do
        window[i].valid & window[i].state != W_PLACED & window[i].data.addr = a
      end;
end;

function engine_window_index(): window_index;
begin
  for i: window_index do
    if window[i].valid & window[i].state = W_ENGINE then return i; end;
  end;
  error "engine has no window entry";
end;

function pending_index(): window_index;
begin
  for i: window_index do
    if window[i].valid & window[i].state = W_PENDING then return i; end;
  end;
  error "no pending insert";
end;

function has_pending(): boolean;
begin
  return exists i: window_index do window[i].valid & window[i].state = W_PENDING end;
end;

function old_position_indexed(): boolean;
begin
  return exists p: position do indexed[p] & p != open_pos end;
end;

function oldest_old_position(): position;
var p: position;
begin
  for step: 1..RING-1 do
    p := (open_pos + step) % RING;
    if indexed[p] then return p; end;
  end;
  error "no sealed position is indexed";
end;

-- ordering and flood runs use SHORT_ADDRS of the addresses
function address_allowed(a: address): boolean;
var n: 0..ADDRS;
begin
  if scenario = FULL_SEGMENT | used[a] then return true; end;
  n := 0;
  for b: address do
    if used[b] then n := n + 1; end;
  end;
  return n < SHORT_ADDRS;
end;

-- a line stops being indexed, counted by the shard
procedure report_drop(e: entry);
begin
  if same_slot(e, newest[e.addr]) then
    clear_entry(newest[e.addr]);
  end;
  if lk_stage != 0 & lk_addr = e.addr then
    lk_lost := true;
  end;
end;

-- victim at the kick limit: stash, early retirement or drop
procedure to_stash(v: entry; arriving: boolean; arriving_addr: address);
var free: boolean; slot: stash_index;
begin
  free := false;
  for s: stash_index do
    if !free & !live(stash[s]) then
      free := true;
      slot := s;
    end;
  end;

  if VICTIM_CHECK & newer_insert_waits(v.addr, arriving, arriving_addr) then
  elsif !live(v) then
  elsif free then
    stash[slot] := v;
  elsif old_position_indexed() then
    victim := v;
    victim_kicks := 0;
    engine := E_HOLD;
    if !evict_wait then
      evict_wait := true;
      evict_timer := EVICT_DELAY;
    end;
    cover "victim held for an early retirement" true;
  else
    report_drop(v);
    cover "(d) victim of the open segment dropped with a report" true;
  end;
end;

-- new victim from an eviction
procedure carry(v: entry; kicks: kick_count; arriving: boolean; arriving_addr: address);
begin
  if !live(v) then
  elsif VICTIM_CHECK & newer_insert_waits(v.addr, arriving, arriving_addr) then
    cover "DR-1 victim dropped at eviction" true;
    if arriving & arriving_addr = v.addr then
      cover "(a) victim evicted in the cycle a newer insert of it arrives" true;
    end;
  elsif kicks < kick_limit then
    victim := v;
    victim_kicks := kicks;
  else
    to_stash(v, arriving, arriving_addr);
  end;
end;

-- retirement of a position at the shard
procedure retire(p: position);
begin
  indexed[p] := false;
  gen[p] := (gen[p] + 1) % GENERATIONS;
  clear_busy[p] := true;
  clear_timer := CLEAR_CYCLES;
  for a: address do bloom[p][a] := false; end;
  if scan_todo < SCAN_BEHIND + RING then scan_todo := scan_todo + 1; end;
  evict_wait := false;
  evict_timer := 0;

  for w: way do
    if bank[w].valid & bank[w].pos = p then bank[w].stale := true; end;
  end;
  for s: stash_index do
    if stash[s].valid & stash[s].pos = p then
      cover "DR-2 retirement with its victim in the stash" true;
      if STASH_PURGE then clear_entry(stash[s]); else stash[s].stale := true; end;
    end;
  end;
  for i: window_index do
    if window[i].valid & window[i].data.pos = p then window[i].data.stale := true; end;
  end;
  if victim.valid & victim.pos = p then
    clear_entry(victim);
    undefine victim_kicks;
  end;
  if engine = E_HOLD then
    engine := E_IDLE;
    if !victim.valid then undefine item; end;
  end;
  for a: address do
    if newest[a].valid & newest[a].pos = p then clear_entry(newest[a]); end;
  end;
end;

-- start: banks and bloom cleared, segment 0 open

ruleset kind: scenario_kind; limit: 1..2 do
startstate "after initialization"
begin
  scenario := kind;
  flood := kind = FLOOD;
  kick_limit := limit;
  for a: address do used[a] := false; end;
  if kind = FULL_SEGMENT then
    segment_lines := LINES;
  else
    segment_lines := SHORT_LINES;
  end;

  open_pos := 0;
  lines := 0;
  retire_due := false;
  undefine retire_pos;
  credits := WINDOW - 1;
  credit_return := 0;
  line_gap := false;
  switch kind
  case FULL_SEGMENT: inserts_left := INSERTS;
  case FLOOD: inserts_left := FLOOD_INSERTS;
  case ORDERING: inserts_left := SHORT_INSERTS;
  end;
  evict_timer := 0;

  for p: position do
    indexed[p] := p = 0;
    gen[p] := 0;
    clear_busy[p] := false;
    for a: address do bloom[p][a] := false; end;
  end;
  clear_timer := 0;

  for w: way do clear_entry(bank[w]); end;
  for s: stash_index do clear_entry(stash[s]); end;
  for i: window_index do
    window[i].valid := false;
    undefine window[i].data; undefine window[i].state;
    undefine window[i].bloom_set; undefine window[i].hold;
  end;
  clear_entry(victim);
  undefine victim_kicks;

  engine := E_IDLE;
  undefine item; undefine item_stash; undefine target;
  round_robin := 0;
  evict_wait := false;

  scan_todo := 0;
  scan_cover := 0;
  scanning := false;
  undefine scan;

  starve := 0;
  engine_wait := 0;
  bubble_timer := 0;

  lk_stage := 0;
  undefine lk_addr; undefine lk_expect; undefine lk_raced; undefine lk_lost;
  undefine lk_bloom; undefine lk_read_banks;

  for a: address do clear_entry(newest[a]); end;
end;
end;

-- one core_clk edge
-- Free choices: what the top sends, the checked lookup, and how a bloom read that meets a bloom write resolves. Bloom bits are written
-- at the engine's bank read, the latest the ordering rules allow.

ruleset send: 0..2; insert_addr: address; lookup: boolean; lookup_addr: address;
        read_new: boolean do
rule "core_clk edge"
  (send != 2 | (credits > 0 & !line_gap & lines < segment_lines & inserts_left > 0))
  & (send != 1 | (!line_gap & lines < segment_lines))
  & (!lookup | (lk_stage = 0 & bubble_timer != 1 & scenario = ORDERING))
  & (send != 2 | address_allowed(insert_addr))
  & (!lookup | address_allowed(lookup_addr))
  & (lookup | send = 2 | lookup_addr = insert_addr)
  & (send = 2 | !lookup | insert_addr = lookup_addr)
  & (!read_new | lk_stage = 1)
==>
var
  arriving: boolean;
  other: boolean;
  engine_access: boolean;
  item_done: boolean;
  banks_read: boolean;
  free: array[way] of boolean;
  engine_write: array[way] of boolean;
  blocked: boolean;
  bloom_write: boolean;
  bloom_pos: position;
  bloom_addr: address;
  found: boolean;
  w: way;
  i: window_index;
  e: entry;
  old: entry;
  mask: boolean;
  hit: entry;
  retired: boolean;
  prior: entry;
  kicks: kick_count;
begin
  arriving := send = 2;
  engine_access := false;
  item_done := engine = E_IDLE | (engine = E_DECIDE & item = I_STASH);
  other := flood & bubble_timer != 1;
  prior := newest[lookup_addr];
  blocked := false;
  bloom_write := false;
  for x: way do engine_write[x] := false; end;

  -- bank port: lookups first
  banks_read := other | (lk_stage = 2 & lk_read_banks);
  for x: way do free[x] := !banks_read; end;

  -- bank read, window and stash match, filter and merge, cycles 6 to 8
  if lk_stage = 2 then
    clear_entry(hit);
    for x: way do
      if lk_read_banks & live(bank[x]) & bank[x].addr = lk_addr & lk_bloom[bank[x].pos] then
        hit := bank[x];
      end;
    end;
    for s: stash_index do
      if live(stash[s]) & stash[s].addr = lk_addr then hit := stash[s]; end;
    end;
    if live(victim) & victim.addr = lk_addr then hit := victim; end;
    for x: window_index do
      if window[x].valid & live(window[x].data) & window[x].data.addr = lk_addr then
        hit := window[x].data;
        if !lk_read_banks then
          cover "DR-8 lookup skipped the banks and hit in the window" true;
        end;
      end;
    end;

    if hit.valid then
      assert !hit.stale "lookup returned a slot of a retired incarnation";
      if !lk_raced then
        assert same_slot(hit, lk_expect) "lookup returned a slot other than the newest";
      elsif lk_expect.valid & live(lk_expect) then
        assert age(hit) >= age(lk_expect) "lookup returned an older slot";
      end;
    else
      assert !(lk_expect.valid & live(lk_expect) & !lk_lost)
        "lookup missed an indexed line";
    end;

    lk_stage := 0;
    undefine lk_addr; undefine lk_expect; undefine lk_raced; undefine lk_lost;
    undefine lk_bloom; undefine lk_read_banks;
  end;

  -- displacement engine
  switch engine
  case E_IDLE:
    if victim.valid | has_pending()
       | exists s: stash_index do live(stash[s]) end then
      if banks_read then
        blocked := true;
      else
        for x: way do free[x] := false; end;
        engine_access := true;
        engine := E_DECIDE;
        if victim.valid then
          item := I_VICTIM;
        elsif has_pending() then
          item := I_INSERT;
          i := pending_index();
          window[i].state := W_ENGINE;
          if !window[i].bloom_set then
            -- bloom bits go in no later than the bank read
            window[i].bloom_set := true;
            bloom_write := true;
            bloom_pos := window[i].data.pos;
            bloom_addr := window[i].data.addr;
          end;
        else
          item := I_STASH;
          found := false;
          for s: stash_index do
            if !found & live(stash[s]) then
              found := true;
              item_stash := s;
            end;
          end;
        end;
      end;
    end;

  case E_DECIDE:
    switch item
    case I_INSERT: e := window[engine_window_index()].data;
    case I_VICTIM: e := victim;
    case I_STASH: e := stash[item_stash];
    end;

    if item = I_VICTIM & !live(victim) then
      clear_entry(victim);
      undefine victim_kicks;
      engine := E_IDLE;
      undefine item;
    elsif item = I_VICTIM & VICTIM_CHECK & newer_insert_waits(victim.addr, arriving, insert_addr) then
      clear_entry(victim);
      undefine victim_kicks;
      engine := E_IDLE;
      undefine item;
    elsif item = I_STASH & !e.valid then
      engine := E_IDLE;
      undefine item; undefine item_stash;
    elsif item = I_STASH & VICTIM_CHECK & newer_insert_waits(e.addr, arriving, insert_addr) then
      cover "DR-1 stash entry dropped on leaving the stash" true;
      clear_entry(stash[item_stash]);
      engine := E_IDLE;
      undefine item; undefine item_stash;
    else
      found := false;
      for x: way do
        if !found & live(bank[x]) & bank[x].addr = e.addr then
          found := true;
          target := x;
        end;
      end;
      for x: way do
        if !found & !live(bank[x]) then
          found := true;
          target := x;
        end;
      end;
      if found then
        engine := E_WRITE;
      elsif item = I_STASH then
        engine := E_IDLE;
        undefine item; undefine item_stash;
      elsif item = I_VICTIM & victim_kicks >= kick_limit then
        e := victim;
        clear_entry(victim);
        undefine victim_kicks;
        engine := E_IDLE;
        undefine item;
        to_stash(e, arriving, insert_addr);
      else
        target := round_robin;
        round_robin := (round_robin + 1) % WAYS;
        engine := E_WRITE;
      end;
    end;
  else
  end;

  -- bank write, this edge or the first edge the bank is free
  if engine = E_WRITE then
    if !free[target] then
      blocked := true;
    else
      free[target] := false;
      engine_access := true;
      engine_write[target] := true;
      old := bank[target];
      engine := E_IDLE;
      switch item
      case I_INSERT:
        i := engine_window_index();
        bank[target] := window[i].data;
        window[i].state := W_PLACED;
        window[i].hold := WINDOW_HOLD;
        if STASH_MATCH then
          for s: stash_index do
            if stash[s].valid & stash[s].addr = window[i].data.addr then
              cover "stash entry replaced by a newer insert" true;
              clear_entry(stash[s]);
            end;
          end;
        end;
        undefine item;
        if live(old) & old.addr != bank[target].addr then
          carry(old, 1, arriving, insert_addr);
        end;
      case I_VICTIM:
        if !victim.valid then
          engine_write[target] := false;
          undefine item;
        else
        bank[target] := victim;
        e := victim;
        kicks := victim_kicks + 1;
        clear_entry(victim);
        undefine victim_kicks;
        undefine item;
        if live(old) & old.addr != e.addr then
          carry(old, kicks, arriving, insert_addr);
        end;
        end;
      case I_STASH:
        if !stash[item_stash].valid then
          engine_write[target] := false;
        elsif VICTIM_CHECK & newer_insert_waits(stash[item_stash].addr, arriving, insert_addr) then
          engine_write[target] := false;
          clear_entry(stash[item_stash]);
        elsif live(old) then
          engine_write[target] := false;
        else
          bank[target] := stash[item_stash];
          clear_entry(stash[item_stash]);
        end;
        undefine item; undefine item_stash;
      end;
      undefine target;
    end;
  end;

  -- scanner, in bank cycles left idle
  for x: way do
    if scanning & engine_write[x] & scan[x] = S_PENDING & SCAN_CANCEL then
      cover "DR-3 engine write cancels a pending invalidate" true;
      scan[x] := S_DONE;
    end;
  end;
  if scanning then
    for x: way do
      if scan[x] = S_TODO then
        if free[x] then
          free[x] := false;
          if bank[x].valid & !live(bank[x]) then
            scan[x] := S_PENDING;
          else
            scan[x] := S_DONE;
          end;
        else
          blocked := true;
        end;
      elsif scan[x] = S_PENDING then
        if free[x] then
          free[x] := false;
          clear_entry(bank[x]);
          scan[x] := S_DONE;
        else
          blocked := true;
        end;
      end;
    end;
    if forall x: way do scan[x] = S_DONE end then
      scanning := false;
      scan_todo := scan_todo - scan_cover;
      scan_cover := 0;
      undefine scan;
    end;
  elsif scan_todo > 0 then
    scanning := true;
    scan_cover := scan_todo;
    for x: way do scan[x] := S_TODO; end;
  end;

  -- deadlock: an engine with work gets a bank cycle within WAIT_LIMIT edges,
  -- counted where lookups flood the banks or a victim is held
  if scenario = ORDERING
     | (engine = E_IDLE & !victim.valid & !has_pending() & item_done)
     | engine_access then
    engine_wait := 0;
  else
    assert engine_wait + 1 < WAIT_LIMIT "displacement engine makes no progress";
    engine_wait := engine_wait + 1;
  end;

  -- st_starved and the one-cycle ready drop it causes
  if bubble_timer > 0 then bubble_timer := bubble_timer - 1; end;
  if blocked then
    if starve + 1 = STARVE_LIMIT then
      starve := 0;
      bubble_timer := BUBBLE_DELAY;
      if flood then cover "(c) st_starved under a lookup flood" true; end;
    else
      starve := starve + 1;
    end;
  else
    starve := 0;
  end;

  -- bloom read, cycle 4; a write to the row in the same edge gives either word
  if lk_stage = 1 then
    for p: position do lk_bloom[p] := bloom[p][lk_addr]; end;
    if bloom_write & read_new then
      lk_bloom[bloom_pos] := bloom[bloom_pos][lk_addr] | bloom_addr = lk_addr;
    end;
    mask := exists p: position do lk_bloom[p] & indexed[p] end;
    lk_read_banks := mask;
    lk_stage := 2;
  end;
  if bloom_write & indexed[bloom_pos] then
    bloom[bloom_pos][bloom_addr] := true;
  end;

  -- window entries leave two edges after their bank write
  credits := credits + credit_return;
  credit_return := 0;
  for x: window_index do
    if window[x].valid & window[x].state = W_PLACED then
      if window[x].hold = 0 then
        window[x].valid := false;
        credit_return := credit_return + 1;
      else
        window[x].hold := window[x].hold - 1;
      end;
    end;
  end;
  for x: window_index do
    for y: window_index do
      if y < WINDOW - 2 & !window[y].valid & window[y + 1].valid then
        window[y] := window[y + 1];
        window[y + 1].valid := false;
      end;
    end;
  end;
  for x: window_index do
    if !window[x].valid then
      undefine window[x].data; undefine window[x].state;
      undefine window[x].bloom_set; undefine window[x].hold;
    end;
  end;

  -- bloom clear pass
  if clear_timer > 0 then
    clear_timer := clear_timer - 1;
    if clear_timer = 0 then
      for p: position do clear_busy[p] := false; end;
    end;
  end;

  -- segment controller: early retirement, then retire after open, then open
  retired := false;
  if evict_wait & evict_timer > 0 then
    evict_timer := evict_timer - 1;
    if evict_timer = 0 then
      retired := true;
      retire(oldest_old_position());
      cover "early retirement" true;
    end;
  end;
  if !retired & retire_due then
    retired := true;
    retire(retire_pos);
    retire_due := false;
    undefine retire_pos;
  end;
  if !retired & lines = segment_lines
     & !clear_busy[(open_pos + 1) % RING] & scan_todo < SCAN_BEHIND then
    open_pos := (open_pos + 1) % RING;
    indexed[open_pos] := true;
    lines := 0;
    if indexed[(open_pos + 1) % RING] then
      retire_due := true;
      retire_pos := (open_pos + 1) % RING;
    end;
  end;

  -- lines from the top
  line_gap := false;
  if send != 0 then
    line_gap := true;
    if send = 2 then
      assert window_inserts() < WINDOW - 1 "insert arrives at a full window";
      credits := credits - 1;
      inserts_left := inserts_left - 1;
      e.valid := true;
      e.addr := insert_addr;
      e.pos := open_pos;
      e.line := lines;
      e.gen := gen[open_pos];
      e.stale := false;
      i := window_inserts();
      window[i].valid := true;
      window[i].data := e;
      window[i].state := W_PENDING;
      window[i].bloom_set := false;
      undefine window[i].hold;
      newest[insert_addr] := e;
      used[insert_addr] := true;
      if window_inserts() = WINDOW - 1 then
        cover "(b) window full of inserts" true;
      end;
      if lk_stage != 0 & lk_addr = insert_addr then lk_raced := true; end;
    end;
    lines := lines + 1;
  end;

  -- lookup arrivals, cycle 3
  if lookup then
    lk_stage := 1;
    lk_addr := lookup_addr;
    used[lookup_addr] := true;
    lk_expect := prior;
    lk_raced := arriving & insert_addr = lookup_addr;
    lk_lost := prior.valid & !lk_raced & !newest[lookup_addr].valid;
  end;

  -- ownership
  for a: address do
    found := false;
    for x: way do
      if live(bank[x]) & bank[x].addr = a then
        assert !found "two live entries of one address";
        assert !bank[x].stale "bank entry revived by a generation wrap";
        found := true;
      end;
    end;
    for s: stash_index do
      if live(stash[s]) & stash[s].addr = a then
        assert !found "two live entries of one address";
        assert !stash[s].stale "stash entry revived by a generation wrap";
        found := true;
      end;
    end;
    if live(victim) & victim.addr = a then
      assert !found "two live entries of one address";
      found := true;
    end;
  end;
end;
end;

-- data: with no insert of an address in flight, the table holds its newest slot

invariant "table holds the newest slot"
  forall a: address do
    (exists x: window_index do window[x].valid & window[x].data.addr = a end)
    | (newest[a].valid
       -> ((exists x: way do same_slot(bank[x], newest[a]) end)
           | (exists s: stash_index do same_slot(stash[s], newest[a]) end)
           | same_slot(victim, newest[a])))
  end;

invariant "no entry outlives its newest slot"
  forall a: address do
    (exists x: window_index do window[x].valid & window[x].data.addr = a end)
    | newest[a].valid
    | ((forall x: way do !(live(bank[x]) & bank[x].addr = a) end)
       & (forall s: stash_index do !(live(stash[s]) & stash[s].addr = a) end)
       & !(live(victim) & victim.addr = a))
  end;


assume "kick limit 2 only where the table fills"
  scenario = FULL_SEGMENT | kick_limit = 1;
