-- S2AC bank and miss-merge pipelines

const
  PORTS: 2;
  PAGES: 2;
  WALKS: 2;
  CREDITS: 2;
  PORT_DEPTH: 2;
  PORT_LIMIT: 3;
  PARK_SLOTS: 2;
  BANK_DEPTH: 4;
  OFFER_DEPTH: 2;

  -- The queue holds the credits that the offer registers do not, and at
  -- least the one miss that waits for the pull while the offers are empty.
  QUEUE_DEPTH: (CREDITS > OFFER_DEPTH) ? CREDITS - OFFER_DEPTH : 1;
  MAX_VERSION: 1;

  -- Set to 1 for the rule in which a miss returns its credit when it leaves
  -- the miss queue and a replay takes a fresh one. The specification's rule
  -- (0) lets a request keep its credit until the lookup that answers it hits.
  PLAN_CREDITS: 0;

  -- Misses that a marker flags. With 0 it flags only the miss queue, with 1
  -- the queue and the offer registers, and with 2, the specification's rule,
  -- also the miss that the pull moves from the queue in the marker's cycle.
  MARKER_SCOPE: 2;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  walk_t: 0..WALKS-1;
  limit_t: 0..PORT_LIMIT;
  version_t: 0..MAX_VERSION;
  credit_t: 0..CREDITS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  port_count_t: 0..PORT_DEPTH;
  park_index_t: 0..PARK_SLOTS-1;
  park_count_t: 0..PARK_SLOTS;
  stage_t: 0..BANK_DEPTH-1;
  offer_index_t: 0..OFFER_DEPTH-1;
  offer_count_t: 0..OFFER_DEPTH;

  request_t: record
    port: port_t;
    page: page_t;
  end;

  op_kind_t: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_INVAL };

  op_t: record
    kind: op_kind_t;
    request: request_t;
    hit: boolean;
    version: version_t;
    page: page_t;
    walk: walk_t;
  end;

  queue_entry_t: record
    request: request_t;
    flagged: boolean;
  end;

  walk_state_t: enum { WALK_FREE, WALK_WAIT, WALK_FILL, WALK_READOUT };

  walk_entry_t: record
    state: walk_state_t;
    page: page_t;
    stale: boolean;
    answered: boolean;
    result_back: boolean;
    parked: array [park_index_t] of request_t;
    count: park_count_t;
  end;

  link_kind_t: enum { LINK_NONE, LINK_RESULT, LINK_INVAL };

  link_t: record
    kind: link_kind_t;
    walk: walk_t;
    page: page_t;
    version: version_t;
  end;


var
  -- Ports and distributor
  port_buffer: array [port_t] of array [port_index_t] of request_t;
  port_count: array [port_t] of port_count_t;
  outstanding: array [port_t] of limit_t;
  round_robin: port_t;
  credits: credit_t;
  fill_buffer: link_t;
  replay_buffer: request_t;
  replay_full: boolean;

  -- Bank
  stage: array [stage_t] of op_t;
  fill_write: boolean;
  fill_write_page: page_t;
  fill_write_version: version_t;
  cache_valid: boolean;
  cache_page: page_t;
  cache_version: version_t;

  -- Miss queue and miss-merge table
  miss_queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  offer: array [offer_index_t] of queue_entry_t;
  offer_count: offer_count_t;
  offer_taken: boolean;
  walk: array [walk_t] of walk_entry_t;

  -- Walker and invalidations
  walk_rsp: link_t;
  memory_version: array [page_t] of version_t;
  inval_owed: array [page_t] of boolean;
  inval_pending: boolean;
  acked_version: array [page_t] of version_t;

-- Requests of one port held anywhere
function where_count(p: port_t): 0..100;
var n: 0..100;
begin
  n := 0;
  for i: port_index_t do
    if i < port_count[p] then
      n := n + 1;
    end;
  end;
  for s: stage_t do
    if stage[s].kind = OP_LOOKUP then
      if stage[s].request.port = p then n := n + 1; end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if miss_queue[i].request.port = p then n := n + 1; end;
    end;
  end;
  -- A taken head is held by its walk entry
  for i: offer_index_t do
    if i < offer_count & !(i = 0 & offer_taken) then
      if offer[i].request.port = p then n := n + 1; end;
    end;
  end;
  for w: walk_t do
    for i: park_index_t do
      if i < walk[w].count then
        if walk[w].parked[i].port = p then n := n + 1; end;
      end;
    end;
  end;
  if replay_full then
    if replay_buffer.port = p then n := n + 1; end;
  end;
  return n;
end;

