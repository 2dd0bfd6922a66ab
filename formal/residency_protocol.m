const
  CLUSTERS : 3;
  WAYS : 2;
  PARTS : 2;
  PAGES : 4;
  MAX_RUN : 3;
  TAGS : 2;
  BEATS : 2;
  REFERENCES : 3;
  INPUT_DEPTH : 2;
  LOOKAHEAD_DEPTH : 2;
  FETCH_DEPTH : 1;
  CREDITS : 2;
  HEADER_DEPTH : 4;
  MEMORY_DEPTH : 2;

  -- cluster 0's index line lies on the page after its run
  MALFORMED : false;

  -- one held command register per partition (release 1.2), false for the dispatch of release 1.1
  HELD_REGISTER : true;

  -- fixes, each set to false by make model to show the failure it prevents
  QUIET_TIME : true;
  VALID_FLOPS : true;
  STICKY_WAKE : true;
  HEADER_BEFORE_RELEASE : true;
  ORPHAN_DROP : true;
  CANCEL : true;
  FREE_CLEARS_RECORD : true;
  COPY_NEEDS_MARK : true;
  OUTSIDE_READ_NO_WAIT : true;
  REGISTER_BUSY_ON_SEND : true;

type
  cluster_t : 0..CLUSTERS-1;
  widths_t : 0..CLUSTERS;
  way_t : scalarset(WAYS);
  tag_t : scalarset(TAGS);
  part_t : 0..PARTS-1;
  page_t : 0..PAGES-1;
  run_t : 0..MAX_RUN-1;
  beat_t : 0..BEATS-1;
  offset_t : 0..MAX_RUN*BEATS;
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
    widths : widths_t;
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
    widths : widths_t;
  end;

  allocation_t : record
    cluster : cluster_t;
    part : part_t;
    base : page_t;
    entry : way_t;
    issued : 0..MAX_RUN;
    cancelled : boolean;
  end;

  tag_entry_t : record
    busy : boolean;
    part : part_t;
    page : page_t;
    beat : beat_t;
    entry : way_t;
    first : boolean;
    orphan : boolean;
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
    widths : widths_t;
  end;

  reply_t : enum { NO_REPLY, PLACED, REFUSED };
  core_state_t : enum { IDLE, SEARCHING, SLEEPING };

  command_t : record
    cluster : cluster_t;
    seq : seq_t;
    entry : way_t;
    base : page_t;
    widths_valid : boolean;
    widths : widths_t;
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

  search_valid : boolean;
  search_cluster : cluster_t;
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
  written : array [part_t] of array [page_t] of array [beat_t] of boolean;
  copies : array [part_t] of array [page_t] of line_t;

  held_valid : array [part_t] of boolean;
  held : array [part_t] of command_t;
  command_count : array [part_t] of 0..CREDITS;
  commands : array [part_t] of array [0..CREDITS-1] of command_t;
  active_valid : array [part_t] of boolean;
  active : array [part_t] of command_t;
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

-- cluster 1's image ends one line before its run and cluster 2's one page before it, so a last
-- beat and a whole last page are never read
function image_lines(c : cluster_t) : 1..MAX_RUN*BEATS;
begin
  if c = 0 then
    return run_length(c) * BEATS;
  elsif c = 1 then
    return run_length(c) * BEATS - 1;
  end;
  return (run_length(c) - 1) * BEATS;
end;

-- line 0 is the header, read only by a command without field widths
function reads(c : cluster_t; k : offset_t) : boolean;
begin
  return (k >= 1 & k < image_lines(c)) | (MALFORMED & c = 0 & k = run_length(0) * BEATS);
end;

function in_run(c : cluster_t; k : offset_t) : boolean;
begin
  return k / BEATS < run_length(c);
end;

-- line addresses wrap at the top of the pool
function line_page(b : page_t; k : offset_t) : page_t;
begin
  return (b + k / BEATS) % PAGES;
end;

function header_of(c : cluster_t) : widths_t;
begin
  return c;
end;

-- a line that is not a header gives widths of no cluster
function widths_in(l : line_t) : widths_t;
begin
  if l.index = 0 & l.beat = 0 then
    return header_of(l.cluster);
  end;
  return CLUSTERS;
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
    if held_valid[p] & held[p].entry = w then
      n := n + 1;
    end;
    if active_valid[p] & active[p].entry = w then
      n := n + 1;
    end;
    if release_valid[p] & release_entry[p] = w then
      n := n + 1;
    end;
  end;
  return n;
end;

