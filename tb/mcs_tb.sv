`timescale 1ns/1ps

module mcs_tb;

  import mcs_model_pkg::*;
  import mcs_tb_pkg::*;

  // reset lengths, and the design's own cycles in a tag's period
  localparam int TAG_OWN_CYCLES = 6;
  localparam int CORE_RESET_MIN = 2;
  localparam int REG_RESET_MIN = 2;

  // a reset edge this close after the pin moves may be missed by the first flop
  localparam real SETUP_WINDOW = 0.030;

  // allowances for what the ports cannot show
  localparam int RELEASE_MARGIN = 64;
  localparam int DECODE_MARGIN = 16;
  localparam int LATENCY_BOUND = 20;
  localparam int MAX_ERRORS = 20;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real core_period = 0.9375;
  real reg_period = 5.0;

  // ports
  logic tl_valid = 1'b0;
  wire tl_ready;
  logic [63:0] tl_data = '0;
  wire fetch_valid;
  logic fetch_ready = 1'b0;
  wire [63:0] fetch_data;
  logic fill_valid = 1'b0;
  logic [5:0] fill_tag = '0;
  logic [255:0] fill_data = '0;
  wire prim_valid;
  logic prim_ready = 1'b0;
  wire [255:0] prim_data;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  mcs_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .tl_valid   (tl_valid),
    .tl_ready   (tl_ready),
    .tl_data    (tl_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data (fetch_data),
    .fill_valid (fill_valid),
    .fill_tag   (fill_tag),
    .fill_data  (fill_data),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // tag count as the design reports it in TAGS
  int fetch_tags = 32;

  register_model registers = new(32);
  bit status_reset_seen = 1'b1;
  bit status_unsure = 1'b0;

  // run options
  string test_name = "workload";
  int seed = 1;
  xorshift rng = new(1);

  // one stream per process, so that the order in which processes wake cannot change the test
  xorshift rng_tl = new(9);
  xorshift rng_fill = new(10);
  xorshift rng_fetch = new(11);
  xorshift rng_sink = new(12);
  xorshift rng_reg = new(13);
  xorshift rng_trip = new(14);
  int errors = 0;
  bit verbose = 1'b0;
  longint cycle = 0;
  longint watchdog_limit = 200000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    rng_tl = new(seed * 8 + 1);
    rng_fill = new(seed * 8 + 2);
    rng_fetch = new(seed * 8 + 3);
    rng_sink = new(seed * 8 + 4);
    rng_reg = new(seed * 8 + 5);
    rng_trip = new(seed * 8 + 6);
  end

  always begin
    #(core_period / 2.0);
    clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clusters and the memory image
  cluster_image images[$];
  bit [31:0] image_cid[$];
  int page_owner[bit [31:0]];
  bit [15:0] tile_next = 16'h0100;

  function automatic bit [31:0] pick_cid(int pages, int set_wanted);
    bit [31:0] cid;
    bit clash;
    while (1) begin
      bit [31:0] upper;
      upper = rng.word() & 32'h00FF_FFFF;
      cid = {upper[24:0], 7'(rng.range(0, 127))};
      if (set_wanted >= 0) begin
        cid[6:0] = 7'(set_wanted) ^ cid[13:7];
      end
      clash = cid == 0 || cid + pages < cid;
      for (int p = 0; p < pages && !clash; p++) begin
        clash = page_owner.exists(cid + p);
      end
      if (!clash) begin
        return cid;
      end
    end
  endfunction

  function automatic int new_cluster(shape_t shape, int set_wanted = -1);
    line_t lines[$];
    cluster_image image;
    bit [31:0] cid;
    build_image(rng, shape, lines);
    image = new(lines, shape.pages);
    cid = pick_cid(shape.pages, set_wanted);
    for (int p = 0; p < shape.pages; p++) begin
      page_owner[cid + p] = images.size();
    end
    images.push_back(image);
    image_cid.push_back(cid);
    return images.size() - 1;
  endfunction

  int max_triangles = 256;
  int min_triangles = 1;

  function automatic int random_cluster(int max_pages, style_t style);
    return new_cluster(random_shape(rng, rng.range(1, max_pages), style, max_triangles, min_triangles));
  endfunction

  // tile-list driver
  typedef struct {
    bit [63:0] word;
    int image;
  } tl_item_t;

  tl_item_t tl_queue[$];
  int tl_idle_percent = 0;
  bit tl_hold = 1'b0;

  function automatic void send(int image, bit eot = 1'b0);
    tl_item_t item;
    item.word = tl_word(image_cid[image], tile_next, images[image].pages, eot, 10'(rng.word()));
    item.image = image;
    tile_next++;
    tl_queue.push_back(item);
  endfunction

  always @(negedge clk_core) begin
    if (!tl_valid) begin
      if (tl_queue.size() > 0 && !tl_hold && !rng_tl.chance(tl_idle_percent)) begin
        tl_valid <= 1'b1;
        tl_data <= tl_queue[0].word;
      end else begin
        tl_data <= {rng_tl.word(), rng_tl.word()};
      end
    end
  end

  // references of the current core epoch
  typedef struct {
    bit [31:0] cid;
    int image;
    int pages;
    bit [15:0] tile;
    bit eot;
    longint accept;
    bit resolved;
    bit miss;
    int run;
    int way;
    int part;
    bit part_known;
    bit must_miss;
    int emitted;
    longint first_prim;
    longint last_prim;
    bit done;
  } ref_t;

  typedef struct {
    bit [31:0] cid;
    int pages;
    int reference;
    int requested;
    int beats;
    longint valid_at;
    int part;
    bit part_known;
  } run_t;

  ref_t refs[$];
  run_t runs[$];
  int head = 0;
  int open_run = -1;
  int last_miss = -1;
  int epoch = 0;
  residency_model shadow = new();
  bit shadow_certain = 1'b1;
  int refs_count = 0;
  int prims_count = 0;
  int runs_count = 0;

  typedef struct {
    longint due;
    bit [31:0] cid;
    int way;
    int run;
  } release_t;

  int entry_run[SETS][WAYS];

  release_t releases[$];

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  function automatic int latest_run(bit [31:0] cid, int limit);
    for (int r = runs.size() - 1; r >= 0; r--) begin
      if (runs[r].cid == cid && runs[r].reference < limit) begin
        return r;
      end
    end
    return -1;
  endfunction

  // earliest cycle at which a reference can have been dispatched
  function automatic longint dispatch_bound(int index);
    longint bound;
    bound = 0;
    for (int i = 0; i <= index; i++) begin
      int r;
      longint own;
      r = refs[i].resolved ? refs[i].run : latest_run(refs[i].cid, i + 1);
      if (r < 0 || runs[r].valid_at == NEVER) begin
        return NEVER;
      end
      own = runs[r].valid_at + 1;
      if (refs[i].accept + 2 > own) begin
        own = refs[i].accept + 2;
      end
      if (own > bound) begin
        bound = own;
      end
    end
    return bound;
  endfunction

  function automatic void accept_reference(tl_item_t item);
    ref_t entry;
    entry.cid = item.word[31:0];
    entry.image = item.image;
    entry.pages = int'(item.word[52:48]) + 1;
    entry.tile = item.word[47:32];
    entry.eot = item.word[53];
    entry.accept = cycle;
    entry.resolved = 1'b0;
    entry.miss = 1'b0;
    entry.run = -1;
    entry.way = -1;
    entry.part = -1;
    entry.part_known = 1'b0;
    entry.emitted = 0;
    entry.first_prim = NEVER;
    entry.last_prim = NEVER;
    entry.done = 1'b0;

    // a cluster with no reference left in flight cannot still be resident
    entry.must_miss = 1'b1;
    foreach (refs[i]) begin
      if (refs[i].cid == entry.cid && (!refs[i].done || refs[i].last_prim + RELEASE_MARGIN > cycle)) begin
        entry.must_miss = 1'b0;
      end
    end
    refs.push_back(entry);
    refs_count++;
  endfunction

  function automatic void resolve_hit(int i);
    int r;
    refs[i].resolved = 1'b1;
    refs[i].miss = 1'b0;
    r = latest_run(refs[i].cid, i);
    refs[i].run = r;
    if (refs[i].must_miss || r < 0) begin
      fail($sformatf("reference %0d (cluster %08h, tile %04h) was taken as a hit but the cluster cannot be resident", i, refs[i].cid, refs[i].tile));
      return;
    end
    refs[i].way = shadow.lookup(refs[i].cid);
    if (refs[i].way >= 0) begin
      shadow.hit(refs[i].cid, refs[i].way);
      refs[i].part = shadow.entry[set_of(refs[i].cid)][refs[i].way].part;
      refs[i].part_known = runs[r].part_known;
    end
  endfunction

  function automatic void resolve_miss(int i);
    run_t run;
    int way;
    int part;
    int base;
    int expected_part;
    refs[i].resolved = 1'b1;
    refs[i].miss = 1'b1;
    run.cid = refs[i].cid;
    run.pages = refs[i].pages;
    run.reference = i;
    run.requested = 0;
    run.beats = 0;
    run.valid_at = NEVER;
    run.part = -1;
    run.part_known = 1'b0;

    // the design freed the cluster before the model's late release
    way = shadow.lookup(run.cid);
    if (way >= 0) begin
      shadow.entry[set_of(run.cid)][way].count = 1;
      void'(shadow.release_entry(run.cid, way));
    end

    // the allocator's choice, known only while the pool is not short of pages
    expected_part = (shadow.last_part + 1) % PARTS;
    if (shadow.place(run.cid, run.pages, way, part, base)) begin
      run.part = part;
      run.part_known = shadow_certain && part == expected_part;
      shadow_certain = run.part_known;
      refs[i].way = way;
      refs[i].part = part;
      refs[i].part_known = run.part_known;
      entry_run[set_of(run.cid)][way] = runs.size();
    end else begin
      shadow_certain = 1'b0;
    end
    runs.push_back(run);
    refs[i].run = runs.size() - 1;
    runs_count++;
  endfunction

  function automatic void resolve_until(int last);
    for (int i = last_miss + 1; i <= last && i < refs.size(); i++) begin
      if (!refs[i].resolved) begin
        resolve_hit(i);
      end
    end
    if (last > last_miss) begin
      last_miss = last;
    end
  endfunction

  // memory round trip, drawn for each request from round_trip to round_trip_max while the latter is set
  int round_trip = 40;
  int round_trip_max = 0;

  // fetch request checks
  typedef struct {
    int tag;
    bit [31:0] page;
    longint issued;
    int beats;
    int run;
    int epoch;
    int trip;
  } request_t;

  request_t outstanding[$];
  bit tag_busy[64];
  longint quiet_until = 0;
  longint quiet_over = 0;
  int quiet_low = QUIET_RESET;
  int quiet_high = QUIET_RESET;
  longint last_fetch = 0;

  // lines of the image, from the header to the last delta or index line
  function automatic int image_lines(int image);
    int deltas;
    int indices;
    deltas = 2 + ceil_div(images[image].nv * (images[image].wx + images[image].wy + images[image].wz), 256);
    indices = images[image].index_line + ceil_div(images[image].nt, TRIS_PER_LINE);
    return deltas > indices ? deltas : indices;
  endfunction

  // pages of the run not requested yet hold none of its image
  function automatic bit rest_unused(int r);
    return runs[r].requested * 4 >= image_lines(refs[runs[r].reference].image);
  endfunction

  // every reference that can hold the run has left, and its release has surely been taken by then
  function automatic bit surely_freed(int r, longint at);
    bit any;
    any = 1'b0;
    for (int i = runs[r].reference; i < refs.size(); i++) begin
      if (refs[i].cid == runs[r].cid) begin
        if (!refs[i].done || refs[i].last_prim + RELEASE_MARGIN >= at) begin
          return 1'b0;
        end
        any = 1'b1;
      end
    end
    return any;
  endfunction

  // a freed cluster's pages not yet requested are never requested
  function automatic void cut_run(int r);
    runs[r].pages = runs[r].requested;
    if (runs[r].beats >= runs[r].pages * 4 && runs[r].valid_at == NEVER) begin
      runs[r].valid_at = cycle;
    end
    if (verbose) begin
      $display("cycle %0d: run of cluster %08h ends after %0d pages", cycle, runs[r].cid, runs[r].requested);
    end
  endfunction

  // cycle in which the request now offered on the fetch port was first offered
  longint fetch_offered = 0;
  bit fetch_offer_open = 1'b0;

  function automatic void on_fetch(bit [63:0] data);
    bit [31:0] page;
    int tag;
    request_t request;
    page = data[31:0];
    tag = int'(data[37:32]);
    last_fetch = cycle;

    if (open_run >= 0 && page != runs[open_run].cid + runs[open_run].requested && rest_unused(open_run)) begin
      cut_run(open_run);
      open_run = -1;
    end
    if (open_run >= 0 && surely_freed(open_run, fetch_offered)) begin
      fail($sformatf("fetch of page %08h (page %0d of cluster %08h) offered at cycle %0d, after the cluster's last reference had left", page, runs[open_run].requested, runs[open_run].cid, fetch_offered));
    end

    if (data[63:38] != 0) begin
      fail($sformatf("fetch request %016h has reserved bits set", data));
    end
    if (tag >= fetch_tags) begin
      fail($sformatf("fetch tag %0d beyond FETCH_TAGS", tag));
    end
    if (tag_busy[tag]) begin
      fail($sformatf("fetch tag %0d reused while its beats are outstanding", tag));
    end
    if (cycle < quiet_until) begin
      fail($sformatf("fetch request for page %08h during the quiet time after reset", page));
    end
    if (!page_owner.exists(page)) begin
      fail($sformatf("fetch of page %08h that holds no cluster", page));
    end

    if (open_run >= 0) begin
      if (page != runs[open_run].cid + runs[open_run].requested) begin
        fail($sformatf("fetch of page %08h, expected %08h (page %0d of cluster %08h)", page, runs[open_run].cid + runs[open_run].requested, runs[open_run].requested, runs[open_run].cid));
      end
    end else begin
      int chosen;
      int first;
      chosen = -1;
      first = -1;
      for (int k = last_miss + 1; k < refs.size(); k++) begin
        if (refs[k].cid == page) begin
          int previous;
          previous = -1;
          for (int i = k - 1; i >= 0; i--) begin
            if (refs[i].cid == page) begin
              previous = i;
              break;
            end
          end
          if (first < 0) begin
            first = k;
          end
          if (previous < 0 || dispatch_bound(previous) < cycle) begin
            chosen = k;
            break;
          end
        end
      end
      if (first < 0) begin
        fail($sformatf("fetch of page %08h starts no waiting reference", page));
      end else begin
        if (chosen < 0) begin
          fail($sformatf("cluster %08h fetched again while an earlier reference to it still needs its pages", page));
          chosen = first;
        end
        resolve_until(chosen - 1);
        resolve_miss(chosen);
        last_miss = chosen;
        open_run = refs[chosen].run;
      end
    end

    request.tag = tag;
    request.page = page;
    request.issued = cycle;
    request.beats = 0;
    request.run = open_run;
    request.epoch = epoch;
    request.trip = round_trip_max > 0 ? rng_trip.range(round_trip, round_trip_max) : 0;
    tag_busy[tag] = 1'b1;
    outstanding.push_back(request);

    if (open_run >= 0) begin
      runs[open_run].requested++;
      if (runs[open_run].requested >= runs[open_run].pages) begin
        open_run = -1;
      end
    end
  endfunction

  // memory model
  typedef enum int {
    ORDER_IN_ORDER,
    ORDER_ROUND_ROBIN,
    ORDER_RANDOM
  } order_t;

  order_t beat_order = ORDER_IN_ORDER;

  // pages whose beats the memory keeps back by cluster, and a page that alone is returned while solo is set
  bit kept_pages[bit [31:0]];
  bit solo = 1'b0;
  bit [31:0] solo_page = '0;
  int fill_idle_percent = 0;
  bit fill_hold = 1'b0;
  int fetch_ready_percent = 100;
  int rr_last = -1;
  int stray_tags[$];

  // stray beats of tags that are not outstanding: one of stray_lead_tag in every cycle until a request is offered,
  // and one in stray_percent of the idle cycles of a tag neither owed nor offered
  int stray_lead_tag = -1;
  int stray_percent = 0;
  int strays_sent = 0;
  longint last_stray = 0;

  // pages whose beats are held back, and one partition's beats spaced out with the others between them
  bit [31:0] held_pages[$];
  int paced_part = -1;
  int paced_gap = 16;
  longint paced_next = 0;
  int beats_sent = 0;
  longint gap_cycles = 0;
  longint beat_cycles = 0;
  bit count_gaps = 1'b0;

  // dropped beats known to the bench
  int dropped_sure = 0;
  int dropped_unsure = 0;
  longint core_rise = 0;
  bit core_in_reset = 1'b1;

  function automatic void note_dropped(bit stray, int request_epoch, longint at);
    if (stray) begin
      if (core_in_reset || at < core_rise + 8) begin
        dropped_unsure++;
      end else begin
        dropped_sure++;
      end
    end else if (request_epoch != epoch) begin
      if (core_in_reset || at < core_rise + 8 || at > core_rise + quiet_low - 8) begin
        dropped_unsure++;
      end else begin
        dropped_sure++;
      end
    end
  endfunction

  function automatic bit page_held(bit [31:0] page);
    foreach (held_pages[k]) begin
      if (held_pages[k] == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int free_stray_tag();
    int free_tags[$];
    int offered;
    offered = fetch_valid === 1'b1 ? int'(fetch_data[37:32]) : -1;
    for (int t = 0; t < 64; t++) begin
      if (!tag_busy[t] && t != offered) begin
        free_tags.push_back(t);
      end
    end
    if (free_tags.size() == 0) begin
      return -1;
    end

    // the lowest free tag is the likeliest to be taken at the edge that samples the beat
    if (rng_fill.chance(50)) begin
      return free_tags[0];
    end
    return free_tags[rng_fill.range(0, free_tags.size() - 1)];
  endfunction

  function automatic int request_part(int i);
    if (outstanding[i].epoch != epoch || outstanding[i].run < 0) begin
      return -1;
    end
    return runs[outstanding[i].run].part;
  endfunction

  always @(negedge clk_core) begin
    int pick;
    int stray;
    int eligible[$];
    int paced[$];
    int others[$];
    pick = -1;
    eligible.delete();
    foreach (outstanding[i]) begin
      if (outstanding[i].issued + (outstanding[i].trip > 0 ? outstanding[i].trip : round_trip) + outstanding[i].beats <= cycle + 1 && !kept_pages.exists(outstanding[i].page) && !page_held(outstanding[i].page) && (!solo || outstanding[i].page == solo_page)) begin
        eligible.push_back(i);
      end
    end

    // the paced partition takes the first beat it is due, and the others fill the cycles between
    if (paced_part >= 0) begin
      paced.delete();
      others.delete();
      foreach (eligible[k]) begin
        if (request_part(eligible[k]) == paced_part) begin
          paced.push_back(eligible[k]);
        end else begin
          others.push_back(eligible[k]);
        end
      end
      if (paced.size() > 0 && cycle >= paced_next) begin
        eligible = '{paced[0]};
        paced_next = cycle + paced_gap;
      end else begin
        eligible = others;
      end
    end

    if (!fill_hold && !rng_fill.chance(fill_idle_percent) && eligible.size() > 0) begin
      case (beat_order)
        ORDER_IN_ORDER: begin
          pick = eligible[0];
        end
        ORDER_ROUND_ROBIN: begin
          pick = eligible[0];
          foreach (eligible[k]) begin
            if (eligible[k] > rr_last) begin
              pick = eligible[k];
              break;
            end
          end
        end
        default: begin
          pick = eligible[rng_fill.range(0, eligible.size() - 1)];
        end
      endcase
    end

    stray = -1;
    if (stray_lead_tag >= 0 && fetch_valid === 1'b1) begin
      stray_lead_tag = -1;
    end
    if (pick < 0 && !fill_hold && stray_tags.size() == 0) begin
      if (stray_lead_tag >= 0 && !tag_busy[stray_lead_tag]) begin
        stray = stray_lead_tag;
      end else if (stray_percent > 0 && rng_fill.chance(stray_percent)) begin
        stray = free_stray_tag();
      end
    end

    if (pick >= 0) begin
      request_t request;
      int line;
      request = outstanding[pick];
      fill_valid <= 1'b1;
      fill_tag <= 6'(request.tag);
      if (page_owner.exists(request.page)) begin
        line = int'(request.page - image_cid[page_owner[request.page]]) * 4 + request.beats;
        fill_data <= images[page_owner[request.page]].lines[line];
      end else begin
        fill_data <= rng_fill.line();
      end
      note_dropped(1'b0, request.epoch, cycle + 1);
      outstanding[pick].beats++;
      rr_last = pick;
      if (outstanding[pick].beats == 4) begin
        tag_busy[request.tag] = 1'b0;
        outstanding.delete(pick);
        rr_last = pick - 1;
      end
      if (verbose && request.epoch == epoch && request.run >= 0) begin
        $display("fill at %0d: page %08h beat %0d of cluster %08h, partition %0d", cycle + 1, request.page, request.beats, runs[request.run].cid, runs[request.run].part);
      end
      if (request.epoch == epoch && request.run >= 0) begin
        runs[request.run].beats++;
        if (runs[request.run].beats == runs[request.run].pages * 4) begin
          runs[request.run].valid_at = cycle + 1;
        end
      end
      beats_sent++;
      if (count_gaps) begin
        beat_cycles++;
      end
    end else if (!fill_hold && stray_tags.size() > 0) begin
      fill_valid <= 1'b1;
      fill_tag <= 6'(stray_tags.pop_front());
      fill_data <= rng_fill.line();
      note_dropped(1'b1, epoch, cycle + 1);
    end else if (stray >= 0) begin
      fill_valid <= 1'b1;
      fill_tag <= 6'(stray);
      fill_data <= rng_fill.line();
      note_dropped(1'b1, epoch, cycle + 1);
      strays_sent++;
      last_stray = cycle + 1;
    end else begin
      fill_valid <= 1'b0;
      fill_tag <= 6'(rng_fill.word());
      fill_data <= rng_fill.line();
      if (count_gaps) begin
        gap_cycles++;
      end
    end

    fetch_ready <= rng_fetch.chance(fetch_ready_percent);
  end

  // primitive sink
  typedef enum int {
    SINK_OPEN,
    SINK_RANDOM,
    SINK_CLOSED
  } sink_t;

  sink_t sink_mode = SINK_OPEN;
  int sink_percent = 70;
  longint last_prim_cycle = 0;

  always @(negedge clk_core) begin
    case (sink_mode)
      SINK_OPEN: prim_ready <= 1'b1;
      SINK_CLOSED: prim_ready <= 1'b0;
      default: prim_ready <= rng_sink.chance(sink_percent);
    endcase
  end

  function automatic void on_primitive(prim_t seen);
    prim_t expected;
    cluster_image image;
    last_prim_cycle = cycle;
    prims_count++;

    // an image that breaks the format still yields nt primitives, of any content
    if (head < refs.size() && !images[refs[head].image].fits) begin
      if (refs[head].first_prim == NEVER) begin
        refs[head].first_prim = cycle;
      end
      refs[head].emitted++;
      if (refs[head].emitted == images[refs[head].image].nt) begin
        finish_reference(head);
      end
      return;
    end

    if (head >= refs.size()) begin
      fail($sformatf("primitive %064h with no reference outstanding", seen));
      return;
    end

    image = images[refs[head].image];
    expected = image.assemble(refs[head].emitted, refs[head].tile, refs[head].eot);
    if (seen !== expected) begin
      fail($sformatf("primitive %0d of reference %0d (cluster %08h, tile %04h): expected %064h, seen %064h", refs[head].emitted, head, refs[head].cid, refs[head].tile, expected, seen));
    end
    if (refs[head].first_prim == NEVER) begin
      refs[head].first_prim = cycle;
    end
    refs[head].emitted++;
    if (refs[head].emitted == image.nt) begin
      finish_reference(head);
    end
  endfunction

  function automatic void finish_reference(int index);
    release_t entry;
    refs[index].done = 1'b1;
    refs[index].last_prim = cycle;
    resolve_until(index);
    entry.due = cycle + RELEASE_MARGIN;
    entry.cid = refs[index].cid;
    entry.way = refs[index].way;
    entry.run = refs[index].run;
    if (entry.way >= 0) begin
      releases.push_back(entry);
    end
    head = index + 1;
  endfunction

  // rate window records
  bit recording = 1'b0;
  int record_head[$];
  bit record_ready[$];
  bit record_fire[$];
  longint record_cycle[$];

  // handshakes and reset windows
  int core_low_edges = 0;
  int core_high_edges = 100;
  int reg_low_edges = 0;
  int reg_high_edges = 100;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  realtime reg_fall_time = 0;
  int core_grace = 2;
  int core_first_word = 6;
  int reg_grace = 2;
  bit tl_offered_at_rise = 1'b0;
  bit reg_fall_seen = 1'b0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
  end
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_reg_n) begin
    reg_fall_time = $realtime;
    reg_fall_seen = 1'b1;
  end
  int core_resets = 0;
  bit tl_fire;
  bit core_fire;
  int since_fall = 100;
  bit core_fall_seen = 1'b0;
  bit fetch_fire;
  bit prim_fire;

  int previous_refs = 0;
  int previous_prims = 0;
  int previous_dropped = 0;

  bit reset_acted = 1'b0;
  bit epoch_reset_done = 1'b0;

  function automatic void core_epoch_reset();
    reset_acted = 1'b1;
    epoch_reset_done = 1'b1;
    previous_refs = refs_count;
    previous_prims = prims_count;
    previous_dropped = dropped_sure + dropped_unsure;
    refs.delete();
    runs.delete();
    releases.delete();
    head = 0;
    open_run = -1;
    last_miss = -1;
    epoch++;
    shadow.reset();
    shadow_certain = 1'b1;
    refs_count = 0;
    prims_count = 0;
    runs_count = 0;
    dropped_sure = 0;
    dropped_unsure = 0;
    core_resets++;
    status_reset_seen = 1'b1;
    status_unsure = 1'b0;
  endfunction



  // held-run check: a command reaches its partition at the edge after the first cycle in which the partition has
  // a credit and either every page of the run is valid or all four credits are back. Page validity and credits
  // are rebuilt from the partition's pins: a line 3 at fw_line, a free message and a cmd_ready pulse act from the
  // next cycle, a cmd_valid pulse spent its credit in the cycle before, and rst_core_n low means both are reset
  typedef struct {
    longint at;
    int credits;
    bit [127:0] valid;
  } part_state_t;

  typedef struct {
    int reference;
    int part;
    longint at;
  } command_sent_t;

  // written by mcs_tb_partition_pins of tests/monitor/partition_pins.sv, which make bench-held-run and make
  // check-top-mutants bind into every partition instance; the sign-off's bench may not reach inside the design
  bit [3:0] part_bound = '0;
  bit [3:0] part_reset_n = '0;
  bit [3:0] part_fill = '0;
  bit [3:0] part_free = '0;
  bit [3:0] part_cmd_valid = '0;
  bit [3:0] part_cmd_ready = '0;
  bit [8:0] part_fill_line[PARTS] = '{0, 0, 0, 0};
  bit [6:0] part_free_base[PARTS] = '{0, 0, 0, 0};
  bit [6:0] part_free_last[PARTS] = '{0, 0, 0, 0};
  bit [63:0] part_cmd_data[PARTS] = '{0, 0, 0, 0};

  bit [3:0] part_tracked = '0;
  part_state_t part_now[PARTS];
  part_state_t part_history[PARTS][$];
  longint part_last_send[PARTS] = '{0, 0, 0, 0};
  int part_cursor[PARTS] = '{-1, -1, -1, -1};

  // pins of the cycle before
  bit [3:0] last_fill = '0;
  bit [3:0] last_free = '0;
  bit [3:0] last_ready = '0;
  bit [8:0] last_fill_line[PARTS] = '{0, 0, 0, 0};
  bit [6:0] last_free_base[PARTS] = '{0, 0, 0, 0};
  bit [6:0] last_free_last[PARTS] = '{0, 0, 0, 0};

  command_sent_t commands_sent[$];
  int commands_epoch = -1;
  int commands_checked = 0;
  int held_checked = 0;
  longint held_window_from[int];
  longint held_window_to[int];

  function automatic bit send_condition(part_state_t state, int base, int count);
    if (state.credits == 0) begin
      return 1'b0;
    end
    if (state.credits == 4) begin
      return 1'b1;
    end
    for (int k = 0; k < count; k++) begin
      if (!state.valid[base + k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string state_text(part_state_t state, int base, int count);
    string text;
    text = $sformatf("%0d credits", state.credits);
    for (int k = 0; k < count; k++) begin
      if (!state.valid[base + k]) begin
        return $sformatf("%s, page %0d not valid", text, base + k);
      end
    end
    return $sformatf("%s, every page valid", text);
  endfunction

  // first cycle from..to at which the run could have been sent, else NEVER
  function automatic longint first_send_cycle(int p, int base, int count, longint from, longint to);
    for (int k = 0; k < part_history[p].size(); k++) begin
      longint last;
      last = k + 1 < part_history[p].size() ? part_history[p][k + 1].at - 1 : to;
      if (last < from || part_history[p][k].at > to) begin
        continue;
      end
      if (send_condition(part_history[p][k], base, count)) begin
        return part_history[p][k].at > from ? part_history[p][k].at : from;
      end
    end
    return NEVER;
  endfunction

  function automatic void check_command(int p, int i, part_state_t prior);
    int base;
    int count;
    longint bound;
    longint first;
    base = int'(part_cmd_data[p][6:0]);
    count = int'(part_cmd_data[p][11:7]) + 1;
    commands_checked++;
    if (base + count > 128) begin
      fail($sformatf("held-run check: command of reference %0d to partition %0d has pages %0d to %0d, past page 127", i, p, base, base + count - 1));
      return;
    end

    // early: the cycle before the send meets the rule
    if (!send_condition(prior, base, count)) begin
      fail($sformatf("held-run check: reference %0d (tile %04h) sent to partition %0d at cycle %0d, but at cycle %0d its run (pages %0d to %0d) could not be sent: %s",
                     i, refs[i].tile, p, cycle, cycle - 1, base, base + count - 1, state_text(prior, base, count)));
    end

    // late: a reference behind this one already sent to another partition left the lookahead queue later, one a
    // cycle, so this one was in its register from the cycle after the bound
    bound = NEVER;
    for (int k = commands_sent.size() - 1; k >= 0 && commands_sent[k].at > part_last_send[p]; k--) begin
      if (commands_sent[k].reference > i && commands_sent[k].part != p) begin
        longint entered;
        entered = commands_sent[k].at - 1 - (commands_sent[k].reference - i);
        bound = entered < bound ? entered : bound;
      end
    end
    if (bound == NEVER || bound + 1 > cycle - 2) begin
      return;
    end
    held_checked++;
    held_window_from[i] = bound + 1;
    held_window_to[i] = cycle - 2;
    first = first_send_cycle(p, base, count, bound + 1, cycle - 2);
    if (first != NEVER) begin
      part_state_t state;
      for (int k = 0; k < part_history[p].size(); k++) begin
        if (part_history[p][k].at <= first) begin
          state = part_history[p][k];
        end
      end
      fail($sformatf("held-run check: reference %0d (tile %04h) sent to partition %0d at cycle %0d, but it was in its register by cycle %0d and could be sent at cycle %0d: %s (pages %0d to %0d)",
                     i, refs[i].tile, p, cycle, bound + 1, first + 1, state_text(state, base, count), base, base + count - 1));
    end
  endfunction

  function automatic void check_held_runs();
    int sent[PARTS];
    part_state_t prior[PARTS];
    if (part_bound != 4'hF) begin
      return;
    end
    if (commands_epoch != epoch) begin
      commands_epoch = epoch;
      commands_sent.delete();
      held_window_from.delete();
      held_window_to.delete();
      for (int p = 0; p < PARTS; p++) begin
        part_cursor[p] = -1;
      end
    end

    // state of this cycle, and the commands that arrive in it
    for (int p = 0; p < PARTS; p++) begin
      sent[p] = -1;
      prior[p] = part_now[p];
      if (cycle > 2 && !part_reset_n[p]) begin
        part_tracked[p] = 1'b1;
        part_now[p].credits = 4;
        part_now[p].valid = '0;
        part_history[p].delete();
        part_last_send[p] = cycle;
      end else if (part_tracked[p]) begin
        if (last_fill[p] && last_fill_line[p][1:0] == 2'd3) begin
          part_now[p].valid[last_fill_line[p][8:2]] = 1'b1;
        end
        if (last_free[p]) begin
          for (int page = 0; page < 128; page++) begin
            if (page >= last_free_base[p] && page <= last_free_last[p]) begin
              part_now[p].valid[page] = 1'b0;
            end
          end
        end
        if (part_cmd_valid[p] && !last_ready[p]) begin
          part_now[p].credits = part_now[p].credits > 0 ? part_now[p].credits - 1 : 0;
        end else if (last_ready[p] && !part_cmd_valid[p]) begin
          part_now[p].credits = part_now[p].credits < 4 ? part_now[p].credits + 1 : 4;
        end
        if (part_cmd_valid[p]) begin
          bit [15:0] tile;
          tile = part_cmd_data[p][40:25];
          for (int i = part_cursor[p] + 1; i < refs.size() && sent[p] < 0; i++) begin
            if (refs[i].tile == tile) begin
              sent[p] = i;
            end
          end
          if (sent[p] < 0) begin
            fail($sformatf("held-run check: command for tile %04h at partition %0d matches no reference after reference %0d", tile, p, part_cursor[p]));
          end else begin
            command_sent_t entry;
            part_cursor[p] = sent[p];
            entry.reference = sent[p];
            entry.part = p;
            entry.at = cycle;
            commands_sent.push_back(entry);
          end
        end
      end
      last_fill[p] = part_fill[p];
      last_free[p] = part_free[p];
      last_ready[p] = part_cmd_ready[p];
      last_fill_line[p] = part_fill_line[p];
      last_free_base[p] = part_free_base[p];
      last_free_last[p] = part_free_last[p];
    end

    for (int p = 0; p < PARTS; p++) begin
      if (sent[p] >= 0) begin
        check_command(p, sent[p], prior[p]);
        part_history[p].delete();
        part_last_send[p] = cycle;
      end
      if (part_tracked[p]) begin
        part_now[p].at = cycle;
        if (part_history[p].size() == 0 || part_history[p][$].credits != part_now[p].credits || part_history[p][$].valid != part_now[p].valid) begin
          part_history[p].push_back(part_now[p]);
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    check_held_runs();
    tl_fire = tl_valid && tl_ready === 1'b1;
    fetch_fire = fetch_valid === 1'b1 && fetch_ready;
    prim_fire = prim_valid === 1'b1 && prim_ready;

    if (verbose && cycle < 12) begin
      $display("edge %0d at %0t: rst_core_n %b tl %b/%b fetch %b/%b prim %b/%b", cycle, $realtime, rst_core_n, tl_valid, tl_ready, fetch_valid, fetch_ready, prim_valid, prim_ready);
    end

    if (core_high_edges > 4 && !core_in_reset) begin
      if ($isunknown(tl_ready) || $isunknown(fetch_valid) || $isunknown(prim_valid)) begin
        fail("handshake output unknown");
      end
    end

    // transfers may complete up to the second edge after the fall, the third if the fall was late
    core_fire = tl_fire || fetch_fire || prim_fire;
    since_fall++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        core_grace = !core_fall_seen || $realtime - core_fall_time < SETUP_WINDOW ? 3 : 2;
        since_fall = 1;
        epoch_reset_done = 1'b0;
        core_in_reset = 1'b1;
        quiet_low = registers.quiet;
        quiet_high = registers.quiet;
        if (registers.alternate_valid) begin
          quiet_low = registers.alternate < quiet_low ? registers.alternate : quiet_low;
          quiet_high = registers.alternate > quiet_high ? registers.alternate : quiet_high;
        end
      end
      if (since_fall > core_grace && core_fire) begin
        fail($sformatf("transfer at edge %0d after reset assertion (tl %0b fetch %0b prim %0b)", since_fall, tl_fire, fetch_fire, prim_fire));
      end
    end else begin
      if (core_low_edges > 0) begin
        core_rise = cycle;
        core_first_word = $realtime - core_rise_time < SETUP_WINDOW ? 7 : 6;
        quiet_until = cycle + quiet_low;
        quiet_over = cycle + 6 + quiet_high;
        tl_offered_at_rise = tl_valid;
      end
      core_low_edges = 0;
      core_high_edges++;

      // the first word is taken at edge 6 after the rise
      if (core_high_edges < core_first_word - 1 && since_fall > core_grace && core_fire) begin
        fail($sformatf("transfer at edge %0d after reset release", core_high_edges));
      end
      if (core_high_edges == core_first_word - 1 && tl_fire) begin
        fail("tile-list word taken before edge 6 after reset release");
      end
      if (core_high_edges == core_first_word && tl_offered_at_rise && tl_valid && !tl_fire) begin
        fail("tile-list word held through reset not taken at edge 6 after release");
      end
    end

    // the model forgets the old state once no transfer of it can come any more
    if (!epoch_reset_done && since_fall > core_grace) begin
      core_epoch_reset();
    end
    if (rst_core_n && epoch_reset_done) begin
      core_in_reset = 1'b0;
    end

    if (recording) begin
      record_head.push_back(head);
      record_ready.push_back(prim_ready);
      record_fire.push_back(prim_fire);
      record_cycle.push_back(cycle);
    end

    // the outputs mean nothing until the first reset has acted
    if (tl_fire && reset_acted) begin
      accept_reference(tl_queue.pop_front());
      tl_valid <= 1'b0;
    end
    if (fetch_valid === 1'b1 && !fetch_offer_open) begin
      fetch_offered = cycle;
      fetch_offer_open = 1'b1;
    end
    if (fetch_fire && reset_acted) begin
      on_fetch(fetch_data);
    end
    if (fetch_fire || fetch_valid !== 1'b1) begin
      fetch_offer_open = 1'b0;
    end
    if (open_run >= 0 && fetch_valid !== 1'b1 && rest_unused(open_run) && surely_freed(open_run, cycle)) begin
      cut_run(open_run);
      open_run = -1;
    end
    if (prim_fire && reset_acted) begin
      on_primitive(prim_data);
    end

    // a late release waits while a reference to its cluster is still unresolved, as that one counts too
    for (int k = 0; k < releases.size(); k++) begin
      bit pending;
      if (releases[k].due > cycle) begin
        continue;
      end
      pending = 1'b0;
      for (int i = last_miss + 1; i < refs.size() && !pending; i++) begin
        pending = !refs[i].resolved && refs[i].cid == releases[k].cid;
      end
      if (pending) begin
        continue;
      end
      if (entry_run[set_of(releases[k].cid)][releases[k].way] == releases[k].run) begin
        void'(shadow.release_entry(releases[k].cid, releases[k].way));
      end
      releases.delete(k);
      k--;
    end

    if (cycle > watchdog_limit) begin
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // register port master
  int reg_accesses = 0;
  longint reg_started = 0;
  longint reg_acked = 0;
  int core_resets_at_start = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 1) begin
        reg_grace = !reg_fall_seen || $realtime - reg_fall_time < SETUP_WINDOW ? 3 : 2;
        registers.reg_reset();
      end
      if (reg_low_edges > reg_grace && reg_ack === 1'b1) begin
        fail($sformatf("reg_ack high at clk_reg edge %0d after reset assertion", reg_low_edges));
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
      if (reg_high_edges > 4 && $isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
    end
  end

  // set to start the next access in the current clk_reg cycle, right after a reset ends
  bit reg_now = 1'b0;

  // one four-phase transfer; ok is 0 when a register reset cut it short
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read_data, output bit ok);
    int waited;
    ok = 1'b0;
    read_data = '0;
    if (reg_now) begin
      reg_now = 1'b0;
    end else begin
      @(negedge clk_reg);
    end
    if (!rst_reg_n) begin
      return;
    end
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    reg_started = cycle;
    core_resets_at_start = core_resets + (core_in_reset ? 1 : 0);
    waited = 0;
    while (1) begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        ok = 1'b1;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to %03h never acknowledged", address));
        break;
      end
    end
    reg_acked = cycle;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    reg_write <= rng_reg.chance(50);
    reg_addr <= 12'(rng_reg.word());
    reg_wdata <= rng_reg.word();
    if (!ok) begin
      return;
    end
    waited = 0;
    while (1) begin
      @(posedge clk_reg);
      if (!rst_reg_n || reg_ack !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail("reg_ack never fell");
        break;
      end
    end
    reg_accesses++;
  endtask

  task automatic reg_unaligned_checks();
    bit [11:0] addresses[4] = '{12'h001, 12'h006, 12'h00B, 12'h01F};
    foreach (addresses[i]) begin
      reg_read_check(addresses[i]);
    end
  endtask

  // range a counter may read over one access
  int refs_at_start;
  int prims_at_start;
  int runs_at_start;
  int dropped_at_start;
  bit status_at_start;
  int refs_limit;
  int prims_limit;
  int dropped_limit;

  task automatic reg_read_check(input bit [11:0] address);
    bit [31:0] value;
    bit ok;
    bit reset_inside;
    bit [31:0] quiet_before;
    longint start;
    refs_at_start = refs_count;
    prims_at_start = prims_count;
    runs_at_start = runs_count;
    dropped_at_start = dropped_sure;
    quiet_before = registers.quiet;
    status_at_start = status_reset_seen;
    start = cycle;
    reg_access(1'b0, address, 32'h0, value, ok);
    if (!ok) begin
      if (address == REG_STATUS) begin
        status_unsure = 1'b1;
      end
      return;
    end
    // a read the core saw before a reset returns the value from before it
    reset_inside = core_resets != core_resets_at_start || core_in_reset;
    refs_limit = refs_count;
    prims_limit = prims_count;
    dropped_limit = dropped_sure + dropped_unsure;
    if (reset_inside) begin
      refs_at_start = 0;
      prims_at_start = 0;
      runs_at_start = 0;
      dropped_at_start = 0;
      refs_limit = refs_limit > previous_refs ? refs_limit : previous_refs;
      prims_limit = prims_limit > previous_prims ? prims_limit : previous_prims;
      dropped_limit = dropped_limit > previous_dropped ? dropped_limit : previous_dropped;
    end
    case (address)
      REG_ID: begin
        if (value != REG_ID_VALUE) begin
          fail($sformatf("ID read %08h", value));
        end
      end
      REG_QUIET: begin
        if (value != registers.quiet && !(registers.alternate_valid && value == registers.alternate)) begin
          fail($sformatf("QUIET read %08h, expected %08h", value, registers.quiet));
        end
      end
      REG_DROPPED: begin
        if (value < dropped_at_start || value > dropped_limit) begin
          fail($sformatf("DROPPED read %0d, expected %0d to %0d", value, dropped_at_start, dropped_limit));
        end
      end
      REG_REFS: begin
        if (value < refs_at_start || value > refs_limit) begin
          fail($sformatf("REFS read %0d, expected %0d to %0d", value, refs_at_start, refs_limit));
        end
      end
      REG_PRIMS: begin
        if (value < prims_at_start || value > prims_limit) begin
          fail($sformatf("PRIMS read %0d, expected %0d to %0d", value, prims_at_start, prims_limit));
        end
      end
      REG_MISSES: begin
        if (value < runs_at_start || value > refs_limit) begin
          fail($sformatf("MISSES read %0d, expected %0d to %0d", value, runs_at_start, refs_limit));
        end
      end
      REG_TAGS: begin
        bit quiet_memory;
        quiet_memory = outstanding.size() == 0 && !fetch_valid && cycle - last_fetch > 400 && start - last_fetch > 400;
        if (value[22:16] != 7'(fetch_tags) || value[31:23] != 0 || value[15:7] != 0 || value[6:0] > fetch_tags) begin
          fail($sformatf("TAGS read %08h", value));
        end
        if (quiet_memory && !reset_inside && value[6:0] != 0) begin
          fail($sformatf("TAGS read %08h with no fetch outstanding", value));
        end
      end
      REG_STATUS: begin
        if (value[31:2] != 0) begin
          fail($sformatf("STATUS read %08h", value));
        end
        if (!reset_inside && !status_unsure && value[0] != status_at_start) begin
          fail($sformatf("STATUS read %08h, core reset flag expected %0b", value, status_at_start));
        end
        if (!reset_inside && start > core_rise + 16 && cycle + 16 < quiet_until && !value[1]) begin
          fail($sformatf("STATUS read %08h inside the quiet time", value));
        end
        if (!reset_inside && start > quiet_over + 16 && value[1]) begin
          fail($sformatf("STATUS read %08h after the quiet time", value));
        end

        // a reset during the access may set the flag again after the core served the read
        status_reset_seen = 1'b0;
        status_unsure = reset_inside;
      end
      default: begin
        if (value != 0) begin
          fail($sformatf("unmapped register %03h read %08h", address, value));
        end
      end
    endcase
  endtask

  task automatic reg_write_model(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    int resets_before;
    resets_before = core_resets + (core_in_reset ? 1 : 0);
    reg_access(1'b1, address, data, unused, ok);

    // a write cut short by a register reset may or may not have landed
    if (address == REG_QUIET && !ok) begin
      registers.alternate = {16'd0, data[15:0]};
      registers.alternate_valid = 1'b1;
    end
    if (address == REG_QUIET) begin
      quiet_low = data[15:0] < quiet_low ? data[15:0] : quiet_low;
      quiet_high = data[15:0] > quiet_high ? data[15:0] : quiet_high;
    end
    if (ok) begin
      registers.write(address, data);
      if (address == REG_DROPPED) begin
        dropped_sure = 0;
        dropped_unsure = 0;
      end
    end
  endtask

  task automatic read_all_registers();
    for (int a = 0; a <= REG_STATUS; a += 4) begin
      reg_read_check(12'(a));
    end
  endtask

  // background register traffic
  bit reg_traffic = 1'b0;

  // any QUIET value only where no core reset follows, or the quiet time gets long
  bit quiet_write_any = 1'b0;

  task automatic reg_traffic_loop();
    bit [11:0] choices[$] = '{REG_ID, REG_QUIET, REG_DROPPED, REG_REFS, REG_PRIMS, REG_MISSES, REG_TAGS, REG_STATUS, 12'h020, 12'h3FC, 12'hFFC, 12'h00D};
    while (reg_traffic) begin
      if (rst_reg_n) begin
        if (rng_reg.chance(15)) begin
          reg_write_model(REG_QUIET, quiet_write_any ? rng_reg.word() : 32'(rng_reg.range(300, 700)));
        end else begin
          reg_read_check(choices[rng_reg.range(0, choices.size() - 1)]);
        end
      end else begin
        @(posedge clk_reg);
      end
    end
  endtask

  // test tasks
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit idle();
    return tl_queue.size() == 0 && !tl_valid && head >= refs.size() && outstanding.size() == 0 && open_run < 0;
  endfunction

  task automatic drain(int limit = 60000);
    longint start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d references waiting, %0d of %0d done, %0d fetches outstanding", tl_queue.size(), head, refs.size(), outstanding.size()));
        return;
      end
    end
    cycles(8);
  endtask

  task automatic reset_core(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    cycles(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_reg(int length);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // both resets at their minimum length from whatever state the design starts in
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        cycles(CORE_RESET_MIN);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    learn_tags();
  endtask

  task automatic learn_tags();
    bit [31:0] value;
    bit ok;
    reg_access(1'b0, REG_TAGS, 0, value, ok);
    if (!ok || value[22:16] < 16 || value[22:16] > 64) begin
      fail($sformatf("TAGS read %08h, no tag count between 16 and 64", value));
      return;
    end
    fetch_tags = int'(value[22:16]);
    registers.fetch_tags = fetch_tags;
    $display("FETCH_TAGS %0d, covered round trip %0d cycles", fetch_tags, covered_round_trip());
  endtask

  function automatic int covered_round_trip();
    return 4 * fetch_tags - TAG_OWN_CYCLES;
  endfunction

  task automatic wait_quiet();
    cycles(2);
    while (cycle < quiet_until + 4) begin
      @(posedge clk_core);
    end
  endtask

  function automatic void set_defaults();
    tl_idle_percent = 0;
    tl_hold = 1'b0;
    round_trip = 40;
    beat_order = ORDER_IN_ORDER;
    fill_idle_percent = 0;
    fill_hold = 1'b0;
    fetch_ready_percent = 100;
    sink_mode = SINK_OPEN;
  endfunction

  // primitives per 100 cycles of the window
  longint window_cycles = 0;
  longint window_prims = 0;

  function automatic void measure_rate(longint from = 0, longint to = NEVER, bit list_lost = 1'b0);
    longint bound[$];
    window_cycles = 0;
    window_prims = 0;
    foreach (refs[i]) begin
      bound.push_back(dispatch_bound(i));
    end
    foreach (record_cycle[k]) begin
      int h;
      h = record_head[k];
      if (record_cycle[k] < from || record_cycle[k] > to) begin
        continue;
      end
      if (h + 1 >= refs.size() || !record_ready[k]) begin
        continue;
      end
      if (refs[h + 1].accept >= record_cycle[k]) begin
        continue;
      end
      if (!refs[h].part_known || !refs[h + 1].part_known || refs[h].part == refs[h + 1].part) begin
        continue;
      end
      if (record_cycle[k] < bound[h] + DECODE_MARGIN || record_cycle[k] < bound[h + 1] + DECODE_MARGIN) begin
        continue;
      end
      window_cycles++;
      if (record_fire[k]) begin
        window_prims++;
      end else if (verbose || list_lost) begin
        $display("window cycle %0d without a primitive: head %0d (part %0d, dispatch bound %0d, %0d of %0d out), next %0d (part %0d, bound %0d, accepted %0d)",
                 record_cycle[k], h, refs[h].part, bound[h], refs[h].emitted, images[refs[h].image].nt, h + 1, refs[h + 1].part, bound[h + 1], refs[h + 1].accept);
      end
    end
  endfunction

  function automatic void clear_records();
    record_head.delete();
    record_ready.delete();
    record_fire.delete();
    record_cycle.delete();
  endfunction

  // port trace for comparing runs cycle by cycle
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk_core) begin
    if (trace) begin
      if (tl_valid && tl_ready === 1'b1) begin
        $display("TRACE %0d tile list %016h", cycle, tl_data);
      end
      if (fetch_valid === 1'b1 && fetch_ready) begin
        $display("TRACE %0d fetch %016h", cycle, fetch_data);
      end
      if (prim_valid === 1'b1 && prim_ready) begin
        $display("TRACE %0d primitive %064h", cycle, prim_data);
      end
    end
  end

  always @(posedge clk_reg) begin
    if (trace && reg_req && reg_ack === 1'b1) begin
      $display("TRACE %0t register %03h %08h", $realtime, reg_addr, reg_rdata);
    end
  end

  `include "mcs_tb_tests.svh"

  initial begin
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
    end
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        entry_run[s][w] = -1;
      end
    end
    #0;
    set_defaults();
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "residency": test_residency();
      "fetch": test_fetch();
      "boundary": test_boundary();
      "registers": test_registers();
      "resets": test_resets();
      "reset_phase": test_reset_phase();
      "head_blocking": test_head_blocking();
      "record": test_record();
      "stray_beat": test_stray_beat();
      "fill_boundary": test_fill_boundary();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (part_bound == 4'hF) begin
      $display("held commands checked: %0d, send cycles of %0d commands checked", held_checked, commands_checked);
    end else if (part_bound == 4'h0) begin
      $display("held-run check: no partition pins bound, send cycles not checked in this build");
    end else begin
      fail($sformatf("held-run check: pins of partitions %b only", part_bound));
    end
    $display("cycles %0d, references %0d, primitives %0d, register accesses %0d, errors %0d", cycle, refs.size(), prims_count, reg_accesses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

