  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  // one draw per statement, because simulators differ in the order in which they evaluate arguments
  function automatic int short_cluster(int nt, int set_wanted = -1);
    int wx;
    int wy;
    int wz;
    int shift;
    wx = rng.range(4, 10);
    wy = rng.range(4, 10);
    wz = rng.range(2, 8);
    shift = rng.range(0, 6);
    return new_cluster(make_shape(1, nt + 2, nt, wx, wy, wz, shift, STYLE_STRIP), set_wanted);
  endfunction

  // triangle t uses vertices t to t + 2, so the decoder writes each vertex just as its first triangle is issued
  function automatic int paced_strip(int nt, int last_index);
    int image;
    image = new_cluster(make_shape(2, nt + 1, nt, 6, 6, 4, 1, STYLE_RANDOM));
    for (int t = 0; t < nt; t++) begin
      bit [17:0] triangle;
      triangle = {6'(t + 2), 6'(t + 1), 6'(t)};
      if (t == nt - 1) begin
        triangle[17:12] = 6'(last_index);
      end
      put_bits(images[image].lines, images[image].index_line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'(triangle), 18);
    end
    images[image].decode();
    return image;
  endfunction

  // every triangle uses vertices 0 to 2, except that the last one may name a vertex past nv; the index list
  // follows the deltas, so that the decoder's timing does not depend on the seed
  function automatic int flat_cluster(int nv, int nt, int last_index);
    int image;
    image = new_cluster(make_shape(2, nv, nt, 6, 6, 4, 1, STYLE_RANDOM));
    images[image].lines[1][20:14] = 7'(2 + ceil_div(nv * 16, 256));
    images[image].decode();
    for (int t = 0; t < nt; t++) begin
      bit [17:0] triangle;
      triangle = {6'd2, 6'd1, 6'd0};
      if (t == nt - 1) begin
        triangle[17:12] = 6'(last_index);
      end
      put_bits(images[image].lines, images[image].index_line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'(triangle), 18);
    end
    images[image].decode();
    return image;
  endfunction

  // the whole image lies on the first page, so the rest of the run holds none of its lines
  function automatic int first_page_cluster(int pages, int nt);
    int image;
    image = new_cluster(make_shape(pages, nt + 2, nt, 6, 6, 4, 1, STYLE_RANDOM));
    images[image].lines[1][20:14] = 7'd3;
    for (int t = 0; t < nt; t++) begin
      put_bits(images[image].lines, 3, 18 * t, 32'({6'(t + 2), 6'(t + 1), 6'(t)}), 18);
    end
    images[image].decode();
    return image;
  endfunction

  function automatic int long_cluster(int pages, int nt, int set_wanted = -1);
    int wx;
    int wy;
    int wz;
    int shift;
    wx = rng.range(4, 12);
    wy = rng.range(4, 12);
    wz = rng.range(2, 10);
    shift = rng.range(0, 8);
    return new_cluster(make_shape(pages, 64, nt, wx, wy, wz, shift, STYLE_STRIP), set_wanted);
  endfunction

  // references drawn from a sliding set of live clusters
  function automatic void traffic(int count, int live, int renew_percent, int max_pages, bit random_styles);
    int pool[$];
    for (int i = 0; i < live; i++) begin
      pool.push_back(random_cluster(max_pages, random_styles ? style_t'(rng.range(0, 2)) : STYLE_STRIP));
    end
    for (int i = 0; i < count; i++) begin
      int slot;
      bit eot;
      if (rng.chance(renew_percent)) begin
        slot = rng.range(0, live - 1);
        pool[slot] = random_cluster(max_pages, random_styles ? style_t'(rng.range(0, 2)) : STYLE_STRIP);
      end
      slot = rng.range(0, live - 1);
      eot = rng.chance(30);
      send(pool[slot], eot);
    end
  endfunction

  function automatic bit fetched(int image);
    foreach (runs[r]) begin
      if (runs[r].cid == image_cid[image]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit all_valid();
    foreach (runs[r]) begin
      if (runs[r].valid_at == NEVER) begin
        return 1'b0;
      end
    end
    return open_run < 0;
  endfunction

  task automatic wait_valid(int expected_runs, int limit = 20000);
    longint start;
    start = cycle;
    while (runs.size() < expected_runs || !all_valid()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d clusters fetched", runs.size(), expected_runs));
        return;
      end
    end
  endtask

  // counters must match exactly once everything has settled
  task automatic check_idle_counters();
    bit [31:0] value;
    bit ok;
    cycles(500);
    reg_access(1'b0, REG_REFS, 0, value, ok);
    if (ok && value != refs_count) begin
      fail($sformatf("REFS read %0d at rest, %0d references accepted", value, refs_count));
    end
    reg_access(1'b0, REG_PRIMS, 0, value, ok);
    if (ok && value != prims_count) begin
      fail($sformatf("PRIMS read %0d at rest, %0d primitives taken", value, prims_count));
    end
    reg_access(1'b0, REG_MISSES, 0, value, ok);
    if (ok && value != runs_count) begin
      fail($sformatf("MISSES read %0d at rest, %0d clusters fetched", value, runs_count));
    end
    reg_access(1'b0, REG_TAGS, 0, value, ok);
    if (ok && value != {9'd0, 7'(fetch_tags), 16'd0}) begin
      fail($sformatf("TAGS read %08h at rest", value));
    end
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (ok && (value < dropped_sure || value > dropped_sure + dropped_unsure)) begin
      fail($sformatf("DROPPED read %0d at rest, expected %0d to %0d", value, dropped_sure, dropped_sure + dropped_unsure));
    end
  endtask

  // REFS and MISSES must rise by exactly these amounts over a drained phase
  task automatic counter_rise(input int refs_before, input int misses_before, input int refs_added, input int misses_added);
    bit [31:0] value;
    bit ok;
    reg_access(1'b0, REG_REFS, 0, value, ok);
    if (ok && value != refs_before + refs_added) begin
      fail($sformatf("REFS rose from %0d to %0d, expected %0d more", refs_before, value, refs_added));
    end
    reg_access(1'b0, REG_MISSES, 0, value, ok);
    if (ok && value != misses_before + misses_added) begin
      fail($sformatf("MISSES rose from %0d to %0d, expected %0d more", misses_before, value, misses_added));
    end
  endtask

  function automatic void dump_references(int from);
    for (int i = from; i < refs.size(); i++) begin
      $display("reference %0d: cluster %08h part %0d%s %s pages %0d triangles %0d vertices %0d accepted %0d valid %0d first %0d last %0d",
               i, refs[i].cid, refs[i].part, refs[i].part_known ? "" : "?", refs[i].miss ? "miss" : "hit", refs[i].pages,
               images[refs[i].image].nt, images[refs[i].image].nv, refs[i].accept, refs[i].run >= 0 ? runs[refs[i].run].valid_at : -1, refs[i].first_prim, refs[i].last_prim);
    end
  endfunction

  task automatic report_rate(string phase, bit require_full);
    measure_rate();
    $display("%s: %0d primitives in %0d window cycles", phase, window_prims, window_cycles);
    if (window_cycles < 200) begin
      fail($sformatf("%s: rate window of %0d cycles is too short to measure", phase, window_cycles));
    end else if (require_full && window_prims != window_cycles) begin
      fail($sformatf("%s: %0d primitives in %0d window cycles, expected one per cycle", phase, window_prims, window_cycles));
    end
  endtask

  // sustained workload
  task automatic test_workload();
    int a;
    int b;
    int big;
    longint total_cycles;
    longint total_prims;
    power_up();
    wait_quiet();
    recording = 1'b1;

    phase("two partitions alternating short clusters");
    a = short_cluster(6);
    b = short_cluster(6);
    for (int i = 0; i < 80; i++) begin
      send(a, i % 5 == 4);
      send(b, i % 5 == 4);
    end
    drain();

    phase("mixed clusters, beat-interleaved fills");
    min_triangles = 16;
    round_trip = 60;
    beat_order = ORDER_ROUND_ROBIN;
    big = long_cluster(32, 120);
    send(big);
    traffic(90, 6, 12, 8, 1'b0);
    send(big);
    drain();

    phase("random beat order, some back-pressure on fetch");
    beat_order = ORDER_RANDOM;
    fetch_ready_percent = 90;
    traffic(90, 7, 15, 6, 1'b0);
    drain();

    min_triangles = 1;

    phase("a miss at the head of the order");
    begin
      int held;
      int late;
      longint from;
      held = long_cluster(4, 120);
      late = long_cluster(8, 60);
      send(held);
      drain();
      round_trip = 200;
      beat_order = ORDER_IN_ORDER;
      fetch_ready_percent = 100;
      from = cycle;
      send(held);
      send(late);
      send(held);
      send(late);
      drain();
      measure_rate(from, cycle);
      $display("miss at the head: %0d cycles, %0d of them in the window with %0d primitives", cycle - from, window_cycles, window_prims);
    end

    recording = 1'b0;
    if (verbose) begin
      dump_references(0);
    end
    measure_rate();
    total_cycles = window_cycles;
    total_prims = window_prims;
    $display("window %0d cycles, %0d primitives", total_cycles, total_prims);
    if (total_cycles < 1000) begin
      fail($sformatf("rate window of %0d cycles is too short", total_cycles));
    end else begin
      $display("FIGURE prim_rate_pct %0d", total_prims * 100 / total_cycles);
      if (total_prims != total_cycles) begin
        fail($sformatf("%0d primitives in %0d window cycles, expected one per cycle", total_prims, total_cycles));
      end
    end
    check_idle_counters();
  endtask

  // latency of a hit on a cluster that an earlier reference keeps resident
  task automatic test_latency();
    int strict_samples = 0;
    int strict_worst = -1;
    int loose_samples = 0;
    int loose_worst = -1;
    int hits = 0;
    int sizes[2] = '{15, 29};
    power_up();
    wait_quiet();
    round_trip = 24;

    // the holder frees the cluster at its last staging read, so the hit is swept across the holder's output
    foreach (sizes[s]) begin
      int a;
      a = new_cluster(make_shape(2, 20, sizes[s], 6, 6, 4, 1, STYLE_STRIP));
      for (int offset = 0; offset < sizes[s] + 4; offset++) begin
        int first;
        int second;
        first = refs.size();
        send(a);
        while (refs.size() <= first || refs[first].first_prim == NEVER) begin
          @(posedge clk_core);
        end
        cycles(offset);
        second = refs.size();
        send(a);
        drain();
        if (refs[second].resolved && !refs[second].miss) begin
          int latency;
          hits++;
          latency = int'(refs[second].first_prim - refs[second].accept);
          if (verbose) begin
            $display("latency sample: triangles %0d, offset %0d, accepted %0d, first primitive %0d, latency %0d, holder's last %0d",
                     sizes[s], offset, refs[second].accept, refs[second].first_prim, latency, refs[first].last_prim);
          end

          // nothing in flight: the holder's primitives were all taken before the hit was given
          if (refs[second].accept >= refs[first].last_prim) begin
            strict_samples++;
            strict_worst = latency > strict_worst ? latency : strict_worst;
          end

          // not waiting on the holder: two idle output cycles before the hit's first primitive
          if (refs[first].last_prim + 2 < refs[second].first_prim) begin
            loose_samples++;
            loose_worst = latency > loose_worst ? latency : loose_worst;
          end
        end
      end
    end

    $display("latency: %0d hits, %0d after the holder's last primitive (worst %0d), %0d not waiting on the holder (worst %0d)",
             hits, strict_samples, strict_worst, loose_samples, loose_worst);
    if (strict_samples == 0 && loose_samples == 0) begin
      fail("no hit reached the output without waiting for its holder");
    end else begin
      int worst;
      worst = strict_samples > 0 ? strict_worst : loose_worst;
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > LATENCY_BOUND) begin
        fail($sformatf("hit latency %0d cycles, bound %0d", worst, LATENCY_BOUND));
      end
    end
  endtask

  // random traffic with back-pressure on every port
  task automatic test_random();
    int bad;
    power_up();
    wait_quiet();
    reg_traffic = 1'b1;
    fork
      reg_traffic_loop();
    join_none

    tl_idle_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    fetch_ready_percent = 70;
    fill_idle_percent = 20;
    beat_order = ORDER_RANDOM;
    round_trip = rng.range(20, 120);
    traffic(70, 8, 20, 12, 1'b1);
    for (int t = 0; t < 6; t++) begin
      stray_tags.push_back(rng.range(fetch_tags, 63));
    end
    drain();

    phase("an image that does not fit its pages, then normal traffic");
    bad = new_cluster(make_shape(2, 10, 30, 5, 5, 5, 0, STYLE_STRIP));
    images[bad].lines[1][20:14] = 7'(images[bad].pages * 4 + 1);
    images[bad].decode();
    send(bad);
    sink_percent = 40;
    tl_idle_percent = 0;
    fill_idle_percent = 5;
    round_trip = rng.range(10, 60);
    beat_order = ORDER_ROUND_ROBIN;
    traffic(50, 5, 25, 32, 1'b1);
    drain();

    sink_mode = SINK_OPEN;
    reg_traffic = 1'b0;
    cycles(300);
    check_idle_counters();
  endtask

  // residency corner cases
  task automatic test_residency();
    int c[4];
    int m;
    int h;
    int x;
    int p1;
    int p2;
    int q;
    int s;
    int first;
    int refs_before;
    int misses_before;
    power_up();
    wait_quiet();
    round_trip = 60;

    phase("stale entries after a reset, then a reference in the first cycle after it");
    foreach (c[i]) begin
      c[i] = long_cluster(rng.range(1, 4), 40);
    end
    for (int i = 0; i < 3; i++) begin
      foreach (c[k]) begin
        send(c[k]);
      end
    end
    cycles(250);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    cycles(CORE_RESET_MIN);
    tl_queue.delete();
    tl_valid = 1'b0;
    send(c[0]);
    send(c[1]);
    send(c[0]);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    drain();
    if (refs.size() > 0 && !refs[0].miss) begin
      fail("first reference after reset was not fetched");
    end

    phase("miss followed by the same cluster");
    refs_before = refs_count;
    misses_before = runs_count;
    m = long_cluster(3, 60);
    send(m);
    send(m);
    send(m);
    drain();
    counter_rise(refs_before, misses_before, 3, 1);

    phase("four references to a new cluster in consecutive cycles");
    refs_before = refs_count;
    misses_before = runs_count;
    m = long_cluster(2, 30);
    for (int i = 0; i < 4; i++) begin
      send(m);
    end
    drain();
    counter_rise(refs_before, misses_before, 4, 1);

    phase("miss followed by a hit on a resident cluster");
    h = long_cluster(4, 200);
    x = long_cluster(2, 30);
    send(h);
    first = refs.size();
    while (refs.size() <= first || refs[first].first_prim == NEVER) begin
      @(posedge clk_core);
    end
    send(x);
    send(h);
    drain();

    phase("a miss then an immediate hit, with widths unlike the entry's last occupant");
    s = rng.range(0, 127);
    p1 = new_cluster(make_shape(2, 30, 40, 3, 5, 7, 2, STYLE_STRIP), s);
    p2 = new_cluster(make_shape(2, 30, 40, 2, 4, 6, 2, STYLE_STRIP), s);
    send(p1);
    send(p2);
    drain();
    round_trip = 100;
    q = new_cluster(make_shape(3, 30, 60, 12, 11, 9, 3, STYLE_STRIP), s);
    send(q);
    send(q);
    x = new_cluster(make_shape(3, 30, 60, 16, 1, 13, 0, STYLE_STRIP), s);
    send(x);
    send(x);
    drain();
    round_trip = 60;

    phase("full set: a third cluster of a set waits for a way");
    begin
      int h1;
      int h2;
      int third;
      s = rng.range(0, 127);
      h1 = new_cluster(make_shape(4, 64, 256, 6, 6, 4, 2, STYLE_STRIP), s);
      h2 = new_cluster(make_shape(4, 64, 256, 6, 6, 4, 2, STYLE_STRIP), s);
      third = new_cluster(make_shape(2, 20, 30, 6, 6, 4, 2, STYLE_STRIP), s);
      sink_mode = SINK_CLOSED;
      send(h1);
      send(h2);
      send(third);
      wait_valid(runs.size() + 2);
      cycles(400);
      if (fetched(third)) begin
        fail("a third cluster was fetched into a set whose two ways are held");
      end
      sink_mode = SINK_OPEN;
      drain();
    end

    phase("fragmented pool: 80 pages free, no run of 32");
    begin
      int blocked;
      int after;
      int held;
      int set_used[int];
      int c;
      held = runs.size();
      sink_mode = SINK_CLOSED;
      round_trip = 30;
      // a third cluster in one set would wait for a way and hold up the rest, so no set gets more than two
      for (int i = 0; i < 16; i++) begin
        do begin
          c = long_cluster(i < 4 ? 12 : 32, 256);
        end while (set_used.exists(set_of(image_cid[c])) && set_used[set_of(image_cid[c])] >= 2);
        set_used[set_of(image_cid[c])] = set_used.exists(set_of(image_cid[c])) ? set_used[set_of(image_cid[c])] + 1 : 1;
        send(c);
      end
      blocked = long_cluster(32, 40);
      after = long_cluster(20, 40);
      send(blocked);
      send(after);
      wait_valid(held + 16, 40000);
      cycles(400);
      if (shadow_certain && shadow.placeable(image_cid[blocked], 32)) begin
        fail("fragmented pool case is not fragmented in the model");
      end
      if (fetched(blocked)) begin
        fail("a 32-page cluster was fetched into a pool with no free run of 32 pages");
      end
      sink_mode = SINK_OPEN;
      drain();
    end

    phase("releases landing while the waiting miss searches");
    for (int d = 0; d < 8; d++) begin
      int h1;
      int h2;
      int third;
      s = rng.range(0, 127);
      h1 = new_cluster(make_shape(1, 5, 3, 6, 6, 4, 2, STYLE_STRIP), s);
      h2 = new_cluster(make_shape(1, 5, 3, 6, 6, 4, 2, STYLE_STRIP), s);
      third = new_cluster(make_shape(1, 5, 4, 6, 6, 4, 2, STYLE_STRIP), s);
      round_trip = 20 + d % 3;
      send(h1);
      send(h2);
      cycles(d * 3);
      send(third);
      send(h1);
      drain();
    end

    // 156 references fill the lookahead queue even where every partition in use holds its four credits and
    // the started command
    phase("a hit refused by a full lookahead queue keeps its place");
    for (int d = 0; d < 4; d++) begin
      int a;
      int b;
      a = short_cluster(2);
      b = short_cluster(2);
      fill_hold = 1'b1;
      send(b);
      send(a);
      for (int i = 0; i < 154; i++) begin
        send(i % 3 == 0 ? b : a);
      end
      cycles(500 + d);
      if (tl_queue.size() == 0) begin
        fail("the lookahead queue never filled while fills were held");
      end
      fill_hold = 1'b0;
      drain();
    end

    // after a reset the misses go to partitions 0 to 3 in turn, so the second and sixth of each round land in
    // partition 1. The seventh reference in partition 0 waits for a command credit until the output opens, which
    // holds the second miss back, and each round opens the output a cycle later, so that the second miss starts
    // its decode at each beat of the sixth miss's fill, whose writes take the staging port ahead of the decoder
    phase("a decode in partition 1 starting while the next cluster there is filled");
    reset_core(CORE_RESET_MIN);
    wait_quiet();
    round_trip = 40;
    for (int d = 0; d < 16; d++) begin
      int held;
      int started;
      int filling;
      bit filling_seen;
      // every cluster of the phase takes a residency set of its own. The bench's model frees a way later than
      // the design, and a miss that finds both ways of its set taken in the model leaves the partition of
      // every later run unknown
      held = short_cluster(8, 8 * d);
      started = short_cluster(4, 8 * d + 1);
      filling = long_cluster(32, 40, 8 * d + 5);
      sink_mode = SINK_CLOSED;
      for (int i = 0; i < 7; i++) begin
        send(held);
      end
      send(started);
      for (int i = 0; i < 3; i++) begin
        send(short_cluster(1, 8 * d + 2 + i));
      end
      send(filling);

      // two more misses bring the next round back to partition 0
      for (int i = 0; i < 2; i++) begin
        send(short_cluster(1, 8 * d + 6 + i));
      end

      filling_seen = 1'b0;
      for (int wait_cycles = 0; !filling_seen; wait_cycles++) begin
        foreach (runs[r]) begin
          filling_seen |= runs[r].cid == image_cid[filling] && runs[r].beats > 0;
        end
        if (wait_cycles > 4000) begin
          fail($sformatf("cluster %08h was never filled", image_cid[filling]));
          break;
        end
        @(posedge clk_core);
      end
      cycles(8 + d);
      sink_mode = SINK_OPEN;
      drain();
    end

    // with every fill held a partition takes only the command that starts next, so the list backs up after
    // 4 + 130 + 2 or 3 references of each partition in use
    phase("the tile list backs up at its stated depth while every fill is held");
    for (int d = 0; d < 2; d++) begin
      int a;
      int b;
      int first;
      int taken;
      int blocked;
      a = short_cluster(2);
      b = short_cluster(2);
      fill_hold = 1'b1;
      first = refs.size();
      send(b);
      send(a);
      for (int i = 0; i < 154; i++) begin
        send(i % 3 == 0 ? b : a);
      end
      blocked = 0;
      for (int k = 0; k < 500 + d; k++) begin
        @(posedge clk_core);
        blocked = tl_valid && tl_ready !== 1'b1 ? blocked + 1 : 0;
      end
      taken = refs.size() - first;
      $display("back-up depth: %0d references taken, tl_ready low for the last %0d cycles", taken, blocked);
      if (blocked < 100) begin
        fail($sformatf("tl_ready low for only the last %0d cycles while fills were held", blocked));
      end
      if (taken > 4 + 130 + 2 * 3) begin
        fail($sformatf("%0d references taken with every fill held, at most %0d", taken, 4 + 130 + 2 * 3));
      end
      fill_hold = 1'b0;
      drain();
    end

    // misses are placed in the partitions in turn, so one-page fillers bring the next miss to each partition
    phase("the tile list backs up at its stated depth with one partition in use");
    for (int p = 0; p < PARTS; p++) begin
      int a;
      int first;
      int taken;
      int blocked;
      drain();
      while ((shadow.last_part + 1) % PARTS != p) begin
        send(short_cluster(1));
        drain();
      end
      a = short_cluster(2);
      fill_hold = 1'b1;
      first = refs.size();
      for (int i = 0; i < 150; i++) begin
        send(a);
      end
      blocked = 0;
      for (int k = 0; k < 500; k++) begin
        @(posedge clk_core);
        blocked = tl_valid && tl_ready !== 1'b1 ? blocked + 1 : 0;
      end
      taken = refs.size() - first;
      $display("back-up depth in partition %0d: %0d references taken, tl_ready low for the last %0d cycles", refs[first].part, taken, blocked);
      if (refs[first].part != p) begin
        fail($sformatf("cluster %08h placed in partition %0d, expected %0d", image_cid[a], refs[first].part, p));
      end
      if (blocked < 100) begin
        fail($sformatf("tl_ready low for only the last %0d cycles while fills were held", blocked));
      end
      if (taken > 4 + 130 + 3) begin
        fail($sformatf("%0d references taken with every fill held in partition %0d, at most %0d", taken, p, 4 + 130 + 3));
      end
      fill_hold = 1'b0;
      drain();
    end

    // with the output closed a partition holds two references in its slots and four in its queue, and the
    // filled head behind them has no credit, so it waits at the head of the lookahead queue and the list
    // backs up after 4 + 130 + 6 references
    phase("the tile list backs up at its stated depth behind a filled head without a credit");
    begin
      int a;
      int first;
      int taken;
      int blocked;
      a = short_cluster(8);
      sink_mode = SINK_CLOSED;
      first = refs.size();
      send(a);
      wait_valid(runs.size() + 1);
      for (int i = 0; i < 150; i++) begin
        send(a);
      end
      blocked = 0;
      for (int k = 0; k < 500; k++) begin
        @(posedge clk_core);
        blocked = tl_valid && tl_ready !== 1'b1 ? blocked + 1 : 0;
      end
      taken = refs.size() - first;
      $display("back-up depth behind a filled head in partition %0d: %0d references taken, tl_ready low for the last %0d cycles", refs[first].part, taken, blocked);
      if (blocked < 100) begin
        fail($sformatf("tl_ready low for only the last %0d cycles behind a filled head", blocked));
      end
      if (taken > 4 + 130 + 6) begin
        fail($sformatf("%0d references taken behind a filled head without a credit, at most %0d", taken, 4 + 130 + 6));
      end
      sink_mode = SINK_OPEN;
      drain();
    end
    check_idle_counters();

    // after a reset the misses go to partitions 0 to 3 in turn, so A, B, C and H take pages 0 to 125 of partition
    // 1. With the output closed A and B hold its slots and C waits in its queue with page 95 unfilled, so H is held
    // in the command register until its own run is filled. Z, resident in partition 2, is sent behind H and bounds
    // the cycle in which H entered the register. Y, a hit on A, then waits at the head, and hits on T fill the
    // lookahead queue behind it, so no tile-list word can be taken until H is sent. H's pages 96, 125 and 124 are
    // filled last, one at a time, and T's index page stays unfilled, so the queue moves by two entries only
    phase("a held command filled one page at a time, behind a head with another run");
    begin
      int a;
      int b;
      int c;
      int z;
      int t;
      int h;
      int held;
      int blocked;
      longint backed_up;
      longint filled;
      longint filled_from;
      reset_core(CORE_RESET_MIN);
      wait_quiet();
      round_trip = 40;
      sink_mode = SINK_CLOSED;
      send(short_cluster(8, fresh_set()));
      a = new_cluster(make_shape(32, 64, 60, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      send(a);
      z = new_cluster(make_shape(4, 64, 60, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      send(z);
      for (int i = 0; i < 2; i++) begin
        send(short_cluster(8, fresh_set()));
      end
      b = new_cluster(make_shape(32, 64, 60, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      send(b);
      for (int i = 0; i < 3; i++) begin
        send(short_cluster(8, fresh_set()));
      end
      wait_valid(9);
      cycles(100);

      c = new_cluster(make_shape(32, 64, 60, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      held_pages.push_back(image_cid[c] + 31);
      send(c);
      send(short_cluster(8, fresh_set()));
      t = new_cluster(make_shape(2, 4, 2, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      move_index(t, 4);
      held_pages.push_back(image_cid[t] + 1);
      send(t);
      send(short_cluster(8, fresh_set()));
      h = new_cluster(make_shape(30, 64, 40, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      held_pages.push_back(image_cid[h]);
      held_pages.push_back(image_cid[h] + 29);
      held_pages.push_back(image_cid[h] + 28);
      send(h);
      send(z);
      send(a);
      for (int i = 0; i < 140; i++) begin
        send(t);
      end

      blocked = 0;
      while (blocked < 50) begin
        @(posedge clk_core);
        blocked = tl_valid && tl_ready !== 1'b1 ? blocked + 1 : 0;
        if (tl_queue.size() == 0) begin
          fail("the tile list never backed up behind the held command");
          break;
        end
      end
      backed_up = cycle;
      wait_beats(h, 27 * 4);
      cycles(20);
      filled_from = cycle;
      release_page(image_cid[h]);
      cycles(20);
      release_page(image_cid[h] + 29);
      cycles(40);
      release_page(image_cid[h] + 28);
      wait_beats(h, 30 * 4);
      filled = runs[refs[reference_of(h)].run].valid_at;
      while (cycle < filled + 100 && refs[refs.size() - 1].accept <= filled) begin
        @(posedge clk_core);
      end

      // at the ports: the tile list stays backed up until H's last beat is at the fill pins, and then moves
      foreach (refs[i]) begin
        if (refs[i].accept > backed_up && refs[i].accept <= filled) begin
          fail($sformatf("tile-list word of reference %0d taken at cycle %0d, before H's run was filled at cycle %0d", i, refs[i].accept, filled));
          break;
        end
      end
      if (refs[refs.size() - 1].accept <= filled) begin
        fail($sformatf("no tile-list word taken within 100 cycles after H's run was filled at cycle %0d", filled));
      end else begin
        $display("tile list backed up by cycle %0d, H's run filled at cycle %0d, next word taken at cycle %0d", backed_up, filled, refs[refs.size() - 1].accept);
      end

      release_page(image_cid[c] + 31);
      release_page(image_cid[t] + 1);
      sink_mode = SINK_OPEN;
      drain();

      // at the partition pins: H was checked in its register from before its pages were filled
      held = reference_of(h);
      if (refs[held].part != 1 || refs[reference_of(z)].part != 2 || refs[reference_of(z)].miss) begin
        fail("H is not in partition 1 or Z is not a hit in partition 2");
      end else if (part_bound == 4'hF && (!held_window_from.exists(held) || held_window_from[held] > filled_from)) begin
        fail($sformatf("held command of reference %0d was not checked in its register from before cycle %0d", held, filled_from));
      end else if (part_bound == 4'hF) begin
        $display("held command of reference %0d checked in its register from cycle %0d to %0d", held, held_window_from[held], held_window_to[held]);
      end
    end
  endtask

  // fill rate against the memory round trip, and dropped beats
  task automatic run_fill_phase(int trip, output longint gaps, output longint beats);
    int clusters[$];
    longint first_beat;
    longint last_beat;
    int sent_before;
    round_trip = trip;
    beat_order = ORDER_IN_ORDER;
    for (int i = 0; i < 12; i++) begin
      clusters.push_back(new_cluster(make_shape(32, 10, 8, 6, 6, 4, 1, STYLE_STRIP)));
    end
    sent_before = beats_sent;
    foreach (clusters[i]) begin
      send(clusters[i]);
    end
    while (beats_sent == sent_before) begin
      @(posedge clk_core);
    end
    first_beat = cycle;
    while (beats_sent < sent_before + 12 * 32 * 4) begin
      @(posedge clk_core);
      if (cycle - first_beat > 20000) begin
        fail("fill phase did not finish");
        break;
      end
    end
    last_beat = cycle;
    beats = beats_sent - sent_before;
    gaps = last_beat - first_beat + 1 - beats;
    drain();
  endtask

  task automatic test_fetch();
    longint gaps;
    longint beats;
    longint periods;
    longint expected_gaps;
    int trip;
    bit [31:0] value;
    bit [31:0] dropped_before;
    bit ok;
    power_up();
    wait_quiet();

    phase("covered round trip: one beat per cycle, one more cycle costs a cycle in every tag period");
    run_fill_phase(covered_round_trip(), gaps, beats);
    $display("round trip %0d: %0d beats, %0d idle cycles", covered_round_trip(), beats, gaps);
    if (gaps != 0) begin
      fail($sformatf("fill not at one beat per cycle at a round trip of %0d cycles (%0d idle cycles)", covered_round_trip(), gaps));
    end

    // past the limit every tag period of round trip plus own cycles carries 4 x FETCH_TAGS beats
    trip = covered_round_trip() + 1;
    run_fill_phase(trip, gaps, beats);
    periods = (beats + 4 * fetch_tags - 1) / (4 * fetch_tags);
    expected_gaps = (periods - 1) * (trip + TAG_OWN_CYCLES - 4 * fetch_tags);
    $display("round trip %0d: %0d beats, %0d idle cycles", trip, beats, gaps);
    if (gaps != expected_gaps) begin
      fail($sformatf("%0d idle cycles at a round trip of %0d cycles, expected %0d for %0d beats", gaps, trip, expected_gaps, beats));
    end

    phase("beats whose tag is not outstanding are dropped and counted");
    cycles(200);
    reg_access(1'b0, REG_DROPPED, 0, dropped_before, ok);
    stray_tags.push_back(3);
    stray_tags.push_back(fetch_tags - 1);
    stray_tags.push_back(fetch_tags);
    stray_tags.push_back(63);
    cycles(50);
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (value != dropped_before + 4) begin
      fail($sformatf("DROPPED went from %0d to %0d after four stray beats", dropped_before, value));
    end
    reg_write_model(REG_DROPPED, 32'hFFFF_FFFF);
    reg_read_check(REG_DROPPED);
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (value != 0) begin
      fail($sformatf("DROPPED read %0d after a clearing write", value));
    end

    // with fetch_ready low the prefetcher takes five allocations, one issuing and four queued
    phase("a hit behind a miss refused by a full fetch queue");
    for (int fillers = 4; fillers <= 6; fillers++) begin
      int held;
      int refused;
      int fetched_before;
      held = long_cluster(4, 200);
      refused = long_cluster(1, 10);
      fetched_before = runs.size();
      send(held);
      wait_valid(fetched_before + 1);
      sink_mode = SINK_CLOSED;
      fetch_ready_percent = 0;
      for (int i = 0; i < fillers; i++) begin
        send(long_cluster(1, 10));
      end
      cycles(60);
      send(refused);
      send(held);
      cycles(60);
      fetch_ready_percent = 100;
      sink_mode = SINK_OPEN;
      drain();
    end

    // the request in the request register may still go after the release, but no later page of the run
    phase("a cluster released while the rest of its run waits for the fetch port");
    round_trip = 40;
    beat_order = ORDER_IN_ORDER;
    for (int d = 0; d < 4; d++) begin
      int spare;
      int first;
      int run;
      int wait_cycles;
      spare = first_page_cluster(8 + 8 * d, 4 + 3 * d);
      first = refs.size();
      run = runs.size();
      send(spare);
      for (wait_cycles = 0; runs.size() <= run && wait_cycles < 2000; wait_cycles++) begin
        @(posedge clk_core);
      end
      fetch_ready_percent = 0;
      for (wait_cycles = 0; !(refs.size() > first && refs[first].done) && wait_cycles < 2000; wait_cycles++) begin
        @(posedge clk_core);
      end
      if (runs.size() <= run || !refs[first].done) begin
        fail($sformatf("cluster %08h did not finish with its fetch port held", image_cid[spare]));
      end
      cycles(RELEASE_MARGIN + 20 + d);
      fetch_ready_percent = 100;
      drain();
      if (runs.size() > run && runs[run].requested >= images[spare].pages) begin
        fail($sformatf("all %0d pages of cluster %08h were requested although it was freed after %0d", images[spare].pages, image_cid[spare], image_lines(spare) / 4 + 1));
      end
    end

    phase("stray beats mixed into traffic, with fetch back-pressure");
    fetch_ready_percent = 30;
    beat_order = ORDER_RANDOM;
    round_trip = 50;
    traffic(40, 5, 30, 16, 1'b1);
    for (int t = 0; t < 5; t++) begin
      stray_tags.push_back(rng.range(fetch_tags, 63));
    end
    drain();
    fetch_ready_percent = 100;
    check_idle_counters();

    // after a core reset, so that every tag is free
    reset_core(CORE_RESET_MIN);
    wait_quiet();
    stray_beat_cases();
    check_idle_counters();
  endtask

  // partition boundary cases
  task automatic test_boundary();
    int a;
    int b;
    int z;
    int x;
    longint window;
    longint prims;
    power_up();
    wait_quiet();

    phase("two partitions alternating short clusters");
    round_trip = 40;
    a = short_cluster(4);
    b = short_cluster(5);
    recording = 1'b1;
    for (int i = 0; i < 60; i++) begin
      send(a);
      send(b);
    end
    drain();
    recording = 1'b0;
    report_rate("alternating short clusters", 1'b1);
    clear_records();

    phase("consecutive references in one partition");
    a = long_cluster(2, 40);
    b = long_cluster(2, 40);
    send(a);
    send(b);
    drain();
    recording = 1'b1;
    for (int i = 0; i < 15; i++) begin
      send(a);
      send(a);
      send(b);
    end
    drain();
    if (verbose) begin
      dump_references(refs.size() - 45);
    end
    recording = 1'b0;
    report_rate("consecutive references in one partition", 1'b1);
    clear_records();

    phase("consecutive dense references in one partition");
    a = new_cluster(make_shape(8, 64, 100, 10, 10, 8, 2, STYLE_RANDOM));
    b = new_cluster(make_shape(8, 64, 100, 10, 10, 8, 2, STYLE_RANDOM));
    send(a);
    send(b);
    drain();
    recording = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(a);
      send(a);
      send(b);
    end
    drain();
    recording = 1'b0;
    report_rate("consecutive dense references in one partition", 1'b1);
    clear_records();

    phase("a one-triangle reference between two in one partition");
    begin
      int others[3];
      int single;
      a = long_cluster(2, 60);
      foreach (others[i]) begin
        others[i] = long_cluster(2, 40);
      end
      single = new_cluster(make_shape(1, 3, 1, 6, 6, 4, 1, STYLE_STRIP));
      send(a);
      foreach (others[i]) begin
        send(others[i]);
      end
      send(single);
      drain();
      recording = 1'b1;
      for (int i = 0; i < 12; i++) begin
        send(a);
        send(single);
        send(a);
        send(others[i % 3]);
      end
      drain();
      recording = 1'b0;
      report_rate("a one-triangle reference between two in one partition", 1'b1);
      clear_records();
    end

    phase("long references two in a row in one partition after a third");
    begin
      int x;
      int y;
      int z;
      int w;
      x = long_cluster(8, 231);
      y = long_cluster(2, 42);
      w = long_cluster(2, 73);
      z = long_cluster(6, 127);
      send(x);
      send(y);
      send(w);
      send(long_cluster(1, 10));
      send(z);
      recording = 1'b1;
      for (int i = 0; i < 5; i++) begin
        send(x);
        send(y);
        send(z);
        send(x);
        send(w);
      end
      drain();
      recording = 1'b0;
      if (verbose) begin
        dump_references(refs.size() - 25);
      end
      report_rate("long references two in a row in one partition after a third", 1'b1);
      clear_records();
    end

    phase("short references three in a row in one partition");
    begin
      int seven;
      int thirteen;
      int other;
      seven = new_cluster(make_shape(1, 8, 7, 6, 6, 4, 1, STYLE_STRIP));
      thirteen = new_cluster(make_shape(1, 12, 13, 6, 6, 4, 1, STYLE_STRIP));
      other = long_cluster(2, 40);

      // four misses in a row come back to the first partition
      send(seven);
      for (int i = 0; i < 3; i++) begin
        send(long_cluster(1, 10));
      end
      send(thirteen);
      send(other);
      recording = 1'b1;
      for (int i = 0; i < 12; i++) begin
        send(seven);
        send(seven);
        send(thirteen);
        send(other);
      end
      drain();
      recording = 1'b0;
      if (verbose) begin
        dump_references(refs.size() - 48);
      end
      report_rate("short references three in a row in one partition", 1'b1);
      clear_records();
    end

    phase("two short references then a long one in one partition");
    begin
      int eight;
      int long_one;
      int other;
      eight = new_cluster(make_shape(1, 9, 8, 6, 6, 4, 1, STYLE_STRIP));
      long_one = long_cluster(6, 141);
      other = long_cluster(2, 40);
      send(eight);
      for (int i = 0; i < 3; i++) begin
        send(long_cluster(1, 10));
      end
      send(long_one);
      send(other);
      recording = 1'b1;
      for (int i = 0; i < 8; i++) begin
        send(eight);
        send(eight);
        send(long_one);
        send(other);
      end
      drain();
      recording = 1'b0;
      if (verbose) begin
        dump_references(refs.size() - 32);
      end
      report_rate("two short references then a long one in one partition", 1'b1);
      clear_records();
    end

    phase("a single release must not free a cluster that is still referenced");
    a = long_cluster(2, 200);
    z = long_cluster(4, 256);
    send(a);
    send(z);
    send(a);
    for (int i = 0; i < 6; i++) begin
      send(long_cluster(2, 20));
    end
    drain();

    phase("five commands to one busy partition");
    x = long_cluster(3, 40);
    b = short_cluster(3);
    for (int i = 0; i < 5; i++) begin
      send(x);
    end
    send(b);
    send(b);
    drain();
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    for (int i = 0; i < 6; i++) begin
      send(x);
    end
    for (int i = 0; i < 5; i++) begin
      send(b);
    end
    drain();
    sink_mode = SINK_OPEN;

    // a command that arrives while the head leaves and another waits behind it goes into the queue
    phase("a command reaching a partition as its waiting head starts");
    x = long_cluster(2, 24);
    for (int d = 0; d < 32; d++) begin
      int first;
      first = refs.size();
      for (int i = 0; i < 4; i++) begin
        send(x);
      end
      while (refs.size() <= first || refs[first].first_prim == NEVER) begin
        @(posedge clk_core);
      end
      cycles(d);
      send(x);
      drain();
    end

    // the index past nv waits for the last vertex, which is written as the triangle before it is issued
    phase("an index past nv in the last triangle of a reference paced by its decoder");
    recording = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send(paced_strip(40, 41 + i));
      send(long_cluster(1, 10));
      drain();
    end
    recording = 1'b0;
    report_rate("an index past nv in the last triangle of a reference paced by its decoder", 1'b1);
    clear_records();

    // the reference waits behind another partition's output with three triangles issued, and the merge
    // reaches it a cycle later in each round; with 41 triangles ahead the triangle before the one past nv
    // issues as the last vertex is two stages from its write, and the rounds cover that cycle and the seven after it
    phase("a triangle past nv behind a held output, around the write of the last vertex");
    round_trip = 40;
    beat_order = ORDER_IN_ORDER;
    recording = 1'b1;
    for (int i = 0; i < 8; i++) begin
      int ahead;
      int waiting;
      ahead = flat_cluster(3, 41 + i, 2);
      waiting = flat_cluster(40, 5, 50);
      send(ahead);
      send(waiting);
      send(long_cluster(1, 10));
      drain();
    end
    recording = 1'b0;
    report_rate("a triangle past nv behind a held output, around the write of the last vertex", 1'b1);
    clear_records();

    // header writes of first pages returned round robin come every cycle and hold releases back at the top,
    // so a partition's release register must keep its release while the next one is ready
    // each round places 49 clusters, so the allocator moves the held cluster one partition on per round
    phase("releases held back by a burst of header writes");
    for (int p = 0; p < PARTS; p++) begin
      int held;
      int held_runs;
      int fresh_base;
      held = new_cluster(make_shape(1, 3, 1, 6, 6, 4, 1, STYLE_STRIP));
      sink_mode = SINK_CLOSED;
      for (int i = 0; i < 20; i++) begin
        send(held);
      end
      wait_valid(runs.size() + 1);
      cycles(100);

      fill_hold = 1'b1;
      beat_order = ORDER_ROUND_ROBIN;
      fresh_base = rng.range(0, 127);
      for (int i = 0; i < 47; i++) begin
        send(new_cluster(make_shape(1, 3, 1, 6, 6, 4, 1, STYLE_STRIP), (fresh_base + i) % SETS));
      end
      for (int wait_cycles = 0; outstanding.size() < 47; wait_cycles++) begin
        if (wait_cycles > 2000) begin
          fail($sformatf("only %0d of 47 first pages requested while fills were held", outstanding.size()));
          break;
        end
        @(posedge clk_core);
      end
      fill_hold = 1'b0;
      sink_mode = SINK_OPEN;
      drain();
      beat_order = ORDER_IN_ORDER;

      // every release of the held cluster arrived, so it is free and misses again
      cycles(RELEASE_MARGIN);
      held_runs = 0;
      foreach (runs[r]) begin
        held_runs += runs[r].cid == image_cid[held] ? 1 : 0;
      end
      send(held);
      drain();
      foreach (runs[r]) begin
        held_runs -= runs[r].cid == image_cid[held] ? 1 : 0;
      end
      if (held_runs != -1) begin
        fail($sformatf("cluster %08h was not fetched again after all its references had finished", image_cid[held]));
      end
    end

    // after a reset the first miss goes to partition 0, whose four header copies are filled in turn; its 16 pages
    // and the 3 of the next cluster there, at page 16, leave the last copy to page 0 when a later cluster fills it
    // again, and the hits on the cluster at page 16, looked up before its header arrived, start only after that fill
    phase("a header copy of a refilled page answers only for its own page");
    reset_core(CORE_RESET_MIN);
    wait_quiet();
    begin
      int freed;
      int upper;
      int refill;
      sink_mode = SINK_CLOSED;
      freed = new_cluster(make_shape(16, 12, 10, 6, 6, 4, 1, STYLE_STRIP));
      upper = new_cluster(make_shape(3, 20, 30, 1, 1, 1, 0, STYLE_STRIP));
      refill = new_cluster(make_shape(1, 8, 6, 16, 16, 16, 0, STYLE_STRIP));
      send(freed);
      for (int i = 0; i < 3; i++) begin
        send(short_cluster(1));
      end
      for (int i = 0; i < 4; i++) begin
        send(upper);
      end
      for (int i = 0; i < 3; i++) begin
        send(short_cluster(1));
      end

      // the first cluster's release comes with its only index line, although its triangles cannot leave
      wait_valid(8);
      cycles(100);
      send(refill);
      wait_valid(9);
      cycles(20);
      sink_mode = SINK_OPEN;
      drain();
    end
    check_idle_counters();

    // header writes of first pages in consecutive cycles hold the releases of a stream of short references back at
    // the top; the last header write is that of A, a one-page miss alone in partition 3, whose beats follow at once,
    // and the releases that piled up keep the top busy until A's own release is offered
    phase("a release offered while its cluster's header write waits");
    for (int d = 0; d < 6; d++) begin
      int stream[3];
      int a;
      int burst[$];
      bit [31:0] last;
      int a_index;
      int base_set;
      reset_core(CORE_RESET_MIN);
      wait_quiet();
      round_trip = 10;
      beat_order = ORDER_ROUND_ROBIN;
      sink_mode = SINK_CLOSED;
      // one set each, so that no miss waits for a way
      base_set = rng.range(0, 127);
      foreach (stream[i]) begin
        stream[i] = short_cluster(1, (base_set + i) % SETS);
      end
      a = short_cluster(1, (base_set + 3) % SETS);
      for (int i = 0; i < 10; i++) begin
        burst.push_back(short_cluster(1, (base_set + 4 + i) % SETS));
        kept_pages[image_cid[burst[i]]] = 1'b1;
      end
      kept_pages[image_cid[a]] = 1'b1;

      // misses after the reset go to partitions 0 to 3 in turn and the stream is made of hits
      for (int i = 0; i < 60; i++) begin
        send(stream[i % 3]);
      end
      a_index = refs.size() + tl_queue.size();
      send(a);
      foreach (burst[i]) begin
        send(burst[i]);
      end

      // every page of A and the burst is requested before the output opens, and the first pages of the burst are let
      // go with 14 + 3d references of the stream left ahead of A
      for (int wait_cycles = 0; outstanding.size() < 11; wait_cycles++) begin
        if (wait_cycles > 4000) begin
          fail("the burst was never requested");
          break;
        end
        @(posedge clk_core);
      end
      cycles(round_trip + 4);
      sink_mode = SINK_OPEN;
      for (int wait_cycles = 0; head < a_index - 14 - 3 * d; wait_cycles++) begin
        if (wait_cycles > 4000) begin
          fail("the stream never reached the burst");
          break;
        end
        @(posedge clk_core);
      end
      foreach (burst[i]) begin
        kept_pages.delete(image_cid[burst[i]]);
      end
      last = image_cid[burst[burst.size() - 1]];
      for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
        bit sent;
        sent = 1'b0;
        foreach (outstanding[k]) begin
          sent |= outstanding[k].page == last && outstanding[k].beats > 0;
        end
        if (sent) begin
          break;
        end
        @(posedge clk_core);
      end
      kept_pages.delete(image_cid[a]);
      solo_page = image_cid[a];
      solo = 1'b1;
      cycles(4);
      solo = 1'b0;
      drain();
      beat_order = ORDER_IN_ORDER;
    end
    check_idle_counters();

    reset_core(CORE_RESET_MIN);
    wait_quiet();
    fill_boundary_cases(window, prims);
    $display("fill across reference boundaries: %0d primitives in %0d window cycles", prims, window);
    if (prims != window) begin
      fail($sformatf("%0d primitives in %0d window cycles across reference boundaries, expected one per cycle", prims, window));
    end
    check_idle_counters();
  endtask

  // register port
  task automatic test_registers();
    bit [31:0] value;
    bit ok;
    power_up();

    phase("reset values, inside the quiet time");
    read_all_registers();

    phase("writes, read back, ignored writes");
    reg_write_model(REG_QUIET, 32'h1234_5678);
    reg_read_check(REG_QUIET);
    reg_write_model(REG_QUIET, 32'h0000_0000);
    reg_read_check(REG_QUIET);
    reg_write_model(REG_QUIET, QUIET_RESET);
    reg_write_model(REG_ID, 32'hFFFF_FFFF);
    reg_write_model(REG_REFS, 32'h0000_0055);
    reg_write_model(REG_TAGS, 32'hFFFF_FFFF);
    reg_write_model(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_model(12'h020, 32'hFFFF_FFFF);
    reg_write_model(12'hFFC, 32'hFFFF_FFFF);
    read_all_registers();
    reg_read_check(12'h020);
    reg_read_check(12'h800);
    reg_read_check(12'hFFC);

    phase("back to back");
    for (int i = 0; i < 3; i++) begin
      read_all_registers();
    end
    wait_quiet();
    read_all_registers();

    phase("while traffic runs");
    quiet_write_any = 1'b1;
    reg_traffic = 1'b1;
    fork
      reg_traffic_loop();
    join_none
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    traffic(60, 5, 20, 8, 1'b0);
    stray_tags.push_back(50);
    stray_tags.push_back(60);
    drain();
    reg_traffic = 1'b0;
    sink_mode = SINK_OPEN;
    cycles(400);
    check_idle_counters();
    reg_write_model(REG_DROPPED, 0);
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (value != 0) begin
      fail($sformatf("DROPPED read %0d after a clearing write", value));
    end
  endtask

  // resets of each domain
  task automatic test_resets();
    bit [31:0] value;
    bit ok;
    int duration;
    longint start;
    power_up();
    wait_quiet();
    round_trip = 60;

    phase("core reset alone in mid traffic, register port working");
    traffic(40, 5, 20, 6, 1'b0);
    cycles(300);
    fork
      reset_core(CORE_RESET_MIN);
      begin
        cycles(2);
        reg_read_check(REG_ID);
      end
    join
    drain();

    phase("register reset alone in mid access, then an access in its first cycle after");
    traffic(30, 4, 20, 6, 1'b0);
    for (int i = 0; i < 4; i++) begin
      fork
        reg_read_check(REG_REFS);
        begin
          repeat (rng.range(1, 12)) @(posedge clk_reg);
          reset_reg(REG_RESET_MIN);
        end
      join
      if (!rst_reg_n) begin
        @(posedge rst_reg_n);
      end
      reg_now = 1'b1;
      reg_read_check(REG_ID);
      reg_read_check(REG_PRIMS);
    end
    drain();
    check_idle_counters();

    phase("both at their minimum length, together");
    traffic(30, 4, 20, 6, 1'b0);
    cycles(200);
    fork
      reset_core(CORE_RESET_MIN);
      reset_reg(REG_RESET_MIN);
    join
    reg_read_check(REG_STATUS);
    drain();

    phase("a core reset in each core cycle of a register read");
    start = cycle;
    reg_read_check(REG_ID);
    duration = int'(cycle - start);
    reg_write_model(REG_QUIET, 32'h0000_0155);
    for (int k = 0; k < duration + 4; k++) begin
      fork
        reg_read_check(k % 2 == 0 ? REG_ID : REG_QUIET);
        begin
          @(posedge reg_req);
          cycles(k);
          reset_core(CORE_RESET_MIN);
        end
      join
      reg_read_check(REG_QUIET);
      reg_read_check(REG_STATUS);
    end
    wait_quiet();

    phase("no quiet time when QUIET is 0");
    reg_write_model(REG_QUIET, 0);
    reset_core(CORE_RESET_MIN);
    cycles(8);
    reg_read_check(REG_STATUS);
    traffic(10, 3, 20, 4, 1'b0);
    drain();
    reg_write_model(REG_QUIET, QUIET_RESET);
    reset_core(CORE_RESET_MIN);
    wait_quiet();

    phase("tags outstanding when the core is reset, beats returned after it");
    round_trip = 220;
    for (int i = 0; i < 4; i++) begin
      send(long_cluster(16, 40));
    end
    start = cycle;
    while (outstanding.size() < 12 && cycle - start < 3000) begin
      @(posedge clk_core);
    end
    reset_core(CORE_RESET_MIN);
    cycles(40);
    round_trip = 60;
    traffic(20, 4, 20, 8, 1'b0);
    wait_quiet();
    drain();
    check_idle_counters();
    if (dropped_sure == 0) begin
      fail("no late beat arrived after the core reset");
    end

    // a beat dropped at the last edges before the reset acts is not one dropped since the core reset
    phase("stray beats in every cycle across the fall of a core reset, none after it");
    for (int round = 0; round < 4; round++) begin
      longint first_beat;
      longint last_beat;
      longint low_from;
      first_beat = -1;
      last_beat = -1;
      low_from = -1;
      repeat (16) begin
        stray_tags.push_back(rng.range(0, 63));
      end
      fork
        begin
          while (stray_tags.size() > 8 - round) begin
            @(posedge clk_core);
          end
          reset_core(CORE_RESET_MIN + 8);
        end
        begin
          // the fill pins and rst_core_n as each edge samples them, until the reset has ended
          do begin
            @(posedge clk_core);
            if (fill_valid) begin
              first_beat = first_beat < 0 ? cycle : first_beat;
              last_beat = cycle;
            end
            if (!rst_core_n && low_from < 0) begin
              low_from = cycle;
            end
          end while (low_from < 0 || !rst_core_n);
        end
      join
      if (stray_tags.size() != 0) begin
        fail($sformatf("%0d stray beats left when the core reset ended", stray_tags.size()));
        stray_tags.delete();
      end
      if (first_beat < 0 || first_beat > low_from - 4 || last_beat < low_from + 3) begin
        fail($sformatf("stray beats at edges %0d to %0d do not span edges %0d to %0d around the fall", first_beat, last_beat, low_from - 4, low_from + 3));
      end
      wait_quiet();
      cycles(8);
      reg_access(1'b0, REG_DROPPED, 0, value, ok);
      $display("round %0d: stray beats at edges %0d to %0d, rst_core_n low from edge %0d; DROPPED read %0d after the quiet time",
               round, first_beat, last_beat, low_from, value);
      if (ok && value != 0) begin
        fail($sformatf("DROPPED read %0d after a core reset with no beat since, expected 0", value));
      end
    end
    check_idle_counters();
  endtask

  // reset asserted at a random phase with traffic on every port
  task automatic test_reset_phase();
    power_up();
    wait_quiet();
    reg_traffic = 1'b1;
    fork
      reg_traffic_loop();
    join_none
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    fetch_ready_percent = 80;
    fill_idle_percent = 10;
    round_trip = 50;
    for (int i = 0; i < 6; i++) begin
      int domain;
      real offset;
      traffic(25, 4, 20, 8, 1'b0);
      cycles(rng.range(60, 400));
      domain = rng.range(0, 2);
      offset = real'(rng.range(0, 999)) / 1000.0 * reg_period;
      #(offset);
      if (domain != 1) begin
        rst_core_n = 1'b0;
      end
      if (domain != 0) begin
        rst_reg_n = 1'b0;
      end
      #(real'(CORE_RESET_MIN + rng.range(0, 20)) * core_period + real'(REG_RESET_MIN + 1) * reg_period);
      #(real'(rng.range(0, 999)) / 1000.0 * core_period);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      wait_quiet();
    end
    traffic(25, 4, 20, 8, 1'b0);
    drain();
    reg_traffic = 1'b0;
    sink_mode = SINK_OPEN;
    cycles(200);
    check_idle_counters();
  endtask

  // an unfilled head for a partition with a command queued holds back a resident reference behind it
  task automatic test_head_blocking();
    int w;
    int k;
    int x;
    int y;
    int h;
    int first;
    int q;
    int hit;
    longint from;
    power_up();
    wait_quiet();
    round_trip = 100;
    sink_mode = SINK_CLOSED;

    // triangle t uses vertices 3t to 3t + 2, so each needs three new ones
    k = new_cluster(make_shape(2, 42, 14, 6, 6, 4, 1, STYLE_RANDOM));
    images[k].lines[1][20:14] = 7'd5;
    for (int t = 0; t < 14; t++) begin
      put_bits(images[k].lines, 5, 18 * t, 32'({6'(3 * t + 2), 6'(3 * t + 1), 6'(3 * t)}), 18);
    end
    images[k].decode();

    // the misses go to partitions 0 to 3 in turn, so W and H land in partition 0 and K in partition 1;
    // G1, G2 and Q are hits on W, which partition 0 holds with the output closed
    w = short_cluster(6);
    x = short_cluster(4);
    y = short_cluster(4);
    h = short_cluster(4);
    first = refs.size();
    send(w);
    send(k);
    send(x);
    send(y);
    for (int i = 0; i < 3; i++) begin
      send(w);
    end
    q = first + 6;
    kept_pages[image_cid[h]] = 1'b1;
    send(h);
    hit = first + 8;
    send(k);
    send(x);
    send(y);

    // every run but H's is filled and decoded while the output is closed
    for (int wait_cycles = 0; runs.size() < 5 || refs.size() < first + 11; wait_cycles++) begin
      if (wait_cycles > 4000) begin
        fail($sformatf("only %0d of 5 clusters fetched", runs.size()));
        break;
      end
      @(posedge clk_core);
    end
    cycles(400);

    // H's fill lands after W's slot has gone to G2 and while Q still waits in partition 0 for G1's slot
    phase("an unfilled head for a busy partition, with a resident reference behind it");
    recording = 1'b1;
    from = cycle;
    sink_mode = SINK_OPEN;
    for (int wait_cycles = 0; refs[first + 2].first_prim == NEVER; wait_cycles++) begin
      if (wait_cycles > 4000) begin
        fail("the output never reached X");
        break;
      end
      @(posedge clk_core);
    end
    kept_pages.delete(image_cid[h]);
    drain();
    recording = 1'b0;
    if (verbose) begin
      dump_references(first);
    end

    if (refs[hit].miss || !refs[hit].part_known || refs[hit].part != 1) begin
      fail("K was not a hit on partition 1");
    end
    for (int i = first; i <= q + 1; i++) begin
      if (i != first + 1 && i != first + 2 && i != first + 3 && (!refs[i].part_known || refs[i].part != 0)) begin
        fail($sformatf("reference %0d is not in partition 0", i));
      end
    end

    measure_rate(from, cycle);
    $display("head blocking: %0d primitives in %0d window cycles, %0d window cycles lost", window_prims, window_cycles, window_cycles - window_prims);
    if (window_cycles == 0) begin
      fail("no window cycle");
    end else begin
      $display("FIGURE prim_rate_pct %0d", window_prims * 100 / window_cycles);
      if (window_prims != window_cycles) begin
        fail($sformatf("%0d primitives in %0d window cycles, expected one per cycle", window_prims, window_cycles));
      end
    end
  endtask
  // index lines moved to the given line, so that the reference reads that line last
  function automatic void move_index(int image, int line);
    images[image].lines[1][20:14] = 7'(line);
    for (int t = 0; t < images[image].nt; t++) begin
      bit [17:0] triangle;
      triangle = {images[image].corner[t][2], images[image].corner[t][1], images[image].corner[t][0]};
      put_bits(images[image].lines, line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'(triangle), 18);
    end
    images[image].decode();
  endfunction

  // the index lines end the run, so the release waits for every page and no request of the run is cancelled
  function automatic int tail_cluster(int pages, int nv, int nt);
    int image;
    int wx;
    int wy;
    int wz;
    wx = rng.range(4, 12);
    wy = rng.range(4, 12);
    wz = rng.range(2, 10);
    image = new_cluster(make_shape(pages, nv, nt, wx, wy, wz, 1, STYLE_STRIP), fresh_set());
    move_index(image, pages * 4 - ceil_div(images[image].nt, TRIS_PER_LINE));
    return image;
  endfunction

  // 58 vertices of 16 bits on delta lines 2 to 5, and triangle t on vertices t to t + 2 from line 8, page 2
  function automatic int line_edge_cluster();
    int image;
    image = new_cluster(make_shape(3, 58, 56, 6, 6, 4, 1, STYLE_RANDOM), fresh_set());
    images[image].lines[1][20:14] = 7'd8;

    // bases inside the screen, so that no coordinate saturates
    images[image].lines[1][63:32] = rng.range(0, 1 << 20) << 1;
    images[image].lines[1][95:64] = rng.range(0, 1 << 20) << 1;
    images[image].lines[1][127:96] = rng.range(0, 1 << 14) << 1;
    for (int t = 0; t < 56; t++) begin
      put_bits(images[image].lines, 8 + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'({6'(t + 2), 6'(t + 1), 6'(t)}), 18);
    end
    images[image].decode();
    return image;
  endfunction

  // clusters of the record run take sets in turn, because held fills keep many of them resident at once
  int next_set = 0;

  function automatic int fresh_set();
    next_set = (next_set + 1) % SETS;
    return next_set;
  endfunction

  // after a reset every fourth miss goes to partition 0, so three one-page misses follow each of its clusters
  function automatic void send_part0(int image);
    send(image);
    for (int i = 0; i < PARTS - 1; i++) begin
      send(new_cluster(make_shape(1, 3, 1, 6, 6, 4, 1, STYLE_STRIP), fresh_set()));
    end
  endfunction

  function automatic int run_beats(int image);
    for (int r = runs.size() - 1; r >= 0; r--) begin
      if (runs[r].cid == image_cid[image]) begin
        return runs[r].beats;
      end
    end
    return 0;
  endfunction

  task automatic wait_beats(int image, int beats);
    longint start;
    start = cycle;
    while (run_beats(image) < beats) begin
      @(posedge clk_core);
      if (cycle - start > 20000) begin
        fail($sformatf("cluster %08h got %0d of %0d beats", image_cid[image], run_beats(image), beats));
        return;
      end
    end
  endtask

  function automatic void release_page(bit [31:0] page);
    foreach (held_pages[k]) begin
      if (held_pages[k] == page) begin
        held_pages.delete(k);
        return;
      end
    end
  endfunction

  function automatic int reference_of(int image);
    for (int i = refs.size() - 1; i >= 0; i--) begin
      if (refs[i].image == image) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_done(int image);
    int index;
    longint start;
    start = cycle;
    index = reference_of(image);
    while (index < 0 || !refs[index].done) begin
      @(posedge clk_core);
      index = reference_of(image);
      if (cycle - start > 20000) begin
        fail($sformatf("reference to cluster %08h never finished", image_cid[image]));
        return;
      end
    end
  endtask

  // eight clusters of eight pages that read every line they hold, on pages 0 to 63 of partition 0 or, behind two
  // clusters kept resident by hits that follow each of them, on pages 64 to 127. Their beats are held until all are
  // placed, so none is freed before the next is placed. Paced, partition 0 gets one line in 16 cycles, slower than
  // its decoder takes delta and index lines, so every read waits for its line and meets the old contents of a line
  // that is marked too early; unpaced, every write but the last is followed at once by the next line
  task automatic read_pass(bit upper, bit paced);
    int spacers[$];
    int readers[$];
    longint start;
    if (upper) begin
      for (int i = 0; i < 2; i++) begin
        spacers.push_back(tail_cluster(32, 3, 1));
        send_part0(spacers[$]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      readers.push_back(new_cluster(make_shape(8, 64, 252, 16, 16, 16, 1, STYLE_STRIP), fresh_set()));
      for (int p = 0; p < 8; p++) begin
        held_pages.push_back(image_cid[readers[$]] + p);
      end
      send_part0(readers[$]);
      foreach (spacers[k]) begin
        send(spacers[k]);
      end
    end

    // the held pages can take every tag, so the last cluster may be fetched only after the release, but it is
    // placed as soon as the first pages are written, long before the first cluster is freed
    start = cycle;
    for (int i = 0; i < 7; i++) begin
      while (!fetched(readers[i])) begin
        @(posedge clk_core);
        if (cycle - start > 20000) begin
          fail($sformatf("cluster %08h was never fetched: %0d fetches outstanding, %0d references waiting", image_cid[readers[i]], outstanding.size(), tl_queue.size()));
          break;
        end
      end
    end
    cycles(100);
    held_pages.delete();
    paced_part = paced ? 0 : -1;
    paced_gap = 16;
    paced_next = 0;
    drain();
    paced_part = -1;
    cycles(RELEASE_MARGIN);
  endtask

  // record of written lines: reads that meet their line's fill, frees at a page edge, header copies, reads outside the run
  task automatic test_record();
    int edges[5] = '{61, 5, 32, 94, 124};
    power_up();
    wait_quiet();
    round_trip = 40;

    // old contents in every line of partition 0: its four clusters wait for their last pages until all are placed
    phase("every line of partition 0 read as its fill arrives, over lines of earlier clusters");
    for (int i = 0; i < 4; i++) begin
      int old;
      old = tail_cluster(32, 10, 8);
      held_pages.push_back(image_cid[old] + 31);
      send_part0(old);
      if (i == 3) begin
        wait_beats(old, 31 * 4);
      end
    end
    held_pages.delete();
    drain();
    cycles(RELEASE_MARGIN);
    read_pass(1'b0, 1'b1);
    read_pass(1'b1, 1'b1);
    read_pass(1'b0, 1'b0);
    read_pass(1'b1, 1'b0);

    // a free whose last page is just below page k, with page k written and read after the free; then a free
    // whose run covers k, and a cluster placed at k that is dispatched before its fill
    phase("frees whose runs end at a page edge, against a live page and a refilled one");
    foreach (edges[e]) begin
      int k;
      int length;
      int a;
      int b;
      int x;
      int c;
      int below[$];
      k = edges[e];

      reset_core(CORE_RESET_MIN);
      wait_quiet();
      for (int base = 0; base < k - 32; base += 32) begin
        send_part0(tail_cluster(k - 32 - base < 32 ? k - 32 - base : 32, 10, 8));
      end
      length = k < 32 ? k : 32;
      a = tail_cluster(length, 12, 40);
      b = tail_cluster(2, 10, 10);
      held_pages.push_back(image_cid[a] + length - 1);
      held_pages.push_back(image_cid[b] + 1);
      send_part0(a);
      send_part0(b);
      send(b);
      wait_beats(a, (length - 1) * 4);
      wait_beats(b, 4);
      cycles(100);
      release_page(image_cid[a] + length - 1);
      cycles(300);
      release_page(image_cid[b] + 1);
      drain();

      reset_core(CORE_RESET_MIN);
      wait_quiet();
      below.delete();
      for (int base = 0; base < k; base += 32) begin
        below.push_back(tail_cluster(k - base < 32 ? k - base : 32, 10, 8));
        send_part0(below[$]);
      end
      a = tail_cluster(2, 10, 10);
      x = tail_cluster(2, 10, 10);
      held_pages.push_back(image_cid[x] + 1);
      send_part0(a);
      send_part0(x);
      send(x);
      foreach (below[i]) begin
        send(below[i]);
      end
      wait_done(a);
      cycles(RELEASE_MARGIN);
      c = tail_cluster(1, 8, 10);
      held_pages.push_back(image_cid[c]);
      send(c);
      cycles(50);
      release_page(image_cid[x] + 1);
      cycles(400);
      release_page(image_cid[c]);
      drain();
    end

    // after a reset partition 0 takes pages 0 to 15, then m pages from 16 and a cluster at 16 + m whose widths
    // are all zero; page m is held back, so its first line is the (16 + m)th new copy and goes to slot m mod 4.
    // The two clusters ahead wait for index lines on held pages, so the cluster at 16 + m starts from the copies
    // only after that load
    phase("a header copy loaded into each slot, against the page 16 above it");
    for (int slot = 0; slot < 4; slot++) begin
      int m;
      int low;
      int middle;
      int upper;
      m = 4 + slot;
      reset_core(CORE_RESET_MIN);
      wait_quiet();
      low = new_cluster(make_shape(16, 6, 10, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      images[low].lines[4 * m][11:0] = 12'h5A7;
      move_index(low, 4 * m + 1);
      middle = tail_cluster(m, 6, 10);
      upper = new_cluster(make_shape(1, 8, 12, 1, 1, 1, 0, STYLE_STRIP), fresh_set());
      held_pages.push_back(image_cid[low] + m);
      send_part0(low);
      send_part0(middle);
      send(upper);
      wait_beats(middle, m * 4);
      wait_beats(upper, 4);
      cycles(50);
      release_page(image_cid[low] + m);
      drain();
    end

    // a line outside the run is read at once, so an image that names lines no run has written still ends
    phase("outside-run-reads: index and delta lines past the run, never filled or cleared by a free");
    for (int round = 0; round < 2; round++) begin
      int index_past;
      int delta_past;
      reset_core(CORE_RESET_MIN);
      wait_quiet();
      if (round == 1) begin
        send_part0(tail_cluster(8, 12, 20));
        drain();
        cycles(RELEASE_MARGIN + 8);
      end
      index_past = new_cluster(make_shape(1, 8, 10, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      images[index_past].lines[1][20:14] = 7'(round == 0 ? 100 : 20);
      images[index_past].decode();
      delta_past = new_cluster(make_shape(1, 8, 10, 6, 6, 4, 1, STYLE_STRIP), fresh_set());
      images[delta_past].lines[0][11:0] = 12'hFFF;
      images[delta_past].lines[1][5:0] = 6'd63;

      // every triangle needs the last vertex, so the reference cannot end while a delta line is held up
      for (int t = 0; t < images[delta_past].nt; t++) begin
        put_bits(images[delta_past].lines, images[delta_past].index_line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), {14'd0, 6'd63, 6'd62, 6'd61}, 18);
      end
      images[delta_past].decode();
      send_part0(index_past);
      send_part0(delta_past);
      drain();
    end
    round_trip = 60;
    traffic(40, 6, 20, 8, 1'b0);
    drain();
    check_idle_counters();

    // after a reset the misses go to partitions 0 to 3 in turn. Page 1 of each cluster is held until page 2 has
    // brought the index lines, so triangles 0 to 29 leave and triangle 30 waits for vertex 32, the first field of
    // delta line 4, with the line buffer empty
    phase("a vertex at the start of a delta line that is filled after the index lines");
    reset_core(CORE_RESET_MIN);
    wait_quiet();
    for (int p = 0; p < PARTS; p++) begin
      int image;
      int index;
      image = line_edge_cluster();
      held_pages.push_back(image_cid[image] + 1);
      send(image);
      wait_beats(image, 8);
      cycles(100);
      index = reference_of(image);
      if (index < 0 || !refs[index].part_known || refs[index].part != p) begin
        fail($sformatf("cluster %08h is not known to be in partition %0d", image_cid[image], p));
      end else if (refs[index].emitted != 30) begin
        fail($sformatf("cluster %08h gave %0d primitives before its page 1 was filled, expected 30", image_cid[image], refs[index].emitted));
      end
      release_page(image_cid[image] + 1);
      drain();
    end
  endtask

  // a stray beat of tag 0 in every cycle until the first request is offered, so that one is sampled at the edge at
  // which the prefetcher takes tag 0; then stray beats of free tags at random times under random traffic
  task automatic stray_beat_cases();
    int image;
    int request;
    longint offered;
    bit [31:0] dropped_before;
    bit [31:0] value;
    bit ok;

    phase("a stray beat at the edge at which the prefetcher takes its tag");
    set_defaults();
    round_trip = 100;
    reg_access(1'b0, REG_DROPPED, 0, dropped_before, ok);
    image = short_cluster(8);
    strays_sent = 0;
    stray_lead_tag = 0;
    send(image);
    for (int wait_cycles = 0; stray_lead_tag >= 0 || outstanding.size() == 0; wait_cycles++) begin
      if (wait_cycles > 200) begin
        fail("no request offered after the tile-list word");
        stray_lead_tag = -1;
        return;
      end
      @(posedge clk_core);
    end
    offered = fetch_offered;
    request = outstanding.size() - 1;
    $display("%0d stray beats of tag 0, the last at edge %0d; request of tag %0d offered from edge %0d", strays_sent, last_stray, outstanding[request].tag, offered);
    if (outstanding[request].tag != 0 || last_stray != offered - 1) begin
      fail($sformatf("no stray beat met the edge at which the request's tag was taken (tag %0d offered from edge %0d, last stray beat at edge %0d)", outstanding[request].tag, offered, last_stray));
    end

    // read before the request's own beats, which come a round trip after its transfer
    cycles(4);
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (cycle >= outstanding[request].issued + round_trip) begin
      fail("DROPPED read ended after the request's first beat");
    end
    $display("DROPPED read %0d after %0d stray beats, expected %0d", value - dropped_before, strays_sent, strays_sent);
    if (value != dropped_before + strays_sent) begin
      fail($sformatf("DROPPED rose by %0d over %0d stray beats before the request's own beats", value - dropped_before, strays_sent));
    end
    drain();
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    if (value != dropped_before + strays_sent) begin
      fail($sformatf("DROPPED rose by %0d after the request's own beats, expected %0d", value - dropped_before, strays_sent));
    end

    phase("stray beats of free tags at random times, random traffic");
    tl_idle_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    fetch_ready_percent = 70;
    fill_idle_percent = 30;
    beat_order = ORDER_RANDOM;
    round_trip = 20;
    round_trip_max = 120;
    reg_access(1'b0, REG_DROPPED, 0, dropped_before, ok);
    strays_sent = 0;
    stray_percent = 40;
    traffic(60, 6, 25, 4, 1'b1);
    drain();
    stray_percent = 0;
    round_trip_max = 0;
    cycles(8);
    reg_access(1'b0, REG_DROPPED, 0, value, ok);
    $display("DROPPED rose by %0d over %0d stray beats", value - dropped_before, strays_sent);
    if (value != dropped_before + strays_sent) begin
      fail($sformatf("DROPPED rose by %0d over %0d stray beats whose tags were not outstanding", value - dropped_before, strays_sent));
    end
    set_defaults();
  endtask

  task automatic test_stray_beat();
    power_up();
    wait_quiet();
    stray_beat_cases();
    check_idle_counters();
  endtask

  // triangle t rewritten to end on vertex t + 2, or the last vertex, with its other corners below, so that no
  // triangle waits for the decoder
  function automatic void pace_triangles(int image);
    int nv;
    nv = images[image].nv;
    for (int t = 0; t < images[image].nt; t++) begin
      bit [17:0] triangle;
      int top;
      triangle = {6'd2, 6'd1, 6'd0};
      if (t > 0) begin
        top = t + 2 < nv - 1 ? t + 2 : nv - 1;
        triangle[17:12] = 6'(top);
        triangle[11:6] = 6'(rng.range(0, top - 1));
        triangle[5:0] = 6'(rng.range(0, top - 1));
      end
      put_bits(images[image].lines, images[image].index_line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'(triangle), 18);
    end
    images[image].decode();
  endfunction

  // 15 triangles on 6 vertices, with the index list on lines 3 and 4, the second holding only the last triangle
  function automatic int two_line_cluster();
    int image;
    int wx;
    int wy;
    int wz;
    int shift;
    wx = rng.range(4, 10);
    wy = rng.range(4, 10);
    wz = rng.range(2, 8);
    shift = rng.range(0, 6);
    image = new_cluster(make_shape(2, 6, 15, wx, wy, wz, shift, STYLE_STRIP), fresh_set());
    images[image].lines[1][20:14] = 7'd3;
    images[image].decode();
    pace_triangles(image);
    return image;
  endfunction

  // one or two pages of 8 to 40 triangles
  function automatic int paced_cluster();
    int image;
    int pages;
    int nt;
    int nv;
    int most;
    int wx;
    int wy;
    int wz;
    int shift;
    pages = rng.range(1, 2);
    nt = pages == 1 ? rng.range(8, 14) : rng.range(8, 40);
    wx = rng.range(4, 8);
    wy = rng.range(4, 8);
    wz = rng.range(2, 6);
    shift = rng.range(0, 6);
    most = (pages == 1 ? 256 : 768) / (wx + wy + wz);
    nv = rng.range(3, nt + 2);
    nv = nv < most ? nv : most;
    image = new_cluster(make_shape(pages, nv, nt, wx, wy, wz, shift, STYLE_STRIP), fresh_set());
    pace_triangles(image);
    return image;
  endfunction

  function automatic int run_of(int image);
    for (int r = runs.size() - 1; r >= 0; r--) begin
      if (runs[r].cid == image_cid[image]) begin
        return r;
      end
    end
    return -1;
  endfunction

  // A and B, filled, in partitions p and p + 1, two one-page clusters in p + 2 and p + 3, then C of 32 pages in p.
  // Every reference up to C is looked up and C's requests are transferred with the output closed; the output then
  // opens, and while p and p + 1 emit A, A, B the memory returns C's beats in consecutive cycles, beat 0 of every
  // page, then beat 1, and so on. The placements rotate by one partition a round, and the fill starts later
  task automatic fill_boundary_rounds(int rounds, output longint window, output longint prims);
    window = 0;
    prims = 0;
    for (int r = 0; r < rounds; r++) begin
      int a;
      int b;
      int c;
      int first;
      int last;
      int c_run;
      int c_ref;
      longint from;
      longint fill_from;
      longint fill_to;

      phase($sformatf("a beat-interleaved fill into the head's partition across its reference boundaries, round %0d", r));
      set_defaults();
      round_trip = 40;
      a = two_line_cluster();
      b = two_line_cluster();
      c = long_cluster(32, 120, fresh_set());
      for (int k = 0; k < 32; k++) begin
        kept_pages[image_cid[c] + k] = 1'b1;
      end
      sink_mode = SINK_CLOSED;
      first = refs.size() + tl_queue.size();
      send(a);
      send(b);
      send(short_cluster(8, fresh_set()));
      send(short_cluster(8, fresh_set()));
      for (int i = 0; i < 30; i++) begin
        send(a);
        send(a);
        send(b);
      end
      send(c);
      for (int i = 0; i < 10; i++) begin
        send(a);
        send(a);
        send(b);
      end
      last = refs.size() + tl_queue.size() - 1;

      for (int wait_cycles = 0; 1; wait_cycles++) begin
        bit filled;
        c_run = run_of(c);
        filled = runs.size() > 0;
        foreach (runs[k]) begin
          filled &= k == c_run || runs[k].valid_at != NEVER;
        end
        if (c_run >= 0 && runs[c_run].requested == 32 && filled) begin
          break;
        end
        if (wait_cycles > 4000) begin
          fail("C's requests were not all transferred, or A, B and the small clusters not filled, with the output closed");
          break;
        end
        @(posedge clk_core);
      end
      cycles(100);

      from = cycle;
      sink_mode = SINK_OPEN;
      cycles(40 + 11 * r);
      beat_order = ORDER_ROUND_ROBIN;
      rr_last = -1;
      for (int k = 0; k < 32; k++) begin
        kept_pages.delete(image_cid[c] + k);
      end
      fill_from = NEVER;
      for (int wait_cycles = 0; run_beats(c) < 128; wait_cycles++) begin
        @(posedge clk_core);
        if (fill_from == NEVER && run_beats(c) > 0) begin
          fill_from = cycle;
        end
        if (wait_cycles > 1000) begin
          fail("C's fill did not finish");
          break;
        end
      end
      fill_to = cycle;
      drain();
      cycles(RELEASE_MARGIN + 8);

      c_ref = reference_of(c);
      if (!refs[first].part_known || !refs[first + 1].part_known || !refs[c_ref].part_known
          || refs[first + 1].part != (refs[first].part + 1) % PARTS || refs[c_ref].part != refs[first].part) begin
        fail($sformatf("A, B and C are not known to be in partitions p, p + 1 and p (%0d, %0d, %0d)", refs[first].part, refs[first + 1].part, refs[c_ref].part));
      end
      if (fill_to - fill_from != 127) begin
        fail($sformatf("C's 128 beats took cycles %0d to %0d", fill_from, fill_to));
      end
      measure_rate(from, refs[last].last_prim, 1'b1);
      $display("round %0d: A in partition %0d, B in %0d, C's beats at cycles %0d to %0d: %0d primitives in %0d window cycles",
               r, refs[first].part, refs[first + 1].part, fill_from, fill_to, window_prims, window_cycles);
      window += window_cycles;
      prims += window_prims;
    end
  endtask

  // one- and two-page clusters of 8 to 40 triangles, one to three references each, round trips of 20 to 120 cycles
  // and the beats of all tags mixed at random
  task automatic paced_workload(int count, output longint window, output longint prims);
    int pool[$];
    int left[$];
    longint from;
    phase("short clusters, random round trips, beats of all tags mixed");
    set_defaults();
    beat_order = ORDER_RANDOM;
    round_trip = 20;
    round_trip_max = 120;
    for (int i = 0; i < 6; i++) begin
      pool.push_back(paced_cluster());
      left.push_back(rng.range(1, 3));
    end
    from = cycle;
    for (int i = 0; i < count; i++) begin
      int slot;
      slot = rng.range(0, pool.size() - 1);
      send(pool[slot], rng.chance(30));
      left[slot]--;
      if (left[slot] == 0) begin
        pool[slot] = paced_cluster();
        left[slot] = rng.range(1, 3);
      end
    end
    drain();
    round_trip_max = 0;
    measure_rate(from, cycle, 1'b1);
    $display("short clusters: %0d primitives in %0d window cycles", window_prims, window_cycles);
    window = window_cycles;
    prims = window_prims;
  endtask

  task automatic fill_boundary_cases(output longint window, output longint prims);
    longint more_window;
    longint more_prims;
    recording = 1'b1;
    fill_boundary_rounds(4, window, prims);
    paced_workload(200, more_window, more_prims);
    recording = 1'b0;
    clear_records();
    if (window < 1000 || more_window < 1000) begin
      fail($sformatf("rate windows of %0d and %0d cycles are too short", window, more_window));
    end
    window += more_window;
    prims += more_prims;
  endtask

  task automatic test_fill_boundary();
    longint window;
    longint prims;
    power_up();
    wait_quiet();
    fill_boundary_cases(window, prims);
    $display("window %0d cycles, %0d primitives", window, prims);
    if (window > 0) begin
      $display("FIGURE prim_rate_pct %0d", prims * 100 / window);
    end
    if (prims != window) begin
      fail($sformatf("%0d primitives in %0d window cycles, expected one per cycle", prims, window));
    end
    check_idle_counters();
  endtask
