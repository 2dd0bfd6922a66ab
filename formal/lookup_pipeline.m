const
  CLUSTERS : 3;
  WAYS : 2;
  PAGES : 4;
  MAX_RUN : 3;
  INPUT_DEPTH : 4;
  LOOKAHEAD_DEPTH : 2;
  RELEASE_DEPTH : 2;
  HEADER_DEPTH : 4;
  ALLOCATOR_CYCLES : 2;
  OUTSTANDING : 2;

  -- younger reference squashed: 0 never, 1 behind a miss, 2 behind every refusal
  SQUASH : 2;
  BYPASS : true;
  STICKY_WAKE : true;
  HEADER_BEFORE_RELEASE : true;

type
  cluster_t : 0..CLUSTERS-1;
  input_t : 0..CLUSTERS;
  way_t : scalarset(WAYS);
  page_t : 0..PAGES-1;
  offset_t : 0..INPUT_DEPTH-1;
  count_t : 0..LOOKAHEAD_DEPTH + OUTSTANDING + RELEASE_DEPTH + 1;

  operation_t : enum { NONE, REFERENCE, RELEASE, HEADER };
  head_state_t : enum { READY, WAITING, SLEEPING, PLACED };
  fill_t : enum { QUEUED, FETCHING, HEADER_SEEN, FILLED };
  event_t : enum { IDLE, DISPATCH, FETCH_START, HEADER_BEAT, PAGES_VALID };

  entry_t : record
    tag : cluster_t;
    base : page_t;
    widths_valid : boolean;
    widths : cluster_t;
    count : count_t;
  end;

  set_t : record
    valid : array [way_t] of boolean;
    entry : array [way_t] of entry_t;
  end;

  stage_t : record
    operation : operation_t;
    offset : offset_t;
    way : way_t;
    widths : cluster_t;
    data : set_t;
    unknown : boolean;
  end;

  lookahead_t : record
    way : way_t;
    cluster : cluster_t;
    widths_valid : boolean;
    widths : cluster_t;
  end;

  header_t : record
    way : way_t;
    widths : cluster_t;
  end;

var
  input_count : 0..INPUT_DEPTH;
  input_queue : array [offset_t] of cluster_t;
  issue : 0..INPUT_DEPTH;
  head : head_state_t;
  wake : boolean;

  bank : set_t;
  update : stage_t;

  allocator_timer : 0..ALLOCATOR_CYCLES;
  allocator_found : boolean;
  allocator_base : page_t;
  free_pages : array [page_t] of boolean;

  lookahead_count : 0..LOOKAHEAD_DEPTH;
  lookahead : array [0..LOOKAHEAD_DEPTH-1] of lookahead_t;
  fetch_valid : boolean;
  fetch_way : way_t;
  fill : array [way_t] of fill_t;
  outstanding : array [way_t] of 0..OUTSTANDING;

  release_count : 0..RELEASE_DEPTH;
  release_queue : array [0..RELEASE_DEPTH-1] of way_t;
  header_count : 0..HEADER_DEPTH;
  header_queue : array [0..HEADER_DEPTH-1] of header_t;

  -- stays undefined, stands for no way
  none : way_t;

function run_length(c : cluster_t) : 1..MAX_RUN;
begin
  return c + 1;
end;

function total_outstanding() : 0..WAYS * OUTSTANDING;
var n : 0..WAYS * OUTSTANDING;
begin
  n := 0;
  for w : way_t do
    n := n + outstanding[w];
  end;
  return n;
end;

function header_pending(w : way_t) : boolean;
begin
  return exists i : 0..HEADER_DEPTH-1 do i < header_count & header_queue[i].way = w end;
end;

function references_held(w : way_t) : count_t;
var n : count_t;
begin
  n := outstanding[w];
  for i := 0 to LOOKAHEAD_DEPTH - 1 do
    if i < lookahead_count & lookahead[i].way = w then
      n := n + 1;
    end;
  end;
  for i := 0 to RELEASE_DEPTH - 1 do
    if i < release_count & release_queue[i] = w then
      n := n + 1;
    end;
  end;
  if update.operation = RELEASE & update.way = w then
    n := n + 1;
  end;
  return n;
