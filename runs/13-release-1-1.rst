===========
Release 1.1
===========

R32 is the release run of release 1.1: ``make signoff handoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit d8876fd, with its build
folder empty at the start. It rebuilt both levels from RTL to GDS, ECO stage
included, ran the sign-off command with ``--release`` on each level, the
project's own checks, flat timing, the clock report and the pin-order check,
and wrote the hand-off. It ran from 15:18 to 16:27 UTC::

    real    68m44.576s
    rc=0

The RTL and the layout scripts are those of the candidate b112827 (run R31).
The commits between them derive the die-area goals again from the release 1.1
netlists, add testbench phases and checks, and add planted mutations.

Sign-off
========

Partition::

    PASS  mutants      2 of 2 items passed, 896 s
            note: survivor 24 (all): rtl/unpack/mcs_up_decode.v:310: u_decode.cur_base[0] stuck at 0 in 'delta_line[8:2] >= cur_base', in the logic of u_decode.delta_in_run (Yosys's $ge, pin B, bit 0 of 7)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=14251 die_area_um2=16908 core_area_um2=16351 cell_area_um2=2772.4 wire_length_um=1.8324e+05 power_mw=54.27 period_ns=0.9375 setup_slack_ns=0.04305 hold_slack_ns=0.00803 timed_endpoints=21318 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mcs_unpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=21584 die_area_um2=1.1239e+05 core_area_um2=31593 cell_area_um2=4869 wire_length_um=5.7804e+05 power_mw=247.68 period_ns=0.9375 setup_slack_ns=0.044056 hold_slack_ns=0.007503 timed_endpoints=26146 exceptions=18 excepted_endpoints=520 max_delays_ns=0.9
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both configurations compared the project's copies of the specification's
limits (lock passed). The partition's mutant check caught 29 of 30 mutants
and 20 of 20 in control logic (R31: 24 of 30), the top's 28 of 30 and 17 of
20. Every recorded figure equals that of R31. Coverage is 100% of lines and
branches in the partition, and 100% of lines and 99.7% of branches in the top.
Gatesim ran all twelve runs on both netlists of each level.

Own checks and hand-off
=======================

::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    design-stats PASS
    top mutants: 27 caught of 27
    hand-off faults: every check failed on its bad input
    func SS setup_wns 31.7 setup_tns 0.0 hold_wns 25.4 hold_tns 0.0 crossing_ends 2579 crossing_hold_wns 72.8 crossing_hold_misses 0
    func FF setup_wns 240.1 setup_tns 0.0 hold_wns 7.4 hold_tns 0.0 crossing_ends 2579 crossing_hold_wns 22.8 crossing_hold_misses 0
    pass pin latency within 7.4 ps across 4 copies
    pass port_registers latency within 7.7 ps across 4 copies
    pass memories latency within 7.7 ps across 4 copies
    pass insertion 349.6 ps (at most 595)
    pass skew 32.5 ps (at most 100)
    pass cross-level hold at FF: worst 25.6 ps over 2579 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins
    manifest: 32 views in build/handoff
    hand-off: 32 views, 19 records, all match

``make pictures`` on this run's layouts gave the committed pictures of R31
byte for byte. The hand-off check passed on the committed partition budget
table. The
integration tables were written again from this run's reports (``make
doc-tables``) after it ended, and the budget table did not change.

``make check-survivor-logs`` was run on R32's two mutant builds after the run.
It covered all twelve runs for the partition's survivor and the top's five.
The partition's survivor 24 and the top's survivors 93 and 94 give logs equal
to the design's in every run. Survivors 0, 15 and 96 of the top move transfers
with the same data in the same order, and the check fails::

    mutant 0, test=residency,seed=1: differs, 44 trace lines; first: < TRACE 11688 tile list 308001e22909a9d2
    mutant 15, test=residency,seed=1: differs, 138 trace lines; first: < TRACE 11683 tile list 080001de2909a9d2
    mutant 96, test=residency,seed=1: differs, 360 trace lines; first: < TRACE 1519 primitive 000000000000010f27c7036fa9...
    mutant 0, test=boundary,seed=1: differs, 20 trace lines; first: < TRACE 25578 primitive 00000000000203b70a11053f8e...
    mutant 96, test=boundary,seed=1: differs, 12874 trace lines; first: < TRACE 15735 primitive 000000000000029021590bff5d...
    survivor logs: FAIL