-- resident entries and a placement not yet taken
function owners(p : part_t; g : page_t) : 0..WAYS+1;
var n : 0..WAYS+1;
begin
  n := 0;
  for w : way_t do
    if entries[w].valid & entries[w].part = p & entries[w].base <= g
       & g < entries[w].base + run_length(entries[w].cluster) then
      n := n + 1;
    end;
  end;
  if reply = PLACED & reply_part = p & reply_base <= g
     & g < reply_base + run_length(input_queue[0].cluster) then
    n := n + 1;
  end;
  return n;
end;

function line_ready(p : part_t; c : cluster_t; b : page_t; k : offset_t) : boolean;
begin
  return !reads(c, k)
         | (OUTSIDE_READ_NO_WAIT & !in_run(c, k))
         | written[p][line_page(b, k)][k % BEATS];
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

procedure push_command(p : part_t; command : command_t);
begin
  commands[p][command_count[p]] := command;
  command_count[p] := command_count[p] + 1;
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

-- the old data stays in the macros, and an undefined line stands for it
procedure free_run(p : part_t; b : page_t; n : 1..MAX_RUN);
begin
  for k := 0 to n - 1 do
    if free_pages[p][b + k] then
      error "free of a page that is already free";
    end;
    free_pages[p][b + k] := true;
    page_valid[p][b + k] := false;
    undefine staging[p][b + k];
    if FREE_CLEARS_RECORD then
      for beat : beat_t do
        written[p][b + k][beat] := false;
      end;
    end;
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
  search_valid := false;
  undefine search_cluster;
  reply := NO_REPLY;
  undefine reply_part;
  undefine reply_base;
  last_part := PARTS - 1;
  for p : part_t do
    for g : page_t do
      free_pages[p][g] := true;
      page_valid[p][g] := false;
      for b : beat_t do
        written[p][g][b] := false;
      end;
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
    undefine tags[t].orphan;
  end;
  undefine staging;
  undefine copies;
  for p : part_t do
    held_valid[p] := false;
    undefine held[p];
    command_count[p] := 0;
    active_valid[p] := false;
    undefine active[p];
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
    assert !search_valid "second search while one is open";
    search_valid := true;
    search_cluster := c;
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
      fetch_queue[fetch_count].cancelled := false;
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

-- the last release frees the way and the run, and in the same step the prefetcher marks the
-- cluster's tags orphaned and cancels its queued allocation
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
      cover "run released before its last beat"
        !run_valid(entries[w].part, entries[w].base, run_length(entries[w].cluster));
      free_run(entries[w].part, entries[w].base, run_length(entries[w].cluster));

      for t : tag_t do
        if tags[t].busy & tags[t].entry = w then
          tags[t].orphan := true;
        end;
      end;
      for i := 0 to FETCH_DEPTH - 1 do
        if CANCEL & i < fetch_count & fetch_queue[i].entry = w then
          cover "queued allocation cancelled" true;
          fetch_queue[i].cancelled := true;
        end;
      end;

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

rule "allocator search"
  search_valid & reply = NO_REPLY
==>
var n : 1..MAX_RUN;
    p : part_t;
    found : boolean;
begin
  n := run_length(search_cluster);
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
  search_valid := false;
  undefine search_cluster;
end;

-- prefetch and memory

rule "cancelled allocation dropped"
  fetch_count > 0 & fetch_queue[0].cancelled
==>
begin
  pop_fetch();
end;

ruleset t : tag_t do
  rule "fetch request"
    fetch_count > 0 & !fetch_queue[0].cancelled & !quiet & !tags[t].busy
  ==>
  var i : run_t;
  begin
    i := fetch_queue[0].issued;
    if free_pages[fetch_queue[0].part][fetch_queue[0].base + i] then
      error "fetch request for a free page";
    end;
    tags[t].busy := true;
    tags[t].part := fetch_queue[0].part;
    tags[t].page := fetch_queue[0].base + i;
    tags[t].beat := 0;
    tags[t].entry := fetch_queue[0].entry;
    tags[t].first := i = 0;
    tags[t].orphan := false;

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
    elsif ORPHAN_DROP & tags[t].orphan then
      cover "beat of a freed cluster dropped" true;
      if tags[t].beat = BEATS - 1 then
        tags[t].busy := false;
        undefine tags[t].part;
        undefine tags[t].page;
        undefine tags[t].beat;
        undefine tags[t].entry;
        undefine tags[t].first;
        undefine tags[t].orphan;
      else
        tags[t].beat := tags[t].beat + 1;
      end;
    else
      p := tags[t].part;
      g := tags[t].page;
      b := tags[t].beat;
      if free_pages[p][g] then
        error "fill beat for a free page";
      end;
      if written[p][g][b] then
        error "fill write to a line that is already written";
      end;
      cover "beat lands while a command waits for it"
        (active_valid[p] & active[p].base <= g
         & g < active[p].base + run_length(active[p].cluster))
        | exists i : 0..CREDITS-1 do
            i < command_count[p] & commands[p][i].base <= g
            & g < commands[p][i].base + run_length(commands[p][i].cluster)
          end;
      staging[p][g][b] := data;
      written[p][g][b] := true;
      if !COPY_NEEDS_MARK & b = 0 then
        copies[p][g] := data;
      end;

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
        undefine tags[t].orphan;
      else
        tags[t].beat := b + 1;
      end;
    end;
  end;
