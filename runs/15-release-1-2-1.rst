=============
Release 1.2.1
=============

Release 1.2.1 is release 1.2's design signed off on a stronger testbench. The
RTL, constraints, layout scripts and design files are those of release 1.2
(commit f2f3212). The testbench, which release 1.2 held fixed, was opened again
to close the cases that its checks could not reach: the send cycle of a held
command, the residency phase of review row R18, and the mutant survivors whose
port logs equal the design's. No new check found a fault in the RTL, so the
release is 1.2.1 and not 1.3.

R39 is the release run: ``make signoff handoff SIGNOFF_ARGS=--release
THREADS=8`` in a fresh clone of commit ab1b33e with an empty build folder, on
24 December from 05:12 to 05:50 UTC (37 min 27 s). Both levels gave SIGNOFF
PASS with ``--release``, and the project's own checks, the pin check and the
hand-off passed in the same run.

Testbench changes
=================

``git diff f2f3212 -- tb model designs tests`` touches five files and adds 508
lines. The reference model and both design files are unchanged, so the bench
still has its twelve runs, the sign-off's limit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it does
   * - Held-run check (``tb/mcs_tb.sv``, ``tests/monitor/partition_pins.sv``)
     - Rebuilds each partition's page-valid bits and credits from its pins
       and checks that every command meets the send rule in the cycle before
       it arrives, and that a command known to be in its register fails the
       rule in every cycle before that. The pins come from a module bound into
       ``mcs_unpack`` by ``make bench-held-run`` and ``make
       check-top-mutants``, because the sign-off's bench may not reach inside
       the design. Without it the runs print that the check did not run.
   * - Residency: the tile list backs up at its stated depth behind a filled
       head without a credit (new phase)
     - With the output closed, 151 references to one filled cluster back up
       behind a head for partition 0, which holds two references in its
       slots and four in its queue. At most 4 + 130 + 6 = 140 may be taken.
   * - Residency: a held command filled one page at a time, behind a head
       with another run (new phase)
     - H (pages 96 to 125 of partition 1) is held with three credits while Y,
       a hit on pages 0 to 31, waits at the head with 140 hits behind it.
       H's pages 96, 125 and 124 are filled last. No tile-list word may be
       taken until H's last beat is at the fill pins, and one must be taken
       within 100 cycles after it.
   * - Record: a vertex at the start of a delta line that is filled after the
       index lines (new phase)
     - One cluster in each partition in turn, with page 1 held back until
       the index lines are written, so that triangle 30 waits for vertex 32
       with the decoder's line buffer empty. Exactly 30 primitives must have
       left when page 1 is released.
   * - Residency: a decode in partition 1 starting while the next cluster
       there is filled (stimulus)
     - Each of the phase's 128 clusters is given a residency set of its own.
       The bench's model frees a set's slot later than the design, and at
       seeds 6 and 20 a filling miss found its set full in the model, which
       then lost the partition of every later run of the epoch. The design's
       cycles at seed 1 are unchanged.
   * - Planted mutations (``tests/cases/top_mutations.txt``)
     - Four more: "filled head without a credit let into a register" (R18),
       "held command checked with the head's run", "held command checked
       with the head's last page" and "lower bound of page 124 inverted in
       partition 1's range check" (survivor 9 of R38's draw).
   * - Pending list (``tb/pending``)
     - The locked row is dropped. Four rows stay open, two of them marked
       ``tool:``.

The released phases and checks are unchanged, and the workload's window
measure is the same. ``make check-top-mutants`` also binds the partition pins
(``scripts/top_mutants.sh``), and CI and the own checks of a sign-off run now
include ``make bench-held-run`` and ``make bench-boundary-started``.

Mutations and survivors
=======================

``make check-top-mutants`` catches 33 of 33 (29 in R38)::

    caught   17 mcs_dispatch.v  filled head without a credit let into a register caught by +test=residency +seed=1: ... 141 references taken behind a filled head without a credit, at most 140
    caught   18 mcs_alloc.v     held command checked with the head's run caught by +test=workload +seed=1: ... held-run check: reference 260 (tile 0204) sent to partition 0 ...
    caught   19 mcs_alloc.v     held command checked with the head's last page caught by +test=workload +seed=1: ... held-run check: reference 168 (tile 01a8) sent to partition 3 ...
    caught   20 mcs_alloc.v     lower bound of page 124 inverted in partition 1's range check caught by +test=residency +seed=1: ... held-run check: reference 13 (tile 08d8) sent to partition 1 ...

In the sign-off's bench, without the partition pins, the residency phase of
the held command catches the range-check mutations at the top's ports. The
two on the head's run failed only the residency run in copies of the RTL built
with ``make bench``::

    ERROR cycle 31552: no tile-list word taken within 100 cycles after H's run was filled at cycle 31452