It stands on the pending list as ``survivor-logs``. The specification's
section Verification and sign-off gives what each of them moves. Given a
caught mutant (the partition's mutant 3), the check failed as it should, with
11,730 trace lines changed in the record run.

Testbench changes since release 1.0
===================================

``git diff 2b41466 -- tb model designs`` changes the testbench and both design
files and leaves the reference model as it was. Every released phase and check
stays, and the workload's window measure is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Phase or change
     - Covers
   * - record (new, the twelfth)
     - Every line of partition 0 read as its fill arrives, over lines of
       earlier clusters
     - The record's set terms (partition survivors 3, 23 and 32 of R31)
   * - record
     - Frees whose runs end at a page edge, against a live page and a
       refilled one
     - The record's clear bounds (survivor 15)
   * - record
     - A header copy loaded into each slot, against the page 16 above it
     - A copy's page bits (survivor 13)
   * - record
     - outside-run-reads: index and delta lines past the run, never filled or
       cleared by a free
     - Review rows R15 and M12; planted "outside-run delta read waits" and
       "outside-run index read waits"
   * - fetch
     - A cluster released while the rest of its run waits for the fetch port
     - Review rows R14 and M10; planted "requests of a freed allocation
       issued"
   * - boundary
     - A release offered while its cluster's header write waits
     - Review row M3 (release_passes_header)
   * - residency
     - The tile list backs up at its stated depth while every fill is held
     - Review rows D1 and D4; planted "unfilled command to a busy partition"
   * - residency
     - A hit refused by a full lookahead queue keeps its place: 156
       references in place of 142, check unchanged
     - The stimulus change; fills the queue under dispatch on a credit alone
       too (143 references taken there)
   * - head_blocking (not in the design files)
     - An unfilled head for a busy partition, with a resident reference
       behind it
     - Review row D3, ``make bench-head-blocking``
   * - all
     - Port trace (``+trace``), fill model that holds chosen pages or spaces
       one partition's beats, request check for released clusters, runs
       whose unrequested pages hold none of the image may end at the release
     - Support for the phases above and for ``make check-survivor-logs``

The request check fails a fetch request of a cluster whose references have all
finished more than 64 cycles earlier. The end of a run at the release is
accepted only where the pages never requested hold none of the image.

Release 1.0 and release 1.1
===========================

Release 1.0 is R27 on 2b41466 and release 1.1 is R32 on d8876fd. Seeds and
the directed run are ``make bench-seeds`` and ``make bench-head-blocking`` on
each commit's testbench (the directed run exists from release 1.1 on).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 partition
     - 1.1 partition
     - 1.0 top
     - 1.1 top
   * - Setup slack, SS (ps)
     - +48.4
     - +43.1
     - +52.4
     - +44.1
   * - Hold slack (ps)
     - +6.0
     - +8.0
     - +10.2
     - +7.5
   * - Cells after synthesis
     - 10,819
     - 14,251
     - 20,364
     - 21,584
   * - Cell area, routed (um²)
     - 2,238.9
     - 2,772.4
     - 4,715.9
     - 4,869.0
   * - Die area (um²)
     - 15,967
     - 16,908
     - 107,486
     - 112,392
   * - Power on the workload (mW)
     - 53.4
     - 54.3
     - 244.0
     - 247.7
   * - Static IR drop
     - 0.76%
     - 0.74%
     - 1.79%
     - 1.48%
   * - Hit latency (cycles)
     - 14
     - 14
     - 14
     - 14

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Flat setup at SS, hold at FF (ps)
     - +29.3, +9.9
     - +31.7, +7.4
   * - Cross-level hold at FF, flat and clock report (ps)
     - +33.4, +35.0
     - +22.8, +25.6
   * - Workload seeds 1 to 24
     - 100 except 99 at seeds 5, 11, 19 and 22
     - 100 at every seed
   * - Directed run head_blocking
     - not built
     - 76 (15 window cycles lost)
   * - Partition's mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Planted top mutations
     - 18 of 18
     - 27 of 27

After the release
=================

A residency phase added after R32, "the tile list backs up at its stated
depth with one partition in use", sends each partition in turn 150
references to one new cluster with every fill held and checks at most
4 + 130 + 3 = 137 taken. The design takes 136 in each partition. With the top's
survivor 0 planted (``run_filled[3]`` inverted) the phase fails::

    ERROR cycle 26270: 139 references taken with every fill held in partition 3, at most 137

The phase passes at residency seeds 1 to 8, ``make bench`` passes all twelve
runs and ``make bench-seeds`` gives 100 at seeds 1 to 24. It is not part of
the release run. The sign-off's netlist simulations (``--only gatesim``) ran
all twelve runs with it on R31's netlists, whose figures R32 repeats, and
passed 24 of 24 at each level. The top's mutant check alone
(``--only mutants``) at commit d254f04, with the phase, catches 29 of 30
mutants and 17 of 20 in control logic (R32: 28 of 30). Its survivors are
``wait_laq`` inverted and, in control logic, the reset of ``cur_slot``, the
``first_vertex`` term and the reset of the victim pointer, as in R32.

Not signed off or not run
=========================

``make bench-head-blocking`` fails by design of the dispatch rule, is outside
CI and stands on the pending list as ``dispatch-head-blocking``.
``make check-survivor-logs`` fails for three top survivors, as above. The
Murphi models are not part of the release run. ``make model`` was run after
it on the same model files and gave 17 runs as expected in 16 min 58 s. CI (``.ci/run``, ``make ci``) passed all 12
steps in a fresh clone of b0ad498, the commit of this record, in 17 minutes
39 seconds, and is not part of the release run.
