const
  CLUSTERS : 3;
  WAYS : 2;
  PARTS : 2;
  PAGES : 4;
  MAX_RUN : 3;
  TAGS : 2;
  BEATS : 2;
  REFERENCES : 4;
  INPUT_DEPTH : 2;
  LOOKAHEAD_DEPTH : 2;
  FETCH_DEPTH : 1;
  CREDITS : 1;
  HEADER_DEPTH : 4;
  ALLOCATOR_DEPTH : WAYS + 1;
  MEMORY_DEPTH : 2;

  -- fixes, each set to false by make model to show the failure it prevents
  QUIET_TIME : true;
  VALID_FLOPS : true;
  STICKY_WAKE : true;
  HEADER_BEFORE_RELEASE : true;

type
  cluster_t : 0..CLUSTERS-1;
  way_t : scalarset(WAYS);
  tag_t : scalarset(TAGS);
  part_t : 0..PARTS-1;
  page_t : 0..PAGES-1;
  run_t : 0..MAX_RUN-1;
  beat_t : 0..BEATS-1;
  seq_t : 0..REFERENCES;

  line_t : record
    cluster : cluster_t;
    index : run_t;
    beat : beat_t;
  end;

  entry_t : record
    valid : boolean;
    cluster : cluster_t;
    part : part_t;
    base : page_t;
    widths_valid : boolean;
    widths : cluster_t;
    count : 0..REFERENCES;
  end;

  reference_t : record
    cluster : cluster_t;
    seq : seq_t;
  end;

  lookahead_t : record
    cluster : cluster_t;
    seq : seq_t;
    entry : way_t;
    part : part_t;
    base : page_t;
    widths_valid : boolean;
    widths : cluster_t;
  end;

  allocation_t : record
    cluster : cluster_t;
    part : part_t;
    base : page_t;
    entry : way_t;
    issued : 0..MAX_RUN;
  end;

  tag_entry_t : record
    busy : boolean;
    part : part_t;
    page : page_t;
    beat : beat_t;
    entry : way_t;
    first : boolean;
  end;

  request_t : record
    cluster : cluster_t;
    index : run_t;
  end;

  memory_t : record
    count : 0..MEMORY_DEPTH;
    queue : array [0..MEMORY_DEPTH-1] of request_t;
    beat : beat_t;
  end;

  header_t : record
    entry : way_t;
    widths : cluster_t;
  end;

  allocator_message_t : enum { ALLOCATE, FREE };
  allocator_request_t : record
    kind : allocator_message_t;
    cluster : cluster_t;
    part : part_t;
    base : page_t;
  end;

  reply_t : enum { NO_REPLY, PLACED, REFUSED };
  core_state_t : enum { IDLE, SEARCHING, SLEEPING };

  command_t : record
    cluster : cluster_t;
    seq : seq_t;
    entry : way_t;
    base : page_t;
    widths_valid : boolean;
    widths : cluster_t;
  end;

var
  sent : seq_t;
  expected : seq_t;
  resets_left : 0..1;
  quiet : boolean;

  input_count : 0..INPUT_DEPTH;
  input_queue : array [0..INPUT_DEPTH-1] of reference_t;

  core_state : core_state_t;
  wake : boolean;
  entries : array [way_t] of entry_t;

  header_count : 0..HEADER_DEPTH;
  header_queue : array [0..HEADER_DEPTH-1] of header_t;

  allocator_count : 0..ALLOCATOR_DEPTH;
  allocator_queue : array [0..ALLOCATOR_DEPTH-1] of allocator_request_t;
  reply : reply_t;
  reply_part : part_t;
  reply_base : page_t;
  last_part : part_t;
  free_pages : array [part_t] of array [page_t] of boolean;
  page_valid : array [part_t] of array [page_t] of boolean;

  lookahead_count : 0..LOOKAHEAD_DEPTH;
  lookahead : array [0..LOOKAHEAD_DEPTH-1] of lookahead_t;

  fetch_count : 0..FETCH_DEPTH;
  fetch_queue : array [0..FETCH_DEPTH-1] of allocation_t;
  tags : array [tag_t] of tag_entry_t;
  memory : array [tag_t] of memory_t;
  staging : array [part_t] of array [page_t] of array [beat_t] of line_t;

  command_count : array [part_t] of 0..CREDITS;
  commands : array [part_t] of array [0..CREDITS-1] of command_t;
  output_valid : array [part_t] of boolean;
  output_seq : array [part_t] of seq_t;
  release_valid : array [part_t] of boolean;
  release_entry : array [part_t] of way_t;

  order_count : 0..REFERENCES;
  order_queue : array [0..REFERENCES-1] of part_t;