and the sign-off's own draw catches survivor 9 there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants caught, all and control
     - R38 (release 1.2)
     - R39 (release 1.2.1)
   * - Partition
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Top
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Planted (``make check-top-mutants``)
     - 29 of 29
     - 33 of 33

The draws are the same mutants as R38's, since they come from the RTL. R39's
survivors are the partition's 24 and the top's 16, 93, 94 and 96.
``make check-survivor-logs SIGNOFF_DIR=build/signoff`` on R39's mutant builds
(35 s) ran all twelve runs of each of the five::

    mutant 16, test=residency,seed=1: differs, 1670 trace lines; first: > TRACE 11683 tile list 09c001e0749b7845
    mutant 96, test=residency,seed=1: differs, 360 trace lines; first: < TRACE 1519 primitive 000000000000010f27c7036fa9...
    mutant 96, test=boundary,seed=1: differs, 12874 trace lines; first: < TRACE 15735 primitive 000000000000029021590bff5d...
    mutant 94, test=record,seed=1: differs, 412 trace lines; first: < TRACE 38439 primitive 00000000000002ce3d2e0713940d...
    survivor logs: FAIL

Survivors 24 and 93 give identical logs in all twelve runs and change no
output in any reachable state (review rows V6 and V3). Survivor 94 now moves
primitive 30 of partition 0's cluster and every later transfer of the record
run a cycle earlier. Survivors 16 and 96 move transfers as in R38. Each moves
only cycles that the specification leaves free, for the reasons in review rows
V2, V4 and V5, so the check fails and the pending row ``survivor-logs`` stays.

Release run
===========

Partition::

    PASS  gatesim      24 of 24 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 597 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=14251 die_area_um2=16908 core_area_um2=16351 cell_area_um2=2772.4 wire_length_um=1.8324e+05 power_mw=54.269 period_ns=0.9375 setup_slack_ns=0.04305 hold_slack_ns=0.00803 timed_endpoints=21318 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mcs_unpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  gatesim      24 of 24 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=23483 die_area_um2=1.1239e+05 core_area_um2=31593 cell_area_um2=5526.1 wire_length_um=5.9492e+05 power_mw=248.01 period_ns=0.9375 setup_slack_ns=0.053961 hold_slack_ns=0.01053 timed_endpoints=27002 exceptions=18 excepted_endpoints=520 max_delays_ns=0.9
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure that R37 recorded equal at both levels.
The netlist simulations ran every new phase on both netlists of both levels.
In the same run::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    design-stats PASS
    top mutants: 33 caught of 33
    hand-off faults: every check failed on its bad input
    +test=boundary,+seed=1: BENCH PASS, held commands checked: 51, send cycles of 1309 commands checked
    offsets: 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34
    boundary started: pass
    func FF setup_wns 235.6 setup_tns 0.0 hold_wns 9.3 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 20.6 ... command_hold_wns 46.0
    pass insertion 372.0 ps (at most 595)
    pass cross-level hold at FF: worst 25.7 ps over 2580 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins
    hand-off: 32 views, 19 records, all match

``make bench-held-run`` passed all twelve runs (the boundary line above is
one of them), with the held-command counts given in the specification.
``make doc-tables`` wrote the integration notes' tables from R39, and ``make
pictures`` redrew the routed pictures byte for byte as they were drawn from
R37's layouts, which R38's layouts had also given.

