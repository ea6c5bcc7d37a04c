-- S2AC lookup, walk and invalidation messages

const
  PORTS: 2;
  PAGES: 2;
  WALKS: 2;
  CREDITS: 2;
  PARK_SLOTS: 2;
  LINK_DEPTH: 2;
  PORT_LIMIT: 2;
  MAX_VERSION: 1;

  -- Set to 1 to free a stale walk entry as soon as its last parked miss has
  -- been read out, while its walk may still be at the walker. With 0 the
  -- entry is held until the walker's result has come back and been dropped.
  EARLY_FREE: 0;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  walk_t: 0..WALKS-1;
  version_t: 0..MAX_VERSION;
  credit_t: 0..CREDITS;
  limit_t: 0..PORT_LIMIT;
  link_index_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  queue_index_t: 0..CREDITS-1;
  queue_count_t: 0..CREDITS;
  park_index_t: 0..PARK_SLOTS-1;
  park_count_t: 0..PARK_SLOTS;

  message_kind_t: enum { MSG_LOOKUP, MSG_FILL, MSG_INVAL, MSG_HIT, MSG_MISS, MSG_MARKER, MSG_INVAL_DONE, MSG_WALK, MSG_RESULT };

  message_t: record
    kind: message_kind_t;
    port: port_t;
    page: page_t;
    walk: walk_t;
    version: version_t;
    flagged: boolean;
  end;

  link_t: record
    entry: array [link_index_t] of message_t;
    count: link_count_t;
  end;

  walk_state_t: enum { WALK_FREE, WALK_WAIT, WALK_FILL, WALK_READOUT };

  walk_entry_t: record
    state: walk_state_t;
    page: page_t;
    stale: boolean;
    result_back: boolean;
    parked: array [park_index_t] of message_t;
    count: park_count_t;
  end;

var
  outstanding: array [port_t] of limit_t;
  credits: credit_t;
  bank_in: link_t;
  bank_out: link_t;
  miss_queue: link_t;
  walk_req: link_t;
  walk_rsp: link_t;
  walk: array [walk_t] of walk_entry_t;
  cache_valid: boolean;
  cache_page: page_t;
  cache_version: version_t;
  memory_version: array [page_t] of version_t;
  inval_owed: array [page_t] of boolean;
  acked_version: array [page_t] of version_t;

-- Append to a link
procedure push(var l: link_t; m: message_t);
begin
  if l.count = LINK_DEPTH then
    error "link overflow";
  end;
  l.entry[l.count] := m;
  l.count := l.count + 1;
end;

-- Remove a link's head
procedure pop(var l: link_t);
begin
  for i: link_index_t do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure release_walk(w: walk_t);
begin
  undefine walk[w];
  walk[w].state := WALK_FREE;
  walk[w].count := 0;
end;

function lookups_held(p: port_t): 0..100;
var n: 0..100;
begin
  n := 0;
  for i: link_index_t do
    if i < bank_in.count then
      if bank_in.entry[i].kind = MSG_LOOKUP then
        if bank_in.entry[i].port = p then n := n + 1; end;
      end;
    end;
    if i < bank_out.count then
      if bank_out.entry[i].kind = MSG_HIT | bank_out.entry[i].kind = MSG_MISS then
        if bank_out.entry[i].port = p then n := n + 1; end;
      end;
    end;
    if i < miss_queue.count then
      if miss_queue.entry[i].port = p then n := n + 1; end;
    end;
  end;
  for w: walk_t do
    for i: park_index_t do
      if i < walk[w].count then
        if walk[w].parked[i].port = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- Issue a lookup under a credit
ruleset p: port_t; g: page_t do
rule "request"
  credits > 0 & outstanding[p] < PORT_LIMIT & bank_in.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    undefine m;
    m.kind := MSG_LOOKUP;
    m.port := p;
    m.page := g;
    push(bank_in, m);
    credits := credits - 1;
    outstanding[p] := outstanding[p] + 1;
  end;
end;

-- Serve the bank's oldest operation
rule "bank"
  bank_in.count > 0 & bank_out.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    m := bank_in.entry[0];
    pop(bank_in);
    if m.kind = MSG_LOOKUP then
      m.kind := MSG_MISS;
      m.flagged := false;
      if cache_valid then
        if cache_page = m.page then
          m.kind := MSG_HIT;
          m.version := cache_version;
          undefine m.flagged;
        end;
      end;
    elsif m.kind = MSG_FILL then
      cache_valid := true;
      cache_page := m.page;
      cache_version := m.version;
      m.kind := MSG_MARKER;
    elsif m.kind = MSG_INVAL then
      if cache_valid then
        if cache_page = m.page then
          cache_valid := false;
          undefine cache_page;
          undefine cache_version;
        end;
      end;
      m.kind := MSG_INVAL_DONE;
    else
      error "unexpected operation in the bank";
    end;
    push(bank_out, m);
  end;

-- Take the bank's oldest result at the top
rule "bank result"
  bank_out.count > 0
==>
  var m: message_t;
  begin
    m := bank_out.entry[0];
    if m.kind = MSG_HIT then
      if outstanding[m.port] = 0 then
        error "attribute word for a port with nothing outstanding";
      end;
      if m.version < acked_version[m.page] then
        error "stale attribute word after an invalidation acknowledgement";
      end;
      outstanding[m.port] := outstanding[m.port] - 1;
      credits := credits + 1;
      pop(bank_out);
    elsif m.kind = MSG_MISS then
      if miss_queue.count = LINK_DEPTH then
        error "miss queue overflow";
      end;
      push(miss_queue, m);
      pop(bank_out);
    elsif m.kind = MSG_MARKER then
      if walk[m.walk].state != WALK_FILL then
        error "marker for a walk entry that is not filling";
      end;
      for i: link_index_t do
        if i < miss_queue.count then
          if miss_queue.entry[i].page = m.page then
            miss_queue.entry[i].flagged := true;
          end;
        end;
      end;
      walk[m.walk].state := WALK_READOUT;
      pop(bank_out);
    elsif m.kind = MSG_INVAL_DONE then
      acked_version[m.page] := m.version;
      pop(bank_out);
    else
      error "unexpected bank result";
    end;
  end;