-- two ways: runs of 1, 2 and 3 pages, so a full set is reachable
-- three ways: runs of 2, 3 and 3 pages, so a free way without a free run is reachable
function run_length(c : cluster_t) : 1..MAX_RUN;
begin
  return (WAYS = 2) ? c + 1 : (c + 3) / 2 + 1;
end;

function header_of(c : cluster_t) : cluster_t;
begin
  return c;
end;

function run_free(p : part_t; b : page_t; n : 1..MAX_RUN) : boolean;
begin
  if b + n > PAGES then
    return false;
  end;
  for k := 0 to n - 1 do
    if !free_pages[p][b + k] then
      return false;
    end;
  end;
  return true;
end;

function run_valid(p : part_t; b : page_t; n : 1..MAX_RUN) : boolean;
begin
  for k := 0 to n - 1 do
    if !page_valid[p][b + k] then
      return false;
    end;
  end;
  return true;
end;

function find_hit(c : cluster_t) : boolean;
begin
  return exists w : way_t do entries[w].valid & entries[w].cluster = c end;
end;

function free_way_exists() : boolean;
begin
  return exists w : way_t do !entries[w].valid end;
end;

function header_pending(w : way_t) : boolean;
begin
  return exists i : 0..HEADER_DEPTH-1 do i < header_count & header_queue[i].entry = w end;
end;

function outstanding(w : way_t) : 0..REFERENCES;
var n : 0..REFERENCES;
begin
  n := 0;
  for i := 0 to LOOKAHEAD_DEPTH - 1 do
    if i < lookahead_count & lookahead[i].entry = w then
      n := n + 1;
    end;
  end;
  for p : part_t do
    for i := 0 to CREDITS - 1 do
      if i < command_count[p] & commands[p][i].entry = w then
        n := n + 1;
      end;
    end;
    if release_valid[p] & release_entry[p] = w then
      n := n + 1;
    end;
  end;
  return n;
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

procedure pop_allocator();
begin
  for i := 0 to ALLOCATOR_DEPTH - 1 do
    if i + 1 < allocator_count then
      allocator_queue[i] := allocator_queue[i + 1];
    end;
  end;
  undefine allocator_queue[allocator_count - 1];
  allocator_count := allocator_count - 1;
end;

procedure push_allocator(kind : allocator_message_t; c : cluster_t; p : part_t; b : page_t);
begin
  assert allocator_count < ALLOCATOR_DEPTH "allocator queue overflow";
  allocator_queue[allocator_count].kind := kind;
  allocator_queue[allocator_count].cluster := c;
  if kind = FREE then
    allocator_queue[allocator_count].part := p;
    allocator_queue[allocator_count].base := b;
  end;
  allocator_count := allocator_count + 1;
end;

procedure pop_fetch();
begin
  for i := 0 to FETCH_DEPTH - 1 do
    if i + 1 < fetch_count then
      fetch_queue[i] := fetch_queue[i + 1];
    end;
  end;
  undefine fetch_queue[fetch_count - 1];
  fetch_count := fetch_count - 1;
end;

procedure pop_memory(t : tag_t);
begin
  for i := 0 to MEMORY_DEPTH - 1 do
    if i + 1 < memory[t].count then
      memory[t].queue[i] := memory[t].queue[i + 1];
    end;
  end;
  undefine memory[t].queue[memory[t].count - 1];
  memory[t].count := memory[t].count - 1;
  if memory[t].count = 0 then
    undefine memory[t].beat;
  else
    memory[t].beat := 0;
  end;
end;