end;

function lowest_run(n : 1..MAX_RUN) : 0..PAGES;
var found : 0..PAGES;
    fits : boolean;
begin
  found := PAGES;
  for b : page_t do
    if found = PAGES & b + n <= PAGES then
      fits := true;
      for k := 0 to n - 1 do
        if !free_pages[b + k] then
          fits := false;
        end;
      end;
      if fits then
        found := b;
      end;
    end;
  end;
  return found;
end;

procedure clear_stage(var s : stage_t);
begin
  s.operation := NONE;
  undefine s.offset;
  undefine s.way;
  undefine s.widths;
  undefine s.data;
  undefine s.unknown;
end;

procedure pop_input();
begin
  for i := 0 to INPUT_DEPTH - 1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i + 1];
    end;
  end;
  undefine input_queue[input_count - 1];
  input_count := input_count - 1;
end;

procedure pop_lookahead();
begin
  for i := 0 to LOOKAHEAD_DEPTH - 1 do
    if i + 1 < lookahead_count then
      lookahead[i] := lookahead[i + 1];
    end;
  end;
  undefine lookahead[lookahead_count - 1];
  lookahead_count := lookahead_count - 1;
end;

procedure pop_release();
begin
  for i := 0 to RELEASE_DEPTH - 1 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    end;
  end;
  undefine release_queue[release_count - 1];
  release_count := release_count - 1;
end;

procedure pop_header();
begin
  for i := 0 to HEADER_DEPTH - 1 do
    if i + 1 < header_count then
      header_queue[i] := header_queue[i + 1];
    end;
  end;
  undefine header_queue[header_count - 1];
  header_count := header_count - 1;
end;

procedure clock(input : input_t; event : event_t; var w : way_t; finished : boolean; var r : way_t);
var
  read : stage_t;
  sleeper_issued : boolean;
  header_first : boolean;
  data : set_t;
  written : boolean;
  refused : boolean;
  missed : boolean;
  popped : boolean;
  freed : boolean;
  hit : boolean;
  hit_way : way_t;
  placed : boolean;
  c : cluster_t;
  v : way_t;
  base : 0..PAGES;
  head_at_start : head_state_t;