end;

-- dispatch, partitions and merge

-- a credit, and either every page of the run valid or every credit back
function may_send(p : part_t; c : cluster_t; b : page_t) : boolean;
begin
  return command_count[p] < CREDITS & (run_valid(p, b, run_length(c)) | command_count[p] = 0);
end;

function register_free(p : part_t) : boolean;
begin
  if !held_valid[p] then
    return true;
  end;
  return !REGISTER_BUSY_ON_SEND & may_send(p, held[p].cluster, held[p].base);
end;

function unfilled_held(p : part_t) : boolean;
begin
  return held_valid[p] & command_count[p] > 0
         & !run_valid(p, held[p].base, run_length(held[p].cluster));
end;

-- the head passes its register when it may be sent, and otherwise waits there while its run is
-- unfilled. Its partition enters the order queue in both cases
rule "dispatch"
  lookahead_count > 0 & register_free(lookahead[0].part)
  & (may_send(lookahead[0].part, lookahead[0].cluster, lookahead[0].base)
     | (HELD_REGISTER
        & !run_valid(lookahead[0].part, lookahead[0].base, run_length(lookahead[0].cluster))))
==>
var p : part_t;
    filled : boolean;
    command : command_t;
begin
  p := lookahead[0].part;
  filled := run_valid(p, lookahead[0].base, run_length(lookahead[0].cluster));
  if held_valid[p] then
    error "head written over a held command";
  end;

  cover "resident head passes an unfilled held command"
    !HELD_REGISTER | (filled & exists q : part_t do q != p & unfilled_held(q) end);

  command.cluster := lookahead[0].cluster;
  command.seq := lookahead[0].seq;
  command.entry := lookahead[0].entry;
  command.base := lookahead[0].base;
  command.widths_valid := lookahead[0].widths_valid;
  if lookahead[0].widths_valid then
    command.widths := lookahead[0].widths;
  end;
  if may_send(p, lookahead[0].cluster, lookahead[0].base) then
    cover "command dispatched before its run is filled" !filled;
    push_command(p, command);
  else
    held_valid[p] := true;
    held[p] := command;
  end;

  order_queue[order_count] := p;
  order_count := order_count + 1;
  pop_lookahead();
end;

ruleset p : part_t do
  rule "held command sent"
    held_valid[p] & may_send(p, held[p].cluster, held[p].base)
  ==>
  begin
    push_command(p, held[p]);
    held_valid[p] := false;
    undefine held[p];
  end;
end;

ruleset p : part_t do
  -- with the mark, a copy equals the header line whenever it may be used, so only the run
  -- without the mark keeps the copies
  rule "widths from the copy"
    !COPY_NEEDS_MARK & command_count[p] > 0 & !commands[p][0].widths_valid
    & !isundefined(copies[p][commands[p][0].base].cluster)
  ==>
  begin
    commands[p][0].widths_valid := true;
    commands[p][0].widths := widths_in(copies[p][commands[p][0].base]);
  end;

  -- the start returns the command's credit, whatever the state of its run
  rule "start"
    command_count[p] > 0 & !active_valid[p]
  ==>
  begin
    active_valid[p] := true;
    active[p] := commands[p][0];
    pop_command(p);
  end;

  rule "decode"
    active_valid[p] & !output_valid[p] & !release_valid[p]
    & (active[p].widths_valid | written[p][active[p].base][0])
    & forall k : offset_t do
        line_ready(p, active[p].cluster, active[p].base, k)
      end
  ==>
  var c : cluster_t;
      b : page_t;
      g : page_t;
      widths : widths_t;
      outside : boolean;
  begin
    c := active[p].cluster;
    outside := false;
    b := active[p].base;
    for k : offset_t do
      if reads(c, k) | (k = 0 & !active[p].widths_valid) then
        g := line_page(b, k);
        if !in_run(c, k) then
          outside := true;
        elsif isundefined(staging[p][g][k % BEATS].cluster)
              | staging[p][g][k % BEATS].cluster != c
              | staging[p][g][k % BEATS].index != k / BEATS
              | staging[p][g][k % BEATS].beat != k % BEATS then
          error "decode reads a line of another cluster";
        end;
      end;
    end;

    cover "read outside the run" !MALFORMED | outside;

    if active[p].widths_valid then
      cover "command carries field widths" true;
      widths := active[p].widths;
    else
      cover "partition reads the header line" true;
      widths := widths_in(staging[p][b][0]);
    end;
    if widths != header_of(c) then
      error "decode uses field widths of another cluster";
    end;

    output_valid[p] := true;
    output_seq[p] := active[p].seq;
    release_valid[p] := true;
    release_entry[p] := active[p].entry;
    active_valid[p] := false;
    undefine active[p];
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

