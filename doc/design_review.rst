=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Rows R1
to R11 come from that review and rows S1 to S4 from a second review of the
revised plan. Rows F1 and F2 were found by the testbench's boundary run after
the RTL was written, and were fixed in the partition. Row F3 was found by the
workload run at seeds that sign-off does not run, row F4 after the RTL freeze
by checking the tag count against the memory rate, and row F5 by the sign-off
mutant check. Row F6 was found by the routing check of the top's sign-off.
Row F7 was found after release 1.2 by the top's sign-off mutant check in
record run R37 and by mutations of the range check that survived the
release 1.2 testbench. Rows F8 to F11 were found after release 1.4 at the
block's ports and in its constraints and sign-off configurations.
Rows V1 to V6 are the survivors of release 1.2's sign-off mutant draws, each
with the phase that reaches it or the argument that no input can.
Rows R13 to R17 come from a review of the release 1.1 change (decode follows
the fill) in one reading, given the requirements, the plan and the released
specification. Row D1 is a departure of the release 1.1 RTL from that change's
plan, and rows D2 to D8 come from a review of that departure in one reading,
given the requirements and the specification. Rows R18 to R21 come from a
review of the release 1.2 change (a held command for each partition) in one
reading, given the requirements, the plan and the released specification, RTL
and testbench. It found the merge order, the delivery of every held command,
the absence of a wait cycle among head, registers, order queue, credits and
merge, the hit latency, the count bound and both back-up depths to hold. Rows
V1 to V3 are survivors of the sign-off mutant check on the release 1.2 RTL
whose logs equaled the design's in every run, each worked through the RTL to
the state in which it changes an output, where one exists. Rows R22 to R25
come from a review of the release 1.3 change (spare cells and a
metal-programmable revision) in one reading, given the requirements, the plan
and the released specification, RTL, flow scripts and checks. It found the die
goals, the cell limits, the hold-buffer share, coverage, the clock means and
latency equality across instances, power, IR drop and the strip's routing to
hold. It left open whether the equivalence tool accepts spare flops that
nothing reads, and the specification requires any setting for them to be
written with its reason and the proof to cover the netlist that holds them.
Rows R26 to R29 come from a review of a second decode context, which would
let a partition's next command start while the decoder finishes the current
one, in one reading, given the requirements, the plan and the released
specification, RTL, testbench, limits and run records. It showed four faults,
and the change was not built. It found back-up depths, release order, vertex
writes against slot reads, the early header read, malformed images, hit
latency, a core reset, scan and the cell limit to hold. Rows R30 to R34 come
from a review of the 1.2 GHz speed grade of release 1.4 in one reading, given
the requirements, the plan and the released specification, constraints,
configurations, flow, scripts, limits and run records. It showed five faults,
which were fixed in the plan. It found the slack projections, the IR drop with
scaled memory power, insertion delay, skew and the copies' spread as absolute
limits, scan shift, the macros' minimum period, the testbench's sweep of the
register port's phase, the cell ceilings and the outline's aspect ratio to
hold.
Each fix is part of the Cheboygan-MCS specification.