procedure pop_command(p : part_t);
begin
  for i := 0 to CREDITS - 1 do
    if i + 1 < command_count[p] then
      commands[p][i] := commands[p][i + 1];
    end;
  end;
  undefine commands[p][command_count[p] - 1];
  command_count[p] := command_count[p] - 1;
end;

procedure pop_order();
begin
  for i := 0 to REFERENCES - 1 do
    if i + 1 < order_count then
      order_queue[i] := order_queue[i + 1];
    end;
  end;
  undefine order_queue[order_count - 1];
  order_count := order_count - 1;
end;

procedure free_run(p : part_t; b : page_t; n : 1..MAX_RUN);
begin
  for k := 0 to n - 1 do
    if free_pages[p][b + k] then
      error "free of a page that is already free";
    end;
    free_pages[p][b + k] := true;
    page_valid[p][b + k] := false;
    undefine staging[p][b + k];
  end;
end;

procedure clear_core();
begin
  input_count := 0;
  undefine input_queue;
  core_state := IDLE;
  wake := false;
  for w : way_t do
    entries[w].valid := false;
    undefine entries[w].cluster;
    undefine entries[w].part;
    undefine entries[w].base;
    undefine entries[w].widths_valid;
    undefine entries[w].widths;
    undefine entries[w].count;
  end;
  header_count := 0;
  undefine header_queue;
  allocator_count := 0;
  undefine allocator_queue;
  reply := NO_REPLY;
  undefine reply_part;
  undefine reply_base;
  last_part := PARTS - 1;
  for p : part_t do
    for g : page_t do
      free_pages[p][g] := true;
      page_valid[p][g] := false;
    end;
  end;
  lookahead_count := 0;
  undefine lookahead;
  fetch_count := 0;
  undefine fetch_queue;
  for t : tag_t do
    tags[t].busy := false;
    undefine tags[t].part;
    undefine tags[t].page;
    undefine tags[t].beat;
    undefine tags[t].entry;
    undefine tags[t].first;
  end;
  undefine staging;
  for p : part_t do
    command_count[p] := 0;
    output_valid[p] := false;
    undefine output_seq[p];
    release_valid[p] := false;
    undefine release_entry[p];
  end;
  undefine commands;
  order_count := 0;
  undefine order_queue;
end;

ruleset r : 0..1 do
  startstate "power up"
    sent := 0;
    expected := 0;
    resets_left := r;
    quiet := false;
    clear_core();
    for t : tag_t do
      memory[t].count := 0;
      undefine memory[t].queue;
      undefine memory[t].beat;
    end;
  end;
end;

-- tile list

ruleset c : cluster_t do
  rule "tile list reference"
    sent < REFERENCES & input_count < INPUT_DEPTH
  ==>
  begin
    input_queue[input_count].cluster := c;
    input_queue[input_count].seq := sent;
    input_count := input_count + 1;
    sent := sent + 1;
  end;
end;

-- residency lookup

rule "lookup"
  core_state = IDLE & input_count > 0
==>
var c : cluster_t;
begin
  c := input_queue[0].cluster;
  if find_hit(c) then
    for w : way_t do
      if entries[w].valid & entries[w].cluster = c & lookahead_count < LOOKAHEAD_DEPTH then
        entries[w].count := entries[w].count + 1;
        lookahead[lookahead_count].cluster := c;
        lookahead[lookahead_count].seq := input_queue[0].seq;
        lookahead[lookahead_count].entry := w;
        lookahead[lookahead_count].part := entries[w].part;
        lookahead[lookahead_count].base := entries[w].base;
        lookahead[lookahead_count].widths_valid := entries[w].widths_valid;
        if entries[w].widths_valid then
          lookahead[lookahead_count].widths := entries[w].widths;
        end;
        lookahead_count := lookahead_count + 1;
        pop_input();
      end;
    end;
  elsif !free_way_exists() then
    core_state := SLEEPING;
  elsif lookahead_count < LOOKAHEAD_DEPTH & fetch_count < FETCH_DEPTH then
    push_allocator(ALLOCATE, c, 0, 0);
    core_state := SEARCHING;
  end;
end;