begin
  head_at_start := head;

  -- read stage: release, then header write, then reference
  clear_stage(read);
  sleeper_issued := false;
  header_first := header_count >= 2
                  | (HEADER_BEFORE_RELEASE & release_count > 0 & header_pending(release_queue[0]));
  cover "release goes ahead of a header write" release_count > 0 & header_count > 0 & !header_first;
  if release_count > 0 & !header_first then
    read.operation := RELEASE;
    read.way := release_queue[0];
    pop_release();
  elsif header_count > 0 then
    read.operation := HEADER;
    read.way := header_queue[0].way;
    read.widths := header_queue[0].widths;
    pop_header();
  elsif head = READY & issue < input_count then
    read.operation := REFERENCE;
    read.offset := issue;
  elsif (head = PLACED | (head = SLEEPING & wake)) & issue = 0 & input_count > 0 then
    read.operation := REFERENCE;
    read.offset := 0;
    sleeper_issued := head = SLEEPING;
  end;

  -- allocator answer
  if allocator_timer > 0 then
    allocator_timer := allocator_timer - 1;
    if allocator_timer = 0 then
      if allocator_found then
        for k := 0 to run_length(input_queue[0]) - 1 do
          free_pages[allocator_base + k] := false;
        end;
        head := PLACED;
      else
        cover "allocator finds no run" true;
        head := SLEEPING;
        undefine allocator_base;
      end;
      undefine allocator_found;
    end;
  end;

  -- update stage
  written := false;
  refused := false;
  missed := false;
  popped := false;
  freed := false;
  if update.operation != NONE then
    if update.unknown then
      error "update stage compares X read from a set written in the same cycle";
    end;
    data := update.data;

    switch update.operation
    case RELEASE:
      v := update.way;
      if !data.valid[v] | data.entry[v].count = 0 then
        error "release of a free residency entry";
      end;
      data.entry[v].count := data.entry[v].count - 1;
      if data.entry[v].count = 0 then
        for k := 0 to run_length(data.entry[v].tag) - 1 do
          free_pages[data.entry[v].base + k] := true;
        end;
        data.valid[v] := false;
        undefine data.entry[v];
        undefine fill[v];
        freed := true;
      end;
      written := true;

    case HEADER:
      v := update.way;
      if !data.valid[v] then
        error "header write to a free residency entry";
      end;
      if data.entry[v].widths_valid then
        error "second header write to one residency entry";
      end;
      data.entry[v].widths_valid := true;
      data.entry[v].widths := update.widths;
      written := true;

    case REFERENCE:
      c := input_queue[update.offset];
      hit := false;
      for u : way_t do
        if data.valid[u] & data.entry[u].tag = c then
          hit := true;
          hit_way := u;
        end;
      end;

      if head_at_start = PLACED & update.offset = 0 then
        if hit then
          error "placed miss hits";
        end;
        placed := false;
        for u : way_t do
          if !placed & !data.valid[u] then
            placed := true;
            data.valid[u] := true;
            data.entry[u].tag := c;
            data.entry[u].base := allocator_base;
            data.entry[u].widths_valid := false;
            data.entry[u].count := 1;
            if lookahead_count = LOOKAHEAD_DEPTH | fetch_valid then
              error "lookahead or fetch room lost during the search";
            end;
            lookahead[lookahead_count].way := u;
            lookahead[lookahead_count].cluster := c;
            lookahead[lookahead_count].widths_valid := false;
            lookahead_count := lookahead_count + 1;
            fetch_valid := true;
            fetch_way := u;
            fill[u] := QUEUED;
          end;
        end;
        if !placed then
          error "placed miss finds no free way";
        end;
        undefine allocator_base;
        head := READY;
        written := true;
        popped := true;

      elsif hit then
        if lookahead_count < LOOKAHEAD_DEPTH then
          if update.offset != 0 then
            error "lookahead queue written out of tile-list order";
          end;
          data.entry[hit_way].count := data.entry[hit_way].count + 1;
          lookahead[lookahead_count].way := hit_way;
          lookahead[lookahead_count].cluster := c;
          lookahead[lookahead_count].widths_valid := data.entry[hit_way].widths_valid;
          if data.entry[hit_way].widths_valid then
            lookahead[lookahead_count].widths := data.entry[hit_way].widths;
          end;
          lookahead_count := lookahead_count + 1;
          written := true;
          popped := true;
        else
          cover "hit refused by a full lookahead queue" true;
          refused := true;
        end;

      elsif !exists u : way_t do !data.valid[u] end then
        if update.offset != 0 then
          error "younger reference misses ahead of the queue head";
        end;
        cover "miss finds a full set" true;
        refused := true;
        head := SLEEPING;

      elsif lookahead_count = LOOKAHEAD_DEPTH | fetch_valid then
        cover "miss refused by a full lookahead or fetch queue" true;
        refused := true;

      else
        if update.offset != 0 then
          error "younger reference misses ahead of the queue head";
        end;
        base := lowest_run(run_length(c));
        allocator_found := base < PAGES;
        if allocator_found then
          allocator_base := base;
        end;
        allocator_timer := ALLOCATOR_CYCLES;
        head := WAITING;
        missed := true;
      end;
    end;
  end;

  -- lookahead dispatch and the partitions
  switch event
  case DISPATCH:
    v := lookahead[0].way;
    if !bank.valid[v] | bank.entry[v].tag != lookahead[0].cluster then
      error "dispatch of a reference whose entry was freed";
    end;
    if lookahead[0].widths_valid & lookahead[0].widths != lookahead[0].cluster then
      error "dispatch with field widths of another cluster";
    end;
    outstanding[v] := outstanding[v] + 1;
    pop_lookahead();
  case FETCH_START:
    fill[fetch_way] := FETCHING;
    fetch_valid := false;
    undefine fetch_way;
  case HEADER_BEAT:
    if header_count = HEADER_DEPTH then
      error "header queue overflow";
    end;
    header_queue[header_count].way := w;
    header_queue[header_count].widths := bank.entry[w].tag;
    header_count := header_count + 1;
    fill[w] := HEADER_SEEN;
  case PAGES_VALID:
    fill[w] := FILLED;
  end;
  if finished then
    outstanding[r] := outstanding[r] - 1;
    release_queue[release_count] := r;
    release_count := release_count + 1;
  end;

  -- bank read of the read stage, bypassed from the update stage's write
  if read.operation != NONE then
    if written then
      if BYPASS then
        cover "read bypassed from the update stage" true;
        read.data := data;
        read.unknown := false;
      else
        read.unknown := true;
      end;
    else
      read.data := bank;
      read.unknown := false;
    end;
  end;
  if written then
    bank := data;
  end;

  -- squash and reissue
  if (refused & SQUASH = 2) | (missed & SQUASH >= 1) then
    if read.operation = REFERENCE then
      cover "younger reference squashed" true;
      clear_stage(read);
      sleeper_issued := false;
    end;
  end;
  if read.operation = REFERENCE then
    issue := read.offset + 1;
  end;
  if refused | missed then
    issue := 0;
  end;
  if popped then
    pop_input();
    if read.operation = REFERENCE then
      if read.offset = 0 then
        error "reference issued while it is still in the update stage";
      end;
      read.offset := read.offset - 1;
    end;
    if issue > 0 then
      issue := issue - 1;
    end;
  end;

  -- wake flag: a set in the same cycle as the clear wins
  if sleeper_issued then
    wake := false;
    head := READY;
  end;
  cover "run freed during a search" freed & head_at_start = WAITING;
  cover "sleeping reference woken" sleeper_issued;
  if freed & (STICKY_WAKE | head_at_start = SLEEPING) then
    wake := true;
  end;

  update := read;

  -- tile list
  if input != CLUSTERS then
    input_queue[input_count] := input;
    input_count := input_count + 1;
  end;