-- Credits held under the active rule
function credits_held(): 0..100;
var n: 0..100;
begin
  n := 0;
  for s: stage_t do
    if stage[s].kind = OP_LOOKUP then n := n + 1; end;
  end;
  n := n + queue_count + offer_count;
  if PLAN_CREDITS = 0 then
    if offer_taken then n := n - 1; end;
    for w: walk_t do
      n := n + walk[w].count;
    end;
    if replay_full then n := n + 1; end;
  end;
  return n;
end;

-- Free an idle walk entry
procedure release_walk(w: walk_t);
begin
  undefine walk[w];
  walk[w].state := WALK_FREE;
  walk[w].count := 0;
end;

-- Append a miss to the queue
procedure push_miss(r: request_t);
begin
  if queue_count = QUEUE_DEPTH then
    error "miss queue overflow";
  end;
  miss_queue[queue_count].request := r;
  miss_queue[queue_count].flagged := false;
  queue_count := queue_count + 1;
end;

-- Take the queue head toward the offer registers
procedure pull_head(var word: queue_entry_t);
begin
  word := miss_queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      miss_queue[i] := miss_queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine miss_queue[queue_count];
end;

-- Land a pulled miss behind the offer registers
procedure land_offer(word: queue_entry_t);
begin
  if offer_count = OFFER_DEPTH then
    error "offer register overflow";
  end;
  offer[offer_count] := word;
  offer_count := offer_count + 1;
end;

-- Remove the offer head, which leaves the queue
-- Under the earlier credit rule a taken head returns its credit here, in the
-- cycle after its take, when it leaves the offer registers.
procedure pop_miss();
begin
  for i: offer_index_t do
    if i + 1 < offer_count then
      offer[i] := offer[i + 1];
    end;
  end;
  offer_count := offer_count - 1;
  undefine offer[offer_count];
  if PLAN_CREDITS = 1 then
    credits := credits + 1;
  end;
end;

function sram_of(w: walk_t): 0..1;
begin
  if w * 2 < WALKS then return 0; else return 1; end;
end;