ruleset w : way_t do
  rule "placement"
    reply != NO_REPLY & (reply = REFUSED | !entries[w].valid)
  ==>
  var c : cluster_t;
  begin
    if core_state != SEARCHING then
      error "allocator reply while no miss is waiting";
    end;
    c := input_queue[0].cluster;
    if reply = REFUSED then
      core_state := SLEEPING;
    else
      entries[w].valid := true;
      entries[w].cluster := c;
      entries[w].part := reply_part;
      entries[w].base := reply_base;
      entries[w].widths_valid := false;
      entries[w].count := 1;

      assert lookahead_count < LOOKAHEAD_DEPTH "lookahead room lost during search";
      lookahead[lookahead_count].cluster := c;
      lookahead[lookahead_count].seq := input_queue[0].seq;
      lookahead[lookahead_count].entry := w;
      lookahead[lookahead_count].part := reply_part;
      lookahead[lookahead_count].base := reply_base;
      lookahead[lookahead_count].widths_valid := false;
      lookahead_count := lookahead_count + 1;

      assert fetch_count < FETCH_DEPTH "fetch queue room lost during search";
      fetch_queue[fetch_count].cluster := c;
      fetch_queue[fetch_count].part := reply_part;
      fetch_queue[fetch_count].base := reply_base;
      fetch_queue[fetch_count].entry := w;
      fetch_queue[fetch_count].issued := 0;
      fetch_count := fetch_count + 1;

      pop_input();
      core_state := IDLE;
    end;
    reply := NO_REPLY;
    undefine reply_part;
    undefine reply_base;
  end;
end;

rule "wake"
  core_state = SLEEPING & wake
==>
begin
  wake := false;
  core_state := IDLE;
end;

-- header write and release

rule "header write"
  header_count > 0
==>
var w : way_t;
begin
  w := header_queue[0].entry;
  if !entries[w].valid then
    error "header write to a free residency entry";
  end;
  if entries[w].widths_valid then
    error "second header write to one residency entry";
  end;
  entries[w].widths_valid := true;
  entries[w].widths := header_queue[0].widths;
  pop_header();
end;

ruleset p : part_t do
  rule "release"
    release_valid[p] & !(HEADER_BEFORE_RELEASE & header_pending(release_entry[p]))
  ==>
  var w : way_t;
  begin
    w := release_entry[p];
    if !entries[w].valid | entries[w].count = 0 then
      error "release of a free residency entry";
    end;
    entries[w].count := entries[w].count - 1;
    if entries[w].count = 0 then
      push_allocator(FREE, entries[w].cluster, entries[w].part, entries[w].base);
      entries[w].valid := false;
      undefine entries[w].cluster;
      undefine entries[w].part;
      undefine entries[w].base;
      undefine entries[w].widths_valid;
      undefine entries[w].widths;
      undefine entries[w].count;
      if STICKY_WAKE | core_state = SLEEPING then
        wake := true;
      end;
    end;
    release_valid[p] := false;
    undefine release_entry[p];
  end;
end;

-- allocator

rule "allocator"
  allocator_count > 0 & reply = NO_REPLY
==>
var n : 1..MAX_RUN;
    p : part_t;
    found : boolean;
begin
  n := run_length(allocator_queue[0].cluster);
  if allocator_queue[0].kind = FREE then
    free_run(allocator_queue[0].part, allocator_queue[0].base, n);
  else
    found := false;
    for i := 1 to PARTS do
      if !found then
        p := (last_part + i) % PARTS;
        for b : page_t do
          if !found & run_free(p, b, n) then
            found := true;
            reply_part := p;
            reply_base := b;
          end;
        end;
      end;
    end;
    if found then
      for k := 0 to n - 1 do
        free_pages[reply_part][reply_base + k] := false;
      end;
      last_part := reply_part;
      reply := PLACED;
    else
      reply := REFUSED;
    end;
  end;
  pop_allocator();
end;

-- prefetch and memory