-- Replay a flagged queue head
rule "replay flagged miss"
  miss_queue.count > 0 & bank_in.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    m := miss_queue.entry[0];
    if m.flagged then
      m.kind := MSG_LOOKUP;
      undefine m.flagged;
      push(bank_in, m);
      pop(miss_queue);
    end;
  end;

-- Merge or allocate the queue head
rule "merge miss"
  miss_queue.count > 0 & walk_req.count < LINK_DEPTH
==>
  var
    m: message_t;
    w: message_t;
    done: boolean;
  begin
    m := miss_queue.entry[0];
    done := m.flagged;
    for e: walk_t do
      if !done & (walk[e].state = WALK_WAIT | walk[e].state = WALK_FILL) then
        if !walk[e].stale & walk[e].page = m.page & walk[e].count < PARK_SLOTS then
          walk[e].parked[walk[e].count] := m;
          walk[e].count := walk[e].count + 1;
          pop(miss_queue);
          done := true;
        end;
      end;
    end;
    for e: walk_t do
      if !done & walk[e].state = WALK_FREE then
        walk[e].state := WALK_WAIT;
        walk[e].page := m.page;
        walk[e].stale := false;
        walk[e].result_back := false;
        walk[e].parked[0] := m;
        walk[e].count := 1;
        pop(miss_queue);
        undefine w;
        w.kind := MSG_WALK;
        w.walk := e;
        w.page := m.page;
        push(walk_req, w);
        done := true;
      end;
    end;
  end;

-- Read out one parked miss as a replay
ruleset e: walk_t do
rule "read out"
  walk[e].state = WALK_READOUT & walk[e].count > 0 & bank_in.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    m := walk[e].parked[walk[e].count - 1];
    m.kind := MSG_LOOKUP;
    undefine m.flagged;
    push(bank_in, m);
    walk[e].count := walk[e].count - 1;
    undefine walk[e].parked[walk[e].count];
    if walk[e].count = 0 & (!walk[e].stale | walk[e].result_back | EARLY_FREE = 1) then
      release_walk(e);
    end;
  end;
end;

-- Answer the oldest walk request
rule "walker answers"
  walk_req.count > 0 & walk_rsp.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    m := walk_req.entry[0];
    pop(walk_req);
    m.kind := MSG_RESULT;
    m.version := memory_version[m.page];
    push(walk_rsp, m);
  end;

-- Change page 0 and owe an invalidation
rule "walker changes page"
  memory_version[0] < MAX_VERSION
==>
  begin
    memory_version[0] := memory_version[0] + 1;
    inval_owed[0] := true;
  end;

ruleset g: page_t do
rule "walker invalidates"
  inval_owed[g] & walk_rsp.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    undefine m;
    m.kind := MSG_INVAL;
    m.page := g;
    m.version := memory_version[g];
    push(walk_rsp, m);
    inval_owed[g] := false;
  end;
end;

-- Take the oldest walk response
rule "walk response"
  walk_rsp.count > 0 & bank_in.count < LINK_DEPTH
==>
  var m: message_t;
  begin
    m := walk_rsp.entry[0];
    pop(walk_rsp);
    if m.kind = MSG_RESULT then
      alias e: walk[m.walk] do
        if e.state = WALK_WAIT & !e.stale & e.page = m.page then
          m.kind := MSG_FILL;
          push(bank_in, m);
          e.state := WALK_FILL;
        elsif e.state = WALK_READOUT & e.stale & e.page = m.page then
          e.result_back := true;
          if e.count = 0 then
            release_walk(m.walk);
          end;
        else
          error "walk result that its entry does not expect";
        end;
      end;
    elsif m.kind = MSG_INVAL then
      push(bank_in, m);
      for e: walk_t do
        if walk[e].state = WALK_WAIT then
          if walk[e].page = m.page then
            walk[e].stale := true;
            walk[e].state := WALK_READOUT;
          end;
        end;
      end;
    else
      error "unexpected walk response";
    end;
  end;

startstate
begin
  undefine bank_in;
  undefine bank_out;
  undefine miss_queue;
  undefine walk_req;
  undefine walk_rsp;
  undefine cache_page;
  undefine cache_version;
  bank_in.count := 0;
  bank_out.count := 0;
  miss_queue.count := 0;
  walk_req.count := 0;
  walk_rsp.count := 0;
  for p: port_t do
    outstanding[p] := 0;
  end;
  credits := CREDITS;
  for w: walk_t do
    release_walk(w);
  end;
  cache_valid := false;
  for g: page_t do
    memory_version[g] := 0;
    inval_owed[g] := false;
    acked_version[g] := 0;
  end;
end;

invariant "every accepted lookup is held in exactly one place"
  forall p: port_t do
    lookups_held(p) = outstanding[p]
  end;

invariant "credits balance"
  credits + outstanding[0] + outstanding[1] = CREDITS;

invariant "a free walk entry parks nothing"
  forall w: walk_t do
    walk[w].state = WALK_FREE -> walk[w].count = 0
  end;