rule "cycle"
  var
    exit_op: op_t;
    marker_bank: boolean;
    reading: boolean;
    reading_sram: 0..1;
    head: request_t;
    matched: boolean;
    target: walk_t;
    replay_port_busy: boolean;
    slot_used: boolean;
    queue_moved: boolean;
    replay_port: port_t;
    granted: boolean;
    chosen: port_t;
    new_op: op_t;
    pulling: boolean;
    pulled: queue_entry_t;
    popping: boolean;
  begin
    -- Read the take register
    -- The head taken in the last cycle is neither offered nor replayed in
    -- this one, and it leaves the offer registers at this cycle's end.
    popping := offer_taken;
    offer_taken := false;

    -- Pop the queue head when the offer had room at the last edge
    -- The pull is a register, so the popped miss lands in the offer registers
    -- only at the end of this cycle and cannot be taken in it.
    pulling := offer_count < OFFER_DEPTH & queue_count > 0;
    if pulling then
      pull_head(pulled);
    else
      undefine pulled;
    end;

    marker_bank := false;

    -- Retire the op leaving the bank
    exit_op := stage[BANK_DEPTH-1];
    for s: stage_t do
      if s = BANK_DEPTH-1 then
      else
        stage[BANK_DEPTH-1-s] := stage[BANK_DEPTH-2-s];
      end;
    end;
    undefine stage[0];
    stage[0].kind := OP_NONE;

    if exit_op.kind = OP_LOOKUP then
      if exit_op.hit then
        -- Check the word that reaches the attribute port
        if outstanding[exit_op.request.port] = 0 then
          error "attribute word for a request that is not outstanding";
        end;
        if exit_op.version < acked_version[exit_op.request.page] then
          error "stale attribute word after an invalidation acknowledgement";
        end;
        outstanding[exit_op.request.port] := outstanding[exit_op.request.port] - 1;
        credits := credits + 1;
      else
        push_miss(exit_op.request);
      end;
    elsif exit_op.kind = OP_FILL then
      -- Flag queued misses and start the read-out
      marker_bank := true;
      if walk[exit_op.walk].state != WALK_FILL then
        error "marker for a walk entry that is not filling";
      end;
      if walk[exit_op.walk].page != exit_op.page then
        error "marker page differs from its walk entry";
      end;
      for i: queue_index_t do
        if i < queue_count then
          if miss_queue[i].request.page = exit_op.page then
            miss_queue[i].flagged := true;
          end;
        end;
      end;
      if MARKER_SCOPE >= 1 then
        for i: offer_index_t do
          if i < offer_count then
            if offer[i].request.page = exit_op.page then
              offer[i].flagged := true;
            end;
          end;
        end;
      end;
      if MARKER_SCOPE = 2 & pulling then
        if pulled.request.page = exit_op.page then
          pulled.flagged := true;
        end;
      end;
      walk[exit_op.walk].state := WALK_READOUT;
    elsif exit_op.kind = OP_INVAL then
      -- Acknowledge the invalidation
      acked_version[exit_op.page] := exit_op.version;
      inval_pending := false;
    end;

    -- Issue one bank slot
    replay_port_busy := false;
    slot_used := true;
    if fill_write then
      cache_valid := true;
      cache_page := fill_write_page;
      cache_version := fill_write_version;
      fill_write := false;
      undefine fill_write_page;
      undefine fill_write_version;
    elsif fill_buffer.kind = LINK_RESULT then
      stage[0].kind := OP_FILL;
      stage[0].page := fill_buffer.page;
      stage[0].walk := fill_buffer.walk;
      fill_write := true;
      fill_write_page := fill_buffer.page;
      fill_write_version := fill_buffer.version;
      undefine fill_buffer;
      fill_buffer.kind := LINK_NONE;
    elsif fill_buffer.kind = LINK_INVAL then
      stage[0].kind := OP_INVAL;
      stage[0].page := fill_buffer.page;
      stage[0].version := fill_buffer.version;
      if cache_valid then
        if cache_page = fill_buffer.page then
          cache_valid := false;
          undefine cache_page;
          undefine cache_version;
        end;
      end;
      undefine fill_buffer;
      fill_buffer.kind := LINK_NONE;
    elsif replay_full & (PLAN_CREDITS = 0 | credits > 0) then
      if PLAN_CREDITS = 1 then
        credits := credits - 1;
      end;
      stage[0].kind := OP_LOOKUP;
      stage[0].request := replay_buffer;
      replay_port_busy := true;
      replay_port := replay_buffer.port;
      undefine replay_buffer;
      replay_full := false;
    else
      slot_used := false;
    end;

    if !slot_used & credits > 0 then
      granted := false;
      for k: port_t do
        chosen := (round_robin + k) % PORTS;
        if !granted & port_count[chosen] > 0 then
          if !(replay_port_busy & replay_port = chosen) then
            granted := true;
            stage[0].kind := OP_LOOKUP;
            stage[0].request := port_buffer[chosen][0];
            credits := credits - 1;
            for i: port_index_t do
              if i + 1 < port_count[chosen] then
                port_buffer[chosen][i] := port_buffer[chosen][i + 1];
              end;
            end;
            port_count[chosen] := port_count[chosen] - 1;
            undefine port_buffer[chosen][port_count[chosen]];
            round_robin := (chosen + 1) % PORTS;
          end;
        end;
      end;
    end;

    -- Look up the page cache in the slot
    if stage[0].kind = OP_LOOKUP then
      stage[0].hit := false;
      if cache_valid then
        if cache_page = stage[0].request.page then
          stage[0].hit := true;
          stage[0].version := cache_version;
        end;
      end;
    end;

    -- Move a flagged offer head to the replay buffer
    queue_moved := false;
    if offer_count > 0 & !marker_bank & !popping then
      if offer[0].flagged & !replay_full then
        replay_buffer := offer[0].request;
        replay_full := true;
        pop_miss();
        queue_moved := true;
      end;
    end;

    -- Read out one parked miss
    reading := false;
    for w: walk_t do
      if !reading & walk[w].state = WALK_READOUT & walk[w].count > 0 & !replay_full then
        reading := true;
        reading_sram := sram_of(w);
        replay_buffer := walk[w].parked[walk[w].count - 1];
        replay_full := true;
        walk[w].count := walk[w].count - 1;
        undefine walk[w].parked[walk[w].count];
        if walk[w].count = 0 & (!walk[w].stale | walk[w].result_back) then
          release_walk(w);
        end;
      end;
    end;

    -- Merge or allocate the offer head
    if offer_count > 0 & !marker_bank & !queue_moved & !popping then
      if !offer[0].flagged then
        head := offer[0].request;
        matched := false;
        for w: walk_t do
          if !matched & (walk[w].state = WALK_WAIT | walk[w].state = WALK_FILL) then
            if !walk[w].stale then
              if walk[w].page = head.page then
                matched := true;
                target := w;
              end;
            end;
          end;
        end;
        if matched then
          if walk[target].count < PARK_SLOTS & !(reading & reading_sram = sram_of(target)) then
            walk[target].parked[walk[target].count] := head;
            walk[target].count := walk[target].count + 1;
            offer_taken := true;
          end;
        else
          for w: walk_t do
            if !matched & walk[w].state = WALK_FREE & !(reading & reading_sram = sram_of(w)) then
              if cache_valid then
                if cache_page = head.page then
                  error "second walk for a page that the page cache holds";
                end;
              end;
              matched := true;
              walk[w].state := WALK_WAIT;
              walk[w].page := head.page;
              walk[w].stale := false;
              walk[w].answered := false;
              walk[w].result_back := false;
              walk[w].parked[0] := head;
              walk[w].count := 1;
              offer_taken := true;
            end;
          end;
        end;
      end;
    end;

    -- Pop the head taken in the last cycle
    if popping then
      pop_miss();
    end;

    -- Land the pulled miss
    if pulling then
      land_offer(pulled);
    end;

    -- Take the walk response link
    if walk_rsp.kind = LINK_RESULT & fill_buffer.kind = LINK_NONE then
      alias e: walk[walk_rsp.walk] do
        if e.state != WALK_WAIT & !(e.state = WALK_READOUT & e.stale) then
          error "walk result for an entry that is not waiting";
        end;
        if e.page != walk_rsp.page then
          error "walk result page differs from its entry";
        end;
        if e.stale then
          e.result_back := true;
          if e.count = 0 then
            release_walk(walk_rsp.walk);
          end;
        else
          fill_buffer := walk_rsp;
          e.state := WALK_FILL;
        end;
      end;
      undefine walk_rsp;
      walk_rsp.kind := LINK_NONE;
    elsif walk_rsp.kind = LINK_INVAL & fill_buffer.kind = LINK_NONE & !inval_pending then
      fill_buffer := walk_rsp;
      inval_pending := true;
      for w: walk_t do
        if walk[w].state = WALK_WAIT then
          if walk[w].page = walk_rsp.page then
            -- Replay the parked misses now and drop the result later
            walk[w].stale := true;
            walk[w].state := WALK_READOUT;
          end;
        end;
      end;
      undefine walk_rsp;
      walk_rsp.kind := LINK_NONE;
    end;
  end;