end;

startstate "power up"
  input_count := 0;
  undefine input_queue;
  issue := 0;
  head := READY;
  wake := false;
  for w : way_t do
    bank.valid[w] := false;
    outstanding[w] := 0;
  end;
  undefine bank.entry;
  undefine fill;
  clear_stage(update);
  allocator_timer := 0;
  undefine allocator_found;
  undefine allocator_base;
  for g : page_t do
    free_pages[g] := true;
  end;
  lookahead_count := 0;
  undefine lookahead;
  fetch_valid := false;
  undefine fetch_way;
  release_count := 0;
  undefine release_queue;
  header_count := 0;
  undefine header_queue;
  undefine none;
end;

function ready_for(input : input_t; finished : boolean; var r : way_t) : boolean;
begin
  return (input = CLUSTERS | input_count < INPUT_DEPTH)
         & (!finished | (outstanding[r] > 0 & release_count < RELEASE_DEPTH));
end;

function dispatch_ready() : boolean;
begin
  return lookahead_count > 0
         & total_outstanding() < OUTSTANDING
         & fill[lookahead[0].way] = FILLED;
end;

-- the partitions may finish a reference in the same cycle as any other event
ruleset input : input_t do
  rule "cycle"
    ready_for(input, false, none)
  ==>
  begin
    clock(input, IDLE, none, false, none);
  end;

  rule "cycle with dispatch"
    ready_for(input, false, none) & dispatch_ready()
  ==>
  begin
    clock(input, DISPATCH, none, false, none);
  end;

  rule "cycle with fetch start"
    ready_for(input, false, none) & fetch_valid
  ==>
  begin
    clock(input, FETCH_START, none, false, none);
  end;

  ruleset w : way_t do
    rule "cycle with header beat"
      ready_for(input, false, none) & bank.valid[w] & fill[w] = FETCHING
    ==>
    var target : way_t;
    begin
      target := w;
      clock(input, HEADER_BEAT, target, false, none);
    end;

    rule "cycle with last page valid"
      ready_for(input, false, none) & bank.valid[w] & fill[w] = HEADER_SEEN
    ==>
    var target : way_t;
    begin
      target := w;
      clock(input, PAGES_VALID, target, false, none);
    end;
  end;

  ruleset r : way_t do
    rule "cycle with release"
      ready_for(input, true, r)
    ==>
    var released : way_t;
    begin
      released := r;
      clock(input, IDLE, none, true, released);
    end;

    rule "cycle with release and dispatch"
      ready_for(input, true, r) & dispatch_ready()
    ==>
    var released : way_t;
    begin
      released := r;
      clock(input, DISPATCH, none, true, released);
    end;

    rule "cycle with release and fetch start"
      ready_for(input, true, r) & fetch_valid
    ==>
    var released : way_t;
    begin
      released := r;
      clock(input, FETCH_START, none, true, released);
    end;

    ruleset w : way_t do
      rule "cycle with release and header beat"
        ready_for(input, true, r) & bank.valid[w] & fill[w] = FETCHING
      ==>
      var target, released : way_t;
      begin
        target := w;
        released := r;
        clock(input, HEADER_BEAT, target, true, released);
      end;

      rule "cycle with release and last page valid"
        ready_for(input, true, r) & bank.valid[w] & fill[w] = HEADER_SEEN
      ==>
      var target, released : way_t;
      begin
        target := w;
        released := r;
        clock(input, PAGES_VALID, target, true, released);
      end;
    end;
  end;