ruleset t : tag_t do
  rule "fetch request"
    fetch_count > 0 & !quiet & !tags[t].busy
  ==>
  var i : run_t;
  begin
    i := fetch_queue[0].issued;
    tags[t].busy := true;
    tags[t].part := fetch_queue[0].part;
    tags[t].page := fetch_queue[0].base + i;
    tags[t].beat := 0;
    tags[t].entry := fetch_queue[0].entry;
    tags[t].first := i = 0;

    assert memory[t].count < MEMORY_DEPTH "memory holds too many requests for one tag";
    memory[t].queue[memory[t].count].cluster := fetch_queue[0].cluster;
    memory[t].queue[memory[t].count].index := i;
    if memory[t].count = 0 then
      memory[t].beat := 0;
    end;
    memory[t].count := memory[t].count + 1;

    if i + 1 = run_length(fetch_queue[0].cluster) then
      pop_fetch();
    else
      fetch_queue[0].issued := i + 1;
    end;
  end;

  rule "fill beat"
    memory[t].count > 0
  ==>
  var data : line_t;
      p : part_t;
      g : page_t;
      b : beat_t;
  begin
    data.cluster := memory[t].queue[0].cluster;
    data.index := memory[t].queue[0].index;
    data.beat := memory[t].beat;
    if memory[t].beat = BEATS - 1 then
      pop_memory(t);
    else
      memory[t].beat := memory[t].beat + 1;
    end;

    if quiet then
      cover "late beat dropped in the quiet time" true;
    elsif !tags[t].busy then
      if QUIET_TIME then
        error "fill beat for a tag that is not outstanding";
      end;
    else
      p := tags[t].part;
      g := tags[t].page;
      b := tags[t].beat;
      if free_pages[p][g] then
        error "fill beat for a free page";
      end;
      staging[p][g][b] := data;

      if tags[t].first & b = 0 then
        if header_count = HEADER_DEPTH then
          error "header queue overflow";
        end;
        header_queue[header_count].entry := tags[t].entry;
        header_queue[header_count].widths := header_of(data.cluster);
        header_count := header_count + 1;
      end;

      if b = BEATS - 1 then
        if page_valid[p][g] then
          error "page valid for a page that is already valid";
        end;
        page_valid[p][g] := true;
        tags[t].busy := false;
        undefine tags[t].part;
        undefine tags[t].page;
        undefine tags[t].beat;
        undefine tags[t].entry;
        undefine tags[t].first;
      else
        tags[t].beat := b + 1;
      end;
    end;
  end;
end;

-- dispatch, partitions and merge

rule "dispatch"
  lookahead_count > 0
  & run_valid(lookahead[0].part, lookahead[0].base, run_length(lookahead[0].cluster))
  & command_count[lookahead[0].part] < CREDITS
==>
var p : part_t;
    i : 0..CREDITS;
begin
  p := lookahead[0].part;
  i := command_count[p];
  commands[p][i].cluster := lookahead[0].cluster;
  commands[p][i].seq := lookahead[0].seq;
  commands[p][i].entry := lookahead[0].entry;
  commands[p][i].base := lookahead[0].base;
  commands[p][i].widths_valid := lookahead[0].widths_valid;
  if lookahead[0].widths_valid then
    commands[p][i].widths := lookahead[0].widths;
  end;
  command_count[p] := i + 1;
  order_queue[order_count] := p;
  order_count := order_count + 1;
  pop_lookahead();
end;

ruleset p : part_t do
  rule "decode"
    command_count[p] > 0 & !output_valid[p] & !release_valid[p]
  ==>
  var c : cluster_t;
      b : page_t;
      widths : cluster_t;
  begin
    c := commands[p][0].cluster;
    b := commands[p][0].base;
    for k := 0 to run_length(c) - 1 do
      for beat : beat_t do
        if isundefined(staging[p][b + k][beat].cluster) then
          error "decode reads a staging line that was never filled";
        end;
        if staging[p][b + k][beat].cluster != c
           | staging[p][b + k][beat].index != k
           | staging[p][b + k][beat].beat != beat then
          error "decode reads another cluster's data";
        end;
      end;
    end;

    if commands[p][0].widths_valid then
      cover "command carries field widths" true;
      widths := commands[p][0].widths;
    else
      cover "partition reads the header line" true;
      widths := header_of(staging[p][b][0].cluster);
    end;
    if widths != header_of(c) then
      error "decode uses field widths of another cluster";
    end;

    output_valid[p] := true;
    output_seq[p] := commands[p][0].seq;
    release_valid[p] := true;
    release_entry[p] := commands[p][0].entry;
    pop_command(p);
  end;