-- Offer a request on a port
ruleset p: port_t; g: page_t do
rule "request"
  port_count[p] < PORT_DEPTH & outstanding[p] < PORT_LIMIT
==>
  begin
    outstanding[p] := outstanding[p] + 1;
    port_buffer[p][port_count[p]].port := p;
    port_buffer[p][port_count[p]].page := g;
    port_count[p] := port_count[p] + 1;
  end;
end;

-- Answer a walk that has been issued
ruleset w: walk_t do
rule "walk result"
  walk_rsp.kind = LINK_NONE & walk[w].state != WALK_FREE & !walk[w].answered
==>
  begin
    walk[w].answered := true;
    walk_rsp.kind := LINK_RESULT;
    walk_rsp.walk := w;
    walk_rsp.page := walk[w].page;
    walk_rsp.version := memory_version[walk[w].page];
  end;
end;

-- Change page 0, which owes an invalidation
ruleset g: page_t do
rule "change page"
  g = 0 & memory_version[g] < MAX_VERSION
==>
  begin
    memory_version[g] := memory_version[g] + 1;
    inval_owed[g] := true;
  end;
end;

-- Send the invalidation that a change owes
ruleset g: page_t do
rule "invalidate page"
  walk_rsp.kind = LINK_NONE & inval_owed[g]
==>
  begin
    inval_owed[g] := false;
    walk_rsp.kind := LINK_INVAL;
    walk_rsp.page := g;
    walk_rsp.version := memory_version[g];
  end;
end;

startstate
begin
  undefine port_buffer;
  undefine miss_queue;
  undefine offer;
  undefine replay_buffer;
  undefine stage;
  undefine fill_buffer;
  undefine walk_rsp;
  undefine fill_write_page;
  undefine fill_write_version;
  undefine cache_page;
  undefine cache_version;
  for p: port_t do
    port_count[p] := 0;
    outstanding[p] := 0;
  end;
  round_robin := 0;
  credits := CREDITS;
  fill_buffer.kind := LINK_NONE;
  replay_full := false;
  for s: stage_t do
    stage[s].kind := OP_NONE;
  end;
  fill_write := false;
  cache_valid := false;
  queue_count := 0;
  offer_count := 0;
  offer_taken := false;
  for w: walk_t do
    release_walk(w);
  end;
  walk_rsp.kind := LINK_NONE;
  for g: page_t do
    memory_version[g] := 0;
    inval_owed[g] := false;
    acked_version[g] := 0;
  end;
  inval_pending := false;
end;

invariant "every outstanding request is held in exactly one place"
  forall p: port_t do
    where_count(p) = outstanding[p]
  end;

invariant "credits balance"
  credits + credits_held() = CREDITS;

invariant "a free walk entry parks nothing"
  forall w: walk_t do
    walk[w].state = WALK_FREE -> walk[w].count = 0
  end;