R39's layouts equal release 1.2's (R38, a fresh clone of f2f3212 built the
same way), file for file: ``scripts/compare_layouts.py`` compared both
synthesized and final netlists, both DEFs, the LEFs, the GDS files, the
partition's three SPEF files and Liberty views, and the top's SPEF, and found
17 of 17 equal. The GDS files are compared with the dates of their library and
structure records masked, since a stream-out writes the time there (1,320
bytes of the top's GDS differ raw). The script reported DIFFER on a copy with
one bit of the partition's GDS inverted. Every figure of R39 except the top's
mutant score is therefore also R38's.

Other runs on ab1b33e's testbench: ``make bench-seeds`` gives 100 at seeds 1
to 24, the residency and record runs pass at seeds 1 to 24, ``make bench``
gives ``hit_latency_cycles`` 14, and ``make bench-head-blocking`` gives 96 at
seeds 1 to 7 and 94 at seed 8, as in release 1.2. The tile list backs up at
exactly its checked depths of 137 and 140.

After the release
=================

CI (``.ci/run``, 14 steps) passed 14 of 14 in 777 s (12 min 57 s) in a
fresh clone of c288404, on 24 December from 06:14 to 06:27 UTC, with an empty
HOME. A held-run check on the synthesized netlists ran beside it on four
cores, and a top synthesis for a time, so its function steps took longer than
they do alone (function-top 351 s).

The two ``tool:`` rows were tried again with the sign-off command's version
1.6d at c288404, in a scratch copy whose design file added one file to the
bench, with ``--only design``::

    fail bench/inside: 1 places where the bench reaches inside the design: tests/monitor/partition_pins.sv:49 bind mcs_unpack
    fail bench/inside: 37 places where the bench reaches inside the design: tests/monitor/dispatch_monitor.sv:20 dut.clk_core, ...

so both rows stay open with the reason ``tool:``.

``make check-held-run-netlists`` runs the held-run check on gates: all
twelve bench runs on the synthesized netlists of both levels and on the
routed ones, with the partition pins bound into each copy of ``mcs_unpack``.
It is part of ``make checks``. At bc97cc0 each run started from two random
states; from c5c88b0 it also starts from all ones, as the sign-off's netlist
simulations do.

Run R40 rebuilt the layouts in a fresh clone of c288404 (``make all
THREADS=8``, 24 December 06:27 to 06:46 UTC). Its first ``make all`` stopped
at the top's drop analysis, which reads the partition's sign-off report and
had no rule to make it; with the rule now in the Makefile (04ceba6), the
second ran the partition's sign-off (SIGNOFF PASS, every figure equal to
R39's) and the drop analysis (VDD 0.56%, VSS 0.54%).

On R40's netlists, with the held-command counts of the RTL runs at every
stage and start (51 in the boundary run, 30 in the record run, 0 in the
latency run)::

    bc97cc0, synthesized: 24 of 24 runs passed with every command's send cycle checked (1 min 53 s)
    bc97cc0, routed:      24 of 24 runs passed with every command's send cycle checked
    c5c88b0, synthesized: 36 of 36 runs passed with every command's send cycle checked
    c5c88b0, routed:      36 of 36 runs passed with every command's send cycle checked (both stages 2 min 48 s)
    PASS test=residency,seed=1 start ones: held commands checked: 8, send cycles of 2151 commands checked

On a top synthesized with the planted mutation "held command checked with
the head's run", beside the partition's synthesized netlist, it failed 22 of
24 runs at bc97cc0 and 33 of 36 at c5c88b0; only the latency run, which has
no held command, passed::

    ERROR cycle 1578: held-run check: reference 162 (tile 01a2) sent to partition 3 at cycle 1578, but at cycle 1577 its run (pages 0 to 5) could not be sent: 3 credits, page 0 not valid
    3 of 36 runs passed with every command's send cycle checked
    held-run netlist: FAIL

The scan-shift check, whose cell models now come from the same script
(bc97cc0), passed on R40's routed netlists at both levels. ``make pictures``
on R40's GDS files redrew the three routed pictures byte for byte as
committed from R39.

CI passed again at f7a9986, 14 of 14 in 662 s (11 min 2 s) in a fresh clone
from 06:49 to 07:00 UTC, beside the held-run check on four cores; at 493d4fd
in 666 s; and at 223c310, the last change to a script, in 689 s (11 min 29 s)
from 07:18 to 07:30 UTC, with nothing beside it.

Known weaknesses
================

No check fails on these, so they stand on no pending row.

- The partition's hold slack at FF is +8.0 ps.
- The race of a release with its entry's header write (model counterexample
  release_passes_header) is reached by a boundary phase, but taking out the
  rule that orders them changes nothing at the ports.
- The top's SPEF is one extraction for all corners, since the kit has one RC
  set.
- The top grew by 1,899 cells at synthesis for release 1.2, against about
  1,500 estimated.
- The top's hold buffers take 6.7% of its cell area (5.9% in release 1.1), and
  the ECO stage adds 876 of them on extracted wires.

Not done
========

- The held-run check does not run in the sign-off's bench runs or netlist
  simulations (pending row ``held-run-check``); its own target runs it on the
  netlists, after the layouts, outside CI.
- A held command that no later reference overtakes to another partition gets
  only the held-run check's rule for its arrival cycle, since the pins do not
  show when it entered its register. Up to 51 held commands a run get both
  rules (the specification gives the counts).
- The residency phase of a decode in partition 1 during the next fill still
  does not fail when its case is missed. ``make bench-boundary-started``
  checks it from a monitor build on RTL only (pending row
  ``held-filled-head``).
- The depth phase behind a filled head without a credit takes exactly its
  bound of 140, as the other depth phases do, and covers partition 0 only.
- The bench's model frees a set's slot later than the design, so another
  phase with set conflicts can still lose track of partitions. The phase of a
  decode in partition 1 avoids it by giving each cluster its own set.
- ``make model`` was not run again, since the models are unchanged.