end;

-- ownership

invariant "no page owned by two clusters"
  forall u : way_t do forall v : way_t do
    (u != v & bank.valid[u] & bank.valid[v])
    ->
    (bank.entry[u].base + run_length(bank.entry[u].tag) <= bank.entry[v].base
     | bank.entry[v].base + run_length(bank.entry[v].tag) <= bank.entry[u].base)
  end end;

invariant "no cluster in two entries"
  forall u : way_t do forall v : way_t do
    (u != v & bank.valid[u] & bank.valid[v]) -> bank.entry[u].tag != bank.entry[v].tag
  end end;

invariant "resident run is allocated"
  forall v : way_t do
    bank.valid[v] ->
      forall k : 0..MAX_RUN-1 do
        k < run_length(bank.entry[v].tag) -> !free_pages[bank.entry[v].base + k]
      end
  end;

invariant "no page leaks"
  forall g : page_t do
    !free_pages[g] ->
      ((exists v : way_t do
          bank.valid[v] & bank.entry[v].base <= g
          & g < bank.entry[v].base + run_length(bank.entry[v].tag)
        end)
       | (head = PLACED & allocator_base <= g & g < allocator_base + run_length(input_queue[0])))
  end;

invariant "no reference to a freed entry"
  (forall i : 0..LOOKAHEAD_DEPTH-1 do
     i < lookahead_count ->
       (bank.valid[lookahead[i].way] & bank.entry[lookahead[i].way].tag = lookahead[i].cluster)
   end)
  & (forall v : way_t do outstanding[v] > 0 -> bank.valid[v] end);

-- data

invariant "count equals outstanding references"
  forall v : way_t do
    bank.valid[v] -> bank.entry[v].count = references_held(v)
  end;

invariant "entry widths are its own header"
  forall v : way_t do
    (bank.valid[v] & bank.entry[v].widths_valid) -> bank.entry[v].widths = bank.entry[v].tag
  end;

-- deadlock

liveness "pipeline drains"
  input_count = 0 & update.operation = NONE & head = READY & lookahead_count = 0
  & release_count = 0 & header_count = 0 & !fetch_valid
  & (forall v : way_t do !bank.valid[v] end);
