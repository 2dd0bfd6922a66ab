=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Rows R1
to R11 come from that review and rows S1 to S4 from a second review of the
revised plan. Each fix is part of the Cheboygan-MCS specification. The
"Covered by" column names testbench runs (workload, latency, random,
residency, fetch, boundary, regs, resets), the Murphi models, the sign-off
runs of each level and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset leaves residency entries valid in the macros. The first
       reference to a formerly resident cluster hits a stale entry and waits
       forever for page-valid bits, or its pages go to another cluster, and at
       power-up the tag compare reads X.
     - High
     - The 256 valid bits are flops that reset to 0, read with the banks and
       covered by the same bypass.
     - resets (a reference to a formerly resident cluster in the first cycle
       after a core reset), four-state simulation from power-up and after a
       scan shift
   * - R2
     - A miss waits for the allocator while a younger hit already in the read
       stage writes the lookahead queue first, so list order breaks. Two
       misses in a row can get the same way or pages, and a release that
       completes during a search can leave the waiting reference asleep.
     - High
     - A four-entry in-order input queue. Misses are handled one at a time,
       the younger reference is squashed and reissued, a placement is written
       in one write before it is queued, a refused reference writes nothing,
       and a sticky wake flag is set by every release that frees a way or run.
     - lookup-pipeline model, residency (miss then hit, miss then the same
       cluster, full set, fragmented pool, last release during a search)
   * - R3
     - A reference looked up before its cluster's header arrived is
       dispatched with stale field widths and every vertex is decoded wrongly.
     - High
     - A command carries widths only when they were valid at lookup, and
       otherwise the partition reads the header line. The tag table carries
       the residency entry and a first-page flag.
     - residency (a miss on X followed at once by a hit on X, with widths
       unlike the previous occupant's)
   * - R4
     - After a core reset alone, a late beat for a reissued tag is written
       into another page. A register read in flight is acknowledged with
       cleared data.
     - High
     - A quiet time set in ``QUIET`` (512 cycles at reset) in which no request
       is made and every beat is dropped and counted. The core side keeps its
       acknowledge and read data while the synchronized request is high.
     - resets (core reset with tags outstanding and late beats, core reset in
       each core cycle of a register read), protocol model
   * - R5
     - The second synchronizer stage, as a scan flop without a clear, keeps
       ``tl_ready`` high for an edge after reset and a reference is lost.
       Leaving shift with a 1 in that stage runs a functional cycle from scan
       state.
     - High
     - The synchronizer flops are non-scan, the handshake outputs are gated
       by the synchronized reset, and the resets are held low through the fall
       of ``test_mode``. S2 later moved the gate to a synchronized assertion.
     - resets (assertion at a random phase with traffic on every port), scan
       exit simulation
   * - R6
     - With ready registered on both sides of the partition boundary a
       release is taken twice, commands sent before a late ready falls are
       lost, and the merge loses a cycle at each switch, about 92% with short
       clusters.
     - High
     - ``po_ready`` and ``rel_ready`` are unregistered load enables inside
       the partition, driven from top flops. Commands flow on four credits per
       partition, returned by a one-cycle ``cmd_ready`` pulse.
     - workload (two partitions alternating short clusters, 100%), boundary
       (one release, five commands to one busy partition)
   * - R7
     - 250 ps in the partition, 300 ps of trunk and 25 ps of port driver give
       575 ps, 604 ps with derate, over the 595 ps limit. The derate on about
       1,050 ps of unshared path takes 52 ps of the 100 ps skew.
     - High
     - 200 ps in the partition and 200 ps of trunk, on M5 with large
       buffers, 446 ps derated. Skew is shared as 40 ps of derate, 20 ps
       between partition pins, 30 ps inside a partition and 10 ps between the
       top's flops and the partitions' mean.
     - flat timing at SS with both levels' parasitics, clock report,
       partition sign-off (own tree at most 200 ps)
   * - R8
     - The partitions draw about 1.4 W/mm², and one feed point per bump at a
       50 um pitch gives about 2.4% drop, above the top's 2.0% share. M8 runs
       parallel to the partitions' M6 and feeds them only where M9 crosses.
     - High
     - Feed points on the straps under each 16 um bump pad, 1.6 um M8 and M9
       straps, and M7 straps crossing the partitions' M6 straps.
     - top sign-off, IR drop at most 2.0%
   * - R9
     - A fixed 60 ps hold minimum on the top's side needs about five buffers
       on each of the inner partitions' 268 outputs, about 3,200 in all, or 14
       to 17% of the top's cell area with the rest of hold repair.
     - Medium
     - The top's side is credited only with the cross-level skew at FF, about
       20 ps, and the partition carries the rest of the margin.
     - hold-area script for each level, flat hold at FF on every cross-level
       path
   * - R10
     - A reference that is still being fetched behind a finished one leaves
       about 200 idle cycles in the throughput window, and the figure falls
       to about 17%.
     - Medium
     - The window counts only cycles in which the reference at the head of
       the order queue and the next one sit in different partitions, both
       dispatched with every page valid, with ``prim_ready`` high.
     - workload (misses mixed in, 100%, and a miss at the head)
   * - R11
     - A tag lives the round trip plus the design's own cycles, so at a
       124-cycle round trip 32 tags carry 128 of 131 beats, about 98%.
     - Low
     - The covered round trip is stated as 4 × ``FETCH_TAGS`` − C, with C = 6
       to be confirmed, 122 cycles at 32 tags.
     - fetch (one beat per cycle at the covered round trip, first gap one
       cycle beyond)
   * - S1
     - X hits in the update stage but the full lookahead queue refuses it,
       while a dispatch frees an entry in the same cycle. Y, a younger hit in
       the read stage, then finds room, so Y's triangles come before X's.
     - High
     - Whenever a reference is refused for any reason, hit or miss, the
       younger reference in the read stage is squashed and both reissue in
       order.
     - residency (refused hit with a younger hit behind it and a dispatch in
       the same cycle), lookup-pipeline model
   * - S2
     - ``rst_core_n`` falls 30 ps before an edge with ``fetch_valid`` and
       ``fetch_ready`` high, and the asynchronously gated ``fetch_valid``
       falls inside the crossbar's setup window. The register handshake can
       also set its acknowledge while its read data fails to load.
     - High
     - The assertion is synchronized as well, by two plain flops after the
       release synchronizer, none a scan flop. Only their output gates the
       handshakes and drives the synchronous resets. Ports may complete a
       transfer up to two edges after the assertion, and the delay counts in
       the minimum reset length.
     - resets (assertion at every phase, including 30 ps before an edge, with
       traffic on every port and a register access), sign-off crossing check
   * - S3
     - The top's IR analysis had no load for the four partitions, whose
       macros alone draw 88 mW beside about 96,000 cells, so the top's 2.0%
       check would pass on the top's own cells.
     - High
     - The top's IR analysis loads every ``mcs_unpack`` instance with its full
       signed-off power, macros and logic, through its M6 supply pins, and
       fails if that load is missing.
     - top sign-off IR drop with the partitions' power, configuration check
       shown to fail without the load
   * - S4
     - With round-robin fill returns (beat 0 of every page, then beat 1 and
       so on) every beat 0 is an even line, so one staging pair takes every
       fill and its reads wait 32 cycles.
     - Medium
     - The pair is line bit 0 XOR line bit 2 (page bit 0), so whole-page and
       round-robin returns both alternate pairs. Round-robin returns are part
       of the sustained workload.
     - workload (round-robin returns at 100%), fetch (interleaved and
       whole-page returns)

Model checking
==============

Rows M1 to M8 are the counterexamples of the Murphi models of the residency
and fill protocol and of the lookup pipeline. Each was found with one fix
taken out of a model, and each is repeated by a testbench case of the same
name. The model runs are listed in Residency model checking.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Without the quiet time, a core reset while a page of A is outstanding
       on tag T lets T be reissued for B's first page. A's late first beat is
       written into B's page and taken as B's header, so B is decoded with
       A's field widths.
     - High
     - The quiet time of R4.
     - resets (``reset_late_beats``), model run ``protocol_no_quiet_time``
   * - M2
     - Without the valid flops, A's entry survives a core reset while its
       pages are free, so the next reference to A waits forever or A's pages
       go to another cluster.
     - High
     - The valid flops of R1.
     - resets (``reset_then_resident_hit``), model run
       ``protocol_no_valid_flops``
   * - M3
     - A is dispatched without field widths, and its release is handled
       before A's queued header write and frees the entry. The header write
       then reaches a free entry, or the next cluster placed in that way,
       whose later hits carry A's widths.
     - High
     - A release waits while the header queue holds a write to its entry,
       and the header write goes first.
     - residency (``release_passes_header``), model run
       ``protocol_release_passes_header``
   * - M4
     - C misses with too few pages free. B's release frees its run during the
       search, the search refuses C, and without a sticky wake flag C sleeps
       with nothing left to wake it.
     - High
     - The sticky wake flag of R2, set by every release that brings a count
       to zero.
     - residency (``release_during_search``), model runs
       ``pipeline_lost_wake`` and ``protocol_lost_wake``
   * - M5
     - Without the squash, the second of three back-to-back references to a
       cluster that is not resident also misses from the read stage, and the
       cluster gets two entries and two runs.
     - High
     - The squash of R2.
     - residency (``miss_then_same_cluster``), model run
       ``pipeline_no_squash``
   * - M6
     - With the squash only behind a miss, B is refused at a full fetch queue
       while a later reference to A in the read stage hits and writes the
       lookahead queue ahead of B.
     - High
     - The squash behind every refusal of S1.
     - residency (``fetch_full_miss_then_hit``), model run
       ``pipeline_squash_on_miss``
   * - M7
     - With the squash only behind a miss, a hit refused by a full lookahead
       queue is overtaken by the next hit when a dispatch frees an entry in
       the same cycle, the case of S1.
     - High
     - The squash behind every refusal of S1.
     - residency (``lookahead_full_hit_then_hit``), model run
       ``pipeline_squash_on_miss`` with fetch-queue refusals taken out
   * - M8
     - Without the bypass, the third of four back-to-back references to one
       cluster reads the set that the second is writing and compares X.
     - High
     - The bypass from the update stage to the read stage.
     - residency (``back_to_back_same_cluster``), four-state simulation,
       model run ``pipeline_no_bypass``
