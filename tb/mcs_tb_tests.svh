  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  // one draw per statement, because simulators differ in the order in which they evaluate arguments
  function automatic int short_cluster(int nt);
    int wx;
    int wy;
    int wz;
    int shift;
    wx = rng.range(4, 10);
    wy = rng.range(4, 10);
    wz = rng.range(2, 8);
    shift = rng.range(0, 6);
    return new_cluster(make_shape(1, nt + 2, nt, wx, wy, wz, shift, STYLE_STRIP));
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

  function automatic int long_cluster(int pages, int nt);
    int wx;
    int wy;
    int wz;
    int shift;
    wx = rng.range(4, 12);
    wy = rng.range(4, 12);
    wz = rng.range(2, 10);
    shift = rng.range(0, 8);
    return new_cluster(make_shape(pages, 64, nt, wx, wy, wz, shift, STYLE_STRIP));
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
      held = runs.size();
      sink_mode = SINK_CLOSED;
      round_trip = 30;
      for (int i = 0; i < 4; i++) begin
        send(long_cluster(12, 256));
      end
      for (int i = 0; i < 12; i++) begin
        send(long_cluster(32, 256));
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

    phase("a hit refused by a full lookahead queue keeps its place");
    for (int d = 0; d < 4; d++) begin
      int a;
      int b;
      a = short_cluster(2);
      b = short_cluster(2);
      fill_hold = 1'b1;
      send(b);
      send(a);
      for (int i = 0; i < 140; i++) begin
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
      held = short_cluster(8);
      started = short_cluster(4);
      filling = long_cluster(32, 40);
      sink_mode = SINK_CLOSED;
      for (int i = 0; i < 7; i++) begin
        send(held);
      end
      send(started);
      for (int i = 0; i < 3; i++) begin
        send(short_cluster(1));
      end
      send(filling);

      // two more misses bring the next round back to partition 0
      for (int i = 0; i < 2; i++) begin
        send(short_cluster(1));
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
    check_idle_counters();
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
  endtask

  // partition boundary cases
  task automatic test_boundary();
    int a;
    int b;
    int z;
    int x;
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