end;

rule "merge"
  order_count > 0 & output_valid[order_queue[0]]
==>
var p : part_t;
begin
  p := order_queue[0];
  if output_seq[p] != expected then
    error "primitives out of tile-list order";
  end;
  expected := expected + 1;
  output_valid[p] := false;
  undefine output_seq[p];
  pop_order();
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
var stale : array [way_t] of entry_t;
begin
  resets_left := 0;
  stale := entries;
  clear_core();
  if !VALID_FLOPS then
    entries := stale;
  end;
  expected := sent;
  quiet := QUIET_TIME;
end;

rule "quiet time ends"
  quiet & forall t : tag_t do memory[t].count = 0 end
==>
begin
  quiet := false;
end;

-- coverage, each for the size that can reach it

cover "release waits for its header write"
  exists p : part_t do release_valid[p] & header_pending(release_entry[p]) end;

cover "release frees a run during a search"
  core_state = SEARCHING & allocator_count > 1;

cover "miss finds a full set"
  WAYS = 3 | (core_state = SLEEPING & !free_way_exists());

cover "allocator finds no run"
  WAYS = 2 | reply = REFUSED;

cover "two partitions hold commands"
  forall p : part_t do command_count[p] > 0 end;

-- ownership

invariant "no page owned by two clusters"
  forall v : way_t do forall w : way_t do
    (v != w & entries[v].valid & entries[w].valid & entries[v].part = entries[w].part)
    ->
    (entries[v].base + run_length(entries[v].cluster) <= entries[w].base
     | entries[w].base + run_length(entries[w].cluster) <= entries[v].base)
  end end;

invariant "no cluster in two entries"
  forall v : way_t do forall w : way_t do
    (v != w & entries[v].valid & entries[w].valid) -> entries[v].cluster != entries[w].cluster
  end end;

invariant "resident run is allocated"
  forall w : way_t do
    entries[w].valid ->
      forall k : run_t do
        k < run_length(entries[w].cluster) -> !free_pages[entries[w].part][entries[w].base + k]
      end
  end;

invariant "page valid only on an allocated page"
  forall p : part_t do forall g : page_t do
    page_valid[p][g] -> !free_pages[p][g]
  end end;

invariant "no reference to a freed entry"
  (forall i : 0..LOOKAHEAD_DEPTH-1 do
     i < lookahead_count ->
       (entries[lookahead[i].entry].valid & entries[lookahead[i].entry].cluster = lookahead[i].cluster)
   end)
  & (forall p : part_t do forall i : 0..CREDITS-1 do
     i < command_count[p] ->
       (entries[commands[p][i].entry].valid & entries[commands[p][i].entry].cluster = commands[p][i].cluster)
   end end);

invariant "count equals outstanding references"
  forall w : way_t do
    entries[w].valid -> entries[w].count = outstanding(w)
  end;

-- data

invariant "valid page holds its own cluster's data"
  forall w : way_t do
    entries[w].valid ->
      forall k : run_t do forall b : beat_t do
        (k < run_length(entries[w].cluster) & page_valid[entries[w].part][entries[w].base + k])
        ->
        (!isundefined(staging[entries[w].part][entries[w].base + k][b].cluster)
         & staging[entries[w].part][entries[w].base + k][b].cluster = entries[w].cluster
         & staging[entries[w].part][entries[w].base + k][b].index = k
         & staging[entries[w].part][entries[w].base + k][b].beat = b)
      end end
  end;

invariant "entry widths are its own header"
  forall w : way_t do
    (entries[w].valid & entries[w].widths_valid) -> entries[w].widths = header_of(entries[w].cluster)
  end;

-- deadlock

liveness "every accepted reference completes"
  sent = REFERENCES & input_count = 0 & core_state = IDLE & lookahead_count = 0
  & order_count = 0 & header_count = 0 & allocator_count = 0 & fetch_count = 0
  & (forall p : part_t do command_count[p] = 0 & !output_valid[p] & !release_valid[p] end)
  & (forall t : tag_t do !tags[t].busy & memory[t].count = 0 end)
  & (forall w : way_t do !entries[w].valid end)
  & !quiet;