The "Covered by" column names the testbench runs (workload, latency, random,
residency, fetch, boundary, registers, resets, reset_phase, record, the
directed run head_blocking of ``make bench-head-blocking``, its cycle monitor
``make bench-monitor`` and the held-run check of ``make bench-held-run``) and
their phases, the model
runs (``make model-NAME``), the flow targets (``make unpack``, ``make top``,
``make top-flat``, ``make top-clock-report``, ``make top-power``) and the
project's checks (``make check-four-state``, ``make check-scan-shift``,
``make check-design-stats``, ``make check-spares``, ``make
check-spare-faults``). The status says whether these pass on the
frozen RTL or what is still open, and name the run of `runs/` that gives
each figure. Run R27 is the release run of release 1.0, ``make signoff
handoff`` with ``--release`` from a fresh clone of commit 2b41466. The status
of rows R13 to D8 and M9 to M12 is that of release 1.1, whose release run R32
was made in the same way from commit d8876fd (run record "Release 1.1").
Every figure that it records equals that of the candidate run R31 on commit
b112827 (run record "Release 1.1: decode follows the fill"). The planted mutations are those of
``make check-top-mutants``, and the simulation check is the one in
``mcs_top`` that no page of a free run receives its last beat. The model runs of release 1.1 are rows M9 to M12 below.
The status of rows R18 to R21, and the release 1.2 figures of row D3, are
those of commit a6334b7 and of its record run R37 (run record "Release
1.2"). The release run R38 of release 1.2, from a fresh clone of commit
f2f3212 with ``--release``, gave every figure that R37 recorded, the same
mutant survivors and the same results of the project's own checks. The
status of rows R18, F7 and V1 to V6 is that of the testbench of release
1.2.1 on the unchanged release 1.2 RTL, given in the run record "Release
1.2.1".
The status of rows R22, R23 and R25 is that of record run R41 of release 1.3
(run record "Release 1.3"), and that of row R24 is CI's on the commit that
adds the revision wrapper.
The status of row R26 is that of ``make bench-monitor`` on the unchanged
release 1.3 RTL. Rows R29 to R34 are those of the 1.2 GHz grade's runs R44 to
R49 and of CI on 48d5555 and 9302f63, given in the run record "The 1.2 GHz
speed grade". The grade's record run is R49, and its release run, with the
1.0667 GHz grade's in the same clone, R51 (run record "Release 1.4"). The
status of rows F8 to F11 is that of release 1.5's release run R53 (run record
"Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 20 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A core reset leaves residency entries valid in the macros. The first
       reference to a formerly resident cluster hits a stale entry and waits
       forever for page-valid bits, or its pages go to another cluster, and at
       power-up the tag compare reads X.
     - High
     - The 256 valid bits are flops that reset to 0, read with the banks and
       covered by the same bypass.
     - residency (stale entries after a reset, then a reference in the first
       cycle after it), make check-four-state (power-up and after a scan
       shift), model run protocol_no_valid_flops
     - Passing in R27.
   * - R2
     - A miss waits for the allocator while a younger hit already in the read
       stage writes the lookahead queue first, so list order breaks. Two misses
       in a row can get the same way or pages, and a release that completes
       during a search can leave the waiting reference asleep.
     - High
     - A four-entry in-order input queue. Misses are handled one at a time, the
       younger reference is squashed and reissued, a placement is written in
       one write before it is queued, a refused reference writes nothing, and a
       sticky wake flag is set by every release that frees a way or run.
     - residency (miss followed by the same cluster, full set, fragmented pool,
       releases landing while the waiting miss searches), model runs pipeline,
       pipeline_no_squash and pipeline_lost_wake
     - Passing in R27.
   * - R3
     - A reference looked up before its cluster's header arrived is dispatched
       with stale field widths and every vertex is decoded wrongly.
     - High
     - A command carries widths only when they were valid at lookup, and
       otherwise the partition reads the header line. The tag table carries the
       residency entry and a first-page flag.
     - residency (a miss then an immediate hit, with widths unlike the entry's
       last occupant)
     - Passing in R27.
   * - R4
     - After a core reset alone, a late beat for a reissued tag is written into
       another page. A register read in flight is acknowledged with cleared
       data.
     - High
     - A quiet time set in ``QUIET`` (512 cycles at reset) in which no request
       is made and every beat is dropped and counted. The core side keeps its
       acknowledge and read data while the synchronized request is high.
     - resets (tags outstanding when the core is reset, a core reset in each
       core cycle of a register read), model run protocol_no_quiet_time
     - Passing in R27.
   * - R5
     - The second synchronizer stage, as a scan flop without a clear, keeps
       ``tl_ready`` high for an edge after reset and a reference is lost.
       Leaving shift with a 1 in that stage runs a functional cycle from scan
       state.
     - High
     - The synchronizer flops are non-scan, the handshake outputs are gated by
       the synchronized reset, and the resets are held low through the fall of
       ``test_mode``. S2 later moved the gate to a synchronized assertion.
     - reset_phase (assertion at random phases with traffic on every port),
       make check-four-state (leaving shift by the sequence of the
       specification)
     - Passing in R27.
   * - R6
     - With ready registered on both sides of the partition boundary a release
       is taken twice, commands sent before a late ready falls are lost, and
       the merge loses a cycle at each switch, about 92% with short clusters.
     - High
     - ``po_ready`` and ``rel_ready`` are unregistered load enables inside the
       partition, driven from top flops. Commands flow on four credits per
       partition, returned by a one-cycle ``cmd_ready`` pulse.
     - workload and boundary (two partitions alternating short clusters, a
       single release, five commands to one busy partition)
     - Passing in R27, ``prim_rate_pct`` 100.
   * - R7
     - 250 ps in the partition, 300 ps of trunk and 25 ps of port driver give
       575 ps, 604 ps with derate, over the 595 ps limit. The derate on about
       1,050 ps of unshared path takes 52 ps of the 100 ps skew.
     - High
     - 200 ps in the partition and 200 ps of trunk, on M5 with large buffers,
       446 ps derated. Skew is shared as 40 ps of derate, 20 ps between
       partition pins, 30 ps inside a partition and 10 ps between the top's
       flops and the partitions' mean.
     - make unpack and make top (clock tree stages), make top-flat and make
       top-clock-report, sign-off of both levels
     - Passing in R27. The clock report gives 361.8 ps longest insertion,
       25.2 ps of skew across both levels and the four copies within 6.7 ps,
       and both levels pass the sign-off clock and slack checks.
   * - R8
     - The partitions draw about 1.4 W/mm², and one feed point per bump at a 50
       um pitch gives about 2.4% drop, above the top's 2.0% share. M8 runs
       parallel to the partitions' M6 and feeds them only where M9 crosses.
     - High
     - Feed points on the straps under each 16 um bump pad, 1.6 um M8 and M9
       straps, and M7 straps crossing the partitions' M6 straps.
     - make top-power, top sign-off IR drop at most 2.0%
     - Passing in R27. With each copy loaded by the partition's signed-off
       53.4 mW, the top's sign-off IR drop is 1.79% and the partition's own
       0.76%.
   * - R9
     - A fixed 60 ps hold minimum on the top's side needs about five buffers on
       each of the inner partitions' 268 outputs, about 3,200 in all, or 14 to
       17% of the top's cell area with the rest of hold repair.
     - Medium
     - The top's side is credited only with the cross-level skew at FF, about
       20 ps, and the partition carries the rest of the margin.
     - make check-design-stats, make top-flat (hold at FF on every cross-level
       path)
     - Passing in R27. Hold buffers are 5.3% of the partition's cell area and
       7.0% of the top's, and flat hold at FF is met on every cross-level path
       (+33.4 ps worst in flat timing).
   * - R10
     - A reference that is still being fetched behind a finished one leaves
       about 200 idle cycles in the throughput window, and the figure falls to
       about 17%.
     - Medium
     - The window counts only cycles in which the reference at the head of the
       order queue and the next one sit in different partitions, both
       dispatched with every page valid, with ``prim_ready`` high.
     - workload (a miss at the head of the order, mixed clusters)
     - Passing in R27, ``prim_rate_pct`` 100.
   * - R11
     - A tag lives the round trip plus the design's own cycles, so at a
       124-cycle round trip 32 tags carry 128 of 131 beats, about 98%.
     - Low
     - The covered round trip is stated as 4 × ``FETCH_TAGS`` − C with C = 6,
       250 cycles at 64 tags (58 at the 16 first chosen, see F3).
     - fetch (covered round trip: one beat per cycle, one more cycle costs a
       cycle in every tag period)
     - Passing in R27. At 64 tags 250 cycles give no idle cycle in 1,536 beats and 251
       give exactly the 5 that C = 6 predicts.
   * - S1
     - X hits in the update stage but the full lookahead queue refuses it,
       while a dispatch frees an entry in the same cycle. Y, a younger hit in
       the read stage, then finds room, so Y's triangles come before X's.
     - High
     - Whenever a reference is refused for any reason, hit or miss, the younger
       reference in the read stage is squashed and both reissue in order.
     - residency (a hit refused by a full lookahead queue keeps its place),
       model run pipeline_squash_on_miss
     - Passing in R27.
   * - S2
     - ``rst_core_n`` falls 30 ps before an edge with ``fetch_valid`` and
       ``fetch_ready`` high, and the asynchronously gated ``fetch_valid`` falls
       inside the crossbar's setup window. The register handshake can also set
       its acknowledge while its read data fails to load.
     - High
     - The assertion is synchronized as well, by two plain flops after the
       release synchronizer, none a scan flop. Only their output gates the
       handshakes and drives the synchronous resets. Ports may complete a
       transfer up to two edges after the assertion, and the delay counts in
       the minimum reset length.
     - reset_phase (assertion at random phases with traffic on every port and
       register accesses), sign-off crossing check
     - Passing in R27. reset_phase passes, and so does the top's sign-off
       crossing check.
   * - S3
     - The top's IR analysis had no load for the four partitions, whose macros
       alone draw 88 mW beside about 96,000 cells, so the top's 2.0% check
       would pass on the top's own cells.
     - High
     - The top's IR analysis loads every ``mcs_unpack`` instance with its full
       signed-off power, macros and logic, through its M6 supply pins, and
       fails if that load is missing.
     - make top-power, which fails without the partitions' power report and was
       seen to fail over 2.0%, top sign-off IR drop
     - Passing in R27, 1.79% with 53.4 mW in each copy.
   * - S4
     - With round-robin fill returns (beat 0 of every page, then beat 1 and so
       on) every beat 0 is an even line, so one staging pair takes every fill
       and its reads wait 32 cycles.
     - Medium
     - The pair is line bit 0 XOR line bit 2 (page bit 0), so whole-page and
       round-robin returns both alternate pairs. Round-robin returns are part
       of the sustained workload.
     - workload (mixed clusters, beat-interleaved fills), fetch (whole-page and
       interleaved returns)
     - Passing in R27, ``prim_rate_pct`` 100.
   * - F1
     - Three references in one partition, two of 8 triangles and 9 vertices and
       then one of 141 triangles, with the next reference in another partition.
       The long one can start only when the first short one frees its slot, and
       the second short one emits fewer triangles than the long one needs to
       decode its first, so the output is idle for a cycle once per pattern
       (2,312 primitives in 2,320 window cycles, and workload seed 5 at 99).
     - Medium
     - A vertex slot is freed at its last triangle read rather than when its
       last primitive leaves, and a waiting command without field widths has
       its header line read early.
     - boundary (two short references then a long one in one partition),
       workload
     - Passing in R27, 2,312 in 2,312 cycles. Workload seed 5 later fell to
       99 at 64 tags, for the cause of F3.
   * - F2
     - Two long references in a row in one partition after a third. A
       one-triangle last index line leaves the two-line index buffer empty for
       a cycle, and the output has a one-cycle bubble (4,593 primitives in
       4,602 window cycles).
     - Medium
     - The index buffer's request counts a line popped in the same cycle.
     - boundary (long references two in a row in one partition after a third)
     - Passing in R27, 4,593 in 4,593 cycles.
   * - F3
     - With 64 fetch tags, workload seeds 5, 11, 19 and 22 of 1 to 24. A fresh
       miss of 6 triangles and 8 vertices reaches the head of the order while
       its decoder, at one vertex per cycle and after a header read, still
       writes the vertices that its last triangles need. The gap before the
       triangle that first needs vertex 7 falls inside the window (8 window
       cycles lost over the four seeds, ``prim_rate_pct`` 99).
     - Medium
     - A copy of the widths of the first line of the last four pages filled
       spares a fresh miss its header read. A corner may come from the vertex
       written in the cycle after the issue, and the first index line is
       requested a cycle earlier. The rest is the limit of one vertex per
       cycle into the vertex macros, stated in Throughput bound, which no
       design within the specified memories removes.
     - workload at seeds 1 to 24 (run record "Partition: workload seeds and decode start"), boundary
       (an index past nv in the last triangle of a reference paced by its
       decoder)
     - Open in R27, on the pending list. Seeds 11, 19 and 22 lose one cycle
       each and seed 5 two (5 cycles in all), hit latency 14 cycles. Closed by
       release 1.1 (row R17), which gives 100 at every seed.
   * - F4
     - At 16 tags the fill runs at one beat per cycle only up to a round trip
       of 58 cycles (54 ns), short for a memory at 8,533 MT/s. A round trip of
       100 cycles gives 64 beats in every 106 cycles, 60% of the fill rate.
       The count of 16 was chosen to bring the top nearest its own estimate,
       although the whole design stays about 50,000 cells under its estimate
       of 110,000 at any tag count.
     - Medium
     - ``FETCH_TAGS`` is 64, which brings the whole design nearest its
       estimate (63,647 cells at synthesis) and covers a round trip of 250
       cycles (234 ns). The reset value of ``QUIET`` (512) still covers a
       round trip of 256 cycles at 64 tags.
     - fetch (covered round trip: one beat per cycle, one more cycle costs a
       cycle in every tag period), make top-synth
     - Passing in R27, in which both levels are signed off at 64 tags with
       20,364 top cells.
   * - F5
     - The sign-off mutant check fails every testbench run with no mutant on
       ("fetch of page 00000000 that holds no cluster" at cycle 540 of the
       workload run). It flattens the RTL with Yosys and simulates it with
       Verilator. The tile-list and header queues wrote their tail slot at a
       variable offset (``slots[54 * tail +: 54]``), which Yosys writes out
       as a select with a negative offset that Verilator evaluates with the
       wrong bits, so words written to slots 1 to 3 were lost.
     - Medium
     - Each slot is written at a constant offset under its own enable. The
       old and new queues were proved equivalent with Yosys.
     - sign-off mutant check, make bench, make check-top-mutants, residency
       (a decode in partition 1 starting while the next cluster there is
       filled)
     - Passing in R27. The flattened RTL passes all eleven runs. The partition's
       check catches 28 of 30 mutants over all modules and 20 of 20 in control
       logic, and the top's 29 of 30 and 18 of 20. A lost release behind a
       full release register is caught by the boundary run (releases held
       back by a burst of header writes). So are a header copy that also
       answers for the page 16 above its own (a header copy of a refilled page
       answers only for its own page) and a triangle past nv that loses its
       readiness in the cycle in which the last vertex is written (a triangle
       past nv behind a held output, around the write of the last vertex).
       Five survivors change no primitive, request, register value or cycle
       that the specification fixes, as the Cheboygan-MCS specification gives
       for each in its section Verification and sign-off. The write-now term
       of the triangle issue stuck at 1 in ``u_unpack1`` does change
       primitives. A command whose first index line is back before its vertex
       0 is written, on a partition whose last decode has ended, issues its
       first triangle at once with vertices left from the slot's previous
       reference. The residency run brings that case to ``u_unpack1``, by
       starting a decode there at each beat of the fill of the next cluster
       placed there, and catches it in 6 of its 16 rounds at seeds 1 to 8.
   * - F6
     - Run R20 of the top left three end-of-line keep-out markers on M5 at the
       pin edge of ``u_resid0``. The register file pins are reached through
       the one M5 track 4 nm outside the pin edge, where a via clears the
       supply bars, so the router stacks hundreds of short stubs end to end
       on that track (348 at ``u_resid0``, 305 at ``u_laq``), and two of them
       fell closer than the keep-out.
     - Medium
     - No change to the floorplan was made, because the R20 layout was not
       kept and the markers could not be read again. The 64-tag layouts route
       clean, and the top's new ECO stage mends any marker that the router's
       own check finds on the routed database before the final views are
       written.
     - sign-off routing check of the top, ECO stage (``reports/eco.changes``)
     - Passing in R22, R23, R26 and R27. The ECO stage has not yet met a
       marker, so its repair of one is not yet seen.
   * - R13
     - A freed run's header-width copy still matches the next cluster placed
       on its base page. That cluster's command reaches the idle decoder long
       before its header lands, takes the old widths without a header read
       and decodes every vertex with the wrong stride.
     - High
     - A copy serves a command only while the header line of the command's
       base page is marked written in the record. The free clears the mark,
       and the refill's header line replaces the copy and sets the mark at the
       same edge.
     - workload (planted mutation "header copy used without its line
       written"), boundary (a header copy of a refilled page answers only for
       its own page), residency (a decode in partition 1 starting while the
       next cluster there is filled), model run protocol_copy_without_mark
     - Passing in the testbench. All twelve runs pass and the mutation is
       caught, and the model run protocol_copy_without_mark reproduces its
       counterexample.
   * - R14
     - A reference finishes its reads while trailing beats of its run's last
       page are still on their way, and its release frees the run. The late
       beats then write the old cluster's data into the next cluster's lines
       and mark them written.
     - High
     - The run is freed at the release as in release 1.0, and the release
       registers drive the partition's free pins. With the release the
       prefetcher marks the freed cluster's outstanding tags as orphaned and
       cancels its queued allocations, matched by residency entry, which no
       other live cluster can carry in the cycle after the release. An
       orphaned tag stays outstanding until its fourth beat, and its beats
       are dropped with no staging write, header write or page-valid bit and
       are not counted in ``DROPPED``. A beat looked up in the release's own
       cycle is written at the record's clear edge, where the clear wins (D6).
     - The simulation check, residency (planted mutations "late beat of a
       freed cluster written", caught by the simulation check, and "beats of
       freed clusters counted as drops"), fetch (a cluster released while the
       rest of its run waits for the fetch port, planted mutation "requests
       of a freed allocation issued"), model runs protocol_no_orphan_drop and
       protocol_no_cancel
     - Passing in the testbench, and all three mutations are caught. The
       fetch phase holds ``fetch_ready`` low while a cluster whose image lies
       on its first page of 8 to 32 decodes and is released, and no later
       page of its run may be requested.
   * - R15
     - An image whose page count is below its index line, or whose vertex data
       runs past its pages, makes the partition read a line outside its run.
       That line is never filled, so the read waits forever and the merge
       waits on the partition.
     - Medium
     - A delta or index read of a line outside the command's run (base page to
       base page plus page count minus 1, both in the command) does not wait.
       Header and descriptor reads lie on the base page and always wait.
     - record (outside-run-reads: index and delta lines past the run, never
       filled or cleared by a free; planted mutations "outside-run delta read
       waits" and "outside-run index read waits"), random (an image that does
       not fit its pages), workload and record (planted mutations "delta read
       before its line is written" and "index read before its line is
       written")
     - Passing in the testbench, and all four mutations are caught. The
       lower bound of the delta test is reached only on the run's own pages,
       because delta lines count up from the base page and a decode reads at
       most 12 of them (mutant 24 of the partition's draw, below).
   * - R16
     - At 53% the partition's die-area goal of at most 16,000 um² leaves room
       for about 140 more cells. With the record of written lines the
       partition has 14,251 cells and a die of 129.924 by 130.140 um
       (16,908 um²), and the top grows to 575.748 by 195.210 um (112,392 um²) against at most
       108,500 um².
     - Medium
     - The record is the smallest one that loses no window cycle
       (per line, 3,432 cells over release 1.0, 2,070 over a per-page one).
       The utilization of 53% does not change. The die-area goals are
       derived again from the release 1.1 netlists: 16,550 to 16,950 um² for
       the partition and at most 113,400 um² for the top.
     - The outline derivation in the Cheboygan-MCS specification, section
       Floorplan, and the die-area goals of both levels' sign-off
     - Met in R32 (16,908 and 112,392 um²) against the new goals.
   * - R17
     - With the descriptor read at V + 2 and the first delta line at V + 3,
       vertex i of a one-page reference is written at V + 7 + i, and a
       triangle that waits on the decoder leaves its gap at V + 8 + i, inside
       the window from vertex 9. The change moves the bound by two cycles
       only.
     - Low
     - The bound is stated in the specification's section Throughput bound.
       The decoder bypass of the fill data, worth one more cycle, was not
       built, because the workload gives 100 at every seed without it.
     - ``make bench-seeds`` (workload at seeds 1 to 24)
     - Passing, ``prim_rate_pct`` 100 at seeds 1 to 24.
   * - D1
     - The plan of the release 1.1 change dispatches the head whenever its
       partition has a credit. During a stall of the fill return a partition
       then takes up to a full queue of commands that wait for their fills,
       besides the one started, so the tile list backs up later than in
       release 1.0. The residency run's phase of a hit refused by a full
       lookahead queue sent 142 references with the fills held. The design
       could hold 143 there (4 in the input queue, 130 in the lookahead queue
       and 9 in the partitions), so all 142 were taken and the phase failed
       with the lookahead queue never filled.
     - Medium
     - A command whose run is not yet filled goes only to a partition with all
       four credits back, so it starts next there. A filled one is dispatched
       as in release 1.0. While no run in flight is filled a partition holds
       its started references and one queued command, so the tile list backs
       up after 4 + 130 + 2 or 3 per partition (D4). The phase now sends 156
       references, which fill the lookahead queue under either rule.
     - residency (a hit refused by a full lookahead queue keeps its place;
       the tile list backs up at its stated depth while every fill is held,
       planted mutation "unfilled command to a busy partition"),
       ``make bench-seeds``
     - Passing. Reviewed in one reading given the requirements and the
       specification, findings D2 to D8. With dispatch on a credit alone the
       full-lookahead phase also passes (143 references taken), and the depth
       phase fails.
   * - D2
     - In the design first reviewed, the allocator held a freed run in a queue
       until its last beats had landed, and the lookup took a release only
       while that queue held at most one run. One run held for trailing beats
       that no reference needs, plus one more free, closed that gate. Every
       release and every lookup then waited for those beats, so throughput
       was bounded only by the memory and hit latency went far past 20.
     - Medium
     - The queue of held runs was replaced by the orphan marks of R14. No
       release is ever refused for a free.
     - residency (planted mutation "late beat of a freed cluster written"),
       ``make bench-seeds``
     - Passing, ``prim_rate_pct`` 100 at seeds 1 to 24.
   * - D3
     - An unfilled head for a partition with commands queued blocks dispatch
       to the other partitions until that queue empties or the head's run
       fills. G1 and G2 have started in partition 0 and Q is queued there, H
       is a fresh one-page miss for partition 0, and K behind it is resident
       in partition 1 with 14 triangles that each need three new vertices. H
       waits for partition 0 to drain, and K is dispatched only once H's run
       is filled.
     - Medium
     - None in release 1.1, because dispatch on a credit alone lets a stall
       of every fill draw a full queue of commands into each partition, so
       the tile list backs up 9 references later than in release 1.0 and the
       depth phase of D1 fails. Release 1.2 holds an unfilled head in its
       partition's command register while the heads behind it for other
       partitions go on (rows R18 to R21), and the back-up depths stay at
       their checked bounds. A second unfilled command for the same
       partition behind a held one still blocks the head, a known limitation
       stated in the Cheboygan-MCS specification, section Dispatch, decode
       and merge.
     - head_blocking (``make bench-head-blocking`` at seeds 1 to 8, ``make
       bench-monitor``), ``make bench-seeds``
     - Open, on the pending list as ``dispatch-head-blocking``. In release
       1.1 the directed run gave ``prim_rate_pct`` 76 at seeds 1 to 8 (15
       window cycles lost, 13 with K at the head and 2 with H waiting for Q's
       decode), and 96 with dispatch on a credit alone in a scratch copy. On
       the release 1.2 candidate RTL it gives 96 at seeds 1 to 7 (50
       primitives in 52 window cycles, cycles 1012 and 1013 lost) and 94 at
       seed 8 (53 window cycles, 1012, 1013 and 1015 lost). The cycle monitor
       places the loss in partition 0's decoder, which writes one vertex per
       cycle and starts H only once Q's decode is done. The loss is not in
       dispatch, and the dispatch rule stays as it is. The workload is not
       reached at seeds 1 to 24 (100 at each). The run is out of CI. The
       figures are those of a6334b7, and the run record "Release 1.2" gives
       the accounting by cycle.
   * - D4
     - The specification put the back-up of the tile list within two
       references per partition of release 1.0. That holds only while no run
       in flight is filled. With resident clusters mixed in, commands with
       filled runs still follow an unfilled one up to the four credits, so a
       partition can hold six references.
     - Low
     - The specification states both depths, 4 + 130 + 2 or 3 per partition
       while no run is filled and at most 4 + 130 + 24 = 158 with filled runs
       mixed in, as with dispatch on a credit alone.
     - residency (the tile list backs up at its stated depth while every fill
       is held)
     - Passing for the depth while no run is filled (138 references taken in
       two partitions, at most 140). No run checks the depth of 158. Release
       1.2 takes 140 there, and states the depth with filled runs mixed in as
       at most 4 + 130 + 4 × 10 = 174, since a partition can also hold a
       command in its register and three references whose last triangles wait
       between the vertex read and its output pins, which the 158 left out.
       No run checks that depth either.
   * - D5
     - With the queue of held runs the free came at V + 3, not V + 4, so the
       record's clear followed the run's last write by one edge, not by the
       two that the specification stated.
     - Low
     - Moot. The free comes at the release as in release 1.0, and a beat
       looked up in the release's cycle is written at the clear edge, where
       the clear wins (D6). The specification gives the cycles from the
       release in one table, in section Freeing a run.
     - residency (planted mutation "late beat of a freed cluster written"),
       model run protocol_no_orphan_drop
     - Passing in the testbench.
   * - D6
     - The record let a write win over a clear of the same line at one edge.
       A write at the clear edge can only be a beat of the freed run, so the
       rule protected the wrong case and left a stale line marked written for
       the next run on the page.
     - Low
     - The clear wins.
     - residency (planted mutation "late beat of a freed cluster written")
     - Passing in the testbench. No planted mutation reverses the record's
       rule itself, so no run is shown to reach a write at the clear edge.
   * - D7
     - The header copies' page fields have no stated reset, so a start from
       all ones could leave four copies of page 127.
     - Low
     - No change to the RTL. Each copy has a valid flop that the partition's
       reset clears, and a copy serves only when it is valid and its page's
       header line is marked written. The specification now states it.
     - The sign-off's netlist simulations from all-ones and random starts,
       ``make check-four-state``
     - Passing in R32 (gatesim 24 of 24 at both levels, four-state run).
   * - D8
     - The throughput bound named a one-page run only, but its gap also
       applies to a longer run whose base page returns last.
     - Low
     - The bound is stated for any run whose base page's first lines are
       among its last beats.
     - ``make bench-seeds`` (workload at seeds 1 to 24)
     - Passing, ``prim_rate_pct`` 100 at seeds 1 to 24.
   * - R18
     - In the released residency phase of a decode in partition 1 that starts
       while the next cluster there is filled, the seventh reference to
       "held" is a filled head for partition 0, which has all four credits in
       use. In release 1.1 it waits at the head, and "started" behind it
       reaches partition 1 only when the output opens, 8 + d cycles after the
       next cluster's first beat. If every head could enter its register,
       "started" would pass at once and decode about 30 cycles before that
       beat at every d, so the phase would pass without reaching its case.
     - Medium
     - Only a head whose run still has a page without its page-valid bit is
       held in its register. A filled head without a credit waits at the
       head of the lookahead queue as in release 1.1.
     - residency (a decode in partition 1 starting while the next cluster
       there is filled, each cluster in a residency set of its own, with the
       cycle at which "started" reaches partition 1 read from a trace by
       ``make bench-boundary-started``, and the depth behind a filled head
       without a credit), the planted mutation "filled head without a credit
       let into a register"
     - "Started" reaches partition 1 19 to 34 cycles after the next
       cluster's first beat, one cycle later in each of the 16 rounds, at
       seeds 1 to 24. Before each cluster had a set of its own, the
       bench's model lost the partitions at seeds 6 and 20, and the trace
       check failed there (13 and 6 of 16 rounds found). With the mutation
       "started" arrives 19 cycles before the beat in every round but round
       6 (24 cycles) at seed 1, and ``make bench-boundary-started`` fails. The
       depth phase takes 140 references at seeds 1 to 24 and 141 with the
       mutation, which the residency run catches. The phase of the decode in
       partition 1 does not check its own case, since only partition 1's
       pins show it (pending row ``held-filled-head``).
   * - R19
     - Register 0 holds H, and H's last page becomes valid at edge E. In cycle
       E the head J, a filled hit for partition 0 with a credit, is admitted
       because the register is sent in that cycle. At E + 1 ``cmd_valid[0]``
       rises and the register loads J, so partition 0 takes J at E + 2 and
       never H. The merge waits at H's order entry forever, and H's count is
       never released.
     - High
     - A register is free only in a cycle in which it is empty or its
       ``cmd_valid`` is high, never in the cycle in which its held command is
       sent. A simulation assertion in the dispatch checks that a held
       register is never loaded.
     - workload (planted mutation "command register admits the head on its
       send condition"), the assertion, the messages model's held-register
       runs
     - The mutation is caught on the release 1.2 candidate RTL by the
       workload run, with a wrong primitive, and the assertion fails as well.
       In ``make model`` the run with the held register passes
       (``protocol_two_ways``), and ``protocol_register_free_on_send``, in
       which the register is also free while its held command may be sent,
       gives its counterexample "head written over a held command".
   * - R20
     - The interface specification gave one command bus for the four
       partitions. H's last page becomes valid at edge E, and in cycle E the
       head K is a resident hit for partition 1 with a credit. Both are sent,
       so ``cmd_valid[0]`` and ``cmd_valid[1]`` are high in cycle E + 1 with
       one data word, and one partition takes the other's base page. An
       arbiter would instead delay the held command or the hit, and a
       multiplexer after the registers would sit on the top's worst command
       path.
     - High
     - Each register drives its own ``cmd_data`` bus to its partition, 64
       bits with [63:50] tied to 0. The partition's port does not change, and
       the interface specification gives one bus for each partition.
     - head_blocking (K is dispatched to partition 1 while H waits in its
       register), the sign-off's netlist simulations
     - On the release 1.2 RTL K is dispatched while H is held, and
       its triangles leave without a gap (``make
       bench-monitor``). Passing in R37's netlist simulations (24 of 24 at
       each level, from all-ones and arbitrary start states).
   * - R21
     - The change's expected effect put the remaining loss of the directed
       run on partition 0's two slots, with Q of four triangles. In the run Q
       is a hit on W, a cluster of six triangles, so G1, G2 and Q each have at
       least five and the slot rule gives partition 0 no gap. A pending row
       built on that cause would name a bound that the run does not meet.
     - Low
     - No cause is claimed ahead of the run. The directed run's accounting by
       cycle gives the cause, and the pending row names it.
     - ``make bench-head-blocking`` (seeds 1 to 8, every window cycle without
       a primitive listed) and its trace from ``make
       bench-monitor``
     - On the release 1.2 RTL the listing and the trace place both
       losses in partition 0's decoder, not in its slots or in dispatch (row
       D3), with the trace of the candidate a6334b7 given by cycle in the
       run record "Release 1.2".
   * - F7
     - The range check of a held command reads the head's base page, or the
       head's last page, or leaves out page 124 of partition 1 (survivor 9 of
       R37's draw, one page bit of the check's lower bound inverted). The held
       command is still sent, earlier or later, and the partition's reads
       wait for their lines, so every primitive and its order are unchanged.
       No check of the release 1.2 testbench fixed the cycle of a send, so
       all three survived its twelve runs.
     - Medium
     - The specification gives the cycle of every send at the partition's
       pins. The held-run check of the testbench rebuilds each partition's
       page-valid bits and credits from its pins and checks every command
       against that rule. A residency phase holds a command whose pages are
       filled one at a time behind a head with another run, with the tile
       list backed up behind that head.
     - held-run check (``make bench-held-run``, ``make check-top-mutants``,
       and on netlists ``make check-held-run-netlists``),
       residency (a held command filled one page at a time, behind a head
       with another run), planted mutations "held command checked with the
       head's run", "held command checked with the head's last page" and
       "lower bound of page 124 inverted in partition 1's range check"
     - Passing on the release 1.2 RTL in all twelve runs, with and without
       the partition pins. ``make check-top-mutants`` catches all three, the
       first two in the workload run and the third in the residency run.
       Without the pins the residency phase alone catches each of them at
       the top's ports. The sign-off's bench cannot hold the pin check,
       because it may not reach inside the design. On run R40's synthesized
       and routed netlists the check passed all twelve runs from two random
       starts and from all ones, and it failed 33 of 36 runs on a top
       synthesized with the head's-run mutation.
   * - F8
     - A fill beat sampled at the edge at which the prefetcher takes its tag
       (on the port in the cycle before the request is offered) is looked
       up against the new tag in the next cycle and written as the run's
       header line. ``DROPPED`` misses it, the request's fourth beat is
       dropped or lands in the next run of that tag, and the reference's
       primitives are wrong.
     - Low
     - A tag matches beats from the cycle after the edge that takes it, the
       first in which its request is offered, so such a beat is dropped and
       counted. The interface specification states when a tag is
       outstanding.
     - fetch (a stray beat at the edge at which the prefetcher takes its
       tag, stray beats of free tags under random traffic), the directed run
       stray_beat, planted mutation "beat at the issue edge taken as its
       tag's"
     - Closed in release 1.5. stray_beat fails on the release 1.4 RTL
       (``DROPPED`` 11 after 12 stray beats) and passes at seeds 1 to 24.
       The fetch run passes in the sign-off's bench, gate simulation and
       mutant draws of the release run R53, and ``make check-top-mutants``
       catches the planted mutation in the fetch run.
   * - F9
     - A fill line written into the head's partition in the cycle in which
       the next reference's first index line is asked for, on the same
       staging pair, delays that line by a cycle. When the current
       reference's last index line holds one triangle, the partition's
       output is empty for a cycle (``prim_rate_pct`` 99 over about 1,200
       window cycles with a beat-interleaved fill across the boundary).
     - Medium
     - The index buffer holds three lines, so the next reference's first
       line is read while two lines of the current one wait.
     - boundary (a beat-interleaved fill into the head's partition across
       its reference boundaries, short clusters with random round trips),
       the directed run fill_boundary, workload, planted mutation "index
       buffer holds two lines"
     - Closed in release 1.5. fill_boundary gives 99 on the release 1.4
       RTL at seeds 1 to 24 and 100 on release 1.5's. The boundary run passes
       in the sign-off's bench, gate simulation and mutant draws of R53, and
       ``make check-top-mutants`` catches the planted mutation in the
       boundary run (7,701 primitives in 7,704 window cycles).
   * - F10
     - The top's shift constraints held ``scan_en`` at 1 by case analysis,
       so no path from ``scan_en`` to a scan flop, a clock gate's test
       enable or a partition's ``scan_en`` pin was timed at the top or in
       flat timing.
     - Medium
     - ``scan_en`` is free in the top's shift constraints of both grades,
       with the tester's delays against each clock, and ``test_mode`` is
       held at 1.
     - sign-off of the top in shift mode (slack), flat timing in shift
     - Closed in release 1.5. On release 1.4's routed top the new paths met
       sign-off's slack check, with hold +80.1 ps at FF through ``scan_en``.
       In R53 the top's shift mode passed at SS, TT and FF in both grades
       with ``scan_en`` timed, and flat timing in shift gave +290.3 ps and
       +206.1 ps of setup at SS.
   * - F11
     - The waivers of reserved port bits (``constant_output``,
       ``unread_input`` and the top's static crossing of the partitions'
       primitive bits) were globs such as ``tl_data[5*]``, which also match
       live bits, so a live bit that became constant, unread or unclocked
       would pass.
     - Medium
     - Every waiver names the reserved bits themselves, in the sign-off
       configurations of both levels and both grades.
     - sign-off structure and crossings checks of every level
     - Closed in release 1.5. Every new name was expanded against each
       level's ports, and none matches a live bit. The structure and
       crossings checks passed at all four levels in R53.
   * - V1
     - Mutant 9 of the top's draw, the lower bound of page 124 inverted in
       partition 1's range check, survived every run of the release 1.2
       testbench.
     - Medium
     - See row F7.
     - residency (a held command filled one page at a time, behind a head
       with another run), held-run check, planted mutation "lower bound of
       page 124 inverted in partition 1's range check"
     - Caught by the residency run in the draw of the release run R39.
   * - V2
     - Mutant 16 of the top's draw, ``wait_laq`` of the lookup inverted,
       survives every run. A reference refused at a full lookahead queue
       retries in alternate cycles, and tile-list words are taken up to four
       cycles earlier in the residency run, with the same data in the same
       order.
     - Low
     - None. The interface specification lets ``tl_ready`` rise or fall in
       any cycle. A user of the tile-list port relies on every word being
       taken in order, on the back-up depths and on the throughput and
       latency bounds, and all of them hold. The moved cycles follow an
       internal retry whose timing depends on the lookahead queue's state,
       which no user can see, so the specification does not fix them.
     - residency (a hit refused by a full lookahead queue keeps its place,
       and the depth phases), ``make check-survivor-logs``
     - Survives, listed (pending row ``survivor-logs``).
   * - V3
     - Mutant 93 of the top's draw, the reset of ``cur_slot`` lost in
       ``u_unpack3``'s decoder, survives every run. A core reset with
       ``cur_slot`` at 1 leaves it at 1 until the next start.
     - Low
     - None. Every read of ``cur_slot`` (descriptor load, end of decode,
       field tag) comes at least a cycle after a start that follows the
       reset, and that start loads it from ``start_slot``, which still
       resets. The argument is in the specification's verification section.
     - resets (core reset alone in mid traffic) and reset_phase, whose core
       resets find ``cur_slot`` at 1 in partition 3, and the mutant runs'
       all-ones start
     - Survives. Its logs equal the design's in all twelve runs.
   * - V4
     - Mutant 94 of the top's draw, ``first_vertex`` stuck at 1 in
       ``line_here`` of ``u_unpack0``'s decoder, survives every run. No run
       left the decoder at a line boundary with its buffer empty while a
       triangle waited for the next vertex.
     - Low
     - The record run's phase of a vertex at the start of a delta line filled
       after the index lines, in each partition. It fails unless exactly 30
       primitives have left before the line's page is filled. The cycle that
       the mutant moves is left free, as the specification's verification
       section explains.
     - record (a vertex at the start of a delta line that is filled after the
       index lines), ``make check-survivor-logs``
     - The phase passes at seeds 1 to 24 and reaches the state in every
       partition. With the mutant, primitive 30 of partition 0's cluster and
       every later transfer of the run come one cycle earlier with the same
       data, and the run passes. The survivor stays listed (pending row
       ``survivor-logs``).
   * - V5
     - Mutant 96 of the top's draw, the reset condition of the header copies'
       victim pointer inverted in ``u_unpack2``, survives every run. The
       pointer stays at copy 0, so partition 2 keeps a copy of the last page
       filled only, and some starts read their header line. Primitives come
       2 to 18 cycles later with the same data in the same order.
     - Low
     - None. The copies only save a header read for a command without
       widths, whose start already waits on fill returns that the memory
       times, so a user cannot rely on its cycle. The primitives are the
       same either way, and the latency bound covers hits that carry widths.
       The specification does not fix the cycle of a start with a header
       read.
     - boundary and residency, ``make check-survivor-logs``
     - Survives, listed (pending row ``survivor-logs``).
   * - V6
     - Mutant 24 of the partition's draw, ``cur_base[0]`` stuck at 0 in the
       lower bound of ``delta_in_run``, survives every run.
     - Low
     - None. A decode reads at most 12 delta lines from line 4 × base + 2,
       because ``last_pos`` is at most 3,071, so every line it reads lies on
       pages base to base + 3 modulo 128 and never on base − 1, the only page
       that the mutant changes. The argument is in the specification's
       verification section.
     - The argument. No input reaches the mutant.
     - Survives. Its logs equal the design's in all twelve runs.
   * - R22
     - The 32 spare flops of each partition and the 48 of the top are
       created between global placement and the clock tree and marked
       don't-touch at once, so that no step removes them. The tree builder
       must move each one's clock pin onto a leaf net, and a don't-touch flop
       stops it.
     - High
     - Spare flops stay unmarked until the tree has connected them as
       ordinary sinks, and are marked after the tree and before the repair
       that follows it. Spare gates and tie cells are marked when they are
       created. The clock stage fails on a spare flop still on the clock
       port's net.
     - The clock stage of both levels with spares (``make unpack``, ``make
       top``), ``make check-spares`` on the routed layouts
     - Closed. In R41 the clock stage put all 32 and 48 spare flops
       on leaves of the tree at both levels, and ``make check-spares``
       passed on every stage.
   * - R23
     - Revision 0x01 has seven tie-low cells driving bits 7 to 1, each beside
       an unused tie-high. Repair runs after placement, after the tree and
       before routing, and by default merges tie cells that stand close, so
       the seven tie-low outputs collapse onto one net and the unused
       partners can be swept. Stepping the revision to 0x02 then needs a new
       cell in the base layers. A check that counted only the spare groups
       would pass the loss.
     - High
     - The top's floorplan marks the sixteen tie cells and their eight output
       nets don't-touch. The floorplan and scan check requires eight abutting
       pairs, with each output net on exactly one cell of its pair.
     - ``make check-spares`` on the routed top of record run R41, ``make
       check-spare-faults`` (a layout with a revision tie missing)
     - Closed. ``make check-spares`` read eight abutting pairs giving
       0x01 on R41's routed top, and ``make check-spare-faults`` failed the
       copy with ``u_rev.g_bit[3].u_tie_lo`` removed.
   * - R24
     - The revision wrapper instantiates the kit's tie-high and tie-low cells
       in the RTL. The project's own builds (the bench, the planted
       mutations, the held-run builds) read only the RTL folders and the
       clock gate's model, so elaborating the top fails, and CI fails on the
       first landing.
     - Medium
     - Models of the two tie cells join the clock gate's model in those
       builds. The bench's build changes, and its checks do not.
     - CI on the commit that adds the wrapper (b0b55c8)
     - Closed. CI on b0b55c8 in a fresh clone with an empty home
       folder passed 14 of 14 steps. The bench built with the clock gate's
       model alone stops at ``mcs_rev_tie`` (no module named
       ``TIEHIx1_ASAP7_75t_R``).
   * - R25
     - Scan stitching runs right after the first global placement and takes
       every scan flop of the block. Spares inserted there would join the
       chains (8 more on each partition chain, 12 on top chains 16 to 19),
       with each spare's scan input rewired from its tie. Inserted after
       stitching but before the incremental timing-driven placement, the
       tie-only cells would be moved apart.
     - Medium
     - Spares are inserted after timing repair and before detailed
       placement, and the stitching procedures skip them by name.
     - The scan chain lengths of record run R41 against release 1.2.1's,
       ``make check-scan-shift`` at both levels
     - Closed. R41's chains hold 962 flops on each partition chain,
       as in release 1.2.1, and ``make check-scan-shift`` passed at both
       levels with the spare flops listed as unstitched.
   * - R26
     - A second decode context cannot bring head_blocking to 100. At seed 1
       Q's eight vertices enter decode at 998 to 1005 and its last triangle
       issues at 1008. With a gapless switch H's first triangle issues at
       1010 at the earliest, so 1009 stays empty and the run gives 98, not
       100. The start cost is one cycle, since the descriptor and the first
       delta line return in the cycle after the start.
     - Medium
     - The change is not built. The pending row ``dispatch-head-blocking``
       keeps 96 and 94 with the bound as its reason: three vertices before a
       first triangle, one vertex write per cycle and two cluster slots, all
       fixed by the specified function and memories.
     - ``make bench-monitor`` at seeds 1 and 8, the pending row
       ``dispatch-head-blocking``
     - Closed. On the release 1.3 RTL the monitor shows Q's vertices at 998
       to 1005, Q's last triangle at 1008, H's start at 1006 and H's first
       triangle at 1011, with 1012 and 1013 lost at both seeds and 1015 also
       at seed 8.
   * - R27
     - A second decode context skips the accumulator's base load. H's vertex
       0 follows Q's vertex 7 directly, and every vertex of H becomes Q's
       last position plus H's deltas. The natural fix puts a base select
       before the 32-bit adder, the partition's path of least margin.
     - High
     - Not built (R26). A later change that runs two commands' vertices back
       to back holds the base in each context and forms a first vertex's sum
       in a second adder.
     - None, since the change is not built (R26)
     - Closed with R26.
   * - R28
     - The fixed testbench cannot judge a change that moves only cycles. Its
       twelve runs already give 100 on release 1.3, so a mutant of the new
       start logic passes them all.
     - Medium
     - Not built (R26). A later cycle-only change carries RTL assertions on
       its own cycles and a directed criterion that the correct design
       passes.
     - None, since the change is not built (R26)
     - Closed with R26.
   * - R29
     - Die goals widened to 17,400 and 115,500 um² before any netlist, on a
       cost that left out a base register per context.
     - Medium
     - Goals are derived from a netlist at 53% before the run that signs
       against them, as for release 1.1. The locked goals of both levels
       stay as they are.
     - The outline table of the specification against ``make unpack`` and
       ``make top``
     - Closed. The locked goals are unchanged. The 1.2 GHz grade's outline
       at 53% (16,922.4 and 112,476.1 um², specification, section Outline of
       the 1.2 GHz grade) comes from its netlist in R44 and R49. The goals
       derived from it, 16,550 to 16,950 um² and at most 113,400 um², were
       locked for release 1.4, and both grade levels met them in its release
       run R51.
   * - R30
     - At 1.2 GHz 64 tags cover 250 cycles (208 ns), not 256. A memory at
       234 ns takes 281 cycles, so the fill runs at about 89% of full rate,
       and the reset value of ``QUIET`` (512) is below the round trip plus
       256 beats (537), so late beats can land on reissued tags after a core
       reset.
     - High
     - The specification and the integration notes give the grade's covered
       round trip, the fill rate at 234 ns and the least ``QUIET`` (537)
       that a 1.2 GHz part must program. The RTL and the reset value do not
       change.
     - The grade's table of round trip against fill rate and ``QUIET`` in
       the specification, section Speed grades
     - Closed in the specification and the integration notes.
   * - R31
     - The partition's budget views for the top's synthesis fix the period
       at 0.9375 ns and the partition's share at 375 ps, 41.7 ps tighter
       than the grade's 333.3 ps.
     - Medium
     - Every script that holds a period or a budget takes it from the
       level's constraints.
     - ``make GRADE=1200 top-synth`` writes budget views with 333.3 ps, and
       the hand-off check compares them with the budget table
     - Closed. ``make GRADE=1200 top-synth`` writes views with 333.3 ps of
       setup at SS on every partition input (CI on 48d5555 and 9302f63, R49), and the
       1.0667 GHz grade's views are unchanged byte for byte. The hand-off
       check holds the slow view to the budget SDC's share of every port,
       passed on the grade's hand-off in R49 (19 ports), and fails on a view written at
       375 ps against a 333.3 ps table (``make check-handoff-faults``).
   * - R32
     - No locked limits for the grade, whose levels could not pass against
       the 0.9375 ns period, and crossbar figures scaled with the period.
     - High
     - ``mcs_unpack_1200.limits.toml`` and ``mcs_top_1200.limits.toml`` are
       locked with the grade's period, the crossbar's figures in
       picoseconds, the scaled memory power, the IR shares and the cell
       ceilings. The die goals are added after the grade's first full pass.
     - ``signoff validate`` on both grade limits files, early sign-off of
       both grade levels in CI
     - Closed. ``signoff validate`` reads both files as valid, early
       sign-off of both grade levels passed in CI on 48d5555, both grade
       levels gave SIGNOFF PASS in the record runs R47, R48 and R49, and
       with the die goals added, with ``--release`` in release 1.4's release
       run R51.
   * - R33
     - The hold-buffer and SLVT shares and the starting utilization are
       measured only by the project's checks, which defaulted to the
       1.0667 GHz build folders, so a grade at 35% SLVT would pass every
       listed check.
     - High
     - The grade's sign-off run runs the project's own checks on the grade's
       build folders.
     - ``make GRADE=1200 check-design-stats`` (hold-buffer and SLVT shares
       of each grade level and of both together) in the grade's sign-off
       run
     - Closed. ``make GRADE=1200 checks`` in R49: starting utilization
       53.0%, hold buffers 4.2% and 7.3% of the cell area, SLVT 5.2% and
       22.6% of the cells, 11.4% over both levels with four copies, scan
       shift through every chain, and the floorplan, spare and revision
       checks with their bad layouts.
   * - R34
     - The equivalence proof reads only the LVT and RVT libraries, so the
       first grade netlist with SLVT cells fails in CI.
     - Medium
     - Every tool step that reads the libraries reads the SLVT files too. CI
       adds the grade's partition placement, floorplan gate, equivalence
       proof and early sign-off, and the grade's bench runs only in its
       sign-off.
     - The equivalence proof of the grade's placed partition in CI
       (``make GRADE=1200 unpack-equiv``), reading the SLVT libraries, with
       CI's time recorded
     - Closed. ``make GRADE=1200 unpack-equiv`` proved the placed grade
       partition, with its SLVT cells, equivalent in CI on 48d5555 (19 s), and
       the sign-off's own equivalence check passed at both grade levels in
       R47, R48 and R49. CI's time is recorded in the run record.