cover "miss finds a full set"
  WAYS = 3 | (core_state = SLEEPING & !free_way_exists());

cover "allocator finds no run"
  WAYS = 2 | reply = REFUSED;

cover "two partitions hold commands"
  forall p : part_t do command_count[p] > 0 | active_valid[p] end;

cover "command waits behind one that waits for its fill"
  exists p : part_t do
    active_valid[p] & command_count[p] > 0 & !output_valid[p] & !release_valid[p]
    & !written[p][active[p].base][0]
  end;

cover "unfilled head waits for a partition with a command queued"
  lookahead_count > 0 & command_count[lookahead[0].part] > 0
  & command_count[lookahead[0].part] < CREDITS
  & !run_valid(lookahead[0].part, lookahead[0].base, run_length(lookahead[0].cluster));

cover "held command can go on a credit with its run filled"
  !HELD_REGISTER
  | exists p : part_t do
      held_valid[p] & command_count[p] > 0 & may_send(p, held[p].cluster, held[p].base)
    end;

cover "held command can go unfilled to an emptied partition"
  !HELD_REGISTER
  | exists p : part_t do
      held_valid[p] & command_count[p] = 0
      & !run_valid(p, held[p].base, run_length(held[p].cluster))
    end;

cover "orphaned tag while its page is given to another cluster"
  exists t : tag_t do
    tags[t].busy & tags[t].orphan & !free_pages[tags[t].part][tags[t].page]
  end;

-- ownership

invariant "no page owned by two clusters"
  forall p : part_t do forall g : page_t do
    owners(p, g) <= 1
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

invariant "no page leaks"
  forall p : part_t do forall g : page_t do
    !free_pages[p][g] -> owners(p, g) > 0
  end end;

invariant "page valid only on an allocated page"
  forall p : part_t do forall g : page_t do
    page_valid[p][g] -> !free_pages[p][g]
  end end;

invariant "valid page has every line written"
  forall p : part_t do forall g : page_t do
    page_valid[p][g] -> forall b : beat_t do written[p][g][b] end
  end end;

invariant "tag that is not orphaned belongs to a resident run"
  forall t : tag_t do
    (tags[t].busy & !tags[t].orphan) ->
      (entries[tags[t].entry].valid & entries[tags[t].entry].part = tags[t].part
       & entries[tags[t].entry].base <= tags[t].page
       & tags[t].page < entries[tags[t].entry].base + run_length(entries[tags[t].entry].cluster))
  end;

invariant "no reference to a freed entry"
  (forall i : 0..LOOKAHEAD_DEPTH-1 do
     i < lookahead_count ->
       (entries[lookahead[i].entry].valid & entries[lookahead[i].entry].cluster = lookahead[i].cluster)
   end)
  & (forall p : part_t do
       (forall i : 0..CREDITS-1 do
          i < command_count[p] ->
            (entries[commands[p][i].entry].valid
             & entries[commands[p][i].entry].cluster = commands[p][i].cluster)
        end)
       & (held_valid[p] ->
            (entries[held[p].entry].valid & entries[held[p].entry].cluster = held[p].cluster))
       & (active_valid[p] ->
            (entries[active[p].entry].valid & entries[active[p].entry].cluster = active[p].cluster))
     end);

invariant "count equals outstanding references"
  forall w : way_t do
    entries[w].valid -> entries[w].count = outstanding(w)
  end;

-- data

invariant "written line holds data of its own cluster"
  forall w : way_t do
    entries[w].valid ->
      forall k : run_t do forall b : beat_t do
        (k < run_length(entries[w].cluster) & written[entries[w].part][entries[w].base + k][b])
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
  & order_count = 0 & header_count = 0 & !search_valid & fetch_count = 0
  & (forall p : part_t do
       !held_valid[p] & command_count[p] = 0 & !active_valid[p] & !output_valid[p]
       & !release_valid[p]
     end)
  & (forall t : tag_t do !tags[t].busy & memory[t].count = 0 end)
  & (forall w : way_t do !entries[w].valid end)
  & !quiet;
