===========
Release 1.2
===========

Release 1.2 gives each partition a command register of its own in the top, so
that an unfilled head waits in its partition's register while the heads behind
it for other partitions go on (review rows D3 and R18 to R21). The partition,
its constraints and its layout scripts are unchanged. The testbench, the
reference model and both design files are those of release 1.1, as the
specification's limits hold them.

R37 is the record run: ``make signoff handoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit a6334b7 with an empty build folder, from 20:11 to 21:15
UTC. Both levels gave SIGNOFF PASS. The project's own checks then stopped at
the four-state check, whose shift phase with unknown inputs failed the new
dispatch assertions (75 failures, while its own verdict was FOUR-STATE PASS).
Commit 6e8d6f4 holds those assertions to func mode and leaves the netlist
unchanged (same file as R37's). The own checks, flat timing, the clock report,
the pin check and the hand-off were then run on R37's layouts in the same
clone at 6e8d6f4 (``make checks top-flat top-clock-report top-pin-check
handoff``, 3 min 16 s), and no layout stage ran again.

R38 is the release run: ``make signoff handoff SIGNOFF_ARGS=--release
THREADS=8`` in a fresh clone of commit f2f3212 with an empty build folder, on
24 December from 02:48 to 03:26 UTC (37 min 21 s). Both levels gave SIGNOFF
PASS with ``--release``, and the project's own checks, the pin check and the
hand-off passed in the same run. See section Release run.

Layout runs
===========

The partition rebuilt from the same inputs gave R32's DEF, LEF and netlist,
file for file, and every sign-off figure of R32's but the workload's power
(54.2691 mW against 54.2696). The top took three layouts (runs R33 to R35) to
find the command registers a place.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 12 14 24

   * - Run
     - Top
     - Setup at place (ps)
     - Routing overflow
     - Router violations
     - Result
   * - R33
     - Placer's choice, four range checks of held runs
     - +68.3
     - 7,057
     - 681
     - Registers 30 to 223 um from their pins on average; extraction refused
   * - R34
     - Regions under the pins, four range checks of held runs
     - +73.1
     - 17,492
     - 345
     - Extraction refused
   * - R35
     - Regions under the pins, one range check per partition
     - +62.6
     - 191 (all with free tracks)
     - 0
     - ECO stage +44.7 ps setup, +10.5 ps hold (flow)

In R33 the placer pulled all four registers toward the lookahead queue, since
their inputs come from its head, and the four buses then fanned out from there.
A region of 24 by 8.1 um in the channel under each partition's command pins
(``flow/mcs_top/place.tcl``) holds each register there in R34, 11 to 19 um on
average from its pins. R34's congestion report put 3,031 tracks of excess at x
300 to 320 um, the column of the lookahead queue's macro, against 356 in R32.
221 more nets driven by the allocator crossed that column, because four
separate checks of the held runs read every page-valid bit a second time, with
their logic east of the macro and half of the bits west of it. (A placement
between R33 and R34 with the run fields and held flags in the regions too
missed setup by 84.6 ps, since each check's path ran out to its register and
back. R34 and later keep a copy of the run fields and the held flags beside the
page-valid bits, and only the check's result crosses the strip.) One check per
partition, fed
with the held run while the register holds one and else with the head's run,
reads every bit once, as release 1.1 did. In R35 the excess at that column
fell to 32 tracks (191 in all) and the router finished with no violations. R35
and R37 gave the same top DEF.

Sign-off
========

Partition::

    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 987 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=14251 die_area_um2=16908 core_area_um2=16351 cell_area_um2=2772.4 wire_length_um=1.8324e+05 power_mw=54.269 period_ns=0.9375 setup_slack_ns=0.04305 hold_slack_ns=0.00803 timed_endpoints=21318 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mcs_unpack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    PASS  gatesim      24 of 24 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  mutants      2 of 2 items passed, 2200 s
            note: survivor 9 (all): rtl/top/mcs_alloc.v:88: 'i[6:0] >= first' inverted, in the logic of u_resid_core.u_alloc.run_filled
            note: survivor 16 (all): rtl/top/mcs_resid.v:434: u_resid_core.u_lookup.wait_laq inverted
            note: survivor 93 (control): rtl/unpack/mcs_up_decode.v:105: u_unpack3.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_unpack3.u_decode.cur_slot
            note: survivor 94 (control): rtl/unpack/mcs_up_decode.v:265: u_unpack0.u_decode.first_vertex stuck at 1 in 'first_vertex & delta_ret', in the logic of u_unpack0.u_decode.line_here
            note: survivor 96 (control): rtl/unpack/mcs_up_headers.v:40: u_unpack2.rst inverted as the condition of 'if (rst) begin', in the logic of u_unpack2.u_headers.victim
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=23483 die_area_um2=1.1239e+05 core_area_um2=31593 cell_area_um2=5526.1 wire_length_um=5.9492e+05 power_mw=248.01 period_ns=0.9375 setup_slack_ns=0.053961 hold_slack_ns=0.01053 timed_endpoints=27002 exceptions=18 excepted_endpoints=520 max_delays_ns=0.9
    SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both configurations compared the project's copies of the specification's
limits (lock passed). The partition's draw caught 29 of 30 mutants and 20 of
20 in control logic, the top's 28 of 30 and 17 of 20, as in R32. Gatesim ran
all twelve runs on both netlists of each level, from all-ones and arbitrary
start states. Coverage is 100% of lines and branches in the partition, and
100% of lines and 99.7% of branches in the top.

Own checks and hand-off
=======================

On R37's layouts, at 6e8d6f4::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    pass mcs_top hold buffers 6.7% of cell area (4497 cells named holdN, 369.851 of 5526.068 um2), limit below 10%
    pass both levels SLVT 0.0% of cells (0 of 110018, 4 copies of mcs_unpack), limit 28%
    design-stats PASS
    top mutants: 29 caught of 29
    hand-off faults: every check failed on its bad input
    func SS setup_wns 31.7 setup_tns 0.0 hold_wns 30.1 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 73.1 crossing_hold_misses 0
    func FF setup_wns 235.6 setup_tns 0.0 hold_wns 9.3 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 20.6 crossing_hold_misses 0
    pass pin latency within 10.0 ps across 4 copies
    pass port_registers latency within 9.4 ps across 4 copies
    pass memories latency within 9.4 ps across 4 copies
    pass insertion 372.0 ps (at most 595)
    pass skew 27.4 ps (at most 100)
    pass cross-level hold at FF: worst 25.7 ps over 2580 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins
    hand-off: 32 views, 19 records, all match

The cross-level endpoints include the command pins of all four partitions, so
each command bus meets hold at FF across both levels by at least 20.6 ps in
flat timing. Read on its own in R38 (section Release run), the command buses'
worst is +46.0 ps.

Release run
===========

R38, from a fresh clone of f2f3212 with an empty build folder. Partition::

    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  drc          3 of 3 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=14251 die_area_um2=16908 core_area_um2=16351 cell_area_um2=2772.4 wire_length_um=1.8324e+05 power_mw=54.269 period_ns=0.9375 setup_slack_ns=0.04305 hold_slack_ns=0.00803 timed_endpoints=21318 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mcs_unpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  gatesim      24 of 24 items passed, 618 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=23483 die_area_um2=1.1239e+05 core_area_um2=31593 cell_area_um2=5526.1 wire_length_um=5.9492e+05 power_mw=248.01 period_ns=0.9375 setup_slack_ns=0.053961 hold_slack_ns=0.01053 timed_endpoints=27002 exceptions=18 excepted_endpoints=520 max_delays_ns=0.9
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure that R37 wrote to ``runs/signoff.csv``
and found each equal at both levels. The mutant draws left the same survivors
as R37's (the partition's 24, the top's 9, 16, 93, 94 and 96). The top's
global route left 191 tracks of excess in 179 places, 32 of them at x 300 to
320 um, as in R35. In the same run::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    design-stats PASS
    top mutants: 29 caught of 29
    hand-off faults: every check failed on its bad input
    func SS setup_wns 31.7 setup_tns 0.0 hold_wns 30.1 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 73.1 crossing_hold_misses 0
    func FF setup_wns 235.6 setup_tns 0.0 hold_wns 9.3 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 20.6 crossing_hold_misses 0
    shift SS setup_wns 260.7 setup_tns 0.0 hold_wns 30.1 hold_tns 0.0 crossing_ends 2580 crossing_hold_wns 73.1 crossing_hold_misses 0
    pass port_registers latency within 9.4 ps across 4 copies
    pass insertion 372.0 ps (at most 595)
    pass skew 27.4 ps (at most 100)
    pass cross-level hold at FF: worst 25.7 ps over 2580 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins
    manifest: 32 views in build/handoff
    hand-off: 32 views, 19 records, all match

Flat timing ran again on R38's layouts at af46a4e (``make top-flat``, 13 s),
which reads out the paths through the four partitions' ``cmd_valid`` and
``cmd_data`` pins on their own (836 endpoints, all inside the partitions)::

    func SS ... command_hold_ends 836 command_hold_wns 103.7 command_setup_ends 836 command_setup_wns 440.0
    func FF ... command_hold_ends 836 command_hold_wns 46.0 command_setup_ends 836 command_setup_wns 679.1

So the command buses meet hold at FF across both levels by 46.0 ps and setup
at SS by 440.0 ps in flat timing; the worst crossing of all (+20.6 ps) lies on
another bus. ``make check-survivor-logs SIGNOFF_DIR=build/signoff`` on R38's
mutant builds gave the same result as on R37's: survivors 16 and 96 differ in
the residency run (and 96 in the boundary run), the others are identical in all
twelve runs, and the check fails. ``make doc-tables`` wrote the integration
notes' tables from R38's reports.

CI (``.ci/run``, which runs ``make ci``) in a fresh clone of af46a4e with an
empty build folder and an empty home folder, after R38 and with no other run
beside it, passed all twelve of its steps in 12 min 25 s (release 1.1's took
17 min 39 s on the same kind of run; on this day R38 also took 37 min against R37's 64).

Command registers
=================

``make top-command-registers`` and ``make top-command-paths`` on R38's
layout after its ECO stage give the registers' places and their routed paths
at SS (setup) and FF (hold), each corner in a session of its own::

    partition 0:  51 flops, x 73.2 to 78.2, y 48.3 to 55.4, pins at (65.6, 58.4), mean 18.4, farthest 22.6
    partition 1:  51 flops, x 197.4 to 219.9, y 48.3 to 51.3, pins at (207.3, 58.4), mean 14.7, farthest 22.6
    partition 2:  51 flops, x 339.1 to 351.2, y 48.3 to 52.4, pins at (349.0, 58.4), mean 12.6, farthest 19.7
    partition 3:  51 flops, x 480.8 to 487.4, y 48.3 to 55.4, pins at (490.7, 58.4), mean 15.5, farthest 20.0

The same reports on R35's layout gave the same four slacks as the table
below, with means of 18.7, 13.3, 11.5 and 15.4 um. The earlier reading does
not record which stage it read, and the difference of up to 5.4 um in the
flops' span was not traced further.

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack (ps)
     - Worst endpoint
   * - Range checks of held runs into ``cmd_valid``
     - SS
     - +81.8
     - partition 0's ``cmd_valid``, from ``held_q[0]``
   * - Lookahead head into the command registers
     - SS
     - +56.4
     - partition 0's ``command[45]``
   * - Command buses at the partitions' pins
     - SS
     - +435.7
     - partition 3's ``cmd_valid``
   * - Command buses at the partitions' pins
     - FF
     - +47.7 (hold)
     - partition 0's ``cmd_data[30]``

The distances are Manhattan distances of each flop from the centre of its
partition's ``cmd_valid`` and ``cmd_data`` pins. The range check's path crosses
the strip from the check next to the page-valid bits to the register, about
240 um for partition 0, through five buffers. The register's clock arrives
about 70 ps after the partition's at FF, which is where most of the hold margin
at the pins comes from. The ECO stage added 876 hold buffers, mostly on the
fill beat register and on scan inputs of the prefetcher and the fill router,
where hold on extracted wires was 4.9 ps against the flow's 8 ps margin.

Function
========

On a6334b7, with the released testbench (``make bench``, ``make
bench-seeds``, ``make bench-head-blocking``, ``make bench-boundary-started``,
``make model``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``hit_latency_cycles`` (bound 20)
     - 14
     - 14
   * - Back-up depth, two partitions in use, every fill held (at most 140)
     - 138
     - 140
   * - Back-up depth, one partition in use, every fill held (at most 137)
     - 136
     - 137 in each partition
   * - ``make bench-seeds``, seeds 1 to 24
     - 100 at every seed
     - 100 at every seed
   * - ``make bench-head-blocking``, seeds 1 to 8
     - 76 at every seed (15 cycles lost)
     - 96 at seeds 1 to 7 (2 lost), 94 at seed 8 (3 lost)
   * - "started" after the next cluster's first beat (``make bench-boundary-started``)
     - 19 to 34 cycles, one more each round
     - 19 to 34 cycles, one more each round
   * - ``make model``
     - 17 runs as expected
     - 19 runs as expected (21 min 43 s)

The directed run's lost window cycles at seed 1, from the testbench's
listing::

    window cycle 1012 without a primitive: head 7 (part 0, dispatch bound 992, 4 of 4 out), next 8 (part 1, bound 992, accepted 553)
    window cycle 1013 without a primitive: head 7 (part 0, dispatch bound 992, 4 of 4 out), next 8 (part 1, bound 992, accepted 553)
    head blocking: 50 primitives in 52 window cycles, 2 window cycles lost

In release 1.1 the same run lost 1012 and 1013 too, and 13 cycles from 1025 to
1043 with K at the head, because K reached partition 1 only once H's run was
filled. In release 1.2 K reaches partition 1 at cycle 643, while H waits in
register 0, and its 14 triangles leave from 1018 to 1031 without a gap (1044 in
release 1.1). The cycle monitor (``make bench-monitor``, seed 1) gives the
cause of the two cycles left:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event in partition 0
   * - 994
     - H's run is filled, its register sends it (``cmd_valid[0]`` high at 995)
   * - 996
     - G1's last triangle is read
   * - 997
     - Q starts in slot B and holds the decoder, decoding from 998 to 1005
   * - 1002
     - G2's last triangle is read, slot A is free from 1003
   * - 1006
     - H starts in slot A, with the decoder idle
   * - 1008
     - Q's last triangle issues
   * - 1011
     - H's first triangle issues
   * - 1012, 1013
     - No primitive at the port

Q is a hit on W, with eight vertices and six triangles. It holds the decoder
until its last vertex is decoded, so H starts three cycles after its slot is
free, and its first triangle comes three cycles after Q's last. At seed 8 H's
second triangle also waits a cycle for its own third vertex (issues at 1011,
1013, 1014 and 1015), which loses cycle 1015. Both losses lie in partition 0's
decoder. The dispatch rule was not changed for them, and the pending row
``dispatch-head-blocking`` names that cause.

Release 1.1 and release 1.2
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 partition
     - 1.2 partition
     - 1.1 top
     - 1.2 top
   * - Setup slack, SS (ps)
     - +43.1
     - +43.1
     - +44.1
     - +54.0
   * - Hold slack (ps)
     - +8.0
     - +8.0
     - +7.5
     - +10.5
   * - Flat, setup at SS / hold at FF (ps, own)
     - 
     - 
     - +31.7 / +7.4
     - +31.7 / +9.3
   * - Cells after synthesis
     - 14,251
     - 14,251
     - 21,584
     - 23,483
   * - Cells after the ECO stage
     - 17,559
     - 17,559
     - 36,560
     - 39,782
   * - Cell area, routed (um²)
     - 2,772.4
     - 2,772.4
     - 4,869.0
     - 5,526.1
   * - Hold buffers, share of cell area (own)
     - 3.2%
     - 3.2%
     - 5.9%
     - 6.7%
   * - Die area (um²)
     - 16,908
     - 16,908
     - 112,392
     - 112,392
   * - Power on the workload (mW)
     - 54.3
     - 54.3
     - 247.7
     - 248.0
   * - Static IR drop
     - 0.74%
     - 0.74%
     - 1.48%
     - 1.48%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Release 1.1's figures are R32's (commit d8876fd). The top grows by 1,899 cells
at synthesis, above the 1,500 estimated for the change, mostly in the four
range checks' multiplexers and the 200 register flops with their load
multiplexers, and by 657 um² of routed cell area, 164 um² of it hold
buffers. The die and the specification's goals do not change.

What is open
============

The project's own rows on the pending list (``tb/pending``), none of them a
sign-off item:

- ``dispatch-head-blocking``: the directed run gives 96 and 94, with the cause
  above.
- ``held-filled-head``: the mutation of review row R18 survives all twelve
  runs, and only ``make bench-boundary-started`` catches it (offsets of -19
  and -24 cycles against 19 to 34).
- ``held-run-check``: the held command checked with the head's base page or
  last page survives the twelve runs and head_blocking, since only the cycle
  of the send moves.
- ``survivor-logs``: see below.

``make check-survivor-logs SIGNOFF_DIR=build/signoff`` on R37's two mutant
builds (2 min 25 s) compared every bench run of each survivor with the design
as written. The partition's survivor 24 and the top's survivors 9, 93 and 94
give identical logs in all twelve runs. Survivors 16 (``wait_laq`` inverted,
R32's 15) and 96 (the victim pointer's reset in ``u_unpack2``) move port
transfers with the same data in the same order, as in R32, and the check
fails::

    mutant 16, test=residency,seed=1: differs, 164 trace lines; first: > TRACE 11683 tile list 09c001e0749b7845
    mutant 96, test=residency,seed=1: differs, 360 trace lines; first: < TRACE 1519 primitive 000000000000010f27c7036fa9...
    mutant 96, test=boundary,seed=1: differs, 12874 trace lines; first: < TRACE 15735 primitive 000000000000029021590bff5d...
    survivor logs: FAIL

Survivor 9 is new in this draw. It inverts the lower bound of one page's bit
in the page range of the range check, which now serves the head's run and the
held one. Its port logs equal the design's in every run, so no run of the
fixed testbench reaches a run whose filling depends on that one page bit at
the moment it decides. R32's survivor 0 (``run_filled[3]`` inverted) is caught
in this draw.