Model checking
==============

Rows M1 to M12 are the counterexamples of the Murphi models of the residency
and fill protocol and of the lookup pipeline. Each was found with one fix
taken out of a model, and its model run reproduces it on every ``make model``.
The model runs and their results are listed in Residency model checking, and
the testbench phases that repeat the cases are named in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 20 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - Without the quiet time, a core reset while a page of A is outstanding on
       tag T lets T be reissued for B's first page. A's late first beat is
       written into B's page and taken as B's header, so B is decoded with A's
       field widths.
     - High
     - The quiet time of R4.
     - resets (tags outstanding when the core is reset, beats returned after
       it), model run protocol_no_quiet_time
     - Passing in R27 and in ``make model``.
   * - M2
     - Without the valid flops, A's entry survives a core reset while its pages
       are free, so the next reference to A waits forever or A's pages go to
       another cluster.
     - High
     - The valid flops of R1.
     - residency (stale entries after a reset, then a reference in the first
       cycle after it), model run protocol_no_valid_flops
     - Passing in R27 and in ``make model``.
   * - M3
     - A is dispatched without field widths, and its release is handled before
       A's queued header write and frees the entry. The header write then
       reaches a free entry, or the next cluster placed in that way, whose
       later hits carry A's widths.
     - High
     - A release waits while the header queue holds a write to its entry, and
       the header write goes first.
     - model run protocol_release_passes_header, boundary (a release offered
       while its cluster's header write waits)
     - Passing in the model and the testbench. The phase reaches the race in
       each of its six rounds. With the rule taken out (planted in a scratch
       list as "release passes a queued header write") the ports show
       nothing, because no reference is issued while a release or a header
       write is queued, and a header write that finds its entry invalid
       writes nothing, so the same operations reach the banks in another
       order. The mutation therefore survives and is not among the planted
       ones. Its logs of the boundary run equal those of the RTL in every
       port transfer and cycle.
   * - M4
     - C misses with too few pages free. B's release frees its run during the
       search, the search refuses C, and without a sticky wake flag C sleeps
       with nothing left to wake it.
     - High
     - The sticky wake flag of R2, set by every release that brings a count to
       zero.
     - residency (releases landing while the waiting miss searches), model runs
       pipeline_lost_wake and protocol_lost_wake
     - Passing in R27 and in ``make model``.
   * - M5
     - Without the squash, the second of three back-to-back references to a
       cluster that is not resident also misses from the read stage, and the
       cluster gets two entries and two runs.
     - High
     - The squash of R2.
     - residency (miss followed by the same cluster), model run
       pipeline_no_squash
     - Passing in R27 and in ``make model``.
   * - M6
     - With the squash only behind a miss, B is refused at a full fetch queue
       while a later reference to A in the read stage hits and writes the
       lookahead queue ahead of B.
     - High
     - The squash behind every refusal of S1.
     - model run pipeline_squash_on_miss, random (back-pressure on
       ``fetch_ready``)
     - Model passing. No testbench phase targets a refusal at a full fetch
       queue yet.
   * - M7
     - With the squash only behind a miss, a hit refused by a full lookahead
       queue is overtaken by the next hit when a dispatch frees an entry in the
       same cycle, the case of S1.
     - High
     - The squash behind every refusal of S1.
     - residency (a hit refused by a full lookahead queue keeps its place),
       model run pipeline_squash_on_miss
     - Passing in R27 and in ``make model``.
   * - M8
     - Without the bypass, the third of four back-to-back references to one
       cluster reads the set that the second is writing and compares X.
     - High
     - The bypass from the update stage to the read stage.
     - residency (miss followed by the same cluster), make check-four-state,
       model run pipeline_no_bypass
     - Passing. The testbench sends three back-to-back references to one
       cluster, not four.
   * - M9
     - Without the orphan marks, B (two pages, three image lines) is
       dispatched before its run is valid, decodes, releases and is freed
       while the last beat of its second page is still owed, and that beat
       lands in a free page.
     - High
     - The orphan marks of R14.
     - model run protocol_no_orphan_drop, residency (planted mutation "late
       beat of a freed cluster written")
     - Passing in R32 and in ``make model``.
   * - M10
     - Without the cancels, C (three pages, image ending on its second) is
       released while its third page is still queued in the prefetcher, which
       then requests a free page.
     - High
     - The cancels of R14.
     - model run protocol_no_cancel, fetch (a cluster released while the rest
       of its run waits for the fetch port)
     - Passing in the model and the testbench. In the RTL a cluster is
       released only once its decode is done, so its allocation is already
       being issued, and the phase reaches the cancel of the allocation in
       issue, not of one still queued.
   * - M11
     - A free that leaves the record set lets B, placed on A's freed page and
       dispatched at once, read A's lines.
     - High
     - The free message of R14 clears the run in the record.
     - model run protocol_free_keeps_record, workload
     - Passing in R32 and in ``make model``.
   * - M12
     - A read outside its command's run that waits for its line, from an
       image whose index line lies past its pages, never returns, and the
       merge stalls.
     - Medium
     - The outside-run rule of R15.
     - model run protocol_outside_read_waits, record (outside-run-reads:
       index and delta lines past the run, never filled or cleared by a free)
     - Passing in the model and the testbench.
